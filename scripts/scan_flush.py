#!/usr/bin/env python3
# Scan flush simulation of gate-level netlists
import argparse
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
started = time.time()


def say(message):
    print(f"scan_flush: [{time.time() - started:6.1f} s] {message}", flush=True)


def fail(message):
    say(message)
    print("scan_flush: FAIL", flush=True)
    sys.exit(1)


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", choices=["hiz", "hiz_partition"], required=True)
    parser.add_argument("--netlist", required=True, help="netlist of the top module")
    parser.add_argument("--partition-netlist", help="netlist of hiz_partition, for the top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--case", help="script that damages a copy of the netlist")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # Check the inputs
    netlists = [args.netlist] + ([args.partition_netlist] if args.top == "hiz" else [])
    if args.top == "hiz" and not args.partition_netlist:
        fail("the top needs --partition-netlist")
    for path in netlists:
        if not os.path.isfile(os.path.join(ROOT, path)):
            fail(f"netlist {path} is missing")
    work = os.path.join(ROOT, args.work)
    os.makedirs(work, exist_ok=True)
    say(f"{args.top} from {', '.join(netlists)}")

    # Damage a copy of the netlist when a case asks for it
    if args.case:
        damaged = os.path.join(args.work, "damaged_" + os.path.basename(args.netlist))
        say(f"applying {args.case}")
        if run([sys.executable, args.case, args.netlist, damaged], os.path.join(work, "case.log")):
            fail(f"{args.case} did not apply, see {args.work}/case.log")
        print(open(os.path.join(work, "case.log")).read().strip(), flush=True)
        netlists[0] = damaged

    # Build the cell models
    cells = os.path.join(args.work, "asap7_verilator.v")
    if run([sys.executable, "scripts/sim_cells.py", "--style", "verilator", "--out", cells],
           os.path.join(work, "cells.log")):
        fail(f"cell models not built, see {args.work}/cells.log")
    say("cell models built for the R, L and SL flavors")

    # Trace the chains in the netlist
    trace_json = os.path.join(args.work, "trace.json")
    trace_log = os.path.join(work, "trace.log")
    command = [sys.executable, "scripts/scan_trace.py", "--top", args.top, "--json", trace_json]
    if args.top == "hiz":
        command += ["--chains", "8"]
    traced = run(command + netlists, trace_log) == 0
    print(open(trace_log).read().strip(), flush=True)
    expected = json.load(open(os.path.join(ROOT, trace_json))) if os.path.isfile(os.path.join(ROOT, trace_json)) else []
    say("netlist trace " + ("done" if traced else "FAILED"))

    # Bound the search by the number of scan flops in the design
    def count_flops(path):
        return len(re.findall(r"^\s*SDF\w+\s", open(os.path.join(ROOT, path)).read(), re.M))
    limit = count_flops(netlists[0])
    if args.top == "hiz":
        limit += count_flops(netlists[1]) * len(re.findall(r"^\s*hiz_partition\s", open(os.path.join(ROOT, netlists[0])).read(), re.M))
    limit += 16

    # Verilate the bench with the netlists
    binary = os.path.join(args.work, "obj", "scan_flush")
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--top-module", "scan_flush_tb", "--Mdir", os.path.join(args.work, "obj"), "-o", "scan_flush"]
    sources = ["tb/sim/scan_flush_tb.sv"] + netlists + [cells, os.path.join(args.work, "fakeram_256x64.v")]
    if args.top == "hiz":
        command.append("-DSCAN_TOP")
        sources = ["tb/droop_sensor_env.sv", "views/droop_sensor.v"] + sources
    say("verilating, see " + os.path.join(args.work, "verilator.log"))
    if run(command + sources, os.path.join(work, "verilator.log")):
        fail(f"Verilator failed, see {args.work}/verilator.log")
    say("verilated")

    # Shift the patterns
    sim_log = os.path.join(work, "sim.log")
    say(f"shifting with scan_en high, search limit {limit} clocks")
    status = run([binary, f"+limit={limit}"], sim_log)
    output = open(sim_log).read()
    print("\n".join(line for line in output.splitlines() if line.startswith("scan_flush_tb")), flush=True)
    simulated = status == 0 and "scan_flush_tb: PASS" in output
    say("simulation " + ("passed" if simulated else "FAILED"))

    # Compare each chain with the trace
    measured = {int(chain): (int(length), int(invert), int(errors)) for chain, length, invert, errors in
                re.findall(r"chain (\d+) length (\d+) invert (\d+) errors (\d+)", output)}
    agreed = traced and len(measured) == len(expected) and len(expected) > 0
    print(f"{'chain':>6} {'traced':>8} {'simulated':>10} {'invert':>7} {'errors':>7}")
    for chain, trace in enumerate(expected):
        length, invert, errors = measured.get(chain, (0, -1, -1))
        if trace is None:
            print(f"{chain:>6} {'open':>8} {length:>10} {invert:>7} {errors:>7}")
            agreed = False
            continue
        same = trace["length"] == length and trace["invert"] == invert
        agreed = agreed and same
        print(f"{chain:>6} {trace['length']:>8} {length:>10} {invert:>3}/{trace['invert']:<3} {errors:>7}"
              + ("" if same else "  mismatch"))

    if simulated and agreed:
        say(f"every chain shifted its pattern with the traced length and polarity")
        print("scan_flush: PASS", flush=True)
        return
    fail("the simulation " + ("passed" if simulated else "failed") + " and the trace "
         + ("agreed" if agreed else "did not agree"))


if __name__ == "__main__":
    main()
