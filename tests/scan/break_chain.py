#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def scan_input(text, name):
    """Returns the span of the net on the SI pin of instance name."""
    instance = re.compile(r"\s\\?" + re.escape(name) + r"\s+\(").search(text)
    if not instance:
        sys.exit(f"no instance {name}")
    start = instance.start()
    end = text.find(";", start)
    match = re.compile(r"\.SI\(([^)]*)\)").search(text, start, end)
    if not match:
        sys.exit(f"{name} has no SI pin")
    return match.span(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains", help="list written by trace_chains.py")
    parser.add_argument("output")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--swap", nargs=2, metavar="CHAIN:POSITION", help="exchange the scan inputs of two links")
    group.add_argument("--cut", metavar="CHAIN:POSITION", help="leave one scan input open")
    arguments = parser.parse_args()

    places = {}
    for line in Path(arguments.chains).read_text().splitlines():
        chain, position, name = line.split(maxsplit=2)
        places[f"{chain}:{position}"] = name

    text = Path(arguments.netlist).read_text()
    if arguments.cut:
        low, high = scan_input(text, places[arguments.cut])
        text = text[:low] + text[high:]
        print(f"scan input of {places[arguments.cut]} left open")
    else:
        first, second = (places[link] for link in arguments.swap)
        spans = sorted([scan_input(text, first), scan_input(text, second)])
        (low_a, high_a), (low_b, high_b) = spans
        net_a, net_b = text[low_a:high_a], text[low_b:high_b]
        text = text[:low_a] + net_b + text[high_a:low_b] + net_a + text[high_b:]
        print(f"scan inputs of {first} and {second} exchanged")
    Path(arguments.output).write_text(text)


if __name__ == "__main__":
    main()
