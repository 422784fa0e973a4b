.. ============================================================================
.. first_synthesis_parity.rst : parity part's first synthesis and outline
.. ============================================================================

First synthesis of the parity part and its outline
==================================================

The parity part's RTL of commit 987fcbe was synthesized as every release
is (SS, LVT with SLVT, 833.333 ps clock, registers kept, three
generators), beside the same synthesis of the folded release 4.1 RTL of
commit a5be5b7. Table 1 gives the cells by unit, as ``make synth``
reports them, without macros.

======================  ===============  ===============  ==========
Unit                    4.1 folded       Parity part      Change
======================  ===============  ===============  ==========
Kernel engine           14,169 (2,309)   14,583 (2,413)   +414 (+104)
Peak detector           4,798 (768)      4,791 (789)      -7 (+21)
Configuration           1,470 (343)      1,656 (369)      +186 (+26)
Pulse generators        19,984 (3,255)   19,868 (3,255)   -116 (0)
Other units             4,216 (1,153)    4,189 (1,153)    -27 (0)
Total cells             44,637           45,087           +450
Registers               7,828            7,979            +151
Area with macros        13,686.563 um2   13,909.482 um2   +222.919 um2
======================  ===============  ===============  ==========

Flops are in parentheses. The 151 new registers meet the estimate of
about 150 (specification section 12.7). The units that hold the parity
logic grew by 593 cells against the estimate of about 550, within a
fifth; the generators and the other units, which did not change, moved by
-143 cells, since synthesis maps the same RTL slightly differently from
run to run. The total is therefore +450 cells. Of the area, 128.9 um2 is
the six macros' larger Liberty area and 94.0 um2 is cells, against about
100 um2 estimated.

Before any repair, synthesis estimated a worst slack of -63.5 ps at the
grade by ideal clocks and fan-out wires (-76.4 ps for the folded RTL), on
the pulse generators' products as before. No parity path is among the
worst.

Outline
-------

The sizing script (``flow/outline_size.tcl``) counts the cells as the
floorplan does, each flop as its scan twin, and each macro by its LEF box
(7,507.1 um2 for the 21 macros). It keeps release 3.0's core margins and
the 2:1 ratio, takes the requirements' keep-out of a quarter of the width
by a third of the height at the north-east corner off the core, and picks
the row count nearest 52% starting utilization.

.. code-block:: text

   cells                 45087
   cell_area_um2         7207.3
   macro_area_um2        7507.1
   rows 458              die 255.960 x 127.980  utilization 0.5224
   rows 459              die 256.500 x 128.250  utilization 0.5201
   rows 460              die 257.040 x 128.520  utilization 0.5179
   die_area_um2          32896.1

The part takes 459 rows, a die of 256.500 x 128.250 um (32,896.125 um2,
826 um2 over release 4.0's 2:1 die) and a core of 247.860 x 123.930 um,
at 52.01% starting utilization. This is the outline that the development
netlist of the floorplan work had given, so ``flow/outline_evansite_cfr_parity.tcl``
and the committed abstract stand as they were.
