# Daleth-BVH floorplan geometry

import argparse
import fnmatch
import json
import math
import re

import pins

# Outline
# The die may cover at most 42,000 um2, so the core is the largest 3:2 core on the grid whose die fits, and the
# starting utilization follows from it.
MAX_DIE_AREA = 42000.0
ASPECT_RATIO = 1.5
CORE_MARGIN = 2.16

# Two rows high by three sites wide keeps the core exactly 3:2 on whole rows and sites.
HEIGHT_GRID = 0.54

# Rows (0.27 um) and M4 tracks (0.048 um) meet every 2.16 um, so macros and the core edge sit on that grid
# to keep the macros' M4 pins on track.
MACRO_GRID = 2.16

# Hold buffers
PLANNED_HOLD_BUFFERS_PER_INPUT = 4
CHANNEL_HOLD_BUFFERS_PER_INPUT = 5
CHANNEL_DENSITY = 0.5

# West pins, stacked from the south end of the west edge at ten M4 tracks
# The AHB slave's registers, the clock roots and the reset synchronizers follow their pins, so the pins stand
# together in the south-west, clear of the slice columns, rather than spread over the whole edge.
WEST_PIN_PITCH = 0.48

# Keep-outs
MACRO_HALO = 1.08

# North band over the bins, for the port registers under the pins
PORT_BAND_DEPTH = 12.96

# Macros by role, found by master and instance name, each role's banks ordered by their bank number
MACRO_ROLES = [
    ("instance", "fakeram_256x128", "*instance*"),
    ("node", "fakeram_256x128", "*node*"),
    ("link", "fakeram_256x64", "*"),
    ("leaf", "fakeram7_256x32", "*"),
    ("bin", "fakeregfile_64x64", "*"),
]

# South row, west to east: role, banks stacked in the column from the south, side its pins face
# The instance banks and the leaf-order column stand under the update pins, the node banks under node_box and the
# link banks under node_links and node_index, each pair of pin edges facing one channel.
SOUTH_ROW = [
    ("instance", (0,), "west"),
    ("leaf", (0, 1), "east"),
    ("instance", (1,), "west"),
    ("instance", (2,), "east"),
    ("instance", (3,), "west"),
    ("node", (0,), "east"),
    ("node", (1,), "west"),
    ("node", (2,), "east"),
    ("node", (3,), "west"),
    ("link", (0, 1), "east"),
    ("link", (2, 3), "west"),
]

# Bin macros, one an axis, centred between the columns of the coordinates that they merge
BIN_AXES = [("x", 0, 3), ("y", 1, 4), ("z", 2, 5)]
BIN_PIN_SIDE = "east"

ALLOWED_ORIENTATIONS = ("R0", "MY")


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def size_core(measure):
    # Count what the rows will hold at the start:
    #   cells      the netlist after the scan flop swap
    #   hold       PLANNED_HOLD_BUFFERS_PER_INPUT buffers on every SRAM input that a flop drives, because
    #              the SRAM views ask 50 ps of hold (976 inputs at full size, 4 x 976 x 0.073 = 285 um2)
    #   taps       one tap and two end caps a row, every 2 x tap distance, from the outline itself
    #   macros     the ten SRAMs
    # The core is then the tallest one at ASPECT_RATIO, width over height, on HEIGHT_GRID, whose die stays within
    # MAX_DIE_AREA.
    row_height = measure["row_height"]
    cells = measure["cell_area"]
    hold = PLANNED_HOLD_BUFFERS_PER_INPUT * measure["sram_inputs_from_flops"] * measure["hold_buffer_area"]
    macros = sum(m["width"] * m["height"] for m in measure["macros"])
    fixed = cells + hold + macros
    margin = 2 * CORE_MARGIN
    height = snap_down((-margin * (1 + ASPECT_RATIO) + math.sqrt((margin * (1 + ASPECT_RATIO)) ** 2
                        - 4 * ASPECT_RATIO * (margin * margin - MAX_DIE_AREA))) / (2 * ASPECT_RATIO), HEIGHT_GRID)
    width = ASPECT_RATIO * height
    if (width + margin) * (height + margin) > MAX_DIE_AREA:
        raise SystemExit(f"floorplan: die {width + margin:.3f} x {height + margin:.3f} um exceeds {MAX_DIE_AREA} um2")
    rows = round(height / row_height)
    taps_a_row = 2 + math.ceil(width / (2 * measure["tap_distance"]))
    taps = rows * taps_a_row * measure["tap_area"]
    utilization = (fixed + taps) / (width * height)
    return {
        "cell_area": cells,
        "hold_area": hold,
        "tap_area": taps,
        "macro_area": macros,
        "core_width": width,
        "core_height": height,
        "utilization": utilization,
    }


def bank_of(name):
    # A store's first bank can stand outside its generate block, so a name without a bank number is bank 0.
    match = re.search(r"g_bank\\?\[(\d+)\\?\]", name)
    return int(match.group(1)) if match else 0


def find_macros(measure):
    found = {}
    taken = set()
    for role, master, pattern in MACRO_ROLES:
        group = [m for m in measure["macros"]
                 if m["master"] == master and fnmatch.fnmatch(m["name"], pattern) and m["name"] not in taken]
        group.sort(key=lambda m: (bank_of(m["name"]), m["name"]))
        taken.update(m["name"] for m in group)
        found[role] = group
    missing = [m["name"] for m in measure["macros"] if m["name"] not in taken]
    if missing:
        raise SystemExit(f"floorplan: macros without a role: {missing}")
    return found


def orientation(macro, side):
    # R0 keeps the pins on the LEF's edge, MY mirrors them to the other one.
    if macro["pin_edge"] not in ("west", "east"):
        raise SystemExit(f"floorplan: {macro['master']} has its pins on the {macro['pin_edge']} edge")
    return "R0" if macro["pin_edge"] == side else "MY"


def side_depth(macros, site):
    # Depth of cells that a pin edge gathers: every input a register and its hold buffers, every output a
    # register, spread along the edge at CHANNEL_DENSITY.
    edge = sum(m["height"] for m in macros)
    cell_area = 0.0
    for m in macros:
        per_input = CHANNEL_HOLD_BUFFERS_PER_INPUT * site["buffer_width"] + site["flop_width"]
        cell_area += (m["inputs"] * per_input + m["outputs"] * site["flop_width"]) * site["row_height"]
    return cell_area / (edge * CHANNEL_DENSITY)


def stack_gap(group):
    # A macro's obstruction counts as wide metal, so a wire on a pin near the edge that it abuts breaks the wide
    # spacing rule. Stacked macros stand apart by that rule less the pins' distance from the edge, on MACRO_GRID.
    shortfall = max(m["wide_spacing"] - m["edge_clearance"] for m in group)
    return snap_up(shortfall, MACRO_GRID) if shortfall > 0 else 0.0


def arrange(measure, core):
    macros = find_macros(measure)
    site = {
        "row_height": measure["row_height"],
        "buffer_width": measure["hold_buffer_width"],
        "flop_width": measure["scan_flop_width"],
    }
    x0 = CORE_MARGIN
    y0 = CORE_MARGIN
    core_top = CORE_MARGIN + core["core_height"]
    places = []
    channels = []

    # Group the south row into columns
    columns = []
    for role, banks, side in SOUTH_ROW:
        if max(banks) >= len(macros[role]):
            raise SystemExit(f"floorplan: the south row asks for {role} bank {max(banks)}, the design has "
                             f"{len(macros[role])}")
        columns.append((role, [macros[role][bank] for bank in banks], side))
    placed = [m["name"] for role, group, side in columns for m in group]
    unplaced = [m["name"] for role in macros if role != "bin" for m in macros[role] if m["name"] not in placed]
    if unplaced:
        raise SystemExit(f"floorplan: macros in no column of the south row: {unplaced}")

    # Place the row from x, flush with the south edge, with a channel wherever a pin edge faces the next column
    def place_row(x):
        for k, (role, group, side) in enumerate(columns):
            width = max(m["width"] for m in group)
            gap = stack_gap(group)
            y = y0
            for m in group:
                places.append((m["name"], x, y, orientation(m, side), role))
                y += m["height"] + gap
            x += width
            if k + 1 < len(columns) and (side == "east" or columns[k + 1][2] == "west"):
                depth = (side_depth(group, site) if side == "east" else 0.0) + \
                    (side_depth(columns[k + 1][1], site) if columns[k + 1][2] == "west" else 0.0)
                width = snap_up(depth + 2 * MACRO_HALO, MACRO_GRID)
                channels.append((columns[k][0], columns[k + 1][0], x, width, depth))
                x += width
        return x

    # End the row on the east core edge, since a strip of a few um behind it would take logic that its
    # neighbours' paths then reach around the macros. The rest of the core's width is a strip west of the row.
    row_width = place_row(0.0)
    places.clear()
    channels.clear()
    row_start = x0 + core["core_width"] - row_width
    if row_start < x0:
        raise SystemExit(f"floorplan: the south row is {row_width:.3f} um wide, more than the core")
    row_end = place_row(row_start)
    west_macros = [m for name, x, y, orient, role in places if x == x0
                   for m in measure["macros"] if m["name"] == name]
    row_top = y0 + max([m["height"] for m in west_macros], default=0.0)
    north = dict(pins.north_positions(core["core_width"] + 2 * CORE_MARGIN, pins.port_widths(measure["ports"])))

    # Place the bins at the north end of the slice columns, centred between the two columns of their axis
    bin_macros = macros["bin"]
    if len(bin_macros) != len(BIN_AXES):
        raise SystemExit(f"floorplan: {len(bin_macros)} bin macros for {len(BIN_AXES)} axes")
    for (axis, low, high), m in zip(BIN_AXES, bin_macros):
        low_centre = (north[f"update_box[{16 * low}]"] + north[f"update_box[{16 * low + 15}]"]) / 2
        high_centre = (north[f"update_box[{16 * high}]"] + north[f"update_box[{16 * high + 15}]"]) / 2
        centre = (low_centre + high_centre) / 2
        bx = snap_down(centre - m["width"] / 2 - x0, measure["site_width"]) + x0
        by = snap_down(core_top - PORT_BAND_DEPTH - m["height"] - y0, MACRO_GRID) + y0
        places.append((m["name"], bx, by, orientation(m, BIN_PIN_SIDE), "bin"))

    # Keep the halo around every macro free of cells
    blockages = []
    for name, x, y, orient, role in places:
        m = next(m for m in measure["macros"] if m["name"] == name)
        blockages.append((max(x - MACRO_HALO, x0), max(y - MACRO_HALO, y0),
                          min(x + m["width"] + MACRO_HALO, x0 + core["core_width"]),
                          min(y + m["height"] + MACRO_HALO, core_top)))

    return {
        "places": places,
        "channels": channels,
        "blockages": blockages,
        "row_top": row_top,
        "row_start": row_start,
        "row_end": row_end,
    }


def main():
    parser = argparse.ArgumentParser(description="Size the outline and arrange the macros.")
    parser.add_argument("measure", help="netlist figures from the floorplan step (JSON)")
    parser.add_argument("--tcl", required=True, help="Tcl settings to write")
    args = parser.parse_args()

    with open(args.measure) as handle:
        measure = json.load(handle)
    core = size_core(measure)
    layout = arrange(measure, core)
    die_width = core["core_width"] + 2 * CORE_MARGIN
    die_height = core["core_height"] + 2 * CORE_MARGIN

    # Report the sizing
    print(f"floorplan: cells {core['cell_area']:.1f} um2 after the scan swap, "
          f"{measure['scan_flops']} scan flops")
    print(f"floorplan: planned hold buffers {PLANNED_HOLD_BUFFERS_PER_INPUT} x "
          f"{measure['sram_inputs_from_flops']} SRAM inputs = {core['hold_area']:.1f} um2")
    print(f"floorplan: taps {core['tap_area']:.1f} um2, macros {core['macro_area']:.1f} um2")
    print(f"floorplan: core {core['core_width']:.3f} x {core['core_height']:.3f} um, "
          f"die {die_width:.3f} x {die_height:.3f} um, utilization {100 * core['utilization']:.2f}%")
    print(f"floorplan: south row from {layout['row_start']:.3f} to {layout['row_end']:.3f}")
    for west, east, x, width, depth in layout["channels"]:
        print(f"floorplan: channel {west}-{east} at x {x:.3f}, {width:.3f} um for {depth:.2f} um of cells")
    for name, x, y, orient, role in layout["places"]:
        print(f"floorplan: {role:8s} {name} at ({x:.3f}, {y:.3f}) {orient}")

    # Write the settings for the floorplan step
    lines = ["# Generated by flow/floorplan.py", ""]
    lines.append(f"set die_area {{0 0 {die_width:.3f} {die_height:.3f}}}")
    lines.append(f"set core_area {{{CORE_MARGIN:.3f} {CORE_MARGIN:.3f} "
                 f"{CORE_MARGIN + core['core_width']:.3f} {CORE_MARGIN + core['core_height']:.3f}}}")
    lines.append(f"set macro_halo {MACRO_HALO}")
    lines.append(f"set planned_hold_area {core['hold_area']:.3f}")
    lines.append(f"set west_pin_clearance {layout['row_top'] + MACRO_HALO:.3f}")
    lines.append(f"set west_pin_pitch {WEST_PIN_PITCH}")
    lines.append("set macro_places {")
    for name, x, y, orient, role in layout["places"]:
        lines.append(f"    {{{{{name}}} {x:.3f} {y:.3f} {orient}}}")
    lines.append("}")
    lines.append("set macro_blockages {")
    for box in layout["blockages"]:
        lines.append("    {" + " ".join(f"{v:.3f}" for v in box) + "}")
    lines.append("}")
    with open(args.tcl, "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
