#!/usr/bin/env python3
# Reset from unknown state, four-state simulation
import argparse
import glob
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIBRARY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
started = time.time()


def say(message):
    print(f"reset_sim: [{time.time() - started:6.1f} s] {message}", flush=True)


def fail(message):
    say(message)
    print("reset_sim: FAIL", flush=True)
    sys.exit(1)


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


# Icarus cannot read every construct of the RTL (streaming concatenation,
# variable selects in some expressions), so the RTL is elaborated by yosys
# without optimization and written as plain Verilog. The processes become
# multiplexers, whose unknown selects give unknown outputs, so the run is
# no more forgiving than the source.
def elaborate(rtl, work):
    script = os.path.join(work, "elaborate.tcl")
    netlist = os.path.join(work, "hiz_rtl.v")
    with open(script, "w") as handle:
        handle.write("yosys -import\n")
        for liberty in ["asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib", "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
                        "fakeram_256x64.lib"]:
            handle.write(f"read_liberty -lib {os.path.join(LIBRARY, liberty)}\n")
        handle.write(f"read_liberty -lib {os.path.join(ROOT, 'views', 'droop_sensor_ss.lib')}\n")
        handle.write(f"read_slang --ignore-assertions --top hiz {' '.join(sorted(glob.glob(os.path.join(rtl, '*.sv'))))}\n")
        handle.write("hierarchy -check -top hiz\n")
        handle.write("yosys proc\n")
        handle.write("memory -nomap\n")
        handle.write("opt_clean\n")
        handle.write(f"write_verilog -noattr {netlist}\n")
    if run(["yosys", "-q", "-c", script], os.path.join(work, "elaborate.log")):
        fail(f"yosys could not elaborate the RTL, see {os.path.relpath(work, ROOT)}/elaborate.log")
    return netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", help="RTL folder")
    parser.add_argument("--netlist", help="gate-level netlist of hiz")
    parser.add_argument("--partition-netlist", help="gate-level netlist of hiz_partition")
    parser.add_argument("--work", required=True)
    parser.add_argument("--case", help="script that edits a copy of the RTL folder")
    parser.add_argument("--reset-edges", type=int, default=8)
    parser.add_argument("--after-edges", type=int, default=40)
    args = parser.parse_args()

    work = os.path.join(ROOT, args.work)
    os.makedirs(work, exist_ok=True)

    # Collect the design, from RTL or from the netlists
    if args.rtl:
        rtl = os.path.join(ROOT, args.rtl)
        if not glob.glob(os.path.join(rtl, "*.sv")):
            fail(f"no RTL in {args.rtl}")
        if args.case:
            copy = os.path.join(work, "rtl")
            shutil.rmtree(copy, ignore_errors=True)
            shutil.copytree(rtl, copy)
            say(f"applying {args.case}")
            if run([sys.executable, args.case, copy], os.path.join(work, "case.log")):
                fail(f"{args.case} did not apply, see {args.work}/case.log")
            print(open(os.path.join(work, "case.log")).read().strip(), flush=True)
            rtl = copy
        say(f"elaborating the RTL of {os.path.relpath(rtl, ROOT)}")
        design = [elaborate(rtl, work)]
        say("RTL elaborated")
    else:
        if args.case:
            fail("cases apply to the RTL only")
        design = [args.netlist, args.partition_netlist]
        for path in design:
            if not path or not os.path.isfile(os.path.join(ROOT, path)):
                fail(f"netlist {path} is missing")
        say(f"netlists {', '.join(design)}")

    # Build the cell models with their UDP tables, which keep unknowns apart
    cells = os.path.join(work, "asap7_udp.v")
    if run([sys.executable, "scripts/sim_cells.py", "--style", "udp", "--out", cells], os.path.join(work, "cells.log")):
        fail(f"cell models not built, see {args.work}/cells.log")

    # Compile and run
    binary = os.path.join(work, "reset.vvp")
    sources = ["tb/droop_sensor_env.sv", "views/droop_sensor.v"] + design + \
              [cells, os.path.join(work, "fakeram_256x64.v"), "tb/sim/reset_known_tb.sv"]
    say("compiling with Icarus")
    if run(["iverilog", "-g2012", "-o", binary, "-s", "reset_known_tb"] + sources, os.path.join(work, "compile.log")):
        fail(f"Icarus could not compile, see {args.work}/compile.log")
    say(f"simulating {args.reset_edges} reset edges and {args.after_edges} edges after release")
    log = os.path.join(work, "sim.log")
    status = run(["vvp", "-n", binary, f"+reset_edges={args.reset_edges}", f"+after_edges={args.after_edges}"], log)
    output = open(log).read()
    print("\n".join(line for line in output.splitlines() if line.startswith("reset_known_tb")), flush=True)
    if status == 0 and "reset_known_tb: PASS" in output:
        say("every control output is known after reset")
        print("reset_sim: PASS", flush=True)
        return
    fail("control outputs are unknown or wrong after reset")


if __name__ == "__main__":
    main()
