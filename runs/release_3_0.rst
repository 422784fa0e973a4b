.. ============================================================================
.. release_3_0.rst : release 3.0 rebuild under the release bars
.. ============================================================================

Release 3.0
===========

``make release`` ran in a fresh clone of commit d8e1172, with an empty
``build/`` and an empty ``HOME``, on 8 threads. It rebuilt the block from
the RTL with the 1.2 GHz grade's constraints (synthesis, layout, sign-off's
timing groups at the grade, the ECO on their parasitics and the views of
both grades), ran the whole sign-off with ``--release`` in the three
configurations, and then every own check and fault test, the peak-missed
flag's fault tests and mutants included. It took 4,435 s (74 minutes) and
ended with status 0, with CI (``.ci/run`` on a fresh clone of the same
commit) running beside it for its first 10 minutes; CI passed in 599 s. The
layout, the timing groups, the ECO and the views took about 10 minutes, the
three whole sign-off runs 16, 14 and 16, and the own checks about 19. Every
file of the build that was compared (the synthesized netlist, the final
DEF, the views and the clock report) and every sign-off figure but the
bench's wall time equalled those of the whole runs with ``--record`` on the
development tree at commit 034e4cb, which wrote ``runs/signoff.csv``. The
committed record therefore holds this run's figures exactly, as its record
check shows (every recorded figure equal), and ``runs.csv`` takes its row
from this run.

Release 3.0 adds the 1.2 GHz grade (specification, sections 1 and 6; run
record ``speed_grade``) to release 2.0's RTL. It is a new layout on the
outline, pins, macro places, channels and grid of release 2.0, built with
the grade's constraints, and one layout serves both grades.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS evansite_cfr: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS evansite_cfr_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS evansite_cfr_1200_ir: 30 passed; not applicable: frozen, antenna, levels, faults

Each report states the release bars and nothing open or left out. The
committed views equalled the rebuilt ones (the abstract being release 2.0's
file), and every main figure of the three configurations lay within 2% of
``runs/signoff.csv``. The bench of the grade's configurations ran all twelve
runs at 833.333 ps (the report reads 0.834 ns applied, against 0.833333),
and their power item checked the workload's period against the 833 ps
mode.

.. code-block:: text

   goals    evansite_cfr       power_mw 24.89 (at most 35), bench_max_regen_cycles 2973
            evansite_cfr_1200  power_mw 27.302 (at most 35), bench_max_regen_cycles 3012
            both               bench_samples_per_cycle 2, bench_max_latency_cycles 80,
                               latency_spread_cycles 0, die_area_um2 32070
   slack    evansite_cfr       setup +98.8 ps at SS (scan_in[5] to u_cmd_fifo), hold +11.2 ps at FF
            evansite_cfr_1200  setup +27.7 ps at SS (u_detect.input_pair[14] to square_low[0][23]),
                               hold +11.2 ps at FF
   ir       evansite_cfr          VDD 1.40% (9.8 mV at u_delay.u_ram.u_macro), VSS 0.88%
            evansite_cfr_1200     VDD 1.58% (11.0 mV), VSS 0.99%
            evansite_cfr_1200_ir  VDD 2.52% (17.7 mV), VSS 1.59%, at 81.30 mW with 2.5 mW added
                                  to each single-port macro and 4 mW to the delay line
   rtl      1726 of 24792 compare points rest on 20000 random cycles (the generators'
            result registers), in each configuration

Own checks
----------

.. code-block:: text

   PASS scan_shift: 15664 bits through 8 chains of 978 to 979 flops, all as expected
   PASS reset_state_rtl / reset_state_synth: control outputs known and out_data zero while idle
   PASS clock_skew_SS: 68.0 ps, clock_skew_FF: 35.5 ps over 7353 flops and 22 macro clock pins (limit 80 ps)
   PASS macro_lead_SS: 38.5 to 61.0 ps (window 25 to 70), macro_lead_FF: 18.7 to 26.4 ps (window 10 to 60)
   PASS clock_insertion_SS: 297.6 ps from the clk port (limit 350 ps)
   PASS clock_slew_SS: worst 61.4 ps at gen_pulse[2].u_pulse_gen.u_kernel_0.u_macro/clk (limit 75 ps),
        clock_slew_FF: worst 45.8 ps, 0 of 8762 clock-tree pins over, in both modes
   PASS hold_buffer_share: 4.11% (limit 10%), slvt_share: 7.54% of 54009 cells (limit 35%)
   PASS macro_power: 12.87 mW of macros against the estimate of 12.84 mW (+0.2%, limit 20%)
   PASS macro_power (grade): 13.93 mW of macros against the estimate of 13.94 mW (-0.1%, limit 20%)
   PASS port_slacks (both grades, largest difference 0.000 ps), abstract; check_floorplan,
        check_spares (1020 cells in 60 clusters), check-faults-own, check-views-faults, picture-fault
   peak-missed-faults: 10 faults, each failed with its message
   peak-missed-mutants: 35 mutants: 32 killed, 3 survived (listed), 0 not as expected

The clock checks read the grade's constraints; the tree and its figures
are the same at both grades. The hold estimates of the tree stage's repair
against sign-off (``make hold-gap``) came out at worst -17.8 ps at flop
data inputs, -11.1 ps at scan inputs and -27.4 ps at SRAM inputs. The SRAM
figure is larger than the 23.9 ps that the hold margins allow for (run
``release_1_1``), but on an end that sign-off puts 34.3 ps above zero. On
the ends within 10 ps of the margin the worst gaps are -9.0, -9.7 and
+3.8 ps, inside the margins.

The macro gates' enables, as a class on sign-off's parasitics: setup
+432.2 ps at SS at the grade and +540.0 ps at the base part, hold +62.2 ps
at FF, over 20 ends each. Port paths keep at least +57.3 ps of setup at SS
at the grade (``frame_sync``, 315.3 ps inside) and +135.0 ps at the base
part.

Power
-----

Table 1 gives the power on the workload at TT by macro kind, unit and
leakage, release 2.0 against release 3.0 at each grade (``power_report.py
compare`` on the three sign-off runs). The grade's workload lasts 64,295 ns
against 66,135 ns, and the engine's macros, whose accesses do not grow with
the clock, change little.

====================================  ===========  ===========  ===========
Item (mW)                             Release 2.0  3.0, base    3.0, grade
====================================  ===========  ===========  ===========
Macros, kernel (6)                    3.15         3.15         3.41
Macros, spectrum (4)                  0.68         0.68         0.69
Macros, ping-pong A (4)               1.36         1.36         1.38
Macros, ping-pong B (4)               1.30         1.30         1.32
Macros, twiddles (1)                  0.37         0.37         0.38
Macros, gain table (1)                0.16         0.16         0.16
Macros, delay line (1)                5.86         5.85         6.60
Cells, engine                         1.44         1.47         1.60
Cells, generators                     3.16         3.24         3.60
Cells, detector and allocator         2.25         2.30         2.57
Cells, output stage                   0.42         0.44         0.49
Cells, delay line                     0.42         0.41         0.46
Cells, configuration and FIFOs        0.73         0.72         0.81
Cells, ring interface                 0.07         0.07         0.07
Cells, clock tree                     2.33         2.52         2.82
Cells, other                          0.87         0.87         0.95
Macros, sign-off                      12.87        12.87        13.93
Clock network, sign-off               2.33         2.51         2.82
Leakage, sign-off                     2.81         2.82         2.82
Leakage, LVT cells                    0.062        0.062        0.062
Leakage, SLVT cells                   0.037        0.055        0.056
Leakage, macros                       2.707        2.707        2.707
Total, sign-off                       24.58        24.89        27.30
SLVT share of cells                   5.35%        7.54%        7.54%
====================================  ===========  ===========  ===========

The SLVT cells went from 5.35% to 7.54% of cells and their leakage from
0.037 to 0.055 mW. The grade draws 27.3 mW against the estimate of about
27.4 mW (specification, section 7.1).

Targets
-------

Table 2 sets every target of the requirements, and the project's own, of
release 2.0 against release 3.0 at both grades. Setup is read at SS and
hold at FF, in both modes, on sign-off's extracted parasitics, unless the
row says otherwise.

=========================================  ============================  =====================  =====================  =====================
Target                                     Required                      Release 2.0            3.0, base part         3.0, 1.2 GHz grade
=========================================  ============================  =====================  =====================  =====================
Clock period                               941.176 / 833.333 ps          941.176 ps             941.176 ps             833.333 ps
Clock, func setup, SS                      >= 0                          +39.8 ps               +98.8 ps               +27.7 ps
Hold, func, FF / SS / TT                   >= 0                          +12.5 / +22.5 / +19.3  +11.2 / +24.5 / +19.0  +11.2 / +24.5 / +19.0
Scan shift setup, SS, 10 ns                >= 0                          +4,570 ps              +4,628 ps              +4,628 ps
Scan shift hold, FF                        >= 0                          +12.5 ps               +11.2 ps               +11.2 ps
SRAM gate enables, setup SS / hold FF      >= 0                          +536.1 / +63.8 ps      +540.0 / +62.2 ps      +432.2 / +62.2 ps
Power on the workload, TT                  at most 35 mW (own)           24.6 mW                24.9 mW                27.3 mW
Macro power against the estimate           within 20% (own)              12.87 / 12.84 mW       12.87 / 12.84 mW       13.93 / 13.94 mW
Throughput                                 2 samples every cycle         2.000                  2.000                  2.000
Latency, port to port                      constant, at most 86 cycles   80 in all 12 runs      80 in all 12 runs      80 in all 12 runs
Kernel regeneration                        within 6,000 cycles           2,973 (worst 3,125)    2,973 (worst 3,125)    3,012 (worst 3,185)
Static IR drop, workload                   <= 3% per rail                1.40%                  1.40%                  1.58%
Static IR drop, requirements' figures      <= 3% per rail                2.35% at the base      covered by the grade   2.52%
Coverage, lines and branches               >= 90%                        98.6% / 97.8%          98.6% / 97.8%          98.1% / 97.0%
Mutants, all and control                   >= 85% / >= 70%               100% / 90%             100% / 90%             100% / 90%
=========================================  ============================  =====================  =====================  =====================

Table 3 gives the targets of the one layout, release 2.0 against 3.0.

=========================================  ============================  =======================  =======================
Target                                     Required                      Release 2.0              Release 3.0
=========================================  ============================  =======================  =======================
Macros                                     per plan, 2 generators: 19    21 for 3 generators      21 for 3 generators
Placed cells                               about 50,000                  52,714                   54,009
Spare cells                                about 1 to 2% of cells        1,071 in 63 clusters     1,020 in 60 clusters
Cells added by the timing ECO              none needed                   0                        0
Scan                                       8 balanced chains             978 to 979 flops         978 to 979 flops
Outline                                    2:1, frozen at RTL freeze     253.26 x 126.63 µm       253.26 x 126.63 µm
Starting utilization                       52%                           52.15%                   52.50% (52.499%)
Pins                                       W in, E out, S ring, N clk    release 1.2's            release 2.0's
Keep-out                                   no cells, no M1 to M7         abstract unchanged       abstract unchanged
Routing layers                             signals M1 to M7              none above M7            none above M7
SLVT                                       <= 35% of cells               5.35%                    7.54%
Clock skew, flops and macros               <= 80 ps at SS and FF         70.2 / 33.5 ps           68.0 / 35.5 ps
Insertion delay, SS                        <= 350 ps                     310.2 ps                 297.6 ps
Macro clock leads, SS / FF                 25-70 / 10-60 ps              34.5-56.8 / 22.5-27.2    38.5-61.0 / 18.7-26.4
Clock transition, every clock pin, SS      <= 75 ps (own)                63.0 ps                  61.4 ps
Hold buffers                               < 10% of cell area            4.02%                    4.11%
DRC, LVS, routing                          no error beyond stock         clean                    clean
Hand-off views                             GDS, netlist, SDC, LEF,       LEF and Liberty equal    LEF and both grades'
                                           Liberty, SPEF, clock report   ``views/``               Liberty equal ``views/``
=========================================  ============================  =======================  =======================

Figures that involve the SRAMs (their paths, clock arrivals, power and the
IR drop) rest on the kit's typical, abstract SRAM views and are estimates.

The views against release 2.0's (``flow/liberty_change.py`` on the
committed files of both releases): the abstract is the same file; the base
part's Liberty views keep their ports, 158 to 221 table kinds a corner have
new index points, ``scan_in[5]``'s constraints are against ``ring_clk``
again, and the largest change of a compared table is 119.2 ps at SS (the
setup of ``in_data[15]``), 142.7 ps at TT and 94.0 ps at FF
(``ring_out_data``). The grade's views have the same tables as the base
part's, under their own library names.

Not run
-------

Sign-off's DRC deck ran on 68 of the die's 338 windows, in each
configuration. The IR drop is static, with ideal sources on the M9 pins,
and the IR configuration adds the requirements' figures to each macro's
own workload power, an upper bound on the stated case. Sign-off's
RTL-to-netlist check rests 1,726 of its 24,792 compare points on 20,000
random cycles.
An event in the peak-missed flag's clearing write's cycle is checked by an
assertion that neither gate-level simulation nor sign-off's mutants run. No
metal-only change was made on this layout.
