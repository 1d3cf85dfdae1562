#!/usr/bin/env python3
import argparse
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/four_state_tb.sv"
MACRO_MODEL = ROOT / "sim/fakeregfile_128x64.sv"
TIMEOUT = 600


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=str(ROOT / "rtl"))
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    rtl = Path(args.rtl).resolve()
    package = rtl / "pdu_pkg.sv"
    sources = [package] + sorted(path for path in rtl.glob("*.sv") if path != package)
    sources += [MACRO_MODEL, BENCH]
    started = time.time()
    failures = []
    output = ""

    for path in [package, MACRO_MODEL, BENCH]:
        if not path.is_file():
            failures.append(f"{path} is missing")

    if not failures:
        steps = [
            ["iverilog", "-g2012", "-s", "four_state_tb", "-o", str(work / "four_state_tb.vvp"), *map(str, sources)],
            ["vvp", "-n", str(work / "four_state_tb.vvp")],
        ]
        for step in steps:
            try:
                result = subprocess.run(step, capture_output=True, text=True, timeout=TIMEOUT, cwd=work)
            except (OSError, subprocess.TimeoutExpired) as error:
                failures.append(f"{step[0]} did not run: {error}")
                break
            output += result.stdout + result.stderr
            if result.returncode != 0:
                failures.append(f"{step[0]} exited with {result.returncode}")
                break
    (work / "four_state.log").write_text(output)

    for line in output.splitlines():
        if line.startswith(("UNKNOWN", "four-state check")) or " checked, " in line:
            print(line)
    if not failures and "four-state check PASS" not in output:
        failures.append("the bench did not pass")
    if "FAIL" in output or "UNKNOWN" in output:
        failures.append("the bench reported a failure")

    for failure in failures:
        print(f"FAIL {failure}, see {work / 'four_state.log'}")
    print(f"four-state simulation {'FAIL' if failures else 'PASS'} ({time.time() - started:.0f} s)")
    sys.exit(1 if failures else 0)


main()
