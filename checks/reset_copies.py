# Registers behind the asynchronous reset copies

import argparse
import fnmatch
import gzip
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

from design_files import DesignFileError, read_netlist, netlist_top, leaf_instances

ROOT = Path(__file__).resolve().parent.parent
KIT_LIBRARIES = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")) / "lib" / "NLDM"

# Scan pins, which functional mode never selects
SCAN_PINS = {"SI", "SE"}

SYNC_ARCS = {"setup_rising", "setup_falling", "hold_rising", "hold_falling"}
ASYNC_ARCS = {"recovery_rising", "recovery_falling", "removal_rising", "removal_falling"}
EDGE_ARCS = {"rising_edge", "falling_edge"}
CLEAR_ARCS = {"clear", "preset"}


class CheckError(Exception):
    pass


# Liberty tokens: quoted strings, braces, statement ends and words
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return text.replace("\\\n", " ")


# Read each cell's pins, their timing arcs and functions, and its ff state
def read_liberty(paths):
    cells = {}
    for path in paths:
        tokens = LIBERTY_TOKEN.findall(liberty_text(path))
        stack = []
        statement = []
        cell = pin = timing = state = None
        for token in tokens:
            if token == "{":
                name = statement[0] if statement else ""
                argument = statement[2].strip('"') if len(statement) > 2 and statement[1] == "(" else ""
                stack.append(name)
                if name == "cell" and len(stack) == 2:
                    cell = cells.setdefault(argument, {"pins": {}, "state": None, "sequential": False})
                elif cell is not None and name in ("pin", "bus", "bundle") and pin is None:
                    pin = cell["pins"].setdefault(argument, {"direction": None, "clock": False, "function": None,
                                                             "arcs": []})
                elif pin is not None and name == "timing":
                    timing = {"related": [], "type": "combinational"}
                elif cell is not None and name in ("ff", "latch", "memory", "statetable"):
                    cell["sequential"] = True
                    if name == "ff":
                        variables = [word for word in statement[2:] if word not in (",", ")")]
                        state = cell["state"] = {"variables": variables, "next": None, "clear": None,
                                                 "preset": None, "both": None}
                statement = []
            elif token == "}":
                name = stack.pop() if stack else None
                if name == "cell" and len(stack) == 1:
                    cell = None
                elif name in ("pin", "bus", "bundle") and timing is None and pin is not None and \
                        (len(stack) == 2 or stack[-1] == "cell"):
                    pin = None
                elif name == "timing" and timing is not None:
                    pin["arcs"].append(timing)
                    timing = None
                elif name == "ff":
                    state = None
                statement = []
            elif token == ";":
                if len(statement) >= 3 and statement[1] == ":":
                    key, value = statement[0], " ".join(statement[2:]).strip('"')
                    if timing is not None:
                        if key == "related_pin":
                            timing["related"] = value.split()
                        elif key == "timing_type":
                            timing["type"] = value
                    elif state is not None:
                        if key in ("clear", "preset"):
                            state[key] = value
                        elif key == "next_state":
                            state["next"] = value
                        elif key == "clear_preset_var1":
                            state["both"] = value
                    elif pin is not None:
                        if key == "direction":
                            pin["direction"] = value
                        elif key == "clock":
                            pin["clock"] = value == "true"
                        elif key == "function":
                            pin["function"] = value
                statement = []
            else:
                statement.append(token)
    if not cells:
        raise CheckError(f"no cell in {', '.join(str(path) for path in paths)}")
    return cells


# Three-valued logic over a Liberty function, with None for unknown
EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^])")


def evaluate(function, values):
    tokens = EXPRESSION_TOKEN.findall(function)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            value = primary()
            result = None if value is None else 1 - value
        elif token == "(":
            result = disjunction()
            if take() != ")":
                raise CheckError(f"unbalanced function '{function}'")
        elif token in ("0", "1"):
            result = int(token)
        else:
            result = values.get(token)
        while peek() == "'":
            take()
            result = None if result is None else 1 - result
        return result

    def conjunction():
        result = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            other = primary()
            result = 0 if 0 in (result, other) else (None if None in (result, other) else 1)
        return result

    def exclusive():
        result = conjunction()
        while peek() == "^":
            take()
            other = conjunction()
            result = None if None in (result, other) else result ^ other
        return result

    def disjunction():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            other = exclusive()
            result = 1 if 1 in (result, other) else (None if None in (result, other) else 0)
        return result

    result = disjunction()
    if position[0] != len(tokens):
        raise CheckError(f"unreadable function '{function}'")
    return result


class Design:
    def __init__(self, netlist, cells):
        modules = read_netlist(netlist)
        top = netlist_top(modules)
        self.top = top
        self.ports = {}
        for port, (direction, width) in modules[top]["ports"].items():
            if width is None:
                self.ports[port] = direction
            else:
                for bit in range(min(width), max(width) + 1):
                    self.ports[f"{port}[{bit}]"] = direction
        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        unknown = set()
        for name, master, pins in leaf_instances(modules, top):
            if master not in cells:
                unknown.add(master)
                continue
            self.instances[name] = (master, pins)
            for pin, nets in pins.items():
                library_pin = cells[master]["pins"].get(pin)
                if library_pin is None:
                    raise CheckError(f"{name} connects {pin}, which {master} lacks")
                for net in nets if isinstance(nets, tuple) else (nets,):
                    if net is None:
                        continue
                    if library_pin["direction"] == "output":
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        unknown = {master for master in unknown if not re.match(r"^(TAPCELL|FILLER|DECAP)", master)}
        if unknown:
            raise CheckError(f"no Liberty cell for {', '.join(sorted(unknown)[:4])}")
        for net in modules[top]["assigns"]:
            raise CheckError(f"the netlist assigns {net[0]}, and a final netlist has no assigns")
        self.cells = cells

    def nets(self, instance, pin):
        nets = self.instances[instance][1].get(pin)
        return [net for net in (nets if isinstance(nets, tuple) else (nets,)) if net is not None]

    # What an input pin is to its cell: a synchronous input, an asynchronous one, a clock, or a combinational input
    def role(self, instance, pin):
        master = self.instances[instance][0]
        library = self.cells[master]["pins"]
        if library[pin]["clock"]:
            return "clock"
        types = {arc["type"] for arc in library[pin]["arcs"]}
        if types & SYNC_ARCS:
            return "scan" if pin in SCAN_PINS else "data"
        if types & ASYNC_ARCS:
            return "asynchronous"
        return "logic"

    # Outputs that an input reaches through the cell, combinationally or through a clear or preset
    def through(self, instance, pin):
        outputs = []
        for name, library in self.cells[self.instances[instance][0]]["pins"].items():
            if library["direction"] != "output":
                continue
            for arc in library["arcs"]:
                if pin in arc["related"] and arc["type"] not in EDGE_ARCS and \
                        (arc["type"] in CLEAR_ARCS or arc["type"].startswith("combinational")):
                    outputs.append(name)
                    break
            else:
                if not library["arcs"] and library["function"] and re.search(rf"\b{re.escape(pin)}\b",
                                                                            library["function"]):
                    outputs.append(name)
        return outputs

    # Every net and pin that a change on these nets reaches before a register takes it
    def cone(self, nets, through_clears=True):
        seen = set(nets)
        work = list(nets)
        endpoints = []
        cleared = set()
        while work:
            net = work.pop()
            if net in self.ports and self.ports[net] == "output":
                endpoints.append(("port", net))
            for instance, pin in self.loads.get(net, ()):
                role = self.role(instance, pin)
                if role in ("data", "scan"):
                    endpoints.append((instance, pin))
                    continue
                if role == "clock":
                    continue
                if role == "asynchronous":
                    cleared.add(instance)
                    if not through_clears:
                        continue
                for output in self.through(instance, pin):
                    for next_net in self.nets(instance, output):
                        if next_net not in seen:
                            seen.add(next_net)
                            work.append(next_net)
        return seen, endpoints, cleared

    # Clock ports that reach a register's clock pin
    def clock_of(self, instance):
        clocks = set()
        pins = [pin for pin, library in self.cells[self.instances[instance][0]]["pins"].items() if library["clock"]]
        work = [net for pin in pins for net in self.nets(instance, pin)]
        seen = set(work)
        while work:
            net = work.pop()
            if net in self.ports:
                clocks.add(net)
                continue
            driver = self.drivers.get(net)
            if driver is None:
                continue
            master = self.instances[driver[0]][0]
            inputs = [pin for pin, library in self.cells[master]["pins"].items()
                      if library["direction"] == "input" and self.instances[driver[0]][1].get(pin) is not None]
            clock_inputs = [pin for pin in inputs if self.cells[master]["pins"][pin]["clock"]]
            for pin in clock_inputs or inputs:
                for next_net in self.nets(driver[0], pin):
                    if next_net not in seen:
                        seen.add(next_net)
                        work.append(next_net)
        return clocks

    # Steady values with some ports held, flops unknown unless their clear or preset is on
    def settle(self, held):
        values = dict(held)
        done = set(held)
        sys.setrecursionlimit(100000)

        def value(net):
            if net in done:
                return values.get(net)
            done.add(net)
            if net in ("1'b1", "1'h1"):
                result = 1
            elif net in ("1'b0", "1'h0"):
                result = 0
            else:
                result = None
                driver = self.drivers.get(net)
                if driver is not None:
                    result = output_value(*driver)
            values[net] = result
            return result

        def output_value(instance, pin):
            master, pins = self.instances[instance]
            cell = self.cells[master]
            library = cell["pins"][pin]
            if library["function"] is None:
                return None
            inputs = {}
            for name in re.findall(r"[A-Za-z_][\w\[\]]*", library["function"]):
                if name in cell["pins"] and cell["pins"][name]["direction"] == "input":
                    nets = self.nets(instance, name)
                    inputs[name] = value(nets[0]) if len(nets) == 1 else None
            state = cell["state"]
            if cell["sequential"]:
                if state is None:
                    return None
                stored = {}
                for name in re.findall(r"[A-Za-z_]\w*", " ".join(filter(None, (state["clear"], state["preset"])))):
                    nets = self.nets(instance, name) if name in cell["pins"] else []
                    stored[name] = value(nets[0]) if len(nets) == 1 else None
                clear = evaluate(state["clear"], stored) if state["clear"] else 0
                preset = evaluate(state["preset"], stored) if state["preset"] else 0
                held_state = None
                if clear == 1 and preset == 1:
                    held_state = {"L": 0, "H": 1}.get(state["both"])
                elif clear == 1 and preset == 0:
                    held_state = 0
                elif preset == 1 and clear == 0:
                    held_state = 1
                first, second = (state["variables"] + [None, None])[:2]
                inputs[first] = held_state
                if second:
                    inputs[second] = None if held_state is None else 1 - held_state
            return evaluate(library["function"], inputs)

        return value

    # Output nets of an instance
    def outputs(self, instance):
        cell = self.cells[self.instances[instance][0]]
        return [net for pin, library in cell["pins"].items() if library["direction"] == "output"
                for net in self.nets(instance, pin)]

    # What a flop takes on its next edge with these ports held, tried from either stored value: a constant, its own
    # value, or None where some other register's value or a free input decides
    def next_under(self, instance, held):
        master = self.instances[instance][0]
        cell = self.cells[master]
        state = cell["state"]
        if state is None or not state["next"]:
            return None
        first, second = (state["variables"] + [None, None])[:2]
        results = []
        for stored in (0, 1):
            values = dict(held)
            for pin, library in cell["pins"].items():
                if library["direction"] == "output" and library["function"]:
                    level = evaluate(library["function"], {first: stored, second: 1 - stored})
                    for net in self.nets(instance, pin):
                        values[net] = level
            value = self.settle(values)
            inputs = {}
            for name in re.findall(r"[A-Za-z_]\w*", state["next"]):
                nets = self.nets(instance, name) if name in cell["pins"] else []
                inputs[name] = value(nets[0]) if len(nets) == 1 else None
            results.append(evaluate(state["next"], inputs))
        if results[0] is not None and results[0] == results[1]:
            return "constant"
        if results == [0, 1]:
            return "own"
        return None

    # Whether a load ignores what reaches it while the ports are held: a flop that takes a constant or its own value,
    # or another cell whose pin is held constant
    def ignores(self, instance, pin, held):
        if self.cells[self.instances[instance][0]]["state"] is not None:
            return self.next_under(instance, held) is not None
        value = self.settle(held)
        return None not in [value(net) for net in self.nets(instance, pin)]


def read_bounds(path):
    bounds = []
    ports = []
    for line in open(path):
        match = re.match(r"^settle_bound\s+(\w+)\s+\{([^}]+)\}\s+(\d+)\s*$", line)
        if match:
            bounds.append((match[1], match[2], int(match[3])))
        match = re.match(r"^settle_ports\s+(\w+)\s+\{([^}]+)\}\s+(\d+)\s+(\d+)\s*$", line)
        if match:
            ports += match[2].split()
    return bounds, ports


# Match a Tcl string match pattern against a register name with its escapes removed
def tcl_match(pattern, name):
    expression = ""
    k = 0
    while k < len(pattern):
        character = pattern[k]
        if character == "\\" and k + 1 < len(pattern):
            expression += re.escape(pattern[k + 1])
            k += 2
            continue
        if character == "*":
            expression += ".*"
        elif character == "?":
            expression += "."
        elif character == "[":
            end = pattern.index("]", k)
            expression += "[" + pattern[k + 1:end] + "]"
            k = end
        else:
            expression += re.escape(character)
        k += 1
    return re.fullmatch(expression, name) is not None


# A reset copy is named by the synchronizer instance whose flop drives it
def copy_name(register):
    return re.sub(r"\.stage\[\d+\].*$", "", register)


def main():
    parser = argparse.ArgumentParser(description="List every register whose input an asynchronously asserted reset "
                                                 "copy reaches through logic, and show how each is covered.")
    parser.add_argument("netlist", type=Path, help="final gate netlist")
    parser.add_argument("--bounds", type=Path, default=ROOT / "constraints" / "settle.sdc",
                        help="settling bounds, whose registers count as synchronizer first stages")
    parser.add_argument("--liberty", nargs="*", type=Path, help="Liberty files of every cell and macro")
    parser.add_argument("--resets", default="rst_n,hresetn", help="reset ports, active low, with commas between")
    parser.add_argument("--clocks", default="clk,hclk", help="clock ports, with commas between")
    parser.add_argument("--held", default="scan_mode=0,scan_en=0", help="ports held in functional mode")
    parser.add_argument("--quiet-ports", default="",
                        help="outputs that no neighbor samples while a reset is asserted, as RESET=PORT:PORT, with "
                             "commas between resets and wildcards allowed")
    parser.add_argument("--report", type=Path, help="register list to write")
    arguments = parser.parse_args()

    # Read the cells, the netlist and the bounds
    try:
        liberty = arguments.liberty
        if not liberty:
            liberty = sorted(KIT_LIBRARIES.glob("asap7sc7p5t_*_[LS]*VT_SS_nldm_*.lib*")) + \
                sorted(KIT_LIBRARIES.glob("asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*")) + \
                sorted(KIT_LIBRARIES.glob("fake*.lib"))
            liberty = [path for path in liberty if "_FAKE" not in path.name and "SRAM" not in path.name]
        print(f"reset_copies: reading {len(liberty)} Liberty files", flush=True)
        cells = read_liberty(liberty)
        print(f"reset_copies: reading {arguments.netlist}", flush=True)
        design = Design(arguments.netlist, cells)
        bounds, port_patterns = read_bounds(arguments.bounds)
        if not bounds:
            raise CheckError(f"no settle_bound in {arguments.bounds}")
        settled_ports = set()
        for pattern in port_patterns:
            matches = {port for port, direction in design.ports.items() if direction == "output" and
                       tcl_match(pattern, port)}
            if not matches:
                raise CheckError(f"settle_ports {pattern} in {arguments.bounds} names no output")
            settled_ports |= matches
        resets = arguments.resets.split(",")
        clocks = set(arguments.clocks.split(","))
        held = {}
        for item in arguments.held.split(","):
            port, _, level = item.partition("=")
            held[port] = int(level)
        quiet = {}
        for item in filter(None, arguments.quiet_ports.split(",")):
            reset, _, patterns = item.partition("=")
            quiet[reset] = {port for port, direction in design.ports.items() if direction == "output" and
                            any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns.split(":"))}
        for port in resets + sorted(clocks) + sorted(held):
            if design.ports.get(port) != "input":
                raise CheckError(f"{design.top} has no input {port}")
    except (OSError, CheckError, DesignFileError) as error:
        sys.exit(f"reset_copies: can't read the design: {error} FAIL")
    print(f"reset_copies: {design.top}, {len(design.instances):,} cells, {len(bounds)} settling bounds, "
          f"{len(settled_ports)} outputs with settling time", flush=True)

    # Match each bound to exactly one register
    registers = sorted(name for name, (master, _) in design.instances.items() if cells[master]["sequential"])
    bounded = {}
    for clock, pattern, minimum in bounds:
        matches = [name for name in registers if tcl_match(pattern, name)]
        if len(matches) != 1:
            sys.exit(f"reset_copies: {pattern} matches {len(matches)} registers, one expected FAIL")
        bounded[matches[0]] = (clock, minimum)

    # Follow each reset from its port to the flops that it clears, then each copy from those flops
    rows = []
    for reset in resets:
        _, direct, cleared = design.cone([reset], through_clears=False)
        print(f"reset_copies: {reset} clears {len(cleared)} flops: {', '.join(sorted(cleared))}", flush=True)
        if not cleared:
            print(f"reset_copies: {reset} clears no flop, so it has no asynchronous copy FAIL")
            return 1
        sources = [(reset, [reset], direct)]
        for copy in sorted({copy_name(flop) for flop in cleared}):
            flops = sorted(flop for flop in cleared if copy_name(flop) == copy)
            outputs = [net for flop in flops for pin, library in cells[design.instances[flop][0]]["pins"].items()
                       if library["direction"] == "output" for net in design.nets(flop, pin)]
            _, endpoints, _ = design.cone(outputs)
            sources.append((copy, flops, endpoints))

        # Judge each register that a source reaches at a functional input
        under = {reset: 0, **held}
        for source, flops, endpoints in sources:
            for instance, pin in sorted(set(endpoints)):
                if instance == "port":
                    rows.append({"reset": reset, "source": source, "register": pin, "pin": "", "clock": "",
                                 "class": "quiet port" if pin in quiet.get(reset, ()) else "port"})
                    continue
                row = {"reset": reset, "source": source, "register": instance, "pin": pin,
                       "clock": ",".join(sorted(design.clock_of(instance) & clocks)) or "none"}
                if design.role(instance, pin) == "scan":
                    row["class"] = "scan input"
                elif instance in cleared:
                    row["class"] = "cleared"
                elif instance in bounded:
                    row["class"] = "bounded"
                else:
                    taken = design.next_under(instance, under)
                    row["class"] = {"constant": "held", "own": "kept"}.get(taken, "open")
                rows.append(row)

        # A held or kept register may take an unsettled value on the first edge after the reset reaches it, so each
        # of its loads must ignore it for as long as the reset lasts, or be cleared or bounded. A settling bound
        # leaves out the output ports, so a port that a register reaches needs a settling time of its own in the
        # bounds (settle_ports), unless no neighbor samples it under the reset.
        for row in rows:
            if row["reset"] != reset or row["class"] not in ("held", "kept", "bounded"):
                continue
            _, loads, _ = design.cone(design.outputs(row["register"]))
            unsettled = []
            for instance, pin in sorted(set(loads)):
                if instance == "port":
                    if pin in settled_ports:
                        row.setdefault("ports", []).append(pin)
                    elif pin not in quiet.get(reset, ()):
                        unsettled.append(pin)
                elif row["class"] == "bounded":
                    continue
                elif design.role(instance, pin) == "scan" or instance in bounded or instance in cleared:
                    continue
                elif not design.ignores(instance, pin, under):
                    unsettled.append(f"{instance}/{pin}")
            if unsettled:
                row["class"] = "open"
                row["loads"] = unsettled

    # Write the list
    lines = [f"# Registers whose functional input an asynchronously asserted reset or reset copy reaches through",
             f"# logic, in {arguments.netlist}, against the settling bounds of {arguments.bounds}", "",
             f"{'reset':<8} {'source':<32} {'clock':<5} {'class':<10} register/pin"]
    for row in sorted(rows, key=lambda row: (row["reset"], row["source"], row["clock"], row["class"],
                                             row["register"])):
        where = row["register"] + (f"/{row['pin']}" if row["pin"] else "")
        lines.append(f"{row['reset']:<8} {row['source']:<32} {row['clock']:<5} {row['class']:<10} {where}")
        for load in row.get("loads", [])[:4]:
            lines.append(f"{'':<58} unheld load {load}")
        for port in row.get("ports", []):
            lines.append(f"{'':<58} settled port {port}")
    counts = defaultdict(int)
    for row in rows:
        counts[(row["clock"], row["source"], row["class"])] += 1
    lines += ["", f"{'clock':<5} {'source':<32} {'class':<10} {'count':>5}"]
    for (clock, source, kind), count in sorted(counts.items()):
        lines.append(f"{clock:<5} {source:<32} {kind:<10} {count:5d}")
    text = "\n".join(lines) + "\n"
    if arguments.report:
        arguments.report.parent.mkdir(parents=True, exist_ok=True)
        arguments.report.write_text(text)
        print(f"reset_copies: wrote {arguments.report}")
    print(text, end="")

    # Fail on any register that is neither cleared, held nor bounded
    open_rows = [row for row in rows if row["class"] in ("open", "port")]
    registers = {row["register"] for row in rows if row["class"] not in ("port", "quiet port", "scan input")}
    if open_rows:
        first = open_rows[0]
        print(f"reset_copies: {len(open_rows)} of {len(registers)} registers behind a reset copy neither cleared with "
              f"it, held in reset with their loads nor bounded, first {first['register']} behind {first['source']} "
              f"FAIL")
        return 1
    print(f"reset_copies: each of {len(registers)} registers behind a reset copy is cleared with it, held in reset "
          f"with its loads or bounded PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
