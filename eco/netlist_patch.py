import argparse
import collections
import gzip
import re
import sys

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[\w\[\]\.$/]+)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


# NETLIST
# A netlist as the synthesis writes it: one cell a statement, every pin on a named net, no assign.

def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, outputs_of):
        text = open(path).read()
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        for direction, _, high, low, name in PORT.findall(text):
            bits = [name] if not high else [f"{name}[{n}]" for n in range(int(low), int(high) + 1)]
            (self.inputs if direction == "input" else self.outputs).update(bits)
        for master, name, body in CELL.findall(text):
            if master in ("module", "wire", "input", "output"):
                continue
            pins = {pin: clean(net) for pin, net in PIN.findall(body)}
            name = clean(name)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in outputs_of(master):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def registers(self):
        return {name for name, (master, _) in self.cells.items() if is_register(master)}


def is_register(master):
    return master.startswith(("DFF", "SDF", "ICG", "fakeram"))


def read_outputs(lef_paths):
    outputs = collections.defaultdict(set)
    for path in lef_paths:
        opener = gzip.open if path.endswith(".gz") else open
        macro = pin = None
        for line in opener(path, "rt"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and words[1] == "OUTPUT" and macro and pin:
                outputs[macro].add(pin)
    return outputs


# CONES
# The new registers and the changed ones take their fan-in from the 1.1 netlist, back to a register of 1.0,
# an input port or a tie cell. Gate and net names of the two netlists don't match, so every gate of a cone is
# copied; only registers are shared.

def copy_cones(new, start_nets, kept_registers, limit):
    copied = {}
    leaves = {}
    stack = list(start_nets)
    while stack:
        net = stack.pop()
        if net in leaves or net in new.inputs:
            leaves.setdefault(net, ("port", net))
            continue
        if net not in new.driver:
            sys.exit(f"net {net} of the 1.1 netlist has no driver")
        cell, pin = new.driver[net]
        master, pins = new.cells[cell]
        if is_register(master):
            kind = "kept" if cell in kept_registers else "added"
            if master.startswith(("ICG", "fakeram")) and kind == "added":
                sys.exit(f"{cell} is a new clock gate or macro, which the patch does not place")
            leaves[net] = (kind, cell, pin)
            continue
        if master.startswith("TIE"):
            leaves[net] = ("tie", master)
            continue
        if cell in copied:
            continue
        copied[cell] = (master, pins)
        if len(copied) > limit:
            sys.exit(f"more than {limit} gates in the cones: the patch is not an ECO")
        for input_pin, input_net in pins.items():
            if input_net != net and (cell, input_pin) in new.loads[input_net]:
                stack.append(input_net)
    return copied, leaves


def tainted_nets(new, added, outputs):
    # nets whose cones reach an added register
    stack = [net for name in added for pin, net in new.cells[name][1].items() if pin in outputs[new.cells[name][0]]]
    tainted = set()
    while stack:
        net = stack.pop()
        if net in tainted:
            continue
        tainted.add(net)
        for cell, pin in new.loads[net]:
            master, pins = new.cells[cell]
            if is_register(master):
                continue
            stack.extend(n for p, n in pins.items() if p in outputs[master])
    return tainted


def cone_registers(new, net, kept_registers):
    # registers of the 1.1 netlist that a net's cone reaches
    found = set()
    seen = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net in seen or net in new.inputs:
            continue
        seen.add(net)
        cell, _ = new.driver[net]
        master, pins = new.cells[cell]
        if is_register(master) or master.startswith("TIE"):
            found.add(cell)
            continue
        stack.extend(n for p, n in pins.items() if (cell, p) in new.loads[n])
    return found


# TCL DATA

def tcl_list(items):
    return "{" + " ".join(tcl_word(item) for item in items) + "}"


def tcl_word(item):
    if isinstance(item, dict):
        return tcl_list([word for pair in sorted(item.items()) for word in pair])
    if isinstance(item, (list, tuple)):
        return tcl_list(item)
    text = str(item)
    if text and not re.search(r"[\s{}\[\]$\\;\"]", text):
        return text
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="1.0 netlist from synthesis")
    parser.add_argument("new", help="1.1 netlist from synthesis")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=int, default=1000)
    parser.add_argument("--tcl", required=True)
    arguments = parser.parse_args()

    outputs = read_outputs(arguments.lef)
    old = Netlist(arguments.old, lambda master: outputs[master])
    new = Netlist(arguments.new, lambda master: outputs[master])

    old_registers = old.registers()
    new_registers = new.registers()
    removed = old_registers - new_registers
    if removed:
        sys.exit(f"1.1 drops registers of 1.0, which an additive ECO cannot do: {sorted(removed)[:5]}")
    added = sorted(new_registers - old_registers)
    if old.inputs != new.inputs or old.outputs != new.outputs:
        sys.exit("the ports differ between 1.0 and 1.1")

    # Outputs and kept registers whose cones reach an added register change function.
    tainted = tainted_nets(new, added, outputs)
    changed = []
    for name in sorted(old_registers):
        master, pins = new.cells[name]
        for pin, net in pins.items():
            if pin not in outputs[master] and pin not in ("CLK", "SE", "SI") and net in tainted:
                changed.append((name, pin, net))
    for port in sorted(new.outputs):
        if port in tainted:
            sys.exit(f"output {port} reads a new register, which the patch does not handle")

    starts = [net for name in added for pin, net in new.cells[name][1].items()
              if pin not in outputs[new.cells[name][0]] and pin != "CLK"]
    starts += [net for _, _, net in changed]
    copied, leaves = copy_cones(new, starts, old_registers, arguments.limit)

    # A changed register keeps its 1.0 input while every added register of its cone holds 0, and takes
    # the copied 1.1 cone otherwise. The equivalence of the result with the 1.1 netlist is proved apart.
    selects = []
    for name, pin, net in changed:
        reached = sorted(cone_registers(new, net, old_registers).intersection(added))
        selects.append((name, pin, net, reached))

    # Each added register is clocked from the leaf of the kept register nearest to it by name and clock.
    siblings = []
    for name in added:
        master, pins = new.cells[name]
        clock = pins["CLK"]
        same_clock = [cell for cell, pin in new.loads[clock] if cell in old_registers and pin == "CLK"]
        if not same_clock:
            sys.exit(f"{name}: no register of 1.0 on its clock {clock}")
        stem = re.sub(r"\$.*$", "", name)
        best = max(same_clock, key=lambda cell: (len(common_prefix(stem, cell)), cell))
        siblings.append((name, best))

    with open(arguments.tcl, "w") as stream:
        stream.write("# generated by eco/netlist_patch.py from the 1.0 and 1.1 netlists of synthesis\n")
        stream.write(f"set patch_added {tcl_list([(n, new.cells[n][0], new.cells[n][1]) for n in added])}\n")
        stream.write(f"set patch_siblings {tcl_list(siblings)}\n")
        stream.write(f"set patch_gates {tcl_list([(n, m, p) for n, (m, p) in sorted(copied.items())])}\n")
        stream.write(f"set patch_leaves {tcl_list([(net,) + leaf for net, leaf in sorted(leaves.items())])}\n")
        stream.write(f"set patch_changed {tcl_list(selects)}\n")

    print(f"registers added {len(added)}, changed {len(changed)}, gates copied {len(copied)}, "
          f"leaf nets {len(leaves)}")
    for name, pin, net, reached in selects:
        print(f"changed {name}/{pin}: selected by {' '.join(reached)}")
    for name, sibling in siblings:
        print(f"added {name}: clock and chain beside {sibling}")


def common_prefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return first[:length]


if __name__ == "__main__":
    main()
