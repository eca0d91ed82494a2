#!/usr/bin/env python3
"""Static IR drop of the partition and the top, added up against the supply."""

import argparse
import json
import re
import sys

# Net: (limit in % of the supply, levels that must report it)
LIMITS = {"VDD": (3.0, ("hiz_partition", "hiz")), "VDD_SNS": (2.0, ("hiz",))}


def read_drops(path, design, problems):
    """{net: (percent, millivolts)} from the ir check's drop/NET items of one report."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        problems.append(f"{path} cannot be read ({error})")
        return {}
    if report.get("top") != design:
        problems.append(f"{path} is a report of {report.get('top')!r}, not {design}")
        return {}
    check = report.get("checks", {}).get("ir")
    if check is None:
        problems.append(f"{path} has no ir check (not run: {'ir' in report.get('not_run', [])})")
        return {}
    drops = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        net = item["name"].split("/", 1)[1]
        percent = re.match(r"\s*([-+0-9.eE]+) %", item.get("text", ""))
        millivolts = re.search(r"([-+0-9.eE]+) mV", item.get("text", ""))
        if item.get("status") == "error" or not percent:
            problems.append(f"{path}: {item['name']} has no figure ({item.get('text', '')})")
            continue
        drops[net] = (float(percent[1]), float(millivolts[1]) if millivolts else None)
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", default="build/signoff/hiz_partition/report.json")
    parser.add_argument("--top", default="build/signoff/hiz/report.json")
    options = parser.parse_args()

    problems = []
    print(f"ir: reading {options.partition} and {options.top}")
    levels = {"hiz_partition": read_drops(options.partition, "hiz_partition", problems),
              "hiz": read_drops(options.top, "hiz", problems)}

    # Add up each net over the levels
    print(f"{'net':<8} {'partition %':>12} {'top %':>8} {'sum %':>8} {'limit %':>8}")
    for net, (limit, required) in LIMITS.items():
        shares = {}
        for level, drops in levels.items():
            if net in drops:
                shares[level] = drops[net][0]
            elif level in required:
                problems.append(f"{net}: the {level} report gives no drop/{net}")
        if any(level not in shares for level in required):
            continue
        total = sum(shares.values())
        partition = shares.get("hiz_partition")
        print(f"{net:<8} {'-' if partition is None else f'{partition:.4g}':>12} {shares['hiz']:>8.4g} {total:>8.4g} {limit:>8.4g}")
        if total > limit:
            problems.append(f"{net}: {total:.4g}% of the supply over both levels, above {limit:g}%")

    for problem in problems:
        print(f"FAIL {problem}")
    if not problems:
        print("PASS ir share")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
