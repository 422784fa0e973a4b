.. ============================================================================
.. first_placement.rst : first floorplan and placement of the full design
.. ============================================================================

First floorplan and placement
=============================

The full design, with three generators and 21 macros, was taken from the
synthesized netlist through the floorplan, the power grid, the scan flop
swap, timing-driven global placement, scan stitching and placement with
setup repair (``make place``). Timing is at the slow corner with the
functional constraints, ideal clocks, 5% derates on cells and nets, 10% on
the macros and 28 ps of setup uncertainty, with wires estimated from the
placement.

Outline
-------

The floorplan sizes the outline from the starting utilization. Table 1 gives
the figures from ``build/flow/floorplan.rpt``.

===============================  ===========================
Figure                           Value
===============================  ===========================
Standard cells after scan        6,977 um2
Macros (21)                      7,364 um2
Starting utilization             52.06% (check: 52.04%)
Die                              253.260 x 126.630 um
Core                             244.620 x 122.310 um
Keep-out                         x from 189.918 um, y from 84.240 um
===============================  ===========================

The floorplan check accepts 52% +- 0.5 points. The engine macros stand in
three back-to-back pairs and one single column with channels of 10 um
blocked to cells. With three generators the kernel channel is 13.2 um,
under the 18 um that tapped rows need, so it is blocked too.

Placement
---------

Table 2 gives the placed results from ``build/flow/place_*.rpt``.

===============================  ===========================
Figure                           Value
===============================  ===========================
Worst setup slack                +44.4 ps
Total negative slack             0 ps
Cell area with macros            14,667 um2
SLVT cells                       5,112 of 45,761 (11%)
Scan chains                      8, of 979 or 978 flops
Lockup latches                   2
Run time, synthesis to place     about 20 s on 6 threads
===============================  ===========================

The worst paths of each group are these:

.. code-block:: text

   clk       u_engine.u_butterfly_0.twiddle_q[2] -> u_engine.u_butterfly_0.imag_low_q[19]   +44.4 ps
   clk out   out_data[41]                                                                 +334.3 ps
   clk in    in_data -> u_detect.input_pair[21]                                            +182.3 ps
   crossing  u_rsp_fifo.storage[1][33] -> u_ring_if.answer_data_q[23]                      +568.6 ps
   reset     rst_n -> u_clk_reset.stage1                                                   +438.6 ps
   ring_clk  ring_out_data[15]                                                             +3841.6 ps

The kernel engine's butterfly multipliers set the clock; the sample path
through the generators meets with more room.

``make ci-flow`` passes, and ``signoff run --early`` on the placed DEF gives
SIGNOFF PARTIAL with lock, placement (taps), constrained, exceptions and sdc
all passing.

The floorplan derives the macro arrangement from the macro list. With one
and with two generators ``make ci-flow`` passes as well, on dies of
220.320 x 110.160 um and 237.060 x 118.530 um at 51.95% and 52.06% starting
utilization.

Not yet checked
---------------

Hold is not judged before the clock tree. With ideal clocks the ring inputs
already miss hold by up to 7 ps into ``u_ring_if``, which the hold repair
after the tree has to cover. Routing, extraction and the fast corner are
later stages.
