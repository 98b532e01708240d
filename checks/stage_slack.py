# Slack of every path group at each stage

import argparse
import os
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HEADER = ["scene", "group", "setup_ws", "fails", "setup_tns", "hold_ws", "fails", "hold_tns"]
SIDES = ("setup", "hold")


class ReportError(Exception):
    pass


# Read one stage report into rows of scene, group and the figures of each side
# A group name can hold a space ("path delay"), so the six figures are taken from the end of the line.
def read_report(path):
    lines = [line.split() for line in path.read_text().splitlines() if line.strip()]
    if not lines:
        raise ReportError(f"{path} is empty")
    if lines[0] != HEADER:
        if lines[0][:2] == ["scene", "clock"]:
            raise ReportError(f"{path} reads the clock groups alone; it was written before every path group was read")
        raise ReportError(f"{path} has the header {' '.join(lines[0])}")
    rows = []
    for number, fields in enumerate(lines[1:], start=2):
        if len(fields) < 8:
            raise ReportError(f"{path} line {number} has {len(fields)} fields")
        scene, group, figures = fields[0], " ".join(fields[1:-6]), fields[-6:]
        try:
            row = {"scene": scene, "group": group}
            for side, (worst, fails, total) in zip(SIDES, (figures[:3], figures[3:])):
                row[side] = (None if worst == "-" else float(worst), int(fails), float(total))
        except ValueError:
            raise ReportError(f"{path} line {number} has figures that are not numbers: {' '.join(figures)}")
        rows.append(row)
    if not rows:
        raise ReportError(f"{path} has no rows")

    # Every scene must list the same groups
    groups = {}
    for row in rows:
        groups.setdefault(row["scene"], []).append(row["group"])
    first = next(iter(groups.values()))
    for scene, names in groups.items():
        if names != first:
            raise ReportError(f"{path} lists {', '.join(names)} in {scene} but {', '.join(first)} in another scene")
    return rows


# Time a stage database with the flow's report, under functional constraints with an optional tail
def time_database(database, func_sdc, tail, router, work):
    work.mkdir(parents=True, exist_ok=True)
    stage = database.stem
    environment = dict(os.environ, REPORTS_DIR=str(work), SLACK_STAGE=stage, SLACK_DATABASE=str(database))
    if tail:
        sdc = work / "func.sdc"
        sdc.write_text(func_sdc.read_text() + "\n" + tail.read_text())
        environment["FUNC_SDC"] = str(sdc)
        print(f"stage_slack: timing {database} with {tail} read after {func_sdc}", flush=True)
    else:
        environment["FUNC_SDC"] = str(func_sdc)
        print(f"stage_slack: timing {database} with {func_sdc}", flush=True)
    log = work / f"{stage}_slack.log"
    command = shlex.split(router) + ["-log", str(log), str(ROOT / "flow" / "stage_slack.tcl")]
    result = subprocess.run(command, cwd=ROOT, env=environment, stdin=subprocess.DEVNULL, capture_output=True,
                            text=True)
    if result.returncode != 0:
        raise ReportError(f"timing {database} exited {result.returncode}, log in {log}")
    return work / f"{stage}_slack.txt"


def signed(value):
    return "-" if value is None else f"{value:+.2f} ps"


def main():
    parser = argparse.ArgumentParser(description="Read stage slack reports and fail on negative slack in any path "
                                                 "group.")
    parser.add_argument("reports", nargs="*", type=Path, help="stage slack reports (STAGE_slack.txt)")
    parser.add_argument("--database", type=Path, help="time this stage database first and judge its report")
    parser.add_argument("--func-sdc", type=Path, default=os.environ.get("FUNC_SDC"),
                        help="functional constraints for --database (FUNC_SDC)")
    parser.add_argument("--append-sdc", type=Path, help="constraints read after --func-sdc")
    parser.add_argument("--router", default=os.environ.get("ROUTER"), help="router command for --database (ROUTER)")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "stage_slack")
    arguments = parser.parse_args()

    # Time the database, if one is given
    reports = list(arguments.reports)
    if arguments.database:
        if not arguments.router or not arguments.func_sdc:
            sys.exit("stage_slack: --database needs --router and --func-sdc FAIL")
        try:
            reports.append(time_database(arguments.database, arguments.func_sdc, arguments.append_sdc,
                                         arguments.router, arguments.work))
        except (OSError, ReportError) as error:
            sys.exit(f"stage_slack: can't time the database: {error} FAIL")
    if not reports:
        sys.exit("stage_slack: no report given FAIL")

    # Read each report and give each group's worst slack over the scenes
    broken = []
    for path in reports:
        print(f"stage_slack: reading {path}", flush=True)
        try:
            rows = read_report(path)
        except (OSError, ReportError) as error:
            sys.exit(f"stage_slack: can't read a report: {error} FAIL")
        stage = path.name.removesuffix(".txt").removesuffix("_slack")
        groups = list(dict.fromkeys(row["group"] for row in rows))
        scenes = list(dict.fromkeys(row["scene"] for row in rows))
        print(f"stage_slack: {stage}: {len(groups)} groups in {len(scenes)} scenes", flush=True)
        for group in groups:
            summary = []
            for side in SIDES:
                timed = [row for row in rows if row["group"] == group and row[side][0] is not None]
                if not timed:
                    summary.append(f"{side} -")
                    continue
                worst = min(timed, key=lambda row: row[side][0])
                summary.append(f"{side} {signed(worst[side][0])} ({worst['scene']})")
                for row in timed:
                    value, fails, total = row[side]
                    if value < 0:
                        broken.append(f"{stage} {group} {side} {signed(value)} in {row['scene']}, {fails} ends, "
                                      f"total {total:.1f} ps")
            print(f"stage_slack:   {group:<13} {summary[0]:<32} {summary[1]}", flush=True)

    # Judge
    if broken:
        for line in broken:
            print(f"stage_slack: negative slack: {line}")
        plural = "s" if len(broken) > 1 else ""
        print(f"stage_slack: {len(broken)} worst slack{plural} below zero, first {broken[0]} FAIL")
        return 1
    print(f"stage_slack: every path group of {len(reports)} reports has non-negative slack PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
