#!/usr/bin/env python3
# ============================================================================
# plan.py : spare-cell gate plan of the output-saturated flag
# ============================================================================
# usage: plan.py gates ROUTED.v ROUTED.def CHAINS PATCHED_SYNTH.v PLAN.tcl PLAN.json REPORT LIB...
#        plan.py budget PLAN.json ARRIVALS REPORT LIB...
#
# The first form finds the output stage's saturation selects and the
# configuration unit's terms by function in the routed netlist, maps the
# flag onto free spares and checks the mapped logic against the patched
# RTL's synthesis on random register states, registers matched by name.
# The second adds each new path's budget at SS from Liberty figures, with
# the tapped nets' arrivals from the release's routed timing.

import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
from eco_netlist import (Leaves, Netlist, arc_delay, distance, flop_count, is_repeater, next_state, plain,  # noqa: E402
                         read_liberty, read_places, register_name, setup_time, trace_chains)

SEED = 51

FLAG_REGISTER = "u_config.output_saturated"
ANSWER_REGISTER = "u_config.response_data[5]"
CONFIG_PREFIXES = ("u_config.", "u_cmd_fifo.", "u_rsp_fifo.")
CHAIN_LENGTH = 978

# Spare cells of the kit's LVT flavour that the plan uses
SPARE = {
    "nor": "NOR2x1_ASAP7_75t_L", "and": "AND2x2_ASAP7_75t_L", "nand": "NAND2x1_ASAP7_75t_L",
    "ao22": "AO22x1_ASAP7_75t_L", "ao21": "AO21x1_ASAP7_75t_L", "oai21": "OAI21x1_ASAP7_75t_L",
    "inv": "INVx1_ASAP7_75t_L", "buf": "BUFx4f_ASAP7_75t_L", "flop": "SDFHx1_ASAP7_75t_L",
}

# Wire figures of the kit's signal estimate (kohm and fF per um), and the
# length above which an x1 driver is not allowed
WIRE_RES = 0.0323151
WIRE_CAP = 0.173323
X1_REACH = 120.0

# An existing cell's input pin, for loads the plan does not choose
EXISTING_PIN = 0.6

PERIOD = 833.333
UNCERTAINTY = 28.0
DERATE = 1.05


def fail(message):
    sys.exit("plan: " + message)


# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------
def plan_gates():
    routed_v, routed_def, chains_path, synth_v, plan_tcl, plan_json, report_path = sys.argv[2:9]
    cells = read_liberty(sys.argv[9:], timing_cells=(SPARE["nand"], SPARE["ao22"], SPARE["buf"]))
    routed = Netlist(routed_v, cells)
    synth = Netlist(synth_v, cells)
    places = read_places(routed_def)
    leaves = Leaves(SEED)
    mask = leaves.mask
    memo = {}
    report = open(report_path, "w")

    def say(line=""):
        print(line)
        report.write(line + "\n")

    def value(net):
        return routed.value(net, leaves, memo)

    def reg(name):
        return leaves.register(name)

    def place_of(name):
        return places[plain(name)]

    # ------------------------------------------------------------------------
    # What the patch changes
    # ------------------------------------------------------------------------
    for register in (FLAG_REGISTER, ANSWER_REGISTER):
        if register not in synth.registers:
            fail(f"the patched synthesis has no register {register}")
    if FLAG_REGISTER in routed.registers:
        fail(f"the routed block already has {FLAG_REGISTER}")
    new_registers = sorted(set(synth.registers) - set(routed.registers))
    gone = sorted(r for r in set(routed.registers) - set(synth.registers)
                  if not r.startswith(("spare_", "scan_lockup_")))
    say(f"registers new in the patched synthesis: {' '.join(new_registers)}")
    if new_registers != [FLAG_REGISTER] or gone:
        fail(f"expected only {FLAG_REGISTER} new, found {new_registers}, lost {gone[:5]}")
    want_flag = next_state(synth, FLAG_REGISTER, leaves)
    want_answer = next_state(synth, ANSWER_REGISTER, leaves)
    changed = [r for r in sorted(synth.registers)
               if r != FLAG_REGISTER and r.startswith(CONFIG_PREFIXES + ("u_output.",))
               and next_state(synth, r, leaves) != next_state(routed, r, leaves)]
    say(f"registers of the configuration and output units whose next state the patch changes: {' '.join(changed)}")
    if changed != [ANSWER_REGISTER]:
        fail("the patched synthesis changes more than the answer's bit 5")
    flag = reg(FLAG_REGISTER)
    flag_n = flag ^ mask

    # ------------------------------------------------------------------------
    # Saturation selects of the output stage, by function
    # ------------------------------------------------------------------------
    # Component c is lane c // 2, I for even c and Q for odd c. Its 20-bit
    # difference is clipped high above 32,767 and low below -32,768; valid
    # is the pair's valid bit outside the output stage's reset.
    valid = reg("u_output.difference_valid") & ~reg("u_output.rst_q") & mask
    high, low = [], []
    for c in range(4):
        d = [reg(f"u_output.difference[{c}][{k}]") for k in range(20)]
        high.append(~d[19] & (d[18] | d[17] | d[16] | d[15]) & mask)
        low.append(d[19] & ~(d[18] & d[17] & d[16] & d[15]) & mask)

    forms = {}
    for c in range(4):
        forms[f"high_n{c}"] = ~(valid & high[c]) & mask
        forms[f"low_or_idle{c}"] = (~valid | low[c]) & mask
        forms[f"high{c}"] = valid & high[c]
        forms[f"low{c}"] = valid & low[c]
        forms[f"clipped{c}"] = valid & (high[c] | low[c])
        forms[f"clipped_n{c}"] = ~(valid & (high[c] | low[c])) & mask
    forms["valid"] = valid
    forms["valid_n"] = valid ^ mask

    found = {}
    for c in range(4):
        for i in range(16):
            register = f"u_output.out_data[{16 * c + i}]"
            d_net = routed.instances[routed.registers[register]][1]["D"]
            for net in routed.cone(d_net, 6):
                v = value(net)
                for key, function in forms.items():
                    if v == function:
                        found.setdefault(key, {}).setdefault(net, set()).add(i)
    for net in routed.cone(routed.instances[routed.registers["u_output.out_valid"]][1]["D"], 3):
        v = value(net)
        for key in ("valid", "valid_n"):
            if v == forms[key]:
                found.setdefault(key, {}).setdefault(net, set())

    say()
    say("saturation selects found in the output stage (function: nets, driver, out_data bits fed)")
    for key in sorted(forms):
        for net, bits in sorted(found.get(key, {}).items()):
            name, _ = routed.driver[net]
            say(f"  {key:14s} {plain(net):28s} {routed.instances[name][0]:24s} "
                f"fanout {len(routed.loads.get(net, [])):3d}  bits {len(bits)}")
    missing = [k for k in [f"high_n{c}" for c in range(4)] + [f"low_or_idle{c}" for c in range(4)] + ["valid"]
               if k not in found]
    if missing:
        fail("the output stage has no net for " + " ".join(missing) +
             "; the selects were merged and the detect must be built from the differences' top bits")

    # ------------------------------------------------------------------------
    # Configuration unit's terms
    # ------------------------------------------------------------------------
    def qn_of(register):
        return routed.instances[routed.registers[register]][1]["QN"]

    taps = {
        "not_select": qn_of("u_config.register_select[4]"),
        "not_data": qn_of("u_config.command_data[5]"),
        "not_reset": qn_of("u_config.rst_q"),
    }
    event = valid & (high[0] | low[0] | high[1] | low[1] | high[2] | low[2] | high[3] | low[3])
    event_net_value = event

    def flag_from(execute, tap_values):
        select_data = ~(tap_values["not_select"] | tap_values["not_data"]) & mask
        clear_n = ~(value(execute) & select_data) & mask
        hold = (flag & clear_n) | event_net_value
        return hold & tap_values["not_reset"]

    # The write-execute term of the existing STATUS clear of bit 4, searched
    # in the fan-in of peak_missed's next state, nearest first
    tap_values = {k: value(n) for k, n in taps.items()}
    bit4_d = routed.instances[routed.registers["u_config.peak_missed"]][1]["D"]
    execute = next((net for net in routed.cone(bit4_d, 8) if flag_from(net, tap_values) == want_flag), None)
    if execute is None:
        fail("no net of the STATUS clear of bit 4 gives the flag's next state")
    taps["execute"] = execute
    say()
    say(f"write-execute term: {plain(execute)} (driver {plain(routed.driver[execute][0])}), "
        "found in the fan-in of peak_missed's next state")

    # The answer's read value: an input pin in the fan-in of response_data[5]
    # whose net, ORed with select & flag or ANDed with its complement, gives
    # the synthesis's next state
    answer_d = routed.instances[routed.registers[ANSWER_REGISTER]][1]["D"]
    term = ~(tap_values["not_select"] | flag_n) & mask
    insertion = None
    for net in routed.cone(answer_d, 10):
        name, _ = routed.driver[net]
        master, pins = routed.instances[name]
        if cells[master]["sequential"]:
            continue
        for p in cells[master]["inputs"]:
            if p not in pins:
                continue
            source = pins[p]
            for form, trial in (("or", value(source) | term), ("and", value(source) & ~term & mask)):
                if routed.with_pin(name, p, trial, answer_d, leaves, memo) == want_answer:
                    insertion = (name, p, source, form)
                    break
            if insertion:
                break
        if insertion:
            break
    if insertion is None:
        fail("no pin in the answer's fan-in takes the read term")
    say(f"read term enters at {plain(insertion[0])}/{insertion[1]} (net {plain(insertion[2])}), "
        + ("ORed in as select & flag" if insertion[3] == "or" else "ANDed in as ~(select & flag)"))

    # ------------------------------------------------------------------------
    # Copies of a function behind buffers and inverter pairs
    # ------------------------------------------------------------------------
    def copies(net):
        target = value(net)
        seen = set()
        stack = [net]
        result = []
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if value(current) == target:
                result.append(current)
            for name, _ in routed.loads.get(current, []):
                if is_repeater(routed, name) and not name.startswith("spare_"):
                    master, pins = routed.instances[name]
                    stack.extend(n for p, n in pins.items() if p in cells[master]["outputs"])
            if current in routed.driver:
                name, _ = routed.driver[current]
                if is_repeater(routed, name) and not name.startswith("spare_"):
                    master, pins = routed.instances[name]
                    stack.extend(pins[p] for p in cells[master]["inputs"] if p in pins)
        return result

    def pin_points(net):
        points = []
        if net in routed.driver:
            points.append(place_of(routed.driver[net][0]))
        points.extend(place_of(n) for n, _ in routed.loads.get(net, []))
        return points

    # ------------------------------------------------------------------------
    # Free spares
    # ------------------------------------------------------------------------
    free = []
    for name, (master, pins) in routed.instances.items():
        if not name.startswith("spare_") or master.startswith("TIE"):
            continue
        info = cells[master]
        outs = [pins.get(p) for p in info["outputs"]]
        if any(o and routed.loads.get(o) for o in outs):
            continue
        ins = [pins.get(p) for p in info["inputs"] if p != "CLK"]
        if not all(n and routed.driver.get(n, ("", ""))[0].startswith("spare_") for n in ins):
            continue
        free.append((name, master))
    taken = set()
    chosen = {}

    def pick(role, kind, anchor, unit=None):
        candidates = sorted((distance(place_of(n), anchor), n) for n, m in free
                            if m == SPARE[kind] and n not in taken and (unit is None or n.startswith(unit)))
        if not candidates:
            fail(f"no free spare {SPARE[kind]} for {role}")
        chosen[role] = (candidates[0][1], SPARE[kind])
        taken.add(candidates[0][1])
        return place_of(candidates[0][1])

    def centre(points):
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Event side: each lane's gates among its own components' selects
    def nearest_copy(net, point):
        return min(((min(distance(p, point) for p in pin_points(c)), c) for c in copies(net)))[1]

    select_nets = {}
    for key in [f"high_n{c}" for c in range(4)] + [f"low_or_idle{c}" for c in range(4)] + ["valid"]:
        select_nets[key] = sorted(found[key])[0]
    lane_points = []
    for lane in range(2):
        keys = [f"high_n{2 * lane}", f"high_n{2 * lane + 1}", f"low_or_idle{2 * lane}", f"low_or_idle{2 * lane + 1}"]
        anchor = centre([p for k in keys for p in pin_points(select_nets[k])])
        pick(f"lane{lane}_not_low", "nor", anchor)
        pick(f"lane{lane}_not_high", "and", anchor)
        lane_points.append(pick(f"lane{lane}_clipped", "nand", anchor))

    # Configuration side: one cluster's gates beside the terms they read
    config_points = [place_of(routed.registers[r]) for r in
                     ("u_config.register_select[4]", "u_config.command_data[5]", ANSWER_REGISTER, "u_config.peak_missed")]
    config_points.append(place_of(insertion[0]))
    config_anchor = centre(config_points)
    say(f"centre of the configuration unit's terms: {config_anchor[0]:.1f} {config_anchor[1]:.1f} um")
    flag_point = pick("flag", "flop", config_anchor)
    for role, kind in (("select_data", "nor"), ("clear_n", "nand"), ("flag_true", "inv"), ("hold", "ao21"),
                       ("next", "and"), ("read_gate", "oai21"), ("read_inv", "inv")):
        pick(role, kind, flag_point)
    hold_point = place_of(chosen["hold"][0])

    # The event's AO22 and its driver, a BUFx4f, chosen together for the
    # shortest event delay from the lanes' NAND2 inputs to the AO21's input,
    # from Liberty figures and the wire estimate, with no x1 drive on a net
    # over the reach. (A BUFx4f halfway left the AO22, an x1 drive, an 84 um
    # net on the derivative and the event path 11 ps of budget.)
    def driven(master, related, length, load_pin):
        load = length * WIRE_CAP + load_pin
        delay, _ = arc_delay(cells, master, related, next(iter(cells[master]["outputs"])), 60.0, load)
        return delay + WIRE_RES * length * (length * WIRE_CAP / 2 + load_pin)

    ao22_pin = cells[SPARE["ao22"]]["capacitance"]["A2"]
    buffer_pin = cells[SPARE["buf"]]["capacitance"]["A"]
    hold_pin = cells[SPARE["ao21"]]["capacitance"]["B"]
    valid_points = pin_points(select_nets["valid"])
    ao22s = [(n, place_of(n)) for n, m in free if m == SPARE["ao22"] and n not in taken]
    buffers = [(n, place_of(n)) for n, m in free if m == SPARE["buf"] and n not in taken]
    best = None
    for a, pa in ao22s:
        lanes = max(distance(p, pa) for p in lane_points)
        if lanes > X1_REACH or min(distance(p, pa) for p in valid_points) > X1_REACH:
            continue
        into = max(driven(SPARE["nand"], "A", distance(p, pa), ao22_pin) for p in lane_points)
        for b, pb in buffers:
            first, second = distance(pa, pb), distance(pb, hold_point)
            if first > X1_REACH:
                continue
            delay = into + driven(SPARE["ao22"], "A2", first, buffer_pin) + driven(SPARE["buf"], "A", second, hold_pin)
            if best is None or delay < best[0]:
                best = (delay, a, b)
    if best is None:
        fail("no free AO22 and BUFx4f lie within reach of the lanes' gates")
    for role, name, kind in (("event_local", best[1], "ao22"), ("event", best[2], "buf")):
        chosen[role] = (name, SPARE[kind])
        taken.add(name)
    say(f"event gate and driver: {plain(best[1])}, {plain(best[2])}, {best[0]:.1f} ps estimated "
        "from the lanes' NAND2 inputs to the AO21's input")

    say()
    say("spares used (role, cell, instance, place)")
    for role, (name, master) in chosen.items():
        x, y = place_of(name)
        say(f"  {role:18s} {master:22s} {plain(name):36s} ({x:7.2f}, {y:6.2f})")

    # ------------------------------------------------------------------------
    # Taps: the nearest copy of each function to the gate that reads it
    # ------------------------------------------------------------------------
    readers = {f"high_n{c}": f"lane{c // 2}_not_high" for c in range(4)}
    readers.update({f"low_or_idle{c}": f"lane{c // 2}_not_low" for c in range(4)})
    readers.update({"valid": "event_local", "not_select": "read_gate", "not_data": "select_data",
                    "not_reset": "next", "execute": "clear_n"})
    all_taps = dict(select_nets)
    all_taps.update(taps)
    tap_nets = {}
    say()
    say("existing nets tapped (function, net, driver, distance to its reader)")
    for key, net in all_taps.items():
        point = place_of(chosen[readers[key]][0])
        tap = nearest_copy(net, point)
        tap_nets[key] = tap
        d = min(distance(p, point) for p in pin_points(tap))
        say(f"  {key:14s} {plain(tap):28s} {plain(routed.driver[tap][0]):34s} {d:6.1f} um")

    # ------------------------------------------------------------------------
    # Scan: the link of a 978-flop chain between two flops on the clk tree
    # whose ends lie nearest the flag
    # ------------------------------------------------------------------------
    trees = {}
    with open(chains_path) as handle:
        for line in handle:
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                trees[fields[2].replace("\\", "")] = fields[3]
    chains = trace_chains(routed)
    lengths = [flop_count(routed, chain) for chain in chains]
    say()
    say(f"chain lengths before: {' '.join(str(n) for n in lengths)}")
    best = None
    for k, chain in enumerate(chains):
        if lengths[k] != CHAIN_LENGTH:
            continue
        for (previous, _), (successor, at) in zip(chain, chain[1:]):
            if not all(routed.instances[n][0].startswith("SDF") for n in (previous, successor)):
                continue
            if not all(trees.get(plain(n)) == "clk" for n in (previous, successor)):
                continue
            # A synchronizer's stages keep their own link.
            if any(re.search(r"\.stage[12](\[\d+\])?$", register_name(n)) for n in (previous, successor)):
                continue
            d = distance(place_of(previous), flag_point) + distance(place_of(successor), flag_point)
            if best is None or d < best[0]:
                best = (d, k, previous, successor, at)
    if best is None:
        fail(f"no chain of {CHAIN_LENGTH} flops has a link between two clk flops outside the synchronizers")
    _, chain_index, previous, successor, scan_net = best
    position = next(i for i, (n, _) in enumerate(
        [e for e in chains[chain_index] if routed.instances[e[0]][0].startswith("SDF")]) if n == successor)
    scan_enable = routed.instances[successor][1]["SE"]
    say(f"scan: chain {chain_index} ({CHAIN_LENGTH} -> {CHAIN_LENGTH + 1} flops), flag at position {position}, "
        f"between {register_name(previous)} and {register_name(successor)}, {best[0]:.1f} um of both ends")

    # ------------------------------------------------------------------------
    # Check the mapped logic against the synthesis on every vector
    # ------------------------------------------------------------------------
    v = {key: value(net) for key, net in tap_nets.items()}
    lane_clipped = []
    for lane in range(2):
        not_low = ~(v[f"low_or_idle{2 * lane}"] | v[f"low_or_idle{2 * lane + 1}"]) & mask
        not_high = v[f"high_n{2 * lane}"] & v[f"high_n{2 * lane + 1}"]
        lane_clipped.append(~(not_low & not_high) & mask)
    mapped_event = (v["valid"] & lane_clipped[0]) | (v["valid"] & lane_clipped[1])
    select_data = ~(v["not_select"] | v["not_data"]) & mask
    clear_n = ~(v["execute"] & select_data) & mask
    hold = (flag & clear_n) | mapped_event
    if hold & v["not_reset"] != want_flag:
        fail("the mapped flag logic differs from the synthesis")
    say()
    say(f"flag next state equals the synthesis on {leaves.mask.bit_length()} vectors")
    gate = ~((v["not_select"] | flag_n) & (value(insertion[2]) ^ (mask if insertion[3] == "or" else 0))) & mask
    read = gate if insertion[3] == "or" else gate ^ mask
    if routed.with_pin(insertion[0], insertion[1], read, answer_d, leaves, memo) != want_answer:
        fail("the mapped read term differs from the synthesis")
    say(f"answer bit 5 next state equals the synthesis on {leaves.mask.bit_length()} vectors")

    # ------------------------------------------------------------------------
    # Gates and nets
    # ------------------------------------------------------------------------
    gates = []
    for lane in range(2):
        gates += [(f"lane{lane}_not_low", "A", f"tap:low_or_idle{2 * lane}"),
                  (f"lane{lane}_not_low", "B", f"tap:low_or_idle{2 * lane + 1}"),
                  (f"lane{lane}_not_high", "A", f"tap:high_n{2 * lane}"),
                  (f"lane{lane}_not_high", "B", f"tap:high_n{2 * lane + 1}"),
                  (f"lane{lane}_clipped", "A", f"out:lane{lane}_not_low"),
                  (f"lane{lane}_clipped", "B", f"out:lane{lane}_not_high")]
    gates += [("event_local", "A1", "tap:valid"), ("event_local", "A2", "out:lane0_clipped"),
              ("event_local", "B1", "tap:valid"), ("event_local", "B2", "out:lane1_clipped"),
              ("event", "A", "out:event_local"),
              ("select_data", "A", "tap:not_select"), ("select_data", "B", "tap:not_data"),
              ("clear_n", "A", "tap:execute"), ("clear_n", "B", "out:select_data"),
              ("flag_true", "A", "out:flag"),
              ("hold", "A1", "out:flag_true"), ("hold", "A2", "out:clear_n"), ("hold", "B", "out:event"),
              ("next", "A", "out:hold"), ("next", "B", "tap:not_reset"),
              ("flag", "D", "out:next")]
    if insertion[3] == "or":
        # pin | (select & flag) = OAI21(~select, ~flag, ~pin)
        gates += [("read_inv", "A", "insertion"),
                  ("read_gate", "A1", "tap:not_select"), ("read_gate", "A2", "out:flag"),
                  ("read_gate", "B", "out:read_inv")]
        rewire = "out:read_gate"
    else:
        # pin & ~(select & flag) = ~OAI21(~select, ~flag, pin)
        gates += [("read_gate", "A1", "tap:not_select"), ("read_gate", "A2", "out:flag"),
                  ("read_gate", "B", "insertion"), ("read_inv", "A", "out:read_gate")]
        rewire = "out:read_inv"

    def output_pin(master):
        return next(iter(cells[master]["outputs"]))

    # New nets: each spare's output with its readers; the flag's output also
    # feeds the successor's scan input, and the rewired pin takes its net.
    new_nets = {}
    for role, (name, master) in chosen.items():
        new_nets[role] = {"driver": (name, "QN" if role == "flag" else output_pin(master)), "loads": []}
    for role, pin, source in gates:
        if source.startswith("out:"):
            new_nets[source[4:]]["loads"].append((chosen[role][0], pin))
    new_nets["flag"]["loads"].append((successor, "SI"))
    new_nets[rewire[4:]]["loads"].append((insertion[0], insertion[1]))
    for role, net in new_nets.items():
        points = [place_of(net["driver"][0])] + [place_of(n) for n, _ in net["loads"]]
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        net["length"] = (max(xs) - min(xs)) + (max(ys) - min(ys))

    tapped = {}
    for role, pin, source in gates:
        if source.startswith("tap:"):
            tapped.setdefault(tap_nets[source[4:]], []).append((chosen[role][0], pin, source[4:]))
        elif source == "insertion":
            tapped.setdefault(insertion[2], []).append((chosen[role][0], pin, "insertion"))
    tapped.setdefault(scan_net, []).append((chosen["flag"][0], "SI", "scan_in"))
    tapped.setdefault(scan_enable, []).append((chosen["flag"][0], "SE", "scan_enable"))

    say()
    say("new nets (role, driver, loads, estimated length: half perimeter of the pins' cells)")
    for role, net in sorted(new_nets.items(), key=lambda item: -item[1]["length"]):
        master = chosen[role][1]
        loads = ", ".join(f"{plain(n)}/{p}" for n, p in net["loads"])
        say(f"  eco_output_saturated_{role:14s} {master:22s} {net['length']:6.1f} um  -> {loads}")
    long_x1 = [r for r, n in new_nets.items() if n["length"] > X1_REACH
               and not chosen[r][1].startswith(("BUFx4f", "INVx3"))]
    if long_x1:
        fail("an x1 driver sees a net longer than the reach: " + " ".join(long_x1))
    say()
    say("existing nets that gain a pin (net, new pins, added length to the nearest existing pin)")
    for net, pins in tapped.items():
        added = max(min(distance(place_of(n), p) for p in pin_points(net)) for n, _, _ in pins)
        say(f"  {plain(net):34s} {' '.join(plain(n) + '/' + p for n, p, _ in pins):60s} {added:6.1f} um")
    tie_nets = sorted({routed.instances[n][1][p] for n, m in chosen.values()
                       for p in cells[m]["inputs"] if p != "CLK" and p in routed.instances[n][1]})
    # The rewired pin leaves the insertion net, which the OR form also taps.
    rerouted = len(new_nets) + len(set(tapped) | {insertion[2]}) + len(tie_nets)
    say()
    say(f"tie nets released: {' '.join(plain(n) for n in tie_nets)}")
    say(f"nets to route: {len(new_nets)} new, {len(set(tapped) | {insertion[2]})} existing, "
        f"{len(tie_nets)} tie nets: {rerouted}")

    # ------------------------------------------------------------------------
    # Plan for the layout stage, and the paths for the budget
    # ------------------------------------------------------------------------
    def tcl(name):
        return "{" + plain(name) + "}"

    lines = ["# Generated by eco/output_saturated/plan.py from the routed block and the patched synthesis;",
             "# read by flow/metal_eco.tcl.", ""]
    lines.append("set eco_name output_saturated")
    lines.append(f"set eco_flag_register {tcl(FLAG_REGISTER)}")
    lines.append(f"set eco_nets_rerouted {rerouted}")
    lines.append("set eco_spares [dict create \\")
    for role, (name, master) in chosen.items():
        lines.append(f"  {role} {tcl(name)} \\")
    lines.append("]")
    lines.append("set eco_taps [dict create \\")
    for key, net in tap_nets.items():
        lines.append(f"  {key} {tcl(net)} \\")
    lines.append("]")
    lines.append(f"set eco_insertion [list {tcl(insertion[0])} {insertion[1]} {tcl(insertion[2])}]")
    lines.append(f"set eco_rewire {rewire}")
    lines.append(f"set eco_scan [dict create chain {chain_index} successor {tcl(successor)} "
                 f"scan_in {tcl(scan_net)} scan_enable {tcl(scan_enable)}]")
    lines.append("# role pin source: a tapped net, a spare's output or the insertion net")
    lines.append("set eco_gates {")
    for role, pin, source in gates:
        lines.append(f"  {role} {pin} {source}")
    lines.append("}")
    with open(plan_tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    record = {
        "chosen": {r: [plain(n), m] for r, (n, m) in chosen.items()},
        "taps": {k: plain(n) for k, n in tap_nets.items()},
        "new_nets": {r: {"driver": [plain(n["driver"][0]), n["driver"][1]],
                         "loads": [[plain(a), b] for a, b in n["loads"]], "length": n["length"]}
                     for r, n in new_nets.items()},
        "insertion": [plain(insertion[0]), insertion[1], plain(insertion[2]), insertion[3]],
        "answer": plain(routed.registers[ANSWER_REGISTER]),
        "rewire": rewire,
        "successor": plain(successor),
    }
    with open(plan_json, "w") as handle:
        json.dump(record, handle, indent=1)

    # Pins whose routed timing the budget reads: each tap's driver, the
    # flag's clock pin and the rewired pin
    with open(os.path.splitext(plan_json)[0] + ".pins", "w") as handle:
        for key, net in tap_nets.items():
            name, pin = routed.driver[net]
            handle.write(f"tap {key} {plain(name)}/{pin}\n")
        handle.write(f"clock flag {plain(chosen['flag'][0])}/CLK\n")
        handle.write(f"required insertion {plain(insertion[0])}/{insertion[1]}\n")
    report.close()


# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------
def plan_budget():
    plan_json, arrivals_path, report_path = sys.argv[2:5]
    with open(plan_json) as handle:
        plan = json.load(handle)
    masters = {m for _, m in plan["chosen"].values()}
    cells = read_liberty(sys.argv[5:], timing_cells=masters)
    timing = {}
    with open(arrivals_path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or line.startswith("#"):
                continue
            if len(fields) != 6:
                fail(f"unreadable line in {arrivals_path}: {line.strip()}")
            kind, key, pin, arrival, slew, required = fields
            timing[key] = {"pin": pin, "arrival": float(arrival), "slew": float(slew),
                           "required": None if required == "-" else float(required)}
    for key in list(plan["taps"]) + ["flag", "insertion"]:
        if key not in timing:
            fail(f"{arrivals_path} has no timing for {key}")
    chosen = plan["chosen"]
    nets = plan["new_nets"]
    by_instance = {n: m for n, m in chosen.values()}

    def load_of(role):
        net = nets[role]
        pins = sum(cells[by_instance[name]]["capacitance"].get(pin, 0.0) if name in by_instance else EXISTING_PIN
                   for name, pin in net["loads"])
        wire = net["length"] * WIRE_CAP
        return pins + wire, WIRE_RES * net["length"] * (wire / 2 + pins)

    def stage(role, related, slew):
        master = chosen[role][1]
        out = "QN" if role == "flag" else next(iter(cells[master]["outputs"]))
        load, wire_delay = load_of(role)
        delay, transition = arc_delay(cells, master, related, out, slew, load)
        return delay + wire_delay, transition, load

    clock = timing["flag"]["arrival"]
    lines = ["",
             f"new paths at SS and {PERIOD:.3f} ps: the tapped net's arrival from the release's routed timing, the new",
             f"cells' Liberty delays with the wire estimate ({WIRE_RES * 1000:.1f} ohm and {WIRE_CAP:.3f} fF a um, "
             f"half perimeter), derated by {DERATE:.2f},",
             f"against the period, the flag's clock arrival ({clock:.1f} ps), {UNCERTAINTY:.0f} ps of uncertainty "
             "and the flop's setup",
             f"{'path':10s} {'start':>8s} {'new':>7s} {'setup':>6s} {'slack':>7s}  stages"]

    def path(name, start, steps, end_required=None):
        if start == "flag":
            arrival, slew = clock, 20.0
        else:
            arrival, slew = timing[start]["arrival"], timing[start]["slew"]
        total = 0.0
        text = []
        for role, related in steps:
            delay, slew, load = stage(role, related, slew)
            total += delay * DERATE
            text.append(f"{role} {delay:.1f} ({load:.1f} fF)")
        if end_required is None:
            setup = setup_time(cells, chosen["flag"][1], "D", slew, 20.0)
            slack = PERIOD + clock - UNCERTAINTY - setup - arrival - total
        else:
            setup = 0.0
            slack = end_required - arrival - total
        lines.append(f"{name:10s} {arrival:8.1f} {total:7.1f} {setup:6.1f} {slack:7.1f}  " + ", ".join(text))
        return slack

    slacks = []
    for c in range(4):
        lane = c // 2
        slacks.append(path(f"high {c}", f"high_n{c}",
                           [(f"lane{lane}_not_high", "AB"[c % 2]), (f"lane{lane}_clipped", "B"),
                            ("event_local", "A2" if lane == 0 else "B2"), ("event", "A"), ("hold", "B"), ("next", "A")]))
        slacks.append(path(f"low {c}", f"low_or_idle{c}",
                           [(f"lane{lane}_not_low", "AB"[c % 2]), (f"lane{lane}_clipped", "A"),
                            ("event_local", "A2" if lane == 0 else "B2"), ("event", "A"), ("hold", "B"), ("next", "A")]))
    slacks.append(path("valid", "valid", [("event_local", "A1"), ("event", "A"), ("hold", "B"), ("next", "A")]))
    slacks.append(path("select", "not_select", [("select_data", "A"), ("clear_n", "B"), ("hold", "A2"), ("next", "A")]))
    slacks.append(path("data", "not_data", [("select_data", "B"), ("clear_n", "B"), ("hold", "A2"), ("next", "A")]))
    slacks.append(path("execute", "execute", [("clear_n", "A"), ("hold", "A2"), ("next", "A")]))
    slacks.append(path("reset", "not_reset", [("next", "B")]))
    slacks.append(path("loop", "flag", [("flag", "CLK"), ("flag_true", "A"), ("hold", "A1"), ("next", "A")]))
    read_steps = [("flag", "CLK"), ("read_gate", "A2")] + ([("read_inv", "A")] if plan["rewire"] == "out:read_inv" else [])
    slacks.append(path("read", "flag", read_steps, end_required=timing["insertion"]["required"]))
    lines.append(f"worst budgeted slack {min(slacks):.1f} ps")
    with open(report_path, "a") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if min(slacks) < 0:
        fail("a new path misses its budget")


if __name__ == "__main__":
    if len(sys.argv) > 1 and sys.argv[1] == "gates":
        plan_gates()
    elif len(sys.argv) > 1 and sys.argv[1] == "budget":
        plan_budget()
    else:
        sys.exit("usage: plan.py gates ... | plan.py budget ...")
