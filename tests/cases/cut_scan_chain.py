#!/usr/bin/env python3
# Scan chain cut in a netlist copy
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

flops = list(re.finditer(r"^\s*SDF\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M))
if not flops:
    sys.exit(f"cut_scan_chain: no scan flops in {source}")

# Feed the SI of the middle flop of the file from its own QN
flop = flops[len(flops) // 2]
pins = flop.group(2)
scan_in = re.search(r"\.SI\(([^()]*)\)", pins)
output = re.search(r"\.QN\(([^()]*)\)", pins)
if not scan_in or not output or scan_in.group(1) == output.group(1):
    sys.exit(f"cut_scan_chain: cannot cut at {flop.group(1)}")

start = flop.start(2) + scan_in.start(1)
end = flop.start(2) + scan_in.end(1)
with open(target, "w") as handle:
    handle.write(text[:start] + output.group(1) + text[end:])
print(f"cut_scan_chain: {flop.group(1).strip()} SI now on its own QN ({output.group(1).strip()}), "
      f"was {scan_in.group(1).strip()}")
