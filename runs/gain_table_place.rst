.. ============================================================================
.. gain_table_place.rst : gain table moved beside its reader and writers
.. ============================================================================

Gain table beside its reader and writers
========================================

In release 1.0 the gain table stood in the south-west corner, pins east,
and the input pins stood on the west edge above it. The placer put the
detector, which reads the table, and the configuration unit and ring
interface, which write it, east of the engine. The table's read path ran
about 130 µm east across the engine region, and the input bus crossed the
engine's macro channels on its way to the detector.

The floorplan script now puts the table at the engine's east end, back to
back with the engine's east column on the south edge, with its pins east
towards those units. The input pins use the west edge north of the engine's
macros. A second arrangement kept the new table place and put the input
pins in the south-west corner that the table freed.

Each arrangement was judged at global placement (stage ``global_place``)
and again after placement repair (stage ``place``), from the same netlist,
with ``make placement-nets``. The input bus is taken from the ports to the
input registers, through the synthesis buffers and the gate that zeroes idle
pairs. A net crosses a channel where one of its global-route guides lies
over a blocked channel.

Table 1 gives the figures at global placement.

======================================  ============  ===============  ===============
Figure                                  Release 1.0   Table east,      Table east,
                                                      inputs north     inputs south
======================================  ============  ===============  ===============
Gain table nets, total                  6,586 µm      1,328 µm         1,021 µm
Gain table nets, longest                171.5 µm      89.4 µm          64.3 µm
Input bus to its registers              14,052 µm     6,003 µm         12,752 µm
Input bus nets over a blocked channel   58 of 278     0 of 199         49 of 305
Gcell edges over capacity               51            1                33
Setup slack, gain table read            +552 ps       +619 ps          +631 ps
Setup slack, gain table write           +607 ps       +647 ps          +700 ps
Setup slack, input bus                  +191 ps       +227 ps          +240 ps
Signal wire length (half perimeter)     314,783 µm    311,911 µm       306,070 µm
======================================  ============  ===============  ===============

Table 2 gives the same figures after placement repair, with the design's
worst setup slack on global-route estimates (ideal clocks).

======================================  ============  ===============  ===============
Figure                                  Release 1.0   Table east,      Table east,
                                                      inputs north     inputs south
======================================  ============  ===============  ===============
Gain table nets, total                  6,591 µm      1,323 µm         1,017 µm
Input bus to its registers              13,990 µm     5,823 µm         12,788 µm
Input bus nets over a blocked channel   56 of 275     0 of 262         48 of 304
Gcell edges over capacity               29            2                25
Signal wire length (half perimeter)     344,900 µm    340,780 µm       335,506 µm
Worst setup slack, estimated            +61.8 ps      +59.0 ps         +38.1 ps
======================================  ============  ===============  ===============

The new table place is better on every figure in both arrangements. With
the inputs north of the engine, the bus reaches the detector along the gap
between the engine's macros and the generators' and crosses no channel, and
global routing is almost free of overflow. With the inputs in the south-west
corner the bus still crosses the engine's channels, congestion stays near
that of release 1.0, and setup is 21 ps worse, for 1.5% less wire. The
first arrangement is kept.

The placer then puts the detector north of the engine's east columns
(0.32 to 0.49 W, 0.56 to 0.90 H, specification Table 7), beside its input
pins and the generators. The table's own nets stay short, since the
detector's table registers sit beside the table, and the read data goes on
to the detector's error stage with more than 600 ps of setup slack. The
delay line's write side follows the detector, so the delay line logic now
spans 0.39 to 0.94 W.

The routed block of this arrangement, before the spare cells were added,
read +33.5 ps of setup at SS and +10.8 ps of hold at FF in the flow's final
timing, with no routing violation.

Not checked
-----------

The arrangements were compared on one netlist and one placement seed. The
input pins were not tried on other stretches of the west edge.
