#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Holds a placed level to its floorplan and scan targets
# ============================================================================

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import tempfile

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Lane utilization is the area of every standard cell except taps and fill, over the
# core area, read from the database given. Placement repair may add up to 4 points.
# Before the clock tree, the planned delay cells of the scan hops are not yet in, so a
# placed lane is held to the plan's share without them. The plan fills the goal outline
# to less than 58% before routing, since the clock tree and the repairs take about
# 800 um2 more (checks/lane_utilization.py holds the routed lane to 58%).
UTILIZATION_BELOW = 0.02
UTILIZATION_ABOVE = 0.04
MAX_CHANNEL = 12.0
ROUTING_LAYER = {"lane": "M5", "top": "M7"}
EDGE_TOLERANCE = 0.01

# Orientation by role: lanes as drawn, banks and the west accumulators mirrored
TOP_ORIENTATION = {"bank": "MY", "history": "R0", "gate_sum": "R0", "phase": "R0"}

DUMP_TCL = r"""
read_db {odb}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open {dump} w]
proc box {rect} {
  global dbu
  return "[expr {[$rect xMin] / $dbu}] [expr {[$rect yMin] / $dbu}] [expr {[$rect xMax] / $dbu}] [expr {[$rect yMax] / $dbu}]"
}
puts $out "die [box [$block getDieArea]]"
puts $out "core [box [$block getCoreArea]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $out "inst [$inst getName] [$master getName] [$master getType] [$inst getPlacementStatus] [$inst getOrient] [box [$inst getBBox]]"
}
foreach blockage [$block getBlockages] {
  puts $out "blockage [$blockage isSoft] [box [$blockage getBBox]]"
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      puts $out "pin [$bterm getName] [$bterm getSigType] [[$shape getTechLayer] getName] [box $shape]"
    }
  }
  if {[llength [$bterm getBPins]] == 0} {
    puts $out "unplaced [$bterm getName] [$bterm getSigType]"
  }
}
close $out
"""


class Check:
    def __init__(self):
        self.failures = 0

    def result(self, passed, item, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {item:28s} {detail}")
        if not passed:
            self.failures += 1


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------


def read_database(odb):
    if not os.path.isfile(odb):
        sys.exit(f"check_floorplan: no database {odb}")
    with tempfile.TemporaryDirectory() as scratch:
        dump = os.path.join(scratch, "dump.txt")
        script = os.path.join(scratch, "dump.tcl")
        with open(script, "w") as handle:
            handle.write(DUMP_TCL.replace("{odb}", odb).replace("{dump}", dump))
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                             capture_output=True, text=True, timeout=600)
        if run.returncode != 0 or not os.path.isfile(dump):
            sys.exit(f"check_floorplan: openroad could not read {odb}\n{run.stdout}{run.stderr}")
        with open(dump) as handle:
            lines = handle.read().splitlines()

    design = {"insts": [], "blockages": [], "pins": {}, "supply_pins": {}, "unplaced": []}
    for line in lines:
        fields = line.split()
        kind = fields[0]
        if kind in ("die", "core"):
            design[kind] = [float(value) for value in fields[1:5]]
        elif kind == "inst" and len(fields) == 10:
            name, master, master_type, status, orient = fields[1:6]
            design["insts"].append({"name": name, "master": master, "type": master_type,
                                    "status": status, "orient": orient,
                                    "box": [float(value) for value in fields[6:10]]})
        elif kind == "blockage" and len(fields) == 6:
            design["blockages"].append({"soft": fields[1] == "1",
                                        "box": [float(value) for value in fields[2:6]]})
        elif kind == "pin" and len(fields) == 8:
            group = "supply_pins" if fields[2] in ("POWER", "GROUND") else "pins"
            design[group].setdefault(fields[1], []).append(
                {"layer": fields[3], "box": [float(value) for value in fields[4:8]]})
        elif kind == "unplaced" and len(fields) == 3:
            if fields[2] not in ("POWER", "GROUND"):
                design["unplaced"].append(fields[1])
        else:
            sys.exit(f"check_floorplan: unparsed line from the database: {line}")
    if "die" not in design or "core" not in design:
        sys.exit("check_floorplan: the database has no die or core area")
    return design


def read_settings(path):
    """Variables of an ORFS configuration, after the last assignment."""
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan: no settings file {path}")
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*(?:#.*)?$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def check_scan(check, design):
    plain = [inst["name"] for inst in design["insts"]
             if re.match(r"^(DFFHQN|DFFLQN|DFFHQ|DFFLQ)x\d", inst["master"])]
    scan = [inst for inst in design["insts"] if re.match(r"^SDF[HL]x\d", inst["master"])]
    check.result(not plain and scan, "scan flops",
                 f"{len(scan)} scan flops, {len(plain)} plain flops"
                 + (f" (first: {plain[0]})" if plain else ""))


def check_layer(check, settings, level):
    layer = settings.get("MAX_ROUTING_LAYER", "")
    check.result(layer == ROUTING_LAYER[level], "routing layer",
                 f"MAX_ROUTING_LAYER = {layer or 'unset'}, target {ROUTING_LAYER[level]}")


def check_placed(check, design):
    unplaced = [inst["name"] for inst in design["insts"] if inst["status"] in ("NONE", "UNPLACED")]
    check.result(not unplaced and not design["unplaced"], "everything placed",
                 f"{len(unplaced)} instances and {len(design['unplaced'])} ports unplaced")


def pin_edge(design, name):
    shapes = design["pins"].get(name)
    if not shapes:
        return None, None
    x0, y0, x1, y1 = design["die"]
    box = shapes[0]["box"]
    if abs(box[0] - x0) < EDGE_TOLERANCE:
        edge = "west"
    elif abs(box[2] - x1) < EDGE_TOLERANCE:
        edge = "east"
    elif abs(box[3] - y1) < EDGE_TOLERANCE:
        edge = "north"
    elif abs(box[1] - y0) < EDGE_TOLERANCE:
        edge = "south"
    else:
        edge = "inside"
    return edge, shapes[0]


def check_pins(check, design, sides, layers):
    wrong = []
    for name in sorted(design["pins"]):
        wanted = next((edge for edge, patterns in sides.items()
                       if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)), None)
        edge, shape = pin_edge(design, name)
        if edge != wanted or shape["layer"] != layers.get(edge):
            wrong.append(f"{name} on {edge} {shape['layer']}, wanted {wanted} {layers.get(wanted)}")
    check.result(design["pins"] and not wrong, "pin sides",
                 f"{len(design['pins'])} pins" + (f", {len(wrong)} wrong: {wrong[:3]}" if wrong else ""))


def check_lane(check, design, plan):
    core = design["core"]
    cells = [inst for inst in design["insts"]
             if inst["type"].startswith("CORE") and inst["type"] not in ("CORE_WELLTAP", "CORE_SPACER")
             and not inst["master"].startswith(("TAPCELL", "FILLER", "DECAP"))]
    utilization = sum(area(inst["box"]) for inst in cells) / area(core)
    target = plan["utilization"] - plan.get("hold_cell_area_um2", 0.0) / area(plan["core"])
    low, high = target - UTILIZATION_BELOW, target + UTILIZATION_ABOVE
    check.result(low <= utilization <= high, "lane utilization",
                 f"{100 * utilization:.1f}% of the core ({len(cells)} cells), "
                 f"target {100 * target:.1f}% before delay cells (-{100 * UTILIZATION_BELOW:.0f}/+{100 * UTILIZATION_ABOVE:.0f})")
    check.result(design["die"] == plan["die"], "die as planned",
                 f"{design['die'][2]:.3f} x {design['die'][3]:.3f} um")
    check_pins(check, design, {"west": ["rx_fclk", "rx_frame", "rx_data*"], "east": ["*"]},
               plan["pin_layers"])
    layers = sorted({shape["layer"] for shapes in design["supply_pins"].values() for shape in shapes})
    check.result(sorted(design["supply_pins"]) == ["VDD", "VSS"] and layers == ["M5"], "supply pins",
                 f"{', '.join(sorted(design['supply_pins'])) or 'none'} on {', '.join(layers) or 'no layer'}")


def check_top(check, design, plan):
    by_name = {inst["name"]: inst for inst in design["insts"]}
    lanes = sorted((inst for inst in design["insts"] if inst["master"] == "bf_lane"),
                   key=lambda inst: [int(part) if part.isdigit() else part
                                     for part in re.split(r"(\d+)", inst["name"])])
    check.result(len(lanes) == 8, "lane count", f"{len(lanes)} lanes")

    # Lanes stacked from the north, channels at most 12 um
    order = [inst["box"][1] for inst in lanes]
    check.result(order == sorted(order, reverse=True), "lane order", "lane 0 at the north"
                 if order == sorted(order, reverse=True) else "lanes out of order")
    channels = [upper["box"][1] - lower["box"][3] for upper, lower in zip(lanes, lanes[1:])]
    check.result(channels and max(channels) <= MAX_CHANNEL and min(channels) >= 0, "channels",
                 f"{min(channels, default=0):.2f} to {max(channels, default=0):.2f} um between lanes")
    west = min((inst["box"][0] for inst in lanes), default=0)
    check.result(west - design["core"][0] <= MAX_CHANNEL, "lanes on the west edge",
                 f"{west - design['core'][0]:.2f} um from the core edge")

    # Keep-outs in every channel and the clock corridor
    missing = []
    for upper, lower in zip(lanes, lanes[1:]):
        middle_y = (upper["box"][1] + lower["box"][3]) / 2
        middle_x = (upper["box"][0] + upper["box"][2]) / 2
        if not any(b["box"][0] <= middle_x <= b["box"][2] and b["box"][1] <= middle_y <= b["box"][3]
                   and not b["soft"] for b in design["blockages"]):
            missing.append(f"{upper['name']}/{lower['name']}")
    corridor = plan["corridor"]
    middle_y = (design["core"][1] + design["core"][3]) / 2
    if not any(b["box"][0] <= (corridor[0] + corridor[1]) / 2 <= b["box"][2]
               and b["box"][1] <= middle_y <= b["box"][3] for b in design["blockages"]):
        missing.append("clock corridor")
    check.result(not missing, "keep-outs", f"{len(design['blockages'])} blockages"
                 + (f", missing: {missing}" if missing else ""))

    # Macro orientation by role
    wrong = []
    for inst in lanes:
        if inst["orient"] != "R0":
            wrong.append(f"{inst['name']} {inst['orient']}")
    for role, entry in plan["memories"].items():
        for inst in design["insts"]:
            if inst["master"] != entry["master"] or not fnmatch.fnmatchcase(inst["name"], entry["pattern"]):
                continue
            if role == "accumulator":
                west_column = min(site[0] for site in entry["sites"])
                wanted = "MY" if abs(inst["box"][0] - west_column) < 1.0 else "R0"
            else:
                wanted = TOP_ORIENTATION[role]
            if inst["orient"] != wanted:
                wrong.append(f"{inst['name']} {inst['orient']}, wanted {wanted}")
    check.result(not wrong, "macro orientation", "as planned" if not wrong else str(wrong[:3]))

    # Each lane's link pins beside it, in lane order
    misplaced = []
    for index, inst in enumerate(lanes):
        for name in design["pins"]:
            if re.match(rf"^rx_\w+_{index}(\[\d+\])?$", name):
                edge, shape = pin_edge(design, name)
                y = (shape["box"][1] + shape["box"][3]) / 2
                if edge != "west" or not inst["box"][1] <= y <= inst["box"][3]:
                    misplaced.append(name)
    check.result(not misplaced, "link pins beside lanes", "in lane order" if not misplaced
                 else f"{len(misplaced)} misplaced: {misplaced[:3]}")
    check_pins(check, design, plan["pin_sides"], plan["pin_layers"])


def main():
    parser = argparse.ArgumentParser(description="Check a placed level against its floorplan")
    parser.add_argument("level", choices=("lane", "top"))
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True, help="the level's ORFS settings")
    parser.add_argument("--plan", required=True, help="floorplan.json written by floorplan.py")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.plan):
        sys.exit(f"check_floorplan: no plan {arguments.plan}")
    with open(arguments.plan) as handle:
        plan = json.load(handle)
    settings = read_settings(arguments.config)
    design = read_database(os.path.abspath(arguments.odb))

    check = Check()
    check_layer(check, settings, arguments.level)
    check_scan(check, design)
    check_placed(check, design)
    if arguments.level == "lane":
        check_lane(check, design, plan)
    else:
        check_top(check, design, plan)

    print(f"{'FAILED' if check.failures else 'PASSED'}: {arguments.level}, "
          f"{check.failures} check(s) failed")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
