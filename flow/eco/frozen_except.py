"""Keeps the [frozen] except list of an ECO's sign-off configuration equal to the start cells that the
ECO stage removed.

The stage writes the names it removed, one a line. Without --write this compares them with the
configuration's list and fails on any difference; with --write it rewrites the list, which stands
between two marker comments in the configuration.
"""

import argparse
import re
import sys
import tomllib

BEGIN = "# begin except: written by flow/eco/frozen_except.py from the ECO stage's removed cells"
END = "# end except"

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--removed", required=True, help="the stage's list of removed start cells")
parser.add_argument("--config", required=True, help="the ECO's sign-off configuration")
parser.add_argument("--write", action="store_true", help="rewrite the configuration's list")
arguments = parser.parse_args()

try:
    with open(arguments.removed) as file:
        removed = [line.strip() for line in file if line.strip()]
except OSError as error:
    sys.exit(f"frozen_except: {error}")
if not removed:
    sys.exit(f"frozen_except: {arguments.removed} names no cell")
for name in removed:
    # except takes patterns: a name with pattern characters would match other cells
    if re.search(r"[*?\[\]\s\"\\]", name):
        sys.exit(f"frozen_except: {name} cannot stand in the list as it is")

with open(arguments.config) as file:
    text = file.read()
if text.count(BEGIN) != 1 or text.count(END) != 1 or text.index(BEGIN) > text.index(END):
    sys.exit(f"frozen_except: {arguments.config} has no single pair of except markers")

if arguments.write:
    names = sorted(set(removed))
    rows = [", ".join(f'"{name}"' for name in names[start:start + 8]) for start in range(0, len(names), 8)]
    block = BEGIN + "\nexcept = [\n" + "".join(f"    {row},\n" for row in rows) + "]\n" + END
    head, rest = text.split(BEGIN)
    tail = rest.split(END, 1)[1]
    with open(arguments.config, "w") as file:
        file.write(head + block + tail)
    print(f"frozen_except: {len(names)} removed cells written to {arguments.config}")
    sys.exit(0)

config = tomllib.loads(text)
listed = config.get("frozen", {}).get("except")
if listed is None:
    sys.exit(f"frozen_except: {arguments.config} has no [frozen] except")
missing = sorted(set(removed) - set(listed))
extra = sorted(set(listed) - set(removed))
for name in missing:
    print(f"frozen_except: removed but not listed: {name}")
for name in extra:
    print(f"frozen_except: listed but not removed: {name}")
if missing or extra or len(listed) != len(set(listed)):
    sys.exit(f"frozen_except: FAIL, {len(missing)} removed cells unlisted, {len(extra)} listed cells not removed")
print(f"frozen_except: PASS, {len(listed)} removed cells listed")
