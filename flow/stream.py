"""Stream the routed DEF of sca to GDS with the cells' own layouts."""

import os
import re
import sys

import klayout.db as db


def main(def_file, gds_file, top, lef_files, cell_gds_files):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    technology = db.Technology()
    technology.load(os.path.join(platform, "sg13g2.lyt"))
    options = technology.load_layout_options

    # The technology names its LEFs and layer map relative to the DEF's
    # folder. Vias are lost without a word when they are not found, so both
    # are given here in full.
    options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
    options.lefdef_config.lef_files = [os.path.abspath(name) for name in lef_files]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    top_index = layout.cell(top).cell_index()

    # Cell abstracts from the LEFs give way to the cells' layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for name in cell_gds_files:
        layout.read(name)

    final = db.Layout()
    final.dbu = layout.dbu
    final.create_cell(top).copy_tree(layout.cell(top))

    # Some SRAM leaf cells are empty in the kit's own GDS, so only the
    # placed masters are held to having a layout.
    errors = 0
    for index in final.cell(top).each_child_cell():
        cell = final.cell(index)
        if cell.is_empty():
            print(f"stream: cell {cell.name} has no layout")
            errors += 1
    # Signal routing uses the LEF's own vias. A via that the reader can't
    # resolve is dropped with a warning only, so at least one must be there.
    lef_vias = set()
    for name in lef_files:
        with open(name) as stream:
            lef_vias.update(re.findall(r"^\s*VIA\s+(\S+)", stream.read(), re.MULTILINE | re.IGNORECASE))
    vias = [cell.name for cell in final.each_cell() if cell.name.startswith("VIA_")]
    routed = [name for name in vias if name[len("VIA_"):] in lef_vias]
    print(f"stream: {final.cells()} cells, {len(vias)} via cells, {len(routed)} of them from the LEFs")
    if not routed:
        print("stream: no LEF via was placed, so the routing lost its vias")
        errors += 1
    if errors:
        return 1

    final.write(gds_file)
    return 0


if __name__ == "__main__":
    arguments = sys.argv[1:]
    split = arguments.index("--gds")
    lefs = arguments[3:split]
    sys.exit(main(arguments[0], arguments[1], arguments[2], lefs, arguments[split + 1:]))
