#!/usr/bin/env python3
"""Count the flops of a netlist that carry no RTL register name.

The RTL's register bits come from scripts/report/rtl_registers.tcl, which
reads the RTL as synthesis names it. A flop of the netlist carries an RTL name
when its instance name, less the '$' suffix that Yosys gives a mapped cell,
is one of those bits. The script prints the counts, the flops without an RTL
name and the RTL bits without a flop (registers that synthesis merged with an
equal one, held constant or removed as unread), and fails when more flops
than --max-unnamed carry no RTL name, when a file is missing, when a cell line
of the netlist cannot be read, or when the netlist holds no flop."""
import argparse
import re
import sys

# Kit cells that hold state; clock gates (ICGx) are not registers
STATE_CELL = re.compile(r'^(DFF|SDF|DHL|DLL|ASYNC_DFF)')
CELL_LINE = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_]*)\s*\(')
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'reg', 'assign', 'endmodule', 'supply0', 'supply1'}


def fail(message):
    print(f"register_names: FAIL, {message}")
    sys.exit(1)


def read_rtl(path):
    try:
        lines = open(path).read().split('\n')
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    names = set()
    for line in lines:
        if not line:
            continue
        module, sep, name = line.partition('/')
        if not sep or not name:
            fail(f"unparsed line in {path}: {line}")
        names.add(name.split('$', 1)[0])
    if not names:
        fail(f"{path} lists no register")
    return names


def read_flops(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    flops = []
    for statement in text.split(';'):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first in KEYWORDS or first.startswith('(*'):
            continue
        match = CELL_LINE.match(statement)
        if not match:
            fail(f"unparsed statement in {path}: {statement[:80]}")
        cell, name = match.groups()
        if STATE_CELL.match(cell):
            name = name[1:] if name.startswith('\\') else name
            flops.append(name.split('$', 1)[0])
    if not flops:
        fail(f"{path} holds no flop")
    return flops


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--rtl', required=True, help='register list of rtl_registers.tcl')
    parser.add_argument('--netlist', required=True, help='mapped Verilog netlist')
    parser.add_argument('--max-unnamed', type=int, default=0)
    parser.add_argument('--list', type=int, default=20, help='names to print of each kind')
    args = parser.parse_args()

    rtl = read_rtl(args.rtl)
    flops = read_flops(args.netlist)
    named = [f for f in flops if f in rtl]
    unnamed = sorted(f for f in flops if f not in rtl)
    no_flop = sorted(rtl - set(flops))
    print(f"register_names: {args.netlist}: {len(flops)} flops, {len(named)} with an RTL register name, "
          f"{len(unnamed)} without; {len(rtl)} RTL register bits, {len(no_flop)} of them without a flop")
    for name in unnamed[:args.list]:
        print(f"  no RTL name: {name}")
    for name in no_flop[:args.list]:
        print(f"  no flop: {name}")
    if len(unnamed) > args.max_unnamed:
        fail(f"{len(unnamed)} flops carry no RTL name (limit {args.max_unnamed})")
    print(f"register_names: PASS, {len(unnamed)} flops without an RTL name (limit {args.max_unnamed})")


if __name__ == '__main__':
    main()
