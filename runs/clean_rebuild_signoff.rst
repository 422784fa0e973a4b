.. ============================================================================
.. clean_rebuild_signoff.rst : whole sign-off on a clean rebuild
.. ============================================================================

Whole sign-off on a clean rebuild
=================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
672a0f8, with an empty ``build/``. It synthesized the RTL, laid the block out
to GDS, ran the timing groups, applied the ECO on their parasitics (three
hold buffers), wrote the views, ran the whole sign-off and then the
project's own checks. It took 33 minutes on 8 threads. The run is the first
after the power-grid fix of run ``power_grid_layers`` and the crossing and
latch entries of the sign-off configuration.

Sign-off
--------

The verdict line of the run:

.. code-block:: text

   SIGNOFF PASS evansite_cfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The checks not applicable are: frozen (no ECO against a frozen start),
antenna (ASAP7 has no antenna rules), rebuilt (no committed view is compared),
levels (no hardened block), faults (no project fault listed) and record (the
run wrote ``runs/signoff.csv``). Table 1 gives the main figures.

=================================  =============  ==========================
Figure                             Value          Limit
=================================  =============  ==========================
Setup slack, func SS               +30.9 ps       0
Hold slack, func FF                +3.9 ps        0
Hold slack, func SS                +19.0 ps       0
Setup slack, scan_shift SS         +4,604 ps      0
Register clock skew (signoff)      10.3 ps
Port register skew                 3.4 ps         5% or 30 ps
Clock slew at TT                   22.5 ps        60 ps
Static IR drop                     1.40 %         3 %
DRC markers beyond stock blocks    0              0
Router violations                  0              0
Placed cells                       48,008         about 50,000
Power on the workload              77.8 mW
Macro power                        65.6 mW
Utilization over the whole core    49.8 %
=================================  =============  ==========================

Timing of the SRAM paths and the power and drop rest on the kit's typical,
abstract SRAM views, so these figures are estimates. The DRC deck ran on 68
of the die's 338 windows of 10 µm, as sign-off samples a die of this size.
The IR drop is taken with ideal supplies on the 22 VDD and 23 VSS pins on
M9.

Own checks
----------

The checks that sign-off does not make all passed:

.. code-block:: text

   PASS scan_shift: 15664 bits through 8 chains of 978 to 979 flops, all as expected
   PASS reset_state_rtl: control outputs known and out_data zero while idle, 265 samples after both resets
   PASS reset_state_synth: control outputs known and out_data zero while idle, 265 samples after both resets
   PASS clock_skew_SS: 54.7 ps over 7238 flops and 22 macro clock pins (limit 80 ps)
   PASS clock_insertion_SS: 272.5 ps from the clk port (limit 350 ps)
   PASS clock_skew_FF: 30.3 ps over 7238 flops and 22 macro clock pins (limit 80 ps)
   PASS hold_buffer_share: 1.68% of standard-cell area, 2008 cells of 125.5 um2 in 7462.4 um2 (limit 10%)
   PASS slvt_share: 4.01% of cells, 1924 of 48008 (limit 35%)
   check_floorplan: build/flow/place.odb meets the floorplan and scan targets

The SDC sets no clock-path slew limit, so no clock slew check of our own
applies. Sign-off's limit of 60 ps at every register clock pin at TT holds.

Clock report
------------

The macro clock pins arrive at SS between 217.8 and 233.1 ps, against a flop
mean of 266.3 ps (259.6 to 272.5 ps), so they lead the flops by 33 to 48 ps.
The plan aimed at 30 to 40 ps. One pin, the first kernel macro of generator
2, leads by 48.5 ps. It stays inside the 80 ps skew limit, and hold into the
macros is met, so the tree was left as built. At FF the lead is 16 to 26 ps.
The full report, ``build/checks/clock_tree.rpt``, lists every macro clock
pin at both corners.

Not checked
-----------

Sign-off samples DRC windows, so a marker outside the 68 windows checked
would not show. The hold margin at FF is thin (+3.9 ps), and the flow's own
extraction reads flop-to-SRAM hold about 1.3 ps better than sign-off's, so
every rebuild runs the ECO on sign-off's parasitics before the whole run.
