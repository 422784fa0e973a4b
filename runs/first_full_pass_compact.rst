.. ============================================================================
.. first_full_pass_compact.rst : compact layout's first full pass and sign-off
.. ============================================================================

First full pass of the compact layout
=====================================

The compact layout went from the parity part's netlist to GDS, views and
sign-off on its outline of 422 rows (run ``compact_floorplan``). The
synthesized netlist equals release 5.0's byte for byte (45,094 cells), and
the pins are held to the committed abstract. It took two attempts.

First attempt
-------------

The flow of commit 65eb413 (``make signoff-layout
OUTLINE=evansite_cfr_compact``, 8 threads) routed the block, ran the ECO
and wrote the views. The base part and the grade then failed sign-off on
routing and LVS, and on the views and record rows that were not yet
committed. Every other check passed, with setup at SS of +128.2 ps at the
base part and hold at FF of +12.5 ps.

.. code-block:: text

   FAIL  lvs      fail shorts: 2 shorts: VDD to u_delay._181_ to u_delay._213_, VSS to net2459 to net3943 to u_delay._173_
   FAIL  routing  fail rules/Lef58SpacingEndOfLine/M4: 18 ... inst:u_delay.u_ram.u_macro at 223.902 25.164 um
                  fail rules/Metal_Spacing/M4: 41 ... VDD and net3928 at 223.876 26.340 um
                  fail rules/Short/M4: 5 ... VDD and u_delay._181_ at 223.876 5.676 um
   SIGNOFF FAIL evansite_cfr_compact (not signed off): 26 passed; failed: routing, lvs, rebuilt, record

All 64 violations, and the flow's own 70, lay at the delay line's pins,
whose wires met the macro's M4 supply pins. The floorplan placed the delay
line 22 nm past an M5 track, the phase that routes clean on the parity
part, but there its pins also stand 13 nm past an M3 track, and on the
compact outline they stood 25 nm past one. The floorplan now keeps both
phases (commit 8e29640), which moves the delay line 48 nm west on the
compact outline and leaves the parity part's floorplan DEF unchanged byte
for byte. The third configuration's run was stopped, since its layout was
replaced.

Second attempt
--------------

The flow of commit 8e29640 built the layout to GDS and views in 671 s
(``make signoff-layout-build``), and the views were committed (commit
e4c0370). ``make signoff-layout-judge SIGNOFF_FLAGS=--record`` then gave
SIGNOFF PASS in all three configurations, 29 passed each (not applicable:
frozen, antenna, levels, faults and record, whose rows that run wrote).
The abstract check's fault test then failed on the compact layout, since
it planted its M3 obstruction outside the compact die; it was moved inside
both keep-outs (commit 0f99ce3). ``make signoff-layout-judge`` on the same
layout at commit d3ff8b2, with the record rows committed, then gave
SIGNOFF PASS in all three configurations, 30 passed each with the record
compared, and every own check and fault test passed.

Table 1 gives the figures of each stage at the grade's clock (833.333 ps),
from the flow's reports and, for the final block, from sign-off.

=========================  ============  ============  ==========  ================
Stage                      Setup SS      Hold FF       Skew SS/FF  Overflow
=========================  ============  ============  ==========  ================
Placement, ideal clocks    +26.1 ps
Clock tree                 +14.1 ps      +14.2 ps      59.9/34.2
Global route               +9.9 ps       +15.0 ps                  71 edges, 1 each
Detailed route                                                     0 violations
Before the ECO, sign-off   +21.5 ps      +11.0 ps
parasitics
Sign-off                   +21.8 ps      +10.9 ps      58.5/38.4
=========================  ============  ============  ==========  ================

The routed block of the second attempt, drawn by ``make doc-picture
OUTLINE=evansite_cfr_compact``, with its SRAM clock gates ringed:

.. image:: ../doc/layout_compact.png

The ECO added no cell. Table 2 sets the sign-off figures beside release
5.0's (run ``release_5_0``). Clock figures are the clock-tree check's on
sign-off's parasitics.

=================================  ======================  ======================  ============
Figure                             Release 5.0             Compact                 Limit
=================================  ======================  ======================  ============
Setup at SS, base / grade          +128.1 / +22.1 ps       +129.6 / +21.8 ps       >= 0
Hold at FF                         +11.7 ps                +10.9 ps                >= 0
Skew, SS / FF                      58.6 / 32.9 ps          58.5 / 38.4 ps          <= 80 ps
Insertion delay, SS                300.4 ps                300.3 ps                <= 350 ps
Macro clock leads, SS              32.8 to 52.4 ps         34.6 to 50.1 ps         25 to 70 ps
Macro clock leads, FF              13.7 to 27.8 ps         18.1 to 28.1 ps         10 to 60 ps
Clock pin transition, SS           60.9 ps                 66.5 ps                 <= 75 ps
Hold buffers, share of cell area   3.40%                   3.77%                   < 10%
SLVT cells                         10.87%                  17.20%                  <= 35%
Power, base / grade                24.67 / 27.03 mW        24.65 / 27.00 mW        <= 35 mW
Macro power, base / grade          12.56 / 13.57 mW        12.56 / 13.57 mW        within 20%
IR drop, workload, base / grade    1.10 / 1.24%            1.21 / 1.36%            <= 3%
IR drop, requirements' figures     1.79%                   2.18%                   <= 3%
Global route, edges over           11                      71                      gate: 11
DRC, LVS, routing                  clean                   clean                   clean
Placed cells                       53,056                  53,868
Spare cells                        1,139 in 67 clusters    1,071 in 63 clusters
Scan chains                        997 to 998 flops        997 to 998 flops        +-1 flop
Die                                32,896.125 µm²          27,970.855 µm²          <= 29,010
=================================  ======================  ======================  ============

Power, macro power and drop rest on the kit's typical SRAM views and are
estimates. The static drop at the requirements' macro figures rose from
1.79% to 2.18% with the higher current density, under the 3% limit and
under release 3.0's 2.52% on its 2:1 layout. Sign-off's DRC ran its deck on
58 of the die's 288 windows.

Own checks
----------

Every own check passed on the final block of the second attempt: scan
shift of 15,968 bits through 8 chains of 997 to 998 flops, the four-state
reset check of the RTL, the synthesized and the final netlist with the
parity check disabled and enabled, the clock tree (Table 2), hold buffers,
SLVT share, macro power (12.56 mW against the 12.84 mW estimate, -2.2%),
the abstract (222 pins, no M1 to M7 obstruction in the keep-out), the
hand-off constraints' port slacks, the floorplan check on the placed block,
the spares (1,071 cells in 63 clusters, none in use, every unit covered)
and the chains traced from the final netlist. Each fault test failed as it
must, and the floorplan check's fault test on the compact layout's DEF
with a cell moved into the keep-out reports:

.. code-block:: text

   FAIL _2539_ lies in the keep-out

Routing gate
------------

Global route met the router's capacity everywhere, and no edge in a macro
channel was over its adjusted capacity. It left 71 edges one track over,
all with free tracks beside them, which misses the gate's 11 (Evansite-CFR
design review, AR-4). The trial build of run ``compact_floorplan``, whose
only difference was the delay line 48 nm further east, left 3.

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 23443 tracks on 9055 gcell edges, 5985 edges short of tracks.
   [INFO GRT-9010] 28 gcell edges exceed the adjusted capacity by 28 tracks; all have free tracks.
   [INFO GRT-9010] 71 gcell edges exceed the adjusted capacity by 71 tracks; all have free tracks.

Every one of the 71 edges is horizontal and lies at the spectrum column's
west face or over its macros (x = 34.8 to 40.5 µm), where release 5.0's
eleven lie too. Over a macro only M6 runs across, and the nets that load
it there are the read data of the east banks (for example
``u_engine.u_buffer_a_3.u_macro`` ``rd_out[26]``), whose registers the
placer draws into the west strip beside the butterflies. Two global routes
were tried on the cause (rows ``compact_density_065`` and
``compact_west_strip`` of the run table). A density of 0.65 left 31 edges
at the same face, and a west strip widened by 2.4 µm (engine from 0.16 W
to 0.51 W) left 323 there, since it drew more of the engine's logic west
of the columns. Both were dropped. More rows would not cure it either, since release 5.0 shows
the same hot spot at 459 rows. Detailed routing cleared every edge, with 0
violations, so the layout stays at 422 rows. The gate's miss is listed
among the weaknesses (specification, section 11.2) and goes to closure.

Hold
----

``make hold-gap`` compares the repair session's estimates at global route
with sign-off's hold at FF.

.. code-block:: text

   class     margin  global_rt  routed_so  after_eco    signoff worst_gap  near_gap  covered_all covered_near
   data        15.0      +15.4       13.9       13.9      +13.8     -11.9      -4.1          yes          yes
   scan        15.0      +13.6       12.6       12.6      +12.6      -9.6      -9.2          yes          yes
   sram        26.0      +27.1       11.0       11.0      +10.9     -29.2     -22.4           no          yes

At SRAM inputs the largest gap, 29.2 ps, exceeds the 26 ps margin, where
release 5.0's did not (run ``closure_parity``), so the SRAM inputs' +10.9
ps rests on the margin covering the ends near it.

Release 5.0's layout at the head
--------------------------------

The parity part was rebuilt from its synthesis with the flow of commit
e4c0370, which holds the compact layout's changes to the shared stage
scripts (``make signoff-layout``, 8 threads). Its final DEF equals run
``release_5_0``'s byte for byte, and its three configurations gave SIGNOFF
PASS, 30 passed each, with the record compared. The same rebuild with the
flow of commit b260c86, before the delay line's change, gave the same DEF
and verdicts. The abstract check's fault test, moved in commit 0f99ce3,
fails on each fault of the parity part's abstract too.

Not run
-------

The release bars (``--release``), a clean-checkout rebuild of this pass,
a second seed, and the DRC windows that the deck did not draw.
