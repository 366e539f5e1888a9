#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
import tomllib
from pathlib import Path

DESIGN = "trogon_psw"
INTERFACES = ("inv_", "corr_", "cmd_", "out_", "ring_")


class Failure(Exception):
    pass


# ARRIVALS
NUMBER = r"-?\d+(?:\.\d+)?"
ARRIVAL_LINES = {
    "corner": re.compile(r"corner (\w+)"),
    "clock": re.compile(rf"clock (\S+) slew ({NUMBER}) ({NUMBER})"),
    "port": re.compile(rf"port (\w+) (input|output) (\S+) slew ({NUMBER}) ({NUMBER})"),
    "register": re.compile(rf"register (\w+) (\S+) ({NUMBER}) (\S+)"),
    "end": re.compile(r"end ports (\d+) registers (\d+)"),
}


def read_arrivals(path, corner):
    if not path.is_file():
        raise Failure(f"no arrivals {path}")
    clocks, ports, registers, end = {}, {}, {}, None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        kind = line.split(" ", 1)[0]
        found = ARRIVAL_LINES[kind].fullmatch(line) if kind in ARRIVAL_LINES else None
        if not found or end is not None or (number == 1) != (kind == "corner"):
            raise Failure(f"{path} line {number} cannot be parsed: {line!r}")
        if kind == "corner" and found[1] != corner:
            raise Failure(f"{path} is of corner {found[1]}, not {corner}")
        elif kind == "clock":
            clocks[found[1]] = {"rise": float(found[2]), "fall": float(found[3])}
        elif kind == "port":
            interface, direction, name = found[1], found[2], found[3]
            if name in ports:
                raise Failure(f"{path} line {number} gives port {name} a second time")
            ports[name] = {"interface": interface, "direction": direction,
                           "rise": float(found[4]), "fall": float(found[5])}
        elif kind == "register":
            registers.setdefault(found[1], {}).setdefault(found[2], []).append((float(found[3]), found[4]))
        elif kind == "end":
            end = (int(found[1]), int(found[2]))
    if end is None:
        raise Failure(f"{path} ends before its end line")
    counted = (len(ports), sum(len(pins) for clocks_of in registers.values() for pins in clocks_of.values()))
    if counted != end:
        raise Failure(f"{path} holds {counted[0]} ports and {counted[1]} registers, its end line says {end}")
    for interface in INTERFACES:
        if not any(port["interface"] == interface for port in ports.values()):
            raise Failure(f"{path}: interface {interface} has no ports")
        if interface not in registers:
            raise Failure(f"{path}: interface {interface} has no port registers")
    return clocks, ports, registers


# LIBERTY
# A small reader of groups, simple attributes and complex attributes. Anything else stops it with the line.
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\\n]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind, self.arguments, self.attributes, self.groups = kind, arguments, {}, []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(path):
    text = path.read_text()
    line, position = 1, 0
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found:
            raise Failure(f"{path} line {line} cannot be parsed")
        value = found.group()
        if not (value.isspace() or value.startswith("/*") or value == "\\\n"):
            yield value.strip('"') if value.startswith('"') else value, line
        line += value.count("\n")
        position = found.end()


def read_liberty(path):
    if not path.is_file():
        raise Failure(f"no view {path}")
    stream = tokens(path)
    stack, top = [], None

    def take():
        try:
            return next(stream)
        except StopIteration:
            raise Failure(f"{path} ends inside a group") from None

    def arguments(line):
        values = []
        while True:
            value, line = take()
            if value == ")":
                return values
            if value != ",":
                values.append(value)

    for value, line in stream:
        if value == "}":
            if not stack:
                raise Failure(f"{path} line {line} cannot be parsed: '}}' outside a group")
            top = stack.pop()
            continue
        if value in {"(", ")", "{", ":", ";", ","}:
            raise Failure(f"{path} line {line} cannot be parsed: {value!r}")
        mark, _ = take()
        if mark == ":":
            parts = []
            while True:
                part, _ = take()
                if part == ";":
                    break
                parts.append(part)
            if not stack or not parts:
                raise Failure(f"{path} line {line} cannot be parsed: attribute {value}")
            stack[-1].attributes[value] = " ".join(parts)
        elif mark == "(":
            values = arguments(line)
            after, _ = take()
            if after == "{":
                group = Group(value, values)
                if stack:
                    stack[-1].groups.append(group)
                stack.append(group)
            elif after == ";" and stack:
                stack[-1].attributes[value] = values
            else:
                raise Failure(f"{path} line {line} cannot be parsed: {value}(...) {after}")
        else:
            raise Failure(f"{path} line {line} cannot be parsed: {value} {mark}")
    if stack:
        raise Failure(f"{path} ends inside its {stack[-1].kind} group")
    if top is None or top.kind != "library":
        raise Failure(f"{path} holds no library")
    return top


def numbers(values, path):
    try:
        return [[float(item) for item in row.split(",")] for row in values]
    except ValueError:
        raise Failure(f"{path}: a table holds a value that is no number") from None


def interpolate(axis, point):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    return index, index + 1, (point - axis[index]) / (axis[index + 1] - axis[index])


# A table's value at the given point, linear between its indices and beyond them.
def table_value(table, templates, point, path):
    template = templates.get(table.arguments[0], {}) if table.arguments else {}
    rows = numbers(table.attributes.get("values", []), path)
    if not rows:
        raise Failure(f"{path}: a table of {table.kind} has no values")
    if table.arguments == ["scalar"] or len(rows) == 1 and len(rows[0]) == 1:
        return rows[0][0]
    variables = [template.get(f"variable_{axis}") for axis in (1, 2)]
    indices = [table.attributes.get(f"index_{axis}", template.get(f"index_{axis}")) for axis in (1, 2)]
    indices = [numbers(index, path)[0] if index else None for index in indices]
    if not indices[0] or not variables[0]:
        raise Failure(f"{path}: a table of {table.kind} has no index")
    if indices[1] is None:
        rows = [[value] for value in rows[0]]
        indices[1], variables[1] = [0.0], None
    if len(rows) != len(indices[0]) or any(len(row) != len(indices[1]) for row in rows):
        raise Failure(f"{path}: a table of {table.kind} does not fit its indices")
    if variables[0] not in point or variables[1] is not None and variables[1] not in point:
        raise Failure(f"{path}: a table of {table.kind} is indexed by {variables}, which this script cannot set")
    first = interpolate(indices[0], point[variables[0]])
    second = interpolate(indices[1], point.get(variables[1], 0.0))
    low = rows[first[0]][second[0]] + second[2] * (rows[first[0]][second[1]] - rows[first[0]][second[0]])
    high = rows[first[1]][second[0]] + second[2] * (rows[first[1]][second[1]] - rows[first[1]][second[0]])
    return low + first[2] * (high - low)


def pins_of(group):
    for child in group.groups:
        if child.kind == "pin":
            yield child
        elif child.kind == "bus":
            yield from pins_of(child)


# ARCS
# Setup and hold are read at the clock's and the pin's slews, clock to output at the clock's slew and the
# load of the limits. The early and late groups of an output are both taken, so the latest and earliest
# clock to output come from whichever group holds them.
def interface_arcs(path, clocks, ports, load):
    library = read_liberty(path)
    templates = {group.arguments[0]: {name: value for name, value in group.attributes.items()}
                 for group in library.children("lu_table_template")}
    cells = [cell for cell in library.children("cell") if cell.arguments == [DESIGN]]
    if len(cells) != 1:
        raise Failure(f"{path} has no cell {DESIGN}")
    pins = {pin.arguments[0]: pin for pin in pins_of(cells[0])}
    arcs = {}
    for name, port in sorted(ports.items()):
        if name not in pins:
            raise Failure(f"{path} has no pin {name}")
        figures = arcs.setdefault(port["interface"], {})
        kinds = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "output"}
        seen = set()
        for timing in pins[name].children("timing"):
            kind = kinds.get(timing.attributes.get("timing_type"))
            if kind is None or (kind == "output") != (port["direction"] == "output"):
                continue
            related = timing.attributes.get("related_pin")
            if related not in clocks:
                raise Failure(f"{path}: pin {name} has an arc from {related}, which is no clock of the arrivals")
            for table in timing.groups:
                if table.kind not in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                    continue
                edge = "rise" if "rise" in table.kind else "fall"
                point = {"related_pin_transition": clocks[related]["rise"],
                         "constrained_pin_transition": port[edge],
                         "input_net_transition": clocks[related]["rise"],
                         "total_output_net_capacitance": load}
                value = table_value(table, templates, point, path)
                seen.add(kind)
                if kind == "output":
                    update(figures, "latest", value, name, max)
                    update(figures, "earliest", value, name, min)
                else:
                    update(figures, kind, value, name, max)
        needed = {"output"} if port["direction"] == "output" else {"setup", "hold"}
        if needed - seen:
            raise Failure(f"{path}: pin {name} of {port['interface']} has no {' or '.join(sorted(needed - seen))} arc")
    for interface in INTERFACES:
        if not arcs.get(interface):
            raise Failure(f"{path}: interface {interface} has no arcs")
    capacitance = {}
    for clock in clocks:
        if clock not in pins or "capacitance" not in pins[clock].attributes:
            raise Failure(f"{path} has no capacitance of clock pin {clock}")
        capacitance[clock] = float(pins[clock].attributes["capacitance"])
    return arcs, capacitance


def update(figures, key, value, pin, pick):
    if key not in figures or pick(value, figures[key][0]) != figures[key][0]:
        figures[key] = (value, pin)


# BUDGETS
def budgets(path):
    limits = tomllib.loads(Path(path).read_text())
    found = {}
    for entry in limits.get("timing", {}).get("port", []):
        if "func" not in entry.get("modes", []):
            continue
        for interface in INTERFACES:
            if f"{interface}*" in entry.get("name", []):
                found[interface] = {key: entry[key] for key in ("input_ns", "output_ns") if key in entry}
    loads = [entry["load_ff"] for entry in limits.get("timing", {}).get("port", [])
             if entry.get("name") == ["*"] and "load_ff" in entry]
    missing = [interface for interface in INTERFACES if interface not in found]
    if missing or len(loads) != 1:
        raise Failure(f"{path} gives no func budget of {missing} or no single port load")
    return found, loads[0]


# TABLE
def release(arrivals, views, corners, load):
    figures = {}
    for corner in corners:
        clocks, ports, registers = read_arrivals(Path(arrivals) / f"arrivals_{corner}.txt", corner)
        arcs, capacitance = interface_arcs(Path(views) / f"{DESIGN}_{corner}.lib", clocks, ports, load)
        for interface in INTERFACES:
            rows = figures.setdefault((interface, corner), {})
            for clock, pins in sorted(registers[interface].items()):
                if clock not in clocks:
                    raise Failure(f"{arrivals}: registers of {interface} are on {clock}, which has no slew")
                times = [time for time, _ in pins]
                suffix = "" if len(registers[interface]) == 1 else f" on {clock}"
                rows[f"port registers on {clock}"] = (len(times), None)
                rows[f"arrival mean{suffix} (ps)"] = (sum(times) / len(times), None)
                rows[f"arrival min{suffix} (ps)"] = (min(times), None)
                rows[f"arrival max{suffix} (ps)"] = (max(times), None)
                rows[f"{clock} pin capacitance (fF)"] = (capacitance[clock], None)
                rows[f"{clock} slew at the pin, rise (ps)"] = (clocks[clock]["rise"], None)
            names = {"setup": "setup, worst input (ps)", "hold": "hold, worst input (ps)",
                     "latest": "clock to output, latest (ps)", "earliest": "clock to output, earliest (ps)"}
            for key, text in names.items():
                if key in arcs[interface]:
                    rows[text] = arcs[interface][key]
    return figures


def table(old, new, corners, limits, load, labels, sources):
    header = ("interface", "corner", "figure", labels[0], labels[1], "change", f"where, {labels[0]} / {labels[1]}")
    lines = []
    for interface in INTERFACES:
        for corner in corners:
            keys = list(dict.fromkeys(list(old[(interface, corner)]) + list(new[(interface, corner)])))
            for index, key in enumerate(keys):
                before = old[(interface, corner)].get(key)
                after = new[(interface, corner)].get(key)
                digits = 0 if key.startswith("port registers") else 2 if key.endswith("(fF)") else 1
                text = ["none" if not value else f"{value[0]:.{digits}f}" for value in (before, after)]
                change = f"{after[0] - before[0]:+.{digits}f}" if before and after else ""
                where = [value[1] if value and value[1] else "" for value in (before, after)]
                where = where[1] if where[0] == where[1] else " / ".join(where)
                first = index == 0
                lines.append((f"{interface}*" if first and corner == corners[0] else "",
                              corner if first else "", key, *text, change, where))
    widths = [max(len(row[column]) for row in [header, *lines]) for column in range(len(header))]
    rule = "  ".join("-" * width for width in widths)

    def render(row):
        cells = [row[column].rjust(widths[column]) if column in (3, 4, 5) else row[column].ljust(widths[column])
                 for column in range(len(row))]
        return "  ".join(cells).rstrip()

    output = [f"Port timing of {labels[1]} ({sources[1]}) against {labels[0]} ({sources[0]})", "",
              rule, render(header), rule]
    previous = None
    for row in lines:
        if row[0] and previous is not None:
            output.append("")
        output.append(render(row))
        previous = row
    output += [rule, ""]
    output.append("Arrivals are the late clock arrival at the clock pins of the registers that the interface's ports "
                  "capture into or launch from, on the flow's extraction. Arcs are the views' own values, with the "
                  "clock insertion in them, read at the slews that the constraints' driving cell gives each port "
                  f"and clock pin and at a load of {load:g} fF. The interface's worst pin is named beside each arc.")
    budget = []
    for interface in INTERFACES:
        parts = [f"{kind.split('_')[0]}s {values[0] * 1000:.0f} to {values[1] * 1000:.0f} ps"
                 for kind, values in limits[interface].items()]
        budget.append(f"{interface}* {' and '.join(parts)}")
    output.append("Budgets of mode func, counted from the mean clock arrival: " + ", ".join(budget) + ".")
    return "\n".join(output) + "\n"


def main():
    parser = argparse.ArgumentParser()
    for side in ("old", "new"):
        parser.add_argument(f"--{side}-label", required=True)
        parser.add_argument(f"--{side}-source", required=True)
        parser.add_argument(f"--{side}-arrivals", required=True)
        parser.add_argument(f"--{side}-views", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()
    output = Path(options.output)
    output.unlink(missing_ok=True)
    try:
        limits, load = budgets(options.limits)
        old = release(options.old_arrivals, options.old_views, options.corners, load)
        new = release(options.new_arrivals, options.new_views, options.corners, load)
    except Failure as failure:
        print(f"FAIL port timing: {failure}", file=sys.stderr)
        return 1
    output.write_text(table(old, new, options.corners, limits, load, (options.old_label, options.new_label),
                            (options.old_source, options.new_source)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
