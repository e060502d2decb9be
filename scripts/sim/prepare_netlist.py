#!/usr/bin/env python3
# Gate netlist for Icarus

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "spares"))
from spare_rule import SpareError, SpareRule  # noqa: E402

# Flops that get a clock-to-output delay in scripts/sim/sim_cells.v
# Every other sequential kit cell stops the run, so that none slips in
# without its delay.
WRAPPED = {"DFFHQNx1", "DFFHQNx2", "DFFHQNx3", "DFFHQx4", "DFFASRHQNx1",
           "SDFHx1", "SDFHx2", "SDFHx3", "SDFHx4"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
# Blocks that take a watched, forceable or faulty wrapper from the same file
BLOCKS = {"fakeram7_64x256", "fakeregfile_128x64", "crg_part"}
HEADER = re.compile(r"^(\s+)([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*\s)\s*\($")
KIT_CELL = re.compile(r"^(.+)_ASAP7_75t_(R|L|SL)$")


def fail(message):
    print(f"prepare_netlist: {message}")
    sys.exit(1)


def instance_blocks(lines):
    """Yield (start, end, cell, name) of every instance, end inclusive."""
    index = 0
    while index < len(lines):
        match = HEADER.match(lines[index])
        if match:
            end = index
            while not lines[end].rstrip().endswith(");"):
                end += 1
            yield index, end, match.group(2), match.group(3).strip()
            index = end + 1
        else:
            index += 1


def one_pin_a_line(lines):
    """Split OpenROAD's instances, which open and close on pin lines."""
    result = []
    for line in lines:
        opened = re.match(r"^(\s+[A-Za-z_]\w*\s+(?:\\\S+|[A-Za-z_][\w$]*)\s+\()\s*(\..*)$", line)
        if opened and not line.lstrip().startswith("module "):
            result.append(opened.group(1))
            line = "    " + opened.group(2)
        closed = re.match(r"^(\s*\..*\))\);\s*$", line)
        if closed:
            result.append(closed.group(1))
            result.append("  );")
        else:
            result.append(line)
    return result


def pin_net(lines, start, end, pin):
    for line in lines[start + 1:end + 1]:
        match = re.match(r"^\s*\." + pin + r"\((.*)\),?\s*$", line)
        if match:
            net = match.group(1).strip()
            # An escaped name ends at white space
            return net + " " if net.startswith("\\") else net
    return None


def plain_name(name):
    return name[1:] if name.startswith("\\") else name


def read_edits(path):
    edits = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#") or words[0] == "expect":
                continue
            if words[0] == "bypass" and len(words) == 3:
                edits.append(("bypass", words[1], words[2]))
            elif words[0] == "hold" and len(words) == 3:
                edits.append(("hold", words[1], words[2]))
            else:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
    return edits


def apply_edits(lines, edits):
    blocks = list(instance_blocks(lines))
    added = []
    for kind, target, argument in edits:
        if kind == "bypass":
            # Replace a gate by a wire from one of its inputs to its output
            found = [b for b in blocks if plain_name(b[3]) == target]
            if len(found) != 1:
                fail(f"bypass: instance {target} found {len(found)} times")
            start, end, cell, name = found[0]
            source = pin_net(lines, start, end, argument)
            output = pin_net(lines, start, end, "Y")
            if source is None or output is None:
                fail(f"bypass: {target} has no pin {argument} or Y")
            for index in range(start, end + 1):
                lines[index] = ""
            added.append(f"  assign {output} = {source};")
            print(f"Edit: removed {cell} {target}, {output} now follows {source}")
        else:
            # Keep a flop's value while a net is 0, which takes its reset away
            found = [b for b in blocks if plain_name(b[3]).split("$")[0] == target]
            if len(found) != 1:
                fail(f"hold: flop {target} found {len(found)} times")
            start, end, cell, name = found[0]
            data = pin_net(lines, start, end, "D")
            inverted = pin_net(lines, start, end, "QN")
            if data is None or inverted is None:
                fail(f"hold: {target} has no D or QN pin")
            for index in range(start + 1, end + 1):
                # A function, so that an escaped net name's backslash stays
                lines[index] = re.sub(r"\.D\(.*\)(,?)\s*$",
                                      lambda found: f".D({argument} ? {data} : ~{inverted}){found.group(1)}",
                                      lines[index])
            print(f"Edit: {target} ({cell}) holds its value while {argument} is 0")
    return added


# An unused spare flop's D stands on its cluster's tie net
SPARE_TIE = re.compile(r"^spare_\d+_tie_(low|high)_net$")


def map_cells(lines, in_partition, rule):
    """Map cells onto the kit's models and the delayed flops.

    A flop that the spare rule names a spare and whose D is on a spare tie
    net takes SPARE, which leaves it out of the clamp check's census."""
    # The kit ships Verilog for RVT only. The LVT and SLVT cells have the same
    # function, so they take the RVT models. Yosys names each flop after its
    # register and its internal cell type, and the $_SDFF types are the ones
    # with a synchronous reset, which the clamp check watches from reset on.
    counts = Counter()
    resets = 0
    spares = 0
    for start, end, cell, name in list(instance_blocks(lines)):
        settings = [".IN_PARTITION(1'b1)"] if in_partition else []
        match = KIT_CELL.match(cell)
        if match:
            base = match.group(1)
            if base in WRAPPED:
                new = f"crg_sim_{base}"
                if "$_SDFF" in name:
                    settings.insert(0, ".HAS_RESET(1'b1)")
                    resets += 1
                data = pin_net(lines, start, end, "D")
                if rule.kind(plain_name(name), cell) and data and SPARE_TIE.match(plain_name(data).strip()):
                    settings.append(".SPARE(1'b1)")
                    spares += 1
            elif SEQUENTIAL.match(base) and not base.startswith("ICG"):
                fail(f"{name}: no delayed model for {cell}")
            else:
                new = f"{base}_ASAP7_75t_R"
                settings = []
        elif cell in BLOCKS:
            new = f"crg_sim_{cell}"
            settings = []
        else:
            new = cell
            settings = []
        counts[new] += 1
        parameters = f"#({', '.join(settings)}) " if settings else ""
        lines[start] = lines[start].replace(f" {cell} ", f" {new} {parameters}", 1)
    flops = sum(n for cell, n in counts.items() if cell.startswith(("crg_sim_D", "crg_sim_S")))
    if flops == 0 or resets == 0:
        fail("no kit flop, or none named as a flop with a reset")
    gates = sum(n for cell, n in counts.items() if cell.endswith("_ASAP7_75t_R"))
    others = ", ".join(f"{n} {cell}" for cell, n in sorted(counts.items())
                       if not cell.endswith("_ASAP7_75t_R") and not cell.startswith(("crg_sim_D", "crg_sim_S")))
    return (f"{flops} flops with a delay on Q ({resets} with a reset, {spares} unused spares), "
            f"{gates} kit gates, {others}")


def read_netlist(path):
    try:
        with open(path) as handle:
            return one_pin_a_line(handle.read().split("\n"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--partition", default="")
    parser.add_argument("--case", default="")
    args = parser.parse_args()

    lines = read_netlist(args.netlist)
    if args.partition:
        part_lines = read_netlist(args.partition)
        if not any(re.match(r"^module crg_part\b", line) for line in part_lines):
            fail(f"{args.partition} holds no module crg_part")

    # Apply the bad case on the kit's names of the top
    added = apply_edits(lines, read_edits(args.case)) if args.case else []

    # Map both levels, with the edit's wires before the end of the top
    try:
        top_rule = SpareRule("sutlej_crg")
        part_rule = SpareRule("crg_part")
    except SpareError as error:
        fail(str(error))
    summary = map_cells(lines, in_partition=False, rule=top_rule)
    if added:
        last = max(i for i, line in enumerate(lines) if line.strip() == "endmodule")
        lines[last:last] = added
    print(f"Top {args.netlist}: {summary}")
    if args.partition:
        summary = map_cells(part_lines, in_partition=True, rule=part_rule)
        print(f"Partition {args.partition}: {summary}")
        lines += part_lines

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"Wrote {args.output}")


if __name__ == "__main__":
    main()
