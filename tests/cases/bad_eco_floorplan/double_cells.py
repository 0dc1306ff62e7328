#!/usr/bin/env python3
# Copy of a lane DEF with cells doubled

import argparse
import sys


def is_cell(words):
    return len(words) > 2 and words[0] == "-" and not words[2].startswith(("FILLER", "DECAP", "fakeregfile"))


def main():
    parser = argparse.ArgumentParser(description="Copy a routed DEF and place a second copy of one cell in N.")
    parser.add_argument("source", help="DEF to copy")
    parser.add_argument("target", help="copy to write")
    parser.add_argument("--every", type=int, default=8, help="double one cell in this many")
    args = parser.parse_args()

    # count the copies first, for the section's header
    in_components = False
    cells = 0
    with open(args.source) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif in_components and is_cell(words):
                cells += 1
    copies = len(range(0, cells, args.every))

    # write each chosen cell twice, the copy under a new name
    in_components = False
    index = 0
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                in_components = True
                line = f"COMPONENTS {int(words[1]) + copies} ;\n"
            elif words[:2] == ["END", "COMPONENTS"]:
                in_components = False
            elif in_components and is_cell(words):
                if index % args.every == 0:
                    target.write(line.replace(f"- {words[1]} ", f"- {words[1]}_copy ", 1))
                index += 1
            target.write(line)
    if copies == 0:
        print(f"double cells: no cells in {args.source}")
        return 1
    print(f"double cells: {copies} of {cells} cells doubled in {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
