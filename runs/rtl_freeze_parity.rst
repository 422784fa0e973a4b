.. ============================================================================
.. rtl_freeze_parity.rst : RTL freeze and outline of the parity part
.. ============================================================================

RTL freeze of the parity part
=============================

The freeze of commit b09dadb was lifted for release 5.0's requirements:
the fold of release 4.1's output-saturated flag (commit a5be5b7) and the
table parity (commit 987fcbe). These are the only RTL changes since
b09dadb, and the RTL of the parity part is frozen at 987fcbe. A later RTL
change needs a reason from a report, a review or a failing test, and the
review of the design review document when it changes the architecture.

The part passed its bench at both grades with mutants and coverage, and
its first full pass on its own outline, before the freeze was declared
(runs ``first_synthesis_parity``, ``trial_placement_parity`` and
``first_full_pass_parity``).

The outline follows from 52% starting utilization on the frozen netlist:
standard cells counted as their scan twins (7,207.3 µm²) plus the macros
by their LEF boxes (7,507.1 µm²) over the core less the requirements'
keep-out. Table 1 gives the frozen outline.

=======================  ==========================  ===============
Item                     Size                        Note
=======================  ==========================  ===============
Die                      256.500 x 128.250 µm        2:1
Die area                 32,896.125 µm²              +825.8 over 4.0
Core                     247.860 x 123.930 µm        2:1
Core area                30,717.290 µm²
Rows                     459                         0.270 µm each
Keep-out (die, NE)       64.152 x 42.930 µm          W/4 x H/3
Starting utilization     52.01%                      floorplan check
=======================  ==========================  ===============

The margins are release 3.0's: 4.32 µm east and west and 2.16 µm north
and south. Synthesis gives 45,108 cells with the 21 macros (45,087 in the
units' count) and 7,979 registers, and 53,056 cells are placed in the
final layout with the clock tree, repair buffers, taps and spares.

The part's limit files (``signoff/evansite_cfr_parity.limits.toml`` and
``..._1200.limits.toml``) are locked copies that the project does not
edit. After this freeze they were copied in again with the die area as a
goal (32,891 to 32,901 µm²), which the three sign-off runs of run
``closure_parity`` judged and passed at 32,896.125 µm². The floorplan
check also holds the outline to ``flow/outline_evansite_cfr_parity.tcl``
and the pins to the committed abstract.
