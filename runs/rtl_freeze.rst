.. ============================================================================
.. rtl_freeze.rst : RTL freeze and the frozen outline
.. ============================================================================

RTL freeze
==========

The RTL is frozen at commit cc91194, the last change to ``rtl/``, and the
clean rebuild of run ``clean_rebuild_signoff`` (commit 672a0f8) is its
reference run. A later RTL change needs a reason from a report, a review or a
failing test, and the review of the design review document when it changes
the architecture.

The outline follows from a starting utilization of 52% on the frozen
netlist: standard cells after scan insertion (6,977.4 µm²) plus macros
(7,363.5 µm²) over the core less the keep-out. Table 1 gives the frozen
outline.

=====================  ========================  ===========
Item                   Size (µm)                 Ratio
=====================  ========================  ===========
Die                    253.260 x 126.630         2:1
Core                   244.620 x 122.310         2:1
Keep-out (die, NE)     63.342 x 42.390           W/4 x H/3
=====================  ========================  ===========

The starting utilization measured by the floorplan check is 52.06%. Table 2
gives the figures of the full run on the frozen RTL.

=======================================  ===========  ===========
Figure                                   SS           FF
=======================================  ===========  ===========
Setup WNS, func (sign-off)               +30.9 ps     +288.0 ps
Hold WNS, func (sign-off)                +19.0 ps     +3.9 ps
Setup WNS, scan_shift (sign-off)         +4,604 ps    +4,768 ps
Hold WNS, scan_shift (sign-off)          +19.0 ps     +3.9 ps
TNS, setup and hold, both modes          0            0
Skew, flops and macro clock pins         54.7 ps      30.3 ps
Insertion delay from ``clk``             272.5 ps
Placed cells                             48,008
=======================================  ===========  ===========

Coverage of the RTL by the bench is 98.0% of lines and 96.9% of
branches in that run (bars 90%), and 30 of 30 mutants over all modules and 18 of 20 in
control logic are caught. The two survivors are listed in the README.
