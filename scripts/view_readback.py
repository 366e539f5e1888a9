import os
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
from view_lef import read_lef  # noqa: E402
from view_notes import gds_facts, lef_macros  # noqa: E402

GDS_LAYERS = {"M4": 40, "M5": 50, "M8": 80, "M9": 90}


def fail(message):
    print(f"FAIL readback gds: {message}")
    sys.exit(1)


def main():
    views, design = Path(sys.argv[1]), sys.argv[2]
    for name in (f"{design}.gds", f"{design}.lef"):
        if not (views / name).is_file():
            fail(f"no {name} in {views}")
    macros = lef_macros(os.environ["MACRO_LEFS"].split())

    # LAYOUT
    facts = gds_facts(views / f"{design}.gds", macros)
    if facts["tops"] != [design]:
        fail(f"top cells {facts['tops']}, expected {design}")
    layout, top, bbox = facts["layout"], facts["top"], facts["bbox"]
    _, _, _, size, pins, _ = read_lef(views / f"{design}.lef")
    outline = (0.0, 0.0, size[0], size[1])
    if tuple(round(value, 4) for value in (bbox.left, bbox.bottom, bbox.right, bbox.top)) != outline:
        fail(f"bounding box {bbox} against the abstract's outline {outline}")
    print(f"top cell {top.name}, bounding box {bbox}, {len(facts['layers'])} layers: {' '.join(facts['layers'])}")

    # CELLS
    strays = sorted(set(facts["empty"]) - set(facts["macros"]))
    if strays:
        fail(f"empty cells that are no macro: {strays}")
    placed = []
    for name in sorted(macros):
        cell = layout.cell(name)
        count = 0 if cell is None else sum(1 for inst in top.each_inst() if inst.cell_index == cell.cell_index())
        if not count:
            fail(f"macro {name} is not placed as a cell")
        state = "empty" if cell.is_empty() else "with its layout"
        placed.append(f"{name} ({count}, {state})")
        print(f"macro cell {name}: {count} instances, {state}")

    # PINS ON DRAWN METAL
    # Every pin shape of the abstract on these layers must lie on metal of the GDS, and the M8 and M9 metal
    # must be the supply pins and nothing else.
    uncovered = []
    for name, pin in pins.items():
        for layer, rect in pin["shapes"]:
            if layer not in GDS_LAYERS:
                continue
            box = db.DBox(*rect).to_itype(layout.dbu)
            metal = db.Region()
            for datatype in (0, 251):
                index = layout.find_layer(GDS_LAYERS[layer], datatype)
                if index is not None:
                    metal.insert(top.begin_shapes_rec_touching(index, box))
            if not (db.Region(box) - metal).is_empty():
                uncovered.append(f"{name} {layer} {rect}")
    if uncovered:
        fail(f"{len(uncovered)} pin shapes off the drawn metal, such as {uncovered[:3]}")
    for layer in ("M8", "M9"):
        supply = db.Region()
        for name, pin in pins.items():
            for shape_layer, rect in pin["shapes"]:
                if shape_layer == layer and pin["use"] in ("POWER", "GROUND"):
                    supply.insert(db.DBox(*rect).to_itype(layout.dbu))
        index = layout.find_layer(GDS_LAYERS[layer], 0)
        drawn = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
        if drawn.is_empty() or not (drawn - supply).is_empty():
            fail(f"{layer} metal outside the supply pins: {(drawn - supply).count()} pieces")
    shapes = sum(len(pin["shapes"]) for pin in pins.values())
    print(f"{len(pins)} pins with {shapes} shapes lie on drawn metal; M8 and M9 hold the supply pins alone")
    print(f"PASS readback gds: top {top.name}, {bbox.width():g} x {bbox.height():g} um as the abstract, "
          f"{len(facts['layers'])} layers, macro cells {', '.join(placed)}")


if __name__ == "__main__":
    main()
