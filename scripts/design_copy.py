#!/usr/bin/env python3
# design.json for a patched copy of rtl/ and tb/
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("folder", help="the copy, which holds rtl/ and tb/")
parser.add_argument("--define", action="append", default=[], help="a define for the testbench")
parser.add_argument("--period", action="append", default=[], help="PORT=NS, a clock's period and target")
parser.add_argument("--flow-config", help="the flow configuration of the copy's level")
parser.add_argument("--flow-sdc", action="append", default=[], help="the flow constraints of the copy's level")
arguments = parser.parse_args()

design = json.load(open("design.json"))


def copy(files):
    return [arguments.folder + "/" + name if name.startswith(("rtl/", "tb/")) else name for name in files]


design["files"] = copy(design["files"])
design["bench"]["files"] = copy(design["bench"]["files"])
if arguments.define:
    design["bench"]["defines"] = design["bench"].get("defines", []) + arguments.define

for setting in arguments.period:
    port, period = setting.split("=")
    clocks = [clock for clock in design["clocks"] if clock["port"] == port]
    if len(clocks) != 1:
        raise SystemExit(f"design.json has no single clock on port {port}")
    clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(period)

if arguments.flow_config:
    design["flow"]["config"] = arguments.flow_config
if arguments.flow_sdc:
    design["flow"]["sdc"] = arguments.flow_sdc

json.dump(design, open(arguments.folder + "/design.json.new", "w"), indent=2)
