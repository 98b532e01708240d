# Scan shift simulation of the stitched netlist

import argparse
import os
import re
import shlex
import sys
from pathlib import Path

from simulation import run_simulator, write_models
from design_files import DesignFileError, kit_lefs, leaf_instances, netlist_top, read_lef, read_netlist
from design_size import Design, DesignError

CHECKS = Path(__file__).resolve().parent
ROOT = CHECKS.parent
BENCH = CHECKS / "scan_shift_tb.sv"
TOP = "scan_shift_tb"
CHAINS = 8

# Ports in shift mode: both clocks from the tester, resets released, scan on
CLOCK_PORTS = ("clk", "hclk")
HELD_PORTS = {"rst_n": "1'b1", "hresetn": "1'b1", "scan_en": "1'b1", "scan_mode": "1'b1"}

# Bits compared after each chain has filled, at least
PATTERN_BITS = 256


class ChainError(Exception):
    pass


# Follow a chain back from scan_out[k] to scan_in[k]
def trace_chain(chain, drivers, instances, inputs):
    net = f"scan_out[{chain}]"
    flops = []
    latches = []
    inversions = 0
    for _ in range(len(instances) + 1):
        if net in inputs:
            if net != f"scan_in[{chain}]":
                raise ChainError(f"chain {chain} starts at the input {net}")
            flops.reverse()
            latches.reverse()
            return flops, latches, inversions % 2 == 1
        if net not in drivers:
            raise ChainError(f"chain {chain}: net {net} has no driver")
        inst, pin = drivers[net]
        master, pins = instances[inst]
        if master.startswith("SDF") and pin == "QN":
            flops.append(inst)
            inversions += 1
            net = pins.get("SI")
        elif master.startswith(("DLL", "DHL")) and pin == "Q":
            latches.append(inst)
            net = pins.get("D")
        elif master.startswith(("BUF", "HB")) and pin == "Y":
            net = pins.get("A")
        elif master.startswith("INV") and pin == "Y":
            inversions += 1
            net = pins.get("A")
        else:
            raise ChainError(f"chain {chain}: {net} comes from {inst} ({master} {pin}), not a scan path cell")
        if net is None or isinstance(net, tuple):
            raise ChainError(f"chain {chain}: {inst} has no single net on its scan input")
    raise ChainError(f"chain {chain} loops")


def trace_chains(netlist, masters):
    modules = read_netlist(netlist)
    top = netlist_top(modules)
    ports = modules[top]["ports"]
    inputs = set()
    for port, (direction, width) in ports.items():
        names = [port] if width is None else [f"{port}[{bit}]" for bit in range(min(width), max(width) + 1)]
        if direction == "input":
            inputs.update(names)

    # Map every net to the cell output that drives it
    aliases = {target: source for target, source in modules[top]["assigns"]}
    instances = {}
    drivers = {}
    for inst, master, pins in leaf_instances(modules, top):
        instances[inst] = (master, pins)
        directions = masters.get(master, {}).get("pins", {})
        for pin, net in pins.items():
            if isinstance(net, str) and directions.get(pin, {}).get("direction") == "OUTPUT":
                drivers[net] = (inst, pin)
    for target, source in aliases.items():
        if source in drivers:
            drivers[target] = drivers[source]
        elif source in inputs:
            inputs.add(target)

    chains = []
    for chain in range(CHAINS):
        chains.append(trace_chain(chain, drivers, instances, inputs))
    scan_flops = sum(1 for master, _ in instances.values() if master.startswith("SDF"))
    return top, ports, chains, scan_flops


# Read the stitching report, one flop a line in order from scan_in
def read_report(path):
    chains = {}
    for line in open(path):
        match = re.match(r"chain (\d+): (.*)", line.strip())
        if not match:
            raise ChainError(f"{path}: can't read '{line.strip()[:60]}'")
        chain, text = int(match.group(1)), match.group(2)
        if text.startswith("lockup latch "):
            continue
        chains.setdefault(chain, []).append(text.split()[0].replace("\\", ""))
    return chains


# Build each chain's input: walking one, walking zero, square waves, then a pseudo-random tail
def chain_stimulus(chain, cycles):
    bits = [0] * (8 + chain) + [1] + [0] * (23 - chain)
    bits += [1] * (8 + chain) + [0] + [1] * (23 - chain)
    bits += [0, 1] * 16 + [0, 0, 1, 1] * 8 + [0, 0, 0, 0, 1, 1, 1, 1] * 4
    state = 0xACE1 ^ (chain * 0x1F35)
    while len(bits) < cycles:
        bit = (state ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (bit << 15)
        bits.append(bit)
    return bits[:cycles]


def write_bench_inputs(work, top, ports, cycles, stimulus):
    stimulus_path = work / "stimulus.txt"
    stimulus_path.write_text("".join("".join(str(stimulus[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n"
                                     for cycle in range(cycles)))

    # Tie every other input low and leave the other outputs open
    connections = []
    for port, (direction, width) in ports.items():
        if port in CLOCK_PORTS:
            value = "clock"
        elif port in HELD_PORTS:
            value = HELD_PORTS[port]
        elif port in ("scan_in", "scan_out"):
            value = port
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    missing = [port for port in list(CLOCK_PORTS) + list(HELD_PORTS) + ["scan_in", "scan_out"] if port not in ports]
    if missing:
        raise ChainError(f"the netlist has no port {', '.join(missing)}")

    settings = work / "scan_shift_settings.sv"
    settings.write_text(
        "package scan_shift_settings;\n"
        f"  localparam int CYCLES = {cycles};\n"
        f"  localparam string STIMULUS = \"{stimulus_path.resolve()}\";\n"
        "endpackage\n\n"
        "module scan_shift_dut (\n"
        "  input  logic       clock,\n"
        "  input  logic [7:0] scan_in,\n"
        "  output logic [7:0] scan_out\n"
        ");\n"
        f"  {top} netlist (\n" + ",\n".join(connections) + "\n  );\n"
        "endmodule\n")
    return settings


def simulate(simulate_command, files, work, timeout):
    file_list = work / "scan_shift.f"
    file_list.write_text("".join(f"{path.resolve()}\n" for path in files))
    log_path = work / "scan_shift.log"
    command = shlex.split(simulate_command) + ["--gates", TOP, str(file_list)]
    print(f"scan_shift: simulating, log in {log_path}", flush=True)
    outputs = {}

    def read_line(line):
        match = re.match(r"cycle (\d+) ([01xzXZ]{8})$", line.strip())
        if match:
            outputs[int(match.group(1))] = match.group(2).lower()
        elif line.startswith(("scan_shift: ", "ERROR")):
            print(line.rstrip(), flush=True)

    status, seconds = run_simulator(command, log_path, timeout, read_line)
    if status is None:
        raise ChainError(f"the simulation timed out after {timeout} s")
    if status != 0:
        raise ChainError(f"the simulator exited {status}, see {log_path}")
    print(f"scan_shift: simulated in {seconds:.0f} s", flush=True)
    return outputs


# Compare one chain's output with its input, delayed by the chain's length
def judge_chain(chain, length, inverted, stimulus, outputs, cycles):
    column = CHAINS - 1 - chain
    observed = [outputs[cycle][column] for cycle in range(cycles)]
    faults = []
    mismatches = [(cycle, str(stimulus[cycle - length] ^ inverted), observed[cycle]) for cycle in range(length, cycles)
                  if observed[cycle] != str(stimulus[cycle - length] ^ inverted)]
    if mismatches:
        cycle, expected, got = mismatches[0]
        faults.append(f"{len(mismatches)} of {cycles - length} bits wrong, first at cycle {cycle}: "
                      f"expected {expected}, got {got}")
    if observed[length - 1] not in "xz":
        faults.append(f"known ({observed[length - 1]}) already at cycle {length - 1}, before the chain has filled")
    if faults:
        return False, "; ".join(faults)
    return True, f"{cycles - length} bits out after exactly {length} cycles"


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of the placed netlist.")
    results = os.environ.get("RESULTS_DIR", str(ROOT / "build" / "daleth_bvh"))
    parser.add_argument("--netlist", type=Path, default=ROOT / "build" / "checks" / "scan_shift" / "3_place.v",
                        help="stitched netlist, written from the placed database")
    parser.add_argument("--report", type=Path, default=Path(results) / "reports" / "scan_chains.txt",
                        help="the stitching report, for the chains' order")
    parser.add_argument("--simulate", default=os.environ.get("SIMULATE"), help="simulator command (SIMULATE)")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "scan_shift")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    parser.add_argument("--design", type=Path, default=ROOT / "design_compact.json", help="design file of the release")
    arguments = parser.parse_args()
    if not arguments.simulate:
        sys.exit("scan_shift: no simulator command: give --simulate or set SIMULATE FAIL")
    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)

    try:
        # Trace the chains and hold them to the stitching report
        design = Design(arguments.design)
        print(f"scan_shift: design {design.describe()}", flush=True)
        print(f"scan_shift: tracing {CHAINS} chains in {arguments.netlist}", flush=True)
        masters, _ = read_lef(kit_lefs())
        top, ports, chains, scan_flops = trace_chains(arguments.netlist, masters)
        if top != design.top:
            raise ChainError(f"the netlist's top is {top}, the design's {design.top}")
        reported = read_report(arguments.report)
        for chain, (flops, latches, inverted) in enumerate(chains):
            agrees = reported.get(chain) == flops
            print(f"scan_shift: chain {chain}: {len(flops)} flops, {len(latches)} lockup latches, "
                  f"{'inverting' if inverted else 'not inverting'}, "
                  f"{'as' if agrees else 'NOT as'} the stitching report says", flush=True)
            if not agrees:
                raise ChainError(f"chain {chain} differs from {arguments.report} "
                                 f"({len(reported.get(chain, []))} flops there)")
        chained = sum(len(flops) for flops, _, _ in chains)
        print(f"scan_shift: {chained:,} of {scan_flops:,} scan flops on the chains", flush=True)

        # See that every chained flop belongs to the core that the top wraps
        if design.core:
            outside = [flop for flops, _, _ in chains for flop in flops if not flop.startswith(design.prefix)]
            if outside:
                raise ChainError(f"{len(outside)} chained flops outside {design.core}, first {outside[0]}")
            print(f"scan_shift: every chained flop is below {design.core}", flush=True)

        # Simulate the shift
        lengths = [len(flops) for flops, _, _ in chains]
        cycles = max(lengths) + PATTERN_BITS
        stimulus = [chain_stimulus(chain, cycles) for chain in range(CHAINS)]
        settings = write_bench_inputs(work, top, ports, cycles, stimulus)
        models = write_models(work / "models")
        macros = sorted((ROOT / "sim").glob("fake*.sv"))
        outputs = simulate(arguments.simulate, models + macros + [arguments.netlist, settings, BENCH], work,
                           arguments.timeout)
        if sorted(outputs) != list(range(cycles)):
            raise ChainError(f"the bench printed {len(outputs)} of {cycles} cycles")
    except (OSError, DesignFileError, DesignError, ChainError) as error:
        sys.exit(f"scan_shift: can't run: {error} FAIL")

    # Judge every chain
    passed = 0
    for chain, (flops, _, inverted) in enumerate(chains):
        good, text = judge_chain(chain, len(flops), inverted, stimulus[chain], outputs, cycles)
        passed += good
        print(f"scan_shift: chain {chain}: {text} {'PASS' if good else 'FAIL'}")
    verdict = "PASS" if passed == CHAINS else "FAIL"
    print(f"scan_shift: {passed} of {CHAINS} chains shift correctly, {min(lengths)} to {max(lengths)} flops "
          f"({chained:,} in all) {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
