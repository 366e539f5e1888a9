#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CHAINS = 8
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){},\s]+)\s*\)")


def net_name(text):
    return text.strip().lstrip("\\")


def read_netlist(path):
    text = Path(path).read_text()
    module = re.search(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        sys.exit(f"FAIL scan chains: no module in {path}")
    cells = {}
    drivers = {}
    for match in INSTANCE.finditer(module.group(2)):
        cell, name, body = match.groups()
        if cell in {"input", "output", "wire", "inout", "assign"}:
            continue
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body + " ")}
        cells[net_name(name)] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (net_name(name), pin)
    return cells, drivers


def trace(index, cells, drivers):
    """Walks back from scan_out[index] to a scan input port and returns the chain from the input side."""
    net = f"scan_out[{index}]"
    flops = []
    inverters = 0
    seen = set()
    while True:
        if re.fullmatch(r"scan_in\[\d+\]", net):
            return list(reversed(flops)), inverters, net, ""
        if net not in drivers:
            return list(reversed(flops)), inverters, "", f"net {net} has no driver"
        name, pin = drivers[net]
        cell, pins = cells[name]
        if name in seen:
            return list(reversed(flops)), inverters, "", f"loop at {name}"
        seen.add(name)
        if cell.startswith("SDF") and pin == "QN":
            flops.append(name)
            net = pins.get("SI", "")
        elif re.match(r"(BUF|HB|INV|CKINV)", cell):
            inverters += "INV" in cell
            net = pins.get("A", "")
        else:
            return list(reversed(flops)), inverters, "", f"{net} comes from {cell} {name}"
        if not net:
            return list(reversed(flops)), inverters, "", f"{name} has no scan input"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--header", required=True)
    parser.add_argument("--list")
    arguments = parser.parse_args()

    if not Path(arguments.netlist).is_file():
        sys.exit(f"FAIL scan chains: no netlist {arguments.netlist}")
    cells, drivers = read_netlist(arguments.netlist)
    flip_flops = sum(1 for cell, _ in cells.values() if re.match(r"(SDF|DFF)", cell))
    if not flip_flops:
        sys.exit(f"FAIL scan chains: no flip-flops in {arguments.netlist}")

    lengths = []
    inversions = []
    listing = []
    for index in range(CHAINS):
        flops, inverters, start, fault = trace(index, cells, drivers)
        lengths.append(len(flops))
        inversions.append((len(flops) + inverters) % 2)
        if fault:
            note = f"broken, {fault}"
        elif start != f"scan_in[{index}]":
            note = f"starts at {start}"
        else:
            note = "complete"
        print(f"chain {index}: {len(flops)} flip-flops, {inverters} inverters, {note}")
        listing += [f"{index} {position} {name}" for position, name in enumerate(flops)]
    print(f"flip-flops in the netlist: {flip_flops}, in chains: {sum(lengths)}")

    # A broken chain is left for the simulation to fail on, so the header is written in any case.
    header = [
        f"localparam int CHAINS = {CHAINS};",
        f"localparam int FLIP_FLOPS = {flip_flops};",
        "localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};",
        "localparam bit CHAIN_INVERTS [CHAINS] = '{" + ", ".join(map(str, inversions)) + "};",
    ]
    Path(arguments.header).write_text("\n".join(header) + "\n")
    if arguments.list:
        Path(arguments.list).write_text("\n".join(listing) + "\n")


if __name__ == "__main__":
    main()
