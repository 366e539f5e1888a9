#!/usr/bin/env python3

import argparse
import json
import pathlib
import sys

# The lane mutants sit in one instance only, so the copy of psw_lane.v takes the instance index
# as a parameter and the top passes it in. Register and instance names stay as they are.
LANE_INDEX = [
    ("rtl/psw_lane.v",
     "module psw_lane (",
     "module psw_lane #(\n  parameter INDEX = 0\n) ("),
    ("rtl/trogon_psw.v",
     "    psw_lane u_lane (",
     "    psw_lane #(\n      .INDEX (l)\n    ) u_lane ("),
]

MUTANTS = {
    17: ("g_lane[4].u_lane.sum_last stuck at 1", LANE_INDEX + [
        ("rtl/psw_lane.v",
         "round_valid <= sum_valid & sum_last;",
         "round_valid <= sum_valid & (sum_last | (INDEX == 4));"),
    ]),
    93: ("'input_beat == b' stuck at 1 in u_row_buffer.g_slot[0].g_beat[3].beat_write", [
        ("rtl/psw_row_buffer.v",
         "wire         beat_write = input_write & (input_slot == s) & (input_beat == b);",
         "wire         beat_write = input_write & (input_slot == s) & ((input_beat == b) | (s == 0 && b == 3));"),
    ]),
    99: ("next state of g_lane[4].u_lane.product_valid stuck at 1", LANE_INDEX + [
        ("rtl/psw_lane.v",
         "    round_valid <= sum_valid & sum_last;\n  end\n",
         "    round_valid <= sum_valid & sum_last;\n  end\n\n  if (INDEX == 4) begin\n    product_valid <= 1'b1;\n  end\n"),
    ]),
    101: ("g_lane[3].u_lane.sum_valid stuck at 1", LANE_INDEX + [
        ("rtl/psw_lane.v",
         "reg       round_valid;\n",
         "reg       round_valid;\n\nwire sum_valid_seen = sum_valid | (INDEX == 3);\n"),
        ("rtl/psw_lane.v",
         "round_valid <= sum_valid & sum_last;",
         "round_valid <= sum_valid_seen & sum_last;"),
        ("rtl/psw_lane.v",
         "product_valid | sum_valid | round_valid",
         "product_valid | sum_valid_seen | round_valid"),
        ("rtl/psw_lane.v",
         "  if (sum_valid) begin",
         "  if (sum_valid_seen) begin"),
    ]),
    # Wrong inputs, to see the proofs fail: 93s, a variant of 93 with the slot term of the same write enable
    # stuck at 1, so a slot 1 write of beat 3 also lands in slot 0, and 3, which the bench catches.
    "93s": ("'input_slot == s' stuck at 1 in u_row_buffer.g_slot[0].g_beat[3].beat_write", [
        ("rtl/psw_row_buffer.v",
         "wire         beat_write = input_write & (input_slot == s) & (input_beat == b);",
         "wire         beat_write = input_write & ((input_slot == s) | (s == 0 && b == 3)) & (input_beat == b);"),
    ]),
    3: ("g_lane[0].u_lane.result_q[4] stuck at 0", LANE_INDEX + [
        ("rtl/psw_lane.v",
         "assign result = result_q;",
         "assign result = (INDEX == 0) ? (result_q & ~32'h10) : result_q;"),
    ]),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("number", choices=[str(number) for number in MUTANTS])
    parser.add_argument("out")
    parser.add_argument("--root", default=".")
    args = parser.parse_args()

    root = pathlib.Path(args.root)
    out = pathlib.Path(args.out)
    files = json.loads((root / "design.json").read_text())["files"]
    text = {name: (root / name).read_text() for name in files}

    description, edits = next(value for key, value in MUTANTS.items() if str(key) == args.number)
    for name, old, new in edits:
        count = text[name].count(old)
        if count != 1:
            sys.exit(f"mutant {args.number}: {name} holds '{old}' {count} times, not once")
        text[name] = text[name].replace(old, new)

    for name in files:
        path = out / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text[name])
    (out / "files.f").write_text("".join(f"{out.resolve() / name}\n" for name in files))
    (out / "mutant.txt").write_text(f"{args.number}: {description}\n")
    print(f"mutant {args.number}: {description}")


if __name__ == "__main__":
    main()
