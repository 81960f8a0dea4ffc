#!/usr/bin/env python3
"""rx_log pointer reset testbench run"""

import argparse
import os
import re
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from check_common import SRAM_MODELS, Tally, icarus_cell_models, missing_files, need_tools, run

UNITS = ["mdm_sync.sv", "mdm_reset_sync.sv", "mdm_reset_ctrl.sv", "mdm_clock_gate.sv", "mdm_sram_2p.sv",
         "mdm_cf_queue.sv", "mdm_crc16_update.sv", "mdm_hamming_decode.sv", "mdm_host_if.sv", "mdm_core_port.sv",
         "mdm_decoder.sv"]
BENCH = os.path.join(ROOT, "tb", "mdm_rxlog_reset_tb.sv")
CASE = os.path.join(ROOT, "tests", "cases", "rxlog_reset.hex")
CASES = ["host", "core"]
FAIL = "RXLOG RESET FAIL "

# Reset ports that releases 3.1 to 3.3 added, with the macro that connects
# each in the bench. Release 3.0's units build without them.
RESET_PORTS = [
    ("mdm_reset_ctrl", "xh_ack_rst_n", "RESET_CTRL_ACK_RESET"),
    ("mdm_core_port", "ack_rst_n", "CORE_PORT_ACK_RESET"),
    ("mdm_decoder", "xrst_n", "DECODER_CROSSING_RESET"),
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


parser = argparse.ArgumentParser(description="Run the rx_log pointer reset testbench on an RTL folder.")
parser.add_argument("--rtl", required=True, help="RTL folder of release 3.0 or later")
parser.add_argument("--out", required=True, help="build and log folder")
parser.add_argument("--threads", type=int, default=4, help="build jobs")
parser.add_argument("--timeout", type=int, default=300, help="seconds for the build and for each case")
arguments = parser.parse_args()

tally = Checks("rxlog_reset")
out = os.path.abspath(arguments.out)
rtl_dir = os.path.abspath(arguments.rtl)
os.makedirs(out, exist_ok=True)
start = time.time()
print(f"rxlog_reset: RTL from {rtl_dir}, build and logs in {out}", flush=True)
if not need_tools(tally, "verilator", "make", "timeout"):
    sys.exit(tally.finish())

# check the inputs
files = [os.path.join(rtl_dir, unit) for unit in UNITS]
sram = [os.path.join(SRAM_MODELS, "RM_IHPSG13_2P_256x32_c2_bm_bist.v"),
        os.path.join(SRAM_MODELS, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
if missing_files(tally, files + sram + [BENCH, CASE]):
    sys.exit(tally.finish())

# connect the reset ports that the units have
defines = []
for module, port, macro in RESET_PORTS:
    if port in module_ports(os.path.join(rtl_dir, f"{module}.sv"), module):
        defines.append(f"-D{macro}")
        print(f"rxlog_reset: {module} has {port}, connected", flush=True)
    else:
        print(f"rxlog_reset: {module} has no {port}", flush=True)

# A command that hangs without output is stopped by timeout, since the log
# reader only sees the time between lines.
limit = ["timeout", "--kill-after=10", str(arguments.timeout)]

# The clock gates instantiate the kit's latch cell, so its cell models go
# in, without their timing checks. An unconnected port is an error, so that
# a unit that gains a port never runs with it floating.
cells = icarus_cell_models(os.path.join(out, "cells"))
build_dir = os.path.join(out, "obj")
binary = os.path.join(build_dir, "Vmdm_rxlog_reset_tb")
if os.path.exists(binary):
    os.remove(binary)
print("rxlog_reset: building the decoder, rx_log, host interface, core port and reset units with Verilator",
      flush=True)
command = limit + ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Werror-PINMISSING",
           "--timescale", "1ps/1ps", "-DFUNCTIONAL", "--top-module", "mdm_rxlog_reset_tb", "-Mdir", build_dir,
           "-j", str(arguments.threads), "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] + defines \
    + cells + sram + files + [BENCH]
status, lines = run(command, os.path.join(out, "build.log"), arguments.timeout, echo=r"%Error")
if status == 124:
    sys.exit(tally.abort(f"the build timed out after {arguments.timeout} s, see {out}/build.log"))
if status != 0 or not os.path.exists(binary):
    sys.exit(tally.abort(f"verilator exit {status}, see {out}/build.log"))
built = time.time()
print(f"rxlog_reset: the build took {built - start:.1f} s", flush=True)

# run each case in a simulation of its own
for case in CASES:
    case_start = time.time()
    print(f"rxlog_reset: simulating the {case} reset case", flush=True)
    log_path = os.path.join(out, f"sim_{case}.log")
    command = limit + [binary, f"+test={case}", f"+case={CASE}"]
    status, lines = run(command, log_path, arguments.timeout, cwd=out, echo=r"^rxlog_reset:")
    print(f"rxlog_reset: the {case} reset case took {time.time() - case_start:.1f} s", flush=True)

    # read the verdict; a simulator error, a missing end line or an exit
    # status other than 0 fails the case as well
    failures = [line[len(FAIL):] for line in lines if line.startswith(FAIL)]
    errors = [line.strip() for line in lines if re.search(r"^%Error|^%Fatal|Assertion failed", line)]
    ends = [re.match(r"rxlog_reset: end of the \w+ case, (\d+) checks, (\d+) failed$", line) for line in lines]
    ends = [match for match in ends if match]
    for text in failures:
        tally.item(False, text)
    for text in errors:
        tally.item(False, f"{case} reset case: simulation reported: {text}")
    if status == 124:
        tally.item(False, f"{case} reset case: timed out after {arguments.timeout} s, see {log_path}")
    elif status != 0:
        tally.item(False, f"{case} reset case: simulation exit {status}, see {log_path}")
    if len(ends) != 1:
        tally.item(False, f"{case} reset case: the bench gave no closing line, see {log_path}")
    elif int(ends[0].group(2)) != len(failures):
        tally.item(False, f"{case} reset case: the bench counted {ends[0].group(2)} failures and printed "
                          f"{len(failures)}, see {log_path}")
    elif status == 0 and not failures and not errors:
        tally.item(True, f"{case} reset case, {ends[0].group(1)} checks")

print(f"rxlog_reset: {time.time() - start:.1f} s in all", flush=True)
sys.exit(tally.finish())
