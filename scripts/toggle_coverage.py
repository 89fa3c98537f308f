#!/usr/bin/env python3
# Toggle coverage by unit

import argparse
import collections
import os
import re
import sys

HEADER = "# SystemC::Coverage-3"
POINT = re.compile(r"^C '(.*)' (\d+)$")


def fail(message):
    print(f"toggle_coverage: FAIL {message}")
    sys.exit(1)


def parse_point(text, line_number):
    fields = {}
    for item in text.split("\x01")[1:]:
        if "\x02" not in item:
            fail(f"line {line_number}: field without a value: {item!r}")
        key, value = item.split("\x02", 1)
        fields[key] = value
    for key in ("f", "h", "t"):
        if key not in fields:
            fail(f"line {line_number}: no '{key}' field")
    return fields


def unit_of(hierarchy, dut, units):
    below = hierarchy[len(dut) + 1:].split(".")[0]
    for unit in units:
        if below == f"u_{unit}":
            return unit
    return "others"


def main():
    parser = argparse.ArgumentParser(description="Count toggle points of the design under test in a coverage file.")
    parser.add_argument("coverage", help="merged coverage file")
    parser.add_argument("--dut", default="sibia_nr_tb.dut", help="hierarchy of the design under test")
    parser.add_argument("--units", nargs="+", default=["nr_front", "nr_transform", "nr_back", "nr_control"])
    parser.add_argument("--exclude", action="append", default=[], help="source file whose points are left out")
    parser.add_argument("--limit", type=float, default=85.0, help="lowest passing total in percent")
    args = parser.parse_args()

    # Read the file
    if not os.path.isfile(args.coverage):
        fail(f"no coverage file {args.coverage}")
    print(f"toggle_coverage: reading {args.coverage}")
    try:
        with open(args.coverage, encoding="utf-8") as stream:
            lines = stream.read().splitlines()
    except UnicodeDecodeError as error:
        fail(f"{args.coverage} is not text: {error}")
    if not lines:
        fail(f"{args.coverage} is empty")
    if lines[0] != HEADER:
        fail(f"line 1: expected {HEADER!r}, found {lines[0]!r}")

    # Sort the toggle points into units
    excluded = {os.path.realpath(path): path for path in args.exclude}
    left_out = collections.Counter()
    total = collections.Counter()
    covered = collections.Counter()
    read = 0
    toggles = 0
    outside = 0
    for line_number, line in enumerate(lines[1:], start=2):
        match = POINT.match(line)
        if not match:
            fail(f"line {line_number}: cannot parse {line[:80]!r}")
        read += 1
        fields = parse_point(match.group(1), line_number)
        if fields["t"] != "toggle":
            continue
        toggles += 1
        hierarchy = fields["h"]
        if hierarchy != args.dut and not hierarchy.startswith(args.dut + "."):
            if "*" in hierarchy and (args.dut + ".").startswith(hierarchy.split("*")[0]):
                fail(f"line {line_number}: hierarchy {hierarchy} may reach into {args.dut}")
            outside += 1
            continue
        source = os.path.realpath(fields["f"])
        if source in excluded:
            left_out[source] += 1
            continue
        unit = unit_of(hierarchy, args.dut, args.units)
        total[unit] += 1
        if int(match.group(2)) > 0:
            covered[unit] += 1
    print(f"toggle_coverage: {read} points read, {toggles} toggle points, {outside} outside {args.dut}")
    if not toggles:
        fail(f"no toggle point in {args.coverage}")
    if not total:
        fail(f"no toggle point under {args.dut}")
    for source, path in excluded.items():
        print(f"toggle_coverage: {left_out[source]} points left out in {path}")
    unmatched = [path for source, path in excluded.items() if not left_out[source]]
    if unmatched:
        fail(f"no point found in excluded {', '.join(unmatched)}")

    # Report by unit
    rows = [*args.units, "others"]
    print(f"{'unit':<14} {'covered':>9} {'total':>9} {'percent':>8}")
    for unit in rows:
        if total[unit]:
            print(f"{unit:<14} {covered[unit]:>9} {total[unit]:>9} {100.0 * covered[unit] / total[unit]:>7.2f}%")
        else:
            print(f"{unit:<14} {0:>9} {0:>9} {'-':>8}")
    all_covered = sum(covered.values())
    all_points = sum(total.values())
    percent = 100.0 * all_covered / all_points
    print(f"{'total':<14} {all_covered:>9} {all_points:>9} {percent:>7.2f}%")

    # Hold the total to the limit
    missing = [unit for unit in args.units if not total[unit]]
    if missing:
        fail(f"no toggle point in {', '.join(missing)}")
    if percent < args.limit:
        fail(f"toggle coverage {percent:.2f}% is below {args.limit:g}%")
    print(f"toggle_coverage: PASS {percent:.2f}% (limit {args.limit:g}%)")


if __name__ == "__main__":
    main()
