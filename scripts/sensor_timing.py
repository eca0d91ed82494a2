#!/usr/bin/env python3
"""Setup and hold at every pin of the droop sensor, in the top alone and flat."""

import argparse
import os
import sys

# Keep the runner's import from writing a cache into the checkout
sys.dont_write_bytecode = True
from flat_timing import CORNERS, MODES, read_results, run_all


def sensor_rows(level, name, results, problems):
    """The sensor lines of one session as rows, with the problems they show."""
    rows = []
    for check in ("setup", "hold"):
        lines = results.get(f"sensor_{check}", [])
        if not lines:
            problems.append(f"{level} {name}: no {check} result for any sensor pin")
        for words in lines:
            pin, direction, slack = words[0], words[1], words[2]
            row = {"level": level, "session": name, "check": check, "pin": pin, "direction": direction,
                   "slack": None if slack == "none" else float(slack), "path": " -> ".join(words[3:5])}
            rows.append(row)
            if row["slack"] is None:
                problems.append(f"{level} {name}: no {check} path {'to' if direction == 'input' else 'from'} {pin}")
            elif row["slack"] < 0:
                problems.append(f"{level} {name}: {check} slack {row['slack']} ps at {pin} ({row['path']})")
    return rows


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/flat/sensor")
    parser.add_argument("--flat", default="build/flat", help="folder of the flat runs, whose sensor lines are judged too")
    parser.add_argument("--top-only", action="store_true", help="judge the top alone, and say so")
    parser.add_argument("--top-netlist", default="build/hiz/6_final.v")
    parser.add_argument("--top-spef", default="build/hiz/6_final.spef")
    parser.add_argument("--partition-liberty", default="build/hiz_partition/views/hiz_partition_{corner}.lib")
    parser.add_argument("--sensor-liberty", default="views/droop_sensor_{corner}.lib")
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    problems = []
    inputs = [options.top_netlist, options.top_spef]
    for corner in options.corners:
        inputs += [options.partition_liberty.format(corner=corner.lower()), options.sensor_liberty.format(corner=corner.lower())]
    missing = [path for path in inputs if not os.path.exists(path)]
    if missing:
        print("FAIL sensor timing: missing " + ", ".join(missing))
        return 1

    # Time the top alone, one session a mode and corner
    sessions = {}
    for mode in options.modes:
        for corner in options.corners:
            name = f"{mode}_{corner.lower()}"
            folder = os.path.join(options.out, name)
            sessions[name] = (folder, {
                "SENSOR_MODE": mode, "SENSOR_CORNER": corner, "SENSOR_OUT": folder,
                "SENSOR_TOP_NETLIST": options.top_netlist, "SENSOR_TOP_SPEF": options.top_spef,
                "SENSOR_PARTITION_LIBERTY": options.partition_liberty.format(corner=corner.lower()),
                "SENSOR_LIBERTY": options.sensor_liberty.format(corner=corner.lower())})
    print(f"timing: top-level sensor runs {' '.join(sessions)} in {options.out}")
    outcomes = run_all("scripts/sensor_timing.tcl", sessions, options.jobs, session_gb=3.0)
    rows = []
    for name, (folder, _) in sessions.items():
        results = read_results(folder)
        if outcomes[name][0] or results is None:
            problems.append(f"top {name}: the session failed, see {folder}/session.log")
            continue
        rows += sensor_rows("top", name, results, problems)

    # Read the flat runs' sensor lines, which must be newer than their inputs
    if options.top_only:
        print("timing: the flat runs are not judged (--top-only)")
    else:
        for name in sessions:
            path = os.path.join(options.flat, name, "results.txt")
            results = read_results(os.path.join(options.flat, name))
            if results is None:
                problems.append(f"flat {name}: {path} is missing or incomplete; run make flat-timing first")
                continue
            if os.path.getmtime(path) < max(os.path.getmtime(file) for file in (options.top_netlist, options.top_spef)):
                problems.append(f"flat {name}: {path} is older than the top's netlist or parasitics; run make flat-timing again")
                continue
            rows += sensor_rows("flat", name, results, problems)

    # Write the table
    os.makedirs(options.out, exist_ok=True)
    lines = [f"{'level':<5} {'session':<11} {'check':<6} {'pin':<24} {'slack ps':>9}  path"]
    for row in rows:
        slack = "none" if row["slack"] is None else f"{row['slack']:.1f}"
        lines.append(f"{row['level']:<5} {row['session']:<11} {row['check']:<6} {row['pin']:<24} {slack:>9}  {row['path']}")
    lines.append("")
    lines += [f"FAIL {problem}" for problem in problems] or ["PASS sensor timing"]
    with open(os.path.join(options.out, "summary.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
