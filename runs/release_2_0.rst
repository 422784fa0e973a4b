.. ============================================================================
.. release_2_0.rst : release 2.0 rebuild under the release bars
.. ============================================================================

Release 2.0
===========

``make release`` ran in a fresh clone of commit 76e0f51, with an empty
``build/`` and an empty ``HOME``, on 8 threads. It rebuilt the block from
the RTL (synthesis, layout, sign-off's timing groups, the ECO on their
parasitics and the views), ran the whole sign-off with ``--release`` in the
main configuration and in the configuration at the requirements' IR
figures, and then every own check and fault test, the peak-missed flag's
fault tests and mutants included. It took 3,866 s (64 minutes) and ended
with status 0, with CI (``.ci/run`` on a fresh clone of the same commit)
running beside it for its first 12 minutes; CI passed in 728 s. The layout,
timing groups, ECO and views took about 11 minutes, the two whole sign-off
runs 23 and 16, and the own checks about 14.

Release 2.0 gates each single-port SRAM's clock by its own access
(specification, sections 5.1 and 6.1 to 6.3; run ``sram_clock_gating``) and
carries release 1.2's ``STATUS`` bit 4 in the RTL. It is a new layout on the
outline, pins, macro places, channels and grid of release 1.2.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS evansite_cfr: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS evansite_cfr_ir: 30 passed; not applicable: frozen, antenna, levels, faults

Each report states the release bars and nothing open or left out. The
committed views equalled the rebuilt ones (the abstract being release 1.2's
file), and every main figure of both configurations lay within 2% of
``runs/signoff.csv``. The goals of the main configuration include the
project's power target:

.. code-block:: text

   goals    power_mw 24.579 (at most 35), bench_samples_per_cycle 2 (at least 2),
            bench_max_latency_cycles 80 (at most 86), latency_spread_cycles 0 (at most 0),
            bench_max_regen_cycles 2973 (at most 6000), die_area_um2 32070 (32065 to 32075)
   ir       evansite_cfr     VDD 1.3994% (9.8 mV at u_delay.u_ram.u_macro), VSS 0.8807%
            evansite_cfr_ir  VDD 2.3471% (16.4 mV at u_delay.u_ram.u_macro), VSS 1.4757%, at 78.58 mW
                             with 2.5 mW added to each single-port macro and 4 mW to the delay line
   rtl      1726 of 24793 points rest on 20000 random cycles (the generators' result registers)

Own checks
----------

.. code-block:: text

   PASS scan_shift: 15664 bits through 8 chains of 978 to 979 flops, all as expected
   PASS reset_state_rtl / reset_state_synth: control outputs known and out_data zero while idle
   PASS clock_skew_SS: 70.2 ps, clock_skew_FF: 33.5 ps over 7353 flops and 22 macro clock pins (limit 80 ps)
   PASS macro_lead_SS: 34.5 to 56.8 ps (window 25 to 70), macro_lead_FF: 22.5 to 27.2 ps (window 10 to 60)
   PASS clock_insertion_SS: 310.2 ps from the clk port (limit 350 ps)
   PASS clock_slew_SS: worst 63.0 ps at gen_pulse[2].u_pulse_gen.u_kernel_0.u_macro/clk (limit 75 ps),
        clock_slew_FF: worst 53.2 ps, 0 of 8579 clock-tree pins over, in both modes
   PASS hold_buffer_share: 4.02% (limit 10%), slvt_share: 5.35% of 52714 cells (limit 35%)
   PASS macro_power: 12.87 mW of macros against the estimate of 12.84 mW (+0.2%, limit 20%)
   PASS port_slacks (largest difference 0.000 ps), abstract; check_floorplan, check_spares
        (1071 cells in 63 clusters), check-faults-own, check-views-faults, picture-fault
   peak-missed-faults: 10 faults, each failed with its message
   peak-missed-mutants: 35 mutants: 32 killed, 3 survived (listed), 0 not as expected

The hold estimates of the tree stage's repair against sign-off (``make
hold-gap``) came out at worst -12.4 ps at flop data inputs, -11.0 ps at scan
inputs and -17.9 ps at SRAM inputs, inside what the hold margins allow for
(run ``release_1_1``: 20.2 and 23.9 ps).

The macro gates' enables, as a class on sign-off's parasitics: setup
+536.1 ps at SS and hold +63.8 ps at FF, over 20 ends each. The views'
comparison with release 1.2's (``make views-change``, run on trial 5's
build of run ``sram_clock_gating``, whose views the release rebuilt
unchanged): the abstract is the same file; the Liberty views keep their ports, 193 to 217 table kinds a
corner have new index points, ``scan_in[5]``'s constraints are now against
``clk`` instead of ``ring_clk``, and the largest change of a compared table
is 90.5 ps at SS (``scan_out[3]``), 143.7 ps at TT and 111.1 ps at FF
(``ring_out_data[26]``, whose tree now has a longer insertion).

Targets
-------

Table 1 sets every target of the requirements, and the project's own for
this release, against its figure in releases 1.2 and 2.0. Setup is read at
SS and hold at FF, in both modes, on sign-off's extracted parasitics, unless
the row says otherwise.

=========================================  ============================  =======================  =======================
Target                                     Required                      Release 1.2              Release 2.0
=========================================  ============================  =======================  =======================
Power on the workload, TT                  at most 35 mW (own)           78.0 mW                  24.6 mW
Macro power against the estimate           within 20% (own)              none                     12.87 / 12.84 mW
Throughput                                 2 samples every cycle         2.000                    2.000
Latency, port to port                      constant, at most 86 cycles   80 in all 12 runs        80 in all 12 runs
Kernel regeneration                        within 6,000 cycles           2,973 (worst 3,125)      2,973 (worst 3,125)
Macros                                     per plan, 2 generators: 19    21 for 3 generators      21 for 3 generators
Placed cells                               about 50,000                  51,744                   52,714
Spare cells                                about 1 to 2% of cells        782, 9 in use            1,071 in 63 clusters
Clock, func setup, SS                      >= 0 at 941.176 ps            +42.3 ps                 +39.8 ps
Hold, func, FF / SS / TT                   >= 0                          +11.1 / +30.7 / +19.3    +12.5 / +22.5 / +19.3
Scan shift setup, SS, 10 ns                >= 0                          +4,636 ps                +4,570 ps
Scan shift hold, FF                        >= 0                          +11.1 ps                 +12.5 ps
SRAM gate enables, setup SS / hold FF      >= 0                          none                     +536.1 / +63.8 ps
Cells added by the timing ECO              none needed                   0                        0
Scan                                       8 balanced chains             978 to 979 flops         978 to 979 flops
Outline                                    2:1, frozen at RTL freeze     253.26 x 126.63 µm       253.26 x 126.63 µm
Starting utilization                       52%                           52.04%                   52.15%
Pins                                       W in, E out, S ring, N clk    unchanged (frozen)       release 1.2's
Keep-out                                   no cells, no M1 to M7         abstract unchanged       abstract unchanged
Routing layers                             signals M1 to M7              none above M7            none above M7
Static IR drop, workload                   <= 3% per rail                1.40%                    1.40%
Static IR drop, requirements' figures      <= 3% per rail                not run                  2.35%
SLVT                                       <= 35% of cells               5.69%                    5.35%
Clock skew, flops and macros               <= 80 ps at SS and FF         57.7 / 33.9 ps           70.2 / 33.5 ps
Insertion delay, SS                        <= 350 ps                     281.1 ps                 310.2 ps
Macro clock leads, SS / FF                 25-70 / 10-60 ps              32.5-50.8 / 16.2-27.6    34.5-56.8 / 22.5-27.2
Clock transition, every clock pin, SS      <= 75 ps (own, 2.0)           not limited              63.0 ps
Hold buffers                               < 10% of cell area            3.81%                    4.02%
DRC, LVS, routing                          no error beyond stock         clean                    clean
Coverage, lines and branches               >= 90%                        98.6% / 97.8%            98.6% / 97.8%
Mutants, all and control                   >= 85% / >= 70%               100% / 90%               100% / 90%
Hand-off views                             GDS, netlist, SDC, LEF,       LEF and Liberty equal    LEF and Liberty equal
                                           Liberty, SPEF, clock report   ``views/``               ``views/``
=========================================  ============================  =======================  =======================

Figures that involve the SRAMs (their paths, clock arrivals, power and the
IR drop) rest on the kit's typical, abstract SRAM views and are estimates.

Not run
-------

Sign-off's DRC deck ran on 68 of the die's 338 windows, in each
configuration. The IR drop is static, with ideal sources on the M9 pins,
and the IR configuration adds the requirements' figures to each macro's
own workload power, an upper bound on the stated case. Sign-off's
RTL-to-netlist check matches the generators' product registers as moved
registers and rests 1,726 of its 24,793 compare points on 20,000 random
cycles. An event in the peak-missed flag's clearing write's cycle is
checked by an assertion that neither gate-level simulation nor sign-off's
mutants run. No metal-only change was made on this layout.
