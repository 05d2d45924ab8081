#!/usr/bin/env python3

import argparse
import re
import sys

try:
    import klayout.db as db
except ImportError:
    print("handoff_layout: FAIL: no klayout module in this Python; run it with $PYTHON_EXE")
    sys.exit(1)

# the kit's stream layers of each metal: shapes at purpose 0, pins at 251, labels at 2
METAL = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
METALS = list(METAL)
DIE_AREA = (235, 0)
PIN_PURPOSE = 251
LABEL_PURPOSE = 2
SUPPLY_USES = ("POWER", "GROUND")


def fail(message):
    print(f"handoff_layout: FAIL: {message}")
    sys.exit(1)


def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+([-\d.]+)\s+BY\s+([-\d.]+)\s*;", text, re.M)
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", text, re.M)
    if not (macro and size):
        fail(f"{path} has no MACRO or SIZE")
    if "POLYGON" in text:
        fail(f"{path} has POLYGON shapes, which this check does not read")
    offset = (-float(origin.group(1)), -float(origin.group(2))) if origin else (0.0, 0.0)
    outline = (offset[0], offset[1], offset[0] + float(size.group(1)), offset[1] + float(size.group(2)))

    def shapes(body):
        found = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) != 5:
                    fail(f"unparsed RECT in {path}: {line.strip()}")
                x0, y0, x1, y1 = (float(word) for word in words[1:])
                found.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        return found

    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        use = re.search(r"USE\s+(\w+)", body)
        pins[name] = (use.group(1) if use else "SIGNAL", shapes(body))
        if not pins[name][1]:
            fail(f"pin {name} of {path} has no RECT")
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    return macro.group(1), outline, pins, shapes(obstruction.group(1)) if obstruction else []


def check_rules(pins, obstructions, outline, args):
    faults = []
    if args.south_signals:
        for name, (use, shapes) in pins.items():
            if use in SUPPLY_USES:
                continue
            for layer, x0, y0, x1, y1 in shapes:
                if abs(y0 - outline[1]) > 1e-6:
                    faults.append(f"signal pin {name} on {layer} is off the south edge (y {y0:.3f})")
    if args.supply_layer:
        uses = set()
        for name, (use, shapes) in pins.items():
            if use not in SUPPLY_USES:
                continue
            uses.add(use)
            layers = {shape[0] for shape in shapes}
            if layers != {args.supply_layer}:
                faults.append(f"supply pin {name} is on {sorted(layers)}, not {args.supply_layer} alone")
        if uses != set(SUPPLY_USES):
            faults.append(f"supply pins of {sorted(uses)} only, both POWER and GROUND wanted")
    if args.obstructed_through:
        last = METALS.index(args.obstructed_through)
        blocked = {shape[0] for shape in obstructions}
        for layer in METALS[:last + 1]:
            if layer not in blocked:
                faults.append(f"no obstruction on {layer}")
    return faults


def to_box(layout, x0, y0, x1, y1):
    scale = 1 / layout.dbu
    return db.Box(round(x0 * scale), round(y0 * scale), round(x1 * scale), round(y1 * scale))


def check_gds(layout, top, outline, pins, obstructions):
    faults = []
    um = layout.dbu

    die_layer = layout.find_layer(*DIE_AREA)
    if die_layer is None or top.shapes(die_layer).is_empty():
        fail(f"{top.name} has no die area on {DIE_AREA[0]}/{DIE_AREA[1]}")
    die = top.bbox_per_layer(die_layer)
    lef_box = to_box(layout, *outline)
    if die != lef_box:
        faults.append(f"outline {lef_box} in the abstract, die area {die} in the GDS (dbu {um})")

    # pins and labels of each layer
    labels = {}
    for metal, number in METAL.items():
        index = layout.find_layer(number, LABEL_PURPOSE)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.setdefault(shape.text_string, []).append((metal, db.Point(shape.text.x, shape.text.y)))
    drawn = {}
    for metal, number in METAL.items():
        index = layout.find_layer(number, PIN_PURPOSE)
        drawn[metal] = db.Region(top.shapes(index)) if index is not None else db.Region()
    for name, (use, shapes) in pins.items():
        for layer, x0, y0, x1, y1 in shapes:
            if layer not in METAL:
                faults.append(f"pin {name} on {layer}, which is no metal")
                continue
            box = to_box(layout, x0, y0, x1, y1)
            if not (db.Region(box) - drawn[layer]).is_empty():
                faults.append(f"pin {name}: {layer} {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} has no pin shape in the GDS")
        if use in SUPPLY_USES:
            continue
        places = labels.get(name, [])
        inside = [metal for metal, point in places for layer, x0, y0, x1, y1 in shapes
                  if metal == layer and to_box(layout, x0, y0, x1, y1).contains(point)]
        if not inside:
            faults.append(f"pin {name}: no label in its shape in the GDS (labels at {places[:2]})")
    for name in sorted(set(labels) - set(pins)):
        faults.append(f"label {name} in the GDS is no pin of the abstract")

    # every metal shape under an obstruction or a pin of its layer
    for metal, number in METAL.items():
        index = layout.find_layer(number, 0)
        if index is None or top.bbox_per_layer(index).empty():
            continue
        cover = db.Region([to_box(layout, *shape[1:]) for shape in obstructions if shape[0] == metal])
        cover += db.Region([to_box(layout, *shape[1:]) for use, shapes in pins.values()
                            for shape in shapes if shape[0] == metal])
        cover.merge()
        if (db.Region(top.bbox_per_layer(index)) - cover).is_empty():
            continue
        open_area = db.Region(top.begin_shapes_rec(index)) - cover
        if not open_area.is_empty():
            first = next(open_area.each()).bbox()
            faults.append(f"{metal}: {open_area.count()} shapes outside the abstract's obstructions and pins, "
                          f"first at {first.left * um:.3f} {first.bottom * um:.3f}")
    return faults


# each cell of the block's own GDS against its namesake in the merged GDS
def check_block(layout, block_name, block_gds):
    own = db.Layout()
    own.read(block_gds)
    tops = own.top_cells()
    if len(tops) != 1 or tops[0].name != block_name:
        fail(f"{block_gds} has top cells {[cell.name for cell in tops]}, not {block_name} alone")
    if layout.cell(block_name) is None:
        fail(f"no cell {block_name} in the merged GDS")
    if abs(own.dbu - layout.dbu) > 1e-12:
        fail(f"{block_gds} has a dbu of {own.dbu}, the merged GDS {layout.dbu}")
    faults = []
    doubled = 0
    for cell in own.each_cell():
        merged = layout.cell(cell.name)
        if merged is None:
            faults.append(f"cell {cell.name} of {block_gds} is not in the merged GDS")
            continue
        for info in own.layer_infos():
            theirs = cell.shapes(own.find_layer(info))
            index = layout.find_layer(info.layer, info.datatype)
            ours = merged.shapes(index) if index is not None else None
            if theirs.is_empty() and (ours is None or ours.is_empty()):
                continue
            if ours is None or (db.Region(ours) ^ db.Region(theirs)).count():
                faults.append(f"cell {cell.name} layer {info.layer}/{info.datatype} differs from {block_gds}")
            elif ours.size() != theirs.size():
                doubled += 1
        children = {}
        for instance in cell.each_inst():
            key = (own.cell(instance.cell_index).name, str(instance.trans))
            children[key] = children.get(key, 0) + instance.cell_inst.size()
        for instance in merged.each_inst():
            key = (layout.cell(instance.cell_index).name, str(instance.trans))
            children[key] = children.get(key, 0) - instance.cell_inst.size()
        moved = [key for key, count in children.items() if count]
        if moved:
            faults.append(f"cell {cell.name}: {len(moved)} instance placements differ, first {moved[0]}")
    return faults, doubled


def main():
    description = (
        "Reads a block's LEF abstract against its GDS, in KLayout's Python module\n"
        "($PYTHON_EXE), and optionally a merged block's cells against the block's own\n"
        "GDS.\n"
    )
    parser = argparse.ArgumentParser(description=description, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--gds", help="the block's layout")
    parser.add_argument("--south-signals", action="store_true", help="every signal pin on the south edge")
    parser.add_argument("--supply-layer", help="the one layer of the supply pins")
    parser.add_argument("--obstructed-through", choices=METALS, help="obstructions on every metal up to this one")
    parser.add_argument("--block", help="a block merged into the GDS")
    parser.add_argument("--block-gds", help="that block's own GDS")
    args = parser.parse_args()

    macro, outline, pins, obstructions = read_lef(args.lef)
    faults = check_rules(pins, obstructions, outline, args)
    checked = ["rules"]
    if args.gds:
        layout = db.Layout()
        layout.read(args.gds)
        top = layout.cell(macro)
        if top is None:
            fail(f"no cell {macro} in {args.gds}")
        faults += check_gds(layout, top, outline, pins, obstructions)
        checked.append("GDS")
        if args.block:
            if not args.block_gds:
                fail("--block needs --block-gds")
            block_faults, doubled = check_block(layout, args.block, args.block_gds)
            faults += block_faults
            checked.append(f"{args.block} cell by cell")
            if doubled:
                print(f"handoff_layout: note: {doubled} cell layers of {args.block} hold the same shapes "
                      f"more than once, since the merge joins cells of one name")
    elif args.block:
        fail("--block needs --gds")

    if faults:
        for fault in faults[:20]:
            print(f"handoff_layout: {fault}")
        fail(f"{args.lef}: {len(faults)} faults")
    print(f"handoff_layout: PASS: {macro}, {len(pins)} pins, {', '.join(checked)} checked"
          + ("" if args.gds else "; no GDS given, so the abstract was not compared with a layout"))


if __name__ == "__main__":
    main()
