# Daleth-BVH floorplan and scan check

import argparse
import os
import re
import sys
from pathlib import Path

import floorplan
import pins

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))

from pending import Pending, PendingError

# Targets of the sheet
SHEET_UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.01
HOLD_BUFFER_MASTER = "BUFx2_ASAP7_75t_L"
SCAN_CHAINS = 8
SUPPLY_LAYER = "M9"
PENDING_CHECK = "check-floorplan"

# The die grows by whole rows, so its height can stand at most half a row (0.135 um) off two thirds of its width.
RATIO_TOLERANCE = 0.135

CHECKS = ("outline", "utilization", "keepouts", "pins", "macros", "chains", "layers")
BAD_CASE = Path(__file__).resolve().parent.parent / "tests" / "cases" / "north_pins_swapped.def"

# DEF orientations of R0 and MY
DEF_ORIENTATIONS = {"R0": "N", "MY": "FN"}


def read_lef(paths):
    sizes = {}
    blocks = set()
    directions = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif master and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(master)
            elif master and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[0] == "DIRECTION":
                directions[master][pin] = words[1]
            elif master and pin and words[0] == "USE" and words[1] in ("CLOCK", "POWER", "GROUND"):
                directions[master][pin] = words[1]
            elif master and words[:2] == ["END", master]:
                master = pin = None
    return sizes, blocks, directions


def def_statements(path):
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if section is None:
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                section = words[0]
            elif words[0] in ("UNITS", "DIEAREA"):
                yield "HEAD", words
            continue
        if words[:2] == ["END", section]:
            section = None
            continue
        statement.extend(words)
        if statement[-1] == ";":
            yield section, statement
            statement = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "special_layers": {}, "routed_layers": set()}
    for section, words in def_statements(path):
        if section == "HEAD" and words[0] == "UNITS":
            design["dbu"] = int(words[3])
        elif section == "HEAD" and words[0] == "DIEAREA":
            numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
            design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif section == "COMPONENTS":
            name, master = words[1], words[2]
            location = orientation = None
            for k, word in enumerate(words):
                if word in ("PLACED", "FIXED"):
                    location = (int(words[k + 2]), int(words[k + 3]))
                    orientation = words[k + 5]
            design["components"][name] = (master, location, orientation)
        elif section == "PINS":
            name = words[1]
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            layers = [words[k + 1] for k, w in enumerate(words) if w == "LAYER"]
            shape = location = None
            if "LAYER" in words:
                k = words.index("LAYER")
                shape = (int(words[k + 3]), int(words[k + 4]), int(words[k + 7]), int(words[k + 8]))
            for k, word in enumerate(words):
                if word in ("PLACED", "FIXED"):
                    location = (int(words[k + 2]), int(words[k + 3]))
            design["pins"][name] = {"use": use, "layers": layers, "shape": shape, "location": location}
        elif section == "NETS":
            name = words[1]
            members = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
            design["nets"][name] = members
            for k, word in enumerate(words):
                if word in ("ROUTED", "NEW") and k + 1 < len(words):
                    design["routed_layers"].add(words[k + 1])
        elif section == "SPECIALNETS":
            name = words[1]
            layers = {words[k + 1] for k, w in enumerate(words) if w in ("ROUTED", "NEW")}
            design["special_layers"][name] = layers
        elif section == "BLOCKAGES" and words[1] == "PLACEMENT":
            numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
            design["blockages"].append(tuple(numbers[:4]))
    return design


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else 0


def component_box(design, sizes, name):
    master, location, orientation = design["components"][name]
    width, height = sizes[master]
    dbu = design["dbu"]
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (location[0], location[1], location[0] + round(width * dbu), location[1] + round(height * dbu))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Checker:
    def __init__(self, design, starting, sizes, blocks, directions, pending=None):
        self.design = design
        self.starting = starting
        self.sizes = sizes
        self.blocks = blocks
        self.directions = directions
        self.pending = pending or Pending(None, None, PENDING_CHECK)
        self.failures = 0
        self.first_failure = None
        self.opened = []

    # Print the verdict, and take a failure that the pending list names as open unless the check couldn't run
    def report(self, passed, check, text, runnable=True):
        print(f"check: {'PASS' if passed else 'FAIL'} {check}: {text}")
        if passed:
            return
        row = self.pending.listed(check)
        if row and runnable:
            print(f"check: OPEN {check}: listed as {row['key']}, {row['reason']}")
            if check not in self.opened:
                self.opened.append(check)
            return
        self.failures += 1
        self.first_failure = self.first_failure or f"{check}: {text}"

    def need(self, check, *parts):
        missing = [part for part in parts if not self.design.get(part)]
        if missing:
            self.report(False, check, f"the DEF has no {', '.join(missing)}, so this check can't run", runnable=False)
        return not missing

    def macros(self):
        return sorted(name for name, (master, _, _) in self.design["components"].items() if master in self.blocks)

    def core(self):
        margin = round(floorplan.CORE_MARGIN * self.design["dbu"])
        x0, y0, x1, y1 = self.design["die"]
        return (x0 + margin, y0 + margin, x1 - margin, y1 - margin)

    def check_outline(self):
        if not self.need("outline", "die"):
            return
        dbu = self.design["dbu"]
        x0, y0, x1, y1 = self.design["die"]
        width, height = (x1 - x0) / dbu, (y1 - y0) / dbu
        self.report(width * height <= floorplan.MAX_DIE_AREA, "outline",
                    f"die {width:.3f} x {height:.3f} um = {width * height:,.1f} um2, "
                    f"at most {floorplan.MAX_DIE_AREA:,.0f}")

        # Hold the die, which integration sees, at 3:2 with its long edge north
        wanted = width / floorplan.ASPECT_RATIO
        self.report(abs(height - wanted) <= RATIO_TOLERANCE and width > height, "outline",
                    f"die {width:.3f} x {height:.3f} um, {width / height:.4f} wide for 1 high, long edge "
                    f"{'north' if width > height else 'west'}, 3:2 at this width is {wanted:.3f} um high "
                    f"+- {RATIO_TOLERANCE} um")

        # The next 3:2 die on the grid must break the area bound, or the outline is smaller than the bound allows
        taller = height + floorplan.HEIGHT_GRID
        larger = floorplan.ASPECT_RATIO * taller * taller
        self.report(larger > floorplan.MAX_DIE_AREA, "outline",
                    f"the next 3:2 die on the grid, {floorplan.ASPECT_RATIO * taller:.3f} x {taller:.3f} um, would "
                    f"cover {larger:,.1f} um2")

    def check_utilization(self):
        if not self.need("utilization", "die", "components", "nets"):
            return
        if not self.starting:
            self.report(False, "utilization", "no floorplan DEF, so this check can't run", runnable=False)
            return
        dbu = self.design["dbu"]
        placed_cells = sum(self.sizes[master][0] * self.sizes[master][1]
                           for master, _, _ in self.design["components"].values() if master not in self.blocks)
        cells = macros = 0.0
        for name, (master, location, orientation) in self.starting["components"].items():
            width, height = self.sizes[master]
            if master in self.blocks:
                macros += width * height
            else:
                cells += width * height

        # Count the SRAM inputs that a flop drives, through buffers, which get the planned hold buffers
        pin_nets = {}
        drivers = {}
        for net, members in self.design["nets"].items():
            for inst, pin in members:
                pin_nets[(inst, pin)] = net
                master = self.design["components"].get(inst, (None,))[0]
                if master and self.directions.get(master, {}).get(pin) == "OUTPUT":
                    drivers[net] = (inst, master)

        def from_flop(net):
            for _ in range(16):
                if net not in drivers:
                    return False
                inst, master = drivers[net]
                if master.startswith(("DFF", "SDF")):
                    return True
                if not master.startswith(("BUF", "INV", "HB")):
                    return False
                net = pin_nets.get((inst, "A"))
            return False

        sram_inputs = 0
        for name in self.macros():
            master = self.design["components"][name][0]
            for pin, direction in self.directions[master].items():
                if direction == "INPUT" and from_flop(pin_nets.get((name, pin))):
                    sram_inputs += 1
        hold_width, hold_height = self.sizes[HOLD_BUFFER_MASTER]
        hold = floorplan.PLANNED_HOLD_BUFFERS_PER_INPUT * sram_inputs * hold_width * hold_height

        x0, y0, x1, y1 = self.core()
        core_area = (x1 - x0) * (y1 - y0) / dbu / dbu
        utilization = (cells + macros + hold) / core_area
        target = SHEET_UTILIZATION
        self.report(abs(utilization - target) <= UTILIZATION_TOLERANCE, "utilization",
                    f"starting {100 * utilization:.2f}% of the {core_area:.0f} um2 core, sheet {100 * target:.1f}% "
                    f"+- {100 * UTILIZATION_TOLERANCE:.1f} points (cells and taps {cells:.0f}, macros {macros:.0f}, "
                    f"hold buffers {floorplan.PLANNED_HOLD_BUFFERS_PER_INPUT} x {sram_inputs} = {hold:.0f} um2)")
        placed = (placed_cells + macros + hold) / core_area
        print(f"check: note utilization: placed {100 * placed:.2f}%, with the cells that placement added "
              f"({placed_cells - cells:+.0f} um2)")

    def check_keepouts(self):
        if not self.need("keepouts", "die", "components"):
            return
        halo = round(floorplan.MACRO_HALO * self.design["dbu"])
        core = self.core()
        blockages = set(self.design["blockages"])
        cells = [(name, component_box(self.design, self.sizes, name))
                 for name, (master, _, _) in self.design["components"].items() if master not in self.blocks]
        for name in self.macros():
            x0, y0, x1, y1 = component_box(self.design, self.sizes, name)
            keepout = (max(x0 - halo, core[0]), max(y0 - halo, core[1]), min(x1 + halo, core[2]), min(y1 + halo, core[3]))
            blocked = keepout in blockages
            intruders = [cell for cell, box in cells if overlaps(box, keepout)]
            self.report(blocked and not intruders, "keepouts",
                        f"{name}: {'halo blocked' if blocked else 'no placement blockage over its halo'}, "
                        f"{len(intruders)} cells inside" + (f", first {intruders[0]}" if intruders else ""))

    def check_pins(self):
        if not self.need("pins", "die", "pins"):
            return
        x0, y0, x1, y1 = self.design["die"]
        signal = {name: pin for name, pin in self.design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}

        def centre(pin):
            sx0, sy0, sx1, sy1 = pin["shape"]
            return (pin["location"][0] + (sx0 + sx1) / 2, pin["location"][1] + (sy0 + sy1) / 2)

        def on_edge(pin, edge):
            if not pin["location"] or not pin["shape"]:
                return False
            sx0, sy0, sx1, sy1 = pin["shape"]
            px, py = pin["location"]
            return {"north": py + sy1 == y1, "west": px + sx0 == x0}[edge]

        for edge, groups in (("north", pins.NORTH_ORDER), ("west", pins.WEST_ORDER)):
            names = pins.expand(groups)
            missing = [name for name in names if name not in signal]
            astray = [name for name in names if name in signal and not on_edge(signal[name], edge)]
            self.report(not missing and not astray, "pins",
                        f"{len(names)} on the {edge} edge" + (f", missing {missing[:3]}" if missing else "")
                        + (f", off the edge {astray[:3]}" if astray else ""))
            if edge == "north" and not missing:
                placed = sorted(names, key=lambda name: centre(signal[name])[0])
                wrong = [(k, want, got) for k, (want, got) in enumerate(zip(names, placed)) if want != got]
                self.report(not wrong, "pins",
                            "north order west to east as the neighbours' sheet" if not wrong else
                            f"north order breaks at position {wrong[0][0]}: {wrong[0][2]} stands where "
                            f"{wrong[0][1]} belongs ({len(wrong)} positions wrong)")
        others = sorted(set(signal) - set(pins.expand(pins.NORTH_ORDER)) - set(pins.expand(pins.WEST_ORDER)))
        self.report(not others, "pins", f"no signal pins beyond the two edges' lists" if not others
                    else f"pins on no edge's list: {others[:5]}")

    def check_macros(self):
        if not self.need("macros", "die", "components"):
            return
        allowed = {DEF_ORIENTATIONS[name] for name in floorplan.ALLOWED_ORIENTATIONS}
        core = self.core()
        south = [master for role, master, _ in floorplan.MACRO_ROLES if role != "bin"]
        boxes = {name: component_box(self.design, self.sizes, name) for name in self.macros()
                 if self.design["components"][name][0] in south}
        for name in self.macros():
            master, location, orientation = self.design["components"][name]
            self.report(orientation in allowed, "macros",
                        f"{name} is {orientation}, allowed {' and '.join(sorted(allowed))}")

        # Stand the south row on the core edge, a stacked bank one grid step at most above the one below it
        flush = sum(1 for box in boxes.values() if box[1] == core[1])
        step = round(floorplan.MACRO_GRID * self.design["dbu"])
        stacked = sum(1 for box in boxes.values()
                      if any(0 <= box[1] - other[3] <= step and other[0] == box[0] and other[1] == core[1]
                             for other in boxes.values()))
        self.report(flush + stacked == len(boxes) == 7, "macros",
                    f"{flush + stacked} of 7 south-row macros in the row, {flush} on the core's south edge "
                    f"and {stacked} stacked on one of them")

    def check_chains(self):
        if not self.need("chains", "components", "nets", "pins"):
            return
        pin_nets = {}
        net_members = self.design["nets"]
        for net, members in net_members.items():
            for member in members:
                pin_nets[member] = net
        components = self.design["components"]
        lengths = []
        chained = set()
        for chain in range(SCAN_CHAINS):
            net = pin_nets.get(("PIN", f"scan_in[{chain}]"))
            length = 0
            ended = False
            for _ in range(len(components) + 2):
                if net is None:
                    break
                members = net_members[net]
                if ("PIN", f"scan_out[{chain}]") in members:
                    ended = True
                    break
                step = [(inst, pin) for inst, pin in members
                        if (pin == "SI" and components.get(inst, ("",))[0].startswith("SDF"))
                        or (pin == "D" and components.get(inst, ("",))[0].startswith("DLL"))
                        or (pin == "A" and inst == f"scan_in_buffer_{chain}")
                        or (pin == "A" and pin_nets.get((inst, "Y")) is not None
                            and ("PIN", f"scan_out[{chain}]") in net_members[pin_nets[(inst, "Y")]])]
                if len(step) != 1:
                    break
                inst, pin = step[0]
                master = components[inst][0]
                if master.startswith("SDF"):
                    length += 1
                    chained.add(inst)
                    net = pin_nets.get((inst, "QN"))
                elif master.startswith("DLL"):
                    net = pin_nets.get((inst, "Q"))
                else:
                    net = pin_nets.get((inst, "Y"))
            self.report(ended, "chains", f"chain {chain}: {length} scan flops from scan_in[{chain}]"
                        + (f" to scan_out[{chain}]" if ended else f", broken before scan_out[{chain}]"))
            lengths.append(length)
        scan_flops = {name for name, (master, _, _) in components.items() if master.startswith("SDF")}
        self.report(max(lengths) - min(lengths) <= 1, "chains",
                    f"lengths {min(lengths)} to {max(lengths)}, balanced within 1")
        self.report(chained == scan_flops, "chains",
                    f"{len(chained)} of {len(scan_flops)} scan flops on a chain")

    def check_layers(self):
        if not self.need("layers", "pins"):
            return
        top = pins.TOP_SIGNAL_LAYER
        high = sorted(name for name, pin in self.design["pins"].items()
                      if pin["use"] not in ("POWER", "GROUND") and any(layer_number(l) > top for l in pin["layers"]))
        self.report(not high, "layers", f"no signal pin above M{top}" if not high else f"signal pins above M{top}: {high[:5]}")
        supply = {name: pin for name, pin in self.design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
        off = sorted(name for name, pin in supply.items() if set(pin["layers"]) != {SUPPLY_LAYER})
        self.report(supply and not off, "layers",
                    f"supply pins {sorted(supply)} on {SUPPLY_LAYER} straps" if supply and not off
                    else f"supply pins off {SUPPLY_LAYER}: {off or 'none found'}")
        routed = sorted(l for l in self.design["routed_layers"] if layer_number(l) > top)
        self.report(not routed, "layers", f"no signal wire above M{top}" if not routed else f"signal wires on {routed}")
        misuse = sorted(net for net, layers in self.design["special_layers"].items()
                        if any(layer_number(l) > top for l in layers) and net not in supply)
        self.report(not misuse, "layers", "M8 and M9 carry supplies only" if not misuse else f"{misuse[:5]} on M8 or M9")


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design to the floorplan and scan targets.")
    results = os.environ.get("RESULTS_DIR", "build/release40")
    parser.add_argument("--def", dest="def_file", default=f"{results}/3_place.def", help="placed design")
    parser.add_argument("--floorplan-def", default=f"{results}/2_floorplan.def",
                        help="floorplan, for the starting utilization")
    parser.add_argument("--lef", nargs="*", help="cell and macro LEFs (default: CELL_LEFS and MACRO_LEFS)")
    parser.add_argument("--only", help="comma-separated checks: " + ", ".join(CHECKS))
    parser.add_argument("--pending", help="pending list, whose rows KEY:check-floorplan:CHECK are open items")
    parser.add_argument("--key", help="the release's key in the pending list")
    parser.add_argument("--bad-case", action="store_true",
                        help=f"run the pin check on {BAD_CASE.name}, which must fail")
    args = parser.parse_args()

    lefs = args.lef or (os.environ.get("CELL_LEFS", "").split() + os.environ.get("MACRO_LEFS", "").split())
    if not lefs:
        sys.exit("check: no LEFs; set CELL_LEFS and MACRO_LEFS or give --lef")
    if args.bad_case:
        args.def_file = str(BAD_CASE)
        args.only = "pins"
    only = args.only.split(",") if args.only else CHECKS
    try:
        pending = Pending(args.pending, args.key, PENDING_CHECK)
    except PendingError as error:
        sys.exit(f"check_floorplan: {error} FAIL")
    if args.pending:
        print(f"check: {len(pending.rows)} row(s) of {args.key}:{PENDING_CHECK} in {args.pending}")

    print(f"check: reading {args.def_file}")
    sizes, blocks, directions = read_lef(lefs)
    starting = None
    if "utilization" in only and Path(args.floorplan_def).exists():
        print(f"check: reading {args.floorplan_def}")
        starting = read_def(args.floorplan_def)
    checker = Checker(read_def(args.def_file), starting, sizes, blocks, directions, pending)
    for check in only:
        getattr(checker, f"check_{check}")()

    # Fail a row under which nothing failed
    for row in pending.stale(CHECKS, only):
        checker.report(False, "pending", f"{row['key']} is listed, but nothing under it failed, so remove the row",
                       runnable=False)

    if args.bad_case:
        if checker.failures:
            print(f"check: the bad case failed as it must, {checker.failures} failures")
            return
        sys.exit("check: the bad case passed")
    if checker.failures:
        sys.exit(f"check_floorplan: {checker.failures} failures, the first {checker.first_failure} FAIL")
    if checker.opened:
        print(f"check_floorplan: 0 failures, open {', '.join(checker.opened)} OPEN")
        return
    print("check_floorplan: 0 failures PASS")


if __name__ == "__main__":
    main()
