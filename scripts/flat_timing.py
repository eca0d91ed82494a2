#!/usr/bin/env python3
"""Flat timing of the top with its partitions as netlists."""

import argparse
import concurrent.futures
import csv
import os
import subprocess
import sys
import time

SESSION_GB = 14.0
THREADS = 4
MODES = ["func", "shift"]
CORNERS = ["SS", "FF"]
SUMMARY_KEYS = ["setup_wns", "setup_tns", "setup_violations", "hold_wns", "hold_tns", "hold_violations"]
BOUNDARY_KINDS = ["partition_top", "top_partition", "partition_partition"]


def parallel_sessions(requested, session_gb):
    """Cap the parallel sessions by the memory that is free now."""
    with open("/proc/meminfo") as stream:
        fields = dict(line.split(":", 1) for line in stream)
    available_gb = int(fields["MemAvailable"].split()[0]) / 2**20
    count = max(1, min(requested, int(available_gb // session_gb)))
    print(f"timing: {available_gb:.0f} GB free, so {count} at a time")
    return count


def run_session(script, folder, variables, threads):
    """Run one sta session and return its exit status and seconds."""
    os.makedirs(folder, exist_ok=True)
    results = os.path.join(folder, "results.txt")
    if os.path.exists(results):
        os.remove(results)
    environment = dict(os.environ, **variables)
    start = time.time()
    with open(os.path.join(folder, "session.log"), "w") as log:
        status = subprocess.call(["/usr/bin/time", "-f", "peak %M kB", "sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", script],
                                 stdout=log, stderr=subprocess.STDOUT, env=environment)
    return status, time.time() - start


def run_all(script, sessions, jobs, session_gb=SESSION_GB):
    """Run {name: (folder, variables)} and print each as it ends."""
    outcomes = {}
    count = min(parallel_sessions(jobs, session_gb), len(sessions))
    threads = max(1, THREADS // count)
    print(f"timing: {threads} threads a session")
    with concurrent.futures.ThreadPoolExecutor(count) as pool:
        futures = {pool.submit(run_session, script, folder, variables, threads): name for name, (folder, variables) in sessions.items()}
        for future in concurrent.futures.as_completed(futures):
            name = futures[future]
            status, seconds = future.result()
            outcomes[name] = (status, seconds)
            print(f"timing: {name} ended with status {status} after {seconds:.0f} s")
    return outcomes


def read_results(folder):
    """The lines of results.txt as {key: [words]}, or None if the session did not finish it."""
    path = os.path.join(folder, "results.txt")
    if not os.path.exists(path):
        return None
    found = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words:
                found.setdefault(words[0], []).append(words[1:])
    return found if "end" in found else None


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def check_flat(name, results, problems):
    """Judge one session's results and return its row for the summary."""
    row = {"session": name}
    for key in SUMMARY_KEYS:
        values = results.get(key)
        value = number(values[0][0]) if values and values[0] else None
        if value is not None and key.endswith("_violations"):
            value = int(value)
        row[key] = value
        if value is None:
            problems.append(f"{name}: {key} could not be read")
    for check in ("setup", "hold"):
        if row[f"{check}_wns"] is not None and row[f"{check}_wns"] < 0:
            problems.append(f"{name}: {check} WNS is {row[f'{check}_wns']} ps")

    # Count drivers without parasitics
    annotation = results.get("annotation", [[]])[0]
    if len(annotation) != 3:
        problems.append(f"{name}: the parasitic annotation could not be read")
    else:
        row["unannotated"], row["dangling"], row["partly_annotated"] = (int(value) for value in annotation)
        if row["unannotated"]:
            problems.append(f"{name}: {row['unannotated']} drivers with loads have no parasitics")
        if row["partly_annotated"]:
            problems.append(f"{name}: {row['partly_annotated']} drivers have parasitics that miss some of their loads")

    # Find the worst path across a partition's boundary
    for check in ("setup", "hold"):
        crossing = []
        for kind in BOUNDARY_KINDS:
            words = results.get(f"boundary_{check}_{kind}", [["none"]])[0]
            slack = number(words[0])
            if slack is not None:
                crossing.append((slack, kind, words[1], words[2]))
        if not crossing:
            problems.append(f"{name}: no {check} path crosses a partition's boundary")
            row[f"boundary_{check}"] = None
            continue
        slack, kind, start, end = min(crossing)
        row[f"boundary_{check}"] = slack
        row[f"boundary_{check}_path"] = f"{kind} {start} -> {end}"
        if slack < 0:
            problems.append(f"{name}: boundary {check} slack is {slack} ps ({start} -> {end})")
    return row


def write_summary(folder, rows, problems):
    columns = ["session"] + SUMMARY_KEYS + ["boundary_setup", "boundary_hold", "unannotated", "dangling", "partly_annotated", "seconds", "boundary_setup_path", "boundary_hold_path"]
    with open(os.path.join(folder, "summary.csv"), "w", newline="") as stream:
        writer = csv.DictWriter(stream, columns, extrasaction="ignore")
        writer.writeheader()
        writer.writerows(rows)

    lines = ["Flat timing in ps (setup and hold WNS, TNS and failing endpoints, worst across a boundary)", ""]
    lines.append(f"{'session':<12} {'setup':>8} {'tns':>9} {'fail':>5} {'hold':>8} {'tns':>9} {'fail':>5} {'b.setup':>8} {'b.hold':>8} {'s':>5}")
    for row in rows:
        cells = [row.get(key) for key in ("setup_wns", "setup_tns", "setup_violations", "hold_wns", "hold_tns", "hold_violations", "boundary_setup", "boundary_hold")]
        text = ["-" if value is None else f"{value:g}" for value in cells]
        lines.append(f"{row['session']:<12} {text[0]:>8} {text[1]:>9} {text[2]:>5} {text[3]:>8} {text[4]:>9} {text[5]:>5} {text[6]:>8} {text[7]:>8} {row.get('seconds', 0):5.0f}")
    lines.append("")
    for row in rows:
        for check in ("setup", "hold"):
            if row.get(f"boundary_{check}_path"):
                lines.append(f"{row['session']} worst boundary {check}: {row[f'boundary_{check}_path']}")
    lines.append("")
    lines += [f"FAIL {problem}" for problem in problems] or ["PASS flat timing"]
    with open(os.path.join(folder, "summary.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/flat")
    parser.add_argument("--top-netlist", default="build/hiz/6_final.v")
    parser.add_argument("--top-spef", default="build/hiz/6_final.spef")
    parser.add_argument("--partition-netlist", default="build/hiz_partition/6_final.v")
    parser.add_argument("--partition-spef", default="build/hiz_partition/6_final.spef")
    parser.add_argument("--sensor-liberty", default="views/droop_sensor_{corner}.lib",
                        help="{corner} stands for ss or ff")
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    # Refuse missing inputs before any session starts
    inputs = [options.top_netlist, options.top_spef, options.partition_netlist, options.partition_spef]
    inputs += [options.sensor_liberty.format(corner=corner.lower()) for corner in options.corners]
    missing = [path for path in inputs if not os.path.exists(path)]
    if missing:
        print("FAIL flat timing: missing " + ", ".join(missing))
        return 1

    # Run one session a mode and corner
    sessions = {}
    for mode in options.modes:
        for corner in options.corners:
            name = f"{mode}_{corner.lower()}"
            folder = os.path.join(options.out, name)
            sessions[name] = (folder, {
                "FLAT_MODE": mode, "FLAT_CORNER": corner, "FLAT_OUT": folder,
                "FLAT_TOP_NETLIST": options.top_netlist, "FLAT_TOP_SPEF": options.top_spef,
                "FLAT_PARTITION_NETLIST": options.partition_netlist, "FLAT_PARTITION_SPEF": options.partition_spef,
                "FLAT_SENSOR_LIBERTY": options.sensor_liberty.format(corner=corner.lower())})
    print(f"timing: flat runs {' '.join(sessions)} in {options.out}")
    outcomes = run_all("scripts/flat_timing.tcl", sessions, options.jobs)

    # Judge every session
    rows, problems = [], []
    for name, (folder, _) in sessions.items():
        status, seconds = outcomes[name]
        results = read_results(folder)
        if status or results is None:
            problems.append(f"{name}: the session failed (status {status}), see {folder}/session.log")
            rows.append({"session": name, "seconds": round(seconds)})
            continue
        row = check_flat(name, results, problems)
        row["seconds"] = round(seconds)
        rows.append(row)
    write_summary(options.out, rows, problems)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
