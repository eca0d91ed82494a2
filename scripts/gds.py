"""Stream a block's final DEF to GDS, with the cells' and macros' layouts.

Usage: gds.py BLOCK BUILD_DIR [MACRO_GDS ...]

Reads BUILD_DIR/6_final.def and the LEF list that the final stage wrote
(BUILD_DIR/6_final.lefs), writes a KLayout technology file with absolute
LEF paths (relative ones count from the DEF's folder, and a DEF read from
elsewhere then loses its vias with only a warning), and merges the kit's
cell layouts and the given macro layouts with the flow's merge script.
Macros with no layout (the kit's fakeram SRAMs and the sensor black box)
may stay empty; any other empty cell fails the run.
"""

import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
sys.path.insert(0, os.path.join(FLOW_HOME, "util"))

import pya  # noqa: E402
from def2stream import merge_gds  # noqa: E402

# Cells allowed to have no layout: the kit's SRAM abstracts and the sensor
ALLOW_EMPTY = r"fakeram.*|droop_sensor"


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: gds.py BLOCK BUILD_DIR [MACRO_GDS ...]")
    block, build_dir = sys.argv[1], sys.argv[2]
    macro_gds = sys.argv[3:]
    platform = os.path.join(FLOW_HOME, "platforms", "asap7")

    with open(os.path.join(build_dir, "6_final.lefs")) as channel:
        lefs = [line.strip() for line in channel if line.strip()]
    for path in lefs + macro_gds:
        if not os.path.exists(path):
            sys.exit(f"gds: missing input {path}")

    with open(os.path.join(platform, "KLayout", "asap7.lyt")) as channel:
        tech = channel.read()
    entries = "".join(f"<lef-files>{os.path.abspath(path)}</lef-files>" for path in lefs)
    tech, count = re.subn(r"<lef-files>.*?</lef-files>", entries, tech, count=1)
    if count != 1:
        sys.exit("gds: no <lef-files> entry in the kit's KLayout technology file")
    tech = re.sub(r"<lef-files>(?!/).*?</lef-files>", "", tech)
    tech_file = os.path.join(build_dir, "klayout.lyt")
    with open(tech_file, "w") as channel:
        channel.write(tech)

    cell_gds = sorted(
        os.path.join(platform, "gds", name)
        for name in os.listdir(os.path.join(platform, "gds"))
        if re.match(r"asap7sc7p5t_28_(L|R|SL)_220121a\.gds$", name)
    )
    out_file = os.path.join(build_dir, "6_final.gds")
    errors = merge_gds(
        pya_mod=pya,
        tech_file=tech_file,
        layer_map="",
        in_def=os.path.join(build_dir, "6_final.def"),
        design_name=block,
        in_files=" ".join(cell_gds + macro_gds),
        seal_file="",
        out_file=out_file,
        allow_empty=ALLOW_EMPTY,
    )
    if errors:
        if os.path.exists(out_file):
            os.remove(out_file)
        sys.exit(f"gds: {errors} errors in the merge, no GDS written")
    print(f"gds: wrote {out_file}")


if __name__ == "__main__":
    main()
