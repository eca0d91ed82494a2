#!/usr/bin/env python3
"""SLVT share of the top's own cells, of the partition and of the unit as placed."""

import argparse
import re
import sys

LIMIT_PCT = 28.0
CELL = re.compile(r"^\s*([A-Za-z0-9_]+)_ASAP7_75t_(L|R|SL)\s+\S+\s*\(")
FILL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL\w*)$")


def count(path, problems):
    """{vt: cells} of the standard cells in one final netlist, fill and taps left out."""
    counts = {"L": 0, "R": 0, "SL": 0}
    instances = {}
    try:
        with open(path) as stream:
            for line in stream:
                match = CELL.match(line)
                if match:
                    name, vt = match.groups()
                    if not FILL.match(name):
                        counts[vt] += 1
                    continue
                block = re.match(r"^\s*(hiz_partition)\s+\S+\s*\(", line)
                if block:
                    instances[block.group(1)] = instances.get(block.group(1), 0) + 1
    except OSError as error:
        problems.append(f"{path} cannot be read ({error})")
    if not sum(counts.values()):
        problems.append(f"{path} holds no ASAP7 standard cell")
    return counts, instances


def share(counts):
    total = sum(counts.values())
    return 100.0 * counts["SL"] / total if total else float("nan")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    # Count both levels
    problems = []
    print(f"vt-share: reading {args.top_netlist} and {args.partition_netlist}")
    top, placed = count(args.top_netlist, problems)
    partition, _ = count(args.partition_netlist, problems)
    copies = placed.get("hiz_partition", 0)
    if copies != 8:
        problems.append(f"{args.top_netlist} places {copies} hiz_partition instances, not 8")
    if problems:
        for problem in problems:
            print(f"FAIL vt-share: {problem}")
        return 1

    # Add the copies to the top's own cells
    unit = {vt: top[vt] + copies * partition[vt] for vt in top}
    rows = [("top's own cells", top), ("partition", partition), (f"unit (top and {copies} partitions)", unit)]
    print(f"{'cells':34} {'total':>8} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'SLVT %':>7}")
    failed = 0
    for label, counts in rows:
        percent = share(counts)
        verdict = "PASS" if percent <= args.limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"{label:34} {sum(counts.values()):8d} {counts['L']:8d} {counts['R']:8d} {counts['SL']:8d} {percent:7.1f}  {verdict} (at most {args.limit:g}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
