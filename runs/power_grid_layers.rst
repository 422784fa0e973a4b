.. ============================================================================
.. power_grid_layers.rst : power grid rebuilt for the deck and static drop
.. ============================================================================

Power grid for the deck and static drop
=======================================

A whole sign-off run on the routed layout after its ECO failed two checks
that the timing groups had not seen, the deck and the static drop:

.. code-block:: text

   FAIL drc: rule/M6.W.2: 117 of 'Max. vertical width of M6 : 640nm' at (20.82, 90.56), (26.22, 90.56), (10.21, 58.16) and 114 more; stock blocks have none
             rule/V7.M7.EN.1: 25 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (15.42, 68.18), (10.02, 68.18), (15.61, 58.94) and 22 more
   FAIL ir:  drop/VDD: 5.68 % (at most 3), 39.8 mV at gen_pulse[2].u_pulse_gen.u_kernel_1.u_macro (181.558, 91.584)
             drop/VSS: 5.47 % (at most 3), 38.3 mV at gen_pulse[1].u_pulse_gen.u_kernel_0.u_macro (151.738, 113.28)

Causes
------

The grid joined M5 to M8 by via stacks where an M5 strap crossed an M8
strap. Each stack left an M6 landing 1.536 um tall, the height of the M8
strap, against the deck's 0.64 um, and an M7 landing too small to enclose
its outer V7 cuts. Every stack carried both faults; the deck reads a fifth
of the die, hence the counts.

The 21 SRAMs draw 65.6 of the block's 77.8 mW, about 3 mW each and 5.9 mW
for the delay line, at a density some twelve times that of the logic.
Over a macro the core grid has no M5, so no stack reached down there. The
macro current came up the macro grid's thin M5 straps to the M6 straps and
ran along them, at 1.3 ohm/um, to the nearest stack on a core M5 strap,
up to 18 um away beside the keep-out. The stacks themselves fed M6 only
through the M5 strap, up to 10.8 um below each M8 strap. Only 11 VDD and
12 VSS straps on M9, 21.6 um apart, fed the mesh.

Fix
---

Each layer now joins only the next one, so no landing is wider than its
strap. M7 straps of 0.544 um every 10.8 um per net join M6 to M8, over the
macros too, and stop at the keep-out like M5 and M6. M8 and M9 keep their
1.6 um width at half the pitch, 10.8 um, which gives 22 VDD and 23 VSS pins
on M9. V6 and V7 arrays stand on a 0.078 um cut pitch and V8 on 0.114 um.
The macro grid is unchanged.

Results
-------

Table 1 gives sign-off's figures on the layout before the change and on the
new layout after its ECO.

=================================  ============  ============
Figure                             Before        After ECO
=================================  ============  ============
Static drop, VDD                   5.68%         1.40%
Static drop, VSS                   5.47%         1.09%
Worst VDD drop at                  kernel SRAM   delay line
Deck markers beyond stock rules    142           0
Router violations                  0             0
Gcell edges over derated capacity  41            35
Gcell edges short of tracks        0             0
M7 routing resources               538,561       475,170
Signal wire length                 393,864 um    393,865 um
Setup slack, worst corner          +39.8 ps      +30.9 ps
Hold slack, worst corner           +3.5 ps       +3.9 ps
=================================  ============  ============

The grid, power, ir, drc and routing groups pass, the deck also on a second
draw of windows (``--seed 7``), and so do the eight timing groups before
and after the ECO, which added three hold buffers. Before the ECO the new
layout read +30.9 ps of setup and +2.0 ps of hold. Setup came out 9 ps
lower than on the old routes.

The highest drop is now at the delay line, whose 5.9 mW stand on 280 um2,
with the kernel SRAMs next at 5.2 mV. The M7 straps take 12% of the M7
tracks, of which signals use 13%.

Run times on 8 threads: the layout 80 s, the ECO with its views 41 s, the
grid, power, ir, drc and routing groups 8.3 minutes (the deck 8, power and
drop 7.5 of them in parallel), the timing groups 7 minutes.
