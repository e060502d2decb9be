#!/usr/bin/env python3
# Scan chains of the gate netlists

import argparse
import os
import re
import sys

from netlist import NetlistError, read

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "spares"))
from spare_rule import SpareError, SpareRule  # noqa: E402

KIT_CELL = re.compile(r"^(.+)_ASAP7_75t_(R|L|SL)$")
KIT_OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
PASSING = re.compile(r"^(BUF|HB)")
INVERTING = re.compile(r"^INV")
# The pair's clamps pass pin A while scan_mode holds their enable at 1
CLAMP = re.compile(r"^u_clamp\d+\.")
PARTITION_CHAINS = 4
# The top's own chain of clk flops, which takes its spare scan flops
TOP_CLK_CHAIN = 16


class ChainError(Exception):
    pass


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.drivers = {}
        self.memo = {}

    def is_output(self, cell, pin):
        if cell in self.modules:
            base = re.sub(r"\[\d+\]$", "", pin)
            return self.modules[cell].directions.get(base) == "output"
        if KIT_CELL.match(cell):
            return pin in KIT_OUTPUTS
        return pin.endswith("_out")

    def driver_map(self, module):
        if module.name not in self.drivers:
            drivers = {}
            for instance in module.instances.values():
                for pin, nets in instance.pins.items():
                    if not self.is_output(instance.cell, pin):
                        continue
                    if instance.cell in self.modules:
                        bits = self.modules[instance.cell].bits(pin)
                    else:
                        bits = [pin] if len(nets) == 1 else [f"{pin}[{i}]" for i in range(len(nets) - 1, -1, -1)]
                    for bit, net in zip(bits, nets):
                        drivers[net] = (instance, bit)
            for left, right in module.assigns:
                drivers[left] = (None, right)
            self.drivers[module.name] = drivers
        return self.drivers[module.name]

    def trace(self, module_name, port):
        """Follow a scan output port back to a scan input port of its module."""
        key = (module_name, port)
        if key not in self.memo:
            try:
                self.memo[key] = self.follow(module_name, port)
            except ChainError as error:
                self.memo[key] = error
        if isinstance(self.memo[key], ChainError):
            raise self.memo[key]
        return self.memo[key]

    def follow(self, module_name, port):
        module = self.modules[module_name]
        drivers = self.driver_map(module)
        flops = []
        inversions = 0
        passes = []
        seen = set()
        net = port
        while True:
            base = re.sub(r"\[\d+\]$", "", net)
            if module.directions.get(base) == "input" and net != port:
                break
            if net.startswith("1'b"):
                raise ChainError(f"{module_name} {port}: the chain is tied to {net} after {len(flops)} flops")
            if net not in drivers:
                raise ChainError(f"{module_name} {port}: net {net} has no driver after {len(flops)} flops")
            instance, pin = drivers[net]
            if instance is None:
                net = pin
                continue
            cell = instance.cell
            kit = KIT_CELL.match(cell)
            base_cell = kit.group(1) if kit else cell
            if base_cell.startswith("SDFH") and pin == "QN":
                if instance.name in seen:
                    raise ChainError(f"{module_name} {port}: the chain loops at {instance.name}")
                seen.add(instance.name)
                flops.append(instance.name)
                inversions += 1
                net = instance.pins["SI"][0]
            elif PASSING.match(base_cell) or base_cell.startswith("AND2") and CLAMP.match(instance.name):
                net = instance.pins["A"][0]
            elif INVERTING.match(base_cell):
                inversions += 1
                net = instance.pins["A"][0]
            elif cell in self.modules:
                start, length, inverted, _, _ = self.trace(cell, pin)
                passes.append((instance.name, pin, start, length))
                flops.extend([None] * length)
                inversions += inverted
                bits = self.modules[cell].bits(re.sub(r"\[\d+\]$", "", start))
                net = instance.pins[re.sub(r"\[\d+\]$", "", start)][bits.index(start)]
            else:
                raise ChainError(f"{module_name} {port}: net {net} is driven by {cell} {instance.name}, "
                                 f"after {len(flops)} flops")
        return net, len(flops), inversions, [f for f in flops if f], passes


def scan_flops(module):
    return {name for name, instance in module.instances.items()
            if KIT_CELL.match(instance.cell) and instance.cell.startswith("SDFH")}


# Spare flops of a module by the rule of its level's mix
# Spare scan flops belong on the given chains and every other spare flop on
# none. A cell named as a spare that fails the rule is a problem of its own.
def spare_problems(module, chains, allowed):
    try:
        rule = SpareRule(module.name)
    except SpareError as error:
        return [str(error)]
    problems = []
    on_allowed = set()
    on_any = set()
    for chain, flops in chains.items():
        on_any.update(flops)
        if chain in allowed:
            on_allowed.update(flops)
    scan = []
    other = []
    for name, instance in module.instances.items():
        reason = rule.misnamed(name, instance.cell)
        if reason:
            problems.append(f"{module.name}: {reason}")
            continue
        if not rule.kind(name, instance.cell):
            continue
        if instance.cell.startswith("SDFH"):
            scan.append(name)
        elif re.match(r"^(DFF|SDF|ASYNC_DFF)", instance.cell):
            other.append(name)
    # Leave the spare scan flops unjudged where a chain broke, which fails already
    untraced = sorted(allowed - set(chains))
    if untraced:
        scan_text = f"{len(scan)} spare scan flops not judged, as {', '.join(untraced)} did not trace"
    else:
        off = sorted(name for name in scan if name not in on_allowed)
        if off:
            problems.append(f"{module.name}: {len(off)} spare scan flops are off {', '.join(sorted(allowed))}, "
                            f"such as {off[0]}")
        scan_text = f"{len(scan)} spare scan flops, {len(scan) - len(off)} of them on {', '.join(sorted(allowed))}"
    on = sorted(name for name in other if name in on_any)
    if on:
        problems.append(f"{module.name}: {len(on)} spare flops without scan are on a chain, such as {on[0]}")
    print(f"{module.name}: {scan_text}; {len(other)} other spare flops, {len(other) - len(on)} on no chain")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", default="sutlej_crg")
    parser.add_argument("--partition", default="crg_part")
    parser.add_argument("--include", required=True)
    args = parser.parse_args()

    # Read the netlists
    modules = {}
    try:
        for path in args.netlists:
            found = read(path)
            print(f"Read {path}: modules {', '.join(sorted(found))}")
            modules.update(found)
    except (OSError, NetlistError) as error:
        print(f"trace_chains: {error}")
        sys.exit(1)
    for name in (args.top, args.partition):
        if name not in modules:
            print(f"trace_chains: no module {name}")
            sys.exit(1)
    top = modules[args.top]
    partition = modules[args.partition]
    tracer = Tracer(modules)
    problems = []

    # Trace the partition's own chains
    part_lengths = []
    on_chain = set()
    part_chains = {}
    for c in range(PARTITION_CHAINS):
        try:
            start, length, inversions, flops, _ = tracer.trace(partition.name, f"scan_out[{c}]")
            on_chain.update(flops)
            part_chains[f"scan_out[{c}]"] = flops
            part_lengths.append(length)
            print(f"{partition.name} scan_out[{c}]: {length} flops from {start}, {inversions} inversions")
            if start != f"scan_in[{c}]":
                problems.append(f"{partition.name} scan_out[{c}] starts at {start}")
        except ChainError as error:
            problems.append(str(error))
    missing = scan_flops(partition) - on_chain
    if missing:
        problems.append(f"{len(missing)} scan flops of {partition.name} are on no chain, "
                        f"such as {sorted(missing)[0]}")
    if len(part_lengths) == PARTITION_CHAINS:
        print(f"{partition.name} chains differ by {max(part_lengths) - min(part_lengths)} flops")
    spare_errors = spare_problems(partition, part_chains,
                                  {f"scan_out[{c}]" for c in range(PARTITION_CHAINS)})

    # Trace the top's chains
    width = len(top.bits("scan_out"))
    lengths = [-1] * width
    inverts = [0] * width
    on_chain = set()
    top_chains = {}
    for k in range(width):
        port = f"scan_out[{k}]"
        try:
            start, length, inversions, flops, passes = tracer.trace(top.name, port)
        except ChainError as error:
            problems.append(str(error))
            print(f"{port}: broken")
            continue
        on_chain.update(flops)
        top_chains[port] = flops
        through = ", ".join(f"{name} {pin}" for name, pin, _, _ in passes) or "the top's own flops"
        print(f"{port}: {length} flops from {start} through {through}, {inversions} inversions")
        expected = [] if k >= 4 * PARTITION_CHAINS else [(f"u_part{k // PARTITION_CHAINS}",
                                                         f"scan_out[{k % PARTITION_CHAINS}]")]
        if start != f"scan_in[{k}]" or [(name, pin) for name, pin, _, _ in passes] != expected:
            problems.append(f"{port} should run from scan_in[{k}] through "
                            f"{' '.join(expected[0]) if expected else 'the top alone'}")
            continue
        lengths[k] = length
        inverts[k] = inversions % 2
    missing = scan_flops(top) - on_chain
    if missing:
        problems.append(f"{len(missing)} scan flops of {top.name} are on no chain, such as {sorted(missing)[0]}")
    spare_errors += spare_problems(top, top_chains, {f"scan_out[{TOP_CLK_CHAIN}]"})

    # Write the lengths for the testbench
    # A broken chain gets length -1, which the testbench fails.
    with open(args.include, "w") as handle:
        handle.write(f"localparam int CHAINS = {width};\n")
        handle.write(f"localparam int LONGEST = {max(max(lengths), 1)};\n")
        handle.write("localparam int NETLIST_LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        handle.write("localparam bit NETLIST_INVERTS [CHAINS] = '{" + ", ".join(map(str, inverts)) + "};\n")
    print(f"Wrote {args.include}")

    problems = list(dict.fromkeys(problems))
    for problem in problems:
        print(f"CHAIN ERROR {problem}")
    for problem in spare_errors:
        print(f"SPARE ERROR {problem}")
    if problems or spare_errors:
        print(f"Chain trace: {len(problems) + len(spare_errors)} problems")
        sys.exit(1)
    print("Chain trace: every scan flop is on its chain")


if __name__ == "__main__":
    main()
