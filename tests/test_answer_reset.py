#!/usr/bin/env python3
"""Core read answer at rst_core_n testbench run"""

import argparse
import os
import re
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from check_common import Tally, icarus_cell_models, missing_files, need_tools, run

UNITS = ["mdm_sync.sv", "mdm_reset_sync.sv", "mdm_reset_ctrl.sv", "mdm_clock_gate.sv", "mdm_host_if.sv",
         "mdm_core_port.sv"]
BENCH = os.path.join(ROOT, "tb", "mdm_answer_reset_tb.sv")
FAIL = "ANSWER RESET FAIL "

# Reset ports that releases 3.1 to 3.3 added, with the macro that connects
# each in the bench.
RESET_PORTS = [
    ("mdm_reset_ctrl", "xh_ack_rst_n", "RESET_CTRL_ACK_RESET"),
    ("mdm_core_port", "ack_rst_n", "CORE_PORT_ACK_RESET"),
    ("mdm_reset_ctrl", "xh_host_next_n", "RESET_CTRL_NEXT_RESET"),
    ("mdm_host_if", "xrst_next_n", "HOST_IF_NEXT_RESET"),
    ("mdm_reset_ctrl", "core_rst_host_n", "RESET_CTRL_HOST_RESET"),
    ("mdm_core_port", "rst_clk_n", "CORE_PORT_CLOCKED_RESET"),
]


class Checks(Tally):
    """Tally whose failed items start with the bench's failure prefix."""

    def item(self, ok, text):
        if ok:
            super().item(ok, text)
        else:
            self.failed += 1
            print(FAIL + text, flush=True)


def module_ports(path, module):
    """Port names in a module's header."""
    text = open(path).read()
    match = re.search(rf"\bmodule\s+{module}\b.*?\);", text, re.S)
    if not match:
        return set()
    header = re.sub(r"//[^\n]*|/\*.*?\*/", "", match.group(0), flags=re.S)
    return set(re.findall(r"\b(?:input|output|inout)\s+(?:logic|wire)?\s*(?:\[[^\]]*\]\s*)?(\w+)", header))


parser = argparse.ArgumentParser(description="Run the core read answer at rst_core_n testbench on an RTL folder.")
parser.add_argument("--rtl", required=True, help="RTL folder of a release copy")
parser.add_argument("--out", required=True, help="build and log folder")
parser.add_argument("--threads", type=int, default=1,
                    help="build jobs; Icarus builds and runs this bench in one job")
parser.add_argument("--timeout", type=int, default=120, help="seconds for the build and for the run")
arguments = parser.parse_args()

tally = Checks("answer_reset")
out = os.path.abspath(arguments.out)
rtl_dir = os.path.abspath(arguments.rtl)
os.makedirs(out, exist_ok=True)
start = time.time()
print(f"answer_reset: RTL from {rtl_dir}, build and logs in {out}", flush=True)
if not need_tools(tally, "iverilog", "vvp", "timeout"):
    sys.exit(tally.finish())

# check the inputs
files = [os.path.join(rtl_dir, unit) for unit in UNITS]
if missing_files(tally, files + [BENCH]):
    sys.exit(tally.finish())

# connect the reset ports that the units have
defines = []
for module, port, macro in RESET_PORTS:
    if port in module_ports(os.path.join(rtl_dir, f"{module}.sv"), module):
        defines.append(f"-D{macro}")
        print(f"answer_reset: {module} has {port}, connected", flush=True)
    else:
        print(f"answer_reset: {module} has no {port}", flush=True)

limit = ["timeout", "--kill-after=10", str(arguments.timeout)]

# The clock gates instantiate the kit's latch cell, so its cell models go
# in, without their timing checks. Four-state, so that an unknown word
# reaches hrdata as it is.
cells = icarus_cell_models(os.path.join(out, "cells"))
if missing_files(tally, cells):
    sys.exit(tally.finish())
image = os.path.join(out, "answer_reset.vvp")
if os.path.exists(image):
    os.remove(image)
print("answer_reset: building the reset controller, AHB slave and core port with Icarus", flush=True)
command = limit + ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "mdm_answer_reset_tb", "-o", image] + defines \
    + cells + files + [BENCH]
status, lines = run(command, os.path.join(out, "build.log"), arguments.timeout, echo=r"error|Error|Unknown module")
if status == 124:
    sys.exit(tally.abort(f"the build timed out after {arguments.timeout} s, see {out}/build.log"))
if status != 0 or not os.path.exists(image):
    sys.exit(tally.abort(f"iverilog exit {status}, see {out}/build.log"))
built = time.time()
print(f"answer_reset: the build took {built - start:.1f} s", flush=True)

# run every case in one simulation
print("answer_reset: simulating the reads", flush=True)
log_path = os.path.join(out, "sim.log")
status, lines = run(limit + ["vvp", "-n", image], log_path, arguments.timeout, cwd=out, echo=r"^answer_reset:")
print(f"answer_reset: the simulation took {time.time() - built:.1f} s", flush=True)

# read the verdict, where a simulator error, a missing end line or an exit
# status other than 0 fails the run as well
failures = [line[len(FAIL):] for line in lines if line.startswith(FAIL)]
errors = [line.strip() for line in lines if re.search(r"^(ERROR|FATAL)\b|Assertion failed", line)]
ends = [re.match(r"answer_reset: end of the run, (\d+) checks, (\d+) failed$", line) for line in lines]
ends = [match for match in ends if match]
for text in failures:
    tally.item(False, text)
for text in errors:
    tally.item(False, f"simulation reported: {text}")
if status == 124:
    tally.item(False, f"timed out after {arguments.timeout} s, see {log_path}")
elif status != 0:
    tally.item(False, f"simulation exit {status}, see {log_path}")
if len(ends) != 1:
    tally.item(False, f"the bench gave no closing line, see {log_path}")
elif int(ends[0].group(2)) != len(failures):
    tally.item(False, f"the bench counted {ends[0].group(2)} failures and printed {len(failures)}, see {log_path}")
elif status == 0 and not failures and not errors:
    tally.item(True, f"reads across rst_core_n, {ends[0].group(1)} checks")

print(f"answer_reset: {time.time() - start:.1f} s in all", flush=True)
sys.exit(tally.finish())
