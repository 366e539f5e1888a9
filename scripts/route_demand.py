#!/usr/bin/env python3
"""Track use of the detailed routes against the global plan, gcell edge by gcell edge.

Usage: route_demand.py GUIDES ROUTED_DEF
"""
import argparse
import collections
import re
import sys

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def layer_table(definition):
    # Tracks per unit length of each layer in each direction, from the DEF's track patterns, of which a layer
    # can have several (M2 has one a track in each cell row).
    table = {}
    for axis, step, layer in re.findall(r"^TRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER (\S+) ;", definition, re.M):
        if layer in LAYERS:
            direction = "HORIZONTAL" if axis == "Y" else "VERTICAL"
            table.setdefault(layer, collections.Counter())[direction] += 1 / int(step)
    missing = [name for name in LAYERS if name not in table]
    if missing:
        sys.exit(f"no tracks for {' '.join(missing)}")
    return table


def crossings(use, layer, horizontal, x1, y1, x2, y2, step, net):
    # Each gcell boundary that a run along its layer crosses counts once for the net.
    if horizontal:
        row = int(y1 // step)
        for column in range(int(min(x1, x2) // step) + 1, int((max(x1, x2) - 1) // step) + 1):
            use[(layer, column, row)].add(net)
    else:
        column = int(x1 // step)
        for row in range(int(min(y1, y2) // step) + 1, int((max(y1, y2) - 1) // step) + 1):
            use[(layer, column, row)].add(net)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guides")
    parser.add_argument("routed_def")
    args = parser.parse_args()
    definition = open(args.routed_def).read()
    tracks_of = layer_table(definition)
    layers = {name: ("HORIZONTAL" if name in ("M2", "M4", "M6") else "VERTICAL",) for name in LAYERS}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", definition, re.M)
    grid = re.findall(r"^GCELLGRID [XY] \d+ DO \d+ STEP (\d+)", definition, re.M)
    if not units or len(set(grid)) != 1:
        sys.exit(f"{args.routed_def}: no units or no square gcell grid")
    dbu = int(units.group(1))
    step = int(grid[0])

    # PLAN
    planned = collections.defaultdict(set)
    net = None
    for line in open(args.guides):
        fields = line.split()
        if len(fields) == 1 and fields[0] not in "()":
            net = fields[0]
        elif len(fields) == 5 and fields[4] in layers:
            x1, y1, x2, y2 = map(int, fields[:4])
            horizontal = layers[fields[4]][0] == "HORIZONTAL"
            # A guide covers whole gcells, so its far edge sits on a boundary and is not crossed.
            crossings(planned, fields[4], horizontal, x1, y1 + 1, x2, y2 - 1, step, net) if horizontal else \
                crossings(planned, fields[4], horizontal, x1 + 1, y1, x2 - 1, y2, step, net)
    if not planned:
        sys.exit(f"{args.guides}: no guides read")

    # ROUTES
    routed = collections.defaultdict(set)
    section = definition[definition.index("\nNETS "):definition.index("\nEND NETS")]
    segment = re.compile(r"(?:ROUTED|NEW) (M\d)(?: TAPER| \+ \w+ \S+)* \( (-?\d+) (-?\d+)(?: -?\d+)? \)"
                         r" \( (\S+) (\S+)(?: -?\d+)? \)")
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = block.split(None, 1)[0]
        for layer, x1, y1, x2, y2 in segment.findall(block):
            if layer not in layers:
                continue
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            horizontal = layers[layer][0] == "HORIZONTAL"
            if (horizontal and y1 == y2 and x1 != x2) or (not horizontal and x1 == x2 and y1 != y2):
                crossings(routed, layer, horizontal, x1, y1, x2, y2, step, name)
    if not routed:
        sys.exit(f"{args.routed_def}: no routed wires read")

    # EDGES BY PLANNED USE
    print(f"gcell {step / dbu:.3f} um; share of each layer's tracks on a gcell edge")
    print(f"{'layer':5} {'edges':>7} {'plan >= 85%':>11} {'routed there, mean':>19} {'p99':>6} {'max':>6}"
          f" {'routed over plan, p99':>22} {'max':>6}")
    for layer in LAYERS:
        tracks = step * tracks_of[layer][layers[layer][0]]
        keys = [key for key in set(planned) | set(routed) if key[0] == layer]
        hot = [key for key in keys if len(planned[key]) >= 0.85 * tracks]
        if not hot:
            print(f"{layer:5} {len(keys):7d} {0:11d}")
            continue
        use = sorted(len(routed[key]) / tracks for key in hot)
        extra = sorted((len(routed[key]) - len(planned[key])) / tracks for key in hot)
        print(f"{layer:5} {len(keys):7d} {len(hot):11d} {100 * sum(use) / len(use):18.1f}%"
              f" {100 * use[int(0.99 * (len(use) - 1))]:5.1f}% {100 * use[-1]:5.1f}%"
              f" {100 * extra[int(0.99 * (len(extra) - 1))]:21.1f}% {100 * extra[-1]:5.1f}%")


if __name__ == "__main__":
    main()
