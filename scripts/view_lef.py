import re
import sys

SUPPLY_LAYERS = ("M8", "M9")
OBSTRUCTED_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")


def fail(message):
    sys.exit(f"FAIL abstract: {message}")


def microns(value, dbu):
    return round(value / dbu, 4)


def transform(rect, x, y, orientation):
    x1, y1, x2, y2 = rect
    turned = {
        "N": (x1, y1, x2, y2), "S": (-x2, -y2, -x1, -y1), "FN": (-x2, y1, -x1, y2), "FS": (x1, -y2, x2, -y1),
        "W": (-y2, x1, -y1, x2), "E": (y1, -x2, y2, -x1), "FW": (y1, x1, y2, x2), "FE": (-y2, -x2, -y1, -x1),
    }[orientation]
    return (turned[0] + x, turned[1] + y, turned[2] + x, turned[3] + y)


# DEF
def read_def(path):
    with open(path) as stream:
        text = stream.read()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = tuple(int(value) for value in re.search(
        r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups())
    pins_text = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = {}
    for entry in re.split(r"^\s*- ", pins_text, flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = set()
        for port in re.split(r"\+ PORT", entry):
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                continue
            x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, *corners in re.findall(
                    r"\+ LAYER (\w+)(?: \+ \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                rect = transform(tuple(int(value) for value in corners), x, y, orientation)
                shapes.add((layer, tuple(microns(value, dbu) for value in rect)))
        pins[name] = {"direction": direction, "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    straps = {}
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
    for entry in re.split(r"^\s*- ", special, flags=re.M)[1:]:
        net = entry.split()[0]
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)\s*$",
                entry, re.M):
            if layer not in SUPPLY_LAYERS:
                continue
            x1, y1, half = int(x1), int(y1), int(width) // 2
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            if x1 == x2:
                rect = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            else:
                rect = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            straps.setdefault(net, set()).add((layer, tuple(microns(value, dbu) for value in rect)))
    return dbu, tuple(microns(value, dbu) for value in die), pins, straps


# RAW ABSTRACT
def read_lef(path):
    with open(path) as stream:
        text = stream.read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S)
    if not macro:
        fail(f"no macro in {path}")
    body = macro.group(2)
    pins = {}
    for name, pin_text in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body, re.M | re.S):
        shapes = set()
        layer = None
        for line in pin_text.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.add((layer, tuple(round(float(value), 4) for value in words[1:5])))
        direction = re.search(r"DIRECTION (\w+)", pin_text)
        use = re.search(r"USE (\w+)", pin_text)
        pins[name] = {
            "text": f"  PIN {name}\n{pin_text}  END {name}\n",
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    obstruction = re.search(r"^  OBS\n(.*?)^  END\s*$", body, re.M | re.S)
    blocked = {}
    if obstruction:
        layer = None
        for line in obstruction.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
                blocked.setdefault(layer, [])
            elif words[:1] == ["RECT"]:
                blocked[layer].append(tuple(round(float(value), 4) for value in words[1:5]))
    size = re.search(r"SIZE (\S+) BY (\S+) ;", body)
    header = text[:macro.start()]
    preamble = body[:body.index("  PIN ")] if "  PIN " in body else body
    return header, macro.group(1), preamble, (float(size.group(1)), float(size.group(2))), pins, blocked


def on_edge(rect, die):
    x1, y1, x2, y2 = rect
    return x1 <= die[0] or y1 <= die[1] or x2 >= die[2] or y2 >= die[3]


def inside(rect, box):
    return rect[0] >= box[0] and rect[1] >= box[1] and rect[2] <= box[2] and rect[3] <= box[3]


def supply_pin(name, use, shapes):
    lines = [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
    for layer in sorted({layer for layer, _ in shapes}, reverse=True):
        lines.append(f"      LAYER {layer} ;")
        for _, rect in sorted(shape for shape in shapes if shape[0] == layer):
            lines.append("        RECT  " + " ".join(f"{value:g}" for value in rect) + " ;")
    lines += ["    END", f"  END {name}"]
    return "\n".join(lines) + "\n"


def main():
    raw_path, def_path, lef_path = sys.argv[1:4]
    dbu, die, def_pins, straps = read_def(def_path)
    header, macro, preamble, size, lef_pins, blocked = read_lef(raw_path)

    # OUTLINE
    if die[:2] != (0, 0) or (round(size[0], 4), round(size[1], 4)) != (die[2], die[3]):
        fail(f"SIZE {size[0]} BY {size[1]} against the die {die}")

    # SIGNAL PINS AS DRAWN
    signals = {name for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    problems = []
    for name in sorted(signals):
        drawn = def_pins[name]
        written = lef_pins.get(name)
        if written is None:
            problems.append(f"{name} is missing")
            continue
        if written["direction"] != drawn["direction"]:
            problems.append(f"{name} is {written['direction']}, drawn {drawn['direction']}")
        if written["shapes"] != drawn["shapes"]:
            problems.append(f"{name} has {sorted(written['shapes'])}, drawn {sorted(drawn['shapes'])}")
        if not all(on_edge(rect, die) for _, rect in drawn["shapes"]):
            problems.append(f"{name} is off the edge")
    extra = sorted(set(lef_pins) - set(def_pins))
    if extra:
        problems.append(f"pins without a port in the layout: {extra[:5]}")
    if problems:
        fail(f"{len(problems)} pin faults, such as " + "; ".join(problems[:5]))
    print(f"signal pins: {len(signals)}, each as drawn and on the edge")

    # SUPPLY PINS FROM THE STRAPS
    # The pins are the M8 and M9 straps of each supply, whatever the writer gave, and every other shape that
    # the layout gives the supply pin on those layers must lie on a strap.
    supplies = []
    for name, pin in sorted(def_pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        shapes = straps.get(name, set())
        if not {layer for layer, _ in shapes} >= set(SUPPLY_LAYERS):
            fail(f"{name} has no straps on {' and '.join(SUPPLY_LAYERS)}")
        for layer, rect in pin["shapes"]:
            if not any(layer == strap_layer and inside(rect, strap) for strap_layer, strap in shapes):
                fail(f"{name} pin shape {layer} {rect} lies on no strap")
        written = lef_pins.get(name, {}).get("shapes", set())
        counts = ", ".join(f"{sum(1 for shape in shapes if shape[0] == layer)} on {layer}" for layer in SUPPLY_LAYERS)
        print(f"supply pin {name} ({pin['use']}): {counts}, "
              f"{'as the writer gave' if written == shapes else 'replacing the writer' + chr(39) + 's shapes'}")
        supplies.append(supply_pin(name, pin["use"], shapes))
    if not supplies:
        fail("the layout has no supply pins")

    # OBSTRUCTIONS
    # M8 and M9 carry only the straps, so they stay open between the straps for the top.
    kept = {layer: rects for layer, rects in blocked.items() if layer not in SUPPLY_LAYERS}
    for layer in OBSTRUCTED_LAYERS:
        if not any(rect == (0, 0, die[2], die[3]) for rect in kept.get(layer, [])):
            kept[layer] = [(0, 0, die[2], die[3])]
    dropped = sorted(set(blocked) - set(kept))
    print(f"obstructions: {', '.join(kept)}; dropped {', '.join(dropped) or 'none'}")
    obstruction = ["  OBS"]
    for layer, rects in kept.items():
        obstruction.append(f"    LAYER {layer} ;")
        obstruction += ["     RECT  " + " ".join(f"{value:g}" for value in rect) + " ;" for rect in rects]
    obstruction.append("  END")

    # ABSTRACT
    with open(lef_path, "w") as stream:
        stream.write(header)
        stream.write(f"MACRO {macro}\n{preamble}")
        for name, pin in lef_pins.items():
            if name in signals:
                stream.write(pin["text"])
        stream.writelines(supplies)
        stream.write("\n".join(obstruction) + "\n")
        stream.write(f"END {macro}\nEND LIBRARY\n")
    print(f"wrote {lef_path}")


if __name__ == "__main__":
    main()
