.. ============================================================================
.. release_5_0.rst : release 5.0 rebuild under the release bars
.. ============================================================================

Release 5.0
===========

``make release`` ran in a fresh clone of commit 84685b3 beside the locked
limits, with an empty ``build/``, on 8 threads. It synthesized the parity
part, built its layout with spares and scan chains, ran sign-off's timing
groups at the grade, the timing ECO on sign-off's parasitics and the
views, then the three whole sign-off runs under ``--release``, the path
classes, the hold table and every own check with its fault test. Beside
the layout it ran the peak-missed flag's fault tests and mutants and the
parity mutants with their fault test. It took 4,438 s (74 minutes) and ended
with status 0.

The synthesized netlist and the final DEF equal those of run
``closure_parity`` byte for byte, and so those of run
``first_full_pass_parity``. The rebuilt abstract and the six Liberty views
equal the committed files, which sign-off's ``rebuilt`` item compares.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS evansite_cfr_parity: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS evansite_cfr_parity_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS evansite_cfr_parity_1200_ir: 30 passed; not applicable: frozen, antenna, levels, faults

Each report states the release bars, with nothing open, left out or not
run, and its lock item compared the part's locked limits, the die goal
among them. The record check compared every recorded figure with
``runs/signoff.csv``.

Targets
-------

Table 1 gives every target of the requirements at both grades against its
figure in this run. Figures that involve the SRAMs rest on the kit's
typical, abstract views and are estimates.

=====================================  ======================  ==================  ==================
Target                                 Required                Base part           1.2 GHz grade
=====================================  ======================  ==================  ==================
Throughput                             2 samples a cycle       2.000               2.000
Latency, port to port                  <= 86 cycles, constant  80, constant        80, constant
Regeneration, live plan change         <= 6,000 cycles         2,973               3,012
Regeneration, worst case of the bench  <= 6,000 cycles         3,125               3,185
Command joining a failed run           <= 6,000 cycles         5,830               5,833
Setup slack at SS, ``clk``             >= 0                    +128.1 ps           +22.1 ps
Hold slack at FF                       >= 0                    +11.7 ps            +11.7 ps
I/O budgets (376, 423, 518 ps, 4 ns)   met at every corner     in the slack above  in the slack above
Skew, flops and SRAM clock pins        <= 80 ps at SS and FF   58.6 / 32.9 ps      58.6 / 32.9 ps
Insertion delay at SS                  <= 350 ps               300.4 ps            300.4 ps
Hold buffers                           < 10% of cell area      3.40%               3.40%
SLVT cells                             <= 35%                  10.87%              10.87%
Static IR drop, workload               <= 3% per rail          1.10%               1.24%
Static IR drop, macro figures          <= 3% per rail          as the grade        1.79%
Outline                                2:1                     256.500 x 128.250   256.500 x 128.250
Die area at the freeze                 32,891 to 32,901 µm²    32,896.125 µm²      32,896.125 µm²
Starting utilization                   52%                     52.01%              52.01%
Keep-out, north-east                   W/4 by H/3, empty       64.152 x 42.930,    as the base part
                                                               empty on M1 to M7
Signals on M1 to M7, power on M8, M9   as required             M2 to M7, M8 and    as the base part
                                                               M9
Placed cells                           about 50,000            53,056              53,056
SRAM macros                            19 in the list          21 (three           21
                                                               generators), six
                                                               256x34
Scan                                   8 balanced chains       997 to 998 flops    997 to 998 flops
DRC, LVS, routing                      clean                   clean               clean
Coverage, lines / branches             >= 90%                  99.572 / 99.532%    99.572 / 99.532%
Mutants, all / control                 >= 85% / >= 70%         100 / 90%           100 / 90%
Power, workload at TT                  <= 35 mW (own)          24.67 mW            27.03 mW
=====================================  ======================  ==================  ==================

The requirements ask for two generators and accept one to three; the part
has three, so it holds 21 macros where the list gives 19 for two, and its
three loaded tables sit in 256x34 macros (specification, sections 9 and
12.6).

Own checks
----------

.. code-block:: text

   PASS scan_shift: 15968 bits through 8 chains of 997 to 998 flops, all as expected
   PASS reset_state_netlist_enabled: control outputs known and out_data zero while idle, 607 samples
        after both resets; PARITY_CONTROL 00000007, STATUS 00000000, PARITY_ERROR 00000000
   PASS clock_tree: every clock tree target met (skew 58.6 / 32.9 ps, insertion 300.4 ps,
        leads 32.8 to 52.4 / 13.7 to 27.8 ps, clock pin transition 60.9 ps at SS)
   PASS hold_buffer_share: 3.40% of standard-cell area, 4306 cells of 271.0 um2 in 7960.6 um2 (limit 10%)
   PASS slvt_share: 10.87% of cells, 5765 of 53056 (limit 35%)
   PASS macro_power: 12.56 mW of macros against the estimate of 12.84 mW (-2.2%, limit 20%)
   PASS macro_power: 13.57 mW of macros against the estimate of 13.94 mW (-2.6%, limit 20%)
   PASS port_slacks: hand-off constraints give the same port slacks as the committed ones
   PASS abstract: 222 pins equal to the DEF's in direction, layer, rectangle and side; no obstruction
        on M1 to M7 in the keep-out
   check_floorplan: build/parity/flow/place.odb meets the floorplan and scan targets
   check_spares: build/parity/flow/final/evansite_cfr.odb holds its spares as placed, tied and within reach
   eco-chains: the chains traced from the final netlist equal the layout's scan report
   parity-mutants: 172 mutants: 158 killed, 14 survived, 0 not as expected
   peak-missed mutants: 35 mutants: 33 killed, 2 survived, 0 could not run, 0 not as expected

The four-state runs passed on the RTL, the synthesized and the final
netlist with the parity check disabled and enabled, and every fault test
failed as it must (scan shift, four-state, clock tree, macro power, views,
picture, parity mutants' list, peak-missed flag, metal-only stage). The
hold table of run ``closure_parity`` came out the same. The bench's
joining command completed 5,830 cycles after its send at the base part
and 5,833 at the grade. The peak-missed flag's two surviving mutants are
listed in the testbench plan.

Not run
-------

Sign-off's DRC ran on 68 of the die's 338 windows, as in every release.
The antenna item is not applicable, since the kit has no antenna rules,
and the levels and faults items are not applicable to this block. The
simulator's synchronizers never resolve late, so the bench's joining
command is one cycle under the derivation (5,831 and 5,834 cycles).
