#!/usr/bin/env python3
# ============================================================================
# scan_select.py
# Scan enables and scan port reach in functional mode
# ============================================================================

import argparse
import glob
import os
import re
import sys

import common

LIBRARY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
FAMILIES = ("AO", "OA", "INVBUF", "SIMPLE", "SEQ")
FLAVORS = ("LVT", "RVT", "SLVT")

# Figures of the session, and those of the top only
FIGURES = {
    "scan_flops": "flops",
    "scan_enable_zero": "pins",
    "scan_enable_not_zero": "pins",
    "scan_in_ports": "ports",
    "scan_in_select_loads": "pins",
    "scan_in_offending_loads": "pins",
    "scan_out_ports": "ports",
    "scan_out_flop": "ports",
    "scan_out_tied": "ports",
    "scan_out_other": "ports",
    "scan_out_mid_chain": "ports",
}
TOP_FIGURES = {
    "lane_scan_enable_zero": "pins",
    "lane_scan_enable_not_zero": "pins",
    "scan_in_lane_loads": "pins",
    "scan_out_lane": "ports",
}
DETAIL = re.compile(r"^(scan_en at|enable not at 0|offending load|scan_in|scan_out\[|scan_out not at)")
DETAIL_LINES = 60


def kit_libraries():
    """The kit's SS views of every cell family in the three flavors."""
    found = []
    for family in FAMILIES:
        for flavor in FLAVORS:
            matches = sorted(glob.glob(os.path.join(LIBRARY, f"asap7sc7p5t_{family}_{flavor}_SS_nldm_*.lib*")))
            if not matches:
                raise common.Cannot(f"no {family} {flavor} SS Liberty in {LIBRARY}")
            found.append(matches[0])
    return found


def top_memories():
    """SRAM views of the top, as its ORFS configuration names them."""
    config = os.path.join(common.ROOT, "flow", "bf_top", "config.mk")
    text = open(common.need_file(config, "top configuration")).read()
    match = re.search(r"^MEMORIES\s*=\s*(.+)$", text, re.M)
    if not match:
        raise common.Cannot(f"no MEMORIES in {config}")
    return [common.need_file(os.path.join(LIBRARY, f"{memory}.lib"), f"{memory} Liberty")
            for memory in match.group(1).split()]


def main():
    parser = argparse.ArgumentParser(description="Scan enables at 0 and scan port reach in functional mode")
    common.add_common_arguments(parser)
    parser.add_argument("--level", required=True, choices=("bf_lane", "bf_top"))
    parser.add_argument("--netlist", help="default BUILD/LEVEL/.../6_final.v")
    parser.add_argument("--sdc", help="default constraints/LEVEL.func.sdc")
    parser.add_argument("--lane-lib", help="Liberty view of bf_lane for the top "
                        "(default BUILD/bf_lane/.../bf_lane_slow.lib)")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the session")
    arguments = parser.parse_args()
    level = arguments.level

    def body(check):
        work = common.work_folder(arguments, "scan_select")
        netlist = common.need_file(
            arguments.netlist or os.path.join(common.results(arguments.build, level), "6_final.v"), "netlist")
        sdc = common.need_file(
            arguments.sdc or os.path.join(common.ROOT, "constraints", f"{level}.func.sdc"), "constraints")
        liberty = kit_libraries()
        expected = dict(FIGURES)
        if level == "bf_top":
            lane_lib = arguments.lane_lib or os.path.join(common.results(arguments.build, "bf_lane"),
                                                          "bf_lane_slow.lib")
            liberty += top_memories() + [common.need_file(lane_lib, "Liberty view of bf_lane")]
            expected.update(TOP_FIGURES)
        print(f"{level}: {netlist} with {sdc}")

        log = os.path.join(work, f"{level}.log")
        text = common.sta(os.path.join(common.CHECKS, "scan_select.tcl"), log, {
            "CHECK_LEVEL": level,
            "CHECK_NETLIST": netlist,
            "CHECK_SDC": sdc,
            "CHECK_LIBERTY": " ".join(liberty),
        }, arguments.timeout)
        values = common.figures(text, log)
        missing = [name for name in expected if name not in values]
        if missing:
            raise common.Cannot(f"{log} gives no {', '.join(missing)}")

        details = [line for line in text.splitlines() if DETAIL.match(line)]
        for line in details[:DETAIL_LINES]:
            print(line)
        if len(details) > DETAIL_LINES:
            print(f"... {len(details) - DETAIL_LINES} lines more in {log}")

        # Counts that must add up before any verdict
        flops = values["scan_flops"]
        if flops == 0:
            raise common.Cannot(f"no scan flop (SDFH or SDFL) in {netlist}")
        if values["scan_enable_zero"] + values["scan_enable_not_zero"] != flops:
            raise common.Cannot(f"scan enables do not add up to {flops:g} flops, see {log}")
        if level == "bf_top" and values["lane_scan_enable_zero"] + values["lane_scan_enable_not_zero"] == 0:
            raise common.Cannot(f"no bf_lane instance in {netlist}")
        if values["scan_in_ports"] == 0 or values["scan_out_ports"] == 0:
            raise common.Cannot(f"no scan_in or scan_out ports in {netlist}")
        sources = ("scan_out_flop", "scan_out_lane", "scan_out_tied", "scan_out_other")
        if sum(values.get(name, 0) for name in sources) != values["scan_out_ports"]:
            raise common.Cannot(f"scan_out sources do not add up, see {log}")

        for name, unit in expected.items():
            check.figure(f"{name}_{level}", values[name], unit)


        check.limit(values["scan_enable_not_zero"] == 0,
                    f"{level} SE at 0 on {values['scan_enable_zero']:g} of {flops:g} scan flops, all required")
        if level == "bf_top":
            check.limit(values["lane_scan_enable_not_zero"] == 0,
                        f"{level} {values['lane_scan_enable_not_zero']:g} lane scan_en pins not at 0, "
                        f"at most 0")
        check.limit(values["scan_in_offending_loads"] == 0,
                    f"{level} {values['scan_in_offending_loads']:g} loads of scan_in other than SI "
                    f"or lane scan_in pins, at most 0")
        check.limit(values["scan_out_other"] == 0,
                    f"{level} {values['scan_out_other']:g} scan_out ports driven by other than a scan "
                    f"flop, a lane or a tie, at most 0")
        # A routed netlist is stitched, so a tied scan_out is a chain that is missing
        check.limit(values["scan_out_tied"] == 0,
                    f"{level} {values['scan_out_tied']:g} scan_out ports tied off, at most 0")
        check.limit(values["scan_out_mid_chain"] == 0,
                    f"{level} {values['scan_out_mid_chain']:g} scan_out ports driven by a flop that "
                    f"feeds another scan input, at most 0")

    common.run_check("scan_select", body)


if __name__ == "__main__":
    sys.exit(main())
