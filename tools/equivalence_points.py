#!/usr/bin/env python3

import argparse
import json
import re

VERDICTS = {"EQUIVALENT": "proved", "NOT-EQUIVALENT": "refuted", "INCONCLUSIVE": "undecided"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("exit_file")
    args = parser.parse_args()

    try:
        status = int(open(args.exit_file).read().strip())
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        print("verdict failed")
        print(f"reason {error}")
        return

    # EXIT STATUS AND VERDICT
    # Only exit 0 is a proof, so a verdict line that disagrees with the exit status counts as a failed run.
    verdict = VERDICTS.get(report.get("verdict"), "failed")
    if report.get("exit_code") != status or (verdict == "proved") != (status == 0):
        verdict = "failed"
    print(f"verdict {verdict}")
    if report.get("why"):
        print(f"reason {report['why']}")

    # POINTS
    # Names of the reference, with dots between levels. A register that the reference leaves unnamed takes the
    # netlist's name, with its levels joined by dots and the cell suffix dropped.
    seen = set()

    def name_of(entry):
        golden, candidate = entry.get("golden", ""), entry.get("candidate", "")
        if re.match(r"_\d+_", golden) and candidate:
            return re.sub(r"\$_\w+_(?=:|$)", "", candidate.replace("/", "."))
        return golden

    def point(kind, name):
        if name and (kind, name) not in seen:
            seen.add((kind, name))
            print(f"{kind} {name}")

    for difference in report.get("comparison", {}).get("differences", []):
        point("differs", name_of(difference))
    diagnosis = report.get("diagnosis", {})
    for failing in diagnosis.get("failing", []):
        point("differs", name_of(failing))
    unnamed = diagnosis.get("failing_found", 0) - len(diagnosis.get("failing", []))
    if unnamed > 0:
        print(f"differs-unnamed {unnamed}")
    for entry in diagnosis.get("open", []):
        point("undecided", entry.get("golden") if isinstance(entry, dict) else entry)
    if verdict == "undecided":
        # The budget line names the first points left open.
        match = re.search(r"compare points are not decided: (.*)$", report.get("hints", ""))
        for name in match.group(1).split(", ") if match else []:
            point("undecided", name.strip())
    count = diagnosis.get("undecided")
    if count:
        print(f"undecided-count {count}")


if __name__ == "__main__":
    main()
