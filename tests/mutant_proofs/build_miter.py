#!/usr/bin/env python3

import argparse
import json
import re


def logic_cell(kind, inputs, output):
    ports = {"A": inputs[0]}
    parameters = {"A_SIGNED": 0, "A_WIDTH": len(inputs[0]), "Y_WIDTH": len(output)}
    if len(inputs) > 1:
        ports["B"] = inputs[1]
        parameters.update({"B_SIGNED": 0, "B_WIDTH": len(inputs[1])})
    directions = {name: "input" for name in ports}
    ports["Y"] = output
    directions["Y"] = "output"
    return {"hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
            "port_directions": directions, "connections": ports}


def main():
    parser = argparse.ArgumentParser(fromfile_prefix_chars="@")
    parser.add_argument("gold")
    parser.add_argument("mutant")
    parser.add_argument("target")
    parser.add_argument("--top", default="trogon_psw")
    parser.add_argument("--free", action="append", default=[],
                        help="registers, by regular expression, that may differ at any time")
    parser.add_argument("--after", action="append", default=[],
                        help="REGEX=SIGNAL: registers equal in every cycle after one with the gold SIGNAL high")
    parser.add_argument("--when", action="append", default=[],
                        help="REGEX=SIGNAL: registers equal in every cycle with the gold SIGNAL high")
    parser.add_argument("--invariant", action="append", default=[],
                        help="'A & ~(B | C) -> D' over gold signals and monitors, NAME or NAME[BIT], asserted as well")
    parser.add_argument("--monitor", action="append", default=[],
                        help="NAME=EXPRESSION: a register of the miter, zero at the start, that takes the expression "
                             "over gold signals and monitors at each edge")
    parser.add_argument("--split", action="append", default=[],
                        help="NAME=WIDTH: a register cut into parts of WIDTH bits, NAME[HIGH:LOW], in both designs")
    parser.add_argument("--constant", action="append", default=[],
                        help="INPUT=VALUE: an input of both designs assumed to hold VALUE in every cycle")
    parser.add_argument("--share", action="store_true",
                        help="give both designs one copy of each register that is asserted equal, and assert "
                             "its next states equal instead")
    args = parser.parse_args()

    designs = {side: json.load(open(path))["modules"][args.top]
               for side, path in (("gold", args.gold), ("mutant", args.mutant))}
    gold, mutant = designs["gold"], designs["mutant"]

    inputs = {name: port for name, port in gold["ports"].items() if port["direction"] == "input"}
    mutant_inputs = {name: port for name, port in mutant["ports"].items() if port["direction"] == "input"}
    if {name: len(port["bits"]) for name, port in inputs.items()} != \
            {name: len(port["bits"]) for name, port in mutant_inputs.items()}:
        raise SystemExit("the two designs have different inputs")

    # SHARED INPUTS
    next_bit = [2]

    def fresh(count=1):
        bits = list(range(next_bit[0], next_bit[0] + count))
        next_bit[0] += count
        return bits

    ports = {}
    for name, port in inputs.items():
        ports[name] = {"direction": "input", "bits": fresh(len(port["bits"]))}

    # SPLIT REGISTERS
    for rule in args.split:
        name, width = rule.split("=", 1)
        width = int(width)
        for module in designs.values():
            cell_name = next(key for key in (name, f"$driver${name}") if key in module["cells"])
            cell = module["cells"].pop(cell_name)
            size = len(cell["connections"]["Q"])
            for low in range(0, size, width):
                high = min(low + width, size)
                part = dict(cell)
                part["parameters"] = dict(cell["parameters"], WIDTH=high - low)
                part["connections"] = {pin: (bits[low:high] if pin in ("D", "Q") else bits)
                                       for pin, bits in cell["connections"].items()}
                module["cells"][f"{name}[{high - 1}:{low}]"] = part

    # REGISTER PAIRS
    def registers(module):
        found = {}
        for name, cell in module["cells"].items():
            if cell["type"] in ("$dff", "$dffe"):
                found[re.sub(r"^\$driver\$", "", name)] = name
        return found

    gold_registers = registers(gold)
    mutant_registers = registers(mutant)
    free = [re.compile(pattern) for pattern in args.free]
    after = []
    for delay, rules in ((1, args.after), (0, args.when)):
        for rule in rules:
            pattern, condition = rule.split("=", 1)
            after.append((re.compile(pattern), (condition, delay)))

    kinds = {}
    for name in gold_registers:
        if name not in mutant_registers:
            kinds[name] = "one side"
        elif any(pattern.search(name) for pattern in free):
            kinds[name] = "free"
        elif any(pattern.search(name) for pattern, _ in after):
            kinds[name] = "after"
        else:
            kinds[name] = "equal"
    shared = {name for name, kind in kinds.items() if kind == "equal" and args.share}

    cells = {}
    netnames = {}
    maps = {}
    for side, module in designs.items():
        bit_map = {}
        if side == "mutant":
            for name in shared:
                gold_q = cells[f"gold/{gold_registers[name]}"]["connections"]["Q"]
                mutant_q = mutant["cells"][mutant_registers[name]]["connections"]["Q"]
                if len(gold_q) != len(mutant_q):
                    raise SystemExit(f"register {name} has two widths")
                for old, new in zip(mutant_q, gold_q):
                    bit_map[old] = new
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for old, new in zip(port["bits"], ports[name]["bits"]):
                    bit_map[old] = new

        def remap(bits, bit_map=bit_map):
            out = []
            for bit in bits:
                if isinstance(bit, str):
                    out.append(bit)
                else:
                    if bit not in bit_map:
                        bit_map[bit] = fresh()[0]
                    out.append(bit_map[bit])
            return out

        for name, cell in module["cells"].items():
            copy = dict(cell)
            copy["connections"] = {pin: remap(bits) for pin, bits in cell["connections"].items()}
            cells[f"{side}/{name}"] = copy
        for name, net in module["netnames"].items():
            netnames[f"{side}/{name}"] = {"hide_name": net.get("hide_name", 0), "bits": remap(net["bits"]),
                                          "attributes": {}}
        maps[side] = (module, remap)

    # PRODUCTS
    # A product of the mutant whose operands equal those of its twin in the frozen design is taken from
    # the twin. This changes no value, and it spares the solver from proving two multipliers equal.
    def products_by_register(side):
        loads = {}
        for name, cell in cells.items():
            if name.startswith(side + "/") and cell["type"] in ("$dff", "$dffe"):
                for index, bit in enumerate(cell["connections"]["D"]):
                    loads[bit] = (re.sub(r"^\$driver\$", "", name[len(side) + 1:]), index)
        found = {}
        for name, cell in cells.items():
            if name.startswith(side + "/") and cell["type"] == "$mul":
                key = loads.get(cell["connections"]["Y"][0])
                if key is not None:
                    found[key] = name
        return found

    gold_products = products_by_register("gold")
    congruent = 0
    for key, name in products_by_register("mutant").items():
        cell = cells[name]
        twin = cells.get(gold_products.get(key, ""))
        if twin is None or twin["parameters"] != cell["parameters"]:
            continue
        pins, twin_pins = cell["connections"], twin["connections"]
        own = fresh(len(pins["Y"]))
        same_a, same_b, same = fresh(), fresh(), fresh()
        cells[f"{name}$same_a"] = logic_cell("$eq", [pins["A"], twin_pins["A"]], same_a)
        cells[f"{name}$same_b"] = logic_cell("$eq", [pins["B"], twin_pins["B"]], same_b)
        cells[f"{name}$same"] = logic_cell("$and", [same_a, same_b], same)
        cells[f"{name}$pick"] = {
            "hide_name": 1, "type": "$mux", "parameters": {"WIDTH": len(own)}, "attributes": {},
            "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
            "connections": {"A": own, "B": twin_pins["Y"], "S": same, "Y": pins["Y"]},
        }
        pins["Y"] = own
        congruent += 1

    def signal(side, name):
        module, remap = maps[side]
        if name in module["ports"]:
            return remap(module["ports"][name]["bits"])
        if name in module["netnames"]:
            return remap(module["netnames"][name]["bits"])
        raise SystemExit(f"{side} has no signal {name}")

    assertions = []

    def assert_equal(label, left, right, guard=None):
        same = fresh()
        cells[f"{label}$eq"] = logic_cell("$eq", [left, right], same)
        check = same
        if guard is not None:
            check = fresh()
            cells[f"{label}$imply"] = logic_cell("$or", [[guard], same], check)
        cells[f"{label}$assert"] = {
            "hide_name": 0, "type": "$assert", "parameters": {}, "attributes": {},
            "port_directions": {"A": "input", "EN": "input"},
            "connections": {"A": check, "EN": ["1"]},
        }
        assertions.append(label)

    # EXPRESSIONS
    # Conditions, monitors and invariants are one-bit expressions of ~, &, | and parentheses over
    # gold signals, NAME, NAME[BIT] or NAME[HIGH:LOW], and monitors. A comparison (==, !=, <, <=, >, >=)
    # of two sums of vectors and unsigned constants is one bit as well. A sum keeps the width of its
    # widest vector and wraps as the RTL does.
    monitors = {}
    comparisons = {"==": "$eq", "!=": "$ne", "<": "$lt", "<=": "$le", ">": "$gt", ">=": "$ge"}

    def gate(kind, inputs, width=1):
        bits = fresh(width)
        cells[f"expression/{len(cells)}${kind[1:]}"] = logic_cell(kind, inputs, bits)
        return bits

    def vector(text):
        if text in monitors:
            return monitors[text]
        match = re.fullmatch(r"(.+?)(?:\[(\d+)(?::(\d+))?\])?", text)
        bits = signal("gold", match.group(1))
        if match.group(3):
            return bits[int(match.group(3)):int(match.group(2)) + 1]
        return [bits[int(match.group(2))]] if match.group(2) else bits

    def term(text):
        bit = vector(text)
        if len(bit) != 1:
            raise SystemExit(f"{text} is not one bit")
        return bit

    def sized(value, width):
        if isinstance(value, int):
            return [str((value >> index) & 1) for index in range(width)]
        return value + ["0"] * (width - len(value))

    def arithmetic(kind, left, right):
        widths = [len(value) for value in (left, right) if not isinstance(value, int)]
        if not widths:
            raise SystemExit("a sum needs a signal")
        width = max(widths)
        return gate(kind, [sized(left, width), sized(right, width)], width)

    def expression(text):
        tokens = re.findall(r"==|!=|<=|>=|[~&|()<>+\-]|[^\s~&|()<>=!+\-]+", text)
        position = [0]

        def peek():
            return tokens[position[0]] if position[0] < len(tokens) else None

        def take(token=None):
            found = peek()
            if found is None or (token is not None and found != token):
                raise SystemExit(f"cannot read '{text}'")
            position[0] += 1
            return found

        def either():
            value = both()
            while peek() == "|":
                take("|")
                value = gate("$or", [value, both()])
            return value

        def both():
            value = single()
            while peek() == "&":
                take("&")
                value = gate("$and", [value, single()])
            return value

        def operand():
            token = take()
            return int(token) if token.isdigit() else vector(token)

        def total():
            value = operand()
            while peek() in ("+", "-"):
                kind = "$add" if take() == "+" else "$sub"
                value = arithmetic(kind, value, operand())
            return value

        def single():
            if peek() == "~":
                take("~")
                return gate("$not", [single()])
            if peek() == "(":
                take("(")
                value = either()
                take(")")
                return value
            value = total()
            if peek() in comparisons:
                kind = comparisons[take()]
                right = total()
                width = max(len(side) for side in (value, right) if not isinstance(side, int))
                return gate(kind, [sized(value, width), sized(right, width)])
            if isinstance(value, int) or len(value) != 1:
                raise SystemExit(f"'{text}' is not one bit")
            return value

        value = either()
        if peek() is not None:
            raise SystemExit(f"cannot read '{text}'")
        return value

    # CONSTANT INPUTS
    # The input is held by an assumption at every step, the induction step included, and the miter is
    # otherwise the one built without the option.
    for rule in args.constant:
        name, value = (part.strip() for part in rule.split("=", 1))
        if name not in ports:
            raise SystemExit(f"no input {name}")
        bits = ports[name]["bits"]
        held = fresh()
        cells[f"constant/{name}$eq"] = logic_cell("$eq", [bits, sized(int(value, 0), len(bits))], held)
        cells[f"constant/{name}$assume"] = {
            "hide_name": 0, "type": "$assume", "parameters": {}, "attributes": {},
            "port_directions": {"A": "input", "EN": "input"},
            "connections": {"A": held, "EN": ["1"]},
        }

    # MONITORS
    # A monitor records a fact of the frozen design's past, so that an invariant can name it.
    for rule in args.monitor:
        name, _ = rule.split("=", 1)
        monitors[name.strip()] = fresh()
    for rule in args.monitor:
        name, text = (part.strip() for part in rule.split("=", 1))
        cells[f"monitor/{name}$dff"] = {
            "hide_name": 0, "type": "$dff", "parameters": {"CLK_POLARITY": 1, "WIDTH": 1},
            "attributes": {}, "port_directions": {"CLK": "input", "D": "input", "Q": "output"},
            "connections": {"CLK": ports["clk"]["bits"], "D": expression(text), "Q": monitors[name]},
        }
        netnames[f"monitor/{name}"] = {"hide_name": 0, "bits": monitors[name], "attributes": {}}

    # OUTPUTS
    for name, port in gold["ports"].items():
        if port["direction"] == "output":
            assert_equal(f"output/{name}", signal("gold", name), signal("mutant", name))

    # REGISTERS
    def next_state(label, cell):
        pins = cell["connections"]
        if cell["type"] == "$dff":
            return pins["D"]
        active_high = int(str(cell["parameters"].get("EN_POLARITY", "1")), 2) == 1
        value = fresh(len(pins["Q"]))
        cells[label] = {
            "hide_name": 1, "type": "$mux", "parameters": {"WIDTH": len(pins["Q"])}, "attributes": {},
            "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
            "connections": {"A": pins["Q"] if active_high else pins["D"], "B": pins["D"] if active_high else pins["Q"],
                            "S": pins["EN"], "Y": value},
        }
        return value

    delayed = {}
    counts = {"equal": 0, "shared": 0, "after": 0, "free": 0, "one side": 0}
    for name in sorted(gold_registers):
        kind = kinds[name]
        if kind in ("one side", "free"):
            counts[kind] += 1
            continue
        gold_cell = cells[f"gold/{gold_registers[name]}"]
        mutant_cell = cells[f"mutant/{mutant_registers[name]}"]
        if name in shared:
            # The mutant's copy is dropped, so only the next states are compared.
            del cells[f"mutant/{mutant_registers[name]}"]
            assert_equal(f"register/{name}", next_state(f"next/gold/{name}", gold_cell),
                         next_state(f"next/mutant/{name}", mutant_cell))
            counts["shared"] += 1
            continue
        left = gold_cell["connections"]["Q"]
        right = mutant_cell["connections"]["Q"]
        if len(left) != len(right):
            raise SystemExit(f"register {name} has two widths")
        if kind == "equal":
            assert_equal(f"register/{name}", left, right)
            counts["equal"] += 1
            continue
        rule, delay = next(condition for pattern, condition in after if pattern.search(name))
        key = (rule, delay)

        # A delayed condition is the gold signal of the cycle before, starting low.
        if key not in delayed:
            source = expression(rule)
            rule = re.sub(r"\s+", "", rule)
            if delay:
                past = fresh()[0]
                cells[f"past/{rule}$dff"] = {
                    "hide_name": 0, "type": "$dff", "parameters": {"CLK_POLARITY": 1, "WIDTH": 1},
                    "attributes": {}, "port_directions": {"CLK": "input", "D": "input", "Q": "output"},
                    "connections": {"CLK": ports["clk"]["bits"], "D": source, "Q": [past]},
                }
                netnames[f"past/{rule}"] = {"hide_name": 0, "bits": [past], "attributes": {}}
                source = [past]
            not_source = fresh()[0]
            cells[f"condition/{rule}/{delay}$not"] = logic_cell("$not", [source], [not_source])
            delayed[key] = not_source
        assert_equal(f"register/{name}", left, right, guard=delayed[key])
        counts["after"] += 1

    # INVARIANTS
    for number, rule in enumerate(args.invariant):
        premise, conclusion = rule.split("->")
        premise_bit, conclusion_bit = expression(premise), expression(conclusion)
        not_premise = fresh()
        cells[f"invariant/{number}$premise"] = logic_cell("$not", [premise_bit], not_premise)
        check = fresh()
        cells[f"invariant/{number}$imply"] = logic_cell("$or", [not_premise, conclusion_bit], check)
        cells[f"invariant/{number}$assert"] = {
            "hide_name": 0, "type": "$assert", "parameters": {}, "attributes": {},
            "port_directions": {"A": "input", "EN": "input"},
            "connections": {"A": check, "EN": ["1"]},
        }
        assertions.append(f"invariant/{number}")

    module = {"attributes": {"top": "00000000000000000000000000000001"}, "ports": ports, "cells": cells,
              "netnames": netnames}
    json.dump({"creator": "build_miter.py", "modules": {"miter": module}}, open(args.target, "w"))
    held = "".join(f", {rule.strip()} assumed" for rule in args.constant)
    print(f"{congruent} products taken from their twins, {len(assertions)} assertions: "
          + ", ".join(f"{count} {kind}" for kind, count in counts.items()) + held)


if __name__ == "__main__":
    main()
