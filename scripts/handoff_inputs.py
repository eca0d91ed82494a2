#!/usr/bin/env python3
"""Hold the hand-off's inputs to the latest run of each level."""

import argparse
import datetime
import hashlib
import os
import sys

# Each stage's stamp holds the hash of the database that the stage read
CHAIN = [
    ("floorplan", "1_synth.v", "2_floorplan.odb"),
    ("place", "2_floorplan.odb", "3_place.odb"),
    ("cts", "3_place.odb", "4_cts.odb"),
    ("grt", "4_cts.odb", "5_1_grt.odb"),
    ("drt", "5_1_grt.odb", "5_2_route.odb"),
    ("eco", "5_2_route.odb", "5_3_eco.odb"),
    ("eco2", "5_3_eco.odb", "5_4_eco.odb"),
    ("eco3", "5_4_eco.odb", "5_5_eco.odb"),
]

# A block with a hold ECO stage runs it between the third ECO round and the
# final stage, and a block with a budget ECO stage runs that after the hold
# ECO, as the make rules do
HOLD_ECO = [("eco_hold", "5_5_eco.odb", "5_6_eco.odb")]
BUDGET_ECO = [("eco_budget", "5_6_eco.odb", "5_7_eco.odb")]


def block_chain(block):
    chain = list(CHAIN)
    last = "5_5_eco.odb"
    if os.path.isfile(os.path.join("flow", block, "eco_hold.tcl")):
        chain += HOLD_ECO
        last = "5_6_eco.odb"
        if os.path.isfile(os.path.join("flow", block, "eco_budget.tcl")):
            chain += BUDGET_ECO
            last = "5_7_eco.odb"
    return chain + [("final", last, "6_final.odb")]


FINAL = ["6_final.odb", "6_final.v", "6_final.def", "6_final.spef", "6_final.gds", "6_final.lefs"]
CORNERS = ["ss", "tt", "ff"]


def stamp(path):
    return datetime.datetime.fromtimestamp(os.path.getmtime(path)).strftime("%Y-%m-%d %H:%M")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


def stamp_hashes(path):
    """The file hashes that a flow stamp holds, as {path: sha256}."""
    found = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 2 and len(words[0]) == 64:
                found[words[1]] = words[0]
    return found


class Inputs:
    def __init__(self):
        self.problems = []
        self.stale = []
        self.files = []

    def require(self, paths):
        missing = [path for path in paths if not os.path.isfile(path)]
        for path in missing:
            self.problems.append(f"{path} is missing")
        self.files += [path for path in paths if path not in missing and path not in self.files]
        return not missing

    def write_stamp(self, path):
        """List the inputs with their sizes and times, and rewrite the file only when that changes."""
        text = "stale inputs accepted\n" if self.stale else ""
        text += "".join(f"{os.path.getsize(file)} {os.path.getmtime(file):.6f} {file}\n" for file in sorted(self.files))
        if os.path.exists(path):
            with open(path) as stream:
                if stream.read() == text:
                    return
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
        with open(path, "w") as stream:
            stream.write(text)
        print(f"inputs: {path} changed")

    def newer(self, later, earlier, reason):
        """Fail unless the file later was written after earlier."""
        if os.path.getmtime(later) < os.path.getmtime(earlier):
            self.stale.append(f"{later} ({stamp(later)}) is older than {earlier} ({stamp(earlier)}): {reason}")

    def stamped(self, folder, stage, source, outputs):
        """Fail unless the stage's outputs were written from the present source after its stamp."""
        stamp_file = os.path.join(folder, "stamps", stage)
        source = os.path.join(folder, source)
        if not self.require([stamp_file, source]):
            return
        recorded = stamp_hashes(stamp_file).get(source)
        if recorded is None:
            databases = {name for _, name, _ in CHAIN + HOLD_ECO + BUDGET_ECO} | {"6_final.odb"}
            read = [path for path in stamp_hashes(stamp_file) if os.path.basename(path) in databases]
            self.stale.append(f"the {stage} stage last read {' '.join(read) or 'no database'}, not {source} ({stamp_file})")
        elif recorded != digest(source):
            self.stale.append(f"{source} ({stamp(source)}) is not the one that the {stage} stage read: a new run has started or stopped part-way")
        for output in outputs:
            self.newer(output, stamp_file, f"the inputs of the {stage} stage changed after it ran")

    def level(self, block, build, views):
        """A level's final files and views, from one unbroken run of its stages."""
        folder = os.path.join(build, block)
        final = [os.path.join(folder, name) for name in FINAL]
        if not self.require(final + views):
            return
        database = final[0]
        self.newer(database, os.path.join(folder, "2_floorplan.odb"), f"a new run of {block} has started or stopped part-way; finish it through the final stage first")
        for stage, source, output in block_chain(block):
            self.stamped(folder, stage, source, [os.path.join(folder, output)])
        for path in final[1:]:
            self.newer(path, database, f"it belongs to an earlier final stage of {block}")
        if views:
            self.stamped(folder, "views", "6_final.odb", views)
            for path in views:
                self.newer(path, os.path.join(folder, "6_final.spef"), f"the views of {block} predate its final layout")
        print(f"inputs: {block} final stage of {stamp(database)}, {len(final) + len(views)} files")

    def same_partition(self, build, partition_views):
        """The top's final stage must have read the partition's present layout and views."""
        partition_gds = os.path.join(build, "hiz_partition", "6_final.gds")
        checks = [("final", [partition_gds]), ("place", partition_views)]
        for stage, paths in checks:
            stamp_file = os.path.join(build, "hiz", "stamps", stage)
            if not self.require([stamp_file]):
                continue
            recorded = stamp_hashes(stamp_file)
            for path in paths:
                if path not in recorded:
                    self.problems.append(f"{stamp_file} holds no hash of {path}, so the top's use of it can't be told")
                elif recorded[path] != digest(path):
                    self.stale.append(f"{path} changed after the top's {stage} stage read it: rerun the top with the present partition")
        print("inputs: the top was built on the present partition layout and views")


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--levels", nargs="+", choices=["top", "partition"], default=["top", "partition"])
    parser.add_argument("--files", nargs="*", default=[], help="other inputs that must exist")
    parser.add_argument("--stamp", help="a file that lists the inputs, rewritten only when they change")
    parser.add_argument("--accept-stale", action="store_true",
                        help="go on from final files that a newer run is replacing, for a trial; missing files still fail")
    options = parser.parse_args()

    inputs = Inputs()
    inputs.require(options.files)
    partition_views = [os.path.join(options.build, "hiz_partition", "views", "hiz_partition.lef")]
    partition_views += [os.path.join(options.build, "hiz_partition", "views", f"hiz_partition_{corner}.lib") for corner in CORNERS]
    if "partition" in options.levels:
        inputs.level("hiz_partition", options.build, partition_views)
    if "top" in options.levels:
        inputs.level("hiz", options.build, [])
    if len(options.levels) == 2 and not inputs.problems and not inputs.stale:
        inputs.same_partition(options.build, partition_views)

    if options.accept_stale:
        for problem in inputs.stale:
            print(f"STALE inputs: {problem}")
    else:
        inputs.problems += inputs.stale
    for problem in inputs.problems:
        print(f"FAIL inputs: {problem}")
    if inputs.problems:
        print("FAIL inputs: no hand-off is built from these databases")
        return 1
    if inputs.stale:
        print("inputs: stale inputs accepted for a trial; no manifest can be written from them")
    else:
        print("inputs: every input is present and from the latest run of its level")
    if options.stamp:
        inputs.write_stamp(options.stamp)
    return 0


if __name__ == "__main__":
    sys.exit(main())
