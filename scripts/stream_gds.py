import os
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as stream:
            names.update(re.findall(r"^MACRO\s+(\S+)", stream.read(), re.M))
    return names


def main():
    def_path, gds_path = sys.argv[1:3]
    tech_lef = os.environ["TECH_LEF"]
    cell_lefs = os.environ["SC_LEFS"].split() + os.environ["MACRO_LEFS"].split()
    cell_gds = os.environ["CELL_GDS"].split()

    # DEF WITH THE PLATFORM'S LAYER MAP
    technology = db.Technology()
    technology.load(os.environ["LAYER_MAP"])
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [tech_lef] + cell_lefs
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()

    # CELL LAYOUTS
    # Each cell that the LEF abstracts stood for takes its drawn layout, kept as an instance. The correction
    # macro has no layout in the platform, so it stays an empty cell.
    library = db.Layout()
    for path in cell_gds:
        library.read(path)
    if library.dbu != layout.dbu:
        sys.exit(f"cell layouts are in {library.dbu} um, the design in {layout.dbu} um")
    macros = lef_macros(cell_lefs)
    empty = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name not in macros:
            continue
        source = library.cell(cell.name)
        cell.clear()
        if source is None:
            empty.append(cell.name)
            continue
        cell.copy_tree(source)
    for name in sorted(set(empty)):
        print(f"no layout for {name}: left empty")
    if any(not name.startswith("fakeram") for name in empty):
        sys.exit("standard cells without layout")

    layout.write(gds_path)
    print(f"wrote {gds_path}: top {top.name}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
