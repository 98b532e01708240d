# Simulation helpers

import argparse
import os
import re
import subprocess
import sys
import threading
import time
from pathlib import Path

MODEL_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
)
FLAVOURS = ("L", "SL")

# The register's output settles 20 ps after the clock edge, in the models' 10 ps steps.
CLOCK_TO_OUTPUT = "0.02"

MODULE = re.compile(r"^module\s+(\w+)", re.M)
REGISTER_OUTPUT = re.compile(r"^(\s*)buf\s*\((\w+),\s*(int_fwire_IQN?)\);", re.M)


def platform_models():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                               "platforms", "asap7")
    return Path(platform) / "verilog" / "stdcell"


# Rename the kit's RVT models for one threshold flavour
def flavour_text(text, flavour):
    return re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)


# Delay every register and latch output past the clock edge
# Clock gates and buffers in a zero-delay netlist deliver an edge a few delta steps late, so a flop on a gated
# clock could sample its neighbour's new value. The delay puts every data change after all clock edges.
def delay_registers(text):
    delayed = set()

    def replace(match):
        module = MODULE.findall(text, 0, match.start())[-1]
        delayed.add(module)
        return f"{match.group(1)}buf #({CLOCK_TO_OUTPUT}) ({match.group(2)}, {match.group(3)});"

    text = REGISTER_OUTPUT.sub(replace, text)
    return text, delayed


def read_models():
    source_dir = platform_models()
    text = ""
    for name in MODEL_FILES:
        path = source_dir / name
        if not path.exists():
            raise SystemExit(f"simulation: no kit model {path}")
        text += path.read_text() + "\n"
    return text


def write_models(output_dir):
    output_dir.mkdir(parents=True, exist_ok=True)
    text, delayed = delay_registers(read_models())

    # See that every flop and latch got its delay
    sequential = {module for module, body in re.findall(r"^module\s+(\w+)(.*?)^endmodule", text, re.M | re.S)
                  if re.search(r"\baltos_(dff|latch)", body) and not module.startswith("ICG")}
    missing = sorted(sequential - delayed)
    if missing:
        raise SystemExit(f"simulation: no register output found in {', '.join(missing)}")

    paths = []
    for flavour in FLAVOURS:
        path = output_dir / f"asap7_cells_{flavour}.v"
        path.write_text(flavour_text(text, flavour))
        paths.append(path)
    modules = len(MODULE.findall(text))
    print(f"simulation: {modules} cells in each of {', '.join(FLAVOURS)}, {len(delayed)} registers delayed by "
          f"{CLOCK_TO_OUTPUT} ns, in {output_dir}")
    return paths


# Write the kit's models as they are, with their specify blocks, for a run with annotated delays
def write_timed_models(output_dir):
    output_dir.mkdir(parents=True, exist_ok=True)
    text = read_models()
    paths = []
    for flavour in FLAVOURS:
        path = output_dir / f"asap7_cells_timed_{flavour}.v"
        path.write_text(flavour_text(text, flavour))
        paths.append(path)
    print(f"simulation: {len(MODULE.findall(text))} cells with their timing in each of {', '.join(FLAVOURS)}, in "
          f"{output_dir}")
    return paths


# Run the simulator, keep its log and hand every line to a reader
def run_simulator(command, log_path, timeout, read_line):
    started = time.monotonic()
    expired = threading.Event()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   stdin=subprocess.DEVNULL)

        def expire():
            expired.set()
            process.kill()

        timer = threading.Timer(timeout, expire)
        timer.start()
        try:
            for line in process.stdout:
                log.write(line)
                read_line(line)
            status = process.wait()
        finally:
            timer.cancel()
    seconds = time.monotonic() - started
    if expired.is_set():
        return None, seconds
    return status, seconds


def main():
    parser = argparse.ArgumentParser(description="Write the kit's cell models for the LVT and SLVT cells.")
    parser.add_argument("output_dir", type=Path)
    arguments = parser.parse_args()
    write_models(arguments.output_dir)


if __name__ == "__main__":
    sys.exit(main())
