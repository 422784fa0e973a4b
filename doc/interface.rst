.. ============================================================================
.. interface.rst : ports, ring protocol and registers of Evansite-CFR
.. ============================================================================

==========================
Evansite-CFR interface
==========================

1. Ports
========

Evansite-CFR has two clock domains, ``clk`` for the sample path and the
kernel engine, and ``ring_clk`` for the configuration ring. Every output is
driven from a register. Table 1 lists the ports. A budget is the external
delay given to the port, counted from the mean clock arrival at the
registers. Every input is assumed driven by ``BUFx2_ASAP7_75t_L`` and every
output loaded with 5 fF.

==================  =====  =====  ==========  =======================  ============
Port                Dir    Width  Clock       Edge                     Budget
==================  =====  =====  ==========  =======================  ============
``clk``             in     1                  north, beside keep-out
``rst_n``           in     1      async       south
``in_valid``        in     1      clk         west                     376 ps
``in_data``         in     64     clk         west                     376 ps
``out_valid``       out    1      clk         east, below keep-out     423 ps
``out_data``        out    64     clk         east, below keep-out     423 ps
``frame_sync``      in     1      clk         south                    518 ps
``ring_clk``        in     1                  south
``ring_rst_n``      in     1      async       south
``ring_in_valid``   in     1      ring_clk    south                    4.0 ns
``ring_in_sop``     in     1      ring_clk    south                    4.0 ns
``ring_in_data``    in     32     ring_clk    south                    4.0 ns
``ring_out_valid``  out    1      ring_clk    south                    4.0 ns
``ring_out_sop``    out    1      ring_clk    south                    4.0 ns
``ring_out_data``   out    32     ring_clk    south                    4.0 ns
``scan_en``         in     1      static      north                    0 in function
``scan_in``         in     8      clk (scan)  north, west of ``clk``   50% of period
``scan_out``        out    8      clk (scan)  north, west of ``clk``   50% of period
==================  =====  =====  ==========  =======================  ============

The sample format, the latency of 80 cycles and the behaviour of
``frame_sync`` are given in the specification (Evansite-CFR specification,
section 2). ``scan_en`` is held low in functional operation.

2. Configuration ring
=====================

2.1 Packets
-----------

The ring carries two-word packets, one word a ``ring_clk`` cycle. The first
word is the header and has ``sop`` high. The second is the data word, in the
next cycle. A word with ``valid`` low is idle, and no idle word falls inside
a packet. Table 2 gives the header fields.

=======  =========  ===========================================================
Bits     Field      Meaning
=======  =========  ===========================================================
31:28    hop        0 for a command addressed to this slice
27:24    opcode     0x1 write, 0x2 read, 0x8 acknowledge, 0x9 read data,
                    0xA not accepted
23:16    tag        chosen by the host, returned in the answer
15:0     address    word address (section 3)
=======  =========  ===========================================================

A command is a write or a read. Its data word carries the write data, and is
ignored for a read.

2.2 Forwarding and answers
--------------------------

A packet whose hop field is zero and whose opcode is write or read is for
this slice and is taken off the ring. Its two slots leave as idle words.
Every other word is forwarded exactly two ``ring_clk`` cycles after it
arrived (sampled at edge n, driven after edge n + 2), with the hop field of a
header decremented modulo 16.

Every command for this slice is answered exactly once, by one answer packet:

==================  ============  ============================================
Command             Answer        Data word
==================  ============  ============================================
write, executed     0x8           zero
read, executed      0x9           the word read
refused             0xA           zero
==================  ============  ============================================

The answer header carries hop 0xF, the opcode above, and the tag and address
of the command. Answers leave in the order of their commands. An answer goes
into two consecutive output slots whose input words two cycles earlier were
both idle (or taken off the ring), so an answer never collides with a
forwarded packet, and it leaves at the first such pair of slots.

The host keeps at most four commands outstanding for one slice. The slice
holds the headers of eight commands, and an answer frees its command's
header at the ring edge after which the answer's header is driven. A command
whose data word is sampled at edge n is answered as not accepted if four
headers are held after edge n. It is taken off and never answered if eight
are held after edge n and no answer frees one at edge n + 1, which happens
only to a host more than four over its limit. While the core is in reset
every command for this slice is answered as not accepted.

2.3 Answer timing
-----------------

A command that the ring side refuses by itself (four outstanding, or the
core in reset) is answered from its stored header, and its answer is ready
as soon as every older answer has left. Every other command crosses to the
core and back. Table 3 gives that path, counted from ring edge n, which
samples the command's data word. Each two-flop synchronizer is counted with
one edge more than it needs, because its first stage may resolve late.

==========================  ============  ====================================================
Step                        Clock         Edges
==========================  ============  ====================================================
command into the crossing   ``ring_clk``  n + 1
write pointer synchronized  ``clk``       2, and 1 for the crossing's uncertainty
pop, decode, execute        ``clk``       3
response into the crossing  ``clk``       1 for a register, an unmapped address or a refused
                                          access, 7 for an executed spectrum or twiddle
                                          access, 5 for a gain-table access and its wait for
                                          a lookup cycle (at most 128, specification
                                          section 2.6)
read pointer synchronized   ``ring_clk``  2, and 1 for the crossing's uncertainty
==========================  ============  ====================================================

At the clock periods of the specification (section 6) the 7, 13 or 11
``clk`` edges end before ring edge n + 2, n + 3 or n + 3. A response
written before ring edge m is seen by the ring side after edge m + 2 at the
latest, in time for the pair of slots whose input words are sampled at
edges m + 1 and m + 2. The wait of a gain-table access, 128 ``clk`` cycles
or 120.5 ns, moves its pair by 16 ring edges at most.

A command that waits in the crossing while the core executes the one ahead
is taken in the cycle after that command's response is written, and its own
response follows 4, 10 or 8 ``clk`` edges later. The previous response was written before edge w, the
edge that sampled the input word of the previous answer's header slot,
because the answer could not start before the ring side had seen it.

Table 4 gives the resulting bound, the latest edge that samples the first
input word of the pair an answer is ready for. From the later of its two
edges on, the answer takes the first free pair, and no free pair passes
while it waits. It may leave earlier.

=============================================  ========================  ==========================
Command                                        After its data word (n)   After the previous
                                                                         answer's header (w)
=============================================  ========================  ==========================
register, unmapped address or refused access   n + 3                     w + 2
executed spectrum or twiddle access            n + 4                     w + 3
gain-table access                              n + 20                    w + 18
=============================================  ========================  ==========================

The bound does not hold for a command in flight when ``rst_n`` asserts. Its
answer is not accepted and leaves once the ring side has seen the core
reset (section 5).

3. Address map
==============

Table 5 lists the address space. Addresses not listed answer not accepted.

===============  ======  ========================================================
Address          Access  Contents
===============  ======  ========================================================
0x0000           W       ``PLAN_CHANGE``
0x0001           RW      ``THRESHOLD``
0x0002           RW      ``WINDOW``
0x0003           RW      ``OUT_SHIFT``
0x0004           R, W1C  ``STATUS``
0x0005           R       ``PEAKS_CANCELLED``
0x0006           R       ``PEAKS_DROPPED``
0x0007           R       ``PEAKS_BLOCKED``
0x0008           R       ``REGEN_CYCLES``
0x0009           R       ``CONFIG``
0x000A           RW      ``PARITY_CONTROL`` (release 5.0)
0x000B           R       ``PARITY_ERROR`` (release 5.0)
0x1000 - 0x13FF  RW      kernel spectrum X[f], f = address - 0x1000
0x1400 - 0x14FF  RW      twiddle table T_k, k = address - 0x1400
0x1800 - 0x18FF  RW      gain table, index = address - 0x1800
===============  ======  ========================================================

4. Registers
============

Table 6 gives every register field and its value after ``rst_n``. A write to
a read-only register or field is acknowledged and has no effect. A read of
``PLAN_CHANGE`` returns zero and starts nothing.

=================  ======  ============  ===========================================================
Register           Bits    Reset         Meaning
=================  ======  ============  ===========================================================
PLAN_CHANGE        31:0    (none)        any write is a plan-change command
THRESHOLD          31:0    0xFFFFFFFF    T, compared with the magnitude squared
WINDOW             15:0    0x4000        a0, unsigned 1.15
WINDOW             31:16   0x4000        a1, unsigned 1.15
OUT_SHIFT          3:0     0             sh, left shift of the window pass (0 to 15)
STATUS             0       0             kernel in service (a swap since reset)
STATUS             1       0             kernel-ready, a complete kernel waits for frame_sync
STATUS             2       0             engine busy (IFFT, WAIT or WINDOW)
STATUS             3       0             table refused, sticky, write 1 to clear
STATUS             4       0             peak missed, sticky, write 1 to clear (release 1.2)
STATUS             5       0             output saturated, sticky, write 1 to clear (release 4.1)
STATUS             6       0             table parity error, sticky, write 1 to clear (release 5.0)
STATUS             15:8    0             swap count, modulo 256
PEAKS_CANCELLED    31:0    0             granted peaks, modulo 2^32
PEAKS_DROPPED      31:0    0             peaks with every generator busy, modulo 2^32
PEAKS_BLOCKED      31:0    0             peaks blocked by a gain-table access, modulo 2^32
REGEN_CYCLES       31:0    0             ``clk`` cycles from the latest command to kernel-ready
CONFIG             3:0     G             ``NUM_GENERATORS``
CONFIG             4       1             table parity present (release 5.0)
CONFIG             15:8    80            latency in cycles
PARITY_CONTROL     0       0             check enable (release 5.0)
PARITY_CONTROL     1       0             invert the low parity bit of table writes (release 5.0)
PARITY_CONTROL     2       0             invert the high parity bit of table writes (release 5.0)
PARITY_ERROR       15:0    0             ring address of the captured word (release 5.0)
PARITY_ERROR       16      0             low half (bits 15:0) failed (release 5.0)
PARITY_ERROR       17      0             high half (bits 31:16) failed (release 5.0)
PARITY_ERROR       19:18   0             reader: 0 ring, 1 detector, 2 engine (release 5.0)
=================  ======  ============  ===========================================================

Unused bits read as zero. With G = 3, ``CONFIG`` reads 0x00005013. Counters
advance in the cycle of the event and keep counting while they are read. A
field marked with a release in Table 6 was added in that release, and every
other field has been present since release 1.0. ``PARITY_CONTROL`` and
``PARITY_ERROR`` are answered with a register's timing (Table 3). In
releases 1.0 to 4.1 addresses 0x000A and 0x000B answer not accepted and
``CONFIG`` reads 0x00005003.

4.1 Peak-missed flag
--------------------

``STATUS`` bit 4 shows in a single poll that a peak has escaped
cancellation. A missed peak, one counted in ``PEAKS_DROPPED`` or
``PEAKS_BLOCKED``, sets the flag at the ``clk`` edge at which the counter
advances, and the flag stays set until it is cleared. A peak of the pair
sampled at edge P is counted in ``PEAKS_CANCELLED``, ``PEAKS_DROPPED`` or
``PEAKS_BLOCKED`` at edge P + 6, and a missed peak sets bit 4 at that edge.
A read does not clear the flag. A write to ``STATUS`` clears bit 3 if its
data bit 3 is one and bit 4 if its data bit 4 is one, and of the other
fields it can clear only bits 5 and 6 (sections 4.2 and 4.3), so a write of
0x8 leaves bit 4 set and a write of 0x10 leaves bit 3 set.

A register command takes effect at the ``clk`` edge that ends its execute
cycle. A write changes the register at that edge, and the word a read
returns is sampled into the answer at that edge. A missed peak counted in
the same cycle acts at the same edge, so it is not yet in a read's answer
and it overrides a clearing write (Table 7). After a clearing write, the
flag is therefore set exactly when one of the two counters has advanced at
or after the clearing edge. A host that clears the flag before it reads the
counters misses no event, because every peak counted at or after the
clearing edge sets the flag again.

``rst_n`` clears the flag, as it does every field of Table 6.
``ring_rst_n`` alone leaves the flag and both counters as they were, and a
peak missed while the ring is in reset still sets the flag.

Bit 4 was added in release 1.2. In releases 1.0 and 1.1 it reads as zero
and a write to it has no effect.

4.2 Output-saturated flag
-------------------------

``STATUS`` bit 5 shows in a single poll that a sample has reached the DAC
interface clipped. Each output component is the delayed sample less the
pulses that cover it, saturated to 16 bits (Evansite-CFR specification,
section 2.5). A pair is saturated when the exact difference of any of its
four components (I and Q of lanes 0 and 1) is above 32,767 or below
-32,768. A difference of exactly 32,767 or -32,768 leaves the output
unclipped and does not count. The flag is set at the ``clk`` edge at which
``out_data`` takes a saturated pair with ``out_valid`` high, and it stays set
until it is cleared. A read does not clear it.

A write to ``STATUS`` with data bit 5 set clears the flag at the edge that
ends its execute cycle, unless the write is cancelled. A write that has
executed keeps its effect when ``ring_rst_n`` cuts it before its answer,
although it is never answered, as for bit 4. Bits 3, 4 and 6 are cleared
only by their own data bits, so a write of 0x20 leaves them as they were and
a write of 0x58 leaves bit 5 set.

A saturated pair that leaves at the edge that ends a command's execute
cycle acts at that edge as well. It is not yet in a read's answer, and it
overrides a clearing write in the same cycle (Table 7). After a clearing
write, the flag is therefore set exactly when a saturated pair has left at
or after the clearing edge.

``rst_n`` clears the flag, as it does every field of Table 6, and the flag
reads zero after the first ``rst_n`` from power-up. No pair leaves with
``out_valid`` high while the core is in reset, so nothing sets the flag
then. ``ring_rst_n`` alone leaves the flag as it was, and a saturated pair
that leaves while the ring is in reset still sets it.

Bit 5 was added in release 4.1. In releases 1.0 to 4.0 it reads as zero and
a write to it has no effect.

4.3 Table parity error
----------------------

``STATUS`` bit 6 shows in a single poll that a word read from the spectrum,
twiddle or gain table has failed its parity check. Every word of these three
tables is stored with two parity bits, one for data bits 15:0 (the low
half) and one for bits 31:16 (the high half), formed when a ring write
stores the word (Evansite-CFR specification, section 12.1). A read fails in
a half when that half does not match its parity bit.

Only a real read is checked, one that accesses the table's macro with write
low. A word that a table holds between accesses, a table write and the word
that the macro returns during a write are never checked. The macro reads at
edge M, the edge that ends the cycle in which its chip enable is high and
its write enable low. The check result is registered at edge M + 1, and a
counted failure sets bit 6 and loads ``PARITY_ERROR`` at edge M + 2, for
every reader. Table 9 gives each reader's code in ``PARITY_ERROR`` and the
edge at which its failure sets bit 6, in terms of the ports. X is the edge
that ends the execute cycle of the ring command concerned, and P the edge
that samples ``in_valid`` and ``in_data`` of the pair that holds a qualified
peak, in either lane.

==========  ====  ===================================================  ===========================
Reader      Code  Reads                                                Bit 6 set at edge
==========  ====  ===================================================  ===========================
ring        0     a ring read of a spectrum or twiddle entry           X + 5 (M = X + 3)
ring        0     a ring read of a gain-table entry                    X + 4 + d (M = X + 2 + d)
detector    1     the gain-table lookup of a qualified peak            P + 7 (M = P + 5)
engine      2     stage 0, group g (0 to 255): spectrum words g,       X + 7 + g
                  g + 256, g + 512 and g + 768
engine      2     IFFT stage s (0 to 9), group g: twiddle              X + 8 + 263 s + g
                  (g mod 2^(8 - s))·2^s, 0 in stage 9
engine      2     window pass, cycle t (0 to 255): twiddle 4t mod 256  X + 2640 + t
                  (tap t; the word of t = 0 is read but not used)
==========  ====  ===================================================  ===========================

A ring gain-table access takes the lookup cycle of the first pair, from the
pair sampled at edge X - 3 on, that holds no qualified peak. When the 128
pairs from that one all hold a qualified peak, it takes the lookup cycle of
the next pair (Table 7). The pair whose lookup cycle it takes is sampled at
edge X - 3 + d, so d is 0 to 128, and bit 6 is set at the edge at which that
pair's own lookup would have set it.

For the engine, X is the execute edge of the plan-change command that
starts the run from IDLE or READY. The window pass's edges hold for a run
whose WAIT lasts one cycle, which is every run that a command starts in
IDLE or READY (Evansite-CFR specification, section 3.4). That run ends at
edge X + 2902, where it sets kernel-ready or, after a failure with no
command pending, clears engine busy. A repeated pass or a full run that
follows a failed pass starts later, and its reads move with it. A failing
engine read therefore sets bit 6 no later than the edge at which the pass
that it fails ends, so a ``STATUS`` read that finds engine busy clear after
a failed run finds bit 6 set, unless the host has cleared it.

The answer to a failing ring read of the spectrum or twiddles is
registered at X + 6, after bit 6 is set, and the answer to a failing ring
read of the gain table at X + 4 + d, the edge that sets bit 6. The next
command executes later in both cases, so a ``STATUS`` read right behind a
failing ring read shows bit 6 set.

A failure is counted only while the check is enabled and the core is out of
reset. The check result register takes ``PARITY_CONTROL`` bit 0 as it holds
after edge M. A write of ``PARITY_CONTROL`` changes the register at the edge
W that ends its execute cycle, so a new value of bit 0 decides every read
whose macro read edge M is W or later, that is, whose bit-6 edge is W + 2
or later. A read at an earlier edge is decided by the old value. A counted
failure sets bit 6, and the flag stays set until it is cleared. A read does
not clear it.

``PARITY_CONTROL`` bits 1 and 2 let the host plant a failure from the
ports. A table write whose macro write edge comes after the edge at which
bit 1 was set stores the low half's parity bit inverted, so every later
read of that word fails in its low half until the word is written again
with bit 1 clear. Bit 2 does the same for the high half. A table write
reaches its macro at X + 3 (spectrum and twiddles) or X + 2 + d (gain
table), before the next command executes, so bits 1 and 2 act on exactly
the table writes that follow the ``PARITY_CONTROL`` write in command order.
Neither bit changes a stored word or a read.

``PARITY_ERROR`` records one failure. At the edge that sets bit 6 from
clear it takes the failing word's ring address in bits 15:0 (0x1000 + f,
0x1400 + k or 0x1800 + i, as in Table 5), one in bit 16 if the low half
failed and in bit 17 if the high half failed, and the reader's code in bits
19:18. When several reads fail at the same edge, it takes the failure with
the lowest ring address, with that word's half bits. A detector lookup can
fail at the same edge as the engine's reads or as a ring read of the
spectrum or twiddles. A ring read never fails with an engine read, since
the table port is refused while the engine runs, and a ring read of the
gain table never fails with a detector lookup, since it takes a lookup
cycle. A failure while bit 6 is set leaves ``PARITY_ERROR`` as it was. A
clearing write does not change ``PARITY_ERROR``, which keeps the old
failure until the next one is captured.

A write to ``STATUS`` with data bit 6 set clears the flag at the edge that
ends its execute cycle, unless the write is cancelled, with the rules of
bits 4 and 5. A write that has executed keeps its effect when
``ring_rst_n`` cuts it before its answer. Bits 3, 4 and 5 are cleared only
by their own data bits, so a write of 0x40 leaves them as they were and a
write of 0x38 leaves bit 6 set. A failure counted at the edge that ends a
command's execute cycle is not yet in a read's answer, and it overrides a
clearing write in the same cycle, whose ``PARITY_ERROR`` takes the new
failure (Table 7). After a clearing write, bit 6 is therefore set exactly
when a failure has been counted at or after the clearing edge, and
``PARITY_ERROR`` then holds the first of them. A host that clears bit 6,
then reads ``PARITY_ERROR`` and then ``STATUS`` misses no failure: if bit 6
reads one again, a later failure has been captured and the host repeats
the three commands.

A failure changes nothing else for the ring and the detector. A ring read
is answered with the 32 data bits as stored, and the detector uses the gain
as read. A counted failure of an engine read fails the run in progress: the
kernel in service stays, kernel-ready is not set, and the engine either
starts a full run for a command that has joined the run or returns to IDLE
and opens the table port (section 5.1, Evansite-CFR specification, section
12.5).

The tables hold no defined value after power-up, so the host sets bit 0
only after it has written every word of the three tables (1,024 spectrum,
256 twiddle and 256 gain-table words). ``rst_n`` clears bit 6,
``PARITY_CONTROL`` and ``PARITY_ERROR``, so the check is off after a core
reset, and it leaves the tables and their parity bits as they were, so the
host may set bit 0 again without loading the tables. A table write stores
its word and both parity bits at one edge, so a reset that cuts a write
leaves the entry old or new, never a word with the other word's parity.
``ring_rst_n`` alone leaves bit 6, ``PARITY_CONTROL`` and ``PARITY_ERROR``
as they were, and a failure counted while the ring is in reset still sets
bit 6.

Bit 6, ``PARITY_CONTROL`` and ``PARITY_ERROR`` were added in release 5.0.
In releases 1.0 to 4.1 bit 6 reads as zero and a write to it has no effect.

5. Access rules
===============

Commands to this slice execute one at a time in their order of arrival.
Table 7 gives the outcome wherever a command meets another request on one
register, table or resource.

A ring reset reaches the core at ``clk`` edge C, the third edge after the
first ``clk`` edge that follows ring edge n + 2, where ring edge n is the
first to sample ``ring_rst_n`` low. C comes one edge later when the
synchronizer's first stage resolves late. A command executes only at an edge
before C, and from C on the core cancels the command in progress.

=====================================================  ===========================================================
Case                                                   Outcome
=====================================================  ===========================================================
Spectrum or twiddle access in IFFT, WAIT or WINDOW     Not accepted, no effect, ``STATUS`` bit 3 set

Spectrum or twiddle access in IDLE or READY            Executed. A later plan-change command runs the full IFFT
                                                       on the new contents.
Spectrum or twiddle access behind a plan change        Not accepted, no effect, ``STATUS`` bit 3 set, however
                                                       close it follows (also in the very next packet), until
                                                       the port opens at the end of the run (section 5.1)
Spectrum or twiddle access as the run ends             Free order: not accepted as above, or executed after
                                                       the port opens (section 5.1)
Gain-table access against peak lookups                 Waits for a pair with no qualified peak, at most 128
                                                       pairs, then takes the next lookup cycle. A peak in that
                                                       pair is not cancelled and is counted in PEAKS_BLOCKED.
Gain-table write against a peak in the same cycle      The peak whose lookup follows the write uses the new entry
``THRESHOLD`` written at execute edge X                The pairs sampled at X - 2 and later are compared with the
                                                       new value, earlier pairs with the old
Plan change in each engine state                       As the specification's command table (section 3.4)
``WINDOW`` or ``OUT_SHIFT`` written during a run       Used only by a later command. The run in progress keeps the
                                                       settings copied when its command executed.
``frame_sync`` against pulses in flight                Each pulse finishes on the kernel it started with. New
                                                       peaks from the swapping pair on use the new kernel.
``frame_sync`` during a window pass                    No swap. Kernel-ready is clear until the pass, and any
                                                       repeat, is complete, and stays clear after a failed
                                                       pass.
Plan change and ``frame_sync`` in one cycle in READY   The waiting kernel is swapped in, then a full run starts
Read and write of one register, one after the other    In command order. A read after a write returns the new
                                                       value.
Counter read while the counter advances                The value before or after the event, never a mixture
``STATUS`` read in the cycle a missed peak is counted  Bit 4 as it was before the event, because the answer
                                                       samples it at the edge that sets it. The next read shows
                                                       it set.
Clearing write in the cycle a missed peak is counted   Bit 4 stays set, so the event is not lost
``STATUS`` read in the cycle a saturated pair leaves   Bit 5 as it was before the event, because the answer
                                                       samples it at the edge that sets it. The next read shows
                                                       it set.
Clearing write in the cycle a saturated pair leaves    Bit 5 stays set, so the event is not lost
``STATUS`` read in the cycle of a parity failure       Bit 6 as it was before the failure, because the answer
                                                       samples it at the edge that sets it. The next read shows
                                                       it set.
Clearing write in the cycle of a parity failure        Bit 6 stays set, so the failure is not lost, and
                                                       ``PARITY_ERROR`` takes the new failure
Parity failure while bit 6 is set                      Bit 6 stays set. ``PARITY_ERROR`` keeps the failure it
                                                       holds, and the new one is not recorded.
Parity failures of several reads at one edge           ``PARITY_ERROR`` takes the failure with the lowest ring
                                                       address (spectrum, then twiddle, then gain table, the
                                                       lowest entry first), with that word's half bits
Parity failure during a table write                    The write executes as it would without the failure, and
                                                       the failure is counted and captured as any other. The
                                                       write stores its word with parity formed from its data
                                                       and ``PARITY_CONTROL`` bits 1 and 2, so a rewritten word
                                                       no longer fails unless a bit is set. The word that the
                                                       macro returns during the write is not checked.
Lookup of a failing gain entry near a gain write       A lookup in a pair before the one whose lookup cycle the
                                                       write takes reads the stored word and fails as any
                                                       other. The write's own pair holds a peak only after
                                                       128 pairs with peaks, and that peak is blocked and
                                                       reads nothing. A later lookup reads the new word if
                                                       the write was to the failing entry, which passes
                                                       unless ``PARITY_CONTROL`` bit 1 or 2 was set for it,
                                                       and fails as before if it was to another entry.
``PARITY_CONTROL`` written against a table write       In command order. A table write after the
                                                       ``PARITY_CONTROL`` write takes its bits 1 and 2, one
                                                       before it the old ones. Commands execute one at a
                                                       time, so the ``PARITY_CONTROL`` write executes at
                                                       least 7 edges (6 for the gain table) before or after
                                                       the table write's macro edge, never in the cycle
                                                       before, of or after it.
``rst_n`` against a table write, bit 1 or 2 set        ``rst_n`` clears bits 1 and 2 at the edge R at which it
                                                       reaches the registers, the fourth after the first edge
                                                       that samples it low. A table write whose macro edge
                                                       comes at R or before stores its parity bits inverted
                                                       by the bits as they were. One whose macro edge would
                                                       come after R is cut and leaves its entry as it was,
                                                       so no write in flight takes the cleared bits.
``PARITY_CONTROL`` written while a run is in progress  The new bit 0 decides every engine read at or after the
                                                       write's edge W, the old one every earlier read
                                                       (section 4.3). A run already failed stays failed after
                                                       bit 0 clears. Bits 1 and 2 act on no read, and no
                                                       spectrum or twiddle write executes during a run.
Ring read of a word that fails its check               Answered 0x9 with the 32 data bits as stored. Bit 6 is
                                                       set at X + 5, or X + 4 + d for the gain table, with
                                                       reader code 0 and the entry's ring address, so a
                                                       ``STATUS`` read right behind the read shows it set.
Failed run, no command executed since it started       The pass writes the shadow kernels and ends without
                                                       kernel-ready. The engine returns to IDLE, engine busy
                                                       clears and the table port opens with bit 1 clear.
                                                       ``STATUS`` bits 0 and 15:8, the kernel in service and
                                                       ``REGEN_CYCLES`` stay as they were.
Failed run, a command executed since it started        No kernel-ready. A full run (IFFT, WAIT, WINDOW) with the
                                                       latest command's settings starts when the failed pass
                                                       ends, and engine busy stays set, so table accesses are
                                                       still refused. The run completes every such command
                                                       unless it fails in turn (specification, section 12.5).
Plan change in the last cycle of a failed pass         Counts as a command in WINDOW, so a full run follows
``ring_rst_n`` in any cycle of a write clearing bit 5  No answer. Bit 5 is clear after the reset if the write
                                                       executed before the ring reset reached the core, and as
                                                       it was if the write was dropped or cancelled. Which of
                                                       the two occurs depends on where the reset meets the
                                                       write and is free at the ports. A saturated pair that
                                                       leaves meanwhile sets it.
``ring_rst_n`` in any cycle of a write clearing bit 6  As for bit 5. Bit 6 is clear after the reset if the
                                                       write executed, and as it was otherwise. A failure
                                                       counted meanwhile sets it, and ``PARITY_ERROR`` takes
                                                       that failure if bit 6 was clear.
``ring_rst_n`` alone, bit 6 set or check enabled       Bit 6, ``PARITY_CONTROL`` and ``PARITY_ERROR`` as they
                                                       were. Engine and detector failures during the ring
                                                       reset are counted, and a ring read cut by the reset
                                                       is checked as the next row gives.
Ring read of a table cut by ``ring_rst_n``             No answer, unless the answer left before the reset
                                                       reached the ring side. The read reads its word and is
                                                       checked as in Table 9 exactly when it executed at an
                                                       edge X before C and, for the gain table, its lookup
                                                       cycle ends at C or earlier (macro read at X + 2 + d,
                                                       at most C + 1). A failing word then sets bit 6 at its
                                                       Table 9 edge with reader code 0, and
                                                       ``PARITY_ERROR`` takes it if bit 6 was clear, also
                                                       when C falls between X and the macro read. Any other
                                                       cut read reads nothing and sets nothing.
``rst_n`` with bit 5 set                               Bit 5 clears. With ``rst_n`` sampled high at edge 0, no
                                                       pair leaves with ``out_valid`` high before edge 84
                                                       (specification, section 4), so a ``STATUS`` read that
                                                       executes before that edge returns bit 5 zero.
``rst_n`` alone, with bit 6 set or the check enabled   Bit 6, ``PARITY_CONTROL`` and ``PARITY_ERROR`` clear, so
                                                       bit 6 reads zero until bit 0 has been written again
                                                       and a failure counted. The tables keep their words and
                                                       parity bits, and a run in progress ends without a
                                                       kernel (specification, section 4).
Command while ``rst_n`` is asserted                    Not accepted
Command in flight when ``rst_n`` asserts               Answered exactly once. The answer is not accepted,
                                                       unless the real answer had already left the response
                                                       crossing when the reset reached the ring side. A command
                                                       answered as not accepted may have taken effect.
Command in flight when ``ring_rst_n`` asserts          No answer. The core cancels it. A gain-table access waiting
                                                       for a free lookup is dropped. A command that has already
                                                       executed keeps its effect.
=====================================================  ===========================================================

5.1 Table port after a plan-change command
------------------------------------------

A plan-change command sets engine busy (``STATUS`` bit 2) two ``clk`` cycles
after it executes, and the next command executes four cycles after it at the
earliest. Every spectrum or twiddle access behind the command therefore finds
the engine busy, even one whose packet follows the command's with no idle
word between, or one that waited in the command crossing behind it and
executes right after it. This holds whatever state the command finds, READY
included.
The port opens again in the cycle in which the run sets kernel-ready, and
engine busy clears in that same cycle.

A run whose engine reads fail the parity check (section 4.3) ends without
kernel-ready. If no command has executed since its IFFT started, the
engine returns to IDLE and the port opens in the cycle in which engine busy
clears, with kernel-ready clear. That is the cycle in which the run would
have set kernel-ready without the failure. Otherwise a full run starts at
once for the commands that joined it, engine busy stays set and the port
stays closed until that run ends. The end of a run is therefore the cycle
in which engine busy clears, and the host waits for ``STATUS`` bit 2 to
clear, not for bit 1 to set, since bit 1 never sets after a failed run.

The host sees engine busy only through ``STATUS`` and cannot place a command
on a given ``clk`` cycle, so an access sent near the end of a run may execute
before or after the port opens. Both outcomes are correct. Table 8 gives what
the ports show for each.

=============================  ==================  ====================================================
Access executes                Answer              ``STATUS`` read right behind the access
=============================  ==================  ====================================================
before the port opens          0xA, data zero      bit 3 set, table entry unchanged
after a run with kernel-ready  0x8, or 0x9 with    bit 1 set, bit 2 clear, bit 3 as before the access
                               the word            (unless a ``frame_sync`` has swapped in between)
after a failed run             0x8, or 0x9 with    bit 1 clear, bit 2 clear, bit 6 set (unless the host
                               the word            has cleared it since), bit 3 as before the access
=============================  ==================  ====================================================

Once one access has been executed, every later one is, until the next
plan-change command. A host that needs an access to take effect first polls
``STATUS`` until bit 2 is clear, or repeats an access answered 0xA.
After a failed run the host rewrites the failing word, which
``PARITY_ERROR`` names, before it sends the next plan-change command,
because a stored upset fails every run that reads it.
