.. ============================================================================
.. fold_output_saturated.rst : release 4.1's change folded into the tree
.. ============================================================================

Fold of the output-saturated flag
=================================

Release 5.0 is a new base-layer part, so release 4.1's metal-only change
moves from its patch into the tree. The patch applied to the RTL, model,
bench and case files of commit 9d5e03c with no offset and no fuzz, and the
result was committed as a5be5b7. The design files now run ``status_flags``
in place of ``peak_missed``, as release 4.1's own design files did, since
sign-off takes twelve runs at most.

The tree was checked at a5be5b7 before any parity change, in a clean
checkout for the grade's runs.

.. code-block:: text

   PASS  design       14 of 14 items passed, 23 s
   PASS  bench        16 of 16 items passed, 46 s
   PASS  coverage     3 of 3 items passed, 46 s
   PASS  mutants      2 of 2 items passed, 191 s
   figures: bench_latency_cycles=80 bench_samples_per_cycle=2 bench_regen_cycles=2973

Table 1 gives the figures at both grades.

==========================  ================  ================
Figure                      Base, 941.176 ps  Grade, 833.333 ps
==========================  ================  ================
Bench runs                  12 of 12          12 of 12
Lines covered               98.857%           98.286%
Branches covered            98.128%           97.326%
Mutants killed              100%              100%
Control mutants killed      90%               90%
Regeneration                2,973 cycles      3,012 cycles
Random starts               52 of 52          not run
==========================  ================  ================

The same two control mutants survive in both runs
(``cfr_kernel_engine.sv`` table word register enable and the allocator's
reset constant). The random starts ran once, with the base period. At the grade three
more saturation branches of the butterfly stay uncovered
(``cfr_engine_butterfly.sv`` lines 126, 134 and 136); both figures are
above the sign-off floor of 90%.

Not run on the fold: the gate-level simulation, which needs a synthesized
netlist of the folded RTL. The parity part's netlists run it with bit 5 in
every ``STATUS`` read (runs ``first_full_pass_parity`` and
``rtl_freeze_parity``).
