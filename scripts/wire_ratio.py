#!/usr/bin/env python3
"""Compare each net's extracted wire capacitance with its global-route estimate.

Reads two SPEF files of the same database (the estimate that
estimate_parasitics -global_routing writes, and the extraction after detailed
routing), and prints, for nets in bands of estimated capacitance, the median
and mean of extracted over estimated capacitance, then the nets that gained
most. A block's grt_wire_scale in flow/<block>/route.tcl is read from it.
Fails on a missing file, an unparsed net header or no net in common.
"""

import argparse
import statistics
import sys

C_UNITS = {"PF": 1000.0, "FF": 1.0}
BANDS = ((2.0, 5.0), (5.0, 10.0), (10.0, 20.0), (20.0, 60.0), (60.0, 1.0e9))


def read_caps(path):
    """Total capacitance of every D_NET in fF, by net name."""
    names = {}
    caps = {}
    unit = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("*C_UNIT"):
                fields = line.split()
                if len(fields) != 3 or fields[2] not in C_UNITS:
                    raise ValueError(f"{path}:{number}: unparsed capacitance unit: {line.strip()}")
                unit = float(fields[1]) * C_UNITS[fields[2]]
            elif line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3 or unit is None:
                    raise ValueError(f"{path}:{number}: unparsed net header: {line.strip()}")
                name = names.get(fields[1], fields[1]).replace("\\", "")
                caps[name] = float(fields[2]) * unit
            elif line[:1] == "*" and line[1:2].isdigit() and not caps:
                fields = line.split(None, 1)
                if len(fields) == 2:
                    names[fields[0]] = fields[1].strip()
    if not caps:
        raise ValueError(f"{path}: no net")
    return caps


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("estimate", help="SPEF of the global-route estimate")
    parser.add_argument("extracted", help="SPEF of the extraction after detailed routing")
    parser.add_argument("--nets", type=int, default=20, help="nets listed that gained most")
    args = parser.parse_args()
    try:
        estimate = read_caps(args.estimate)
        extracted = read_caps(args.extracted)
    except (OSError, ValueError) as error:
        print(f"wire_ratio: {error}", file=sys.stderr)
        return 1
    common = [name for name in estimate if name in extracted]
    if not common:
        print("wire_ratio: no net in common", file=sys.stderr)
        return 1
    print(f"nets {len(common)} in common, {len(estimate)} estimated, {len(extracted)} extracted")
    total_estimate = sum(estimate[name] for name in common)
    total_extracted = sum(extracted[name] for name in common)
    print(f"total estimated {total_estimate:.0f} fF extracted {total_extracted:.0f} fF ratio {total_extracted / total_estimate:.3f}")
    print("band_fF nets median mean")
    for low, high in BANDS:
        ratios = [extracted[name] / estimate[name] for name in common if low <= estimate[name] < high]
        if ratios:
            top = "up" if high > 1.0e8 else f"{high:g}"
            print(f"{low:g}-{top} {len(ratios)} {statistics.median(ratios):.2f} {statistics.mean(ratios):.2f}")
    print("estimated_fF extracted_fF ratio net")
    for name in sorted(common, key=lambda name: extracted[name] - estimate[name], reverse=True)[:args.nets]:
        print(f"{estimate[name]:.1f} {extracted[name]:.1f} {extracted[name] / max(estimate[name], 0.01):.2f} {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
