#!/usr/bin/env python3
# ============================================================================
# lane_utilization.py
# Standard-cell utilization of the lane's core
# ============================================================================

import argparse
import sys

import common

TARGET_PCT = 58.0
TOLERANCE_POINTS = 3.0


def main():
    parser = argparse.ArgumentParser(description="Lane utilization against its target")
    common.add_common_arguments(parser)
    common.add_database_arguments(parser, ("bf_lane",))
    parser.add_argument("--target", type=float, default=TARGET_PCT, help="target in percent")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_POINTS,
                        help="allowed distance from the target in points")
    arguments = parser.parse_args()

    def body(check):
        work = common.work_folder(arguments, "lane_utilization")
        lane = common.read_layout(common.database(arguments, "bf_lane"), work, "bf_lane")

        # Fill, decap and taps are left out of the cell area
        cells = [instance for instance in lane["instances"] if common.is_standard_cell(instance)]
        unplaced = [instance["name"] for instance in cells
                    if instance["status"] in ("NONE", "UNPLACED")]
        if unplaced:
            raise common.Cannot(f"{len(unplaced)} cells unplaced, first {unplaced[0]}")
        core_area = common.area(lane["core"])
        if core_area <= 0 or not cells:
            raise common.Cannot(f"no core area or no cells in {lane['odb']}")
        cell_area = sum(common.area(instance["box"]) for instance in cells)
        utilization = 100.0 * cell_area / core_area

        print(f"{len(cells)} cells, {cell_area:.1f} um2 over a core of {core_area:.1f} um2")
        check.figure("lane_utilization", utilization, "%")
        check.figure("lane_cell_area", cell_area, "um2")
        check.limit(abs(utilization - arguments.target) <= arguments.tolerance,
                    f"{utilization:.2f} %, target {arguments.target:g} % +-{arguments.tolerance:g} points "
                    + ("(the specification's target)" if (arguments.target, arguments.tolerance)
                       == (TARGET_PCT, TOLERANCE_POINTS) else
                       f"(given, the specification's target is {TARGET_PCT:g} % +-{TOLERANCE_POINTS:g})"))

    common.run_check("lane_utilization", body)


if __name__ == "__main__":
    sys.exit(main())
