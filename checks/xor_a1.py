"""XOR of revision A0's and revision A1's GDS.

xor_a1.py A0_GDS A1_GDS OUT_DIR
xor_a1.py --move-one-cell A0_GDS OUT_GDS

Every layer through li1 must be equal: shapes by XOR, labels by string and place. The layers
above li1 that differ are listed for information. A layer that no differing cell or placement
touches is equal without an XOR. The second form writes a copy of a GDS with
one standard cell moved by a site, as a bad input.
"""

import os
import re
import sys
import time
from collections import Counter

import klayout.db as db

LAYER_PROPERTIES = os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A", "libs.tech", "klayout", "tech", "sky130A.lyp")

# Interconnect above li1, which revision A1 may change
ABOVE_LI1 = {"mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5",
             "capm", "capm2", "pad", "rdl", "ubm", "bump"}

MOVED_CELL = "sky130_fd_sc_hd__inv_2"
SITE_WIDTH_UM = 0.46


def fail(text):
    print(f"XOR FAIL: {text}")
    sys.exit(1)


def layer_names():
    """(layer, datatype) to names such as li1.pin, from the kit's KLayout layer properties."""
    try:
        with open(LAYER_PROPERTIES) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read the kit's layer properties {LAYER_PROPERTIES}: {error.strerror}")
    names = {}
    for name, layer, datatype in re.findall(r"<name>\s*(\S+)\s*-\s*(\d+)/(\d+)\s*</name>", text):
        names.setdefault((int(layer), int(datatype)), name)
    for needed in ("nwell", "diff", "tap", "nsdm", "psdm", "poly", "licon1", "li1", "met1"):
        if not any(name.split(".")[0] == needed for name in names.values()):
            fail(f"{LAYER_PROPERTIES} names no layer {needed}")
    return names


def read(path):
    if not os.path.isfile(path):
        fail(f"no GDS at {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path}: {len(tops)} top cells, expected one")
    return layout, tops[0]


def texts(top, index):
    found = []
    if index is None:
        return found
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.append((text.string, text.x, text.y))
        shapes.next()
    return found


def move_one_cell(source, target):
    layout, top = read(source)
    candidates = [instance for instance in top.each_inst() if instance.cell.name == MOVED_CELL]
    if not candidates:
        fail(f"{source} has no instance of {MOVED_CELL} to move")
    instance = min(candidates, key=lambda each: (each.trans.disp.x, each.trans.disp.y))
    before = instance.trans.disp
    instance.transform(db.Trans(db.Vector(round(SITE_WIDTH_UM / layout.dbu), 0)))
    layout.write(target)
    print(f"moved {MOVED_CELL} at ({before.x * layout.dbu:.3f}, {before.y * layout.dbu:.3f}) um "
          f"east by {SITE_WIDTH_UM} um into {target}")


def structural_differences(first, second):
    """Cells and layers in which the two layouts differ, from KLayout's cell by cell comparison.

    Returns whether they are equal, the layers with a shape or label in one layout only, and the
    cells placed or moved in one layout only (by layout and cell index)."""
    differ = db.LayoutDiff()
    state = {}
    layers = set()
    placed = set()
    differ.on_begin_layer(lambda info, first_index, second_index: state.__setitem__("layer", (info.layer, info.datatype)))
    for event in ("polygon", "box", "path", "edge", "text"):
        for side in ("a", "b"):
            getattr(differ, f"on_{event}_in_{side}_only")(lambda *arguments: layers.add(state["layer"]))
    differ.on_instance_in_a_only(lambda instance, properties: placed.add((0, instance.cell_index)))
    differ.on_instance_in_b_only(lambda instance, properties: placed.add((1, instance.cell_index)))
    differ.on_cell_in_a_only(lambda cell: placed.add((0, cell.cell_index())))
    differ.on_cell_in_b_only(lambda cell: placed.add((1, cell.cell_index())))
    differ.on_bbox_differs(lambda first_box, second_box: None)
    same = differ.compare(first, second, db.LayoutDiff.Verbose)
    return same, layers, placed


def compare(first_path, second_path, out_dir):
    names = layer_names()
    start = time.time()
    first, first_top = read(first_path)
    second, second_top = read(second_path)
    if first_top.name != second_top.name:
        fail(f"top cells differ: {first_top.name} and {second_top.name}")
    if abs(first.dbu - second.dbu) > 1e-12:
        fail(f"database units differ: {first.dbu} and {second.dbu}")
    layouts = ((first, first_top), (second, second_top))

    layers = {}
    for key, (layout, top) in enumerate(layouts):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[key] = index

    # A layer is equal when no cell's own shapes or labels differ on it and no cell that is
    # placed in one layout only holds any of it. Every other layer is compared by XOR.
    # XOR_EVERY_LAYER=1 takes the XOR on every layer.
    same, shape_layers, placed = structural_differences(first, second)
    unexplained = not same and not shape_layers and not placed
    every_layer = os.environ.get("XOR_EVERY_LAYER") == "1" or unexplained

    def touched(layer):
        if every_layer or layer in shape_layers:
            return True
        for key, cell_index in placed:
            index = layers[layer][key]
            if index is not None and not layouts[key][0].cell(cell_index).bbox(index).empty():
                return True
        return False

    store = db.DeepShapeStore()
    store.threads = int(os.environ.get("XOR_THREADS", "4"))
    report = db.Layout()
    report.dbu = first.dbu
    report_top = report.create_cell(first_top.name + "_xor")
    rows = []
    for number, datatype in sorted(layers):
        name = names.get((number, datatype), f"{number}/{datatype}")
        checked = name.split(".")[0] not in ABOVE_LI1
        if not touched((number, datatype)):
            rows.append((name, number, datatype, checked, "structure", 0, 0.0, 0))
            continue
        regions = []
        labels = []
        for key, (layout, top) in enumerate(layouts):
            index = layers[(number, datatype)][key]
            regions.append(db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region())
            labels.append(Counter(texts(top, index)))
        difference = regions[0] ^ regions[1]
        labels[0].subtract(labels[1])
        label_count = sum(abs(count) for count in labels[0].values())
        shapes = difference.count()
        area = difference.area() * first.dbu * first.dbu
        if shapes:
            report_top.shapes(report.layer(number, datatype)).insert(difference)
        rows.append((name, number, datatype, checked, "xor", shapes, area, label_count))

    os.makedirs(out_dir, exist_ok=True)
    report.write(os.path.join(out_dir, "xor.gds"))
    lines = [f"XOR of {first_path} and {second_path}, top cell {first_top.name}",
             f"{'layer':<22} {'gds':>7} {'scope':<13} {'by':<9} {'shapes':>8} {'area_um2':>12} {'labels':>7}"]
    for name, number, datatype, checked, method, shapes, area, labels in rows:
        lines.append(f"{name:<22} {number:>3}/{datatype:<3} {'through li1' if checked else 'above li1':<13} "
                     f"{method:<9} {shapes:>8} {area:>12.3f} {labels:>7}")
    failed = [row for row in rows if row[3] and (row[5] or row[7])]
    above = [row for row in rows if not row[3] and (row[5] or row[7])]
    lines.append(f"layers through li1: {sum(1 for row in rows if row[3])} compared, {len(failed)} differ")
    lines.append("layers above li1 that differ (for information): " + (", ".join(row[0] for row in above) or "none"))
    lines.append(f"{time.time() - start:.0f} s, differences written to {os.path.join(out_dir, 'xor.gds')}")
    for row in failed:
        lines.append(f"XOR FAIL: {row[0]} ({row[1]}/{row[2]}) differs in {row[5]} shapes, {row[6]:.3f} um2, and {row[7]} labels")
    if not failed:
        lines.append("XOR PASS: every layer through li1 is equal")
    with open(os.path.join(out_dir, "xor.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--move-one-cell":
        move_one_cell(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 4:
        compare(sys.argv[1], sys.argv[2], sys.argv[3])
    else:
        fail("usage: xor_a1.py A0_GDS A1_GDS OUT_DIR, or xor_a1.py --move-one-cell GDS OUT_GDS")


if __name__ == "__main__":
    main()
