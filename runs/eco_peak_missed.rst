.. ============================================================================
.. eco_peak_missed.rst : metal-only change of release 1.1 for STATUS bit 4
.. ============================================================================

Peak-missed flag, metal only
============================

The first metal-only change of the block, run on the working copy's build
of release 1.1 (the release's own database, rebuilt from commit 1cd0436)
while the change was written, then again by the release run
(``release_1_2``). The change request is ``STATUS`` bit 4, peak missed
(interface description, section 4.1). It decided how the new logic is
derived and mapped, and that the router is left to keep what serves of the
touched nets' wires.

Derivation
----------

``flow/eco_plan.py`` simulates the routed netlist of 1.1 and the patched
RTL's synthesis on 4,096 random register states, registers matched by name.
Only ``u_config.peak_missed`` is new, and of the configuration unit's and
FIFOs' registers only ``u_config.response_data[4]`` changes its next state.
The flag's clear needs the write-execute term of the existing bit-3 clear;
the search over the 1.1 netlist's fan-in of ``table_refused`` found it as
the output of one ``AND3x1``. The answer's read-value bit is a product of
``~(select & value)`` terms there, so the read term enters one of its pins
as ``~(select & flag)``; an OR at the answer flop's input would also have
changed the held answer, and the search refused it.

.. code-block:: text

   registers new in the patched synthesis: u_config.peak_missed
   registers of the unit whose next state the patch changes: u_config.response_data[4]
   write-execute term found: \u_config._0406_ (driver \u_config._1517_)
   read term enters at \u_config._1340_/A1 (net \u_config._0227_), ANDed in as ~(select & flag)
   centre of the patch's pins: 143.0 38.0 um
   spare flag         SDFHx1_ASAP7_75t_L     spare_configuration_4_sdfhx1_0              6.9 um from the centre
   spare select_data  NOR2x1_ASAP7_75t_L     spare_configuration_2_nor2x1_0              8.4 um from the centre
   spare clear_n      NAND2x1_ASAP7_75t_L    spare_configuration_2_nand2x1_0             7.7 um from the centre
   spare flag_true    INVx1_ASAP7_75t_L      spare_configuration_2_invx1_1               9.1 um from the centre
   spare set          NAND2x1_ASAP7_75t_L    spare_configuration_2_nand2x1_1             8.0 um from the centre
   spare hold         AO21x1_ASAP7_75t_L     spare_configuration_2_ao21x1_0              9.7 um from the centre
   spare next         AND2x2_ASAP7_75t_L     spare_configuration_2_and2x2_0              8.5 um from the centre
   spare read_inv     INVx1_ASAP7_75t_L      spare_configuration_2_invx1_0               9.3 um from the centre
   spare read_gate    OAI21x1_ASAP7_75t_L    spare_configuration_2_oai21x1_0            10.0 um from the centre
   chain lengths: 979 979 978 978 978 978 978 978
   scan: chain 4 (978 -> 979 flops), between u_config.peaks_blocked[30] and u_config.peaks_blocked[29], 1.6 um of both ends
   tap not_dropped  \u_config._0183_ (3.2 um from its reader)
   tap not_blocked  \u_config._0184_ (2.2 um from its reader)
   tap not_select   \u_config._0005_ (5.1 um from its reader)
   tap not_data     _0404_ (22.5 um from its reader)
   tap not_reset    net308 (0.4 um from its reader)
   tap execute      \u_config._0406_ (3.3 um from its reader)
   flag next state equals the synthesis on 4096 vectors
   answer bit 4 next state equals the synthesis on 4096 vectors

The flag's flop is ``spare_configuration_4_sdfhx1_0`` at (145.53,
42.39) µm; the eight gates stand in cluster 2, between x = 141.37 and
145.64 µm on the rows at y = 45.36 and 45.63 µm, 3 µm north of it and
next to the configuration unit's command and status registers.

The gates: ``select_data = NOR2(~select, ~data4)``,
``clear_n = NAND2(execute, select_data)``, ``flag_true = INV(~flag)``,
``set = NAND2(~dropped, ~blocked)``, ``hold = AO21(flag_true, clear_n,
set)``, ``next = AND2(hold, ~rst_q)`` into the flop's D;
``read_gate = OAI21(~select, ~flag, pin net)`` and ``read_inv`` into the
read-value pin. The flop's QN also feeds ``peaks_blocked[29]``'s scan input,
and its scan input takes the net that fed it. The synthesis (``set_keep``
on every register) gave the patched block 43,399 cells against 1.1's
43,269; the mapping takes nine spares, all from the configuration unit's
clusters 2 and 4.

Routing
-------

A first trial destroyed each touched net's wire before the route, as is
usual in an OpenROAD ECO. The router then drew 265 µm of wire and took out
183 µm; on the scan-enable and reset nets, which only gained a pin, it drew
a third and most of the net again. Left in place, the old wires were kept
where they served: 166 µm drawn and 85 µm taken out, the scan enable
changed by a 0.5 µm branch. The flow keeps that. In both trials the DEFs
before and after differ in the 20 touched nets alone, no cell or fill moved
and the route ended with no violation and no wiring fault.

.. code-block:: text

   nets_changed 20
   metal_layers_touched M2 M3 M4 M5 M6 M7
   vias_touched VIA12 VIA23 VIA34 VIA45 VIA56 VIA67
   wire_removed_um 84.8
   wire_added_um 165.7
   net                                  change   before_um  after_um  removed    added metal_touched
   _0404_                               rewired        5.4      28.2      0.0     22.9 M2,M3,M4,M5
   eco_peak_missed_clear_n              new            0.0       2.4      0.0      2.4 M2,M3
   eco_peak_missed_flag                 new            0.0       8.6      0.0      8.6 M2,M3,M4
   eco_peak_missed_flag_true            new            0.0       4.1      0.0      4.1 M2,M3,M4
   eco_peak_missed_hold                 new            0.0       4.0      0.0      4.0 M2,M3,M4
   eco_peak_missed_next                 new            0.0       6.6      0.0      6.6 M2,M3,M4
   eco_peak_missed_read_gate            new            0.0       4.9      0.0      4.9 M2,M3,M4,M5
   eco_peak_missed_read_inv             new            0.0       6.8      0.0      6.8 M2,M3
   eco_peak_missed_select_data          new            0.0       0.7      0.0      0.7 M2
   eco_peak_missed_set                  new            0.0       2.1      0.0      2.1 M2,M3,M4
   net2796                              rewired       67.3      67.8      0.0      0.5 M2,M3
   net308                               rewired       74.1      73.4     61.7     60.9 M2,M3,M4,M5,M6,M7
   spare_configuration_2_low            rewired       10.7       9.9      6.4      5.6 M2,M3,M4
   spare_configuration_4_low            rewired       11.0      10.9      1.6      1.6 M2,M3,M4
   u_config._0005_                      rewired       25.4      30.5      3.2      8.3 M2,M3,M4
   u_config._0105_                      rewired        7.1       7.7      1.5      2.1 M2,M3,M4
   u_config._0183_                      rewired       30.7      33.7      0.9      3.9 M2,M3,M4
   u_config._0184_                      rewired       29.0      29.4      3.4      3.8 M2,M3,M4,M5
   u_config._0227_                      rewired        2.1       8.7      2.1      8.7 M2,M3,M4
   u_config._0406_                      rewired        5.0       8.0      4.0      7.1 M2,M3,M4

M6 and M7 changed only on ``net308``, the ``rst_q`` copy that the flag's
reset gate taps. The stage took 4 s.

Timing
------

``flow/eco_paths.tcl`` times the worst path through each touched net, on
each layout's own extraction, each mode at SS and FF in a session of its
own (``build/eco/flow/metal_eco_paths.rpt``). Table 1 gives the new
paths and the existing nets whose slack moved most, in the functional mode;
scan shift gives the same hold and over 9 ns of setup. The tie nets and,
under the modes' case analysis, the scan enable carry no timed path.

==============================  ===========  ===========  ==========  ==========
Net (func)                      Setup SS     Setup SS     Hold FF     Hold FF
                                1.1          1.2          1.1         1.2
==============================  ===========  ===========  ==========  ==========
flag flop output                             +604.1                   +22.8
flag next state (D)                          +457.0                   +56.6
read term into the answer                    +409.9                   +75.9
write-execute term              +313.0       +303.3       +186.0      +200.1
``register_select[4]`` output   +344.3       +332.5       +76.6       +82.5
read-value product pin          +462.9       +409.9       +157.6      +191.7
scan link into the flag flop    +619.9       +619.0       +52.9       +53.5
==============================  ===========  ===========  ==========  ==========

No new or touched path comes near the limits: the worst setup through a
touched net is +303.3 ps (SS) and the worst hold +22.5 ps (FF, the scan
link); at FF the hold through the flag flop's output, which drives
``peaks_blocked[29]``'s scan input with no buffer, is +22.8 ps. Nothing
needed repair. The block's worst slacks are release 1.1's to 0.1 ps
(final timing, every mode and corner):

.. code-block:: text

   func       FF  setup_wns_ps    256.8 setup_tns_ps        0.0 hold_wns_ps     11.1 hold_tns_ps        0.0
   func       SS  setup_wns_ps     42.0 setup_tns_ps        0.0 hold_wns_ps     30.8 hold_tns_ps        0.0
   func       TT  setup_wns_ps    203.6 setup_tns_ps        0.0 hold_wns_ps     19.4 hold_tns_ps        0.0
   scan_shift FF  setup_wns_ps   4786.2 setup_tns_ps        0.0 hold_wns_ps     11.1 hold_tns_ps        0.0
   scan_shift SS  setup_wns_ps   4635.8 setup_tns_ps        0.0 hold_wns_ps     30.8 hold_tns_ps        0.0
   scan_shift TT  setup_wns_ps   4733.0 setup_tns_ps        0.0 hold_wns_ps     19.4 hold_tns_ps        0.0

Views
-----

The abstract equals release 1.1's byte for byte. Of the 1,308 Liberty
tables a corner, 6 (SS), 5 (TT) and 4 (FF) kinds differ, by at most
0.03 ps, all in ``scan_in`` constraints and clock arcs whose paths pass the
rerouted nets (``build/eco/flow/views/liberty_change_*.rpt``).

Sign-off
--------

The first whole run of ``signoff/evansite_cfr_eco.toml`` on this build, with
``--record``:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS evansite_cfr_eco: 30 passed; not applicable: antenna, levels, faults, record

An earlier run on the same layout with the unpatched bench failed the bench
and every check that runs it (coverage, mutants, gate simulation, power,
IR drop), with ``STATUS 00000115 has unused bits set`` in the workload run,
whose workload misses peaks: the unpatched bench sees the flag. Rebuilt
views, goals and record had nothing to compare yet; every layout check
passed. The scan shift check then flushed 15,664 bits through
the eight chains of the changed netlist, chain 4 with 979 flops.

Unchecked
---------

The plan's check is simulation on 4,096 random register states; the proof
is sign-off's equivalence check. An event in the clearing write's cycle is
checked by an assertion, which gate-level simulation and sign-off's mutants
do not run. The spare flop was chosen by distance among the configuration
unit's clusters only; no other unit's spares were tried.
