.. ============================================================================
.. compact_floorplan.rst : trial of the compact outline at its aim
.. ============================================================================

Trial of the compact outline
============================

The parity part's netlist was laid out on the compact outline at its aim
of 422 rows, by the flow of commit b260c86 with the grade's constraints
(``make global_route OUTLINE=evansite_cfr_compact PINS_FROM_PLACER=1``, 8
threads), and judged at global placement and global route against release
5.0's layout (run ``release_5_0``). The synthesized netlist equals release
5.0's byte for byte. The pins were chosen here by the pin placer and
committed as the compact layout's abstract (commit 29cd123); the build that
followed with the pins held to it gave the same global route DEF byte for
byte.

Outline
-------

The floorplan script gave the outline below (its report, run on the
synthesized netlist).

=========================================  =====================  =====================
Figure                                     Release 5.0            Compact
=========================================  =====================  =====================
Rows                                       459                    422
Die                                        256.500 x 128.250 µm   236.520 x 118.260 µm
Die area                                   32,896.1 µm²           27,970.9 µm² (-15.0%)
Core                                       247.860 x 123.930 µm   227.880 x 113.940 µm
Keep-out from                              (192.348, 85.320)      (173.178, 75.870)
Starting utilization, drawn keep-out       52.03%                 62.37%
Starting utilization, quarter by third     52.01%                 61.50%
Global placement density                   0.62                   0.70
=========================================  =====================  =====================

Channels
--------

Each blocked channel was sized by the floorplan script from the signal
nets on the pins of the macros that face it, against the tracks of M3, M5
and M7 across it less the router's adjustment of a quarter, to at most
63.4% of that capacity, the share of release 5.0's kernel channel. The
report's lines:

.. code-block:: text

   channel engine 1  x   52.768  width  7.80 um  pin nets  236  tracks  499  capacity  374.2  fill 0.631
   channel engine 2  x   77.858  width  8.00 um  pin nets  242  tracks  513  capacity  384.8  fill 0.629
   channel engine 3  x  102.578  width  6.50 um  pin nets  197  tracks  416  capacity  312.0  fill 0.631
   channel kernel 1  x  142.558  width 13.90 um  pin nets  424  tracks  892  capacity  669.0  fill 0.634

Release 5.0's channels are 9.80 µm (engine, fill 0.418 to 0.513) and 13.90
µm (kernel, 0.634). The plan's 4.8 µm kernel channel would have carried
424 nets on 231 tracks of capacity, so the kernel row stands at the
keep-out from x = 109.118 µm, over the one-high twiddle column and gain
table, east of the engine's two-high columns, which end at x = 102.578 µm.

Placement
---------

The cells' share of the rows is taken as the placer reports it, movable
cell area over the rows left outside the keep-out, the macros, their halos
and the blocked channels (12,726 µm² on the compact outline, 16,766 µm² on
release 5.0's), and after repair as the cells at global route over the
same rows.

=============================================  ============  ============
Figure                                         Release 5.0   Compact
=============================================  ============  ============
Cells' share of the rows, global placement     42.9%         56.5%
Cells' share of the rows, after repair         47.5%         62.7%
Least feasible density (cells over free area)  0.443         0.584
Global placement's final overflow              0.10          0.099
=============================================  ============  ============

The density map shows no 5 µm bin at 85% or over. The densest bins, 70 to
85%, are scattered through the generators and the engine's west strip.

.. image:: compact_floorplan_density.png

.. image:: compact_floorplan_placed.png

Global route
------------

=============================================  ======================  ======================
Figure                                         Release 5.0             Compact
=============================================  ======================  ======================
First routes over capacity                     22,505 tracks on 8,090  19,817 tracks on 6,512
                                               gcell edges             gcell edges
After rerouting                                2 tracks on 2 edges     0 (2 tracks on 1 edge
                                                                       in the third pass)
Edges over adjusted capacity after repair      11, one track each      3, one track each
Tightest area                                  96% of what detailed    95% of what detailed
                                               routing can fill        routing can fill
Wire length                                    498.0 mm                474.0 mm
=============================================  ======================  ======================

The compact layout meets the gate of the Evansite-CFR design review, AR-4.
The final congestion report shows no layer over the router's capacity. The
three edges left one track over lie at the west pin face of the spectrum
column (x = 35.3 to 36.5 µm, y = 36.5 to 44.5 µm), in the west strip and
not in a macro channel, each with free tracks beside it:

.. code-block:: text

   [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
   comment: capacity:6 usage:7 congestion:1    bbox = (35.3400, 36.4800) - (35.9100, 37.0500)
   comment: capacity:6 usage:7 congestion:1    bbox = (35.9100, 36.4800) - (36.4800, 37.0500)
   comment: capacity:14 usage:13 congestion:1  bbox = (35.3400, 43.8900) - (35.9100, 44.4600)

Release 5.0's eleven edges stand at the same face of its spectrum column.
Global route of the placed design alone, before the tree (``make
placement-nets``), left no edge over on the compact outline and six on
release 5.0's.

.. image:: compact_floorplan_overflow.png

Timing
------

=================================================  ============  ============
Setup at SS, flow estimate                         Release 5.0   Compact
=================================================  ============  ============
Placed, ideal clocks, base part, 941.176 ps        +132.3 ps     +133.9 ps
Placed, ideal clocks, grade, 833.333 ps            +24.4 ps      +26.1 ps
Global route, after the tree and repair, grade     +13.2 ps      +9.1 ps
Hold at FF, global route, grade                    +14.9 ps      +15.0 ps
=================================================  ============  ============

Nets
----

The buses' half-perimeter lengths at global placement (``make
placement-nets``) are below. The input registers stand by the input pins
on the compact outline, near (74.6, 99.5) µm, where release 5.0's placer
drew them to (139.0, 51.2) µm, towards its detector. The detector follows
them to (102.0, 80.4) µm, so the input bus and the detector-to-generator
bus are far shorter. Generator 0's logic lies further from its first
kernel macro.

=================================  ====  ==============  ==============
Bus                                Nets  Release 5.0 µm  Compact µm
=================================  ====  ==============  ==============
Input bus, pins to first cells     65    2,730.8         666.4
Input registers' outputs           65    687.5           110.6
Kernel 0 of generator 0, read      64    544.5           1,264.9
Kernel 1 of generator 0, read      64    1,315.3         877.1
Kernel 0 of generator 1, read      64    2,450.7         2,357.8
Kernel 1 of generator 1, read      64    1,067.5         953.4
Kernel 0 of generator 2, read      64    2,352.5         2,320.0
Kernel 1 of generator 2, read      64    959.5           918.5
Detector to generators             71    4,510.8         1,334.8
Engine's shadow-write bus          245   6,158.7         4,873.1
Every signal net                   all   320,253         298,770
=================================  ====  ==============  ==============

Net counts follow the compact layout's buffering (release 5.0's detector
bus has 103 nets, its shadow-write bus 239).

Verdict
-------

The aim meets the routing gate with fewer edges over than release 5.0, at
a setup estimate 4.1 ps below release 5.0's at global route, so the
layout stays at 422 rows and goes on to its first full pass (run
``first_full_pass_compact``). Not judged here: hold after sign-off's
extraction, the clock targets, the drop and detailed routing.

The pictures are drawn by ``make trial-pictures OUTLINE=evansite_cfr_compact``
from this build.
