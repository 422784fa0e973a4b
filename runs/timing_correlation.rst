.. ============================================================================
.. timing_correlation.rst : flow timing against sign-off timing
.. ============================================================================

Flow timing against sign-off timing
===================================

On the block of run ``clean_rebuild_signoff`` hold at FF passed only after
the ECO on sign-off's parasitics. Sign-off read -0.3 ps on the routed
database, on a flop-to-SRAM path that the flow read at +1.0 ps, and the
flow repaired with no margin. This run compared the flow's timing with
sign-off's on the same layout and the same paths, removed the differences
that the flow can, and set the repair margins from the gap that remained.

Comparison
----------

Sign-off extracts the layout with OpenROAD's extractor, the platform's
rules and the platform's via resistances (17.2 ohm a cut on V1 to V3, 11.8
on V4 and V5, 8.2 on V6), and times each mode at one corner a session with
the project's SDC. The flow differed in three ways.

1. Extraction. The layout tool's own extractor, with the same rules, read
   65.31 pF of wire capacitance against sign-off's 60.07 pF (median net
   0.86 times sign-off's), and it takes no via resistance (net resistance 2%
   lower). Setting the via resistances and the model corner did not change
   its result.
2. Sessions. The flow timed both corners in one session and read the SDC
   before the parasitics. The SDC counts the port budgets from the mean
   clock arrival, so the reference register was picked on unannotated
   timing.
3. Repair view. Repair runs on the global-route estimates, not on
   extracted wires. Table 1 compares each end's hold slack at FF after
   global routing with sign-off's on the finished block, for the ends that
   came within 40 ps.

=====================  ======  ===========  =============  ============
End class              Ends    Worst gap    0.5th pct.     Median
=====================  ======  ===========  =============  ============
Flop data inputs       2,942   -11.3 ps     -6.2 ps        -0.5 ps
Scan inputs            7,712   -11.0 ps     -5.3 ps        -0.5 ps
SRAM inputs            805     -22.2 ps     -16.1 ps       -5.0 ps
Output ports           41      +11.5 ps     +11.5 ps       +12.9 ps
=====================  ======  ===========  =============  ============

A negative gap means sign-off reads less slack than the estimate. The
estimates read the clock nets slower at the flops than at the SRAMs (on one
path the launching flop's clock came 9.2 ps later, the SRAM's 3.9 ps), and
the wires to the SRAM pins, which run into the blocked channels, slower
still (24 ps estimated for 16 ps extracted). For setup, every end within
80 ps of failing read 7.2 ps or more better at sign-off than estimated.

Fixes
-----

* The final layout is extracted in OpenROAD as sign-off does
  (``flow/extract.tcl``). Its SPEF equals sign-off's net for net.
* Final timing, the path classes and the ECO time one corner a session and
  read the parasitics ahead of the constraints.
* Hold repair aims at 15 ps, and at 26 ps at SRAM inputs, given as extra
  hold uncertainty on the SRAM clock pins in repair sessions. Setup keeps no
  margin. The derivation stands next to the values in ``flow/settings.tcl``.
* The slew repair after hold repair had resized 104 cells, hold cells among
  them, into fast buffers, which left -1.7 ps at FF on the extracted block.
  Hold cells are now held during that repair, which buffers their loads.
* The ECO margin falls from 3 ps to 1 ps. On sign-off's parasitics the ECO
  differs from sign-off only by the timers, at most 0.1 ps on every class.

Remaining differences are the output ports, whose hold the flow reads 11 to
18 ps worse than sign-off, and the crossing bounds, where sign-off's worst path into an end can be another
one than the flow's. The SEQ library that sign-off reads drops the ``when``
conditions of the clock gate's arcs; the flow reads the kit's own, and the
clock gate paths agree within 0.7 ps.

The output hold gap comes from the timers, seen on ``out_data[29]`` at FF.
The port budgets count from a reference register near the mean clock
arrival. The layout tool takes that register's late arrival, less the
reconvergence pessimism, as the hold reference (154.6 ps), where OpenSTA,
which sign-off uses, takes its early arrival (135.2 ps). The two also pick
different registers, since in the layout tool the sign-off command's helper
counts the SRAM clock pins into the mean
(``gen_pulse[1].u_pulse_gen.partial_high[0][3][16]`` against
``u_engine.u_butterfly_1.imag_high_q[7]``), but with either register
OpenSTA reads 45.5 ps. The flow reads 34.2 ps, on the safe side.

Results
-------

Table 2 gives sign-off's slack on the routed block before the ECO.

=================================  ======================  ==============
Figure                             clean_rebuild_signoff   This run
=================================  ======================  ==============
Setup slack, func SS               +30.9 ps                +30.6 ps
Hold slack, func FF, before ECO    +2.0 ps                 +10.9 ps
Hold slack, func FF, after ECO     +3.9 ps                 +10.9 ps
Cells added by the ECO             3                       0
Hold buffers, share of cell area   1.68%                   3.61%
Standard cells                     48,008                  50,487
=================================  ======================  ==============

Table 3 gives the worst path of each class in functional mode, as the
flow's timing reads it on sign-off's parasitics, with sign-off's own slack
of the same end (``make classes-routed``). Setup is at SS, hold at FF. The
``before`` column was read the same way on the block of run
``clean_rebuild_signoff``, with the constraints read ahead of the
parasitics, so its port classes may be off by the budget's reference.

=================  ============  ===========  ==========  ==========
Class              Check         Before (ps)  Flow (ps)   Sign-off
=================  ============  ===========  ==========  ==========
Flop to flop       setup, SS     +30.8        +30.5       +30.6
Flop to SRAM       setup, SS     +394.0       +420.4      +420.6
SRAM to flop       setup, SS     +550.8       +541.8      +541.8
Input to flop      setup, SS     +156.7       +155.2      +154.4
Flop to output     setup, SS     +154.7       +158.0      +186.0
Clock gate         setup, SS     +326.8       +334.1      +334.1
Crossing bound     max, SS       +537.8       +539.5      +545.3
Flop to flop       hold, FF      +6.9         +12.8       +12.8
Flop to SRAM       hold, FF      +4.0         +10.9       +10.9
SRAM to flop       hold, FF      +138.7       +136.9      +136.9
Input to flop      hold, FF      +5.1         +17.2       +17.2
Flop to output     hold, FF      +34.2        +34.2       +45.5
Clock gate         hold, FF      +136.5       +136.1      +136.8
=================  ============  ===========  ==========  ==========

The crossings have no hold check. The worst SRAM-to-flop hold path at FF,
from the second kernel macro of generator 0 to its kernel word register, is
below with its clock arrivals. The SRAM clock pin leads the capturing flop
by 46 ps, and the SRAM's 196 ps clock-to-output covers that with 137 ps to
spare.

.. code-block:: text

   Startpoint: gen_pulse[0].u_pulse_gen.u_kernel_1.u_macro
   Endpoint: gen_pulse[0].u_pulse_gen.kernel_word[1][58]$_DFF_P_
   Path Type: min                                       (FF, func)

      Cap   Slew  Delay   Time   Description
                    0.0    0.0   clock clk (rise edge)
      8.4   26.6    8.7    8.7 ^ clk (in)
     10.7   14.5   22.6   31.3 ^ macro_clock_root4119/Y (BUFx8_ASAP7_75t_L)
     20.0   15.3   20.5   51.9 ^ clkbuf_0_macro_clock4033/Y (BUFx12f_ASAP7_75t_L)
     14.8   12.4   15.4   67.2 ^ clkbuf_2_1_0_macro_clock4033/Y (BUFx12f_ASAP7_75t_L)
      3.2    6.5   12.3   79.6 ^ clkbuf_3_3_0_macro_clock4033/Y (BUFx6f_ASAP7_75t_L)
     16.1   13.1   12.1   91.7 ^ clkbuf_4_4__f_macro_clock4033/Y (BUFx12f_ASAP7_75t_L)
     25.5   18.5   19.2  110.8 ^ clkbuf_leaf_13_macro_clock4033/Y (BUFx12f_ASAP7_75t_L)
            15.4    3.0  113.9 ^ gen_pulse[0].u_pulse_gen.u_kernel_1.u_macro/clk (fakeram7_128x64)
      2.2    7.8  196.2  310.1 v gen_pulse[0].u_pulse_gen.u_kernel_1.u_macro/rd_out[58] (fakeram7_128x64)
            10.4    0.4  310.5 v gen_pulse[0].u_pulse_gen.kernel_word[1][58]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                         310.5   data arrival time

                    0.0    0.0   clock clk (rise edge)
      9.0   28.7   10.2   10.2 ^ clk (in)
     12.2    9.6   19.4   29.7 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_L)
     30.9   21.6   22.9   52.6 ^ clkbuf_leaf_0_clk/Y (BUFx12f_ASAP7_75t_L)
      2.5    6.3   21.5   74.0 ^ clkbuf_leaf_1_clk/Y (BUFx6f_ASAP7_75t_L)
      2.7    9.9   11.9   86.0 ^ gen_pulse[0].u_pulse_gen.u_clock_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
     16.9   13.7   13.5   99.5 ^ clkbuf_0_gen_pulse_0__u_pulse_gen__01141_/Y (BUFx12f_ASAP7_75t_L)
     11.4   10.5   18.1  117.6 ^ clkbuf_2_0_0_gen_pulse_0__u_pulse_gen__01141_/Y (BUFx12f_ASAP7_75t_L)
     27.6   19.6   20.7  138.2 ^ clkbuf_3_1__f_gen_pulse_0__u_pulse_gen__01141_/Y (BUFx12f_ASAP7_75t_L)
     12.0   14.8   21.2  159.5 ^ clkbuf_leaf_11_gen_pulse_0__u_pulse_gen__01141_/Y (BUFx6f_ASAP7_75t_L)
            15.0    0.8  160.3 ^ gen_pulse[0].u_pulse_gen.kernel_word[1][58]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                    8.0  168.3   clock uncertainty
                    5.3  173.7   library hold time
                         173.7   data required time
                        -310.5   data arrival time
                         136.9   slack (MET)

Paths through the SRAMs rest on their typical views and are estimates.
Scan shift mode was read the same way and gives the same hold slacks.

Not checked
-----------

The gap table comes from one layout. Another netlist can have ends with a
larger gap, which the 3.5 ps left over the worst gap would have to cover.
