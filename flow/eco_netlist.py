#!/usr/bin/env python3
# ============================================================================
# eco_netlist.py : netlist, Liberty and scan queries for metal-only changes
# ============================================================================
# Read by a change's gate planner and, as a command, writes the scan chain
# report of a netlist:
#
#   eco_netlist.py --chains NETLIST REFERENCE OUT LIB...
#
# The reference is the chain report of the layout before the change, which
# gives each flop's clock tree.

import gzip
import random
import re
import sys

VECTORS = 4096
CHAINS = 8


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def _block(text, start):
    """Text of the brace block that opens just before start."""
    depth, pos = 1, start
    while depth and pos < len(text):
        c = text[pos]
        depth += (c == "{") - (c == "}")
        pos += 1
    return text[start:pos]


def _numbers(text):
    return [float(x) for x in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", text)]


def _table(body, name):
    match = re.search(r"\b" + name + r"\s*\(\s*\w+\s*\)\s*\{", body)
    if not match:
        return None
    block = _block(body, match.end())
    index_1 = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", block)
    index_2 = re.search(r"index_2\s*\(\s*\"([^\"]*)\"", block)
    values = re.search(r"values\s*\((.*?)\)\s*;", block, re.S)
    if not (index_1 and values):
        return None
    rows = [_numbers(row) for row in re.findall(r"\"([^\"]*)\"", values.group(1))]
    return {"index_1": _numbers(index_1.group(1)),
            "index_2": _numbers(index_2.group(1)) if index_2 else [0.0],
            "values": rows}


def read_liberty(paths, timing_cells=()):
    """Functions and directions of every cell; capacitances and delay tables of timing_cells."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = _block(text, match.end())
            info = {"inputs": [], "outputs": {}, "sequential": bool(re.search(r"\b(ff|latch)\s*\(", body)),
                    "capacitance": {}, "arcs": {}}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pbody = _block(body, pin.end())
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pbody)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pbody)
                if direction and direction.group(1) == "output":
                    info["outputs"][pin.group(1)] = function.group(1) if function else None
                elif direction and direction.group(1) == "input":
                    info["inputs"].append(pin.group(1))
                    capacitance = re.search(r"\n\s*capacitance\s*:\s*([\d.eE-]+)", pbody)
                    if capacitance:
                        info["capacitance"][pin.group(1)] = float(capacitance.group(1))
                if name not in timing_cells:
                    continue
                for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", pbody):
                    tbody = _block(pbody, timing.end())
                    related = re.search(r"related_pin\s*:\s*\"?(\w+)", tbody)
                    kind = re.search(r"timing_type\s*:\s*\"?(\w+)", tbody)
                    if not related:
                        continue
                    arc = {}
                    for table in ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
                                  "rise_constraint", "fall_constraint"):
                        found = _table(tbody, table)
                        if found:
                            arc[table] = found
                    key = (related.group(1), pin.group(1), kind.group(1) if kind else "combinational")
                    info["arcs"][key] = arc
            if name not in cells or name in timing_cells:
                cells[name] = info
    return cells


def lookup(table, first, second):
    """Bilinear interpolation (and extrapolation at the edges) of an NLDM table."""
    def span(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        k = 0
        while k < len(axis) - 2 and value > axis[k + 1]:
            k += 1
        return k, k + 1, (value - axis[k]) / (axis[k + 1] - axis[k])
    i0, i1, fi = span(table["index_1"], first)
    j0, j1, fj = span(table["index_2"], second)
    v = table["values"]
    low = v[i0][j0] + (v[i0][j1] - v[i0][j0]) * fj
    high = v[i1][j0] + (v[i1][j1] - v[i1][j0]) * fj
    return low + (high - low) * fi


def arc_delay(cells, master, related, pin, slew, load):
    """Worst delay and output transition of one arc, ps, for an input slew (ps) and load (fF)."""
    for (r, p, kind), arc in cells[master]["arcs"].items():
        if r == related and p == pin and "cell_rise" in arc:
            delay = max(lookup(arc["cell_rise"], slew, load), lookup(arc["cell_fall"], slew, load))
            transition = max(lookup(arc["rise_transition"], slew, load), lookup(arc["fall_transition"], slew, load))
            return delay, transition
    sys.exit(f"eco_netlist: {master} has no arc {related} -> {pin}")


def setup_time(cells, master, pin, data_slew, clock_slew):
    for (r, p, kind), arc in cells[master]["arcs"].items():
        if p == pin and kind.startswith("setup") and "rise_constraint" in arc:
            return max(lookup(arc["rise_constraint"], data_slew, clock_slew),
                       lookup(arc["fall_constraint"], data_slew, clock_slew))
    sys.exit(f"eco_netlist: {master} has no setup arc at {pin}")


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


def plain(name):
    """A netlist name as the database and the DEF write it."""
    return name.replace("\\", "").strip()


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
        self.by_plain = {plain(name): name for name in self.instances}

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

    def cone(self, net, depth):
        """Nets in the combinational fan-in of a net, nearest first, up to a depth."""
        found = []
        seen = set()
        frontier = [net]
        for _ in range(depth):
            following = []
            for current in frontier:
                if current in seen or current not in self.driver:
                    continue
                seen.add(current)
                found.append(current)
                name, _ = self.driver[current]
                master, pins = self.instances[name]
                if self.cells[master]["sequential"]:
                    continue
                following.extend(pins[p] for p in self.cells[master]["inputs"] if p in pins)
            frontier = following
        return found

    def with_pin(self, name, pin, pin_value, net, leaves, memo):
        """Value of net with one input pin of an instance fed pin_value instead of its net."""
        downstream = set()
        frontier = [name]
        while frontier:
            inst = frontier.pop()
            master, pins = self.instances[inst]
            for p, out in pins.items():
                if p in self.cells[master]["outputs"] and out not in downstream:
                    downstream.add(out)
                    for load, _ in self.loads.get(out, []):
                        if not self.cells[self.instances[load][0]]["sequential"]:
                            frontier.append(load)
        local = {k: v for k, v in memo.items() if k not in downstream}
        master, pins = self.instances[name]
        changed = dict(pins)
        changed[pin] = "__eco_term__"
        local["__eco_term__"] = pin_value
        self.instances[name] = (master, changed)
        try:
            return self.value(net, leaves, local)
        finally:
            self.instances[name] = (master, pins)


class Leaves:
    """Random states of registers, ports and macro outputs, shared by every netlist."""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.mask = (1 << VECTORS) - 1
        self.table = {}

    def draw(self, key):
        if key not in self.table:
            self.table[key] = self.random.getrandbits(VECTORS)
        return self.table[key]

    def register(self, name):
        return self.draw("reg:" + name)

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
            state = self.register(register_name(name))
            # Every flop of every netlist drives its complement on QN.
            return state ^ self.mask if pin == "QN" else state
        return self.draw("macro:" + register_name(name) + "/" + pin)


def next_state(netlist, register, leaves, memo=None):
    name = netlist.registers[register]
    return netlist.value(netlist.instances[name][1]["D"], leaves, {} if memo is None else memo)


# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
def read_places(path):
    """Each instance's origin in um, and the DEF's database units."""
    places = {}
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        places[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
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
                sys.exit(f"eco_netlist: chain {k} forks or stops after {len(elements)} elements at {net}: {links[:4]}")
            name, pin, at = links[0]
            if name == "port":
                break
            elements.append((name, at))
            if len(elements) > 100000:
                sys.exit(f"eco_netlist: chain {k} loops")
            master, pins = netlist.instances[name]
            net = pins["QN"] if "QN" in pins else pins["Q"]
        chains.append(elements)
    return chains


def flop_count(netlist, chain):
    return sum(1 for name, _ in chain if netlist.instances[name][0].startswith("SDF"))


def write_chain_report(netlist, chains, tree_of, path):
    with open(path, "w") as handle:
        handle.write("# chain position instance tree inverted\n")
        handle.write("# Generated by flow/eco_netlist.py from the block's netlist; SDFH has only QN:\n")
        handle.write("# a flop sees scan_in inverted when 'inverted' is 1.\n")
        for k, chain in enumerate(chains):
            position = 0
            for name, _ in chain:
                if not netlist.instances[name][0].startswith("SDF"):
                    continue
                clean = plain(name).replace("[", "\\[").replace("]", "\\]")
                handle.write(f"{k} {position} {clean} {tree_of(name, clean)} {position % 2}\n")
                position += 1


def chain_report():
    netlist_path, reference, out = sys.argv[2:5]
    netlist = Netlist(netlist_path, read_liberty(sys.argv[5:]))
    trees = {}
    with open(reference) as handle:
        for line in handle:
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                trees[fields[2]] = fields[3]

    # A flop the reference lacks (a spare taken into a chain) is on the tree
    # of the clock net at its pin.
    def tree_of(name, clean):
        if clean in trees:
            return trees[clean]
        clock = netlist.instances[name][1]["CLK"]
        return "ring_clk" if "ring_clk" in clock else "clk"

    chains = trace_chains(netlist)
    write_chain_report(netlist, chains, tree_of, out)
    print("chains: " + " ".join(str(flop_count(netlist, chain)) for chain in chains) + f" flops, written to {out}")


if __name__ == "__main__":
    if len(sys.argv) > 1 and sys.argv[1] == "--chains":
        chain_report()
    else:
        sys.exit("usage: eco_netlist.py --chains NETLIST REFERENCE OUT LIB...")
