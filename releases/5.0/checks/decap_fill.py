# Decap fill of the final layout and its leakage

import argparse
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

from design_files import DesignFileError, kit_lefs, read_def, read_lef

ROOT = Path(__file__).resolve().parent.parent
WORK = ROOT / "build" / "checks" / "decap_fill"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "asap7"

DECAP = re.compile(r"^DECAPx\d+_ASAP7_75t_(?P<flavour>L|SL|R)$")
FILLER = re.compile(r"^FILLER(xp5)?_ASAP7_75t_(L|SL|R)$")
SHOWN = 8
SMALLEST_RESISTOR = 1.0

# Corners of the leakage estimate: model card, supply and temperature
CORNERS = [("TT", "7nm_TT.pm", 0.7, 25), ("SS", "7nm_SS.pm", 0.63, 100)]


def size(masters, master):
    if master not in masters or not masters[master]["size"]:
        raise DesignFileError(f"no LEF size for {master}")
    return masters[master]["size"]


# Sort the placed cells of every row into decaps, plain filler, taps, macros and the rest
def measure_rows(design, masters, sites):
    dbu = design["dbu"]
    segments = defaultdict(list)
    for site, x, y, columns, rows, step_x, step_y in design["rows"]:
        if site not in sites:
            raise DesignFileError(f"no LEF size for the site {site}")
        height = round(sites[site][1] * dbu)
        for row in range(rows):
            segments[y + row * step_y].append({"x0": x, "x1": x + columns * step_x, "site": step_x,
                                               "height": height, "cells": []})
    if not segments:
        raise DesignFileError("the DEF has no rows")
    row_height = min(segment["height"] for row in segments.values() for segment in row)
    off_row = []
    for name, (master, location) in design["components"].items():
        if location is None:
            continue
        width, height = (round(value * dbu) for value in size(masters, master))
        x, y, orientation = location
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        if "BLOCK" in masters[master]["class"]:
            group = "macro"
            rows = [row_y for row_y in segments if y - row_height < row_y < y + height]
        else:
            group = ("decap" if DECAP.match(master) else "filler" if FILLER.match(master)
                     else "tap" if "WELLTAP" in masters[master]["class"] else "cell")
            rows = range(y, y + height, row_height)
        found = False
        for row_y in rows:
            for segment in segments.get(row_y, []):
                if x < segment["x1"] and segment["x0"] < x + width:
                    segment["cells"].append((max(x, segment["x0"]), min(x + width, segment["x1"]), group))
                    found = True
        if not found and group != "macro":
            off_row.append(name)
    return segments, off_row


def union(intervals):
    length = 0
    cursor = None
    for x0, x1 in sorted(intervals):
        if cursor is None or x0 > cursor:
            length += x1 - x0
            cursor = x1
        elif x1 > cursor:
            length += x1 - cursor
            cursor = x1
    return length


# Add up each kind of cell and the free space, and find the runs that hold nothing but plain filler
def measure_fill(segments, smallest):
    totals = Counter()
    runs = []
    for row_y, row_segments in segments.items():
        for segment in row_segments:
            height = segment["height"]
            totals["row"] += (segment["x1"] - segment["x0"]) * height
            for x0, x1, group in segment["cells"]:
                totals[group] += (x1 - x0) * height
            taken = union([(x0, x1) for x0, x1, group in segment["cells"] if group in ("cell", "tap", "macro")])
            totals["free"] += (segment["x1"] - segment["x0"] - taken) * height

            # Walk the gaps between cells other than plain filler
            cursor = segment["x0"]
            blocked = sorted((x0, x1) for x0, x1, group in segment["cells"] if group != "filler")
            for x0, x1 in blocked + [(segment["x1"], segment["x1"])]:
                if x0 - cursor >= smallest * segment["site"]:
                    runs.append(((x0 - cursor) // segment["site"], cursor, row_y))
                cursor = max(cursor, x1)
    return totals, runs


# Copy a cell's extracted subcircuits from the kit netlist, with the devices renamed for the compact model
# The simulator binds the compact model only to devices named N..., and BSIM-CMG takes no width. Resistors under
# 1 ohm are raised to 1 ohm, because the extraction's 10 uohm ones drown the picoampere leakage in rounding, and at
# DC they carry only that leakage.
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
            if words and words[0][0] in "Mm":
                line = " ".join(["N" + words[0]] + [word for word in words[1:] if not word.lower().startswith("w=")])
            elif words and words[0][0] in "Rr":
                try:
                    value = float(words[3])
                except (IndexError, ValueError):
                    raise DesignFileError(f"{netlist}: can't read the resistor '{line[:60]}'")
                line = " ".join(words[:3] + [f"{max(value, SMALLEST_RESISTOR):g}"] + words[4:])
            lines.append(line)
        if words and words[0].lower() == ".ends":
            keep = False
    if ports is None:
        raise DesignFileError(f"{netlist} has no subcircuit {master}")
    return lines, ports


# Simulate every decap master once per corner at its operating point and return the leakage in W a cell
def leakage(masters_used, work, kit, timeout):
    work.mkdir(parents=True, exist_ok=True)
    (work / ".spiceinit").write_text(f"osdi {kit / 'models' / 'osdi' / 'bsimcmg.osdi'}\n")
    cells = []
    ports = {}
    for master in masters_used:
        flavour = DECAP.match(master)["flavour"]
        lines, ports[master] = subcircuits(kit / "netlist" / f"asap7sc7p5t_28_{flavour}.sp", master)
        cells += lines
    (work / "cells.sp").write_text("\n".join(cells) + "\n")

    results = {}
    for corner, card, supply, temperature in CORNERS:
        deck = [f"Decap leakage at {corner}, {supply} V, {temperature} C",
                f".include {kit / 'models' / 'ngspice' / card}", ".include cells.sp", f".temp {temperature}"]
        for index, master in enumerate(masters_used):
            nodes = {"VSS": "0", "VDD": f"supply_{index}"}
            if set(ports[master]) != set(nodes):
                raise DesignFileError(f"{master} has the ports {' '.join(ports[master])}, not VSS and VDD")
            deck.append(f"v_{index} supply_{index} 0 {supply}")
            deck.append(f"x_{index} {' '.join(nodes[port] for port in ports[master])} {master}")
        deck += [".control", "op"] + [f"print i(v_{index})" for index in range(len(masters_used))]
        deck += [".endc", ".end"]
        path = work / f"decap_{corner}.sp"
        path.write_text("\n".join(deck) + "\n")
        print(f"decap_fill: simulating {len(masters_used)} decap masters at {corner} ({path})", flush=True)
        try:
            run = subprocess.run(["ngspice", "-b", path.name], cwd=work, capture_output=True, text=True,
                                 stdin=subprocess.DEVNULL, timeout=timeout)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise DesignFileError(f"the simulator did not run at {corner}: {error}")
        (work / f"decap_{corner}.log").write_text(run.stdout + run.stderr)
        currents = {int(index): float(value)
                    for index, value in re.findall(r"^i\(v_(\d+)\) = (\S+)$", run.stdout, flags=re.M)}
        for index, master in enumerate(masters_used):
            if index not in currents or -currents[index] <= 0:
                raise DesignFileError(f"no leakage of {master} at {corner} (simulator exit {run.returncode}, "
                                      f"log in {work / f'decap_{corner}.log'})")
            results[(master, corner)] = -currents[index] * supply
    return results


def main():
    parser = argparse.ArgumentParser(description="Measure the decap fill of a layout and the decaps' leakage.")
    parser.add_argument("design", type=Path, help="final DEF")
    parser.add_argument("--lef", nargs="+", help="cell and macro LEFs (default: CELL_LEFS and MACRO_LEFS)")
    parser.add_argument("--work", type=Path, default=WORK, help="folder for the simulator's decks and logs")
    parser.add_argument("--kit", type=Path, default=KIT, help="ASAP7 kit with models/ and netlist/")
    parser.add_argument("--timeout", type=float, default=60, help="seconds for each simulation")
    arguments = parser.parse_args()

    # Read the views and sort the rows
    print(f"decap_fill: reading {arguments.design}", flush=True)
    try:
        masters, sites = read_lef(arguments.lef or kit_lefs())
        design = read_def(arguments.design)
        unknown = sorted({master for master, _ in design["components"].values() if master not in masters})
        if unknown:
            raise DesignFileError(f"{len(unknown)} masters have no LEF, first {unknown[0]}")
        segments, off_row = measure_rows(design, masters, sites)
        if off_row:
            raise DesignFileError(f"{len(off_row)} cells stand on no row, first {off_row[0]}")
        decap_widths = {master: info["size"][0] for master, info in masters.items()
                        if DECAP.match(master) and info["size"]}
        if not decap_widths:
            raise DesignFileError("the LEFs hold no decap cell")
        site = next(iter(sites.values()))[0]
        smallest = round(min(decap_widths.values()) / site)
    except (OSError, DesignFileError) as error:
        sys.exit(f"decap_fill: can't measure: {error} FAIL")
    dbu = design["dbu"]
    totals, runs = measure_fill(segments, smallest)

    # Count the decaps by master
    counts = Counter(master for master, location in design["components"].values()
                     if location is not None and DECAP.match(master))
    fillers = Counter(master for master, location in design["components"].values()
                      if location is not None and FILLER.match(master))
    area = {master: count * size(masters, master)[0] * size(masters, master)[1] for master, count in counts.items()}
    scale = dbu * dbu
    print(f"decap_fill: rows {totals['row'] / scale:,.1f} um2, cells {totals['cell'] / scale:,.1f}, taps "
          f"{totals['tap'] / scale:,.1f}, so {totals['free'] / scale:,.1f} um2 free")
    print(f"decap_fill: {sum(fillers.values()):,} plain fillers, {totals['filler'] / scale:,.1f} um2, and "
          f"{(totals['free'] - totals['decap'] - totals['filler']) / scale:,.1f} um2 left empty")

    # Estimate the decaps' leakage
    masters_used = sorted(counts)
    power = {}
    if masters_used:
        try:
            power = leakage(masters_used, arguments.work, arguments.kit, arguments.timeout)
        except (OSError, DesignFileError) as error:
            sys.exit(f"decap_fill: can't estimate the leakage: {error} FAIL")
    totals_power = Counter()
    for master in sorted(masters_used, key=lambda master: -area[master]):
        cells = []
        for corner, _, _, _ in CORNERS:
            totals_power[corner] += counts[master] * power[(master, corner)]
            cells.append(f"{corner} {power[(master, corner)] * 1e12:7.2f} pW a cell, "
                         f"{counts[master] * power[(master, corner)] * 1e6:.4f} uW in all")
        print(f"decap_fill: {master:<22} {counts[master]:>7,} cells {area[master]:9,.1f} um2, {', '.join(cells)}")

    # Judge the fill
    for width, x, y in sorted(runs, reverse=True)[:SHOWN]:
        print(f"decap_fill: {width} sites without a decap at {x / dbu:.3f} {y / dbu:.3f} um")
    decaps = sum(area.values())
    share = 100 * totals["decap"] / totals["free"] if totals["free"] else 0.0
    widest = max((width for width, _, _ in runs), default=0)
    verdict = "PASS" if masters_used and not runs else "FAIL"
    leak = ", ".join(f"{totals_power[corner] * 1e6:.3f} uW at {corner}" for corner, _, _, _ in CORNERS)
    print(f"decap_fill: {sum(counts.values()):,} decaps, {decaps:,.1f} um2, {share:.1f}% of the free row space, "
          f"leakage {leak if masters_used else 'none'}")
    print(f"decap_fill: {len(runs)} plain filler run{'' if len(runs) == 1 else 's'} of {smallest} sites or more, "
          f"where a decap would fit (widest {widest} sites){'' if masters_used else ', and no decap cells'} {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
