#!/usr/bin/env python3
"""rx_log unit testbench run.

With --broken FAULT the bench runs on a copy of the RTL with one wrap fault
planted, and the script passes only when the bench fails on one of its checks.
"""

import argparse
import os
import re
import shutil
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from check_common import SRAM_MODELS, Tally, missing_files, need_tools, run

UNITS = ["mdm_sync.sv", "mdm_reset_sync.sv", "mdm_reset_ctrl.sv", "mdm_sram_2p.sv", "mdm_cf_queue.sv",
         "mdm_crc16_update.sv", "mdm_hamming_decode.sv", "mdm_host_if.sv", "mdm_core_port.sv", "mdm_decoder.sv"]
BENCH = os.path.join(ROOT, "tb", "mdm_rxlog_tb.sv")
CASE = os.path.join(ROOT, "tests", "cases", "rxlog_wrap.hex")

# Each fault is one text change in one RTL file.
FAULTS = {
    "wrap-bit": ("mdm_decoder.sv",
                 "assign log_need = {1'b0, rxlog_wptr - rxlog_rptr}",
                 "assign log_need = {2'b0, rxlog_wptr[7:0] - rxlog_rptr[7:0]}",
                 "the decoder's room check ignores the wrap bits of RXLOG_WPTR and RXLOG_RPTR"),
    "index-254": ("mdm_decoder.sv",
                  "log_addr  <= rxlog_wptr[7:0] + 8'd1 + {4'd0, word_index_q};",
                  "log_addr  <= 8'((9'(rxlog_wptr[7:0]) + 9'd1 + {5'd0, word_index_q}) % 9'd255);",
                  "payload words wrap from ring word 254 to word 0, so ring word 255 is skipped"),
}


def count_errors(lines):
    """Error count from the bench's closing summary."""
    for line in reversed(lines):
        match = re.search(r"drains, (\d+) errors$", line)
        if match:
            return match.group(1)
    return "an unknown number of"


parser = argparse.ArgumentParser()
parser.add_argument("--out", default=os.path.join(ROOT, "build", "rxlog"))
parser.add_argument("--broken", choices=sorted(FAULTS), help="plant this wrap fault in a copy of the RTL")
parser.add_argument("--gap", type=int, default=16, help="clk_core cycles between symbol decisions")
parser.add_argument("--threads", type=int, default=4, help="build jobs")
parser.add_argument("--timeout", type=int, default=300)
arguments = parser.parse_args()

tally = Tally("rxlog")
out = os.path.abspath(arguments.out)
os.makedirs(out, exist_ok=True)
if not need_tools(tally, "verilator", "make"):
    sys.exit(tally.finish())

rtl_dir = os.path.join(ROOT, "rtl")

# plant the fault in a copy
if arguments.broken:
    name, old, new, text = FAULTS[arguments.broken]
    rtl_dir = os.path.join(out, "rtl")
    shutil.rmtree(rtl_dir, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), rtl_dir)
    path = os.path.join(rtl_dir, name)
    source = open(path).read()
    if source.count(old) != 1:
        sys.exit(tally.abort(f"could not plant fault {arguments.broken} in {name}"))
    open(path, "w").write(source.replace(old, new))
    print(f"rxlog: broken copy in {rtl_dir}: {text}", flush=True)

# Build with Verilator as the main bench is built. The C++ is compiled
# without optimization because the run is short and the build dominates.
files = [os.path.join(rtl_dir, unit) for unit in UNITS]
models = [os.path.join(SRAM_MODELS, "RM_IHPSG13_2P_256x32_c2_bm_bist.v"),
          os.path.join(SRAM_MODELS, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
if missing_files(tally, files + models + [BENCH, CASE]):
    sys.exit(tally.finish())
build_dir = os.path.join(out, "obj")
binary = os.path.join(build_dir, "Vmdm_rxlog_tb")
print("rxlog: building the decoder, rx_log, host interface, core port and reset units with Verilator", flush=True)
start = time.time()
command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ps/1ps",
           "-DFUNCTIONAL", "--top-module", "mdm_rxlog_tb", "-Mdir", build_dir, "-j", str(arguments.threads),
           "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] + files + models + [BENCH]
status, lines = run(command, os.path.join(out, "build.log"), arguments.timeout, echo=r"%Error")
if status != 0 or not os.path.exists(binary):
    sys.exit(tally.abort(f"verilator exit {status}, see {out}/build.log"))
built = time.time()

# simulate
print(f"rxlog: simulating, the build took {built - start:.1f} s", flush=True)
command = [binary, f"+case={CASE}", f"+gap={arguments.gap}"]
status, lines = run(command, os.path.join(out, "sim.log"), arguments.timeout, cwd=out, echo=r"^rxlog:|^RXLOG")
print(f"rxlog: the simulation took {time.time() - built:.1f} s", flush=True)

# read the verdict; an RTL assertion or any simulator error fails the run
verdicts = [line for line in lines if re.match(r"RXLOG (PASS|FAIL)$", line)]
failures = [line for line in lines if line.startswith("rxlog: FAIL")]
errors = [line.strip() for line in lines if re.search(r"^%Error|^%Fatal|Assertion failed", line)]
if not verdicts:
    tally.item(False, f"the bench gave no verdict, see {out}/sim.log")
elif arguments.broken:
    # the copy must fail on a check of the bench, not on a crash
    caught = verdicts == ["RXLOG FAIL"] and failures and not errors
    first = failures[0] if failures else "none"
    tally.item(bool(caught), f"the bench fails on the copy with fault {arguments.broken} ({count_errors(lines)} "
                             f"errors), first {first}")
else:
    for line in errors:
        tally.item(False, f"simulation reported: {line}")
    if verdicts == ["RXLOG PASS"] and status == 0:
        tally.item(True, "every record, RXLOG_RPTR, RXLOG_WPTR, RX_DROPS, the interrupt and the ring against the model")
    else:
        tally.item(False, f"the bench failed with {count_errors(lines)} errors, see {out}/sim.log")
sys.exit(tally.finish())
