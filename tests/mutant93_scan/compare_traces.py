#!/usr/bin/env python3

import argparse
import pathlib
import sys

EQUAL = 1
UNREADABLE = 2
TOO_EARLY = 3


class TraceError(Exception):
    pass


def read_trace(path, min_cycles):
    lines = pathlib.Path(path).read_text().splitlines()
    if len(lines) < 2 or not lines[0].startswith("# cycle "):
        raise TraceError(f"{path}: no header line")
    ports = lines[0][2:].split()
    if lines[-1].split()[:2] != ["#", "end"]:
        raise TraceError(f"{path}: no end line, the run stopped early")

    rows = []
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split()
        if len(fields) != len(ports) or fields[0] != str(len(rows) + 1):
            raise TraceError(f"{path}:{number}: not the line of cycle {len(rows) + 1}: {line!r}")
        rows.append(fields)

    if lines[-1] != f"# end {len(rows)}":
        raise TraceError(f"{path}: end line {lines[-1]!r} after {len(rows)} cycles")
    if len(rows) < min_cycles:
        raise TraceError(f"{path}: {len(rows)} cycles, fewer than {min_cycles}")
    return ports, rows


def scan_cycles(ports, rows):
    column = ports.index("scan_en")
    return [int(row[0]) for row in rows if row[column] != "0"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--min-cycles", type=int, default=1)
    parser.add_argument("--after-scan", action="store_true",
                        help="a difference counts only after a scan_en cycle, with the traces equal through it")
    args = parser.parse_args()

    names = [pathlib.Path(path).stem for path in (args.reference, args.candidate)]
    try:
        reference_ports, reference = read_trace(args.reference, args.min_cycles)
        candidate_ports, candidate = read_trace(args.candidate, args.min_cycles)
    except (OSError, TraceError, ValueError) as error:
        print(f"unreadable trace: {error}")
        return UNREADABLE
    if reference_ports != candidate_ports or "scan_en" not in reference_ports:
        print(f"the traces name other ports: {reference_ports} and {candidate_ports}")
        return UNREADABLE

    scans = scan_cycles(reference_ports, reference)
    scan_text = "scan_en in cycle " + ", ".join(map(str, scans)) if scans else "scan_en low in every cycle"
    for name, rows in zip(names, (reference, candidate)):
        print(f"{name}: {len(rows)} cycles")

    difference = None
    for reference_row, candidate_row in zip(reference, candidate):
        for port, expected, seen in zip(reference_ports, reference_row, candidate_row):
            if expected != seen:
                difference = (int(reference_row[0]), port, expected, seen)
                break
        if difference:
            break
    if not difference and len(reference) != len(candidate):
        cycle = min(len(reference), len(candidate)) + 1
        difference = (cycle, "end of trace", str(len(reference)), str(len(candidate)))

    if not difference:
        print(f"no difference in {len(reference)} cycles, {scan_text}")
        return EQUAL

    cycle, port, expected, seen = difference
    print(f"first difference in cycle {cycle} at {port}: {names[0]} {expected}, {names[1]} {seen}")
    print(f"equal through cycle {cycle - 1}, {scan_text}")
    if args.after_scan and not any(scan < cycle for scan in scans):
        print("the traces differ before any scan_en cycle")
        return TOO_EARLY
    return 0


if __name__ == "__main__":
    sys.exit(main())
