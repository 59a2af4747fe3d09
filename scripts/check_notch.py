import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
arguments = parser.parse_args()

# notch: the placement blockage that reaches the die's north-east corner
text = open(arguments.def_file).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
notch = None
for found in re.finditer(r"- PLACEMENT( \+ \w+)* RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages.group(1) if blockages else ""):
    box = [int(value) for value in found.groups()[1:]]
    if found.group(1) is None and box[2:] == die[2:]:
        notch = box
if notch is None:
    sys.exit(f"check_notch: FAIL no hard placement blockage at the north-east corner of {arguments.def_file}")
del text
notch_box = db.DBox(*(value / units for value in notch))
print(f"check_notch: notch x {notch_box.left:.3f} to {notch_box.right:.3f}, y {notch_box.bottom:.3f} to {notch_box.top:.3f}")


def intruders(layout, skip):
    # every shape or cell outline that reaches into the notch, edges aside; the skipped layers hold
    # the die's outline and the notch's own blockage, and count only inside cells
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"check_notch: FAIL no cell {arguments.top}")
    search = notch_box.enlarged(-layout.dbu, -layout.dbu).to_itype(layout.dbu)
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        outline = info.name in skip or (info.layer, info.datatype) in skip
        shapes = db.RecursiveShapeIterator(layout, top, index, search, True)
        shapes.shape_flags = db.Shapes.SAll - db.Shapes.STexts
        while not shapes.at_end():
            box = shapes.shape().dbbox().transformed(shapes.dtrans())
            if outline and shapes.cell_index() == top.cell_index():
                pass
            elif (box & notch_box).area() > 0:
                owner = shapes.cell().name if shapes.cell_index() != top.cell_index() else "wire"
                found.append((info.to_s(), owner, box))
            shapes.next()
    return found


def report(kind, found):
    for layer, owner, box in found[:20]:
        depth = min(box.right, notch_box.right) - notch_box.left
        print(f"check_notch: {kind} {layer} {owner} ({box.left:.3f}, {box.bottom:.3f}) ({box.right:.3f}, {box.top:.3f}) "
              f"{depth:.3f} um past the notch edge")
    if len(found) > 20:
        print(f"check_notch: {kind} and {len(found) - 20} more")


technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.read_lef_with_def = False
# Cells take their LEF views here, so that a cell placed in the notch shows its outline and pins.
options.lefdef_config.macro_resolution_mode = 1

# DEF: the die outline and the notch's own blockage are no content
routed = db.Layout()
routed.read(arguments.def_file, options)
outline = {"DIEAREA", "PLACEMENT_BLK", "REGIONS"}
in_def = intruders(routed, outline)
report("DEF", in_def)

# GDS: the DEF reader's marker layers keep their numbers in the merged layout
markers = {(info.layer, info.datatype) for info in (routed.get_info(index) for index in routed.layer_indexes())
           if info.name in outline}
del routed
stream = db.Layout()
stream.read(arguments.gds)
in_gds = intruders(stream, markers)
report("GDS", in_gds)

status = "PASS" if not in_def and not in_gds else "FAIL"
print(f"check_notch: {arguments.top} DEF {len(in_def)} GDS {len(in_gds)} shapes in the notch {status}")
sys.exit(0 if status == "PASS" else 1)
