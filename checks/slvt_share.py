#!/usr/bin/env python3
# ============================================================================
# slvt_share.py
# Share of SLVT cells per level and overall
# ============================================================================

import argparse
import sys

import common

LIMIT_PCT = 28.0


def count(layout):
    cells = [instance for instance in layout["instances"] if common.is_standard_cell(instance)]
    slvt = [instance for instance in cells if instance["master"].endswith("_SL")]
    return len(cells), len(slvt)


def main():
    parser = argparse.ArgumentParser(description="SLVT share of standard cells at both levels")
    common.add_common_arguments(parser)
    common.add_database_arguments(parser, ("bf_lane", "bf_top"))
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest share in percent")
    arguments = parser.parse_args()

    def body(check):
        work = common.work_folder(arguments, "slvt_share")
        lane = common.read_layout(common.database(arguments, "bf_lane"), work, "bf_lane")
        top = common.read_layout(common.database(arguments, "bf_top"), work, "bf_top")
        copies = sum(1 for instance in top["instances"] if instance["master"] == "bf_lane")
        if copies == 0:
            raise common.Cannot(f"no bf_lane instance in {top['odb']}")

        # Per level, then the lane once for each copy
        lane_cells, lane_slvt = count(lane)
        top_cells, top_slvt = count(top)
        if lane_cells == 0 or top_cells == 0:
            raise common.Cannot("a level has no standard cells")
        shares = {
            "bf_lane": 100.0 * lane_slvt / lane_cells,
            "bf_top": 100.0 * top_slvt / top_cells,
            "overall": 100.0 * (copies * lane_slvt + top_slvt) / (copies * lane_cells + top_cells),
        }
        print(f"bf_lane: {lane_slvt} of {lane_cells} cells SLVT")
        print(f"bf_top:  {top_slvt} of {top_cells} own cells SLVT, {copies} lanes")
        for name, share in shares.items():
            check.figure(f"slvt_share_{name}", share, "%")
        for name, share in shares.items():
            check.limit(share <= arguments.limit,
                        f"{name} {share:.2f} % SLVT, at most "
                        + common.limit_text(arguments.limit, LIMIT_PCT, "%"))

    common.run_check("slvt_share", body)


if __name__ == "__main__":
    sys.exit(main())
