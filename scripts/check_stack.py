#!/usr/bin/env python3
"""Stack check of the final database and GDS."""

import argparse
import re
import sys

import klayout.db as db

REMOVED = ("M8", "M9", "V7", "V8")
GRID_LAYERS = ("M5", "M6", "M7")
SUPPLIES = ("VDD", "VSS")


class CheckError(Exception):
    pass


def statements(path):
    """Yield the DEF's statements, each as a list of tokens, with the section it lies in."""
    section = None
    tokens = []
    with open(path) as text:
        for line in text:
            line = line.split("#", 1)[0]
            for token in line.split():
                if not tokens and token == "END" and section:
                    tokens = ["END"]
                    continue
                tokens.append(token)
                if token == ";" or (tokens[0] == "END" and len(tokens) == 2):
                    if tokens[0] == "END":
                        section = None
                    elif section is None and tokens[0] in ("VIAS", "SPECIALNETS", "NETS", "PINS", "COMPONENTS"):
                        section = tokens[0]
                    yield section, tokens
                    tokens = []
    if tokens:
        raise CheckError(f"{path}: the last statement has no end")


def lef_layers(path):
    """Layers of the LEF: {name: {type, direction, width, pitch, spacing table}}, and vias with their layers."""
    layers = {}
    vias = {}
    current = None
    via = None
    table = None
    quoted = False
    with open(path) as text:
        for raw in text:
            if raw.count('"') % 2:
                quoted = not quoted
                continue
            words = raw.split("#", 1)[0].split()
            if quoted or not words or '"' in raw:
                continue
            if words[0] == "LAYER" and via is None and current is None and len(words) == 2:
                current = {"name": words[1], "spacing": []}
                layers[words[1]] = current
                continue
            if words[0] in ("VIA", "VIARULE") and current is None and len(words) >= 2:
                via = words[1]
                vias[via] = set()
                continue
            if words[0] == "END" and len(words) == 2:
                if current is not None and words[1] == current["name"]:
                    current = None
                    table = None
                elif via is not None and words[1] == via:
                    via = None
                continue
            if via is not None and words[0] == "LAYER" and len(words) >= 2:
                vias[via].add(words[1].rstrip(";"))
                continue
            if current is None:
                continue
            if words[0] in ("TYPE", "DIRECTION", "WIDTH", "PITCH") and len(words) >= 2 and table is None:
                current[words[0].lower()] = words[1]
            elif words[0] == "SPACINGTABLE":
                table = current["spacing"]
            elif table is not None and words[0] == "WIDTH":
                table.append((float(words[1]), float(words[2].rstrip(";"))))
                if words[-1].endswith(";"):
                    table = None
    return layers, vias


def wide_spacing(layer, width):
    """Spacing that the LEF's table asks of a wire of this width."""
    spacing = None
    for least, value in layer["spacing"]:
        if width >= least:
            spacing = value
    if spacing is None:
        raise CheckError(f"no spacing table on {layer['name']}")
    return spacing


def removed_gds_layers(lyt):
    """GDS layer numbers of the removed layers, from the kit's layer map."""
    with open(lyt) as text:
        content = text.read()
    numbers = {}
    for name, layer in re.findall(r"'([A-Za-z0-9]+)(?:\.[A-Z]+)? : (\d+)/\d+'", content):
        if name in REMOVED:
            numbers.setdefault(name, set()).add(int(layer))
    missing = [name for name in REMOVED if name not in numbers]
    if missing:
        raise CheckError(f"{lyt}: no GDS layer for {', '.join(missing)}")
    return numbers


def check_def(path, forbidden_vias):
    """Every statement that names a removed layer or a via on one."""
    faults = []
    count = 0
    for section, tokens in statements(path):
        count += 1
        names = set(tokens)
        bad = names.intersection(REMOVED) | names.intersection(forbidden_vias)
        if bad:
            faults.append(f"{section or 'header'}: {' '.join(tokens[:4])} ... names {', '.join(sorted(bad))}")
    if count == 0:
        raise CheckError(f"{path}: no statements")
    return faults


def check_gds(path, numbers):
    """Shapes on the removed layers' GDS numbers, by layer."""
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path}: {len(tops)} top cells")
    top = tops[0]
    faults = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for name, layers in numbers.items():
            if info.layer in layers:
                shapes = 0
                found = top.begin_shapes_rec(index)
                while not found.at_end():
                    shapes += 1
                    found.next()
                if shapes:
                    faults.append(f"{shapes} shapes on {name} ({info.layer}/{info.datatype})")
    return top.name, faults


def track_share(path, layers):
    """Share of each grid layer's track length that the supply wires take, in total and by rail."""
    units = None
    die = None
    tracks = {}
    wires = {name: [] for name in GRID_LAYERS}
    net = None
    for section, tokens in statements(path):
        if tokens[0] == "UNITS":
            units = float(tokens[3])
        elif tokens[0] == "DIEAREA":
            numbers = [float(token) for token in tokens if re.fullmatch(r"-?\d+", token)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif tokens[0] == "TRACKS":
            layer = tokens[tokens.index("LAYER") + 1]
            if layer in GRID_LAYERS:
                tracks.setdefault(layer, []).append((tokens[1], float(tokens[2]), int(tokens[4]), float(tokens[6])))
        elif section == "SPECIALNETS" and tokens[0] == "-":
            net = tokens[1]
            if net not in SUPPLIES:
                continue
            index = 2
            while index < len(tokens):
                if tokens[index] in ("ROUTED", "NEW") and tokens[index + 1] in GRID_LAYERS:
                    layer = tokens[index + 1]
                    width = float(tokens[index + 2])
                    points = []
                    scan = index + 3
                    while scan < len(tokens) and tokens[scan] not in ("NEW", ";"):
                        if tokens[scan] == "(":
                            points.append(tokens[scan + 1:scan + 3])
                            scan += 4
                        else:
                            scan += 1
                    previous = None
                    for x, y in points:
                        here = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y)) \
                            if previous else (float(x), float(y))
                        if previous and here != previous:
                            wires[layer].append((net, width, previous, here))
                        previous = here
                    index = scan
                else:
                    index += 1
    if units is None or die is None:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    shares = {}
    for layer in GRID_LAYERS:
        rule = layers.get(layer)
        if rule is None or "direction" not in rule:
            raise CheckError(f"the technology LEF has no routing layer {layer}")
        vertical = rule["direction"] == "VERTICAL"
        axis = "X" if vertical else "Y"
        grids = [grid for grid in tracks.get(layer, []) if grid[0] == axis]
        if not grids:
            raise CheckError(f"{path}: no {axis} tracks on {layer}")
        positions = sorted({start + step * index for _, start, count, step in grids for index in range(count)})
        length = (die[3] - die[1]) if vertical else (die[2] - die[0])
        track_width = float(rule["width"]) * units
        blocked = {rail: {} for rail in SUPPLIES}
        straps = 0
        for rail, width, start, end in wires[layer]:
            if (start[0] == end[0]) != vertical:
                continue
            straps += 1
            centre = start[0] if vertical else start[1]
            reach = width / 2 + wide_spacing(rule, width / units) * units + track_width / 2
            low, high = sorted((start[1], end[1]) if vertical else (start[0], end[0]))
            first = next((i for i, t in enumerate(positions) if t > centre - reach), len(positions))
            for index in range(first, len(positions)):
                if positions[index] >= centre + reach:
                    break
                blocked[rail].setdefault(index, []).append((low - width / 2, high + width / 2))
        if straps == 0:
            raise CheckError(f"{path}: no supply straps on {layer}")
        share = {}
        for rail in SUPPLIES:
            total = 0.0
            for spans in blocked[rail].values():
                reach = 0.0
                for low, high in sorted(spans):
                    low = max(low, reach, die[1] if vertical else die[0])
                    high = min(high, die[3] if vertical else die[2])
                    if high > low:
                        total += high - low
                        reach = high
            share[rail] = total / (len(positions) * length)
        shares[layer] = (len(positions), straps, share)
    return shares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True, help="the derived technology LEF")
    parser.add_argument("--kit-lef", required=True, help="the kit's technology LEF, for the removed vias")
    parser.add_argument("--kit-lyt", required=True, help="the kit's KLayout technology, for the GDS numbers")
    args = parser.parse_args()
    failed = 0
    try:
        layers, _ = lef_layers(args.lef)
        _, kit_vias = lef_layers(args.kit_lef)
        forbidden_vias = {name for name, used in kit_vias.items() if used.intersection(REMOVED)}
        print(f"stack check: {args.design}, {len(forbidden_vias)} kit vias touch {', '.join(REMOVED)}")
        faults = check_def(args.design, forbidden_vias)
        for fault in faults[:10]:
            print(f"  {fault}")
        print(f"{'FAIL' if faults else 'PASS'} def: {len(faults)} statements on {', '.join(REMOVED)}")
        failed += bool(faults)

        top, faults = check_gds(args.gds, removed_gds_layers(args.kit_lyt))
        for fault in faults:
            print(f"  {fault}")
        print(f"{'FAIL' if faults else 'PASS'} gds: {top}, {len(faults)} removed layers with shapes")
        failed += bool(faults)

        print("layer  tracks  straps   VDD     VSS     grid")
        for layer, (count, straps, share) in track_share(args.design, layers).items():
            print(f"{layer:5} {count:7d} {straps:7d}  {share['VDD']:6.1%}  {share['VSS']:6.1%}  {sum(share.values()):6.1%}")
    except (CheckError, OSError, ValueError, IndexError, RuntimeError) as error:
        print(f"FAIL stack check could not run: {error}")
        return 1
    print(f"stack check: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
