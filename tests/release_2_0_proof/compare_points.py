#!/usr/bin/env python3

import argparse
import re
from pathlib import Path


def read_points(path):
    verdict, reasons, points, counts = "failed", [], [], {"undecided-count": 0, "differs-unnamed": 0}
    for line in Path(path).read_text().splitlines():
        kind, _, value = line.partition(" ")
        if kind == "verdict":
            verdict = value
        elif kind == "reason":
            reasons.append(value)
        elif kind in counts:
            counts[kind] = int(value)
        elif kind in ("differs", "undecided"):
            points.append((kind, value))
    return verdict, reasons, points, counts


def register_of(name):
    return re.sub(r"(\[\d+\])?(:\w+)?$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("expected")
    parser.add_argument("--as-built", required=True)
    parser.add_argument("--rewired", required=True)
    args = parser.parse_args()

    groups = []
    for line in Path(args.expected).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            pattern, label = line.split(None, 1)
            groups.append((re.compile(pattern), label.strip()))

    def group_of(name):
        return next((label for pattern, label in groups if pattern.search(name)), None)

    runs = {"as built": read_points(args.as_built), "rewired": read_points(args.rewired)}
    failures = []
    table = {label: {run: [0, 0] for run in runs} for _, label in groups}
    unexpected = {}
    for run, (verdict, reasons, points, counts) in runs.items():
        undecided_count = counts["undecided-count"]
        print(f"{run:9s} verdict {verdict}" + (f", {undecided_count} points undecided" if undecided_count else ""))
        for reason in reasons:
            print(f"          {reason}")
        if counts["differs-unnamed"]:
            failures.append(f"{counts['differs-unnamed']} points differ in the {run} run without a name")
        if verdict == "refuted" and not any(kind == "differs" for kind, _ in points):
            failures.append(f"the {run} run differs at no point that it names")

        # The run as built ends at the first frame that differs, so only a verdict counts there. The
        # rewired run may leave points to the miter.
        usable = ("proved", "refuted") if run == "as built" else ("proved", "refuted", "undecided")
        if verdict not in usable:
            failures.append(f"the {run} run ended {verdict}")
        for kind, name in points:
            label = group_of(name)
            if label:
                table[label][run][0 if kind == "differs" else 1] += 1
            else:
                unexpected.setdefault((register_of(name), run, kind), []).append(name)

    # COMPARISON
    print()
    print(f"{'expected to differ':24s}  {'as built':>18s}  {'rewired':>18s}")
    for label, counts in table.items():
        cells = []
        for run in runs:
            differs, undecided = counts[run]
            cells.append(f"{differs} differ, {undecided} open" if differs or undecided else "none")
        print(f"{label:24s}  {cells[0]:>18s}  {cells[1]:>18s}")
    for (register, run, kind), names in unexpected.items():
        note = "left to the miter" if kind == "undecided" else "NOT EXPECTED"
        bits = f"{len(names)} bits" if len(names) > 1 else "1 bit"
        print(f"{register:24s}  {kind} in the {run} run ({bits}), {note}")
        if kind == "differs":
            failures.append(f"{register} differs in the {run} run and is not expected to")

    print()
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        raise SystemExit(1)
    print("PASS every point that differs is expected to")


if __name__ == "__main__":
    main()
