#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", type=Path, help="design JSON of a release")
    parser.add_argument("--plusargs", action="store_true", help="print the workload run's plusargs instead")
    arguments = parser.parse_args()

    try:
        design = json.loads(arguments.design.read_text())
        bench = design["bench"]
        files = design["files"] + bench["files"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"FAIL power duty: {arguments.design} cannot be read ({error})")

    if arguments.plusargs:
        # The power check takes the run named after the workload, with the first clock's period added last.
        runs = [entry for entry in bench.get("plusargs", []) if "workload" in entry]
        if len(runs) != 1:
            sys.exit(f"FAIL power duty: {arguments.design} has {len(runs)} workload runs, not one")
        print(f"{runs[0]} +period_ns={design['clocks'][0]['period_ns']}")
        return

    # A macro's model lies beside the bench.
    models = [Path(bench["files"][0]).parent / f"{macro}.v" for macro in design.get("macros", [])]
    for path in models + [Path(name) for name in files]:
        if not path.is_file():
            sys.exit(f"FAIL power duty: no file {path}")
        print(path)


if __name__ == "__main__":
    main()
