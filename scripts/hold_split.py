#!/usr/bin/env python3
# Hold-buffer area by cause

import argparse
import collections
import json
import os
import subprocess
import sys

LIMIT = 0.08
LABELS = {"sram": "SRAM pin", "scan": "scan shift"}
USES = ("logic", "hold")

# A metal-only change takes spares that hold_split.tcl leaves out, so this
# session runs it whole and then lists the taken spares with the same columns,
# plus the inputs still on a tie or open and the load count.
TAKEN_TCL = r"""# Hold buffers and the spares that a change takes

source $::env(MDM_ROOT)/scripts/hold_split.tcl

# list each taken spare
set stream [open $::env(HOLD_TAKEN_OUT) w]
set count 0
foreach {name use} $::env(HOLD_TAKEN) {
    incr count
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts $stream [join [list taken $name $use - 0 - - - - - - 0] \t]
        continue
    }
    set master [$inst getMaster]
    set library_cell [get_lib_cells -quiet */[$master getName]]
    set function "other"
    if {$library_cell ne "" && [get_property $library_cell is_buffer]} {
        set function "buffer"
    }

    # find the inputs left on a tie and the output
    set tied {}
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend tied [[$iterm getMTerm] getName]:open
                continue
            }
            foreach driver [$net getITerms] {
                set source [[[$driver getInst] getMaster] getName]
                if {[$driver isOutputSignal] && $source in {sg13g2_tielo sg13g2_tiehi}} {
                    lappend tied [[$iterm getMTerm] getName]:tie
                }
            }
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output $iterm
        }
    }

    # classify the output as a hold buffer's
    set kinds {}
    set network -
    set launch -
    set capture -
    set loads 0
    if {$output ne ""} {
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        set kinds [endpoints [$output getNet]]
        set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
        set network [expr {[llength [get_property $pin clocks]] ? "clock" : "data"}]
        set path_ends [find_timing_paths -through $pin -path_delay min -group_path_count 1 -sort_by_slack]
        if {[llength $path_ends]} {
            set path_end [lindex $path_ends 0]
            set start_clock [get_property $path_end startpoint_clock]
            set end_clock [get_property $path_end endpoint_clock]
            if {$start_clock ne "" && $start_clock ne "NULL"} {
                set launch [get_name $start_clock]
            }
            if {$end_clock ne "" && $end_clock ne "NULL"} {
                set capture [get_name $end_clock]
            }
        }
    }
    puts $stream [join [list taken $name $use [$master getName] [format %.4f [area_of $master]] \
                            [expr {[llength $kinds] ? [join $kinds ,] : "-"}] $launch $capture $network $function \
                            [expr {[llength $tied] ? [join $tied ,] : "-"}] $loads] \t]
}
puts $stream "# end $count"
close $stream
puts "hold split: $count taken spares listed"
"""

parser = argparse.ArgumentParser()
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--db", help="routed database")
source.add_argument("--table", help="a table written by an earlier run, judged again")
parser.add_argument("--sdc", help="flow constraints of both modes, with --db")
parser.add_argument("--spef", help="parasitics of the database, with --db; global-route estimates without it")
parser.add_argument("--placement-estimates", action="store_true",
                    help="estimate the wires from placement, for a database that has no global routes yet")
parser.add_argument("--pattern", default="^hold[0-9]+$", help="instance names that repair_timing -hold gives its buffers")
parser.add_argument("--out", required=True, help="folder for the table and the summary")
parser.add_argument("--limit", type=float, default=LIMIT * 100,
                    help="largest hold-buffer share of the standard-cell area, in percent")
parser.add_argument("--change", help="metal-only change whose spares taken for hold count as hold buffers")
parser.add_argument("--broken", nargs="?", const="clock-buffer", choices=("clock-buffer", "spare-open"),
                    help="rename one clock-tree buffer as a hold buffer, or with --change list a spare delay cell "
                         "for hold that is still on its tie; either must fail")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=3600)
args = parser.parse_args()
limit = args.limit / 100
if args.spef and args.placement_estimates:
    parser.error("--spef and --placement-estimates exclude each other")
if args.broken == "spare-open" and not (args.change and args.db):
    parser.error("--broken spare-open needs --change and --db")
parasitics = "spef" if args.spef else "placement" if args.placement_estimates else "global_routing"

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
os.makedirs(args.out, exist_ok=True)


def fail(message):
    print(f"hold_split: FAIL, {message}")
    with open(os.path.join(args.out, "hold_split.txt"), "w") as stream:
        stream.write(f"FAIL {message}\nFAIL\n")
    sys.exit(1)


# read the change
taken = {}
if args.change:
    try:
        change = json.load(open(args.change))
        taken = {str(entry["cell"]): str(entry["use"]) for entry in change["spares"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the change {args.change}: {error}")
    bad = sorted(cell for cell, use in taken.items() if use not in USES or not cell.startswith("spare_"))
    if bad:
        fail(f"the change {args.change} takes {', '.join(bad)} for no use of {' or '.join(USES)}")
    print(f"hold_split: change {args.change}, " + (", ".join(f"{cell} for {use}" for cell, use in taken.items())
                                                   or "no spare taken"), flush=True)

# plant a spare delay cell taken for hold but left on its tie
if args.broken == "spare-open":
    cluster = sorted(taken)[0].split("_")[1] if taken else "0"
    planted = next(name for name in (f"spare_{cluster}_delay_{index}" for index in range(2)) if name not in taken)
    taken[planted] = "hold"
    print(f"hold_split: broken run, {planted} listed for hold with its input still on its tie", flush=True)

# list the hold buffers in a session of their own
if args.db:
    if not args.sdc or not os.path.exists(args.db) or not os.path.exists(args.sdc):
        fail(f"no database {args.db} or no constraints {args.sdc}")
    if args.spef and not os.path.exists(args.spef):
        fail(f"no parasitics {args.spef}")
    table = os.path.join(args.out, "hold_buffers.tsv")
    if os.path.exists(table):
        os.remove(table)
    env = dict(os.environ, HOLD_DB=os.path.abspath(args.db), HOLD_SDC=os.path.abspath(args.sdc),
               HOLD_OUT=table, HOLD_PATTERN=args.pattern, HOLD_PARASITICS=parasitics,
               HOLD_SPEF=os.path.abspath(args.spef) if args.spef else "",
               HOLD_BROKEN="1" if args.broken == "clock-buffer" else "0")
    env.setdefault("MDM_ROOT", root)
    script = os.path.join(root, "scripts", "hold_split.tcl")
    if args.change:
        taken_table = os.path.join(args.out, "taken_spares.tsv")
        if os.path.exists(taken_table):
            os.remove(taken_table)
        script = os.path.join(args.out, "hold_split_change.tcl")
        with open(script, "w") as stream:
            stream.write(TAKEN_TCL)
        env.update(HOLD_TAKEN=" ".join(f"{cell} {use}" for cell, use in taken.items()), HOLD_TAKEN_OUT=taken_table)
    described = {"spef": f"extracted parasitics from {args.spef}, read at the fast corner",
                 "global_routing": "global-route estimates, no SPEF given",
                 "placement": "placement estimates, no SPEF given"}[parasitics]
    print(f"hold_split: reading {args.db}, {described}", flush=True)
    if args.broken == "clock-buffer":
        print("hold_split: broken run, one clock-tree buffer renamed as a hold buffer", flush=True)
    log_path = os.path.join(args.out, "hold_split.log")
    with open(log_path, "w") as log:
        try:
            done = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                                   script],
                                  env=env, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"session failed: {error}")
    if done.returncode != 0 or not os.path.exists(table):
        errors = [line.strip() for line in open(log_path, errors="replace") if line.startswith(("ERROR", "Error"))]
        fail(f"session failed ({errors[-1] if errors else f'exit {done.returncode}'}), see {log_path}")
    if args.change and not os.path.exists(taken_table):
        fail(f"session wrote no list of taken spares, see {log_path}")
else:
    table = args.table
    if not os.path.exists(table):
        fail(f"no table {table}")
    taken_table = os.path.join(os.path.dirname(table), "taken_spares.tsv")
    if args.change and not os.path.exists(taken_table):
        fail(f"no list of taken spares {taken_table}")

# read the table
header = {}
buffers = []
others = []
totals = {}
for number, line in enumerate(open(table), 1):
    if line.startswith("# "):
        key, _, value = line[2:].rstrip("\n").partition(" ")
        header[key] = value
        continue
    fields = line.rstrip("\n").split("\t")
    shapes = {"hold": 9, "other": 4, "total": 3, "cells": 2, "spare": 6}
    if "end" in header or fields[0] not in shapes or len(fields) != shapes[fields[0]]:
        fail(f"{table}:{number}: unparsed line")
    try:
        if fields[0] == "hold":
            _, name, master, area, kinds, launch, capture, network, function = fields
            buffers.append((name, master, float(area), kinds.split(","), launch, capture, network, function))
        elif fields[0] == "other":
            others.append((fields[1], fields[2], int(fields[3])))
        elif fields[0] == "total":
            totals["count"], totals["area"] = int(fields[1]), float(fields[2])
        elif fields[0] == "spare":
            totals["spare"] = [int(field) for field in fields[1:5]] + [float(fields[5])]
        else:
            totals["cells"] = float(fields[1])
    except ValueError:
        fail(f"{table}:{number}: unparsed number")

# check the sections of the table
for key in ("parasitics", "pattern", "end"):
    if key not in header:
        fail(f"{table} has no {key} line")
if header["end"] != str(len(buffers)):
    fail(f"{table} closes on {header['end']} buffers, {len(buffers)} read")
for key, line in (("count", "total"), ("cells", "cells"), ("spare", "spare")):
    if key not in totals:
        fail(f"{table} has no {line} line")
if totals["cells"] <= 0:
    fail("no standard-cell area in the table")
source_name, _, described = header["parasitics"].partition(" ")
if args.db and source_name != parasitics:
    fail(f"{table} names {source_name} parasitics, {parasitics} were asked for")
print(f"hold_split: {described}")
print(f"hold_split: hold buffers named {header['pattern']}")

# read the taken spares
# A spare taken for hold joins the hold buffers only once it is wired in,
# and every taken spare now counts in the standard-cell area.
failures = []
held = []
logic = []
if args.change:
    listed = []
    closed = False
    for number, line in enumerate(open(taken_table), 1):
        fields = line.rstrip("\n").split("\t")
        if line.startswith("# end "):
            closed = line.split()[2] == str(len(listed))
            continue
        if closed or fields[0] != "taken" or len(fields) != 12:
            fail(f"{taken_table}:{number}: unparsed line")
        try:
            fields[4], fields[11] = float(fields[4]), int(fields[11])
        except ValueError:
            fail(f"{taken_table}:{number}: unparsed number")
        listed.append(fields[1:])
    if not closed or sorted(entry[0] for entry in listed) != sorted(taken):
        fail(f"{taken_table} does not list exactly the {len(taken)} taken spares")
    for name, use, master, area, kinds, launch, capture, network, function, tied, loads in listed:
        if master == "-":
            failures.append(f"{name} is taken for {use} but is not in the database")
            continue
        totals["cells"] += area
        totals["spare"][0] -= 1
        totals["spare"][1] -= master.startswith("sg13g2_dlygate")
        totals["spare"][2] -= master.startswith("sg13g2_buf_")
        totals["spare"][4] -= area
        if use == "logic":
            logic.append((name, master, area))
            continue
        if tied != "-" or loads == 0:
            state = [f"input {pin.split(':')[0]} {'open' if pin.endswith(':open') else 'on a tie'}"
                     for pin in tied.split(",") if tied != "-"]
            state += ["no load"] if loads == 0 else []
            failures.append(f"{name} ({master}) is taken for hold but is not wired in: {', '.join(state)}")
            continue
        held.append((name, master, area))
        buffers.append((name, master, area, kinds.split(","), launch, capture, network, function))
        totals["count"] += 1
        totals["area"] += area

# find each buffer's cause
# SRAM pin comes before scan shift and scan shift before the domain pair.
split = collections.OrderedDict()
masters = collections.Counter()
for name, master, area, kinds, launch, capture, network, function in buffers:
    if network == "clock":
        failures.append(f"{name} ({master}) drives a clock network, so it is a clock-tree buffer, not a hold buffer")
        continue
    if function != "buffer":
        failures.append(f"{name} ({master}) is not a buffer or delay cell")
        continue
    if "overflow" in kinds:
        failures.append(f"{name} reaches more than 50,000 nets, too many to classify")
        continue
    if "sram" in kinds:
        label = LABELS["sram"]
    elif "scan" in kinds:
        label = LABELS["scan"]
    elif launch == "-" or capture == "-":
        failures.append(f"{name} reaches {','.join(kinds)} on no timed hold path, so its domain pair is unknown")
        continue
    else:
        label = f"{launch} to {capture}"
    split[label] = split.get(label, 0.0) + area
    masters[master] += 1

# look for hold buffers under other names
# repair_timing -hold is the only step that inserts delay cells, so a delay
# cell outside the pattern means the pattern misses hold buffers.
for kind, prefix, count in others:
    if kind == "delay":
        failures.append(f"{count} delay cells named {prefix}* are outside the hold-buffer pattern")

# add up
total = totals["area"]
summed = sum(split.values())
lines = [f"{'cause':28} {'area_um2':>10} {'share':>7}"]
for label in sorted(split, key=lambda item: (item not in LABELS.values(), item)):
    lines.append(f"{label:28} {split[label]:10.1f} {100 * split[label] / total if total else 0:6.1f}%")
lines.append(f"{'total':28} {total:10.1f} {totals['count']:5d} buffers")
lines.append("masters: " + (", ".join(f"{master} {count}" for master, count in sorted(masters.items())) or "none"))
lines.append("other buffers and delay cells, not counted: "
             + (", ".join(f"{prefix}* {count}" for _, prefix, count in sorted(others, key=lambda item: -item[2])[:8])
                or "none"))
spare_count, spare_delays, spare_buffers, tie_count, spare_area = totals["spare"]
lines.append(f"spare cells left out: {spare_count} ({spare_delays} delay cells, {spare_buffers} buffers) and "
             f"{tie_count} tie cells, {spare_area:.1f} um2")
if args.change:
    for use, entries, where in (("hold", held, "in the hold-buffer total above"),
                                ("logic", logic, "counted apart from the hold buffers")):
        names = ", ".join(f"{name} ({master})" for name, master, _ in entries[:6])
        lines.append(f"spares taken for {use}: {len(entries)}, {sum(area for _, _, area in entries):.1f} um2, {where}"
                     + (f": {names}" if entries else ""))
share = total / totals["cells"]
lines.append(f"hold-buffer area {total:.1f} um2 of {totals['cells']:.1f} um2 standard-cell area, "
             f"{100 * share:.2f}% (limit {100 * limit:g}%)")
if totals["count"] == 0:
    failures.append(f"no instance is named as a hold buffer ({header['pattern']})")
if totals["count"] != len(buffers):
    failures.append(f"{len(buffers)} buffers classified of {totals['count']} named as hold buffers")
if abs(summed - total) > 1e-3:
    failures.append(f"the causes sum to {summed:.1f} um2, the hold buffers cover {total:.1f} um2")
if share > limit:
    failures.append(f"hold-buffer area {100 * share:.2f}% is over {100 * limit:g}% of the standard-cell area")
summary = "\n".join(lines)
print(summary)
with open(os.path.join(args.out, "hold_split.txt"), "w") as stream:
    stream.write(summary + "\n")
    for failure in failures:
        stream.write(f"FAIL {failure}\n")
    stream.write("FAIL\n" if failures else "PASS\n")
for failure in failures:
    print(f"FAIL {failure}")
print("hold_split: " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
