#!/usr/bin/env python3
# ============================================================================
# eco_plan.py : spare-cell patch of the peak-missed flag on the 1.1 layout
# ============================================================================
# Reads the routed block's netlist and DEF and the patched RTL's synthesis,
# and writes the metal-only patch as a Tcl plan for flow/metal_eco.tcl.
#
# The new logic is taken from the patched synthesis: the next state of the
# new register and of the answer's bit 4. Both are simulated on random
# register states, in both netlists, with registers matched by name. The
# patch is built from the spare types, on nets found by their function in
# the routed netlist, and is accepted only if it gives the synthesis's next
# states on every vector. Nets, registers and spares are found by query
# (register names, pins, function, distance), never by generated names.
#
# usage: eco_plan.py ROUTED.v ROUTED.def PATCHED_SYNTH.v PLAN.tcl REPORT LIB...

import gzip
import random
import re
import sys

VECTORS = 4096
SEED = 14

FLAG_REGISTER = "u_config.peak_missed"
ANSWER_REGISTER = "u_config.response_data[4]"
UNIT_PREFIXES = ("u_config.", "u_cmd_fifo.", "u_rsp_fifo.")
SPARE_PREFIX = "spare_configuration_"


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth, pos = 1, start
            while depth and pos < len(text):
                c = text[pos]
                depth += (c == "{") - (c == "}")
                pos += 1
            body = text[start:pos]
            info = {"inputs": [], "outputs": {}, "sequential": bool(re.search(r"\b(ff|latch)\s*\(", body))}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pstart = pin.end()
                d, p = 1, pstart
                while d and p < len(body):
                    d += (body[p] == "{") - (body[p] == "}")
                    p += 1
                pbody = body[pstart:p]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pbody)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pbody)
                if direction and direction.group(1) == "output":
                    info["outputs"][pin.group(1)] = function.group(1) if function else None
                elif direction and direction.group(1) == "input":
                    info["inputs"].append(pin.group(1))
            cells[name] = info
    return cells


_compiled = {}


def compile_function(expression):
    if expression in _compiled:
        return _compiled[expression]
    text = expression.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    _compiled[expression] = compile(text.strip(), "<function>", "eval")
    return _compiled[expression]


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
def register_name(instance):
    return instance.lstrip("\\").split("$")[0]


class Netlist:
    def __init__(self, path, cells):
        with open(path) as handle:
            text = handle.read()
        self.cells = cells
        self.instances = {}
        self.driver = {}
        self.loads = {}
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w\[\]\.]+)\s*\((.*?)\);", text, re.S | re.M):
            master, name, body = match.groups()
            if master not in cells:
                continue
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
                net = net.strip()
                if net:
                    pins[pin] = net
            self.instances[name] = (master, pins)
            info = cells[master]
            for pin, net in pins.items():
                if pin in info["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.registers = {}
        for name, (master, pins) in self.instances.items():
            if cells[master]["sequential"] and "D" in pins:
                self.registers[register_name(name)] = name

    def value(self, net, leaves, memo):
        """Value of a net on the vectors; registers, macros and ports are leaves."""
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                memo[current] = leaves.port(current)
                stack.pop()
                continue
            name, pin = source
            master, pins = self.instances[name]
            info = self.cells[master]
            if info["sequential"] or info["outputs"].get(pin) is None:
                memo[current] = leaves.output(self, name, pin)
                stack.pop()
                continue
            missing = [pins[p] for p in info["inputs"] if p in pins and pins[p] not in memo]
            if missing:
                stack.extend(missing)
                continue
            v = {p: memo[pins[p]] if p in pins else 0 for p in info["inputs"]}
            memo[current] = eval(compile_function(info["outputs"][pin]), {}, {"v": v}) & leaves.mask
            stack.pop()
        return memo[net]


class Leaves:
    """Random states of registers and macro outputs, shared by both netlists."""

    def __init__(self):
        self.random = random.Random(SEED)
        self.mask = (1 << VECTORS) - 1
        self.table = {}

    def draw(self, key):
        if key not in self.table:
            self.table[key] = self.random.getrandbits(VECTORS)
        return self.table[key]

    def port(self, net):
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return self.mask
        return self.draw("port:" + net)

    def output(self, netlist, name, pin):
        master = netlist.instances[name][0]
        if master.startswith("TIELO"):
            return 0
        if master.startswith("TIEHI"):
            return self.mask
        if netlist.cells[master]["sequential"]:
            state = self.draw("reg:" + register_name(name))
            # Every flop of both netlists drives its complement on QN.
            return state ^ self.mask if pin == "QN" else state
        return self.draw("macro:" + register_name(name) + "/" + pin)


def next_state(netlist, register, leaves):
    name = netlist.registers[register]
    return netlist.value(netlist.instances[name][1]["D"], leaves, {})


# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
def read_places(path):
    places = {}
    with open(path) as handle:
        text = handle.read()
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        places[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    return places


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])



# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
CHAINS = 8


def is_repeater(netlist, name):
    master = netlist.instances[name][0]
    info = netlist.cells[master]
    return not info["sequential"] and len(info["inputs"]) == 1 and len(info["outputs"]) == 1


def scan_links(netlist, net):
    """Scan elements fed from a net, through buffers and inverters: (instance, pin, net at that pin)."""
    found = []
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current.startswith("scan_out["):
            found.append(("port", current, current))
        for name, pin in netlist.loads.get(current, []):
            master = netlist.instances[name][0]
            if pin == "SI" or (pin == "D" and master.startswith("DLL")):
                found.append((name, pin, current))
            elif is_repeater(netlist, name):
                out = [n for p, n in netlist.instances[name][1].items() if p in netlist.cells[master]["outputs"]]
                stack.extend(out)
    return found


def trace_chains(netlist):
    """Each chain from scan_in[k] to scan_out[k]: its elements with the net at their scan input."""
    chains = []
    for k in range(CHAINS):
        net = f"scan_in[{k}]"
        elements = []
        while True:
            links = [l for l in scan_links(netlist, net) if l[0] != "port" or l[1] == f"scan_out[{k}]"]
            if len(links) != 1:
                sys.exit(f"eco_plan: chain {k} forks or stops after {len(elements)} elements at {net}: {links[:4]}")
            name, pin, at = links[0]
            if name == "port":
                break
            elements.append((name, at))
            if len(elements) > 100000:
                sys.exit(f"eco_plan: chain {k} loops")
            master, pins = netlist.instances[name]
            net = pins["QN"] if "QN" in pins else pins["Q"]
        chains.append(elements)
    return chains


def flop_count(netlist, chain):
    return sum(1 for name, _ in chain if netlist.instances[name][0].startswith("SDF"))


def write_chain_report(netlist, chains, tree_of, path):
    with open(path, "w") as handle:
        handle.write("# chain position instance tree inverted\n")
        handle.write("# Generated by flow/eco_plan.py from the block's netlist; SDFH has only QN:\n")
        handle.write("# a flop sees scan_in inverted when 'inverted' is 1.\n")
        for k, chain in enumerate(chains):
            position = 0
            for name, _ in chain:
                if not netlist.instances[name][0].startswith("SDF"):
                    continue
                clean = name.lstrip("\\").replace("[", "\\[").replace("]", "\\]")
                handle.write(f"{k} {position} {clean} {tree_of(clean)} {position % 2}\n")
                position += 1

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
def chain_report():
    """--chains NETLIST REFERENCE OUT LIB...: the chain report of a block, trees from a reference report."""
    netlist_path, reference, out = sys.argv[2:5]
    netlist = Netlist(netlist_path, read_liberty(sys.argv[5:]))
    trees = {}
    with open(reference) as handle:
        for line in handle:
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                trees[fields[2]] = fields[3]

    def tree_of(name):
        if name in trees:
            return trees[name]
        clock = netlist.instances[next(n for n in netlist.instances if n.lstrip("\\").replace("[", "\\[").replace("]", "\\]") == name)][1]["CLK"]
        return "ring_clk" if clock.endswith("ring_clk") else "clk"

    chains = trace_chains(netlist)
    write_chain_report(netlist, chains, tree_of, out)
    print("chains: " + " ".join(str(flop_count(netlist, chain)) for chain in chains) + f" flops, written to {out}")


def main():
    if sys.argv[1] == "--chains":
        return chain_report()
    routed_v, routed_def, synth_v, plan_path, report_path = sys.argv[1:6]
    cells = read_liberty(sys.argv[6:])
    routed = Netlist(routed_v, cells)
    synth = Netlist(synth_v, cells)
    places = read_places(routed_def)
    leaves = Leaves()
    mask = leaves.mask
    report = open(report_path, "w")

    def say(line):
        print(line)
        report.write(line + "\n")

    for register in (FLAG_REGISTER, ANSWER_REGISTER):
        if register not in synth.registers:
            sys.exit(f"eco_plan: the patched synthesis has no register {register}")
    if FLAG_REGISTER in routed.registers:
        sys.exit(f"eco_plan: the routed block already has {FLAG_REGISTER}")
    new_registers = sorted(set(synth.registers) - set(routed.registers))
    gone_registers = sorted(r for r in set(routed.registers) - set(synth.registers)
                            if not r.startswith(("spare_", "scan_lockup_")))
    say(f"registers new in the patched synthesis: {' '.join(new_registers)}")
    if new_registers != [FLAG_REGISTER] or gone_registers:
        sys.exit(f"eco_plan: expected only {FLAG_REGISTER} new, found {new_registers}, lost {gone_registers[:5]}")

    # Next states the patched synthesis asks for
    want_flag = next_state(synth, FLAG_REGISTER, leaves)
    want_answer = next_state(synth, ANSWER_REGISTER, leaves)
    pm = leaves.draw("reg:" + FLAG_REGISTER)
    npm = pm ^ mask

    # Registers whose next state the patch must leave alone: all others
    changed = []
    for register in sorted(synth.registers):
        if register in (FLAG_REGISTER,) or register not in routed.registers:
            continue
        if register.startswith(UNIT_PREFIXES) and next_state(synth, register, leaves) != next_state(routed, register, leaves):
            changed.append(register)
    say(f"registers of the unit whose next state the patch changes: {' '.join(changed)}")
    if changed != [ANSWER_REGISTER]:
        sys.exit("eco_plan: the patched synthesis changes more than the answer's bit 4")

    memo = {}

    def value(net):
        return routed.value(net, leaves, memo)

    def qn_of(register):
        return routed.instances[routed.registers[register]][1]["QN"]

    # Nets of the routed block that carry a function: a register's QN and
    # every copy of it behind buffers and inverter pairs
    unit_nets = [net for net, (name, _) in routed.driver.items()
                 if register_name(name).startswith(UNIT_PREFIXES) or not name.startswith("spare_")]

    def copies(net):
        target = value(net)
        return [n for n in unit_nets if value(n) == target]

    taps = {
        "not_dropped": qn_of("u_config.peak_dropped_q"),
        "not_blocked": qn_of("u_config.peak_blocked_q"),
        "not_select": qn_of("u_config.register_select[4]"),
        "not_data": qn_of("u_config.command_data[4]"),
        "not_reset": qn_of("u_config.rst_q"),
    }

    # The write-execute term of the existing STATUS clear: a net E with
    # clear = E & select & data, searched in the fan-in of table_refused's
    # next state, nearest first
    clear_cone = []
    frontier = [routed.instances[routed.registers["u_config.table_refused"]][1]["D"]]
    seen = set()
    for _ in range(8):
        nxt = []
        for net in frontier:
            if net in seen or net not in routed.driver:
                continue
            seen.add(net)
            clear_cone.append(net)
            name, pin = routed.driver[net]
            master, pins = routed.instances[name]
            if cells[master]["sequential"]:
                continue
            nxt.extend(pins[p] for p in cells[master]["inputs"] if p in pins)
        frontier = nxt

    def flag_from(execute):
        sd = ~(value(taps["not_select"]) | value(taps["not_data"])) & mask
        clear_n = ~(value(execute) & sd) & mask
        set_ = ~(value(taps["not_dropped"]) & value(taps["not_blocked"])) & mask
        hold = (pm & clear_n) | set_
        return hold & value(taps["not_reset"])

    execute = next((net for net in clear_cone if flag_from(net) == want_flag), None)
    if execute is None:
        sys.exit("eco_plan: no net of the STATUS clear gives the flag's next state")
    taps["execute"] = execute
    say(f"write-execute term found: {execute} (driver {routed.driver[execute][0]})")

    # The answer's read value: an input pin in the fan-in of response_data[4]
    # whose net, ORed with select & flag, gives the synthesis's next state
    answer_d = routed.instances[routed.registers[ANSWER_REGISTER]][1]["D"]
    term = ~(value(taps["not_select"]) | npm) & mask
    insertion = None
    frontier = [answer_d]
    seen = set()
    for depth in range(10):
        nxt = []
        for net in frontier:
            if net in seen or net not in routed.driver:
                continue
            seen.add(net)
            name, pin = routed.driver[net]
            master, pins = routed.instances[name]
            if cells[master]["sequential"]:
                continue
            for p in cells[master]["inputs"]:
                if p not in pins:
                    continue
                source = pins[p]
                for form, changed_value in (("or", value(source) | term), ("and", value(source) & ~term & mask)):
                    if trial_or(routed, name, p, changed_value, answer_d, leaves, memo) == want_answer:
                        insertion = (name, p, source, form)
                        break
                if insertion:
                    break
                nxt.append(source)
            if insertion:
                break
        if insertion:
            break
        frontier = nxt
    if insertion is None:
        sys.exit("eco_plan: no pin in the answer's fan-in takes the read term")
    say(f"read term enters at {insertion[0]}/{insertion[1]} (net {insertion[2]}), "
        + ("ORed in as select & flag" if insertion[3] == "or" else "ANDed in as ~(select & flag)"))

    # ------------------------------------------------------------------------
    # Spares: the configuration unit's clusters, nearest the taps first
    # ------------------------------------------------------------------------
    anchor_instances = [routed.registers[r] for r in ("u_config.peak_dropped_q", "u_config.peak_blocked_q",
                        "u_config.register_select[4]", "u_config.command_data[4]", ANSWER_REGISTER)]
    anchor_instances.append(insertion[0])
    points = [places[n.replace("\\", "")] for n in anchor_instances]
    centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    say(f"centre of the patch's pins: {centre[0]:.1f} {centre[1]:.1f} um")

    free = []
    for name, (master, pins) in routed.instances.items():
        if not name.startswith(SPARE_PREFIX) or master.startswith("TIE"):
            continue
        info = cells[master]
        outs = [pins.get(p) for p in info["outputs"]]
        if any(o and routed.loads.get(o) for o in outs):
            continue
        ins = [pins.get(p) for p in info["inputs"] if p not in ("CLK",)]
        if not all(n and routed.driver.get(n, ("", ""))[0].startswith(SPARE_PREFIX) for n in ins):
            continue
        free.append((distance(places[name], centre), name, master))
    free.sort()

    needs = [
        ("flag", "SDFHx1_ASAP7_75t_L"),
        ("select_data", "NOR2x1_ASAP7_75t_L"),
        ("clear_n", "NAND2x1_ASAP7_75t_L"),
        ("flag_true", "INVx1_ASAP7_75t_L"),
        ("set", "NAND2x1_ASAP7_75t_L"),
        ("hold", "AO21x1_ASAP7_75t_L"),
        ("next", "AND2x2_ASAP7_75t_L"),
        ("read_inv", "INVx1_ASAP7_75t_L"),
        ("read_gate", "OAI21x1_ASAP7_75t_L"),
    ]
    chosen = {}
    taken = set()
    for role, master in needs:
        pick = next((f for f in free if f[2] == master and f[1] not in taken), None)
        if pick is None:
            sys.exit(f"eco_plan: no free spare {master} for {role}")
        taken.add(pick[1])
        chosen[role] = pick
        say(f"spare {role:12s} {pick[2]:22s} {pick[1]:40s} {pick[0]:6.1f} um from the centre")
    flag_place = places[chosen["flag"][1]]

    # ------------------------------------------------------------------------
    # Scan: a chain that stays within one flop of the others, and the link
    # of two clk flops whose ends lie nearest the new flop
    # ------------------------------------------------------------------------
    chains = trace_chains(routed)
    lengths = [flop_count(routed, chain) for chain in chains]
    say(f"chain lengths: {' '.join(str(n) for n in lengths)}")
    best = None
    for k, chain in enumerate(chains):
        grown = lengths[:k] + [lengths[k] + 1] + lengths[k + 1:]
        if max(grown) - min(grown) > 1:
            continue
        for (previous, _), (successor, at) in zip(chain, chain[1:]):
            if not all(routed.instances[n][0].startswith("SDF") for n in (previous, successor)):
                continue
            if not all(register_name(n).startswith(UNIT_PREFIXES) for n in (previous, successor)):
                continue
            d = distance(places[previous.replace("\\", "")], flag_place) + \
                distance(places[successor.replace("\\", "")], flag_place)
            if best is None or d < best[0]:
                best = (d, k, previous, successor, at)
    if best is None:
        sys.exit("eco_plan: no chain link of the unit can take the new flop")
    _, chain_index, previous, successor, scan_net = best
    scan_enable = routed.instances[successor][1]["SE"]
    say(f"scan: chain {chain_index} ({lengths[chain_index]} -> {lengths[chain_index] + 1} flops), "
        f"between {register_name(previous)} and {register_name(successor)}, {best[0]:.1f} um of both ends")
    tap_nets_scan = {"scan_in": scan_net, "scan_enable": scan_enable}

    # Nearest copy of each tapped signal to the gate that reads it
    reader = {"not_dropped": "set", "not_blocked": "set", "not_select": "read_gate", "not_data": "select_data",
              "not_reset": "next", "execute": "clear_n"}
    tap_nets = {}
    for key, net in taps.items():
        gate_place = places[chosen[reader[key]][1]]
        best = None
        for candidate in copies(net):
            name = routed.driver[candidate][0].replace("\\", "")
            ends = [places.get(name)] + [places.get(n.replace("\\", "")) for n, _ in routed.loads.get(candidate, [])]
            d = min(distance(p, gate_place) for p in ends if p)
            if best is None or d < best[0]:
                best = (d, candidate)
        tap_nets[key] = best[1]
        say(f"tap {key:12s} {best[1]} ({best[0]:.1f} um from its reader)")

    # ------------------------------------------------------------------------
    # Check the patch against the synthesis on every vector
    # ------------------------------------------------------------------------
    v = {key: value(net) for key, net in tap_nets.items()}
    sd = ~(v["not_select"] | v["not_data"]) & mask
    clear_n = ~(v["execute"] & sd) & mask
    set_ = ~(v["not_dropped"] & v["not_blocked"]) & mask
    flag_next = ((pm & clear_n) | set_) & v["not_reset"]
    if flag_next != want_flag:
        sys.exit("eco_plan: the mapped flag logic differs from the synthesis")
    say(f"flag next state equals the synthesis on {VECTORS} vectors")
    read = ~((v["not_select"] | npm) & (value(insertion[2]) ^ (mask if insertion[3] == "or" else 0))) & mask
    read = read if insertion[3] == "or" else read ^ mask
    if trial_or(routed, insertion[0], insertion[1], read, answer_d, leaves, memo) != want_answer:
        sys.exit("eco_plan: the mapped read term differs from the synthesis")
    say(f"answer bit 4 next state equals the synthesis on {VECTORS} vectors")

    # ------------------------------------------------------------------------
    # Plan for the layout script
    # ------------------------------------------------------------------------
    def tcl(name):
        return "{" + name.replace("\\", "").strip() + "}"

    lines = ["# Generated by flow/eco_plan.py from the routed block and the patched synthesis", ""]
    lines.append(f"set eco_flag_register {tcl(FLAG_REGISTER)}")
    lines.append("set eco_spares [dict create \\")
    for role, (_, name, master) in chosen.items():
        lines.append(f"  {role} {tcl(name)} \\")
    lines.append("]")
    lines.append("set eco_taps [dict create \\")
    for key, net in tap_nets.items():
        lines.append(f"  {key} {tcl(net)} \\")
    lines.append("]")
    lines.append(f"set eco_insertion [list {tcl(insertion[0])} {insertion[1]} {tcl(insertion[2])}]")
    lines.append(f"set eco_scan [dict create chain {chain_index} successor {tcl(successor)} "
                 f"scan_in {tcl(tap_nets_scan['scan_in'])} scan_enable {tcl(tap_nets_scan['scan_enable'])}]")
    # gate pins: role pin source, where source is a tap, a role's output or the insertion net
    lines.append("set eco_gates {")
    lines.append("  select_data A tap:not_select  select_data B tap:not_data")
    lines.append("  clear_n A tap:execute  clear_n B out:select_data")
    lines.append("  flag_true A out:flag")
    lines.append("  set A tap:not_dropped  set B tap:not_blocked")
    lines.append("  hold A1 out:flag_true  hold A2 out:clear_n  hold B out:set")
    lines.append("  next A out:hold  next B tap:not_reset")
    lines.append("  flag D out:next")
    if insertion[3] == "or":
        # pin | (select & flag) = OAI21(~select, ~flag, ~pin)
        lines.append("  read_inv A insertion")
        lines.append("  read_gate A1 tap:not_select  read_gate A2 out:flag  read_gate B out:read_inv")
        lines.append("}")
        lines.append("set eco_rewire {insertion out:read_gate}")
    else:
        # pin & ~(select & flag) = ~OAI21(~select, ~flag, pin)
        lines.append("  read_gate A1 tap:not_select  read_gate A2 out:flag  read_gate B insertion")
        lines.append("  read_inv A out:read_gate")
        lines.append("}")
        lines.append("set eco_rewire {insertion out:read_inv}")
    with open(plan_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    report.close()


def trial_or(netlist, name, pin, pin_value, net, leaves, memo):
    """Value of net with one input pin of an instance fed pin_value instead of its net."""
    downstream = set()
    frontier = [name]
    while frontier:
        inst = frontier.pop()
        master, pins = netlist.instances[inst]
        for p, out in pins.items():
            if p in netlist.cells[master]["outputs"] and out not in downstream:
                downstream.add(out)
                for load, _ in netlist.loads.get(out, []):
                    if not netlist.cells[netlist.instances[load][0]]["sequential"]:
                        frontier.append(load)
    local = {k: v for k, v in memo.items() if k not in downstream}
    master, pins = netlist.instances[name]
    changed = dict(pins)
    changed[pin] = "__eco_term__"
    local["__eco_term__"] = pin_value
    netlist.instances[name] = (master, changed)
    try:
        return netlist.value(net, leaves, local)
    finally:
        netlist.instances[name] = (master, pins)


if __name__ == "__main__":
    main()
