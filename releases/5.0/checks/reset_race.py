# Bus reset against the command crossing, at gate level with routed delays

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path
from types import SimpleNamespace

from design_size import Design, DesignError
from simulation import run_simulator, write_timed_models

CHECKS = Path(__file__).resolve().parent
ROOT = CHECKS.parent
BENCH = CHECKS / "reset_race_tb.sv"
TOP = "reset_race_tb"
SDF_SCRIPT = ROOT / "flow" / "write_sdf.tcl"

NO_FALL = 0x7FFFFFFF

# Shortest hresetn, and the hclk edges from the accepting edge to the cycle in which the bench releases it
RESET_LENGTH = 16000
RELEASE_AFTER_ACCEPT = 7

# Falls, in ps from the take edge, whose reset closes the open capture inputs
GATE_WINDOW = (-700, -120)

# Each corner's delay file and which of its values the simulator takes
CORNERS = {"slow": ("SS", "max"), "fast": ("FF", "min")}

# Field registers: COUNT is as wide as the design's count and resets to its full instance count
COMMANDS = (1, 2)
FIELD_NAMES = ("command", "ratio", "count")


def field_widths(design):
    return (2, 8, design.count_bits)


def reset_fields(design):
    return (0, 24, design.instances)

# Cells that have no timing arc, so that no delay file names them
UNTIMED_CELLS = {"TIEHIx1_ASAP7_75t_L": "tie cell, no timing arc", "TIELOx1_ASAP7_75t_L": "tie cell, no timing arc",
                 "TIEHIx1_ASAP7_75t_SL": "tie cell, no timing arc", "TIELOx1_ASAP7_75t_SL": "tie cell, no timing arc"}

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
SDF_INSTANCE = re.compile(r"^\s*\(INSTANCE\s*(.*?)\)\s*$")

BEGIN = re.compile(r"^reset_race: phase (\d+) trials (\d+) clk (\d+) hclk (\d+) stretch (\d+)$")
BEFORE = re.compile(r"^reset_race: before (\d+) valid (\S) command (\S+) ratio (\S+) count (\S+) hready (\S)$")
TRIAL = re.compile(r"^reset_race: trial (\d+) offset (-?\d+) fall (-?\d+) accept (\d+) toggle (\S) (\S) "
                   r"fields (\S+) (\S+) (\S+)$")
START = re.compile(r"^reset_race: start (\d+) at (\d+) valid (\S) command (\S+) ratio (\S+) count (\S+)$")
EVENTS = re.compile(r"^reset_race: events (\d+) clk_bus_reset (-?\d+) hclk_bus_reset (-?\d+) valid_d (-?\d+) "
                    r"field_d (-?\d+) (-?\d+) hclk_d (-?\d+)$")
LATENCY = re.compile(r"^reset_race: latency clk (-?\d+) (-?\d+) hclk (-?\d+) (-?\d+)$")
DONE = re.compile(r"^reset_race: done (\d+)$")
ANNOTATION = re.compile(r"^simulate: sdf cells (\d+) of (\d+) matched, (\d+) not found, (\d+) of other type; "
                        r"delays (\d+) of (\d+); wires (\d+) of (\d+), (\d+) unresolved; checks (\d+) of (\d+); "
                        r"parse errors (\d+)$")
VIOLATIONS = re.compile(r"^simulate: timing violations (\d+) on (\d+) instances$")
CREATE_CLOCK = re.compile(r"^create_clock\s+-name\s+(\w+)\s+-period\s+([\d.]+)\s+\[get_ports\s+\{?(\w+)\}?\]$")
DELAY_LINE = re.compile(r"^delay (\w+) (min|max) (\d+) (-?[\d.]+) (-?[\d.]+)(?: through (-?[\d.]+) (-?[\d.]+))?$")


class CheckError(Exception):
    pass


def say(message):
    print(f"reset_race: {message}", flush=True)


# Registers under watch, by their names in the netlist, below the design's core
def find_registers(cells, design):
    core = re.escape(design.prefix)

    def one(pattern):
        found = [name for name, cell in cells.items() if re.fullmatch(core + pattern, name)
                 and re.match(r"S?DFF?", cell)]
        if len(found) != 1:
            raise CheckError(f"{len(found)} registers match {design.prefix}{pattern} in the netlist")
        return found[0]

    clk_side = [one(r"u_command_crossing\.command_valid\$\S*")]
    hclk_side = []
    for field, width in zip(FIELD_NAMES, field_widths(design)):
        for bit in range(width):
            clk_side.append(one(rf"u_command_crossing\.{field}\[{bit}\]\$\S*"))
            hclk_side.append(one(rf"u_ahb_registers\.{field}\[{bit}\]\$\S*"))

        # Refuse a netlist of a larger design
        wider = re.compile(rf"{core}u_(command_crossing|ahb_registers)\.{field}\[{width}\]\$\S*")
        extra = [name for name in cells if wider.fullmatch(name)]
        if extra:
            raise CheckError(f"{extra[0]} is wider than the design's {width}-bit {field} field")

    others = {
        "clk_bus_reset_n": one(r"u_clk_bus_reset\.stage\[1\]\$\S*"),
        "hclk_bus_reset_n": one(r"u_hclk_bus_reset\.stage\[1\]\$\S*"),
        "request_toggle": one(r"u_command_crossing\.request_toggle\$\S*"),
    }
    first_stages = sorted(name for name, cell in cells.items() if re.match(r"S?DFF?", cell) and (
        re.fullmatch(rf"{core}\S*\.first_stage\$\S*", name) or re.fullmatch(rf"{core}u_\w+_reset\.stage\[0\]\$\S*",
                                                                              name)))
    if not first_stages:
        raise CheckError("no synchronizer first stage in the netlist")
    return clk_side, hclk_side, others, first_stages


def read_netlist(path):
    cells = {}
    modules = []
    for match in INSTANCE.finditer(path.read_text()):
        if match.group(1) != "module":
            cells[match.group(2).lstrip("\\")] = match.group(1)
        else:
            modules.append(match.group(2))
    return cells, modules


# Clock periods of the layout's functional constraints, in whole ps
def read_clock_periods(path):
    periods = {}
    for line in path.read_text().splitlines():
        if not line.startswith("create_clock"):
            continue
        match = CREATE_CLOCK.match(line.strip())
        if not match:
            raise CheckError(f"unparsed clock in {path}: {line}")
        name, period, port = match.groups()
        if name in periods or name != port:
            raise CheckError(f"clock {name} defined twice or on port {port} in {path}")
        if float(period) != int(float(period)):
            raise CheckError(f"clock {name} has a period of {period} ps in {path}, not a whole number of ps")
        periods[name] = int(float(period))
    missing = [name for name in ("clk", "hclk") if name not in periods]
    if missing:
        raise CheckError(f"no clock {', '.join(missing)} in {path}")
    return periods["clk"], periods["hclk"]


# Write the probe module, which reads the watched registers' pins by hierarchical names
# Every register is a flop with an inverted output, so the probe inverts QN back to the register's value. The first
# stage of each synchronizer keeps its notifier at rest: a violation there takes the old or the new value, as the
# second stage does in silicon, instead of an unknown that would run through the synchronizer.
def write_probes(path, clk_side, hclk_side, others, first_stages):
    def pin(name, port):
        return f"reset_race_tb.dut.\\{name} .{port}"

    lines = ["// Probes of the reset race bench, generated by checks/reset_race.py", "",
             "module reset_race_probes (",
             f"  output wire [{len(clk_side) - 1}:0] clk_q,",
             f"  output wire [{len(clk_side) - 1}:0] clk_d,",
             f"  output wire [{len(clk_side) - 1}:0] clk_pin,",
             f"  output wire [{len(hclk_side) - 1}:0] hclk_q,",
             f"  output wire [{len(hclk_side) - 1}:0] hclk_d,",
             f"  output wire [{len(hclk_side) - 1}:0] hclk_pin,",
             "  output wire clk_bus_reset_n,",
             "  output wire hclk_bus_reset_n,",
             "  output wire request_toggle",
             ");", ""]
    for bus, names in (("clk", clk_side), ("hclk", hclk_side)):
        for index, name in enumerate(names):
            lines.append(f"  assign {bus}_q[{index}] = ~{pin(name, 'QN')};")
            lines.append(f"  assign {bus}_d[{index}] = {pin(name, 'D')};")
            lines.append(f"  assign {bus}_pin[{index}] = {pin(name, 'CLK')};")
    for signal, name in others.items():
        lines.append(f"  assign {signal} = ~{pin(name, 'QN')};")
    lines += ["", "  initial begin"]
    lines += [f"    force {pin(name, 'notifier')} = 1'b0;" for name in first_stages]
    lines += ["  end", "", "endmodule", ""]
    path.write_text("\n".join(lines))


# Field values of each trial: neighbours differ in every field and in at least four bits of ratio and count, and
# no value is a reset value
def trial_values(index):
    odd = index % 2
    command = COMMANDS[odd]
    ratio = (0xA0 if odd else 0x50) | (index % 16)
    count = (0x140 if odd else 0x0A0) | ((index // 16) % 32)
    return command, ratio, count


def write_settings(path, phase, offsets, clk_period, hclk_period):
    values = [trial_values(index) for index in range(len(offsets))]

    def array(items):
        return ", ".join(str(item) for item in items)

    path.write_text("// Reset race trials, generated by checks/reset_race.py\n\n"
                    "package reset_race_settings;\n"
                    f"  localparam int CLK_PERIOD = {clk_period};\n"
                    f"  localparam int HCLK_PERIOD = {hclk_period};\n"
                    f"  localparam int PHASE = {phase};\n"
                    f"  localparam int TRIALS = {len(offsets)};\n"
                    f"  localparam int OFFSET [TRIALS] = '{{{array(offsets)}}};\n"
                    f"  localparam int COMMAND_VALUE [TRIALS] = '{{{array(v[0] for v in values)}}};\n"
                    f"  localparam int RATIO_VALUE [TRIALS] = '{{{array(v[1] for v in values)}}};\n"
                    f"  localparam int COUNT_VALUE [TRIALS] = '{{{array(v[2] for v in values)}}};\n"
                    "endpackage\n")


# Delay files and the timer's race delays, written by the router where missing
def write_delays(results, work, router, corner):
    sdf = work / f"6_final_{corner}.sdf"
    report = work / f"6_final_{corner}_delays.txt"
    inputs = [results / "6_final.odb", results / f"6_final_{corner}.spef", results / "6_final_func.sdc", SDF_SCRIPT]
    if sdf.exists() and report.exists() and all(sdf.stat().st_mtime >= path.stat().st_mtime for path in inputs):
        say(f"{corner}: delays of {sdf} are up to date")
        return sdf, report
    if not router:
        raise CheckError(f"no delay file {sdf} and no router command to write it (give --router)")
    missing = [name for name in ("TECH_LEF", "CELL_LEFS", "MACRO_LEFS", f"{corner.upper()}_LIBRARIES",
                                 "MACRO_LIBRARIES") if not os.environ.get(name)]
    if missing:
        raise CheckError(f"the router needs {', '.join(missing)} from the build's settings (run from make)")
    log = work / f"6_final_{corner}_sdf.log"
    environment = dict(os.environ, RESULTS_DIR=str(results), SDF_CORNER=corner, SDF_FILE=str(sdf),
                       SDF_REPORT=str(report), THREADS=os.environ.get("THREADS", "4"))
    say(f"{corner}: writing {sdf} from the final database, log in {log}")
    for path in (sdf, report):
        path.unlink(missing_ok=True)
    command = shlex.split(router) + ["-log", str(log), str(SDF_SCRIPT)]
    result = subprocess.run(command, env=environment, cwd=ROOT, stdin=subprocess.DEVNULL, capture_output=True,
                            text=True, timeout=600)
    if result.returncode != 0 or not sdf.exists() or not report.exists():
        raise CheckError(f"the router exited {result.returncode} without {sdf.name} and its report, see {log}")
    return sdf, report


# Copy a delay file with more delay on chosen rows
# These are the bad inputs of the check's own test: one holds the clk side open longer after hresetn falls, the other
# lets command_valid decide later than the field enables close.
def edit_delays(sdf, output, edits):
    triple = re.compile(r"\((-?[\d.]+)::(-?[\d.]+)\)")
    instance = None
    counts = [0] * len(edits)
    with open(sdf) as source, open(output, "w") as target:
        for line in source:
            match = SDF_INSTANCE.match(line)
            if match:
                instance = match.group(1).replace("\\", "")
            for index, (row, extra) in enumerate(edits):
                if row(instance, line):
                    line = triple.sub(lambda values: f"({float(values.group(1)) + extra:.3f}::"
                                                     f"{float(values.group(2)) + extra:.3f})", line)
                    counts[index] += 1
            target.write(line)
    return counts


def read_delay_report(path):
    delays = {}
    for line in path.read_text().splitlines():
        match = DELAY_LINE.match(line)
        absent = re.match(r"^delay (\w+) (min|max) none$", line)
        if absent:
            delays[(absent.group(1), absent.group(2))] = None
            continue
        if not match:
            raise CheckError(f"unparsed line in {path}: {line}")
        name, side = match.group(1), match.group(2)
        delays[(name, side)] = [float(value) if value is not None else None for value in match.groups()[3:]]
    return delays


# Account for every netlist cell: each one named in the delay file, or a cell without a timing arc
def check_coverage(cells, sdf):
    named = set()
    with open(sdf) as stream:
        for line in stream:
            match = SDF_INSTANCE.match(line)
            if match:
                named.add(match.group(1).replace("\\", ""))
    unnamed = {name: cell for name, cell in cells.items() if name not in named}
    untimed = {}
    for name, cell in unnamed.items():
        if cell not in UNTIMED_CELLS:
            raise CheckError(f"{name} ({cell}) has no row in {sdf.name}")
        untimed[cell] = untimed.get(cell, 0) + 1
    return untimed, len(named - {""})


# Name of an instance as the delay file writes it
def sdf_name(name):
    return re.escape(re.sub(r"([.\[\]$])", r"\\\1", name))


def decode(bits):
    return None if re.search(r"[^01]", bits) else int(bits, 2)


class Job:
    def __init__(self, corner, phase, offsets, stage):
        self.corner = corner
        self.phase = phase
        self.offsets = [NO_FALL] + sorted(offsets) + [NO_FALL]
        self.name = f"{corner}_phase{phase:03d}_{stage}"
        self.trials = {}
        self.latency = None
        self.violations = None
        self.annotation = None
        self.stretch = None
        self.seconds = 0.0


# Read a run's log into its trials, refusing anything that is not understood
def read_run(context, job, lines, status, seconds):
    if status is None:
        raise CheckError(f"{job.name}: the simulator timed out after {context.timeout} s")
    errors = [line.strip() for line in lines if line.startswith("ERROR") or ": error: " in line]
    if status != 0 or errors:
        first = f", first: {errors[0]}" if errors else ""
        raise CheckError(f"{job.name}: the simulator exited {status} after {seconds:.0f} s{first}")
    annotated = False
    done = None
    for line in (line.rstrip("\n") for line in lines):
        if line.startswith("simulate: "):
            match = ANNOTATION.match(line)
            violations = VIOLATIONS.match(line)
            if match:
                figures = [int(value) for value in match.groups()]
                cells, total, not_found, other = figures[0:4]
                delays, delay_rows, wires, wire_rows, unresolved, checks, check_rows, parse_errors = figures[4:]
                if (cells != total or not_found or other or delays != delay_rows or wires != wire_rows or unresolved
                        or checks != check_rows or parse_errors):
                    raise CheckError(f"{job.name}: the delay file is not wholly annotated: {line[10:]}")
                annotated = True
                job.annotation = line[len("simulate: sdf "):]
            elif violations:
                job.violations = (int(violations.group(1)), int(violations.group(2)))
            else:
                raise CheckError(f"{job.name}: {line}")
            continue
        if not line.startswith("reset_race: "):
            continue
        for pattern in (BEGIN, BEFORE, TRIAL, START, EVENTS, LATENCY, DONE):
            match = pattern.match(line)
            if match:
                break
        else:
            raise CheckError(f"{job.name}: unparsed line: {line}")
        values = match.groups()
        if pattern is BEGIN:
            ran = tuple(int(value) for value in values[:4])
            if ran != (job.phase, len(job.offsets), context.clk_period, context.hclk_period):
                raise CheckError(f"{job.name}: the bench ran phase {ran[0]} with {ran[1]} trials, clk {ran[2]} ps and "
                                 f"hclk {ran[3]} ps")
            job.stretch = int(values[4])
            continue
        if pattern is LATENCY:
            job.latency = tuple(int(value) for value in values)
            continue
        if pattern is DONE:
            done = int(values[0])
            continue
        trial = job.trials.setdefault(int(values[0]), {"starts": []})
        if pattern is BEFORE:
            trial["before"] = tuple(decode(bits) for bits in values[2:5])
        elif pattern is TRIAL:
            offset = int(values[1])
            trial["offset"] = None if job.offsets[int(values[0])] == NO_FALL else offset
            trial["fall"] = int(values[2])
            trial["accept"] = int(values[3])
            trial["toggled"] = values[4] != values[5]
        elif pattern is START:
            trial["starts"].append((int(values[1]), values[2], values[3], values[4], values[5]))
        elif pattern is EVENTS:
            trial["events"] = dict(zip(("clk_bus_reset", "hclk_bus_reset", "valid_d", "field_first", "field_last",
                                        "hclk_d"), (int(value) for value in values[1:])))
    if not annotated:
        raise CheckError(f"{job.name}: no annotation summary in the log")
    if done != len(job.offsets) or job.latency is None:
        raise CheckError(f"{job.name}: the bench stopped after {len(job.trials)} of {len(job.offsets)} trials")
    for index in range(len(job.offsets)):
        trial = job.trials.get(index)
        if not trial or not all(key in trial for key in ("before", "offset", "events")):
            raise CheckError(f"{job.name}: trial {index} is incomplete in the log")
        trial["expected"] = trial_values(index)
        trial["resets"] = context.reset_fields


# Judge one trial from the cycles in which command_valid was 1 or X
def judge(trial):
    starts = trial["starts"]
    if not starts:
        return "dropped", ""
    details = []
    kinds = set()
    for _, valid, *bits in starts:
        fields = tuple(decode(value) for value in bits)
        if fields == trial["expected"]:
            kinds.add("taken, valid X" if valid != "1" else "taken")
            continue
        described = []
        for name, value, expected, reset, before, raw in zip(FIELD_NAMES, fields, trial["expected"], trial["resets"],
                                                              trial["before"], bits):
            if value == expected:
                continue
            if value is None:
                described.append(f"{name} {raw}")
            else:
                origin = "reset value" if value == reset else "old value" if value == before else "other value"
                described.append(f"{name} {value} ({origin}, written {expected})")
        kinds.add("X" if any(value is None for value in fields) else "WRONG")
        details.append(f"valid {valid}: " + ", ".join(described))
    if len(starts) > 1:
        return "STARTED TWICE", f"{len(starts)} cycles with command_valid 1 or X" + (
            f"; {'; '.join(details)}" if details else "")
    kind = kinds.pop()
    return kind, "; ".join(details)


FAILING = ("X", "WRONG", "STARTED TWICE")


# Place the take edge from the trials without a reset, which must start the command once with its fields
def take_edge(job, clk_period):
    edges = []
    for index, trial in job.trials.items():
        if trial["offset"] is not None:
            continue
        kind, detail = judge(trial)
        if kind != "taken" or not trial["toggled"]:
            raise CheckError(f"{job.name}: trial {index} without a reset gave {kind} {detail}".rstrip())
        edges.append(trial["starts"][0][0] - clk_period - trial["accept"])
    if len(set(edges)) != 1:
        raise CheckError(f"{job.name}: the trials without a reset took the command at {edges} ps from the accepting "
                         f"edge")
    return edges[0]


def run_job(context, job):
    folder = context.work / "runs" / job.name
    folder.mkdir(parents=True, exist_ok=True)
    settings = folder / "settings.sv"
    write_settings(settings, job.phase, job.offsets, context.clk_period, context.hclk_period)
    file_list = folder / "files.f"
    files = context.models + context.macros + [context.netlist, context.probes, context.package, settings, BENCH]
    file_list.write_text("".join(f"{path.resolve()}\n" for path in files)
                         + "".join(f"{option}\n" for option in context.design.defines_for()))
    command = shlex.split(context.simulate) + [
        "--gates", "--timing", "--sdf", str(context.sdf[job.corner].resolve()), "--sdf-scope", f"{TOP}.dut",
        "--sdf-delay", CORNERS[job.corner][1], TOP, str(file_list.resolve())]
    lines = []
    status, seconds = run_simulator(command, folder / "simulation.log", context.timeout, lines.append)
    job.seconds = seconds
    read_run(context, job, lines, status, seconds)
    job.take = take_edge(job, context.clk_period)
    return job


# Run a batch of jobs side by side and merge their trials by corner and phase
def run_batch(context, jobs, results, label):
    started = time.monotonic()
    trials = sum(len(job.offsets) for job in jobs)
    say(f"{label}: {len(jobs)} runs, {trials} trials, {context.jobs} at a time")
    failures = []
    with ThreadPoolExecutor(max_workers=context.jobs) as pool:
        futures = [pool.submit(run_job, context, job) for job in jobs]
        for job, future in zip(jobs, futures):
            try:
                future.result()
            except CheckError as error:
                failures.append(str(error))
                continue
            except Exception as error:
                failures.append(f"{job.name}: {type(error).__name__}: {error}")
                continue
            if job.corner not in context.annotation:
                context.annotation[job.corner] = job.annotation
                say(f"{job.corner}: annotation of {context.sdf[job.corner].name}: {job.annotation}")
            if context.stretch is None:
                context.stretch = job.stretch
                if job.stretch:
                    say(f"one hclk cycle of each trial's reset is {job.stretch} ps longer, so that every trial starts "
                        f"a whole number of clk periods after the one before")
            phase = results.setdefault(job.corner, {}).setdefault(job.phase, {"take": job.take, "trials": {},
                                                                                "latency": job.latency,
                                                                                "violations": 0})
            if phase["take"] != job.take:
                failures.append(f"{job.name}: took the command at {job.take} ps, an earlier run at {phase['take']} ps")
            phase["violations"] += job.violations[0] if job.violations else 0
            for index, trial in job.trials.items():
                if trial["offset"] is not None:
                    phase["trials"][trial["offset"]] = (*judge(trial), trial)
    if failures:
        raise CheckError(f"{len(failures)} of {len(jobs)} runs failed, first: {failures[0]}")
    say(f"{label}: done in {time.monotonic() - started:.0f} s, {sum(job.seconds for job in jobs):.0f} s of simulator "
        f"runs")


def coarse_offsets(context):
    return list(range(-context.before, context.after + 1, context.coarse))


# Place fine trials between neighbours of different outcome, counting every failing kind as one
def fine_offsets(context, phase):
    offsets = sorted(phase["trials"])
    kinds = ["failing" if phase["trials"][offset][0] in FAILING else phase["trials"][offset][0] for offset in offsets]
    wanted = set()
    for left, right, left_kind, right_kind in zip(offsets, offsets[1:], kinds, kinds[1:]):
        if left_kind != right_kind and right - left > context.fine:
            wanted.update(range(left + context.fine, right, context.fine))
    return sorted(wanted - set(offsets))


def failing_phases(results, corner):
    return {phase for phase, data in results.get(corner, {}).items()
            if any(kind in FAILING for kind, _, _ in data["trials"].values())}


# Sweep coarse and then fine for the given phases of each corner
def sweep(context, results, phases_by_corner, label, stage):
    jobs = [Job(corner, phase, coarse_offsets(context), f"{stage}coarse")
            for corner, phases in phases_by_corner.items() for phase in phases]
    run_batch(context, jobs, results, f"{label}coarse sweep, step {context.coarse} ps")

    # Check that each phase's sweep spans its transfer with a clk cycle either side
    for job in jobs:
        take = results[job.corner][job.phase]["take"]
        if context.before < context.clk_period or context.after < take + context.clk_period:
            raise CheckError(f"{job.name}: the offsets {-context.before} to {context.after} ps do not span the "
                             f"transfer to the take edge at {take} ps with a clk cycle either side")

    jobs = []
    for corner, phases in phases_by_corner.items():
        for phase in phases:
            offsets = fine_offsets(context, results[corner][phase])
            if offsets:
                jobs.append(Job(corner, phase, offsets, f"{stage}fine"))
    if jobs:
        run_batch(context, jobs, results, f"{label}fine sweep, step {context.fine} ps")


# Add phases between neighbours of which one fails and the other does not
def refine_phases(context, results, phases):
    added = {}
    for corner in context.corners:
        failing = failing_phases(results, corner)
        if not failing or len(failing) == len(phases):
            continue
        ring = phases + [phases[0] + context.clk_period]
        for left, right in zip(ring, ring[1:]):
            if (left in failing) != ((right % context.clk_period) in failing):
                for part in range(1, context.phase_split):
                    phase = (left + (right - left) * part // context.phase_split) % context.clk_period
                    if phase not in results[corner]:
                        added.setdefault(corner, set()).add(phase)
    return {corner: sorted(phases) for corner, phases in added.items()}


def describe_kinds(kinds):
    counts = {}
    for kind in kinds:
        counts[kind] = counts.get(kind, 0) + 1
    return ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))


# Print one table a corner: each run of equal outcomes along the offsets of each phase
def outcome_table(corner, data, stream, limit):
    rows = [("phase", "from accept", "from take", "outcome", "trials")]
    for phase in sorted(data):
        take = data[phase]["take"]
        offsets = sorted(data[phase]["trials"])
        runs = []
        for offset in offsets:
            kind, detail, _ = data[phase]["trials"][offset]
            label = f"{kind}: {detail}" if kind in FAILING and limit is None else kind
            if runs and runs[-1][2] == label:
                runs[-1][1] = offset
                runs[-1][3] += 1
            else:
                runs.append([offset, offset, label, 1])
        for first, last, label, count in runs:
            rows.append((f"{phase}", f"{first} to {last}", f"{first - take} to {last - take}", label, f"{count}"))
    widths = [max(len(row[column]) for row in rows[:]) for column in range(4)]
    print(f"\nreset_race: {corner} corner ({CORNERS[corner][0]}, {CORNERS[corner][1]} delays), offsets of the hresetn "
          f"fall in ps from the hclk edge that accepts COMMAND and from the clk edge that takes it", file=stream)
    for row in rows:
        print("  " + "  ".join(value.ljust(width) for value, width in zip(row[:4], widths)) + "  " + row[4],
              file=stream)


def summarize_windows(data):
    summary = {"last_dropped": [], "first_taken": [], "valid_x": [], "failing": []}
    for phase, values in sorted(data.items()):
        take = values["take"]
        relative = {offset - take: values["trials"][offset] for offset in values["trials"]}
        dropped = [offset for offset, entry in relative.items() if entry[0] == "dropped"]
        last_dropped = max(dropped) if dropped else None
        taken = [offset for offset, entry in relative.items()
                 if entry[0] == "taken" and (last_dropped is None or offset > last_dropped)]
        summary["last_dropped"].append((last_dropped, phase))
        summary["first_taken"].append((min(taken) if taken else None, phase))
        summary["valid_x"] += [(offset, phase) for offset, entry in relative.items() if entry[0] == "taken, valid X"]
        summary["failing"] += [(offset, phase, offset + take, entry[0], entry[1])
                               for offset, entry in relative.items() if entry[0] in FAILING]
    return summary


def span(entries):
    values = [value for value, _ in entries if value is not None]
    return (min(values), max(values)) if values else None


# Setup, hold and clock-to-output of the watched registers, from their rows in the delay file
def read_register_rows(sdf, names, side):
    wanted = {name: {"setup": [], "hold": [], "output": []} for name in names}
    pick = -1 if side == "max" else 0
    current = None
    triple = re.compile(r"\((-?[\d.]*)::(-?[\d.]*)\)")
    with open(sdf) as stream:
        for line in stream:
            match = SDF_INSTANCE.match(line)
            if match:
                current = wanted.get(match.group(1).replace("\\", ""))
                continue
            if current is None:
                continue
            stripped = line.strip()
            if stripped.startswith("(SETUP (posedge D)") or stripped.startswith("(SETUP (negedge D)"):
                current["setup"].append(float(triple.findall(stripped)[-1][pick]))
            elif stripped.startswith("(HOLD (posedge D)") or stripped.startswith("(HOLD (negedge D)"):
                current["hold"].append(float(triple.findall(stripped)[-1][pick]))
            elif stripped.startswith("(IOPATH CLK QN"):
                current["output"] += [float(values[pick]) for values in triple.findall(stripped) if values[pick]]
    for name, rows in wanted.items():
        if not all(rows.values()):
            raise CheckError(f"no setup, hold or clock-to-output row for {name} in {sdf.name}")
    return wanted


# Bring the figures of a corner together and derive the two orderings that keep the start right
def corner_delays(context, corner, data):
    side = CORNERS[corner][1]
    timer = context.delay_reports[corner]
    rows = read_register_rows(context.sdf[corner], context.clk_side + context.hclk_side, side)
    valid_rows = rows[context.clk_side[0]]
    field_rows = [rows[name] for name in context.clk_side[1:]]
    hclk_rows = [rows[name] for name in context.hclk_side]

    def pick(name, chosen, low):
        values = timer[(name, chosen)]
        if values is None:
            return None
        return values[0] if low else values[1]

    figures = {
        "valid_setup": max(valid_rows["setup"]), "valid_hold": max(valid_rows["hold"]),
        "field_setup": max(max(row["setup"]) for row in field_rows),
        "field_hold": max(max(row["hold"]) for row in field_rows),
        "hclk_setup": max(max(row["setup"]) for row in hclk_rows),
        "hclk_hold": max(max(row["hold"]) for row in hclk_rows),
        "hclk_output": (min(min(row["output"]) for row in hclk_rows), max(max(row["output"]) for row in hclk_rows)),
    }
    latencies = [phase["latency"] for phase in data.values()]
    figures["clk_latency"] = (min(value[0] for value in latencies), max(value[1] for value in latencies))
    figures["hclk_latency"] = (min(value[2] for value in latencies), max(value[3] for value in latencies))
    skew = figures["clk_latency"][1] - figures["clk_latency"][0]

    # Order 1: every field enable closes after command_valid has decided
    # Order 2: no reset or unknown field value from hclk reaches a field input before command_valid has decided
    # Where hresetn has no path to the field inputs, the order needs no margin, which stands as None.
    margins = {}
    for label, early, late in (("as simulated", side, side), ("early against late", "min", "max")):
        valid_gate = pick("hresetn_to_valid_d", late, False) + context.late_gate + context.late_valid_gate
        field_gate = pick("hresetn_to_clk_field_d", early, True)
        hclk_clear = pick("hresetn_to_hclk_field_d", early, True)
        crossing = pick("hclk_field_to_clk_field_d", early, True)
        first = second = None
        if field_gate is not None:
            first = field_gate + context.late_gate - valid_gate - skew - figures["field_hold"] - figures["valid_setup"]
        if hclk_clear is not None:
            second = (hclk_clear - figures["hclk_hold"] + figures["hclk_output"][0] + crossing - figures["field_hold"]
                      - skew - valid_gate - figures["valid_setup"])
        margins[label] = (first, second)

    # The hclk fields change only on hclk edges, and the first one after the accepting edge may come after the take
    # edge. How far after it do its values reach the clk field inputs, past their hold window?
    latest_take = max(phase["take"] for phase in data.values())
    crossing = timer[("hclk_field_to_clk_field_d", side)][0]
    margins["next hclk edge"] = (context.hclk_period - latest_take + figures["hclk_latency"][0]
                                 + figures["hclk_output"][0] + crossing - figures["clk_latency"][1]
                                 - figures["field_hold"], latest_take)

    # Take the closing of the capture inputs only from falls in the cycle before the take edge, where the inputs
    # are open and close through the reset alone, and the clearing of the hclk fields only from falls after the bus
    # has gone quiet and before the next hclk edge
    quiet_bus = (context.hclk_period // 2 + 200, context.hclk_period - 700)
    measured = {}
    for key in ("clk_bus_reset", "hclk_bus_reset", "valid_d", "field_first", "field_last", "hclk_d"):
        values = []
        for phase in data.values():
            for offset, (_, _, trial) in phase["trials"].items():
                events = trial["events"]
                if events[key] < 0:
                    continue
                if key in ("valid_d", "field_first", "field_last") and not (
                        GATE_WINDOW[0] <= offset - phase["take"] <= GATE_WINDOW[1]):
                    continue
                if key == "hclk_d" and not quiet_bus[0] <= offset <= quiet_bus[1]:
                    continue
                values.append(events[key] - trial["fall"])
        measured[key] = (min(values), max(values), len(values)) if values else None
    return figures, margins, measured, side


def report_corner(context, corner, data, stream, limit):
    outcome_table(corner, data, stream, limit)
    summary = summarize_windows(data)
    kinds = [entry[0] for phase in data.values() for entry in phase["trials"].values()]
    trials = len(kinds)
    print(f"\nreset_race: {corner}: {trials} trials over {len(data)} phases: {describe_kinds(kinds)}", file=stream)
    dropped = span(summary["last_dropped"])
    taken = span(summary["first_taken"])
    valid_x = span(summary["valid_x"])
    if dropped and taken:
        print(f"reset_race: {corner}: the last dropped fall lies {dropped[0]} to {dropped[1]} ps from the take edge "
              f"over the phases, the first clean take {taken[0]} to {taken[1]} ps", file=stream)
    if valid_x:
        print(f"reset_race: {corner}: command_valid unknown with the written fields for falls {valid_x[0]} to "
              f"{valid_x[1]} ps from the take edge ({len(summary['valid_x'])} trials)", file=stream)
    failing = sorted(summary["failing"], key=lambda entry: (entry[1], entry[0]))
    for relative, phase, offset, kind, detail in failing[:limit]:
        print(f"reset_race: {corner}: FAILING phase {phase} fall {offset} ps from accept, {relative} ps from take: "
              f"{kind}: {detail}", file=stream)
    if limit is not None and len(failing) > limit:
        print(f"reset_race: {corner}: {len(failing) - limit} more failing trials in the report", file=stream)
    if summary["failing"]:
        low = min(entry[0] for entry in summary["failing"])
        high = max(entry[0] for entry in summary["failing"])
        phases = sorted({entry[1] for entry in summary["failing"]})
        width = high - low + context.fine
        print(f"reset_race: {corner}: failing window {low} to {high} ps from the take edge ({width} "
              f"ps wide at the fine step), at phases {', '.join(str(phase) for phase in phases)}", file=stream)

    figures, margins, measured, side = corner_delays(context, corner, data)
    timer = context.delay_reports[corner]
    print(f"\nreset_race: {corner}: delays in ps (timer on the delay file's rows, {side} side, and as measured in the "
          f"simulation from the hresetn fall)", file=stream)
    if context.late_gate or context.late_valid_gate:
        print(f"  the simulated file and the margins have {context.late_gate} ps more from hresetn to clk_bus_reset_n "
              f"and {context.late_valid_gate} ps more into command_valid than the timer's figures", file=stream)

    def timer_line(name, label):
        values = timer[(name, side)]
        if values is None:
            return f"  {label}: no path"
        through = ""
        if values[2] is not None:
            through = f", through the synchronizer output {values[2]:.1f} to {values[3]:.1f}"
        return f"  {label}: {values[0]:.1f} to {values[1]:.1f}{through}"

    print(timer_line("hresetn_to_valid_d", "hresetn to the command_valid input (capture gate)"), file=stream)
    print(timer_line("hresetn_to_clk_field_d", "hresetn to the clk field inputs (capture enables)"), file=stream)
    print(timer_line("hresetn_to_hclk_field_d", "hresetn to the hclk field inputs (hrst_n clear)"), file=stream)
    print(timer_line("hclk_field_to_clk_field_d", "hclk field outputs to the clk field inputs"), file=stream)
    print(f"  hclk field clock to output: {figures['hclk_output'][0]:.1f} to {figures['hclk_output'][1]:.1f}",
          file=stream)
    print(f"  setup and hold: command_valid {figures['valid_setup']:.1f} and {figures['valid_hold']:.1f}, clk fields "
          f"{figures['field_setup']:.1f} and {figures['field_hold']:.1f}, hclk fields {figures['hclk_setup']:.1f} "
          f"and {figures['hclk_hold']:.1f} (largest rows)", file=stream)
    print(f"  clock arrival from the pin, simulated: clk {figures['clk_latency'][0]} to {figures['clk_latency'][1]} at "
          f"the {len(context.clk_side)} clk registers, hclk {figures['hclk_latency'][0]} to "
          f"{figures['hclk_latency'][1]} at the {len(context.hclk_side)} hclk fields", file=stream)
    names = {"clk_bus_reset": "clk_bus_reset_n at its synchronizer", "hclk_bus_reset": "hclk_bus_reset_n at its "
             "synchronizer", "valid_d": "command_valid input closed", "field_first": "first clk field input closed",
             "field_last": "last clk field input settled", "hclk_d": "first hclk field input cleared"}
    for key, label in names.items():
        value = measured[key]
        text = f"{value[0]} to {value[1]} ({value[2]} trials)" if value else "not seen"
        print(f"  simulated, hresetn to {label}: {text}", file=stream)
    spacing, latest_take = margins.pop("next hclk edge")
    def margin(value):
        return "needs no margin, since hresetn has no path there" if value is None else f"by {value:.1f}"

    for label, (first, second) in margins.items():
        print(f"  margins {label}: (1) every field enable closes after command_valid decides, {margin(first)}; (2) an "
              f"hclk field cleared on the first hclk edge that sees hrst_n low reaches the clk inputs after "
              f"command_valid decides, {margin(second)}", file=stream)
    if spacing > 0:
        print(f"  the take edge comes at most {latest_take} ps after the accepting edge, so the next hclk edge follows "
              f"it, and its values reach the clk field inputs {spacing:.1f} ps after their hold window: margin (2) "
              f"is not needed at this clk period", file=stream)
    else:
        print(f"  the take edge comes up to {latest_take} ps after the accepting edge, so an hclk edge can fall "
              f"between them and margin (2) decides", file=stream)
    margins["next hclk edge"] = (spacing, latest_take)
    return summary, margins


def main():
    parser = argparse.ArgumentParser(description="Drop hresetn alone across a command's crossing on the routed "
                                                 "netlist with its delays and look at what the engine starts with.")
    parser.add_argument("--results", type=Path, required=True, help="layout folder with the 6_final views")
    parser.add_argument("--work", type=Path, required=True, help="work folder under build/checks")
    parser.add_argument("--design", type=Path, default=ROOT / "design_compact.json", help="design file of the release")
    parser.add_argument("--simulate", default=os.environ.get("SIMULATE"), help="simulator command (SIMULATE)")
    parser.add_argument("--router", default=os.environ.get("ROUTER"), help="router command that writes the delay "
                                                                           "files where they are missing (ROUTER)")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--phases", type=int, default=24, help="hclk phases over the clk period")
    parser.add_argument("--phase-split", type=int, default=4, help="parts of a phase step where failing and passing "
                                                                   "phases meet")
    parser.add_argument("--clk-period", type=int, help="clk period in ps (default the layout's own, from its "
                                                       "6_final_func.sdc)")
    parser.add_argument("--hclk-period", type=int, help="hclk period in ps (default the layout's own)")
    parser.add_argument("--before", type=int, help="earliest fall, in ps before the accepting edge (default a clk "
                                                   "period and 300 ps)")
    parser.add_argument("--after", type=int, help="latest fall, in ps after the accepting edge (default four clk "
                                                  "periods and 1,100 ps)")
    parser.add_argument("--coarse", type=int, default=50, help="coarse step in ps")
    parser.add_argument("--fine", type=int, default=2, help="fine step in ps")
    parser.add_argument("--jobs", type=int, default=8, help="simulator runs side by side, one thread each")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each run")
    parser.add_argument("--late-gate", type=float, default=0.0, help="bad input: ps added to the clear-to-output "
                                                                     "delay of the clk copy of hresetn")
    parser.add_argument("--late-valid-gate", type=float, default=0.0, help="bad input: ps added to the wire into "
                                                                           "command_valid's input")
    arguments = parser.parse_args()
    started = time.monotonic()

    context = SimpleNamespace()
    context.work = arguments.work.resolve()
    context.simulate = arguments.simulate
    context.corners = [corner for corner in arguments.corners.split(",") if corner]
    context.coarse, context.fine = arguments.coarse, arguments.fine
    context.jobs, context.timeout, context.phase_split = arguments.jobs, arguments.timeout, arguments.phase_split
    context.late_gate = arguments.late_gate
    context.late_valid_gate = arguments.late_valid_gate
    context.stretch = None
    results = Path(arguments.results)
    try:
        if not context.simulate:
            raise CheckError("no simulator command: give --simulate or set SIMULATE")
        context.design = Design(arguments.design)
        context.reset_fields = reset_fields(context.design)
        say(f"design {context.design.describe()}")
        unknown = [corner for corner in context.corners if corner not in CORNERS]
        if unknown or not context.corners:
            raise CheckError(f"no corner {', '.join(unknown)}")
        for name in ["6_final.v", "6_final.odb", "6_final_func.sdc"] + [f"6_final_{corner}.spef"
                                                                        for corner in context.corners]:
            if not (results / name).exists():
                raise CheckError(f"no {results / name}")

        # Take the clock periods from the layout's constraints unless given
        sdc = results / "6_final_func.sdc"
        layout_clk, layout_hclk = read_clock_periods(sdc)
        context.clk_period = layout_clk if arguments.clk_period is None else arguments.clk_period
        context.hclk_period = layout_hclk if arguments.hclk_period is None else arguments.hclk_period
        say(f"clk {context.clk_period} ps and hclk {context.hclk_period} ps ({sdc.name}: {layout_clk} and "
            f"{layout_hclk} ps)")
        context.before = arguments.before if arguments.before is not None else context.clk_period + 300
        context.after = arguments.after if arguments.after is not None else 4 * context.clk_period + 1100

        # Refuse periods and falls that the bench's trial can't hold
        # The bench releases hresetn near the middle of an hclk cycle, between two clk edges, seven hclk edges after
        # the accepting edge, so the latest fall must leave it low for its minimum length from there.
        if context.clk_period < 400 or context.hclk_period <= context.clk_period:
            raise CheckError(f"the bench needs clk at 400 ps or more and hclk slower than clk, not clk "
                             f"{context.clk_period} ps and hclk {context.hclk_period} ps")
        earliest_release = (RELEASE_AFTER_ACCEPT * context.hclk_period + context.hclk_period // 2
                            - context.clk_period // 2)
        if context.after > earliest_release - RESET_LENGTH:
            raise CheckError(f"a fall {context.after} ps after the accepting edge leaves hresetn low for less than "
                             f"{RESET_LENGTH} ps, since the bench may release it {earliest_release} ps after that edge")
        context.work.mkdir(parents=True, exist_ok=True)

        # Find the registers and write the probes and models
        netlist = results / "6_final.v"
        say(f"reading {netlist}")
        cells, modules = read_netlist(netlist)
        if context.design.top not in modules:
            raise CheckError(f"{netlist} has no module {context.design.top}, the design's top")
        context.clk_side, context.hclk_side, others, first_stages = find_registers(cells, context.design)
        context.netlist = netlist.resolve()
        context.probes = context.work / "reset_race_probes.sv"
        context.package = context.design.write_package(context.work / "design_settings.sv")
        write_probes(context.probes, context.clk_side, context.hclk_side, others, first_stages)
        say(f"{len(first_stages)} synchronizer first stages keep their notifiers at rest: "
            f"{', '.join(name.split('$')[0] for name in first_stages)}")
        context.models = write_timed_models(context.work / "models")
        context.macros = sorted((ROOT / "sim").glob("fake*.sv"))

        # Write the delay files and account for every cell
        context.sdf = {}
        context.delay_reports = {}
        context.annotation = {}
        for corner in context.corners:
            sdf, report = write_delays(results, context.work, arguments.router, corner)
            untimed, named = check_coverage(cells, sdf)
            left = ", ".join(f"{count} {cell} ({UNTIMED_CELLS[cell]})" for cell, count in sorted(untimed.items()))
            say(f"{corner}: {named} of {len(cells)} cells have rows in {sdf.name}; without rows: {left or 'none'}")
            context.sdf[corner] = sdf
            context.delay_reports[corner] = read_delay_report(report)
            if context.late_gate or context.late_valid_gate:
                edited = context.work / f"6_final_{corner}_edited.sdf"
                gate = others["clk_bus_reset_n"]
                valid_input = re.compile(r"\s" + sdf_name(context.clk_side[0]) + r"/D\s")
                edits = [(lambda instance, line: instance == gate and "(IOPATH RESETN QN" in line, context.late_gate),
                         (lambda instance, line: line.lstrip().startswith("(INTERCONNECT ")
                          and valid_input.search(line), context.late_valid_gate)]
                counts = edit_delays(sdf, edited, edits)
                for (_, extra), count, what in zip(edits, counts, (f"clear-to-output rows of {gate}",
                                                                   f"wires into {context.clk_side[0]}/D")):
                    if extra and not count:
                        raise CheckError(f"no {what} in {sdf.name}")
                    if extra:
                        say(f"{corner}: EDITED delay file {edited.name}: {extra} ps added to {count} {what}")
                context.sdf[corner] = edited

        # Pin each simulator run to one thread
        os.environ["THREADS"] = "1"

        # Sweep every corner and phase, then split the phase steps where failing and passing phases meet
        phases = [round(index * context.clk_period / arguments.phases) for index in range(arguments.phases)]
        data = {}
        sweep(context, data, {corner: phases for corner in context.corners}, "", "")
        added = refine_phases(context, data, phases)
        if added:
            sweep(context, data, added, "split phases, ", "split_")

        # Report each corner and judge
        report_path = context.work / "reset_race.txt"
        with open(report_path, "w") as stream:
            failing = {}
            for corner in context.corners:
                for target, limit in ((sys.stdout, 12), (stream, None)):
                    summary, _ = report_corner(context, corner, data[corner], target, limit)
                failing[corner] = summary["failing"]
                violations = sum(phase["violations"] for phase in data[corner].values())
                say(f"{corner}: {violations} timing check violations in the simulations")
        seconds = time.monotonic() - started
        trials = sum(len(phase["trials"]) for corner in data.values() for phase in corner.values())
        say(f"report in {report_path}")
        bad = {corner: entries for corner, entries in failing.items() if entries}
        if bad:
            text = "; ".join(f"{corner}: {len({entry[1] for entry in entries})} phases with failing trials, "
                             f"{describe_kinds(entry[3] for entry in entries)}" for corner, entries in bad.items())
            print(f"reset_race: {trials} trials in {seconds:.0f} s with clk at {context.clk_period} ps and hclk at "
                  f"{context.hclk_period} ps, {text} FAIL")
            return 1
        print(f"reset_race: {trials} trials in {seconds:.0f} s at {', '.join(context.corners)} with clk at "
              f"{context.clk_period} ps and hclk at {context.hclk_period} ps, every start with its written fields PASS")
        return 0
    except (CheckError, DesignError, OSError, subprocess.SubprocessError) as error:
        print(f"reset_race: {error} FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
