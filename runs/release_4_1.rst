.. ============================================================================
.. release_4_1.rst : release 4.1 rebuild under the release bars
.. ============================================================================

Release 4.1
===========

``make release`` ran in a fresh clone of commit 4d3dd72, with an empty
``build/`` and an empty ``HOME``, on 8 threads for each layout. It
synthesized the block and the patched RTL once, then built both layouts
side by side. For each, release 4.0's layout, ECO, views and whole
sign-off in its three configurations with the own checks; beside that
sign-off, release 4.1's metal-only change from the committed gate plan,
its paths, views and equivalence; then the change's sign-off in its three
configurations, its path classes and its own checks. Beside the layouts,
both flags' benches, fault tests and mutants. It took 8,592 s (143 minutes) and ended
with status 0.

Every compared file of the build equalled the development build's: the
synthesized netlist and the patched synthesis, release 4.0's final DEFs of
both layouts (which equal run ``release_4_0``'s), and release 4.1's final
DEFs and netlists of both layouts. Both gate plans of the build equalled
the committed ones (``make eco-plan``).

The clone lay outside the folder that holds the locked limits, so the lock
item of each report is not applicable here; ``signoff lock`` passes in the
working tree, and CI's lock item passed on commit 80aad55.

A first release run, at commit 8597efb, was stopped in its layouts' first
stages when the development build's own checks found that the four-state
read of bit 5 failed on a revised netlist's ``scan_out`` (run
``eco_output_saturated``, Own checks). The check was mended in 4d3dd72 and
the release started again.

After this run, commit bf916ba replaced the stage's trial and undo of the
free route by two sessions (the second with every other net held, where
the first moved one), keeping to the placer's common commands. Run on the
development build, it gave final DEFs of both layouts equal byte for byte
to this run's.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS evansite_cfr: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS evansite_cfr_1200: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS evansite_cfr_1200_ir: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS evansite_cfr_wide: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS evansite_cfr_wide_1200: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS evansite_cfr_wide_1200_ir: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS evansite_cfr_eco: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS evansite_cfr_eco_1200: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS evansite_cfr_eco_1200_ir: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS evansite_cfr_wide_eco: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS evansite_cfr_wide_eco_1200: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS evansite_cfr_wide_eco_1200_ir: 30 passed; not applicable: lock, antenna, levels, faults

Each report states the release bars and nothing open or left out. The
record check compared every recorded figure of the twelve configurations
with ``runs/signoff.csv``: release 4.0's six with the rows of runs
``release_3_0`` and ``release_4_0``, release 4.1's six with the rows that
the development build's whole runs wrote with ``--record`` (committed in
319a0e6). The committed views of both releases equalled the rebuilt ones;
release 4.1's abstracts are release 4.0's files byte for byte.

Table 1 gives release 4.1's goals in this run.

=============================  ==================  ==================  ==================
Goal                           Bound               2:1 layout          Derivative
=============================  ==================  ==================  ==================
Cells added, removed,          0                   0                   0
resized, moved
Nets rerouted                  the plan's count    36 (36)             37 (37)
Setup at SS, base part         4.0's less 1 ps     +98.772 (97.8)      +119.000 (118.0)
Setup at SS, grade             4.0's less 1 ps     +27.705 (26.7)      +29.905 (28.9)
Hold at FF                     4.0's less 1 ps     +11.182 (10.2)      +4.954 (4.9)
Power, workload at TT          <= 35 mW            24.89 / 27.30 mW    24.87 / 27.28 mW
Drop, macros' figures          <= 3% per rail      2.52%               1.82%
=============================  ==================  ==================  ==================

Own checks
----------

Every own check and fault test of both releases passed on both layouts.
Release 4.0's gave run ``release_4_0``'s figures. On release 4.1's revised
layouts:

.. code-block:: text

   eco-plan       the plan of this build equals the committed plan (both layouts)
   equivalence    build/eco/equiv/place: EQUIVALENT (exit 0) ... build/wide/eco/equiv/place: EQUIVALENT (exit 0)
   scan_shift     15664 bits through 8 chains of 978 to 979 flops, all as expected (both layouts)
   reset_flag     STATUS 00000000 with bit 5 zero, answered in 9 ring_clk cycles; control outputs
                  known and out_data zero while idle (patched RTL, both revised netlists)
   clock          2:1 skew 68.0 / 35.5 ps over 7353 flops and 22 macro clock pins, insertion 297.6 ps,
                  leads 38.5 to 61.0 / 18.7 to 26.4 ps; derivative 50.7 / 32.8 ps over 7349 flops,
                  293.7 ps, leads 38.9 to 43.6 / 18.6 to 24.3 ps
   macro_power    12.87 and 13.93 mW (2:1), 12.85 and 13.91 mW (derivative) against 12.84 and 13.94 mW
   spares         16 in use on each layout, the rest placed, tied and within reach
   faults         check-faults-own, eco-spares-fault, eco-plan-fault, eco-budget-fault,
                  eco-stage-fault (both layouts), fault reset_flag
   function       eco-bench and eco-bench-grade 60 of 60 each; eco-faults 16 of 16;
                  53 mutants: 52 killed, 1 survived (listed); peak-missed faults 10 of 10,
                  35 mutants: 32 killed, 3 survived (listed)

The clock checks count the same flops as release 4.0's (the spare flops
were sinks of the tree before), and give release 4.0's figures but for the
derivative's smallest macro lead at SS, 38.9 ps against 38.8 ps.

Unchecked
---------

The derivative's hold goal holds by 0.05 ps, on a port path that the
change does not touch and whose figure moves with the port budgets'
reference register (specification, section 11.1). The lock item was not
applicable in this run's clone. DRC samples windows, as in every release.
