#!/usr/bin/env python3
"""Hold buffer tables"""

import argparse
import re
import statistics
import sys
from collections import Counter, defaultdict

CLASS_ORDER = ["SI", "D", "ram_input", "partition_input", "gate_input", "output_port"]


def fail(text):
    print(f"FAIL hold_summary: {text}")
    sys.exit(1)


def read_census(path):
    buffers = {}
    ends = defaultdict(dict)
    spares = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "buffer" and len(fields) == 6:
            buffers[fields[1]] = {"master": fields[2], "class": fields[3], "unit": fields[4]}
        elif fields[0] == "end" and len(fields) == 6 and fields[5] == "untimed":
            ends[fields[1]][fields[4]] = None
        elif fields[0] == "end" and len(fields) in (10, 11):
            pin, pin_class, unit, mode = fields[1:5]
            figures = {
                "class": pin_class,
                "unit": unit,
                "slack": float(fields[5]),
                "chain_delay": float(fields[6]),
                "launch": None if fields[7] == "na" else float(fields[7]),
                "capture": None if fields[8] == "na" else float(fields[8]),
                "source": fields[9],
                "chain": fields[10].split(",") if len(fields) == 11 and fields[10] else [],
            }
            ends[pin][mode] = figures
        elif fields[0] == "spares" and len(fields) == 4 and spares is None and all(f.isdigit() for f in fields[1:]):
            spares = dict(zip(("cells", "buffers", "flops"), map(int, fields[1:])))
        elif fields[0] == "unmatched" and len(fields) == 3:
            print(f"{path}: {fields[2]} pins not found in mode {fields[1]}")
        else:
            fail(f"{path}:{number}: unparsed line: {line[:80]}")
    if spares is None:
        fail(f"{path}: no spares line")
    return buffers, ends, spares


# Hold buffer counts of each repair call in a stage log, in order
def read_log(path):
    counts = []
    mode = "func"
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error}")
    for line in text.splitlines():
        found = re.match(r"Repairing in the mode of constraints/\S+/(\w+)\.sdc", line)
        if found:
            mode = found.group(1)
        found = re.search(r"RSZ-0032\] Inserted (\d+) hold buffers", line)
        if found:
            counts.append((mode, int(found.group(1))))
    return counts


def index_of(name):
    return int(name[4:])


# Attribute each buffer to the stage and mode whose repair inserted it
def attribute(final, stages):
    origin = {}
    seen = set()
    for stage, names, counts in stages:
        new = sorted((name for name in names if name not in seen), key=index_of)
        seen.update(new)
        if sum(count for _, count in counts) != len(new):
            print(f"note: {stage} inserted {sum(c for _, c in counts)} hold buffers by its log, "
                  f"{len(new)} of them are in its database")
        position = 0
        for mode, count in counts:
            for name in new[position:position + count]:
                origin[name] = f"{stage} {mode}"
            position += count
        for name in new[position:]:
            origin[name] = f"{stage} unattributed"
    for name in final:
        origin.setdefault(name, "after global route")
    return origin


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(title)
    print()
    print(rule)
    print("  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))))
    print(rule)
    for row in rows:
        print("  ".join(str(row[i]).ljust(widths[i]) for i in range(len(header))))
    print(rule)
    print()


def class_key(name):
    first = name.split(",")[0]
    return (CLASS_ORDER.index(first) if first in CLASS_ORDER else len(CLASS_ORDER), name)


def quantile(values, fraction):
    values = sorted(values)
    return values[min(len(values) - 1, int(fraction * len(values)))]


def fmt(value):
    return f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--cts", required=True)
    parser.add_argument("--grt", required=True)
    parser.add_argument("--cts-log", required=True)
    parser.add_argument("--grt-log", required=True)
    args = parser.parse_args()

    final_buffers, final_ends, spares = read_census(args.final)
    cts_buffers, cts_ends, _ = read_census(args.cts)
    grt_buffers, grt_ends, _ = read_census(args.grt)
    if not final_buffers:
        fail(f"{args.final} lists no hold buffer")
    origin = attribute(final_buffers, [
        ("clock tree", set(cts_buffers), read_log(args.cts_log)),
        ("global route", set(grt_buffers), read_log(args.grt_log)),
    ])
    print(f"{args.block}: {len(final_buffers)} hold buffers, "
          f"{Counter(b['master'] for b in final_buffers.values()).most_common()}")
    print(f"{args.block}: {spares['cells']} spare cells by the mix's rule, not counted above, "
          f"{spares['buffers']} buffers and {spares['flops']} flops among them")
    print()

    # Buffers by class and by the repair that inserted them
    origins = sorted(set(origin[name] for name in final_buffers))
    classes = sorted(set(b["class"] for b in final_buffers.values()), key=class_key)
    rows = []
    for pin_class in classes:
        names = [n for n, b in final_buffers.items() if b["class"] == pin_class]
        by_origin = Counter(origin[n] for n in names)
        rows.append([pin_class, len(names)] + [by_origin.get(o, 0) for o in origins])
    rows.append(["total", len(final_buffers)] +
                [sum(1 for n in final_buffers if origin[n] == o) for o in origins])
    table(f"{args.block}: hold buffers by the class of pin at the end of their chain",
          ["class", "buffers"] + origins, rows)

    # Buffers by unit and class
    units = Counter(b["unit"] for b in final_buffers.values())
    rows = []
    for unit, count in units.most_common():
        by_class = Counter(b["class"] for b in final_buffers.values() if b["unit"] == unit)
        rows.append([unit, count] + [by_class.get(c, 0) for c in classes])
    table(f"{args.block}: hold buffers by unit", ["unit", "buffers"] + classes, rows)

    # Slack by class, worst over the modes, with the chain and without it
    rows = []
    for pin_class in classes:
        if "," in pin_class:
            continue
        pins = [modes for modes in final_ends.values()
                if any(f and f["class"] == pin_class and f["chain"] for f in modes.values())]
        if not pins:
            continue
        with_chain = [min(f["slack"] for f in m.values() if f) for m in pins]
        without = [min(f["slack"] - f["chain_delay"] for f in m.values() if f) for m in pins]
        delay = [max(f["chain_delay"] for f in m.values() if f) for m in pins]
        rows.append([pin_class, len(pins), fmt(min(with_chain)), fmt(statistics.median(with_chain)),
                     fmt(statistics.median(delay)), fmt(min(without)), fmt(statistics.median(without)),
                     sum(1 for s in without if s < 0)])
    table(f"{args.block}: hold slack at FF of the pins at chain ends, worst mode, sign-off parasitics (ps)",
          ["class", "pins", "min", "median", "chain delay", "min without", "median without",
           "negative without"], rows)

    # End pins by class and by the kind of driver ahead of the chain
    sources = sorted(set(f["source"] for modes in final_ends.values() for f in modes.values() if f))
    rows = []
    for pin_class in classes:
        if "," in pin_class:
            continue
        kinds = Counter()
        buffers = Counter()
        for modes in final_ends.values():
            chained = [f for f in modes.values() if f and f["class"] == pin_class and f["chain"]]
            if chained:
                kinds[chained[0]["source"]] += 1
                buffers[chained[0]["source"]] += len(chained[0]["chain"])
        rows.append([pin_class] + [f"{kinds.get(k, 0)} / {buffers.get(k, 0)}" for k in sources])
    table(f"{args.block}: chain end pins and the buffers on their worst path, by the driver ahead of the chain",
          ["class"] + sources, rows)

    # Clock arrivals of the scan links that carry hold buffers
    links = [f for modes in final_ends.values() for mode, f in modes.items()
             if mode == "shift" and f and f["class"] == "SI" and f["chain"] and f["launch"] is not None]
    if links:
        lateness = [f["capture"] - f["launch"] for f in links]
        rows = [[len(links), fmt(min(lateness)), fmt(quantile(lateness, 0.25)),
                 fmt(statistics.median(lateness)), fmt(quantile(lateness, 0.75)), fmt(max(lateness)),
                 sum(1 for value in lateness if value > 0),
                 fmt(statistics.median(f["slack"] - f["chain_delay"] for f in links))]]
        table(f"{args.block}: scan links with hold buffers, capturing flop's clock arrival less the "
              "launching flop's, both late, at FF in shift mode (ps)",
              ["links", "min", "25%", "median", "75%", "max", "capture later", "median slack without"], rows)

    # Estimates at repair against sign-off parasitics
    rows = []
    for pin_class in classes:
        if "," in pin_class:
            continue
        for stage, estimate_ends, buffers in (("clock tree", cts_ends, cts_buffers),
                                              ("global route", grt_ends, grt_buffers)):
            deltas = []
            for pin, modes in final_ends.items():
                for mode, f in modes.items():
                    if not f or f["class"] != pin_class or not f["chain"]:
                        continue
                    if any(name not in buffers for name in f["chain"]):
                        continue
                    estimate = estimate_ends.get(pin, {}).get(mode)
                    if estimate:
                        deltas.append(f["slack"] - estimate["slack"])
            if deltas:
                rows.append([pin_class, stage, len(deltas), fmt(min(deltas)), fmt(quantile(deltas, 0.05)),
                             fmt(statistics.median(deltas)), fmt(max(deltas))])
    table(f"{args.block}: sign-off hold slack less the flow's estimate after repair, at FF, "
          "pins whose chain was complete at that stage (ps)",
          ["class", "stage", "pin modes", "min", "5%", "median", "max"], rows)

    # Replay of global-route margins against sign-off's slack without chains
    rows = []
    for margin in (0, 5, 8, 15):
        mend = 0
        misses = []
        for pin, modes in final_ends.items():
            estimates = grt_ends.get(pin, {})
            pairs = [(f, estimates.get(mode)) for mode, f in modes.items() if f and estimates.get(mode)]
            if not pairs:
                continue
            if any(e["slack"] - e["chain_delay"] < margin for _, e in pairs):
                mend += 1
                continue
            worst = min(f["slack"] - f["chain_delay"] for f, _ in pairs)
            if worst < 0:
                misses.append(worst)
        rows.append([f"{margin} ps", mend, len(misses), fmt(min(misses)) if misses else "--"])
    table(f"{args.block}: chain ends that a global-route margin would mend, and ends it would leave "
          "to miss sign-off without their chain",
          ["margin", "ends to mend", "misses", "worst miss (ps)"], rows)


if __name__ == "__main__":
    main()
