.. ============================================================================
.. release_1_2.rst : release 1.2 rebuild under the release bars
.. ============================================================================

Release 1.2
===========

``make release`` ran in a fresh clone of commit cadf8e9, with an empty
``build/`` and an empty ``HOME``, on 8 threads. It rebuilt release 1.1
from the frozen RTL as before (layout, sign-off's timing groups, the ECO on
their parasitics, views, the whole sign-off with ``--release`` and every
own check and fault test), then made release 1.2 on that database: the
patched tree, its synthesis, the metal-only change, timing at every corner
and mode, the path report, the views, the whole sign-off of the changed
block with ``--release``, and its own checks, fault tests and mutants. It
took 4,532 s (76 minutes), with CI beside it on the same machine for its
first 12 minutes, and ended with status 0. Release 1.1 took the first 42
minutes; the change, from the patched synthesis to the last own check,
took 34, about 16 of them in its whole sign-off run.

Release 1.2 changes one register field, ``STATUS`` bit 4, peak missed
(interface description, section 4.1), by a change of the metal layers of
the release 1.1 layout with nine spare cells (specification, section 8.1;
run ``eco_peak_missed``). The RTL, constraints and flow scripts of release
1.1 are as they were, and its block is rebuilt first in every run.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS evansite_cfr: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS evansite_cfr_eco: 31 passed; not applicable: antenna, levels, faults

Each report states the release bars and nothing open or left out. Release
1.1's committed views (``views/release_1_1`` and the abstract) equalled its
rebuilt ones, and release 1.2's (``views/``) the changed block's; every main
figure of both lay within 2% of ``runs/signoff.csv``. The changed block's
frozen check compared it with release 1.1's final DEF:

.. code-block:: text

   frozen   base_layers 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
            cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 20
   goals    cells_added 0 (at most 0), cells_removed 0 (at most 0), cells_resized 0 (at most 0),
            cells_moved 0 (at most 0), nets_rerouted 20 (at most 20),
            setup_slack_ns 0.042342 (at least 0.0413), hold_slack_ns 0.011055 (at least 0.0101)

Both configurations' figures were then renewed from the same build by
``signoff run --record`` over the checks that give them (bench, size,
placement, slack, constrained, exceptions, routing and power, with frozen
for the changed block). Every figure came out as already recorded, to the
last digit, so ``runs/signoff.csv`` did not change.

The change
----------

The plan, the spares, the wires and the paths came out as in run
``eco_peak_missed``, line for line: nine spares of the configuration unit
(``spare_configuration_4_sdfhx1_0`` holds the flag), 20 nets rerouted with
165.7 µm of wire drawn and 84.8 µm taken out on M2 to M7, and the flag's
flop on chain 4 (978 to 979 flops). Through the touched nets the worst
slack is +303.3 ps of setup (SS) and +22.5 ps of hold (FF), and no path
needed repair. The abstract equalled release 1.1's byte for byte; the
Liberty views differ in 6, 5 and 4 tables (SS, TT, FF) by at most 0.03 ps.

Own checks
----------

.. code-block:: text

   release 1.1, build/flow
   PASS scan_shift: 15664 bits through 8 chains of 978 to 979 flops, all as expected
   PASS reset_state_rtl / reset_state_synth: control outputs known and out_data zero while idle
   PASS clock_skew_SS: 57.7 ps, clock_skew_FF: 33.9 ps over 7326 flops and 22 macro clock pins (limit 80 ps)
   PASS clock_insertion_SS: 281.1 ps from the clk port (limit 350 ps)
   PASS macro_lead_SS: 32.5 to 50.8 ps (window 25 to 70), macro_lead_FF: 16.2 to 27.6 ps (window 10 to 60)
   PASS hold_buffer_share: 3.81% (limit 10%), slvt_share: 5.69% (limit 35%)
   PASS port_slacks, abstract; check_floorplan, check_spares (0 in use), check-faults-own,
        check-views-faults, picture-fault

   release 1.2, build/eco
   PASS scan_shift: 15664 bits through 8 chains of 978 to 979 flops, all as expected
   PASS reset_state_rtl / reset_state_synth (patched RTL and its synthesis)
   PASS clock_skew_SS: 57.7 ps, clock_skew_FF: 33.9 ps; clock_insertion_SS: 281.1 ps
   PASS macro_lead_SS: 32.5 to 50.8 ps, macro_lead_FF: 16.2 to 27.6 ps
   PASS hold_buffer_share: 3.81%, slvt_share: 5.69% of 51744 cells
   PASS port_slacks (largest difference 0.000 ps), abstract; the abstract equals release 1.1's
   spares: 782 cells in 46 clusters, 9 in use; check_spares passed on the 773 left
   eco-faults: 10 faults, each failed with its message
   eco-mutants: 35 mutants: 32 killed, 3 survived (listed), 0 not as expected
   eco-plan-fault: the plan refused the synthesis of a flag cleared by data bit 3
   eco-spares-fault: the spare check failed on the used spares when they were not listed

Targets
-------

Table 1 sets every target of the requirements against its figure in
releases 1.1 and 1.2. Setup is read at SS and hold at FF, in both modes, on
sign-off's extracted parasitics, unless the row says otherwise.

=========================================  ============================  =======================  =======================
Target                                     Required                      Release 1.1              Release 1.2
=========================================  ============================  =======================  =======================
Throughput                                 2 samples every cycle         2.000                    2.000
Latency, port to port                      constant, at most 86 cycles   80 in all 11 runs        80 in all 12 runs
Kernel regeneration                        within 6,000 cycles           2,973 (worst 3,125)      2,973 (worst 3,125)
Macros                                     per plan, 2 generators: 19    21 for 3 generators      21 for 3 generators
Placed cells                               about 50,000                  51,744                   51,744
Spare cells                                about 1 to 2% of cells        782 in 46 clusters       782, 9 in use
Clock, func setup, SS                      >= 0 at 941.176 ps            +42.3 ps                 +42.3 ps
Hold, func, FF / SS / TT                   >= 0                          +11.1 / +30.7 / +19.3    +11.1 / +30.7 / +19.3
Scan shift setup, SS, 10 ns                >= 0                          +4,636 ps                +4,636 ps
Scan shift hold, FF                        >= 0                          +11.1 ps                 +11.1 ps
Cells added by the timing ECO              none needed                   0                        0
Metal-only change                          base layers unchanged         none                     0 cells added, moved,
                                                                                                  resized; 20 nets
Slack through the changed nets             >= 0                          none                     +303.3 ps setup SS,
                                                                                                  +22.5 ps hold FF
Scan                                       8 balanced chains             978 to 979 flops         978 to 979 flops
Outline                                    2:1, frozen at RTL freeze     253.26 x 126.63 µm       253.26 x 126.63 µm
Starting utilization                       52%                           52.04%                   52.04%
Pins                                       W in, E out, S ring, N clk    floorplan checks         unchanged (frozen)
Keep-out                                   no cells, no M1 to M7         floorplan, abstract      abstract unchanged
Routing layers                             signals M1 to M7              none above M7            none above M7
Static IR drop                             <= 3% per rail                1.40%                    1.40%
SLVT                                       <= 35% of cells               5.69%                    5.69%
Clock skew, flops and macros               <= 80 ps at SS and FF         57.7 / 33.9 ps           57.7 / 33.9 ps
Insertion delay, SS                        <= 350 ps                     281.1 ps                 281.1 ps
Macro clock leads, SS / FF                 25-70 / 10-60 ps              32.5-50.8 / 16.2-27.6    32.5-50.8 / 16.2-27.6
Hold buffers                               < 10% of cell area            3.81%                    3.81%
DRC, LVS, routing                          no error beyond stock         clean                    clean
Coverage, lines and branches               >= 90%                        98.6% / 97.8%            98.6% / 97.8%
Mutants, all and control                   >= 85% / >= 70%               100% / 90%               100% / 90%
Power on the workload, TT                  estimate                      78.0 mW                  78.0 mW
Hand-off views                             GDS, netlist, SDC, LEF,       LEF and Liberty equal    LEF and Liberty equal
                                           Liberty, SPEF, clock report   ``views/``               ``views/``
=========================================  ============================  =======================  =======================

Figures that involve the SRAMs (their paths, clock arrivals, power and the
IR drop) rest on the kit's typical, abstract SRAM views and are estimates.

Not run
-------

Sign-off's DRC deck ran on 68 of the die's 338 windows, for each block.
The IR drop is static, with ideal sources on the M9 pins. Sign-off's
RTL-to-netlist check rests 1,726 of its 24,772 compare points (24,769 in
release 1.1) on 20,000 random cycles. The plan of the change checks its
mapping by simulation; the proof is sign-off's equivalence check. An event
in the clearing write's cycle is checked by an assertion that neither
gate-level simulation nor sign-off's mutants run. Only the configuration
unit's spares were used; the other units' reach is untried.
