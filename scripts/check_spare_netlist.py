#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^)]*?)\s*\)")
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")


def instances(path):
    text = open(path).read()
    if text.count("endmodule") != 1:
        sys.exit(f"FAIL spare netlist: {path} is not one flat module")
    body = text.split("endmodule")[0]
    found = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        found[name.rstrip()] = (master, dict(PIN.findall(pins)), " ".join(pins.split()))
    if not found:
        sys.exit(f"FAIL spare netlist: no instances read from {path}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("synthesized")
    parser.add_argument("spared")
    arguments = parser.parse_args()

    before = instances(arguments.synthesized)
    after = instances(arguments.spared)
    faults = []

    # SYNTHESIZED CELLS
    for name, (master, pins, text) in before.items():
        if name not in after:
            faults.append(f"{name} is gone")
        elif after[name][0] != master or after[name][2] != text:
            faults.append(f"{name} changed its master or connections")

    # ADDED CELLS
    # A spare connects only to its own island's tie-low net, or by a flip-flop's CLK to a clock port or the
    # output of a clock gate of the synthesized netlist.
    clocks = {"clk", "ring_clk"}
    clocks |= {pins.get("GCLK") for master, pins, text in before.values() if master.startswith("ICG")}
    added = [name for name in after if name not in before]
    for name in added:
        match = SPARE.match(name)
        if not match:
            faults.append(f"{name} is added but is no spare")
            continue
        master, pins, text = after[name]
        for pin, net in pins.items():
            if net in ("", f"spare_{match.group(1)}_low"):
                continue
            if pin == "CLK" and match.group(2).startswith("dff_") and net in clocks:
                continue
            faults.append(f"{name}/{pin} is on {net}, outside its island")
    if not added:
        faults.append("no spare cells added")

    for fault in faults[:20]:
        print(f"FAIL spare netlist: {fault}")
    if faults:
        print(f"FAIL spare netlist: {len(faults)} faults")
        sys.exit(1)
    print(f"PASS spare netlist: {len(before)} synthesized cells unchanged, {len(added)} spare cells on their own "
          "ties and clocks")


if __name__ == "__main__":
    main()
