#!/usr/bin/env python3
# Cell table by unit

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "spares"))
from spare_rule import SpareError, SpareRule  # noqa: E402

# Units of the partition, first match wins
# The arbiters are counted with their bank pipelines, because their choice
# goes straight into the pipeline's issue registers.
PART_UNITS = [
    (r"g_(pend|outs)\[\d+\]\.u_bank\.u_regfile\.u_macro$", "Bank macros"),
    (r"u_enq_queue\.", "Report input queue"),
    (r"u_gin_queue\.", "Grant input queue"),
    (r"u_summary\.", "Summary flops"),
    (r"u_sweep\.", "Sweep"),
    (r"g_pend\[\d+\]\.u_(arb|bank)\.", "Pending banks"),
    (r"g_pend\[\d+\]\.u_increment_fifo\.", "Increment FIFOs"),
    (r"g_outs\[\d+\]\.u_(arb|bank)\.", "Outstanding banks and grant reconciler"),
    (r"u_coalescer\.", "Coalescer"),
    (r"u_csr\.", "Partition registers"),
    (r"u_mbist\.", "Memory BIST"),
    (r"u_ctrl\.", "Control"),
    (r"g_credit\[\d+\]\.", "Credit return"),
    (r"[a-z_]+(\[\d+\])*\$_", "Port registers"),
]

# Units of the top, first match wins
TOP_UNITS = [
    (r"u_part\d+$", "Partitions"),
    (r"u_cellbuf\.u_ram\d+\.u_macro$", "Cell buffer macros"),
    (r"gen_edge\[\d+\]\.", "Partition edge registers"),
    (r"u_router\.", "Enqueue router"),
    (r"u_packer\.", "Packer"),
    (r"u_cellbuf\.", "Cell buffer"),
    (r"u_gntbuf\.", "Grant buffer"),
    (r"u_merger\.", "Grant merger"),
    (r"u_reg_port\.", "Register port"),
    (r"u_reg_ctrl\.", "Register control"),
    (r"u_pwr_seq\.", "Power sequencer"),
    (r"u_clamp\d+\.", "Clamps"),
    (r"u_icg\d+\.", "Partition clock gates"),
    (r"u_tap\.", "Test access port"),
    (r"u_bist\.", "BIST controller"),
    (r"u_ram_bist\.", "Cell buffer BIST"),
    (r"u_\w+_sync\.", "Synchronizers"),
]

LEVEL_UNITS = {"crg_part": PART_UNITS, "sutlej_crg": TOP_UNITS}

# Units that take the logic in front of a macro pin or an output port
PART_SINKS = [
    (r"g_pend\[\d+\]\.", "Pending banks"),
    (r"g_outs\[\d+\]\.", "Outstanding banks and grant reconciler"),
    (r"csr_", "Partition registers"),
    (r"(enq|gin)\d_credit", "Credit return"),
    (r"inc_", "Coalescer"),
    (r"mbist_", "Memory BIST"),
    (r"stat_", "Port registers"),
    (r"scan_out", "Scan enable tree and outputs"),
]
TOP_SINKS = [
    (r"u_part\d+$", "Partition pin drivers"),
    (r"u_cellbuf\.", "Cell buffer"),
    (r"iqm_enq\d_ready", "Enqueue router"),
    (r"iqm_gnt\d_", "Grant merger"),
    (r"fab_req_", "Cell buffer"),
    (r"fab_gnt_credit", "Grant buffer"),
    (r"reg_", "Register port"),
    (r"tap_", "Test access port"),
    (r"pwr_", "Power sequencer"),
    (r"scan_out", "Scan enable tree and outputs"),
]
LEVEL_SINKS = {"crg_part": PART_SINKS, "sutlej_crg": TOP_SINKS}

# Cells that the flow adds, by instance name
# Tie cells are told by their master instead, because repair_tie_fanout
# names each one after the load it serves.
FLOW_UNITS = [
    (r"(clkbuf_|clk_own_delay_)|.*(_clkbuf|_delay_\d+)$", "Clock tree buffers"),
    (r"hold\d+$", "Hold buffers"),
    (r"(place|rebuffer|split|clone|wire|load_slew|max_cap|max_length|fanout)\d+$",
     "Repair buffers and clones"),
    (r"(input|output)\d+$", "Port buffers"),
    (r"scan_\w*tree\d*_|scan_\w+buffer$", "Scan enable tree and outputs"),
    (r"ANTENNA", "Antenna diodes"),
]

# Spares are told by the rule of the level's mix, name and master together,
# and get a row of their own ahead of the flow's cells.
SPARE_UNIT = "Spare cells"

FLOW_ORDER = ["Scan enable tree and outputs", "Tie cells"] + [unit for _, unit in FLOW_UNITS if unit != "Scan enable tree and outputs"]
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
PHYSICAL_ONLY = {"TAPCELL": "Taps", "FILLER": "Fill and decap", "DECAP": "Fill and decap"}

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<punct>[()\[\]{},;.:#=])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.X)


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise NetlistError(f"unexpected character {match.group()!r}")
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ("punct", ";"):
            yield statement
            statement = []
        elif token[1] == "endmodule":
            if statement:
                raise NetlistError(f"statement without ';' before endmodule: {statement[:6]}")
            yield [token]
        else:
            statement.append(token)
    if statement:
        raise NetlistError(f"netlist ends inside a statement: {statement[:6]}")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ranges = {}
        self.outputs = []
        self.instances = []
        self.aliases = []
        with open(path) as handle:
            text = handle.read()
        self.statement_count = count_instance_lines(text)
        modules = 0
        for statement in statements(text):
            if not statement:
                continue
            keyword = statement[0][1]
            if keyword == "module":
                modules += 1
                self.module = statement[1][1]
            elif keyword == "endmodule":
                continue
            elif keyword in ("input", "output", "inout", "wire"):
                self.declare(keyword, statement[1:])
            elif keyword == "assign":
                self.assign(statement[1:])
            else:
                self.instance(statement)
        if modules != 1:
            raise NetlistError(f"{path}: expected one flat module, found {modules}")

    def declare(self, keyword, rest):
        width = None
        if rest and rest[0] == ("punct", "["):
            msb, lsb = int(rest[1][1]), int(rest[3][1])
            width = (msb, lsb)
            rest = rest[5:]
        for kind, value in rest:
            if kind == "name":
                if width:
                    self.ranges[value] = width
                if keyword == "output":
                    self.outputs.append(value)

    def bits(self, expression):
        # Expand one connection into bit nets
        result = []
        position = 0
        while position < len(expression):
            kind, value = expression[position]
            if value in ("{", "}", ","):
                position += 1
            elif kind == "number":
                result.append(None)
                position += 1
            elif kind == "name":
                following = expression[position + 1:position + 2]
                if following == [("punct", "[")]:
                    if expression[position + 3] == ("punct", ":"):
                        msb, lsb = int(expression[position + 2][1]), int(expression[position + 4][1])
                        step = -1 if msb >= lsb else 1
                        result += [f"{value}[{i}]" for i in range(msb, lsb + step, step)]
                        position += 6
                    else:
                        result.append(f"{value}[{expression[position + 2][1]}]")
                        position += 4
                elif value in self.ranges:
                    msb, lsb = self.ranges[value]
                    step = -1 if msb >= lsb else 1
                    result += [f"{value}[{i}]" for i in range(msb, lsb + step, step)]
                    position += 1
                else:
                    result.append(value)
                    position += 1
            else:
                raise NetlistError(f"{self.path}: cannot read connection {expression}")
        return result

    def assign(self, rest):
        split = rest.index(("punct", "="))
        for left, right in zip(self.bits(rest[:split]), self.bits(rest[split + 1:])):
            if left and right:
                self.aliases.append((left, right))

    def instance(self, statement):
        if len(statement) < 4 or statement[0][0] != "name" or statement[1][0] != "name" \
                or statement[2] != ("punct", "(") or statement[-1] != ("punct", ")"):
            raise NetlistError(f"{self.path}: cannot read statement {statement[:6]}")
        master, name = statement[0][1], statement[1][1]
        pins = {}
        body = statement[3:-1]
        position = 0
        while position < len(body):
            if body[position] == ("punct", ","):
                position += 1
                continue
            if body[position] != ("punct", ".") or body[position + 2] != ("punct", "("):
                raise NetlistError(f"{self.path}: {name} has a positional or unreadable connection")
            pin = body[position + 1][1]
            depth = 0
            end = position + 2
            while True:
                if body[end] == ("punct", "("):
                    depth += 1
                elif body[end] == ("punct", ")"):
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = self.bits(body[position + 3:end])
            position = end + 1
        self.instances.append((master, name, pins))


def count_instance_lines(text):
    # Count instance statements apart from the parser, as the cross-check
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
    keywords = {"module", "input", "output", "inout", "wire", "assign"}
    return sum(1 for match in pattern.finditer(text) if match.group(1) not in keywords)


def is_standard_cell(master):
    return "_ASAP7_75t_" in master


def kind_of(master):
    if not is_standard_cell(master):
        return "macro"
    if master.startswith(("DFF", "SDF")):
        return "flop"
    if master.startswith(("BUF", "INV")):
        return "buffer"
    return "logic"


def rtl_unit(name, rules, depth):
    if depth:
        parts = name.split(".")
        if len(parts) == 1:
            return "(top level)"
        return re.sub(r"\[\d+\]", "[*]", ".".join(parts[:min(depth, len(parts) - 1)]))
    for pattern, unit in rules:
        if re.match(pattern, name):
            return unit
    return None


def flow_unit(master, name):
    if master.startswith(("TIEHI", "TIELO")):
        return "Tie cells"
    for pattern, unit in FLOW_UNITS:
        if re.match(pattern, name):
            return unit
    return None


# Give every instance a unit, and anonymous logic the unit that it feeds
def attribute(netlist, depth):
    rules = LEVEL_UNITS.get(netlist.module)
    if rules is None:
        raise NetlistError(f"{netlist.path}: no unit map for module {netlist.module}")
    try:
        spares = SpareRule(netlist.module)
    except SpareError as error:
        raise NetlistError(str(error))

    # Merge assigned nets
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            parent[net] = parent.get(parent[net], parent[net])
            net = parent[net]
        return net

    for left, right in netlist.aliases:
        parent[find(left)] = find(right)

    units = [None] * len(netlist.instances)
    passing = []
    driver = {}
    loads = defaultdict(list)
    for index, (master, name, pins) in enumerate(netlist.instances):
        anonymous = re.fullmatch(r"_\d+_", name) is not None
        misnamed = spares.misnamed(name, master)
        if misnamed:
            raise NetlistError(f"{netlist.path}: {misnamed}")
        if spares.kind(name, master):
            unit = SPARE_UNIT
        else:
            unit = flow_unit(master, name) if is_standard_cell(master) else None
        if unit is None and not anonymous:
            unit = rtl_unit(name, rules, depth)
            if unit is None:
                raise NetlistError(f"{netlist.path}: instance {name} ({master}) matches no unit")
        units[index] = unit
        if unit is None or unit in FLOW_ORDER:
            passing.append(index)
        outputs = 0
        for pin, nets in pins.items():
            output = is_standard_cell(master) and pin in OUTPUT_PINS
            outputs += output
            for net in nets:
                if net is None:
                    continue
                net = find(net)
                if output:
                    driver[net] = index
                else:
                    loads[net].append(index)
        if is_standard_cell(master) and not outputs and unit != SPARE_UNIT:
            raise NetlistError(f"{netlist.path}: {name} ({master}) has no output pin that the script knows")

    # Label the sinks of macro pins and output ports
    sinks = LEVEL_SINKS[netlist.module]

    def sink_unit(name):
        if depth:
            return rtl_unit(name, rules, depth) if "." in name else "(output ports)"
        unit = next((unit for pattern, unit in sinks if re.match(pattern, name)), None)
        if unit is None:
            raise NetlistError(f"{netlist.path}: macro or output port {name} has no sink unit")
        return unit

    endpoint = list(units)
    for index, (master, name, _) in enumerate(netlist.instances):
        if not is_standard_cell(master):
            endpoint[index] = sink_unit(name)
    port_sinks = defaultdict(list)
    for port in netlist.outputs:
        for bit in netlist.bits([("name", port)]):
            port_sinks[find(bit)].append(sink_unit(port))

    # Give every sink a bit, and each unit the mask of its sinks' bits
    bit_of = {}
    masks = defaultdict(int)
    for index, unit in enumerate(endpoint):
        if unit not in FLOW_ORDER and unit is not None:
            bit_of[index] = len(bit_of)
            masks[unit] |= 1 << bit_of[index]
    port_bits = defaultdict(int)
    bit = len(bit_of)
    for net, labels in port_sinks.items():
        for unit in labels:
            port_bits[net] |= 1 << bit
            masks[unit] |= 1 << bit
            bit += 1

    # Collect the sinks of each cell's fanout cone, in reverse topological order
    # Logic goes to the unit that owns most of the flops, macro pins and output
    # ports that it reaches. Buffers and hold cells pass the cone on, so the
    # flow's own cells do not move logic between units.
    passing_set = set(passing)
    fanout = {index: [] for index in passing}
    direct = defaultdict(int)
    for net in set(loads) | set(port_bits):
        source = driver.get(net)
        if source in passing_set:
            fanout[source].extend(load for load in loads.get(net, []) if load in passing_set)
            direct[source] |= port_bits.get(net, 0)
            for load in loads.get(net, []):
                if load in bit_of:
                    direct[source] |= 1 << bit_of[load]
    readers = defaultdict(list)
    waiting = {}
    for index in passing:
        waiting[index] = len(fanout[index])
        for load in fanout[index]:
            readers[load].append(index)
    ready = [index for index in passing if waiting[index] == 0]
    votes = {}
    while ready:
        index = ready.pop()
        cone = direct[index]
        for load in fanout[index]:
            cone |= votes[load]
        votes[index] = cone
        for reader in readers[index]:
            waiting[reader] -= 1
            if waiting[reader] == 0:
                ready.append(reader)
    looped = [index for index in passing if index not in votes]
    if looped:
        names = ", ".join(netlist.instances[index][1] for index in looped[:5])
        raise NetlistError(f"{netlist.path}: {len(looped)} cells lie on combinational loops, such as {names}")
    ranked = sorted(masks)
    for index in passing:
        if units[index] is None:
            cone = votes[index]
            counts = [((cone & masks[unit]).bit_count(), unit) for unit in ranked] if cone else []
            best = min(counts, key=lambda pair: (-pair[0], pair[1]), default=(0, ""))
            units[index] = best[1] if best[0] else "Unconnected"
    return units


def read_physical(path):
    # Count the physical-only components of a DEF
    counts = Counter()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                master = line.split()[2]
                unit = next((unit for prefix, unit in PHYSICAL_ONLY.items() if master.startswith(prefix)), None)
                counts[unit or "netlist"] += 1
    if not inside:
        raise NetlistError(f"{path}: no COMPONENTS section")
    return counts


def tabulate(netlist, depth):
    units = attribute(netlist, depth)
    table = defaultdict(Counter)
    for (master, _, _), unit in zip(netlist.instances, units):
        table[unit]["cells"] += 1
        table[unit][kind_of(master)] += 1
        table[unit]["clock gate"] += master.startswith("ICG")
    return table


def order(units, level):
    rules = LEVEL_UNITS[level]
    known = []
    for _, unit in rules:
        if unit not in known:
            known.append(unit)
    ranked = [unit for unit in known if unit in units]
    ranked += sorted(unit for unit in units if unit not in known and unit not in FLOW_ORDER
                     and unit not in ("Unconnected", SPARE_UNIT))
    ranked += [unit for unit in ("Unconnected", SPARE_UNIT) if unit in units]
    ranked += [unit for unit in FLOW_ORDER if unit in units]
    return ranked


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a flat netlist by unit.")
    parser.add_argument("--synth", help="synthesized netlist (1_synth.v)")
    parser.add_argument("--final", help="final netlist (6_final.v)")
    parser.add_argument("--def", dest="def_file", help="final DEF, for taps and fill")
    parser.add_argument("--report", help="flow stage report whose instance and sequential counts the table must match")
    parser.add_argument("--depth", type=int, default=0, help="group by this many hierarchy levels")
    parser.add_argument("--rst", action="store_true", help="print the table as reStructuredText")
    args = parser.parse_args()
    if not args.synth and not args.final:
        parser.error("give --synth, --final or both")

    # Read and count each netlist
    tables = {}
    level = None
    failed = False
    for stage, path in (("synth", args.synth), ("final", args.final)):
        if not path:
            continue
        print(f"Reading {path}", file=sys.stderr)
        try:
            netlist = Netlist(path)
            tables[stage] = tabulate(netlist, args.depth)
        except (NetlistError, OSError, ValueError, IndexError) as error:
            print(f"cell_table: FAIL: {error}", file=sys.stderr)
            return 1
        if level and netlist.module != level:
            print(f"cell_table: FAIL: {path} holds {netlist.module}, not {level}", file=sys.stderr)
            return 1
        level = netlist.module
        counted = sum(row["cells"] for row in tables[stage].values())
        parsed = len(netlist.instances)
        print(f"{path}: {netlist.statement_count} instance statements, {parsed} parsed, "
              f"{counted} in the table", file=sys.stderr)
        if not netlist.statement_count == parsed == counted:
            print(f"cell_table: FAIL: {path}: counts differ", file=sys.stderr)
            failed = True
    stage = "final" if "final" in tables else "synth"
    total = sum(row["cells"] for row in tables[stage].values())

    # Add taps and fill of the final layout
    physical = Counter()
    if args.def_file:
        if "final" not in tables:
            parser.error("--def needs --final")
        try:
            physical = read_physical(args.def_file)
        except (NetlistError, OSError, IndexError) as error:
            print(f"cell_table: FAIL: {error}", file=sys.stderr)
            return 1
        print(f"{args.def_file}: {sum(physical.values())} components, {physical['netlist']} in the netlist, "
              f"{physical['Taps']} taps, {physical['Fill and decap']} fill and decap", file=sys.stderr)
        if physical["netlist"] != total:
            print(f"cell_table: FAIL: the DEF holds {physical['netlist']} netlist cells, "
                  f"the netlist {total}", file=sys.stderr)
            failed = True
    if args.report:
        try:
            with open(args.report) as handle:
                text = handle.read()
        except OSError as error:
            print(f"cell_table: FAIL: {error}", file=sys.stderr)
            return 1
        found = {key: re.search(rf"^{key} (\d+)", text, re.M) for key in ("instances", "sequential")}
        if not all(found.values()):
            print(f"cell_table: FAIL: {args.report} has no instance or sequential count", file=sys.stderr)
            return 1
        flow_count, flow_sequential = (int(match.group(1)) for match in found.values())
        ours = total + physical["Taps"] + physical["Fill and decap"]
        flops = sum(row["flop"] for row in tables[stage].values())
        gates = sum(row["clock gate"] for row in tables[stage].values())
        print(f"{args.report}: {flow_count} instances and {flow_sequential} sequential, "
              f"table {ours} instances, {flops} flops and {gates} clock gates", file=sys.stderr)
        if flow_count != ours or flow_sequential != flops + gates:
            print("cell_table: FAIL: the table does not add up to the flow's counts", file=sys.stderr)
            failed = True

    # Print the table
    # Shares are of the standard cells, so the macros count for none.
    names = order(set().union(*[set(table) for table in tables.values()]), level)
    macros = [unit for unit in names if tables[stage][unit]["cells"] == tables[stage][unit]["macro"] > 0]
    sums = {name: Counter() for name in tables}
    for name, table in tables.items():
        for row in table.values():
            sums[name].update(row)
    standard = sums[stage]["cells"] - sums[stage]["macro"]

    def number(value):
        return f"{value:,}" if args.rst else str(value)

    def count(name, unit, key="cells"):
        if name not in tables:
            return ""
        return number((sums[name] if unit is None else tables[name][unit])[key])

    def standard_count(name):
        return number(sums[name]["cells"] - sums[name]["macro"]) if name in tables else ""

    def share(cells):
        return f"{100.0 * cells / standard:.1f}%"

    rows = []
    for unit in [unit for unit in names if unit not in macros]:
        current = tables[stage][unit]
        rows.append([unit, count("synth", unit), count("final", unit), count(stage, unit, "flop"),
                     count(stage, unit, "logic"), count(stage, unit, "buffer"),
                     share(current["cells"] - current["macro"])])
    rows.append(["Standard cells", standard_count("synth"), standard_count("final"), count(stage, None, "flop"),
                 count(stage, None, "logic"), count(stage, None, "buffer"), share(standard)])
    for unit in macros:
        rows.append([unit, count("synth", unit), count("final", unit), "", "", "", ""])
    rows.append(["Netlist total", count("synth", None), count("final", None), "", "", "", ""])
    if args.def_file:
        placed = total + physical["Taps"]
        for label, value in (("Taps", physical["Taps"]), ("Placed, without fill", placed),
                             ("Fill and decap", physical["Fill and decap"]),
                             ("Instances with fill", placed + physical["Fill and decap"])):
            rows.append([label, "", number(value), "", "", "", ""])
    columns = ["Unit", "Synthesized", "Final", "Flops", "Logic", "Buf/inv", "Share"]
    if args.rst:
        columns = [columns[index] for index in (0, 1, 2, 3, 6)]
        rows = [[row[index] for index in (0, 1, 2, 3, 6)] for row in rows]
    if not args.rst:
        print(f"Cells of {level} by unit" + (f", hierarchy depth {args.depth}" if args.depth else ""))
    print_table(columns, rows, args.rst)
    if failed:
        print("cell_table: FAIL", file=sys.stderr)
        return 1
    print(f"cell_table: {level}: every cell counted", file=sys.stderr)
    return 0


def print_table(columns, rows, rst):
    widths = [max(len(column), *(len(row[i]) for row in rows)) for i, column in enumerate(columns)]

    def line(cells):
        return "  ".join(cell.ljust(width) if i == 0 else cell.rjust(width)
                         for i, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    rule = "  ".join("=" * width for width in widths)
    if rst:
        print(rule)
    print(line(columns))
    print(rule if rst else "  ".join("-" * width for width in widths))
    for row in rows:
        print(line(row))
    if rst:
        print(rule)


if __name__ == "__main__":
    sys.exit(main())
