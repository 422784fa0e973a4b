.. ============================================================================
.. sram_clock_gating.rst : gating each SRAM's clock by its own access
.. ============================================================================

SRAM clock gating
=================

Cause
-----

Release 1.2 drew 78.0 mW on the sustained workload at TT, and its 21 SRAMs
took 65.6 mW of it (run ``release_1_2``). Nearly all of that was clock-pin
power: every macro clock pin toggled every cycle, at 1.345 pJ an edge in the
macros' views, whether or not the macro was accessed. The chip enables of
the 20 single-port macros were high in 0.9% (gain table) to 29% (one kernel
macro) of the workload's cycles.

Fix
---

Each single-port wrapper now clocks its macro through its own
``cfr_clock_gate``, enabled by the wrapper's registered chip enable, with
``scan_en`` as test enable (specification, section 5.1). The gate is an
``ICGx8DC`` cell, sized for a leaf of up to 46 µm into the 25 fF pin
(section 6.1). The delay line stays ungated. Global placement fixes each
gate at the legal site nearest its macro's clock pin, found through its
wrapper. The tree stage builds the SRAM branch over the gates' clock inputs
and a pair of buffers beside the delay line, and delays the register tree by
one buffer, so that the macro pins behind a gate and its leaf still lead the
flop mean (section 6.3). The constraints now hold every clock pin to 75 ps of
transition, which the own clock check measures.

Trials
------

The trials ran on the development tree, each from synthesis to the final
layout in about three minutes, and were judged at the tree stage and on the
final layout with the flow's own extraction. Table 1 gives them.

=====  ====================================  =============================  =============================
Trial  Change                                Macro lead, SS / FF (ps)       Result
=====  ====================================  =============================  =============================
1      gates placed, branch over the gates   22.2 / 11.5, mean, tree stage  the lead below 25 ps at SS
       and one buffer at the delay line      (branch on the port's net,     even from the port: gate and
                                             largest root)                  leaf take 40 to 50 ps
2      register tree delayed by one buffer,  26.6 to 42.8 / 14.3 to 24.3,   all targets met, but the
       mean lead aimed at 35 ps              extracted                      smallest lead 1.6 ps inside
                                                                            the window; delay line pins
                                                                            at 120.7 ps of transition
3      mean lead aimed at 40 ps, a pair of   32.8 to 54.2 / 18.1 to 23.3,   skew 62.7 / 35.6 ps,
       buffers at the delay line, 75 ps      extracted                      insertion 297.6 ps, clock
       clock transition limit                                               transition at most 70.3 ps
4      the fixes of the first sign-off       26.3 to 48.3 / 15.2 to 20.7,   the smallest lead 1.3 ps
       (below), same aim                     sign-off's extraction          inside the window
5      mean lead aimed at 45 ps              34.5 to 56.8 / 22.5 to 27.2,   skew 70.2 / 33.5 ps,
                                             extracted                      insertion 310.2 ps, clock
                                                                            transition at most 63.0 ps
=====  ====================================  =============================  =============================

The aim is taken on the placement's parasitics, and the routed lead came
out lower, by about 2 ps in trial 3 and 8 ps in trial 4, whose branch was
tapped after the register tree's delay. Trial 5 keeps 9.5 ps above the
window's floor at SS and 9.8 ps under the skew limit, and is the release's
flow.

In trial 1 the gates' clock inputs arrived between 197.3 and 226.5 ps at SS
and their macro pins between 246.1 and 261.4 ps: the tree builder balances
the branch at the macro pins, the gate and leaf of each counted, and gates
on long leaves get their clock earlier. The delay line's single buffer of
trial 2 (``BUFx4f``), the size that matched a gate's delay, drove the two
pins with 120.7 ps; in trial 3 a ``BUFx4f`` feeds a ``BUFx16f``, whose pins
arrive 0.5 ps after the gated pins' mean with 38 ps of transition at the
tree stage.

First sign-off
--------------

Trial 3 was signed off whole in both configurations (commit 32f520d).
Table 2 gives the outcome.

===============================  =============================================================
Item                             Result
===============================  =============================================================
Power, workload at TT            24.50 mW (macros 12.87, clock network 2.36, leakage 2.81)
Static IR drop                   1.40% on the workload; 2.35% with the requirements' macro
                                 figures (``evansite_cfr_ir``, 78.50 mW)
Setup SS / hold FF               +32.7 / +9.9 ps
Macro gate enables, 20 ends      setup +552.9 ps at SS, hold +59.3 ps at FF, before the ECO
Failed                           rebuilt, rtl, record; the own spare check
===============================  =============================================================

Each failure had its own cause, and each got its fix.

* ``rebuilt``: the abstract differed from release 1.2's in one pin. The new
  netlist moved ``rst_n`` by 2.016 µm along the south edge, since
  ``place_pins`` weighs each pin against the netlist. The floorplan now moves
  every signal pin to the rectangle of the committed abstract, so the pins
  stay an input; the built abstract then equalled the committed file. The
  Liberty views differed as expected, release 1.1's being the committed ones
  then.
* ``rtl``: sign-off's reader named each generator's product registers
  ``partial_high[l][24p+bit]`` and ``partial_low[l][24p+bit]``, where the
  netlist keeps ``[l][p][bit]``. The 1,152 registers on each side found no
  partner, and the 216 result registers they feed could not be matched.
  They are listed under ``[[retimed]]``; the equivalence checks prove them,
  and the check then passed, with 1,726 of 24,793 points on random cycles
  as in release 1.2.
* ``record``: power and wire length moved; renewed by the next run.
* Spare check: a ring interface cell lay 78.8 µm from the nearest ring
  cluster. The spares stage now adds a cluster at the stray cell with the
  most strays in reach until every cell of a unit is covered.

Every other own check passed on trial 3, with its fault test.

The branch before and after
---------------------------

Table 3 sets the ``clk`` tree of release 1.2 (run ``release_1_2``) against
trial 5 on sign-off's parasitics, from the own clock check and the
hand-off clock report. Both figures of each row are measured at SS and FF.

==============================  ================================  ======================================
Item                            Release 1.2                       Trial 5
==============================  ================================  ======================================
Register tree's root            on the ``clk`` port's net         behind ``clock_register_delay``
                                                                  (``BUFx4f``)
SRAM branch root                ``BUFx8`` on the port's net       ``BUFx8`` on the port's net
Branch sinks                    22 macro clock pins               20 gate clock inputs, the delay line's
                                                                  buffer pair (``BUFx4f``, ``BUFx16f``)
Flop mean arrival, SS / FF      274.3 / 161.7 ps                  296.8 / 174.0 ps
Macro leads, SS                 32.5 to 50.8 ps                   34.5 to 56.8 ps
Macro leads, FF                 16.2 to 27.6 ps                   22.5 to 27.2 ps
Skew, SS / FF                   57.7 / 33.9 ps                    70.2 / 33.5 ps
Insertion delay, SS             281.1 ps                          310.2 ps
Clock transition, worst, SS     not limited                       63.0 ps at
                                                                  ``gen_pulse[2]...u_kernel_0`` clock pin
Clock network power, TT         3.12 mW                           2.33 mW
==============================  ================================  ======================================

The branch was judged at the tree stage and at global route before
routing: on the placement's parasitics the mean lead was 45.6 ps at SS and
23.9 ps at FF (skew 67.6 ps, insertion 319.2 ps), and on the global
route's 40.5 and 21.2 ps (skew 65.7 ps, insertion 327.0 ps); routed and
extracted, the pins lead by 34.5 to 56.8 ps and 22.5 to 27.2 ps.

Gates and leads
---------------

Table 4 gives each macro clock pin with its gate's distance to the pin, the
gate's delay with its leaf (from the gate's clock input to the macro pin)
and the pin's lead over the flop mean, from the hand-off clock report of
trial 5 (ps). The delay line's pins have no gate.

===========================  =========  =======  =======  =======  =======
Macro clock pin              Leaf (µm)  Gate SS  Gate FF  Lead SS  Lead FF
===========================  =========  =======  =======  =======  =======
gen_pulse[0].u_kernel_0 clk  3.5        35.7     18.6     38.4     26.0
gen_pulse[0].u_kernel_1 clk  3.5        38.7     19.9     36.2     27.1
gen_pulse[1].u_kernel_0 clk  37.0       40.8     24.7     44.0     26.5
gen_pulse[1].u_kernel_1 clk  23.7       40.7     23.2     41.6     27.2
gen_pulse[2].u_kernel_0 clk  45.8       51.6     32.9     56.9     27.1
gen_pulse[2].u_kernel_1 clk  24.0       41.9     23.9     39.2     25.6
u_delay.u_ram rclk           -          -        -        41.1     22.7
u_delay.u_ram wclk           -          -        -        41.8     23.3
u_gain_table clk             2.7        38.7     20.1     37.8     26.5
engine u_buffer_a_0 clk      2.9        37.2     19.7     37.8     22.9
engine u_buffer_a_1 clk      30.2       41.2     23.8     39.3     23.4
engine u_buffer_a_2 clk      2.9        37.3     19.5     35.5     22.5
engine u_buffer_a_3 clk      14.2       40.6     21.6     35.4     24.4
engine u_buffer_b_0 clk      20.4       39.5     21.8     41.0     25.5
engine u_buffer_b_1 clk      2.9        37.2     19.4     36.2     23.1
engine u_buffer_b_2 clk      31.1       40.3     23.9     45.3     27.0
engine u_buffer_b_3 clk      2.9        39.5     20.5     34.7     25.8
engine u_spectrum_0 clk      3.7        35.6     18.6     38.4     25.0
engine u_spectrum_1 clk      3.2        37.2     19.6     39.0     24.3
engine u_spectrum_2 clk      41.4       42.7     26.7     43.0     24.2
engine u_spectrum_3 clk      2.9        36.3     19.1     37.3     24.1
engine u_twiddle clk         4.9        36.4     19.2     39.7     26.1
===========================  =========  =======  =======  =======  =======

Gate and leaf take 35.6 to 51.6 ps at SS and 18.6 to 32.9 ps at FF, against
the 37 to 50 ps and 20 to 30 ps that the specification derives (section
6.1); the 45.8 µm leaf is the slowest. The delay line's pins lead by 1.3 and
2.0 ps more than the gated pins' mean at SS (39.8 ps) and by 2.5 and 1.9 ps
less at FF (25.2 ps).

Enable paths
------------

The path classes on sign-off's parasitics report the 20 macro gates'
enables as a class of their own, in both modes:

.. code-block:: text

   func SS   max  macro_clock_gate  536.1 ps  20 ends  u_engine.buffer_b_ce_q[2] -> u_engine.u_buffer_b_2.u_clock_gate.g_macro.u_icg/ENA
   func FF   min  macro_clock_gate   63.8 ps  20 ends  u_engine.spectrum_ce_q[1] -> u_engine.u_spectrum_1.u_clock_gate.g_macro.u_icg/ENA

The setup slack leaves 536 ps of the about 596 ps that the specification
budgets for the enable's wire (section 6.2), and the hold slack is what it
derives without delay cells (about 65 ps). No delay cell or repair was
needed on these paths.

Power
-----

Table 5 sets release 1.2's power on the workload at TT (run
``release_1_2``) against trial 5's, both from sign-off's per-instance
report, as ``checks/power_report.py compare`` writes it. Macro figures
include each macro's leakage.

================================  ======  ======  =======
Item (mW)                         1.2     2.0     Change
================================  ======  ======  =======
Macros: kernel (6)                17.92   3.15    -14.77
Macros: spectrum (4)              11.94   0.68    -11.26
Macros: ping-pong A (4)           11.95   1.36    -10.59
Macros: ping-pong B (4)           11.95   1.30    -10.65
Macros: twiddles (1)              2.99    0.37    -2.62
Macros: gain table (1)            2.98    0.16    -2.83
Macros: delay line (1)            5.86    5.86    0.00
Cells: engine                     1.42    1.44    +0.02
Cells: generators                 3.22    3.16    -0.05
Cells: detector and allocator     2.22    2.25    +0.04
Cells: output stage               0.42    0.42    0.00
Cells: delay line                 0.38    0.42    +0.05
Cells: configuration and FIFOs    0.71    0.73    +0.02
Cells: ring interface             0.07    0.07    0.00
Cells: clock tree and gates       3.12    2.33    -0.79
Cells: others                     0.82    0.87    +0.06
Macros, sign-off                  65.59   12.87   -52.71
Clock network, sign-off           3.12    2.33    -0.79
Leakage, sign-off                 2.81    2.81    0.00
Total, sign-off                   77.96   24.58   -53.38
================================  ======  ======  =======

The macros draw 12.87 mW against the specification's estimate of 12.84 mW
(+0.2%, section 7.1); each kind lies within 0.02 mW of its estimate plus
leakage. The rest of the block is 11.71 mW against 12.37 mW, less by the
macro clock nets that no longer switch every cycle.

Not checked
-----------

* The lead aim is taken on the placement's parasitics; the gap to the
  routed lead (2 to 8 ps in these trials) is not modelled.
* The access counts of the power estimate come from release 1.2's workload
  activity, and every power figure rests on the SRAMs' typical, abstract
  views.
* No run compares the gated macros' read data with the ungated ones cycle
  by cycle; the bench, gate-level simulation and the equivalence checks
  cover the function.
