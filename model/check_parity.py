#!/usr/bin/env python3
# ============================================================================
# check_parity.py : table parity, bit 6, capture and failed runs
# ============================================================================

import argparse
import random
import sys

import cfr_model as model
import gen_cases

FAULTS = ("code", "inject_low", "inject_high", "enable", "enable_edge", "held_word",
          "write_word", "capture_order", "clear_wins", "capture_held", "own_bit",
          "failed_swap", "regen_written", "repeat_pass", "no_restart", "port_closed")

ENGINE = model.READER_ENGINE << 18
DETECTOR = model.READER_DETECTOR << 18
LOW = 1 << 16
HIGH = 1 << 17

COMMAND_LIMIT = 6000


def expect(errors, case, value, expected):
    if value != expected:
        errors.append("%s: %s, expected %s" % (case, value, expected))


def hexes(values):
    return [None if value is None else "0x%05X" % value for value in values]


def captures(results):
    return hexes([model.parity_error_word(result) for result in results if result])


# ============================================================================
# Stored code and injection
# ============================================================================

def stored_code(fault, errors):
    # data word: bits 33:32 with PARITY_CONTROL zero
    vectors = {0x00000000: 0, 0x00000001: 1, 0x00008000: 1, 0x00010000: 2,
               0x80000000: 2, 0x00018000: 3, 0x00030003: 0, 0xFFFFFFFF: 0,
               0x0001FFFE: 3, 0x7FFF0001: 3}
    for word, parity in vectors.items():
        stored = model.parity_code(word, 0, fault)
        expect(errors, "stored code of 0x%08X" % word, stored >> 32, parity)
        expect(errors, "data bits of 0x%08X" % word, stored & 0xFFFFFFFF, word)

    # Every stored half XORs to zero and checks clean
    rng = random.Random(5)
    for _ in range(2000):
        word = rng.getrandbits(32)
        stored = model.parity_code(word, 0, fault)
        if model.parity_halves(stored) != (0, 0):
            errors.append("0x%08X stored as 0x%09X fails its own check" % (word, stored))
            break
        low = model.xor_bits(stored & 0xFFFF) ^ (stored >> 32 & 1)
        high = model.xor_bits(stored >> 16 & 0xFFFF) ^ (stored >> 33 & 1)
        if (low, high) != (0, 0):
            errors.append("0x%08X stored as 0x%09X: a half XORs to one" % (word, stored))
            break


def injection(fault, errors):
    # PARITY_CONTROL bits 1 and 2 on the stored word
    rng = random.Random(6)
    for control, halves in ((0x1, (0, 0)), (0x2, (1, 0)), (0x4, (0, 1)), (0x6, (1, 1)),
                            (0x3, (1, 0)), (0x5, (0, 1)), (0x7, (1, 1))):
        for _ in range(50):
            word = rng.getrandbits(32)
            stored = model.parity_code(word, control, fault)
            if model.parity_halves(stored) != halves or stored & 0xFFFFFFFF != word:
                errors.append("PARITY_CONTROL 0x%X: 0x%08X stored as 0x%09X, failing %s"
                              % (control, word, stored, model.parity_halves(stored)))
                break

    # The register's value at each table write, over the ring
    commands = model.EngineCommands([0] * 1024, model.twiddle_table(), fault)
    plan = [(0x1000, 0x0, 0x12345678), (0x1001, 0x2, 0x12345678), (0x1002, 0x0, 0x0BADF00D),
            (0x1400, 0x4, 0x7FFF0000), (0x1401, 0x6, 0x00000001), (0x1402, 0x1, 0x00010001)]
    for address, control, data in plan:
        commands.write_parity_control(control)
        commands.table_access(True, address, data)
    commands.write_parity_control(0)
    found = [commands.tables.check(address, model.READER_RING) for address, _, _ in plan]
    expect(errors, "injected failures by write", found,
           [None, (0x1001, 1, 0, 0), None, (0x1400, 0, 1, 0), (0x1401, 1, 1, 0), None])
    commands.write_parity_control(0xFFFFFFFF)
    expect(errors, "PARITY_CONTROL bits 31:3", commands.parity_control, 0x7)


def flips_and_ring_reads(fault, errors):
    # A flipped bit fails exactly its own half
    tables = model.ParityTables([0x00010001] * 1024, model.twiddle_table(), [0] * 256, fault)
    for bit in range(34):
        tables.write(0x1800 + 9, 0x5A5AA5A5)
        tables.flip(0x1800 + 9, bit)
        low = bit < 16 or bit == 32
        expect(errors, "flip of bit %d" % bit, tables.check(0x1809, model.READER_DETECTOR),
               (0x1809, int(low), int(not low), model.READER_DETECTOR))

    # Macro and row of each table word
    for address, location in ((0x1000, ("spectrum_0", 0)), (0x1001, ("spectrum_1", 0)),
                              (0x1005, ("spectrum_2", 1)), (0x13FF, ("spectrum_3", 255)),
                              (0x1100, ("spectrum_1", 64)), (0x14C3, ("twiddle", 0xC3)),
                              (0x18FF, ("gain", 255))):
        expect(errors, "location of 0x%04X" % address, model.table_location(address), location)

    # A ring read answers the data bits as stored, counted only while enabled
    commands = model.EngineCommands([0x11112222] * 1024, model.twiddle_table(), fault)
    commands.tables.flip(0x1010, 4)
    commands.write_parity_control(0)
    answer = commands.table_access(False, 0x1010)
    commands.write_parity_control(1)
    again = commands.table_access(False, 0x1010)
    clean = commands.table_access(False, 0x1011)
    expect(errors, "ring read of a flipped word", [answer, again, clean],
           [(model.OPCODE_READ_DATA, 0x11112232)] * 2 + [(model.OPCODE_READ_DATA, 0x11112222)])
    expect(errors, "ring read failures", commands.ring_failures, [(0x1010, 1, 0, 0)])


# ============================================================================
# Read-valid rule and enable, edge by edge
# ============================================================================

def gain_macro_run(accesses, enables, resets=None, fault=None, words=None):
    macro = model.ParityMacro(model.GAIN_BASE, words)
    resets = resets or [False] * len(accesses)
    return model.read_checks(macro, accesses, enables, resets, model.READER_DETECTOR,
                             fault=fault)


def read_valid(fault, errors):
    good = [model.parity_code(i * 0x01010101, 0) for i in range(256)]
    bad = model.parity_code(0x0000FFFF, model.PARITY_INVERT_HIGH)

    # Load from power-up with the check off, then enable with no peaks. The
    # last write returned an unknown word, which stays held.
    accesses = [(True, row, good[row]) for row in range(256)] + [None] * 200
    enables = [False] * 256 + [True] * 200
    results = gain_macro_run(accesses, enables, fault=fault)
    expect(errors, "enable after a full load", captures(results)[:2], [])

    # Writes with the check on, over a failing word, return it unchecked
    words = list(good)
    words[17] = bad
    accesses = [(True, row, good[row]) for row in (16, 17, 18)] + [None] * 20
    results = gain_macro_run(accesses, [True] * len(accesses), fault=fault, words=words)
    expect(errors, "writes over a failing word", captures(results)[:2], [])

    # One failing lookup is counted once, then held for 40 cycles
    accesses = [None] * 5 + [(False, 17, 0)] + [None] * 40 + [(False, 18, 0)] + [None] * 4
    results = gain_macro_run(accesses, [True] * len(accesses), fault=fault, words=words)
    counted = [k for k, result in enumerate(results) if result]
    expect(errors, "one failing lookup", (counted[:2], captures(results)[:1]),
           ([5 + model.CHECK_LATENCY], ["0x%05X" % (0x1811 | HIGH | DETECTOR)]))

    # A clearing write 10 cycles after it leaves bit 6 clear
    length = len(accesses)
    failures = [[r] if r else [] for r in results]
    shifted = [[]] * model.FLAG_DELAY + failures[:length - model.FLAG_DELAY]
    writes = [None] * length
    writes[5 + model.CHECK_LATENCY + model.FLAG_DELAY + 10] = 0x40
    _, flags, _, captured = model.parity_error_flag(shifted, writes, [False] * length, fault)
    expect(errors, "bit 6 after a clear behind one lookup", flags[-1], 0)
    expect(errors, "PARITY_ERROR held after the clear", "0x%05X" % captured[-1],
           "0x%05X" % (0x1811 | HIGH | DETECTOR))

    # Bit 0 counts in the cycle the result is loaded, outside reset
    read = 3
    result = read + model.CHECK_LATENCY
    for case, enabled, reset, counted in (("bit 0 at the read only", {read}, None, False),
                                          ("bit 0 at the result only", {result}, None, True),
                                          ("bit 0 clear", set(), None, False),
                                          ("reset at the result", {read, result}, result, False)):
        accesses = [None] * read + [(False, 17, 0)] + [None] * 6
        enables = [k in enabled for k in range(len(accesses))]
        resets = [k == reset for k in range(len(accesses))]
        results = gain_macro_run(accesses, enables, resets, fault, words)
        expect(errors, case, any(results), counted)


# ============================================================================
# Bit 6 and PARITY_ERROR
# ============================================================================

def flag(length, failures=None, writes=None, resets=(), fault=None):
    failures = failures or {}
    writes = writes or {}
    return model.parity_error_flag([failures.get(k, []) for k in range(length)],
                                   [writes.get(k) for k in range(length)],
                                   [k in resets for k in range(length)], fault)


def flag_rules(fault, errors):
    first = (0x1805, 1, 0, model.READER_DETECTOR)
    second = (0x1421, 0, 1, model.READER_ENGINE)
    first_word = 0x1805 | LOW | DETECTOR
    second_word = 0x1421 | HIGH | ENGINE

    # Set, sticky, read before the event, capture from clear
    reads, flags, error_reads, errors_after = flag(30, {10: [first], 20: [second]}, fault=fault)
    expect(errors, "set", flags[9:12], [0, 1, 1])
    expect(errors, "read in the event's cycle", reads[10:12], [0, 1])
    expect(errors, "PARITY_ERROR read in the event's cycle", hexes(error_reads[10:12]),
           hexes([0, first_word]))
    expect(errors, "capture held while set", hexes(errors_after[25:26]), hexes([first_word]))

    # Only data bit 6 clears it
    reads, flags, _, captured = flag(30, {5: [first]}, {10: 0x20, 12: 0x18, 14: 0x08,
                                                         16: 0x40}, fault=fault)
    expect(errors, "writes of 0x20, 0x18 and 0x08", flags[10:16], [1] * 6)
    expect(errors, "write of 0x40", flags[15:18], [1, 0, 0])
    expect(errors, "capture after a clear with no failure", hexes(captured[17:18]),
           hexes([first_word]))

    # Set wins, and a clearing write meets a new failure
    _, flags, _, captured = flag(30, {5: [first], 12: [second]}, {12: 0x40}, fault=fault)
    expect(errors, "clear and failure at one edge", flags[12:14], [1, 1])
    expect(errors, "capture at a clear meeting a failure", hexes(captured[12:13]),
           hexes([second_word]))

    # Set again from clear after a clear
    _, flags, _, captured = flag(30, {5: [first], 15: [second]}, {10: 0x40}, fault=fault)
    expect(errors, "set from clear after a clear", [flags[11], flags[15]], [0, 1])
    expect(errors, "capture when set again", hexes(captured[15:16]), hexes([second_word]))

    # rst_n clears both, and nothing sets them during the reset
    _, flags, _, captured = flag(30, {5: [first], 12: [second]}, resets=range(9, 14),
                                 fault=fault)
    expect(errors, "rst_n", flags[8:15], [1, 0, 0, 0, 0, 0, 0])
    expect(errors, "PARITY_ERROR after rst_n", captured[14], 0)


def capture_rules(fault, errors):
    cases = (
        ("four spectrum words", [(0x1303, 1, 0, 2), (0x1003, 0, 1, 2), (0x1203, 1, 1, 2),
                                 (0x1103, 1, 0, 2)], 0x1003 | HIGH | ENGINE),
        ("spectrum, twiddle, gain", [(0x1805, 1, 1, 1), (0x1400, 1, 0, 2),
                                     (0x13FF, 0, 1, 2)], 0x13FF | HIGH | ENGINE),
        ("twiddle and gain", [(0x1800, 1, 0, 1), (0x14FC, 0, 1, 2)], 0x14FC | HIGH | ENGINE),
    )
    for case, failing, word in cases:
        _, _, _, captured = flag(4, {2: failing}, fault=fault)
        expect(errors, "capture of " + case, hexes(captured[2:3]), hexes([word]))


# ============================================================================
# Failed runs
# ============================================================================

def engine_model(fault):
    rng = random.Random(9)
    spectrum = [rng.getrandbits(32) for _ in range(1024)]
    commands = model.EngineCommands(spectrum, model.twiddle_table(), fault)
    commands.write_parity_control(model.PARITY_ENABLE)
    return commands


def good_run(commands):
    """One run and swap, which leaves REGEN_CYCLES and one swap behind."""
    events, failures = model.engine_run(commands, 3200, [10, 500], frame_syncs=[3100])
    return [name for _, name, _ in events], failures


def plant(commands, address):
    """Write a word with bit 32 inverted, as the host plants a failure."""
    control = commands.parity_control
    commands.write_parity_control(control | model.PARITY_INVERT_LOW)
    commands.table_access(True, address, 0x00C0FFEE)
    commands.write_parity_control(control)


def failed_alone(fault, errors):
    commands = engine_model(fault)
    names, failures = good_run(commands)
    expect(errors, "good run", names, ["run", "pass", "ready", "swap"])
    expect(errors, "good run's failures", failures, {})
    regen = commands.regen_cycles
    expect(errors, "REGEN_CYCLES of a good run", regen,
           10 + model.IFFT_CYCLES + model.PASS_CYCLES - 500)

    # A spectrum failure with no other command
    plant(commands, 0x1000 + 200)
    events, failures = model.engine_run(commands, 6000, [0], frame_syncs=[4000, 5000])
    names = [name for _, name, _ in events]
    expect(errors, "failed run alone", names, ["run", "pass", "failed", "idle"])
    expect(errors, "shadow kernels written by the failed pass",
           [corrupt for _, corrupt in commands.shadow_writes], [False, True])
    expect(errors, "STATUS after a failed run", "0x%04X" % commands.status(), "0x0101")
    expect(errors, "kernels swapped", commands.swapped, [False])
    expect(errors, "REGEN_CYCLES after a failed run", commands.regen_cycles, regen)

    # The port is open: an access executes and a repair write takes effect
    answer = commands.table_access(True, 0x1000 + 200, 0x00C0FFEE)
    expect(errors, "table write after a failed run", answer, (model.OPCODE_ACK, 0))
    expect(errors, "STATUS bit 3 after it", commands.status() & 0x8, 0)

    # PARITY_ERROR from the engine's failure
    length = max(failures, default=0) + 4
    acting = {cycle + model.FLAG_DELAY: failing for cycle, failing in failures.items()}
    _, flags, _, captured = flag(length, acting, fault=fault)
    expect(errors, "PARITY_ERROR of a stage-0 failure", hexes(captured[-1:]),
           hexes([0x10C8 | LOW | ENGINE]))

    # The repaired table gives a good run again
    events, _ = model.engine_run(commands, 3200, [0])
    expect(errors, "run after the repair", [name for _, name, _ in events],
           ["run", "pass", "ready"])

    # rst_n alone keeps the tables: enabled again, a run needs no reload
    commands.core_reset()
    expect(errors, "PARITY_CONTROL and STATUS after rst_n",
           (commands.parity_control, commands.status()), (0, 0))
    commands.write_parity_control(model.PARITY_ENABLE)
    events, failures = model.engine_run(commands, 3200, [0])
    expect(errors, "run after rst_n", [name for _, name, _ in events] + sorted(failures),
           ["run", "pass", "ready"])


def second_command_runs(fault, errors):
    # Stage 0 reads spectrum word 200 at its cycle 200. The next command
    # executes four cycles after the first at the earliest.
    read = 1 + 200
    pass_start = 1 + model.IFFT_CYCLES
    pass_end = pass_start + model.PASS_CYCLES - 1
    cases = (("right behind the first", 4),
             ("in the IFFT before the failing read", read - 100),
             ("in the IFFT after the failing read", read + 100),
             ("as the pass would start", pass_start),
             ("in WINDOW", pass_start + 100),
             ("early in WINDOW", pass_start + 1),
             ("in WINDOW's last cycle", pass_end))
    for case, second in cases:
        # The word stays failing: the full run fails as well
        commands = engine_model(fault)
        plant(commands, 0x1000 + 200)
        events, _ = model.engine_run(commands, 7000, [0, second])
        names = [name for _, name, _ in events]
        expect(errors, "failing word, second command " + case, names,
               ["run", "pass", "failed", "restart", "pass", "failed", "idle"])
        restart = [cycle for cycle, name, _ in events if name == "restart"]
        failed = [cycle for cycle, name, _ in events if name == "failed"]
        expect(errors, "restart at the failed pass's end " + case, restart[:1], failed[:1])
        expect(errors, "kernels swapped " + case, commands.swapped, [])

        # The check is cleared after the first failed pass: the full run completes
        commands = engine_model(fault)
        plant(commands, 0x1000 + 200)
        off = failed[0] if failed else pass_end + 1
        events, _ = model.engine_run(commands, 7000, [0, second], frame_syncs=[6900],
                                     enabled=lambda cycle: cycle <= off)
        done = model.command_completions(events, [0, second])
        if done[1] is None:
            errors.append("second command %s never completes" % case)
            continue
        expect(errors, "REGEN_CYCLES " + case, commands.regen_cycles, done[1] - second)
        expect(errors, "kernels swapped after the full run " + case, commands.swapped, [False])


def window_failures(fault, errors):
    # Twiddle 8 is read in stage 0 and by taps 2, 66, 130 and 194 of a pass,
    # with the check enabled only from the first pass on
    pass_start = 1 + model.IFFT_CYCLES
    pass_end = pass_start + model.PASS_CYCLES - 1
    for case, second, expected in (
            ("repeat pending", pass_start + 100,
             ["run", "pass", "failed", "restart", "pass", "failed", "idle"]),
            ("none pending", None, ["run", "pass", "failed", "idle"])):
        commands = engine_model(fault)
        commands.tables.flip(0x1408, 33)
        command_cycles = [0] if second is None else [0, second]
        events, failures = model.engine_run(commands, 7000, command_cycles,
                                            enabled=lambda cycle: cycle >= pass_start)
        expect(errors, "window-pass failure, " + case, [name for _, name, _ in events], expected)
        expect(errors, "first window-pass failure, " + case, sorted(failures)[:1],
               [pass_start + 1 + model.CHECK_LATENCY])
        expect(errors, "kernels swapped, " + case, commands.swapped, [])

    # The repeat of a good pass fails: a full run follows all the same
    commands = engine_model(fault)
    commands.tables.flip(0x1408, 33)
    repeat_start = pass_end + 1
    events, _ = model.engine_run(commands, 7000, [0, pass_start + 50],
                                 enabled=lambda cycle: cycle >= repeat_start)
    expect(errors, "failing repeat", [name for _, name, _ in events],
           ["run", "pass", "repeat", "pass", "failed", "restart", "pass", "failed", "idle"])


def unchanged_runs(fault, errors):
    # Without a failure the command table holds as before
    pass_start = 1 + model.IFFT_CYCLES
    pass_end = pass_start + model.PASS_CYCLES - 1
    for case, second, expected, completed in (
            ("joined in the IFFT", 500, ["run", "pass", "ready"], pass_end),
            ("repeat from WINDOW", pass_start + 10, ["run", "pass", "repeat", "pass", "ready"],
             pass_end + model.PASS_CYCLES),
            ("from READY", pass_end + 20, ["run", "pass", "ready", "run", "pass", "ready"],
             pass_end + 20 + model.IFFT_CYCLES + model.PASS_CYCLES)):
        commands = engine_model(fault)
        events, failures = model.engine_run(commands, 7000, [0, second])
        expect(errors, "no failure, " + case, [name for _, name, _ in events], expected)
        first = pass_end if case == "from READY" else completed
        expect(errors, "no failure, completion " + case,
               model.command_completions(events, [0, second]), [first, completed])
        expect(errors, "no failure, REGEN_CYCLES " + case, commands.regen_cycles,
               completed - second)


# ============================================================================
# Worst case of a command joining a failing run
# ============================================================================

# Edges of a run from its command's execute edge X
COMMAND_TO_IFFT = 1             # plan_change register (cfr_config)
IFFT_ISSUE = 1                  # ifft_start_q to the first issue (cfr_engine_sequencer)
IFFT_STAGES = 10 * (256 + 7)    # 256 groups and DRAIN_CYCLES a stage
IFFT_DONE = 1                   # ifft_done_q, then WAIT
WAIT_EDGES = 1                  # guard met, no command in the cycle
# start, taps 1 to 255, read register, select, tap pipeline, done, state
WINDOW_EDGES = 1 + 255 + 1 + 3 + 6 + 1 + 1
RUN_EDGES = (COMMAND_TO_IFFT + IFFT_ISSUE + IFFT_STAGES + IFFT_DONE + WAIT_EDGES
             + WINDOW_EDGES)

# The failed pass's end puts the engine into IFFT itself, without the
# command register, so the full run is one edge shorter.
RESTART_EDGES = RUN_EDGES - COMMAND_TO_IFFT

# Execute edges of two commands one behind the other (cfr_config: response,
# pop, decode, execute)
COMMAND_SPACING = 4

# Crossing of a command, from the ring edge that drives its header
# (Evansite-CFR interface, Table 3)
RING_PERIOD_FS = 8000000
CLOCK_PERIODS_FS = ((941176, "941.176 ps"), (833333, "833.333 ps"))
RING_EDGES_TO_PUSH = 3
SYNC_EDGES = 2
SYNC_UNCERTAINTY = 1
POP_TO_EXECUTE = 3

# A gain-table access holds the next command: its response 5 edges after its
# execute edge plus up to 128 for a free lookup, then pop, decode, execute
GAIN_WAIT = 128
GAIN_SPACING = 5 + 3

PHASES = 61


def crossing_bound(clock_fs, late):
    return (-(-RING_EDGES_TO_PUSH * RING_PERIOD_FS // clock_fs) + SYNC_EDGES
            + late * SYNC_UNCERTAINTY + POP_TO_EXECUTE)


def derived_worst(clock_fs, late):
    return crossing_bound(clock_fs, late) + RUN_EDGES - COMMAND_SPACING + RESTART_EDGES


def derived_held(clock_fs, held):
    """Upper bound with held gain-table accesses ahead, all sent back to back."""
    behind = 2 * (held + 1) * RING_PERIOD_FS // clock_fs
    return (crossing_bound(clock_fs, 1) + held * (GAIN_SPACING + GAIN_WAIT) + RUN_EDGES
            + RESTART_EDGES - behind)


def clock_count(time, clock_fs):
    """clk edges at or before a time, edge k lying at k periods."""
    return time // clock_fs


def command_edges(sends, clock_fs, phase, late, spacings=None):
    """Execute edge of each command, in order, from the ring edges that drive
    the headers. spacings gives the edges from a command's execute edge to
    the earliest execute edge of the next."""
    spacings = spacings or [COMMAND_SPACING] * len(sends)
    edges = []
    free = 0
    for send, spacing in zip(sends, spacings):
        push = phase + (send + RING_EDGES_TO_PUSH) * RING_PERIOD_FS
        first = clock_count(push, clock_fs) + late * SYNC_UNCERTAINTY
        execute = max(first + SYNC_EDGES + POP_TO_EXECUTE, free)
        edges.append(execute)
        free = execute + spacing
    return edges


def joined_run_edges(fault, errors):
    """Kernel-ready edge minus the second command's execute edge, by placement.

    The first command executes at edge 0 and its run fails on a spectrum word
    of stage 0. The check is cleared after the failed pass, so the full run
    completes. The model's pass counts WAIT's cycle, and an event falls in the
    last cycle of its phase, one edge before the state register shows it.
    """
    ifft = IFFT_ISSUE + IFFT_STAGES + IFFT_DONE
    window = WAIT_EDGES + WINDOW_EDGES
    commands = engine_model(fault)
    events, _ = model.engine_run(commands, 3200, [0], ifft_cycles=ifft, pass_cycles=window)
    ready = [cycle + 1 for cycle, name, _ in events if name == "ready"]
    expect(errors, "kernel-ready edge of a run from execute edge 0", ready, [RUN_EDGES])

    placements = sorted(set(list(range(COMMAND_SPACING, 24)) + list(range(24, RUN_EDGES, 97))
                            + list(range(ifft - 4, ifft + 6))
                            + list(range(RUN_EDGES - 8, RUN_EDGES))))
    spans = {}
    for second in placements:
        commands = engine_model(fault)
        plant(commands, 0x1000 + 200)
        events, _ = model.engine_run(commands, 7000, [0, second], frame_syncs=[6900],
                                     enabled=lambda cycle: cycle < RUN_EDGES,
                                     ifft_cycles=ifft, pass_cycles=window)
        names = [name for _, name, _ in events]
        failed = [cycle + 1 for cycle, name, _ in events if name == "failed"]
        done = model.command_completions(events, [0, second])
        if names[:5] != ["run", "pass", "failed", "restart", "pass"] or done[1] is None:
            errors.append("second command at edge %d: %s" % (second, names))
            continue
        waited = int(second == ifft + 1)
        expect(errors, "failed pass's end, second command at edge %d" % second, failed,
               [RUN_EDGES + waited])
        expect(errors, "kernel-ready, second command at edge %d" % second, done[1] + 1,
               RUN_EDGES + RESTART_EDGES + waited)
        spans[second] = done[1] + 1 - second
    return spans


def repeated_full_run(fault, errors):
    """Joining command's span when a third command repeats the full run's pass."""
    ifft = IFFT_ISSUE + IFFT_STAGES + IFFT_DONE
    window = WAIT_EDGES + WINDOW_EDGES
    third = RUN_EDGES + ifft + window // 2
    commands = engine_model(fault)
    plant(commands, 0x1000 + 200)
    events, _ = model.engine_run(commands, 9000, [0, COMMAND_SPACING, third], frame_syncs=[8900],
                                 enabled=lambda cycle: cycle < RUN_EDGES,
                                 ifft_cycles=ifft, pass_cycles=window)
    done = model.command_completions(events, [0, COMMAND_SPACING, third])
    if done[1] is None:
        errors.append("a joining command with a third command in the full run never completes")
        return 0
    expect(errors, "repeat of the full run's pass", done[1] - done[0], 0)
    return done[1] + 1 - COMMAND_SPACING


def joining_worst(fault, errors):
    """Worst completion of a joining command at each grade, from its send."""
    spans = joined_run_edges(fault, errors)
    engine_worst = max(spans.values(), default=0)
    worst_span = spans.get(COMMAND_SPACING, 0)
    repeated_span = repeated_full_run(fault, errors)
    expect(errors, "a third command's repeat after the worst placement", repeated_span - worst_span,
           WAIT_EDGES + WINDOW_EDGES)
    first = min(spans, key=lambda second: (-spans[second], second), default=None)
    expect(errors, "placement of the worst joining command", first, COMMAND_SPACING)
    expect(errors, "kernel-ready after the worst placement", engine_worst,
           RUN_EDGES - COMMAND_SPACING + RESTART_EDGES)

    figures = []
    for clock_fs, name in CLOCK_PERIODS_FS:
        phases = [k * clock_fs // PHASES + 7 for k in range(PHASES)]
        row = [name]
        for late in (1, 0):
            # C1 held behind a gain read just long enough that C2, driven at
            # ring edge send, arrives as C1 executes and waits for nothing
            worst = 0
            for phase in phases:
                gain = command_edges([0], clock_fs, phase, late)[0]
                for send in range(4, 24):
                    alone = command_edges([send], clock_fs, phase, late)[0]
                    wait = alone - COMMAND_SPACING - GAIN_SPACING - gain
                    if not 0 <= wait <= GAIN_WAIT:
                        continue
                    spacings = [GAIN_SPACING + wait, COMMAND_SPACING, COMMAND_SPACING]
                    _, c1, c2 = command_edges([0, 2, send], clock_fs, phase, late, spacings)
                    if c2 != c1 + COMMAND_SPACING or c2 != alone:
                        errors.append("C2 at ring edge %d does not follow C1 by %d edges at %s"
                                      % (send, COMMAND_SPACING, name))
                        continue
                    start = clock_count(phase + send * RING_PERIOD_FS, clock_fs)
                    worst = max(worst, c2 - start + worst_span)
            expect(errors, "simulated worst at %s, late synchronizer %d" % (name, late),
                   worst, derived_worst(clock_fs, late))
            row.append(worst)

        # Outside the bound: a third command repeating the full run's pass,
        # and gain reads held ahead of C1 with C2 right behind it
        row.append(row[1] - worst_span + repeated_span)
        for held in (1, 2):
            sends = [2 * k for k in range(held + 2)]
            spacings = [GAIN_SPACING + GAIN_WAIT] * held + [COMMAND_SPACING] * 2
            worst = 0
            for phase in phases:
                edges = command_edges(sends, clock_fs, phase, 1, spacings)
                start = clock_count(phase + sends[-1] * RING_PERIOD_FS, clock_fs)
                worst = max(worst, edges[-2] + RUN_EDGES + RESTART_EDGES - start)
            if worst > derived_held(clock_fs, held):
                errors.append("%d held gain reads at %s: %d, above the bound %d"
                              % (held, name, worst, derived_held(clock_fs, held)))
            row.append(worst)
        figures.append(row)

    for row in figures:
        if row[1] > COMMAND_LIMIT:
            errors.append("a joining command completes %d cycles after its send at %s"
                          % (row[1], row[0]))
    return figures


def print_joining(figures):
    print("joining command, clk cycles from its send to kernel-ready")
    print("  %-12s %8s %14s %12s %12s %12s" % ("clk", "worst", "no late sync", "repeat",
                                                "1 gain held", "2 gain held"))
    for row in figures:
        print("  %-12s %8d %14d %12d %12d %12d" % tuple(row))
    print("  worst = crossing + %d - %d + %d, limit %d; the last three columns lie outside "
          "the bound" % (RUN_EDGES, COMMAND_SPACING, RESTART_EDGES, COMMAND_LIMIT))


# ============================================================================
# Detector reads
# ============================================================================

def detector_reads(fault, errors):
    twiddles = model.twiddle_table()
    case = gen_cases.build_case("a", "hann", twiddles)
    pairs, _ = gen_cases.stream_signal()
    threshold = case["settings"][0]
    lookups = []
    blocked_pair = 1100
    outputs, counters, _ = model.run_samples(pairs, threshold, case["gain"],
                                             [(0, case["kernel"])], 3,
                                             gain_accesses={blocked_pair: (0, None)},
                                             lookups=lookups)
    read_pairs = [pair for pair, _ in lookups]
    expect(errors, "lookups of qualified peaks", len(lookups),
           counters["cancelled"] + counters["dropped"])
    expect(errors, "lookup in a ring access's cycle",
           (counters["blocked"], blocked_pair in read_pairs), (1, False))

    # A flipped entry fails at each lookup of it, and the gain is used as read
    index = lookups[3][1]
    tables = model.ParityTables(None, None, case["gain"], fault)
    tables.flip(model.GAIN_BASE + index, 2)
    failing = [pair for pair, entry in lookups
               if tables.check(model.GAIN_BASE + entry, model.READER_DETECTOR)]
    expect(errors, "lookups failing on entry %d" % index, failing,
           [pair for pair, entry in lookups if entry == index])
    gains = [tables.data(model.GAIN_BASE + i) for i in range(256)]
    flipped, _, _ = model.run_samples(pairs, threshold, gains, [(0, case["kernel"])], 3)
    changed = sum(1 for a, b in zip(outputs, flipped) if a != b)
    if not changed:
        errors.append("a gain entry flipped in bit 2 changes no output")


# ============================================================================
# Registers
# ============================================================================

def registers(errors):
    expect(errors, "CONFIG", ["0x%08X" % model.config_word(g) for g in (1, 2, 3)],
           ["0x00005011", "0x00005012", "0x00005013"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--fault", choices=FAULTS)
    args = parser.parse_args()
    errors = []
    stored_code(args.fault, errors)
    injection(args.fault, errors)
    flips_and_ring_reads(args.fault, errors)
    read_valid(args.fault, errors)
    flag_rules(args.fault, errors)
    capture_rules(args.fault, errors)
    failed_alone(args.fault, errors)
    second_command_runs(args.fault, errors)
    figures = joining_worst(args.fault, errors)
    window_failures(args.fault, errors)
    unchanged_runs(args.fault, errors)
    detector_reads(args.fault, errors)
    registers(errors)
    print_joining(figures)
    for error in errors[:10]:
        print("  " + error)
    if errors:
        print("FAIL  table parity: %d errors" % len(errors))
        return 1
    print("PASS  table parity: code, injection, read-valid rule, bit 6, capture, failed runs "
          "(a joining command completes %s after its send)"
          % ", ".join("%d cycles at %s" % (row[1], row[0]) for row in figures))
    return 0


if __name__ == "__main__":
    sys.exit(main())
