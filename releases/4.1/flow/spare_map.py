# Spare cell map of the final layout

import argparse
import csv
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))

from design_files import DesignFileError, kit_lefs, read_def, read_lef

# Kinds of a cluster, with their master and count in one copy of the set
GATES = {
    "inv": ("INVx1_ASAP7_75t_L", 2),
    "nand2": ("NAND2x1_ASAP7_75t_L", 2),
    "nor2": ("NOR2x1_ASAP7_75t_L", 2),
    "aoi21": ("AOI21x1_ASAP7_75t_L", 1),
    "oai21": ("OAI21x1_ASAP7_75t_L", 1),
    "ao22": ("AO22x1_ASAP7_75t_L", 1),
    "xor2": ("XOR2x1_ASAP7_75t_L", 1),
    "buf": ("BUFx2_ASAP7_75t_L", 1),
}
FLOP = "DFFHQNx1_ASAP7_75t_L"
TIE = "TIELOx1_ASAP7_75t_L"
TIES = ("TIEHIx1_ASAP7_75t_L", TIE)

# Master of each function that a change list may give a spare
FUNCTIONS = {kind: master for kind, (master, _) in GATES.items()}
FUNCTIONS.update({"flop": FLOP, "tielo": TIE, "tiehi": TIES[0]})

# Cluster types by name letter, with their copies of the set and their clock port
CLUSTER_TYPES = {"g": ("base", 1, "clk"), "c": ("control", 2, "clk"), "b": ("AHB", 2, "hclk")}

MEMBER = re.compile(r"^(?P<cluster>spare_(?P<letter>[gcb])\d+)_(?:(?P<tie>tie)|(?P<kind>[a-z0-9]+)_(?P<index>\d+))$")
REVISION_SPARE = re.compile(r"^spare_revision_(?P<bit>\d+)$")
# The tie cell of a revision bit may sit below a generate block of its wrapper (u_tie.g_cell.u_cell)
REVISION_TIE = re.compile(r"g_revision\[(?P<bit>\d+)\]\.u_tie\.(?:\w+\.)*u_cell$")

REGISTERS = ("DFF", "SDF")
CLOCK_GATES = ("ICG",)
CLOCK_PASS = ("BUF", "HB", "INV", "CKINV", "CKBUF")
COLUMNS = ["instance", "master", "kind", "cluster", "clock", "x_um", "y_um", "nearest_register", "distance_um"]
ECO_COLUMNS = ["use", "eco_function", "eco_nets"]
USE_TYPES = list(GATES) + ["flop on clk", "flop on hclk", "tie", "revision tie"]


# Name what a spare is, from its name alone
def classify(name):
    match = MEMBER.match(name)
    if match:
        kind = "tie" if match["tie"] else match["kind"]
        if kind not in GATES and kind not in ("tie", "flop"):
            raise DesignFileError(f"{name}: no spare kind '{kind}'")
        return {"kind": kind, "cluster": match["cluster"], "type": CLUSTER_TYPES[match["letter"]][0]}
    match = REVISION_SPARE.match(name)
    if match:
        return {"kind": "revision_tie", "cluster": "revision", "type": "revision", "bit": int(match["bit"])}
    raise DesignFileError(f"{name}: a spare name that fits no cluster")


# Box of a placed instance in database units
def cell_box(masters, master, location, dbu):
    if master not in masters or not masters[master]["size"]:
        raise DesignFileError(f"no LEF size for {master}")
    width, height = (round(size * dbu) for size in masters[master]["size"])
    x, y, orientation = location
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def center(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


# Net of each pin and drivers of each net, with ports as instance PIN
class Connections:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pin_net = {}
        self.drivers = defaultdict(list)
        for net, members in design["nets"].items():
            for inst, pin in members:
                self.pin_net[(inst, pin)] = net
                if self.direction(inst, pin) == "OUTPUT":
                    self.drivers[net].append((inst, pin))
        self.sources = {}

    def direction(self, inst, pin):
        if inst == "PIN":
            port = self.design["pins"].get(pin)
            if port is None:
                raise DesignFileError(f"a net names the port {pin}, which PINS lacks")
            return "OUTPUT" if port["direction"] == "INPUT" else "INPUT"
        if inst not in self.design["components"]:
            raise DesignFileError(f"a net names the instance {inst}, which COMPONENTS lacks")
        master = self.design["components"][inst][0]
        pins = self.masters.get(master, {}).get("pins")
        if pins is None:
            raise DesignFileError(f"no LEF for {master}")
        if pin not in pins:
            raise DesignFileError(f"{master} has no pin {pin} ({inst})")
        return pins[pin]["direction"]

    def master(self, inst):
        return self.design["components"][inst][0]

    # Follow a clock pin back through buffers, inverters and clock gates to its port
    def clock_source(self, inst, pin):
        net = self.pin_net.get((inst, pin))
        passed = []
        while True:
            if net is None:
                result = (None, f"{inst} {pin} traces back to an unconnected pin")
            elif net in self.sources:
                result = self.sources[net]
            elif len(passed) == 64:
                result = (None, f"{inst} {pin} traces back through more than 64 nets")
            else:
                passed.append(net)
                net, result = self.upstream(net)
                if result is None:
                    continue
            break
        for name in passed:
            self.sources[name] = result
        return result

    # Step from a clock net to the net ahead of its driver, or end at a port or a cell that is no clock cell
    def upstream(self, net):
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            return None, (None, f"net {net} has {len(drivers)} drivers")
        driver, pin = drivers[0]
        if driver == "PIN":
            return None, (pin, None)
        master = self.master(driver)
        if master.startswith(CLOCK_GATES):
            return self.pin_net.get((driver, "CLK")), None
        inputs = [name for name, info in self.masters[master]["pins"].items()
                  if info["direction"] == "INPUT" and info["use"] == "SIGNAL"]
        if master.startswith(CLOCK_PASS) and len(inputs) == 1:
            return self.pin_net.get((driver, inputs[0])), None
        return None, (None, f"net {net} is driven by {driver} ({master})")


# Nearest of many points, found through a square grid
class Nearest:
    def __init__(self, points, step):
        self.step = step
        self.cells = defaultdict(list)
        for name, x, y in points:
            self.cells[(int(x // step), int(y // step))].append((name, x, y))
        if not self.cells:
            raise DesignFileError("no points to search")

    def find(self, x, y):
        column, line = int(x // self.step), int(y // self.step)
        best = (None, math.inf)
        reach = 0
        while best[0] is None or (reach - 1) * self.step < best[1]:
            for dx in range(-reach, reach + 1):
                for dy in range(-reach, reach + 1):
                    if max(abs(dx), abs(dy)) != reach:
                        continue
                    for name, px, py in self.cells.get((column + dx, line + dy), ()):
                        distance = math.hypot(px - x, py - y)
                        if distance < best[1]:
                            best = (name, distance)
            reach += 1
        return best


def registers_of(design, masters, dbu):
    registers = []
    for name, (master, location) in design["components"].items():
        if master.startswith(REGISTERS) and not name.startswith("spare_") and location is not None:
            registers.append((name, *center(cell_box(masters, master, location, dbu))))
    if not registers:
        raise DesignFileError("no registers in the layout")
    return registers


# Every spare with its kind, cluster, center and, for a flop, its clock port
def read_spares(design, masters, connections):
    dbu = design["dbu"]
    spares = {}
    for name, (master, location) in sorted(design["components"].items()):
        if not name.startswith("spare_"):
            continue
        spare = classify(name)
        spare["master"] = master
        if location is None:
            raise DesignFileError(f"{name} is not placed")
        spare["box"] = cell_box(masters, master, location, dbu)
        spare["center"] = center(spare["box"])
        spare["clock"], spare["clock_fault"] = (None, None)
        if spare["kind"] == "flop":
            spare["clock"], spare["clock_fault"] = connections.clock_source(name, "CLK")
        spares[name] = spare
    return spares


def revision_ties(design):
    ties = {}
    for name in design["components"]:
        match = REVISION_TIE.search(name)
        if match and not name.startswith("spare_"):
            ties[int(match["bit"])] = name
    return ties


# Type of a spare in the free and used counts, with the flops split by clock
def use_type(spare):
    if spare["kind"] == "flop":
        clock = spare["clock"] or next(port for kind, _, port in CLUSTER_TYPES.values() if kind == spare["type"])
        return f"flop on {clock}"
    return spare["kind"].replace("_", " ")


def split_pin(reference):
    inst, _, pin = reference.rpartition("/")
    return inst, pin


# Spare lines, moves and disconnects of a change list
def read_changes(path):
    changes = {"spares": {}, "moves": [], "disconnects": []}
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        where = f"{path} line {number}"
        if words[0] == "move":
            if len(words) != 3 or "/" not in words[1]:
                raise DesignFileError(f"{where}: a move takes INSTANCE/PIN and a net")
            changes["moves"].append((*split_pin(words[1]), words[2]))
        elif words[0] == "disconnect":
            if len(words) != 2 or "/" not in words[1]:
                raise DesignFileError(f"{where}: a disconnect takes INSTANCE/PIN")
            changes["disconnects"].append(split_pin(words[1]))
        else:
            if len(words) < 3 or words[1] not in FUNCTIONS:
                raise DesignFileError(f"{where}: a spare line takes SPARE FUNCTION PIN=NET..., with a function "
                                      f"out of {', '.join(FUNCTIONS)}")
            name, function, *words = words
            if name in changes["spares"]:
                raise DesignFileError(f"{where}: {name} is used twice")
            pins = {}
            for word in words:
                pin, equals, net = word.partition("=")
                if not (pin and equals and net) or pin in pins:
                    raise DesignFileError(f"{where}: '{word}' is no PIN=NET of its own")
                pins[pin] = net
            changes["spares"][name] = {"function": function, "pins": pins}
    if not any(changes.values()):
        raise DesignFileError(f"{path} holds no change")
    return changes


# Net of a change list reference: a layout net, a new eco_* net, or @INSTANCE/PIN for the net on that pin
def named_net(reference, connections):
    if not reference.startswith("@"):
        if reference not in connections.design["nets"]:
            return None, f"no net {reference} in the layout"
        return reference, reference
    inst, pin = split_pin(reference[1:])
    if inst not in connections.design["components"]:
        return None, f"no instance {inst} in the layout"
    net = connections.pin_net.get((inst, pin))
    if net is None:
        return None, f"{inst}/{pin} is on no net"
    return net, f"{net}, the net of {inst}/{pin}"


# Compare the layout with a change list
def change_faults(changes, connections, spares):
    design, masters = connections.design, connections.masters
    faults = []
    for name, use in changes["spares"].items():
        if name not in spares:
            faults.append(f"{name} is not a spare cell of the layout")
            continue
        master = spares[name]["master"]
        if master != FUNCTIONS[use["function"]]:
            faults.append(f"{name} is a {master}, not a {use['function']}")
            continue
        pins = masters[master]["pins"]

        # Check each named pin on its net
        for pin, reference in use["pins"].items():
            if pin not in pins:
                faults.append(f"{name} has no pin {pin}")
                continue
            wanted, description = named_net(reference, connections)
            net = connections.pin_net.get((name, pin))
            if wanted is None:
                faults.append(f"{name} {pin}: {description}")
                continue
            if net != wanted:
                faults.append(f"{name} {pin} is on {net or 'no net'}, not on {description}")
                continue
            drivers = connections.drivers.get(net, [])
            if pins[pin]["direction"] == "OUTPUT":
                ties = [inst for inst, _ in drivers
                        if inst not in ("PIN", name) and connections.master(inst) in TIES]
                loads = [member for member in design["nets"][net] if member not in drivers]
                if ties:
                    faults.append(f"{name} {pin} is on {net}, the tie net of {ties[0]}")
                elif drivers != [(name, pin)]:
                    faults.append(f"{name} {pin} shares {net} with {len(drivers) - 1} other drivers")
                elif not loads:
                    faults.append(f"{name} {pin} drives nothing on {net}")
            elif len(drivers) != 1:
                faults.append(f"{name} {pin} is on {net}, which has {len(drivers)} drivers")

        # Check that the other pins keep their tie or stay open
        for pin, info in pins.items():
            if pin in use["pins"] or pin == "CLK" or info["use"] != "SIGNAL":
                continue
            net = connections.pin_net.get((name, pin))
            drivers = connections.drivers.get(net, [])
            if info["direction"] == "INPUT":
                if net is None or not drivers or any(inst == "PIN" or connections.master(inst) not in TIES
                                                     for inst, _ in drivers):
                    faults.append(f"{name} {pin} is left out of the change list but is not tied")
            elif net is not None and len(design["nets"][net]) > 1:
                faults.append(f"{name} {pin} is left out of the change list but drives {net}")

    # Check the moves and disconnects
    for inst, pin, reference in changes["moves"]:
        wanted, description = named_net(reference, connections)
        net = connections.pin_net.get((inst, pin))
        if inst not in design["components"]:
            faults.append(f"no instance {inst} to move {pin} of")
        elif wanted is None:
            faults.append(f"move of {inst} {pin}: {description}")
        elif net != wanted:
            faults.append(f"{inst} {pin} is on {net or 'no net'}, not on {description}")
    for inst, pin in changes["disconnects"]:
        net = connections.pin_net.get((inst, pin))
        if inst not in design["components"]:
            faults.append(f"no instance {inst} to disconnect {pin} of")
        elif net is not None:
            faults.append(f"{inst} {pin} is still on {net}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Write the spare cell map of a layout.")
    parser.add_argument("--def", dest="design", required=True, type=Path, help="final DEF")
    parser.add_argument("--output", required=True, type=Path, help="spare map to write (CSV)")
    parser.add_argument("--lef", nargs="+", help="cell and macro LEFs (default: CELL_LEFS and MACRO_LEFS)")
    parser.add_argument("--changes", type=Path, help="change list of a metal-only ECO, to mark the spares it uses")
    arguments = parser.parse_args()

    # Read the views
    print(f"spare_map: reading {arguments.design}", flush=True)
    try:
        masters, _ = read_lef(arguments.lef or kit_lefs())
        design = read_def(arguments.design, nets=True)
        dbu = design["dbu"]
        connections = Connections(design, masters)
        spares = read_spares(design, masters, connections)
        if not spares:
            raise DesignFileError("no spare cells")
        registers = Nearest(registers_of(design, masters, dbu), 10 * dbu)
        changes = read_changes(arguments.changes) if arguments.changes else None
    except (OSError, DesignFileError) as error:
        sys.exit(f"spare_map: can't map the spares: {error}")
    flops = sum(1 for spare in spares.values() if spare["kind"] == "flop")
    clusters = len({spare["cluster"] for spare in spares.values() if spare["type"] != "revision"})
    print(f"spare_map: {len(spares)} spares in {clusters} clusters, {flops} of them flops", flush=True)
    for name, spare in spares.items():
        if spare["clock_fault"]:
            print(f"spare_map: no clock port for {name}: {spare['clock_fault']}")

    # Check the layout against the change list, and write no map unless they agree
    header = [f"# generated by flow/spare_map.py from {arguments.design.name}, do not edit"]
    used = {}
    if changes:
        used = changes["spares"]
        moves, disconnects = len(changes["moves"]), len(changes["disconnects"])
        print(f"spare_map: {arguments.changes} uses {len(used)} spares, with {moves} move{'' if moves == 1 else 's'} "
              f"and {disconnects} disconnect{'' if disconnects == 1 else 's'}", flush=True)
        faults = change_faults(changes, connections, spares)
        for fault in faults:
            print(f"spare_map:   {fault}")
        if faults:
            print(f"spare_map: the layout differs from {arguments.changes} in {len(faults)} "
                  f"connection{'' if len(faults) == 1 else 's'}, no map written FAIL")
            return 1

        # Count what is left free and what is used, by type
        free_count = Counter(use_type(spare) for name, spare in spares.items() if name not in used)
        used_count = Counter(use_type(spares[name]) for name in used)
        header.append(f"# change list {arguments.changes.name}: {len(used)} spares used, "
                      f"{len(spares) - len(used)} free")
        for label, count in (("free", free_count), ("used", used_count)):
            line = ", ".join(f"{kind} {count[kind]}" for kind in USE_TYPES)
            header.append(f"# {label}: {line}")
            print(f"spare_map: {label}: {line}")

    # Write one row a spare, centers in um
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.output, "w", newline="") as output:
        output.write("\n".join(header) + "\n")
        writer = csv.writer(output)
        writer.writerow(COLUMNS + (ECO_COLUMNS if changes else []))
        for name, spare in spares.items():
            x, y = spare["center"]
            register, distance = registers.find(x, y)
            row = [name, spare["master"], spare["kind"], spare["cluster"], spare["clock"] or "",
                   f"{x / dbu:.3f}", f"{y / dbu:.3f}", register, f"{distance / dbu:.3f}"]
            if changes and name in used:
                nets = ";".join(f"{pin}={connections.pin_net[(name, pin)]}" for pin in used[name]["pins"])
                row += ["used", used[name]["function"], nets]
            elif changes:
                row += ["free", "", ""]
            writer.writerow(row)
    print(f"spare_map: wrote {len(spares)} rows to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
