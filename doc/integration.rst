.. ============================================================================
.. integration.rst : notes for integrating evansite_cfr into the node
.. ============================================================================

================================
Evansite-CFR integration notes
================================

1. Hand-off
===========

The block is delivered as one hard macro, ``evansite_cfr``, built by
``make signoff`` from this repository. Table 1 lists the views and where the
build leaves them.

========================  ===========================================  =================================
View                      File                                         Notes
========================  ===========================================  =================================
GDS                       ``build/flow/final/evansite_cfr.gds``        kit cells merged, SRAMs as
                                                                       black boxes
LEF abstract              ``build/flow/views/evansite_cfr.lef``        pins and obstructions
Liberty                   ``build/flow/views/evansite_cfr_SS.lib``,    each corner written in a session
                          ``_TT.lib``, ``_FF.lib``                     of its own, from constraints
                                                                       without the port driver
Netlist                   ``build/flow/views/evansite_cfr.v``          scan-inserted, after the ECO
SPEF                      ``build/flow/views/evansite_cfr_*.spef``     one extraction, ASAP7 has one
                                                                       RC rule set
Constraints               ``constraints/evansite_cfr.*.sdc``           functional and scan shift modes
Clock report              ``build/checks/clock_tree.rpt``              arrival of every macro clock pin
========================  ===========================================  =================================

Figures that depend on the SRAMs (their timing arcs, their clock pins'
arrival and their power) rest on the kit's abstract, typical-only views and
are estimates.

2. Placement and pins
=====================

The outline is a 2:1 rectangle whose north-east corner, a quarter of the
width by a third of the height, is kept free for the DAC's sample-clock PLL.
The block draws nothing on M1 to M7 there. Samples enter on the west edge
and leave on the east edge below the keep-out. The ring, the resets and
``frame_sync`` are on the south edge, ``clk`` on the north edge beside the
keep-out, and the scan ports on the north edge west of ``clk``. The supply
pins ``VDD`` and ``VSS`` are straps on M9. Signals use M1 to M7.

3. Clocks and resets
====================

``clk`` runs at 1.0625 GHz and ``ring_clk`` at 125 MHz, asynchronous to each
other. In scan shift both run at 100 MHz. The port budgets of the interface
description (Evansite-CFR interface, section 1) count from the mean arrival
of the clock at the block's registers, so the top must deliver each port
within its budget of that arrival. The clock report gives the insertion
delay of both trees.

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each must stay
low at least its minimum length (64 ``clk`` cycles, 8 ``ring_clk`` cycles),
and the first pair or ring word is taken at the fourth clock edge after the
reset is sampled high (Evansite-CFR specification, section 4).

4. Operation
============

After a core reset no kernel is in service and the output equals the
delayed input. The host loads the twiddle table, the spectrum, the gain
table, ``THRESHOLD``, ``WINDOW`` and ``OUT_SHIFT`` over the ring, writes
``PLAN_CHANGE``, waits for ``STATUS`` bit 1 (kernel-ready) and raises
``frame_sync`` at a frame boundary. The host keeps at most four ring commands
outstanding for the slice and leaves at least 3,000 ``clk`` cycles between
plan-change commands, or the 6,000-cycle regeneration bound does not hold.

5. Test
=======

``scan_en`` is held low in functional operation. The eight scan chains run
from ``scan_in[i]`` to ``scan_out[i]``, balanced to within one flop. Each
scan flop has only an inverted output, so a chain of odd length returns its
input inverted. The chain lengths are in the flow's scan report
(``build/flow/scan_chains.txt``).
