#!/usr/bin/env python3
# ============================================================================
# run_reset_x.py
# Four-state reset simulation of bf_top in Icarus
# ============================================================================

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = Path(__file__).resolve().parent / "reset_x_tb.sv"
ICG_MODEL = ROOT / "tests/scan/icg_model.sv"


class Failure(Exception):
    pass


SPAN = re.compile(r"([^|:]+):(\d+)\.(\d+)")
BRANCH = re.compile(r"(if|else|case|casez|casex|unique|unique0|priority)\b")
MULTIPLEXER = re.compile(r"^(\s*assign\s+.+?\s=\s)(.+?)\s\?\s((?:\(\*.*?\*\)\s*)+)(.*)$")


def restore_branch_semantics(path, base):
    """Make multiplexers that come from if and case statements select on === 1."""
    cache = {}

    def starts_branch(attributes):
        match = re.search(r'src = "([^"]*)"', attributes)
        if not match:
            return False
        for file_name, line, column in SPAN.findall(match.group(1)):
            source = (base / file_name).resolve()
            if source not in cache:
                cache[source] = source.read_text().splitlines() if source.exists() else None
            lines = cache[source]
            if lines is None:
                raise Failure(f"source {source} named by the elaborated netlist is missing")
            text = lines[int(line) - 1][int(column) - 1:]
            if BRANCH.match(text):
                return True
        return False

    output = []
    statements = 0
    rewritten = 0
    for line in path.read_text().splitlines():
        match = MULTIPLEXER.match(line)
        if match:
            statements += 1
            head, select, attributes, tail = match.groups()
            if starts_branch(attributes):
                line = f"{head}({select} === 1'b1) ? {tail}"
                rewritten += 1
            else:
                line = f"{head}{select} ? {tail}"
        output.append(re.sub(r"\(\*.*?\*\)\s*", "", line))
    if statements == 0:
        raise Failure(f"{path}: no multiplexers found, the netlist format has changed")
    path.write_text("\n".join(output) + "\n")
    return statements, rewritten


def main():
    parser = argparse.ArgumentParser(description="Check that bf_top leaves reset with no X on its outputs")
    parser.add_argument("--replace", action="append", default=[],
                        help="RTL=COPY, simulate COPY in place of the RTL file")
    parser.add_argument("--work", default=str(ROOT / "build/scan/reset_x"))
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Sources: the design's RTL, the macro models and the clock gate model
    design = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / name for name in design["files"]]
    for entry in args.replace:
        original, copy = entry.split("=", 1)
        original = (ROOT / original).resolve()
        if original not in sources:
            raise Failure(f"{original} is not a design file")
        sources[sources.index(original)] = Path(copy).resolve()
        print(f"run_reset_x: {original.relative_to(ROOT)} replaced by {copy}")
    models = sorted((ROOT / "rtl/models").glob("*.sv"))
    if not models:
        raise Failure("no macro models in rtl/models")
    sources += models + [ICG_MODEL]
    for path in sources + [BENCH]:
        if not path.exists():
            raise Failure(f"missing source {path}")

    # Elaborate
    # Icarus cannot take this RTL as written (unpacked array parameters, and an
    # internal assertion on bf_beam_path), so Yosys's SystemVerilog front end
    # elaborates it into one flat module first. That front end turns if and case
    # statements into multiplexers, which would pass an X select on as X where
    # the RTL takes the else branch, so those multiplexers are rewritten to
    # select on === 1. Conditional operators keep their X merge.
    start = time.time()
    elaborated = work / "bf_top_elaborated.v"
    script = f"read_slang {' '.join(str(path) for path in sources)} --top bf_top; write_verilog {elaborated}"
    yosys = subprocess.run(["yosys", "-q", "-l", str(work / "yosys.log"), "-p", script],
                           capture_output=True, text=True, timeout=args.timeout, cwd=work)
    if yosys.returncode != 0 or not elaborated.exists():
        raise Failure("yosys failed:\n" + (yosys.stdout + yosys.stderr)[-3000:])
    statements, rewritten = restore_branch_semantics(elaborated, work)
    print(f"run_reset_x: {rewritten} of {statements} multiplexers come from if or case")

    # Build
    image = work / "reset_x.vvp"
    build = subprocess.run(["iverilog", "-g2012", "-o", str(image), "-s", "reset_x_tb",
                            str(elaborated), str(BENCH)],
                           capture_output=True, text=True, timeout=args.timeout)
    (work / "iverilog.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        raise Failure("iverilog failed:\n" + (build.stdout + build.stderr)[-3000:])
    built = time.time()

    # Run
    result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True,
                            cwd=work, timeout=args.timeout)
    (work / "vvp.log").write_text(result.stdout + result.stderr)
    finished = time.time()
    lines = result.stdout.splitlines()
    for line in lines:
        if line.startswith("reset_x:"):
            print(line)
    if result.returncode != 0:
        raise Failure(f"vvp exited with {result.returncode}")

    summary = [re.match(r"reset_x: (\d+) samples after release, (\d+) failures$", line) for line in lines]
    summary = [match for match in summary if match]
    if len(summary) != 1:
        raise Failure("no summary line from the bench")
    samples, failures = (int(value) for value in summary[0].groups())
    if samples == 0:
        raise Failure("no samples were checked")
    x_lines = [line for line in lines if "X or Z" in line or "no response" in line]
    if failures != len(x_lines):
        raise Failure(f"bench counts {failures} failures but printed {len(x_lines)}")

    print(f"run_reset_x: build {built - start:.0f} s, simulation {finished - built:.0f} s")
    if failures:
        print(f"run_reset_x: FAIL, {failures} outputs with X or Z after reset")
        return 1
    print("run_reset_x: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, subprocess.TimeoutExpired) as error:
        print(f"run_reset_x: FAIL, cannot run: {error}")
        sys.exit(2)
