.. ============================================================================
.. integration.rst : notes for integrating evansite_cfr into the node
.. ============================================================================

================================
Evansite-CFR integration notes
================================

1. Block
========

Evansite-CFR is delivered as one hard macro, ``evansite_cfr``, in ASAP7.
The head of the tree builds release 5.0, the parity part
``evansite_cfr_parity``, which checks parity on the three tables that the
ring loads (section 15). It is a new base-layer part on its own 2:1
outline, which is fixed at the part's RTL freeze. Earlier releases are
rebuilt by ``make release`` in a clone of their own commits. Release 4.1's
commit ``4d3dd72`` rebuilds release 4.0, a 2:1 layout of 253.26 x
126.63 µm and a 3:1 derivative of 315.09 x 105.03 µm with the same ports
and function (section 13), and release 4.1, a metal-only change of both
(section 14). A chip takes one of these parts.

Sections 1 to 12 describe release 4.0's 2:1 layout, and their rules hold
for the parity part except where section 15 says otherwise. The block has
one supply pair (``VDD``, ``VSS``) on M9 straps, signal pins on M4 and M5 at
the die edge, and a keep-out in its north-east corner that is left to the
chip for the DAC's sample-clock PLL. Signals inside the block use M1 to M7,
and M8 and M9 carry the supply mesh. Each layout comes in two speed grades:
the base part with ``clk`` at 1.0625 GHz and the 1.2 GHz grade (section 12).

The 2:1 layout of release 4.0 is release 3.0's, rebuilt by the same
scripts to the same layout, and its figures below come from run
``release_3_0``, the release rebuild of commit d8e1172 (section 12), which
run ``release_4_0`` repeated. The derivative's come from run
``release_4_0``, the release rebuild of commit 5bb0fbb (section 13). The pin
and clock tables of the appendices are generated from each final database
and are renewed with every release. Appendices A and B give the parity
part, from run ``release_5_0``; release 4.0's tables stay in the
integration notes of commit ``4d3dd72``.
Every figure that involves the SRAMs (their timing arcs, the arrival at
their clock pins and their power) rests on the kit's abstract, typical-only
SRAM views and is an estimate.

2. Views
========

At release 4.1's commit, ``make views`` writes the 2:1 layout's views into
``build/flow/views/`` (``make views OUTLINE=evansite_cfr_wide`` the
derivative's into ``build/wide/flow/views/``), and ``make views-commit``
copies the LEF abstract and the timing views into ``views/``, where they
are committed and compared with each rebuild. The 2:1 abstract is the file
of releases 1.1 to 3.0. Table 1 lists the 2:1 layout's views, section 13
the derivative's, section 14 those of release 4.1 and section 15 those of
the parity part, which the head of the tree builds.

==========================  ==========================================  ==============================================
View                        File                                        Notes
==========================  ==========================================  ==============================================
GDS                         ``evansite_cfr.gds``                        standard cells merged from the kit's layouts;
                                                                        each SRAM is the kit's abstract block, an
                                                                        empty cell with its LEF pins only
Netlist                     ``evansite_cfr.v``                          scan-inserted
LEF abstract                ``evansite_cfr.lef``, also in ``views/``    pins as placed, obstructions of section 4
Liberty                     ``evansite_cfr_SS.lib``, ``_TT.lib``,       one corner a session, library named after its
                            ``_FF.lib``, also in ``views/``             corner (``evansite_cfr_SS``), functional mode
Liberty, 1.2 GHz grade      ``evansite_cfr_1200_SS.lib``, ``_TT.lib``,  the same, written with the grade's constraints
                            ``_FF.lib``, also in ``views/``             (library ``evansite_cfr_1200_SS``)
Parasitics                  ``evansite_cfr.spef``                       one extraction, which serves every corner,
                                                                        since ASAP7 has one set of RC rules
Constraints                 ``evansite_cfr.func.sdc``,                  self-contained, one file a mode (section 5)
                            ``evansite_cfr.scan_shift.sdc``
Constraints, 1.2 GHz grade  ``evansite_cfr_1200.func.sdc``,             the same for the grade (section 12)
                            ``evansite_cfr_1200.scan_shift.sdc``
Clock report                ``evansite_cfr.clock.rpt``                  arrivals at every macro clock pin, each
                                                                        macro's gate with its arrival and delay,
                                                                        flops and both trees, at SS and FF
                                                                        (appendix B)
==========================  ==========================================  ==============================================

The timing views are written with the functional constraints less
``set_driving_cell``, so that no port driver is counted into their arcs. Their
cell area is the block's footprint, 32,070.3 µm². The SRAM arcs inside them
come from the typical SRAM views with a 10% derate at every corner.

``make views`` also runs the views' own checks. Every port path, setup and
hold, rising and falling, is timed once with the committed constraints and
once with the hand-off constraints, at SS and at FF, for both grades, each
corner in a session of its own on the extracted parasitics, and the check fails on any
difference over 0.1 ps or on a port that is missing from either. The LEF
abstract is compared with the DEF pin by pin (name, direction, layer,
rectangle and side) and its M1 to M7 obstructions with the keep-out.
``make check-views-faults`` shows both checks failing on a hand-off file
with one budget changed by 1 ps, on a table with one port left out and on
an abstract with a moved, a missing and an obstructing fault.
``make check-views-repeat`` builds the views twice and requires identical
files.

3. Pins
=======

Samples enter on the west edge on M4, north of the engine's macros, and
leave on the east edge on M4, below the keep-out. ``clk`` is on the north edge on M5, about 5 µm west of the
keep-out, with ``scan_en`` and the scan ports further west. The ring,
``ring_clk``, the resets and ``frame_sync`` are on the south edge on M5. Each
signal pin is a shape 0.024 µm wide and 0.084 µm deep at the die edge. Table A.1 in
appendix A gives the side, layer and position of every pin, and Table A.2
the supply straps.

The supply pins are 22 ``VDD`` and 23 ``VSS`` straps on M9, 1.6 µm wide,
running north and south from y = 2.151 to 124.479 µm. Straps of one net
stand 10.8 µm apart, and the two nets alternate 5.4 µm apart. The chip's
grid must join every strap.

4. Keep-out
===========

The keep-out spans x = 189.918 to 253.26 µm and y = 84.24 to 126.63 µm in
the block's coordinates (63.34 x 42.39 µm), flush with the north and east
edges. The block places no cell there and draws no shape on M1 to M7, and
its abstract has no obstruction there on M1 to M7 nor on the implant
layers. The chip may place the PLL in it and route on M1 to M7 over it.

The block's M8 straps (``VDD`` and ``VSS``, 1.6 µm wide) and its M9 supply
pins run over the keep-out. The abstract lists the M8 straps as obstructions
and the M9 straps as pins, so the chip can route on M8 only between the
straps, and on M9 only to join the supply pins. A PLL that needs its supply
from above takes it from these straps or from its own M7 and below.

The kit's technology LEF defines no OVERLAP layer, so the abstract's outline
is the whole rectangle. The chip's placer must be told that the PLL may
overlap the block's outline inside the keep-out, for example by placing the
PLL fixed and waiving the overlap check there.

5. Clocks and constraints
=========================

Table 2 gives the clocks. ``clk`` and ``ring_clk`` are asynchronous to each
other. Every crossing between them is a two-flop synchronizer, bounded in
the constraints by the shorter period with no hold check.

============  ==============  ==================  ==================  ====================
Clock         Port            Function, base      Function, 1.2 GHz   Scan shift
                              part                grade
============  ==============  ==================  ==================  ====================
``clk``       north, M5       941.176 ps          833.333 ps          10 ns
``ring_clk``  south, M5       8 ns                8 ns                10 ns
============  ==============  ==================  ==================  ====================

The ``clk`` tree reaches 7,353 flops (114 of them spare) and the 22 macro
clock pins from the ``clk`` port. Each of the 20 single-port macros is
clocked through its own clock gate (an ``ICGx8DC`` cell at the legal site
nearest its pin), opened only in the cycles in which the macro is accessed;
the delay line's two pins are ungated, behind two buffers that stand in for
a gate's delay. At SS the insertion delay is 297.6 ps and the skew over
flops and macro clock pins 68.0 ps, and at FF the skew is 35.5 ps (run
``release_3_0``). The macro clock pins are placed ahead of the flop mean. At
SS they lead it by 38.5 to 61.0 ps and at FF by 18.7 to 26.4 ps, inside the
specification's windows of 25 to 70 ps and 10 to 60 ps, which is an
estimate. The tree is the same for both grades. Table B.1 gives both trees at SS and FF from the final database,
and Table B.2 every macro clock pin with its lead. The hand-off clock report
also lists each macro's gate, the arrival at the gate's clock input and its
delay to the pin. Every clock pin is held to 75 ps of transition; the worst
at SS is 61.4 ps, at the clock pin of the macro with the longest leaf.

The port budgets of the interface description (Evansite-CFR interface,
section 1) count from the mean clock arrival at the block's registers. The
constraints take that arrival at the register nearest the mean, which is
the budget mean of Table B.1 (about 269 ps at SS and 159 ps at FF for
``clk`` in release 4.0, 272.9 and 159.3 ps in the parity part). The budgets are the same in time at both grades, so at the
1.2 GHz grade the block keeps less of each period (section 12). The top must
therefore deliver

* each input no later than its budget after the clock edge reaches that
  register, and no earlier than the same edge (a hold budget of zero),
* and capture each output from the block's register, launched at that
  edge, within the output budget, with a hold budget of zero.

The chip's ``clk`` tree must reach the block's ``clk`` pin early by the
block's mean latency (Table B.1), so that the block's registers see the edge
together with the chip's own.

The hand-off constraints stand alone. They hold every command of the
committed ones with periods and budgets as numbers and name the reference
registers. The register nearest the mean differs between corners, so each
file names one for SS, TT and FF: set ``handoff_corner`` to ``SS``, ``TT`` or
``FF`` before reading it. Without it, each clock takes the register whose
arrivals lie nearest both the SS and FF registers (within 0.2 ps in run
``release_3_0``). Each grade has its own files, which differ only in the
period of ``clk`` and the scan ports' budget of half that period. The picks are made by the layout tool's timer. OpenSTA,
which sign-off uses, takes the reference register's early arrival as the
hold reference, where the layout tool takes its late arrival less the
reconvergence pessimism. With these same files OpenSTA therefore reads the
output hold 11 to 18 ps better than the layout tool (45.5 against 34.2 ps
on ``out_data[29]`` at FF), and equal to sign-off. The constraints also hold the block's input driver
(``BUFx2_ASAP7_75t_L``) and a 5 fF output load, which the chip replaces with
its own when it times the block in place.

6. Resets
=========

``rst_n`` and ``ring_rst_n`` are asynchronous at the ports and active low.
Each enters a two-flop synchronizer, so the top needs no relation between a
reset and its clock. Each must stay low at least its minimum length (64
``clk`` cycles, 8 ``ring_clk`` cycles), and the first pair or ring word is
taken at the fourth clock edge after the reset is sampled high (Evansite-CFR
specification, section 4). The path from each reset port to its
synchronizer is bounded by one period of its clock, outside delay included.

7. Operation
============

After a core reset no kernel is in service and the output equals the
delayed input. The host loads the twiddle table, the spectrum, the gain
table, ``THRESHOLD``, ``WINDOW`` and ``OUT_SHIFT`` over the ring, writes
``PLAN_CHANGE``, waits for ``STATUS`` bit 1 (kernel-ready) and raises
``frame_sync`` at a frame boundary. On the parity part the host waits for
``STATUS`` bit 2 (engine busy) to clear instead, since a failed run ends
without kernel-ready (section 15). The host keeps at most four ring commands
outstanding for the slice and leaves at least 3,000 ``clk`` cycles between
plan-change commands, or the 6,000-cycle regeneration bound does not hold.

8. Power and supply drop
========================

On the workload of the testbench the block draws 24.9 mW at TT at the base
part, 35.6 mA from its one supply at 0.7 V, and 27.3 mW (39.0 mA) at the
1.2 GHz grade. The 21 SRAMs take 12.9 and 13.9 mW of it, 5.9 and 6.6 mW in
the ungated delay line, which rests on their typical views and is an
estimate (run ``release_3_0``). The current follows the macros' accesses:
it rises while a regeneration clocks the engine's 13 macros and while the
generators' pulses clock their kernel macros, so the workload's mean is not
the block's peak. The chip's supply should be planned with the
requirements' per-macro figures below rather than with the workload's mean.

The static drop on the workload is 1.40% on ``VDD``, the worse rail, at the
base part and 1.58% at the grade, with ideal sources on all 22 ``VDD`` and
23 ``VSS`` straps of M9 at the positions of release 4.0's Table A.2 (``VSS`` reads 0.88%
and 0.99%). Its worst point lies at the delay line, whose clocks still run
every cycle. With the requirements' figures for IR analysis added to each
macro's own power at the grade's clock (2.5 mW a single-port macro, 4 mW
the delay line, 81.3 mW in all), the drop is 2.52% on ``VDD`` (1.59% on
``VSS``). All rest on the SRAM power above and are estimates. Because the
drops of the chip's grid and of the block add, the block takes 2.52% of the
3% that each rail may drop at the requirements' figures, and the chip's
bumps, package and grid down to the block's M9 straps must stay within the
rest (0.48%, 3.4 mV at 0.7 V). The base part draws less and leaves more.
Real bump positions in place of ideal sources on every strap raise the
block's own share.

9. Test
=======

``scan_en`` is held low in functional operation and high in scan shift,
where both clocks run at 100 MHz. The eight scan chains run from
``scan_in[i]`` to ``scan_out[i]``, with the lengths of Table 3 in releases
4.0 and 4.1. The scan ports are timed against ``clk`` with half the period
on each side. Each scan flop has only an inverted output, so the data
inverts at every flop and a chain of odd length returns its input inverted.

=========  =====================  ==========  ==========  ================  ================
Chain      Trees                  Flops,      Flops,      Output,           Output,
                                  4.0         4.1         4.0               4.1
=========  =====================  ==========  ==========  ================  ================
0, 1, 2    ``clk``                979         979         inverted          inverted
3          ``clk``                978         979         as shifted in     inverted
4          ``clk``                978         978         as shifted in     as shifted in
5          ``ring_clk``, ``clk``  978         978         as shifted in     as shifted in
6, 7       ``clk``                978         978         as shifted in     as shifted in
=========  =====================  ==========  ==========  ================  ================

Chain 5 starts with the 588 ``ring_clk`` flops, the first of them in the
command FIFO, and ends with 390 ``clk`` flops. It passes between the trees
through one lockup latch (``scan_lockup_5_0``, ``DLLx1``). In release 2.0
the ``ring_clk`` flops stood inside chain 3, between two stretches of
``clk`` flops. In release 4.1 chain 3 takes the output-saturated flag
(section 14). The derivative's chains have the lengths of Table 3 in each
release, and its chain 3 takes the flag too. Its chain across the trees is
chain 4 (section 13). The chain order is in the flow's scan report
(``build/flow/scan_chains.txt``, and ``build/eco/flow/scan_chains.txt`` for
release 4.1), which marks the flops that see ``scan_in`` inverted. The SRAM
wrappers hold their enables low while ``scan_en`` is high, so shifting
leaves the memory contents as they were; the macros' clock gates are open
then, through their test enables.

10. Spare cells
===============

The block holds 60 clusters of spare cells (1,020 cells) for metal-only
fixes, spread over every unit so that each cell of a unit lies within 40 µm,
along x and y, of a cluster. None is in use in release 4.0. Release 4.1 uses
16 cells from four clusters of this layout, and 16 from five clusters of the
derivative, for the output-saturated flag (section 14). A cluster is two
``SDFHx1`` flops, ``INVx1`` (2), ``INVx3``, ``BUFx4f``, ``AND2x2``,
``OR2x2``, ``NAND2x1`` (2), ``NOR2x1``, ``XOR2x1``, ``XNOR2x1``, ``AO21x1``,
``OAI21x1``, ``AO22x1`` and one ``TIELOx1``, all LVT. In an unused spare
every input but a flop clock is tied to the cluster's tie cell, and the
outputs are open. Spare flops are on the ungated clock of their unit
(``ring_clk`` in the ring interface's three clusters, ``clk`` in the rest)
and have no reset pin. An unused spare flop is on no scan chain. Instances
are named ``spare_UNIT_N_CELL_K``, and the flow's spare report
(``build/flow/spares.rpt``) lists the clusters by unit and the cells by
type. The mix and its derivation are in the specification's spare cell
section.

11. Release 2.0
===============

Release 2.0 gates each single-port SRAM's clock by its own access and
carries release 1.2's ``STATUS`` bit 4 (peak missed, interface description,
section 4.1) in the RTL. It is a new layout of the same block on the same
outline, pins, macro places, channels and supply grid. For the chip:

* Pins and abstract: unchanged; the LEF abstract is release 1.2's file,
  byte for byte.
* Function, registers, latency and answer timing: as in release 1.2.
* Power and current: 24.6 mW on the workload at TT against 78.0 mW, and
  the current now rises with the macros' accesses (section 8).
* Supply drop: 1.40% on the workload, 2.35% with the requirements'
  per-macro figures, which leaves the chip 0.65% of each rail (section 8).
* Liberty: the same ports; the arcs' numbers differ from release 1.2's by up
  to 90.5 ps at SS (``scan_out[3]`` from ``clk``; the ring outputs up to
  143.7 ps at TT), the ``clk`` insertion being 310 ps against 281 ps, and
  ``scan_in[5]`` is now timed against ``clk`` where it was timed against
  ``ring_clk`` (section 9). Index points of about 200 tables a corner moved.
* Constraints: the same commands, periods and budgets, with new reference
  registers (``handoff_corner``).
* Clock report: the macro clock pins behind their gates, and a table of
  the 20 gates with the arrival at each gate and its delay to the pin.
* Scan: the chains are stitched afresh (section 9).
* Spares: laid out afresh, 63 clusters (section 10); release 1.2's used
  spares are gone, since the flag is ordinary logic.

12. Release 3.0
===============

Release 3.0 adds the 1.2 GHz speed grade. Parts from the one layout are
sorted by test into the base part and the grade, and both are signed off
whole on it. The RTL, the function, the registers, the latency of 80 cycles
and the ring's answer bounds are those of release 2.0. Table 4 gives what
differs between the grades for the chip.

==========================  ==============================  ==============================
Item                        Base part                       1.2 GHz grade
==========================  ==============================  ==============================
``clk``                     941.176 ps (1.0625 GHz)         833.333 ps (1.2 GHz)
Sample rate                 2.125 GS/s                      2.4 GS/s
Sample inputs, inside       565.2 ps (376 ps outside)       457.3 ps (376 ps outside)
Sample outputs, inside      518.2 ps (423 ps outside)       410.3 ps (423 ps outside)
``frame_sync``, inside      423.2 ps (518 ps outside)       315.3 ps (518 ps outside)
Setup slack, SS             +98.8 ps                        +27.7 ps
Power, workload at TT       24.9 mW, 35.6 mA                27.3 mW, 39.0 mA
Static drop, workload       1.40%                           1.58%
Static drop, macro figures  within the grade's figure       2.52%, 0.48% left to the chip
Constraints                 ``evansite_cfr.*.sdc``          ``evansite_cfr_1200.*.sdc``
Liberty                     ``evansite_cfr_*.lib``          ``evansite_cfr_1200_*.lib``
Regeneration, workload      2,973 cycles                    3,012 cycles
==========================  ==============================  ==============================

The inside times count from the mean clock arrival at the registers. A ring
transfer takes more ``clk`` cycles at the grade, since a ``ring_clk`` edge
is 9.6 cycles rather than 8.5, so a plan-change command completes a few
cycles later in ``clk`` terms. The host's rules of section 7 hold at both
grades. The two grades' timing views have the same arcs, since the block's
delays do not depend on the period, and differ in the library name. The one
clock report and the one SPEF serve both grades.

Against release 2.0, for the chip:

* Pins and abstract: unchanged; the LEF abstract is release 2.0's file,
  byte for byte.
* Liberty of the base part: the same ports; the arcs' numbers differ from
  release 2.0's by up to 119.2 ps at SS (the setup of ``in_data[15]``),
  142.7 ps at TT and 94.0 ps at FF (``ring_out_data``), and 158 to 221
  table kinds a corner have new index points. ``scan_in[5]`` is timed
  against ``ring_clk`` again, since its chain now starts in the command
  FIFO.
* Constraints: the base part's files keep their commands, periods and
  budgets, with new reference registers; the grade's files are new.
* Power: 24.9 mW against 24.6 mW at the base part, from the grade's
  netlist, which has 1.5% more cell area and 7.5% SLVT cells against 5.4%.
* Scan: the chains are stitched afresh (section 9).
* Spares: laid out afresh, 60 clusters of 17 cells (section 10).

13. Release 4.0: the 3:1 derivative
===================================

The derivative and its files stay at release 4.1's commit ``4d3dd72``,
which rebuilds releases 4.0 and 4.1. The head of the tree does not build
it.

Release 4.0 adds a second layout of the same block for a chip that stacks
its slices in a column: ``evansite_cfr`` on a 3:1 outline, from the same
netlist, with the same ports on the same edges, the same budgets, layers,
grades and function. A chip takes one of the two outlines; the 2:1 layout
of sections 1 to 12 is unchanged, its abstract the file of releases 1.1 to
3.0. The derivative is built by the same scripts (``make ...
OUTLINE=evansite_cfr_wide``) into ``build/wide/flow/``, and its views carry
``_wide`` in their file names (Table 5). Appendices C and D give its pins
and clock arrivals. Its figures come from run ``release_4_0``.

Outline and keep-out
--------------------

The derivative is 315.09 x 105.03 µm (33,093.9 µm²) against 253.26 x
126.63 µm. Its keep-out spans x = 236.304 to 315.09 µm and y = 62.64 to
105.03 µm (78.79 x 42.39 µm), flush with the north and east edges: a
quarter of the width by 40% of the height, which holds both the
requirements' quarter by third and the 63.34 x 42.39 µm of the 2:1 layout's
keep-out, so the same PLL fits either. The rules of section 4 hold: no
cell, no shape on M1 to M7 and no M1 to M7 obstruction there; the M8
straps (obstructions in the abstract) and the M9 supply pins run over it,
and there is no OVERLAP layer.

Pins
----

Every port sits on the same edge and layer as in the 2:1 layout, but at
other places along it (specification, Table 23): the samples enter on the
west edge at y = 69.8 to 75.9 µm, north of the engine's macro row, and
leave on the east edge at y = 37.8 to 44.0 µm; ``clk`` is on the north edge
at x = 231.4 µm, 4.9 µm west of the keep-out, the scan ports at x = 173.4
to 174.9 µm; ``rst_n`` and ``frame_sync`` at x = 182.8 to 182.9 µm and the
ring at x = 195.4 to 202.0 µm on the south edge. The supply pins are 28
``VDD`` and 29 ``VSS`` straps on M9, 1.6 µm wide, from y = 2.151 to
102.879 µm, on the 2:1 layout's pitches. The abstract
(``views/evansite_cfr_wide.lef``) is committed and holds the pins from one
build to the next.

Views
-----

======================  ==============================================  ==================================
View                    Derivative's file                               As in the 2:1 layout
======================  ==============================================  ==================================
GDS                     ``evansite_cfr_wide.gds``                       cell ``evansite_cfr``
Netlist                 ``evansite_cfr_wide.v``                         scan-inserted, chains stitched
                                                                        afresh (below)
LEF abstract            ``evansite_cfr_wide.lef``, also in ``views/``   section 2
Liberty, base part      ``evansite_cfr_wide_SS.lib``, ``_TT.lib``,      library ``evansite_cfr_wide_SS``
                        ``_FF.lib``, also in ``views/``                 and so on, cell ``evansite_cfr``
Liberty, 1.2 GHz grade  ``evansite_cfr_wide_1200_SS.lib``,              the same with the grade's
                        ``_TT.lib``, ``_FF.lib``, also in ``views/``    constraints
Parasitics              ``evansite_cfr_wide.spef``                      one for every corner
Constraints             ``evansite_cfr_wide.func.sdc``,                 the same commands and budgets,
                        ``evansite_cfr_wide.scan_shift.sdc``,           the derivative's reference
                        ``evansite_cfr_wide_1200.*.sdc``                registers
Clock report            ``evansite_cfr_wide.clock.rpt``                 appendix D
======================  ==============================================  ==================================

Their cell area is the derivative's footprint, 33,093.9 µm². The views'
checks of section 2 run on the derivative as on the 2:1 layout.

Figures that differ
-------------------

Table 6 gives the figures of the two layouts that differ for the chip, on
sign-off's parasitics, run ``release_4_0``.

====================================  ============================  ============================
Item                                  2:1 layout                    3:1 derivative
====================================  ============================  ============================
Setup slack at SS, base part          +98.8 ps                      +119.0 ps
Setup slack at SS, 1.2 GHz grade      +27.7 ps                      +29.9 ps
Hold slack at FF, both grades         +11.2 ps                      +5.9 ps (``in_data[25]``)
Power, workload at TT, base part      24.9 mW, 35.6 mA              24.9 mW, 35.5 mA
Power, workload at TT, grade          27.3 mW, 39.0 mA              27.3 mW, 39.0 mA
Static drop, workload, base / grade   1.40% / 1.58% (VDD)           1.01% / 1.14% (VDD)
Static drop, requirements' figures    2.52%, 0.48% left to the      1.82%, 1.18% left to the
                                      chip                          chip
Clock insertion at SS                 297.6 ps                      293.7 ps
Clock skew, SS / FF                   68.0 / 35.5 ps                50.7 / 32.8 ps
Macro clock leads, SS / FF            38.5-61.0 / 18.7-26.4 ps      38.8-43.6 / 18.6-24.3 ps
Placed cells, SLVT share              54,009, 7.54%                 52,740, 8.83%
Scan chain across the trees           5 (588 ``ring_clk`` flops     4 (588 ``ring_clk`` flops
                                      then 390 ``clk`` flops)       then 390 ``clk`` flops)
Scan input on ``ring_clk``            ``scan_in[5]``                ``scan_in[4]``
Spare cells                           1,020 in 60 clusters          1,003 in 59 clusters
====================================  ============================  ============================

In the derivative, chain 4 starts with the 588 ``ring_clk`` flops, the
first of them in the ring interface's answer register, and passes to its
390 ``clk`` flops through the lockup latch ``scan_lockup_4_0``; the other
chains are ``clk`` flops alone, three of 979 and four of 978 flops. The
hand-off constraints therefore time ``scan_in[4]`` against ``ring_clk``.
The rules of sections 5 to 10 hold for the derivative unchanged. The
derivative's worst hold path is a sample input (``in_data[25]`` into the
input register at FF, +5.9 ps), so the chip's input timing at the fast
corner deserves the same care as in the 2:1 layout.

14. Release 4.1
===============

Release 4.1, its change folder and its views stay at release 4.1's commit
``4d3dd72``. The parity part carries bit 5 in its RTL, unchanged in
function.

Release 4.1 adds one register field to both release 4.0 layouts:
``STATUS`` bit 5, output saturated, sticky and cleared by a write of 1
(Evansite-CFR interface, section 4.2). It is set when a pair leaves on
``out_data`` with a component clipped, so the host sees in one poll that a
sample reached the DAC interface saturated. For the host nothing else
changes. The ports, function, latency, answer timing and other registers
are those of release 4.0, and bit 5 reads zero in earlier releases. A chip
can take release 4.1 of either layout. The figures below come from run
``eco_output_saturated``.

Masks and abstract
------------------

The field is made by a change of the metal layers with each layout's own
spare cells (Evansite-CFR specification, section 8.2). No cell is added,
removed, moved or resized, and the outline, pins and pin order stay. On
both layouts the changed wires lie on M2 to M7 and the changed vias on the
via layers V1 to V6 (``VIA12`` to ``VIA67``), so a release 4.1 part is
made on release 4.0's base masks of its layout, with new masks for M2 to
M7 and V1 to V6. M1, M8, M9 and every base layer are unchanged.

The wiring changed on the gate plan's nets alone: 36 on the 2:1 layout,
with 348.7 µm of wire drawn and 121.0 µm removed, and 37 on the
derivative, with 447.2 µm drawn and 55.5 µm removed. The longest new net
carries the event to the configuration unit, 99.0 µm on the 2:1 layout
and 147.0 µm on the derivative. On the 2:1 layout the first route, with
every other net free, also moved two neighbouring nets, so the plan's nets
were routed again with every other net held. The derivative's first route
changed no other net and was kept.

The abstract is unchanged byte for byte: ``views/evansite_cfr_eco.lef``
equals ``views/evansite_cfr.lef``, and ``views/evansite_cfr_wide_eco.lef``
equals ``views/evansite_cfr_wide.lef``. ``make eco-views`` compares them
at each build. The keep-out and the rules of sections 3, 4 and 13 hold as
in release 4.0.

Views
-----

The views of release 4.1 carry names of their own, so that release 4.0's
views stay those of release 4.0. ``make eco-views`` writes the 2:1
layout's into ``build/eco/flow/views/`` and ``make eco-views
OUTLINE=evansite_cfr_wide`` the derivative's into
``build/wide/eco/flow/views/``, and ``make eco-views-commit`` copies the
abstract and the timing views into ``views/``. Table 7 lists them. The
cell is ``evansite_cfr`` in every view, and the libraries are named after
their files (``evansite_cfr_eco_SS`` and so on). The views' checks of
section 2 pass on both layouts: the abstract's 222 pins equal the DEF's,
and the hand-off constraints give the same 867 port slacks as the
committed ones at SS and FF in each grade and mode.

==========================  ======================================  ===========================================
View                        2:1 layout                              3:1 derivative
==========================  ======================================  ===========================================
GDS                         ``evansite_cfr_eco.gds``                ``evansite_cfr_wide_eco.gds``
Netlist                     ``evansite_cfr_eco.v``                  ``evansite_cfr_wide_eco.v``
Parasitics                  ``evansite_cfr_eco.spef``               ``evansite_cfr_wide_eco.spef``
Constraints, base part      ``evansite_cfr_eco.func.sdc``,          ``evansite_cfr_wide_eco.func.sdc``,
                            ``evansite_cfr_eco.scan_shift.sdc``     ``evansite_cfr_wide_eco.scan_shift.sdc``
Constraints, 1.2 GHz grade  ``evansite_cfr_eco_1200.*.sdc``, the    ``evansite_cfr_wide_eco_1200.*.sdc``, the
                            same two modes                          same two modes
LEF abstract                ``evansite_cfr_eco.lef``, also in       ``evansite_cfr_wide_eco.lef``, also in
                            ``views/``                              ``views/``
Liberty, base part          ``evansite_cfr_eco_SS.lib``,            ``evansite_cfr_wide_eco_SS.lib``,
                            ``_TT.lib``, ``_FF.lib``, also in       ``_TT.lib``, ``_FF.lib``, also in
                            ``views/``                              ``views/``
Liberty, 1.2 GHz grade      ``evansite_cfr_eco_1200_SS.lib``,       ``evansite_cfr_wide_eco_1200_SS.lib``,
                            ``_TT.lib``, ``_FF.lib``, also in       ``_TT.lib``, ``_FF.lib``, also in
                            ``views/``                              ``views/``
Clock report                ``evansite_cfr_eco.clock.rpt``          ``evansite_cfr_wide_eco.clock.rpt``
==========================  ======================================  ===========================================

Scan
----

On each layout the flag's flop joins chain 3, which the chip's test
program must take, since release 4.0's patterns fail on a release 4.1
part. Table 8 gives the changed chain of each layout. Against release 4.0,
each flop after the flag receives its data one shift later and inverted,
and the chain, now 979 flops, returns its input inverted where it returned
it as shifted in. The other seven chains of each layout are those of
release 4.0. The scan report of each layout
(``build/eco/flow/scan_chains.txt`` and
``build/wide/eco/flow/scan_chains.txt``) gives the new order and marks the
flops that see ``scan_in`` inverted.

================================  ====================================  ====================================
Chain 3                           2:1 layout                            3:1 derivative
================================  ====================================  ====================================
Flops, release 4.0 and 4.1        978, 979                              978, 979
Flag's position (first flop 0)    602                                   409
Flop before the flag              ``u_config.peaks_cancelled[12]``      ``u_detect.error_high[0][6]``
Flop after the flag               ``u_config.peaks_cancelled[8]``       ``u_detect.gain_s6[10]``
Flag sees ``scan_in[3]``          as shifted in                         inverted
Flops after the flag              376, one shift later and inverted     569, one shift later and inverted
``scan_out[3]``, 4.0 and 4.1      as shifted in, inverted               as shifted in, inverted
================================  ====================================  ====================================

Figures that differ
-------------------

Against release 4.0, for the chip:

* Pins, abstract and base masks: unchanged (above).
* Function: ``STATUS`` bit 5 added. The other registers, the latency of 80
  cycles and the answer timing are those of release 4.0.
* Scan: chain 3 of each layout (Table 8).
* Constraints: the hand-off constraints of both layouts keep every
  command, period and budget of release 4.0's and name some other reference
  registers, which the layout tool picks afresh on the revised layout
  (``handoff_corner``, section 5).
* Clock report: the same flops, and every arrival, insertion delay, skew
  and macro lead within 0.2 ps of release 4.0's on both layouts, on the
  flow's extraction.
* Spares: 16 cells in use on each layout (section 10).
* Liberty: the same ports and arcs on both layouts, with numbers that move
  by at most 2.08 ps on the 2:1 layout and 0.66 ps on the derivative
  (Table 9).
* Timing, power and static drop on sign-off's parasitics: Table 10.

Table 9 compares the timing views of release 4.1 with release 4.0's
committed views, corner by corner, on each layout (``liberty_change*.rpt``
in ``build/eco/flow/views/`` and ``build/wide/eco/flow/views/``). A table
kind is one pin, related pin and type of table (``cell_rise``, for
example). No arc is added or removed. The base part's and the grade's views
change alike, except that the derivative's grade has one changed table kind
more at SS and one fewer at TT. The largest change is the clock-to-output
delay of ``out_data[4]`` on the 2:1 layout and of ``scan_out[7]`` on the
derivative. The one table kind with new index points is the rising
clock-to-output delay of ``out_data[0]`` at TT on the derivative, in both
grades.

================================================  ======  ======  ======  ======  ======  ======
Item                                              2:1,    2:1,    2:1,    3:1,    3:1,    3:1,
                                                  SS      TT      FF      SS      TT      FF
================================================  ======  ======  ======  ======  ======  ======
Tables compared                                   1,308   1,308   1,308   1,308   1,308   1,308
Table kinds with a changed number, base part      304     295     300     444     436     426
Table kinds with a changed number, grade          304     295     300     445     435     426
Table kinds with new index points                 0       0       0       0       1       0
Arcs added or removed                             0       0       0       0       0       0
Largest change (ps), ``out_data`` from ``clk``    2.08    1.28    0.93    0.06    0.04    0.03
Largest change (ps), ``scan_out`` from ``clk``    0.02    0.02    0.02    0.66    0.45    0.31
Largest change (ps), ``scan_in`` setup and hold   0.02    0.02    0.02    0.03    0.02    0.02
Largest change (ps), ``in_data`` setup and hold   0.01    0.01    0.01    0.02    0.01    0.02
Largest change (ps), any other table              0.01    0.01    0.01    0.27    0.17    0.14
================================================  ======  ======  ======  ======  ======  ======

Table 10 gives release 4.1's worst slacks, power and static drop on
sign-off's parasitics, where the whole runs of all six configurations give
SIGNOFF PASS (runs ``eco_output_saturated`` and ``release_4_1``), with
release 4.0's figures in parentheses. The derivative's worst hold is still
the sample input ``in_data[25]`` into its input register, 0.9 ps lower
than in release 4.0. The change does not touch that path, but the register
from which the port budgets count moved with the new wiring (Evansite-CFR
specification, section 11.1).

====================================  ========================  ================================
Item                                  2:1 layout                3:1 derivative
====================================  ========================  ================================
Setup slack at SS, base part          +98.8 ps (+98.8 ps)       +119.0 ps (+119.0 ps)
Setup slack at SS, 1.2 GHz grade      +27.7 ps (+27.7 ps)       +29.9 ps (+29.9 ps)
Hold slack at FF, both grades         +11.2 ps (+11.2 ps)       +4.95 ps (+5.9 ps),
                                                                ``in_data[25]``
Power, workload at TT, base part      24.89 mW (24.89 mW)       24.87 mW (24.87 mW)
Power, workload at TT, grade          27.30 mW (27.30 mW)       27.28 mW (27.28 mW)
Static drop, grade, workload          1.58% (1.58%)             1.14% (1.14%)
Static drop, grade, macro figures     2.52% (2.52%)             1.82% (1.82%)
====================================  ========================  ================================

15. Release 5.0: the parity part
================================

Release 5.0 is the parity part, ``evansite_cfr_parity``, for nodes that must
detect upsets in their configuration memories. Every word of the spectrum,
twiddle and gain tables carries two parity bits, which the block checks at
every read and reports to the host (Evansite-CFR specification, section
12). It is a new base-layer part with its own RTL, outline and layout at
both grades. The cell is ``evansite_cfr``, as before. The ports, their
edges and budgets, the latency of 80 cycles, the throughput, the ring's
answer bounds and release 4.1's ``STATUS`` bit 5 are unchanged.

Memories
--------

The parity part holds the three tables that the ring loads in
``fakeram7_256x34`` macros, where the requirements give 256x32 macros. It
departs from the requirements for its own part only, to store the parity
bits, and holds every other memory as required. Table 11 gives the macros,
21 with three generators as before.

=========================  =====  ======================  =====================
Memory                     Count  Macro                   LEF box (µm)
=========================  =====  ======================  =====================
Spectrum                   4      ``fakeram7_256x34``     8.93 x 42.00
Twiddles                   1      ``fakeram7_256x34``     8.93 x 42.00
Gain table                 1      ``fakeram7_256x34``     8.93 x 42.00
IFFT ping-pong             8      ``fakeram7_256x32``     8.36 x 42.00
Active and shadow kernels  6      ``fakeram7_128x64``     16.72 x 21.60
Delay line                 1      ``fakeregfile_128x64``  8.36 x 33.60
=========================  =====  ======================  =====================

In the kit's views the 256x34 macro has the timing, clock pin and energy of
the 256x32, so the chip's supply plan keeps the requirements' 2.5 mW for
each single-port macro and 4 mW for the delay line. The kernel macros and
the IFFT buffers are not protected, so an upset in an active kernel lasts
until the next plan change (Evansite-CFR specification, section 11.6).

Registers and operation
-----------------------

The parity part adds ``STATUS`` bit 6 (table parity error, sticky, write 1
to clear), ``PARITY_CONTROL`` at 0x000A and ``PARITY_ERROR`` at 0x000B, and
``CONFIG`` bit 4 reads 1, so ``CONFIG`` reads 0x00005013 with three
generators (Evansite-CFR interface, sections 4 and 4.3). The host software
differs from that of earlier parts as follows:

* After power-up it writes every word of the three tables before it sets
  ``PARITY_CONTROL`` bit 0, since the tables start undefined.
* ``rst_n`` turns the check off. After a core reset the host sets bit 0
  again, and need not reload the tables, which keep their words and parity.
* After a plan-change command the host waits for ``STATUS`` bit 2 (engine
  busy) to clear, not for bit 1. A run whose engine reads fail ends without
  kernel-ready, keeps the kernel in service and opens the table port with
  bit 1 clear (Evansite-CFR interface, section 5.1). Bit 1 then tells the
  host whether a new kernel waits for ``frame_sync``.

When ``STATUS`` bit 6 is found set, the host recovers as follows
(Evansite-CFR interface, section 4.3):

1. Read ``PARITY_ERROR``: the failing word's ring address, the failing
   halves and the reader.
2. Write 0x40 to ``STATUS`` to clear bit 6, then read ``PARITY_ERROR`` and
   ``STATUS`` again. While bit 6 reads set, a later failure has been
   captured: note its word and repeat this step.
3. Rewrite each noted word from the host's own copy of its table. A stored
   upset fails every read of the word until it is written again.
4. Send a new plan-change command, so that a full run builds the kernel
   from the repaired tables. A failed run keeps the old kernel in service.
   For failing gain-table words alone the command can be left out, since
   the detector reads the new word at its next lookup.
5. Wait for ``STATUS`` bit 2 to clear, then read bits 1 and 6. With bit 1
   set, the new kernel waits for ``frame_sync``. With bit 1 clear and bit 6
   set, the run has failed again: repeat from step 1.

Outline and pins
----------------

The outline is the requirements' 2:1 rectangle, sized from the synthesized
netlist at the part's RTL freeze by 52% starting utilization, with the
keep-out of a quarter of the width by a third of the height at the
north-east corner and release 3.0's core margins. The estimate is about 458
rows, a die near 256.0 to 256.5 by 128.0 to 128.25 µm, 700 to 830 µm²
larger than release 4.0's 2:1 die (Evansite-CFR specification, section
12.7). At the freeze (run ``rtl_freeze_parity``) the part took 459 rows:
the die is 256.500 x 128.250 µm (32,896.125 µm²), the core 247.860 x
123.930 µm, and the keep-out reaches the die's north-east corner from
(192.348, 85.320) µm. Every port keeps its edge and layer, and the pins,
chosen afresh once by the pin placer, are held to the part's committed
abstract (``views/evansite_cfr_parity.lef``). Table 12 gives where they
lie, in µm along each edge from the die's south-west corner.

=====================  =====  =====  ===============
Ports                  Edge   Layer  Place
=====================  =====  =====  ===============
``in_*`` (65)          west   M4     88.716 to 94.860
``out_*`` (65)         east   M4     37.836 to 43.980
``clk``                north  M5     187.404
``scan_*`` (17)        north  M5     141.132 to 142.668
``frame_sync``         south  M5     128.268
``rst_n``              south  M5     139.596
``ring_*`` (70)        south  M5     153.900 to 160.524
=====================  =====  =====  ===============

The supply pins are 23 ``VDD`` and 23 ``VSS`` straps on M9, 1.6 µm wide and
10.8 µm apart within a net, running from y = 2.151 to 126.099 µm (Table
A.2). Appendix A gives every pin of the part.

Views
-----

``make views`` at the head writes the parity part's views into
``build/parity/flow/views/``, and ``make views-commit`` copies the abstract
and the timing views into ``views/``. Table 13 lists them. The cell is
``evansite_cfr`` in every view, and the libraries are named after their
files (``evansite_cfr_parity_SS`` and so on). The views' checks of section
2 run on them as on release 4.0's.

==========================  ============================================  ==============================
View                        File                                          Notes
==========================  ============================================  ==============================
GDS                         ``evansite_cfr_parity.gds``                   each SRAM the kit's abstract
                                                                          block, an empty cell with its
                                                                          LEF pins (section 2)
Netlist                     ``evansite_cfr_parity.v``                     scan-inserted
Parasitics                  ``evansite_cfr_parity.spef``                  one for every corner
Constraints, base part      ``evansite_cfr_parity.func.sdc``,             one file a mode
                            ``evansite_cfr_parity.scan_shift.sdc``
Constraints, 1.2 GHz grade  ``evansite_cfr_parity_1200.func.sdc``,        the same for the grade
                            ``evansite_cfr_parity_1200.scan_shift.sdc``
LEF abstract                ``evansite_cfr_parity.lef``, also in          pins as placed, no M1 to M7
                            ``views/``                                    obstruction in the keep-out
Liberty, base part          ``evansite_cfr_parity_SS.lib``, ``_TT.lib``,  functional mode
                            ``_FF.lib``, also in ``views/``
Liberty, 1.2 GHz grade      ``evansite_cfr_parity_1200_SS.lib``,          the grade's constraints
                            ``_TT.lib``, ``_FF.lib``, also in ``views/``
Clock report                ``evansite_cfr_parity.clock.rpt``             every macro clock pin and gate
                                                                          at SS and FF, the flop mean
                                                                          and each lead (estimates)
==========================  ============================================  ==============================

Clocks
------

The ``clk`` tree of the parity part reaches 7,519 flops and the 22 clock
pins of the 21 macros. Table 14 gives its figures from the final database
at both corners (run ``release_5_0``); the macro figures rest on the SRAMs'
typical views and are estimates. The tree and the figures are the same at
both grades. Appendix B gives both trees at SS and FF and every macro clock
pin with its lead, and the hand-off clock report adds each macro's gate.

=================================  ===============  ===============  ================
Figure                             SS               FF               Bound
=================================  ===============  ===============  ================
Insertion delay, ``clk``           300.4 ps         176.0 ps         350 ps at SS
Skew, flops and macro clock pins   58.6 ps          32.9 ps          80 ps
Macro clock pins' lead over the    32.8 to 52.4 ps  13.7 to 27.8 ps  25 to 70 ps (SS),
flop mean                                                            10 to 60 ps (FF)
Budget mean of ``clk``             272.9 ps         159.3 ps
Worst clock pin transition         60.9 ps          45.6 ps          75 ps
=================================  ===============  ===============  ================

Table 14 gives the clock-tree check's figures, on sign-off's parasitics,
and the insertion at FF and the budget mean from the hand-off clock report,
on the flow's own extraction, which reads the skew as 58.5 and 33.0 ps
(appendix B). The port budgets count from the budget
mean, as in section 5, and the hand-off constraints name each corner's
reference register.

Power and supply drop
---------------------

Table 15 gives the parity part's power on the testbench's workload at TT
and its static drop, with ideal sources on every ``VDD`` and ``VSS`` strap
of M9 (run ``release_5_0``). The SRAM power rests on the kit's
typical views, in which the 256x34 macro draws as the 256x32, and is an
estimate.

=====================================  ===============  ================
Figure                                 Base part        1.2 GHz grade
=====================================  ===============  ================
Block power, workload at TT            24.67 mW         27.03 mW
Supply current at 0.7 V                35.2 mA          38.6 mA
Of which the 21 SRAMs                  12.56 mW         13.57 mW
Static drop, workload, VDD / VSS       0.96 / 1.10%     1.08 / 1.24%
Static drop, requirements' macro       as the grade     1.44 / 1.79%
figures, VDD / VSS
=====================================  ===============  ================

With the requirements' figures for IR analysis added to each macro (2.5 mW
a single-port macro, 4 mW the delay line, 81.0 mW for the block at the
grade), the worse rail, ``VSS``, drops 1.79% inside the block, at the delay
line. Of the 3% that each rail may drop, the chip's bumps, package and grid
down to the block's M9 straps must therefore stay within the remaining
1.21% (8.5 mV at 0.7 V), at the same sources. The workload leaves more.

Figures that differ
-------------------

Against release 4.0's 2:1 layout, for the chip:

* Outline, keep-out, pins and abstract: new, set at the freeze (above and
  appendix A).
* Function: ``STATUS`` bit 6, ``PARITY_CONTROL``, ``PARITY_ERROR``,
  ``CONFIG`` bit 4 and release 4.1's bit 5. A failed run opens the table
  port with kernel-ready clear.
* Macros: six ``fakeram7_256x34`` in place of six 256x32 (Table 11).
* Cells: 45,087 synthesized in the units, 450 more than the same RTL
  without the check, and 53,056 placed (Evansite-CFR specification,
  section 12.7).
* Scan: eight chains of 997 to 998 flops. Spares: 1,139 cells in 67
  clusters, none in use.
* Clock tree, power and static drop: Tables 14 and 15. Timing at sign-off:
  setup +128.1 ps at the base part and +22.1 ps at the grade at SS, hold
  +11.7 ps at FF.
* Liberty and constraints: written afresh from the part's final database
  for both grades (Table 13).

16. Release 6.0: the compact layout
===================================

Release 6.0 adds a second layout of the parity part, ``evansite_cfr_compact``,
for chips that take a smaller die. Its netlist, function, ports and their
edges, budgets, both grades and every clock, power and IR target are
release 5.0's (Evansite-CFR specification, section 13). The cell is
``evansite_cfr`` and the views are named ``evansite_cfr_compact.*``. A chip
takes one of the two layouts. This section gives what differs for the chip
at the compact layout's first full pass (run ``first_full_pass_compact``).
Its clock and power tables and its pin and clock appendices follow at its
closure.

Outline and keep-out
--------------------

The compact layout departs from the requirements' 52% starting utilization
on purpose, for its own outline only. Release 5.0's layout, which meets it,
stays in the project and is signed off in every release run. Table 16 gives
both outlines.

==========================================  =====================  =====================
Figure                                      Release 5.0 layout     Compact layout
==========================================  =====================  =====================
Rows                                        459                    422
Die                                         256.500 x 128.250 µm   236.520 x 118.260 µm
Die area                                    32,896.125 µm²         27,970.855 µm²
Core                                        247.860 x 123.930 µm   227.880 x 113.940 µm
Keep-out, to the north-east corner, from    (192.348, 85.320) µm   (173.178, 75.870) µm
Keep-out size                               64.152 x 42.930 µm     63.342 x 42.390 µm
Starting utilization, keep-out as drawn     52.03%                 62.37%
Starting utilization, quarter by third      52.01%                 61.50%
==========================================  =====================  =====================

The compact keep-out is the PLL's 63.342 x 42.390 µm, which holds the
requirements' quarter of the width by a third of the height of this die
(59.13 x 39.42 µm). It holds no cell and no shape on M1 to M7, and the
abstract obstructs nothing there.

Pins
----

Every port keeps its edge and layer. The pins were chosen once by the pin
placer on the compact outline and are held to the layout's committed
abstract (``views/evansite_cfr_compact.lef``). Table 17 gives where they
lie, in µm along each edge from the die's south-west corner.

=====================  =====  =====  ===============
Ports                  Edge   Layer  Place
=====================  =====  =====  ===============
``in_*`` (65)          west   M4     88.716 to 94.860
``out_*`` (65)         east   M4     37.836 to 43.980
``clk``                north  M5     168.204
``scan_*`` (17)        north  M5     130.092 to 131.628
``frame_sync``         south  M5     118.284
``rst_n``              south  M5     118.380
``ring_*`` (70)        south  M5     141.996 to 148.620
=====================  =====  =====  ===============

The supply pins are 21 ``VDD`` and 21 ``VSS`` straps on M9, 1.6 µm wide and
10.8 µm apart within a net, running from y = 2.151 to 116.109 µm.

Scan chains
-----------

The chains are stitched afresh on the compact placement. Each scan flop
has only an inverted output, so a chain of odd length returns its input
inverted. Table 18 gives both layouts' chains. The chain that crosses
between the trees passes through two lockup latches, ``DLLx1``, one at each
change of tree.

=========  =====================  ======  ================  =====================  ======  ================
Chain      Release 5.0 trees      Flops   Output            Compact trees          Flops   Output
=========  =====================  ======  ================  =====================  ======  ================
0, 1, 2    ``clk``                998     as shifted in     ``clk``                998     as shifted in
3          ``clk``                997     inverted          ``clk``                997     inverted
4          ``clk``, ``ring_clk``  997     inverted          ``clk``                997     inverted
5          ``clk``                997     inverted          ``clk``, ``ring_clk``  997     inverted
6, 7       ``clk``                997     inverted          ``clk``                997     inverted
=========  =====================  ======  ================  =====================  ======  ================

In release 5.0 chain 4 holds the 588 ``ring_clk`` flops between two
stretches of ``clk`` flops (409 in all), through ``scan_lockup_4_0`` and
``scan_lockup_4_1``. On the compact layout chain 5 does, through
``scan_lockup_5_0`` and ``scan_lockup_5_1``. A test program must use the
chain table and the scan report of the layout that the chip takes
(``build/compact/flow/scan_chains.txt`` for the compact layout).

Appendix A. Pin positions
=========================

.. include:: ports.rst

Appendix B. Clock arrivals
==========================

.. include:: clocks.rst

Appendix C. Derivative's pin positions
======================================

The derivative's pin table stays at release 4.1's commit ``4d3dd72``, in
the appendix of that commit's integration notes.

Appendix D. Derivative's clock arrivals
=======================================

The derivative's clock table stays at release 4.1's commit ``4d3dd72``, in
the appendix of that commit's integration notes.
