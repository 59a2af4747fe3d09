#!/usr/bin/env python3
import json
import re
import sys

# shares of the 2.5% static drop, in percent of the supply
PARTITION_LIMIT = 0.5
TOP_LIMIT = 2.0
TOTAL_LIMIT = 2.5


# static drop per supply net of one level
def drops(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"check_ir_share: {path} unreadable ({error}) FAIL")
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        state = check.get("status") if check else "not run"
        sys.exit(f"check_ir_share: {path} has no ir result ({state}) FAIL")
    found = {}
    for item in check.get("items", []):
        text = item.get("text", "")
        number = re.search(r"(-?[0-9.]+)\s*%", text) or re.search(r"(-?[0-9.]+)", text)
        if number:
            found[item["name"]] = float(number.group(1))
    if not found:
        sys.exit(f"check_ir_share: {path} gives no drop per net FAIL")
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("check_ir_share: give the partition's and the top's report.json FAIL")
    partition = drops(sys.argv[1])
    top = drops(sys.argv[2])
    failed = False

    for level, figures, limit in (("alpm_partition", partition, PARTITION_LIMIT), ("alpm_top", top, TOP_LIMIT)):
        for net, drop in sorted(figures.items()):
            verdict = "PASS" if drop <= limit else "FAIL"
            failed |= verdict == "FAIL"
            print(f"check_ir_share: {level} {net} drop {drop:.3f}% (limit {limit}%) {verdict}")

    # The drops add, because the top feeds the partition's supply pins.
    for net in sorted(set(partition) | set(top)):
        if net not in partition or net not in top:
            print(f"check_ir_share: {net} missing at one level FAIL")
            failed = True
            continue
        total = partition[net] + top[net]
        verdict = "PASS" if total <= TOTAL_LIMIT else "FAIL"
        failed |= verdict == "FAIL"
        print(f"check_ir_share: {net} partition and top {total:.3f}% (limit {TOTAL_LIMIT}%) {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
