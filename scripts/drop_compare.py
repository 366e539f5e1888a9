#!/usr/bin/env python3

import argparse
import math
import re
import sys
from pathlib import Path

SUPPLY_VOLTS = 0.7
RAILS = ("VDD", "VSS")


def fail(message):
    print(f"drop_compare: {message}", file=sys.stderr)
    sys.exit(1)


def read_watts(script):
    if not script.is_file():
        fail(f"{script} is missing")
    text = script.read_text()
    match = re.search(r"set ::so::watts \[list (.*?)\]\n", text, re.S)
    if not match:
        fail(f"{script} holds no watts list")
    items = re.findall(r'"((?:[^"\\]|\\.)*)"', match.group(1))
    if not items or len(items) % 2:
        fail(f"{script}: the watts list is empty or cut off")
    names = [re.sub(r"\\(.)", r"\1", name) for name in items[::2]]
    return dict(zip(names, map(float, items[1::2])))


def read_voltages(path, rail):
    if not path.is_file():
        fail(f"{path} is missing")
    nodes = {}
    with path.open() as stream:
        header = stream.readline().strip().split(",")
        if header[:2] != ["Instance", "Terminal"] or header[-1] != "Voltage":
            fail(f"{path}: unexpected header {header}")
        for line in stream:
            fields = line.rstrip("\n").split(",")
            if len(fields) != 6:
                fail(f"{path}: short line {line!r}")
            name = fields[0].replace("\\", "")
            x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            drop = SUPPLY_VOLTS - volts if rail == "VDD" else volts
            if name not in nodes or drop > nodes[name][2]:
                nodes[name] = (x, y, drop)
    if not nodes:
        fail(f"{path} holds no nodes")
    return nodes


def load(folder):
    run = {}
    for rail in RAILS:
        watts = read_watts(folder / "ir" / f"{rail}.tcl")
        nodes = read_voltages(folder / "ir" / f"{rail}.voltage.csv", rail)
        missing = [name for name in watts if name not in nodes]
        if len(missing) > len(watts) // 100:
            fail(f"{folder}: {len(missing)} powered instances have no node on {rail}, such as {missing[:3]}")
        run[rail] = (nodes, watts)
    return run


def near(nodes, x, y, half):
    return [name for name, (nx, ny, _) in nodes.items() if abs(nx - x) <= half and abs(ny - y) <= half]


def window(run, rail, x, y, half, top):
    nodes, watts = run[rail]
    names = near(nodes, x, y, half)
    power = sum(watts.get(name, 0.0) for name in names)
    powered = sorted((watts.get(name, 0.0), name) for name in names if watts.get(name, 0.0) > 0)
    drop = max((nodes[name][2] for name in names), default=float("nan"))
    return power, len(powered), drop, powered[::-1][:top]


def tiles(run, rail, size):
    nodes, watts = run[rail]
    grid = {}
    for name, (x, y, drop) in nodes.items():
        key = (int(x // size), int(y // size))
        worst, power = grid.get(key, (0.0, 0.0))
        grid[key] = (max(worst, drop), power + watts.get(name, 0.0))
    return grid


def main():
    parser = argparse.ArgumentParser(description="Compare the static drop maps of two sign-off runs of the ir check.")
    parser.add_argument("before", type=Path, help="sign-off output folder with ir/VDD.* and ir/VSS.*")
    parser.add_argument("after", type=Path, help="sign-off output folder with ir/VDD.* and ir/VSS.*")
    parser.add_argument("--window", type=float, default=5.4, help="half width of the window at a worst point, um")
    parser.add_argument("--tile", type=float, default=5.4, help="tile of the drop map, um")
    parser.add_argument("--top", type=int, default=10)
    args = parser.parse_args()

    runs = {"before": load(args.before), "after": load(args.after)}
    print(f"before {args.before}")
    print(f"after  {args.after}")

    for rail in RAILS:
        print(f"\n# {rail}")
        worst = {}
        for label, run in runs.items():
            nodes, watts = run[rail]
            name, (x, y, drop) = max(nodes.items(), key=lambda item: (item[1][2], watts.get(item[0], 0.0)))
            worst[label] = (name, x, y)
            print(f"{label:6s} worst {drop * 1e3:.3f} mV at {name} ({x:.3f}, {y:.3f}), "
                  f"total {sum(watts.values()) * 1e3:.3f} mW")

        # WORST POINTS
        for label, (name, x, y) in worst.items():
            print(f"\nwindow of +-{args.window} um at the {label} worst point ({x:.3f}, {y:.3f})")
            for other, run in runs.items():
                power, count, drop, powered = window(run, rail, x, y, args.window, args.top)
                own = run[rail][0].get(name)
                own_text = f", {name} {own[2] * 1e3:.3f} mV" if own else f", no {name}"
                print(f"  {other:6s} {power * 1e6:9.1f} uW in {count:4d} powered cells, "
                      f"worst {drop * 1e3:.3f} mV{own_text}")
                for watt, cell in powered:
                    cx, cy, cdrop = run[rail][0][cell]
                    print(f"         {watt * 1e6:8.2f} uW  {cell} ({cx:.3f}, {cy:.3f}) {cdrop * 1e3:.3f} mV")

        # DROP MAP
        before = tiles(runs["before"], rail, args.tile)
        after = tiles(runs["after"], rail, args.tile)
        keys = set(before) | set(after)
        rows = []
        for key in keys:
            b_drop, b_power = before.get(key, (0.0, 0.0))
            a_drop, a_power = after.get(key, (0.0, 0.0))
            rows.append((a_drop - b_drop, key, b_drop, a_drop, b_power, a_power))
        print(f"\ntiles of {args.tile} um with the largest rise of the worst drop (x, y of the lower left corner)")
        print(f"  {'x_um':>7s} {'y_um':>6s} {'before_mV':>9s} {'after_mV':>9s} {'rise_mV':>8s} {'before_uW':>9s} {'after_uW':>9s}")
        for rise, key, b_drop, a_drop, b_power, a_power in sorted(rows, reverse=True)[:args.top]:
            print(f"  {key[0] * args.tile:7.1f} {key[1] * args.tile:6.1f} {b_drop * 1e3:9.3f} {a_drop * 1e3:9.3f} "
                  f"{rise * 1e3:8.3f} {b_power * 1e6:9.1f} {a_power * 1e6:9.1f}")
        rises = [row[0] for row in rows]
        mean_rise = sum(rises) / len(rises)
        spread = math.sqrt(sum((rise - mean_rise) ** 2 for rise in rises) / len(rises))
        print(f"  over {len(rows)} tiles: mean rise {mean_rise * 1e3:.3f} mV, spread {spread * 1e3:.3f} mV, "
              f"{sum(1 for rise in rises if rise > 0)} tiles rose")


if __name__ == "__main__":
    main()
