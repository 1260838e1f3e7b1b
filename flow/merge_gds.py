import os
import sys

import klayout.db as db


def main():
    design_def, output, technology_file = sys.argv[1:4]
    lef_files = sys.argv[sys.argv.index("--lef") + 1:sys.argv.index("--gds")]
    gds_files = sys.argv[sys.argv.index("--gds") + 1:]

    # the technology's LEF and map paths would count from the DEF's folder, so they are given whole
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(technology_file)), lefdef.map_file)
    lefdef.lef_files = [os.path.abspath(path) for path in lef_files]
    lefdef.read_lef_with_def = False
    lefdef.macro_layout_files = [os.path.abspath(path) for path in gds_files]

    layout = db.Layout()
    layout.read(design_def, options)
    top = layout.top_cell()

    # every cell must come from a GDS, else the layout holds only its abstract
    abstract_only = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_ghost_cell() or cell.is_empty():
            abstract_only.append(cell.name)

    # pins on the pin purpose alone are no metal: copy them to the drawing purpose
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 2:
            continue
        drawing = layout.layer(info.layer, 0)
        pins = db.Region(top.shapes(index))
        metal = db.Region(top.shapes(drawing))
        missing = pins - metal
        if not missing.is_empty():
            top.shapes(drawing).insert(missing)
            copied += missing.count()

    # no time stamps, so that the same database gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(output, save)
    print(f"gds: {output}, top {top.name}, {layout.cells()} cells, {copied} pin shapes copied to the drawing purpose")
    if abstract_only:
        print("gds: no layout for " + " ".join(sorted(set(abstract_only))))
        sys.exit(1)


main()
