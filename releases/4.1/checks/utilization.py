# Starting utilization of the floorplan

import argparse
import sys
from pathlib import Path

from design_files import DesignFileError, kit_lefs, read_def, read_lef
from pending import Pending, PendingError

# Starting utilization of the sheet
TARGET = 0.54
TOLERANCE = 0.01
PENDING_CHECK = "check-utilization"

# Four hold buffers are planned on every SRAM input that a register drives.
HOLD_BUFFERS_PER_INPUT = 4
HOLD_BUFFER = "BUFx2_ASAP7_75t_L"
PASS_THROUGH = ("BUF", "HB", "INV")
REGISTERS = ("DFF", "SDF")


def area(masters, master):
    if master not in masters or not masters[master]["size"]:
        raise DesignFileError(f"no LEF size for {master}")
    width, height = masters[master]["size"]
    return width * height


# Take the core as the box around the rows
def core_area(design, sites):
    if not design["rows"]:
        raise DesignFileError("the DEF has no rows")
    boxes = []
    for site, x, y, columns, rows, step_x, step_y in design["rows"]:
        if site not in sites:
            raise DesignFileError(f"no LEF size for the site {site}")
        width, height = (round(size * design["dbu"]) for size in sites[site])
        boxes.append((x, y, x + (columns - 1) * step_x + width, y + (rows - 1) * step_y + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


# Count the SRAM inputs that a register drives, through buffers and inverters
def registered_sram_inputs(design, masters):
    drivers = {}
    pin_nets = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            pin_nets[(inst, pin)] = net
            master = design["components"].get(inst, (None,))[0]
            if master and masters.get(master, {}).get("pins", {}).get(pin, {}).get("direction") == "OUTPUT":
                drivers[net] = master, inst

    def from_register(net):
        for _ in range(16):
            if net not in drivers:
                return False
            master, inst = drivers[net]
            if master.startswith(REGISTERS):
                return True
            if not master.startswith(PASS_THROUGH):
                return False
            net = pin_nets.get((inst, "A"))
        return False

    count = 0
    for inst, (master, _) in design["components"].items():
        if "BLOCK" not in masters[master]["class"]:
            continue
        for pin, info in masters[master]["pins"].items():
            if info["direction"] == "INPUT" and info["use"] == "SIGNAL" and from_register(pin_nets.get((inst, pin))):
                count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description="Measure the starting utilization against the sheet's figure.")
    parser.add_argument("design", type=Path, help="floorplan DEF, after the scan swap")
    parser.add_argument("--lef", nargs="+", help="cell and macro LEFs (default: CELL_LEFS and MACRO_LEFS)")
    parser.add_argument("--pending", help="pending list, whose row KEY:check-utilization is an open item")
    parser.add_argument("--key", help="the release's key in the pending list")
    arguments = parser.parse_args()

    try:
        # Read the pending list
        pending = Pending(arguments.pending, arguments.key, PENDING_CHECK)
        if arguments.pending:
            print(f"utilization: {len(pending.rows)} row(s) of {arguments.key}:{PENDING_CHECK} in {arguments.pending}")

        # Read the views and the floorplan
        print(f"utilization: reading {arguments.design}")
        masters, sites = read_lef(arguments.lef or kit_lefs())
        design = read_def(arguments.design, nets=True)
        dbu = design["dbu"]

        # Refuse a floorplan from before the scan swap
        scan_flops = sum(1 for master, _ in design["components"].values() if master.startswith("SDF"))
        plain_flops = sum(1 for master, _ in design["components"].values() if master.startswith("DFFHQN"))
        if scan_flops == 0:
            sys.exit(f"utilization: no scan flops beside {plain_flops} plain ones, so the DEF is from before the "
                     f"scan swap FAIL")

        # Add up the cells, taps and macros
        cells = taps = macros = 0.0
        placed = 0
        for master, location in design["components"].values():
            if master not in masters:
                raise DesignFileError(f"no LEF for {master}")
            kind = masters[master]["class"]
            if "BLOCK" in kind:
                macros += area(masters, master)
            elif "WELLTAP" in kind or master.startswith("TAPCELL"):
                taps += area(masters, master)
            else:
                cells += area(masters, master)
                placed += location is not None
        inputs = registered_sram_inputs(design, masters)
        hold = HOLD_BUFFERS_PER_INPUT * inputs * area(masters, HOLD_BUFFER)
        x0, y0, x1, y1 = core_area(design, sites)
        core = (x1 - x0) * (y1 - y0) / dbu / dbu
    except (OSError, DesignFileError, PendingError) as error:
        sys.exit(f"utilization: can't measure: {error} FAIL")

    # Judge the figure
    if placed:
        print(f"utilization: note: {placed:,} cells are placed, so the figure counts what placement added; "
              f"the starting figure comes from the floorplan")
    print(f"utilization: core {(x1 - x0) / dbu:.2f} x {(y1 - y0) / dbu:.2f} um = {core:,.1f} um2; cells {cells:,.1f}, "
          f"taps {taps:,.1f}, macros {macros:,.1f}, planned hold buffers {HOLD_BUFFERS_PER_INPUT} x {inputs} = "
          f"{hold:,.1f} um2")
    print(f"utilization: {100 * (cells + taps + macros) / core:.2f}% without the planned hold buffers")
    content = cells + taps + macros + hold
    figure = content / core
    print(f"utilization: note: at the sheet's {100 * TARGET:.1f}% this content needs a core of "
          f"{content / TARGET:,.1f} um2")
    passed = abs(figure - TARGET) <= TOLERANCE
    print(f"utilization: {100 * figure:.2f}% of {core:,.1f} um2 (sheet {100 * TARGET:.1f}% +- "
          f"{100 * TOLERANCE:.1f} points) {'PASS' if passed else 'FAIL'}")

    # Take a listed failure as open, and fail a listed pass
    row = None if passed else pending.listed("utilization")
    stale = pending.stale(["utilization"], ["utilization"])
    for listed in stale:
        print(f"utilization: {listed['key']} is listed, but the figure passes, so remove the row FAIL")
    if stale:
        return 1
    if row:
        print(f"utilization: listed as {row['key']}, {row['reason']} OPEN")
        return 0
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
