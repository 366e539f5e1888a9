import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

# COLOURS
units = [
    ("g_lane[0, 2, 4]", 0x43A047, ["g_lane[0]", "g_lane[2]", "g_lane[4]"]),
    ("g_lane[1, 3]", 0x00ACC1, ["g_lane[1]", "g_lane[3]"]),
    ("u_row_buffer", 0x1E63D6, ["u_row_buffer"]),
    ("u_packer", 0xF57C00, ["u_packer"]),
    ("u_crossbar", 0x8E24AA, ["u_crossbar"]),
    ("u_sequencer", 0xE53935, ["u_sequencer"]),
    ("u_banks", 0x8D6E63, ["u_banks"]),
    ("u_core_config, u_core_reset", 0xFBC02D, ["u_core_config", "u_core_reset"]),
    ("u_ring_node, u_ring_reset", 0xEC407A, ["u_ring_node", "u_ring_reset"]),
]
greys = {
    "clock": ("clock tree", 0x424242),
    "buffer": ("buffers added by the flow", 0xA8A8A8),
    "logic": ("logic without a unit", 0xDDDDDD),
}
added_label = "cells added by the ECO"
added_colour = 0x000000
column_shade = 0.55
macro_fill = 0xECEFF1
macro_frame = 0x37474F
die_frame = 0x263238
ruler_frame = 0x455A64
text_colour = 0x212121

# SIZES IN MICRONS
macro_text = 3.2
ruler_text = 2.4
ruler_height = 3.4
legend_text = 3.0
swatch = 3.0
line_pitch = 4.6
added_marker = 1.2
legend_columns = 4


def darker(colour, factor):
    red, green, blue = (int(((colour >> shift) & 0xFF) * factor) for shift in (16, 8, 0))
    return (red << 16) | (green << 8) | blue


# SCENE
def read_scene(path):
    scene = {"cells": [], "nets": [], "macros": [], "columns": []}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "cell":
                box = tuple(float(value) for value in fields[2:6])
                column = (fields[6], int(fields[7])) if len(fields) > 6 else None
                scene["cells"].append((fields[1], box, column))
            elif kind == "net":
                scene["nets"].append([int(value) for value in fields[1:]])
            elif kind == "macro":
                scene["macros"].append((fields[1], tuple(float(value) for value in fields[2:6])))
            elif kind == "column":
                scene["columns"].append((fields[1], int(fields[2]), int(fields[3]), float(fields[4]), float(fields[5])))
            elif kind == "die":
                scene["die"] = tuple(float(value) for value in fields[1:5])
    if "die" not in scene or not scene["cells"] or not scene["macros"] or not scene["columns"]:
        sys.exit(f"{path}: no die, cells, macros or columns")
    return scene


# UNITS OF UNNAMED CELLS
# Synthesis names only the registers, so a logic cell or repair buffer takes the unit that most of its named
# neighbours have, in rounds spreading out from the registers. A tie goes to the first unit by name, so that
# the picture repeats.
def assign_units(cells, nets):
    neighbours = [[] for _ in cells]
    for members in nets:
        for member in members:
            neighbours[member].extend(other for other in members if other != member)
    unit = [None if group in greys or group == "added" else group for group, _, _ in cells]
    open_cells = [index for index, (group, _, _) in enumerate(cells) if group in ("logic", "buffer")]
    while open_cells:
        found = {}
        for index in open_cells:
            votes = collections.Counter(unit[other] for other in neighbours[index] if unit[other])
            if votes:
                best = max(votes.values())
                found[index] = min(name for name, count in votes.items() if count == best)
        if not found:
            break
        for index, name in found.items():
            unit[index] = name
        open_cells = [index for index in open_cells if index not in found]
    return unit


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = {}

    def shapes(self, key, fill, frame=None, pattern=0, width=1):
        if key not in self.styles:
            index = self.layout.layer(len(self.styles) + 1, 0)
            self.styles[key] = (index, fill, fill if frame is None else frame, pattern, width)
        return self.top.shapes(self.styles[key][0])

    def text(self, string, x, y, size, colour=text_colour, halign=db.DText.HAlignLeft, rotation=db.DTrans.R0):
        label = db.DText(string, db.DTrans(rotation, db.DVector(x, y)))
        label.size = size
        label.font = 2
        label.halign = halign
        label.valign = db.DText.VAlignCenter
        self.shapes(f"text {colour:06x}", colour).insert(label)

    def save(self, path, target, width):
        view = lay.LayoutView()
        for option, value in {"background-color": "#ffffff", "grid-visible": "false", "text-font": "2",
                              "apply-text-trans": "true"}.items():
            view.set_config(option, value)
        cellview = view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for key, (index, fill, frame, pattern, line_width) in self.styles.items():
            properties = lay.LayerPropertiesNode()
            properties.source_cellview = cellview
            properties.source_layer_index = index
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = pattern
            properties.width = line_width
            properties.name = key
            view.insert_layer(view.end_layers(), properties)
        height = round(width * target.height() / target.width())
        view.save_image_with_options(path, width, height, 0, 2, 0, target, False)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("scene")
    parser.add_argument("png")
    parser.add_argument("--caption", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--added-label", default=added_label, help="legend entry of the cells drawn in black")
    arguments = parser.parse_args()

    scene = read_scene(arguments.scene)
    cells = scene["cells"]
    unit = assign_units(cells, scene["nets"])
    colour_of = {name: colour for _, colour, names in units for name in names}
    unknown = sorted({name for name in unit if name and name not in colour_of})
    if unknown:
        sys.exit("no colour for the units: " + ", ".join(unknown))
    picture = Picture()

    # CELLS
    counts = collections.Counter()
    added = []
    for (group, box, column), name in zip(cells, unit):
        key = group if group in ("clock", "buffer", "added") or name is None else name
        if key == "added":
            counts[key] += 1
            added.append(box)
            continue
        if key in greys:
            colour = greys[key][1]
        elif column:
            key, colour = key + " column", darker(colour_of[key], column_shade)
        else:
            colour = colour_of[key]
        counts[key if key in greys else "unit"] += 1
        picture.shapes(key, colour).insert(db.DBox(*box))
    print(f"cells {len(cells)}: in a unit {counts['unit']}, clock tree {counts['clock']}, "
          f"added buffers {counts['buffer']}, without a unit {counts['logic']}, added by an ECO {counts['added']}")

    # Added cells are drawn over the rest, each at least a marker wide, so that a single gate shows.
    for box in added:
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        half = max(added_marker, box[2] - box[0], box[3] - box[1]) / 2
        picture.shapes("added", added_colour).insert(db.DBox(x - half, y - half, x + half, y + half))

    # MACROS
    for name, box in scene["macros"]:
        picture.shapes("macro", macro_fill, macro_frame, width=2).insert(db.DBox(*box))
        number = re.search(r"g_macro\[\d+\]", name)
        picture.text(number.group(0) if number else name, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2,
                     macro_text, macro_frame, db.DText.HAlignCenter, db.DTrans.R90)

    die = scene["die"]
    picture.shapes("die", 0, die_frame, pattern=1, width=2).insert(db.DBox(*die))

    # COLUMN RULERS
    # The bit-slice columns are drawn as spans below the die, one row for each way of splitting the core.
    splits = {}
    for kind, index, count, low, high in scene["columns"]:
        split = splits.setdefault(count, {"kinds": set(), "spans": {}})
        split["kinds"].add(kind)
        split["spans"][index] = (low, high)
    y = die[1] - 1.6
    for count in sorted(splits, reverse=True):
        kinds = sorted(splits[count]["kinds"])
        for index, (low, high) in sorted(splits[count]["spans"].items()):
            picture.shapes("ruler", 0xFFFFFF, ruler_frame, pattern=1).insert(
                db.DBox(low + 0.4, y - ruler_height, high - 0.4, y))
            if kinds == ["lane"]:
                label = f"lane column {index}"
            else:
                label = f"slot column {index} ({', '.join(kind.replace('_', ' ') for kind in kinds)})"
            picture.text(label, (low + high) / 2, y - ruler_height / 2, ruler_text, ruler_frame,
                         db.DText.HAlignCenter)
        y -= ruler_height + 1.2

    # LEGEND
    entries = [(label, colour, darker(colour, column_shade)) for label, colour, _ in units]
    entries += [(label, colour, None) for label, colour in greys.values()]
    if added:
        entries.append((arguments.added_label, added_colour, None))
    entry_width = (die[2] - die[0]) / legend_columns
    y -= 1.4
    for position, (label, colour, column_colour) in enumerate(entries):
        x = die[0] + (position % legend_columns) * entry_width
        top = y - (position // legend_columns) * line_pitch
        picture.shapes(f"swatch {colour:06x}", colour).insert(db.DBox(x, top - swatch, x + swatch, top))
        x += swatch + 0.5
        if column_colour is not None:
            picture.shapes(f"swatch {column_colour:06x}", column_colour).insert(
                db.DBox(x, top - swatch, x + swatch, top))
            x += swatch + 0.5
        picture.text(label, x + 1.0, top - swatch / 2, legend_text)
    y -= -(-len(entries) // legend_columns) * line_pitch

    # NOTE
    width = die[2] - die[0]
    height = die[3] - die[1]
    notes = [f"{arguments.caption}, die {width:.2f} x {height:.2f} um.",
             "The darker tone of a unit marks its registers in bit-slice columns. "
             "Unnamed logic takes the unit of its neighbours.",
             "Wires and the supply grid are not drawn."]
    for note in notes:
        picture.text(note, die[0], y - legend_text / 2, legend_text)
        y -= line_pitch

    target = db.DBox(die[0] - 1.0, y + line_pitch - legend_text - 2.5, die[2] + 1.0, die[3] + 1.0)
    picture.save(arguments.png, target, arguments.width)


if __name__ == "__main__":
    main()
