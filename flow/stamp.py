#!/usr/bin/env python3
"""Content stamps for the make flow.

A stamp holds a hash of a stage's inputs or results. It is rewritten only when the
hash changes, so make sees a new date exactly when the content changed.
"""

import argparse
import hashlib
import os
import re
import sys

import yaml


def stage_settings(vars_file, stage, work_home):
    """The ORFS variables that the stage reads, and the project files they name."""
    with open(os.path.join(os.environ["FLOW_HOME"], "scripts", "variables.yaml")) as f:
        known = yaml.safe_load(f)
    # ORFS writes its own results under these folders; they are outputs, not inputs
    outputs = tuple(os.path.join(work_home, d) + "/" for d in ("results", "objects", "logs", "reports"))
    settings = []
    files = []
    with open(vars_file) as f:
        for line in f:
            match = re.match(r'export (\w+)="(.*)"$', line.rstrip("\n"))
            if not match:
                continue
            name, value = match.groups()
            # The configuration file counts through the settings it makes,
            # RESULTS_* list what the flow has written so far, and the top's VIEWS
            # are the partitions' view names without their suffixes, whose files
            # count through ADDITIONAL_LEFS and LEVEL_*_LIBS
            if name in ("DESIGN_CONFIG", "VIEWS") or name.startswith("RESULTS_"):
                continue
            stages = LATER_STAGES.get(name) or known.get(name, {}).get("stages")
            if stages and stage not in stages and "All stages" not in stages:
                continue
            settings.append(f"{name}={value}")
            for word in value.split():
                if not word.startswith(PROJECT) or word.startswith(outputs) \
                        or os.path.isdir(word):
                    continue
                if not os.path.isfile(word):
                    # A file that does not exist yet would leave the stamp without
                    # it, and the stage would not rerun once it appears (make -j2
                    # stamped the top's synthesis before the partitions were built).
                    sys.exit(f"stamp: {name} names {word}, which does not exist; "
                             f"build it before the {stage} stage of this level")
                files.append(word)
    return settings, files


def digest(settings, files):
    hash = hashlib.sha256()
    for setting in sorted(settings):
        hash.update(setting.encode() + b"\n")
    for name in files:
        hash.update(name.encode() + b"\n")
        with open(name, "rb") as f:
            hash.update(hashlib.sha256(f.read()).digest())
    return hash.hexdigest()


# Settings that ORFS gives no stage but that only OpenROAD reads, never Yosys
OPENROAD_STAGES = ["floorplan", "place", "cts", "grt", "route", "final", "generate_abstract"]
LATER_STAGES = {name: OPENROAD_STAGES for name in (
    "LAYER_PARASITICS_FILE", "ADDITIONAL_LEFS", "CORNERS", "SLOW_LIB_FILES", "FAST_LIB_FILES",
    "LEVEL_SLOW_LIBS", "LEVEL_FAST_LIBS", "OPENROAD_ARGS", "NUM_CORES", "PARTITION_DATABASES",
    "PLACEMENT_HOOK_TCL", "HOLD_CELLS_TCL",)}
# The project's own settings, each with the one stage whose scripts read it: the
# partitions' GDS are merged in the final stage, the port buffers are placed in the
# placement stage, the tree's gate balancing runs in the clock-tree stage, and the
# clock ECO of the routed top counts as final (the ECO's stamp is taken with the
# final stage's settings). Without this, an edit of eco_clock.tcl reran the top
# from synthesis.
LATER_STAGES.update({name: ["final"] for name in (
    "ADDITIONAL_GDSOAS", "GDS_FILES", "GDSOAS_FILES", "ECO_CLOCK_BALANCE", "ECO_CLOCK_TOLERANCE", "ECO_CLOCK_ROUNDS")})
LATER_STAGES.update({name: ["place"] for name in ("PORT_BUFFERS_AT_PINS",)})
LATER_STAGES.update({name: ["cts"] for name in (
    "BALANCE_GATED_CLOCKS", "BALANCE_BUFFER", "BALANCE_TOLERANCE", "BALANCE_ROUNDS",
    "LEAF_BUFFERS_AT_SINKS")})

PROJECT = os.path.dirname(os.path.dirname(os.path.realpath(__file__)))

parser = argparse.ArgumentParser()
parser.add_argument("stamp")
parser.add_argument("files", nargs="*")
parser.add_argument("--vars", help="vars.sh written by ORFS 'make vars'")
parser.add_argument("--stage", help="ORFS stage whose variables count")
parser.add_argument("--work-home", default="", help="build folder of the level")
args = parser.parse_intermixed_args()

settings, files = [], []
if args.vars:
    settings, files = stage_settings(args.vars, args.stage, os.path.abspath(args.work_home))
for name in args.files:
    if not os.path.isfile(name):
        sys.exit(f"stamp: missing input {name}")
files = sorted(set(files)) + list(args.files)

value = digest(settings, files) + "\n"
old = open(args.stamp).read() if os.path.exists(args.stamp) else ""
if value != old:
    os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
    with open(args.stamp, "w") as f:
        f.write(value)
