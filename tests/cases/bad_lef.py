#!/usr/bin/env python3
"""Copy of a LEF abstract with one pin moved, or with an obstruction over the M9 straps."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--move", nargs=3, metavar=("PIN", "DX_UM", "DY_UM"))
    parser.add_argument("--obstruct-m9", action="store_true")
    args = parser.parse_args()

    with open(args.source) as source:
        lines = source.readlines()

    changed = 0
    if args.move:
        pin, dx, dy = args.move[0], float(args.move[1]), float(args.move[2])
        inside = False
        for i, line in enumerate(lines):
            words = line.split()
            if words[:2] == ["PIN", pin]:
                inside = True
            elif words[:2] == ["END", pin]:
                inside = False
            elif inside and words and words[0] == "RECT":
                left, bottom, right, top = (float(value) for value in words[1:5])
                lines[i] = re.sub(r"RECT .*;", f"RECT {left + dx:.3f} {bottom + dy:.3f} {right + dx:.3f} {top + dy:.3f} ;",
                                  line)
                changed += 1
    if args.obstruct_m9:
        size = next(line.split() for line in lines if line.split()[:1] == ["SIZE"])
        for i, line in enumerate(lines):
            if line.split() == ["OBS"]:
                lines.insert(i + 1, f"    LAYER M9 ;\n      RECT 0 0 {size[1]} {size[3]} ;\n")
                changed += 1
                break

    if not changed:
        print("bad_lef: nothing was changed")
        return 1
    with open(args.target, "w") as target:
        target.writelines(lines)
    print(f"bad_lef: {changed} changes written to {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
