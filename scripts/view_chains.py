import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tests" / "scan"))
from trace_chains import read_netlist  # noqa: E402

PASSING = re.compile(r"(BUF|HB|INV|CKINV)")


def fail(message):
    sys.exit(f"FAIL scan chain list: {message}")


# CLOCK OF A FLIP-FLOP
# The clock net is followed back through buffers, inverters and clock gates to its port.
def clock_port(net, cells, drivers, ports):
    while net in drivers:
        name, _ = drivers[net]
        cell, pins = cells[name]
        if cell.startswith("ICG"):
            net = pins.get("CLK", "")
        elif PASSING.match(cell):
            net = pins.get("A", "")
        else:
            return ""
    return net if net in ports else ""


# ONE CHAIN
# Walked back from the scan output, so that each net has exactly one driver to follow. Each entry keeps the
# inversions between the scan input and the flip-flop's SI pin.
def walk(index, cells, drivers):
    net = f"scan_out[{index}]"
    flops = []
    inverters = []
    count = 0
    seen = set()
    while not re.fullmatch(r"scan_in\[\d+\]", net):
        if net not in drivers:
            fail(f"chain {index}: net {net} has no driver")
        name, pin = drivers[net]
        cell, pins = cells[name]
        if name in seen:
            fail(f"chain {index}: loop at {name}")
        seen.add(name)
        if cell.startswith("SDF") and pin == "QN":
            flops.append(name)
            inverters.append(count)
            count = 0
            net = pins.get("SI", "")
        elif PASSING.match(cell):
            count += "INV" in cell
            net = pins.get("A", "")
        else:
            fail(f"chain {index}: {net} comes from {cell} {name}")
        if not net:
            fail(f"chain {index}: {name} has no input on the chain")
    inverters.append(count)
    flops.reverse()
    inverters.reverse()

    # Parity at each SI pin, counted from the scan input, and at the scan output.
    parities = []
    parity = inverters[0] % 2
    for position in range(len(flops)):
        parities.append(parity)
        parity = (parity + 1 + inverters[position + 1]) % 2
    return net, flops, parities, parity


def main():
    netlist, listing = sys.argv[1:3]
    if not Path(netlist).is_file():
        fail(f"no netlist {netlist}")
    text = Path(netlist).read_text()
    width = re.search(r"^\s*input \[(\d+):0\] scan_in;", text, re.M)
    if not width:
        fail("the netlist has no scan_in bus")
    chains = int(width.group(1)) + 1
    ports = set(re.findall(r"^\s*input (?:\[\d+:\d+\] )?(\w+);", text, re.M))
    cells, drivers = read_netlist(netlist)
    scan_flops = {name for name, (cell, _) in cells.items() if cell.startswith("SDF")}

    # CHAINS
    lines = [f"# Scan chains of {Path(netlist).name}, written from the netlist by scripts/view_chains.py.",
             "# Each flip-flop line gives its position, the inversions from scan_in to its SI pin (0 or 1) and",
             "# its instance. A chain that is inverting gives at scan_out the complement of what entered.", ""]
    placed = {}
    for index in range(chains):
        start, flops, parities, parity = walk(index, cells, drivers)
        if start != f"scan_in[{index}]":
            fail(f"chain {index} starts at {start}")
        clocks = {clock_port(cells[name][1].get("CLK", ""), cells, drivers, ports) for name in flops}
        if len(clocks) != 1 or "" in clocks:
            fail(f"chain {index} is clocked from {sorted(clocks)}")
        for name in flops:
            if name in placed:
                fail(f"{name} stands in chains {placed[name]} and {index}")
            placed[name] = index
        clock = clocks.pop()
        lines.append(f"chain {index} clock {clock} length {len(flops)} inverting {parity}")
        lines.append(f"  scan_in scan_in[{index}]")
        lines += [f"  {position} {parities[position]} {name}" for position, name in enumerate(flops)]
        lines.append(f"  scan_out scan_out[{index}]")
        lines.append("")
        print(f"chain {index}: {len(flops)} flip-flops on {clock}, inverting {parity}")

    # COVERAGE
    missing = sorted(scan_flops - set(placed))
    if missing:
        fail(f"{len(missing)} scan flip-flops in no chain, such as {missing[:3]}")
    Path(listing).write_text("\n".join(lines))
    print(f"scan flip-flops: {len(scan_flops)}, all in {chains} chains; wrote {listing}")


if __name__ == "__main__":
    main()
