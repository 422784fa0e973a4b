.. ============================================================================
.. eco_output_saturated.rst : metal-only change of release 4.0 for bit 5
.. ============================================================================

Output-saturated flag, metal only
=================================

The metal-only change of both release 4.0 layouts that adds ``STATUS``
bit 5, output saturated (interface description, section 4.2), run on the
working copy's builds of release 4.0 while the stage was written, then by
the release run (``release_4_1``). It decided how the event is detected,
which spares drive the long net, how the route is kept to the plan's nets,
and it found that the port budgets' reference register moves by up to
1.8 ps when the parasitics change.

Query
-----

``eco/output_saturated/plan.py`` simulates each layout's final netlist and
the patched RTL's synthesis on 4,096 random register states, registers
matched by name. Only ``u_config.output_saturated`` is new, and of the
configuration and output units' registers only
``u_config.response_data[5]`` changes its next state. The saturation
selects were found in the fan-in of the output register, on both layouts,
as nets of the synthesized netlist and the repair buffers behind them (2:1
layout):

.. code-block:: text

   high_n0        net2089                      BUFx2_ASAP7_75t_L        fanout  15  bits 15
   high_n1        net1964                      INVx2_ASAP7_75t_L        fanout  15  bits 15
   low_or_idle0   u_output._0635_              AO21x2_ASAP7_75t_L       fanout  16  bits 15
   low_or_idle1   u_output._0598_              AO21x2_ASAP7_75t_L       fanout  15  bits 15
   valid          u_output._0277_              INVx1_ASAP7_75t_L        fanout   4  bits 1
   write-execute term: net1923 (driver rebuffer1923), found in the fan-in of peak_missed's next state
   read term enters at u_config._1728_/A1 (net u_config._0219_), ANDed in as ~(select & flag)

For each component the netlist holds ``~(valid & high)``, which forces the
15 magnitude bits to one, and ``~valid | low``, which forces them to zero,
so the selects were not merged into the output bits, and the detect takes
seven gates on them instead of about 28 on the differences' top bits. Both
plans give the synthesis's next state of the flag and of the answer's bit 5
on every vector.

Gates and spares
----------------

In each lane a NOR2 of the two ``~valid | low`` nets and an AND2 of the two
``~(valid & high)`` nets feed a NAND2; an AO22 gates both lanes with valid,
and a BUFx4f drives the event to the configuration unit. There the flag is
a spare SDFHx1 with next state ``~rst_q & (event | flag & ~clear)`` in five
gates, and the read term enters the answer through an OAI21 and an INVx1.
Sixteen spares on each layout: on the 2:1 layout from four clusters (the
lanes' gates from two generator clusters beside the output stage), on the
derivative from five (the lanes' gates from two output-stage clusters).

The first plan took the BUFx4f that halved the event's distance, as the
plan of the change asked for the shortest longest net. On the derivative
that left the AO22, an x1 drive, an 84 µm net, and the event path 11 ps of
budgeted slack at 833.333 ps. The planner now chooses the AO22 and the
BUFx4f together for the shortest estimated event delay from Liberty figures,
with no x1 drive on a net over 120 µm:

.. code-block:: text

   2:1         event gate and driver: spare_generator_2_5_ao22x1_0, spare_generator_2_5_bufx4f_0, 154.3 ps estimated
   derivative  event gate and driver: spare_generator_2_5_ao22x1_0, spare_generator_2_2_bufx4f_0, 240.4 ps estimated
   2:1         worst budgeted slack 156.5 ps   (first plan 124.3 ps)
   derivative  worst budgeted slack 44.3 ps    (first plan 11.0 ps)

Both worst budgets are the path from the lane 0 I ``~(valid & high)`` net,
which arrives last (665.0 and 669.1 ps). The derivative's event net is
147.0 µm, driven by the BUFx4f; the AO22 drives 27.0 µm.

Scan
----

The flag joins chain 3 on both layouts, which grows from 978 to 979 flops,
so that the chains stay 978 to 979. On the 2:1 layout it stands at
position 602 between ``u_config.peaks_cancelled[12]`` and ``[8]``, 4.3 µm
of both ends; on the derivative the configuration unit's flops are on
chains of 979 only, and the flag stands at position 409 between
``u_detect.error_high[0][6]`` and ``u_detect.gain_s6[10]``, 44.1 µm of both
ends. A first derivative plan took a link between a synchronizer's two
stages and was refused; the planner now keeps synchronizer stages out. The
stage rewrites the scan report from the revised netlist, and chain 3 now
returns its data inverted and one shift later.

Route
-----

On the 2:1 layout the first route, which leaves every net free, also moved
two neighbouring nets (``net2000`` by 0.9 µm and ``u_config._0696_`` by
0.2 µm, both M2 and M3 jogs in the configuration unit), so 38 nets changed
against the plan's 36, and sign-off's frozen check counted 38. The stage
now compares the routed DEF with the start's; when any net outside the
plan changed, its session stops, and make runs it again with every other
net held as special wiring, after which the rules are checked on the
result (the first version took the route back within one session; the
final DEFs of both are equal):

.. code-block:: text

   2:1         the free route moved 2 other nets (net2000, u_config._0696_); to be routed again with them held
               nets_rerouted 36 (plan 36)  nets_held 59742  violations 0  wiring_faults 0
   derivative  the free route changed no other net
               nets_rerouted 37 (plan 37)  violations 0  wiring_faults 0

Held on the derivative too, its worst setup at SS at 941.176 ps fell from
+119.0 to +117.3 ps and its hold at FF from +5.9 to +4.8 ps in sign-off's
timing, both beyond the change's 1 ps, on paths that the change does not
touch (below); routed free it keeps +119.0 and +5.0 ps. The held route is
therefore used only where the free one strays.

Both layouts changed wires on M2 to M7 and vias ``VIA12`` to ``VIA67``
only; no cell was added, removed, resized or moved, and each abstract
equals release 4.0's byte for byte.

.. code-block:: text

   2:1         nets_changed 36  wire_removed_um 121.0  wire_added_um 348.7  event 99.0 um
   derivative  nets_changed 37  wire_removed_um 55.5   wire_added_um 447.2  event 147.0 um

Timing
------

``flow/eco_paths.tcl`` times the worst path through each touched net on
each layout's own extraction, each grade's mode at SS and FF in a session
of its own. Table 1 gives the new paths at the grade (833.333 ps), against
the plans' budgets.

==========================  ============  ============  ============  ============
Path (func, 833.333 ps)     2:1 budget    2:1 routed    3:1 budget    3:1 routed
==========================  ============  ============  ============  ============
Event, setup SS             +156.5        +160.7        +44.3         +85.8
Clear, setup SS             +349.4        +353.1        +414.5        +427.2
Read term, setup SS         +502.6        +308.7        +522.8        +315.8
Flag's output, setup SS                   +494.6                      +524.4
Flag's loop, hold FF                      +58.9                       +62.4
Flag's output, hold FF                    +22.6                       +24.6
==========================  ============  ============  ============  ============

The budget of the read term counts only to the rewired pin; the routed
figure is that of the whole path through it to ``response_data[5]``. The
worst setup through a touched net on the derivative is +54.9 ps at the
grade, through ``u_detect._00209_``, the scan link's start, which now also
runs to the flag's scan input, about 25 µm away (the net grew from 14.5 to
33.6 µm; +73.3 ps before).

Port reference
--------------

The port budgets count from the register whose clock arrival lies nearest
the mean (``at_mean_arrival``). The new wires change the coupling of
nearby clock nets by a fraction of a percent, and the register nearest the
mean changes with it. On the derivative held route the reference at SS
moved from ``u_rsp_fifo.storage[1][33]`` (late arrival 285.94 ps) to
``gen_pulse[0].u_pulse_gen.result[25]`` (287.72 ps), and at FF from the
spare flop ``spare_generator_1_3_sdfhx1_1`` (early arrival 146.30 ps) to
``gen_pulse[0].u_pulse_gen.held_high[30]`` (145.92 ps), which moved every
port path's slack by the difference. The block's worst hold on the
derivative is such a port path (``in_data[25]`` into its input register,
+5.9 ps in release 4.0), and so is its worst setup at 941.176 ps
(``scan_in[4]``).

Equivalence
-----------

Each revised netlist was proved equal to the patched RTL (``make
eco-equiv``), with scan held off and the scan outputs left out:

.. code-block:: text

   build/eco/equiv/place: EQUIVALENT (exit 0) ... (296 s)
   build/wide/eco/equiv/place: EQUIVALENT (exit 0) ... (335 s)

Sign-off
--------

The six configurations of the change on this build, whole, with
``--record`` (the record check had no rows yet):

.. code-block:: text

   SIGNOFF PASS evansite_cfr_eco: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS evansite_cfr_eco_1200: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS evansite_cfr_eco_1200_ir: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS evansite_cfr_wide_eco: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS evansite_cfr_wide_eco_1200: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS evansite_cfr_wide_eco_1200_ir: 30 passed; not applicable: antenna, levels, faults, record

Table 2 gives the change's goals against the figures of these runs.

=============================  ==================  ==================  ==================
Goal                           Bound               2:1 layout          Derivative
=============================  ==================  ==================  ==================
Cells added, removed,          0                   0                   0
resized, moved
Nets rerouted                  the plan's count    36 (36)             37 (37)
Setup at SS, base part         4.0's less 1 ps     +98.772 (97.8)      +119.000 (118.0)
Setup at SS, grade             4.0's less 1 ps     +27.705 (26.7)      +29.905 (28.9)
Hold at FF                     4.0's less 1 ps     +11.182 (10.2)      +4.954 (4.9)
Power, workload at TT          <= 35 mW            24.89 / 27.30 mW    24.87 / 27.28 mW
=============================  ==================  ==================  ==================

The frozen check found no change of base layers, pins, pin order or
outline on either layout. The whole runs also passed the patched bench at
each grade (twelve runs, ``status_flags`` in place of ``peak_missed``,
since sign-off takes twelve at most), gate-level simulation of each revised
netlist, equivalence and the RTL check against the patched RTL, and the
rebuilt views. Before the held route, a frozen check of the 2:1 layout
alone counted 38 rerouted nets (``net2000`` and ``u_config._0696_`` beyond
the plan).

Own checks
----------

On each revised layout ``make eco-checks-final`` passed: the scan shift
through all eight chains with the rewritten chain report (15,664 bits,
chain 3 of 979 flops), the four-state reset checks of the patched RTL and
its synthesis, the clock tree (skew 68.0 / 35.5 ps and 50.7 / 32.8 ps),
macro power, the spare check with the 16 used spares listed, and the fault
tests of each. The four-state read of bit 5 on the 2:1 layout's revised
netlist first failed on ``scan_out``, unknown after reset since the chains
end on data flops without reset, with bit 5 read as zero; the check now
leaves the scan outputs out on a stitched netlist (``+stitched``), and
passes on both revised netlists. Its fault test runs on the RTL only.

Unchecked
---------

The budgets use one wire estimate and take the tapped nets' arrivals from
the flow's extraction, not sign-off's. The planner's check is simulation on
4,096 random register states; the proof is the equivalence above. The
chosen scan link on the derivative is the nearest one, not the one that
costs the detector least.
