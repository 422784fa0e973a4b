.. ============================================================================
.. first_full_pass_parity.rst : parity part's first full pass and sign-off
.. ============================================================================

First full pass of the parity part
==================================

The parity part went from its netlist of commit 987fcbe to GDS and views
in a clean clone of commit 5a7583e (``make signoff-layout-build``, 8
threads, 678 s): layout with spares and eight scan chains, the clock tree
with each macro's clock behind its own gate, global and detailed route,
sign-off's timing groups at the grade, the timing ECO on sign-off's
parasitics, and the views. The same clone, brought to commit 0fbcc0c,
which changes the bench, the run records and the committed views but no
input of the layout, then ran the three whole sign-off runs and the own
checks (``make signoff-layout-judge``).

Layout
------

Table 1 gives the figures of each stage, from the flow's own reports at
the grade's clock (833.333 ps) and, for the final block, from sign-off.

=========================  ============  ============  ==========  ============
Stage                      Setup SS      Hold FF       Skew SS/FF  GR overflow
=========================  ============  ============  ==========  ============
Placement                  +24.4 ps
Clock tree                 +10.0 ps      +14.4 ps      58.0/30.0
Global route               +13.2 ps      +14.9 ps      70.6/41.6   11 edges
Final, flow extraction     +22.1 ps      +11.6 ps
Sign-off, grade            +22.1 ps      +11.7 ps
Sign-off, base part        +128.1 ps     +11.7 ps
=========================  ============  ============  ==========  ============

The global route's first routes overflowed 22,505 tracks on 8,090 gcell
edges; rerouting left 2 edges, and after the stage's repair 11 gcell edges
exceed the adjusted capacity by one track each, all with free tracks. The
detailed route ended with 0 violations on 400,262 µm of wire and 530,420
vias, signals on M2 to M7. The timing ECO on sign-off's parasitics found
nothing to mend and added 0 cells.

The worst setup path at the grade is the detector's threshold compare
(``u_detect.magnitude_s2[1][0]`` to ``u_detect.above_threshold[1]``),
at the base part the core reset's synchronizer input from ``rst_n``. The
worst hold path at FF lies in the engine's window pass
(``u_engine.u_window.weight_high_q[24]`` to ``u_engine.pass_a1_q[7]``,
a scan link). No parity path is among the worst.

Sign-off
--------

The first sign-off run of the base part, with the views not yet
committed and no row of the part in ``runs/signoff.csv``, failed on those
two items alone:

.. code-block:: text

   ERROR rebuilt      1 of 2 items passed, 0 s
           error run: rebuilt.committed: there is no file views/evansite_cfr_parity_SS.lib
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for evansite_cfr_parity: run once with --record, and commit it
   SIGNOFF FAIL evansite_cfr_parity (not signed off): 28 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels, faults

The grade's run was stopped, the views of this build were committed
(0fbcc0c), and the three configurations ran again with ``--record``:

.. code-block:: text

   SIGNOFF PASS evansite_cfr_parity: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS evansite_cfr_parity_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS evansite_cfr_parity_1200_ir: 29 passed; not applicable: frozen, antenna, levels, faults, record

Later, the mutants of the parity lines brought two better tests into the
bench (commit 11ade20), which changes no input of the layout. The three
whole sign-off runs were repeated on the same layout at commit 2de39ed,
now comparing every recorded figure with ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS evansite_cfr_parity: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS evansite_cfr_parity_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS evansite_cfr_parity_1200_ir: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check and fault test passed again after these runs, with the
same figures.

Table 2 gives the sign-off figures.

==========================  ================  ================
Figure                      Base part         1.2 GHz grade
==========================  ================  ================
Setup WNS, func SS          +128.1 ps         +22.1 ps
Hold WNS, func FF           +11.7 ps          +11.7 ps
Power, workload at TT       24.67 mW          27.03 mW
Macro power                 12.56 mW          13.57 mW
IR drop, VDD / VSS          0.96 / 1.10%      1.08 / 1.24%
IR drop at the macro        as the grade      1.44 / 1.79%
figures, VDD / VSS
Clock pin transition, TT    40.9 ps           40.9 ps
DRC                         0 (68 of 338      0
                            windows)
LVS, routing, antennas      clean, n/a        clean, n/a
Bench, gate-level           16 and 24 items   16 and 24 items
Coverage, lines / branches  99.572 / 99.532%  99.572 / 99.532%
Mutants, all / control      30 of 30, 18 of   30 of 30, 18 of
                            20                20
==========================  ================  ================

The macro power lies 2.2% and 2.6% under the estimates of 12.84 and
13.94 mW: the 256x34 macro's power view equals the 256x32's, so the
estimate of release 2.0 holds for the part. The RTL check proved 6,258 of
7,999 registers' next states, 99 of 99 outputs and every clock, reset and
macro input; 1,741 compare points in the generators rest on 20,000 random
cycles, as in earlier releases.

Own checks
----------

Every own check passed on the final layout, and each fault test failed
as it must:

.. code-block:: text

   PASS scan_shift: 15968 bits through 8 chains of 997 to 998 flops, all as expected
   PASS reset_state_netlist_enabled: control outputs known and out_data zero while idle, 607 samples after both resets; PARITY_CONTROL 00000007, STATUS 00000000, PARITY_ERROR 00000000
   PASS clock_skew_SS: 58.6 ps over 7519 flops and 22 macro clock pins (limit 80 ps)
   PASS macro_lead_SS: 22 macro clock pins lead the flop mean by 32.8 to 52.4 ps (window 25 to 70 ps)
   PASS clock_insertion_SS: 300.4 ps from the clk port (limit 350 ps)
   PASS clock_skew_FF: 32.9 ps over 7519 flops and 22 macro clock pins (limit 80 ps)
   PASS macro_lead_FF: 22 macro clock pins lead the flop mean by 13.7 to 27.8 ps (window 10 to 60 ps)
   PASS hold_buffer_share: 3.40% of standard-cell area, 4306 cells of 271.0 um2 in 7960.6 um2 (limit 10%)
   PASS slvt_share: 10.87% of cells, 5765 of 53056 (limit 35%)
   PASS clock_slew_SS_func: worst 60.9 ps at gen_pulse[2].u_pulse_gen.u_kernel_0.u_macro/clk, 0 of 9011 clock-tree pins over 75.0 ps
   PASS macro_power: 12.56 mW of macros against the estimate of 12.84 mW (-2.2%, limit 20%)
   PASS macro_power: 13.57 mW of macros against the estimate of 13.94 mW (-2.6%, limit 20%)
   check_floorplan: build/parity/flow/place.odb meets the floorplan and scan targets
   check_spares: build/parity/flow/final/evansite_cfr.odb holds its spares as placed, tied and within reach

The four-state runs passed on the RTL, the synthesized and the final
netlist, each with the parity check disabled and enabled. The spares
number 1,139 cells in 67 clusters (2.1% of the placed cells), none in
use. The path classes of the final block at the grade put the macro
clock gates' enables at +436.5 ps of setup (SS) and +66.5 ps of hold
(FF); the worst path out of an SRAM at the grade is a spectrum bank's
read data into its check register, at +178.0 ps.

Against sign-off, the hold estimates of the global route stage are
optimistic by up to 18.2 ps on data ends, 18.9 ps on scan ends and
23.7 ps on SRAM inputs, for the ends within 40 ps at sign-off (make
hold-gap). Sign-off's hold still ends at +11.7 ps; the gap is the open
item carried from release 4.0 (specification, section 11.1).

Not run here: ``make release`` from a clean checkout, which the release
of the part does.
