#!/usr/bin/env python3
import argparse
import json
import sys
from fnmatch import fnmatchcase
from pathlib import Path


def fail(text):
    print(f"check_handoff_verdict: {text} FAIL")
    sys.exit(1)


# every check and item that the run did not pass, as NAME:CHECK or NAME:CHECK:ITEM
def failures(report):
    keys = []
    for check, result in report["checks"].items():
        if result["status"] in ("pass", "n/a"):
            continue
        items = [item["name"] for item in result.get("items", []) if item["status"] not in ("pass", "n/a")]
        keys += [(check, item) for item in items] or [(check, None)]
    return keys


# A row's name covers the configuration of that name and its variants (NAME-VARIANT), and an item
# left out covers every item of the check.
def covers(row, name, check, item):
    parts = row.split(":")
    if len(parts) not in (2, 3):
        return False
    row_name, row_check = parts[:2]
    named = fnmatchcase(name, row_name) or name.startswith(row_name + "-")
    if not named or row_check != check:
        return False
    return len(parts) == 2 or (item is not None and fnmatchcase(item, parts[2]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=Path)
    parser.add_argument("--accept", default="PASS")
    parser.add_argument("--pending", type=Path, required=True)
    parser.add_argument("--rows", type=Path, required=True, help="the pending rows that the run's failures match")
    arguments = parser.parse_args()

    if arguments.accept not in ("PASS", "OPEN"):
        fail(f"HANDOFF_ACCEPT={arguments.accept} asks for a verdict that is never handed off")
    try:
        report = json.loads(arguments.report.read_text())
        name = report["name"]
        verdict = report["verdict"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{arguments.report} unread ({error})")
    arguments.rows.unlink(missing_ok=True)

    if verdict == "PASS":
        print(f"check_handoff_verdict: {name} {verdict} PASS")
        return 0
    if verdict != "OPEN" or arguments.accept != "OPEN":
        wanted = "PASS, or OPEN with HANDOFF_ACCEPT=OPEN" if verdict == "OPEN" else "PASS"
        fail(f"{name} {verdict} in {arguments.report}, handed off only at {wanted}")

    # An open run is handed off only where every failure stands on the pending list.
    if not arguments.pending.is_file():
        fail(f"{arguments.pending} missing")
    rows = [line for line in arguments.pending.read_text().splitlines() if line.strip() and not line.startswith("#")]
    failed = failures(report)
    if not failed:
        fail(f"{name} OPEN with no failed check in {arguments.report}")
    matched = []
    for check, item in failed:
        found = [row for row in rows if covers(row.split()[0], name, check, item)]
        if not found:
            fail(f"{name} {check}{':' + item if item else ''} failed and is on no row of {arguments.pending}")
        matched += [row for row in found if row not in matched]
    arguments.rows.write_text("".join(f"pending {row}\n" for row in matched))
    print(f"check_handoff_verdict: {name} OPEN, {len(failed)} failures on {len(matched)} pending rows, accepted by HANDOFF_ACCEPT=OPEN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
