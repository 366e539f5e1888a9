#!/usr/bin/env python3

import argparse
import json
import re

MACRO = "fakeram_256x64"
GATE = "ICGx1_ASAP7_75t_R"
GATE_SIZES = re.compile(r"ICGx[0-9p]+(DC)?_ASAP7_75t_R")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", default="trogon_psw")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE: an input held at 0 or 1")
    args = parser.parse_args()

    design = json.load(open(args.source))
    module = design["modules"][args.top]
    cells = module["cells"]
    ports = module["ports"]
    netnames = module["netnames"]
    clock = ports[args.clock]["bits"][0]
    next_bit = 1 + max(bit for net in netnames.values() for bit in net["bits"] if isinstance(bit, int))

    def new_bits(count):
        nonlocal next_bit
        next_bit += count
        return list(range(next_bit - count, next_bit))

    def logic(name, kind, inputs, width=1):
        output = new_bits(width)
        pins = dict(zip("AB", inputs))
        parameters = {"Y_WIDTH": width}
        for pin, bits in pins.items():
            parameters.update({f"{pin}_SIGNED": 0, f"{pin}_WIDTH": len(bits)})
        cells[name] = {
            "hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
            "port_directions": dict({pin: "input" for pin in pins}, Y="output"),
            "connections": dict(pins, Y=output),
        }
        return output

    def select(name, when, bits):
        output = new_bits(len(bits))
        cells[name] = {
            "hide_name": 1, "type": "$mux", "parameters": {"WIDTH": len(bits)}, "attributes": {},
            "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
            "connections": {"A": ["0"] * len(bits), "B": bits, "S": when, "Y": output},
        }
        return output

    def port(name, direction, bits):
        ports[name] = {"direction": direction, "bits": bits}
        netnames[name] = {"hide_name": 0, "bits": bits, "attributes": {}}

    # HELD INPUTS
    # Every reader of a held input takes the constant in its place, and the port stays, unread.
    held = {}
    for rule in args.hold:
        name, value = rule.split("=", 1)
        if value not in ("0", "1") or name not in ports:
            raise SystemExit(f"cannot hold {rule}")
        held.update({bit: value for bit in ports[name]["bits"]})
    for cell in cells.values():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input":
                cell["connections"][pin] = [held.get(bit, bit) for bit in bits]

    # CLOCK GATES
    # Every size of the gate has the function of the x1 cell, which the cutting step knows.
    gates = {}
    for cell in cells.values():
        if GATE_SIZES.fullmatch(cell["type"]):
            cell["type"] = GATE
            pins = cell["connections"]
            gates[pins["GCLK"][0]] = (pins["CLK"], pins["ENA"], pins["SE"])

    # MACROS
    # The memory array is not kept. The word read at an access comes from an input of the miter that both
    # designs share, which stands for equal contents of the two memories. That holds while both designs write
    # alike, so the access, address, write and write data of every macro are outputs that the miter compares.
    count = 0
    for name, cell in list(cells.items()):
        if cell["type"] != MACRO:
            continue
        pins = cell["connections"]
        label = re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")

        # A gated macro clock passes an edge when the gate's enable or test enable was high before it.
        source = pins["clk"]
        opened = ["1"]
        if source[0] in gates:
            source, enable, test_enable = gates[source[0]]
            opened = logic(f"{name}$opened", "$or", [enable, test_enable])
        if source != [clock]:
            raise SystemExit(f"{name}: the macro clock does not come from {args.clock}")

        access = logic(f"{name}$access", "$and", [opened, pins["ce_in"]])
        write = logic(f"{name}$write", "$and", [access, pins["we_in"]])
        word = new_bits(len(pins["rd_out"]))
        port(f"macro_word_{label}", "input", word)
        port(f"macro_access_{label}", "output", access)
        port(f"macro_write_{label}", "output", write)
        port(f"macro_address_{label}", "output", select(f"{name}$address", access, pins["addr_in"]))
        port(f"macro_data_{label}", "output", select(f"{name}$data", write, pins["wd_in"]))

        # The read register loads the word at every access, writes included.
        cells[f"{name}.rd_out"] = {
            "hide_name": 0, "type": "$dffe",
            "parameters": {"CLK_POLARITY": 1, "EN_POLARITY": 1, "WIDTH": len(word)}, "attributes": {},
            "port_directions": {"CLK": "input", "EN": "input", "D": "input", "Q": "output"},
            "connections": {"CLK": [clock], "EN": access, "D": word, "Q": pins["rd_out"]},
        }
        del cells[name]
        count += 1

    if count == 0:
        raise SystemExit(f"no {MACRO} found")

    # MEMORY WORDS
    # The words of a mapped memory carry a serial number that moves with any change of the source, so it is
    # dropped to pair the words of the two designs by name.
    renamed = 0
    for name in list(cells):
        plain = re.sub(r"^(\$memory\\.+\[\d+\])\$\d+$", r"\1", name)
        if plain != name:
            if plain in cells:
                raise SystemExit(f"{name}: {plain} is taken")
            cells[plain] = cells.pop(name)
            renamed += 1
    json.dump(design, open(args.target, "w"))
    print(f"{count} macros modelled, {len(gates)} clock gates, {renamed} memory words renamed, "
          f"held: {' '.join(args.hold) or 'none'}")


if __name__ == "__main__":
    main()
