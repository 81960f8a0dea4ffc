#!/usr/bin/env python3
"""The GDS antenna check on an SRAM input, bare and with a diode."""

import argparse
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def run(command):
    print(f"test_antenna_gds: {' '.join(command)}", flush=True)
    return subprocess.run(command, capture_output=True, text=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    python = os.environ.get("PYTHON_EXE") or sys.executable

    failures = []
    for kind, expect_pass in (("bare", False), ("diode", True)):
        gds = out / f"{kind}.gds"
        made = run([python, str(ROOT / "tests/cases/antenna_gds.py"), kind, str(gds)])
        if made.returncode != 0:
            failures.append(f"{kind}: the case was not written: {made.stderr.strip()}")
            continue
        checked = run([sys.executable, str(ROOT / "scripts/antenna_gds.py"), "--gds", str(gds),
                       "--top", "antenna_case", "--out", str(out / kind), "--threads", str(args.threads)])
        print(checked.stdout, end="")
        verdict = checked.stdout.strip().splitlines()[-1] if checked.stdout.strip() else ""
        if expect_pass:
            if checked.returncode != 0 or not verdict.startswith("ANTENNA GDS PASS"):
                failures.append(f"{kind}: expected ANTENNA GDS PASS, got {verdict!r}")
        elif checked.returncode == 0 or not verdict.startswith("ANTENNA GDS FAIL"):
            failures.append(f"{kind}: expected ANTENNA GDS FAIL, got {verdict!r}")
        elif " Metal3 " not in checked.stdout:
            failures.append(f"{kind}: the failure does not name Metal3")
        else:
            print(f"test_antenna_gds: {kind}: fails as expected")

    for failure in failures:
        print(f"TEST FAIL {failure}")
    if failures:
        sys.exit(1)
    print("TEST PASS the bare SRAM input fails on Metal3 and the input with a diode beside it passes")


if __name__ == "__main__":
    main()
