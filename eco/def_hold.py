#!/usr/bin/env python3
"""Hold every net of a DEF but the ECO's touched nets as special wiring.

Usage: def_hold.py IN.def TOUCHED.txt WIDTHS.txt OUT.def [GUARDS.txt VIAS.txt UNGUARDED.txt]

The ECO's detailed routing runs in a scratch session read from OUT.def. The
detailed router treats special wiring as fixed, so every net that the ECO
does not touch moves from NETS to SPECIALNETS, with each of its regular
wires written as a special path of the same width and the same extensions,
each via at its point and each patch (RECT) as a special rectangle. Only the
touched nets stay regular, and only they are routed. TOUCHED.txt names one
net a line; WIDTHS.txt gives each routing layer's default width in database
units ("M2 18" a line).

The wiring of a regular net in the DEF that OpenROAD writes is a list of
paths, each "layer [TAPER] ( x y [ext] ) ... [via] [RECT ( dx1 dy1 dx2 dy2 )]"
after ROUTED or NEW. Any other word in a wiring, a point after a via, or a
count that does not match stops the script with an error.

The detailed router does not apply the corner spacing rule of M2 and M3
(0.02 um between convex corners, against 0.018 um of plain spacing) against
special wiring. GUARDS.txt lists the markers of the last rounds' rule check
(eco/check.tcl), "layer x1 y1 x2 y2 nets" in database units, each box the
gap between a touched net's corner and a held net's. Where a corner of the
held net's shapes meets a corner of the box, that net gets a guard: a
square of 2 nm at its corner, reaching into the gap, so that the router's
plain spacing from the guard keeps the touched corner 18 + 2 x 1.41 = 20.8
nm from the real one. VIAS.txt gives each via's shapes ("via layer x1 y1 x2
y2" a line, relative to its origin), for the held nets' via pads; the DEF's
own VIAS section adds its vias given by RECT. A marker that meets no corner
of a held net is written to UNGUARDED.txt, and eco/route.tcl blocks its box.
"""

import re
import sys


def fail(message):
    sys.exit(f"def_hold: {message}")


def read_widths(path):
    widths = {}
    with open(path) as handle:
        for line in handle:
            if line.strip():
                layer, width = line.split()
                widths[layer] = int(width)
    if not widths:
        fail(f"{path} gives no layer width")
    return widths


def split_entries(lines):
    """Entries of a NETS or SPECIALNETS section: each from '- ' to ';'."""
    entries = []
    current = []
    for line in lines:
        stripped = line.strip()
        if not current and not stripped.startswith("- "):
            fail(f"unexpected line in a nets section: {stripped[:80]}")
        current.append(line)
        if stripped.endswith(";"):
            entries.append(current)
            current = []
    if current:
        fail("a net entry has no closing ';'")
    return entries


def entry_name(entry):
    return entry[0].split()[1]


def parse_ndr(lines):
    """Widths of the non-default rules: {rule: {layer: width}}."""
    rules = {}
    name = None
    for line in lines:
        words = line.split()
        if words[:1] == ["-"]:
            name = words[1]
            rules[name] = {}
        elif words[:2] == ["+", "LAYER"] and name is not None:
            rules[name][words[2]] = int(words[words.index("WIDTH") + 1])
    return rules


GUARD = 2


def net_rects(name, chunks, widths, vias):
    """Every shape of a net's regular wiring: (layer, x1, y1, x2, y2)."""
    rects = []
    for chunk in chunks:
        layer = chunk[0]
        width = widths[layer]
        position = 1
        if position < len(chunk) and chunk[position] == "TAPER":
            position += 1
        points = []
        x = y = None
        while position < len(chunk):
            word = chunk[position]
            if word == "(":
                end = chunk.index(")", position)
                values = chunk[position + 1:end]
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                ext = int(values[2]) if len(values) == 3 else width // 2
                points.append((x, y, ext))
                position = end + 1
            elif word == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in chunk[position + 2:position + 6])
                rects.append((layer, x + min(dx1, dx2), y + min(dy1, dy2), x + max(dx1, dx2), y + max(dy1, dy2)))
                position += 7
            else:
                for via_layer, dx1, dy1, dx2, dy2 in vias.get(word, []):
                    rects.append((via_layer, x + dx1, y + dy1, x + dx2, y + dy2))
                position += 1
        half = width // 2
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            if y1 == y2:
                (xa, ea), (xb, eb) = sorted([(x1, e1), (x2, e2)])
                rects.append((layer, xa - ea, y1 - half, xb + eb, y1 + half))
            elif x1 == x2:
                (ya, ea), (yb, eb) = sorted([(y1, e1), (y2, e2)])
                rects.append((layer, x1 - half, ya - ea, x1 + half, yb + eb))
    return rects


def guard_for(marker, rects):
    """The guard square at the held net's corner in a marker's box, or None."""
    layer, bx1, by1, bx2, by2 = marker
    mine = [rect[1:] for rect in rects if rect[0] == layer]

    def inside(px, py):
        return any(x1 < px < x2 and y1 < py < y2 for x1, y1, x2, y2 in mine)

    for x1, y1, x2, y2 in mine:
        for cx in (x1, x2):
            for cy in (y1, y2):
                if cx not in (bx1, bx2) or cy not in (by1, by2):
                    continue
                # Toward the other corner of the box, or away from the shape
                # where the box has no extent on that axis
                other_x = bx2 if cx == bx1 else bx1
                other_y = by2 if cy == by1 else by1
                sx = (other_x > cx) - (other_x < cx) or (-1 if cx == x1 else 1)
                sy = (other_y > cy) - (other_y < cy) or (-1 if cy == y1 else 1)
                # The corner must be convex: the point beyond it is outside
                if inside(cx + sx * 0.5, cy + sy * 0.5):
                    continue
                gx = sorted([cx, cx + sx * GUARD])
                gy = sorted([cy, cy + sy * GUARD])
                return (layer, gx[0], gy[0], gx[1], gy[1])
    return None


def convert(entry, widths, rules, markers=(), vias=None, guarded=None):
    """A regular net's entry written as a special net's entry."""
    words = " ".join(line.strip() for line in entry).split()
    if words[-1] != ";":
        words[-1] = words[-1][:-1]
        words.append(";")
    name = words[1]
    index = 2
    connections = []
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        connections.append(" ".join(words[index:end + 1]))
        index = end + 1
    use = None
    rule = None
    wiring = None
    while index < len(words) - 1:
        if words[index] != "+":
            fail(f"net {name}: '{words[index]}' where '+' was expected")
        key = words[index + 1]
        if key == "USE":
            use = words[index + 2]
            index += 3
        elif key == "NONDEFAULTRULE":
            rule = words[index + 2]
            index += 3
        elif key == "ROUTED":
            end = index + 2
            while end < len(words) - 1 and words[end] != "+":
                end += 1
            wiring = words[index + 2:end]
            index = end
        else:
            fail(f"net {name}: unknown keyword + {key}")

    paths = []
    rects = []
    chunks = [[]]
    if wiring:
        # Paths are separated by NEW
        for word in wiring:
            if word == "NEW":
                chunks.append([])
            else:
                chunks[-1].append(word)
        for chunk in chunks:
            layer = chunk[0]
            position = 1
            taper = False
            if position < len(chunk) and chunk[position] == "TAPER":
                taper = True
                position += 1
            if layer not in widths:
                fail(f"net {name}: layer {layer} has no width")
            width = widths[layer]
            if rule is not None and not taper:
                width = rules[rule].get(layer, width)
            points = []
            via = None
            patched = False
            x = y = None
            while position < len(chunk):
                word = chunk[position]
                if word == "(":
                    end = chunk.index(")", position)
                    values = chunk[position + 1:end]
                    if via is not None:
                        fail(f"net {name}: a point after via {via}")
                    if len(values) not in (2, 3):
                        fail(f"net {name}: point {' '.join(values)}")
                    x = x if values[0] == "*" else int(values[0])
                    y = y if values[1] == "*" else int(values[1])
                    ext = int(values[2]) if len(values) == 3 else width // 2
                    points.append((x, y, ext))
                    position = end + 1
                elif word == "RECT":
                    if chunk[position + 1] != "(" or chunk[position + 6] != ")":
                        fail(f"net {name}: RECT without four values")
                    dx1, dy1, dx2, dy2 = (int(value) for value in chunk[position + 2:position + 6])
                    if x is None:
                        fail(f"net {name}: RECT before any point")
                    rects.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
                    patched = True
                    position += 7
                elif re.fullmatch(r"[A-Za-z][A-Za-z0-9_]*", word) and points:
                    if via is not None:
                        fail(f"net {name}: two vias in one path")
                    via = word
                    position += 1
                else:
                    fail(f"net {name}: unexpected word '{word}' in its wiring")
            if len(points) == 1 and via is None and not patched:
                fail(f"net {name}: a path of one point and no via")
            for first, second in zip(points, points[1:]):
                paths.append(f"{layer} {width} ( {first[0]} {first[1]} {first[2]} ) "
                             f"( {second[0]} {second[1]} {second[2]} )")
            if via is not None:
                paths.append(f"{layer} 0 ( {points[-1][0]} {points[-1][1]} ) {via}")

    # Guards at this net's corners in the markers' boxes
    if markers and wiring:
        shapes = net_rects(name, chunks, widths, vias)
        for index, marker in markers:
            guard = guard_for(marker, shapes)
            if guard is not None:
                rects.append(guard)
                guarded.add(index)

    lines = [f"    - {name} {' '.join(connections)}".rstrip() + "\n"]
    for number, path in enumerate(paths):
        lines.append(f"      {'+ ROUTED' if number == 0 else 'NEW'} {path}\n")
    for layer, x1, y1, x2, y2 in rects:
        lines.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )\n")
    if use is not None:
        lines.append(f"      + USE {use}\n")
    lines.append("      ;\n")
    return lines


def main():
    if len(sys.argv) not in (5, 8):
        fail("usage: def_hold.py IN.def TOUCHED.txt WIDTHS.txt OUT.def [GUARDS.txt VIAS.txt UNGUARDED.txt]")
    def_in, touched_path, widths_path, def_out = sys.argv[1:5]
    guards_path, vias_path, unguarded_path = sys.argv[5:8] if len(sys.argv) == 8 else (None, None, None)
    with open(touched_path) as handle:
        touched = {line.strip() for line in handle if line.strip()}
    if not touched:
        fail(f"{touched_path} names no net")
    widths = read_widths(widths_path)
    with open(def_in) as handle:
        lines = handle.readlines()

    def section(keyword):
        starts = [number for number, line in enumerate(lines) if line.startswith(f"{keyword} ")]
        ends = [number for number, line in enumerate(lines) if line.strip() == f"END {keyword}"]
        if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
            fail(f"{def_in} has no single {keyword} section")
        count = int(lines[starts[0]].split()[1])
        return starts[0], ends[0], count

    rules = {}
    if any(line.startswith("NONDEFAULTRULES ") for line in lines):
        start, end, _ = section("NONDEFAULTRULES")
        rules = parse_ndr(lines[start + 1:end])
    special_start, special_end, special_count = section("SPECIALNETS")
    nets_start, nets_end, nets_count = section("NETS")
    if not special_end < nets_start:
        fail("SPECIALNETS must come before NETS")
    # Markers of earlier rounds, by held net
    markers = []
    vias = {}
    if guards_path:
        with open(guards_path) as handle:
            for line in handle:
                words = line.split()
                if words:
                    markers.append(((words[0], *(int(value) for value in words[1:5])), words[5:]))
        with open(vias_path) as handle:
            for line in handle:
                words = line.split()
                if words:
                    vias.setdefault(words[0], []).append((words[1], *(int(value) for value in words[2:6])))
        if any(line.startswith("VIAS ") for line in lines):
            start, end, _ = section("VIAS")
            text = " ".join(lines[start + 1:end])
            for via_text in text.split(";"):
                words = via_text.split()
                if words[:1] != ["-"] or "RECT" not in words:
                    continue
                shapes = []
                for index, word in enumerate(words):
                    if word == "RECT":
                        layer = words[index + 1]
                        values = [int(words[index + k]) for k in (3, 4, 7, 8)]
                        shapes.append((layer, min(values[0], values[2]), min(values[1], values[3]),
                                       max(values[0], values[2]), max(values[1], values[3])))
                vias[words[1]] = shapes
    # Markers name nets without the DEF's escapes, so both are matched plain
    touched_plain = {name.replace("\\", "") for name in touched}
    by_net = {}
    for index, (marker, names) in enumerate(markers):
        for name in names:
            plain = name.replace("\\", "")
            if plain not in touched_plain:
                by_net.setdefault(plain, []).append((index, marker))
    guarded = set()

    specials = split_entries(lines[special_start + 1:special_end])
    nets = split_entries(lines[nets_start + 1:nets_end])
    if len(specials) != special_count or len(nets) != nets_count:
        fail(f"section counts {special_count} and {nets_count} against "
             f"{len(specials)} and {len(nets)} entries")

    kept = []
    held = []
    for entry in nets:
        if entry_name(entry) in touched:
            kept.append(entry)
        else:
            held.append(convert(entry, widths, rules, by_net.get(entry_name(entry).replace("\\", ""), ()),
                                vias, guarded))
    found = {entry_name(entry) for entry in kept}
    missing = touched - found
    if missing:
        fail(f"{len(missing)} touched nets are not in the DEF, such as {sorted(missing)[0]}")

    with open(def_out, "w") as handle:
        handle.writelines(lines[:special_start])
        handle.write(f"SPECIALNETS {special_count + len(held)} ;\n")
        for entry in specials + held:
            handle.writelines(entry)
        handle.writelines(lines[special_end:nets_start])
        handle.write(f"NETS {len(kept)} ;\n")
        for entry in kept:
            handle.writelines(entry)
        handle.writelines(lines[nets_end:])
    if unguarded_path:
        with open(unguarded_path, "w") as handle:
            for index, (marker, names) in enumerate(markers):
                if index not in guarded:
                    handle.write(" ".join(str(value) for value in marker) + "\n")
    print(f"def_hold: {len(held)} nets held as special wiring, {len(kept)} left to route, "
          f"{len(guarded)} of {len(markers)} markers guarded at a held net's corner")


if __name__ == "__main__":
    main()
