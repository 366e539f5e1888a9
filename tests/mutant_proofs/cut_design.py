#!/usr/bin/env python3

import argparse
import json
import re

GATE = "ICGx1_ASAP7_75t_R"
FLOPS = {"$dff", "$dffe"}


def port_name(prefix, cell, pin):
    return prefix + re.sub(r"[^A-Za-z0-9]+", "_", f"{cell}_{pin}").strip("_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", default="trogon_psw")
    parser.add_argument("--box", action="append", default=[])
    args = parser.parse_args()

    design = json.load(open(args.source))
    module = design["modules"][args.top]
    cells = module["cells"]
    ports = module["ports"]
    next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))

    def new_bit():
        nonlocal next_bit
        next_bit += 1
        return next_bit - 1

    # GATED CLOCKS
    # A latch-based gate passes the edge exactly when ENA or SE was high before it, so each flop on a
    # gated clock becomes a flop on the gate's clock with that enable.
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] == GATE:
            pins = cell["connections"]
            enable = new_bit()
            cells[f"{name}$enable"] = {
                "hide_name": 1, "type": "$or",
                "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
                "attributes": {},
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": pins["ENA"], "B": pins["SE"], "Y": [enable]},
            }
            gates[pins["GCLK"][0]] = (pins["CLK"][0], enable)
            del cells[name]

    gated = 0
    for name, cell in list(cells.items()):
        clock = cell["connections"].get("CLK")
        if not clock or clock[0] not in gates:
            continue
        if cell["type"] not in FLOPS:
            raise SystemExit(f"{name}: a {cell['type']} on a gated clock")
        source, enable = gates[clock[0]]
        if cell["type"] == "$dffe":
            both = new_bit()
            active_high = int(str(cell["parameters"].get("EN_POLARITY", "1")), 2) == 1
            cells[f"{name}$enable"] = {
                "hide_name": 1, "type": "$and" if active_high else "$andnot",
                "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
                "attributes": {},
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": [enable], "B": cell["connections"]["EN"], "Y": [both]},
            }
            enable = both
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = 1
        cell["port_directions"]["EN"] = "input"
        cell["connections"]["EN"] = [enable]
        cell["connections"]["CLK"] = [source]
        gated += 1

    # BOXES
    # Both designs see the same box outputs, and the inputs of every box are compared as outputs.
    boxed = 0
    for name, cell in list(cells.items()):
        if cell["type"] not in args.box:
            continue
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input":
                ports[port_name("box_in_", name, pin)] = {"direction": "output", "bits": bits}
            else:
                ports[port_name("box_out_", name, pin)] = {"direction": "input", "bits": bits}
        del cells[name]
        boxed += 1

    left = {cell["type"] for cell in cells.values() if not cell["type"].startswith("$")}
    if left:
        raise SystemExit(f"cells left that are neither logic nor boxes: {sorted(left)}")
    if gates and gated == 0:
        raise SystemExit("no flop found on a gated clock")

    design["modules"] = {args.top: module}
    json.dump(design, open(args.target, "w"))
    print(f"{len(gates)} clock gates, {gated} flops given enables, {boxed} boxes cut")


if __name__ == "__main__":
    main()
