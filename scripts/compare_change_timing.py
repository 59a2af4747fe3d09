#!/usr/bin/env python3
import sys
from pathlib import Path


def read(path):
    slacks = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        sys.exit(f"compare_change_timing: {path} unreadable ({error}) FAIL")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"compare_change_timing: {path}:{number} cannot be read: {line!r} FAIL")
        name, value = fields
        if value in ("none", "untimed"):
            slacks[name] = value
            continue
        try:
            slacks[name] = float(value)
        except ValueError:
            sys.exit(f"compare_change_timing: {path}:{number} has no slack: {line!r} FAIL")
    if not slacks:
        sys.exit(f"compare_change_timing: {path} lists no endpoint FAIL")
    return slacks


# The change's endpoints must all be timed and met; the start's may be untimed where the change
# made a path that was not there (a spare's pin).
def main():
    if len(sys.argv) != 4:
        sys.exit("compare_change_timing: give a label, the start's slacks and the change's FAIL")
    label, start, change = sys.argv[1], read(sys.argv[2]), read(sys.argv[3])
    if set(start) != set(change):
        sys.exit(f"compare_change_timing: {label} the two lists name different endpoints FAIL")
    failed = []
    rows = []
    untimed = 0
    for name in sorted(change):
        after = change[name]
        before = start[name]
        if not isinstance(after, float):
            # untimed in both, such as a pin that case analysis holds in this mode
            if isinstance(before, float) or after == "none":
                failed.append(f"{name} {after} in the change")
            else:
                untimed += 1
            continue
        if after < 0:
            failed.append(f"{name} {after:.1f} ps")
        rows.append((after, name, before))
    rows.sort()
    timed = [row for row in rows if isinstance(row[2], float)]
    worst_after = rows[0] if rows else None
    worst_before = min((row[2] for row in timed), default=None)
    changes = sorted(((row[0] - row[2], row[1], row[2], row[0]) for row in timed))
    new = [row for row in rows if not isinstance(row[2], float)]
    print(f"compare_change_timing: {label} {len(rows)} endpoints behind the routed nets timed, {len(new)} of them new,"
          f" {untimed} untimed in both")
    if worst_after:
        print(f"compare_change_timing: {label} worst {worst_after[0]:.1f} ps at {worst_after[1]}"
              + (f" (start {worst_after[2]:.1f})" if isinstance(worst_after[2], float) else " (new)"))
    if worst_before is not None:
        print(f"compare_change_timing: {label} worst in the start {worst_before:.1f} ps")
    for delta, name, before, after in changes[:5]:
        print(f"compare_change_timing: {label} loss {-delta:.1f} ps at {name}: {before:.1f} -> {after:.1f}")
    for after, name, before in new[:5]:
        print(f"compare_change_timing: {label} new {after:.1f} ps at {name}")
    if failed:
        print(f"compare_change_timing: {label} not met or untimed: {', '.join(failed[:5])} FAIL")
        return 1
    print(f"compare_change_timing: {label} every endpoint met PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
