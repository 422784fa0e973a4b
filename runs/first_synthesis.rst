.. ============================================================================
.. first_synthesis.rst : first full synthesis and the generator count
.. ============================================================================

First synthesis and the generator count
=======================================

The whole block was synthesized at the slow corner (SS, LVT with SLVT, 941 ps
clock, registers kept, flops mapped to scan-ready types) with two and with
three generators, from the RTL of commit f2fab6f. The count excludes macros.
Table 1 gives the cells by unit, as ``make synth`` reports them.

=================================  ==========  ===========
Unit                               Two (G=2)   Three (G=3)
=================================  ==========  ===========
Pulse generator, each              6,447       6,408
Peak detector                      4,478       4,586
Allocator                          76          113
Delay line                         408         407
Output stage                       730         896
Kernel engine                      13,522      13,621
Ring interface                     1,242       1,252
Crossings (both FIFOs)             1,087       1,040
Configuration                      1,460       1,431
Resets and top-level glue          597         592
Total                              36,493      43,161
Macros                             19          21
=================================  ==========  ===========

A generator takes about 6,400 cells, under half the planned 14,000, because
its eight products are the only wide arithmetic and the kernel words come
straight from the macros. The rule of the plan sets ``NUM_GENERATORS`` to the
count nearest 50,000 cells: one gives 30,345, two 36,493 and three 43,161.
Three generators are therefore built, with 21 macros. The floorplan holds
the six kernel macros two high in three columns.

Before any repair, synthesis estimated a worst slack of -72 ps by ideal
clocks and fan-out wires (G=2), so the RTL needed no restructuring before
placement. The placed figures are in the later run records.
