#!/usr/bin/env python3
"""Place the stand-alone hand-off constraints, and set their port timing beside the signed constraints'."""

import argparse
import os
import re
import sys

from handoff_manifest import record_path

LITERAL = re.compile(r"^set outside \[list -clock (\w+) -reference_pin \[get_pins \{([^{}]+)\}\]\]$")
PICKED = re.compile(r"^# the register clock pin that at_mean_arrival (\w+) picked at (\w+)\.$")


def read_candidate(path, corner):
    """The text, clock, pin and picking line of one corner's stand-alone constraints."""
    with open(path) as stream:
        lines = stream.read().splitlines()
    literals = [(index, LITERAL.match(line)) for index, line in enumerate(lines) if LITERAL.match(line)]
    picked = [(index, PICKED.match(line)) for index, line in enumerate(lines[:5]) if PICKED.match(line)]
    if len(literals) != 1 or len(picked) != 1:
        raise ValueError(f"{path} has {len(literals)} set outside lines and {len(picked)} header lines naming the corner, not one of each")
    if picked[0][1].group(2) != corner.upper():
        raise ValueError(f"{path} was picked at {picked[0][1].group(2)}, not {corner.upper()}")
    return lines, literals[0][1].group(1), literals[0][1].group(2), picked[0][0]


def place(options):
    if len(options.candidates) != len(options.corners):
        print(f"FAIL sdc {options.name}: {len(options.candidates)} files for {len(options.corners)} corners")
        return 1
    try:
        found = {corner: read_candidate(path, corner) for corner, path in zip(options.corners, options.candidates)}
    except (OSError, ValueError) as error:
        print(f"FAIL sdc {options.name}: {error}")
        return 1

    # Remove both forms of this file
    folder = os.path.join(options.dir, "sdc")
    os.makedirs(folder, exist_ok=True)
    for name in [f"{options.name}.sdc"] + [f"{options.name}_{corner}.sdc" for corner in options.corners]:
        for path in (os.path.join(folder, name), record_path(options.dir, f"sdc/{name}")):
            if os.path.exists(path):
                os.remove(path)

    # Write one file when every corner picks the same register
    # The picking line is the only one that names the corner, so the texts
    # are the same when the pins are.
    pins = {corner: found[corner][2] for corner in options.corners}
    texts = {corner: found[corner][0][:found[corner][3]] + found[corner][0][found[corner][3] + 1:] for corner in options.corners}
    listed = []
    if len(set(pins.values())) == 1 and len({"\n".join(text) for text in texts.values()}) == 1:
        lines, clock, pin, index = found[options.corners[0]]
        names = [corner.upper() for corner in options.corners]
        lines = list(lines)
        lines[index] = f"# the register clock pin that at_mean_arrival {clock} picked at {', '.join(names[:-1])} and {names[-1]} alike."
        name = f"sdc/{options.name}.sdc"
        with open(os.path.join(options.dir, name), "w") as stream:
            stream.write("\n".join(lines) + "\n")
        listed = [(corner, name, pin) for corner in options.corners]
        print(f"sdc: {options.name} counts from {pin} at every corner, wrote {name}")
    else:
        for corner in options.corners:
            lines = found[corner][0]
            name = f"sdc/{options.name}_{corner}.sdc"
            with open(os.path.join(options.dir, name), "w") as stream:
                stream.write("\n".join(lines) + "\n")
            listed.append((corner, name, pins[corner]))
            print(f"sdc: {options.name} counts from {pins[corner]} at {corner.upper()}, wrote {name}")
    with open(options.list, "w") as stream:
        for row in listed:
            stream.write(" ".join(row) + "\n")
    return 0


def read_figures(path):
    """The session and {(direction, target): (ports, setup, hold)} of a figures file."""
    with open(path) as stream:
        lines = stream.read().splitlines()
    if len(lines) < 6 or lines[-1] != "end":
        raise ValueError(f"{path} is cut short")
    session = {}
    for line in lines[:4]:
        key, _, value = line.partition(" ")
        session[key] = value
    if set(session) != {"level", "mode", "corner", "constraints"} or lines[4] != "direction\ttarget\tports\tsetup_ps\thold_ps":
        raise ValueError(f"{path} has no header of level, mode, corner, constraints and columns")
    groups = {}
    for line in lines[5:-1]:
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] not in ("input", "output") or not fields[2].isdigit():
            raise ValueError(f"{path}: unparsed line {line}")
        figures = []
        for field in fields[3:]:
            if field == "none":
                figures.append(None)
            elif re.fullmatch(r"-?\d+\.\d+", field):
                figures.append(float(field))
            else:
                raise ValueError(f"{path}: unparsed figure {field} in {line}")
        groups[(fields[0], fields[1])] = (int(fields[2]), *figures)
    return session, groups


def difference(signed, alone):
    if signed is None and alone is None:
        return 0.0
    if signed is None or alone is None:
        return None
    return abs(signed - alone)


def shown(value):
    return "none" if value is None else f"{value:.3f}"


def compare(options):
    failed = False
    summary = []
    print(f"{'level':<14} {'mode':<5} {'corner':<6} {'ports':<38} {'n':>4}  {'setup signed':>12} {'stand-alone':>11} {'diff':>6}"
          f"  {'hold signed':>11} {'stand-alone':>11} {'diff':>6}")
    for signed_path, alone_path in options.pair:
        try:
            signed_session, signed = read_figures(signed_path)
            alone_session, alone = read_figures(alone_path)
        except (OSError, ValueError) as error:
            print(f"FAIL sdc: {error}")
            failed = True
            continue
        label = " ".join(signed_session[key] for key in ("level", "mode", "corner"))
        problems = []
        if any(signed_session[key] != alone_session[key] for key in ("level", "mode", "corner")):
            problems.append(f"{alone_path} times {' '.join(alone_session[key] for key in ('level', 'mode', 'corner'))}, not {label}")
        if set(signed) != set(alone):
            problems.append(f"the port groups differ: {sorted(set(signed) ^ set(alone))}")
        worst = 0.0
        for key in signed:
            if key not in alone:
                continue
            direction, target = key
            ports, setup, hold = signed[key]
            alone_ports, alone_setup, alone_hold = alone[key]
            gaps = [difference(setup, alone_setup), difference(hold, alone_hold)]
            for side, gap, figure, alone_figure in (("setup", gaps[0], setup, alone_setup), ("hold", gaps[1], hold, alone_hold)):
                if gap is None or gap > options.tolerance:
                    problems.append(f"{direction} {target} {side} slack {shown(figure)} ps signed, {shown(alone_figure)} ps stand-alone")
                if gap is not None and gap > worst:
                    worst = gap
            if ports != alone_ports:
                problems.append(f"{direction} {target} finds {ports} ports signed, {alone_ports} stand-alone")
            text = [shown(gap) if gap is not None else "-" for gap in gaps]
            print(f"{signed_session['level']:<14} {signed_session['mode']:<5} {signed_session['corner']:<6} "
                  f"{('in ' if direction == 'input' else 'out ') + target:<38} {ports:>4}  {shown(setup):>12} {shown(alone_setup):>11} {text[0]:>6}"
                  f"  {shown(hold):>11} {shown(alone_hold):>11} {text[1]:>6}")
        for problem in problems:
            print(f"FAIL sdc {label}: {problem} ({signed_session['constraints']} against {alone_session['constraints']})")
        if problems:
            failed = True
            summary.append(f"FAIL sdc {label}: {len(problems)} problems, worst difference {worst:.3f} ps, "
                           f"at most {options.tolerance} ps allowed")
        else:
            summary.append(f"sdc {label}: {len(signed)} port groups agree, worst difference {worst:.3f} ps "
                           f"({alone_session['constraints']} against {signed_session['constraints']})")
    for line in summary:
        print(line)
    return 1 if failed else 0


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("place")
    one.add_argument("--dir", required=True)
    one.add_argument("--name", required=True)
    one.add_argument("--corners", nargs="+", required=True)
    one.add_argument("--candidates", nargs="+", required=True, help="one file per corner, in the order of --corners")
    one.add_argument("--list", required=True)
    pairs = commands.add_parser("compare")
    pairs.add_argument("--pair", nargs=2, action="append", required=True, metavar=("SIGNED", "STANDALONE"))
    pairs.add_argument("--tolerance", type=float, default=0.5)
    options = parser.parse_args()
    return {"place": place, "compare": compare}[options.command](options)


if __name__ == "__main__":
    sys.exit(main())
