.. ============================================================================
.. wide_floorplan.rst : engine arrangement of the 3:1 derivative
.. ============================================================================

Engine arrangement of the 3:1 derivative
========================================

Release 4.0 lays the frozen netlist of release 3.0 out a second time, on the
3:1 outline of the specification, section 7.3: die 315.090 x 105.030 µm,
core 306.450 x 100.710 µm (373 rows), keep-out 78.786 x 42.390 µm at the
north-east corner. Two engine macros stacked with their gap take 84.5 µm of
that core, so the engine cannot stand two high with the detector north of it
as in the 2:1 layout. Two arrangements were placed and globally routed on
the derivative, with the 1.2 GHz grade's constraints, from the same
synthesized netlist and settings, each with its own pins chosen by the pin
placer within its stretches:

A (``two_high_gain_west``)
  The 13 engine macros two high from 0.1 W to 0.46 W (three cell channels of
  18 µm), the gain table on the core's west edge, pins east, the input pins
  anywhere on the west edge, ``rst_n`` and ``frame_sync`` at 0.5 to 0.6 W
  and the ring pins at 0.6 to 0.8 W on the south edge.

B (``one_row``)
  The 13 engine macros in one row along the south edge from the core's west
  edge to 0.56 W, the westmost column facing east and six blocked channels
  of 10.5 µm between facing columns (design review, WD-1); the gain table on
  the core's west edge north of the row, pins east; the input pins on the
  west edge north of the row, ``rst_n`` and ``frame_sync`` at 0.58 to
  0.62 W and the ring pins at 0.62 to 0.8 W.

In both the kernel macros stand two high from 0.5 W to the keep-out and the
delay line in the south-east corner, as in the 2:1 layout. ``make
arrangements`` builds each through global route in its own folder
(``build/wide/arrangements/A`` and ``B``, ``PINS_FROM_PLACER=1``), runs
``make placement-nets`` on its globally placed database, and draws the
pictures below. It was run at commit ``1dd3fec`` of branch ``arrangements``
(the floorplan's ``PINS_FROM_PLACER`` change and this target, both on main
since), and gave the figures that the first runs of the two arrangements
had given.

The buses are measured at global placement as the half-perimeter of each
net: the input bus from the ports to the input registers through the
buffers and the gate that zeroes idle pairs; the detector-to-generator bus
as every net that the detector or allocator drives towards a generator,
followed through buffers and inverters (71 nets); the shadow-write bus from
the engine's shadow-write registers through buffers and inverters to the
kernel macros (143 nets). The estimates are at SS and 833.333 ps: on the
globally placed database before any repair, with the global route's
parasitics, and after the flow's repairs at the global route stage.

Table 1. Both arrangements on the derivative's outline

=============================================  ==============  ==============
Figure                                         A, two high     B, one row
=============================================  ==============  ==============
Input bus, total (longest net)                 4,151 (127) µm  5,616 (103) µm
Input bus setup slack, global placement        +75.4 ps        +185.7 ps
Detector-to-generator bus (longest)            1,626 (68) µm   2,599 (89) µm
Its setup slack                                +563.9 ps       +554.5 ps
Shadow-write bus (longest)                     4,256 (77) µm   4,151 (73) µm
Its setup slack                                +443.0 ps       +416.8 ps
All signal nets                                307.5 mm        300.2 mm
Global route of the placed database, gcell     17              2
edges over capacity
Global route stage, gcell edges over capacity  13, then 8      3, then 2
(first route, after repair)
Worst setup, placed, global route parasitics   -3.3 ps         +27.0 ps
Worst setup after the global route stage's     +14.3 ps        +18.2 ps
repairs
Worst hold at SS, global route stage           +30.7 ps        +28.1 ps
=============================================  ==============  ==============

.. figure:: ../doc/wide_arrangement_A.png
   :width: 100%
   :alt: arrangement A globally placed, cells tinted by unit

   Figure 1. Arrangement A at global placement, cells by unit

.. figure:: ../doc/wide_density_A.png
   :width: 100%
   :alt: arrangement A cell density in 10 um bins and global route overflow

   Figure 2. Arrangement A: cell density in 10 µm bins at global placement,
   overflowing gcell edges of the global route stage's first route

.. figure:: ../doc/wide_arrangement_B.png
   :width: 100%
   :alt: arrangement B globally placed, cells tinted by unit

   Figure 3. Arrangement B at global placement, cells by unit

.. figure:: ../doc/wide_density_B.png
   :width: 100%
   :alt: arrangement B cell density in 10 um bins and global route overflow

   Figure 4. Arrangement B: cell density in 10 µm bins at global placement,
   overflowing gcell edges of the global route stage's first route

Reading
-------

In A the placer did not keep the detector west of the engine: it pulled the
detector's 4,900 cells east of the engine, next to the generators they feed
(Figure 1), and left the gain table alone on the west edge, 100 µm or more
from its reader. The engine's logic spread over its three 18 µm channels
and the strip north of the stacks, and A's global route overflowed at the
engine's middle columns, where the engine's own nets and the detector's
reach into the channels meet (Figure 2, at x 82 µm). Its worst placed path
misses the grade's period before repair.

In B the engine's logic, the detector and the gain table share the band
north of the engine row; the generators, output stage, ring interface and
FIFOs fill the east half below the kernel macros (Figure 3). No bin
reaches 70% of its free area in either arrangement (Figures 2 and 4). B's
input bus is longer, since its pins sit north of the row and its
registers spread with the detector, and so is its detector-to-generator
bus, but both hold more than 185 ps of setup slack, and the shadow-write
buses are alike.

B is kept. It has the better estimated setup at every stage of the
comparison (+27.0 against -3.3 ps placed, +18.2 against +14.3 ps after the
global route stage's repairs), less overflow (3 against 13 gcell edges in
the first route, 2 against 8 after repair) and 2.4% less signal wire. The
buses on which A wins carry large slack in both. The settings file of the
derivative (``flow/outline_evansite_cfr_wide.tcl``) keeps both
arrangements, B as the default.

First build of B
----------------

The whole flow then built B with the pin placer's pins (``make layout
OUTLINE=evansite_cfr_wide PINS_FROM_PLACER=1``); its abstract was committed
(``views/evansite_cfr_wide.lef``), and every later build holds the pins to
it. The build with the pins held is identical in its reports. On the flow's
own extraction at 833.333 ps:

=========================================  ==================  ==================
Figure                                     2:1 layout,         Derivative, B
                                           release 3.0
=========================================  ==================  ==================
Placement, worst setup SS (after repair)   +46.3 ps            +29.6 ps
Tree stage: skew SS / FF                   63.1 / 29.8 ps      49.8 / 30.0 ps
Tree stage: insertion SS / FF              312.0 / 161.3 ps    308.1 / 161.3 ps
Tree stage: mean macro lead SS / FF        45.0 / 19.5 ps      43.7 / 19.3 ps
Global route: worst setup SS, hold FF      +10.5 / +15.0 ps    +18.2 / +15.0 ps
Detailed route: violations                 0                   0
Routed: worst setup SS, grade              +27.6 ps            +29.9 ps
Routed: worst setup SS, base part          +98.8 ps            +119.3 ps
Routed: worst hold FF                      +11.2 ps            +6.2 ps
Cells, SLVT share, hold buffers            53,884, 7.56%,      52,616, 8.85%,
                                           4.05%               3.53%
Spare cells                                1,020               1,003
=========================================  ==================  ==================

The tree's figures are the flow's estimates on placement parasitics. The
derivative's root is about 25 µm farther from its farthest sinks, yet its
insertion at the tree stage came out 3.9 ps lower and its skew 13.3 ps lower
than the 2:1 layout's: the engine row in the south-west corner and the
generators in the east put the sinks in two compact groups rather than the
2:1 layout's tall stacks. The routed figures of sign-off are in run
``release_4_0``.

The 2:1 layout, rebuilt by the same scripts with ``OUTLINE=evansite_cfr``,
is identical to release 3.0's at placement, tree, global and detailed route
(the DEFs compared line by line, dates aside).

``runs.csv`` takes five rows of this run: arrangement A at global placement
and global route, then arrangement B at global placement, global route and
detailed route (the first build, flow extraction, hold at FF). The
overflow column counts gcell edges over capacity: of the placed database's
global route at global placement, after the repairs at global route.
