#!/usr/bin/env python3

import argparse
import re
import shutil
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spoils")
    parser.add_argument("name")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    spoils = {}
    for line in Path(args.spoils).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            name, file, edit = line.split(None, 2)
            pattern, replacement = edit.split(" => ", 1)
            spoils[name] = (file, pattern, replacement)
    if args.name not in spoils:
        raise SystemExit(f"no spoil {args.name} in {args.spoils}")
    file, pattern, replacement = spoils[args.name]

    source, target = Path(args.source), Path(args.target)
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)
    text = (target / file).read_text()
    spoiled, count = re.subn(pattern, replacement, text)
    if count != 1:
        raise SystemExit(f"spoil {args.name}: the expression matches {file} {count} times, not once")
    (target / file).write_text(spoiled)

    before, after = text.splitlines(), spoiled.splitlines()
    for number, (old, new) in enumerate(zip(before, after), 1):
        if old != new:
            print(f"spoil {args.name}, {file} line {number}: {old.strip()}  ->  {new.strip()}")


if __name__ == "__main__":
    main()
