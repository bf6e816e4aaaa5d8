#!/usr/bin/env python3
"""LEF abstract of prion_agg against its GDS: outline, pins, supply straps and obstructions."""

import argparse
import os
import re
import sys
from collections import defaultdict

import klayout.db as kdb

NM = 1000  # coordinates are compared in whole nanometres


def fail(message):
    print(f"lef_gds_compare: cannot run: {message}")
    print("lef_gds_compare: FAIL")
    sys.exit(1)


def to_nm(text):
    return round(float(text) * NM)


def read_lef(path, macro_name):
    """Size, pins {name: {"use", "shapes": [(layer, box)]}} and obstructions [(layer, box)]."""
    macro = {"size": None, "origin": (0, 0), "pins": {}, "obs": []}
    inside = False
    pin = None
    in_obs = False
    layer = None
    with open(path) as lef:
        for number, raw in enumerate(lef, 1):
            words = raw.replace(";", " ; ").split()
            if not words:
                continue
            if not inside:
                if words[:2] == ["MACRO", macro_name]:
                    inside = True
                continue
            keyword = words[0]
            if pin is not None:
                if keyword == "END" and words[1:2] == [pin]:
                    pin = None
                elif keyword == "USE":
                    macro["pins"][pin]["use"] = words[1]
                elif keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT":
                    box = tuple(to_nm(value) for value in words[1:5])
                    macro["pins"][pin]["shapes"].append((layer, box))
                elif keyword not in ("DIRECTION", "PORT", "END"):
                    fail(f"{path}:{number}: unread line in pin {pin}: {raw.strip()}")
            elif in_obs:
                if keyword == "END" and len(words) == 1:
                    in_obs = False
                elif keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT":
                    macro["obs"].append((layer, tuple(to_nm(value) for value in words[1:5])))
                else:
                    fail(f"{path}:{number}: unread line in OBS: {raw.strip()}")
            elif keyword == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"use": None, "shapes": []}
            elif keyword == "OBS":
                in_obs = True
            elif keyword == "SIZE":
                macro["size"] = (to_nm(words[1]), to_nm(words[3]))
            elif keyword == "ORIGIN":
                macro["origin"] = (to_nm(words[1]), to_nm(words[2]))
            elif keyword == "END" and words[1:2] == [macro_name]:
                break
            elif keyword not in ("CLASS", "FOREIGN", "SYMMETRY", "SITE"):
                fail(f"{path}:{number}: unread line in MACRO: {raw.strip()}")
    if not inside:
        fail(f"{path} has no MACRO {macro_name}")
    if macro["size"] is None:
        fail(f"{path} gives {macro_name} no SIZE")
    return macro


def read_layer_map(path):
    """Layer names (M4, M4.PIN, M4.LABEL, DIEAREA) to (layer, datatype) from a KLayout technology file."""
    with open(path) as tech:
        text = tech.read()
    found = {name: (int(layer), int(datatype))
             for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)}
    if not found:
        fail(f"no layer map in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("gds")
    parser.add_argument("--layer-map", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--macro", default="prion_agg")
    parser.add_argument("--supply-layer", default="M9")
    parser.add_argument("--grid-pitch", type=float, default=10.8, help="supply strap pitch, um")
    args = parser.parse_args()
    for path in (args.lef, args.gds, args.layer_map):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing or empty")

    lef = read_lef(args.lef, args.macro)
    layer_map = read_layer_map(args.layer_map)
    metals = sorted({name for name in layer_map if re.fullmatch(r"M\d+", name)}, key=lambda n: int(n[1:]))
    for name in metals:
        for suffix in ("", ".PIN", ".LABEL"):
            if name + suffix not in layer_map:
                fail(f"layer map has no {name + suffix}")
    if "DIEAREA" not in layer_map:
        fail("layer map has no DIEAREA")

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(args.macro)
    if top is None:
        fail(f"{args.gds} has no cell {args.macro}")
    scale = layout.dbu * NM
    if abs(scale - round(scale * 4) / 4) > 1e-9:
        fail(f"GDS unit {layout.dbu} um is not a quarter nanometre or coarser")

    def index(name):
        return layout.find_layer(*layer_map[name])

    def nm_box(box):
        return (round(box.left * scale), round(box.bottom * scale),
                round(box.right * scale), round(box.top * scale))

    def region_of(boxes):
        region = kdb.Region()
        for left, bottom, right, top_edge in boxes:
            region.insert(kdb.Box(round(left / scale), round(bottom / scale),
                                  round(right / scale), round(top_edge / scale)))
        return region.merged()

    errors = []

    # Outline
    width, height = lef["size"]
    origin_x, origin_y = lef["origin"]
    outline = (-origin_x, -origin_y, width - origin_x, height - origin_y)
    die_layer = index("DIEAREA")
    dies = [] if die_layer is None else [nm_box(shape.bbox()) for shape in top.shapes(die_layer).each()]
    if len(dies) != 1:
        errors.append(f"outline: GDS has {len(dies)} shapes on DIEAREA, expected 1")
    elif dies[0] != outline:
        errors.append(f"outline: LEF {outline} nm, GDS {dies[0]} nm")
    extent = nm_box(top.bbox())
    if not (extent[0] >= outline[0] and extent[1] >= outline[1]
            and extent[2] <= outline[2] and extent[3] <= outline[3]):
        errors.append(f"outline: GDS drawing {extent} nm reaches beyond the LEF outline {outline} nm")
    print(f"outline LEF {width / NM} x {height / NM} um, GDS {' '.join(str(v / NM) for v in dies[0]) if dies else 'none'}")

    # GDS pins: shapes on LAYER.PIN, named by the text on LAYER.LABEL that lies in them
    gds_pins = defaultdict(list)
    unnamed = defaultdict(list)
    for name in metals:
        pin_layer = index(name + ".PIN")
        label_layer = index(name + ".LABEL")
        shapes = [] if pin_layer is None else [shape.bbox() for shape in top.shapes(pin_layer).each()]
        named = set()
        if label_layer is not None:
            for shape in top.shapes(label_layer).each():
                if not shape.is_text():
                    continue
                point = shape.text_pos
                holders = [i for i, box in enumerate(shapes) if box.contains(point)]
                if not holders:
                    errors.append(f"GDS label {shape.text_string} on {name} lies on no pin shape")
                    continue
                for i in holders:
                    named.add(i)
                    gds_pins[shape.text_string].append((name, nm_box(shapes[i])))
        for i, box in enumerate(shapes):
            if i not in named:
                unnamed[name].append(nm_box(box))

    # Signal pins: every shape equal on both sides, on the same layer
    supplies = {pin for pin, entry in lef["pins"].items() if entry["use"] in ("POWER", "GROUND")}
    signals = set(lef["pins"]) - supplies
    gds_supplies = {"VDD", "VSS"} & set(gds_pins)
    gds_signals = set(gds_pins) - gds_supplies
    for pin in sorted(signals - gds_signals):
        errors.append(f"pin {pin}: in the LEF, not in the GDS")
    for pin in sorted(gds_signals - signals):
        errors.append(f"pin {pin}: in the GDS, not in the LEF")
    if supplies != gds_supplies:
        errors.append(f"supply pins: LEF {sorted(supplies)}, GDS {sorted(gds_supplies)}")
    compared = 0
    for pin in sorted(signals & gds_signals):
        lef_shapes = sorted(lef["pins"][pin]["shapes"])
        gds_shapes = sorted(gds_pins[pin])
        if lef_shapes != gds_shapes:
            errors.append(f"pin {pin}: LEF {lef_shapes}, GDS {gds_shapes} (nm)")
        compared += 1
    signal_layers = {layer for pin in signals for layer, _ in lef["pins"][pin]["shapes"]}
    for name, boxes in unnamed.items():
        if name not in signal_layers:
            continue
        errors.append(f"GDS has {len(boxes)} unnamed pin shapes on {name}, first {boxes[0]} nm")
    print(f"signal pins compared {compared}, LEF {len(signals)}, GDS {len(gds_signals)}")

    # Supply pins: straps on the supply layer, across the whole height, at the grid pitch
    pitch = round(args.grid_pitch * NM)
    straps = {}
    for pin in sorted(supplies):
        shapes = lef["pins"][pin]["shapes"]
        wrong = [shape for shape in shapes if shape[0] != args.supply_layer]
        if wrong:
            errors.append(f"supply {pin}: LEF shapes off {args.supply_layer}, first {wrong[0]}")
        boxes = sorted(box for layer, box in shapes if layer == args.supply_layer)
        for box in boxes:
            if box[1] != outline[1] or box[3] != outline[3]:
                errors.append(f"supply {pin}: strap {box} nm does not run from the south to the north edge")
        centres = [(box[0] + box[2]) // 2 for box in boxes]
        steps = {b - a for a, b in zip(centres, centres[1:])}
        if steps != {pitch}:
            errors.append(f"supply {pin}: strap steps {sorted(steps)} nm, expected {pitch}")
        if centres and (centres[0] - outline[0] >= pitch or outline[2] - centres[-1] >= pitch):
            errors.append(f"supply {pin}: straps leave a pitch uncovered at the west or east edge")
        straps[pin] = boxes
        print(f"supply {pin}: {len(boxes)} straps on {args.supply_layer}, centres from "
              f"{centres[0] / NM if centres else 'none'} um at {sorted(steps)[0] / NM if steps else 'no'} um pitch")
        # Every GDS pin shape named for this supply on the supply layer lies in one of its straps.
        for layer, box in gds_pins.get(pin, []):
            if layer == args.supply_layer and not any(
                    s[0] <= box[0] and s[1] <= box[1] and box[2] <= s[2] and box[3] <= s[3] for s in boxes):
                errors.append(f"supply {pin}: GDS pin shape {box} nm on {layer} is in none of the LEF straps")
    if len(straps) == 2:
        first, second = (straps[pin] for pin in sorted(straps))
        spacing = {abs((a[0] + a[2]) - (b[0] + b[2])) // 2 for a, b in zip(first, second)}
        if spacing != {pitch // 2}:
            errors.append(f"supply: VDD and VSS strap centres {sorted(spacing)} nm apart, expected {pitch // 2}")
    supply_region = region_of(box for boxes in straps.values() for box in boxes)
    blocked = region_of(box for layer, box in lef["obs"] if layer == args.supply_layer)
    if not (supply_region & blocked).is_empty():
        errors.append(f"supply: LEF obstructions on {args.supply_layer} cover the supply pins")
    pin_layer = index(args.supply_layer + ".PIN")
    gds_supply_pins = kdb.Region(top.shapes(pin_layer)) if pin_layer is not None else kdb.Region()
    if not (gds_supply_pins - supply_region).is_empty():
        errors.append(f"supply: GDS pin shapes on {args.supply_layer} outside the LEF straps")
    if not (supply_region - gds_supply_pins).is_empty():
        errors.append(f"supply: LEF straps not marked as pins on {args.supply_layer} in the GDS")
    left_out = {name: len(boxes) for name, boxes in unnamed.items() if name not in signal_layers}
    for name, boxes in unnamed.items():
        if name in signal_layers or name == args.supply_layer:
            continue
        inner = [box for box in boxes if outline[0] < box[0] and box[2] < outline[2]
                 and outline[1] < box[1] and box[3] < outline[3]]
        if inner:
            errors.append(f"GDS pin shape {inner[0]} nm on {name} is neither a signal pin nor at the die edge")
    print(f"die-edge supply pin pieces of the GDS, not compared: "
          f"{', '.join(f'{name} {count}' for name, count in sorted(left_out.items())) or 'none'}")

    # Obstructions: LEF obstructions and pins cover every drawn shape, layer by layer
    outline_box = region_of([outline])
    for name in metals:
        drawn_layer = index(name)
        if drawn_layer is None:
            continue
        cover = region_of([box for layer, box in lef["obs"] if layer == name]
                          + [box for entry in lef["pins"].values() for layer, box in entry["shapes"] if layer == name])
        drawn_extent = top.bbox_per_layer(drawn_layer)
        if drawn_extent.empty():
            continue
        if (outline_box - cover).is_empty():
            uncovered = not kdb.Region(drawn_extent).inside(cover).count()
        else:
            drawn = kdb.Region(top.begin_shapes_rec(drawn_layer))
            uncovered = not (drawn - cover).is_empty()
        if uncovered:
            errors.append(f"obstruction: shapes drawn on {name} lie outside the LEF obstructions and pins")
        else:
            print(f"obstruction {name}: covers the drawn shapes")

    for error in errors:
        print(f"MISMATCH {error}")
    if errors:
        print(f"lef_gds_compare: FAIL, {len(errors)} mismatches")
        return 1
    print("lef_gds_compare: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
