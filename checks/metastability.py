# Metastability of the synchronizer flops

import argparse
import math
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import numpy

ROOT = Path(__file__).resolve().parent.parent
WORK = ROOT / "build" / "checks" / "metastability"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "asap7"

# Model card, supply and temperature of each corner, as the kit's Liberty gives them
CORNERS = {"SS": ("7nm_SS.pm", 0.63, 100), "TT": ("7nm_TT.pm", 0.70, 25), "FF": ("7nm_FF.pm", 0.77, 0)}
REPORT_CORNERS = {"slow": "SS", "fast": "FF"}

# Pin that takes the asynchronous edge of each master, and the levels of its other inputs
STIMULI = {
    "SDFHx1_ASAP7_75t_L": ("D", {"SE": 0, "SI": 0}),
    "DFFHQNx1_ASAP7_75t_L": ("D", {}),
    "DFFASRHQNx1_ASAP7_75t_L": ("RESETN", {"D": 1, "SETN": 1}),
}
LOAD = "INVx1_ASAP7_75t_L"
WIRE_FF = 1.0

# Stimulus timing in ps: supply ramp, a first clock edge that loads the old value, then the edge under test
RAMP = 20.0
FIRST_EDGE = 60.0
FIRST_FALL = 250.0
EDGE = 450.0
STOP = 1450.0
OFFSET_RANGE = 80.0

# Search and fit limits
PROCESSES = 4
SLICES = PROCESSES + 1
ROUNDS = 40
FINEST = 1e-21
BAND = 0.1
FLOOR_MARGIN = 100.0
FIT_DELTA = 1e-13
FIT_POINTS = 5
FIT_DECADES = 2.0
FIT_R2 = 0.995


class CheckError(Exception):
    pass


# Read the least settling time of each first stage at each corner, with its clock period
def read_settle(path):
    stages = {}
    header = False
    for line in open(path):
        words = line.split()
        if not words or line.startswith("#"):
            continue
        if words[0] == "corner":
            header = True
            continue
        if words[0] in ("minimum", "short", "uncovered", "scan", "crossings", "ports") and header:
            continue
        if not header or len(words) != 11 or words[0] not in REPORT_CORNERS:
            raise CheckError(f"{path}: unreadable line '{line.strip()[:80]}'")
        corner, stage, clock, period = words[0], words[1], words[2], float(words[3])
        settle = float(words[10])
        key = (REPORT_CORNERS[corner], stage)
        if key not in stages or settle < stages[key]["settle"]:
            stages[key] = {"clock": clock, "period": period, "settle": settle, "next": words[4]}
    if not stages:
        raise CheckError(f"{path} holds no settling time")
    return stages


# Find the master of each first stage in the final netlist
def read_masters(path, names):
    wanted = {name.replace("\\", "") for name in names}
    masters = {}
    pattern = re.compile(r"^\s*(\w+)\s+\\?(\S+)\s*\(")
    for line in open(path):
        match = pattern.match(line)
        if match and match[2] in wanted:
            masters[match[2]] = match[1]
    missing = sorted(wanted - set(masters))
    if missing:
        raise CheckError(f"{path} has no instance {missing[0]}")
    return masters


# Event rate in Hz and the edges of each first stage's input, from the clk frequency and the assumptions
def events(stage, clk_hz, command_cycles, reset_hz):
    command_hz = clk_hz / command_cycles
    table = [
        (r"u_command_crossing\.command_valid", ("fall",), reset_hz, "hresetn falls"),
        (r"u_(command|completion)_crossing\.u_toggle_sync\.first_stage", ("rise", "fall"), command_hz,
         "one toggle edge a command"),
        (r"u_idle_sync\.first_stage", ("rise", "fall"), 2 * command_hz, "two idle edges a command"),
        (r"u_update_reset\.stage\[0\]", ("rise", "fall"), 2 * reset_hz, "rst_n falls and rises"),
        (r"u_(hclk_engine|hclk_bus|clk_bus)_reset\.stage\[0\]", ("rise",), reset_hz, "reset releases"),
        (r"u_hclk_reset\.stage\[0\]", ("fall",), reset_hz, "hresetn falls"),
        (r"u_(ahb_registers|command_crossing|completion_crossing)\.", ("rise", "fall"), 2 * reset_hz,
         "either reset falls"),
    ]
    for pattern, edges, rate, reason in table:
        if re.match(r"(\w+\.)?" + pattern, stage):
            return edges, rate, reason
    raise CheckError(f"no event rate for the first stage {stage}")


# Copy the master's extracted subcircuits from the kit netlist, with the devices renamed for the compact model
# The simulator binds the compact model only to devices named N..., and BSIM-CMG takes no width. Resistors under
# 1 ohm are raised to 1 ohm, because the extraction's 10 uohm ones force femtosecond steps and add under 0.01 fs.
def subcircuits(netlist, master):
    lines = []
    ports = None
    keep = False
    for line in open(netlist):
        words = line.split()
        if words and words[0].lower() == ".subckt":
            keep = words[1] == master or words[1].startswith(f"PM_{master}%")
            if words[1] == master:
                ports = words[2:]
        if keep:
            line = re.sub(r"\s\$.*$", "", line.rstrip())
            words = line.split()
            if words == ["+"]:
                continue
            if words and words[0][0] in "Mm":
                line = " ".join(["N" + words[0]] + [word for word in words[1:] if not word.lower().startswith("w=")])
            elif words and words[0][0] in "Rr":
                try:
                    value = float(words[3])
                except (IndexError, ValueError):
                    raise CheckError(f"{netlist}: can't read the resistor '{line[:60]}'")
                line = " ".join(words[:3] + [f"{max(value, 1.0):g}"] + words[4:])
            lines.append(line)
        if words and words[0].lower() == ".ends":
            keep = False
    if ports is None:
        raise CheckError(f"{netlist} has no subcircuit {master}")
    return lines, ports


class Flop:
    def __init__(self, master, pin, ties, corner, edge, work, timeout):
        self.master, self.pin, self.ties, self.edge = master, pin, ties, edge
        self.card, self.supply, self.temperature = CORNERS[corner]
        self.corner = corner
        self.work = work
        self.timeout = timeout
        self.name = f"{master}_{pin}_{corner}_{edge}"
        self.cells = work / f"{master}.sp"
        (work / ".spiceinit").write_text(f"set num_threads=1\nosdi {KIT / 'models' / 'osdi' / 'bsimcmg.osdi'}\n")
        lines, self.ports = subcircuits(KIT / "netlist" / "asap7sc7p5t_28_L.sp", master)
        load_lines, self.load_ports = subcircuits(KIT / "netlist" / "asap7sc7p5t_28_L.sp", LOAD)
        self.cells.write_text("\n".join(lines + load_lines) + "\n")
        expected = {"VSS", "VDD", "CLK", "QN", pin} | set(ties)
        if set(self.ports) != expected:
            raise CheckError(f"{master} has the ports {' '.join(self.ports)}, not {' '.join(sorted(expected))}")

        # The event drives the pin from old to new, and QN ends at the complement of what the flop then holds
        rising = edge == "rise"
        self.old, self.new = (0.0, self.supply) if rising else (self.supply, 0.0)
        held = self.new if pin in ("D", "SI") else self.supply
        self.final_qn = self.supply - held

    # Write and run one deck with the event's 50% point this many ps before the clock's
    def simulate(self, offset, tag):
        supply = self.supply
        slope = RAMP
        start = EDGE - offset
        clock = (f"0 0 {FIRST_EDGE}p 0 {FIRST_EDGE + slope}p {supply} {FIRST_FALL}p {supply} "
                 f"{FIRST_FALL + slope}p 0 {EDGE}p 0 {EDGE + slope}p {supply}")
        event = f"0 {self.old} {start!r}p {self.old} {start + slope!r}p {self.new}"
        nodes = {"VSS": "0", "VDD": "vdd", "CLK": "clk", "QN": "qn", self.pin: "event"}
        for pin, level in self.ties.items():
            nodes[pin] = "vdd" if level else "0"
        load_nodes = {"VSS": "0", "VDD": "vdd", "A": "qn", "Y": "load"}
        deck = [f"Metastability of {self.master} at {self.corner}, {self.pin} {self.edge} {offset!r} ps before CLK",
                f".include {KIT / 'models' / 'ngspice' / self.card}", f".include {self.cells.name}",
                f".temp {self.temperature}", ".option method=gear",
                f"vdd vdd 0 pwl(0 0 {RAMP}p {supply})",
                f"vclk clk 0 pwl({clock})",
                f"vevent event 0 pwl({event})",
                f"xflop {' '.join(nodes[port] for port in self.ports)} {self.master}",
                f"xload {' '.join(load_nodes[port] for port in self.load_ports)} {LOAD}",
                f"cwire qn 0 {WIRE_FF}f",
                ".control", f"tran 1p {STOP}p uic", f"wrdata {tag}.txt v(qn)", ".endc", ".end"]
        path = self.work / f"{tag}.sp"
        path.write_text("\n".join(deck) + "\n")
        try:
            run = subprocess.run(["ngspice", "-b", path.name], cwd=self.work, capture_output=True, text=True,
                                 stdin=subprocess.DEVNULL, timeout=self.timeout,
                                 env=dict(os.environ, OMP_NUM_THREADS="1"))
        except (OSError, subprocess.TimeoutExpired) as error:
            raise CheckError(f"the simulator did not run {path}: {error}")
        (self.work / f"{tag}.log").write_text(run.stdout + run.stderr)
        times = []
        values = []
        output = self.work / f"{tag}.txt"
        if run.returncode != 0 or not output.exists():
            raise CheckError(f"the simulator failed on {path} (exit {run.returncode}, log {tag}.log)")
        for line in open(output):
            words = line.split()
            if len(words) != 2:
                raise CheckError(f"{output}: unreadable line '{line.strip()[:60]}'")
            times.append(float(words[0]) * 1e12)
            values.append(float(words[1]))
        if not times or times[-1] < STOP - 1:
            raise CheckError(f"{output} stops before {STOP} ps")
        return self.outcome(times, values)

    # Tell which value QN settled to, and when it last stood outside the band of that rail
    def outcome(self, times, values):
        band = BAND * self.supply
        final = values[-1]
        if abs(final - self.final_qn) <= band:
            captured = True
        elif abs(final - (self.supply - self.final_qn)) <= band:
            captured = False
        else:
            return None, None
        rail = self.final_qn if captured else self.supply - self.final_qn
        settle = None
        reference = EDGE + RAMP / 2
        for index in range(len(times) - 1, 0, -1):
            if times[index - 1] < reference:
                break
            if abs(values[index - 1] - rail) > band >= abs(values[index] - rail):
                level = rail + math.copysign(band, values[index - 1] - rail)
                fraction = (level - values[index - 1]) / (values[index] - values[index - 1])
                settle = times[index - 1] + fraction * (times[index] - times[index - 1]) - reference
                break
        return captured, settle


# Bisect on the event's offset to the balance point, a few offsets a round, and keep every settling time
def search(flop, pool):
    print(f"metastability: {flop.corner} {flop.master} {flop.pin} {flop.edge}", flush=True)
    low, high = -OFFSET_RANGE, OFFSET_RANGE
    ends = list(pool.map(lambda item: flop.simulate(*item), [(high, "early"), (low, "late")]))
    if None in (ends[0][0], ends[1][0]):
        raise CheckError(f"{flop.name}: QN unresolved at {STOP:.0f} ps with {flop.pin} {high:.0f} ps from CLK")
    if ends[0][0] == ends[1][0]:
        raise CheckError(f"{flop.name}: no metastable region, QN ends the same with {flop.pin} {flop.edge} "
                         f"{high:.0f} ps before and after CLK")
    if not ends[0][0] or ends[0][1] is None:
        raise CheckError(f"{flop.name}: no metastable region, the flop takes {flop.pin} only after CLK")
    nominal = ends[0][1]
    points = []
    stop = "the finest step"
    for round_number in range(ROUNDS):
        if high - low < FINEST:
            break
        offsets = [low + (high - low) * index / SLICES for index in range(1, SLICES)]
        results = list(pool.map(lambda item: flop.simulate(item[1], f"probe_{item[0]}"), enumerate(offsets)))
        captured = [result[0] for result in results]
        if None in captured:
            stop = "an unresolved output"
            break
        if captured != sorted(captured):
            stop = "the simulator's noise"
            break
        points += [(offset, *result) for offset, result in zip(offsets, results)]
        low = max([low] + [offset for offset, taken in zip(offsets, captured) if not taken])
        high = min([high] + [offset for offset, taken in zip(offsets, captured) if taken])
    balance = (low + high) / 2
    floor = max(high - low, FINEST)

    # Keep the curve beside the decks
    with open(flop.work / "curve.txt", "w") as stream:
        for offset, captured, settle in sorted(points):
            delta = abs(offset - balance)
            stream.write(f"{offset!r} {delta:.6e} {'capture' if captured else 'hold'} "
                         f"{'-' if settle is None else f'{settle:.3f}'}\n")
    print(f"metastability: {flop.name}: balance {balance:.9f} ps before CLK within {floor:.1e} ps after "
          f"{round_number} rounds, stopped at {stop}, nominal settle {nominal:.1f} ps", flush=True)
    return balance, floor, nominal, points


# Fit settle = intercept - tau * ln(delta) on each side of the balance point over its logarithmic region
# The two sides resolve with different time constants, so each keeps its own, and the window at an extra settling
# time t is the sum of T0 * exp(-t / tau) over both.
def fit(flop, balance, floor, nominal, points):
    sides = {}
    for captured, name in ((True, "capture"), (False, "hold")):
        side = [(abs(offset - balance) * 1e-12, settle) for offset, taken, settle in points
                if taken == captured and settle is not None
                and FLOOR_MARGIN * floor * 1e-12 <= abs(offset - balance) * 1e-12 <= FIT_DELTA]
        if len(side) < FIT_POINTS:
            raise CheckError(f"{flop.name}: {len(side)} points on the {name} side in the fit region, "
                             f"at least {FIT_POINTS} needed")
        decades = math.log10(max(delta for delta, _ in side) / min(delta for delta, _ in side))
        if decades < FIT_DECADES:
            raise CheckError(f"{flop.name}: the {name} side spans {decades:.1f} decades, at least {FIT_DECADES} needed")
        matrix = numpy.array([[1.0, -math.log(delta)] for delta, _ in side])
        vector = numpy.array([settle for _, settle in side])
        solution, *_ = numpy.linalg.lstsq(matrix, vector, rcond=None)
        intercept, tau = (float(value) for value in solution)
        residuals = vector - matrix @ solution
        spread = float(numpy.sum((vector - vector.mean()) ** 2))
        r2 = 1 - float(numpy.sum(residuals ** 2)) / spread if spread > 0 else 0.0
        if tau <= 0 or r2 < FIT_R2:
            raise CheckError(f"{flop.name}: the {name} side is not logarithmic in the offset (tau {tau:.2f} ps, "
                             f"R2 {r2:.4f}, at least {FIT_R2} needed)")
        sides[name] = {"tau": tau, "t0": math.exp((intercept - nominal) / tau), "r2": r2, "points": len(side),
                       "decades": decades, "worst": float(numpy.max(numpy.abs(residuals)))}
    return {"nominal": nominal, "sides": sides}


# Window in s for an extra settling time in ps
def window(result, settle):
    return sum(side["t0"] * math.exp(-settle / side["tau"]) for side in result["sides"].values())


def main():
    parser = argparse.ArgumentParser(description="Characterize the synchronizer flops' metastability in SPICE and "
                                                 "give each first stage's failure rate from its settling time.")
    parser.add_argument("--settle", type=Path, required=True, help="settling time report of the final layout")
    parser.add_argument("--netlist", type=Path, required=True, help="final netlist, for the first stages' masters")
    parser.add_argument("--report", type=Path, help="report to write")
    parser.add_argument("--work", type=Path, default=WORK, help="folder for the simulator's decks and logs")
    parser.add_argument("--corners", default="SS,TT", help="corners to characterize, with commas between")
    parser.add_argument("--pin", action="append", default=[], metavar="MASTER:PIN",
                        help="drive the asynchronous edge into this pin of the master instead")
    parser.add_argument("--command-cycles", type=float, default=1056, help="clk cycles between commands")
    parser.add_argument("--reset-rate", type=float, default=1000.0, help="reset events a second")
    parser.add_argument("--copies", type=int, default=4, help="copies of the block on the chip")
    parser.add_argument("--goal-years", type=float, default=1000.0,
                        help="least MTBF of the chip's copies together at SS, in years")
    parser.add_argument("--timeout", type=float, default=300, help="seconds for each simulation")
    arguments = parser.parse_args()
    started = time.time()

    # Read the first stages, their settling times and their masters
    corners = arguments.corners.split(",")
    try:
        unknown = [corner for corner in corners if corner not in CORNERS]
        if unknown:
            raise CheckError(f"no corner {unknown[0]}")
        print(f"metastability: reading {arguments.settle} and {arguments.netlist}", flush=True)
        stages = read_settle(arguments.settle)
        names = sorted({stage for _, stage in stages})
        masters = read_masters(arguments.netlist, names)
        stimuli = dict(STIMULI)
        for item in arguments.pin:
            master, _, pin = item.partition(":")
            if master not in stimuli or not pin:
                raise CheckError(f"--pin {item} names no characterized master and pin")
            old_pin, ties = stimuli[master]
            ties = {name: level for name, level in ties.items() if name != pin}
            ties[old_pin] = 0 if old_pin in ("D", "SI") else 1
            stimuli[master] = (pin, ties)
        for name in names:
            if masters[name] not in stimuli:
                raise CheckError(f"no stimulus for {masters[name]}, the master of {name}")
        clk = [stages[key]["period"] for key in stages if stages[key]["clock"] == "clk"]
        if not clk:
            raise CheckError(f"{arguments.settle} has no clk stage")
        clk_hz = 1e12 / clk[0]
        plan = {}
        for name in names:
            edges, rate, reason = events(name, clk_hz, arguments.command_cycles, arguments.reset_rate)
            plan[name] = (masters[name], edges, rate, reason)
            print(f"metastability: {name} is {masters[name]}, {', '.join(edges)} at {rate:,.1f} Hz ({reason})")
    except (OSError, CheckError) as error:
        sys.exit(f"metastability: can't read the first stages: {error} FAIL")

    # Characterize each master at each corner for the edges that reach it
    needed = sorted({(master, edge) for master, edges, _, _ in plan.values() for edge in edges})
    results = {}
    try:
        with ThreadPoolExecutor(PROCESSES) as pool:
            for corner in corners:
                for master, edge in needed:
                    pin, ties = stimuli[master]
                    work = arguments.work / f"{master}_{pin}_{corner}_{edge}"
                    work.mkdir(parents=True, exist_ok=True)
                    flop = Flop(master, pin, ties, corner, edge, work, arguments.timeout)
                    balance, floor, nominal, points = search(flop, pool)
                    result = fit(flop, balance, floor, nominal, points)
                    result.update(balance=balance, floor=floor)
                    results[(master, corner, edge)] = result
                    for name, side in result["sides"].items():
                        print(f"metastability: {flop.name}: {name} side tau {side['tau']:.2f} ps, T0 "
                              f"{side['t0'] * 1e12:.3g} ps from {side['points']} points over {side['decades']:.1f} "
                              f"decades, R2 {side['r2']:.5f}", flush=True)
    except (OSError, CheckError) as error:
        sys.exit(f"metastability: {error} FAIL")

    # Failure rate of each first stage from its least settling time, per block and for the chip
    version = subprocess.run(["ngspice", "-v"], capture_output=True, text=True, stdin=subprocess.DEVNULL).stdout
    version = next((line.strip("* ").split(" : ")[0] for line in version.splitlines() if "ngspice-" in line), "unknown")
    lines = [f"# Metastability of the synchronizer flops from kit transistor netlists in {version}, and the failure",
             f"# rate of each first stage from {arguments.settle}. Settle times are to within {BAND:.0%} of the rail",
             f"# at QN with an {LOAD} and {WIRE_FF:g} fF load. Event rates: a command every "
             f"{arguments.command_cycles:g} clk cycles, resets {arguments.reset_rate:g} a second.", "",
             f"{'master':<24} {'corner':<6} {'edge':<4} {'side':<7} {'tau ps':>7} {'T0 ps':>10} {'nominal ps':>10} "
             f"{'points':>6} {'decades':>7} {'R2':>8} {'worst ps':>8}"]
    for (master, corner, edge), result in results.items():
        for name, side in result["sides"].items():
            lines.append(f"{master:<24} {corner:<6} {edge:<4} {name:<7} {side['tau']:7.2f} {side['t0'] * 1e12:10.4g} "
                         f"{result['nominal']:10.1f} {side['points']:6d} {side['decades']:7.1f} {side['r2']:8.5f} "
                         f"{side['worst']:8.2f}")
    lines += ["", f"{'corner':<6} {'first stage':<56} {'clock':<5} {'settle ps':>9} {'events Hz':>10} "
                  f"{'MTBF s':>10} {'MTBF years':>10}"]
    totals = {}
    for (corner, name), stage in sorted(stages.items()):
        if corner not in corners:
            continue
        master, edges, rate, _ = plan[name]
        clock_hz = 1e12 / stage["period"]
        failures = sum(window(results[(master, corner, edge)], stage["settle"]) for edge in edges) / len(edges) \
            * clock_hz * rate
        mtbf = 1 / failures if failures > 0 else math.inf
        totals[corner] = totals.get(corner, 0.0) + failures
        lines.append(f"{corner:<6} {name:<56} {stage['clock']:<5} {stage['settle']:9.1f} {rate:10.4g} "
                     f"{mtbf:10.3g} {mtbf / 3.156e7:10.3g}")
    lines.append("")
    for corner, failures in totals.items():
        block = 1 / failures
        chip = block / arguments.copies
        lines.append(f"{corner}: MTBF {block:.3g} s ({block / 3.156e7:.3g} years) a block, {chip:.3g} s "
                     f"({chip / 3.156e7:.3g} years) for {arguments.copies} copies")
    # Hold the chip's copies to the goal at SS
    if "SS" not in totals:
        lines.append("SS not characterized, so the goal can't be judged FAIL")
        verdict = False
    else:
        chip_years = 1 / totals["SS"] / arguments.copies / 3.156e7
        verdict = chip_years >= arguments.goal_years
        lines.append(f"SS: {arguments.copies} copies {chip_years:.3g} years against the goal of "
                     f"{arguments.goal_years:g} years {'PASS' if verdict else 'FAIL'}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        arguments.report.parent.mkdir(parents=True, exist_ok=True)
        arguments.report.write_text(text)
        print(f"metastability: wrote {arguments.report}")
    print(f"metastability: characterized {len(results)} curves in {time.time() - started:.0f} s")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
