#!/usr/bin/env python3
"""Cut Verilator's SAIF to one scope and to the time after its dump opened"""

# Verilator counts every bit from time 0 at the value 0, so a dump opened
# late holds the time before it in T0, and a bit that is 1 when the dump
# opens has one transition too many. The start of the file is moved to the
# opening of the dump. The extra transition is at most one in the window's
# thousands of cycles and is left in.

import argparse
import re
import sys

UNITS_PS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
NET = re.compile(r"^(\s*\()(\S+)( \(T0 )(\d+)(\) \(T1 )(\d+)(\).*\(TC )(\d+)(\).*)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw")
    parser.add_argument("out")
    parser.add_argument("--start-ns", type=float, required=True)
    parser.add_argument("--scope", required=True, help="instance path to keep, such as tb/dut")
    parser.add_argument("--clock", required=True, help="clock net in the scope, to count cycles")
    args = parser.parse_args()
    keep = args.scope.split("/")

    scale_ps = None
    start = None
    duration = None
    nets = 0
    clock_toggles = None

    # Each open block is an instance or a net list, kept or not
    # Ancestors of the scope keep their instance lines but not their nets.
    blocks = []
    path = []
    with open(args.raw) as source, open(args.out, "w") as target:
        target.write("// Cut to the workload's measurement window by scripts/ir/window_saif.py\n")
        for line in source:
            stripped = line.strip()
            if stripped.startswith("//"):
                continue
            match = re.match(r"\(TIMESCALE (\d+)\s*(\w+)\)", stripped)
            if match:
                scale_ps = int(match.group(1)) * UNITS_PS[match.group(2)]
                start = round(args.start_ns * 1e3 / scale_ps)
            match = re.match(r"\(DURATION (\d+)\)", stripped)
            if match:
                if start is None:
                    print("window_saif: DURATION comes before TIMESCALE")
                    return 1
                duration = int(match.group(1)) - start
                if duration <= 0:
                    print("window_saif: the dump ends before %.3f ns" % args.start_ns)
                    return 1
                line = "(DURATION %d)\n" % duration
            match = re.match(r"\(INSTANCE (\S+)", stripped)
            if match:
                path.append(match.group(1))
                depth = min(len(path), len(keep))
                kept = path[:depth] == keep[:depth] and all(blocks_kept for _, blocks_kept in blocks)
                blocks.append(("instance", kept))
                if kept:
                    target.write(line)
                continue
            if re.match(r"\(NET$", stripped):
                blocks.append(("net", bool(blocks) and blocks[-1][1] and len(path) >= len(keep)))
                if blocks[-1][1]:
                    target.write(line)
                continue
            if stripped == ")" and blocks:
                kind, kept = blocks.pop()
                if kind == "instance":
                    path.pop()
                if kept:
                    target.write(line)
                continue
            if blocks and blocks[-1][0] == "net":
                match = NET.match(line)
                if not match:
                    print("window_saif: cannot read %s" % stripped)
                    return 1
                if int(match.group(4)) + int(match.group(6)) != duration + start:
                    print("window_saif: T0 and T1 of %s do not add up to the duration" % match.group(2))
                    return 1
                low = int(match.group(4)) - start
                if low < 0:
                    print("window_saif: %s is low for less time than the dump's start" % match.group(2))
                    return 1
                if not blocks[-1][1]:
                    continue
                nets += 1
                if path == keep and match.group(2) == args.clock:
                    clock_toggles = int(match.group(8))
                line = "".join(match.group(1, 2, 3)) + str(low) + "".join(match.group(5, 6, 7, 8, 9)) + "\n"
            target.write(line)
    if blocks:
        print("window_saif: %s ends inside a block" % args.raw)
        return 1
    if duration is None or nets == 0:
        print("window_saif: %s holds no duration or no net under %s" % (args.raw, args.scope))
        return 1
    if clock_toggles is None:
        print("window_saif: %s has no net %s in %s" % (args.raw, args.clock, args.scope))
        return 1
    print("window_saif: %d bits under %s over %.1f ns, %d cycles of %s"
          % (nets, args.scope, duration * scale_ps / 1e3, clock_toggles // 2, args.clock))
    return 0


if __name__ == "__main__":
    sys.exit(main())
