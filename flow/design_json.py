"""Writes design.json with the core clock at one speed grade's period."""

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--period-ns", type=float, required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

with open("design.json") as source:
    design = json.load(source)
core = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
if len(core) != 1 or design["clocks"][0] is not core[0]:
    raise SystemExit("design.json must list clk_core once, as its first clock")
core[0]["period_ns"] = args.period_ns
core[0]["target_ns"] = args.period_ns
with open(args.output, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
