#!/usr/bin/env python3
"""Count the hold buffers of a netlist by the class of path that they delay.

A hold buffer is an instance that the timing repair named hold<N> (or that an ECO named hold_eco<N>).
Each one is followed forward through other hold buffers to the pins that finally take its signal, and
backward through buffers and inverters to the pin that drives it. The class is the first that applies:

  macro inputs       a correction macro's input pin takes the signal
  chain links        a scan input (SI) or a scan_out port takes it
  port paths         an output port takes it, or an input port drives it
  crossings          a synchronizer's first stage takes it
  register paths     the rest: register to register inside the core

Usage: hold_classes.py NETLIST [--csv OUT]
Exits 1 when the netlist has no instances, or a hold buffer has no load.
"""
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "rd_out"}
HOLD_NAME = re.compile(r"^hold(_eco)?\d+$")
SYNC_FIRST = re.compile(r"u_\w*sync\w*/.*(stage|meta|sync)\w*\[?0?\]?", re.I)
CLASSES = ["macro inputs", "chain links", "port paths", "crossings", "register paths"]


def parse(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"{path}: no module")
    body = module.group(3)
    ports = {}
    for direction, rng, names in re.findall(r"\b(input|output|inout)\s+(\[[^\]]*\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if rng:
                hi, lo = map(int, re.findall(r"-?\d+", rng))
                for bit in range(min(hi, lo), max(hi, lo) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    insts = {}
    for master, name, conns in re.findall(
            r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\);", body, re.S | re.M):
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", conns):
            net = net.replace(" ", "").replace("\n", "")
            if net.startswith("{"):
                # A bus pin joined to a concatenation: one entry a bit, most significant first.
                bits = net.strip("{}").split(",")
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = net
        insts[name.lstrip("\\")] = (master, pins)
    assigns = re.findall(r"\bassign\s+(\S+)\s*=\s*(\S+)\s*;", body)
    return ports, insts, assigns


def norm(net):
    return net.lstrip("\\")


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("netlist")
    ap.add_argument("--csv")
    args = ap.parse_args()
    ports, insts, assigns = parse(args.netlist)
    if not insts:
        sys.exit(f"{args.netlist}: no instances")
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in insts.items():
        for pin, net in pins.items():
            net = norm(net)
            if pin in OUTPUT_PINS or pin.startswith("rd_out"):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = ("<port>", port)
        else:
            loads[port].append(("<port>", port))
    for lhs, rhs in assigns:
        loads[norm(rhs)].append(("<port>", norm(lhs)))

    def is_hold(name):
        return bool(HOLD_NAME.match(name))

    def sink_class(inst, pin):
        if inst == "<port>":
            return "chain links" if pin.startswith("scan_out") else "port paths"
        master = insts[inst][0]
        if master.startswith("fakeram"):
            return "macro inputs"
        if pin == "SI":
            return "chain links"
        if SYNC_FIRST.search(inst):
            return "crossings"
        return "register paths"

    def source_is_port(name):
        seen = 0
        net = norm(insts[name][1]["A"])
        while seen < 64:
            inst, pin = drivers.get(net, (None, None))
            if inst is None:
                return False
            if inst == "<port>":
                return True
            master = insts[inst][0]
            if not (is_hold(inst) or master.startswith(("BUF", "INV", "HB"))):
                return False
            net = norm(insts[inst][1]["A"])
            seen += 1
        return False

    counts = collections.Counter()
    by_master = collections.Counter()
    rows = []
    missing = []
    for name, (master, pins) in insts.items():
        if not is_hold(name):
            continue
        out = next((norm(n) for p, n in pins.items() if p in OUTPUT_PINS), None)
        stack, seen, classes = [out], set(), set()
        while stack:
            net = stack.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            for inst, pin in loads.get(net, []):
                if inst != "<port>" and is_hold(inst):
                    stack.append(norm(next(n for p, n in insts[inst][1].items() if p in OUTPUT_PINS)))
                else:
                    classes.add(sink_class(inst, pin))
        if not classes:
            missing.append(name)
            continue
        if "port paths" not in classes and source_is_port(name):
            classes.add("port paths")
        cls = next(c for c in CLASSES if c in classes)
        counts[cls] += 1
        by_master[master] += 1
        rows.append((name, master, cls))
    total = sum(counts.values())
    print(f"hold buffers in {args.netlist}: {total}")
    for cls in CLASSES:
        print(f"  {cls:<16} {counts[cls]:6d}")
    print("  by cell: " + ", ".join(f"{m} {c}" for m, c in by_master.most_common()))
    if args.csv:
        with open(args.csv, "w") as out:
            out.write("instance,cell,class\n")
            for row in rows:
                out.write(",".join(row) + "\n")
    if missing:
        print(f"hold buffers with no load: {len(missing)}, such as {missing[:5]}")
        sys.exit(1)


if __name__ == "__main__":
    main()
