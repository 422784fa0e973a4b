.. ============================================================================
.. release_4_0.rst : release 4.0 rebuild under the release bars
.. ============================================================================

Release 4.0
===========

``make release`` ran in a fresh clone of commit 5bb0fbb, with an empty
``build/`` and an empty ``HOME``, on 8 threads for each layout. It
synthesized the block once with the 1.2 GHz grade's constraints and then
built both layouts side by side, the 2:1 layout and the 3:1 derivative:
for each, the layout, sign-off's timing groups at the grade, the ECO on
their parasitics, the views of both grades, the whole sign-off with
``--release`` in its three configurations, and every own check and fault
test; then the peak-missed flag's fault tests and mutants once. It took
4,983 s (83 minutes) and ended with status 0, with CI (``.ci/run`` on a
fresh clone of the same commit) running beside it for its first
16 minutes; CI passed in 947 s. Every file of the build that was compared
(the synthesized netlist, the final DEFs, the views, the clock checks,
the hold estimates and the path classes) equalled the development
build's.

A first release run, at commit 0137985 (the same flow; the later commits
changed documents and the generators of the integration notes' tables),
gave SIGNOFF PASS in all six configurations, the record check equal in
each, and passed every own check and fault test of both layouts and the
flag's fault tests, but stopped in the flag's mutants: the machine's disk
filled, and three mutants could not be built ("No space left on device").
Build folders of earlier releases were removed and the release was run
again from a fresh clone of 5bb0fbb, with the result below.

Release 4.0 adds the 3:1 derivative (specification, section 7.3; run
record ``wide_floorplan``) to release 3.0's block, from the frozen RTL of
``b09dadb``: no file under ``rtl/`` changed. The 2:1 layout is built by the
same scripts and is release 3.0's layout: its final DEF equals that of run
``release_3_0`` line for line (dates aside), and so do its synthesized
netlist and views. The derivative's final DEF, netlist and views equal
those of the development build that wrote its rows of
``runs/signoff.csv``. The derivative needed no closure record: its first
build with arrangement B met every target, and the ECO on sign-off's
parasitics added no cell. ``runs.csv`` takes two rows of this run, the 2:1
layout's and then the derivative's, at the grade.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS evansite_cfr: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS evansite_cfr_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS evansite_cfr_1200_ir: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS evansite_cfr_wide: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS evansite_cfr_wide_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS evansite_cfr_wide_1200_ir: 30 passed; not applicable: frozen, antenna, levels, faults

Each report states the release bars and nothing open or left out. The
committed views of each layout equalled the rebuilt ones: the 2:1 abstract
is the file of releases 1.1 to 3.0, the derivative's the file committed
from the pin placer's choice. The record check compared every recorded
figure of the six configurations with ``runs/signoff.csv``: the 2:1
layout's with release 3.0's rows, the derivative's with the rows that its
whole runs with ``--record`` on the development tree wrote (committed in
b7fa9c3).

.. code-block:: text

   goals    evansite_cfr_wide       power_mw 24.873 (at most 35), bench_max_regen_cycles 2973,
                                    die_area_um2 33094 (33089 to 33099)
            evansite_cfr_wide_1200  power_mw 27.283 (at most 35), bench_max_regen_cycles 3012
            both                    bench_samples_per_cycle 2, bench_max_latency_cycles 80,
                                    latency_spread_cycles 0
   slack    evansite_cfr_wide       setup +119.0 ps at SS (scan_in[4] to u_ring_if.answer_data_q[27]),
                                    hold +5.9 ps at FF (in_data[25] to u_detect.input_pair[25])
            evansite_cfr_wide_1200  setup +29.9 ps at SS (u_engine.u_butterfly_0.twiddle_q[25] to
                                    real_high_q[16]), hold +5.9 ps at FF
   ir       evansite_cfr_wide          VDD 1.01% (7.1 mV at u_delay.u_ram.u_macro), VSS 0.94%
            evansite_cfr_wide_1200     VDD 1.14% (8.0 mV), VSS 1.06%
            evansite_cfr_wide_1200_ir  VDD 1.82% (12.7 mV), VSS 1.56%, at 81.28 mW with 2.5 mW added
                                       to each single-port macro and 4 mW to the delay line
   drc      the derivative: 71 of the die's 352 windows, 0 violations
   rtl      1725 of 24792 compare points rest on 20000 random cycles (the generators'
            result registers), in each of the derivative's configurations

The 2:1 layout's three reports give release 3.0's figures (run
``release_3_0``): setup +98.8 ps (base) and +27.7 ps (grade) at SS, hold
+11.2 ps at FF, power 24.89 and 27.30 mW, IR 1.40%, 1.58% and 2.52%.

Own checks of the derivative
----------------------------

.. code-block:: text

   PASS scan_shift: 15664 bits through 8 chains of 978 to 979 flops, all as expected
   PASS reset_state_rtl / reset_state_synth: control outputs known and out_data zero while idle
   PASS clock_skew_SS: 50.7 ps, clock_skew_FF: 32.8 ps over 7349 flops and 22 macro clock pins (limit 80 ps)
   PASS macro_lead_SS: 38.8 to 43.6 ps (window 25 to 70), macro_lead_FF: 18.6 to 24.3 ps (window 10 to 60)
   PASS clock_insertion_SS: 293.7 ps from the clk port (limit 350 ps)
   PASS clock_slew_SS: worst 54.6 ps at u_alloc.grant[1]/CLK (limit 75 ps),
        clock_slew_FF: worst 36.0 ps, 0 of 8804 clock-tree pins over, in both modes
   PASS hold_buffer_share: 3.57% (limit 10%), slvt_share: 8.83% of 52740 cells (limit 35%)
   PASS macro_power: 12.85 mW of macros against the estimate of 12.84 mW (+0.1%, limit 20%)
   PASS macro_power (grade): 13.91 mW of macros against the estimate of 13.94 mW (-0.2%, limit 20%)
   PASS port_slacks (both grades), abstract; check_floorplan (51.91% starting utilization,
        keep-out empty), check_spares (1003 cells in 59 clusters), check-faults-own,
        check-views-faults, picture-fault

The 2:1 layout's own checks gave release 3.0's figures (run
``release_3_0``). The peak-missed flag's fault tests ran once: 10
faults, each failed with its message; its mutants: 35, of which 32 killed
and 3 survived as listed (``tb/README.rst``, section 6.2), none not as
expected.

The clock checks read the grade's constraints; the tree and its figures
are the same at both grades. The hold estimates of the tree stage's
repair against sign-off (``make hold-gap``) came out at worst -22.7 ps at
flop data inputs, -20.0 ps at scan inputs and -17.1 ps at SRAM inputs
(2:1 layout: -17.8, -11.1 and -27.4 ps). On the ends within 10 ps of the
margin the worst gaps are -14.1 ps (data) and -7.6 ps (scan), against
-9.0 and -9.7 ps on the 2:1 layout; the data figure is larger than the
7.3 ps that the hold margin allows for (run ``release_1_1``), and sign-off
reads the worst hold end +5.9 ps, a sample input.

The macro gates' enables, as a class on sign-off's parasitics: setup
+447.8 ps at SS at the grade (+555.6 ps at the base part, 107.8 ps of
longer period), hold +58.2 ps at FF, over 20 ends each (2:1 layout:
+432.2, +540.0 and +62.2 ps). At the grade every crossing keeps +65.1 ps
of setup at SS (``scan_in[4]`` into the ring interface's answer register
in functional mode) and every input path +76.2 ps (``rst_n``).

The clock's reach
-----------------

The ``clk`` pin stands 4.9 µm west of the keep-out on the north edge in
both layouts, at x = 231.4 µm on the derivative against 185.0 µm, so the
derivative's farthest sinks in the south-west corner lie about 337 µm away
in x plus y, against about 312 µm. That cost nothing: insertion at SS is
293.7 ps against 297.6 ps and skew 50.7 and 32.8 ps against 68.0 and
35.5 ps. In the one-row arrangement the engine's 13 macros and their gates
stand in a row 42 µm high along the south edge and the generators' flops
in the east half, so the tree reaches two compact groups of sinks, where
the 2:1 layout's tall engine stacks and the detector north of them spread
its sinks over the full height. The SRAM branch was aimed at a 45 ps lead
on the placement's parasitics, as in the 2:1 layout; the routed leads came
out at 38.8 to 43.6 ps at SS (38.5 to 61.0 ps on the 2:1 layout), their
spread 4.8 ps against 22.5 ps.

Power
-----

Table 1 gives the power on the workload at TT by macro kind, unit and
leakage, the 2:1 layout against the derivative at each grade
(``power_report.py compare`` on the sign-off runs).

====================================  ===========  ===========  ===========  ===========
Item (mW)                             2:1, base    3:1, base    2:1, grade   3:1, grade
====================================  ===========  ===========  ===========  ===========
Macros, kernel (6)                    3.15         3.14         3.41         3.40
Macros, spectrum (4)                  0.68         0.68         0.69         0.69
Macros, ping-pong A (4)               1.36         1.35         1.38         1.38
Macros, ping-pong B (4)               1.30         1.29         1.32         1.31
Macros, twiddles (1)                  0.37         0.37         0.38         0.38
Macros, gain table (1)                0.16         0.16         0.16         0.16
Macros, delay line (1)                5.85         5.85         6.60         6.60
Cells, engine                         1.47         1.47         1.60         1.60
Cells, generators                     3.24         3.28         3.60         3.63
Cells, detector and allocator         2.30         2.26         2.57         2.54
Cells, output stage                   0.44         0.44         0.49         0.49
Cells, delay line                     0.41         0.45         0.46         0.50
Cells, configuration and FIFOs        0.72         0.73         0.81         0.81
Cells, ring interface                 0.07         0.07         0.07         0.07
Cells, clock tree                     2.52         2.52         2.82         2.83
Cells, other                          0.87         0.81         0.95         0.90
Macros, sign-off                      12.87        12.85        13.93        13.91
Clock network, sign-off               2.51         2.52         2.82         2.83
Leakage, sign-off                     2.82         2.83         2.82         2.83
Leakage, SLVT cells                   0.055        0.060        0.056        0.060
Total, sign-off                       24.89        24.87        27.30        27.28
SLVT share of cells                   7.54%        8.83%        7.54%        8.83%
====================================  ===========  ===========  ===========  ===========

The derivative's signal wire is 383.2 mm against 408.1 mm, and its
placed cells 52,740 against 54,009; its power is within 0.1% of the 2:1
layout's at each grade.

Targets
-------

Table 2 sets every target of release 3.0 for the derivative at both grades
against the 2:1 layout. Setup is read at SS and hold at FF, in both modes,
on sign-off's extracted parasitics, unless the row says otherwise.

=========================================  ========================  ====================  ====================  ====================  ====================
Target                                     Required                  2:1, base             2:1, grade            3:1, base             3:1, grade
=========================================  ========================  ====================  ====================  ====================  ====================
Setup slack, SS                            >= 0                      +98.8 ps              +27.7 ps              +119.0 ps             +29.9 ps
Hold slack, FF                             >= 0                      +11.2 ps              +11.2 ps              +5.9 ps               +5.9 ps
SRAM gate enables, setup SS                >= 0                      +540.0 ps             +432.2 ps             +555.6 ps             +447.8 ps
SRAM gate enables, hold FF                 >= 0                      +62.2 ps              +62.2 ps              +58.2 ps              +58.2 ps
Skew, flops and macro pins, SS / FF        <= 80 ps                  68.0 / 35.5 ps        68.0 / 35.5 ps        50.7 / 32.8 ps        50.7 / 32.8 ps
Insertion delay, SS                        <= 350 ps                 297.6 ps              297.6 ps              293.7 ps              293.7 ps
Macro clock leads, SS                      25 to 70 ps               38.5 to 61.0 ps       38.5 to 61.0 ps       38.8 to 43.6 ps       38.8 to 43.6 ps
Macro clock leads, FF                      10 to 60 ps               18.7 to 26.4 ps       18.7 to 26.4 ps       18.6 to 24.3 ps       18.6 to 24.3 ps
Clock transition, every clock pin, SS      <= 75 ps (own)            61.4 ps               61.4 ps               54.6 ps               54.6 ps
Hold buffers                               < 10% of cell area        4.11%                 4.11%                 3.57%                 3.57%
SLVT cells                                 <= 35%                    7.54%                 7.54%                 8.83%                 8.83%
Scan chains                                8, within one flop        978 to 979            978 to 979            978 to 979            978 to 979
Spare cells                                about 1 to 2% of cells,   1,020, 60 clusters    1,020, 60 clusters    1,003, 59 clusters    1,003, 59 clusters
                                           every unit
Signal routing layers                      within M1 to M7           M2 to M7              M2 to M7              M2 to M7              M2 to M7
DRC, LVS, routing                          clean                     clean                 clean                 clean                 clean
Cells added by the ECO                     none                      0                     0                     0                     0
Power, workload at TT                      <= 35 mW (own)            24.89 mW              27.30 mW              24.87 mW              27.28 mW
Macro power against the estimate           within 20% (own)          +0.2%                 -0.1%                 +0.1%                 -0.2%
Static IR drop, workload (VDD)             <= 3% per rail            1.40%                 1.58%                 1.01%                 1.14%
Static IR drop, requirements' figures      <= 3% per rail            covered by the grade  2.52%                 covered by the grade  1.82%
Throughput, latency                        2 a cycle, <= 86 cycles   2.000, 80             2.000, 80             2.000, 80             2.000, 80
Kernel regeneration, workload              <= 6,000 cycles           2,973                 3,012                 2,973                 3,012
Coverage, lines / branches                 >= 90%                    98.6 / 97.8%          98.1 / 97.0%          98.6 / 97.8%          98.1 / 97.0%
Starting utilization                       52% +- 0.5 point          52.50%                52.50%                51.91%                51.91%
Die area                                   locked band               32,070 µm²            32,070 µm²            33,094 µm²            33,094 µm²
Global route overflow, first route         reported                  5 gcell edges         5 gcell edges         3 gcell edges         3 gcell edges
=========================================  ========================  ====================  ====================  ====================  ====================

Views
-----

The derivative's views were built by the same rules as the 2:1 layout's,
with ``_wide`` in their file names: GDS, the scan-inserted netlist, one
SPEF, the SDC of each mode at each grade, the LEF abstract, Liberty at SS,
TT and FF for each grade and the clock report. Its abstract and Liberty
views are committed in ``views/`` under ``[[rebuilt]]``. The ports' budgets
gave the same slacks with the committed and the hand-off constraints at SS
and FF in every mode of both grades (``make check-views``). The 2:1 layout's
views equal release 3.0's.

Metal-only scripts
------------------

``flow/eco_plan.py``, ``flow/metal_eco.tcl``, ``flow/eco_paths.tcl`` and
``flow/eco_wires.py`` left the tree in this release (specification, section
8.1): they last ran on release 1.1's final routed database, make had not
run them since release 2.0, and the plan's gate recipe is written for the
peak-missed flag, so at the head they would stand untested against two
layouts they never read. Release 1.2's commit ``cadf8e9`` keeps them with
the flow that ran them.
