#!/usr/bin/env python3
"""Judges the table of scripts/macro_pin_hold.tcl: every macro input group keeps at least the floor of hold slack."""
import argparse
import sys

GROUPS = ["ce_in", "we_in", "addr_in", "wd_in"]


def fail(message):
    print(f"FAIL macro hold: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("log")
parser.add_argument("--floor", type=float, required=True, help="least hold slack in ps")
parser.add_argument("--macros", type=int, default=8)
args = parser.parse_args()

try:
    lines = open(args.log).read().splitlines()
except OSError as error:
    fail(f"cannot read {args.log}: {error}")

header = [index for index, line in enumerate(lines) if line.split()[:1] == ["macro"]]
if len(header) != 1:
    fail(f"{args.log} has {len(header)} table headers, not 1")
columns = lines[header[0]].split()
if columns != ["macro", "clock_ps"] + [f"{group}_ps" for group in GROUPS]:
    fail(f"unexpected columns {' '.join(columns)}")

rows = []
for line in lines[header[0] + 1:]:
    fields = line.split()
    if not fields:
        break
    if len(fields) != len(columns):
        fail(f"line cannot be parsed: {line}")
    try:
        values = [float(field) for field in fields[1:]]
    except ValueError:
        fail(f"line cannot be parsed: {line}")
    rows.append((fields[0], values[0], values[1:]))

if len(rows) != args.macros:
    fail(f"{len(rows)} macros in the table, not {args.macros}")

worst = min((slack, macro, group) for macro, _, slacks in rows for group, slack in zip(GROUPS, slacks))
low = [(macro, group, slack) for macro, _, slacks in rows for group, slack in zip(GROUPS, slacks) if slack < args.floor]
for macro, group, slack in low:
    print(f"FAIL macro hold: {macro}/{group} {slack:.2f} ps, under the floor of {args.floor:.2f} ps")
if low:
    sys.exit(1)
print(f"PASS macro hold: {len(rows)} macros, worst {worst[0]:.2f} ps at {worst[1]}/{worst[2]}, floor {args.floor:.2f} ps")
