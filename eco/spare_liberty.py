#!/usr/bin/env python3
# Spare cell library

# Writes a Liberty file that holds only the named cells, taken from the kit's
# files, so that the patch logic maps to the kinds that the spare clusters
# hold. Usage: spare_liberty.py OUT CELL... -- LIB...
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_groups(text):
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text, re.M):
        depth = 0
        for position in range(match.end() - 1, len(text)):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    yield match.group(1), text[match.start():position + 1]
                    break


def main():
    arguments = sys.argv[1:]
    if "--" not in arguments or len(arguments) < 4:
        sys.exit("usage: spare_liberty.py OUT CELL... -- LIB...")
    split = arguments.index("--")
    output, cells, libraries = arguments[0], arguments[1:split], arguments[split + 1:]
    wanted = set(cells)
    header = None
    found = {}
    for path in libraries:
        text = read_text(path)
        first = re.search(r"^\s*cell\s*\(", text, re.M)
        if first is None:
            sys.exit(f"spare_liberty.py: no cell in {path}")
        if header is None:
            header = text[:first.start()]
        for name, group in cell_groups(text):
            if name in wanted and name not in found:
                found[name] = group
    missing = sorted(wanted - set(found))
    if missing:
        sys.exit(f"spare_liberty.py: cells not found: {' '.join(missing)}")
    with open(output, "w") as handle:
        handle.write(header)
        for name in cells:
            handle.write(found[name] + "\n")
        handle.write("}\n")
    print(f"spare_liberty.py: wrote {len(found)} cells to {output}")


main()
