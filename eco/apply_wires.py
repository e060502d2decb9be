"""Give the ECO's touched nets the wires of the scratch routing session.

Run by openroad -python, with the environment's BUILD_DIR naming the ECO's
build folder: reads eco_rewired.odb and eco_touched.txt, takes each touched
net's regular wiring from eco_routed.def (written by eco/route.tcl), encodes
it into the database's net and writes eco_routed.odb. A touched net with no
wiring in the DEF, a wire on a net that already has one, a via that the
database lacks or any word of a wiring that is not understood stops it.
"""

import os
import sys

import odb

build_dir = os.environ.get("BUILD_DIR", "build/sutlej_crg_eco")


def fail(message):
    sys.exit(f"apply_wires: {message}")


def read_entries(path, names):
    """Each named net's words from the NETS section of a DEF."""
    entries = {}
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("NETS "):
                inside = True
                continue
            if stripped == "END NETS":
                break
            if not inside:
                continue
            if current is None:
                words = stripped.split()
                if words[:1] != ["-"]:
                    fail(f"unexpected line in NETS: {stripped[:80]}")
                current = [words[1], stripped]
            else:
                current[1] += " " + stripped
            if stripped.endswith(";"):
                if current[0] in names:
                    entries[current[0]] = current[1]
                current = None
    return entries


def wiring(name, text):
    words = text.replace(";", " ; ").split()
    if "ROUTED" not in words:
        return []
    if "NONDEFAULTRULE" in words or "TAPER" in words:
        fail(f"net {name} has a non-default rule, which this script does not encode")
    start = words.index("ROUTED") + 1
    end = len(words) - 1
    for index in range(start, len(words)):
        if words[index] in ("+", ";"):
            end = index
            break
    paths = [[]]
    for word in words[start:end]:
        if word == "NEW":
            paths.append([])
        else:
            paths[-1].append(word)
    return paths


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, f"{build_dir}/eco_rewired.odb")
    block = db.getChip().getBlock()
    tech = db.getTech()
    with open(f"{build_dir}/eco_touched.txt") as handle:
        touched = [line.strip() for line in handle if line.strip()]
    entries = read_entries(f"{build_dir}/eco_routed.def", set(touched))
    segments = vias = patches = 0
    for name in touched:
        net = block.findNet(name)
        if net is None:
            fail(f"net {name} is not in the database")
        connected = len(net.getITerms()) + len(net.getBTerms())
        if name not in entries:
            fail(f"net {name} is not in the routed DEF")
        paths = wiring(name, entries[name])
        if not paths:
            if connected > 1:
                fail(f"net {name} has {connected} pins and no wiring in the routed DEF")
            continue
        if net.getWire() is not None:
            fail(f"net {name} already has a wire")
        wire = odb.dbWire.create(net)
        encoder = odb.dbWireEncoder()
        encoder.begin(wire)
        for path in paths:
            layer = tech.findLayer(path[0])
            if layer is None:
                fail(f"net {name}: no layer {path[0]}")
            encoder.newPath(layer, "ROUTED")
            position = 1
            x = y = None
            points = 0
            while position < len(path):
                word = path[position]
                if word == "(":
                    end = path.index(")", position)
                    values = path[position + 1:end]
                    x = x if values[0] == "*" else int(values[0])
                    y = y if values[1] == "*" else int(values[1])
                    if len(values) == 3:
                        encoder.addPoint(x, y, int(values[2]))
                    elif len(values) == 2:
                        encoder.addPoint(x, y)
                    else:
                        fail(f"net {name}: point {' '.join(values)}")
                    points += 1
                    segments += points > 1
                    position = end + 1
                elif word == "RECT":
                    values = [int(value) for value in path[position + 2:position + 6]]
                    if path[position + 1] != "(" or path[position + 6] != ")":
                        fail(f"net {name}: RECT without four values")
                    encoder.addRect(*values)
                    patches += 1
                    position += 7
                else:
                    via = tech.findVia(word)
                    if via is not None:
                        encoder.addTechVia(via)
                    else:
                        block_via = block.findVia(word)
                        if block_via is None:
                            fail(f"net {name}: via {word} is neither the kit's nor the database's")
                        encoder.addVia(block_via)
                    vias += 1
                    position += 1
        encoder.end()
    odb.write_db(db, f"{build_dir}/eco_routed.odb")
    print(f"apply_wires: {len(touched)} touched nets, {segments} segments, {vias} vias, "
          f"{patches} patches written to {build_dir}/eco_routed.odb")


main()
