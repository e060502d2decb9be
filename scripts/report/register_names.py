#!/usr/bin/env python3
"""Count the flops of a netlist that carry no RTL register name.

The RTL's register bits come from scripts/report/rtl_registers.tcl, which
reads the RTL as synthesis names it. A flop of the netlist carries an RTL name
when its instance name, less the '$' suffix that Yosys gives a mapped cell,
is one of those bits. The script prints the counts, the flops without an RTL
name and the RTL bits without a flop (registers that synthesis merged with an
equal one, held constant or removed as unread), and fails when more flops
than --max-unnamed carry no RTL name, when a file is missing, when a cell line
of the netlist cannot be read, or when the netlist holds no flop.

Spare flops carry no RTL name and keep their spare name when an ECO gives them
a register. A flop is a spare only by the rule of scripts/spares/spare_rule.py,
name and master together, and is then counted apart; a flop named as a spare
that fails the rule counts as a flop without an RTL name."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'spares'))
from spare_rule import SpareError, SpareRule  # noqa: E402

# Kit cells that hold state; clock gates (ICGx) are not registers
STATE_CELL = re.compile(r'^(DFF|SDF|DHL|DLL|ASYNC_DFF)')
CELL_LINE = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_]*)\s*\(')
MODULE_LINE = re.compile(r'^(?:endmodule\s+)?(?:\(\*.*?\*\)\s*)*module\s+\\?([^\s(]+)', re.S)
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
    modules = []
    for statement in text.split(';'):
        statement = statement.strip()
        if not statement:
            continue
        header = MODULE_LINE.match(statement)
        if header:
            modules.append(header.group(1))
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
            flops.append((name.split('$', 1)[0], cell))
    if not flops:
        fail(f"{path} holds no flop")
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, and the check reads one level")
    return modules[0], flops


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--rtl', required=True, help='register list of rtl_registers.tcl')
    parser.add_argument('--netlist', required=True, help='mapped Verilog netlist')
    parser.add_argument('--max-unnamed', type=int, default=0)
    parser.add_argument('--list', type=int, default=20, help='names to print of each kind')
    args = parser.parse_args()

    rtl = read_rtl(args.rtl)
    level, cells = read_flops(args.netlist)
    try:
        rule = SpareRule(level)
    except SpareError as error:
        fail(str(error))
    spares = [name for name, cell in cells if rule.kind(name, cell)]
    misnamed = [rule.misnamed(name, cell) for name, cell in cells if rule.misnamed(name, cell)]
    flops = [name for name, cell in cells if not rule.kind(name, cell)]
    named = [f for f in flops if f in rtl]
    unnamed = sorted(f for f in flops if f not in rtl)
    no_flop = sorted(rtl - set(flops))
    print(f"register_names: {args.netlist}: {len(cells)} flops, {len(named)} with an RTL register name, "
          f"{len(spares)} spares, {len(unnamed)} without; "
          f"{len(rtl)} RTL register bits, {len(no_flop)} of them without a flop")
    for text in misnamed[:args.list]:
        print(f"  not a spare: {text}")
    for name in unnamed[:args.list]:
        print(f"  no RTL name: {name}")
    for name in no_flop[:args.list]:
        print(f"  no flop: {name}")
    if len(unnamed) > args.max_unnamed:
        fail(f"{len(unnamed)} flops carry no RTL name (limit {args.max_unnamed})")
    print(f"register_names: PASS, {len(unnamed)} flops without an RTL name (limit {args.max_unnamed})")


if __name__ == '__main__':
    main()
