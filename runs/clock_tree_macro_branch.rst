.. ============================================================================
.. clock_tree_macro_branch.rst : SRAM clock pins on a branch of the clk tree
.. ============================================================================

SRAM clock pins on a branch of the clk tree
===========================================

The clock tree stage (``flow/cts.tcl``) builds one ``clk`` tree from the
north-edge port over the 7,239 flops, the lockup latches and the four clock
gates, with BUFx12f-class buffers, clock wires priced on M5 and a skew bound
of 35 ps. The 21 SRAMs (22 clock pins) are taken off the net before the
builder runs and joined to the register tree afterwards, so that they are
clocked 30 to 40 ps ahead of the flops' mean arrival. The figures below are
at the slow corner with placement parasitics unless marked.

First attempt: one buffer per SRAM on a tree net
------------------------------------------------

Each SRAM got a buffer beside its clock pin, fed from the tree net whose
arrival plus one buffer came nearest the aim. Most were fed from one trunk
net (``clknet_1_0_0_clk``, 14 SRAMs), whose added wire slowed its whole
subtree:

.. code-block:: text

   slow   flops     7239    298.2    271.0    326.8
   slow   macros      21    262.6    229.5    309.2
   slow   skew 97.3 insertion 326.8

Before the taps the flops had spread over 267.6 to 280.7 ps. Moving the
buffers to the feeding net's load pins kept the trunk light, but the SRAM
pins that face the blocked channels between macro columns lie 25 to 45 um
from the nearest legal row. Their long, resistive wires left SRAMs 20 to
100 ps late, and the lead read 34 ps at the slow corner but -2 ps at the fast
one, since wire delay does not scale with the cells.

Fix: a balanced branch of its own
---------------------------------

The SRAM clock pins now hang on one net driven by a buffer beside the tree's
root buffer, and the builder balances that branch over the SRAMs alone
(``-clk_nets``, skew bound 10 ps). The branch's root is then moved over the
first three trunk levels and six sizes, and the pair that puts the SRAMs'
mean 35 ps ahead of the flops' mean is kept (``clknet_0_clk`` with
BUFx24). The register tree sees one more load pin on its root net. The
SRAM leaf nets get a double-width, double-spacing rule, since the pins that
face blocked channels have their leaf buffer up to 45 um away.

Table 1 gives the clock figures of the first attempt, of the branch at the
clock tree stage, and of the branch after routing and extraction.

=================================  ===========  ==========  ===============
Figure                             First taps   Branch      Branch, routed
=================================  ===========  ==========  ===============
Flop arrival, SS (ps)              271 to 327   270 to 284  253 to 270
SRAM arrival, SS (ps)              230 to 309   226 to 252  214 to 231
Skew, flops and SRAMs, SS (ps)     97.3         58.3        55.6
Skew, flops and SRAMs, FF (ps)     59.2         34.0        23.3
Insertion, SS (ps)                 326.8        284.4       269.6
SRAM lead over flop mean, SS (ps)  35.6         38.8        34.0
SRAM lead over flop mean, FF (ps)  15.4         16.3        14.8
Hold buffers, share of cell area   1.14%        0.50%       1.68%
=================================  ===========  ==========  ===============

Sign-off read the routed tree's register skew as 19.4 ps, its mean arrival
as 240 ps at SS, its largest clock pin slew at TT as 22.8 ps and the worst
port register as 10.6 ps from the mean, all within their limits.
``ring_clk`` has its own tree of 31 buffers over 589 flops from the south
edge, with 3.2 ps of skew and 109 ps of insertion at SS.

Not checked
-----------

The SRAM views are typical only, so the lead at the fast corner rests on
their derated typical pin loads and is an estimate.
