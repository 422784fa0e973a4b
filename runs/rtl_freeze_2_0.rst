.. ============================================================================
.. rtl_freeze_2_0.rst : RTL freeze of release 2.0
.. ============================================================================

RTL freeze of release 2.0
=========================

The freeze of commit cc91194 was lifted for two reasons: release 1.2's
change request, the peak-missed flag, which release 2.0 carries in the RTL
(commit 3d87986), and release 1.2's power report, which showed 65.6 of
78.0 mW in the SRAMs' clock pins (run ``release_1_2``), answered by gating
each single-port SRAM's clock (commit b09dadb). Those two commits are the
only RTL changes since cc91194, and the RTL is frozen again at b09dadb.

The gating passed the bench and the first placement before the freeze was
declared. Table 1 gives the evidence, from the first sign-off of run
``sram_clock_gating`` (commit 32f520d, with the RTL of b09dadb).

==========================================  ==========================================
Item                                        Result
==========================================  ==========================================
Bench, twelve runs on the RTL               16 of 16 items passed, latency 80 cycles,
                                            2 samples a cycle, regeneration 2,973
Gate-level simulation of the final netlist  24 of 24 items passed
Coverage, mutants                           passed (the two known control survivors)
Equivalence with the synthesized netlist    6 of 6 items passed
Own equivalence run after placement         passed, with its fault test
First placement                             every gate at the site nearest its pin,
                                            2.7 to 45.8 µm away; spare, floorplan and
                                            stage checks passed after the spares fix
==========================================  ==========================================

The outline frozen for release 1.0 stays: the gates add 14.0 µm² of cells,
and the floorplan check reads the starting utilization within its half
point of 52%. A later RTL change again needs a reason from a report, a
review or a failing test.
