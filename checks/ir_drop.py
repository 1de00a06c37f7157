#!/usr/bin/env python3
# ============================================================================
# ir_drop.py
# Static IR drop per rail, lane and top added up
# ============================================================================

import argparse
import json
import os
import re
import sys

import common

LIMIT_PCT = 2.5
RAILS = ("VDD", "VSS")
LEVELS = ("bf_lane", "bf_top")


def number(value):
    """A figure as signoff writes it, a number or a record that holds one."""
    if isinstance(value, dict):
        value = value.get("value")
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        return None
    return float(value)


def rail_figure(figures, rail):
    """A figure of one rail in percent, such as ir_drop_VDD_pct."""
    pattern = re.compile(rf"(^|_){rail}(_|$)", re.IGNORECASE)
    found = {name: value for name, value in figures.items()
             if name.lower().startswith("ir_drop") and name.lower().endswith("_pct")
             and pattern.search(name[len("ir_drop"):])}
    if len(found) > 1:
        raise common.Cannot(f"several figures for {rail}: {sorted(found)}")
    return next(iter(found.items()), None)


def rail_item(ir, rail, path):
    """The ir check's item drop/RAIL, whose text starts with the drop in percent."""
    for item in ir.get("items", []):
        if item.get("name") == f"drop/{rail}":
            match = re.match(r"^\s*([-+0-9.eE]+)\s*%", item.get("text", ""))
            if not match:
                raise common.Cannot(f"unparsed item drop/{rail} in {path}: {item.get('text')!r}")
            return f"drop/{rail}", float(match.group(1))
    return None


def read_level(path, level):
    if not os.path.isfile(path):
        raise common.Cannot(f"no report {path}: run signoff on {level} first")
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise common.Cannot(f"unreadable report {path}: {error}")
    ir = report.get("checks", {}).get("ir")
    if ir is None or "ir" in report.get("not_run", []):
        raise common.Cannot(f"the ir check did not run in {path} (verdict {report.get('verdict')})")

    figures = dict(report.get("figures", {}))
    figures.update(ir.get("figures", {}))
    drops = {}
    for rail in RAILS:
        # A figure of the rail, else the check's item of the rail, else the worst
        # rail's figure, which then bounds each rail
        found = rail_figure(figures, rail) or rail_item(ir, rail, path)
        if found is None and "ir_drop_pct" in figures:
            found = ("ir_drop_pct", figures["ir_drop_pct"])
        if found is None:
            names = sorted(name for name in figures if "ir" in name.lower())
            items = [item.get("name") for item in ir.get("items", [])]
            raise common.Cannot(f"no IR figure for {rail} in {path} "
                                f"(figures: {names or 'none'}, ir items: {items or 'none'})")
        name, value = found
        if number(value) is None:
            raise common.Cannot(f"{name} in {path} is not a number: {value!r}")
        drops[rail] = (name, number(value))
    return ir.get("status", "unknown"), drops


def main():
    parser = argparse.ArgumentParser(description="IR drop of both levels per rail")
    common.add_common_arguments(parser)
    parser.add_argument("--reports", default=None,
                        help="folder holding NAME/report.json (default: BUILD/signoff)")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest sum in percent")
    arguments = parser.parse_args()
    reports = arguments.reports or os.path.join(arguments.build, "signoff")

    def body(check):
        levels = {}
        for level in LEVELS:
            path = os.path.join(reports, level, "report.json")
            status, drops = read_level(path, level)
            levels[level] = drops
            print(f"{level}: ir check {status}, "
                  + ", ".join(f"{name} = {value:.3f}" for name, value in drops.values()))

        # The lane's drop adds to the top's at the lane's supply pins
        totals = {rail: sum(levels[level][rail][1] for level in LEVELS) for rail in RAILS}
        for rail in RAILS:
            for level in LEVELS:
                check.figure(f"ir_drop_{rail}_{level}", levels[level][rail][1], "%")
            check.figure(f"ir_drop_{rail}_total", totals[rail], "%")
        for rail in RAILS:
            check.limit(totals[rail] <= arguments.limit,
                        f"{rail} {totals[rail]:.3f} % over both levels, at most "
                        + common.limit_text(arguments.limit, LIMIT_PCT, "%"))

    common.run_check("ir_drop", body)


if __name__ == "__main__":
    sys.exit(main())
