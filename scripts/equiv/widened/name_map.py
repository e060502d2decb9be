#!/usr/bin/env python3
"""Map widened-memory flop names to RTL element names.

Reads the two dumps of memories.tcl. opt_mem_widen joins f = W'/W consecutive
entries of an array of W-bit entries into one W'-bit word, so bit j of word w
holds entry w*f + j//W, bit j%W. Prints 'widened_name rtl_name' for every bit
that maps to an entry of the RTL's array."""
import sys


def memories(path):
    found = {}
    name = size = width = None
    for line in open(path):
        fields = line.split()
        if fields[:2] == ['parameter', '\\MEMID']:
            name = fields[2].strip('"').replace('\\\\', '')
        elif fields[:2] == ['parameter', '\\SIZE']:
            size = int(fields[2])
        elif fields[:2] == ['parameter', '\\WIDTH']:
            width = int(fields[2])
        elif line.startswith('  end') and name:
            found[name] = (size, width)
            name = None
    if not found:
        sys.exit(f"name_map: no memory in {path}")
    return found


def main():
    before, widened = memories(sys.argv[1]), memories(sys.argv[2])
    for name, (words, word_width) in sorted(widened.items()):
        entries, width = before[name]
        if (words, word_width) == (entries, width):
            continue
        factor = word_width // width
        if factor * width != word_width:
            sys.exit(f"name_map: {name} is {word_width} bits wide, not a multiple of {width}")
        for word in range(words):
            for bit in range(word_width):
                entry = word * factor + bit // width
                if entry >= entries:
                    continue
                rtl = f"{name}[{entry}][{bit % width}]" if width > 1 else f"{name}[{entry}]"
                print(f"{name}[{word}][{bit}] {rtl}")


if __name__ == '__main__':
    main()
