.. ============================================================================
.. closure_rebuild.rst : whole sign-off after the timing correlation
.. ============================================================================

Whole sign-off after the timing correlation
===========================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
752a6a1 with an empty ``build/`` and an empty ``HOME``, on 8 threads, in
46 minutes. It is the first whole run with the frozen outline as an input,
the flow's extraction matched to sign-off's, the hold repair margins of run
``timing_correlation``, the macro lead window and the committed views.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS evansite_cfr: 29 passed; not applicable: frozen, antenna, levels, faults, record

The committed abstract and Liberty views equalled the rebuilt ones
(``rebuilt``), and the die area met the frozen-outline goal. The record
check was not applicable, since the run wrote ``runs/signoff.csv`` anew.

The timing groups on the routed block before the ECO read +30.6 ps of setup
at SS and +10.9 ps of hold at FF. The ECO on their parasitics found nothing
to repair:

.. code-block:: text

   before_eco   slow   setup_wns_ps     30.5 setup_tns_ps        0.0 hold_wns_ps     33.1 hold_tns_ps        0.0
   before_eco   fast   setup_wns_ps    282.4 setup_tns_ps        0.0 hold_wns_ps     10.9 hold_tns_ps        0.0
   cells_added     0

Table 1 gives the figures that moved against run ``clean_rebuild_signoff``.

=================================  ======================  ==============
Figure                             clean_rebuild_signoff   This run
=================================  ======================  ==============
Setup slack, func SS               +30.9 ps                +30.6 ps
Hold slack, func FF                +3.9 ps                 +10.9 ps
Cells added by the ECO             3                       0
Standard-cell area                 7,462 µm²               7,624 µm²
Hold buffers, share of cell area   1.68%                   3.66%
Clock skew, SS and FF              54.7 / 30.3 ps          55.3 / 31.9 ps
Insertion delay, SS                272.5 ps                274.5 ps
Macro leads, SS                    33 to 48.5 ps           34.3 to 48.6 ps
Macro leads, FF                    16 to 26 ps             16.8 to 27.3 ps
Power on the workload              77.8 mW                 77.9 mW
Wire length                        393,865 µm              402,926 µm
=================================  ======================  ==============

Own checks
----------

Every own check passed, and each fault test failed as it must:

.. code-block:: text

   PASS scan_shift: 15664 bits through 8 chains of 978 to 979 flops, all as expected
   PASS reset_state_rtl: control outputs known and out_data zero while idle, 265 samples after both resets
   PASS reset_state_synth: control outputs known and out_data zero while idle, 265 samples after both resets
   PASS clock_skew_SS: 55.3 ps over 7238 flops and 22 macro clock pins (limit 80 ps)
   PASS macro_lead_SS: 22 macro clock pins lead the flop mean by 34.3 to 48.6 ps (window 25 to 70 ps)
   PASS clock_insertion_SS: 274.5 ps from the clk port (limit 350 ps)
   PASS clock_skew_FF: 31.9 ps over 7238 flops and 22 macro clock pins (limit 80 ps)
   PASS macro_lead_FF: 22 macro clock pins lead the flop mean by 16.8 to 27.3 ps (window 10 to 60 ps)
   PASS hold_buffer_share: 3.66% of standard-cell area, 4444 cells of 278.7 um2 in 7623.6 um2 (limit 10%)
   PASS slvt_share: 4.07% of cells, 2056 of 50552 (limit 35%)
   PASS port_slacks: hand-off constraints give the same port slacks as the committed ones
   PASS abstract: 222 pins equal to the DEF's in direction, layer, rectangle and side; no obstruction on M1 to M7 in the keep-out
   check_floorplan: build/flow/place.odb meets the floorplan and scan targets
   check-faults-own: every own check failed on its faulty input
   check-views-faults: the slack check failed on the changed budget and the missing port, the abstract check on each fault
   picture-fault: both faults caught

Not checked
-----------

Sign-off's DRC ran on 68 of the die's 338 windows. The IR drop (1.40% on
VDD, 1.09% on VSS) is taken with ideal supplies on the M9 pins. The SRAM
paths, the macro clock arrivals and the power rest on the typical SRAM views
and are estimates.
