import os
import re
import sys
from pathlib import Path

import klayout.db as db

CORNERS = ("SS", "TT", "FF")


# GDS
def gds_facts(path, macros):
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    top = tops[0] if len(tops) == 1 else None
    empty = {}
    for cell in layout.each_cell():
        if cell.is_empty():
            count = 0
            if top is not None:
                count = sum(1 for inst in top.each_inst() if inst.cell_index == cell.cell_index())
            empty[cell.name] = count
    layers = sorted(str(layout.get_info(index)) for index in layout.layer_indexes()
                    if top is not None and not top.bbox_per_layer(index).empty())
    return {
        "layout": layout,
        "tops": [cell.name for cell in tops],
        "top": top,
        "bbox": top.dbbox() if top is not None else None,
        "layers": layers,
        "empty": empty,
        "macros": {name: count for name, count in empty.items() if name in macros},
    }


def lef_macros(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^MACRO\s+(\S+)", Path(path).read_text(), re.M))
    return names


# LIBERTY
# The clock tree arcs of each clock pin, at the smallest input slew.
def insertion(path):
    text = Path(path).read_text()
    arcs = {}
    for clock in re.findall(r'pin\("?(\w+)"?\) \{\s*direction : input;\s*clock : true;', text):
        start = text.index(f'pin("{clock}")')
        group = text[start:text.find("pin(", start + 4)]
        values = {}
        for kind in ("min", "max"):
            found = re.search(rf"timing_type : {kind}_clock_tree_path;[^}}]*?values\(\"([-0-9.]+)", group)
            if found:
                values[kind] = float(found.group(1))
        arcs[clock] = values
    return arcs


# PORTS WHOSE EXCEPTIONS IGNORE CLOCK LATENCY
def latency_ports(path):
    text = Path(path).read_text().replace("\\\n", " ")
    names = set()
    for line in text.splitlines():
        if "-ignore_clock_latency" in line:
            names.update(re.sub(r"\[\d+\]$", "", name) for name in re.findall(r"get_ports \{([^}]*)\}", line))
    return sorted(names)


def main():
    views, design, notes = Path(sys.argv[1]), sys.argv[2], sys.argv[3]
    options = dict(zip(sys.argv[4::2], sys.argv[5::2]))
    references = {}
    if "--references" in options:
        for line in Path(options["--references"]).read_text().splitlines():
            if line.strip() and not line.lstrip().startswith("#"):
                clock, pin = line.split(None, 1)
                references[clock] = pin.strip("{} ").replace("\\", "")
    facts = gds_facts(views / f"{design}.gds", lef_macros(os.environ["MACRO_LEFS"].split()))
    chains = re.findall(r"^chain (\d+) clock (\S+) length (\d+) inverting (\d)", (views / f"{design}_chains.txt").read_text(), re.M)
    size = re.search(r"SIZE (\S+) BY (\S+) ;", (views / f"{design}.lef").read_text())

    lines = [f"{design} hand-off views", "", "Files", ""]
    files = [
        (f"{design}.gds", "layout with the cell layouts merged"),
        (f"{design}.lef", f"abstract, {size.group(1)} x {size.group(2)} um: signal pins as drawn on the edges, VDD and "
                          "VSS on the M8 and M9 straps, obstructions on M1 to M7"),
        (f"{design}_SS.lib, _TT.lib, _FF.lib", "timing models of mode func, one corner each, clock insertion included"),
        (f"{design}_SS.spef, _TT.spef, _FF.spef", "parasitics of the final netlist"),
        (f"{design}_func.sdc, _shift.sdc", "constraints of each mode, standalone"),
        (f"{design}.v", "final netlist with the scan chains as stitched"),
        (f"{design}_chains.txt", "scan chains in shift order, from the netlist"),
    ]
    if (views / "slice_placement.tcl").exists():
        files.append(("slice_placement.tcl", "placement script of the slices"))
    if "--spares" in options:
        files.append((options["--spares"], "spare cells that no metal-only fix has used, by island"))
    width = max(len(name) for name, _ in files)
    lines += [f"  {name:<{width}}  {what}" for name, what in files]

    lines += ["", "Notes", ""]
    for name, count in sorted(facts["macros"].items()):
        lines.append(f"- The GDS holds {name} as an empty cell ({count} instances), because the platform has "
                     "no layout for it. The chip's GDS must take the macro's layout in its place.")
    others = sorted(set(facts["empty"]) - set(facts["macros"]))
    if others:
        lines.append(f"- Other empty cells in the GDS: {', '.join(others)}.")
    lines += [
        "- The correction macros have a typical timing view only, which the block's constraints derate by 10%. "
        "Figures of paths through them are estimates.",
        "- The model arcs carry no derate. The top must derate the block as one cell, with the same 5% that the "
        "block's constraints give its own cells.",
        f"- The models come from mode func. The ports under set_max_delay -ignore_clock_latency "
        f"({', '.join(latency_ports(views / f'{design}_func.sdc'))}) keep the insertion delay in their arcs, so "
        "those paths must be timed with the netlist.",
        "- The constraints count the port budgets from the mean clock arrival at the registers, given as "
        "-reference_pin, so they apply to the netlist with its parasitics, not to the models."
        if not references else
        "- The constraints count the port budgets from the clock arrival at the registers that release 1.0's views "
        f"named ({', '.join(f'{clock}: {pin}' for clock, pin in sorted(references.items()))}), given as "
        "-reference_pin, so they apply to the netlist with its parasitics, not to the models.",
        "- The three SPEF files are extracted with the platform's one set of rules, so they differ only by rounding.",
    ]
    for corner in CORNERS:
        arcs = insertion(views / f"{design}_{corner}.lib")
        text = ", ".join(f"{clock} {values.get('min', 0):.0f} to {values.get('max', 0):.0f} ps"
                         for clock, values in sorted(arcs.items()))
        lines.append(f"- Clock tree arcs at {corner}, smallest input slew: {text}.")
    total = sum(int(length) for _, _, length, _ in chains)
    lines.append(f"- {len(chains)} scan chains hold {total} flip-flops. An inverting chain gives the complement of "
                 "its scan input at its scan output.")
    Path(notes).write_text("\n".join(lines) + "\n")
    print(f"wrote {notes}")


if __name__ == "__main__":
    main()
