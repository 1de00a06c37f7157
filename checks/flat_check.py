#!/usr/bin/env python3
# ============================================================================
# flat_check.py
# Flat timing, capture skew, clock tree and output skew
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import sys

import common

CORNERS = {"slow": "SS", "fast": "FF"}
COVERAGE = ("unannotated_drivers", "partially_annotated_drivers")

# Sessions as (design, mode, corner), limits as key: (sense, value, unit, figures)
FLAT_CHECKS = {
    "timing": {
        "name": "flat_timing",
        "script": "flat_timing.tcl",
        "sessions": [("flat", mode, corner) for mode in ("func", "shift") for corner in CORNERS],
        "nominal": False,
        "limits": {"slack": ("min", 0.0, "ps", r"flat_(setup|hold)_slack_\w+")},
    },
    "capture": {
        "name": "capture_skew",
        "script": "capture_skew.tcl",
        "sessions": [("flat", "func", corner) for corner in CORNERS],
        "nominal": True,
        "limits": {"capture_skew": ("max", 40.0, "ps", r"capture_skew_lane\d_(slow|fast)")},
    },
    "clock": {
        "name": "clock_tree",
        "script": "clock_tree.tcl",
        "sessions": [("flat", "func", "slow"), ("bf_lane", "func", "slow")],
        "nominal": True,
        "limits": {"core_clk_insertion": ("max", 595.0, "ps", r"core_clk_insertion_slow"),
                   "core_clk_skew": ("max", 100.0, "ps", r"core_clk_skew_slow"),
                   "tx_fclk_insertion": ("max", 714.0, "ps", r"tx_fclk_insertion_slow"),
                   "lane_core_clk_insertion": ("max", 250.0, "ps", r"lane_core_clk_insertion")},
    },
    "output": {
        "name": "output_skew",
        "script": "output_skew.tcl",
        "sessions": [("flat", "func", corner) for corner in CORNERS],
        "nominal": True,
        "limits": {"output_skew": ("max", 60.0, "ps", r"output_skew_(slow|fast)")},
    },
}


def expected_figures(check, design, mode, corner):
    if check == "timing":
        return [f"flat_{kind}_{measure}_{mode}_{corner}"
                for kind in ("setup", "hold") for measure in ("slack", "tns")]
    if check == "capture":
        return [f"capture_skew_lane{lane}_{corner}" for lane in range(8)]
    if check == "clock" and design == "flat":
        return [f"core_clk_insertion_{corner}", f"core_clk_skew_{corner}", f"tx_fclk_insertion_{corner}"]
    if check == "clock":
        return ["lane_core_clk_insertion", f"lane_core_clk_skew_{corner}"]
    return [f"output_skew_{corner}"]


def parse_limits(check, given):
    limits = dict(FLAT_CHECKS[check]["limits"])
    for item in given or []:
        key, _, value = item.partition("=")
        if key not in limits:
            raise common.Cannot(f"no limit {key} in {check} (limits: {', '.join(limits)})")
        try:
            limits[key] = (limits[key][0], float(value), *limits[key][2:])
        except ValueError:
            raise common.Cannot(f"limit {item} is not a number")
    return limits


def inputs(arguments):
    lane = common.results(arguments.build, "bf_lane")
    top = common.results(arguments.build, "bf_top")
    return {
        "CHECK_TOP_NETLIST": common.need_file(arguments.top_netlist or os.path.join(top, "6_final.v"),
                                              "top netlist"),
        "CHECK_LANE_NETLIST": common.need_file(arguments.lane_netlist or os.path.join(lane, "6_final.v"),
                                               "lane netlist"),
        "CHECK_TOP_SPEF": common.need_file(arguments.top_spef or os.path.join(top, "6_final.spef"),
                                           "top parasitics"),
        "CHECK_LANE_SPEF": common.need_file(arguments.lane_spef or os.path.join(lane, "6_final.spef"),
                                            "lane parasitics"),
    }


def libraries(work):
    """Cell and SRAM Liberty of each corner, from the flow's own settings."""
    top_config = os.path.join(common.ROOT, "flow", "bf_top", "config.mk")
    lane_config = os.path.join(common.ROOT, "flow", "bf_lane", "config.mk")
    names = ["SLOW_LIB_FILES", "FAST_LIB_FILES"]
    # Cells and SRAMs only, as without lane views
    top = common.flow_variables(top_config, names, work, [f"LANE_VIEWS={work}/no_lane_views"])
    lane = common.flow_variables(lane_config, names, work)
    found = {}
    for corner in CORNERS:
        name = f"{corner.upper()}_LIB_FILES"
        for design, files in (("flat", top[name]), ("bf_lane", lane[name])):
            files = [path for path in files if "bf_lane" not in os.path.basename(path)]
            for path in files:
                common.need_file(path, f"{corner} Liberty")
            found[design, corner] = files
    return found


def main():
    parser = argparse.ArgumentParser(description="Checks on the flat routed design in OpenSTA")
    parser.add_argument("check", choices=sorted(FLAT_CHECKS))
    common.add_common_arguments(parser)
    parser.add_argument("--top-netlist", help="default BUILD/bf_top/.../6_final.v")
    parser.add_argument("--lane-netlist", help="default BUILD/bf_lane/.../6_final.v")
    parser.add_argument("--top-spef", help="default BUILD/bf_top/.../6_final.spef")
    parser.add_argument("--lane-spef", help="default BUILD/bf_lane/.../6_final.spef")
    parser.add_argument("--limit", action="append", metavar="KEY=VALUE",
                        help="replace one of the specification's limits (for a trial)")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once (default 2)")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per session")
    arguments = parser.parse_args()
    check_name = arguments.check
    setting = FLAT_CHECKS[check_name]

    def body(check):
        limits = parse_limits(check_name, arguments.limit)
        work = common.work_folder(arguments, setting["name"])
        files = inputs(arguments)
        liberty = libraries(work)
        print(f"netlists: {files['CHECK_TOP_NETLIST']}, {files['CHECK_LANE_NETLIST']}")
        print(f"parasitics: {files['CHECK_TOP_SPEF']}, {files['CHECK_LANE_SPEF']} "
              f"(one extraction for both corners, as the kit has one rules file)")

        def session(design, mode, corner):
            level = "bf_top" if design == "flat" else "bf_lane"
            environment = dict(files)
            environment.update({
                "CHECK_DESIGN": design, "CHECK_MODE": mode, "CHECK_CORNER": corner,
                "CHECK_LIBERTY": " ".join(liberty[design, corner]),
                "CHECK_SDC": common.need_file(os.path.join(common.ROOT, "constraints", f"{level}.{mode}.sdc"),
                                              "constraints"),
                "CHECK_LANE_SDC": common.need_file(os.path.join(common.ROOT, "constraints", f"bf_lane.{mode}.sdc"),
                                                   "lane constraints"),
                "CHECK_LANES": " ".join(common.LANE_INSTANCES),
                "CHECK_NOMINAL": "1" if setting["nominal"] else "0",
            })
            log = os.path.join(work, f"{design}_{mode}_{corner}.log")
            text = common.sta(os.path.join(common.CHECKS, setting["script"]), log, environment,
                              arguments.timeout)
            return log, text

        # Sessions, a few at a time
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
            running = {pool.submit(session, *item): item for item in setting["sessions"]}
            outcomes = {}
            for future in concurrent.futures.as_completed(running):
                outcomes[running[future]] = future.result()

        found = {}
        coverage = {}
        for item in setting["sessions"]:
            design, mode, corner = item
            log, text = outcomes[item]
            print(f"session {design} {mode} {CORNERS[corner]}: {log}")
            values = common.figures(text, log)
            expected = expected_figures(check_name, design, mode, corner) + list(COVERAGE)
            missing = [name for name in expected if name not in values]
            if missing:
                raise common.Cannot(f"{log} gives no {', '.join(missing)}")
            for name in COVERAGE:
                coverage[f"{name}_{design}_{mode}_{corner}"] = values.pop(name)
            found.update(values)

        for name, value in found.items():
            check.figure(name, value, "ps")
        for name, value in coverage.items():
            check.figure(name, value, "drivers")

        # Parasitic coverage
        for name, value in coverage.items():
            check.limit(value == 0, f"{name} {value:g}, at most 0 (every driven net extracted)")

        for key, (sense, value, unit, pattern) in limits.items():
            judged = {name: figure for name, figure in found.items() if re.fullmatch(pattern, name)}
            if not judged:
                raise common.Cannot(f"no figure for the limit {key}")
            text = common.limit_text(value, setting["limits"][key][1], unit)
            for name, figure in judged.items():
                if sense == "min":
                    check.limit(figure >= value, f"{name} {figure:.2f} {unit}, at least {text}")
                else:
                    check.limit(figure <= value, f"{name} {figure:.2f} {unit}, at most {text}")

    common.run_check(setting["name"], body)


if __name__ == "__main__":
    sys.exit(main())
