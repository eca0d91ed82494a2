#!/usr/bin/env python3
"""Record what made each hand-off file, and write the hand-off's manifest."""

import argparse
import datetime
import fnmatch
import json
import os
import re
import subprocess
import sys

ESTIMATE = ("estimate: rests on the typical-only fakeram_256x64 Liberty (one corner), "
            "which the partition reads at every corner")

NOTES = [
    ("lib/hiz_partition_*.lib", ESTIMATE),
    ("lib/hiz_??.lib", ESTIMATE + ", through the partition views"),
    ("lib/hiz_*.lib", "functional mode (scan_en held low), written without a driving cell on clk, "
     "and without the constraints' set_timing_derate (5%, and 10% on the SRAMs), which write_timing_model leaves out"),
    ("gds/hiz_partition.gds", "the four fakeram_256x64 SRAMs are empty cells: the kit has no layout for them"),
    ("gds/hiz.gds", "the eight partitions merged in; droop_sensor is an empty cell of that name, to be replaced by the sensor's own layout"),
    ("netlist/*_pwr.v", "supply connections for LVS; taps, decaps and fillers included, so every instance of the GDS is listed"),
    ("netlist/hiz.v", "taps, decaps and fillers left out, as the flow writes it"),
    ("netlist/hiz_partition.v", "taps, decaps and fillers left out, as the flow writes it"),
    ("spef/*.spef", "the flow's only extracted corner (rcx_patterns.rules), which every corner reads alike; "
     "sign-off extracts its own SS, TT and FF files under build/signoff, which are not part of this hand-off"),
    ("lib/*.lib", "supplies as pg_pin groups with voltage_map entries, and every signal pin related to the supply of "
     "the cells on its net in the final netlist (see Supplies below)"),
    ("lib/hiz_??.lib", "VDD_SNS, the sensor's own supply, is a pg_pin at the sensor's voltage"),
    ("sdc/hiz_func*.sdc", "the top's signed constraints, stand-alone: needs no file outside it (see Constraints below)"),
    ("sdc/hiz_shift*.sdc", "the top's signed constraints, stand-alone: needs no file outside it (see Constraints below)"),
    ("sdc/hiz_partition_*.sdc", "the partition's port budgets as they stand, stand-alone: needs no file outside it"),
    ("lef/hiz.lef", "write_abstract_lef -bloat_occupied_layers, supply pins on M9 under the bumps, no antenna values"),
    ("lef/hiz_partition.lef", "the abstract that the top read, no antenna values"),
    ("sensor/*", "the sensor's views from views/, as they stand"),
]


def commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout.strip()
    return head + ("+uncommitted" if dirty else "")


def record_path(folder, name):
    return os.path.join(folder, "work", "records", name.replace("/", "__") + ".json")


def record(options):
    name = os.path.relpath(options.file, options.dir)
    if not os.path.isfile(options.file):
        sys.exit(f"FAIL manifest: {options.file} was not written")
    entry = {
        "file": name,
        "stage": options.stage,
        "run": options.run or "not recorded by the flow",
        "sources": options.sources,
        "commit": commit(),
        "written": datetime.datetime.now().strftime("%Y-%m-%d %H:%M"),
    }
    path = record_path(options.dir, name)
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as stream:
        json.dump(entry, stream, indent=1)
    print(f"manifest: {name} recorded ({entry['commit']})")


def lef_pins(path):
    """{pin: (use, [(layer, x0, y0, x1, y1)])} and the macro size of an abstract."""
    pins, size = {}, None
    pin, use, layer = None, "SIGNAL", None
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, use = words[1], "SIGNAL"
                pins[pin] = (use, [])
            elif pin and words[0] == "USE":
                pins[pin] = (words[1], pins[pin][1])
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                pins[pin][1].append((layer, *map(float, words[1:5])))
            elif pin and words[0] == "END" and words[1:2] == [pin]:
                pin = None
    return pins, size


def edge_order(pins, size, edge):
    """Pin names along one edge, west to east, with bus bits folded into ranges."""
    found = []
    for name, (use, rects) in pins.items():
        if use != "SIGNAL":
            continue
        for _, x0, y0, x1, y1 in rects:
            if (edge == "south" and y0 <= 1e-6) or (edge == "north" and y1 >= size[1] - 1e-6):
                found.append(((x0 + x1) / 2, name))
                break
    found.sort()
    groups = []
    for _, name in found:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        if groups and groups[-1][0] == base and bit is not None and groups[-1][2] is not None and bit == groups[-1][2] + 1:
            groups[-1][2] = bit
        else:
            groups.append([base, bit, bit])
    text = []
    for base, first, last in groups:
        if first is None:
            text.append(base)
        elif first == last:
            text.append(f"{base}[{first}]")
        else:
            text.append(f"{base}[{first}:{last}]")
    return len(found), text


def write(options):
    entries = []
    problems = []
    for name in ("inputs.txt", "inputs_top.txt"):
        path = os.path.join(options.dir, "work", name)
        if not os.path.exists(path):
            problems.append(f"{path}, the list of checked inputs, is missing")
            continue
        with open(path) as stream:
            if stream.readline().startswith("stale"):
                problems.append(f"{path} lists stale inputs, accepted only for a trial")
    for root, folders, files in os.walk(options.dir):
        folders[:] = [folder for folder in folders if os.path.join(root, folder) != os.path.join(options.dir, "work")]
        for file in files:
            name = os.path.relpath(os.path.join(root, file), options.dir)
            if name == "MANIFEST.txt":
                continue
            path = record_path(options.dir, name)
            if not os.path.exists(path):
                problems.append(f"{name} has no record of what made it")
                continue
            with open(path) as stream:
                entries.append(json.load(stream))
    for entry in entries:
        entry["bytes"] = os.path.getsize(os.path.join(options.dir, entry["file"]))
    expected = list(options.expect)
    sdc_files = []
    for path in options.sdc_lists:
        if not os.path.exists(path):
            problems.append(f"{path}, the list of stand-alone SDC files, is missing")
            continue
        with open(path) as stream:
            for line in stream:
                corner, name, pin = line.split()
                sdc_files.append((name, corner, pin))
                if name not in expected:
                    expected.append(name)
    for name in expected:
        if not any(entry["file"] == name for entry in entries):
            problems.append(f"{name} is missing")
    if problems:
        for problem in problems:
            print(f"FAIL manifest: {problem}")
        return 1
    entries.sort(key=lambda entry: entry["file"])

    lines = ["Portlandite-HIZ hand-off", ""]
    lines.append(f"Written {datetime.datetime.now().strftime('%Y-%m-%d %H:%M')} by make handoff at commit {commit()}.")
    lines.append("Each file names the stage that made it, the flow run that made its source (when the make command")
    lines.append("named it) and the commit at which make handoff wrote it. Nothing here is committed or signed off.")
    lines.append("")
    runs = max(len("Source run"), *(len(entry["run"]) for entry in entries))
    commits = max(len("Written at"), *(len(entry["commit"]) for entry in entries))
    lines.append(f"{'File':<28} {'Bytes':>11}  {'Written at':<{commits}}  {'Source run':<{runs}}  Made by")
    for entry in entries:
        lines.append(f"{entry['file']:<28} {entry['bytes']:>11,}  {entry['commit']:<{commits}}  {entry['run']:<{runs}}  {entry['stage']}")

    lines += ["", "Notes", ""]
    for entry in entries:
        notes = [note for pattern, note in NOTES if fnmatch.fnmatch(entry["file"], pattern)]
        for note in notes:
            lines.append(f"{entry['file']}: {note}.")

    # Pin order of the top's abstract
    top_lef = os.path.join(options.dir, "lef", "hiz.lef")
    if os.path.exists(top_lef):
        pins, size = lef_pins(top_lef)
        lines += ["", "Pins of lef/hiz.lef", ""]
        for edge in ["south", "north"]:
            count, order = edge_order(pins, size, edge)
            lines.append(f"{edge.capitalize()} edge, west to east ({count} pins): {', '.join(order)}.")
        for name in ["VDD", "VSS", "VDD_SNS"]:
            if name in pins:
                use, rects = pins[name]
                layers = sorted({rect[0] for rect in rects})
                lines.append(f"{name}: USE {use}, {len(rects)} shapes on {' '.join(layers)}.")

    # The register that each stand-alone SDC counts from
    lines += ["", "Constraints", ""]
    lines.append("The signed constraints count every port budget from the register clock pin nearest the mean clock")
    lines.append("arrival, which sign-off's at_mean_arrival picks in the timing session. Each file under sdc/ is the")
    lines.append("signed file with that pick written in as -reference_pin, as it falls on the level's final layout and")
    lines.append("SPEF, so it needs no file outside it. A level and mode whose pick differs by corner has one file per")
    lines.append("corner. make handoff-check times every port group with both and they agree within 0.5 ps.")
    lines.append("In shift mode scan_en is held at 1 while the constraints are read, and OpenSTA clocks no register")
    lines.append("behind a clock gate whose SE is held at 1, so the pick leaves those registers out. Sign-off clocks")
    lines.append("them. Where its pick differs, the file's header names that register and how far its clock arrival")
    lines.append("lies from the pick's.")
    for name, corner, pin in sdc_files:
        lines.append(f"{name} at {corner.upper()}: {pin}")

    # The supply of each port group
    if options.supply_logs:
        lines += ["", "Supplies", ""]
        lines.append("Each port's net in the final netlist, with the supplies of its cells from the netlist with supplies.")
        for path in options.supply_logs:
            with open(path) as stream:
                lines += [line.rstrip() for line in stream if line.startswith("supplies ") and ": wrote " not in line]

    if options.check:
        lines += ["", "Check", ""]
        with open(options.check) as stream:
            lines += [line.rstrip() for line in stream]

    with open(os.path.join(options.dir, "MANIFEST.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"manifest: wrote {os.path.join(options.dir, 'MANIFEST.txt')}, {len(entries)} files")
    return 0


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("record")
    one.add_argument("--dir", required=True)
    one.add_argument("--file", required=True)
    one.add_argument("--stage", required=True)
    one.add_argument("--run", default="")
    one.add_argument("--sources", nargs="*", default=[])
    every = commands.add_parser("write")
    every.add_argument("--dir", required=True)
    every.add_argument("--expect", nargs="*", default=[])
    every.add_argument("--sdc-lists", nargs="*", default=[])
    every.add_argument("--supply-logs", nargs="*", default=[])
    every.add_argument("--check", default="")
    options = parser.parse_args()
    if options.command == "record":
        record(options)
        return 0
    return write(options)


if __name__ == "__main__":
    sys.exit(main())
