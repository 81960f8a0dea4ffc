#!/usr/bin/env python3
# Worst slack table from a sign-off report

import argparse
import json
import re
import sys

CHECKS = ["setup", "hold", "recovery", "removal"]
MODES = ["func", "shift"]
CORNERS = ["slow", "typ", "fast"]

parser = argparse.ArgumentParser()
parser.add_argument("report", help="report.json of a sign-off run")
parser.add_argument("--against", help="report.json of an earlier run, for the change column")
args = parser.parse_args()


def worst(path):
    with open(path) as stream:
        items = json.load(stream)["checks"]["slack"]["items"]
    found = {}
    for item in items:
        match = re.match(r"^(\w+)/(\w+)/(slow|typ|fast)_\w+$", item["name"])
        if not match or match.group(1) not in CHECKS:
            continue
        slack = re.match(r"^(-?[\d.e+-]+) ns .*?, (\S+) to (\S+)$", item["text"])
        if not slack:
            sys.exit(f"slack_table: cannot read item {item['name']}: {item['text']}")
        found[match.groups()] = (float(slack.group(1)), slack.group(2), slack.group(3))
    return found


# read both runs
now = worst(args.report)
before = worst(args.against) if args.against else {}

# print one row per mode, corner and check
header = "| Mode | Corner | Check | Slack (ns) |" + (" Change (ps) |" if before else "") + " Startpoint | Endpoint |"
print(header)
print("|" + "---|" * (header.count("|") - 1))
missing = 0
for mode in MODES:
    for corner in CORNERS:
        for check in CHECKS:
            key = (check, mode, corner)
            if key not in now:
                if check in ("setup", "hold"):
                    print(f"slack_table: no {check} item for {mode} at {corner}", file=sys.stderr)
                    missing += 1
                continue
            slack, start, end = now[key]
            change = ""
            if before:
                change = f" {1000 * (slack - before[key][0]):+.0f} |" if key in before else " new |"
            start = re.sub(r"\$\w+/\w+$|/\w+$", "", start)
            end = re.sub(r"\$\w+/", "/", end)
            print(f"| {mode} | {corner} | {check} | {slack:+.3f} |{change} {start} | {end} |")
sys.exit(1 if missing else 0)
