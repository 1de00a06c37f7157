#!/usr/bin/env python3
# ============================================================================
# run_checks.py
# Runs every project check and tabulates the verdicts
# ============================================================================

import argparse
import os
import subprocess
import sys
import tempfile
import time

import common

# Name, script and its own arguments
CHECK_LIST = [
    ("flat_timing", "flat_check.py", ["timing"]),
    ("capture_skew", "flat_check.py", ["capture"]),
    ("clock_tree", "flat_check.py", ["clock"]),
    ("output_skew", "flat_check.py", ["output"]),
    ("slvt_share", "slvt_share.py", []),
    ("lane_utilization", "lane_utilization.py", []),
    ("lane_channels", "lane_channels.py", []),
    ("ir_drop", "ir_drop.py", []),
    ("scan_data_pins", "scan_data_pins.py", []),
]
FLAT_SCRIPT = "flat_check.py"
LAYOUT_SCRIPTS = ("slvt_share.py", "lane_utilization.py", "lane_channels.py")
LANE_LAYOUT_SCRIPTS = ("slvt_share.py", "lane_utilization.py")


def verdict(status, lines):
    """PASS only on exit 0 with PASS lines and no FAIL line."""
    passes = [line for line in lines if line.startswith("PASS ")]
    fails = [line for line in lines if line.startswith("FAIL ")]
    if status == 2 or any("cannot run" in line for line in fails):
        return "ERROR", next((line for line in fails if "cannot run" in line), f"exit {status}")
    if status == 0 and passes and not fails:
        return "PASS", passes[-1]
    if status in (0, 1) and fails:
        return "FAIL", fails[0]
    return "ERROR", f"exit {status} without a verdict line"


def main():
    parser = argparse.ArgumentParser(description="Run the project's own checks")
    common.add_common_arguments(parser)
    parser.add_argument("--stage", default="6_final",
                        help="database stem for the layout checks (default 6_final)")
    parser.add_argument("--reports", help="folder of signoff's NAME/report.json (default BUILD/signoff)")
    parser.add_argument("--top-netlist")
    parser.add_argument("--lane-netlist")
    parser.add_argument("--top-spef")
    parser.add_argument("--lane-spef")
    parser.add_argument("--lane-odb", help="another database of bf_lane for the layout checks that read it")
    parser.add_argument("--jobs", type=int, default=2, help="timing sessions at once (default 2)")
    parser.add_argument("--only", help="comma-separated check names")
    arguments = parser.parse_args()

    selected = [entry for entry in CHECK_LIST
                if not arguments.only or entry[0] in arguments.only.split(",")]
    unknown = set((arguments.only or "").split(",")) - {entry[0] for entry in CHECK_LIST} - {""}
    if unknown or not selected:
        sys.exit(f"run_checks: no check named {', '.join(sorted(unknown)) or arguments.only}")
    work = arguments.work or tempfile.mkdtemp(prefix="bf_checks_")
    os.makedirs(work, exist_ok=True)
    print(f"build {os.path.abspath(arguments.build)}, logs in {work}", flush=True)

    # Each check in a process of its own
    rows = []
    for name, script, own in selected:
        command = [sys.executable, os.path.join(common.CHECKS, script), *own,
                   "--build", arguments.build, "--work", work]
        if script == FLAT_SCRIPT:
            command += ["--jobs", str(arguments.jobs)]
            for option in ("top_netlist", "lane_netlist", "top_spef", "lane_spef"):
                if getattr(arguments, option):
                    command += [f"--{option.replace('_', '-')}", getattr(arguments, option)]
        if script in LAYOUT_SCRIPTS:
            command += ["--stage", arguments.stage]
            if arguments.lane_odb and script in LANE_LAYOUT_SCRIPTS:
                command += ["--lane-odb", arguments.lane_odb]
        if script == "ir_drop.py" and arguments.reports:
            command += ["--reports", arguments.reports]

        log = os.path.join(work, f"{name}.log")
        started = time.time()
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL).returncode
        lines = open(log).read().splitlines()
        result, detail = verdict(status, lines)
        detail = detail.replace(f"FAIL {name}: ", "").replace(f"PASS {name}: ", "")
        for line in lines:
            if line.startswith(("FIGURE ", "PASS ", "FAIL ")):
                print(line, flush=True)
        rows.append((name, result, time.time() - started, detail, log))

    # Summary
    print()
    print(f"{'check':18s} {'verdict':8s} {'time_s':>7s}  detail")
    for name, result, seconds, detail, _ in rows:
        print(f"{name:18s} {result:8s} {seconds:7.0f}  {detail}")
    passed = sum(1 for row in rows if row[1] == "PASS")
    print(f"{passed} passed, {len(rows) - passed} failed")
    return 0 if passed == len(rows) else 1


if __name__ == "__main__":
    sys.exit(main())
