#!/usr/bin/env python3
# Netlists and clock gate models for the scan shift simulation

import argparse
import re
import sys

from netlist import NetlistError, compact, parse

CELL = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*_ASAP7_75t_(?:R|L|SL))\s", re.M)

# Clock gate of the kit, latch before the AND gate
# The Liberty views describe the gate by a statetable, which Yosys does not
# turn into a model, so it is written here.
CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule
"""


def fail(message):
    print(f"prepare: {message}")
    sys.exit(1)


def find_instance(text, name):
    """Span of the instance statement whose name, before any $ suffix, is name."""
    pattern = re.compile(r"^\s*\S+\s+\\?" + re.escape(name) + r"(\$\S*)?\s*\(", re.M)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        fail(f"instance {name} found {len(found)} times")
    start = found[0].start()
    end = text.index(");", start) + 2
    return start, end


def loop_scan_input(text, name):
    """Connect a flop's scan input to its own output, as before stitching."""
    start, end = find_instance(text, name)
    statement = text[start:end]
    output = re.search(r"\.QN\(([^()]*)\)", statement)
    if not output or ".SI(" not in statement:
        fail(f"{name} has no QN or SI pin")
    edited = re.sub(r"\.SI\([^()]*\)", f".SI({output.group(1)})", statement)
    print(f"Edit: the scan input of {name} takes its own output {output.group(1).strip()}")
    return text[:start] + edited + text[end:]


def rename_instance(text, name, new_name):
    """Give an instance another name, keeping its cell and pins."""
    start, end = find_instance(text, name)
    statement = text[start:end]
    found = re.match(r"(\s*\S+\s+)(\\\S+|[^\s(]+)", statement)
    edited = found.group(1) + new_name + statement[found.end():]
    print(f"Edit: {name} is renamed {new_name}")
    return text[:start] + edited + text[end:]


def read_case(path):
    edits = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#") or words[0] == "expect":
                continue
            if words[0] == "loop_si" and len(words) == 3 and words[1] in ("top", "partition"):
                edits.append((words[0], words[1], words[2:]))
            elif words[0] == "rename" and len(words) == 4 and words[1] in ("top", "partition"):
                edits.append((words[0], words[1], words[2:]))
            else:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
    if not edits:
        fail(f"{path} has no edit")
    return edits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--case", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    texts = {}
    for level, path in (("top", args.top), ("partition", args.partition)):
        try:
            with open(path) as handle:
                texts[level] = handle.read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")

    # Apply the bad case
    if args.case:
        for edit, level, names in read_case(args.case):
            if edit == "loop_si":
                texts[level] = loop_scan_input(texts[level], names[0])
            else:
                texts[level] = rename_instance(texts[level], *names)

    # Write the netlists and a model of each clock gate they use
    # The chain trace reads the netlists as they are, and the simulation a
    # copy with short names. The partition is built on its own while the top
    # is built, which halves the compile time.
    cells = set()
    for level, text in texts.items():
        with open(f"{args.out}/{level}.v", "w") as handle:
            handle.write(text)
        try:
            modules = parse(text)
        except NetlistError as error:
            fail(str(error))
        with open(f"{args.out}/{level}_short.v", "w") as handle:
            for module in modules.values():
                compact(module, handle, separate=level == "partition")
        cells.update(CELL.findall(text))
        print(f"Wrote {args.out}/{level}.v and {level}_short.v: "
              f"{sum(len(m.instances) for m in modules.values())} instances")
    gates = sorted(cell for cell in cells if cell.startswith("ICG"))
    with open(f"{args.out}/clock_gates.v", "w") as handle:
        handle.write("\n".join(CLOCK_GATE.format(name=gate) for gate in gates))
    print(f"Wrote {args.out}/clock_gates.v: {', '.join(gates) or 'no clock gate'}")


if __name__ == "__main__":
    main()
