.. ============================================================================
.. specification.rst : Evansite-CFR block specification
.. ============================================================================

==============================
Evansite-CFR specification
==============================

1. Design
=========

Evansite-CFR is one crest factor reduction slice of a cable remote-PHY node.
It takes two complex 16-bit samples every cycle of ``clk`` (1.0625 GHz, so
2.125 GS/s), finds peaks above a programmable threshold, and subtracts from
the delayed signal a 255-tap cancellation kernel scaled by each peak's complex
error. The result leaves for the DAC interface a fixed 80 cycles after it
entered. A kernel engine rebuilds the kernel from a stored spectrum when the
carrier plan changes, and a 125 MHz configuration ring loads the tables and
reads status. The node carries four slices, one per downstream port.

The head of the tree is release 5.0, the parity part ``evansite_cfr_parity``.
It stores two parity bits with every word of the three tables that the
ring loads (the kernel spectrum, the twiddles and the gain table), checks
them at every read and reports a failure to the host (section 12). It is a
base-layer part with its own RTL, outline and layout, and it carries
release 4.1's ``STATUS`` bit 5 in the RTL. The earlier releases are rebuilt
by ``make release`` in a clone of their own commits. Releases 4.0 and 4.1,
the 3:1 derivative (section 7.3) and the metal-only change of both layouts
(section 8.2), are rebuilt from release 4.1's commit ``4d3dd72``, where
their settings, views and pictures stay.

The block is sold in two speed grades, made from one RTL and one layout and
sorted by test. The base part runs ``clk`` at 1.0625 GHz. The 1.2 GHz grade
(833.333 ps, 2.4 GS/s) is the same block cycle for cycle on the sample path,
in the register map and in the ring's answer bounds. Only the cycles that a
ring transfer takes, and with them the regeneration count, differ between
the grades (section 3.4).

The block is flat in ASAP7, about 50,000 standard cells and 21 SRAM macros
with three pulse generators, under one balanced ``clk`` tree. The ports, the
ring protocol and the registers are specified in the interface document
(Evansite-CFR interface). This document fixes the arithmetic, the kernel
engine, resets, scan, clocks and the floorplan. Where a number below is
needed by verification it is given here once.

Table 1 lists the units.

======================  ==========  ============================================  =========================
Unit                    Clock       Function                                      Macros
======================  ==========  ============================================  =========================
``cfr_ring_if``         ring_clk    receive, forward and answer ring packets
``cfr_async_fifo`` (2)  both        command and response crossings
``cfr_config``          clk         registers, counters, table access, commands
``cfr_peak_detect``     clk         magnitude, qualification, gain, error         gain table, 256x34
``cfr_allocator``       clk         generator allocation in the qualifying cycle
``cfr_pulse_gen`` (G)   clk, gated  kernel read, lane alignment, products         active and shadow kernel,
                                                                                  2 x 128x64
``cfr_delay_line``      clk         circular buffer at a fixed offset             delay line, 128x64
                                                                                  two-port
``cfr_output``          clk         sum of pulses, subtract, saturate
``cfr_kernel_engine``   clk, gated  IFFT, window, shadow write, swap              spectrum 4 and twiddles 1,
                                                                                  256x34, ping-pong 8, 256x32
======================  ==========  ============================================  =========================

G is the parameter ``NUM_GENERATORS`` (1 to 3). It is 3 in this release,
the count that brings the first synthesis nearest 50,000 cells (section 9).
Before release 5.0 the spectrum, twiddle and gain tables were 256x32
macros, as the requirements give them (section 12.6).

2. Sample path
==============

2.1 Samples and latency
-----------------------

A sample pair enters on ``in_data`` with ``in_valid``. Lane 0 holds the
earlier sample (I in bits 15:0, Q in 31:16) and lane 1 the later one (I in
47:32, Q in 63:48), all two's complement. Sample s = 2P + l is lane l of pair
P. A pair with ``in_valid`` low enters the detector and the delay line as
zeros.

The latency is exactly L = 80 cycles. A pair sampled at a rising edge n of
``clk`` is driven on ``out_data`` after rising edge n + 80, and ``out_valid``
after edge n + 80 equals ``in_valid`` sampled at edge n. ``out_data`` is zero
whenever ``out_valid`` is low. Nothing stalls, so two samples leave every
cycle.

Table 2 derives the latency from the peak pipeline. Stages count rising edges
after the edge that samples the peak's pair P.

========  ==================================================================
Stage     Step
========  ==================================================================
0         input register
1 to 3    I² + Q² for both lanes (two-stage multipliers), magnitudes held
4         local maximum, threshold, gain index, qualification, allocation
5 to 6    gain table read, gain registered, kernel address to the macros
7 to 8    error = gain x peak sample, kernel word registered, lane alignment
9 to 11   tap x error (8 multipliers over two stages), generator output
12 to 14  transport registers towards the output stage
15        sum of generators subtracted from the delayed pair
16        saturate, output register
========  ==================================================================

A pulse starts 64 pairs ahead of its peak, so its first product must reach
the output register 16 edges after the peak's pair was sampled. That gives
64 + 16 = 80 cycles. The limit is 86. Stage assignment inside the pipeline is
the RTL's choice, but the latency at the ports is fixed at 80 and is the
same in every mode of operation.

2.2 Peak detection
------------------

For every sample the magnitude squared is

    m = I² + Q²    (32 bits, unsigned)

Sample s is a peak when all three hold:

* m[s] > T, where T is the ``THRESHOLD`` register (32 bits, unsigned),
* m[s] > m[s-1],
* m[s] >= m[s+1].

Two samples of one pair can never both qualify, so at most one peak a pair
is found and the gain table is read once a cycle. Qualification does not
depend on whether a kernel is in service. A pair that enters while the core
is in reset, like one with ``in_valid`` low, enters the detector as zeros.

The gain index is formed from m without a divider. With p the position of
the leading one of m (0 to 31), the index is 8·p + f, where f is the three
bits of m below the leading one (bits p-1 to p-3, with bits below bit 0 read
as zero). An m of zero gives index 0. Gain table entry i holds the real gain
g in bits 15:0 as an unsigned fraction (g / 65536). Bits 31:16 are stored and
read back but not used. The host fills the table, typically with
g = 1 - sqrt(T / m) at the middle of each index interval divided by the
kernel's centre tap, so that a peak is brought down to the threshold.

The complex error of a peak with sample x = (I, Q) is

    e_I = (g·I + 2^15) >> 16
    e_Q = (g·Q + 2^15) >> 16

with arithmetic shifts, so each error component fits 16 bits.

2.3 Allocation
--------------

A qualified peak is given, in the cycle it qualifies, to the lowest-numbered
free generator. A generator granted the peak of pair P is busy for the peaks
of pairs P+1 to P+127 and free again for pair P+128.

No generator is granted while no kernel is in service (after reset, until
the first swap). A qualified peak found while a kernel is in service and
not granted is counted:

* in ``PEAKS_DROPPED`` when every generator is busy,
* in ``PEAKS_BLOCKED`` when a ring access holds the gain table in its lookup
  cycle (section 2.6), whether or not a generator is free.

Every granted peak is counted in ``PEAKS_CANCELLED``. A peak counted in
``PEAKS_DROPPED`` or ``PEAKS_BLOCKED`` also sets the sticky peak-missed flag,
``STATUS`` bit 4 (interface document, section 4.1).

2.4 Kernel format and pulses
----------------------------

The kernel has taps h[0] to h[255], each complex with I in bits 15:0 and Q in
bits 31:16 (two's complement, 1.15 fixed point). Tap 0 is always zero, so
the kernel is 255 taps centred on tap 128. Kernel word k (0 to 127) holds tap
2k in bits 31:0 and tap 2k+1 in bits 63:32. Tap 256 reads as zero.

A peak at sample s0 with error e adds the pulse

    p[s] = e · h[s - s0 + 128]    for s - s0 + 128 in 1 .. 255

to the samples around it. In pairs, a lane-0 peak at pair P uses word k for
pair P - 64 + k as stored. A lane-1 peak at pair P uses tap 2k - 1 in lane 0
and tap 2k in lane 1 of pair P - 64 + k, for k = 0 to 128, so the generator
holds the previous word and selects across the two. Its last pair (k = 128)
uses only lane 0, with tap 255 of the held word. The first pair of any pulse
uses only lane 1. A generator freed by a lane-1 pulse can therefore start a
new pulse in the same cycle that the old pulse applies tap 255, and each
lane keeps its own error register so that both pulses are served in that
cycle. Tap 255 of a lane-1 pulse is applied exactly once, whether or not a
new pulse starts on its generator.

Each complex product is

    q_I = e_I·h_I - e_Q·h_Q
    q_Q = e_I·h_Q + e_Q·h_I

and is rounded to 18 bits as c = (q + 2^14) >> 15 (arithmetic shift).

2.5 Output
----------

Each output sample is the delayed input sample less the sum of the rounded
products of all pulses that cover it, saturated to 16 bits:

    y_I = sat16(x_I - Σ c_I)
    y_Q = sat16(x_Q - Σ c_Q)

Saturation clips to -32768 and 32767. The reference model computes exactly
this, pulse by pulse, from the definitions of sections 2.2 to 2.5.

2.6 Gain table access
---------------------

The gain table has one port. A ring access to it (read or write) waits for a
pair whose detection finds no qualified peak, and takes the lookup cycle
that pair leaves unused. If 128 pairs in a row all hold a qualified peak, the
access takes the lookup cycle of the next pair anyway. That pair's peak, if
it qualifies, is not granted and is counted in ``PEAKS_BLOCKED``. So one
access blocks at most one peak, and never a peak that found the port free of
a ring access. A write takes effect for peaks whose lookup follows it.

2.7 Kernel swap
---------------

Every generator owns two kernel macros. At any time one is active (read by
new pulses) and the other is the shadow (written by the engine). A pulse
reads the macro that was active when it was granted, to its end.

``frame_sync`` is sampled with the pairs. When it is high with pair P and a
complete kernel is waiting (kernel-ready), every generator swaps its active
and shadow macros, kernel-ready clears and the swap counter in ``STATUS``
advances. The peaks of pair P and of every later pair use the new kernel.
``frame_sync`` without kernel-ready does nothing, and holding it high swaps
once. Kernel-ready is tested when the ``frame_sync`` of pair P reaches the
swap logic, three cycles after P's input register, so a ``frame_sync`` within
a few cycles of the end of a regeneration may or may not swap, but it never
swaps an incomplete kernel.

3. Kernel engine
================

3.1 Tables
----------

The engine holds the 1,024-point kernel spectrum X[f] in four banks of 256
words, two 1,024-point ping-pong buffers A and B of four banks each, and the
256-entry twiddle table. Spectrum, buffer and twiddle words hold the real
part in bits 15:0 and the imaginary part in bits 31:16 (two's complement,
1.15). Each spectrum and twiddle word also carries two parity bits, which
the engine checks at every read and does not use otherwise (section 12).

A point p (0 to 1,023) lies in bank (p[1:0] + p[3:2] + p[5:4] + p[7:6] +
p[9:8]) mod 4, at row p[9:2]. The host writes spectrum word f at ring
address 0x1000 + f, and the engine places it so.

Twiddle entry k (0 to 255) is T_k = W^k with W = exp(+j·2π/1024), written by
the host as round(32767·cos) + j·round(32767·sin). The engine uses the table
as loaded and does not check it.

3.2 IFFT
--------

The engine runs a 1,024-point radix-2 decimation-in-frequency inverse FFT,
two butterflies a cycle, in ten stages s = 0 to 9 with half-size S = 512 >>
s. Stage 0 reads the spectrum and writes buffer A, and the stages alternate
after that, so stage 9 writes buffer B. A butterfly of stage s takes points
a and a + S, where bit 9 - s of a is zero, with twiddle exponent
k = (a mod S) · 2^s (0 to 511):

    A' = (A + B + 1) >> 1
    B' = sat16(((A - B) · W^k + 2^15) >> 16)

per component, with arithmetic shifts. W^k is T_k for k < 256 and j·T_(k-256)
otherwise, so with d = A - B (17 bits) and T = c + j·s:

============  ====================  ====================
k             real part before >>   imaginary part
============  ====================  ====================
k < 256       d_re·c - d_im·s       d_re·s + d_im·c
k >= 256      -d_re·s - d_im·c      d_re·c - d_im·s
============  ====================  ====================

In the last stage (S = 1) k is zero, so every butterfly uses T_0 and none
uses j·T_0. The sum half needs no saturation. Its rounding is half up, which
adds a bias of about a quarter of an LSB a stage (about 2.5 LSB at the
centre tap, within the model's check against floating point). After stage 9, output index n lies at point bitrev10(n) of buffer
B. The result is (1/1024)·Σ X[f]·W^(fn) to within rounding, each stage
scaling by one half.

The order of butterflies within a stage does not change any result, so it is
the RTL's choice. The plan's pairing (points a, a + S, a + S/2 and a + 3S/2,
or a to a + 3 in the last stage) always falls in four different banks.

3.3 Window pass
---------------

The window pass builds taps 1 to 255 from the IFFT output, centred on output
index 0:

    n   = (t - 128) mod 1024
    v   = x[n]                                    from buffer B
    i   = 4t mod 256,  q = (4t >> 8) mod 4
    cos = c_i, -s_i, -c_i or s_i for q = 0, 1, 2, 3   (exact, 17 bits)
    w   = (a0·2^15 - a1·cos + 2^14) >> 15         (19 bits, signed)
    h_I = sat16((v_re·w + r) >> (15 - sh))
    h_Q = sat16((v_im·w + r) >> (15 - sh))

where a0 and a1 are the window coefficients (unsigned, 1.15, so a Hann window
is a0 = a1 = 0x4000 and a Hamming window a0 = 0x451F, a1 = 0x3AE1), sh is
the output shift (0 to 15), and r = 2^(14 - sh) for sh < 15 and 0 for sh = 15.
Tap 0 is written as zero. The pass writes two taps a word into the shadow
macro of every generator at once, one tap a cycle, since the twiddle table
gives one read a cycle.

3.4 Commands and regeneration
-----------------------------

A write to ``PLAN_CHANGE`` is a plan-change command. The engine is in one of
five states.

=========  ==================================================================
State      Meaning
=========  ==================================================================
IDLE       no kernel under construction
IFFT       the ten stages are running
WAIT       the IFFT is done, waiting until 130 cycles have passed since the
           last swap, so that no pulse still reads the shadow macros
WINDOW     the window pass is writing the shadow macros
READY      a complete kernel waits in the shadow macros (kernel-ready), the
           engine's clock is stopped
=========  ==================================================================

Every command copies ``WINDOW`` and ``OUT_SHIFT`` into the engine's command
set when it executes, so a pass never mixes old and new settings written
around it. A window pass copies the command set into its pass set when it
starts and uses only that.

=========  ==================================================================
State      Effect of a command that executes in it
=========  ==================================================================
IDLE       start a full run (IFFT, WAIT, WINDOW)
READY      clear kernel-ready and start a full run, so that tables loaded
           after the last run are used. If ``frame_sync`` swaps in the same
           cycle, the swap happens first.
IFFT       the run continues, and its window pass uses the new command set
WAIT       as for IFFT
WINDOW     the pass continues with its own set, then repeats (WAIT, WINDOW)
           with the new command set. Kernel-ready is not set between the
           two passes.
failing    IFFT, WAIT or WINDOW of a run that fails its parity check
           (section 12.5). The run continues to the end of its pass, which
           sets no kernel-ready, and a full run (IFFT, WAIT, WINDOW) with the
           new command set follows at once, in place of any repeat.
=========  ==================================================================

A command in the cycle in which a pass would start counts as a command in
WAIT, and the pass starts one cycle later with the new set. A command in the
last cycle of a pass counts as a command in WINDOW. The engine takes a
command in the cycle after its execute edge. With X1 the execute edge of
the command that started the run in IDLE or READY, a command that executes
at X1 + 2,633 delays the pass, one at X1 + 2,634 to X1 + 2,901 repeats it,
and one at X1 + 2,902 finds READY, after X1's run has set kernel-ready,
which ``REGEN_CYCLES`` records from X1.

When a window pass that has not failed ends with no repeat pending,
kernel-ready is set, the engine enters READY and ``REGEN_CYCLES`` records
the cycles from the execution of the most recent command (the engine's
start pulse) to that moment. A failed pass with no command pending returns
the engine to IDLE with kernel-ready clear (section 12.5). ``frame_sync`` in READY swaps (section 2.7)
and returns the engine to IDLE. A command is complete when kernel-ready is
set by a pass that started after it executed.

Spectrum and twiddle accesses are refused while the engine is in IFFT, WAIT
or WINDOW (Evansite-CFR interface, section 5). The engine keeps no copy of
the tables between runs, so every run uses the tables as they stand when it
starts.

WAIT is a guard. Under the rules above a swap is always followed by a full
IFFT before the next window pass, so WAIT lasts one cycle in every sequence
the commands can make.

Table 3 gives a command's regeneration at both grades, in ``clk`` cycles
from its send (the ``ring_clk`` edge after which the host drives its
header) to the ``clk`` edge that sets kernel-ready. Every command completes
within 6,000 cycles of its send, provided the host keeps at most four
commands outstanding, leaves at least 3,000 cycles between the sends of
plan-change commands, and no run fails its parity check (section 12.5 gives
that case). Commands closer together are each completed, but only once no
command has arrived for the length of one window pass, because each one
repeats the pass in progress.

=====================================================  ==========  ==========  =============================
Step, in ``clk`` edges                                 941.176 ps  833.333 ps  Source
=====================================================  ==========  ==========  =============================
send to the push into the crossing, three 8 ns         26          29          interface, Table 3
``ring_clk`` periods (25.5 and 28.8 ``clk`` periods)
write pointer synchronized, with its late edge         3           3           interface, Table 3
pop, decode and execute                                3           3           interface, Table 3
command register and first butterfly issue             2           2           RTL
ten IFFT stages of 256 groups and 7 drain cycles       2,630       2,630       RTL
end of the IFFT, and WAIT                              2           2           RTL
window pass and shadow write (256 taps and 12 edges    268         268         RTL
of read, select, tap pipeline, done and state)
a command that finds the engine idle                   2,934       2,937
wait behind three held gain-table accesses,            357         351         interface, Table 3
3 x (5 + 128 + 3), less the six ring periods by
which the first is sent ahead (51 and 57.6)
repeat of the pass (WAIT, window pass)                 269         269         RTL
worst case                                             3,560       3,557
margin under 6,000                                     2,440       2,443
=====================================================  ==========  ==========  =============================

The worst case is a command that waits behind three gain-table accesses,
which with the command are the host's four outstanding. A qualified peak in
every pair holds each access for its 128 pairs, so the command executes up
to 389 cycles after its send (386 at the grade). A second command sent 3,000
cycles after the first then executes in the first run's window pass and
repeats it, and only the repeated pass completes the first command. Under
the host's spacing a pass is repeated only when the command that started the
run has waited behind held gain-table accesses. With synchronizers that
resolve at once, as in simulation, each total of Table 3 is one cycle lower.

The engine's steps are the same at both grades. The crossing counts
``ring_clk`` edges, which are 8.5 ``clk`` cycles apart at the base part and
9.6 at the grade. The testbench polls ``STATUS`` and measures from the send
to the answer that first shows kernel-ready, which comes up to one poll and
the answer's crossing after the edge that sets it (section 12.5). On the
workload it measured 2,973 cycles at the base part and 3,012 at the grade
(run ``release_5_0``).

4. Resets
=========

Both resets are synchronous inside the block. Each port enters a two-flop
synchronizer, then one distribution register at the top and one local
register in each unit, so a reset reaches every flop exactly four edges
after the port is sampled. A reset clears control and valid state only.
Data registers and memory contents keep their values.

Table 4 gives the effect of each reset.

==============  ================================================================
Reset           Effect
==============  ================================================================
``rst_n``       ``out_valid`` low, ``in_data`` ignored, peaks not cancelled,
                every pulse ended, registers and counters at their reset
                values (the sticky ``STATUS`` bits 3 to 6 clear, and with
                ``PARITY_CONTROL`` the parity check off), engine IDLE with
                no kernel in service. The ring side answers every
                command of this slice not yet answered as not accepted, and
                answers new ones so until the core is out of reset. Both
                crossings are emptied.
``ring_rst_n``  ``ring_out_valid`` low, ring input ignored, every stored
                header dropped. The core side empties both crossings and
                cancels a command in progress, whose answer is discarded
                (a write so cancelled may have taken effect). The core's
                registers and counters keep their values, the sticky
                ``STATUS`` bits 3 to 6, ``PARITY_CONTROL`` and
                ``PARITY_ERROR`` included.
==============  ================================================================

``STATUS`` bit 5 (output saturated) exists from release 4.1 and bit 6
(table parity error) from release 5.0. An event while the ring alone is in
reset still sets either (Evansite-CFR interface, sections 4.2 and 4.3).

After ``rst_n`` is sampled high at an edge of ``clk`` (edge 0), the pair
sampled at edge 4 is the first one accepted. Pairs sampled at edges 1 to 3
are ignored. The ring side accepts a command whose data word is sampled at
the second ``ring_clk`` edge after r or later, r being the first
``ring_clk`` edge after ``clk`` edge 2 (one edge later when a synchronizer
resolves late), and answers earlier ones as not accepted. After
``ring_rst_n`` is sampled high at an edge of ``ring_clk`` (its edge 0), the
ring word sampled at its edge 4 is the first one taken. A kernel must be
built and swapped in again after a core reset before any peak is cancelled.
The table memories keep their contents and parity bits, so a plan-change
command alone rebuilds it, and the parity check may be enabled again without
a reload (section 12.3).

The minimum lengths follow from the paths each reset must clear.

* ``rst_n``: the core side needs four ``clk`` cycles. The ring side sees the
  core reset through a two-flop synchronizer and one local register, three
  ``ring_clk`` edges, and must sample it at least once, so the pulse must
  last two ``ring_clk`` periods (17 ``clk`` cycles) plus that delay. The
  minimum is set at 64 ``clk`` cycles (60.2 ns, 7.5 ``ring_clk`` periods).
* ``ring_rst_n``: the ring side needs four ``ring_clk`` cycles, and the core
  side sees it within four ``clk`` cycles of the ring side's reset. The
  minimum is set at 8 ``ring_clk`` cycles (64 ns).

The two resets may be applied in any order or together.

5. Scan and clock gating
========================

Every flop is a scan flop, and every flop of the design is in one of eight
chains balanced to within one flop, from ``scan_in[i]`` to ``scan_out[i]``.
Spare flops stay off the chains until a metal-only change uses one
(section 8.2). In scan shift both clock ports run at 100 MHz and
``scan_en`` is high. A chain that passes between the ``clk`` and
``ring_clk`` trees has a lockup latch there, and no chain ends on the first
stage of a synchronizer or on a ``ring_clk`` flop, since ``scan_out`` is
timed against ``clk``. The kit's scan flop has only an inverted output, so
the data inverts at every flop of a chain, and a chain of N flops returns
its input inverted when N is odd. The SRAM wrappers hold the chip enable low
while ``scan_en`` is high, and the delay-line wrapper holds both its read and
write enables low.

Each generator has one clock gate and the engine has its own, each an
``ICGx2`` cell with ``scan_en`` on its test enable. A gated clock drives only
state that stays idle while its gate is closed. The macros' input registers,
kernel-ready, the active selects and the swap logic are on ungated branches,
and a macro's clock passes only the macro's own gate (section 5.1), so the
engine can write an idle generator's shadow macro, the ring can load an idle
engine's tables and ``frame_sync`` can swap kernels while the engine and
generator gates are closed. The enables of those gates include the
synchronized reset, so the synchronous reset reaches the flops behind them. A
generator's gate opens at the grant and closes once its pipeline has
drained. Its contribution is masked by the pipeline's valid bit, so a value
left in a stopped register never reaches the output.

5.1 SRAM clock gating
---------------------

Every single-port SRAM macro is clocked through its own clock gate, a
``cfr_clock_gate`` inside the macro's wrapper (``u_clock_gate``). The gate's
enable is the wrapper's chip enable ``ce`` and its test enable is
``scan_en``. The chip enable is a register output, as every macro input is,
so the enable needs no logic of its own, and the macro sees a rising clock
edge in exactly the cycles in which its chip enable is high. The macro's
``ce_in`` stays ``ce & ~scan_en``, so in scan shift the gate is open and the
macro stays idle. While its clock is stopped the macro holds its read data,
as it does with ``ce_in`` low, so no read path changes.

The delay line is read and written every cycle, so a gate in front of it
would never close. Both of its clock pins stay ungated. The engine and
generator gates are unchanged. A macro's gate opens for exactly the accesses
that its chip enable already marks, so shadow writes, ring table accesses and
swaps are served as before while the engine and generator gates are closed.
No port, register, latency, throughput or answer timing changes.

6. Clocks and timing
====================

Table 5 lists the clocks. The two grades differ only in the period of
``clk``.

============  ===================  ===================  ===========  ===================================
Clock         Base part            1.2 GHz grade        Mode         Source
============  ===================  ===================  ===========  ===================================
``clk``       941.176 ps           833.333 ps           functional   north edge, beside the keep-out
``ring_clk``  8.0 ns               8.0 ns               functional   south edge, asynchronous to ``clk``
both          10.0 ns              10.0 ns              scan shift   as above
============  ===================  ===================  ===========  ===================================

The slow corner is SS at 0.63 V and 100 C. Setup uncertainty is 28 ps and
hold uncertainty 8 ps on every clock, with 5% on-chip variation on cells and
nets and 10% on the macros, whose views are typical only.

A stage of ``clk`` leaves about 745 ps of logic at the base part and about
640 ps at the grade. Table 19 derives both. Every macro output goes straight
to a register, and every macro input comes straight from one. Each 16 x 16
multiplier is split over two stages.

==============================================  ==========  =============
Term (ps)                                       Base part   1.2 GHz grade
==============================================  ==========  =============
Period                                          941.2       833.3
Scan flop clock-to-output                       -94         -94
Scan flop setup                                 -23         -23
Setup uncertainty                               -28         -28
5% OCV on the unshared clock path, about        -15         -15
5% derate on the logic, about                   -36         -31
Logic, about                                    745         642
==============================================  ==========  =============

The layout is built with the grade's constraints and timed in both. Synthesis
then shapes the late sums and products of the generators, the detector and
the engine, and picks their cells and Vt, for 833.333 ps, and repair uses
SLVT only where a path still needs it. No stage of the RTL moved for the
grade (run ``speed_grade``).

The blocks on either side of the sample ports do not get faster with the
grade, so the port delays outside stay those of the base part in time, and
the time left inside falls. Table 20 gives it for each port, counted from
the mean clock arrival at the registers. The ring keeps 4.0 ns each way in
both grades.

====================  ============  ==========  =============
Port                  Outside (ps)  Inside,     Inside,
                                    base part   1.2 GHz grade
====================  ============  ==========  =============
Sample inputs         376           565.2       457.3
Sample outputs        423           518.2       410.3
``frame_sync``        518           423.2       315.3
====================  ============  ==========  =============

The ``clk`` tree is one tree over every flop and all 22 macro clock pins (the
delay line has two), rooted at the north-edge pin beside the keep-out. The
single-port macros are reached through their own gates (section 6.3). Skew is
at most 80 ps and insertion delay at most 350 ps at SS, both taken over the
flops and the macro clock pins themselves, behind their gates. The macros
need 50 ps of hold at their inputs, so their clock pins are placed ahead of
the flop mean, inside the 80 ps, to keep hold repair small. The tree stage
aims the mean of the macro clock pins 45 ps ahead at SS, and each pin must
lead the flop mean by 25 to 70 ps at SS and by 10 to 60 ps at FF, where the
leads are about half as large. The constraints hold the transition at every
clock pin to 75 ps. The trunk runs at about 67 ps and a gate on the longest
leaf gives about 62 ps at SS (section 6.1), while the register tree's leaves
are built for about 33 ps and the SRAM branch for 45 ps.

Table 13 gives the sinks of the ``clk`` tree.

============================  ===========  ================================================
Sinks                         Count        Reached through
============================  ===========  ================================================
Flops                         about 7,300  the register tree, some behind the engine and
                                           generator gates
Single-port macro clock pins  20           the SRAM branch, then each macro's own gate
Delay line clock pins         2            the SRAM branch and the delay line's two
                                           buffers, ungated
============================  ===========  ================================================

A lead adds to the hold slack into a macro, and takes from the setup slack
into it and from the hold slack out of it. The worst of those slacks on the
block at sign-off are 420 ps of setup into the macros at SS and 137 ps of
hold out of them at FF (run ``timing_correlation``), so neither limits the
lead. The upper ends come from the skew limit instead: the latest flop lies
less than 10 ps after the flop mean, so a lead of 70 ps keeps the skew under
80 ps. The lower ends come from the macro input hold. A flop-to-macro path
has about 45 ps of clock-to-output and wire at FF against 58 ps of hold and
uncertainty, so a lead under 10 ps at FF would put delay cells on nearly
every one of the 1,104 macro inputs.

``ring_clk`` has its own small tree from the south edge. LVT is the base Vt, SLVT is used only where a path
needs it (at most 35% of cells), and hold repair uses the HB delay cells,
whose area stays under 10% of standard-cell area.

Crossings between ``clk`` and ``ring_clk`` are two asynchronous FIFOs with
Gray pointers and two-flop synchronizers, and reset copies through two-flop
synchronizers. Each is bounded in the constraints by a maximum delay that
ignores clock latency, with no hold check.

6.1 Macro clock gates
---------------------

A single-port macro's gate is ``cfr_clock_gate`` with ``MACRO_LEAF`` set,
which selects an ``ICGx8DC`` cell. The engine and generator gates keep
``ICGx2``. A macro gate drives the macro's clock pin (25 fF) through a leaf
wire. It is fixed before global placement at the legal site nearest that
pin, found through its wrapper, and the placement report
(``macro_gates.rpt``) gives each gate's distance to its pin. Many pins face a
channel blocked to cells, so their nearest site lies across it. In run
``sram_clock_gating`` the gates stood 2.7 to 45.8 µm from their pins
(Manhattan), 11 of them within 5 µm and 9 between 14.2 and 45.8 µm
(design review, GR-3). The release run's distances are given in its run
record.

A leaf adds about its wire capacitance to the pin's 25 fF. The tree builder
estimates clock wires on M5, at 0.172 fF and 19.3 Ω a micrometre (the kit
platform's layer RC), so the load is 25.5 fF on the shortest leaf and
32.9 fF on the longest.

Table 14 compares the kit's gate cells into a macro pin alone, at SS and a
40 ps clock transition (SEQ LVT Liberty).

============  ==========  ==============  ==========  ===============
Cell          Area (µm²)  CLK input (fF)  Delay (ps)  Transition (ps)
============  ==========  ==============  ==========  ===============
ICGx2         0.277       2.13            83.8        148.0
ICGx4         0.306       2.13            58.5        77.8
ICGx5p33DC    0.700       5.75            42.6        58.3
ICGx6p67DC    0.700       5.75            38.7        47.8
ICGx8DC       0.700       5.75            36.2        40.9
============  ==========  ==============  ==========  ===============

The ``ICGx2`` of the unit gates takes 83.8 ps into a bare pin and 101.6 ps
with a 188.4 ps transition at 32 fF. The whole register tree would have to be
delayed by some 50 to 60 ps more to keep the macro lead, and the transition
is three to four times the 45 ps slew to which the branch is built (design
review, GR-2). ``ICGx8DC`` is the fastest cell and the only one within that
slew into a bare pin. It has the area and clock input of the x5p33 and x6p67
cells, so its drive costs nothing against them. The 20 gates take 14.0 µm²,
0.2% of the cell area, and the branch drives 20 gate inputs of 5.75 fF in
place of 20 macro pins of 25 fF.

Table 15 gives ``ICGx8DC`` over the leaf loads.

=========  ===============  ====================  ===============  ====================
Load (fF)  SS delay (ps)    SS transition (ps)    FF delay (ps)    FF transition (ps)
=========  ===============  ====================  ===============  ====================
25         36.2             40.9                  19.2             19.4
30         39.4             47.9                  20.7             22.7
35         42.7             55.0                  22.2             26.0
40         45.9             62.1                  23.6             29.2
=========  ===============  ====================  ===============  ====================

Over the placed leaves (25.5 to 32.9 fF) the gate takes 36.5 to 41.3 ps with
a 42 to 52 ps transition at SS, and 19.4 to 21.6 ps at FF. Every macro leaf
carries a double width and spacing rule, which about halves its resistance,
so the longest leaf has about 0.44 kΩ and adds some 9 ps at the pin. Gate and
leaf therefore take about 37 to 50 ps at SS and 20 to 30 ps at FF. The
difference between short and long leaves is taken up by the branch, which
is balanced at the macro pins (section 6.3).

6.2 Gate enable timing
----------------------

The gate's latch passes ``ce`` while the clock is low, so the enable must
settle a setup time before the gate's rising clock edge. That edge reaches
the gate ahead of the flop mean by the macro's lead plus the gate and leaf,
from 25 + 37 = 62 ps to 70 + 50 = 120 ps at SS, and the path from the
chip-enable register is a stage less that lead. The gate's enable setup is
87 to 92 ps for a rising enable and 60 to 67 ps for a falling one at SS
(45 to 48 ps and 39 to 40 ps at FF). Table 16 budgets the path at SS with the
largest lead and a rising enable, at each grade.

==========================================================  ==========  =============
Term (ps)                                                   Base part   1.2 GHz grade
==========================================================  ==========  =============
Period                                                      941.2       833.3
Gate clock ahead of the flop mean, at most                  -120        -120
Register clock-to-output (``SDFHx1``, CLK to QN, 3 fF)      -78         -78
Gate setup, rising enable                                   -92         -92
Setup uncertainty                                           -28         -28
5% OCV on the unshared clock paths                          -27         -27
Left for the enable's wire                                  596         488
==========================================================  ==========  =============

The register's figure is taken at a 40 ps clock transition, and the OCV term
is 5% of the unshared clock paths, under 300 ps to the register and under
250 ps to the gate. The chip enable is wired straight from its register to
the gate, so about 600 ps is left for a wire at the base part and 490 ps at
the grade. A register among the latest flops, under 10 ps after the mean,
leaves at least 586 and 478 ps. The flow reports
these paths as a class of their own (``macro_clock_gate``).

The hold check is eased by the same lead. At FF the gate's clock leads the
flop mean by at least 30 ps (10 ps of macro lead and 20 ps of gate), the
register's clock-to-output is about 39 ps and the gate's enable hold time is
-19 to -23 ps (-30 to -36 ps at SS). After the 8 ps hold uncertainty and
5% OCV on about 260 ps of unshared clock path, about 65 ps of hold slack
remains without delay cells.

6.3 SRAM branch
---------------

The 20 gates and the delay line hang on one SRAM branch. Its root buffer
(``macro_clock_root``) stands by the tree's root and is tapped on one of the
trunk nets. Its sinks are the clock inputs of the 20 gates and the input of a
pair of buffers placed beside the delay line's clock pins: a small one
(``delay_line_clock_delay``) feeds a strong one (``delay_line_clock_buffer``),
which drives both ``rclk`` and ``wclk``. The tree builder balances the branch
at the macro clock pins through the gates, counting each gate's delay and
leaf. The pair stands in for a gate. Their sizes are chosen so that the delay
line's pins arrive nearest the mean of the gated pins with at most 45 ps of
transition there; a single buffer small enough to match a gate's delay drove
the two pins with 120.7 ps in the second trial of run ``sram_clock_gating``.
Without the pair the delay line would arrive a gate delay early, 72 to 91 ps
ahead of the flop mean, outside the lead window and over the skew limit
(design review, GR-1). The leaf nets from each gate and from the delay line's
strong buffer carry a double width and spacing rule.

Gate and leaf put 37 to 50 ps between the branch and the macro pins at SS.
Even with the branch on the port's own net and the largest root buffer, the
macro pins then lead the flop mean by less than 25 ps (22.2 ps at SS in the
first trial of run ``sram_clock_gating``). The register tree is therefore
delayed by one buffer (``clock_register_delay``) between the ``clk`` port and
its root. The size of that buffer, the trunk net of the tap and the root
buffer's size are chosen together to put the mean macro lead at 45 ps at SS,
on the placement's parasitics. The routed lead comes out lower: aimed at
35 ps and at 40 ps, the trials of run ``sram_clock_gating`` left the pin
with the smallest lead only 1.6 ps and 1.3 ps inside the window. The root, the delay
line's buffers and the register tree's delay are kept from repair.

Table 17 gives the branch of run ``sram_clock_gating`` (trial 5, the
release's flow) at the tree stage and at global route, on estimated
parasitics before routing. The figures on the routed block follow in that
run's record.

================================  ===========================  ===========================  =================
Figure                            Tree stage                   Global route                 Limit
================================  ===========================  ===========================  =================
Flop mean arrival, SS             310.8 ps                     316.8 ps
Macro clock pin arrivals, SS      251.7 to 269.5 ps            261.3 to 284.4 ps
Mean macro lead, SS / FF          45.7 / 23.9 ps               40.5 / 21.2 ps               25 to 70 ps at SS,
                                                                                            10 to 60 ps at FF
Skew, flops and macro pins, SS    67.6 ps                      65.7 ps                      at most 80 ps
Insertion delay, SS               319.2 ps                     327.0 ps                     at most 350 ps
================================  ===========================  ===========================  =================

7. Floorplan and power
======================

The outline is a 2:1 rectangle set at RTL freeze by a starting utilization of
52%, taken as the standard-cell area after scan insertion plus the macro
area, over the core area less the keep-out. The die is the core plus its
margin, and both are 2:1. The keep-out sits in the north-east corner of the
die, a quarter of its width by a third of its height, reserved for the DAC's
sample-clock PLL. It holds no cell, no macro and no shape on M1 to M7.

The planning figures are 7,000 µm² of cells (50,000 at 0.14 µm²) and
6,641 µm² of macros (fourteen 256x32 at 351 µm², four 128x64 at 361 µm² and
the two-port 128x64 at 281 µm²), which give a die of about 240 x 120 µm and a
keep-out of 60 x 40 µm. The outline measured at RTL freeze is recorded in the
README and the run records.

Table 6 places the macros and pins along the sample flow, with W and H the
die width and height. The floorplan script fixes these; the placer sets the
logic around them.

===================  =================================  =================================================
Region               Extent                             Contents
===================  =================================  =================================================
Input                west edge, north of the engine     input pins
                     macros
Engine macros        0.15 W to 0.5 W, south             13 macros two high in facing columns
Gain table           south, back to back with the       the detector's gain table, pins east
                     engine's east column
Generator macros     0.5 W to 0.75 W, north             kernel macros two high in facing columns,
                                                        west of the keep-out
Output               x > 0.92 W, y < 2H/3               delay line in the south-east corner, output pins
Ring and config      south edge, 0.6 W to 0.8 W         ring pins, ``rst_n`` and ``frame_sync``
Clock and scan       north edge, west of the keep-out   ``clk`` beside the keep-out, scan pins
===================  =================================  =================================================

The gain table is read by the detector and written by the configuration
unit, which the ring interface serves. The placer puts all three east of
the engine, so the table stands at the engine's east end with its pins
towards them. In release 1.0 it stood in the south-west corner, and its
read path ran about 130 µm east across the engine region. At global
placement the new place shortens the table's nets from 6,586 µm to
1,328 µm, and the input bus, which now enters north of the engine's macros
and no longer crosses their channels, from 14,052 µm to 6,003 µm (run
``gain_table_place``).

.. include:: units.rst

On the release 3.0 placement the detector's logic sits north of the
engine's middle columns, away from the gain table at the engine's east end,
and the delay line's 470 cells of logic spread from 0.40 to 0.94 W. The
configuration unit lies east of the engine, and the ring interface beside
its pins: the middle 80% of its cells lie 3.8 to 15.2 µm north of the south
edge. At the 1.2 GHz grade every port path keeps at least 57.3 ps of setup
slack at SS (``frame_sync``) and every crossing 44.9 ps (``scan_in[5]``
into the command FIFO in functional mode), and at the base part 135.0 and
98.8 ps (run ``release_3_0``). The ring's budgets are 4.0 ns each way.

Macros are placed R0 or MY, because their pins sit on M4 along one vertical
edge. Two macros whose pins face each other share a channel at least 15 µm
wide where cells are placed in it, or one blocked to cells. Macro backs abut,
and macros sit flush with the core edge or with each other. The floorplan
script derives the arrangement from the macro list, so it holds for one, two
or three generators.

Figure 1 shows the placed block. Standard cells are tinted by their
top-level unit, and cells outside every unit (mostly buffers, hold cells,
the clock tree and the spare cells added in layout) are grey. Each macro carries a light tint of
its unit and a short form of its instance name. The blocked channels are
hatched in grey and the keep-out in red. The input bus enters on the west
edge and the output bus leaves on the east edge. The ring, ``rst_n`` and
``frame_sync`` pins sit on the south edge, and ``clk`` and the scan pins on
the north edge, ``clk`` beside the keep-out.

.. figure:: floorplan.png
   :width: 100%
   :alt: placed evansite_cfr with its macros, keep-out, blocked channels, pins and cells tinted by unit

   Figure 1. Placed block of the parity part, run ``release_5_0``

The grid has M1 and M2 followpins, M5 and M6 straps (M5 also over the macros,
down to their M4 supply pins), via stacks through M7, and an M8 and M9 mesh,
with the block's supply pins on M9. Signals use M1 to M7.

7.1 Power
---------

The power target is at most 35 mW on the testbench's sustained workload at
TT. Release 1.2, whose macro clocks ran every cycle, drew 78.0 mW there,
65.6 mW of it in the macros (run ``release_1_2``). The macro views charge
1.345 pJ for each clock edge, 2.69 pJ for a clocked cycle, which is 2.86 mW
for a macro clocked every cycle, and every macro leaks 0.129 mW. A gated
macro draws clock power only in the cycles in which it is accessed.

The workload lasts 66,135 ns (70,269 cycles). A macro's access count is the
number of cycles with its chip enable high, taken from the workload's
activity in run ``release_1_2``, and the chip enables do not change in this
release. The kernel macros count 4,228 and 20,370 accesses in generator 0
(``kernel_0`` and ``kernel_1``), 3,715 and 17,295 in generator 1 and 1,922
and 10,505 in generator 2. The macros of every other kind have equal counts.
The delay line keeps the 5.73 mW that release 1.2 measured (5.711 mW internal
and 0.016 mW switching), since both its pins are clocked every cycle.

Table 18 gives the expected macro power by kind. A kind's clock power is its
accesses times 2.69 pJ over the workload's length. At the 1.2 GHz grade the
workload lasts 64,295 ns (77,154 cycles), since its ring transfers and
waits are timed in nanoseconds. The engine's macros and the gain table keep
their access counts, which one regeneration and the ring's table loads set,
so their clock power grows only by 66,135 / 64,295 = 1.029. The kernel
macros are read for the pulses, whose count follows the samples, so their
accesses grow with the cycles (to about 63,720) and their clock power with
the frequency, by 941.176 / 833.333 = 1.129, as does the delay line's. The
leakage stays.

==========================  =====  ============  ==============  ==========  =============
Macros                      Count  Accesses      Clocked cycles  Base part   1.2 GHz grade
                                                                 (mW)        (mW)
==========================  =====  ============  ==============  ==========  =============
Kernel, active and shadow   6      58,035        13.8%           2.36        2.67
Ping-pong, A                4      4 x 5,124     7.3%            0.83        0.86
Ping-pong, B                4      4 x 4,740     6.7%            0.77        0.79
Spectrum                    4      4 x 1,025     1.5%            0.17        0.17
Twiddles                    1      5,893         8.4%            0.24        0.25
Gain table                  1      649           0.9%            0.03        0.03
Delay line, both pins       1      every cycle   100%            5.73        6.47
Leakage, all macros         21                                   2.71        2.71
Total                       21                                   12.84       13.94
==========================  =====  ============  ==============  ==========  =============

The 20 gated macros draw 4.40 mW of clock power, and the macros about 12.8 mW
in all, against 65.6 mW in release 1.2. The rest of the block drew 12.4 mW in
release 1.2 and changes little. The 20 gates add about 0.1 mW (each about
4.4 fJ a cycle at TT, most of it on its 6.2 fF clock input), and the macro
clock nets, which switched every cycle, now switch only with their accesses.
The block is therefore expected at about 25 mW, against the target of at most
35 mW. The measured macro power must lie within 20% of the 12.84 mW estimate
(10.3 to 15.4 mW), or the difference must be explained from sign-off's
per-instance power report. The figures rest on the kit's typical, abstract
SRAM views.

The 1.2 GHz grade has the same target of at most 35 mW on the workload at
TT, leakage included. Release 2.0 drew 24.6 mW at 1.0625 GHz, of which
2.81 mW was leakage, 2.71 mW of it in the macros and 0.10 mW in the cells
(0.037 mW in its SLVT cells). Scaled whole with the frequency, the dynamic
21.8 mW grows to about 24.6 mW at 1.2 GHz, so the grade is expected at
about 27.4 mW at most, since the engine's share grows less. An SLVT cell
leaks about ten times an LVT one at TT, and the cells leak so little that
even 35% SLVT would add well under 1 mW. The grade's macro power must lie
within 20% of 13.94 mW (11.2 to 16.7 mW). A first estimate of 14.15 mW had
scaled every macro with the frequency. It was corrected once the grade's
first whole sign-off run gave the workload's length, and that run's
13.93 mW of macros lies within 2% of both.

7.2 Static IR drop
------------------

Static IR drop is held to 3% of the supply on each rail. For this analysis
2.5 mW is taken for each single-port macro and 4 mW for the delay line. With
the clocks gated the workload's power no longer covers those figures, because
the engine's macros are clocked only during a regeneration. Sign-off
therefore runs in three configurations on each layout. The base part's
(``evansite_cfr``) and the grade's (``evansite_cfr_1200``) take the
workload's power at their own clock, and their IR figures are stated as the
workload's. The third (``evansite_cfr_1200_ir``) runs the grade's limits,
constraints and workload, since the faster clock draws the larger current,
and adds those figures to each macro's own power, an upper bound on the
stated case. It is signed off whole and carries no power goal, because
sign-off adds the macro figures into the block's power (design review, GR-4
and SG-1). The derivative has the same three at release 4.1's commit,
named ``evansite_cfr_wide``, ``evansite_cfr_wide_1200`` and
``evansite_cfr_wide_1200_ir``. The parity part has its own three,
``evansite_cfr_parity``, ``evansite_cfr_parity_1200`` and
``evansite_cfr_parity_1200_ir``, and each of its six 256x34 macros takes
the single-port figure of 2.5 mW. The IR figures rest on the abstract SRAM
views and are estimates.

7.3 The 3:1 derivative
----------------------

The head of the tree no longer builds the derivative. Its outline settings,
sign-off configurations, views and pictures stay at release 4.1's commit
``4d3dd72``, from which ``make release`` in a clone rebuilds releases 4.0
and 4.1. This section describes the derivative as that commit builds it.

Release 4.0 adds a second layout of the same netlist for a node ASIC that
stacks its four slices in a column and needs each in a 3:1 outline. The RTL
(frozen at ``b09dadb``), the synthesized netlist, both grades, the ports and
their edges, the port budgets, the layers and every clock, cell, power and
IR target are those of the 2:1 layout, which stays as it was and keeps its
abstract. A chip takes one of the two outlines. The derivative's cell is
``evansite_cfr`` too; its view files carry ``_wide`` in their names, and its
sign-off configurations are ``evansite_cfr_wide``, ``evansite_cfr_wide_1200``
and ``evansite_cfr_wide_1200_ir``. Its timing is closed by cell choice,
sizing, placement and the floorplan alone, since the 2:1 outline's starting
utilization of 52.4998% leaves no room for an added flop under the
floorplan check's 52.5% edge (design review, WD-2).

The outline follows the 2:1 layout's rule: 52% starting utilization over the
core less the keep-out, on the frozen netlist (7,103.5 µm² of cells after
scan and 7,363.5 µm² of macros, as the floorplan records them), with the
2:1 layout's margins of 4.32 µm east and west and 2.16 µm north and south
and a 3:1 die. 373 rows give 51.91%, and 372 rows (a die of 314.280 x
104.760 µm) 52.21%, so the nearer, 373, is taken; the plan's figures, 51.89
and 52.18%, took 7,097.6 µm² of cells. The die is 315.090 x 105.030 µm
(33,093.9 µm²) and the core 306.450 x 100.710 µm, 3.04:1. The 2:1 layout's
starting utilization is taken over the requirements' quarter by third of
its die, as its outline was fixed at RTL freeze, and the derivative's over
its drawn keep-out; each outline's settings name the rectangle.

The keep-out holds two rectangles at the north-east corner: the
requirements' quarter of the width by a third of the height of this die
(78.8 x 35.0 µm) and the 63.342 x 42.390 µm that the 2:1 layout gives the
same sample-clock PLL, which keeps its shape whatever the block's. It is
their union, 78.786 x 42.390 µm from (236.304, 62.640) µm, on the site and
row grid (design review, WD-4), and holds no cell, no macro and no shape on
M1 to M7. Table 21 gives the outline.

=========================  ==============================  ==============================
Item                       2:1 layout                      3:1 derivative
=========================  ==============================  ==============================
Die                        253.260 x 126.630 µm            315.090 x 105.030 µm
Core                       244.620 x 122.310 µm, 453 rows  306.450 x 100.710 µm, 373 rows
Keep-out                   63.342 x 42.390 µm              78.786 x 42.390 µm
                           from (189.918, 84.240)          from (236.304, 62.640)
Starting utilization       52.50%                          51.91%
Macro arrangement          engine two high, 0.15 to 0.5 W  engine in one row, core's west
                                                           edge to 0.56 W (arrangement B)
=========================  ==============================  ==============================

Two engine macros stacked with their gap take 84.5 µm of the derivative's
100.7 µm core and leave a 16 µm strip north of the engine, too narrow for
the detector, which the 2:1 layout places there. Two arrangements were
placed and globally routed on the derivative at the grade's constraints
(run ``wide_floorplan``): (A) the engine two high from 0.1 to 0.46 W with
the gain table and the detector west of it, and (B) the engine in one row
along the south edge from the core's west edge to 0.56 W, six blocked
channels of 10.5 µm between facing columns, with the gain table, the
detector and the engine's logic north of it. B is kept: at global
placement its estimated worst setup at SS is +27.0 ps against -3.3 ps for A
(+18.2 against +14.3 ps after the repairs at global route), its global route
overflows on 3 gcell edges against 13, and its signal nets are 2.4% shorter
in all. A's input bus (4,151 against 5,616 µm) and detector-to-generator bus
(1,626 against 2,599 µm) are shorter, but both hold over 185 and 550 ps of
slack in either; the shadow-write buses are alike (4,151 and 4,256 µm). In
A the placer pulled the detector east to the generators, away from the gain
table on the west edge. Table 22 gives B's regions, with W and H the
derivative's die width and height.

===================  ==========================================  ==============================================
Region               Extent                                      Contents
===================  ==========================================  ==============================================
Engine macros        core's west edge to 0.56 W, south, one      13 macros in one row, the westmost facing
                     row                                         east, six blocked channels of 10.5 µm
Gain table           core's west edge, north of the engine row   the detector's gain table, pins east
Input and detector   west edge, north of the engine row          input pins and registers, detector,
                                                                 allocator, the engine's logic
Generator macros     0.5 W to the keep-out, north                kernel macros two high in facing columns
Output               x > 0.9 W, below the keep-out               delay line in the south-east corner,
                                                                 output pins
Ring and config      south edge, 0.58 W to 0.8 W                 ring pins, ``rst_n`` and ``frame_sync``
Clock and scan       north edge, west of the keep-out            ``clk`` beside the keep-out, scan pins
===================  ==========================================  ==============================================

The pin placer chose the derivative's pins once from the data flow, within
the stretches of Table 23, and the floorplan holds them to the committed
abstract from then on, as it holds the 2:1 layout's. The ports and their
edges are the 2:1 layout's.

==============================  ======  ==================================  ==================================
Pins                            Edge    2:1 layout (µm along the edge)      3:1 derivative (µm along the edge)
==============================  ======  ==================================  ==================================
``in_*`` (65)                   west    88.7 to 94.9                        69.8 to 75.9, north of the engine
``out_*`` (65)                  east    37.8 to 44.0                        37.8 to 44.0
``clk``                         north   185.0, 4.9 west of the keep-out     231.4, 4.9 west of the keep-out
scan (17)                       north   139.3 to 140.8                      173.4 to 174.9
``rst_n`` and ``frame_sync``    south   126.6 to 137.6                      182.8 to 182.9
ring (71)                       south   152.0 to 158.6                      195.4 to 202.0
Supply                          M9      ``VDD`` and ``VSS`` straps          ``VDD`` and ``VSS`` straps
==============================  ======  ==================================  ==================================

The ``clk`` root stays on the north edge beside the keep-out, about 231 µm
from the west edge, so the farthest sinks in the south-west corner lie about
337 µm away in x plus y, against about 312 µm in the 2:1 layout, whose
insertion delay is 297.6 ps at SS (run ``release_3_0``). Scaled by the
reach, insertion is expected at about 320 ps, within the 350 ps limit. The
tree, the SRAM branch and its lead aim are built afresh on the derivative's
placement by the same scripts and must meet every clock target of section 6
on their own. The grid keeps the 2:1 layout's layers, widths and pitches
over the new outline, with the supply pins on M9.

Figure 2 of release 4.1's commit ``4d3dd72`` shows the derivative placed,
tinted as Figure 1 (run ``release_4_0``). The picture stays at that commit
with the derivative's settings and views.

Figures expected to differ from the 2:1 layout: the die area
(33,093.9 µm² against 32,070.3 µm²), the pin places of Table 23, the input
bus (about 60 µm longer, since the die is 62 µm wider), the clock's reach
and insertion, the spare clusters and scan chains, which are laid out afresh
on the derivative's placement, and the worst slacks. Wire took 0.3 to 2% of
the delay of the grade's failing classes of release 2.0, so wire is not
expected to decide timing. Power and IR drop should stay within a few
percent of the 2:1 layout's, since the netlist and workload are the same.

8. Spare cells
==============

The block carries clusters of spare cells, so that a small logic fix after
tape-out is a change of the metal layers only. The cluster's mix is set by
the fixes that are likely in this design, as Table 8 gives. The flops have
only an inverted output, so a flag held in one needs an inverter to be read
true.

=================================================  ================================================
Fix                                                Cells used
=================================================  ================================================
Sticky status flag with its clear                  flop, AO21 (set or flag and not clear), INVx1
Extra enable or qualifier term                     AND2, NAND2 or NOR2, with an INVx1 for polarity
Changed comparison                                 XOR2 or XNOR2 per bit, NAND2 and NOR2 to join,
                                                   OAI21 for a bound
Mux into a read path                               AO22 with an INVx1 on the select
Buffer or inverter on a long net                   BUFx4f or INVx3
Added register stage or second flag                second flop
=================================================  ================================================

Table 9 gives one cluster, all LVT: 17 cells and 2.17 µm².

==================  =====  ==================================================
Cell                Count  Use
==================  =====  ==================================================
SDFHx1              2      flags and register stages
INVx1               2      polarity, select and flag output
INVx3               1      long net
BUFx4f              1      long net
AND2x2, OR2x2       1 + 1  enables and qualifiers
NAND2x1             2      enables, comparisons
NOR2x1              1      comparisons, active-low terms
XOR2x1, XNOR2x1     1 + 1  comparisons
AO21x1, OAI21x1     1 + 1  sticky flags, bounds
AO22x1              1      two-way mux
TIELOx1             1      the cluster's tie
==================  =====  ==================================================

Every input but a flop's clock is tied low by the cluster's own tie cell,
which holds each output constant and keeps a fix's tie changes inside the
cluster. The spare flops are clocked from the tree by their unit's clock
(``ring_clk`` in the ring interface, ``clk`` elsewhere, ungated), so a fix
that uses one needs no clock wiring and the tree is already balanced with
it. The kit's scan flops have no reset pin and the design resets
synchronously, so a spare flop takes its reset through a spare gate. Spare
flops are off the scan chains. Unused, a spare flop holds a constant and
would test only itself, and a chain through it would have to be cut when it
is used. A used spare flop can join a chain in the same metal change, since
its SI and SE pins are there, tied low.

Clusters are inserted after scan stitching, among each unit's placed cells.
The core is cut into 35 µm tiles, and every tile that holds at least 100
cells of a unit gets a cluster of that unit, at the unit's cell nearest the
centroid of those cells. A unit with no such tile gets one cluster. A cell
of the unit still beyond 32 µm of every cluster so placed is a stray: the
stray with the most strays within that distance gets a cluster of its own,
until none is left. The 8 µm kept back from the 40 µm below covers the width
of a cluster's row and its legalization. Clusters
so land among logic and never on a macro, in the keep-out or in a blocked
channel, which have no rows. Every cell of a unit must lie within 40 µm,
counted along x and y, of a cluster whose flops run on the unit's clock.
The units are the kernel engine, each generator, the detector with the
allocator, the output stage, the delay line logic, the configuration unit
with the FIFOs, and the ring interface. From insertion on, spares are
fixed in place, and spare gates and tie nets are held from repair. Spare
flops are only fixed, because the tree builder must connect their clock
pins. Table 10 gives the clusters of the final block (run
``release_3_0``).

====================  ========  ======================
Unit                  Clusters  Farthest cell (µm)
====================  ========  ======================
Kernel engine         13        35.4
Generator 0           8         19.6
Generator 1           9         20.2
Generator 2           8         18.6
Peak detector         8         21.0
Output stage          3         16.3
Delay line logic      4         16.8
Configuration         4         23.3
Ring interface        3         29.7
Total                 60
====================  ========  ======================

The 60 clusters hold 1,020 cells, 1.9% of the block's 53,884 standard cells
and 1.6% of their area, and 120 flops, which add 1.5% to the ``clk`` and
``ring_clk`` sinks. Release 1.1 had 46 clusters by the tile rule alone; on
release 2.0's placement that rule left a ring interface cell 78.8 µm from
the nearest ring cluster. The tile rule gives 47 clusters on release 3.0's
placement, and the strays take 13 more (run ``release_3_0``).

8.1 Release 1.2 change
----------------------

Release 1.2 added the peak-missed flag (``STATUS`` bit 4, interface document,
section 4.1) with these spare cells, by a change of the metal layers of the
release 1.1 layout alone. The RTL stayed frozen, so the change stood as a
patch that the build applied to a copy of the tree. Release 2.0 carries the
flag in the RTL as ordinary logic, places and routes it with the rest of the
block and lays the spares out afresh; release 1.2 is rebuilt from its own
commit. The scripts of the metal-only change (``flow/eco_plan.py``,
``flow/metal_eco.tcl``, ``flow/eco_paths.tcl`` and ``flow/eco_wires.py``)
ran on release 1.1's final routed database (run ``eco_peak_missed``), and
release 1.2 and its metal-only flow rebuild from its commit ``cadf8e9`` as
this section describes them. They left the tree in release 4.0, because
their gate recipe was written for this flag. Release 4.1 brought the flow
back to the head as a stage that runs on either layout, with these scripts
as its starting point and nothing of their recipe for bit 4 (section 8.2).

The new logic came from the patched RTL's synthesis. Both netlists are
simulated on random register states, with registers matched by name; the
patch changes the next state of the new register and of the answer's bit 4
and of no other register. The flag's next state is
``~rst_q & (dropped | blocked | flag & ~(execute & select & data4))``, where
``execute`` is the write-execute term that the existing bit-3 clear already
computes. The read term enters the answer's read-value product as
``~(select & flag)``. Nine spares of the configuration unit carry it:
``SDFHx1`` for the flag, ``NOR2x1``, ``NAND2x1`` (2), ``INVx1`` (2),
``AO21x1``, ``AND2x2`` and ``OAI21x1``, all in the two clusters nearest the
registers concerned. Taps are taken from the nearest copy of each signal in
the routed block (a register output or a buffer behind it), found by its
function, not by its name. The plan is accepted only if it gives the
synthesis's next states on every simulated vector; sign-off's equivalence
check then proves the routed netlist against the patched synthesis and the
patched RTL.

The flag's flop joins scan chain 4 (978 to 979 flops, so the eight chains
stay within one flop) between two ``PEAKS_BLOCKED`` bits 1.6 µm from it: it
takes the successor's scan input and the successor takes its output, with
the scan enable from the successor's own net, and chain 4 then returned its
input inverted.

The router draws only the nets whose pins changed, 20 in all, keeping what
serves of their old wires: 166 µm of wire on M2 to M7, no cell added,
removed, moved or resized, fill and taps as they were. Through the touched
nets the worst slack is +303.3 ps of setup at SS and +22.5 ps of hold at FF,
and the block's worst slacks stay at release 1.1's (run
``eco_peak_missed``).

8.2 Release 4.1 change
----------------------

Release 4.1 adds the output-saturated flag (``STATUS`` bit 5, interface
document, section 4.2) to both release 4.0 layouts, ``evansite_cfr`` and
the derivative ``evansite_cfr_wide``, by a change of their metal layers
with each layout's own spare cells. The RTL, testbench and scripts of
release 4.0 stay as they are, so make at that commit still rebuilds and
signs off release 4.0. The RTL, model and bench changes stand as a patch in
``eco/output_saturated/`` that make applies to a copy of the tree, and the
patched RTL is synthesized once for both layouts (``make eco-synth``). The
change starts from each layout's final routed database after its timing
ECO. No cell is added, removed, resized or moved, and the base layers,
pins, pin order and outline stay, so each layout keeps release 4.0's
abstract.

Release 5.0 carries the flag in its RTL, unchanged in function. The change
folder ``eco/output_saturated/`` and the configurations of releases 4.0 and
4.1 stay at release 4.1's commit ``4d3dd72``, which this section describes.
The metal-only stage itself stays in the flow for a later change of the
release 5.0 layout.

The metal-only flow is a stage of the flow again. ``make metal-eco`` runs
it on the 2:1 layout and ``make metal-eco OUTLINE=evansite_cfr_wide`` on
the derivative, and ``make eco-layout`` adds extraction, timing of both
grades at every corner and mode, GDS and picture, in ``build/eco/flow/``
and ``build/wide/eco/flow/``. Release 1.2's scripts were its starting
point, and nothing of their recipe for bit 4 remains. The stage
(``flow/metal_eco.tcl``) takes everything it changes from a gate plan: the
spares by role, the nets tapped, the pin rewired, the scan link, the
connection of every gate pin and the number of nets that may be routed
again. A change brings its planner and one plan for each layout in its own
folder under ``eco/``, and ``make eco-plan`` requires the plan of the
current build to equal the committed one. After routing, the stage checks
that every cell keeps its master, place and orientation, rewrites the scan
report from the revised netlist (``flow/eco_netlist.py``) and lists every
net whose wiring changed (``flow/eco_wires.py``). ``make eco-paths`` times
each touched net before and after the change (``flow/eco_paths.tcl``). The
used spares are held from repair, the flop included, so that no later step
resizes them.

The planner (``eco/output_saturated/plan.py``) reads the layout's final
netlist, DEF and scan report and the patched synthesis. It finds each
signal by its function, not by its name, simulating both netlists on 4,096
random register states with registers matched by name. It first requires
that the patch adds one register, ``u_config.output_saturated``, and
changes the next state of no register of the configuration and output
units other than the answer's bit 5 (``u_config.response_data[5]``). It then searches the fan-in of the
output register for the saturation selects. Let valid be the pair's valid
bit outside the output stage's reset, and high and low a component's
difference above 32,767 and below -32,768. On both layouts the query finds,
for each of the four components, a net carrying ``~(valid & high)`` and
one carrying ``~valid | low``, and a net carrying valid. Synthesis
therefore did not merge the selects into the output bits, and the detect
is built on them in seven gates and a ``BUFx4f``, where a detect from the
differences' top bits would take about 28 gates. In each lane a NOR2 of the
two components' ``~valid | low`` nets and an AND2 of their
``~(valid & high)`` nets feed a NAND2, whose output is high when the lane
is clipped or the pair is not valid. An AO22 gates each lane with valid and
joins them into the event, and the ``BUFx4f`` drives the event to the
configuration unit.

The flag's next state is

    next  = ~rst_q & (event | flag & ~clear)
    clear = execute & select & data5

where ``execute`` is the write-execute term that bit 4's clear already
computes, found in the fan-in of ``peak_missed``'s next state, ``select``
is the ``STATUS`` register select and ``data5`` is bit 5 of the command
data. The reset term is needed because neither the event nor the clear is
active while the core is in reset, so without it a set flag would survive
``rst_n`` and the spare flop would start unknown (Evansite-CFR design
review, EC-1). One configuration cluster carries the flag in eight cells:
the flag's ``SDFHx1``, a NOR2 (select and data5, from the two registers'
inverted outputs), a NAND2 (the complement of clear), an ``INVx1`` (the
flag read true), an AO21 (the flag held unless cleared, or the event), an
AND2 (the reset term) and, for the read term, an OAI21 and an ``INVx1``. The read term enters the answer's read
value at an existing gate pin as ``~(select & flag)``, as in release 1.2.
Each tap is the nearest copy of its function, a register's output or a
buffer behind it, so ``~rst_q`` comes from the register on the derivative
and from a buffer behind it on the 2:1 layout. A plan is accepted only if
the mapped gates give the synthesis's next state of the flag and of the
answer's bit 5 on every vector, which both plans report. Sign-off's
equivalence check compares each revised netlist with the patched RTL.

Each lane's three gates are the free spares nearest the pins of its four
select nets. The flag is the spare flop nearest the configuration unit's
terms, and its seven gates are those nearest the flag. The event's AO22
and ``BUFx4f`` are chosen together for the shortest estimated event delay,
from Liberty figures and the wire estimate, with no x1 drive on a net over
120 µm (Evansite-CFR design review, EC-2), and not for the shortest
longest net. On the derivative a ``BUFx4f`` halfway along the event's
route shortens the longest net, but it left the AO22, an x1 drive, an
84 µm net and the event path 11 ps of budgeted slack, against 44.3 ps
with the pair chosen. The estimated delay from the lanes' NAND2 inputs to
the AO21 is 154.3 ps on the 2:1 layout and 240.4 ps on the derivative (run
``eco_output_saturated``).

Table 24 gives the spares used, 16 cells on each layout. On the 2:1 layout
they come from four clusters, the lanes' gates from two generator clusters
that lie nearer the selects than any output-stage cluster. On the
derivative they come from five, the lanes' gates from two output-stage
clusters. An instance name joins ``spare_``, the cluster and the cell
(``spare_configuration_2_sdfhx1_0``).

==================  ===========  =======================  =======================
Role                Cell         2:1 layout cluster       Derivative cluster
==================  ===========  =======================  =======================
Lane 0, not low     ``NOR2x1``   ``generator_1_9``        ``output_2``
Lane 0, not high    ``AND2x2``   ``generator_1_9``        ``output_2``
Lane 0, clipped     ``NAND2x1``  ``generator_1_9``        ``output_2``
Lane 1, not low     ``NOR2x1``   ``generator_0_8``        ``output_1``
Lane 1, not high    ``AND2x2``   ``generator_0_8``        ``output_1``
Lane 1, clipped     ``NAND2x1``  ``generator_0_8``        ``output_1``
Event               ``AO22x1``   ``generator_2_5``        ``generator_2_5``
Event driver        ``BUFx4f``   ``generator_2_5``        ``generator_2_2``
Flag                ``SDFHx1``   ``configuration_2``      ``configuration_2``
Select and data5    ``NOR2x1``   ``configuration_2``      ``configuration_2``
Clear, inverted     ``NAND2x1``  ``configuration_2``      ``configuration_2``
Flag, true          ``INVx1``    ``configuration_2``      ``configuration_2``
Hold or event       ``AO21x1``   ``configuration_2``      ``configuration_2``
Reset term          ``AND2x2``   ``configuration_2``      ``configuration_2``
Read gate           ``OAI21x1``  ``configuration_2``      ``configuration_2``
Read inverter       ``INVx1``    ``configuration_2``      ``configuration_2``
==================  ===========  =======================  =======================

The stage routes again only the nets whose pins changed: the 16 new nets,
the 16 existing nets that gain a pin (13 taps, the net of the rewired pin
and the scan input and enable of the flag's link) and the tie nets of the
clusters used. That is 36 nets on the 2:1 layout and 37 on the
derivative, the plans' counts, and the router keeps what serves of their
old wires. The stage routes them first with every other net free and,
when that route has changed any net outside the plan, runs again and
routes the plan's nets with every other net held as special wiring.
It then checks the result against the design rules. The 2:1 layout
needed the held route, because its free route also moved two
neighbouring nets (``net2000`` by 0.9 µm and ``u_config._0696_`` by
0.2 µm). On the derivative the free route changed no other net and was
kept. The wiring changed on exactly the plans' 36 and 37 nets, and the
rule check found no violation on either layout (``metal_eco.rpt``). The
router drew 348.7 µm of wire and removed 121.0 µm on the 2:1 layout, and
drew 447.2 µm and removed 55.5 µm on the derivative. The longest new net
is the event, driven by the ``BUFx4f``, at 99.0 µm on the 2:1 layout
(``spare_generator_2_5_bufx4f_0``) and 147.0 µm on the derivative
(``spare_generator_2_2_bufx4f_0``), against 97.8 and 145.0 µm in the
plans. Every other new net is shorter than 10 µm on the 2:1 layout and
30 µm on the derivative.

The changed wires lie on M2 to M7 and the changed vias are ``VIA12`` to
``VIA67`` (the cut layers V1 to V6), on both layouts. M1, M8, M9 and every
base layer are unchanged, so a release 4.1 part takes release 4.0's base
masks with new masks for M2 to M7 and V1 to V6 (``metal_eco_wires.rpt`` of
each layout, run ``eco_output_saturated``).

Each new path is budgeted at SS and 833.333 ps from Liberty figures before
it is routed (Evansite-CFR design review, EC-2). It starts at the arrival
of its tapped net in release 4.0's routed timing, or at the flag's clock
arrival (288.6 ps on the 2:1 layout, 285.7 ps on the derivative), and adds
the new cells' Liberty delays with the wire estimate (32.3 Ω and 0.173 fF
a µm over the half perimeter of the pins' cells), derated by 5%. It is
held against the period, the flag's clock arrival, 28 ps of uncertainty
and the flop's setup, and the read path against the required time of the
rewired pin. The high and low paths are named by component (I and Q of
lanes 0 and 1). Table 25 gives the 2:1 layout's paths. Its last column is
the routed slack of the revised layout at SS and 833.333 ps on the flow's
extraction, in functional mode (``metal_eco_paths.rpt``). It is the worst
setup through the last of the path's nets that no path of less slack
shares, so that the figure is the path's own.

================  ==========  ========  ===============  ===============
Path, 2:1 layout  Start (ps)  New (ps)  Budgeted         Routed
                                        slack (ps)       slack (ps)
================  ==========  ========  ===============  ===============
High, lane 0 I    665.0       249.2     +156.5           +160.7
Low, lane 0 I     552.3       241.5     +276.9           +291.7
High, lane 0 Q    536.6       245.2     +288.9           +302.0
Low, lane 0 Q     508.2       236.1     +326.4           +332.4
High, lane 1 I    539.5       245.3     +285.9           +297.0
Low, lane 1 I     509.8       235.0     +325.9           +329.6
High, lane 1 Q    533.6       241.0     +296.1           +311.6
Low, lane 1 Q     510.1       231.9     +328.8           +333.9
Valid             490.8       188.4     +391.5           +389.9
Register select   403.2       108.2     +559.3           +522.7
Data bit 5        374.3       97.3      +599.1           +579.9
Write execute     624.6       96.7      +349.4           +353.1
Reset             479.5       42.8      +548.0
Flag loop         288.6       167.0     +615.1           +622.4
Read term         288.6       132.0     +502.6
================  ==========  ========  ===============  ===============

The reset and read paths share each of their nets with paths of less
slack, so their own routed slack is not separated. The routed slacks lie
within 16 ps of the budgets, except on the register select and data paths,
which came out 36.6 and 19.2 ps below. On the 2:1 layout the worst setup
through any touched net is +160.7 ps at 833.333 ps and +268.6 ps at the
base part, on the event from lane 0 I. Two existing paths lose setup slack
at the grade: the answer's bit 5, whose read value now passes the OAI21
and the inverter, reads +308.7 ps against +378.3 ps, and the paths
through the register select's inverted output, which gains two pins,
+231.7 ps against +247.8 ps. Hold at FF through every touched net is at
least +20.4 ps at both grades, on an existing path through the inverted
output of ``command_data[5]`` (+17.2 ps before). On the new nets it is at
least +22.6 ps, on the flag's link to its successor's scan input, and the
flag's loop holds +58.9 ps (run ``eco_output_saturated``).

Table 26 gives the derivative's paths. Its longer event net and the 28 µm
net of lane 0's NAND2 leave the least budget, +44.3 ps, on the high path of
lane 0 I. Its last column is read as Table 25's, from the derivative's
``metal_eco_paths.rpt``.

======================  ==========  ========  ===============  ===============
Path, derivative        Start (ps)  New (ps)  Budgeted         Routed
                                              slack (ps)       slack (ps)
======================  ==========  ========  ===============  ===============
High, lane 0 I          669.1       354.5     +44.3            +85.8
Low, lane 0 I           568.0       344.2     +155.7           +208.6
High, lane 0 Q          553.7       351.1     +163.1           +214.4
Low, lane 0 Q           522.8       339.5     +205.6           +246.0
High, lane 1 I          555.8       333.3     +178.8           +223.8
Low, lane 1 I           525.8       323.8     +218.3           +252.2
High, lane 1 Q          490.5       307.8     +269.6           +297.9
Low, lane 1 Q           527.9       321.3     +218.7           +253.4
Valid                   511.8       264.9     +291.2           +309.8
Register select         404.7       104.6     +558.6           +530.1
Data bit 5              393.4       99.9      +574.6           +554.7
Write execute           560.3       93.1      +414.5           +427.2
Reset                   359.1       30.5      +678.1
Flag loop               285.7       179.8     +602.4           +613.9
Read term               285.7       158.4     +522.8
======================  ==========  ========  ===============  ===============

The reset and read paths are left empty, as in Table 25, because each of
their nets is shared with paths of less slack. The lanes' routed slacks
lie 28 to 53 ps above their budgets, 41.5 ps on the event from lane 0 I,
and the valid, write-execute and loop paths lie 11 to 19 ps above. The register select and data paths came out 28.5 and 19.9 ps
below, as on the 2:1 layout. The worst setup through any touched net of
the derivative is +54.9 ps at 833.333 ps and +162.8 ps at the base part,
on an existing detector path through ``u_detect._00209_`` (+73.3 and
+181.1 ps before). That net is the output of the flag's predecessor on
chain 3 and now also reaches the flag's scan input, about 25 µm west, so
it grew from 14.5 to 33.6 µm. At the grade the answer's bit 5 reads
+315.8 ps against +397.0 ps, the paths through the register select's
inverted output +317.4 ps against +329.6 ps, and the paths through the
tapped reset +246.0 ps against +264.5 ps. Hold at FF through every touched
net is at least +24.6 ps at both grades, on the flag's link to its
successor's scan input, and the flag's loop holds +62.4 ps (run
``eco_output_saturated``).

Table 28 gives the block's worst slacks and power against release 4.0's,
on the flow's extraction (``final/timing_*.rpt`` of each layout) and in
sign-off, whose whole runs give SIGNOFF PASS in all six configurations on
both layouts (runs ``eco_output_saturated`` and ``release_4_1``). Release 4.0's flow figures come
from the same build and its sign-off figures from run ``release_4_0``. Two
figures of the flow move, both on port paths whose data delays and capture
clock are unchanged. The worst setup of the 2:1 layout at the base part
(``scan_in[5]``) gains 1.5 ps, and the worst hold of the derivative
(``in_data[25]`` into its input register) loses 1.2 ps, because the port
budgets' reference register arrives 1.5 and 1.2 ps earlier (section 11.1).

===========================================  ==========  ==========  ==========  ==========
Item                                         2:1, 4.0    2:1, 4.1    3:1, 4.0    3:1, 4.1
===========================================  ==========  ==========  ==========  ==========
Flow, setup at SS, base part (ps)            +98.8       +100.3      +119.3      +119.3
Flow, setup at SS, 1.2 GHz grade (ps)        +27.6       +27.6       +29.9       +29.9
Flow, hold at FF, both grades (ps)           +11.2       +11.2       +6.2        +5.0
Sign-off, setup at SS, base part (ps)        +98.8       +98.772     +119.0      +119.0
Sign-off, setup at SS, 1.2 GHz grade (ps)    +27.7       +27.705     +29.9       +29.905
Sign-off, hold at FF, both grades (ps)       +11.2       +11.182     +5.9        +4.954
Sign-off, power at TT, base part (mW)        24.89       24.89       24.87       24.873
Sign-off, power at TT, grade (mW)            27.30       27.30       27.28       27.28
Sign-off, drop at the macros' figures (%)    2.52        2.52        1.82        1.82
===========================================  ==========  ==========  ==========  ==========

The flag's flop joins chain 3 on each layout (Evansite-CFR design review,
EC-5). The planner takes, among the chains of 978 flops, the link between
two ``clk`` flops outside the synchronizers whose ends lie nearest the
flag. The flag takes the successor's scan input and scan enable nets, and
the successor takes the flag's output. Because ``SDFHx1`` has only an
inverted output, every flop after the flag sees the data one shift later
and inverted, and chain 3, now 979 flops, returns its input inverted where
release 4.0's chain returned it as shifted in. The other seven chains are
unchanged, so the chains stay within one flop. Table 27 gives the link.
The stage's scan report of each layout (``build/eco/flow/scan_chains.txt``
and ``build/wide/eco/flow/scan_chains.txt``) gives the new order, and the
scan shift simulation reads it.

=================================  ==================================  ==================================
Item                               2:1 layout                          Derivative
=================================  ==================================  ==================================
Chain, flops                       3, 978 to 979                       3, 978 to 979
Flag's position (first flop 0)     602                                 409
Previous flop                      ``u_config.peaks_cancelled[12]``    ``u_detect.error_high[0][6]``
Successor                          ``u_config.peaks_cancelled[8]``     ``u_detect.gain_s6[10]``
Distance of both ends, summed      4.3 µm                              44.1 µm
Flag sees ``scan_in[3]``           as shifted in                       inverted
Flops after the flag               376, one shift later and inverted   569, one shift later and inverted
``scan_out[3]``                    inverted (4.0: as shifted in)       inverted (4.0: as shifted in)
=================================  ==================================  ==================================

9. Size
=======

Table 11 gives the planned cell counts. The first synthesis counts them, and
``NUM_GENERATORS`` is set within 1 to 3 to come nearest 50,000. Each
generator brings its own two kernel macros, so the block holds 17, 19 or 21
macros.

The first synthesis of the whole block (run ``first_synthesis``) gave 36,493
cells with two generators and 43,161 with three, a generator taking about
6,400 cells against the planned 14,000. Three generators come nearest 50,000, so ``NUM_GENERATORS`` is
3 and the block holds 21 macros. Table 12 gives that count by unit.
Synthesized at the 1.2 GHz grade's period since release 3.0, the block
counts 44,720 cells, against 43,420 at the base part's (run
``speed_grade``). The parity check of release 5.0 adds about 550 cells
(section 12.7).

=======================================  =========  ========
Unit                                     Planned    Synthesis
=======================================  =========  ========
Peak detector and allocator              6,300      4,699
Pulse generators, each                   14,000     6,408
Delay line and output stage              2,500      1,303
Kernel engine                            14,000     13,621
Ring, crossings and configuration        3,000      3,737
Top-level glue                                      578
Total                                    53,800     43,161
=======================================  =========  ========

=======================================  ========
Unit                                     Cells
=======================================  ========
Peak detector                            6,000
Allocator                                300
Pulse generator, each                    14,000
Delay line control and output stage      2,500
Kernel engine                            14,000
Ring, crossings and configuration        3,000
Total with G = 2                         53,800
=======================================  ========

10. Verification
================

The bit-exact reference model (``model/``) computes sections 2 and 3 from
these definitions and is checked once against a floating-point IFFT and
window. The self-checking testbench is written from this specification and
the interface document, not from the RTL. Its runs and what each covers are
listed in the Evansite-CFR testbench test plan. The sustained workload
carries a live plan change and prints ``FIGURE samples_per_cycle``,
``FIGURE latency_cycles`` and ``FIGURE regen_cycles``. Every run prints
``FIGURE latency_cycles``, which must be 80 in all of them. The bench takes
the ``clk`` period as an argument, and sign-off runs all of it at each
grade's period, from each grade's design file.

The testbench of release 5.0 is no longer locked. It changes with the
function, is written from this specification and the interface document,
and keeps every earlier run. It plants parity failures from the ports with
``PARITY_CONTROL`` bits 1 and 2, and flips stored bits through its own model
of the 256x34 macro, which works on the RTL and on flat netlists. Its runs
``parity`` and ``parity_engine`` cover the registers, the read-valid rule,
the capture order and the engine's reactions of section 12.

11. Known weaknesses
====================

The weaknesses below were found by probes, runs and reasoning. Where a check
covers an item, the weakness is its margin or what the check leaves out.
Each figure names the run or report that gave it.

11.1 Timing and clocks
----------------------

* The 1.2 GHz grade closes with +27.7 ps of setup at SS on the 2:1 layout,
  on full-adder chains of the detector's squares, and +29.9 ps on the
  derivative, on an engine butterfly. The hold margins of +11.2 and +5.9 ps
  at FF are the same at both grades. All rest on one placement seed and one
  floorplan each, and no RTL step of the grade's plan was tried, since none
  was needed (runs ``speed_grade`` and ``release_4_0``).
* The derivative's worst hold end is a sample input (``in_data[25]`` into
  its input register, +5.9 ps at FF). Its estimate-to-sign-off hold gaps
  reach -22.7 ps at flop data inputs and -14.1 ps on the data ends within
  10 ps of the repair margin, against -17.8 and -9.0 ps on the 2:1 layout
  (``make hold-gap``, run ``release_4_0``). The near-margin gap exceeds the
  7.3 ps that the hold margin's derivation allows for (run ``release_1_1``).
  Sign-off still reads every end positive.
* On the parity part the hold margins of global route (15 ps, 26 ps at SRAM
  inputs) cover the gaps of the ends that repair leaves near them (6.2 ps
  at flop, 12.3 ps at scan and 10.6 ps at SRAM inputs), but not the largest
  gap of any flop or scan input (18.2 and 18.9 ps, on ends estimated at
  53.8 and 46.6 ps). A margin of 20 ps stopped the clock-tree stage's hold
  repair at its cap of buffers. The ECO added no cell, and sign-off reads
  +11.7 ps (run ``closure_parity``).
* The port budgets count from the register whose clock arrival lies
  nearest the mean, which the constraints choose, and a small change of
  the parasitics can move that choice. On the derivative the metal-only
  change of release 4.1 moved it. With every other net held in the route,
  the port paths' slacks shifted by up to 1.8 ps, and sign-off's timing
  read +117.3 ps of setup at SS and +4.8 ps of hold at FF, both more than
  the change's 1 ps below release 4.0's +119.0 and +5.9 ps. The derivative
  therefore keeps the free route (section 8.2). Its hold at FF in
  sign-off is +4.954 ps against the change's goal of +4.9 ps, a margin of
  0.05 ps, on ``in_data[25]``, a path that the change does not touch (run
  ``eco_output_saturated``).
* On the derivative the flag's scan link taps the output of
  ``u_detect.error_high[0][6]`` (``u_detect._00209_``), which now also
  runs to the flag's scan input and grew from 14.5 to 33.6 µm. A detector
  path through that net loses 18 ps of setup at the 1.2 GHz grade, from
  +73.3 to +54.9 ps on the flow's extraction, the least slack through any
  net that the change touches (run ``eco_output_saturated``).
* The hold margins rest on the estimate-to-sign-off gaps of earlier layouts
  (runs ``timing_correlation`` and ``release_1_1``), and a later netlist may
  put a larger gap on an end at the margin. Release 3.0's worst SRAM input
  gap, -27.4 ps, exceeds the 23.9 ps that the margins allow for, on an end
  that sign-off puts 34.3 ps above zero. On the ends within 10 ps of the
  margin the gaps stay inside it (run ``release_3_0``).
* The flow reads output-port hold 11 to 18 ps worse than sign-off does on
  the same parasitics, because the layout tool takes the late arrival of the
  port budgets' reference register for hold (run ``timing_correlation``).
  The error is on the safe side.
* The macro clock leads rest on an aim taken on the placement's parasitics.
  The routed lead came out 2 to 8 ps lower in release 2.0's trials (run
  ``sram_clock_gating``), so the branch is aimed 20 ps above the window's
  floor. At SS the 2:1 layout keeps 13.5 ps above the floor and 12.0 ps
  under the skew limit, and the derivative 13.8 ps (8.6 ps at FF) and
  29.3 ps (run ``release_4_0``). Another netlist can move both.
* The delay line's buffers are sized on the placement's parasitics to meet
  the gated pins' mean arrival. On the routed block their pins arrive 0.1 to
  0.2 ps ahead of that mean at SS and 3.1 to 3.2 ps after it at FF (hand-off
  clock report, flow's extraction).
* The clock-path transition limit of 75 ps is the project's own, set from
  the gates' leaves and the trunk. Sign-off's own clock check holds clock
  pins to 60 ps at TT.

11.2 Floorplan and placement
----------------------------

* The derivative's engine arrangement was chosen at global placement and
  global route, on one seed, between two arrangements (run
  ``wide_floorplan``). Arrangement A was not tuned further (for instance by
  holding the detector west of the engine), and its longer input and
  detector buses were not tried in B. B's input bus is 5.6 mm long in all
  (longest net 103 µm) and holds over 185 ps of setup.
* Starting utilization is taken over the requirements' quarter by third for
  the 2:1 layout, as its outline was fixed at RTL freeze, and over the drawn
  keep-out for the derivative, as its outline was chosen. Each outline's
  settings name the rectangle. Over its drawn keep-out the 2:1 layout reads
  52.52%, outside the check's band.
* The grade's netlist brings the starting utilization on the frozen 2:1
  outline to 52.499%, 0.001 point inside the floorplan check's half point
  around 52%. Any growth of the netlist fails that check, which is why
  release 4.0 changed no RTL (Evansite-CFR design review, WD-2).
* On the 2:1 layout the placer puts the peak detector north of the engine's
  middle columns, away from the gain table at the engine's east end, and
  spreads the delay line's 470 cells of logic from 0.40 to 0.94 W
  (Table 7). The ring interface now sits by its pins on the south edge. The
  floorplan was compared with others on one netlist and one placement seed
  (run ``gain_table_place``), not on release 3.0's.
* The compact layout's global route leaves 71 gcell edges one track over
  in its first full pass, against the gate of 11 that release 5.0 passed
  (Evansite-CFR design review, AR-4). The router's capacity holds, no
  macro-channel edge is over, each edge has free tracks beside it, and
  detailed routing cleared them all. Every edge is horizontal, at the
  spectrum column's west face or over its macros, where only M6 runs
  across and the east banks' read data cross to registers in the west
  strip. The trial build, with the delay line 48 nm further east, left 3,
  a density of 0.65 left 31 and a wider west strip 323, so the count rests
  on placement detail (run ``first_full_pass_compact``).
* On the compact layout the SRAM inputs' largest hold gap between global
  route's estimate and sign-off is 29.2 ps, over their 26 ps margin, so
  their +10.9 ps at FF rests on the margin covering the ends near it (run
  ``first_full_pass_compact``).

11.3 Power and supply drop
--------------------------

* The power estimate takes each macro's access count from release 1.2's
  workload activity, and the grade's takes the workload's length at 1.2 GHz
  from the grade's first sign-off run. The measured power rests on the
  SRAMs' typical, abstract views. The IR configuration adds the
  requirements' figures to each macro's own workload power at the grade's
  clock, an upper bound, not the stated case. It leaves the chip 0.48% of
  each rail on the 2:1 layout and 1.18% on the derivative (run
  ``release_4_0``).
* The IR drop is taken with ideal supplies on the M9 pins. Real bump
  positions would raise it.

11.4 Verification and sign-off
------------------------------

* Sign-off's RTL check matches the generators' product registers only as
  moved registers (``[[retimed]]``), because its reader names them with lane
  and product index run together. The equivalence checks prove them. The
  RTL check rests the generators' result registers on 20,000 random cycles
  instead of a proof: 1,726 of its 24,792 compare points on the 2:1 layout
  (run ``release_3_0``) and 1,725 on the derivative (run ``release_4_0``).
  The equivalence check proves the netlist after scan stitching and the
  spares stage, not after global placement, because the scan inputs are
  open before stitching.
* Two mutants of the control logic survive: the write-data register of the
  engine's table port loading outside a request (``cfr_kernel_engine.sv``
  line 235) and the reset value of an allocator busy count
  (``cfr_allocator.sv`` line 86). The testbench test plan gives the cycle
  counts that mask each at the ports, resets in every cycle of a table write
  included (Evansite-CFR testbench test plan, section 6.1).
* Of 35 mutants of the peak-missed lines, 3 survive the bench. One is
  equivalent, one is caught only by the simulation-only assertion
  ``peak_missed_event_wins``, and one (the clear without ``~cancel``)
  differs only when a ring reset cancels a clearing write in its execute
  cycle, which no run does (Evansite-CFR testbench test plan, section 6.2).
  An event in the cycle of the clearing write is checked by that assertion
  alone, not at the ports, in gate-level simulation or on sign-off's
  mutants.
* After a clearing write of the peak-missed flag that is refused or cut by
  a ring reset, the scoreboard accepts a zero in bit 4 until the next
  acknowledged clear, and reads that span a core reset are not judged.
* The testbench's answer bound keeps one ring edge and one ``clk`` edge of
  crossing uncertainty, so an answer up to one ring edge late passes (more
  for a refused table access, or a gain-table access that did not wait).
  The cycle in which the table port opens after a plan change is checked by
  a simulation-only assertion, not at the ports.
* Sign-off's DRC samples 68 of the 2:1 die's 338 windows and 71 of the
  derivative's 352 (run ``release_4_0``).
* The regeneration worst case of Table 3 (section 3.4), a command behind
  three held gain-table accesses whose pass a second command repeats, is
  derived and not run by the testbench, whose longest polled regeneration
  is 3,125 cycles at the base part and 3,185 at the grade
  (test ``engine_states`` in run ``release_5_0``).

11.5 Hand-off and spare cells
-----------------------------

* The hand-off constraints name a different reference register for each
  corner, selected by ``handoff_corner`` (Evansite-CFR integration notes,
  section 5).
* The abstract has no OVERLAP layer, since the kit's technology LEF defines
  none, so the chip must allow the PLL to overlap the block's outline inside
  the keep-out.
* Spare clusters cover every unit's strays, 60 clusters on the 2:1 layout
  where the tile rule alone gives 47, and the spare cells are 1.9% of the
  placed cells (run ``release_3_0``). Two metal-only changes have been
  made with spares: release 1.2 in the configuration unit of release 1.1's
  layout, and release 4.1 on both release 4.0 layouts, with a
  configuration cluster and, for the detect, generator and output-stage
  clusters (section 8.2). The reach of the other units' clusters is
  untried, and unused spare flops are fixed but not held from resizing.
  The metal-only stage has run for this change alone (run
  ``eco_output_saturated``). Its planner stands in the change's folder and
  is written for the output-saturated flag, so a later change brings its
  own.
* The gate plan budgets each new path with the kit's average wire estimate
  (32.3 Ω and 0.173 fF a µm). The event path's budget came out 4 ps below
  its routed slack at the grade on the 2:1 layout and 41 ps below on the
  derivative, whose event net is longer, while the register select path
  came out 36.6 and 28.5 ps above its routed slack (section 8.2, Tables 25
  and 26, run ``eco_output_saturated``). The budgets are estimates, not
  bounds.
* The stage holds every other net in the route only where the free route
  moves a net outside the plan, so the two layouts of release 4.1 were
  routed differently: the 2:1 layout with every other net held, the
  derivative free (section 8.2, run ``eco_output_saturated``).

11.6 Table parity
-----------------

* The kernel macros and the IFFT buffers are not protected (section 12.6).
  The kit has no 128-word macro wider than 64 bits, and the buffers are
  rewritten in every run. An upset in an active kernel therefore distorts
  every pulse until the next plan change swaps in a new kernel, and no
  register shows it. An upset in a buffer during a run spoils that run's
  kernel alone.
* Each parity bit covers 16 data bits, so an even number of flipped bits
  in one half passes unseen. The code holds no address, so a read from a wrong row whose word
  matches its parity passes too.
* ``PARITY_ERROR`` holds one failure. Failures counted while bit 6 is set
  are not recorded, and nothing counts them.
* The detector uses a failed gain and the ring returns a failed word as
  stored (section 12.5). The ports never show the parity bits themselves,
  so the failing half is known only from ``PARITY_ERROR``.
* The check rests on the host. It is off after power-up and after every
  ``rst_n`` until the host sets ``PARITY_CONTROL`` bit 0, and set before
  all three tables are loaded it reports the unknown words left from
  power-up.
* A stored upset fails every run that reads the word until the host
  rewrites it, so a command that joins such a run is not completed by the
  full run that follows.
* A command that joins a failing run four edges behind the command that
  started it completes 5,831 cycles after its send at the base part and
  5,834 at the grade, 169 and 166 under the bound (section 12.5, Table 33).
  That holds only while the joining command waits in the command crossing
  for no other command and no further command executes in the full run's
  window pass. Sent right behind a first command that waits behind held
  gain-table accesses, it waits as long as they do, and the reference model
  gives 5,937 cycles at the base part and 5,936 at the grade behind one
  access held for its 128 pairs, and 6,056 and 6,053 behind two, over the
  bound. A further command in the full run's window pass repeats that pass
  and adds 269 cycles (6,100 and 6,103), even when it keeps the host's
  spacing from the joining command. Each case needs two plan-change
  commands closer than the host's 3,000 cycles, and the testbench runs none
  of them.
* A ring read that has executed before ``ring_rst_n`` reaches the core is
  still checked, even when the reset arrives before its macro read, so bit
  6 may be set by a read that is never answered (Evansite-CFR interface,
  Table 7).
* The 256x34 macro's timing, clock pin and energy rest on the kit's
  abstract, typical-only views.
* Two existing paths gained logic for the function: the engine's
  next-state logic of WINDOW takes the failed pass (+481 ps of slack at
  the grade's ideal clocks), and the register read multiplexer takes the
  two new registers. The check's own trees add only a load to each
  macro's read data.
* The capture order among the four spectrum banks compares row bits 7:6
  alone, which holds because a stage-0 group reads points 256 apart and a
  ring read touches one bank. A simulation-only assertion guards it. One
  branch of it cannot be reached and stays uncovered.
* Of the 172 mutants of the new lines (``make parity-mutants``), 14 survive
  and are listed: from the ports they behave as equivalents, as the
  testbench plan argues for each, but none is proved. One of them
  (``macro_scan_ignored``) changes only scan mode, which the bench never
  enters.
* The port-opening assertion accepts an opening with kernel-ready clear in
  the cycle engine busy falls only after a counted engine failure; the
  configuration unit cannot see the exact cycle the failed pass ends, so
  that cycle is not checked there (the bench checks it from the ports).
* ``PARITY_CONTROL`` bits 1 and 2 cannot change in the cycle before, of or
  after a table write's macro edge from the ring, since commands execute
  at least 6 edges apart. The bench covers the nearest spacing on both
  sides and ``rst_n`` in those cycles. The bench checks the ring reset's
  edge C only at its nominal edge, since the simulator's synchronizers
  never resolve late. The core-in-reset qualification of a read cannot be
  reached from the ports.

12. Table parity (release 5.0)
==============================

The spectrum, twiddle and gain tables are loaded once by the host and then
read for hours, so a flipped bit in one of them would corrupt every kernel
or every gain that uses it with no sign at the ports. Release 5.0 stores two
parity bits with every word of these six macros, checks them at every read
and reports a failure in ``STATUS`` bit 6, with the failing word in
``PARITY_ERROR`` (Evansite-CFR interface, section 4.3). A run without a
failure behaves as in release 4.1, cycle for cycle. The latency of 80
cycles, the throughput, the ring's answer bounds and every other register
are unchanged.

12.1 Stored code and writer
---------------------------

Bit 32 of a stored word is the even parity of data bits 15:0 and bit 33
that of bits 31:16, so the 17 bits of each half XOR to zero. The tables have
one writer, the table write of a ring command, which the configuration unit
passes to the engine's table port (spectrum and twiddles) or to the
detector's gain-table port. The engine writes only the ping-pong buffers and
the shadow kernels. Both parity bits are formed from the registered write
word and stored with it at one edge, so a word and its parity never
disagree because of a reset or a cancelled command.

``PARITY_CONTROL`` holds three fields, all zero after ``rst_n``. Bit 0
enables the check. Bit 1 inverts bit 32 and bit 2 inverts bit 33 of every
table write whose macro write takes place while the bit is set, so the host
and the testbench can plant a failure from the ports. A planted word fails
at every read until it is written again with the bit clear.

12.2 Readers and the read-valid rule
------------------------------------

Since release 2.0 each macro is clocked only in the cycles in which it is
accessed (section 5.1), and between accesses its output holds the last word.
The detector registers that held word again in every cycle. A check is
therefore counted only for a real read, one in which the macro's chip
enable is high and its write enable low. A read-valid bit, set from those
two enables, travels beside the read address to the check, so a held word,
a write and the word that the macro returns during a write are never
checked. Table 29 gives the readers and when each really reads.

==================  ===========  ===================================================  ====
Reader              Table        Real reads                                           Code
==================  ===========  ===================================================  ====
Engine, IFFT        spectrum     stage 0, four words a cycle, each word once a run    2
Engine, IFFT        twiddles     the butterfly cycles of the ten stages               2
Engine, window      twiddles     one entry a cycle for taps 0 to 255, the word of     2
                                 tap 0 read but not used (section 3.3)
Detector            gain table   the lookup of a qualified peak that finds the port   1
                                 free
Ring                any of the   a ring read command, of the spectrum or twiddles     0
                    three        only in IDLE or READY, of the gain table in a
                                 lookup cycle left free (section 2.6)
==================  ===========  ===================================================  ====

Each check's parity trees take the macro's read data, which the data path
registers directly (section 6). They add at most one gate input to an
existing net and no gate to an existing path. The result of each half is
registered with the read-valid bit and the read address, and the
registered result sets bit 6 and loads ``PARITY_ERROR``. A read is counted
only if ``PARITY_CONTROL`` bit 0 is set in the cycle in which its result is
registered and the core is not in reset. The macro reads at edge M, the result is registered at M + 1, and
bit 6 and ``PARITY_ERROR`` change at M + 2. The interface document gives
these edges for each reader in terms of the ports (Evansite-CFR interface,
section 4.3).

12.3 Enabling the check
-----------------------

The tables hold no defined value after power-up (unknown in four-state
simulation), so after power-up the host sets ``PARITY_CONTROL`` bit 0 only
once it has written every word of the three tables: 1,024 spectrum words,
256 twiddles and 256 gains. Gain-table entries that no peak reaches are
read by no one but the host, yet they must be written too, since a ring
read of them is checked.

``rst_n`` clears ``PARITY_CONTROL``, ``PARITY_ERROR`` and ``STATUS`` bit 6,
so the check is off after a core reset. It leaves the tables and their
parity bits as they were (section 4), so the host may set bit 0 again
without reloading. ``ring_rst_n`` alone leaves all three registers, and the
engine's and detector's reads are still checked while the ring is in reset.
In scan shift the wrappers hold every chip enable low, so the tables keep
their words and parity bits through a scan test.

12.4 Failures and capture
-------------------------

A half whose 17 bits XOR to one fails. A read fails when either half fails,
and a counted failure sets bit 6. In the cycle in which bit 6 is set from
clear, or in which a clearing write of bit 6 meets a new failure,
``PARITY_ERROR`` takes the new failure: the ring address of the failing
word (0x1000 + f for spectrum word f, 0x1400 + k for twiddle k, 0x1800 + i
for gain entry i), one bit for each half that failed, and the reader's code
of Table 29. Otherwise it holds, also after a clearing write with no new
failure.

The results of several reads can be registered in one cycle. The engine's
stage 0 reads four spectrum words and a twiddle a cycle, and a detector
lookup can meet the engine's reads or a ring read of the spectrum or
twiddles. A ring read never meets an engine read, since the table port is
refused while the engine runs, and a ring read of the gain table never
meets a detector lookup, since a ring gain-table access takes a lookup
cycle. Of the failures registered in one cycle, ``PARITY_ERROR`` takes the
one with the lowest ring address: the spectrum before the twiddles before
the gain table, and among spectrum words the lowest f. Both half bits are
those of the captured word.

12.5 Reactions
--------------

Table 30 gives what a counted failure does besides setting bit 6.

=========================  =====================================================================
Failing read               Outcome
=========================  =====================================================================
Engine, stage 0 or IFFT    buffer B's result is failed until the next IFFT starts, so every
                           pass that reads it fails
Engine, window pass        that pass is failed
Detector                   the gain is used as read. Any 16-bit gain is below one, so the pulse
                           removes at most the peak's own amplitude and the output stage
                           saturates. Withholding the grant would lengthen the one-cycle
                           qualification and allocation path (section 2.3).
Ring                       the answer carries the 32 data bits as stored
=========================  =====================================================================

A pass that ends failed writes the shadow kernels but does not set
kernel-ready. It ends at the edge at which it would otherwise have set
kernel-ready, 2,902 edges after the command's execute edge for a run that a
command starts in IDLE or READY (Evansite-CFR interface, section 4.3). No
swap follows, the kernel in service stays, ``STATUS`` bit 0 and the swap
count are unchanged, and ``REGEN_CYCLES`` keeps its value. What
follows depends on the commands that executed after the failing run started,
those that section 3.4 would complete by a repeat of the window pass or by
the pass in progress:

* With such a command, a full run (IFFT, WAIT, WINDOW) with the latest
  command set starts when the failed pass ends, in place of any repeat.
  Engine busy stays set and the table port stays closed. A repeat of the
  pass alone would read buffer B, which holds the failed result, and set
  kernel-ready on a corrupted kernel.
* With none, the engine returns to IDLE, engine busy clears and the table
  port opens with kernel-ready clear. The host therefore waits for
  ``STATUS`` bit 2 to clear, not for bit 1 (Evansite-CFR interface,
  section 5.1). The simulation-only assertion on the cycle in which the port
  opens takes this case as well.

A command in the last cycle of a failed pass counts as a command in WINDOW,
so a full run follows. Every command that joins a failing run is completed
by the same kernel-ready. With X1 the execute edge of the command that
started the run, the failed pass ends at X1 + 2,902 (Evansite-CFR interface,
section 4.3), one edge later if a command executed in the cycle in which
the pass would have started, and the full run sets kernel-ready 2,901 edges
after that. The full run is one edge shorter than a run that a command
starts, because the engine enters IFFT at the pass's end directly and not
through the command register. Table 3 (section 3.4) gives a run's 2,902
edges.

A joining command therefore waits longest when it executes as early as it
can, four edges after the first command (Evansite-CFR interface, section
5.1), which is far closer than the host's spacing of 3,000 cycles allows.
Under that spacing a command joins a failing run only when the command
before it has waited in the command crossing behind gain-table accesses,
and it then completes within 3,192 cycles of its send at the base part and
3,189 at the grade, or 269 cycles later if a further command repeats the
full run's window pass. A command that executes in the failing run's WAIT
or window pass is completed at most 3,171 edges after its execute edge.

The requirement counts ``clk`` cycles of the part's own clock, from a
command's send to the edge that sets kernel-ready (section 3.4). Table 33
gives the worst case, a command that executes four edges behind the first
and waits in the command crossing for no other command. Its crossing is that
of Table 3.

=====================================================  ==========  ==========  =============================
Term, in ``clk`` edges                                 941.176 ps  833.333 ps  Source
=====================================================  ==========  ==========  =============================
send to the execute edge, with the late edge           32          35          section 3.4, Table 3
first command's execute edge to the failed pass's end  2,902       2,902       interface, section 4.3
less the distance of the two execute edges             -4          -4          interface, section 5.1
full run after the failed pass                         2,901       2,901       this section
send to kernel-ready                                   5,831       5,834
margin under 6,000                                     169         166
=====================================================  ==========  ==========  =============================

The reference model's parity check simulates the crossing at 61 phases of
the two clocks and the engine with the second command at 68 edges of the
failing run, every edge of its first 24 and of the ends of its IFFT and its
pass among them, and gives the same 5,831 and 5,834 cycles, or 5,830 and 5,833 with
synchronizers that resolve at once, as they do in simulation. It fails if
either figure exceeds 6,000 or departs from Table 33. The testbench places
the second command four edges behind a first command held behind a
gain-table read, and measured 5,830 cycles at the base part and 5,833 at
the grade (run ``release_5_0``), with synchronizers that resolve at once,
and asserts at most 6,000. A command
that itself waits in the crossing, or a further command in the full run's
window pass, lengthens the figure, and section 11.6 lists those cases.

A host sees kernel-ready on the ring only in the answer to a ``STATUS``
read that executes after the edge that sets it. The answer enters the
response crossing one edge later and leaves in the first free pair of slots
once its pointer has crossed (Evansite-CFR interface, section 2.3), so a
polling host sees completion up to one poll and that crossing later, about
60 to 150 cycles. The testbench's polled figure, from the send to the
answer that first shows kernel-ready, is therefore an upper bound and not
the figure of Table 33.

A stored upset fails every run that reads its word, so the full run fails
too unless the host has rewritten the word in the meantime. The engine then
returns to IDLE with kernel-ready clear, and no further run is started for
the commands that the full run served. The host reads ``PARITY_ERROR``,
rewrites the failing word and sends a new plan-change command.

12.6 Memories
-------------

Table 31 gives the memories of the parity part with G = 3, 21 macros.

=========================  =====  ======================  ========================  ====================
Memory                     Count  Macro                   Wrapper                   Requirements
=========================  =====  ======================  ========================  ====================
Kernel spectrum            4      ``fakeram7_256x34``     ``cfr_sram_256x34``       4 x 256x32
Twiddles                   1      ``fakeram7_256x34``     ``cfr_sram_256x34``       1 x 256x32
Gain table                 1      ``fakeram7_256x34``     ``cfr_sram_256x34``       1 x 256x32
IFFT ping-pong             8      ``fakeram7_256x32``     ``cfr_sram_256x32``       8 x 256x32
Active and shadow kernels  6      ``fakeram7_128x64``     ``cfr_sram_128x64``       2 x 128x64 a
                                                                                    generator
Delay line                 1      ``fakeregfile_128x64``  ``cfr_sram_2clk_128x64``  1 x 128x64, two-clock
=========================  =====  ======================  ========================  ====================

The requirements give the spectrum, twiddle and gain tables as 256x32
macros. The parity part departs from them for its own part only, and holds
these three tables in ``fakeram7_256x34`` macros to carry the two parity
bits. Every other memory is as the requirements give it, and releases 1.0
to 4.1 keep 256x32 tables. The wrapper ``cfr_sram_256x34`` is built as
``cfr_sram_256x32``, with its own ``cfr_clock_gate`` (``MACRO_LEAF``) and
``ce & ~scan_en`` on the macro's chip enable, and 34-bit write and read
data. In the kit's views the 256x34 macro has the timing, clock pin and
energy of the 256x32, so sections 6 and 7.1 hold for it, and its LEF box is
8.93 x 42.00 µm against 8.36 x 42.00 µm. The testbench has its own model of
the macro, which holds and returns words as the 256x32 model does and lets
the bench flip one stored bit of a given macro, address and bit.

The kernel macros and the IFFT buffers are not protected. The kit has no
128-word macro wider than 64 bits, and the buffers are rewritten in every
run (section 11.6).

12.7 Size and outline
---------------------

The check is estimated at about 550 cells and 100 µm², with about 150
flops. It holds twelve 17-bit read trees (four spectrum words, one twiddle
and one gain word, two halves each) and two 16-bit trees for the write. The
flops hold the read-valid bits, the parity bits read, the read addresses
carried to the registered results, the 20-bit capture register and the
three control fields. The first synthesis of the part counts the cells
against this estimate (run ``first_synthesis_parity``): the units that
hold the check grew by 593 cells and 151 flops, 94.0 µm² of cells.

The outline is the 2:1 rectangle of the requirements, sized from the
synthesized netlist at this part's RTL freeze by 52% starting utilization
over the core less the keep-out, a quarter of the width by a third of the
height at the north-east corner, with release 3.0's core margins of
4.32 µm east and west and 2.16 µm north and south. The floorplan and its
check count each macro by its LEF box: a ``fakeram7_256x34`` takes
375.1 µm² against 351.1 µm², so the six add 143.6 µm² and the 21 macros
take 7,507.1 µm². Release 4.0's 2:1 die holds 52.50%, not 52%, so with about
100 µm² of new cells the part needs about 458 rows. Table 32 gives the
estimate and the outline fixed at freeze (run ``rtl_freeze_parity``). The
cell area is counted as the floorplan counts it, each flop as its scan
twin. The drawn keep-out is the requirements' rectangle from 0.75 W and
2/3 H, snapped down onto the site and row grid, so it reaches the die's
north-east corner from (192.348, 85.320) µm; the starting utilization is
taken over the core less the unsnapped rectangle from (192.375, 85.500) µm.

=============================  ===================================  =========================
Item                           Estimate                             At RTL freeze
=============================  ===================================  =========================
Macros, by LEF box             7,507.1 µm², 21 macros               7,507.1 µm²
Cells after scan               release 4.0's and about 100 µm²      7,207.3 µm² (+103.8)
Rows                           about 458                            459
Die                            256.0 to 256.5 x 128.0 to 128.25 µm  256.500 x 128.250 µm
Die area over release 4.0's    700 to 830 µm² (32,070.3 µm²)        825.8 µm² (32,896.125)
Keep-out                       a quarter of W by a third of H       64.152 x 42.930 µm
Starting utilization           52%                                  52.01%
=============================  ===================================  =========================

The die area is a goal of the part's locked limits from the freeze on
(32,891 to 32,901 µm², judged in run ``closure_parity``), and the
floorplan check holds the starting utilization to it. The pins keep their
edges. The floorplan keeps release 4.0's 2:1 arrangement (section 7), which
the floorplan script derives from the macro list with the wider macros: the
engine's columns in the south-west, each stack of one master, the gain
table at the engine's east end beside its readers, the kernel macros in
facing columns north of the generators and the delay line in the
south-east corner. Macro pins, pin placement and the abstract are chosen
afresh and then held. The six macros' clocks are gated by their own access,
as in release 2.0, and the tree, the SRAM branch and its lead aim are built
for this placement and must meet every clock target of section 6 on their
own. Spares, eight scan chains within one flop, the grid on M8 and M9 and
the hand-off views follow the flow of release 4.0, with views named
``evansite_cfr_parity.*`` (Evansite-CFR integration notes, section 15).

13. Compact layout (release 6.0)
================================

Release 6.0 lays release 5.0's netlist out a second time, on a 2:1 outline
15% smaller in area, for chips that take the smaller die. This section
describes the compact layout as the floorplan script sets it up (run
``compact_floorplan``), before its layout is built. Figures of its trial
placement and global route are recorded in run ``compact_floorplan``, and
those of its first full pass in run ``first_full_pass_compact``.

13.1 Purpose and departure
--------------------------

A node carries four slices and pays for the die of each. The parity part's
layout places its cells at 42.7% of the rows' area at global placement and
47% after repair, so the same cells fit a smaller die. The RTL stays frozen
at ``987fcbe``, and the synthesized netlist is release 5.0's, byte for byte.
The function, the ports, both grades, the port budgets, the layers and every
clock, cell, power and IR target are those of release 5.0.

The requirements fix 52% starting utilization. The compact layout departs
from that figure on purpose, for its own outline only, since recovering area
is its purpose. Release 5.0's layout, the parity part's 2:1 outline of
256.500 x 128.250 µm at 52.01% (section 12.7), stays in the project. It is
built and signed off in every release run, keeps its abstract byte for byte
and still meets 52%. A chip takes one of the two outlines. Every other
floorplan requirement holds on the compact layout: the 2:1 outline, the
keep-out at the north-east corner, the pins' edges, signals on M1 to M7 and
power on M8 and M9.

The compact layout is built with ``OUTLINE=evansite_cfr_compact`` in
``build/compact``, its cell is ``evansite_cfr`` and its views are named
``evansite_cfr_compact.*``. It is signed off in three configurations, as the
parity part is: ``evansite_cfr_compact`` (base part),
``evansite_cfr_compact_1200`` (1.2 GHz grade) and
``evansite_cfr_compact_1200_ir`` (the grade at the requirements' macro IR
figures, section 7.2).

13.2 Outline and aim
--------------------

The aim is 422 rows with release 3.0's margins of 4.32 µm east and west and
2.16 µm north and south. Table 34 gives the outline beside that of release
5.0.

=========================  ===============================  ===============================
Item                       Release 5.0 layout               Compact layout
=========================  ===============================  ===============================
Rows                       459                              422
Die                        256.500 x 128.250 µm             236.520 x 118.260 µm
Die area                   32,896.1 µm²                     27,970.9 µm², 15.0% less
Core                       247.860 x 123.930 µm             227.880 x 113.940 µm
Keep-out                   64.152 x 42.930 µm               63.342 x 42.390 µm
                           from (192.348, 85.320)           from (173.178, 75.870)
Global placement density   0.62                             0.70
=========================  ===============================  ===============================

Density, not the fit of the macros, sets the outline (Evansite-CFR design
review, AR-1). Cells can only be placed in the rows left outside the
keep-out, the macros, their 2 µm halos and the blocked channels, which come
to about 12,450 µm² at the aim. The synthesized cells take about 58% of them
at global placement and about 64% after repair, against 42.7% and 47% in
release 5.0. At 414 rows (65% starting utilization) they would take 62% and
68%, above the placement density of 0.62 that release 5.0 uses, which is why
65% is not the aim. The compact layout sets its own global placement density
of 0.70 in its outline settings.

The layout steps to 430 rows (a die of 240.840 x 120.420 µm, 29,002.0 µm²,
with the cells at about 55% of the rows at global placement) only if the
trial shows that the aim fails the routing gate of section 13.6 for a cause
that more rows cure. The locked limits hold a ceiling of 29,010 µm² on the
die now, the least recovery accepted (11.8%). The chosen outline's exact die
joins them as a goal when the outline is fixed, after its first full pass
routes clean in all three configurations.

13.3 Keep-out
-------------

The keep-out must hold two rectangles at the north-east corner of the die:
the requirements' quarter of the width by a third of the height of this die
(59.13 x 39.42 µm), and the 63.342 x 42.390 µm that the sample-clock PLL was
given in releases 1.1 to 3.0, which does not shrink with the block (release
4.0's rule, section 7.3). The PLL's rectangle contains the other, so the
union is the PLL's rectangle, from x = 173.178 µm and y = 75.870 µm to the
die's north-east corner. Its edges fall on the site grid (0.054 µm) and the
row grid (0.270 µm). It holds no cell, no macro and no shape on M1 to M7.

13.4 Starting utilization
-------------------------

Starting utilization is given on two bases, over the core less the keep-out
as drawn and over the core less the requirements' unsnapped quarter by
third, the basis on which release 5.0's outline was fixed at RTL freeze
(section 12.7). The floorplan script counts 7,206.0 µm² of cells after scan,
each DFFHQN as the SDFH that replaces it, and 7,507.1 µm² for the 21 macros
by their LEF boxes. Table 35 gives both layouts' figures on both bases (run
``compact_floorplan``).

=========================================  ===================  ===================
Basis                                      Release 5.0 layout   Compact layout
=========================================  ===================  ===================
Core less the keep-out as drawn            52.03%               62.37%, checked
Core less the unsnapped quarter by third   52.01%, checked      61.50%
Floorplan check's target                   0.52                 0.6237
=========================================  ===================  ===================

The floorplan check holds each layout to its own figure, marked checked in
the table, within 0.005 of its target.

13.5 Arrangement, extents and channels
--------------------------------------

The compact layout keeps release 5.0's arrangement (Table 6 and section
12.7). The engine macros stand two high in the south from 0.15 W, the gain
table back to back with the engine's east column, the kernel macros two high
in the north against the keep-out and the delay line in the south-east
corner. Arrangement B, with the kernel macros one high along the north edge
over the engine, was dropped, since its kernel row would have to start by
x = 56.5 µm and would leave the engine's logic no strip north of its macros
(Evansite-CFR design review, AR-3). The floorplan script derives the extents
again for this die from the macro list, taking each macro's size from the
database.

A blocked channel is made as wide as the routes through it need. Every
signal net on the pins of the macros that face a channel leaves it along its
length, on M3, M5 and M7 (pitches of 36, 48 and 64 nm). The tracks of those
layers across the channel, less the router's adjustment of a quarter, are
its capacity. Each channel is made, in steps of 0.1 µm, just wide enough
that its pin nets take at most 63.4% of its capacity. That is the share with
which the fullest channel of release 5.0, the kernel channel with 424 nets
on 669 tracks of capacity, routed clean. Table 36 gives the channels of both
layouts, with widths in µm and capacity in tracks (run
``compact_floorplan``).

==========================  ====  =======  ========  =====  =======  ========  =======
Channel                     Pin   5.0      5.0       5.0    Compact  Compact   Compact
                            nets  width    capacity  fill   width    capacity  fill
==========================  ====  =======  ========  =====  =======  ========  =======
Engine 1                    236   9.80     471.8     0.500  7.80     374.2     0.631
Engine 2                    242   9.80     471.8     0.513  8.00     384.8     0.629
Engine 3, by the twiddles   197   9.80     471.8     0.418  6.50     312.0     0.631
Kernel                      424   13.90    669.0     0.634  13.90    669.0     0.634
==========================  ====  =======  ========  =====  =======  ========  =======

Table 37 gives the resulting macro extents at the aim. The engine's west
edge is 0.15 W on the site grid.

===========================  ======================  ======================
Macros                       x (µm)                  y (µm)
===========================  ======================  ======================
Engine, two high             35.478 to 102.578       2.160 to 86.640
Twiddle column, one high     109.078 to 118.008      2.160 to 44.160
Gain table                   118.008 to 126.938      2.160 to 44.160
Kernel row, two high         109.118 to 173.178      72.384 to 116.064
===========================  ======================  ======================

The engine's two-high columns reach y = 86.64 µm, above the kernel row's
south edge, so the kernel row must start east of them. It stands over the
twiddle column and the gain table, which are one high. The plan's figures of
about 7.5 µm for each engine channel and 4.8 µm for the kernel channel kept
release 5.0's fractions, with the kernel row from 0.5 W (Evansite-CFR
architecture, section 18). The count shows that the kernel channel needs
13.9 µm, so the kernel row moves west over the twiddle column and the gain
table, and its west end is limited to 0.45 W.

13.6 Expected figures and routing gate
--------------------------------------

The smaller die shortens the sample path and the shadow-write bus by about
20 µm. The ``clk`` root beside the keep-out lies about 291 µm in x plus y
from the south-west corner, against about 320 µm in release 5.0, where
insertion delay was 300.4 ps and skew 58.6 ps at SS (run ``release_5_0``).
In the same run release 5.0 had +22.1 ps of setup slack at SS at the
grade. Congestion detours and the denser placement, not wire length, are
therefore the timing risk.

The static IR drop at the requirements' macro figures was 1.79% in release
5.0 (run ``release_5_0``), and release 3.0's 2:1 layout gave 2.52% (run
``release_3_0``). The higher current density may raise it towards the 3%
limit, so it is judged on the first full pass before the outline is fixed.

The clock tree, its SRAM branch and lead aim, the spare cells (about 2% of
cells), eight scan chains balanced within one flop and the grid on M8 and M9
at release 5.0's pitches are laid out afresh on the compact placement, and
must meet the targets of sections 5, 6 and 8 on their own. The kit's scan
flop drives the chain from an inverted output, so a chain's length sets its
polarity, and the compact layout's chains may differ from release 5.0's in
both (Evansite-CFR design review, AR-5). The integration notes give the
compact layout's own chain table.

Detailed routing starts only when global route meets the gate that release
5.0 passed (run ``first_full_pass_parity``, and Evansite-CFR design review,
AR-4):

* the router's capacity is never exceeded,
* no gcell edge in a macro channel is over its adjusted capacity,
* at most 11 other gcell edges are one track over, each with free tracks
  beside it.

13.7 Trial, first full pass and outline
---------------------------------------

The trial at the aim (run ``compact_floorplan``) placed the cells at 56.5%
of the rows at global placement and 62.7% after repair, measured as the
placer counts the rows left for cells (12,726 µm²), against 42.9% and 47.5%
on release 5.0's outline. No 5 µm bin reached 85%. Global route met the
gate of section 13.6 with 3 edges one track over, outside the channels,
and the setup estimate at SS was +26.1 ps at the grade after placement and
+9.1 ps at global route. The layout therefore stayed at 422 rows.

The first full pass (run ``first_full_pass_compact``) routed clean in all
three configurations and gave SIGNOFF PASS in each, with setup at SS of
+129.6 ps at the base part and +21.8 ps at the grade, hold at FF of +10.9
ps, and static drop of 1.21% and 1.36% on the workload and 2.18% at the
requirements' macro figures. Its global route left 71 edges one track over
at the spectrum column's west face, over the gate's 11, which detailed
routing cleared (section 11.2). Table 38 gives the outline, fixed on that
pass.

=========================================  ============================
Figure                                     Compact layout
=========================================  ============================
Rows                                       422
Die                                        236.520 x 118.260 µm
Die area                                   27,970.855 µm², 15.0% below
                                           release 5.0's 32,896.125 µm²
Core                                       227.880 x 113.940 µm
Keep-out                                   x from 173.178 µm, y from
                                           75.870 µm to the die's
                                           north-east corner
                                           (63.342 x 42.390 µm)
Starting utilization, keep-out as drawn    62.37%
Starting utilization, quarter by third     61.50%
=========================================  ============================

The exact die is to join the locked limits of the compact configurations
as a goal. Closure, the hand-off views' notes and the release follow.
