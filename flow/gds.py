"""GDS of the routed block: the DEF's wiring with the kit's layouts of the cells and SRAMs.

python gds.py DEF GDS
"""

import os
import sys

import klayout.db as db

PDK = os.path.join(os.environ["PDK_ROOT"], "sky130A")
PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
SRAMS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]

# Metal and via layers whose pin shapes get a copy on the drawing datatype
PIN_LAYERS = [67, 68, 69, 70, 71, 72]
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def main(def_file, gds_file):
    view_dir = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(def_file))), "views")
    lef_files = [
        os.path.join(PLATFORM, "lef", "sky130_fd_sc_hd.tlef"),
        os.path.join(PLATFORM, "lef", "sky130_fd_sc_hd_merged.lef"),
    ] + [os.path.join(view_dir, name + ".lef") for name in SRAMS]
    cell_gds = [os.path.join(PDK, "libs.ref", "sky130_fd_sc_hd", "gds", "sky130_fd_sc_hd.gds")] + [
        os.path.join(PDK, "libs.ref", "sky130_sram_macros", "gds", name + ".gds") for name in SRAMS
    ]
    for path in lef_files + cell_gds + [def_file]:
        if not os.path.isfile(path):
            sys.exit(f"gds: no file {path}")

    # DEF with the layer map of the platform's technology
    # The LEF paths are given whole, since the technology counts them from the DEF's folder.
    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "sky130hd.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # Cell layouts in place of the LEF abstracts
    # Each abstract is emptied, and reading the GDS files adds the drawn cells under the same names.
    drawn = set()
    for path in cell_gds:
        library = db.Layout()
        library.read(path)
        drawn.update(cell.name for cell in library.each_cell())
    used = [layout.cell(index) for index in top.called_cells()]
    missing = sorted(cell.name for cell in used if cell.name not in drawn and not cell.name.startswith("VIA"))
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells, such as {missing[:5]}")
    for cell in used:
        if cell.name in drawn:
            cell.clear()
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for path in cell_gds:
        layout.read(path, merge)

    # Library cells that the block does not use
    for index in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        layout.prune_cell(index, -1)

    # Pin shapes of the block on the drawing datatype as well
    # Wires of the level above end on the drawing layer, so the pins must be metal there too.
    copied = 0
    for layer in PIN_LAYERS:
        source = layout.find_layer(layer, PIN_DATATYPE)
        if source is None:
            continue
        target = layout.layer(layer, DRAWING_DATATYPE)
        for shape in top.shapes(source).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(target).insert(shape)
                copied += 1

    # Cells left without a layout would stream as empty boxes.
    empty = [layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty()]
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no shapes, such as {empty[:5]}")

    layout.write(gds_file)
    print(f"gds: {gds_file}, {len(used)} cells from {len(cell_gds)} libraries, {copied} pin shapes copied to datatype {DRAWING_DATATYPE}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
