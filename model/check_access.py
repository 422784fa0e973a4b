#!/usr/bin/env python3
# ============================================================================
# check_access.py : table access rules of the command model
# ============================================================================

import argparse
import random
import sys

import cfr_model as model


def fresh(fault):
    rng = random.Random(7)
    spectrum = [rng.getrandbits(32) for _ in range(1024)]
    return model.EngineCommands(spectrum, model.twiddle_table(), fault)


def accesses(rng, count):
    for _ in range(count):
        if rng.random() < 0.5:
            address = model.SPECTRUM_BASE + rng.randrange(1024)
        else:
            address = model.TWIDDLE_BASE + rng.randrange(256)
        yield rng.random() < 0.5, address, rng.getrandbits(32)


def word_at(commands, address):
    if address >= model.TWIDDLE_BASE:
        return commands.twiddles[address - model.TWIDDLE_BASE]
    return commands.spectrum[address - model.SPECTRUM_BASE]


def check_refused(commands, write, address, data, errors, case):
    before = word_at(commands, address)
    opcode, word = commands.table_access(write, address, data)
    status = commands.status()
    if opcode != model.OPCODE_REFUSED or word != 0:
        errors.append("%s: access to 0x%04X answered 0x%X" % (case, address, opcode))
    if not status & 0x8 or not status & 0x4:
        errors.append("%s: STATUS 0x%04X after a refusal, expected bits 2 and 3" % (case, status))
    if word_at(commands, address) != before:
        errors.append("%s: a refused write to 0x%04X changed the entry" % (case, address))


def check_executed(commands, write, address, data, errors, case):
    refused_before = commands.status() & 0x8
    expected = word_at(commands, address)
    opcode, word = commands.table_access(write, address, data)
    status = commands.status()
    if write and (opcode, word) != (model.OPCODE_ACK, 0):
        errors.append("%s: write to 0x%04X answered 0x%X" % (case, address, opcode))
    if not write and (opcode, word) != (model.OPCODE_READ_DATA, expected):
        errors.append("%s: read of 0x%04X answered 0x%X, 0x%08X" % (case, address, opcode, word))
    if write and word_at(commands, address) != data:
        errors.append("%s: an executed write to 0x%04X left no effect" % (case, address))
    if status & 0x4 or (status & 0x8) != refused_before:
        errors.append("%s: STATUS 0x%04X after an executed access" % (case, status))


def run(fault):
    rng = random.Random(11)
    errors = []
    commands = fresh(fault)

    # IDLE
    for write, address, data in accesses(rng, 20):
        check_executed(commands, write, address, data, errors, "IDLE")

    # Behind a command from IDLE, READY and during a run
    for start in ("IDLE", "READY", "BUSY"):
        commands = fresh(fault)
        if start != "IDLE":
            commands.plan_change()
        if start == "READY":
            commands.run_complete()
        commands.plan_change()
        for write, address, data in accesses(rng, 8):
            check_refused(commands, write, address, data, errors, "behind a command in " + start)
        commands.write_status(0x8)
        if commands.status() & 0x8:
            errors.append("STATUS bit 3 not cleared by a write of 1")

    # As the run ends: both outcomes, then executed until the next command
    for write, address, data in accesses(rng, 16):
        commands = fresh(fault)
        commands.plan_change()
        commands.table_access(False, model.SPECTRUM_BASE)
        commands.write_status(0x8)
        before, after = model.table_access_near_end(commands, write, address, data)
        if before[0] != model.OPCODE_REFUSED or not before[2] & 0x8:
            errors.append("near the end: the access before kernel-ready was not refused")
        if before[0] == after[0] or after[2] & 0xE != 0x2:
            errors.append("near the end: STATUS 0x%04X behind the access after kernel-ready" % after[2])
        commands = after[3]
        commands.frame_sync()
        for later_write, later_address, later_data in accesses(rng, 4):
            check_executed(commands, later_write, later_address, later_data, errors, "after the run")
        commands.plan_change()
        check_refused(commands, write, address, data, errors, "behind the next command")
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--fault", choices=["open_port"])
    args = parser.parse_args()
    errors = run(args.fault)
    for error in errors[:10]:
        print("  " + error)
    if errors:
        print("FAIL  table access rules: %d errors" % len(errors))
        return 1
    print("PASS  table access rules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
