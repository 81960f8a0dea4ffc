#!/usr/bin/env python3
"""Converter crossing reset testbench run"""

import argparse
import os
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from check_common import Tally, missing_files, need_tools, run

UNITS = ["mdm_sync.sv", "mdm_reset_sync.sv", "mdm_reset_ctrl.sv", "mdm_async_fifo.sv"]
BENCH = os.path.join(ROOT, "tb", "mdm_crossing_reset_tb.sv")
FAIL = "CROSSING RESET FAIL "

# clk_adc periods in ps: the radio's 25.6 MHz, a fast one and a slow one
ADC_PERIODS = [13100, 39062, 100000]

# Both FIFOs have the default depth of 8, so their Gray pointers have 4 bits.
POINTER_BITS = 4

# Reset ports that releases 3.1 and 3.2 added to the controller, with the
# macro that connects each in the bench.
RESET_PORTS = [
    ("mdm_reset_ctrl", "xh_ack_rst_n", "RESET_CTRL_ACK_RESET"),
    ("mdm_reset_ctrl", "xh_host_next_n", "RESET_CTRL_NEXT_RESET"),
]


class Checks(Tally):
    """Tally whose failed items start with the bench's failure prefix."""

    def item(self, ok, text):
        if ok:
            super().item(ok, text)
        else:
            self.failed += 1
            print(FAIL + text, flush=True)


def source_text(path):
    """A source file without its comments."""
    return re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)


def module_ports(path, module):
    """Port names in a module's header."""
    match = re.search(rf"\bmodule\s+{module}\b.*?\);", source_text(path), re.S)
    if not match:
        return set()
    return set(re.findall(r"\b(?:input|output|inout)\s+(?:logic|wire)?\s*(?:\[[^\]]*\]\s*)?(\w+)", match.group(0)))


def synchronizers(rtl_dir):
    """Every two-flop synchronizer of the bench's units, as (macro, path)."""
    found = []
    control = source_text(os.path.join(rtl_dir, "mdm_reset_ctrl.sv"))
    pattern = r"^\s*(mdm_sync|mdm_reset_sync)\b\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\("
    for kind, name in re.findall(pattern, control, re.M):
        found.append(("RESET_SYNC_LATE" if kind == "mdm_reset_sync" else "SYNC_LATE", f"u_reset_ctrl.{name}"))

    # the pointer synchronizers sit in one generate loop over the bits
    fifo = source_text(os.path.join(rtl_dir, "mdm_async_fifo.sv"))
    loop = re.search(r"for\s*\(\s*genvar\s+\w+[^)]*\)\s*begin\s*:\s*(\w+)(.*?)\bend\b", fifo, re.S)
    if loop:
        names = re.findall(r"^\s*mdm_sync\b\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(", loop.group(2), re.M)
        for instance in ["u_sample_fifo", "u_symbol_fifo"]:
            for bit in range(POINTER_BITS):
                for name in names:
                    found.append(("SYNC_LATE", f"{instance}.{loop.group(1)}[{bit}].{name}"))
    return found


parser = argparse.ArgumentParser(description="Run the converter crossing reset testbench on an RTL folder.")
parser.add_argument("--rtl", required=True, help="RTL folder of a release copy")
parser.add_argument("--out", required=True, help="build and log folder")
parser.add_argument("--threads", type=int, default=3, help="simulations run at once, one per clk_adc period")
parser.add_argument("--seed", type=int, default=1, help="seed of the synchronizer resolution and traffic")
parser.add_argument("--timeout", type=int, default=120, help="seconds for the build and for each simulation")
arguments = parser.parse_args()

tally = Checks("crossing_reset")
out = os.path.abspath(arguments.out)
rtl_dir = os.path.abspath(arguments.rtl)
os.makedirs(out, exist_ok=True)
start = time.time()
print(f"crossing_reset: RTL from {rtl_dir}, build and logs in {out}", flush=True)
if not need_tools(tally, "iverilog", "vvp", "timeout"):
    sys.exit(tally.finish())

# check the inputs
files = [os.path.join(rtl_dir, unit) for unit in UNITS]
if missing_files(tally, files + [BENCH]):
    sys.exit(tally.finish())

# connect the reset ports that the controller has
defines = []
for module, port, macro in RESET_PORTS:
    if port in module_ports(os.path.join(rtl_dir, f"{module}.sv"), module):
        defines.append(f"-D{macro}")
        print(f"crossing_reset: {module} has {port}, connected", flush=True)
    else:
        print(f"crossing_reset: {module} has no {port}", flush=True)

# list the synchronizers whose first stage the bench lets resolve late
found = synchronizers(rtl_dir)
fifo_count = sum(1 for _, path in found if not path.startswith("u_reset_ctrl."))
if not found or fifo_count == 0:
    sys.exit(tally.abort("found no synchronizer in mdm_reset_ctrl.sv or no pointer synchronizer in mdm_async_fifo.sv"))
with open(os.path.join(out, "crossing_syncs.svh"), "w") as handle:
    handle.write(f"localparam int SYNC_COUNT = {len(found)};\n")
    for index, (macro, path) in enumerate(found):
        handle.write(f"`{macro}(g_late_{index}, {path})\n")
print(f"crossing_reset: {len(found) - fifo_count} synchronizers in the reset controller and {fifo_count} in the "
      f"FIFOs, listed in {out}/crossing_syncs.svh", flush=True)

limit = ["timeout", "--kill-after=10", str(arguments.timeout)]

# build once, with the clk_adc period given at run time
image = os.path.join(out, "crossing_reset.vvp")
if os.path.exists(image):
    os.remove(image)
print("crossing_reset: building the reset controller and both FIFOs with Icarus", flush=True)
command = limit + ["iverilog", "-g2012", "-s", "mdm_crossing_reset_tb", "-o", image, "-I", out] + defines + files \
    + [BENCH]
status, lines = run(command, os.path.join(out, "build.log"), arguments.timeout, echo=r"error|Error|Unknown module")
if status == 124:
    sys.exit(tally.abort(f"the build timed out after {arguments.timeout} s, see {out}/build.log"))
if status != 0 or not os.path.exists(image):
    sys.exit(tally.abort(f"iverilog exit {status}, see {out}/build.log"))
built = time.time()
print(f"crossing_reset: the build took {built - start:.1f} s", flush=True)


def simulate(period):
    """One clk_adc period's run: its status, lines and time."""
    begun = time.time()
    log_path = os.path.join(out, f"sim_{period}.log")
    command = limit + ["vvp", "-n", image, f"+adc_period={period}", f"+seed={arguments.seed}"]
    status, lines = run(command, log_path, arguments.timeout, cwd=out, echo=r"^crossing_reset:")
    return status, lines, time.time() - begun


# run the clk_adc periods side by side
print(f"crossing_reset: simulating clk_adc periods of {', '.join(str(period) for period in ADC_PERIODS)} ps, "
      f"seed {arguments.seed}", flush=True)
with ThreadPoolExecutor(max_workers=max(1, arguments.threads)) as pool:
    results = list(pool.map(simulate, ADC_PERIODS))

# read each verdict, where a simulator error, a missing end line or an exit
# status other than 0 fails the run as well
for period, (status, lines, seconds) in zip(ADC_PERIODS, results):
    name = f"clk_adc {period} ps"
    log_path = os.path.join(out, f"sim_{period}.log")
    print(f"crossing_reset: {name} took {seconds:.1f} s", flush=True)
    failures = [line[len(FAIL):] for line in lines if line.startswith(FAIL)]
    errors = [line.strip() for line in lines if re.search(r"^(ERROR|FATAL)\b|Assertion failed", line)]
    ends = [re.match(r"crossing_reset: end of the run, (\d+) checks, (\d+) failed, (\d+) failure lines$", line)
            for line in lines]
    ends = [match for match in ends if match]
    for text in failures:
        tally.item(False, text)
    for text in errors:
        tally.item(False, f"{name}: simulation reported: {text}")
    if status == 124:
        tally.item(False, f"{name}: timed out after {arguments.timeout} s, see {log_path}")
    elif status != 0:
        tally.item(False, f"{name}: simulation exit {status}, see {log_path}")
    if len(ends) != 1:
        tally.item(False, f"{name}: the bench gave no closing line, see {log_path}")
    elif int(ends[0].group(3)) != len(failures) or (int(ends[0].group(2)) == 0) != (not failures):
        tally.item(False, f"{name}: the bench counted {ends[0].group(2)} failures on {ends[0].group(3)} lines and "
                          f"printed {len(failures)}, see {log_path}")
    elif status == 0 and not failures and not errors:
        tally.item(True, f"{name}, {ends[0].group(1)} checks")

print(f"crossing_reset: {time.time() - start:.1f} s in all", flush=True)
sys.exit(tally.finish())
