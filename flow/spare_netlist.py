import argparse
import re
import sys

# ISLAND MIX
LOGIC = (
    ("inv_0", "INVx1_ASAP7_75t_R", ("A",), "Y"),
    ("inv_1", "INVx1_ASAP7_75t_R", ("A",), "Y"),
    ("buf_0", "BUFx2_ASAP7_75t_R", ("A",), "Y"),
    ("buf_1", "BUFx2_ASAP7_75t_R", ("A",), "Y"),
    ("nand_0", "NAND2x1_ASAP7_75t_R", ("A", "B"), "Y"),
    ("nand_1", "NAND2x1_ASAP7_75t_R", ("A", "B"), "Y"),
    ("nor_0", "NOR2x1_ASAP7_75t_R", ("A", "B"), "Y"),
    ("nor_1", "NOR2x1_ASAP7_75t_R", ("A", "B"), "Y"),
    ("aoi", "AOI22x1_ASAP7_75t_R", ("A1", "A2", "B1", "B2"), "Y"),
    ("oai", "OAI22x1_ASAP7_75t_R", ("A1", "A2", "B1", "B2"), "Y"),
    ("xor", "XOR2x1_ASAP7_75t_R", ("A", "B"), "Y"),
    ("hold", "HB1xp67_ASAP7_75t_R", ("A",), "Y"),
)
# The flow swaps every flip-flop for its scan twin (SDFHx1) after the floorplan.
FLOP = "DFFHQNx1_ASAP7_75t_R"
TIE_LOW = "TIELOx1_ASAP7_75t_R"
TIE_HIGH = "TIEHIx1_ASAP7_75t_R"
CLOCK_PORTS = ("clk", "ring_clk")


def read_islands(path):
    islands = []
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) < 5:
            sys.exit(f"{path}: too few fields in '{line}'")
        island, x, y, kind = int(fields[0]), float(fields[1]), float(fields[2]), fields[3]
        if island != len(islands):
            sys.exit(f"{path}: island {island} out of order")
        clocks = [tuple(source.split("/", 1)) for source in fields[4:]]
        if not 1 <= len(clocks) <= 2:
            sys.exit(f"{path}: island {island} has {len(clocks)} flip-flops, not one or two")
        islands.append((island, x, y, kind, clocks))
    if not islands:
        sys.exit(f"{path}: no islands")
    return islands


def gate_outputs(netlist):
    # Clock gate instance name -> net on its GCLK pin.
    outputs = {}
    pattern = re.compile(r"^\s*ICGx\w+\s+\\?(\S+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(netlist):
        pin = re.search(r"\.GCLK\(\s*([^)\s]+)\s*\)", match.group(2))
        if pin:
            outputs[match.group(1)] = pin.group(1)
    return outputs


def clock_net(port, gate, outputs, island):
    if port not in CLOCK_PORTS:
        sys.exit(f"island {island}: unknown clock port {port}")
    if gate == "ungated":
        return port
    if gate not in outputs:
        sys.exit(f"island {island}: no clock gate {gate} in the netlist")
    return outputs[gate]


def instance(master, name, pins):
    connections = ",\n".join(f"    .{pin}({net})" for pin, net in pins)
    return f"  {master} {name} (\n{connections}\n  );\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("islands")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    netlist = open(arguments.netlist).read()
    if netlist.count("endmodule") != 1:
        sys.exit(f"{arguments.netlist}: expected one flat module")
    if re.search(r"\bspare_\d+_", netlist):
        sys.exit(f"{arguments.netlist}: holds spare cells already")
    outputs = gate_outputs(netlist)
    islands = read_islands(arguments.islands)

    wires = []
    cells = []
    flops = 0
    for island, x, y, kind, clocks in islands:
        prefix = f"spare_{island}_"
        low = f"{prefix}low"
        wires.append(low)
        cells.append(instance(TIE_LOW, f"{prefix}tie_low", [("L", low)]))
        cells.append(instance(TIE_HIGH, f"{prefix}tie_high", [("H", "")]))
        for name, master, inputs, output in LOGIC:
            cells.append(instance(master, prefix + name, [(pin, low) for pin in inputs] + [(output, "")]))
        for index, (port, gate) in enumerate(clocks):
            net = clock_net(port, gate, outputs, island)
            cells.append(instance(FLOP, f"{prefix}dff_{index}", [("CLK", net), ("D", low), ("QN", "")]))
            flops += 1

    # SPARES
    text = "".join(f"  wire {wire};\n" for wire in wires) + "".join(cells)
    netlist = netlist.replace("endmodule", text + "endmodule", 1)
    with open(arguments.output, "w") as stream:
        stream.write(netlist)
    print(f"spares: {len(islands)} islands, {len(cells)} cells, {flops} flip-flops")


if __name__ == "__main__":
    main()
