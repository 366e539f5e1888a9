import argparse
import sys

import klayout.db as db

# GDS layers that a metal-only change may touch: V1 to V6 and M2 to M7, each with its pin, label and net
# datatypes. Every other layer must come out as the same mask.
METAL_CHANGE = {20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70}
METAL_NAMES = {21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4", 50: "M5", 55: "V5",
               60: "M6", 65: "V6", 70: "M7"}


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL masks: {path} has {len(tops)} top cells")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--spoil", metavar="LAYER/DATATYPE",
                        help="draw a 1 um square on this layer of the second layout before comparing")
    parser.add_argument("--list-metal", action="store_true",
                        help="also say which layers of V1 to M7 changed")
    args = parser.parse_args()

    before, before_top = load(args.before)
    after, after_top = load(args.after)
    if args.spoil:
        number, datatype = (int(value) for value in args.spoil.split("/"))
        square = db.Box(0, 0, round(1 / after.dbu), round(1 / after.dbu)).moved(round(20 / after.dbu), round(20 / after.dbu))
        after_top.shapes(after.layer(number, datatype)).insert(square)
    if before.dbu != after.dbu:
        sys.exit(f"FAIL masks: database units {before.dbu} and {after.dbu} differ")

    layers = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    compared = sorted(layer for layer in layers if layer[0] not in METAL_CHANGE)
    if not compared:
        sys.exit("FAIL masks: no layer to compare")

    store = db.DeepShapeStore()

    def difference_of(number, datatype):
        regions = []
        for layout, top in ((before, before_top), (after, after_top)):
            index = layout.find_layer(number, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        return regions[0] ^ regions[1]

    if args.list_metal:
        for number, datatype in sorted(layer for layer in layers if layer[0] in METAL_CHANGE):
            difference = difference_of(number, datatype)
            state = f"changed, {difference.count()} pieces" if not difference.is_empty() else "unchanged"
            print(f"metal {METAL_NAMES[number]} {number}/{datatype}: {state}")

    changed = []
    for number, datatype in compared:
        difference = difference_of(number, datatype)
        if not difference.is_empty():
            box = difference.bbox()
            changed.append(f"{number}/{datatype}: {difference.count()} pieces in "
                           f"({box.left * before.dbu:.3f}, {box.bottom * before.dbu:.3f}) to "
                           f"({box.right * before.dbu:.3f}, {box.top * before.dbu:.3f}) um")
        print(f"layer {number}/{datatype}: {'differs' if not difference.is_empty() else 'equal'}")

    if changed:
        print(f"FAIL masks: {len(changed)} of {len(compared)} layers outside V1 to M7 differ")
        for line in changed:
            print(f"  {line}")
        sys.exit(1)
    print(f"PASS masks: {len(compared)} layers outside V1 to M7 are equal as masks")


if __name__ == "__main__":
    main()
