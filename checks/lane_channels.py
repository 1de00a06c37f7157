#!/usr/bin/env python3
# ============================================================================
# lane_channels.py
# Channels between the lanes and their neighbours in the column
# ============================================================================

import argparse
import sys

import common

LIMIT_UM = 12.0


def overlaps(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b) > 0


def main():
    parser = argparse.ArgumentParser(description="Channel widths in the lane column of the top")
    common.add_common_arguments(parser)
    common.add_database_arguments(parser, ("bf_top",))
    parser.add_argument("--limit", type=float, default=LIMIT_UM, help="widest channel in um")
    arguments = parser.parse_args()

    def body(check):
        work = common.work_folder(arguments, "lane_channels")
        top = common.read_layout(common.database(arguments, "bf_top"), work, "bf_top")
        lanes = [instance for instance in top["instances"] if instance["master"] == "bf_lane"]
        if len(lanes) != len(common.LANE_INSTANCES):
            raise common.Cannot(f"{len(lanes)} bf_lane instances in {top['odb']}, expected 8")
        unplaced = [lane["name"] for lane in lanes if lane["status"] in ("NONE", "UNPLACED")]
        if unplaced:
            raise common.Cannot(f"lanes not placed: {unplaced}")

        # Lane column and its macros
        west = min(lane["box"][0] for lane in lanes)
        east = max(lane["box"][2] for lane in lanes)
        column = [instance for instance in top["instances"]
                  if instance["type"] == "BLOCK" and overlaps(instance["box"][0], instance["box"][2], west, east)]

        # Nearest neighbour above and below each lane
        channels = {}
        for lane in lanes:
            x0, y0, x1, y1 = lane["box"]
            for other in column:
                if other is lane or not overlaps(x0, x1, other["box"][0], other["box"][2]):
                    continue
                if overlaps(y0, y1, other["box"][1], other["box"][3]):
                    depth = min(y1, other["box"][3]) - max(y0, other["box"][1])
                    channels[tuple(sorted((lane["name"], other["name"])))] = -depth
            below = [other for other in column if other is not lane
                     and overlaps(x0, x1, other["box"][0], other["box"][2]) and other["box"][3] <= y0]
            above = [other for other in column if other is not lane
                     and overlaps(x0, x1, other["box"][0], other["box"][2]) and other["box"][1] >= y1]
            if below:
                neighbour = max(below, key=lambda other: other["box"][3])
                channels[tuple(sorted((lane["name"], neighbour["name"])))] = y0 - neighbour["box"][3]
            if above:
                neighbour = min(above, key=lambda other: other["box"][1])
                channels[tuple(sorted((lane["name"], neighbour["name"])))] = neighbour["box"][1] - y1

        if not channels:
            raise common.Cannot("no channel found in the lane column")
        by_name = {instance["name"]: instance for instance in column}
        print(f"{'channel':44s} {'width_um':>9s}")
        for pair, width in sorted(channels.items(), key=lambda item: -by_name[item[0][0]]["box"][3]):
            print(f"{pair[0] + ' / ' + pair[1]:44s} {width:9.3f}")
        widest = max(channels.values())
        narrowest = min(channels.values())
        lane_pairs = sum(1 for pair in channels if all(by_name[name]["master"] == "bf_lane" for name in pair))
        check.figure("lane_channel_max", widest, "um")
        check.figure("lane_channel_min", narrowest, "um")
        check.figure("lane_channel_count", len(channels), "channels")
        if lane_pairs != len(lanes) - 1:
            raise common.Cannot(f"{lane_pairs} channels between lanes, expected {len(lanes) - 1}: "
                                f"the lanes do not form one column")
        check.limit(narrowest >= 0, f"narrowest channel {narrowest:.3f} um, at least 0 um (no overlap)")
        check.limit(widest <= arguments.limit,
                    f"widest of {len(channels)} channels {widest:.3f} um, at most "
                    + common.limit_text(arguments.limit, LIMIT_UM, "um"))

    common.run_check("lane_channels", body)


if __name__ == "__main__":
    sys.exit(main())
