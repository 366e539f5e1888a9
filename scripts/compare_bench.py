#!/usr/bin/env python3
import argparse
import difflib
import filecmp
import json
import sys
from pathlib import Path

FIELDS = ("top", "files", "inc", "data", "seconds", "plusargs", "timescale")


def read_bench(path):
    try:
        design = json.loads(Path(path).read_text())
    except OSError as error:
        return None, f"cannot read {path}: {error.strerror}"
    except json.JSONDecodeError as error:
        return None, f"{path} is not JSON: {error}"
    bench = design.get("bench") if isinstance(design, dict) else None
    if not isinstance(bench, dict):
        return None, f"{path} has no bench"
    missing = [field for field in FIELDS if field not in bench]
    if missing:
        return None, f"{path} has no bench {', '.join(missing)}"
    return bench, None


def read_changes(path):
    changes = {}
    name = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("--- "):
            name = line[4:].strip()
            changes[name] = []
        elif line.startswith("+++ "):
            if line[4:].strip() != name:
                raise ValueError(f"{path}:{number}: +++ names another file than ---")
        elif name is None or line[:1] not in ("@", "-", "+"):
            raise ValueError(f"{path}:{number}: not a line of a unified diff")
        else:
            changes[name].append(line)
    return changes


# A changed line must name REVISION and the value of its own side. With --more-changes other lines may change
# as well, but a removed line with the old value and an added line with the new one must be among them.
def revision_spellings(value):
    major, minor = int(value[:2], 16), int(value[2:], 16)
    return (f"16'h{value}", f"0x{value}", f"major {major}, minor {minor}")


def changed_line_problems(changes, old_value, new_value, more_changes=False):
    problems = []
    revision_lines = {"-": 0, "+": 0}
    for name, lines in changes.items():
        for line in lines:
            if line.startswith("@@"):
                continue
            value = old_value if line.startswith("-") else new_value
            if "REVISION" in line and any(spelling in line for spelling in revision_spellings(value)):
                revision_lines[line[0]] += 1
            elif not more_changes:
                problems.append(f"{name}: the allowed change '{line.strip()}' does not hold REVISION {value}")
    if more_changes:
        for side, kind, value in (("-", "removed", old_value), ("+", "added", new_value)):
            if not revision_lines[side]:
                problems.append(f"no {kind} line holds REVISION {value}")
    return problems


def folder_files(folder):
    return {path.relative_to(folder).as_posix(): path for path in sorted(folder.rglob("*"))
            if path.is_file() and "__pycache__" not in path.parts}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design file whose bench is checked")
    parser.add_argument("reference", help="design file of the release it follows")
    parser.add_argument("--changes", required=True, help="unified diff of the bench lines allowed to differ")
    parser.add_argument("--revisions", nargs=2, metavar=("OLD", "NEW"), required=True,
                        help="REVISION of the reference and of the design, four hex digits")
    parser.add_argument("--more-changes", action="store_true",
                        help="allow changed lines that do not hold REVISION, besides the REVISION lines")
    arguments = parser.parse_args()
    for value in arguments.revisions:
        if len(value) != 4 or any(digit not in "0123456789abcdefABCDEF" for digit in value):
            parser.error(f"a revision is four hex digits, not {value}")

    results = []

    def report(passed, item, text):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {item}: {text}")

    bench, problem = read_bench(arguments.design)
    reference, reference_problem = read_bench(arguments.reference)
    for error in (problem, reference_problem):
        if error:
            report(False, "design file", error)
    try:
        changes = read_changes(arguments.changes)
    except (OSError, ValueError) as error:
        report(False, "changes", str(error))
        changes = None
    if changes is not None:
        old_value, new_value = (value.lower() for value in arguments.revisions)
        for problem in changed_line_problems(changes, old_value, new_value, arguments.more_changes):
            report(False, "changes", problem)
    if bench is None or reference is None or changes is None:
        print(f"FAIL bench: {arguments.design} cannot be compared with {arguments.reference}")
        return 1

    # SETTINGS
    for field in ("top", "inc", "seconds", "timescale"):
        same = bench[field] == reference[field]
        report(same, field, json.dumps(bench[field]) if same
               else f"{json.dumps(bench[field])} where the reference has {json.dumps(reference[field])}")
    for field in sorted(set(bench) | set(reference)):
        if field not in FIELDS and bench.get(field) != reference.get(field):
            report(False, field, f"{json.dumps(bench.get(field))} where the reference has "
                   f"{json.dumps(reference.get(field))}")

    # RUNS
    runs, reference_runs = bench["plusargs"], reference["plusargs"]
    differing = False
    for index in range(max(len(runs), len(reference_runs))):
        run = runs[index] if index < len(runs) else None
        reference_run = reference_runs[index] if index < len(reference_runs) else None
        if run != reference_run:
            differing = True
            if run is None:
                report(False, "plusargs", f"run {index + 1} '{reference_run}' of the reference is missing")
            elif reference_run is None:
                report(False, "plusargs", f"run {index + 1} '{run}' is not in the reference")
            else:
                report(False, "plusargs", f"run {index + 1} is '{run}' where the reference has '{reference_run}'")
    if not differing:
        report(True, "plusargs", f"the same {len(runs)} runs in the same order")

    # DATA
    if len(bench["data"]) != len(reference["data"]):
        report(False, "data", f"{len(bench['data'])} folders where the reference has {len(reference['data'])}")
    for folder, reference_folder in zip(bench["data"], reference["data"]):
        folder, reference_folder = Path(folder), Path(reference_folder)
        if not folder.is_dir() or not reference_folder.is_dir():
            absent = folder if not folder.is_dir() else reference_folder
            report(False, "data", f"no folder {absent}")
            continue
        files, reference_files = folder_files(folder), folder_files(reference_folder)
        only = sorted(set(files) ^ set(reference_files))
        unlike = [name for name in sorted(set(files) & set(reference_files))
                  if not filecmp.cmp(files[name], reference_files[name], shallow=False)]
        if only or unlike:
            report(False, "data", f"{folder} and {reference_folder} differ in {', '.join(only + unlike)}")
        else:
            report(True, "data", f"{folder} holds the same {len(files)} files as {reference_folder}")

    # BENCH FILES
    names = [Path(path).name for path in bench["files"]]
    reference_names = [Path(path).name for path in reference["files"]]
    if names != reference_names:
        report(False, "files", f"{', '.join(names)} where the reference has {', '.join(reference_names)}")
    else:
        report(True, "files", ", ".join(names))
    for unused in sorted(set(changes) - set(names)):
        report(False, "changes", f"{unused} is not a bench file")
    for path, reference_path in zip(bench["files"], reference["files"]):
        name = Path(path).name
        if Path(reference_path).name != name:
            continue
        try:
            lines = Path(path).read_text().splitlines()
            reference_lines = Path(reference_path).read_text().splitlines()
        except OSError as error:
            report(False, name, f"cannot read {error.filename}: {error.strerror}")
            continue
        except UnicodeDecodeError:
            report(False, name, f"{path} or {reference_path} is not text")
            continue
        found = list(difflib.unified_diff(reference_lines, lines, n=0, lineterm=""))[2:]
        allowed = changes.get(name, [])
        if found == allowed:
            changed = sum(1 for line in found if line.startswith("+"))
            report(True, name, f"{path} differs from {reference_path} in the {changed} allowed lines alone"
                   if changed else f"{path} is the same as {reference_path}")
            continue
        unexpected = [line for line in found if line not in allowed and not line.startswith("@@")]
        lost = [line for line in allowed if line not in found and not line.startswith("@@")]
        if not unexpected and not lost:
            report(False, name, f"{path} against {reference_path}: the allowed changes stand at other lines")
            continue
        report(False, name, f"{path} against {reference_path}: changed lines not allowed {len(unexpected)}, "
               f"allowed changes not found {len(lost)}")
        for line in unexpected[:10]:
            print(f"  not allowed: {line}")
        for line in lost[:10]:
            print(f"  not found:   {line}")

    passed = all(results)
    print(f"{'PASS' if passed else 'FAIL'} bench: {arguments.design} against {arguments.reference}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
