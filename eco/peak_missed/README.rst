.. ============================================================================
.. README.rst : peak-missed flag, its patch and tests
.. ============================================================================

==================================
Peak-missed flag (release 1.2)
==================================

1. Change
=========

Release 1.2 adds a sticky "peak missed" flag as ``STATUS`` bit 4. A peak
counted in ``PEAKS_DROPPED`` or ``PEAKS_BLOCKED`` sets it, a write to
``STATUS`` with data bit 4 set clears it, and an event in the clearing
write's own cycle leaves it set. The behaviour is defined in the interface
description (Evansite-CFR interface), section 4.1.

The RTL in ``rtl/`` stays as frozen for release 1.1. The change is held here as a
patch, which make applies to a copy of the tree in ``build/eco/tree``. The
layout side, a metal-only ECO on the release 1.1 layout, is described in
section 8 (Spare cells) of the Evansite-CFR specification and in the run
record eco_peak_missed.

2. Files
========

Table 1 lists the files of this folder and the make include beside it.

======================  ==========================================================
File                    Contents
======================  ==========================================================
``peak_missed.patch``   The change, applied with ``patch -p1`` from the repository
                        root. It patches ``rtl/cfr_config.sv`` (the new flag, its
                        ``STATUS`` read and two simulation-only assertions inside
                        ```ifndef SYNTHESIS``) and the bench files
                        ``cfr_tb_pkg.sv``, ``cfr_scoreboard.sv``,
                        ``cfr_ring_host.sv`` and ``evansite_cfr_tb.sv``.
                        ``tb/Makefile`` and ``tb/README.rst`` are not patched.
``design.json``         The design description with ``rtl/`` and ``tb/`` taken
                        from ``build/eco/tree/`` and a twelfth run,
                        ``+test=peak_missed``. Specification, case data, model
                        and flow are unchanged.
``faults/*.patch``      Eight RTL faults, applied on the patched tree.
``mutants.txt``         35 mutants of the new lines, each with its expected
                        verdict.
``mutants.sh``          Builds and runs the mutants for ``eco-mutants``.
``../eco.mk``           The make targets of section 3, included by the top
                        Makefile.
======================  ==========================================================

3. Make targets
===============

Every target runs from the repository root; ``make ci`` runs
``eco-bench-short`` and ``eco-faults``, and ``make signoff`` all of them. The ECO's synthesis reads the RTL of the same patched
tree. Table 2 gives the targets.

===================  ============================================================
Target               Action
===================  ============================================================
``eco-tree``         Extracts ``rtl/``, ``tb/`` and ``tests/cases`` from HEAD
                     (``git archive``) into ``build/eco/stage`` and applies the
                     patch with ``-F0``. Any reject, fuzz, offset or reversed
                     hunk fails the target. The result is copied into the tree
                     with ``rsync -rc --delete``, so the tree always equals HEAD
                     plus the patch, and files whose content is unchanged keep
                     their dates and cause no bench rebuild.
``eco-bench``        Runs ``tb/Makefile`` targets ``runs`` and ``random-start``
                     on the patched tree (``ROOT=build/eco/tree``,
                     ``BENCH_DIR=build/eco/bench``) with the runs named in
                     ``design.json``. That gives the 12 runs from zero, then the
                     12 runs from random starts on seeds 1, 2 and 3 and from
                     all ones, built with ``--assert``.
``eco-bench-short``  ``tb/Makefile`` target ``runs`` for ``peak_missed`` and
                     ``peaks`` only.
``eco-faults``       Ten fault checks on the eight fault patches (Table 7), run
                     as a sub-make with ``-j`` ``ECO_JOBS``, each job building
                     with ``ECO_THREADS / ECO_JOBS`` threads. A bench fault is
                     built with ``--no-assert``, so only the bench's checks can
                     fail. Its failing run must print the expected message
                     (``grep -F``), and another run must pass. An assertion
                     fault is built with ``--assert``, runs from a random start
                     and must print the assertion's name exactly once.
``eco-mutants``      Runs ``mutants.sh``. Each mutant is a one-line literal edit
                     of the new ``always_ff`` block or the ``status_value``
                     line, checked to change exactly one line. It is built with
                     ``--no-assert``, as sign-off builds mutants, and the runs
                     from zero are made with ``peak_missed`` first until one
                     fails. A survivor is built again with ``--assert`` to see
                     whether the assertions catch it. The verdicts are written
                     to ``build/eco/mutants/verdicts.txt`` and printed. The
                     target fails if a mutant can't be made, built or run, or
                     if a verdict differs from the one ``mutants.txt``
                     expects.
===================  ============================================================

Table 3 gives the variables that the targets take.

===============  ===================  =================================
Variable         Default              Use
===============  ===================  =================================
``ECO_TREE``     ``build/eco/tree``   patched tree
``ECO_BUILD``    ``build/eco``        bench, fault and mutant builds
``ECO_THREADS``  8                    build threads
``ECO_JOBS``     4                    fault and mutant jobs in parallel
``ECO_CHANGE``   ``eco/peak_missed``  folder of the change
===============  ===================  =================================

4. Checks of the patched bench
==============================

4.1 Scoreboard
--------------

In every run, the scoreboard judges bit 4 in each ``STATUS`` read and takes
each ``STATUS`` write with data bit 4 set as a clear. Every account of the
model keeps a lower and an upper bound on the number of missed peaks (dropped
plus blocked) counted before the last clearing edge. Both bounds are zero
after ``rst_n``.

A read or clear is placed between the model's count when the command is
queued and its count at the answer. Bit 4 read as 1 therefore needs some
count in that window above the lower bound, and bit 4 read as 0 needs the
upper bound to reach the count at the send. Reads narrow the bounds. A clear
answered with an acknowledgement sets them to its window, and a clear that is
refused or not answered removes the upper bound. Reads sent before a
core reset and answered after it are not judged.

``status_observed`` now rejects bits 7:5 set, where it rejected bits 7:4. In
the 12 runs from zero, 1,865 ``STATUS`` reads reach the bit-4 check, 50 of
them with the flag set.

4.2 Port checks
---------------

Two existing runs check bit 4 explicitly at the ports, as Table 4 gives.

===========  ======================================================================
Run          Bit 4 expected
===========  ======================================================================
``peaks``    0 before the first dropped peak, 1 after dropped peaks, 0 after its
             own clear (0x10)
``gain``     1 after the blocked and dropped peaks, then cleared, and 0 after the
             low-threshold peaks, which are all granted
===========  ======================================================================

The new run ``peak_missed`` (about 0.55 s) steps through the cases of Table 5
in this order.

=====  =================================================================  =======
Order  Step                                                               Bit 4
=====  =================================================================  =======
1      ``rst_n``                                                          0
2      a blocked peak alone (section 4.3)                                 1
3      read again                                                         1
4      write of all ones to ``PEAKS_DROPPED``                             1
5      write of 0x8 (bit 3 alone)                                         1
6      write of 0x10                                                      0
7      a clear followed by a dropped peak, with no command between        1
8      three clears among peaks dropped in every cycle                    1
9      a ring reset alone                                                 1
10     a clear, then a peak dropped during a ring reset                   1
11     ``rst_n``, with the other reset values                             0
=====  =================================================================  =======

4.3 A blocked peak alone
------------------------

With three generators, every run of 128 peak pairs that holds a gain access
also drops peaks, unless no kernel is in service. The run therefore builds a
kernel with none in service, fills every pair with a lane-1 peak, sends a
gain read, swaps the kernel in with ``frame_sync`` at pair P and ends the
peaks with pair P + 2. Only a block in those three pairs is counted without a
drop.

Each trial starts from a core reset. P starts 127 pairs after the read's send
and moves three pairs later with each trial, until ``PEAKS_BLOCKED`` reads 1
and ``PEAKS_DROPPED`` reads 0. The run fails after 40 trials without that
result. Every missed trial is checked as well, with no counter advanced and
bit 4 at 0. The block was found at trial 9 (154 pairs) on every seed tried,
and at trials 10, 8 and 7 with ``+period_ns`` 0.9, 1.1 and 1.3.

4.4 Assertions
--------------

The ports can't place a clearing write and an event in one cycle, so two
simulation-only assertions in the patched ``cfr_config.sv`` check the flag
against the counters. They are armed by ``reset_applied``, as
``table_port_opens_with_ready`` is. Table 6 gives the rule that each one
checks.

============================  ======================================================
Assertion                     Rule
============================  ======================================================
``peak_missed_event_wins``    If a counter advanced at the edge that ended a
                              clearing write's execute cycle, the flag is set.
``peak_missed_follows_rule``  At every edge, the flag is 1 if ``PEAKS_DROPPED`` or
                              ``PEAKS_BLOCKED`` advanced, else 0 if a clearing
                              write executed, else unchanged.
============================  ======================================================

The events are taken from the counters, not from the flop's own inputs. Both
assertions are quiet in all 60 ``eco-bench`` runs, random starts included,
and in the ``assert-fault`` and ``bench-fault`` targets of ``tb/Makefile`` on
the patched tree, which also pass.

5. Results
==========

5.1 Fault tests
---------------

Table 7 gives the fault checks of ``eco-faults``. Every check behaved as
required. A bench build leaves out the assertions, and an assert build
includes them.

================  =====================  ======  ===============  ==============  ==========================================================
Check             Fault patch            Build   Fails            Passes          Message
================  =====================  ======  ===============  ==============  ==========================================================
dropped           ``dropped_not_set``    bench   ``peaks``        ``ring``        after dropped peaks: peak-missed bit should be 1
model             ``dropped_not_set``    bench   ``workload``     ``ring``        peak-missed bit 0, the model allows
blocked           ``blocked_not_set``    bench   ``peak_missed``  ``peaks``       after a blocked peak alone: peak-missed bit should be 1
bit3              ``bit3_clears``        bench   ``peak_missed``  ``reset_both``  after a write of bit 3 alone: peak-missed bit should be 1
ring_reset        ``ring_reset_clears``  bench   ``peak_missed``  ``peaks``       after a ring reset: peak-missed bit should be 1
core_reset        ``reset_keeps``        bench   ``peak_missed``  ``ring``        after rst_n: peak-missed bit should be 0
own_clear         ``clear_never``        bench   ``peaks``        ``ring``        after its own clear: peak-missed bit should be 0
read              ``read_clears``        bench   ``peak_missed``  ``ring``        read a second time: peak-missed bit should be 1
event_wins        ``clear_wins``         assert  ``peak_missed``  ``ring``        ``peak_missed_event_wins`` (once)
follows_rule      ``blocked_not_set``    assert  ``peak_missed``  ``ring``        ``peak_missed_follows_rule`` (once)
================  =====================  ======  ===============  ==============  ==========================================================

``eco-tree`` was seen to fail on a patch with a changed context line (a
reject) and on one with a shifted hunk (an offset).

5.2 Mutants
-----------

Of the 35 mutants, 32 were killed and 3 survived. All 32 were killed in
``peak_missed``, which runs first, 31 of them by the scoreboard's bit-4 check
and one by the check of unused bits ("unused bits set"). The survivors are
marked "listed" in ``mutants.txt``, and Table 8 gives the reasons.

=====================  ============================================  ========================================================
Mutant                 Change                                        Reason it survives
=====================  ============================================  ========================================================
``set_xor``            set term ``peak_dropped_q ^ peak_blocked_q``  Equivalent. Only one peak is counted in a pair, so the
                                                                     two counters never advance in the same cycle. The
                                                                     assertions stay quiet too.
``clear_wins``         the clear takes priority over an event in     The ports can't place a clear against an event to the
                       its cycle                                     cycle, so every run passes. ``peak_missed_event_wins``
                                                                     catches it in ``peak_missed`` with ``--assert``.
``clear_no_cancel``    ``& ~cancel`` removed from the clear          It differs only when a ring reset cancels a clearing
                                                                     write in its execute cycle, and the interface allows
                                                                     such a write to take effect or not. No run puts a ring
                                                                     reset on that cycle, so the assertions, which copy the
                                                                     RTL's ``~cancel``, never meet it either.
=====================  ============================================  ========================================================

Sign-off's own mutant check builds without the assertions, so ``clear_wins``
will show as a survivor there.

5.3 Run times
-------------

Table 9 gives the run times, measured with 8 threads while other jobs ran on
the machine.

=====================================  ==========================================
Target or item                         Time
=====================================  ==========================================
``eco-tree``                           0.2 s
``eco-bench``, empty bench folder      51 s (two builds of about 16 s)
``eco-bench-short``, empty bench       15 s, or 1 s with the build current
folder
``eco-faults``                         108 s (9 builds)
``eco-mutants``                        236 s (35 builds, 3 more with ``--assert``)
12 runs from zero, summed              4.3 to 5.1 s (11 unpatched runs: 3.3 s)
=====================================  ==========================================

6. Not checked or weak
======================

* An event in the clearing write's cycle is checked only by the assertion,
  which does not run in gate-level simulation or on sign-off's mutants.
* The assertion's clear term repeats the RTL's execute-cycle expression, so a
  decode error shared by both would pass it. The ports check the decode (bit
  3 alone, a read-only register, reads, its own write).
* After a clearing write that is refused or cut by a ring reset, the model
  accepts 0 for bit 4 until the next acknowledged clear. Reads across a core
  reset are not judged.
* The model's lead over the ports (a missed peak counted by the model no
  later than by the block) is the same assumption that the counter reads
  make.
* The check of a blocked peak alone depends on the sweep finding the block
  inside the three swap pairs. It found it in every case tried, and the run
  fails if it does not.
* That the dropped peak of the ring-reset step falls inside the ring reset
  follows from the stimulus timing (the drop comes about 35 ``clk`` cycles
  after the reset is requested, and the reset lasts about 68 cycles). It is
  not measured.
* No run clears the flag in the cycle in which a ring reset cancels the write
  (the ``clear_no_cancel`` survivor).
* ``tb/README.rst`` (plan, results, mutant table) describes the unpatched
  bench. The patched bench is described only here.
* Not run: gate-level simulation of the patched bench, sign-off.
