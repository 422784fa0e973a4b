.. ============================================================================
.. design_review.rst : faults found in the plan and how each is covered
.. ============================================================================

=============================
Evansite-CFR design review
=============================

1. Scope
========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later by reading the plan against the
requirements. Each finding below is a concrete case that failed on the plan,
with the fix now in the specification and the test or run that covers it.
Bench runs are named by their ``+test`` argument (testbench test plan,
section 3). A second-review case is marked SR.

2. Findings
===========

Table 1 lists every finding.

=====  ============================================  ========  ===============================================  ====================================
ID     Failing case                                  Severity  Fix                                              Covered by
=====  ============================================  ========  ===============================================  ====================================
DR-1   A lane-1 pulse held its generator 129         serious   Tap 0 is zero, every pulse covers 128 pairs,     bench ``peaks`` (64- and 128-pair
       cycles, so with two generators a peak 128               lane-1 pulses straddle words, and each lane      spacing on every generator, all lane
       pairs later was dropped, and a lane-1 then              has its own error register                       orders), bench ``workload`` streams
       lane-0 pulse needed lane 0 twice
DR-2   The last IFFT stage rotated outputs 768 to    serious   The last stage uses T_0, and the window reads    model float check and its two fault
       1023 by W^256, and the window read the                  index 4n mod 256 with the quadrant from bits     runs, bench ``workload`` (built kernel
       twiddle table past its end                              9:8                                              through the output)
DR-3   State that must change while a gate is        serious   Macro input registers, kernel-ready, active      bench ``engine_swap`` (first kernel
       closed sat behind it, and reset did not                 selects and swap logic are ungated, every gate   with every gate closed),
       reach flops behind a closed gate                        enable includes the reset                        ``reset_core`` (reset with a kernel
                                                                                                                waiting), signoff gatesim
DR-4   A read answer placed one ring cycle after     serious   Forwarding after two ring cycles, and an         bench ``ring`` (foreign packets at
       an idle slot collided with the next                     answer only into two idle slots                  0 to 3 idle words)
       packet's header
DR-5   A command accepted just before a core         serious   Every command is answered, and the ring side     bench ``reset_core`` (reset in each
       reset was lost in the cleared FIFO and                  answers each stored header as not accepted when  ring cycle of a command in flight)
       never answered                                          its copy of the core reset asserts
DR-6   Regions put most logic in 40% of the area,    serious   Regions re-cut by area (specification,           run ``first_placement``,
       generator logic at 74%                                  section 7)                                       layout picture
DR-7   Six kernel macros side by side did not fit    serious   Kernel macros stand two high in facing columns,  floorplan run with three generators,
       the generator span                                      derived from the macro list                      CI floorplan check
DR-8   Restarting the engine on every command left   serious   A later command joins the run or repeats the     bench ``engine_states`` (commands in
       an early command without a kernel at 6,000              window pass, never restarts it                   each state, each timed)
       cycles
DR-9   A gain-table write could cost two peaks, and  minor     The access waits for a free lookup, at most 128  bench ``gain``
       dropped one with every generator free                   pairs, and is announced a cycle ahead
DR-10  The delay line has no chip enable, so scan    minor     Its wrapper holds both enables low in scan       scan shift simulation
       shift did not stop it                                   shift                                            (``checks/``)
DR-11  The stage budget ignored the scan flop's      minor     740 ps of logic a stage                          run ``first_placement``
       clock-to-output and the data derate
DR-12  ``utilisation_pct`` divides by the whole      minor     The floorplan script computes utilization over   CI floorplan check
       core, so a 52% check of it fails                        the core less the keep-out, and the die is the
                                                               core plus its margin
DR-13  The size rule can pick one or three           minor     None needed: each count brings its own two       run ``first_synthesis``
       generators, changing the macro count                    kernel macros. Three were chosen.
DR-14  A lane-1 pulse's held word carried the        minor     Superseded by SR-4: the held word is kept, and   bench ``peaks``, ``workload``
       previous pulse's last word                              tap 255 is applied once
SR-1   A new spectrum loaded while a kernel waited   serious   A command in READY clears kernel-ready and runs  bench ``engine_swap`` (new spectrum
       for ``frame_sync``, then a plan change,                 the full IFFT                                    loaded in READY)
       built the old plan's kernel
SR-2   ``frame_sync`` during a repeated window pass  serious   Kernel-ready is cleared by a command in READY    bench ``engine_states`` (frame_sync
       swapped in a half-written kernel                        and is set only when no repeat is pending        during repeated passes)
SR-3   After a ring reset, an old command's answer   serious   The ring reset's copy in the core cancels the    bench ``reset_ring`` (ring reset while
       was matched to a new command                            command in progress and drops its answer         a gain write waits)
SR-4   Clearing the held word at a pulse's start     serious   The held word is kept, and lane 0 of a new       bench ``peaks`` (Hamming kernel,
       lost tap 255 of a lane-1 pulse when its                 pulse's first pair applies the old tap 255 with  generator reused at exactly 128)
       generator was reused at once                            the old error
SR-5   A window pass sampled live settings, so it    minor     Each command copies the window settings, and a   bench ``engine_states`` (settings
       could mix old coefficients with a new shift             pass uses only its copy                          written around a run)
=====  ============================================  ========  ===============================================  ====================================

3. Findings during implementation
=================================

Table 2 lists faults found in the specification while the design was built.
Each was settled in the specification or the interface description.

=====  ============================================  ========  ===============================================  ====================================
ID     Failing case                                  Severity  Fix                                              Covered by
=====  ============================================  ========  ===============================================  ====================================
IR-1   Commands closer than one window pass keep     minor     Host rule of 3,000 cycles between commands for   bench ``engine_states`` (commands
       repeating the pass, so no kernel completes              the 6,000-cycle bound                            3,000 and 2,500 cycles apart)
IR-2   A response already past the crossing when a   minor     Stated: such a command gets its real answer,     bench ``reset_core``
       core reset reaches the ring side still                  still exactly one
       leaves as its real answer
IR-3   WAIT can never hold, since a full IFFT        none      Kept as a guard, documented                      bench ``engine_swap``
       always follows a swap
=====  ============================================  ========  ===============================================  ====================================

4. Release 2.0
==============

Release 2.0 gates the clock of every single-port SRAM. Its plan was reviewed
in the same way before design work, against the released implementation as
well. Table 3 lists the faults it showed, marked GR, with the fix now in the
specification and the run that covers each.

=====  ============================================  ========  ===============================================  ====================================
ID     Failing case                                  Severity  Fix                                              Covered by
=====  ============================================  ========  ===============================================  ====================================
GR-1   The SRAM branch was balanced at the gates'    serious   The branch is balanced at the 22 macro clock     own skew and macro-lead checks over
       clock inputs, with the delay line's ungated             pins through the gates, and the delay line's     all 22 macro clock pins at SS and FF
       pins on it. Those arrived a gate delay                  pins are driven through a buffer sized to        on the final layout (``make checks``,
       early, 72 to 91 ps ahead of the flop mean,              arrive with the gated pins (specification,       ``checks/clock_report.tcl``), the
       outside the 25 to 70 ps window and with 79              section 6.3)                                     clock report listing each gate and
       to 98 ps of skew                                                                                         pin, run ``release_2_0``
GR-2   The planned ``ICGx2`` takes about 84 ps with  serious   The macro gates are ``ICGx8DC``, 37 to 50 ps     the ``macro_clock_gate`` path class
       a 148 ps transition into a 25 fF macro pin              with their leaf at SS, and the lead and the      at SS (setup) and FF (hold)
       at SS. Even from the port the macro lead                enable budget are derived from its Liberty       (``make classes-final``,
       fell to about 6 ps, and the enable budget               figures (specification, sections 6.1 and 6.2)    ``flow/path_classes.tcl``), clock
       was about 590 ps, not the stated 650 ps                                                                  slew at every gate and macro pin at
                                                                                                                SS (own clock slew check), run
                                                                                                                ``release_2_0``
GR-3   15 of the 20 macro pins face channels         serious   Each gate is fixed at the legal site nearest     macro-lead check at SS and FF, the
       blocked to cells, 25 to 45 µm from a legal              its macro's pin before global placement, its     placement report of each gate's
       row. Balanced only at the gates, their                  leaf carries the double width and spacing        distance to its macro pin
       leaves widened the macro lead spread from               rule, and the branch is balanced at the macro    (``macro_gates.rpt``), run
       18.3 ps to about 55 ps, wider than the                  pins with each gate's delay and leaf counted     ``sram_clock_gating``
       45 ps window
GR-4   Sign-off's IR check runs at the workload's    minor     A second sign-off configuration with the same    SIGNOFF PASS of
       power, in which the engine's macros are                 limits adds those figures to each macro's own    ``signoff/evansite_cfr_ir.toml``,
       clocked only during regenerations, so no                power (an upper bound), and the main             with its IR figure in the README,
       check gave the drop at 2.5 mW a                         configuration's IR figure is stated as the       run ``release_2_0``
       single-port macro and 4 mW for the delay                workload's (specification, section 7.2)
       line
=====  ============================================  ========  ===============================================  ====================================

Release 3.0 moves that configuration to the 1.2 GHz grade's clock as
``evansite_cfr_1200_ir`` (SG-1).

5. Release 3.0
==============

Release 3.0 adds a 1.2 GHz speed grade of the same block on the same
layout. The grade was reviewed in the same way before design work, against
the requirements, the plan of the grade and both sets of limits, and the
grade's budgets were recomputed. Table 4 lists the faults it showed, marked
SG, with the fix now in the specification or the sign-off set-up and the
test or run that covers each.

=====  ============================================  ========  ===============================================  ====================================
ID     Failing case                                  Severity  Fix                                              Covered by
=====  ============================================  ========  ===============================================  ====================================
SG-1   A 35 mW power goal in the grade's locked      serious   The power goal stands in the grade's own         SIGNOFF PASS of
       limits would bind the IR configuration too,             configuration (``evansite_cfr_1200``), not in    ``evansite_cfr_1200`` with
       which includes them, and sign-off adds the              the locked limits. The IR configuration          ``power_mw`` at most 35 and of
       requirements' macro figures into                        (``evansite_cfr_1200_ir``) runs the grade's      ``evansite_cfr_1200_ir`` at
       ``power_mw`` (78.6 mW in release 2.0's IR               constraints and workload and carries no power    1.2 GHz, run ``release_3_0``
       run, about 81 mW at 1.2 GHz), so it could               goal (specification, section 7.2)
       never pass
SG-2   Sign-off passes the testbench the period of   serious   The grade's configurations name                  the grade's sign-off bench and
       the design file's first clock. A grade                  ``design_1200.json``, equal to ``design.json``   power items with the period in the
       configuration on the common settings would              but for ``clk`` at 0.833333 ns, written and      report, ``make check-design-grade``
       run all twelve runs and the power workload              checked by ``flow/grade_design.py``              with its fault, runs
       at the base period, so the crossings and                                                                 ``speed_grade`` and ``release_3_0``
       resets never ran at the grade's ratio of
       9.6, and the power check's period item
       would fail against the 833 ps mode
SG-3   The plan called 27.8 mW the dynamic power     minor     Figures corrected: dynamic about 24.6 mW, total  the power table of releases 2.0
       at 1.2 GHz, scaling the 2.81 mW of leakage              about 27.4 mW, with the SLVT leakage estimate    and 3.0 by unit and leakage in run
       too, 2.71 mW of it in the macros                        (specification, section 7.1)                     ``release_3_0``
SG-4   An added engine stage changes                 minor     "Cycle for cycle" covers the sample path, the    the locked testbench at both
       ``REGEN_CYCLES`` and the cycle in which the             register map and the ring's answer bounds. The   periods (sign-off bench of
       new kernel becomes ready, so a                          regeneration count and the ready cycle may       ``evansite_cfr`` and
       ``frame_sync`` just after release 2.0's                 change within 6,000 cycles as far as the fixed   ``evansite_cfr_1200``); the
       ready cycle would swap a frame later, in                testbench accepts. No engine stage was added     regeneration figures of section
       both grades, since one RTL serves both                  (specification, sections 3.4 and 6)              3.4, run ``release_3_0``
SG-5   A spectrum or twiddle access takes 13         minor     A stage added on the path that serves ring       the locked ring host's answer-bound
       ``clk`` edges and must end before ring                  table accesses costs at most three ``clk``       checks at both periods (bench
       edge n+3. Four added engine cycles reach                cycles. None was added                           ``engine_access`` and ``ring`` in
       16.0 ns at 941.176 ps and miss, though six                                                               both configurations), run
       would still fit at 833 ps, so a change that                                                              ``release_3_0``
       passes at the grade would fail the base part
=====  ============================================  ========  ===============================================  ====================================

6. Release 4.0
==============

Release 4.0 adds a 3:1 derivative layout of the same block beside the 2:1
layout. Its plan was reviewed before layout against the requirements, the
plan with the derivative's outline, the locked limits and the released
floorplan, grid, clock and sign-off settings, and the outline, the macro
stacks and the clock reach were recomputed. Table 5 lists the faults it
showed, marked WD, with the fix now in the specification (section 7.3), the
flow or the sign-off set-up, and the test or run that covers each.

=====  ============================================  ========  ===============================================  ====================================
ID     Failing case                                  Severity  Fix                                              Covered by
=====  ============================================  ========  ===============================================  ====================================
WD-1   Arrangement B put the 13 engine macros in     serious   B runs from the core's west edge to 0.56 W       run ``wide_floorplan``: both
       one row inside 0.1 W to 0.5 W (124.7 µm).               with six blocked channels of 10.5 µm (at least   arrangements placed and globally
       The macros take 108.7 µm, leaving 2.6 µm                10), the westmost column facing east; the ring   routed on the derivative's outline,
       for each of six facing channels, below the              and configuration pins sit east of it at 0.58    with bus lengths, overflow and
       floorplan script's 4 µm floor, so the                   to 0.8 W. Each arrangement has its own extents   density maps and the setup
       script stops; with 10 µm channels the row               in the derivative's settings file                estimate (``make arrangements``)
       needs 168.7 µm and overran the ring,                    (specification, section 7.3, Table 22)
       configuration and south pin stretches
WD-2   The plan fixed the RTL yet allowed an RTL     serious   The RTL stays frozen at ``b09dadb``; the         CI's floorplan check on both layouts
       change for a failing class, with the 2:1                derivative's timing is closed by cell choice,    (starting utilization in its band);
       layout rebuilt on it. The 2:1 outline's                 sizing, placement and the floorplan. No file     ``make equiv-place`` for each
       starting utilization is 52.4998% against                under ``rtl/`` changed in release 4.0            layout's netlist against the RTL in
       the floorplan check's 52.5% edge, so one                                                                 CI; sign-off's equivalence check of
       added scan flop (0.36 µm²) fails the check                                                               each layout, run ``release_4_0``
       in CI, and the locked 2:1 die cannot move
WD-3   The layout scripts and sign-off settings      minor     One settings file for each outline               CI's floorplan check and early
       held more than the outline: the floorplan               (``flow/outline_evansite_cfr.tcl``,              sign-off on the derivative; the
       moved every pin to the 2:1 abstract                     ``flow/outline_evansite_cfr_wide.tcl``) and one  whole sign-off of its three
       (putting ``clk`` 22.7 µm above the                      make variable, ``OUTLINE``, select the layout;   configurations, run ``release_4_0``;
       derivative's die and output pins inside its             the sign-off settings split into an              the 2:1 layout rebuilt by the same
       keep-out), the floorplan check demanded a               outline-free part and each layout's files and    scripts equal to release 3.0's at
       2:1 die and a keep-out of 0.25 W, and the               ``[[rebuilt]]`` views; the derivative's pins     every stage (run ``wide_floorplan``)
       shared sign-off settings fixed the 2:1                  are chosen once and held to its own abstract
       build files and views, which an including
       file cannot override
WD-4   The keep-out kept release 3.0's 63.342 x      minor     The keep-out is the union of both rectangles,    the floorplan check of the keep-out
       42.390 µm, 0.20 W by 0.41 H of the                      78.786 x 42.390 µm on a die of 315.090 x         rectangle (it must hold a quarter of
       derivative, against the requirements'                   105.030 µm (373 rows, 51.91% starting            the width by a third of the height)
       quarter of the width by a third of the                  utilization), so it holds the requirements'      and its emptiness, with its fault (a
       height (78.0 x 34.7 µm there), with no                  rectangle and the PLL's shape; the locked die    cell in the keep-out) on the
       agreement recording the departure                       area follows                                     derivative in CI; sign-off's
                                                                                                                ``die_area_um2`` goal; integration
                                                                                                                notes, section 13
=====  ============================================  ========  ===============================================  ====================================

7. Release 4.1
==============

Release 4.1 adds ``STATUS`` bit 5, output saturated, to both release 4.0
layouts by a metal-only change with their spare cells. Its plan was reviewed
before any gate was chosen, against the requirements, the plan with the
change, the earlier review tables and the released output stage,
configuration unit, spare cells, outline settings, interface description
and release 1.2's metal-only change. The event's timing against the output
register, the existing multiplexer on bit 5 of the answer word, the spare
flops' clock connection before the tree is built and the chain balance
(five chains of 978 flops on each layout) held. Table 6 lists the faults it
showed, marked EC, with the fix now in the change's gate plan and flow,
the interface description or the sign-off set-up, and the test or run that
covers each.

=====  ============================================  ========  ===============================================  ====================================
ID     Failing case                                  Severity  Fix                                              Covered by
=====  ============================================  ========  ===============================================  ====================================
EC-1   The planned next state, the event or the      serious   The next state is ``~rst_q & (event | flag &     bench ``output_saturated``
       flag held without a clear, had no reset                 ~clear)``, with ``rst_q`` tapped from the        (``rst_n`` in mid-traffic with the
       term. While ``rst_n`` holds the core,                   nearest copy in the output or configuration      flag set, a ``STATUS`` read in the
       ``out_valid`` is low and the clear is                   unit, and the tap counted in the gate plan and   first cycle after), the four-state
       cancelled, so a flag set before a 64-cycle              in the change's rerouted-net target              reset simulation of each revised
       core reset still read 1 after it, and the                                                                netlist, sign-off's equivalence of
       spare flop stayed unknown from power-up                                                                  each revised netlist with the
       until the first event or clear                                                                           patched RTL
EC-2   Most spare cells are x1 drives. A new net     serious   A new net longer than about 120 µm is driven by  the gate plan's per-path budget from
       of 200 µm on the derivative carries 35 to               a cluster's ``BUFx4f`` or ``INVx3`` (about       Liberty figures against the routed
       38 fF, into which an x1 gate or the spare               74 ps with a 118 ps transition), or the flag     figures in run
       flop takes 200 to 260 ps at SS with a 410               flop is placed so that no x1 driver sees such a  ``eco_output_saturated``; sign-off's
       to 460 ps transition, over the 320 ps input             net. The gate plan budgets each new path from    electrical and timing checks in the
       limit and ten times the plan's estimate. An             Liberty figures before routing, and the slew     six new configurations
       x1 driver stays within the limit only up to             and capacitance of every new net are targets of
       about 27 fF, about 135 µm of M4                         the change
EC-3   The plan cleared bit 5 only on an             minor     Bit 5 clears at the edge that ends the write's   bench ``output_saturated`` (ring
       acknowledged write. A ``STATUS`` write cut              execute cycle unless the write is cancelled,     reset in each cycle of a clearing
       by ``ring_rst_n`` after it executed is                  and a write cut after it executed keeps its      ``STATUS`` write)
       never acknowledged, yet the execute term                effect, as for bit 4 (interface description,
       that clears bit 4 clears bit 5 at the same              section 4.2)
       edge, so a bench written from the plan
       would fail its ring-reset runs in each
       cycle of a transfer
EC-4   Each layout's sign-off file fixes release     minor     Each of the six new configurations includes the  the whole sign-off of the twelve
       4.0's ``[files]`` and ``[[rebuilt]]``                   locked limits of its layout and grade and the    configurations, release 4.0's six
       views, which an including file cannot                   shared settings but not the layout's file, and   unchanged, run ``release_4_1``
       override, so a 4.1 configuration built on               names its own build files, the patch's design
       it would judge release 4.0's DEF, which                 file for its grade (``clk`` at 0.833333 ns for
       lacks bit 5, and fail equivalence. Views                the grade) and views under names of their own
       of 4.1 committed under 4.0's names would
       fail release 4.0's ``[[rebuilt]]`` items,
       and the grade's configurations need a
       patched design file at 0.833333 ns
EC-5   The kit's scan flop has only an inverted      minor     The metal-only stage writes the scan report      scan shift simulation through every
       output, so the chain that takes the flag                afresh from the revised netlist, the shift       chain of each revised netlist; the
       grows to 979 flops and may return its data              simulation reads it, and the integration notes   integration notes' chain table of
       inverted and one shift later. That changes              give each layout's changed chain with its        each layout
       the integration notes' chain table, fails               length and polarity
       release 4.0's patterns on a 4.1 part, and
       fails a shift simulation that reads release
       4.0's scan report
=====  ============================================  ========  ===============================================  ====================================

8. Release 5.0
==============

Release 5.0 stores two parity bits with every word of the spectrum, twiddle
and gain tables and checks them at every read. Its plan was reviewed before
design work against the requirements, the plan with the parity part, the
earlier review tables and the released specification, interface
description, configuration unit, detector, engine and macro wrapper, with
the kit's views of both 256-word macros. The free register bits and
addresses, a ``PARITY_CONTROL`` write against a table write in flight, the
ring's answer bounds with up to three added cycles, the depth of the parity
trees, the 256x34 macro's timing, clock pin and energy, the engine columns
and the gain table's place with the wider macros, the keep-out, the macro
count and the scan balance held. Table 7 lists the faults it showed, marked
PR, with the fix now in the specification (section 12), the interface
description or the sign-off set-up, and the test or run that covers each.
The rows marked R5-1 and R5-2 were found later, while the part was verified.

=====  ============================================  ========  ===============================================  ====================================
ID     Failing case                                  Severity  Fix                                              Covered by
=====  ============================================  ========  ===============================================  ====================================
PR-1   The plan checked the gain table in every      serious   A check counts only in the cycle in which the    bench ``parity``: the check enabled
       cycle. Since release 2.0 the macro is                   word of a real read is registered. A             after a full load with no peaks, a
       clocked only at a lookup or a ring access,              read-valid bit (chip enable high, write low)     clearing write 10 cycles after one
       and the detector registers its held output              travels beside the read address, so held         failing lookup, ``rst_n`` followed
       again in every cycle. After a full load                 words, writes and the words that writes return   by the check enabled and a plan
       and ``PARITY_CONTROL`` = 1 the held word is             are never checked. ``rst_n`` leaves the tables   change with no reload
       the one the last write returned, undefined              and their parity, so the check may be enabled
       after power-up, so bit 6 set at once for an             again without reloading (specification,
       address never read, again in every cycle,               sections 12.2 and 12.3)
       and won over every clearing write until a
       peak reloaded the register, which with
       ``THRESHOLD`` at reset never happens
PR-2   A run started by command C1 fails on a        serious   A stage-0 or IFFT failure fails buffer B's       bench ``parity_engine``: a planted
       spectrum word in stage 0, and a second                  result until the next IFFT, and a window-pass    spectrum failure with a second
       command C2 arrives in the window pass. The              failure fails its pass. A failed pass sets no    command in the IFFT before and
       repeat reads buffer B, which holds the                  kernel-ready. A command that executed after      after the failing read, in WAIT and
       corrupted result, through good twiddles.                the failing run started is completed by a full   in WINDOW, each timed at both
       Marked per pass, the repeat sets                        run from the end of the failed pass, about       grades, and a planted window-pass
       kernel-ready and the corrupted kernel is                3,500 cycles after it at worst under the         twiddle failure with a repeat
       swapped in. Marked per run, C2 is never                 host's spacing and 5,916 for a command right     pending
       completed. A command that joins in the                  behind the first (reference model). With none
       IFFT after the failing read fails alike                 the port opens with kernel-ready clear and the
                                                               host polls bit 2. The access rules and the
                                                               port-opening assertion change with it
                                                               (specification, section 12.5, and interface,
                                                               section 5.1)
PR-3   The die estimate took the macros' Liberty     minor     The estimate counts LEF boxes from 52%: about    the floorplan check and the die
       areas (365.5 and 344.0 µm²), where the                  458 rows, a die near 256.0 to 256.5 by 128.0     area goal that join the part's
       floorplan and its check count LEF boxes                 to 128.25 µm, 700 to 830 µm² over release        locked limits at its RTL freeze
       (375.1 against 351.1 µm², 143.6 µm² more                4.0's. The outline is fixed from the
       for the six). It also scaled release 4.0's              synthesized netlist at the part's RTL freeze
       die as if it held 52%, where it holds                   (specification, section 12.7)
       52.50%, so the planned 254.8 x 127.4 µm die
       would read about 52.57%, outside the check,
       and off the row grid
PR-4   Four spectrum words a cycle need eight        minor     About 550 cells and 100 µm², with about 150      the cell count of the part's first
       17-bit trees, not four, and capturing the               flops (specification, section 12.7)              synthesis against the estimate, run
       address needs each read's address carried                                                                ``first_synthesis_parity``
       to its registered result, about 96 flops.
       The planned 25 register bits and 400 cells
       undercount
PR-5   The testbench, locked since release 2.0,      minor     The lock is lifted for this functional           the bench's whole regression at
       rejects the new part: it expects ``CONFIG``             release. The bench changes with the function,    both grades, with its runs for the
       0x00005003 (now 0x00005013) and 0x000A                  written from the specification, and keeps        new registers
       refused, fails any ``STATUS`` read with                 every earlier run. The project writes its own
       bits 7:5 set, and has no 256x34 model                   256x34 model, with a way to flip a stored bit
PR-6   The requirements give the spectrum, twiddle   minor     The specification and the integration notes      the specification's memory table
       and gain tables as 256x32 macros, and the               record that the parity part holds these three    (section 12.6, Table 31) and the
       plan changed them without recording the                 tables in 256x34 macros to carry the parity      integration notes, section 15
       departure, the fault of WD-4                            bits, and every other memory as required
R5-1   The interface left free whether a ring read   minor     The interface states the ring reset's core edge  bench ``parity``: a failing word of
       cut by ``ring_rst_n`` read its word, and                C and that a read which executed before C is     each table read with the reset at
       gave no outcome for a failing gain lookup               checked, sets bit 6 and is not answered, and     every edge from X - 2 to X + 7, a
       next to a gain write or for                             any other cut read sets nothing (Table 7). It    waiting gain read cut around its
       ``PARITY_CONTROL`` bits 1 and 2 near a table            gives the lookup near a gain write, and states   macro read, failing lookups from 3
       write's macro edge. The bench covered none              that bits 1 and 2 change at least 6 edges from   pairs before to 3 after a gain write
       of the three                                            a macro write edge by command, and closer only   to the same and another entry, bits
                                                               by ``rst_n`` (Table 7)                           1 and 2 at the nearest spacing and
                                                                                                                ``rst_n`` around the write edge
R5-2   The plan put the worst completion of a        minor     The specification derives the worst case from    the model's parity check at both
       command that joins a failing run at about               the RTL's run lengths and the interface's        grades; bench ``parity_engine``: a
       260 + 130 + 3,110 cycles. PR-2's fix added              crossing, 5,831 cycles from the send at the      second command four edges behind a
       5,916 from the reference model for a command            base part and 5,834 at the grade, 169 and 166    first command held behind a gain
       right behind the first, and the                         under 6,000, and lists the cases beyond it,      read, its completion asserted at
       specification expected about 5,980 at the               each with two commands closer than the host's    most 6,000 at both grades
       grade. A command can execute four edges                 3,000 cycles (sections 12.5 and 11.6). The
       behind the first and then waits for the                 model simulates the crossing and the engine at
       whole failing run and the full run, 2,902 -             both grades and fails above 6,000 or off the
       4 + 2,901 edges plus its crossing. The model            derivation
       had run the budget's phase lengths (2,680
       and 260) with a 40-cycle crossing, and the
       testbench's 5,894 and 5,842 were polled
       figures of a command executed about 51 and
       58 edges behind the first
=====  ============================================  ========  ===============================================  ====================================

9. Release 6.0
==============

Release 6.0 lays release 5.0's netlist out on a smaller 2:1 outline to
recover die area, beside release 5.0's layout, which stays. Table 8 lists
the faults found in its plan, marked AR, with the fix now in the
specification (section 13) or the outline settings, and the test or run
that covers each.

=====  ============================================  ========  ===============================================  ====================================
ID     Failing case                                  Severity  Fix                                              Covered by
=====  ============================================  ========  ===============================================  ====================================
AR-1   The plan fixed 414 rows (65% starting         serious   The aim is 422 rows, a die of 27,970.9 µm²       run ``compact_floorplan``: trial
       utilization) and locked the die before any              (15.0% below release 5.0) with the cells at      placement and global route with
       trial. Outside the keep-out, the macros,                about 58% of the rows at global placement, and   density and overflow maps; the
       their halos and the blocked channels (three             the layout has its own placement density         floorplan check; the die goal once
       engine channels, the third beside the                   (0.70). The aim is judged at global placement    the outline is fixed
       twiddle column, at most 8.4 µm each) about              and global route, and the layout steps to 430
       11,700 µm² of rows remain. The synthesized              rows (29,002.0 µm²) only where the record shows
       cells fill 62% of them at global placement,             that more rows cure the cause. The locked
       above the placement density of 0.62, and                limits hold a die ceiling of 29,010 µm², and
       about 68% after repair, against 42.7 and 47%            the exact die joins them when the outline is
       in release 5.0. A single added row would                fixed after its first full pass (specification,
       then have needed a change of the lock                   section 13.2)
AR-2   The requirements fix 52% starting             serious   Release 5.0's layout, which meets 52%, stays in  the six whole sign-off runs of the
       utilization and the compact layout stands at            the project and is built and signed off in       release; the floorplan check of each
       62.4%. Unlike the 256x34 macros (PR-6), the             every release run. The compact layout is a       layout against its own starting
       departure is not forced by the function,                derivative for chips that take a smaller die,    utilization
       since it is the whole purpose of the release            and the specification, the integration notes
                                                               and the README record its departure and give
                                                               both layouts' utilization side by side. No
                                                               requirement is changed (specification, sections
                                                               13.1 and 13.4)
AR-3   Arrangement B, the kernel macros one high     minor     B is dropped. Release 5.0's arrangement is       run ``compact_floorplan``: channel
       along the north edge over the engine, needs             kept, with its extents derived again for this    demand against capacity in the
       the kernel row to start by x = 56.5 µm.                 die. Each blocked channel is made just wide      floorplan report, and the overflow
       Generator 0's macros then stand over engine             enough that the pin nets leaving it take at      map
       macros with about 60 µm² of rows south of               most 63.4% of the tracks across it, the share
       them for about 1,000 µm² of logic, and the              of release 5.0's kernel channel. The kernel
       engine's logic loses its strip north of the             channel then needs 13.9 µm, not the plan's
       macros                                                  4.8 µm, so the kernel row moves west over the
                                                               one-high twiddle column and gain table
                                                               (specification, section 13.5)
AR-4   The plan let detailed routing start only      minor     The gate is the one release 5.0 passed. The      global route's overflow report and
       with no global-route overflow anywhere, a               router's capacity is never exceeded, no          map in run ``compact_floorplan``;
       gate that no layout of the project has met.             macro-channel edge is over its adjusted          detailed route's violation count in
       Release 5.0 ends repair with 11 edges one               capacity, and at most 11 other edges are one     run ``first_full_pass_compact``
       track over, release 4.0's derivative with 2             track over, each with free tracks beside it
       and release 1.x with about 45, and detailed             (specification, section 13.6)
       routing cleared each of them
AR-5   The kit's scan flop drives the chain from an  minor     The integration notes give the compact layout's  scan shift simulation through every
       inverted output, so a chain's length sets               own chain table, with each chain's length and    chain of the compact layout; the
       its polarity. Chains stitched afresh may                polarity (specification, section 13.6)           integration notes' chain table
       differ in length from release 5.0's, and a
       test program built from release 5.0's chain
       table would then fail on the compact part
=====  ============================================  ========  ===============================================  ====================================

The specification also gives the starting utilization on both bases, over
the drawn keep-out and over the unsnapped quarter by third (section 13.4),
and the static drop at the requirements' macro figures is judged on the
first full pass before the outline is fixed (section 13.6).
