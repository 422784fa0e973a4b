.. ============================================================================
.. routing_macro_pins.rst : global route adjustment and SRAM pin violations
.. ============================================================================

Global route adjustment and SRAM pin violations
===============================================

Global routing
--------------

Signals route on M2 to M7 and clock trees on M4 to M7; M8 and M9 carry only
the supply mesh. The first global route took every track as usable. It
ended without overflow, but the congestion report put the gcells at the
pins of the engine's west SRAM column at 121% of what detailed routing can
fill:

.. code-block:: text

   Total          5009704        683116           13.64%             0 /  0 /  0
   Tightest area (98.0, 4.6) (100.3, 6.8) um: 121% of what detailed routing can fill; 1.8% of the die is above 100%.

Adjustments of 0.15 and 0.2 on every layer, and 0.3 on M2 and M3 alone, left
the tightest gcells at 106 to 119%. A quarter off every layer (M2 to M7)
brought them to 99% with no real overflow. About 45 gcell edges exceed the
derated capacity by one track, all with free tracks left.

Detailed routing
----------------

The first detailed route left 262 violations after four rounds, in which
the count stopped falling:

.. code-block:: text

   Violations left: 130 Metal Spacing on M4, 73 Short on M4, 47 Lef58EolKeepOut on M4, 6 Lef58EolKeepOut on M5, 4 Short on M5, 2 DeadEnd.
     16 at ( 240.58 23.23 ) - ( 240.68 24.46 ): pins or wires hemmed in by obstructions or supply wires

251 of them lay along the delay line's pin edge at x = 240.58 um. Its pins
stood 4 nm past an M5 track, so the vias up from neighbouring pins fell on
one track and their M4 enclosures reached the macro's own M4 supply bars. The
other SRAMs' pins lie 32 to 42 nm past a track and routed clean. Seven more
lay at the top pin of each lower engine SRAM, which had the upper SRAM's
metal one track away, since the columns were stacked flush.

The floorplan now moves the delay line 18 nm west, to the same track phase
as the kernel SRAMs, and leaves ten M4 tracks (0.48 um) between stacked
macros. Table 1 gives the counts.

=================================  ==========  =========
Figure                             Before      After
=================================  ==========  =========
Router violations                  262         0
check_wiring faults                2           0
Antenna violations                 0           0
Tightest gcells, global route      99%         99%
Worst setup slack, extracted, SS   not run     +27.4 ps
=================================  ==========  =========

``make ci-flow`` still passes with the moved macros. The kit has no antenna
rules, so the antenna check has nothing to find.
