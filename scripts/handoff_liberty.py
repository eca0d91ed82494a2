#!/usr/bin/env python3
"""Find the supply of each port, and give the hand-off's timing views their supply pins."""

import argparse
import collections
import re
import sys

GROUP = re.compile(r'^(\s*)(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
CLOSE = re.compile(r"^\s*\}\s*$")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;?\s*$')


# Netlists

def clean(net):
    return net.strip().lstrip("\\").strip()


def read_netlist(path):
    """Ports {name: direction}, supply ports and instances {name: (master, {pin: [nets]})} of a flat netlist."""
    with open(path) as stream:
        text = stream.read()
    if text.count("endmodule") != 1:
        raise ValueError(f"{path} holds {text.count('endmodule')} modules, not one")
    body = text[text.index(";") + 1:text.index("endmodule")]
    ports, supplies = {}, set()
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in (name.strip() for name in names.split(",")):
            if direction == "inout":
                supplies.add(name)
                continue
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if re.search(r"^\s*assign\s", body, re.M):
        raise ValueError(f"{path} has assign statements, which this script does not follow")
    instances = {}
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        if master in ("input", "output", "inout", "wire"):
            continue
        connections = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins):
            expression = expression.strip()
            if expression.startswith("{"):
                nets = [clean(net) for net in expression.strip("{}").split(",")]
                connections[pin] = nets
            elif expression:
                connections[pin] = [clean(expression)]
        instances[clean(name)] = (master, connections)
    return ports, supplies, instances


def port_supplies(options):
    """The supply of the cells on each port's net, from the netlist and the netlist with supplies."""
    try:
        ports, _, instances = read_netlist(options.netlist)
        _, supplies, powered = read_netlist(options.power_netlist)
    except (OSError, ValueError) as error:
        print(f"FAIL supplies {options.level}: {error}")
        return 1
    power, ground = set(options.power), set(options.ground)
    if supplies != power | ground:
        print(f"FAIL supplies: {options.power_netlist} has the supply ports {' '.join(sorted(supplies))}, "
              f"not {' '.join(sorted(power | ground))}")
        return 1

    # Collect the pins on each port's net
    loads = collections.defaultdict(list)
    for name, (master, connections) in instances.items():
        for pin, nets in connections.items():
            for index, net in enumerate(nets):
                if net in ports:
                    bit = f"{pin}[{len(nets) - 1 - index}]" if len(nets) > 1 else pin
                    loads[net].append((name, bit, master))

    # Take each cell's supplies from the netlist with supplies
    problems = []
    rows = {}
    for port in sorted(ports):
        cells = loads.get(port, [])
        if not cells:
            if not options.unconnected:
                problems.append(f"{port} reaches no cell")
                continue
            rows[port] = (ports[port], *options.unconnected, cells)
            continue
        found = set()
        for name, pin, master in cells:
            if name not in powered:
                problems.append(f"{port}: {name} is not in {options.power_netlist}")
                continue
            nets = {net for wires in powered[name][1].values() for net in wires if net in supplies}
            cell_power, cell_ground = nets & power, nets & ground
            if len(cell_power) != 1 or len(cell_ground) != 1:
                problems.append(f"{port}: {name} ({master}) connects to the supplies {' '.join(sorted(nets)) or 'none'}")
                continue
            found.add((cell_power.pop(), cell_ground.pop()))
        if len(found) != 1:
            problems.append(f"{port}: its cells are on {len(found)} supply pairs, {sorted(found)}")
            continue
        rows[port] = (ports[port], *found.pop(), cells)

    # List every port, and each port group with its cells
    with open(options.out, "w") as stream:
        stream.write("port direction power ground cells\n")
        for port, (direction, port_power, port_ground, cells) in rows.items():
            text = " ".join(f"{name}/{pin}:{master}" for name, pin, master in cells) or "none"
            stream.write(f"{port} {direction} {port_power} {port_ground} {text}\n")
        stream.write("end\n")
    groups = collections.OrderedDict()
    for port, (direction, port_power, port_ground, cells) in rows.items():
        base = re.sub(r"\[\d+\]$", "", port)
        group = groups.setdefault(base, {"ports": 0, "unconnected": 0, "direction": direction, "supplies": set(),
                                         "masters": collections.Counter()})
        group["ports"] += 1
        group["unconnected"] += not cells
        group["supplies"].add(f"{port_power}/{port_ground}")
        for _, _, master in cells:
            kind = master if not master.endswith(tuple(options.cell_suffixes)) else "standard cell"
            group["masters"][kind] += 1
    sensor_present = any(master == options.sensor for master, _ in instances.values())
    for base, group in groups.items():
        masters = ", ".join(counted(count, f"{kind} pin") for kind, count in sorted(group["masters"].items())) or "no cell"
        unconnected = f", {counted(group['unconnected'], 'port')} reaching no cell" if group["unconnected"] else ""
        sensor = ""
        if sensor_present:
            sensor = f", {group['masters'][options.sensor] or 'none'} on {options.sensor}"
        print(f"supplies {options.level}: {base} {group['direction']}, {counted(group['ports'], 'port')}, {masters}{unconnected}"
              f"{sensor}, related to {' '.join(sorted(group['supplies']))}")
    for problem in problems:
        print(f"FAIL supplies {options.level}: {problem}")
    if problems:
        return 1
    print(f"supplies {options.level}: wrote {options.out}, {len(rows)} ports")
    return 0


def counted(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


# Liberty

def library_voltages(path):
    """{supply: volts} of a Liberty's voltage_map entries."""
    found = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^\s*voltage_map\s*\(\s*(\w+)\s*,\s*([-\d.eE+]+)\s*\)\s*;", line)
            if match:
                found[match.group(1)] = float(match.group(2))
    return found


def add_supply_pins(options):
    """Write a timing view with voltage_map, pg_pin groups and related supply pins."""
    related = {}
    with open(options.supplies) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[-1] != "end":
        print(f"FAIL liberty: {options.supplies} is cut short")
        return 1
    for line in lines[1:-1]:
        port, _, port_power, port_ground = line.split()[:4]
        related[port] = (port_power, port_ground)
    with open(options.liberty) as stream:
        text = stream.read().splitlines()
    if any(re.match(r"^\s*(voltage_map|pg_pin)\b", line) for line in text):
        print(f"FAIL liberty: {options.liberty} has supply pins already")
        return 1

    # Set each supply's voltage
    nominal = [float(match) for match in re.findall(r"^\s*nom_voltage\s*:\s*([\d.]+)\s*;", "\n".join(text), re.M)]
    if len(nominal) != 1:
        print(f"FAIL liberty: {options.liberty} has {len(nominal)} nom_voltage attributes, not one")
        return 1
    voltages = {options.power[0]: nominal[0]}
    others = library_voltages(options.voltages_from) if options.voltages_from else {}
    for supply in options.power[1:]:
        if supply not in others:
            print(f"FAIL liberty: no voltage_map for {supply} in {options.voltages_from or 'any file (--voltages-from)'}")
            return 1
        voltages[supply] = others[supply]
    for supply in options.ground:
        voltages[supply] = 0.0
    kinds = {supply: "primary_power" for supply in options.power}
    kinds.update({supply: "primary_ground" for supply in options.ground})

    out, stack, problems = [], [], []
    pin, direction_seen, pg_written, mapped, pins_done = None, False, False, False, set()
    skipping = 0
    for number, line in enumerate(text, 1):
        group = GROUP.match(line)
        if skipping:
            if group:
                skipping += 1
            elif CLOSE.match(line):
                skipping -= 1
            continue
        if group:
            indent, kind, name = group.groups()

            # Drop the plain supply pins
            if kind == "pin" and name in voltages:
                skipping = 1
                continue

            # Add the pg_pin groups ahead of the cell's first pin
            if kind in ("pin", "bus") and stack == ["library", "cell"] and not pg_written:
                pg_written = True
                for supply in options.power + options.ground:
                    out += [f'{indent}pg_pin ("{supply}") {{', f"{indent}  voltage_name : {supply};",
                            f"{indent}  pg_type : {kinds[supply]};", f"{indent}}}"]
            stack.append(kind)
            if kind == "pin":
                pin, direction_seen = name, False
                if name not in related:
                    problems.append(f"line {number}: pin {name} is no port of {options.supplies}")
            out.append(line)
            continue
        if CLOSE.match(line):
            if not stack:
                problems.append(f"line {number}: a closing brace with no group open")
                break
            kind = stack.pop()
            if kind == "pin":
                if not direction_seen:
                    problems.append(f"line {number}: pin {pin} has no direction")
                pins_done.add(pin)
                pin = None
            out.append(line)
            continue
        if "{" in line or "}" in line:
            problems.append(f"line {number}: unparsed line {line.strip()}")
            break
        out.append(line)

        # Map the supplies' voltages after the nominal voltage
        if re.match(r"^\s*nom_voltage\s*:", line) and stack == ["library"]:
            indent = re.match(r"^(\s*)", line).group(1)
            out += [f"{indent}voltage_map ({supply}, {voltages[supply]:g});" for supply in options.power + options.ground]
            mapped = True

        # Relate each signal pin to its supplies after its direction
        attribute = ATTRIBUTE.match(line)
        if attribute and attribute.group(1) == "direction" and stack and stack[-1] == "pin" and pin in related:
            indent = re.match(r"^(\s*)", line).group(1)
            port_power, port_ground = related[pin]
            out += [f"{indent}related_power_pin : {port_power};", f"{indent}related_ground_pin : {port_ground};"]
            direction_seen = True
    if stack:
        problems.append(f"{len(stack)} groups left open at the end")
    if not mapped:
        problems.append("no nom_voltage at the library level to set voltage_map after")
    if not pg_written:
        problems.append("no cell with pins")
    missing = sorted(set(related) - pins_done)
    if missing:
        problems.append(f"{len(missing)} ports have no pin in the view, {' '.join(missing[:8])}")
    if problems:
        for problem in problems:
            print(f"FAIL liberty {options.liberty}: {problem}")
        return 1
    with open(options.out, "w") as stream:
        stream.write("\n".join(out) + "\n")
    counts = collections.Counter(related[name] for name in pins_done)
    print(f"liberty: wrote {options.out}, supplies "
          + ", ".join(f"{supply} {voltages[supply]:g} V" for supply in options.power + options.ground) + ", "
          + ", ".join(f"{count} pins on {pair[0]}/{pair[1]}" for pair, count in sorted(counts.items())))
    return 0


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    supplies = commands.add_parser("supplies")
    supplies.add_argument("--level", required=True)
    supplies.add_argument("--netlist", required=True)
    supplies.add_argument("--power-netlist", required=True)
    supplies.add_argument("--power", nargs="+", required=True)
    supplies.add_argument("--ground", nargs="+", required=True)
    supplies.add_argument("--sensor", default="droop_sensor")
    supplies.add_argument("--cell-suffixes", nargs="+", default=["_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL"])
    supplies.add_argument("--unconnected", nargs=2, metavar=("POWER", "GROUND"),
                          help="the supplies of a port that reaches no cell; without it such a port fails")
    supplies.add_argument("--out", required=True)
    pins = commands.add_parser("pins")
    pins.add_argument("--liberty", required=True)
    pins.add_argument("--supplies", required=True, help="the ports' supplies, as the supplies command writes them")
    pins.add_argument("--power", nargs="+", required=True, help="the first takes the view's nom_voltage")
    pins.add_argument("--ground", nargs="+", required=True)
    pins.add_argument("--voltages-from", default="", help="a Liberty whose voltage_map sets the other power supplies")
    pins.add_argument("--out", required=True)
    options = parser.parse_args()
    return {"supplies": port_supplies, "pins": add_supply_pins}[options.command](options)


if __name__ == "__main__":
    sys.exit(main())
