#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

CELL = re.compile(r"^([A-Za-z]\w*)_ASAP7_75t_([A-Z]+)$")
# Taps, fill and decaps carry no logic and are left out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_in_def(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        return None
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)


def masters_in_verilog(text):
    if not re.search(r"^module\s", text, re.M):
        return None
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S", text, re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="DEF or Verilog netlist")
    parser.add_argument("--limit", type=float, required=True, help="highest SLVT share in percent")
    arguments = parser.parse_args()

    path = Path(arguments.design)
    if not path.is_file():
        print(f"FAIL SLVT share: no design {path}")
        sys.exit(1)
    text = path.read_text()
    masters = masters_in_def(text) if path.suffix == ".def" else masters_in_verilog(text)
    if masters is None:
        print(f"FAIL SLVT share: {path} cannot be read as {'DEF' if path.suffix == '.def' else 'Verilog'}")
        sys.exit(1)

    flavours = Counter()
    for master in masters:
        match = CELL.match(master)
        if match and not PHYSICAL.match(match.group(1)):
            flavours[match.group(2)] += 1
    cells = sum(flavours.values())
    if not cells:
        print(f"FAIL SLVT share: no standard cells in {path}")
        sys.exit(1)

    for flavour, count in sorted(flavours.items()):
        print(f"  {flavour:<3} {count:7d} {100.0 * count / cells:5.1f}%")
    share = 100.0 * flavours["SL"] / cells
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"{verdict} SLVT share: {share:.2f}% of {cells} cells (limit {arguments.limit:g}%) in {path.name}")
    sys.exit(verdict == "FAIL")


if __name__ == "__main__":
    main()
