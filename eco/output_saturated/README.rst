.. ============================================================================
.. README.rst : output-saturated flag, its patch and tests
.. ============================================================================

====================================
Output-saturated flag (release 4.1)
====================================

1. Change
=========

Release 4.1 adds ``STATUS`` bit 5, output saturated, sticky and write 1 to
clear. It is set at the ``clk`` edge at which ``out_data`` takes a pair with
``out_valid`` high whose exact difference lies above 32,767 or below
-32,768 on any of its four components. A ``STATUS`` write with data bit 5
clears it at the edge that ends its execute cycle unless the write is
cancelled, an event at that edge wins, and ``rst_n`` clears it. The rules
are those of the interface description (Evansite-CFR interface, section
4.2).

The frozen ``rtl/``, ``tb/`` and ``model/`` stay as released. The RTL, bench
and model changes and the new case files stand in one patch, which make
applies to a copy of the tree in ``build/eco/tree``. The layouts take the
change by a metal-only stage that reads each layout's gate plan from this
folder.

2. Files
========

Table 1 lists the files of this folder and the make include beside it.

==============================  ==============================================================
File                            Contents
==============================  ==============================================================
``output_saturated.patch``      The change, for ``patch -p1 -F0`` from a tree that holds
                                ``rtl/``, ``tb/``, ``model/`` and ``tests/cases``. It patches
                                ``cfr_output.sv`` (the event), ``cfr_config.sv`` (the flag,
                                its read and two simulation-only assertions),
                                ``evansite_cfr.sv``, the bench files and ``tb/Makefile``, the
                                model and its case generator, and adds ``model/check_flag.py``
                                and eight case files.
``design.json``                 The design description with ``rtl/``, ``tb/``, ``model/`` and
                                the case files taken from ``build/eco/tree/``. Sign-off takes
                                twelve runs at most, so ``+test=status_flags``, which runs the
                                steps of ``peak_missed`` and then those of
                                ``output_saturated`` from one start, stands in the place of
                                ``+test=peak_missed``. Both runs stay in the bench alone.
``design_1200.json``            The same with ``clk`` at 0.833333 ns, written by
                                ``flow/grade_design.py``.
``faults/*.patch``              13 RTL faults, applied on the patched RTL.
``mutants.txt``                 53 mutants of the change's RTL lines, each with its expected
                                verdict.
``mutants.sh``                  Builds and runs the mutants for ``eco-mutants``.
``plan*``, ``checks.mk``,       The layout side: the gate plan of each layout, its planner and
``reset_flag_tb.sv``            the four-state check of the flag after reset.
``../eco.mk``                   The make targets of section 3, included by the top Makefile.
==============================  ==============================================================

3. Make targets
===============

Every target runs from the repository root and goes through the patched
tree's own ``tb/Makefile``, which holds the simulator calls. Table 2 gives
the targets.

===================  ============================================================
Target               Action
===================  ============================================================
``eco-tree``         Extracts ``rtl/``, ``tb/``, ``model/`` and ``tests/cases``
                     from HEAD (``git archive``) into ``build/eco/stage`` and
                     applies the patch with ``-F0``. Any reject, fuzz, offset or
                     reversed hunk fails the target. The result is copied into
                     the tree with ``rsync -rc --delete``, so the tree always
                     equals HEAD plus the patch and unchanged files keep their
                     dates.
``eco-bench``        Every run of ``design.json`` from zero, then from random
                     starts on seeds 1, 2 and 3 and from all ones, built with
                     ``--assert`` (60 runs), in ``build/eco/bench``.
``eco-bench-grade``  The same 60 runs with ``clk`` at the period of
                     ``design_1200.json``, in ``build/eco/bench_1200``.
``eco-bench-short``  ``output_saturated`` and ``workload`` from zero.
``eco-faults``       The 16 fault checks of Table 7, as a sub-make with ``-j``
                     ``ECO_JOBS``. A bench fault is built with ``--no-assert``
                     and runs from zero, and its failing run must print the
                     expected message. An assertion fault is built with
                     ``--assert``, runs from a random start and must print the
                     assertion's name exactly once. In both, a second run must
                     pass.
``eco-mutants``      Runs ``mutants.sh``. Each mutant is a one-line literal edit,
                     checked to change exactly one line, built with
                     ``--no-assert`` and run from zero with ``output_saturated``
                     first until a run fails. A survivor is built again with
                     ``--assert`` to see whether the assertions catch it. The
                     verdicts go to ``build/eco/mutants/verdicts.txt``, and the
                     target fails if a mutant can't be made, built or run or if a
                     verdict differs from the one expected.
===================  ============================================================

Table 3 gives the variables that the targets take.

===============  ==========================  =================================
Variable         Default                     Use
===============  ==========================  =================================
``ECO_CHANGE``   ``eco/output_saturated``    folder of the change
``ECO_TREE``     ``build/eco/tree``          patched tree
``ECO_BUILD``    ``build/eco``               bench, fault and mutant builds
``ECO_THREADS``  4                           build threads
``ECO_JOBS``     4                           fault and mutant jobs in parallel
===============  ==========================  =================================

The patch adds two variables to ``tb/Makefile``: ``RUN_BUILD`` names the
build that the runs from zero use (plain, bench or assert), and
``PERIOD_NS``, when set, is passed to every run as ``+period_ns``.

4. Checks of the patched bench
==============================

4.1 Every STATUS read
---------------------

The scoreboard computes the exact difference of every component of every
pair, counts a pair that ``out_data`` takes with ``out_valid`` high and a
difference past full scale as an event, and judges bit 5 in every
``STATUS`` read of every run as it judges bit 4. Each read or clearing write
is placed between the model's count when it is queued and its count at the
answer. A clear answered with an acknowledgement bounds the count at its
clearing edge, and one refused or not answered removes the upper bound.
``STATUS`` checks with a fixed value leave bit 5 to this check, and bits 7:6
must read zero. Besides ``output_saturated``, three runs saturate pairs
(Table 6).

4.2 Run output_saturated
------------------------

The new run loads a_hann, builds and swaps its kernel and steps through
Table 4. The bench places each pulse by its own arithmetic from the kernel
and gain in service.

=====  ================================================================  ==========================
Step   Action                                                            Bit 5 expected
=====  ================================================================  ==========================
1      power-up and ``rst_n``                                            0
2      the a_hann_saturating stream: each component of each lane at      0 at 32,767 and -32,768,
       32,767, 32,768, -32,768 and -32,769 after the pulse, each case    else 1, then 0 after its
       read, cleared with 0x20 and read again (one case read twice)      clear
3      bits 3, 4 and 5 set, then writes of 0x20, 0x10 and 0x08, each     each write clears its own
       followed by a read                                                bit alone
4      writes of all ones to ``PEAKS_DROPPED`` and of 0xFFFFFFDF to      1
       ``STATUS``
5      an event right behind a clear, with no command between            1
6      2,400 cycles of peaks of at most 16,000 on noise, read four       0, and no event counted
       times
7      a clear and a read four edges behind it, both waiting behind a    read 1 in exactly the last
       gain read, against one event, the last peak pair moved one edge   four trials that end set
       a trial (section 4.3)
8      a write of 0x30 behind a gain read, cut by a ring reset, the      bits 4 and 5 cleared
       last peak pair moved one edge a trial across the cancel, then 12  together or kept together
       more trials around it from other ``clk`` phases
9      ``ring_rst_n`` in each of 18 ring cycles of a write of 0x30,      0 if acknowledged, else
       from four before its header is taken (EC-3)                       bits 4 and 5 equal
10     a ring reset alone, then an event during a ring reset             1, then 1
11     the overdriven kernel: two pulses past full scale in a pair with  0, then 1
       ``out_valid`` low, then in a valid pair
12     ``rst_n`` in mid-traffic with bit 5 set, a read in the first      0
       ring cycle after it, then the reset values
=====  ================================================================  ==========================

4.3 Clears behind a gain read
-----------------------------

The ports place a command only within a few ``clk`` cycles, so steps 7 and
8 hold the configuration unit with a gain read while a lane-1 peak arrives
in every pair, and queue the clearing write (and in step 7 a read) behind
it in the command crossing. The commands then execute at ``clk`` edges set
by the last peak pair, the read four edges after the write (Evansite-CFR
interface, section 2.3). The dense peaks take a gain entry of zero, so
their pulses are zero, and a small earlier peak's pulse lifts one lane 0 I
sample among them past full scale.

In step 7 the flag ends set while the event falls at or after the clearing
edge, and the read reads 1 when the event falls at the clearing edge or in
the three edges after it. A clear that won over an event in its cycle gives
three such trials, and a read that showed an event of its own cycle gives
five. In step 8 the write clears bits 4 and 5 together or neither, wherever
the reset cuts it, so a clear of bit 5 that ignored the cancel leaves bit 4
set and bit 5 clear in a trial whose execute cycle meets the cancel.

4.4 Assertions
--------------

Two simulation-only assertions in the patched ``cfr_config.sv`` check the
flag at every edge against its own event input and the clearing write's
execute term. They arm and stand aside as bit 4's do. Table 5 gives their
rules.

=================================  =======================================================
Assertion                          Rule
=================================  =======================================================
``output_saturated_event_wins``    If an event came at the edge that ended a clearing
                                   write's execute cycle, the flag is set.
``output_saturated_follows_rule``  At every edge the flag is 1 after an event, else 0
                                   after an uncancelled clearing write, else unchanged.
=================================  =======================================================

4.5 Model and cases
-------------------

The model gives each pair's saturation mask and the flag edge by edge, and
``make -C model check fault`` checks its rules and fails on a boundary and
a clear-wins fault (``model/README.rst``). The case generator writes the
a_hann_saturating stream, whose output and saturation masks the bench
compares pair by pair with its own, and the overdriven kernel
a_hann_overdrive (``OUT_SHIFT`` 3, taps 127 to 129 clipped).

5. Results
==========

5.1 Bench
---------

All 60 runs of ``eco-bench`` and all 60 of ``eco-bench-grade`` passed on
this patch, and so did ``make -C model check fault cases-check`` and
``tb/Makefile``'s ``assert-fault`` and ``bench-fault`` on the patched tree.
Table 6 gives the runs from zero with the wall time that the simulator
reports, measured at eight threads. ``eco-bench`` took 69 s and
``eco-bench-grade`` 68 s, two builds of each included. Run alone,
``peak_missed`` took 0.61 s and ``output_saturated`` 2.71 s at
0.941176 ns (0.78 s and 3.31 s at 0.833333 ns), and both passed in every
start.

====================  ===========  ===========  ========================================
Run                   0.941176 ns  0.833333 ns  Bit 5 at 0.941176 ns
====================  ===========  ===========  ========================================
``workload``          0.30 s       0.31 s       1 saturated pair, 40 of 79 reads set
``peaks``             0.19 s       0.34 s       none
``gain``              0.87 s       1.10 s       4 saturated pairs, 2 of 41 reads set
``ring``              0.08 s       0.14 s       none
``reset_core``        0.09 s       0.10 s       none
``reset_ring``        0.49 s       0.52 s       no read
``reset_both``        0.06 s       0.04 s       none
``engine_states``     0.30 s       0.35 s       none
``engine_swap``       0.31 s       0.32 s       none
``engine_access``     0.45 s       0.39 s       none
``reset_tables``      0.40 s       0.32 s       none
``status_flags``      3.51 s       3.84 s       92 saturated pairs, 99 of 666 reads set
Sum                   7.0 s        7.8 s
====================  ===========  ===========  ========================================

In ``output_saturated`` at both periods, step 7 read 1 behind the clear with
the last peak pair 65 to 68 pairs after the event's and found the flag
clear from 69. Step 8 kept the first write with the last peak pair 26
``clk`` cycles after the ring reset was requested (30 at the grade). Step
9 gave 13 acknowledged writes, one cleared without an answer and four kept,
and the read in the first ring cycle after ``rst_n`` returned read data.

5.2 Fault tests
---------------

Table 7 gives the checks of ``eco-faults`` on the 13 fault patches. Every
check behaved as required, in 202 s for 16 builds. The clear that ignores
the cancel was caught in four of the trials of step 8, at both periods.
``eco-tree`` was seen to fail on a patch with a changed context line (a
reject) and on one with a shifted hunk (an offset), and left the tree as it
was.

======================  ==========================  ======  ====================  ==============  ============================================
Check                   Fault patch                 Build   Fails                 Passes          Message
======================  ==========================  ======  ====================  ==============  ============================================
lane1_q                 ``lane1_q_not_set``         bench   ``output_saturated``  ``ring``        after lane 1 Q at 32768: output-saturated
                                                                                                  bit should be 1
set_at_full_scale       ``set_at_full_scale``       bench   ``output_saturated``  ``ring``        after lane 0 I at 32767: output-saturated
                                                                                                  bit should be 0
invalid_sets            ``invalid_sets``            bench   ``output_saturated``  ``ring``        after a pair with out_valid low and a
                                                                                                  difference past full scale: output-saturated
                                                                                                  bit should be 0
clear_wins              ``clear_wins``              bench   ``output_saturated``  ``ring``        set and clear in one cycle:
read_after_event        ``read_after_event``        bench   ``output_saturated``  ``ring``        read in the cycle of an event:
read_clears             ``read_clears``             bench   ``output_saturated``  ``reset_both``  read a second time: output-saturated bit
                                                                                                  should be 1
bit4_clears             ``bit4_clears``             bench   ``output_saturated``  ``ring``        after a write of 0x10: output-saturated bit
                                                                                                  should be 1
clear_ignores_cancel    ``clear_ignores_cancel``    bench   ``output_saturated``  ``ring``        cut by a ring reset: bits 4 and 5 should be
                                                                                                  cleared together or kept together
clear_never             ``clear_never``             bench   ``output_saturated``  ``ring``        after its own clear: output-saturated bit
                                                                                                  should be 0
ring_reset_clears       ``ring_reset_clears``       bench   ``output_saturated``  ``peaks``       after a ring reset: output-saturated bit
                                                                                                  should be 1
ring_reset_loses_event  ``ring_reset_loses_event``  bench   ``output_saturated``  ``peaks``       after an event during a ring reset:
                                                                                                  output-saturated bit should be 1
reset_keeps             ``reset_keeps``             bench   ``output_saturated``  ``ring``        after rst_n: output-saturated bit should be
                                                                                                  0
model                   ``never_set``               bench   ``workload``          ``ring``        output-saturated bit 0, the model allows
event_wins              ``clear_wins``              assert  ``output_saturated``  ``ring``        ``output_saturated_event_wins`` (once)
follows_rule            ``read_clears``             assert  ``output_saturated``  ``ring``        ``output_saturated_follows_rule`` (once)
cancel_rule             ``clear_ignores_cancel``    assert  ``output_saturated``  ``ring``        ``output_saturated_follows_rule`` (once)
======================  ==========================  ======  ====================  ==============  ============================================

5.3 Mutants
-----------

Of the 53 mutants of ``mutants.txt``, 52 were killed and one survived, as
listed. All 52 were killed in ``output_saturated``, which runs first: 46 by
the scoreboard's bit-5 check, two by the check that bits 4 and 5 clear
together (``clear_no_cancel``, ``reset_ring``), one each by the two checks
of step 7 (``clear_wins``, ``read_after_event``), one by the check of unused
bits and one by the scoreboard's bit-4 check (``read_swapped``). The target
took 702 s for 54 builds. Table 8 gives the survivor.

==================  ==========================  ============================================
Mutant              Change                      Reason it survives
==================  ==========================  ============================================
``event_no_reset``  ``~rst_q &`` removed from   Equivalent. The output stage and the
                    the event                   configuration unit each register the same
                                                synchronized core reset, so in every cycle
                                                in which the removed term would hold the
                                                event low, the flag's own reset term clears
                                                the flag first. The assertions stand aside
                                                in those cycles too.
==================  ==========================  ============================================

Sign-off's own mutant check builds without the assertions, as these do.

6. Not checked or weak
======================

* The ports place a clear and an event in one cycle, and a read in the
  cycle of an event, only through the gain-read hold of section 4.3. The
  check rests on the interface's four ``clk`` edges between two commands
  that wait in the crossing.
* Step 8 meets the cycle in which a ring reset cancels the clearing write
  only by moving the last peak pair one edge at a time and repeating the
  trials near that edge from other ``clk`` phases. It met it at both
  periods on seed 1, as the ``clear_ignores_cancel`` fault shows, but the
  run can't tell a trial that met it from one that did not.
* Step 9 met a write that was cleared without an answer in one ring cycle
  of the 18 at each period. The run fails if it meets none.
* That the event of step 10 falls inside the ring reset follows from the
  timing: the event leaves 60 ``clk`` cycles after the reset is requested,
  and the reset reaches the core about 30 cycles after the request and
  lasts about 68. It is not measured.
* Both assertions take the event from the flag's own input, so a wrong
  detect in the output stage passes them. Steps 2 and 11 check the detect.
* After a clearing write that is refused or cut, the scoreboard accepts 0
  for bit 5 until the next acknowledged clear, and reads across a core
  reset are not judged, as for bit 4.
* Sign-off runs ``peak_missed`` and ``output_saturated`` only within
  ``status_flags``, whose second half starts from the state that the first
  leaves. ``eco-faults`` and ``eco-mutants`` run ``output_saturated``
  alone.
* ``tb/README.rst`` describes the unpatched bench. The patched bench is
  described only here.
* Gate-level simulation of each revised netlist and sign-off are those of
  the sign-off configurations ``evansite_cfr_eco*`` and
  ``evansite_cfr_wide_eco*`` (runs ``eco_output_saturated`` and
  ``release_4_1``).
