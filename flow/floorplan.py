#!/usr/bin/env python3
# ============================================================================
# floorplan.py
# Lane and top floorplans derived from synthesis
# ============================================================================

import argparse
import json
import math
import os
import re
import sys

# ----------------------------------------------------------------------------
# Kit grid
# ----------------------------------------------------------------------------

ROW_HEIGHT = 0.270
SITE_WIDTH = 0.054
X_GRID     = 0.432          # sites and the M5 tracks coincide every 0.432 um
Y_GRID     = 2.160          # rows and the M4 tracks coincide every 2.16 um
M4_PITCH   = 0.048
M4_OFFSET  = 0.012
M5_PITCH   = 0.048
M5_OFFSET  = 0.012

SCAN_TWIN = {"DFFHQN": "SDFH", "DFFLQN": "SDFL"}

# ----------------------------------------------------------------------------
# Lane targets
# ----------------------------------------------------------------------------

LANE_UTILIZATION = 0.58
# The die-area goal frozen with the RTL (doc/plan.rst, Floorplan): the outline at
# which the routed lane, with its clock tree and repairs (about 800 um2 over the
# allowance below in run lane-route-11), holds 58% of its core
LANE_DIE_GOAL    = (157.248, 66.960)   # a strip 2.4 times as wide as high
LANE_MARGIN_X    = 0.864
LANE_MARGIN_Y    = 1.080
# Each scan hop takes one delay cell (HB4xp67, 0.378 x 0.27 um), because the scan
# clock's 50 ps of hold uncertainty exceeds a flop's clock-to-output at FF
HOLD_CELL_AREA   = 0.10206

# ----------------------------------------------------------------------------
# Top targets
# ----------------------------------------------------------------------------

TOP_ASPECT       = 1.75     # height over width
TOP_MARGIN       = 1.080    # die edge to core edge
LINK_STRIP       = 5.184    # west strip for the link port buffers
LANE_CHANNEL     = 4.320
CLOCK_CORRIDOR   = 4.320
NORTH_BAND       = 12.960   # AXI and control
SOUTH_BAND       = 4.320
MACRO_HALO       = 1.080
MACRO_GAP        = 2.160    # between stacked memories
CENTRAL_CHANNEL  = 21.600   # lag unit between the accumulator columns
OUTPUT_GAP       = 12.960   # output link cells between the east accumulators
TOP_DENSITY_MAX  = 0.65
MAX_CHANNEL      = 12.0

# Memories by role: master, pattern on the instance name, count
MEMORY_ROLES = {
    "bank":        ("fakeregfile_64x64",  "*beam*",  8),
    "history":     ("fakeregfile_64x64",  "*link*",  3),
    "gate_sum":    ("fakeregfile_128x64", "*",       1),
    "phase":       ("fakeram7_64x28",     "*",       1),
    "accumulator": ("fakeram7_256x256",   "*",       8),
}

# ----------------------------------------------------------------------------
# Grid snapping
# ----------------------------------------------------------------------------


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 4)


def read_stat(path, module):
    """Cell counts and areas of one module from a Yosys stat report."""
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            header = re.match(r"^=== (\S+) ===", line.strip())
            if header:
                inside = header.group(1) == module
                continue
            if not inside:
                continue
            if line.strip().startswith("Chip area"):
                break
            row = re.match(r"^\s*(\d+)\s+(\S+)\s+(\S+)\s*$", line)
            if row and row.group(3) not in ("cells",) and not row.group(3).startswith("$"):
                try:
                    area = float(row.group(2))
                except ValueError:
                    area = 0.0
                cells[row.group(3)] = (int(row.group(1)), area)
    if not cells:
        sys.exit(f"floorplan.py: no cells of {module} in {path}")
    return cells


def liberty_areas(names):
    """Areas of the sequential cells, read from the kit's slow Liberty."""
    library = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM",
                           "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib")
    areas = {}
    current = None
    with open(library) as handle:
        for line in handle:
            cell = re.match(r"\s*cell\s*\(\s*(\w+)_ASAP7_75t_L\s*\)", line)
            if cell:
                current = cell.group(1)
                continue
            area = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if area and current in names:
                areas[current] = float(area.group(1))
                current = None
    return areas


def standard_cells(cells):
    return {name: value for name, value in cells.items() if "_ASAP7_75t_" in name}


def scan_area(cells):
    """Cell area with every plain flop replaced by its scan twin."""
    standard = standard_cells(cells)
    base = sum(area for _, area in standard.values())
    flops = {}
    for name, (count, _) in standard.items():
        kind = re.match(r"^(DFFHQN|DFFLQN)(x\d)_ASAP7_75t_", name)
        if kind:
            flops[(kind.group(1), kind.group(2))] = flops.get((kind.group(1), kind.group(2)), 0) + count
    wanted = set()
    for plain, drive in flops:
        wanted.update({plain + drive, SCAN_TWIN[plain] + drive})
    areas = liberty_areas(wanted)
    extra = sum(count * (areas[SCAN_TWIN[plain] + drive] - areas[plain + drive])
                for (plain, drive), count in flops.items())
    instances = sum(count for count, _ in standard.values())
    return base, base + extra, instances, sum(flops.values())


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def banner(name, description):
    rule = "# " + "=" * 76
    return f"{rule}\n# {name}\n# {description}\n{rule}\n\n"


# ----------------------------------------------------------------------------
# Pin placement Tcl
# ----------------------------------------------------------------------------

PIN_PROC = """\
# Hooks run inside a procedure, so shared names are global
set ::pin_block  [ord::get_db_block]
set ::pin_die    [$::pin_block getDieArea]
set ::pin_dbu    [expr {double([$::pin_block getDbUnitsPerMicron])}]
set ::placed_pins {}

proc place_edge_group {edge layer patterns start end pitch offset} {
  set die_x0 [expr {[$::pin_die xMin] / $::pin_dbu}]
  set die_y0 [expr {[$::pin_die yMin] / $::pin_dbu}]
  set die_x1 [expr {[$::pin_die xMax] / $::pin_dbu}]
  set die_y1 [expr {[$::pin_die yMax] / $::pin_dbu}]
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$::pin_block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $::placed_pins $name] < 0
          && [lsearch -exact $names $name] < 0} {
        lappend matched $name
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  if {[llength $names] == 0} {
    error "pins: no port matches $patterns"
  }
  set step [expr {($end - $start) / double([llength $names])}]
  set index 0
  foreach name $names {
    set along [expr {$start + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      west  { set location [list $die_x0 $along] }
      east  { set location [list $die_x1 $along] }
      north { set location [list $along $die_y1] }
      south { set location [list $along $die_y0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    lappend ::placed_pins $name
    incr index
  }
}
"""

PIN_CHECK = """
# Every port placed
foreach bterm [$::pin_block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $::placed_pins [$bterm getName]] < 0} {
    error "pins: port [$bterm getName] has no edge"
  }
}
"""


def pin_group(edge, patterns, start, end):
    layer, pitch, offset = ("M5", M5_PITCH, M5_OFFSET) if edge in ("north", "south") \
        else ("M4", M4_PITCH, M4_OFFSET)
    quoted = " ".join("{" + pattern + "}" for pattern in patterns)
    return (f"place_edge_group {edge:5s} {layer} [list {quoted}] "
            f"{start:8.3f} {end:8.3f} {pitch} {offset}\n")


# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------


def lane(arguments):
    cells = read_stat(arguments.stat, "bf_lane")
    plain_area, cell_area, instances, flops = scan_area(cells)

    hold_area = flops * HOLD_CELL_AREA
    # The synthesized area with the scan and hold allowance must fit the goal at
    # no more than the target; the routed lane then fills it to about the target
    core_area = (cell_area + hold_area) / LANE_UTILIZATION
    die_width, die_height = LANE_DIE_GOAL
    core_width = round(die_width - 2 * LANE_MARGIN_X, 4)
    core_height = round(die_height - 2 * LANE_MARGIN_Y, 4)
    for value, grid in ((core_width, X_GRID), (core_height, Y_GRID)):
        if abs(value / grid - round(value / grid)) > 1e-6:
            raise SystemExit(f"floorplan: lane core side {value} is off the {grid} um grid")
    if core_width * core_height < core_area:
        raise SystemExit(f"floorplan: the lane's goal core of {core_width * core_height:.1f} um2 is "
                         f"below the {core_area:.1f} um2 that {LANE_UTILIZATION:.0%} needs")
    utilization = (cell_area + hold_area) / (core_width * core_height)

    plan = {
        "level": "bf_lane",
        "instances": instances,
        "flops": flops,
        "cell_area_um2": round(plain_area, 3),
        "cell_area_scan_um2": round(cell_area, 3),
        "hold_cell_area_um2": round(hold_area, 3),
        "utilization_target": LANE_UTILIZATION,
        "utilization": round(utilization, 4),
        "die": [0.0, 0.0, die_width, die_height],
        "core": [LANE_MARGIN_X, LANE_MARGIN_Y,
                 round(LANE_MARGIN_X + core_width, 4), round(LANE_MARGIN_Y + core_height, 4)],
        "pin_sides": {"west": ["rx_fclk", "rx_frame", "rx_data*"], "east": ["*"]},
        "pin_layers": {"west": "M4", "east": "M4"},
        "routing_layer": "M5",
    }

    os.makedirs(arguments.out, exist_ok=True)
    write(os.path.join(arguments.out, "floorplan.json"), json.dumps(plan, indent=2) + "\n")
    write(os.path.join(arguments.out, "floorplan.mk"),
          "export DIE_AREA  = " + " ".join(f"{v:.3f}" for v in plan["die"]) + "\n"
          "export CORE_AREA = " + " ".join(f"{v:.3f}" for v in plan["core"]) + "\n")

    # Link pins close together at mid-height, the rest spread along the east edge
    middle = die_height / 2
    pins = banner("pins.tcl", "Lane pin placement by edge and order") + PIN_PROC + "\n"
    pins += "# Link\n"
    pins += pin_group("west", ["rx_data?3?", "rx_data?2?", "rx_fclk", "rx_frame",
                               "rx_data?1?", "rx_data?0?"], middle - 2.4, middle + 2.4)
    pins += "\n# Core side\n"
    pins += pin_group("east", ["row_data*", "row_valid", "row_first", "row_ready"],
                      LANE_MARGIN_Y, middle - 1.0)
    pins += pin_group("east", ["core_clk"], middle - 1.0, middle + 1.0)
    pins += pin_group("east", ["core_rst_n", "link_reset", "row_release", "row_discard",
                               "link_locked", "eb_error", "cfg_*", "scan_*", "test_mode"],
                      middle + 1.0, die_height - LANE_MARGIN_Y)
    pins += PIN_CHECK
    write(os.path.join(arguments.out, "pins.tcl"), pins)

    write(os.path.join(arguments.out, "pdn.tcl"), lane_pdn())
    print(json.dumps(plan, indent=2))


def lane_pdn():
    return banner("pdn.tcl", "Lane power grid ending in M5 pins") + """\
# Global connections
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Rails and M5 straps
# The straps are the block pins, so the top reaches them from M8 and M6 and M7 stay free.
define_pdn_grid -name {lane} -voltage_domains {CORE} -pins {M5}
add_pdn_stripe -grid {lane} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {lane} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {lane} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} \\
  -offset {0.300} -extend_to_boundary
add_pdn_connect -grid {lane} -layers {M1 M2}
add_pdn_connect -grid {lane} -layers {M2 M5}
"""


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------


def macro_size(master):
    lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", master + ".lef")
    with open(lef) as handle:
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
    return float(size.group(1)), float(size.group(2))


def top(arguments):
    with open(os.path.join(arguments.lane, "floorplan.json")) as handle:
        lane_plan = json.load(handle)
    cells = read_stat(arguments.stat, "bf_top")
    plain_area, cell_area, instances, flops = scan_area(cells)

    lane_width, lane_height = lane_plan["die"][2], lane_plan["die"][3]
    sizes = {master: macro_size(master) for master, _, _ in MEMORY_ROLES.values()}

    # Height from the lane stack, width from the aspect
    lane_pitch = lane_height + LANE_CHANNEL
    lane_stack = 8 * lane_height + 7 * LANE_CHANNEL
    core_height = snap_up(SOUTH_BAND + lane_stack + NORTH_BAND, Y_GRID)
    die_height = round(core_height + 2 * TOP_MARGIN, 4)
    die_width = snap_up(die_height / TOP_ASPECT, X_GRID)
    core_x0, core_y0 = TOP_MARGIN, TOP_MARGIN

    def place_x(value):
        return snap_up(value, X_GRID)

    def place_y(value):
        return snap_down(value, Y_GRID)

    # Lanes along the west edge, lane 0 at the north
    lane_x = place_x(core_x0 + LINK_STRIP)
    lane_top = core_y0 + SOUTH_BAND + lane_stack
    lanes = []
    for index in range(8):
        lanes.append((lane_x, place_y(lane_top - index * lane_pitch - lane_height), "R0"))
    lane_east = lane_x + lane_width
    corridor = (lane_east, lane_east + CLOCK_CORRIDOR)
    middle = core_y0 + SOUTH_BAND + lane_stack / 2

    # Corner-turn banks, pins facing east
    bank_width, bank_height = sizes["fakeregfile_64x64"]
    bank_x = place_x(corridor[1] + MACRO_HALO)
    bank_pitch = snap_up(bank_height + MACRO_GAP, Y_GRID)
    bank_first = place_y(middle + (7 * bank_pitch - bank_height) / 2)
    banks = [(bank_x, round(bank_first - i * bank_pitch, 4), "MY") for i in range(8)]

    # Accumulators in two columns, the west column mirrored
    accumulator_width, accumulator_height = sizes["fakeram7_256x256"]
    core_x1 = die_width - TOP_MARGIN
    east_x = snap_down(core_x1 - accumulator_width, X_GRID)
    west_x = place_x(east_x - CENTRAL_CHANNEL - accumulator_width)
    accumulator_pitch = snap_up(accumulator_height + MACRO_GAP, Y_GRID)
    output_gap = snap_up(OUTPUT_GAP, Y_GRID)
    upper = place_y(middle + output_gap / 2)
    lower = place_y(upper - output_gap - accumulator_height)
    west_column = []
    east_column = []
    for y in (upper + accumulator_pitch, upper, lower, lower - accumulator_pitch):
        west_column.append((west_x, round(y, 4), "MY"))
        east_column.append((east_x, round(y, 4), "R0"))
    accumulators = west_column + east_column

    # Gate sums, lag history and phase table beside the column-FFT region
    history_width, history_height = sizes["fakeregfile_64x64"]
    sum_width, sum_height = sizes["fakeregfile_128x64"]
    phase_width, phase_height = sizes["fakeram7_64x28"]
    side_x = snap_down(west_x - MACRO_HALO - 2 * MACRO_HALO - history_width, X_GRID)
    heights = [history_height] * 3 + [sum_height, phase_height]
    pitches = [snap_up(height + MACRO_GAP, Y_GRID) for height in heights]
    y = place_y(middle + (sum(pitches[:-1]) + phase_height) / 2 - heights[0])
    sites = []
    for index, height in enumerate(heights):
        sites.append(round(y, 4))
        if index + 1 < len(heights):
            y = place_y(y - MACRO_GAP - heights[index + 1])
    history = [(side_x, sites[index], "R0") for index in range(3)]
    gate_sum = [(side_x, sites[3], "R0")]
    phase = [(snap_down(west_x - MACRO_HALO - 2 * MACRO_HALO - phase_width, X_GRID), sites[4], "R0")]

    roles = {"bank": banks, "history": history, "gate_sum": gate_sum, "phase": phase,
             "accumulator": accumulators}

    # Room left for the top's own cells
    core_width = core_x1 - core_x0
    core_area = core_width * core_height
    macro_area = 8 * lane_width * lane_height
    for role, sites in roles.items():
        width, height = sizes[MEMORY_ROLES[role][0]]
        macro_area += len(sites) * (width + 2 * MACRO_HALO) * (height + 2 * MACRO_HALO)
    blocked = 7 * LANE_CHANNEL * lane_width + CLOCK_CORRIDOR * lane_stack
    free_area = core_area - macro_area - blocked
    density = cell_area / free_area
    if density > TOP_DENSITY_MAX:
        sys.exit(f"floorplan.py: top logic needs {density:.2f} of the free area, over {TOP_DENSITY_MAX}")
    if bank_x + bank_width + MACRO_HALO > side_x - MACRO_HALO:
        sys.exit("floorplan.py: banks and side memories overlap")

    plan = {
        "level": "bf_top",
        "instances": instances,
        "flops": flops,
        "cell_area_um2": round(plain_area, 3),
        "cell_area_scan_um2": round(cell_area, 3),
        "die": [0.0, 0.0, die_width, die_height],
        "core": [core_x0, core_y0, round(core_x1, 4), round(core_y0 + core_height, 4)],
        "aspect": round(die_height / die_width, 3),
        "free_area_um2": round(free_area, 1),
        "density": round(density, 4),
        "lane_size": [lane_width, lane_height],
        "lane_channel": LANE_CHANNEL,
        "max_channel": MAX_CHANNEL,
        "corridor": [round(corridor[0], 4), round(corridor[1], 4)],
        "lanes": lanes,
        "memories": {role: {"master": MEMORY_ROLES[role][0], "pattern": MEMORY_ROLES[role][1],
                            "sites": sites} for role, sites in roles.items()},
        "pin_sides": {"west": ["rx_*"], "east": ["tx_*"],
                      "north": ["s_axi_*", "core_clk", "axi_clk", "core_rst_n", "axi_rst_n",
                                "scan_*", "test_mode"]},
        "pin_layers": {"west": "M4", "east": "M4", "north": "M5"},
        "routing_layer": "M7",
    }

    os.makedirs(arguments.out, exist_ok=True)
    write(os.path.join(arguments.out, "floorplan.json"), json.dumps(plan, indent=2) + "\n")
    write(os.path.join(arguments.out, "floorplan.mk"),
          "export DIE_AREA  = " + " ".join(f"{v:.3f}" for v in plan["die"]) + "\n"
          "export CORE_AREA = " + " ".join(f"{v:.3f}" for v in plan["core"]) + "\n")
    write(os.path.join(arguments.out, "macros.tcl"), top_macros(plan, lane_plan))
    write(os.path.join(arguments.out, "pins.tcl"), top_pins(plan))
    write(os.path.join(arguments.out, "pdn.tcl"), top_pdn())
    print(json.dumps({key: plan[key] for key in
                      ("instances", "cell_area_scan_um2", "die", "aspect", "density")}, indent=2))


def top_macros(plan, lane_plan):
    text = banner("macros.tcl", "Top macro placement, halos and keep-outs") + """\
# Hooks run inside a procedure, so shared names are global
set ::macro_block [ord::get_db_block]
set ::macro_dbu   [$::macro_block getDbUnitsPerMicron]

proc place_role {master pattern sites} {
  set names {}
  foreach inst [$::macro_block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  set names [lsort -dictionary $names]
  if {[llength $names] != [llength $sites]} {
    error "macros: [llength $names] instances of $master match $pattern, [llength $sites] sites"
  }
  foreach name $names site $sites {
    lassign $site x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$::macro_block findInst $name] setPlacementStatus FIRM
  }
}

proc keep_out {x0 y0 x1 y1 {soft 0}} {
  set dbu $::macro_dbu
  set blockage [odb::dbBlockage_create $::macro_block [expr {round($x0 * $dbu)}] \\
                  [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  if {$soft} {
    $blockage setSoft
  }
}

"""
    text += "# Lanes, lane 0 at the north\n"
    text += "place_role bf_lane {*} {\n"
    for x, y, orient in plan["lanes"]:
        text += f"  {{{x:9.3f} {y:9.3f} {orient}}}\n"
    text += "}\n\n"
    for role, entry in plan["memories"].items():
        text += f"# Memories: {role.replace('_', ' ')}\n"
        text += f"place_role {entry['master']} {{{entry['pattern']}}} {{\n"
        for x, y, orient in entry["sites"]:
            text += f"  {{{x:9.3f} {y:9.3f} {orient}}}\n"
        text += "}\n\n"

    # Keep-outs
    lane_width, lane_height = plan["lane_size"]
    text += "# Channels between lanes\n"
    lanes = sorted(plan["lanes"], key=lambda site: -site[1])
    for upper, lower in zip(lanes, lanes[1:]):
        x = upper[0]
        text += f"keep_out {x:9.3f} {lower[1] + lane_height:9.3f} {x + lane_width:9.3f} {upper[1]:9.3f}\n"
    text += "\n# Clock corridor, left to the tree's buffers\n"
    bottom = lanes[-1][1]
    top_edge = lanes[0][1] + lane_height
    corridor = plan["corridor"]
    text += f"keep_out {corridor[0]:9.3f} {bottom:9.3f} {corridor[1]:9.3f} {top_edge:9.3f} 1\n"
    text += "\n# Memory halos\n"
    for role, entry in plan["memories"].items():
        for x, y, orient in entry["sites"]:
            width, height = macro_size(entry["master"])
            text += (f"keep_out {x - MACRO_HALO:9.3f} {y - MACRO_HALO:9.3f} "
                     f"{x + width + MACRO_HALO:9.3f} {y + height + MACRO_HALO:9.3f}\n")
    return text


def top_pins(plan):
    lane_width, lane_height = plan["lane_size"]
    die_width, die_height = plan["die"][2], plan["die"][3]
    corridor = plan["corridor"]
    text = banner("pins.tcl", "Top pin placement by edge and order") + PIN_PROC + "\n"
    text += "# Digitizer links beside their lanes\n"
    for index, (x, y, _) in enumerate(plan["lanes"]):
        middle = y + lane_height / 2
        text += pin_group("west", [f"rx_data_{index}?3?", f"rx_data_{index}?2?", f"rx_fclk_{index}",
                                   f"rx_frame_{index}", f"rx_data_{index}?1?", f"rx_data_{index}?0?"],
                          middle - 2.4, middle + 2.4)
    text += "\n# Clocks, resets, test and AXI on the north edge\n"
    text += pin_group("north", ["scan_*", "test_mode"], TOP_MARGIN + 2.0, corridor[0] - 4.0)
    text += pin_group("north", ["axi_clk", "core_rst_n", "core_clk", "axi_rst_n"],
                      corridor[0] - 4.0, corridor[1] + 4.0)
    text += pin_group("north", ["s_axi_*"], corridor[1] + 4.0, die_width - TOP_MARGIN - 2.0)
    text += "\n# Output link at mid-height\n"
    middle = (plan["lanes"][0][1] + lane_height + plan["lanes"][-1][1]) / 2
    text += pin_group("east", ["tx_data?3?", "tx_data?2?", "tx_fclk", "tx_data?1?", "tx_data?0?"],
                      middle - 2.4, middle + 2.4)
    text += PIN_CHECK
    return text


def top_pdn():
    return banner("pdn.tcl", "Top power grid with M8, M9 and memory straps") + """\
# Global connections
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Standard cell grid
# No M6 or M7 straps, so both stay free for signals over the lanes.
define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
# M8 and M9 carry no signals (routing ends at M7). M8 at 21.6 um left 1.79% static
# drop on VDD at standard cells whose M5 straps ran up to 10.8 um to the next M8
# pair (run top-route-15); at 10.8 um that run halves.
add_pdn_stripe -grid {top} -layer {M8} -width {1.6} -spacing {1.6} -pitch {10.8} -offset {4.0}
# M9 has M8's pitch. Its offset puts one VDD and one VSS strap over each register
# file column.
add_pdn_stripe -grid {top} -layer {M9} -width {1.6} -spacing {1.6} -pitch {10.8} -offset {9.22}
add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
# Cut pitches keep the stacked V6 cuts and the V8 arrays at the deck's spacing.
# Six rows of cuts at most keep the stacks' M6 pads at 0.444 um, under the deck's
# 0.64 um width limit for M6, which the full 1.6 um M8 width broke (M6.W.2).
add_pdn_connect -grid {top} -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6 -max_columns 6
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch {0.114 0.114}

# Lanes from their M5 pins
define_pdn_grid -name {lanes} -voltage_domains {CORE} -macro -cells {bf_lane} -grid_over_boundary
add_pdn_connect -grid {lanes} -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6 -max_columns 6

# Register files and ROM
# Their fixed macro power of up to 3 mW dropped 8.7% through one thin M5 strap each
# (run top-route-13). Wide M5 straps and M8 straps of their own over the columns
# take it straight to M9.
define_pdn_grid -name {regfiles} -voltage_domains {CORE} -macro \\
  -cells {fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x28} \\
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid {regfiles} -layer {M5} -width {0.408} -spacing {0.6} -pitch {2.7} -offset {0.6}
add_pdn_stripe -grid {regfiles} -layer {M8} -width {1.6} -spacing {1.6} -pitch {10.8} -offset {1.0}
add_pdn_connect -grid {regfiles} -layers {M4 M5}
add_pdn_connect -grid {regfiles} -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6 -max_columns 6
add_pdn_connect -grid {regfiles} -layers {M8 M9} -cut_pitch {0.114 0.114}

# Large memories from their M4 pins
define_pdn_grid -name {memories} -voltage_domains {CORE} -macro \\
  -cells {fakeram7_256x256} \\
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid {memories} -layers {M4 M5}
"""


def main():
    parser = argparse.ArgumentParser(description="Derive a floorplan and write its Tcl")
    parser.add_argument("level", choices=("lane", "top"))
    parser.add_argument("--stat", required=True, help="Yosys stat report of the level")
    parser.add_argument("--lane", help="folder of the lane's floorplan.json (top only)")
    parser.add_argument("--out", required=True, help="folder for the generated files")
    arguments = parser.parse_args()
    if arguments.level == "lane":
        lane(arguments)
    else:
        if not arguments.lane:
            sys.exit("floorplan.py: top needs --lane")
        top(arguments)


if __name__ == "__main__":
    main()
