#!/usr/bin/env python3
"""Power of a sign-off run by group, unit and macro"""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
MACRO = re.compile(r"^fake(ram|regfile)")
REGISTER = re.compile(r"^(S?DFF|SDF|DHL|DLL|ASYNC)")
CLOCK = re.compile(r"^ICG")


# Name the unit of an instance from its leading scopes
def unit_of(name, depth):
    scopes = []
    for part in name.split(".")[:-1]:
        if not re.match(r"^(u|g)_", part):
            break
        scopes.append(re.sub(r"\[\d+\]", "[*]", part))
    units = [scope for scope in scopes if scope.startswith("u_")]
    if not units:
        return None
    kept = []
    for scope in scopes:
        kept.append(scope)
        if sum(part.startswith("u_") for part in kept) == min(depth, len(units)):
            break
    return ".".join(kept)


def main():
    parser = argparse.ArgumentParser(description="Break a sign-off run's power down by cell group, by unit and by "
                                                 "macro, from its figures and its per-instance table.")
    parser.add_argument("run", type=Path, help="the sign-off run's folder")
    parser.add_argument("--depth", type=int, default=2, help="unit scopes to keep")
    parser.add_argument("--report", type=Path, help="table to write")
    arguments = parser.parse_args()

    # Read the run's figures and its instances
    report = json.loads((arguments.run / "report.json").read_text())
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        sys.exit(f"power_breakdown: {arguments.run} gives no {', '.join(missing)}")
    table = arguments.run / "power" / "instances.tsv"
    with open(table) as handle:
        instances = list(csv.DictReader(handle, delimiter="\t"))
    if not instances:
        sys.exit(f"power_breakdown: {table} is empty")

    # Sort every instance into a group
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    units = defaultdict(lambda: [0, 0.0])
    macros = []
    for row in instances:
        name, cell = row["instance"], row["cell"]
        internal, switching, leakage = (float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w"))
        total = internal + switching + leakage
        if MACRO.match(cell):
            group = "SRAM macros, Liberty views"
            macros.append((name, cell, internal, switching, leakage, total))
        elif CLOCK.match(cell) or name.startswith("clkbuf") or name.startswith("clknet"):
            group = "clock gates and clock buffers"
        elif REGISTER.match(cell):
            group = "registers and latches"
            unit = unit_of(name, arguments.depth) or "top level"
            units[unit][0] += 1
            units[unit][1] += total
        elif cell.startswith(("FILL", "DECAP", "TAP")):
            group = "fill, decap and tap cells"
        else:
            group = "logic cells"
        entry = groups[group]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage

    # Write the figures, then the groups, units and macros
    lines = [f"power of run {arguments.run.name} at {figures['workload_ns']:.0f} ns of workload"]
    lines += [f"  {name:26s} {figures[name]:8.3f} mW" for name in FIGURES]
    liberty = sum(macro[5] for macro in macros)
    lines.append(f"  {'macro sheet figures':26s} {figures['macro_power_mw'] - liberty:8.3f} mW (macro_power_mw less "
                 f"the views' own)")
    lines.append("")
    lines.append(f"{'group':34s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total mW':>9s}")
    for group, (count, internal, switching, leakage) in sorted(groups.items(), key=lambda item: -sum(item[1][1:])):
        lines.append(f"{group:34s} {count:7d} {internal:9.3f} {switching:9.3f} {leakage:9.3f} "
                     f"{internal + switching + leakage:9.3f}")
    lines.append("")
    lines.append(f"{'registers by unit':60s} {'cells':>7s} {'total mW':>9s}")
    for unit, (count, total) in sorted(units.items(), key=lambda item: -item[1][1]):
        lines.append(f"{unit:60s} {count:7d} {total:9.3f}")
    lines.append("")
    lines.append(f"{'macro':72s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total mW':>9s}")
    for name, cell, internal, switching, leakage, total in sorted(macros):
        lines.append(f"{name:72s} {internal:9.3f} {switching:9.3f} {leakage:9.3f} {total:9.3f}")
    lines.append(f"{'all macros, views only':72s} {'':9s} {'':9s} {'':9s} {liberty:9.3f}")
    print("\n".join(lines))
    if arguments.report:
        arguments.report.parent.mkdir(parents=True, exist_ok=True)
        arguments.report.write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
