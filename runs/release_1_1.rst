.. ============================================================================
.. release_1_1.rst : release 1.1 rebuild under the release bars
.. ============================================================================

Release 1.1
===========

``make release`` ran in a fresh clone of commit 1cd0436, with an empty
``build/`` and an empty ``HOME``, on 8 threads. It synthesized the frozen
RTL, laid the block out on the frozen outline with the gain table at the
engine's east end and 46 spare cell clusters, ran sign-off's timing groups
on the routed block, applied the ECO on their parasitics, wrote the hand-off
views, ran the whole sign-off with ``--release`` and then every own check
and fault test. It took 2,925 s (49 minutes), while CI ran beside it on the
same machine, and ended with status 0.

Release 1.1 changes the base layers and the bench, not the RTL:

* spare cell clusters, placed by a flow stage after scan stitching and
  checked from placement to the final block (specification, section 8),
* the gain table at the engine's east end and the input pins north of the
  engine's macros (run ``gain_table_place``),
* testbench checks of two rules of the interface description: every answer
  takes the first free pair of slots once due, and the table port opens in
  the cycle in which a run sets kernel-ready (a simulation-only assertion),
* three flow fixes found on the way. With the new placement a scan chain
  ended on a ``ring_clk`` flop, which sign-off's crossings check failed, so
  the ``ring_clk`` flops now stay one block in the chain order. The slew
  repair after hold repair made the buffer behind ``scan_in[4]`` SLVT and
  left -3.4 ps of hold at SS, so hold is repaired once more behind it. The
  tree stage's setup repair took back its own resizing, which had moved
  about 10,000 cells back to LVT in 1.0, and SLVT rose from 4.1% to 13.7%,
  so SLVT cells that keep 60 ps of setup slack now go back to LVT after it.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS evansite_cfr: 30 passed; not applicable: frozen, antenna, levels, faults

The run's report states the release bars and nothing open or left out. The
committed LEF abstract and the three Liberty views equalled the rebuilt
ones, and every main figure lay within 2% of ``runs/signoff.csv``. That file
was then renewed from the same build by ``signoff run --record`` over the
checks that give its figures (bench, size, placement, slack, constrained,
exceptions, routing and power). The spare cells
needed no setting in the sign-off configuration: the structure, equivalence,
RTL and crossing checks pass with them.

The timing groups read the routed block before the ECO at +42.3 ps of setup
(SS) and +11.1 ps of hold (FF), and the ECO added no cell:

.. code-block:: text

   before_eco   slow   setup_wns_ps     42.0 setup_tns_ps        0.0 hold_wns_ps     30.8 hold_tns_ps        0.0
   before_eco   fast   setup_wns_ps    256.7 setup_tns_ps        0.0 hold_wns_ps     11.1 hold_tns_ps        0.0
   cells_added     0

Own checks
----------

.. code-block:: text

   PASS scan_shift: 15664 bits through 8 chains of 978 to 979 flops, all as expected
   PASS reset_state_rtl: control outputs known and out_data zero while idle, 265 samples after both resets
   PASS reset_state_synth: control outputs known and out_data zero while idle, 265 samples after both resets
   PASS clock_skew_SS: 57.7 ps over 7326 flops and 22 macro clock pins (limit 80 ps)
   PASS macro_lead_SS: 22 macro clock pins lead the flop mean by 32.5 to 50.8 ps (window 25 to 70 ps)
   PASS clock_insertion_SS: 281.1 ps from the clk port (limit 350 ps)
   PASS clock_skew_FF: 33.9 ps over 7326 flops and 22 macro clock pins (limit 80 ps)
   PASS macro_lead_FF: 22 macro clock pins lead the flop mean by 16.2 to 27.6 ps (window 10 to 60 ps)
   PASS hold_buffer_share: 3.81% of standard-cell area, 4687 cells of 294.3 um2 in 7720.0 um2 (limit 10%)
   PASS slvt_share: 5.69% of cells, 2945 of 51744 (limit 35%)
   PASS port_slacks: hand-off constraints give the same port slacks as the committed ones
   PASS abstract: 222 pins equal to the DEF's in direction, layer, rectangle and side; no obstruction on M1 to M7 in the keep-out
   check_floorplan: build/flow/place.odb meets the floorplan and scan targets
   check_spares: build/flow/place.odb holds its spares as placed, tied and within reach
   check_spares: build/flow/final/evansite_cfr.odb holds its spares as placed, tied and within reach
   check-faults-own: every own check failed on its faulty input
   check-views-faults: the slack check failed on the changed budget and the missing port, the abstract check on each fault
   picture-fault: both faults caught

The spare check's fault tests (a floating spare input, a moved spare and a
unit without a cluster on its clock) run in CI's flow target, which passed
on the same commit in 965 s.

Spares
------

The spares stage placed 46 clusters, 782 cells: 1.5% of the final block's
51,633 standard cells and 1.3% of their area. Every unit's cells lie within
40 µm of a cluster on their clock; the farthest are 35.0 µm (engine) and
34.6 µm (detector). The final check found every spare with the cell, place
and orientation that it had at the spares stage.

Hold margins
------------

``make hold-gap`` compares each end's hold slack at FF, as the repair
session at global route estimates it, with sign-off's on the finished block,
for the ends within 40 ps at sign-off. Table 1 gives it for this layout
beside the release 1.0 layout (run ``timing_correlation``). The last
columns take the ends that repair left within 10 ps of its margin (15 ps,
26 ps at SRAM inputs).

====================  ===========  ===========  ==========  ===========  ===============
End class             1.0 worst    1.1 worst    1.1 0.5th   1.1 ends     1.1 worst near
                                                pct.        near margin  margin
====================  ===========  ===========  ==========  ===========  ===============
Flop data inputs      -11.3 ps     -12.3 ps     -8.0 ps     836          -6.4 ps
Scan inputs           -11.0 ps     -20.2 ps     -5.2 ps     5,360        -7.3 ps
SRAM inputs           -22.2 ps     -23.9 ps     -23.0 ps    7            -7.8 ps
====================  ===========  ===========  ==========  ===========  ===============

The worst gaps of 1.1 fall on ends estimated at 39.6 ps
(``u_engine.twiddle_rdata_q[0]``, scan input, 19.4 ps at sign-off) and
54.3 ps (the twiddle macro's ``addr_in[2]``, 30.4 ps at sign-off). An end
that repair leaves at its margin keeps at least 7.7 ps (SRAM 18.2 ps), and
one 10 ps above it at least 4.8 ps (SRAM 12.1 ps), so the margins still
cover the gap and stay as they were. The derivation stands next to the
values in ``flow/settings.tcl``.

Targets
-------

Table 2 sets every target of the requirements against its figure in release
1.0 and in this run. Setup is read at SS and hold at FF, in both modes, on
extracted parasitics, unless the row says otherwise.

=========================================  ============================  =======================  =======================
Target                                     Required                      Release 1.0              Release 1.1
=========================================  ============================  =======================  =======================
Throughput                                 2 samples every cycle         2.000                    2.000
Latency, port to port                      constant, at most 86 cycles   80 in all runs           80 in all runs
Kernel regeneration                        within 6,000 cycles           2,973 (worst 3,125)      2,973 (worst 3,125)
Macros                                     per plan, 2 generators: 19    21 for 3 generators      21 for 3 generators
Placed cells                               about 50,000                  50,552                   51,744
Spare cells                                about 1 to 2% of cells        none                     782 in 46 clusters
Clock, func setup, SS                      >= 0 at 941.176 ps            +30.6 ps                 +42.3 ps
Hold, func, FF / SS / TT                   >= 0                          +10.9 / +33.1 / +21.3    +11.1 / +30.7 / +19.3
Scan shift setup, SS, 10 ns                >= 0                          +4,599 ps                +4,636 ps
Scan shift hold, FF                        >= 0                          +10.9 ps                 +11.1 ps
Cells added by the ECO                     none needed                   0                        0
Scan                                       8 balanced chains             978 to 979 flops         978 to 979 flops
Outline                                    2:1, frozen at RTL freeze     253.26 x 126.63 µm       253.26 x 126.63 µm
Starting utilization                       52%                           52.04%                   52.04%
Pins                                       W in, E out, S ring, N clk    floorplan checks         floorplan checks
Keep-out                                   no cells, no M1 to M7         floorplan, abstract      floorplan, abstract
Routing layers                             signals M1 to M7              none above M7            none above M7
Static IR drop                             <= 3% per rail                1.40% / 1.09%            1.40% / 0.97%
SLVT                                       <= 35% of cells               4.07%                    5.69%
Clock skew, flops and macros               <= 80 ps at SS and FF         55.3 / 31.9 ps           57.7 / 33.9 ps
Insertion delay, SS                        <= 350 ps                     274.5 ps                 281.1 ps
Macro clock leads, SS / FF                 25-70 / 10-60 ps              34.3-48.6 / 16.8-27.3    32.5-50.8 / 16.2-27.6
Hold buffers                               < 10% of cell area            3.66%                    3.81%
DRC, LVS, routing                          no error beyond stock         clean                    clean
Coverage, lines and branches               >= 90%                        98.6% / 97.8%            98.6% / 97.8%
Mutants, all and control                   >= 85% / >= 70%               100% / 90%               100% / 90%
Power on the workload, TT                  estimate                      77.9 mW                  78.0 mW
Hand-off views                             GDS, netlist, SDC, LEF,       ``make views``           ``make views``; LEF and
                                           Liberty, SPEF, clock report                            Liberty equal ``views/``
=========================================  ============================  =======================  =======================

Figures that involve the SRAMs (their paths, clock arrivals, power and the
IR drop) rest on the kit's typical, abstract SRAM views and are estimates.
The SRAMs take 65.6 mW of the 78.0 mW.

Not run
-------

Sign-off's DRC deck ran on 68 of the die's 338 windows. The IR drop is
static, with ideal sources on the M9 pins. Sign-off's RTL-to-netlist check
rests 1,726 of its 24,769 compare points on 20,000 random cycles. No spare
cell was used in a metal-only change, so their routing access is untried.
The gain table's arrangements were compared on one netlist and one
placement seed.
