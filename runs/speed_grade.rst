.. ============================================================================
.. speed_grade.rst : closing the 1.2 GHz grade on release 2.0's block
.. ============================================================================

1.2 GHz speed grade
===================

Starting point
--------------

Release 2.0's routed block, rebuilt from commit 76e0f51 (run
``release_2_0``), was timed at the grade's period with the grade's
constraints, on that run's sign-off parasitics, one corner a session
(``make grade-classes`` with ``GRADE_DB`` and ``GRADE_PARASITICS`` set to
that build). At SS, 506 of its ends failed setup in functional mode, with a
worst slack of -68.0 ps and a total of -15,917 ps. No end failed hold at FF,
and nothing failed in scan shift. Table 1 groups the failing ends by class,
with the share of SLVT among the cells of their paths and the share of wire
in their data delay.

=================================================  ====  =======  ========  =====  ====  ====  ====================
Class (start unit to end unit, flop to flop)       Ends  WNS      TNS       Depth  SLVT  Wire  Main cells
                                                         (ps)     (ps)             (%)   (%)
=================================================  ====  =======  ========  =====  ====  ====  ====================
generator to generator                             192   -68.0    -6,477.6  29     47.3  0.7   FA, MAJ, INV, AO21
detector to detector                               92    -58.6    -2,559.9  34     46.4  0.6   FA, INV, OA332, AO21
engine butterfly 1 to itself                       60    -68.0    -2,007.2  26     29.3  0.7   FA, INV, AO21
engine butterfly 0 to itself                       45    -62.2    -1,717.0  24     35.1  0.8   FA, INV, AO32
engine window to itself                            33    -58.2    -1,091.4  26     27.0  0.6   FA, INV, AO21
engine to window                                   37    -59.3    -1,023.6  25     29.7  0.7   FA, INV, AO21, AO32
configuration to itself                            14    -49.4    -363.4    27     36.2  0.6   OR3, OR2, AND2
detector to allocator                              17    -33.7    -312.0    24     74.2  1.1   OA332, AO32, AO221
generator to output stage                          7     -37.6    -140.9    21     10.9  2.0   FA, INV, AO32
configuration to detector                          2     -50.2    -97.2     22     9.8   0.5   OA332, AO221
engine to butterfly 0                              4     -31.6    -90.5     19     2.6   0.4   FA, INV
engine to butterfly 1                              3     -19.8    -36.5     20     0.0   0.3   FA, INV
=================================================  ====  =======  ========  =====  ====  ====  ====================

The worst path of each class, with its register groups:

* generator: ``tap`` to ``partial_high`` and ``partial_low`` (126 ends), the
  16 x 8 products; ``error`` to the same (42); the partial products to
  ``result`` (24). Worst ``gen_pulse[2]...tap[1][27]`` to
  ``partial_high[1][2][22]``.
* detector: ``input_pair`` to ``square_high`` and ``square_low`` (30),
  ``sample_s6`` to ``error_low`` and ``error_high`` (24), the squares to
  ``magnitude_s2`` (16), ``magnitude_s2`` to ``wait_count`` and
  ``table_address`` (12). Worst ``error_high[0][0]`` to ``peak_error[15]``.
* butterflies: ``twiddle_q`` to the four product registers (49 and 39 ends).
  Worst ``u_butterfly_1.twiddle_q[18]`` to ``real_low_q[24]``.
* window: ``sample_weight_q`` to the product registers; from the engine,
  ``pass_a1_q`` to ``weight_high_q`` and ``weight_low_q`` and ``pass_shift_q``
  to the sums.
* configuration: the event counters (``peaks_cancelled``, ``peaks_blocked``,
  ``peaks_dropped``, ``regen_count``) to themselves, and ``threshold`` to
  ``above_threshold``.
* detector to allocator: ``magnitude_s2`` to ``busy_count``, ``grant`` and
  ``peak_cancelled``, the qualification and allocation of one cycle.
* generator to output: ``transport_valid`` to ``difference``.

The worst generator path, from ``flow/grade_classes.tcl``'s report of
the class (launch clock and most of the logic left out):

.. code-block:: text

   Startpoint: gen_pulse[2].u_pulse_gen.tap[1][27]$_DFF_P_
   Endpoint: gen_pulse[2].u_pulse_gen.partial_high[1][2][22]$_DFF_P_
   Fanout    Cap   Slew  Delay   Time   Description
                 33.0    1.3  293.7 ^ gen_pulse[2].u_pulse_gen.tap[1][27]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
      4    2.2   33.4   57.8  351.5 v gen_pulse[2].u_pulse_gen.tap[1][27]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
     30   25.6   72.0   50.3  536.7 v rebuffer3509/Y (BUFx3_ASAP7_75t_SL)
      1    2.0   75.0   82.2  658.5 v gen_pulse[2].u_pulse_gen._12339_/SN (FAx1_ASAP7_75t_L)
      4    4.7  166.7  153.7  812.2 v gen_pulse[2].u_pulse_gen._12340_/SN (FAx1_ASAP7_75t_L)
      2    1.5   19.3   26.5 1002.8 ^ gen_pulse[2].u_pulse_gen._12391_/Y (MAJx2_ASAP7_75t_SL)
      1    0.6   41.5   33.8 1127.4 ^ gen_pulse[2].u_pulse_gen._12822_/SN (FAx1_ASAP7_75t_SL)
                             1127.4   data arrival time
                             1059.4   data required time
                              -68.0   slack (VIOLATED)

Every class is logic. Wire takes 0.3 to 2% of the data delay, the depths are
19 to 34 cells, most of them full adders of the products, squares and sums,
and repair at 941.176 ps had already made 27 to 74% of those cells SLVT on
the worst classes. Sizing the 2.0 netlist further could not find 68 ps.

Fix planned for each class
--------------------------

The order of preference is cell choice and sizing, then placement, then the
RTL. The netlist of release 2.0 was synthesized for 941.176 ps, where the
synthesis tool builds each late sum and product only as fast as that period
asks. The first fix for every class is therefore to synthesize and lay out
at 833.333 ps with the grade's constraints, and let repair pick SLVT where a
path still needs it. For each class that then still missed, the plan named
its next step:

* generator, butterflies and window: each product is already split in two
  halves whose sum falls in the next stage; split it in more parts, with the
  extra sum in the same next stage;
* detector: the squares likewise, and the compares on ``magnitude_s2``
  taken from the sum's upper bits a stage earlier;
* configuration counters: two halves with the carry registered between
  them, checked against the bench's counter reads;
* detector to allocator: none in the RTL, since qualification and allocation
  stay in one cycle; the allocator placed beside the detector;
* generator to output: placement, since its wire share is the largest.

No class needed a step beyond the first.

Trials
------

Each trial ran from synthesis to global route, and the kept one to the
final layout, with scan flops, clock gates, OCV and uncertainty in. Table 2
gives the estimated setup slack at SS at 833.333 ps.

=====  ===================================  =========  ========  ============  ===========  ============
Trial  Change                               Placed     Tree      Global route  Routed       Hold, FF,
                                            (ps)       (ps)      (ps)          (ps)         routed (ps)
=====  ===================================  =========  ========  ============  ===========  ============
A      synthesis and layout at 833.333 ps   +46.3      +1.4      +10.5         +27.6        +11.2
B      as A, synthesis at high effort       +38.3      +15.9     +8.6          +24.5        +2.5
=====  ===================================  =========  ========  ============  ===========  ============

The placed figure is the placer's estimate after its repair, the tree figure
the tree stage's before its own repair, and the routed one the flow's
extraction. Trial B spent about 4.5 times the synthesis time for 1% less
cell area and came out worse on the routed block, above all in hold, and was
not kept. Trial A is the release's flow.

RTL freeze
----------

The freeze of commit b09dadb (run record ``rtl_freeze_2_0``) was lifted for
the grade, with Table 1 as the reason for any RTL change. Trial A's placed
timing met the grade's period with +46.3 ps before any RTL step, well
within 5% of the period (41.7 ps), the bar for a new freeze. No RTL change
was made, and no retiming needed a proof. The RTL is declared frozen again at b09dadb, which
serves both grades. A later RTL change again needs a reason from a report,
a review or a failing test.

After
-----

On trial A's routed block, timed by sign-off's extraction at the grade,
14 ends lie within 41.7 ps (5% of the period) and none fails. Table 3 gives
the worst slack of each class of Table 1 on the new block.

=================================================  =========  =========
Class                                              Release    Trial A
                                                   2.0 (ps)   (ps)
=================================================  =========  =========
generator to generator                             -68.0      +36.5
detector to detector                               -58.6      +27.6
engine butterfly 1 to itself                       -68.0      +40.6
engine butterfly 0 to itself                       -62.2      +34.6
engine window to itself                            -58.2      +48.9
engine to window                                   -59.3      +43.0
configuration to itself                            -49.4      +63.2
detector to allocator                              -33.7      +69.3
generator to output stage                          -37.6      +60.3
configuration to detector                          -50.2      +74.9
engine to butterfly 0                              -31.6      +119.0
engine to butterfly 1                              -19.8      +74.8
=================================================  =========  =========

The new netlist holds 44,720 cells after synthesis against 43,420, and the
routed block 53,884 standard cells (7,901.6 µm²) against 52,586
(7,782.9 µm²), 1.5% more area, with SLVT at 7.56% of cells against 5.36%
and hold buffers at 4.05% of cell area against 3.96% (flow's cell report).
The worst paths are still full-adder chains, now of 18 to 25 cells. The
same layout at the base part's constraints has +98.8 ps of setup at SS and
the same hold.

Global routing left 5 tracks of overflow on 5 gcell edges (release 2.0:
2), and its congestion report lists 42 edges one track over capacity (3 in
release 2.0), all in a strip at x = 37.6 to 40.5 µm and y = 0 to 45 µm
beside the engine's west macro column. Detailed routing cleared them with
no violation, and sign-off's routing and DRC checks passed.

Sign-off's timing groups on trial A at the grade (``make signoff-timing``)
passed with setup +27.7 ps at SS and hold +11.2 ps at FF, and the ECO then
added no cell.

What was not done
-----------------

No RTL step of the plan above was tried, since none was needed, so their
effect is unmeasured. The trials ran one seed and one floorplan; the
floorplan's regions were not moved.
