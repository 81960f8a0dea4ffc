#!/usr/bin/env python3
# Clock skew and insertion check

import argparse
import concurrent.futures
import os
import statistics
import subprocess
import sys

SKEW_NS = 0.6
INSERTION_NS = 2.7
MATCH_NS = 0.1
ADC_INSERTION_NS = 1.0
FUNC_CLOCKS = ("clk_core", "hclk", "clk_adc")

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True, help="database with the clock tree built")
parser.add_argument("--func-sdc", required=True)
parser.add_argument("--shift-sdc", required=True)
parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
parser.add_argument("--spef", help="extracted parasitics, read at every corner; global-route estimates without it")
parser.add_argument("--placement-estimates", action="store_true",
                    help="estimate the wires from placement, for a database that has no global routes yet")
parser.add_argument("--clock-layers", default="", help="layers of the clock wires for placement estimates, e.g. Metal4-Metal5")
parser.add_argument("--out", required=True, help="folder for the per-sink tables and the summary")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--broken", action="store_true",
                    help="put two delay cells in front of one SRAM clock pin of clk_core, which must fail")
parser.add_argument("--broken-sink", default="slot_table.g_256x32.u_macro", help="SRAM instance delayed by --broken")
args = parser.parse_args()
if args.spef and args.placement_estimates:
    parser.error("--spef and --placement-estimates exclude each other")
parasitics = "spef" if args.spef else "placement" if args.placement_estimates else "global_routing"

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
session_script = os.path.join(root, "scripts", "clock_report.tcl")
os.makedirs(args.out, exist_ok=True)
if not os.path.exists(args.db):
    sys.exit(f"clock_report: FAIL, no database {args.db}")


# measure one mode at one corner in its own session
def measure(mode, sdc, corner):
    table = os.path.join(args.out, f"{mode}_{corner}.tsv")
    log = os.path.join(args.out, f"{mode}_{corner}.log")
    if os.path.exists(table):
        os.remove(table)
    env = dict(os.environ, CLOCK_DB=os.path.abspath(args.db), CLOCK_SDC=os.path.abspath(sdc),
               CLOCK_CORNER=corner, CLOCK_OUT=table, CLOCK_LAYERS=args.clock_layers, CLOCK_PARASITICS=parasitics,
               CLOCK_BROKEN=args.broken_sink if args.broken else "")
    if args.spef:
        if not os.path.exists(args.spef):
            return mode, corner, None, 0, f"no parasitics {args.spef}"
        env["CLOCK_SPEF"] = os.path.abspath(args.spef)
    with open(log, "w") as stream:
        try:
            done = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", session_script],
                                  env=env, stdout=stream, stderr=subprocess.STDOUT, timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            return mode, corner, None, 0, f"session failed: {error}"
    if done.returncode != 0 or not os.path.exists(table):
        errors = [line.strip() for line in open(log, errors="replace") if line.startswith(("ERROR", "Error"))]
        return mode, corner, None, 0, f"session failed ({errors[-1] if errors else f'exit {done.returncode}'}), see {log}"
    sinks = []
    header = {}
    for number, line in enumerate(open(table), 1):
        if line.startswith("# "):
            key, _, value = line[2:].rstrip("\n").partition(" ")
            header[key] = value
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6 or "end" in header:
            return mode, corner, None, 0, f"{table}:{number}: unparsed line"
        clock, pin, kind, latency, driver, distance = fields
        if clock == "-" or latency == "-":
            return mode, corner, None, 0, f"{pin} has no clock in {mode}"
        if driver == "-":
            return mode, corner, None, 0, f"{pin} has no leaf driver"
        try:
            sinks.append((clock, pin, kind, float(latency), driver, float(distance)))
        except ValueError:
            return mode, corner, None, 0, f"{table}:{number}: unparsed latency or distance"

    # check the sections of the table
    if header.get("end") != str(len(sinks)):
        return mode, corner, None, 0, f"{table} ends early or has no closing line"
    if header.get("parasitics", "").split(" ")[0] != parasitics:
        return mode, corner, None, 0, f"{table} names no {parasitics} parasitics"
    if header.get("bare_clock_nets", "-").split(" ")[0] != "0":
        return mode, corner, None, 0, f"clock nets without parasitics: {header.get('bare_clock_nets', 'not reported')}"
    srams = sum(1 for _, _, kind, _, _, _ in sinks if kind == "sram")
    if not header.get("sram_clock_pins", "").isdigit() or int(header["sram_clock_pins"]) != srams or srams == 0:
        return mode, corner, None, 0, (f"{srams} SRAM clock pins measured, "
                                       f"{header.get('sram_clock_pins', 'none')} in the database")
    if not header.get("spare_clock_pins", "").isdigit():
        return mode, corner, None, 0, f"{table} does not count the spare flops"
    if args.broken and "planted" not in header:
        return mode, corner, None, 0, "no delay was planted"
    return mode, corner, sinks, int(header["spare_clock_pins"]), ""


described = {"spef": f"extracted parasitics from {args.spef}, read at each corner",
             "global_routing": "global-route estimates, no SPEF given",
             "placement": "placement estimates, no SPEF given"}[parasitics]
print(f"clock_report: {args.db}, corners {' '.join(args.corners)}, {described}", flush=True)
if args.broken:
    print(f"clock_report: broken run, two delay cells in front of {args.broken_sink}/A_CLK", flush=True)
jobs = [(mode, sdc, corner) for mode, sdc in (("func", args.func_sdc), ("shift", args.shift_sdc))
        for corner in args.corners]
results = {}
spare_pins = set()
failures = []
with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    for mode, corner, sinks, spares, error in pool.map(lambda job: measure(*job), jobs):
        print(f"  measured {mode} {corner}: " + (error if error else f"{len(sinks)} sinks"), flush=True)
        if error:
            failures.append(f"{mode} {corner}: {error}")
        else:
            results[(mode, corner)] = sinks
            spare_pins.add(spares)

# summarize each clock
lines = [f"{'mode':6} {'corner':6} {'clock':9} {'sinks':>6} {'srams':>5} {'min_ns':>7} {'mean_ns':>7} "
         f"{'max_ns':>7} {'skew_ns':>7} {'sram_lo':>7} {'sram_hi':>7}  result"]
means = {}
for (mode, corner), sinks in sorted(results.items()):
    by_clock = {}
    for clock, pin, kind, latency, _, _ in sinks:
        by_clock.setdefault(clock, []).append((kind, latency))
    pins = [pin for _, pin, _, _, _, _ in sinks]
    if len(set(pins)) != len(pins):
        failures.append(f"{mode} {corner}: a sink is reached by more than one clock")
    expected = ("clk_scan",) if mode == "shift" else FUNC_CLOCKS
    for clock in by_clock:
        if clock not in expected:
            failures.append(f"{mode} {corner}: unexpected clock {clock}")
    for clock in expected:
        if clock not in by_clock:
            failures.append(f"{mode} {corner}: no sink on {clock}")
            continue
        latencies = [latency for _, latency in by_clock[clock]]
        srams = [latency for kind, latency in by_clock[clock] if kind == "sram"]
        low, high = min(latencies), max(latencies)
        skew = high - low
        means[(mode, corner, clock)] = statistics.mean(latencies)
        misses = []
        if skew > SKEW_NS:
            misses.append(f"skew {skew:.3f} > {SKEW_NS}")
        if high > INSERTION_NS:
            misses.append(f"insertion {high:.3f} > {INSERTION_NS}")
        if clock == "clk_adc" and corner == "slow" and high > ADC_INSERTION_NS:
            misses.append(f"insertion {high:.3f} > {ADC_INSERTION_NS} of the local clk_adc tree")
        for miss in misses:
            failures.append(f"{mode} {corner} {clock}: {miss}")
        sram_low = f"{min(srams):7.3f}" if srams else f"{'-':>7}"
        sram_high = f"{max(srams):7.3f}" if srams else f"{'-':>7}"
        lines.append(f"{mode:6} {corner:6} {clock:9} {len(latencies):6d} {len(srams):5d} {low:7.3f} "
                     f"{means[(mode, corner, clock)]:7.3f} {high:7.3f} {skew:7.3f} {sram_low} {sram_high}  "
                     + ("; ".join(misses) if misses else "ok"))

# compare the two synchronous trees
for corner in args.corners:
    if ("func", corner, "hclk") in means and ("func", corner, "clk_core") in means:
        offset = means[("func", corner, "hclk")] - means[("func", corner, "clk_core")]
        verdict = "ok" if abs(offset) <= MATCH_NS else f"over {MATCH_NS}"
        lines.append(f"func   {corner:6} hclk - clk_core mean latency {offset:+.3f} ns  {verdict}")
        if abs(offset) > MATCH_NS:
            failures.append(f"func {corner}: hclk mean latency is {offset:+.3f} ns from clk_core's")

# find the longest leaf wire of each tree
# The wires do not change with the corner, so every corner gives the same.
leaves = {}
for (mode, corner), sinks in sorted(results.items()):
    for clock, pin, kind, _, driver, distance in sinks:
        if (mode, clock) not in leaves or distance > leaves[(mode, clock)][2]:
            leaves[(mode, clock)] = (driver, pin, distance)
lines.append("longest leaf wire of each tree, Manhattan from the leaf driver's cell centre to the sink's cell centre "
             "(an SRAM's clock pin)")
lines.append(f"{'mode':6} {'clock':9} {'distance_um':>11}  driver, sink")
for (mode, clock), (driver, pin, distance) in sorted(leaves.items()):
    lines.append(f"{mode:6} {clock:9} {distance:11.1f}  {driver}, {pin}")
if len(spare_pins) > 1:
    failures.append(f"spare flop counts differ between runs: {sorted(spare_pins)}")
lines.append(f"spare flops left out, their clock pins tied low: {max(spare_pins) if spare_pins else 0}")

# every sink must be seen in both modes
counts = {mode: {len(sinks) for (m, _), sinks in results.items() if m == mode} for mode in ("func", "shift")}
if len(counts["func"] | counts["shift"]) > 1:
    failures.append(f"sink counts differ between runs: func {sorted(counts['func'])}, shift {sorted(counts['shift'])}")

summary = "\n".join(lines)
print(summary)
with open(os.path.join(args.out, "clock_report.txt"), "w") as stream:
    stream.write(summary + "\n")
    for failure in failures:
        stream.write(f"FAIL {failure}\n")
    stream.write("FAIL\n" if failures else "PASS\n")
for failure in failures:
    print(f"FAIL {failure}")
print("clock_report: " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
