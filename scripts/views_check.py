#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

# the views repeat sign-off's extraction, libraries and constraints, so only
# rounding is left. sign-off gives its slack items to five digits, which is
# 0.5 ps on the 5.6 ns output slack of the shift mode.
TOLERANCE_PS = 1.0

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
THRESHOLDS = ("LVT", "RVT", "SLVT")
# the release of each group's library that the platform reads
GROUPS = {"AO": "211120.lib.gz", "INVBUF": "220122.lib.gz", "OA": "211120.lib.gz", "SEQ": "220123.lib",
          "SIMPLE": "211120.lib.gz"}
SESSION_SECONDS = 1800

END_LINE = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
HEADER_LINES = (
    re.compile(r"^(max|min)_delay/(setup|hold) group \S.*$"),
    re.compile(r"^Required\s+Actual$"),
    re.compile(r"^Endpoint\s+Delay\s+Delay\s+Slack$"),
    re.compile(r"^-+$"),
    re.compile(r"^\[WARNING STA-1010\] No common period"),
)
WORST_LINE = re.compile(r"^worst slack (max|min) (-?[\d.]+)$")
ITEM_TEXT = re.compile(r"^(-?[\d.eE+-]+) ns\b")


def platform_libs(platform, corner):
    folder = os.path.join(platform, "lib", "NLDM")
    libs = []
    for threshold in THRESHOLDS:
        for group, release in GROUPS.items():
            libs.append(os.path.join(folder, f"asap7sc7p5t_{group}_{threshold}_{CORNERS[corner]}_nldm_{release}"))
    libs.append(os.path.join(folder, "fakeregfile_128x64.lib"))
    for lib in libs:
        if not os.path.isfile(lib):
            raise RuntimeError(f"missing {lib}")
    return libs


def read_ends(path):
    worst = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            match = END_LINE.match(line)
            if match:
                kind = "output" if match.group(2) == "output" else "internal"
                slack = float(match.group(5))
                worst[kind] = min(worst.get(kind, slack), slack)
                continue
            if not any(pattern.match(line) for pattern in HEADER_LINES):
                raise RuntimeError(f"unparsed line in {path}: {line}")
    if "internal" not in worst:
        raise RuntimeError(f"no endpoint in {path}")
    return worst


def read_worst(path, side):
    with open(path) as handle:
        for line in handle:
            match = WORST_LINE.match(line.strip())
            if match and match.group(1) == side:
                return float(match.group(2))
    raise RuntimeError(f"no worst slack in {path}")


def session(args, mode, corner):
    work = os.path.join(args.work, f"{mode}_{corner}")
    os.makedirs(work, exist_ok=True)
    environment = dict(os.environ)
    environment.update(
        VIEWS_LIBS=" ".join(platform_libs(args.platform, corner)),
        VIEWS_NETLIST=os.path.join(args.views, "pdu.v"),
        VIEWS_SDC=os.path.join(args.views, f"pdu_{mode}_{corner}.sdc"),
        VIEWS_SPEF=os.path.join(args.views, f"pdu_{corner}.spef"),
        VIEWS_REPORTS=work,
    )
    for name in ("VIEWS_NETLIST", "VIEWS_SDC", "VIEWS_SPEF"):
        if not os.path.isfile(environment[name]):
            raise RuntimeError(f"missing {environment[name]}")
    for name in ("ends_max.rpt", "ends_min.rpt", "worst_max.rpt", "worst_min.rpt"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))
    command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", os.environ.get("VIEWS_THREADS", "4"), args.script]
    with open(os.path.join(work, "session.log"), "w") as log:
        result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                timeout=SESSION_SECONDS)
    with open(os.path.join(work, "session.log")) as log:
        text = log.read()
    for line in text.splitlines():
        if line.startswith("FAIL"):
            raise RuntimeError(line[5:])
    if result.returncode != 0 or "views timing done" not in text:
        raise RuntimeError(f"session ended with status {result.returncode}, see {work}/session.log")
    slacks = {}
    for side, check in (("max", "setup"), ("min", "hold")):
        ends = read_ends(os.path.join(work, f"ends_{side}.rpt"))
        worst = read_worst(os.path.join(work, f"worst_{side}.rpt"), side)
        if abs(worst - min(ends.values())) > 0.001:
            raise RuntimeError(f"worst {side} slack {worst} ps is not the worst endpoint's {min(ends.values())} ps")
        slacks[f"{check}_slack"] = worst
        slacks[check] = ends["internal"]
        if "output" in ends:
            slacks[f"output_{check}"] = ends["output"]
    return slacks


def signoff_slacks(report, mode, corner):
    name = CORNERS[corner]
    figures = report.get("figures", {})
    items = {item["name"]: item["text"] for item in report.get("checks", {}).get("slack", {}).get("items", [])}
    found = {}
    for check in ("setup", "hold"):
        key = f"{check}_slack_{mode}_{name}_ns"
        if key not in figures:
            raise RuntimeError(f"the report has no figure {key}")
        found[f"{check}_slack"] = figures[key] * 1000
        for kind in (check, f"output_{check}"):
            item = f"{kind}/{mode}/{name}"
            if item not in items:
                raise RuntimeError(f"the report has no slack item {item}")
            match = ITEM_TEXT.match(items[item])
            if not match:
                raise RuntimeError(f"unparsed slack item {item}: {items[item]}")
            found[kind] = float(match.group(1)) * 1000
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7"))
    parser.add_argument("--script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                        "views_timing.tcl"))
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"], choices=sorted(CORNERS))
    args = parser.parse_args()

    failed = 0
    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"FAIL sign-off report {args.report}: {error}")
        return 1
    if shutil.which("sta") is None:
        print("FAIL sta is not on the path")
        return 1

    print(f"views check of {args.views} against {args.report}, tolerance {TOLERANCE_PS:g} ps")
    print(f"{'mode':6} {'corner':8} {'figure':14} {'sign-off ps':>12} {'views ps':>10} {'off ps':>8}")
    for mode in args.modes:
        for corner in args.corners:
            try:
                expected = signoff_slacks(report, mode, corner)
                measured = session(args, mode, corner)
            except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
                print(f"FAIL {mode} {corner}: {error}")
                failed += 1
                continue
            for figure, value in expected.items():
                if figure not in measured:
                    print(f"FAIL {mode} {corner} {figure}: the views time no such path")
                    failed += 1
                    continue
                off = measured[figure] - value
                print(f"{mode:6} {corner:8} {figure:14} {value:12.3f} {measured[figure]:10.3f} {off:8.3f}")
                if abs(off) > TOLERANCE_PS:
                    print(f"FAIL {mode} {corner} {figure}: views {measured[figure]:.3f} ps, sign-off {value:.3f} ps, "
                          f"off by {off:.3f} ps")
                    failed += 1
    print(f"views check: {'FAIL' if failed else 'PASS'} ({failed} failed)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
