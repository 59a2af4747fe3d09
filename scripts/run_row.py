import argparse
import json
import re
import subprocess
import sys
from pathlib import Path


def fail(message):
    print(f"run_row: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text()


def figure(figures, name):
    if name not in figures:
        fail(f"the sign-off report has no figure {name}")
    return figures[name]


def picoseconds(value_ns):
    return f"{value_ns * 1000:+.1f}"


parser = argparse.ArgumentParser(description="print one row of the run table from a level's reports")
parser.add_argument("--run", required=True, help="run name, such as p-signoff-3")
parser.add_argument("--level", required=True, choices=["alpm_partition", "alpm_top"])
parser.add_argument("--build", default="build", help="build folder that holds the level's folder")
parser.add_argument("--signoff", help="sign-off output folder of the run (default BUILD/signoff/LEVEL)")
parser.add_argument("--final-from", default="route", choices=["route", "eco"],
                    help="stage that the final database was taken from")
parser.add_argument("--record", help="run record that the row points to")
parser.add_argument("--commit", help="commit of the run (default the checkout's)")
args = parser.parse_args()

level_folder = Path(args.build) / args.level
signoff_folder = Path(args.signoff) if args.signoff else Path(args.build) / "signoff" / args.level
reports = level_folder / "reports"

report = json.loads(read_text(signoff_folder / "report.json"))
if report.get("name") != args.level:
    fail(f"{signoff_folder / 'report.json'} is for {report.get('name')}, not {args.level}")
figures = report["figures"]

# stage reached
failing = [name for name, check in report["checks"].items() if check["status"] == "fail"]
if report["verdict"] == "PASS":
    stage = "sign-off, SIGNOFF PASS"
elif failing:
    stage = "sign-off, fails " + ", ".join(failing)
else:
    stage = f"sign-off, verdict {report['verdict']}"
if report.get("not_run"):
    stage += ", not run: " + ", ".join(report["not_run"])

# setup, total negative slack and hold
setup = figure(figures, "setup_slack_ns")
hold = figure(figures, "hold_slack_ns")
wns = f"0 (worst {picoseconds(setup)}, sign-off)" if setup >= 0 else f"{picoseconds(setup)} (sign-off)"

# TNS sums the endpoint slack rows of sign-off's timing table, in functional mode at the slow corner.
endpoints = read_text(signoff_folder / "timing" / "func" / "SS" / "sta.tsv")
setup_slacks = [float(row.split("\t")[4]) for row in endpoints.splitlines()
                if row.startswith("slack\tmax\t")]
if not setup_slacks:
    fail("no setup slack rows in the slow corner's timing table")
tns = sum(min(0.0, slack) for slack in setup_slacks) * 1000
tns_text = "0" if tns == 0 else f"{tns:.1f}"

# The global router writes its congestion report only where an edge exceeds the adjusted capacity,
# so the routing stage's own DRC report stands for the stage having run.
stage_drc = read_text(reports / f"{args.final_from}_drc.rpt")
stage_violations = stage_drc.count("violation type:")
congestion = reports / "route_congestion.rpt"
if congestion.is_file():
    excess = sum(int(count) for count in re.findall(r"congestion:(\d+)", congestion.read_text()))
    overflow = f"{excess} tracks over the adjusted capacity" if excess else "0"
else:
    overflow = "0"

drc = (f"{figure(figures, 'router_violations')} router, {figure(figures, 'drc_violations')} deck markers "
       f"beyond the stock rules")
if stage_violations:
    drc += f", {stage_violations} left in the {args.final_from} stage's own report"

outline = "core" if args.level == "alpm_partition" else "die"
outline_area = figure(figures, "core_area_um2" if outline == "core" else "die_area_um2")
area = (f"{figure(figures, 'logic_cells'):,} logic cells, {figure(figures, 'cell_area_um2'):,.0f} um² of cells, "
        f"{outline} {outline_area:,.0f} um²")

commit = args.commit
if not commit:
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                            check=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True, check=True).stdout.strip()
    if changed:
        commit += " with changes"

record = f"``{args.record}``" if args.record else "none"

cells = [args.run, args.level, stage, wns, tns_text, picoseconds(hold), overflow, drc, area, commit, record]
print(f"   * - {cells[0]}")
for cell in cells[1:]:
    print(f"     - {cell}")
