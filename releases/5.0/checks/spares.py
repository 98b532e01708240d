# Spare cells of the final layout

import argparse
import bisect
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))

from design_files import DesignFileError, kind_of, kit_lefs, read_def, read_lef
from spare_map import (CLUSTER_TYPES, FLOP, GATES, TIE, TIES, USE_TYPES, Connections, Nearest, cell_box, center,
                       change_faults, read_changes, read_spares, registers_of, revision_ties, use_type)

# Bounds in um and cell counts
FLOP_REACH = 30.0
CONTROL_REACH = 25.0
CONTROL_FLOPS = 10
CONTROL_GATES = 60
CLUSTER_REACH = 20.0
REVISION_REACH = 2.0
CONTROL_REGISTERS = ("u_ahb_registers.", "u_engine_control.")
WRAPPER = re.compile(r"^u_bvh\.")
SHOWN = 8

RULES = ["spares fixed", "inputs tied", "outputs unloaded", "flop clocks", "clear of the slice band",
         "clear of macros", "clear of other cells", "clusters complete", "revision spares", "register clocks traced",
         f"spare flop within {FLOP_REACH:.0f} um of every register",
         f"hclk spare flop within {FLOP_REACH:.0f} um of every hclk register", "spares near the control registers"]
ECO_RULE = "used spares on their change-list nets"


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def core_box(design, sites):
    boxes = []
    for site, x, y, columns, rows, step_x, step_y in design["rows"]:
        if site not in sites:
            raise DesignFileError(f"no LEF size for the site {site}")
        width, height = (round(size * design["dbu"]) for size in sites[site])
        boxes.append((x, y, x + (columns - 1) * step_x + width, y + (rows - 1) * step_y + height))
    if not boxes:
        raise DesignFileError("the DEF has no rows")
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


# Slice registers, by the stage patterns of the slice placement script
SLICE_REGISTER = re.compile(r"^(u_bvh\.)?(u_instance_store\.read_box\[|u_rebuild_scheduler\.u_sah_core\.u_sweep\."
                            r"(g_slice\[\d\]\.u_quantizer\.(offset|product_low|product_high)\[|request_qbox\[|"
                            r"merge_qbox\[))")


# Slice band as the placement keeps it clear: the update_box pin span widened by half a pitch, over the rows of the
# slice registers, or from the top of the south-edge macros under it to the bottom of the bin macros where the
# layout holds no slice register
def slice_band(design, core, macros, height):
    ends = [design["pins"].get(f"update_box[{bit}]") for bit in (0, 95)]
    if any(pin is None or not pin["boxes"] for pin in ends):
        raise DesignFileError("update_box[0] or update_box[95] has no placed pin, so the slice band is unknown")
    first, last = ends[0]["boxes"][0], ends[1]["boxes"][0]
    pitch = (last[0] - first[0]) / 95
    x0 = math.floor(first[0] - pitch / 2 + 0.5)
    x1 = math.floor(last[2] + pitch / 2 + 0.5)
    rows = [location[1] for name, (master, location) in design["components"].items()
            if location is not None and SLICE_REGISTER.match(name.replace("\\", ""))]
    if rows:
        return (x0, min(rows), x1, max(rows) + height), len(rows)
    bottom, top = core[1], core[3]
    for master, box in macros.values():
        if master.startswith("fakeregfile"):
            top = min(top, box[1])
        elif box[1] == core[1] and box[0] < x1 and box[2] > x0:
            bottom = max(bottom, box[3])
    return (x0, bottom, x1, top), 0


# Standard cells by the rows they stand on, for overlap searches
def cells_by_row(design, masters, height):
    rows = defaultdict(list)
    for name, (master, location) in design["components"].items():
        if location is None or "BLOCK" in masters[master]["class"]:
            continue
        box = cell_box(masters, master, location, design["dbu"])
        for y in range(box[1], box[3], height):
            rows[y].append((box[0], box[2], name))
    for cells in rows.values():
        cells.sort()
    return rows


def neighbours(rows, box, height, widest):
    found = []
    for y in range(box[1], box[3], height):
        cells = rows.get(y, [])
        start = bisect.bisect_left(cells, (box[0] - widest,))
        for x0, x1, name in cells[start:]:
            if x0 >= box[2]:
                break
            if x1 > box[0]:
                found.append(name)
    return found


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of a layout and measure their reach.")
    parser.add_argument("design", type=Path, help="final DEF")
    parser.add_argument("--lef", nargs="+", help="cell and macro LEFs (default: CELL_LEFS and MACRO_LEFS)")
    parser.add_argument("--changes", type=Path, help="change list of a metal-only ECO on the layout")
    arguments = parser.parse_args()

    # Read the views
    print(f"spares: reading {arguments.design}", flush=True)
    try:
        masters, sites = read_lef(arguments.lef or kit_lefs())
        design = read_def(arguments.design, nets=True)
        dbu = design["dbu"]
        unknown = sorted({master for master, _ in design["components"].values() if master not in masters})
        if unknown:
            raise DesignFileError(f"{len(unknown)} masters have no LEF, first {unknown[0]}")
        connections = Connections(design, masters)
        spares = read_spares(design, masters, connections)
        if not spares:
            raise DesignFileError("no spare cells")
        core = core_box(design, sites)
        height = round(next(iter(sites.values()))[1] * dbu)
        macros = {name: (master, cell_box(masters, master, location, dbu))
                  for name, (master, location) in design["components"].items()
                  if "BLOCK" in masters[master]["class"] and location is not None}
        band, slice_registers = slice_band(design, core, macros, height)
        registers = registers_of(design, masters, dbu)
        rows = cells_by_row(design, masters, height)
        widest = max(x1 - x0 for cells in rows.values() for x0, x1, _ in cells)
        clocks = {name: connections.clock_source(name, "CLK") for name, _, _ in registers}
        changes = read_changes(arguments.changes) if arguments.changes else None
    except (OSError, DesignFileError) as error:
        sys.exit(f"spares: can't check: {error} FAIL")
    faults = defaultdict(list)

    # Count and area by kind and cluster type
    areas = Counter()
    counts = Counter()
    for spare in spares.values():
        width, cell_height = masters[spare["master"]]["size"]
        counts[spare["kind"]] += 1
        areas[spare["kind"]] += width * cell_height
    for kind in sorted(counts, key=lambda kind: -areas[kind]):
        print(f"spares: {kind:<12} {counts[kind]:>4} cells {areas[kind]:8.2f} um2")
    standard = 0.0
    for master, _ in design["components"].values():
        if kind_of(master) == "cell":
            width, cell_height = masters[master]["size"]
            standard += width * cell_height
    total = sum(areas.values())
    print(f"spares: {len(spares)} cells, {total:.2f} um2, {100 * total / standard:.2f}% of the {standard:,.1f} um2 "
          f"of standard cells")
    clusters = defaultdict(list)
    for name, spare in spares.items():
        clusters[spare["cluster"]].append(name)
    types = Counter(spares[members[0]]["type"] for cluster, members in clusters.items() if cluster != "revision")
    print(f"spares: {types['base']} base, {types['control']} control and {types['AHB']} AHB clusters, "
          f"{len(clusters.get('revision', []))} revision spares")

    # Split the spares into those that the change list uses and the free ones
    used = set()
    free = "spare"
    if changes:
        used = set(changes["spares"]) & set(spares)
        free = "free spare"
        print(f"spares: {arguments.changes} uses {len(changes['spares'])} spares, {len(spares) - len(used)} "
              f"are free", flush=True)
        for label, names in (("free", set(spares) - used), ("used", used)):
            count = Counter(use_type(spares[name]) for name in names)
            print(f"spares: {label}: {', '.join(f'{kind} {count[kind]}' for kind in USE_TYPES)}")

    # Check that every spare is fixed
    # The database writes a FIRM cell as FIXED, because DEF has no FIRM status.
    rule = "spares fixed"
    for name in spares:
        if design["status"][name] != "FIXED":
            faults[rule].append(f"{name} is {design['status'][name] or 'unplaced'}")

    # Check that every input but the clock is tied
    rule = "inputs tied"
    for name, spare in spares.items():
        if name in used:
            continue
        for pin, info in masters[spare["master"]]["pins"].items():
            if info["direction"] != "INPUT" or pin == "CLK":
                continue
            net = connections.pin_net.get((name, pin))
            drivers = connections.drivers.get(net, [])
            if net is None:
                faults[rule].append(f"{name} {pin} is unconnected")
            elif not drivers or any(inst == "PIN" or connections.master(inst) not in TIES for inst, _ in drivers):
                sources = [f"port {port}" if inst == "PIN" else inst for inst, port in drivers]
                faults[rule].append(f"{name} {pin} is on {net}, driven by {', '.join(sources) or 'nothing'}")

    # Check that every output drives nothing, but a cluster tie its own cluster's inputs
    rule = "outputs unloaded"
    for name, spare in spares.items():
        if name in used:
            continue
        for pin, info in masters[spare["master"]]["pins"].items():
            net = connections.pin_net.get((name, pin))
            if info["direction"] != "OUTPUT" or net is None:
                continue
            others = [(inst, other) for inst, other in design["nets"][net] if (inst, other) != (name, pin)]
            if spare["kind"] == "tie":
                others = [(inst, other) for inst, other in others
                          if spares.get(inst, {}).get("cluster") != spare["cluster"]
                          or connections.direction(inst, other) != "INPUT"]
            if others:
                faults[rule].append(f"{name} {pin} drives {len(others)} pin{'' if len(others) == 1 else 's'} on {net}, "
                                    f"first {' '.join(others[0])}")

    # Check that every spare flop is clocked from its cluster's port
    rule = "flop clocks"
    expected = {kind: clock for kind, _, clock in CLUSTER_TYPES.values()}
    for name, spare in spares.items():
        if spare["kind"] != "flop":
            continue
        if spare["clock"] is None:
            faults[rule].append(f"{name}: {spare['clock_fault']}")
        elif spare["clock"] != expected[spare["type"]]:
            faults[rule].append(f"{name} is clocked from {spare['clock']}, not {expected[spare['type']]}")

    # Check the place of every spare against the slice band, the macros and the other cells
    print(f"spares: slice band {band[0] / dbu:.3f} {band[1] / dbu:.3f} {band[2] / dbu:.3f} {band[3] / dbu:.3f} um, "
          + (f"over the rows of {slice_registers} slice registers" if slice_registers else
             "the whole span under the update pins, since the layout holds no slice register"))
    for name, spare in spares.items():
        if overlap(spare["box"], band):
            faults["clear of the slice band"].append(f"{name} at {spare['center'][0] / dbu:.2f} "
                                                     f"{spare['center'][1] / dbu:.2f} um")
        for macro, (_, box) in macros.items():
            if overlap(spare["box"], box):
                faults["clear of macros"].append(f"{name} overlaps {macro}")
        others = [other for other in neighbours(rows, spare["box"], height, widest) if other != name]
        if others:
            faults["clear of other cells"].append(f"{name} overlaps {len(others)} cells, first {others[0]}")

    # Check that every cluster holds its tie and the whole gate set and flops of its copies
    rule = "clusters complete"
    for cluster, members in sorted(clusters.items()):
        if cluster == "revision":
            continue
        _, copies, _ = next(value for value in CLUSTER_TYPES.values() if value[0] == spares[members[0]]["type"])
        wanted = {f"{cluster}_tie": TIE}
        for kind, (master, count) in GATES.items():
            wanted.update({f"{cluster}_{kind}_{index}": master for index in range(copies * count)})
        wanted.update({f"{cluster}_flop_{index}": FLOP for index in range(copies)})
        missing = sorted(set(wanted) - set(members))
        extra = sorted(set(members) - set(wanted))
        wrong = sorted(name for name in members if name in wanted and spares[name]["master"] != wanted[name])
        if missing or extra or wrong:
            faults[rule].append(f"{cluster}: {len(missing)} members missing, {len(extra)} extra, "
                                f"{len(wrong)} of another master, first {(missing + extra + wrong)[0]}")

    # Check that every revision bit tie has a spare of the other value beside it
    rule = "revision spares"
    own = revision_ties(design)
    revision = {spare["bit"]: name for name, spare in spares.items() if spare["kind"] == "revision_tie"}
    if not own and not revision:
        print("spares: the layout holds no revision bit ties, so no revision spares are expected")
    worst_revision = None
    for bit in sorted(set(own) | set(revision)):
        if bit not in own:
            faults[rule].append(f"{revision[bit]} has no revision tie of bit {bit} beside it")
            continue
        if bit not in revision:
            faults[rule].append(f"revision bit {bit} ({own[bit]}) has no spare tie")
            continue
        own_master, own_location = design["components"][own[bit]]
        spare = spares[revision[bit]]
        if own_master not in TIES or spare["master"] not in TIES or spare["master"] == own_master:
            faults[rule].append(f"{revision[bit]} is {spare['master']} beside {own_master}")
        own_center = center(cell_box(masters, own_master, own_location, dbu))
        distance = math.dist(own_center, spare["center"]) / dbu
        worst_revision = max(worst_revision or 0.0, distance)
        if distance > REVISION_REACH:
            faults[rule].append(f"{revision[bit]} lies {distance:.2f} um from {own[bit]}")
    if own or revision:
        apart = "none beside its tie" if worst_revision is None else f"worst {worst_revision:.2f} um apart"
        print(f"spares: {len(own)} revision bit ties, {len(revision)} revision spares, {apart} "
              f"(limit {REVISION_REACH:.1f} um)")

    # Measure the reach of the spare flops from every register, and of the hclk ones from the hclk registers
    untraced = [name for name, (port, _) in clocks.items() if port is None]
    for name in untraced[:SHOWN]:
        print(f"spares: no clock port for {name}: {clocks[name][1]}")
    if untraced:
        faults["register clocks traced"].append(f"{len(untraced)} registers")
    free_flops = [(name, spare) for name, spare in spares.items() if spare["kind"] == "flop" and name not in used]
    flop_points = {clock: [(name, *spare["center"]) for name, spare in free_flops
                           if clock is None or spare["clock"] == clock]
                   for clock in (None, "hclk")}
    for clock, label in ((None, "every register"), ("hclk", "every hclk register")):
        rule = f"{'hclk ' if clock else ''}spare flop within {FLOP_REACH:.0f} um of {label}"
        points = flop_points[clock]
        served = [(name, x, y) for name, x, y in registers if clock is None or clocks[name][0] == clock]
        if not points or not served:
            faults[rule].append(f"{len(points)} spare flops for {len(served)} registers")
            continue
        nearest = Nearest(points, 10 * dbu)
        worst = max(((nearest.find(x, y), name) for name, x, y in served), key=lambda item: item[0][1])
        (flop, distance), register = worst
        print(f"spares: {len(served):,} registers{' on hclk' if clock else ''}, the farthest {distance / dbu:.2f} um "
              f"from a {free} flop{' on hclk' if clock else ''} ({register} to {flop}, limit {FLOP_REACH:.0f} um)")
        if distance / dbu > FLOP_REACH:
            faults[rule].append(f"{register} lies {distance / dbu:.2f} um from {flop}")

    # Count the spares near the control and AHB registers
    rule = "spares near the control registers"
    control = [(name, x, y) for name, x, y in registers if WRAPPER.sub("", name).startswith(CONTROL_REGISTERS)]
    near = Counter()
    if control:
        nearest = Nearest(control, 10 * dbu)
        for name, spare in spares.items():
            if name not in used and (spare["kind"] in GATES or spare["kind"] == "flop"):
                if nearest.find(*spare["center"])[1] / dbu <= CONTROL_REACH:
                    near["flops" if spare["kind"] == "flop" else "gates"] += 1
    print(f"spares: {near['flops']} {free} flops and {near['gates']} {free} gates within {CONTROL_REACH:.0f} um of the "
          f"{len(control)} control and AHB registers (at least {CONTROL_FLOPS} and {CONTROL_GATES})")
    if near["flops"] < CONTROL_FLOPS or near["gates"] < CONTROL_GATES:
        faults[rule].append(f"{near['flops']} flops and {near['gates']} gates")
    for cluster, members in sorted(clusters.items()):
        if spares[members[0]]["type"] not in ("control", "AHB"):
            continue
        x = sum(spares[name]["center"][0] for name in members) / len(members)
        y = sum(spares[name]["center"][1] for name in members) / len(members)
        close = sum(1 for _, rx, ry in control if math.hypot(rx - x, ry - y) / dbu <= CLUSTER_REACH)
        print(f"spares: {cluster} at {x / dbu:.1f} {y / dbu:.1f} um has {close} control and AHB registers within "
              f"{CLUSTER_REACH:.0f} um")

    # Check the used spares, moves and disconnects against the change list
    if changes:
        faults[ECO_RULE] = change_faults(changes, connections, spares)

    # Judge every rule
    rules = RULES + ([ECO_RULE] if changes else [])
    rules += [rule for rule in faults if rule not in rules]
    for rule in rules:
        print(f"spares: {rule}: {len(faults[rule])} fault{'' if len(faults[rule]) == 1 else 's'}")
        for fault in faults[rule][:SHOWN]:
            print(f"spares:   {fault}")
    broken = [rule for rule in rules if faults[rule]]
    verdict = "FAIL" if broken else "PASS"
    print(f"spares: {len(broken)} of {len(rules)} rules broken{': ' if broken else ''}{', '.join(broken)} {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
