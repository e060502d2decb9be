#!/usr/bin/env python3
"""Static IR drop of both levels added per rail"""

import argparse
import csv
import os
import subprocess
import sys

RAILS = ("VDD", "VDD_SW", "VSS")
BACKGROUND = (40, 40, 40)
OUTLINE = (255, 255, 255)


def read_tsv(path):
    with open(path) as handle:
        return [line.rstrip("\n").split("\t") for line in handle
                if line.strip() and not line.startswith("#")]


def colour(fraction):
    # Blue through green to red up to the limit, magenta beyond it
    if fraction > 1.0:
        return (255, 0, 255)
    stops = [(0.0, (0, 0, 160)), (0.25, (0, 160, 255)), (0.5, (0, 200, 0)),
             (0.75, (255, 220, 0)), (1.0, (230, 0, 0))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def read_voltages(path, supply):
    with open(path) as handle:
        return [(row["Instance"], float(row["X location"]), float(row["Y location"]),
                 abs(float(row["Voltage"]) - supply)) for row in csv.DictReader(handle)]


class Map:
    """A picture of the die at a fixed scale, keeping the worst drop of each pixel"""

    def __init__(self, die, scale_um):
        self.die = die
        self.scale = scale_um
        self.width = int((die[2] - die[0]) / scale_um) + 1
        self.height = int((die[3] - die[1]) / scale_um) + 1
        self.worst = {}
        self.outlines = []

    def pixel(self, x, y):
        column = min(self.width - 1, max(0, int((x - self.die[0]) / self.scale)))
        row = min(self.height - 1, max(0, self.height - 1 - int((y - self.die[1]) / self.scale)))
        return column, row

    def mark(self, key, pct):
        self.worst[key] = max(self.worst.get(key, 0.0), pct)

    def point(self, x, y, pct):
        column, row = self.pixel(x, y)
        for dx in (0, 1):
            for dy in (0, 1):
                self.mark((min(self.width - 1, column + dx), max(0, row - dy)), pct)

    def box(self, box, pct):
        c0, r1 = self.pixel(box[0], box[1])
        c1, r0 = self.pixel(box[2], box[3])
        for column in range(c0, c1 + 1):
            for row in range(r0, r1 + 1):
                self.mark((column, row), pct)

    def write(self, path, limit_pct, caption):
        bar = 24
        pixels = [[BACKGROUND] * self.width for _ in range(self.height + bar)]
        for (column, row), pct in self.worst.items():
            pixels[row][column] = colour(pct / limit_pct)

        # Outline the die, the partitions and the macros
        for box in self.outlines:
            c0, r1 = self.pixel(box[0], box[1])
            c1, r0 = self.pixel(box[2], box[3])
            for column in range(c0, c1 + 1):
                pixels[r0][column] = pixels[r1][column] = OUTLINE
            for row in range(r0, r1 + 1):
                pixels[row][c0] = pixels[row][c1] = OUTLINE

        # Draw the colour scale under the map
        for column in range(self.width):
            rgb = colour(column / (self.width - 1))
            for row in range(self.height + 6, self.height + bar):
                pixels[row][column] = rgb

        ppm = path[:-4] + ".ppm"
        with open(ppm, "wb") as handle:
            handle.write(b"P6 %d %d 255\n" % (self.width, self.height + bar))
            handle.write(bytes(value for line in pixels for rgb in line for value in rgb))
        subprocess.run(["magick", ppm, "-background", "white", "-font", "DejaVu-Sans", "-pointsize", "14",
                        "-gravity", "south", "-splice", "0x22", "-annotate", "+0+3",
                        "0%%  to  %.1f%% of the supply, magenta above" % limit_pct,
                        "-gravity", "north", "-splice", "0x22", "-annotate", "+0+3", caption, path],
                       check=True)
        os.remove(ppm)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir")
    parser.add_argument("--limit", type=float, default=3.0)
    parser.add_argument("--top-share", type=float, default=1.9)
    parser.add_argument("--partition-share", type=float, default=0.4)
    parser.add_argument("--maps", default="")
    args = parser.parse_args()
    out = args.out_dir

    # Read both levels' results
    # The solvers ran at the scaled load, so the drops are taken as they are.
    volts = None
    scale = None
    rail_mw = {}
    with open(os.path.join(out, "top_ir.tsv")) as handle:
        for line in handle:
            fields = line.split()
            if line.startswith("# volts"):
                volts = float(fields[2])
            elif line.startswith("# scale"):
                scale = float(fields[2])
            elif line.startswith("# power"):
                rail_mw[fields[2]] = float(fields[3])
    if volts is None or scale is None or sorted(rail_mw) != sorted(RAILS):
        print("IR check: FAIL, top_ir.tsv names no supply voltage, load scale or power of each rail")
        return 1
    with open(os.path.join(out, "partition_power.tsv")) as handle:
        header = dict(line[2:].split(None, 1) for line in handle if line.startswith("# "))
    top = {(rail, where): float(mv) for rail, where, mv, x, y in read_tsv(os.path.join(out, "top_ir.tsv"))}
    partition = {}
    for inst, pin, top_net, mv, x, y in read_tsv(os.path.join(out, "partition_ir.tsv")):
        partition[(top_net, inst)] = (pin, float(mv))
    die = None
    boxes = {}
    for kind, name, x0, y0, x1, y1 in read_tsv(os.path.join(out, "outlines.tsv")):
        box = tuple(float(value) for value in (x0, y0, x1, y1))
        if kind == "die":
            die = box
        else:
            boxes[name] = box
    partition_macros = {name: tuple(float(value) for value in rest)
                        for name, *rest in read_tsv(os.path.join(out, "partition_outlines.tsv"))}

    def pct(mv):
        return 100.0 * mv / 1e3 / volts

    # Add the levels at every partition and judge each rail
    print("IR check: static drop at %.2f times the workload's power, against %.1f%% of %.2f V"
          % (scale, args.limit, volts))
    print("IR check: cells draw the timer's power at the workload's activity, and the partition's "
          "analysis takes its busiest copy, %s" % header.get("busiest", "unknown").strip())
    for rail in RAILS:
        print("IR check: %s carries %.2f mW at the workload, %.2f mW as loaded"
              % (rail, rail_mw[rail], scale * rail_mw[rail]))
    print("%-7s %-8s %9s %13s %8s %9s %7s" % ("rail", "where", "top_mv", "partition_mv", "sum_mv",
                                              "sum", "limit"))
    failures = []
    for rail in RAILS:
        items = []
        if (rail, "top") in top:
            items.append(("top", top[(rail, "top")], 0.0))
        for (net, inst), (pin, mv) in sorted(partition.items()):
            if net != rail:
                continue
            if (rail, inst) not in top:
                failures.append(rail)
                print("FAIL %s: the top's analysis has no drop at %s/%s" % (rail, inst, pin))
                continue
            items.append((inst, top[(rail, inst)], mv))
        if not items:
            failures.append(rail)
            print("FAIL %s: neither level has a result on this rail" % rail)
            continue
        worst = None
        for where, top_mv, part_mv in items:
            total = pct(top_mv + part_mv)
            print("%-7s %-8s %9.2f %13.2f %8.2f %8.2f%% %6.1f%%"
                  % (rail, where, top_mv, part_mv, top_mv + part_mv, total, args.limit))
            if worst is None or total > worst[0]:
                worst = (total, where, top_mv, part_mv)
        verdict = "PASS" if worst[0] <= args.limit else "FAIL"
        if verdict == "FAIL":
            failures.append(rail)
        print("%s %s: worst %.2f%% at %s (top %.2f%% plus partition %.2f%%), limit %.1f%%"
              % (verdict, rail, worst[0], worst[1], pct(worst[2]), pct(worst[3]), args.limit))
        parts = [pct(part_mv) / scale for where, _, part_mv in items if where != "top"]
        print("  %s at the workload's power: top up to %.2f%% (share %.1f%%), partition up to %s (share %.1f%%)"
              % (rail, max(pct(top_mv) for _, top_mv, _ in items) / scale, args.top_share,
                 "%.2f%%" % max(parts) if parts else "none", args.partition_share))
        if not args.maps:
            continue

        # Draw the rail's map of both levels
        # A partition's pins take its own drop plus the top's at its pins.
        picture = Map(die, 0.5)
        picture.outlines = [die] + list(boxes.values())
        supply = 0.0 if rail == "VSS" else volts
        for inst, x, y, drop in read_voltages(os.path.join(out, "top_%s.csv" % rail), supply):
            if (rail, inst) in top:
                continue
            drop_pct = 100.0 * drop / volts
            if inst in boxes:
                picture.box(boxes[inst], drop_pct)
            else:
                picture.point(x, y, drop_pct)
        for (net, inst), (pin, mv) in partition.items():
            if net != rail:
                continue
            x0, y0 = boxes[inst][:2]
            pin_drop = top[(rail, inst)] / 1e3
            part_supply = 0.0 if pin == "VSS" else volts
            path = os.path.join(out, "partition_%s_%s.csv" % (inst, pin))
            for name, x, y, drop in read_voltages(path, part_supply):
                drop_pct = 100.0 * (drop + pin_drop) / volts
                if name in partition_macros:
                    mx0, my0, mx1, my1 = partition_macros[name]
                    picture.box((x0 + mx0, y0 + my0, x0 + mx1, y0 + my1), drop_pct)
                else:
                    picture.point(x0 + x, y0 + y, drop_pct)
        path = os.path.join(args.maps, "sutlej_crg_ir_%s.png" % rail)
        picture.write(path, args.limit, "%s, both levels at %.2f times the workload: worst %.2f%% (limit %.1f%%)"
                      % (rail, scale, worst[0], args.limit))
        print("IR check: wrote %s" % path)

    if failures:
        print("IR check: FAIL on %s" % " ".join(sorted(set(failures))))
        return 1
    print("IR check: every rail passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
