#!/usr/bin/env python3
# ============================================================================
# scan_data_pins.py
# Scan flop D pins unused in shift mode
# ============================================================================

import argparse
import glob
import gzip
import itertools
import os
import re

import common
import scan_select

# The shift SDCs take hold off the D pins of scan flops, and in the top off the
# lanes' functional inputs. Both rest on two facts checked here: with SE at 1
# every scan flop of the kit loads SI whatever D is, and every timing check
# that a lane's functional input reaches is at the D pin of a scan flop.
CELL = re.compile(r"^\s*cell\s*\(\s*\"?(SDF[HL]\w*)\"?\s*\)")
NEXT_STATE = re.compile(r"^\s*next_state\s*:\s*\"([^\"]+)\"")
TERM = re.compile(r"^[!A-Z*+() ]+$")


def evaluate(expression, values):
    """A Liberty next_state expression of !, *, + and pin names."""
    if not TERM.match(expression):
        raise common.Cannot(f"unparsed next_state '{expression}'")
    text = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    names = set(re.findall(r"[A-Z]+", expression))
    if not names <= set(values):
        raise common.Cannot(f"next_state '{expression}' names pins other than {sorted(values)}")
    return bool(eval(text, {"__builtins__": {}}, dict(values)))


def scan_cells(paths):
    """{cell: next_state} of every SDF cell in the Liberty files."""
    found = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = CELL.match(line)
                if match:
                    cell = match.group(1)
                    continue
                match = NEXT_STATE.match(line)
                if match and cell:
                    found[f"{os.path.basename(path)}:{cell}"] = match.group(1)
                    cell = None
    return found


def main():
    parser = argparse.ArgumentParser(description="Scan flop D pins unused in shift mode")
    common.add_common_arguments(parser)
    parser.add_argument("--liberty", nargs="*", help="Liberty files to read (default the kit's SEQ views)")
    parser.add_argument("--netlist", help="netlist of bf_lane (default BUILD/bf_lane/.../7_eco.v)")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the session")
    arguments = parser.parse_args()

    def body(check):
        # Liberty: next state with SE at 1, for every D and SI
        paths = arguments.liberty or sorted(glob.glob(os.path.join(scan_select.LIBRARY, "asap7sc7p5t_SEQ_*VT_*.lib*")))
        if not paths:
            raise common.Cannot(f"no SEQ Liberty in {scan_select.LIBRARY}")
        cells = scan_cells(paths)
        if not cells:
            raise common.Cannot(f"no SDF cell with a next_state in {len(paths)} Liberty files")
        dependent = []
        for name, expression in sorted(cells.items()):
            for scan_in in (False, True):
                states = {evaluate(expression, {"D": data, "SE": True, "SI": scan_in, "CLK": False})
                          for data in (False, True)}
                if len(states) != 1:
                    dependent.append(name)
                    break
        for name in dependent[:20]:
            print(f"next state depends on D with SE at 1: {name} ({cells[name]})")
        check.figure("scan_cells", len(cells), "cells")
        check.figure("scan_cells_d_dependent", len(dependent), "cells")
        check.limit(not dependent, f"{len(dependent)} of {len(cells)} scan cells load D with SE at 1, at most 0")

        # Netlist: endpoints of the lane's functional inputs
        work = common.work_folder(arguments, "scan_data_pins")
        netlist = common.need_file(
            arguments.netlist or os.path.join(common.results(arguments.build, "bf_lane"), "7_eco.v"), "netlist")
        sdc = common.need_file(os.path.join(common.ROOT, "constraints", "bf_lane.func.sdc"), "constraints")
        log = os.path.join(work, "bf_lane.log")
        text = common.sta(os.path.join(common.CHECKS, "scan_data_pins.tcl"), log, {
            "CHECK_NETLIST": netlist,
            "CHECK_SDC": sdc,
            "CHECK_LIBERTY": " ".join(scan_select.kit_libraries()),
        }, arguments.timeout)
        values = common.figures(text, log)
        for name in ("input_ports", "scan_data_endpoints", "other_endpoints"):
            if name not in values:
                raise common.Cannot(f"{log} gives no {name}")
        if values["input_ports"] == 0 or values["scan_data_endpoints"] == 0:
            raise common.Cannot(f"no input port or no endpoint found in {netlist}, see {log}")
        for line in [line for line in text.splitlines() if line.startswith(("other endpoint", "no endpoint"))][:20]:
            print(line)
        check.figure("lane_input_scan_data_endpoints", values["scan_data_endpoints"], "pins")
        check.figure("lane_input_other_endpoints", values["other_endpoints"], "pins")
        check.limit(values["other_endpoints"] == 0,
                    f"{values['other_endpoints']:g} endpoints of the lane's functional inputs other than "
                    f"scan flop D pins, at most 0")

    common.run_check("scan_data_pins", body)


if __name__ == "__main__":
    main()
