#!/usr/bin/env python3
"""Rename a Verilog netlist's escaped names by a name map.

A name is renamed when it equals a widened name of the map, or is one followed
by the '$' suffix of a Yosys cell. Usage: rename_netlist.py MAP IN OUT"""
import re
import sys

names = dict(line.split() for line in open(sys.argv[1]) if line.strip())
renamed = 0


def rename(match):
    global renamed
    base, dollar, suffix = match.group(1).partition('$')
    if base not in names:
        return match.group(0)
    renamed += 1
    return '\\' + names[base] + dollar + suffix + ' '


text = re.sub(r'\\(\S+) ', rename, open(sys.argv[2]).read())
open(sys.argv[3], 'w').write(text)
print(f"rename_netlist: renamed {renamed} names")
