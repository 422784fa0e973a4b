.. ============================================================================
.. release_1_0.rst : release 1.0 rebuild under the release bars
.. ============================================================================

Release 1.0
===========

``make release`` ran in a fresh clone of commit 2ee466b, with an empty
``build/`` and an empty ``HOME``, on 8 threads. It synthesized the frozen
RTL, laid the block out on the frozen outline, ran sign-off's timing groups
on the routed block, applied the ECO on their parasitics, wrote the hand-off
views, ran the whole sign-off with ``--release`` and then every own check
and fault test. It took 2,323 s (39 minutes) and ended with status 0.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS evansite_cfr: 30 passed; not applicable: frozen, antenna, levels, faults

The run's report states the release bars and nothing open or left out.
``frozen`` has no ECO against a frozen start to judge, ``antenna`` finds no
antenna rules in ASAP7, ``levels`` has no hardened block below the top, and
no project fault is listed for ``faults``. The committed LEF abstract and
the three Liberty views equalled the rebuilt ones, and every main figure lay
on ``runs/signoff.csv``.

The timing groups read the routed block before the ECO at +30.6 ps of setup
(SS) and +10.9 ps of hold (FF), and the ECO added no cell:

.. code-block:: text

   before_eco   slow   setup_wns_ps     30.5 setup_tns_ps        0.0 hold_wns_ps     33.1 hold_tns_ps        0.0
   before_eco   fast   setup_wns_ps    282.4 setup_tns_ps        0.0 hold_wns_ps     10.9 hold_tns_ps        0.0
   cells_added     0

Own checks
----------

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

Targets
-------

Table 1 sets every target of the requirements against its figure in this
run. Setup is read at SS and hold at FF, in both modes, on extracted
parasitics, unless the row says otherwise.

=========================================  ============================  ===============================
Target                                     Required                      Release 1.0
=========================================  ============================  ===============================
Throughput                                 2 samples every cycle         2.000, bench ``workload``
Latency, port to port                      constant, at most 86 cycles   80 in all eleven bench runs
Peak qualification and allocation          one cycle                     stage 4 of the pipeline (spec.)
Kernel regeneration                        within 6,000 cycles           2,973 (worst 3,125)
Macros                                     per plan, 2 generators: 19    21 for 3 generators
Pulse generators                           1 to 3                        3
Placed cells                               about 50,000                  50,552
Clock, func setup, SS                      >= 0 at 941.176 ps            +30.6 ps
Hold, func, FF / SS / TT                   >= 0                          +10.9 / +33.1 / +21.3 ps
Scan shift setup, SS, 10 ns                >= 0                          +4,599 ps
Scan shift hold, FF                        >= 0                          +10.9 ps
Uncertainty, setup and hold                28 ps and 8 ps                as constrained (``sdc``)
Ring at 125 MHz, asynchronous              crossings bounded             ``crossings`` and ``constrained``
I/O budgets                                376, 423, 518 ps, 4.0 ns      as constrained (``sdc``)
Scan                                       8 balanced chains             978 to 979 flops a chain
Clock gating                               engine and idle generators    4 clock gates
Outline                                    2:1, frozen at RTL freeze     253.26 x 126.63 µm, 32,070 µm²
Starting utilization                       52%                           52.04%
Pins                                       W in, E out, S ring, N clk    floorplan and abstract checks
Keep-out                                   no cells, no M1 to M7         floorplan and abstract checks
Routing layers                             signals M1 to M7              none above M7 (``routing``)
Static IR drop                             <= 3% per rail                1.40% VDD, 1.09% VSS (estimate)
SLVT                                       <= 35% of cells               4.07%
Clock skew, flops and macros               <= 80 ps at SS and FF         55.3 / 31.9 ps
Insertion delay, SS                        <= 350 ps                     274.5 ps
Hold buffers                               < 10% of cell area            3.66%
DRC, LVS, routing                          no error beyond stock         clean
Coverage, lines and branches               >= 90%                        98.6% / 97.8%
Mutants, all and control                   >= 85% / >= 70%               100% / 90%
Hand-off views                             GDS, netlist, SDC, LEF,       written by ``make views``;
                                           Liberty, SPEF, clock report   LEF and Liberty equal ``views/``
=========================================  ============================  ===============================

Figures that involve the SRAMs (their paths, clock arrivals, power and the
IR drop) rest on the kit's typical, abstract SRAM views and are estimates.
The block draws 77.9 mW on the workload at TT, 65.6 mW of it in the SRAMs.

Not run
-------

Sign-off's DRC deck ran on 68 of the die's 338 windows. The IR drop is
static, with ideal sources on the M9 pins. Sign-off's RTL-to-netlist check
rests 1,729 of its 24,769 compare points on 20,000 random cycles. No clock
slew check of the project's own applies, since the SDC sets no clock-path
limit; sign-off's 60 ps at TT holds (22.1 ps).
