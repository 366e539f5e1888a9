import re
import sys


def pins(path):
    text = open(path).read()
    found = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.S | re.M):
        found[name] = " ".join(body.split())
    size = re.search(r"^\s*SIZE (.*?) ;", text, re.M)
    return found, size.group(1) if size else None


def main():
    old_path, new_path = sys.argv[1:3]
    old, old_size = pins(old_path)
    new, new_size = pins(new_path)
    problems = []
    if not old or old_size is None:
        problems.append(f"{old_path} has no pins or no size")
    if old_size != new_size:
        problems.append(f"size {old_size} against {new_size}")
    if list(old) != list(new):
        problems.append(f"pin order or names differ: {len(old)} pins against {len(new)}")
    for name in old:
        if name in new and old[name] != new[name]:
            problems.append(f"pin {name} differs")
    for problem in problems[:20]:
        print(f"  {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"{verdict} abstract: {len(new)} pins of {new_path} against {len(old)} of {old_path}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
