#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

FIGURES = [
    ("power_mw", "mW"),
    ("internal_power_mw", "mW"),
    ("switching_power_mw", "mW"),
    ("leakage_power_mw", "mW"),
    ("clock_power_mw", "mW"),
    ("sequential_power_mw", "mW"),
    ("combinational_power_mw", "mW"),
    ("macro_power_mw", "mW"),
    ("workload_ns", "ns"),
]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
# Half of the last printed digit of a figure in mW.
TOLERANCE_MW = 0.0005

STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SEQUENTIAL = re.compile(r"^(ASYNC_)?(S?DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
SPARE = re.compile(r"^spare_\d+_")
HOLD = re.compile(r"^hold\d+$")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
SCAN_ENABLE = re.compile(r"^scan_enable_buffer_")
CLOCK_PORTS = ("clk", "ring_clk")

UNIT_ORDER = [
    "g_lane[0].u_lane", "g_lane[1].u_lane", "g_lane[2].u_lane", "g_lane[3].u_lane", "g_lane[4].u_lane",
    "u_row_buffer", "u_crossbar", "u_banks", "u_sequencer", "u_packer", "u_ring_node", "u_core_config",
    "u_core_reset", "u_ring_reset",
]
MACROS = "macros (fakeram_256x64)"
OUTPUT_PORTS = "output ports"

GROUPS = [
    ("clock", "clock-tree buffers and inverters"),
    ("hold", "hold buffers (hold*)"),
    ("port", "port buffers (input*, output*)"),
    ("scan", "scan enable tree"),
    ("spare", "spare cells (spare_<island>_<cell>)"),
    ("outputs", "logic to output ports alone"),
    ("unloaded", "logic with no functional load (scan links)"),
    ("physical", "fill, decap and taps"),
]

CLASSES = [
    ("clock", "clock-tree buffers and inverters"),
    ("gate", "clock gates (ICG)"),
    ("gated", "flip-flops behind a clock gate"),
    ("ungated_clk", "flip-flops on ungated clk"),
    ("ungated_ring_clk", "flip-flops on ring_clk"),
    ("macro", "macros, Liberty"),
    ("macro_added", "macros, added by power.macro_mw"),
    ("hold", "hold buffers"),
    ("spare", "spare cells"),
    ("logic", "datapath and combinational"),
    ("physical", "fill, decap and taps"),
]


class Failure(Exception):
    pass


# INPUTS
def read_figures(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise Failure(f"no report {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{path} cannot be read: {error}")
    check = report.get("checks", {}).get("power")
    if not check:
        raise Failure(f"{path} has no power check")
    if check.get("status") != "pass":
        raise Failure(f"{path}: the power check did not pass ({check.get('status')})")
    figures = {}
    for key, _ in FIGURES:
        entry = check.get("figures", {}).get(key)
        if not isinstance(entry, dict) or not isinstance(entry.get("value"), (int, float)):
            raise Failure(f"{path} has no figure {key}")
        figures[key] = float(entry["value"])
    return report.get("name", folder.name), figures


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    if not path.is_file():
        raise Failure(f"no instance table {path}")
    instances = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise Failure(f"{path} lacks the columns {', '.join(missing)}")
        index = {name: header.index(name) for name in COLUMNS}
        for number, line in enumerate(stream, start=2):
            if not line.endswith("\n"):
                raise Failure(f"{path}:{number}: the line is cut short")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Failure(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
            try:
                internal, switching, leakage, total = (float(fields[index[name]])
                                                       for name in COLUMNS[2:])
            except ValueError:
                raise Failure(f"{path}:{number}: a power field is not a number")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise Failure(f"{path}:{number}: a power field is not finite")
            if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-9):
                raise Failure(f"{path}:{number}: total_w is not the sum of its parts")
            name = fields[index["instance"]]
            if name in instances:
                raise Failure(f"{path}:{number}: {name} is listed twice")
            instances[name] = (fields[index["cell"]], internal * 1e3, switching * 1e3, leakage * 1e3)
    if not instances:
        raise Failure(f"{path} lists no instance")
    return instances


def read_macro_power(config):
    # The limits add a fixed power to each macro, which the instance table leaves out.
    added = {}
    seen = set()
    pending = [Path(config)]
    while pending:
        path = pending.pop()
        if path in seen:
            continue
        seen.add(path)
        if not path.is_file():
            raise Failure(f"no sign-off configuration {path}")
        try:
            data = tomllib.loads(path.read_text())
        except tomllib.TOMLDecodeError as error:
            raise Failure(f"{path} cannot be read: {error}")
        include = data.get("include", [])
        pending += [Path(name) for name in ([include] if isinstance(include, str) else include)]
        for master, value in data.get("power", {}).get("macro_mw", {}).items():
            added[master] = float(value)
    return added


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][\w]+|\d+|\S")


def read_netlist(path):
    if not path.is_file():
        raise Failure(f"no netlist {path}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)
    tokens = TOKEN.findall(text)
    cells = {}
    inputs, outputs = set(), set()
    position = 0

    def net_name(start):
        # One net of a connection: a name, an escaped name or a bit of a bus. Constants give None.
        name = tokens[start]
        if re.match(r"\d", name):
            return None, start + 1
        if not (name.startswith("\\") or re.match(r"[A-Za-z_]", name)):
            raise Failure(f"{path}: unexpected '{name}' in a connection")
        name = name.lstrip("\\")
        if tokens[start + 1] == "[":
            if tokens[start + 3] != "]":
                raise Failure(f"{path}: a part select on {name} cannot be read")
            return f"{name}[{tokens[start + 2]}]", start + 4
        return name, start + 1

    modules = 0
    ended = 0
    try:
        while position < len(tokens):
            word = tokens[position]
            if word == "module":
                modules += 1
                position = tokens.index(";", position) + 1
            elif word == "endmodule":
                ended += 1
                position += 1
            elif word in ("input", "output", "inout", "wire"):
                end = tokens.index(";", position)
                body = tokens[position + 1:end]
                width = None
                if body and body[0] == "[":
                    width = (int(body[1]), int(body[3]))
                    body = body[5:]
                for name in (item.lstrip("\\") for item in body if item != ","):
                    if word in ("input", "output"):
                        names = ([f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
                                 if width else [name])
                        (inputs if word == "input" else outputs).update(names)
                position = end + 1
            elif word == "assign":
                raise Failure(f"{path}: assign statements are not expected in a flat netlist")
            else:
                master = word
                name = tokens[position + 1].lstrip("\\")
                if tokens[position + 2] != "(":
                    raise Failure(f"{path}: instance {name} of {master} cannot be read")
                position += 3
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    if tokens[position] != "." or tokens[position + 2] != "(":
                        raise Failure(f"{path}: a connection of {name} cannot be read")
                    pin = tokens[position + 1]
                    position += 3
                    nets = []
                    if tokens[position] == "{":
                        position += 1
                        while tokens[position] != "}":
                            if tokens[position] == ",":
                                position += 1
                                continue
                            net, position = net_name(position)
                            nets.append(net)
                        position += 1
                    elif tokens[position] != ")":
                        net, position = net_name(position)
                        nets.append(net)
                    if tokens[position] != ")":
                        raise Failure(f"{path}: pin {pin} of {name} cannot be read")
                    position += 1
                    pins[pin] = nets
                if tokens[position + 1] != ";":
                    raise Failure(f"{path}: instance {name} is not closed")
                position += 2
                if name in cells:
                    raise Failure(f"{path}: instance {name} appears twice")
                cells[name] = (master, pins)
    except (IndexError, ValueError):
        raise Failure(f"{path} ends inside a statement")
    if modules != 1 or ended != 1 or not cells:
        raise Failure(f"{path}: expected one flat module with instances")
    return cells, inputs, outputs


def is_output(master, pin):
    if STANDARD_CELL.search(master):
        return pin in OUTPUT_PINS
    return pin.endswith("_out")


# CLASSES
def unit_of(name, master):
    if not STANDARD_CELL.search(master):
        return MACROS
    return name.split("/", 1)[0] if "/" in name else None


def check_match(instances, cells, folder, netlist):
    missing = [name for name in cells if name not in instances]
    if missing:
        raise Failure(f"{len(missing)} netlist instances have no power in {folder}, first {missing[0]}")
    strangers = [name for name, row in instances.items() if name not in cells and not PHYSICAL.match(row[0])]
    if strangers:
        raise Failure(f"{len(strangers)} instances of {folder} are not in {netlist}, first {strangers[0]}")
    changed = [name for name, (master, _) in cells.items() if instances[name][0] != master]
    if changed:
        raise Failure(f"{changed[0]} is {cells[changed[0]][0]} in the netlist and {instances[changed[0]][0]} "
                      f"in the instance table")


def connect(cells, inputs):
    driver = {}
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            for net in nets:
                if net is None:
                    continue
                if is_output(master, pin):
                    if net in driver or net in inputs:
                        raise Failure(f"net {net} has more than one driver")
                    driver[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    return driver, loads


def trace_clocks(cells, inputs, driver):
    # Each clock pin is followed back through buffers and inverters to a clock gate's output or a clock port.
    tree = {}
    roots = {}
    for name, (master, pins) in cells.items():
        if SEQUENTIAL.match(master) or CLOCK_GATE.match(master):
            pin = "CLK"
        elif not STANDARD_CELL.search(master):
            pin = "clk"
        else:
            continue
        nets = pins.get(pin)
        if not nets or nets[0] is None:
            raise Failure(f"{name} has no clock net")
        net = nets[0]
        passed = []
        while True:
            if net in inputs:
                if net not in CLOCK_PORTS:
                    raise Failure(f"the clock of {name} comes from the port {net}")
                roots[name] = ("port", net)
                break
            if net not in driver:
                raise Failure(f"the clock net {net} of {name} has no driver")
            source, source_pin = driver[net]
            source_master, source_pins = cells[source]
            if CLOCK_GATE.match(source_master) and source_pin == "GCLK":
                roots[name] = ("gate", source)
                break
            if BUFFER.match(source_master) and source_pins.get("A"):
                passed.append(source)
                net = source_pins["A"][0]
                continue
            raise Failure(f"the clock of {name} reaches {source} ({source_master}), neither a buffer nor a gate")
        kind, source = roots[name]
        tree.update((buffer, "gated" if kind == "gate" else f"ungated_{source}") for buffer in passed)
    return tree, roots


def is_logic(master):
    return bool(STANDARD_CELL.search(master)) and not SEQUENTIAL.match(master) and not CLOCK_GATE.match(master)


def functional_pin(master, pin):
    if not STANDARD_CELL.search(master):
        return pin != "clk"
    if CLOCK_GATE.match(master):
        return pin == "ENA"
    return pin == "D"


class Loads:
    # Logic without a unit in its name is shared among the units whose flip-flop D pins, clock gate enables
    # and macro inputs it reaches, by the number of those instances. Scan inputs are left out, since a chain
    # link crosses units.
    def __init__(self, cells, outputs, loads):
        self.cells = cells
        self.outputs = outputs
        self.loads = loads
        self.bits = {}
        self.masks = defaultdict(int)
        self.reach = {}

    def endpoint(self, key, unit):
        if key not in self.bits:
            self.bits[key] = 1 << len(self.bits)
            self.masks[unit] |= self.bits[key]
        return self.bits[key]

    def fanout(self, name):
        master, pins = self.cells[name]
        return [net for pin, nets in pins.items() if is_output(master, pin) for net in nets if net]

    def reached(self, start):
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in self.reach:
                continue
            if not expanded:
                stack.append((name, True))
                stack += [(load, False) for net in self.fanout(name) for load, _ in self.loads.get(net, ())
                          if load not in self.reach and is_logic(self.cells[load][0])]
                continue
            mask = 0
            for net in self.fanout(name):
                if net in self.outputs:
                    mask |= self.endpoint(("port", net), OUTPUT_PORTS)
                for load, pin in self.loads.get(net, ()):
                    load_master = self.cells[load][0]
                    if is_logic(load_master):
                        if load not in self.reach:
                            raise Failure(f"a combinational loop runs through {name} and {load}")
                        mask |= self.reach[load]
                    elif functional_pin(load_master, pin):
                        unit = unit_of(load, load_master)
                        unit = "u_banks" if unit == MACROS else unit or "(no unit)"
                        mask |= self.endpoint(("cell", load), unit)
            self.reach[name] = mask
        return self.reach[start]

    def shares(self, name):
        mask = self.reached(name)
        counts = {unit: (mask & bits).bit_count() for unit, bits in self.masks.items()}
        total = sum(counts.values())
        return {unit: number / total for unit, number in counts.items() if number}


def cell_class(name, master, tree, roots):
    if SPARE.match(name):
        return "spare"
    if not STANDARD_CELL.search(master):
        return "macro"
    if CLOCK_GATE.match(master):
        return "gate"
    if SEQUENTIAL.match(master):
        kind, source = roots[name]
        return "gated" if kind == "gate" else f"ungated_{source}"
    if name in tree:
        return "clock"
    if HOLD.match(name) and BUFFER.match(master):
        return "hold"
    return "logic"


def group_of(name, kind):
    if kind in ("physical", "spare", "clock", "hold"):
        return kind
    if PORT_BUFFER.match(name):
        return "port"
    if SCAN_ENABLE.match(name):
        return "scan"
    return None


def zero():
    return [0.0, 0.0, 0.0, 0.0, 0.0]


def add(row, internal, switching, leakage, share=1.0):
    row[0] += share
    row[1] += internal * share
    row[2] += switching * share
    row[3] += leakage * share
    row[4] += (internal + switching + leakage) * share


def analyse(folder, netlist, config):
    label, figures = read_figures(folder)
    instances = read_instances(folder)
    cells, inputs, outputs = read_netlist(netlist)
    added_mw = read_macro_power(config)
    check_match(instances, cells, folder, netlist)
    driver, loads = connect(cells, inputs)
    tree, roots = trace_clocks(cells, inputs, driver)
    functional = Loads(cells, outputs, loads)

    # TOTALS
    units = defaultdict(lambda: {"named": zero(), "traced": zero()})
    groups = defaultdict(zero)
    classes = defaultdict(zero)
    registers = defaultdict(lambda: defaultdict(zero))
    spare_registers = zero()
    branches = defaultdict(zero)
    for name, (master, *power) in instances.items():
        kind = cell_class(name, master, tree, roots) if name in cells else "physical"
        unit = unit_of(name, master)
        group = group_of(name, kind)
        add(classes[kind], *power)
        if kind == "spare" and SEQUENTIAL.match(master):
            add(spare_registers, *power)
        if kind in ("gated", "ungated_clk", "ungated_ring_clk"):
            add(registers[unit or "(no unit)"][kind], *power)
        if kind == "clock":
            add(branches[tree[name]], *power)
        if unit and kind != "spare":
            add(units[unit]["named"], *power)
        elif group:
            add(groups[group], *power)
        else:
            shares = functional.shares(name)
            if not shares:
                add(groups["unloaded"], *power)
            for owner, share in shares.items():
                add(groups["outputs"] if owner == OUTPUT_PORTS else units[owner]["traced"], *power, share)

    # MACRO POWER OF THE LIMITS
    macros = defaultdict(int)
    for master, _ in cells.values():
        if not STANDARD_CELL.search(master):
            macros[master] += 1
    added = sum(number * added_mw.get(master, 0.0) for master, number in macros.items())
    classes["macro_added"] = [sum(macros.values()), 0.0, 0.0, 0.0, added]
    units[MACROS]["named"][4] += added
    return {
        "label": label, "figures": figures, "instances": instances, "units": units, "groups": groups,
        "classes": classes, "registers": registers, "spare_registers": spare_registers, "branches": branches,
        "added": added,
        "macros": dict(macros), "added_mw": added_mw,
    }


# CHECKS
def check_totals(result):
    figures = result["figures"]
    power = figures["power_mw"]
    failures = []
    sums = [0.0, 0.0, 0.0]
    for _, internal, switching, leakage in result["instances"].values():
        sums[0] += internal
        sums[1] += switching
        sums[2] += leakage
    for key, value in zip(("internal_power_mw", "switching_power_mw", "leakage_power_mw"), sums):
        if abs(value - figures[key]) > TOLERANCE_MW:
            failures.append(f"{key} is {figures[key]:.3f} mW and the instances give {value:.3f} mW")
    by_unit = (sum(row["named"][4] + row["traced"][4] for row in result["units"].values())
               + sum(row[4] for row in result["groups"].values()))
    by_class = sum(row[4] for row in result["classes"].values())
    for what, value in (("units", by_unit), ("classes", by_class), ("cells and added macro power",
                                                                   sum(sums) + result["added"])):
        if abs(value - power) > TOLERANCE_MW:
            failures.append(f"the {what} add up to {value:.3f} mW, not power_mw {power:.3f} mW")
    macros = result["classes"]["macro"][4] + result["added"]
    if abs(macros - figures["macro_power_mw"]) > TOLERANCE_MW:
        failures.append(f"the macros give {macros:.3f} mW, not macro_power_mw {figures['macro_power_mw']:.3f} mW")
    return failures


# TABLES
def table(headings, rows, title):
    cells = [headings] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(value.ljust(width) if column == 0 else value.rjust(width)
                         for column, (value, width) in enumerate(zip(row, widths))).rstrip()

    print(title)
    print("-" * len(title))
    print()
    print(rule)
    print(line(headings))
    print(rule)
    for row in cells[1:]:
        print(line(row))
    print(rule)
    print()


def milliwatts(value):
    return f"{value:.3f}"


def count(value):
    return f"{value:.0f}" if abs(value - round(value)) < 0.05 else f"{value:.1f}"


def difference(value, digits=3):
    value = round(value, digits)
    return f"{value + 0.0:+.{digits}f}"


def share(value, power):
    return f"{100.0 * value / power:.1f}"


def figure_rows(result):
    figures = result["figures"]
    rows = []
    for key, unit in FIGURES:
        value = figures[key]
        if unit == "mW":
            rows.append((key, milliwatts(value), share(value, figures["power_mw"])))
        else:
            rows.append((key, f"{value:.2f} {unit}", ""))
    return rows


def unit_rows(result):
    power = result["figures"]["power_mw"]
    rows = []
    names = [name for name in UNIT_ORDER if name in result["units"]]
    names += sorted(name for name in result["units"] if name not in UNIT_ORDER and name != MACROS)
    names.append(MACROS)
    for name in names:
        row = result["units"][name]
        total = row["named"][4] + row["traced"][4]
        rows.append((name, count(row["named"][0]), milliwatts(row["named"][4]), count(row["traced"][0]),
                     milliwatts(row["traced"][4]), milliwatts(total), share(total, power)))
    for key, label in GROUPS:
        row = result["groups"].get(key)
        if row:
            rows.append((label, count(row[0]), milliwatts(row[4]), "", "", milliwatts(row[4]), share(row[4], power)))
    return rows


def class_rows(result):
    power = result["figures"]["power_mw"]
    rows = []
    for key, label in CLASSES:
        row = result["classes"].get(key, zero())
        parts = [milliwatts(value) for value in row[1:4]] if key != "macro_added" else ["", "", ""]
        rows.append((label, count(row[0]), *parts, milliwatts(row[4]), share(row[4], power)))
    return rows


def register_rows(result):
    rows = []
    names = [name for name in UNIT_ORDER if name in result["registers"]]
    names += sorted(name for name in result["registers"] if name not in UNIT_ORDER)
    for name in names:
        row = result["registers"][name]
        cells = []
        for key in ("gated", "ungated_clk", "ungated_ring_clk"):
            entry = row.get(key)
            cells += [count(entry[0]), milliwatts(entry[4])] if entry else ["0", "0.000"]
        rows.append((name, *cells))
    return rows


def branch_rows(result):
    power = result["figures"]["power_mw"]
    labels = [("gated", "behind a clock gate"), ("ungated_clk", "clk to gates, macros and ungated flip-flops"),
              ("ungated_ring_clk", "ring_clk")]
    rows = []
    for key, label in labels:
        row = result["branches"].get(key, zero())
        rows.append((label, count(row[0]), *[milliwatts(value) for value in row[1:5]], share(row[4], power)))
    return rows


def group_rows(result):
    # The sign-off groups its figure as clock network, sequential, combinational and macro cells.
    def total(*keys):
        return sum(result["classes"].get(key, zero())[4] for key in keys)

    spare_registers = result["spare_registers"][4]
    groups = [
        ("clock_power_mw", total("clock", "gate")),
        ("sequential_power_mw", total("gated", "ungated_clk", "ungated_ring_clk") + spare_registers),
        ("combinational_power_mw", total("logic", "hold", "spare") - spare_registers),
        ("macro_power_mw", total("macro", "macro_added")),
    ]
    return [(key, milliwatts(result["figures"][key]), milliwatts(value), difference(value - result["figures"][key]))
            for key, value in groups]


def print_single(result):
    label = result["label"]
    table(["figure", "value", "% of power"], figure_rows(result), f"Power figures of {label}")
    table(["unit", "named cells", "mW", "traced cells", "mW", "total mW", "% of power"], unit_rows(result),
          f"Power by unit of {label}")
    table(["class", "cells", "internal", "switching", "leakage", "total mW", "% of power"], class_rows(result),
          f"Power by class of {label}")
    table(["unit", "gated", "mW", "ungated clk", "mW", "ring_clk", "mW"], register_rows(result),
          f"Flip-flops by clock of {label}")
    table(["branch", "cells", "internal", "switching", "leakage", "total mW", "% of power"], branch_rows(result),
          f"Clock-tree buffers and inverters of {label} by branch")
    table(["figure", "sign-off", "classes", "difference"], group_rows(result),
          f"Sign-off groups against the classes of {label}")


def print_compare(first, second):
    def joined(rows_first, rows_second, column):
        first_of = {row[0]: row[column] for row in rows_first}
        second_of = {row[0]: row[column] for row in rows_second}
        names = list(first_of) + [name for name in second_of if name not in first_of]
        rows = []
        for name in names:
            values = [first_of.get(name, ""), second_of.get(name, "")]
            numbers = [float(value.split()[0]) if value else 0.0 for value in values]
            rows.append((name, *values, difference(numbers[1] - numbers[0])))
        return rows

    labels = [first["label"], second["label"], "difference"]
    table(["figure", *labels], joined(figure_rows(first), figure_rows(second), 1), "Power figures")
    table(["unit (total mW)", *labels], joined(unit_rows(first), unit_rows(second), 5), "Power by unit")
    table(["class (total mW)", *labels], joined(class_rows(first), class_rows(second), 5), "Power by class")
    cell_counts = joined(class_rows(first), class_rows(second), 1)
    table(["class (cells)", *labels], [(*row[:3], difference(float(row[3]), 0)) for row in cell_counts],
          "Cells by class")
    table(["clock-tree branch (total mW)", *labels], joined(branch_rows(first), branch_rows(second), 5),
          "Clock-tree buffers and inverters by branch")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path, help="out folder of the power check")
    parser.add_argument("netlist", type=Path, help="final Verilog netlist of the layout")
    parser.add_argument("--config", type=Path, required=True, help="sign-off configuration, for power.macro_mw")
    parser.add_argument("--compare", nargs=2, type=Path, metavar=("OTHER_FOLDER", "OTHER_NETLIST"))
    parser.add_argument("--compare-config", type=Path, help="configuration of the other design, else --config")
    arguments = parser.parse_args()

    try:
        results = [analyse(arguments.folder, arguments.netlist, arguments.config)]
        if arguments.compare:
            results.append(analyse(*arguments.compare, arguments.compare_config or arguments.config))
    except Failure as error:
        print(f"FAIL power breakdown: {error}")
        sys.exit(1)

    failures = []
    for result in results:
        failures += [f"{result['label']}: {text}" for text in check_totals(result)]
    if len(results) == 1:
        print_single(results[0])
    else:
        print_compare(*results)
    for text in failures:
        print(f"FAIL power breakdown: {text}")
    if failures:
        sys.exit(1)
    for result in results:
        print(f"PASS power breakdown: units and classes of {result['label']} add up to power_mw "
              f"{result['figures']['power_mw']:.3f} mW within {TOLERANCE_MW} mW")


if __name__ == "__main__":
    main()
