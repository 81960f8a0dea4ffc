#!/usr/bin/env python3
# design.json of a speed grade
#
# Writes the grade's design file from the design file of the release whose
# function it has (release 1.4's patched copy, from scripts/eco_design.py):
# the same sources, bench and model, with clk_core and hclk at the grade's
# periods and every bench run given the grade's +period_ns. The runs that
# shorten clk_adc take the grade's fast rate, derived from the dechirp's
# clk_core cycles per sample at a window boundary (the plan, Speed grade
# mdm_top_130): cycles x period / 8 clk_adc cycles a sample, plus the margin,
# rounded to 0.1 ns. Run with --fast-rate only, it prints that rate.
#
# The probe rate is a bound rounded down to 0.1 ns: the plan's bound, or
# with --probe-cycles the RTL's, the dechirp's trigger spacing (the fewest
# clk_core edges between two chip starts that its sequence assertion allows)
# x period / 8. With --probe TEST the design file holds the one run TEST at
# that rate, with clk_adc stated at it, and the run is expected to fail.
# --probe-rate prints the rate and stops.

import argparse
import json
import math
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--source", help="design file of the release")
parser.add_argument("--out", help="design file of the grade")
parser.add_argument("--period", type=float, required=True, help="clk_core period of the grade, ns")
parser.add_argument("--cycles-per-sample", type=int, required=True,
                    help="the dechirp's clk_core cycles per sample at a window boundary")
parser.add_argument("--sdc", help="the grade's functional constraints, which replace the release's in flow.sdc")
parser.add_argument("--margin", type=float, default=0.005, help="share added to the bound (0.005 is 0.5%%)")
parser.add_argument("--fast-rate", action="store_true", help="print the fast clk_adc rate and stop")
parser.add_argument("--probe", metavar="TEST", help="write only the run +test=TEST, at the probe rate")
parser.add_argument("--probe-rate", action="store_true", help="print the probe clk_adc rate and stop")
parser.add_argument("--probe-cycles", type=int,
                    help="the fewest clk_core edges between two chip starts that the dechirp allows")
args = parser.parse_args()
if args.probe_cycles and args.probe_cycles > args.cycles_per_sample:
    sys.exit(f"grade_design: --probe-cycles {args.probe_cycles} lies above --cycles-per-sample {args.cycles_per_sample}")

bound = args.cycles_per_sample * args.period / 8.0
fast = round(bound * (1.0 + args.margin), 1)
if fast <= bound:
    sys.exit(f"grade_design: fast rate {fast} ns is not above the bound {bound:.4f} ns")
probe_bound = (args.probe_cycles or args.cycles_per_sample) * args.period / 8.0
probe = math.floor(probe_bound * 10.0) / 10.0
if probe >= probe_bound:
    probe = round(probe - 0.1, 1)
if args.fast_rate:
    print(f"{fast:g}")
    sys.exit(0)
if args.probe_rate:
    print(f"{probe:g}")
    sys.exit(0)
if not args.source or not args.out:
    sys.exit("grade_design: --source and --out are needed")
if not os.path.exists(args.source):
    sys.exit(f"grade_design: {args.source} not found")
design = json.load(open(args.source))

# clocks: clk_core at the grade's period, hclk at two of them
periods = {"clk_core": args.period, "hclk": round(2 * args.period, 4)}
seen = set()
for clock in design["clocks"]:
    if clock["port"] in periods:
        clock["period_ns"] = periods[clock["port"]]
        clock["target_ns"] = periods[clock["port"]]
        seen.add(clock["port"])
if seen != set(periods):
    sys.exit(f"grade_design: {args.source} lacks the clocks {sorted(set(periods) - seen)}")
if design["clocks"][0]["port"] != "clk_core":
    sys.exit("grade_design: clk_core must be the first clock")

# constraints: the grade's own
if args.sdc:
    if not os.path.exists(args.sdc):
        sys.exit(f"grade_design: {args.sdc} not found")
    design["flow"]["sdc"] = [args.sdc]

# bench runs: the grade's period in front, the fast clk_adc rate in place
# of the release's
rate = probe if args.probe else fast
runs = []
fast_runs = 0
for plusargs in design["bench"]["plusargs"]:
    if "+period_ns=" in plusargs:
        sys.exit(f"grade_design: run '{plusargs}' already sets +period_ns")
    if args.probe and f"+test={args.probe}" not in plusargs.split():
        continue
    plusargs, count = re.subn(r"\+adc_ns=[0-9.]+", f"+adc_ns={rate:g}", plusargs)
    fast_runs += count
    runs.append(f"+period_ns={args.period:g} {plusargs}")
if not fast_runs:
    sys.exit(f"grade_design: no bench run{' +test=' + args.probe if args.probe else ''} sets +adc_ns")
design["bench"]["plusargs"] = runs

# state clk_adc at the probe rate, which the one run applies
if args.probe:
    for clock in design["clocks"]:
        if clock["port"] == "clk_adc":
            clock["period_ns"] = rate
            clock["target_ns"] = rate

with open(args.out, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
print(f"grade_design: wrote {args.out}: clk_core {args.period:g} ns, hclk {periods['hclk']:g} ns, "
      f"{len(runs)} bench runs, {fast_runs} with clk_adc at {rate:g} ns "
      + (f"(the {'RTL' if args.probe_cycles else 'plan'}'s bound {args.probe_cycles or args.cycles_per_sample} "
         f"x {args.period:g} / 8 = {probe_bound:.4f} ns)" if args.probe else
         f"(bound {args.cycles_per_sample} x {args.period:g} / 8 = {bound:.4f} ns)"))
