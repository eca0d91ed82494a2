#!/usr/bin/env python3
"""Check the hand-off's abstracts and timing views, and set the views beside flat timing."""

import argparse
import bisect
import collections
import datetime
import os
import re
import subprocess
import sys

TOP_GROUPS = [
    ("raster in", "setup", r"raster_(valid|data\[\d+\])"),
    ("pixel_ready in", "setup", r"pixel_ready"),
    ("depth in", "setup", r"depth[01]_(valid|data\[\d+\])"),
    ("pixel out", "clk->out", r"pixel_(valid|data\[\d+\])"),
    ("raster_ready out", "clk->out", r"raster_ready"),
    ("credit out", "clk->out", r"depth[01]_credit"),
    ("alarm_droop out", "clk->out", r"alarm_droop"),
    ("scan_out out", "clk->out", r"scan_out\[\d+\]"),
]
PARTITION_GROUPS = [
    ("query in", "setup", r"query_\w+(\[\d+\])?"),
    ("update in", "setup", r"update_(valid|addr|zmin|zmax)(\[\d+\])?"),
    ("rst_n in", "setup", r"rst_n"),
    ("verdict out", "clk->out", r"verdict_\w+(\[\d+\])?"),
    ("update_ready out", "clk->out", r"update_ready"),
    ("hold, busy out", "clk->out", r"hold|busy"),
    ("scan_out out", "clk->out", r"scan_out"),
]
DEFAULT_LOAD_FF = 4.0


# Liberty

def read_liberty(path):
    """{pin: [timing attributes and tables]} of the one cell in a timing model."""
    pins = {}
    stack = []
    pin = timing = table = None
    with open(path) as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.strip()
            group = re.match(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', line)
            if group:
                kind, name = group.groups()
                stack.append(kind)
                if kind == "pin":
                    pin = name
                    pins.setdefault(pin, [])
                elif kind == "timing" and pin is not None:
                    timing = {}
                    pins[pin].append(timing)
                elif timing is not None:
                    table = timing.setdefault(kind, {})
                continue
            if line == "}":
                kind = stack.pop()
                if kind == "pin":
                    pin = None
                elif kind == "timing":
                    timing = None
                elif table is not None:
                    table = None
                continue
            values = re.match(r'^(index_1|index_2|values)\s*\((.*)\)\s*;$', line)
            if values and table is not None:
                rows = re.findall(r'"([^"]*)"', values.group(2))
                if len(rows) != 1:
                    raise ValueError(f"{path} line {number}: a table of {len(rows)} rows, where one was expected")
                table[values.group(1)] = [float(value) for value in rows[0].split(",")]
                continue
            attribute = re.match(r'^(\w+)\s*:\s*"?([^";]*)"?\s*;$', line)
            if attribute and timing is not None and table is None:
                timing[attribute.group(1)] = attribute.group(2).strip()
    return pins


def lookup(table, load):
    """A 1-D table at a load, or a scalar, linear between and beyond the points."""
    values = table["values"]
    if "index_2" in table:
        raise ValueError("a two-dimensional table")
    if len(values) == 1:
        return values[0]
    index = table["index_1"]
    at = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    low, high = index[at - 1], index[at]
    return values[at - 1] + (values[at] - values[at - 1]) * (load - low) / (high - low)


def arc(pins, pin, kind, edge, load=DEFAULT_LOAD_FF):
    """The model's clock-to-output (at a load) or setup time of a pin for a rise or fall, or None."""
    wanted = {"clk->out": ("rising_edge", "cell_rise" if edge == "^" else "cell_fall"),
              "setup": ("setup_rising", "rise_constraint" if edge == "^" else "fall_constraint")}[kind]
    for timing in pins.get(pin, []):
        if timing.get("timing_type") == wanted[0] and wanted[1] in timing:
            return lookup(timing[wanted[1]], load)
    return None


def worst_arc(pins, kind, pattern):
    """The largest arc of a kind among the pins that match, as (value, pin, edge)."""
    worst = None
    for pin in pins:
        if not re.fullmatch(pattern, pin):
            continue
        for edge in "^v":
            value = arc(pins, pin, kind, edge)
            if value is not None and (worst is None or value > worst[0]):
                worst = (value, pin, edge)
    return worst


def clock_insertion(pins):
    found = {}
    for timing in pins.get("clk", []):
        kind = timing.get("timing_type", "")
        if kind.endswith("clock_tree_path") and "cell_rise" in timing:
            found[kind.split("_")[0]] = lookup(timing["cell_rise"], 0.0)
    return found


# Supply pins of a Liberty view

PG_TYPES = {"primary_power": "power", "backup_power": "power", "internal_power": "power",
            "primary_ground": "ground", "backup_ground": "ground", "internal_ground": "ground"}


def liberty_tree(path):
    """The groups of a Liberty file as nested (kind, name, attributes, groups)."""
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    root = ("file", "", {}, [])
    stack = [root]
    token, quoted = [], False
    for char in text:
        if char == '"':
            quoted = not quoted
        if quoted or char not in "{};":
            token.append(char)
            continue
        statement = "".join(token).strip()
        token = []
        if char == "{":
            match = re.fullmatch(r'(\w+)\s*\(\s*"?([^")]*?)"?\s*\)', statement)
            if not match:
                raise ValueError(f"{path}: unparsed group {statement[:60]}")
            group = (match.group(1), match.group(2).strip(), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif char == "}":
            if statement:
                raise ValueError(f"{path}: unparsed statement {statement[:60]}")
            if len(stack) == 1:
                raise ValueError(f"{path}: a closing brace with no group open")
            stack.pop()
        elif statement:
            attribute = re.fullmatch(r'(\w+)\s*:\s*"?(.*?)"?', statement, re.S)
            complex_attribute = re.fullmatch(r"(\w+)\s*\((.*)\)", statement, re.S)
            if attribute:
                stack[-1][2][attribute.group(1)] = attribute.group(2).strip()
            elif complex_attribute:
                stack[-1][2].setdefault(complex_attribute.group(1), []).append(complex_attribute.group(2).strip())
            else:
                raise ValueError(f"{path}: unparsed statement {statement[:60]}")
    if len(stack) != 1 or "".join(token).strip():
        raise ValueError(f"{path}: {len(stack) - 1} groups left open at the end")
    return root


def supply_problems(path, supply_names):
    """Problems with the voltage maps, pg_pins and related supply pins of a view, and a summary."""
    problems, summary = [], []
    for library in (group for group in liberty_tree(path)[3] if group[0] == "library"):
        voltages = {}
        for entry in library[2].get("voltage_map", []):
            name, _, value = entry.partition(",")
            voltages[name.strip()] = value.strip()
            if not re.fullmatch(r"-?\d+(\.\d*)?", value.strip()):
                problems.append(f"voltage_map {entry} gives no number of volts")
        for cell in (group for group in library[3] if group[0] == "cell"):
            supplies = {}
            for pg_pin in (group for group in cell[3] if group[0] == "pg_pin"):
                name, attributes = pg_pin[1], pg_pin[2]
                kind = PG_TYPES.get(attributes.get("pg_type", ""))
                if kind is None:
                    problems.append(f"pg_pin {name} has pg_type {attributes.get('pg_type', 'none')}")
                if attributes.get("voltage_name") not in voltages:
                    problems.append(f"pg_pin {name} has voltage_name {attributes.get('voltage_name', 'none')}, which no voltage_map names")
                supplies[name] = kind
            if not supplies:
                problems.append(f"cell {cell[1]} has no pg_pin")
            related = collections.Counter()

            # Check each signal pin, with what its bus gives it
            def check_pin(name, attributes):
                if name in supplies or re.sub(r"\[\d+\]$", "", name) in supply_names:
                    problems.append(f"pin {name} is a signal pin named as a supply")
                    return
                pair = []
                for key, kind in (("related_power_pin", "power"), ("related_ground_pin", "ground")):
                    value = attributes.get(key)
                    if value is None:
                        problems.append(f"pin {name} has no {key}")
                    elif supplies.get(value) != kind:
                        problems.append(f"pin {name} has {key} {value}, which is no {kind} pg_pin of {cell[1]}")
                    pair.append(value)
                related["/".join(str(value) for value in pair)] += 1

            for pin in cell[3]:
                if pin[0] == "pin":
                    check_pin(pin[1], pin[2])
                elif pin[0] == "bus":
                    bits = [group for group in pin[3] if group[0] == "pin"]
                    for bit in bits:
                        check_pin(bit[1], {**pin[2], **bit[2]})
                    if not bits:
                        check_pin(pin[1], pin[2])
            pg = " ".join(f"{name} {voltages.get(name, '?')} V" for name in supplies)
            summary.append(f"{cell[1]} pg_pins {pg}, signal pins " + ", ".join(f"{count} on {pair}" for pair, count in sorted(related.items())))
    if not summary:
        problems.append("no cell")
    return problems, summary


# Flat timing reports

NUMBER = r"-?\d+\.\d+"


def read_paths(path):
    """Each path of a report_checks file, with its data pins and clock figures."""
    with open(path) as stream:
        blocks = stream.read().split("Startpoint: ")[1:]
    paths = []
    for block in blocks:
        lines = block.splitlines()
        found = {"start": lines[0].split()[0], "start_port": "(input port" in lines[0], "pins": [],
                 "launch": None, "capture": None, "external": None, "setup": 0.0, "arrival": None}
        phase = "launch"
        for line in lines:
            numbers = [float(value) for value in re.findall(NUMBER, line)]
            if line.startswith("Endpoint: "):
                found["end"] = line.split()[1]
                found["end_port"] = "(output port" in line
            elif "clock network delay" in line:
                found[phase] = numbers[0]
            elif "input external delay" in line:
                found["external"] = numbers[-1]
            elif line.strip().endswith("data arrival time") and phase == "launch":
                found["arrival"] = numbers[-1]
                phase = "capture"
            elif "setup time" in line and phase == "capture":
                found["setup"] = -numbers[0]
            elif phase == "launch":
                pin = re.search(rf"({NUMBER})\s+([\^v])\s+(\S+)", line)
                if pin:
                    cap = numbers[0] if len(numbers) >= 4 else None
                    found["pins"].append((pin.group(3), float(pin.group(1)), pin.group(2), cap))
        if found["arrival"] is not None and found["capture"] is not None:
            paths.append(found)
    return paths


def partition_of(name):
    match = re.match(r"^(u_partition_\d+)/(.*)$", name)
    return match.groups() if match else (None, name)


class Netlist:
    """The instance pins and port assignments of the partition's netlist."""

    def __init__(self, path):
        with open(path) as stream:
            text = stream.read()
        header = text[:text.index(";")]
        self.ports = set(re.findall(r"\b(\w+)\b", header[header.index("("):]))
        self.assigned = {}
        for port, net in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text, re.M):
            self.assigned[self.clean(net)] = self.clean(port)
        self.instances = {}
        for name, body in re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
            self.instances[name.lstrip("\\")] = {pin: self.clean(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}

    @staticmethod
    def clean(net):
        return net.strip().lstrip("\\").strip()

    def port(self, instance, pin=None):
        """The port that an instance pin (or any pin of the instance) is wired to."""
        pins = self.instances.get(instance, {})
        for name, net in pins.items():
            if pin is not None and name != pin:
                continue
            net = self.assigned.get(net, net)
            if re.sub(r"\[\d+\]$", "", net) in self.ports:
                return net
        return None


def flat_rows(paths, session, netlist, macro_clock):
    """Rows (view, pin, kind, edge, load, flat ps, path) for the paths that cross a port."""
    rows = []
    for path in paths:
        route = f"{session}: {path['start']} -> {path['end']}"
        pins = path["pins"]
        if path["end_port"] and pins:
            name, time, edge, cap = pins[-1]
            rows.append(("hiz", path["end"], "clk->out", edge, cap, path["arrival"], route))
        if path["start_port"] and path["external"] is not None:
            edge = next((pin[2] for pin in pins if pin[0] == path["start"]), None)
            if edge:
                rows.append(("hiz", path["start"], "setup", edge, None,
                             path["arrival"] - path["external"] + path["setup"] - path["capture"], route))
        if netlist is None:
            continue
        for index in range(len(pins) - 1):
            here, there = partition_of(pins[index][0]), partition_of(pins[index + 1][0])
            if here[0] and here[0] != there[0]:
                instance, pin = here[1].rsplit("/", 1)
                port = netlist.port(instance, pin)
                clock = macro_clock.get(f"{here[0]}/clk")
                if port and clock:
                    rows.append(("hiz_partition", port, "clk->out", pins[index][2], pins[index][3],
                                 pins[index][1] - clock[0], f"{route} (less the top's clock {clock[0]:.1f} to {here[0]}/clk)"))
            if there[0] and here[0] != there[0] and partition_of(path["end"])[0] == there[0]:
                instance = there[1].rsplit("/", 1)[0]
                port = netlist.port(instance)
                clock = macro_clock.get(f"{there[0]}/clk")
                if port and clock:
                    value = path["arrival"] - pins[index][1] + path["setup"] - (path["capture"] - clock[1])
                    rows.append(("hiz_partition", port, "setup", pins[index][2], None, value,
                                 f"{route} (from the top's driver {pins[index][0]}, less the top's clock {clock[1]:.1f} to {there[0]}/clk)"))
    return rows


def stamp(path):
    return datetime.datetime.fromtimestamp(os.path.getmtime(path)).strftime("%Y-%m-%d %H:%M")


# Commands

def check_views(options):
    """Read each corner's views in sta alone, where any warning or error fails, and check their supply pins."""
    failed = False
    for corner in options.corners:
        files = [path.format(corner=corner) for path in options.liberty]
        missing = [path for path in files if not os.path.exists(path)]
        if missing:
            print(f"FAIL views {corner}: missing {' '.join(missing)}")
            failed = True
            continue
        log = os.path.join(options.work, f"check_views_{corner}.log")
        environment = dict(os.environ, HANDOFF_LIBERTY=" ".join(files), HANDOFF_CELLS=" ".join(options.cells))
        with open(log, "w") as stream:
            status = subprocess.call(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/handoff_check.tcl"],
                                     stdout=stream, stderr=subprocess.STDOUT, env=environment)
        with open(log) as stream:
            lines = stream.read().splitlines()
        complaints = [line for line in lines if re.search(r"warning|error|fail", line, re.I)]
        read = sum(line.startswith("check: reading") for line in lines)
        if status or complaints or read != len(files):
            failed = True
            print(f"FAIL views {corner}: sta status {status}, {read} of {len(files)} files read, {len(complaints)} warnings or errors ({log})")
            for line in complaints[:10]:
                print(f"  {line}")
        else:
            print(f"views {corner}: {' '.join(os.path.basename(path) for path in files)} read with no warning")

        # Check the supply pins of each view
        for path in files:
            try:
                problems, summary = supply_problems(path, options.supply_names)
            except ValueError as error:
                problems, summary = [str(error)], []
            for problem in problems[:10]:
                print(f"FAIL views {corner} {os.path.basename(path)}: {problem}")
            if len(problems) > 10:
                print(f"FAIL views {corner} {os.path.basename(path)}: {len(problems) - 10} more problems")
            if not problems:
                for line in summary:
                    print(f"views {corner} {os.path.basename(path)}: {line}")
            failed |= bool(problems)
    return 1 if failed else 0


def check_lef(options):
    """The abstract's supply pins, and every port of the netlist."""
    pins, use, problems = {}, {}, []
    name = None
    with open(options.lef) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if words[:1] == ["PIN"]:
                name = words[1]
                pins[name] = 0
            elif name and words[:1] == ["USE"]:
                use[name] = words[1]
            elif name and words[:1] == ["RECT"]:
                pins[name] += 1
            elif name and words[:2] == ["END", name]:
                name = None
    for supply in options.supplies:
        net, kind = supply.split(":")
        if net not in pins:
            problems.append(f"no supply pin {net}")
        elif use.get(net) != kind or not pins[net]:
            problems.append(f"{net} is USE {use.get(net)} with {pins[net]} shapes, not USE {kind} with shapes")
        else:
            print(f"lef {os.path.basename(options.lef)}: {net} USE {kind}, {pins[net]} shapes")
    if options.netlist:
        wanted = set()
        with open(options.netlist) as stream:
            text = stream.read()
        module = text[:text.index("endmodule")]
        for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", module, re.M):
            for port in names.split(","):
                port = port.strip()
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    wanted |= {f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)}
                else:
                    wanted.add(port)
        missing = sorted(wanted - set(pins))
        if missing:
            problems.append(f"{len(missing)} ports of {options.netlist} have no pin, {' '.join(missing[:8])}")
        else:
            print(f"lef {os.path.basename(options.lef)}: every one of the {len(wanted)} ports of {os.path.basename(options.netlist)} has a pin")
    for problem in problems:
        print(f"FAIL lef {options.lef}: {problem}")
    return 1 if problems else 0


def compare_arcs(options):
    """Print the views' arcs beside the flat reports' path delays."""
    netlist = Netlist(options.partition_netlist)
    for corner in options.corners:
        views = {"hiz": read_liberty(os.path.join(options.dir, "lib", f"hiz_{corner}.lib")),
                 "hiz_partition": read_liberty(os.path.join(options.dir, "lib", f"hiz_partition_{corner}.lib"))}
        print(f"arcs {corner.upper()}: clock insertion in the views, "
              + ", ".join(f"{view} {values.get('min', 0):.1f} to {values.get('max', 0):.1f} ps"
                          for view, values in ((view, clock_insertion(pins)) for view, pins in views.items())))

        # Find the flat reports of this corner
        session = f"func_{corner}"
        reports = [os.path.join(options.flat, session, name) for name in ("setup.txt", "boundary_setup.txt")]
        rows, reason = [], ""
        if not all(os.path.exists(report) for report in reports):
            reason = f"not compared: no flat timing reports {session} under {options.flat} (make flat-timing)"
        else:
            older = [source for source in options.sources if os.path.getmtime(source) > os.path.getmtime(reports[0])]
            if older:
                reason = f"not compared: the flat reports of {stamp(reports[0])} are older than {' '.join(older)}"
            else:
                clock_file = os.path.join(options.work, f"hiz_{corner}_macro_clock.txt")
                macro_clock = {}
                with open(clock_file) as stream:
                    for line in stream.readlines()[1:]:
                        pin, late, early = line.split()
                        macro_clock[pin] = (float(late), float(early))
                for report in reports:
                    rows += flat_rows(read_paths(report), session, netlist, macro_clock)

        # Keep the worst flat path of each pin, and print the groups
        worst = {}
        for row in rows:
            key = (row[0], row[1], row[2])
            if key not in worst or row[5] > worst[key][5]:
                worst[key] = row
        print(f"{'view':<14} {'ports':<17} {'arc':<9} {'pin':<18} {'view ps':>8} {'flat ps':>8}  flat path")
        for view, groups in (("hiz", TOP_GROUPS), ("hiz_partition", PARTITION_GROUPS)):
            pins = views[view]
            for label, kind, pattern in groups:
                matched = [row for key, row in worst.items() if key[0] == view and key[2] == kind and re.fullmatch(pattern, key[1])]
                for row in sorted(matched, key=lambda row: -row[5])[:2]:
                    value = arc(pins, row[1], kind, row[3], row[4] or DEFAULT_LOAD_FF)
                    shown = "-" if value is None else f"{value:.1f}"
                    print(f"{view:<14} {label:<17} {kind:<9} {row[1] + ' ' + row[3]:<18} {shown:>8} {row[5]:>8.1f}  {row[6]}")
                if not matched:
                    best = worst_arc(pins, kind, pattern)
                    if best is None:
                        print(f"{view:<14} {label:<17} {kind:<9} {'-':<18} {'none':>8} {'-':>8}  the view has no such arc")
                    else:
                        value, pin, edge = best
                        print(f"{view:<14} {label:<17} {kind:<9} {pin + ' ' + edge:<18} {value:>8.1f} {'-':>8}  {reason or 'no path of these ports in the flat reports'}")
        if reason:
            print(f"arcs {corner.upper()}: {reason}")
    print("arcs: view arcs are at the flat path's load, or at 4 fF. A flat clock-to-output is the arrival at the")
    print("arcs: port's driver counted from the level's clk pin. A flat setup is the data delay from the port plus")
    print("arcs: the setup time, less the capture clock from the level's clk pin. For a partition input the flat")
    print("arcs: delay starts at the top's driver, so it holds the top's wire to the pin as well. The views carry")
    print("arcs: no set_timing_derate (write_timing_model leaves it out), so flat figures are up to 5% longer.")
    return 0


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    views = commands.add_parser("views")
    views.add_argument("--work", required=True)
    views.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    views.add_argument("--liberty", nargs="+", required=True, help="files, {corner} standing for ss, tt or ff")
    views.add_argument("--cells", nargs="+", required=True)
    views.add_argument("--supply-names", nargs="+", default=["VDD", "VSS", "VDD_SNS"], help="names no signal pin may have")
    lef = commands.add_parser("lef")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--netlist", default="")
    lef.add_argument("--supplies", nargs="+", default=["VDD:POWER", "VSS:GROUND"])
    arcs = commands.add_parser("arcs")
    arcs.add_argument("--dir", required=True)
    arcs.add_argument("--work", required=True)
    arcs.add_argument("--flat", required=True)
    arcs.add_argument("--partition-netlist", required=True)
    arcs.add_argument("--sources", nargs="+", required=True, help="the layouts that the flat run must be newer than")
    arcs.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    options = parser.parse_args()
    return {"views": check_views, "lef": check_lef, "arcs": compare_arcs}[options.command](options)


if __name__ == "__main__":
    sys.exit(main())
