#!/usr/bin/env python3
"""GDS test case applier."""

import sys

import klayout.db as db


def main():
    if len(sys.argv) != 4:
        print("usage: apply_gds_case.py CASE IN.gds OUT.gds")
        return 2
    case, source, target = sys.argv[1:]
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    boxes = 0

    # Add each box line of the case to the top cell: box LAYER DATATYPE X0 Y0 X1 Y1, in um
    with open(case) as text:
        for line in text:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] != "box" or len(words) != 7:
                print(f"{case}: can't read '{line.strip()}'")
                return 1
            layer = layout.layer(int(words[1]), int(words[2]))
            x0, y0, x1, y1 = (float(word) for word in words[3:])
            top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))
            boxes += 1
    if boxes == 0:
        print(f"{case}: no box")
        return 1
    layout.write(target)
    print(f"gds case: {boxes} boxes from {case} in {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
