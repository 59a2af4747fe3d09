#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

WITHDRAWN = "fakeram_256x128"
MEMORY = "fakeram_256x64"


# trees
def fresh(path):
    if path.is_symlink() or path.is_file():
        path.unlink()
    elif path.exists():
        shutil.rmtree(path)
    path.mkdir(parents=True)
    return path


def link(source, target):
    if not source.is_file():
        raise FileNotFoundError(f"{source} is missing")
    target.parent.mkdir(parents=True, exist_ok=True)
    target.symlink_to(source.resolve())


def copy_kit(build, root):
    # Paths in the memory list are made absolute, so no run can write into the signed-off kit.
    kit = root / "kit"
    kit.mkdir(parents=True, exist_ok=True)
    checkout = build.absolute().parent
    lines = []
    for line in (build / "kit" / "memories.tsv").read_text().splitlines():
        fields = line.split("\t")
        if not line.startswith("#"):
            fields = [str(checkout / field) if "/" in field and not field.startswith("/") else field for field in fields]
        lines.append("\t".join(fields))
    (kit / "memories.tsv").write_text("\n".join(lines) + "\n")


def replace_file(target, text):
    if target.is_symlink():
        target.unlink()
    target.write_text(text)


def run(command, cwd, log, timeout):
    # A check's make starts afresh, without the flags or overrides of a make that runs this script.
    environment = {name: value for name, value in os.environ.items() if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    started = time.time()
    process = subprocess.Popen(command, cwd=cwd, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=timeout)
        status = process.returncode
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        status = "timeout"
    log.write_text(" ".join(command) + "\n" + output)
    return status, output, time.time() - started


def make(*arguments):
    return ["make", "--no-print-directory", *arguments]


# faults
# the middle scan flip-flop's scan input tied low, which cuts its chain there
def cut_scan_chain(netlist):
    text = netlist.read_text()
    flops = [match for match in re.finditer(r"^ *(SDFHx\d_ASAP7_75t_\w+) (\S+) +\(", text, re.M)]
    if not flops:
        raise ValueError(f"no scan flip-flop in {netlist}")
    flop = flops[len(flops) // 2]
    end = text.index(");", flop.end())
    cell = text[flop.start():end]
    cut = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", cell)
    if cut == cell:
        raise ValueError(f"{flop.group(2)} has no SI connection")
    replace_file(netlist, text[:flop.start()] + cut + text[end:])
    return f"SI of {flop.group(2)} tied to 0"


def rename_memory_in_def(path):
    text = path.read_text()
    pattern = re.compile(rf"^(\s*- \S+ ){MEMORY}( )", re.M)
    match = pattern.search(text)
    if not match:
        raise ValueError(f"no {MEMORY} in {path}")
    replace_file(path, text[:match.start()] + match.group(1) + WITHDRAWN + match.group(2) + text[match.end():])
    return f"{match.group(1).strip()[2:]} made a {WITHDRAWN} in {path.name}"


def rename_memory_in_gds(path):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(str(path))
    cell = layout.cell(MEMORY)
    if cell is None:
        raise ValueError(f"no {MEMORY} cell in {path}")
    layout.rename_cell(cell.cell_index(), WITHDRAWN)
    path.unlink()
    layout.write(str(path))
    return f"cell {MEMORY} renamed {WITHDRAWN} in {path.name}"


def move_macro(path, name, dx):
    text = path.read_text()
    pattern = re.compile(rf"^(\s*- {re.escape(name)} \S+ \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))", re.M)
    match = pattern.search(text)
    if not match:
        raise ValueError(f"{name} is not placed in {path}")
    x = int(match.group(2)) + dx
    replace_file(path, text[:match.start()] + f"{match.group(1)}{x} {match.group(3)}{match.group(4)}" + text[match.end():])
    return f"{name} moved {dx / 1000:+.3f} um in x"


# RVT cells swapped for their SLVT twins until SLVT is just over the share
def raise_slvt(path, share):
    text = path.read_text()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    section = text[start:end]
    # spares are counted apart by the check, so they are neither counted nor swapped here
    masters = re.findall(r"^\s*- (?!spare_)\S+ (\S+)", section, re.M)
    logic = [master for master in masters if not re.match(r"(TAPCELL|FILLER|DECAP)", master)]
    count = {flavor: sum(master.endswith(f"_ASAP7_75t_{flavor}") for master in logic) for flavor in ("R", "L", "SL")}
    cells = sum(count.values())
    needed = int(share / 100 * cells) + 1 - count["SL"]
    if needed <= 0 or needed > count["R"]:
        raise ValueError(f"cannot reach {share}% SLVT with {count} in {path}")
    swapped = 0

    def swap(match):
        nonlocal swapped
        if swapped >= needed:
            return match.group(0)
        swapped += 1
        return f"{match.group(1)}_ASAP7_75t_SL "

    section = re.sub(r"^(\s*- (?!spare_)\S+ (?!TAPCELL|FILLER|DECAP)\S+?)_ASAP7_75t_R ", swap, section, flags=re.M)
    replace_file(path, text[:start] + section + text[end:])
    return f"{swapped} RVT cells swapped for SLVT"


def raise_ir_drop(path, net, drop):
    report = json.loads(path.read_text())
    for item in report["checks"]["ir"]["items"]:
        if item["name"] == f"drop/{net}":
            item["text"] = re.sub(r"^-?[0-9.]+ %", f"{drop} %", item["text"])
            replace_file(path, json.dumps(report, indent=1))
            return f"{net} drop raised to {drop}% in {path.parent.name}'s report"
    raise ValueError(f"no drop/{net} item in {path}")


def tighten_clock(path, clock, period):
    text = path.read_text()
    pattern = re.compile(rf"(create_clock -name {clock} -period )\S+")
    if not pattern.search(text):
        raise ValueError(f"no {clock} in {path}")
    replace_file(path, pattern.sub(rf"\g<1>{period}", text, count=1))
    return f"{clock} period {period} ps in {path.name}"


def notch_box(text):
    # the hard placement blockage that reaches the die's north-east corner, as the notch check finds it
    die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    for found in re.finditer(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
        box = [int(value) for value in found.groups()]
        if box[2:] == die[2:]:
            return box
    raise ValueError("no notch blockage")


def def_units(text):
    return int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))


# The routes of the named nets are taken out of a DEF copy, and every shape of the GDS copy's top cell
# that reaches into the notch is deleted, which gives the notch check a layout it must pass.
def clear_notch(def_path, gds_path, nets, top):
    import klayout.db

    text = def_path.read_text()
    for net in nets:
        pattern = re.compile(rf"^(\s*- {re.escape(net)} [^\n]*?)\n\s*\+ ROUTED .*?;", re.M | re.S)
        text, count = pattern.subn(r"\1 ;", text, count=1)
        if not count:
            raise ValueError(f"no routed net {net} in {def_path}")
    units = def_units(text)
    box = [value / units for value in notch_box(text)]
    replace_file(def_path, text)

    layout = klayout.db.Layout()
    layout.read(str(gds_path))
    cell = layout.cell(top)
    notch = klayout.db.DBox(*box).to_itype(layout.dbu).enlarged(-1, -1)
    removed = 0
    for instance in list(cell.each_overlapping_inst(notch)):
        if not (instance.bbox() & notch).empty():
            instance.delete()
            removed += 1
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        for shape in list(shapes.each_overlapping(notch)):
            if not (shape.bbox() & notch).empty() and not shape.is_text():
                shapes.erase(shape)
                removed += 1
    gds_path.unlink()
    layout.write(str(gds_path))
    return removed


def notch_middle(text):
    x0, y0, x1, y1 = notch_box(text)
    return (x0 + x1) // 2 // 54 * 54, (y0 + y1) // 2 // 270 * 270


# a buffer placed in the notch, as a component of the DEF and an instance of the kit's cell in the GDS
def place_cell_in_notch(def_path, gds_path, top):
    import klayout.db

    text = def_path.read_text()
    x, y = notch_middle(text)
    units = def_units(text)
    master = "BUFx2_ASAP7_75t_R"
    count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
    text = text.replace(f"\nCOMPONENTS {count} ;\n",
                        f"\nCOMPONENTS {count + 1} ;\n    - planted_buffer {master} + PLACED ( {x} {y} ) N ;\n", 1)
    replace_file(def_path, text)

    layout = klayout.db.Layout()
    layout.read(str(gds_path))
    cell = layout.cell(master)
    if cell is None:
        raise ValueError(f"no {master} in {gds_path}")
    layout.cell(top).insert(klayout.db.DCellInstArray(cell.cell_index(), klayout.db.DTrans(x / units, y / units)))
    gds_path.unlink()
    layout.write(str(gds_path))
    return f"a {master} placed at ({x / units:.3f}, {y / units:.3f}) um in the DEF and the GDS"


# a 2 um M4 wire of a new net across the notch's middle, in the DEF alone
def route_wire_in_notch(def_path):
    text = def_path.read_text()
    x, y = notch_middle(text)
    units = def_units(text)
    count = int(re.search(r"^NETS (\d+) ;", text, re.M).group(1))
    text = text.replace(f"\nNETS {count} ;\n",
                        f"\nNETS {count + 1} ;\n    - planted_wire + USE SIGNAL\n      + ROUTED M4 ( {x} {y} ) ( {x + 2 * units} * ) ;\n", 1)
    replace_file(def_path, text)
    return f"an M4 wire at ({x / units:.3f}, {y / units:.3f}) um in the DEF"


# A database copy is changed in the router's Tcl, through make in the checkout. The spares and
# their tie nets are dont_touch, which refuses every edit, so an edit lifts it and sets it again.
SPARE_EDIT_PROCS = """
set block [ord::get_db_block]
proc find {kind name} {
    set object [$::block find$kind $name]
    if {$object eq "NULL"} {
        error "no $kind $name"
    }
    return $object
}
proc touched {objects body} {
    set kept {}
    foreach object $objects {
        lappend kept [$object isDoNotTouch]
        $object setDoNotTouch 0
    }
    uplevel 1 $body
    foreach object $objects flag $kept {
        $object setDoNotTouch $flag
    }
}
proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set objects [list $inst $net]
    if {$old ne "NULL"} {
        lappend objects $old
    }
    touched $objects {
        $iterm disconnect
        $iterm connect $net
    }
}
"""


def edit_database(root, database, body):
    if database.is_symlink():
        source = database.resolve()
        database.unlink()
        shutil.copyfile(source, database)
    script = root / "edit.tcl"
    script.write_text(f"read_db {database}\n{SPARE_EDIT_PROCS}\n{body}\nwrite_db {database}\n")
    status, output, _ = run(make(f"FAULT_EDIT={script}", "fault-edit"), ".", root / "edit.log", 600)
    said = re.findall(r"^planted: (.*)$", output, re.M)
    if status != 0 or not said:
        raise ValueError(f"the edit of {database.name} failed: {output.strip()[-300:]}")
    return said[-1]


# the first logic net that a logic cell's input reads
FIND_LOGIC_NET = """
set logic_net ""
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
            set logic_net $net
            break
        }
    }
    if {$logic_net ne ""} {
        break
    }
}
"""

# the gated clock net of the first clock gate of the logic
FIND_GATED_NET = """
set gated_net ""
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
        set gated_net [[$inst findITerm GCLK] getNet]
        if {$gated_net ne "NULL"} {
            break
        }
    }
}
"""


def spare_edit(fault, cluster, neighbour):
    spare = f"spare_{cluster}"
    edits = {
        "output_connected": FIND_LOGIC_NET + f"""
rewire [find Inst {spare}_inv_0] Y $logic_net
puts "planted: {spare}_inv_0/Y on [$logic_net getName]"
""",
        "spare_removed": f"""
set inst [find Inst {spare}_inv_3]
set nets [lmap iterm [$inst getITerms] {{expr {{[$iterm getNet] eq "NULL" ? [continue] : [$iterm getNet]}}}}]
touched $nets {{
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}}
puts "planted: {spare}_inv_3 removed"
""",
        "spare_moved": f"""
set inst [find Inst {spare}_inv_0]
lassign [$inst getLocation] x y
touched [list $inst] {{
    $inst setLocation [expr {{$x + 10 * [$block getDbUnitsPerMicron]}}] $y
}}
puts "planted: {spare}_inv_0 moved 10 um east"
""",
        "foreign_tie": f"""
rewire [find Inst {spare}_nand2_0] A [find Net spare_{neighbour}_low_0]
puts "planted: {spare}_nand2_0/A on spare_{neighbour}_low_0"
""",
        "tie_overload": f"""
rewire [find Inst {spare}_nor2_0] A [find Net {spare}_low_0]
puts "planted: {spare}_nor2_0/A joins the twelve inputs of {spare}_low_0"
""",
        "gated_clock": FIND_GATED_NET + f"""
rewire [find Inst {spare}_flop_0] CLK $gated_net
puts "planted: {spare}_flop_0/CLK on the gated net [$gated_net getName]"
""",
        "dont_touch_cleared": f"""
[find Inst {spare}_nand2_1] setDoNotTouch 0
puts "planted: dont_touch cleared on {spare}_nand2_1"
""",
        "tie_net_touchable": f"""
[find Net {spare}_low_2] setDoNotTouch 0
puts "planted: dont_touch cleared on the net {spare}_low_2"
""",
        "supply_open": f"""
set inst [find Inst {spare}_nor2_1]
touched [list $inst] {{
    [$inst findITerm VDD] disconnect
}}
puts "planted: {spare}_nor2_1/VDD disconnected"
""",
    }
    return edits[fault]


# a plan copy without one cluster, whose logic then has no spares near
def drop_cluster(plan, cluster):
    text = plan.read_text()
    pattern = re.compile(rf"^\s*{re.escape(cluster)}\s+[\d.]+\s+[\d.]+\s+\w+\s+(\w+|{{[\w ]+}})\s*\n", re.M)
    text, count = pattern.subn("", text, count=1)
    if not count:
        raise ValueError(f"no cluster {cluster} in {plan}")
    replace_file(plan, text)
    return f"cluster {cluster} taken out of a copy of the plan"


# one rectangle of the first signal pin moved two M4 pitches north in a LEF copy
def move_lef_pin(path):
    text = path.read_text()
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        if re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", pin.group(2), re.M):
            continue
        rect = re.compile(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;")
        found = rect.search(text, pin.start(2), pin.end(2))
        if not found:
            continue
        x0, y0, x1, y1 = (float(value) for value in found.groups())
        moved = f"RECT {x0:.4f} {y0 + 0.192:.4f} {x1:.4f} {y1 + 0.192:.4f} ;"
        replace_file(path, text[:found.start()] + moved + text[found.end():])
        return f"pin {pin.group(1)} moved 0.192 um north in a copy of {path.name}"
    raise ValueError(f"no signal pin with a rectangle in {path}")


# every value of the pin's min and max clock tree path tables raised, rise and fall, in a view copy
def raise_clock_tree_path(path, pin, delay):
    text = path.read_text()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise ValueError(f"no pin {pin} in {path}")
    end = text.find("\n    pin(", start + 1)
    end = len(text) if end < 0 else end
    table = re.compile(r'(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*values\(")([^"]+)'
                       r'("\);\s*\}\s*cell_fall\(\w+\)\s*\{\s*values\(")([^"]+)(")')

    def raised(values):
        return ",".join(f"{float(value) + delay:.2f}" for value in values.split(","))

    section, count = table.subn(lambda match: match.group(1) + raised(match.group(2)) + match.group(3)
                                + raised(match.group(4)) + match.group(5), text[start:end])
    if count != 2:
        raise ValueError(f"{count} clock tree path tables of {pin} in {path}, not 2")
    replace_file(path, text[:start] + section + text[end:])
    return f"{pin} clock tree path tables raised {delay:g} ps in a copy of {path.name}"


# the pin's timing group of one clock tree path taken out of a view copy
def drop_clock_tree_path(path, pin, kind):
    text = path.read_text()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise ValueError(f"no pin {pin} in {path}")
    found = text.find(f"timing_type : {kind}_clock_tree_path;", start)
    group = text.rfind("timing()", start, found)
    if found < 0 or group < 0:
        raise ValueError(f"no {kind} clock tree path of {pin} in {path}")
    depth = 0
    for end in range(text.index("{", group), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    replace_file(path, text[:group] + text[end + 1:])
    return f"{pin} {kind} clock tree path taken out of a copy of {path.name}"


# every delay of an output pin's arcs in a view copy raised, as a view written from wrong wires would be
def slow_output_arcs(path, pin, delay):
    text = path.read_text()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise ValueError(f"no pin {pin} in {path}")
    end = text.find("\n    pin(", start + 1)
    end = len(text) if end < 0 else end
    table = re.compile(r'(cell_(?:rise|fall)\(\w+\)\s*\{\s*)(values\((?:\s*"[^"]+",?\\?\s*)+\))')

    def raised(match):
        rows = re.sub(r"[0-9.]+", lambda number: f"{float(number.group(0)) + delay:.2f}", match.group(2))
        return match.group(1) + rows

    section, count = table.subn(raised, text[start:end])
    if count == 0:
        raise ValueError(f"no delay table of {pin} in {path}")
    replace_file(path, text[:start] + section + text[end:])
    return f"{count} delay tables of {pin} raised {delay:g} ps in a copy of {path.name}"


def set_figure(path, name, value):
    report = json.loads(path.read_text())
    figures = report["figures"]
    if name not in figures:
        raise ValueError(f"no figure {name} in {path}")
    if value is None:
        del figures[name]
        said = f"{name} taken out"
    else:
        figures[name] = value
        said = f"{name} set to {value:g}"
    replace_file(path, json.dumps(report, indent=1))
    return f"{said} in a copy of {path.parent.name}'s report"


def set_verdict(path, verdict, failed=None):
    report = json.loads(path.read_text())
    report["verdict"] = verdict
    said = f"verdict {verdict}"
    if failed:
        check, item = failed
        report["checks"][check]["status"] = "fail"
        found = [entry for entry in report["checks"][check]["items"] if entry["name"] == item]
        if not found:
            raise ValueError(f"no item {check}/{item} in {path}")
        found[0]["status"] = "fail"
        said += f" with {check} {item} failed"
    replace_file(path, json.dumps(report, indent=1))
    return f"{said} in a copy of {path.parent.name}'s report"


def apply_patch(root, patch):
    with patch.open() as text:
        result = subprocess.run(["patch", "-s", "-p1", "-d", str(root)], stdin=text, capture_output=True, text=True)
    if result.returncode != 0:
        raise ValueError(f"{patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    return f"{patch} applied"


def append_line(path, line):
    text = path.read_text()
    replace_file(path, text + line + "\n")
    return f"'{line}' added to a copy of {path.name}"


# checks
PARTITION_VIEWS = tuple(f"alpm_partition/alpm_partition{suffix}"
                        for suffix in (".lef", "_slow.lib", "_typical.lib", "_fast.lib"))


class Check:
    slow = False

    def __init__(self, build):
        self.build = build

    # the signed-off files, by their paths under the build folder, linked into the copy
    def link_built(self, root, *paths):
        for path in paths:
            link(self.build / path, root / path)


class ScanShift(Check):
    name = "scan-shift"
    passes = r"^scan shift: PASS.*"
    faults = {"cut_chain": r"^.*scan shift: FAIL.*"}

    def tree(self, root):
        copy_kit(self.build, root)
        self.link_built(root, "alpm_partition/final.v")
        (root / "alpm_partition/reports").mkdir(parents=True)

    def plant(self, root, fault):
        return cut_scan_chain(root / "alpm_partition/final.v")

    def command(self, root):
        return make(f"BUILD={root}", "LEVEL=alpm_partition", "-o", f"{root}/alpm_partition/final.def", "scan-shift"), "."


class TopScanShift(Check):
    name = "top-scan-shift"
    slow = True
    passes = r"^scan shift: PASS.*"
    faults = {"cut_chain": r"^.*scan shift: FAIL.*"}

    def tree(self, root):
        copy_kit(self.build, root)
        self.link_built(root, "alpm_top/final.v", "alpm_partition/final.v", "alpm_top/reports/scan_chains.txt")

    def plant(self, root, fault):
        return cut_scan_chain(root / "alpm_top/final.v")

    def command(self, root):
        return make(f"BUILD={root}", "LEVEL=alpm_top", "-o", f"{root}/alpm_top/final.def",
                    "-o", f"{root}/alpm_partition/final.def", "top-scan-shift"), "."


# The check runs the placement check stage in the copy, which writes its own log there, and then
# reads the stage logs. The fault goes into a copy of the placement log.
class FlowLogs(Check):
    name = "flow-logs"
    passes = r"^check_withdrawn_macro: 3 files clean of .*"
    faults = {"sdc_warning": r"^\S+/place\.log: \[WARNING STA-0366\] port 'planted_port' not found\."}

    def tree(self, root):
        copy_kit(self.build, root)
        self.link_built(root, *(f"alpm_partition/{name}" for name in ("spares.odb", "synth.v", "spares.v", "spares.def",
                                                                      "floorplan.log", "pdn.log", "place.log", "spares.log")))
        (root / "alpm_partition/reports").mkdir()

    def plant(self, root, fault):
        return append_line(root / "alpm_partition/place.log", "[WARNING STA-0366] port 'planted_port' not found.")

    def command(self, root):
        return make(f"BUILD={root}", "LEVEL=alpm_partition", "-o", f"{root}/alpm_partition/spares.odb", "check-flow"), "."


# The check takes its constraints from the checkout, so it runs in a copy of the project whose
# constraints folder can be changed. It times the top alone through the partition's abstract and views.
class FlatTiming(Check):
    name = "flat-timing"
    passes = r"^flat_timing: setup func slow worst slack .* PASS"
    faults = {
        "missing_spef": r"^flat_timing: input .*alpm_top/parasitics/SS\.spef missing FAIL",
        "tight_clock": r"^flat_timing: setup func slow worst slack -.* FAIL",
        "slow_view_output": r"^flat_timing: setup func slow (out_of registers|through u_partition_\d/match_\*) .* flat, .* alone, difference \+\d\d\.\d ps \(limit 10\) FAIL",
    }

    def tree(self, root):
        checkout = Path.cwd()
        for name in ("Makefile", "tools", "flow", "scripts", "rtl", "tb"):
            (root / name).symlink_to(checkout / name)
        (root / "constraints").mkdir()
        for sdc in (checkout / "constraints").iterdir():
            link(sdc, root / "constraints" / sdc.name)
        copy_kit(self.build, root / "build")
        for level in ("alpm_top", "alpm_partition"):
            run = f"signoff/{level}"
            reports = (self.build / run / "timing").rglob("*.rpt")
            self.link_built(root / "build", f"{run}/layout/final.v", f"{run}/parasitics/SS.spef",
                            f"{run}/parasitics/FF.spef", *(str(report.relative_to(self.build)) for report in reports))
        self.link_built(root / "build", *PARTITION_VIEWS)

    def plant(self, root, fault):
        if fault == "missing_spef":
            (root / "build/signoff/alpm_top/parasitics/SS.spef").unlink()
            return "the top's slow-corner SPEF left out"
        if fault == "slow_view_output":
            view = root / "build/alpm_partition/alpm_partition_slow.lib"
            view.unlink()
            shutil.copyfile(self.build / "alpm_partition/alpm_partition_slow.lib", view)
            return slow_output_arcs(view, "match_hit", 40)
        sdc = root / "constraints/alpm_top_func.sdc"
        return tighten_clock(sdc, "core_clk", 700)

    def command(self, root):
        return make("BUILD=build", "flat-timing"), str(root)


# Both levels are checked, each on its routed database and the sign-off run's parasitics, against
# the partition's views in the copy.
class ClockTree(Check):
    name = "clock-tree"
    passes = r"^check_clock_tree: alpm_top slow tap spread .* PASS"
    faults = {
        "view_raised": r"^check_clock_tree: alpm_partition slow min insertion delay .* difference -2\d\.\d ps \(limit 10\) FAIL",
        "missing_spef": r"^check_clock_tree: input .*signoff/alpm_top/parasitics/SS\.spef missing FAIL",
    }

    def tree(self, root):
        copy_kit(self.build, root)
        self.link_built(root, "alpm_partition/final.odb", "alpm_top/final.odb", "alpm_partition/abstract.sdc", *PARTITION_VIEWS)
        self.link_built(root, *(f"signoff/{level}/parasitics/{corner}.spef" for level in ("alpm_partition", "alpm_top")
                                for corner in ("SS", "TT", "FF")))

    def plant(self, root, fault):
        if fault == "missing_spef":
            (root / "signoff/alpm_top/parasitics/SS.spef").unlink()
            return "the top's slow-corner SPEF left out"
        return raise_clock_tree_path(root / "alpm_partition/alpm_partition_slow.lib", "core_clk", 20)

    def command(self, root):
        return make(f"BUILD={root}", "clock-tree"), "."


# Both levels' clock trees at every corner, on the routed databases and the sign-off runs' parasitics.
class ClockSlew(ClockTree):
    name = "clock-slew"
    passes = r"^check_clock_slew: alpm_top shift fast \d+ clock pins, .* 0 over PASS"
    faults = {
        "pin_limit": r"^check_clock_slew: alpm_partition func slow \S+/CLK \d+\.\d ps over 40 FAIL",
        "missing_spef": r"^check_clock_slew: input .*signoff/alpm_top/parasitics/FF\.spef missing FAIL",
    }

    def tree(self, root):
        super().tree(root)
        self.limit = []

    def plant(self, root, fault):
        if fault == "missing_spef":
            (root / "signoff/alpm_top/parasitics/FF.spef").unlink()
            return "the top's fast-corner SPEF left out"
        self.limit = ["CLOCK_PIN_LIMIT=40"]
        return "the clock pins' limit taken as 40 ps"

    def command(self, root):
        return make(f"BUILD={root}", "clock-slew", *self.limit), "."


# The routed top does not keep the partition's 300 ps input budget (signoff/pending), so the clean
# copy is judged against a 400 ps input budget and the fault against 200 ps.
class PartitionBudgets(ClockTree):
    name = "partition-budgets"
    passes = r"^check_clock_tree: alpm_top slow u_partition_3 outputs taken .* \(budget 500\) PASS"
    faults = {
        "input_budget": r"^check_clock_tree: alpm_top slow u_partition_\d inputs arrive .* \(budget 200\) FAIL",
        "output_budget": r"^check_clock_tree: alpm_top slow u_partition_\d outputs taken .* \(budget 350\) FAIL",
    }

    def tree(self, root):
        super().tree(root)
        self.budget = []

    def plant(self, root, fault):
        if fault == "output_budget":
            self.budget = ["OUTPUT_BUDGET=350"]
            return "the partition's output budget taken as 350 ps"
        self.budget = ["INPUT_BUDGET=200"]
        return "the partition's input budget taken as 200 ps"

    def command(self, root):
        return make(f"BUILD={root}", "partition-budgets", *self.budget), "."


class IrShare(Check):
    name = "ir-share"
    passes = r"^check_ir_share: drop/VDD partition and top .* PASS"
    faults = {"partition_drop": r"^check_ir_share: alpm_partition drop/VDD drop 1\.200% \(limit 0\.5%\) FAIL"}

    def tree(self, root):
        copy_kit(self.build, root)
        for level in ("alpm_partition", "alpm_top"):
            target = root / "signoff" / level / "report.json"
            target.parent.mkdir(parents=True)
            shutil.copyfile(self.build / "signoff" / level / "report.json", target)

    def plant(self, root, fault):
        return raise_ir_drop(root / "signoff/alpm_partition/report.json", "VDD", 1.2)

    def command(self, root):
        return make(f"BUILD={root}", "ir-share"), "."


class Figures(Check):
    name = "figures"
    passes = r"^check_figures: bench_split_count .* PASS"
    faults = {
        "latency": r"^check_figures: bench_latency_cycles 11 \(at most 10\) FAIL",
        "missing_figure": r"^check_figures: bench_split_count missing FAIL",
    }

    def tree(self, root):
        copy_kit(self.build, root)
        target = root / "signoff/alpm_top/report.json"
        target.parent.mkdir(parents=True)
        shutil.copyfile(self.build / "signoff/alpm_top/report.json", target)

    def plant(self, root, fault):
        report = root / "signoff/alpm_top/report.json"
        if fault == "missing_figure":
            return set_figure(report, "bench_split_count", None)
        return set_figure(report, "bench_latency_cycles", 11)

    def command(self, root):
        return make(f"BUILD={root}", "figures"), "."


class Withdrawn(Check):
    name = "withdrawn"
    passes = r"^check_withdrawn_macro: 3 files clean of .*"
    faults = {"def_macro": rf"^check_withdrawn_macro: .*final\.def names {WITHDRAWN} on 1 lines"}

    def tree(self, root):
        copy_kit(self.build, root)
        self.link_built(root, *(f"alpm_partition/{name}" for name in ("final.v", "final.def", "final.gds")))

    def plant(self, root, fault):
        return rename_memory_in_def(root / "alpm_partition/final.def")

    def command(self, root):
        return make(f"BUILD={root}", "LEVEL=alpm_partition", "withdrawn"), "."


class WithdrawnAll(Check):
    name = "withdrawn-all"
    passes = r"^check_withdrawn_macro: 20 files clean of .*"
    faults = {
        "gds_cell": rf"^check_withdrawn_all: .*alpm_partition/final\.gds names {WITHDRAWN} FAIL",
        "missing_file": r"^check_withdrawn_all: .*alpm_top/place\.v missing FAIL",
    }

    def tree(self, root):
        copy_kit(self.build, root)
        self.link_built(root, *(f"{level}/{name}" for level in ("alpm_partition", "alpm_top")
                                for name in ("synth.v", "place.v", "place.def", "spares.v", "spares.def",
                                             "final.v", "final.def", "final.gds")))
        self.link_built(root, *PARTITION_VIEWS)

    def plant(self, root, fault):
        if fault == "missing_file":
            (root / "alpm_top/place.v").unlink()
            return "the top's place.v left out"
        gds = root / "alpm_partition/final.gds"
        shutil.copyfile(gds.resolve(), gds.with_suffix(".copy"))
        gds.unlink()
        gds.with_suffix(".copy").rename(gds)
        return rename_memory_in_gds(gds)

    def command(self, root):
        return make(f"BUILD={root}", "withdrawn-all"), "."


class Floorplan(Check):
    name = "floorplan"
    passes = r"^check_floorplan: alpm_partition clean"
    faults = {"macro_off_column": r"^FAIL macros in two columns flush with the core: .*loose: .*"}

    def tree(self, root):
        copy_kit(self.build, root)
        self.link_built(root, "alpm_partition/floorplan.def", "alpm_partition/spares.def")

    def plant(self, root, fault):
        return move_macro(root / "alpm_partition/spares.def", r"u_bucket_memory.g_macro\[2\].u_sram.u_macro", -2160)

    def command(self, root):
        return make(f"BUILD={root}", "LEVEL=alpm_partition", "-o", f"{root}/alpm_partition/spares.odb", "check-floorplan"), "."


# The top's checks read its placed DEF with spares, as the sign-off target gives it.
class TopFloorplan(Check):
    name = "top-floorplan"
    passes = r"^check_floorplan: alpm_top clean"
    faults = {"partition_moved": r"^FAIL u_partition_1: at [\d.]+ 0\.000 R0 \(want [\d.]+ 0\.000 R0\)"}

    def tree(self, root):
        copy_kit(self.build, root)
        self.link_built(root, "alpm_top/spares.def", *PARTITION_VIEWS)

    def plant(self, root, fault):
        return move_macro(root / "alpm_top/spares.def", "u_partition_1", 2160)

    def command(self, root):
        return make(f"BUILD={root}", "LEVEL=alpm_top", "-o", f"{root}/alpm_top/spares.odb",
                    f"PLACED_DEF={root}/alpm_top/spares.def", "check-floorplan"), "."


class Slvt(Check):
    name = "slvt"
    passes = r"^PASS alpm_partition SLVT share: .*"
    faults = {"slvt_share": r"^FAIL alpm_partition SLVT share: 25\.\d% .*"}

    def tree(self, root):
        copy_kit(self.build, root)
        self.link_built(root, "alpm_partition/spares.def")

    def plant(self, root, fault):
        return raise_slvt(root / "alpm_partition/spares.def", 25.0)

    def command(self, root):
        return make(f"BUILD={root}", "LEVEL=alpm_partition", "-o", f"{root}/alpm_partition/spares.odb", "check-slvt"), "."


class TopSlvt(Check):
    name = "top-slvt"
    passes = r"^PASS alpm_top SLVT share: .*"
    faults = {"slvt_share": r"^FAIL alpm_top SLVT share: 25\.\d% .*"}

    def tree(self, root):
        copy_kit(self.build, root)
        self.link_built(root, "alpm_top/spares.def")

    def plant(self, root, fault):
        return raise_slvt(root / "alpm_top/spares.def", 25.0)

    def command(self, root):
        return make(f"BUILD={root}", "LEVEL=alpm_top", "-o", f"{root}/alpm_top/spares.odb",
                    f"PLACED_DEF={root}/alpm_top/spares.def", "check-slvt"), "."


class Notch(Check):
    name = "notch"
    passes = r"^check_notch: alpm_top DEF 0 GDS 0 shapes in the notch PASS"
    faults = {
        "cell_in_notch": r"^check_notch: alpm_top DEF \d+ GDS [1-9]\d* shapes in the notch FAIL",
        "wire_in_notch": r"^check_notch: alpm_top DEF [1-9]\d* GDS \d+ shapes in the notch FAIL",
    }
    nets = ()

    def tree(self, root):
        copy_kit(self.build, root)
        self.link_built(root, "alpm_partition/alpm_partition.lef")
        for name in ("final.def", "final.gds"):
            target = root / "alpm_top" / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(self.build / "alpm_top" / name, target)
        clear_notch(root / "alpm_top/final.def", root / "alpm_top/final.gds", self.nets, "alpm_top")

    def plant(self, root, fault):
        if fault == "wire_in_notch":
            return route_wire_in_notch(root / "alpm_top/final.def")
        return place_cell_in_notch(root / "alpm_top/final.def", root / "alpm_top/final.gds", "alpm_top")

    def command(self, root):
        return make(f"BUILD={root}", "notch"), "."


# The spare check reads a database copy and a copy of the level's plan. Faults are planted in a
# dense cluster, beside another dense one.
class Spares(Check):
    name = "spares"
    level = "alpm_partition"
    database = "spares.odb"
    cluster, neighbour, removed = "lane_0", "lane_1", "port"
    faults = ("output_connected", "spare_removed", "spare_moved", "out_of_reach", "foreign_tie", "tie_overload",
              "gated_clock", "dont_touch_cleared", "tie_net_touchable", "supply_open")

    def __init__(self, build):
        super().__init__(build)
        spare = f"spare_{self.cluster}"
        cluster = self.cluster
        reach = {"alpm_partition": r"20\.0", "alpm_top": r"35\.0"}[self.level]
        says = {
            "output_connected": rf"^FAIL cluster {cluster} wiring: .*{spare}_inv_0/Y on \S+",
            "spare_removed": rf"^FAIL cluster {cluster} counts: .*wrong: inv 3 of 4",
            "spare_moved": rf"^FAIL cluster {cluster} within 4\.0 um .*outside: {spare}_inv_0 \d+\.\d+ um",
            "out_of_reach": rf"^FAIL logic cells within {reach} um of a cluster: \d+ logic cells, [1-9]\d* beyond",
            "foreign_tie": rf"^FAIL cluster {cluster} wiring: .*{spare}_nand2_0/A on spare_{self.neighbour}_low_0 driven by spare_{self.neighbour}_tie_0",
            "tie_overload": rf"^FAIL cluster {cluster} wiring: .*{spare}_tie_0 drives 13 inputs",
            "gated_clock": rf"^FAIL cluster {cluster} wiring: .*{spare}_flop_0/CLK on \S+, off the core_clk tree",
            "dont_touch_cleared": rf"^FAIL cluster {cluster} dont_touch: missing on {spare}_nand2_1",
            "tie_net_touchable": rf"^FAIL cluster {cluster} dont_touch: missing on net {spare}_low_2 of {spare}_tie_2",
            "supply_open": rf"^FAIL cluster {cluster} supplies: {spare}_nor2_1/VDD on none",
        }
        self.faults = {fault: says[fault] for fault in self.faults}
        self.passes = rf"^check_spares: {self.level} {re.escape(self.database)} clean"

    def tree(self, root):
        copy_kit(self.build, root)
        self.link_built(root, f"{self.level}/{self.database}")
        stages = {"alpm_partition": "partition", "alpm_top": "top"}[self.level]
        plan = root / self.level / "spare_plan.tcl"
        shutil.copyfile(Path("flow") / stages / "spare_plan.tcl", plan)

    def plant(self, root, fault):
        if fault == "out_of_reach":
            return drop_cluster(root / self.level / "spare_plan.tcl", self.removed)
        return edit_database(root, root / self.level / self.database, spare_edit(fault, self.cluster, self.neighbour))

    def command(self, root):
        database = root / self.level / self.database
        return make(f"BUILD={root}", f"LEVEL={self.level}", "-o", str(database), f"SPARES_DB={database}",
                    f"SPARE_PLAN={root / self.level / 'spare_plan.tcl'}", "check-spares"), "."


class SparesRouted(Spares):
    name = "spares-routed"
    database = "final.odb"
    faults = ("output_connected", "gated_clock", "out_of_reach")


class SparesTop(Spares):
    name = "spares-top"
    level = "alpm_top"
    cluster, neighbour, removed = "sequencer_0", "sequencer_1", "management_0"
    faults = ("foreign_tie", "spare_removed", "out_of_reach")


class SparesTopRouted(SparesTop):
    name = "spares-top-routed"
    database = "final.odb"
    faults = ("output_connected", "gated_clock")


class LefEqual(Check):
    name = "lef-equal"
    level = "alpm_partition"
    faults = {"pin_moved": r"^check_lef_equal: pin \S+: shapes differs"}

    def __init__(self, build):
        super().__init__(build)
        self.passes = rf"^check_lef_equal: equal; {self.level}, .* PASS"
        self.lef = f"{self.level}/{self.level}.lef"

    def tree(self, root):
        copy_kit(self.build, root)
        self.link_built(root, self.lef)

    def plant(self, root, fault):
        return move_lef_pin(root / self.lef)

    def command(self, root):
        return make(f"BUILD={root}", f"LEVEL={self.level}", "-o", f"{root}/{self.lef}", "lef-equal"), "."


class TopLefEqual(LefEqual):
    name = "top-lef-equal"
    level = "alpm_top"


# The top's testbench is built from a copy of rtl/ and tb/, with a fault of the STATS counts patched
# into the RTL, and runs its STATS tests at 833 ps.
class BenchStats(Check):
    name = "bench-stats"
    slow = True
    passes = r"^bench-faults: full_seen at 0\.833 ns PASS"
    faults = {
        "lookup_plus_one": r"^ERROR .* ns: STATS gave \d+ lookups and \d+ hits; no edge from \d+ to \d+ has them",
        "hit_late": r"^ERROR .* ns: STATS gave \d+ lookups and \d+ hits; no edge from \d+ to \d+ has them",
        "snapshot_late": r"^ERROR .* ns: STATS gave \d+ lookups and \d+ hits; no edge from \d+ to \d+ has them",
    }

    def tree(self, root):
        for folder in ("rtl", "tb"):
            shutil.copytree(folder, root / folder)

    def plant(self, root, fault):
        return apply_patch(root, Path("tests/faults") / f"stats_{fault}.patch")

    def command(self, root):
        return make(f"BENCH_FAULTS_RTL={root}/rtl", f"BENCH_FAULTS_TB={root}/tb", f"BENCH_FAULTS_BUILD={root}/bench",
                    "bench-faults"), "."


# The wrap bench is built from a copy of rtl/ with a fault of the 48-bit counts patched in.
class StatsWrap(Check):
    name = "stats-wrap"
    passes = r"^STATS WRAP PASS"
    faults = {
        "47bit": r"^ERROR \S+ ns: after the wrap: expected 7 lookups and 3 hits",
        "saturate": r"^ERROR \S+ ns: after the wrap: expected 7 lookups and 3 hits",
    }

    def tree(self, root):
        shutil.copytree("rtl", root / "rtl")

    def plant(self, root, fault):
        return apply_patch(root, Path("tests/faults") / f"stats_wrap_{fault}.patch")

    def command(self, root):
        return make(f"BUILD={root}", f"STATS_WRAP_RTL={root}/rtl", "THREADS=2", "stats-wrap"), "."


# The derivative's bucket memory is run beside the standard one from a copy of rtl/wide, with a fault
# of its row write, row registers or staging patched in.
class BucketCompare(Check):
    name = "bucket-compare"
    passes = r"^bucket compare: seed 1, \d+ cycles compared .*"
    faults = {
        "quarter_row": r"^BUCKET COMPARE FAIL at cycle \d+ .*: row \d+ quarter 2, .*",
        "swapped_write": r"^BUCKET COMPARE FAIL at cycle \d+ .*: row \d+ quarter [12], .*",
        "foreign_capture": r"^BUCKET COMPARE FAIL at cycle \d+ .*: row \d+ quarter 3, .*",
        "wrong_beat": r"^BUCKET COMPARE FAIL at cycle \d+ .*: row \d+ quarter 1, .*",
        "beat_low_bits": r"^BUCKET COMPARE FAIL at cycle \d+ .*: row \d+ quarter \d, .*",
        "capture_ignored": r"^BUCKET COMPARE FAIL at cycle \d+ .*: row \d+ quarter 0, .*",
    }

    def tree(self, root):
        shutil.copytree("rtl/wide", root / "rtl/wide")

    def plant(self, root, fault):
        return apply_patch(root, Path("tb/wide/faults") / f"bucket_{fault}.patch")

    def command(self, root):
        return make(f"BUCKET_COMPARE_WIDE={root}/rtl/wide", f"BUCKET_COMPARE_BUILD={root}/bench", "THREADS=2",
                    "bucket-compare"), "."


# The derivative's views are copies of release 3.0's, every one 5 ps later, read against
# release 3.0's at the slews of the routed top's partition clock pins.
class ViewLatency(Check):
    name = "view-latency"
    passes = r"^check_view_latency: slow midpoint .* difference \+5\.0 ps .* PASS"
    faults = {
        "late_15": r"^check_view_latency: slow midpoint .* difference \+15\.0 ps .* FAIL",
        "missing_table": r"^check_view_latency: .*alpm_partition_wide/alpm_partition_typical\.lib gives no max clock tree path FAIL",
        "missing_view": r"^check_view_latency: input .*alpm_partition_wide/alpm_partition_fast\.lib missing FAIL",
    }

    def tree(self, root):
        copy_kit(self.build, root)
        self.link_built(root, "alpm_top/final.odb", *PARTITION_VIEWS)
        self.link_built(root, *(f"signoff/alpm_top/parasitics/{corner}.spef" for corner in ("SS", "TT", "FF")))
        for corner in ("slow", "typical", "fast"):
            view = root / f"alpm_partition_wide/alpm_partition_{corner}.lib"
            view.parent.mkdir(exist_ok=True)
            shutil.copyfile(self.build / f"alpm_partition/alpm_partition_{corner}.lib", view)
            raise_clock_tree_path(view, "core_clk", 5)

    def plant(self, root, fault):
        if fault == "missing_view":
            (root / "alpm_partition_wide/alpm_partition_fast.lib").unlink()
            return "the derivative's fast view left out"
        if fault == "missing_table":
            return drop_clock_tree_path(root / "alpm_partition_wide/alpm_partition_typical.lib", "core_clk", "max")
        for corner in ("slow", "typical", "fast"):
            raise_clock_tree_path(root / f"alpm_partition_wide/alpm_partition_{corner}.lib", "core_clk", 10)
        return "the clock tree path tables of every corner's copy raised to 15 ps above release 3.0's"

    def command(self, root):
        return make(f"BUILD={root}", f"LATENCY_OUT={root}/out", "view-latency"), "."


# The partition's release views and sign-off run are handed off from a copy, under copies of its
# report and of the pending list, with the hand-off SDCs already written.
class HandoffVerdict(Check):
    name = "handoff-verdict"
    slow = True
    failed = ("ir", "drop/VDD")
    row = "alpm_partition_1200:ir:drop/VDD"
    passes = r'^sign-off \S+/report\.json, "verdict": "PASS"'
    faults = {
        "open": r"^check_handoff_verdict: alpm_partition_1200 OPEN in \S+, handed off only at PASS, or OPEN with HANDOFF_ACCEPT=OPEN FAIL",
        "fail": r"^check_handoff_verdict: alpm_partition_1200 FAIL in \S+, handed off only at PASS FAIL",
    }
    accept = "PASS"

    def tree(self, root):
        copy_kit(self.build, root)
        level = "alpm_partition"
        self.link_built(root, *(f"{level}/{name}" for name in ("final.def", "final.gds", "handoff_func.sdc", "handoff_shift.sdc")),
                        *PARTITION_VIEWS)
        run = f"signoff/{level}"
        self.link_built(root, *(f"{run}/layout/{name}" for name in ("final.def", "final.v", "final.pg.v")),
                        *(f"{run}/parasitics/{corner}.spef" for corner in ("SS", "TT", "FF")))
        shutil.copyfile(self.build / run / "report.json", root / run / "report.json")
        shutil.copyfile("signoff/pending", root / "pending")
        append_line(root / "pending", f"{self.row}  planted: the partition's VDD drop")

    def plant(self, root, fault):
        report = root / "signoff/alpm_partition/report.json"
        return set_verdict(report, fault.split("_")[0].upper(), self.failed)

    def command(self, root):
        sdcs = [f"--old-file={root}/alpm_partition/handoff_{mode}.sdc" for mode in ("func", "shift")]
        return make(f"BUILD={root}", "LEVEL=alpm_partition", f"HANDOFF_PENDING={root}/pending", f"HANDOFF_ACCEPT={self.accept}",
                    *sdcs, "handoff-level"), "."


# The same copy, open on one planted failure that a pending row covers, handed off at HANDOFF_ACCEPT=OPEN.
class HandoffOpen(HandoffVerdict):
    name = "handoff-open"
    passes = r"^pending alpm_partition_1200:ir:drop/VDD  planted: .*"
    faults = {
        "fail_accepted": r"^check_handoff_verdict: alpm_partition_1200 FAIL in \S+, handed off only at PASS FAIL",
        "unlisted": r"^check_handoff_verdict: alpm_partition_1200 ir:drop/VSS failed and is on no row of \S+ FAIL",
    }
    accept = "OPEN"

    def tree(self, root):
        super().tree(root)
        set_verdict(root / "signoff/alpm_partition/report.json", "OPEN", self.failed)

    def plant(self, root, fault):
        report = root / "signoff/alpm_partition/report.json"
        if fault == "unlisted":
            return set_verdict(report, "OPEN", ("ir", "drop/VSS"))
        return set_verdict(report, "FAIL")


CHECKS = [ScanShift, TopScanShift, FlowLogs, FlatTiming, ClockTree, ClockSlew, PartitionBudgets, IrShare, Figures, Withdrawn, WithdrawnAll,
          Floorplan, TopFloorplan, Slvt, TopSlvt, Notch, Spares, SparesRouted, SparesTop, SparesTopRouted, LefEqual,
          TopLefEqual, BenchStats, StatsWrap, BucketCompare, ViewLatency, HandoffVerdict, HandoffOpen]


def first_line(pattern, output):
    match = re.search(pattern, output, re.M)
    return match.group(0).strip() if match else None


def failure_line(output):
    for line in output.splitlines():
        if "FAIL" in line and not re.match(r"\s*(grep|make|status)", line) and "grep " not in line:
            return line.strip()
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build", type=Path)
    parser.add_argument("--out", default="build/faults", type=Path)
    parser.add_argument("--cases", default="", help="checks to run, comma-separated, or 'all'; the quick ones by default")
    parser.add_argument("--inert", default="", help="CHECK:FAULT pairs left unplanted, to show that a missed fault fails this run")
    parser.add_argument("--timeout", default=3600, type=int)
    arguments = parser.parse_args()

    names = [name for name in arguments.cases.split(",") if name]
    known = [check.name for check in CHECKS]
    unknown = [name for name in names if name not in known + ["all"]]
    if unknown:
        sys.exit(f"plant_faults: unknown checks {unknown}, known {known} FAIL")
    if "all" in names:
        selected = CHECKS
    elif names:
        selected = [check for check in CHECKS if check.name in names]
    else:
        selected = [check for check in CHECKS if not check.slow]
    inert = {pair for pair in arguments.inert.split(",") if pair}

    failures = 0
    caught = 0
    summary = []
    for check_class in selected:
        check = check_class(arguments.build)
        for fault, says in [(None, check.passes)] + list(check.faults.items()):
            label = fault or "clean"
            root = fresh(arguments.out / check.name / label)
            planted = "clean copy"
            try:
                check.tree(root)
                if fault and f"{check.name}:{fault}" in inert:
                    planted = "fault left out on request"
                elif fault:
                    planted = check.plant(root, fault)
            except (OSError, ValueError) as error:
                print(f"plant_faults: {check.name} {label}: cannot plant ({error}) FAIL", flush=True)
                failures += 1
                continue
            command, cwd = check.command(root)
            status, output, seconds = run(command, cwd, root / "check.log", arguments.timeout)
            line = first_line(says, output)
            fail_line = failure_line(output)
            if fault is None:
                good = status == 0 and line is not None
                verdict = "passes" if good else f"does not pass on the clean copy (exit {status})"
            else:
                good = status not in (0, "timeout") and line is not None
                if status == 0:
                    verdict = "passes on its fault"
                elif status == "timeout":
                    verdict = "timed out"
                elif line is None:
                    verdict = f"fails for another reason (exit {status}: {fail_line or output.strip()[-200:]})"
                else:
                    verdict = f"fails (exit {status})"
                    caught += 1
            failures += not good
            lines = [text for text in output.splitlines() if text.strip()]
            shown = line or fail_line or (lines[-1].strip() if lines else "no output")
            print(f"plant_faults: {check.name} {label}: {planted}; {verdict} in {seconds:.0f} s: {shown} "
                  f"{'PASS' if good else 'FAIL'}", flush=True)
            summary.append({"check": check.name, "case": label, "planted": planted, "exit": status,
                            "line": shown, "seconds": round(seconds), "good": good, "log": str(root / "check.log")})

    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    verdict = "FAIL" if failures or not summary else "PASS"
    print(f"plant_faults: {caught} faults caught, {failures} runs wrong {verdict}")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
