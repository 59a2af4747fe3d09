#!/usr/bin/env python3
"""Compares two abstract LEFs of one block: its size, origin and class, each pin (direction, use
and every port shape on every layer) and every obstruction shape must be equal. Used to show that
a functional ECO leaves the block's abstract as it was released."""

import re
import sys


def parse(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"check_lef_equal: {path} unreadable ({error}) FAIL")
    macros = re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M)
    if len(macros) != 1:
        sys.exit(f"check_lef_equal: {path} holds {len(macros)} macros, not one FAIL")
    name, body = macros[0]
    header = {}
    for key in ("CLASS", "ORIGIN", "SIZE", "SYMMETRY", "FOREIGN"):
        found = re.search(rf"^\s*{key}\s+([^;]*);", body, re.M)
        header[key] = " ".join(found.group(1).split()) if found else None
    if header["SIZE"] is None:
        sys.exit(f"check_lef_equal: {path} gives no SIZE FAIL")

    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        if pin in pins:
            sys.exit(f"check_lef_equal: {path} lists pin {pin} twice FAIL")
        fields = {}
        for key in ("DIRECTION", "USE", "SHAPE"):
            found = re.search(rf"^\s*{key}\s+([^;]*);", pin_body, re.M)
            fields[key] = " ".join(found.group(1).split()) if found else None
        fields["shapes"] = shapes(pin_body, f"{path} pin {pin}")
        pins[pin] = fields
    if not pins:
        sys.exit(f"check_lef_equal: {path} has no pins FAIL")

    obstructions = re.findall(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.S | re.M)
    obs = sorted(shape for block in obstructions for shape in shapes(block, f"{path} OBS"))
    return name, header, pins, obs


def shapes(text, where):
    """Every RECT and POLYGON with the layer it stands on, as sorted text."""
    found = []
    layer = None
    # PORT and END close no statement of their own
    text = re.sub(r"\b(PORT|END)\b", ";", text)
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            if layer is None:
                sys.exit(f"check_lef_equal: {where} has a shape without a layer FAIL")
            numbers = [f"{float(word):.4f}" for word in words[1:] if word != "MASK" and not word.isalpha()]
            found.append(f"{layer} {words[0]} {' '.join(numbers)}")
        elif words[0] in ("CLASS", "VIA", "WIDTH", "DIRECTION", "USE", "SHAPE", "ANTENNADIFFAREA",
                          "ANTENNAGATEAREA", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA",
                          "ANTENNAPARTIALCUTAREA", "ANTENNAMODEL", "DESIGNRULEWIDTH", "SPACING"):
            continue
        else:
            sys.exit(f"check_lef_equal: {where}: unread statement '{' '.join(words)}' FAIL")
    return sorted(found)


def main():
    if len(sys.argv) != 3:
        sys.exit("check_lef_equal: give the released LEF and the new LEF FAIL")
    released, new = parse(sys.argv[1]), parse(sys.argv[2])
    failures = []
    if released[0] != new[0]:
        failures.append(f"macro {released[0]} became {new[0]}")
    for key in released[1]:
        if released[1][key] != new[1][key]:
            failures.append(f"{key} {released[1][key]} became {new[1][key]}")
    old_pins, new_pins = released[2], new[2]
    for pin in sorted(set(old_pins) - set(new_pins)):
        failures.append(f"pin {pin} is gone")
    for pin in sorted(set(new_pins) - set(old_pins)):
        failures.append(f"pin {pin} is new")
    for pin in sorted(set(old_pins) & set(new_pins)):
        for key in ("DIRECTION", "USE", "SHAPE", "shapes"):
            if old_pins[pin][key] != new_pins[pin][key]:
                failures.append(f"pin {pin}: {key} differs")
    if released[3] != new[3]:
        gone = len(set(released[3]) - set(new[3]))
        added = len(set(new[3]) - set(released[3]))
        failures.append(f"obstructions differ: {gone} shapes gone, {added} new")
    for failure in failures[:40]:
        print(f"check_lef_equal: {failure}")
    shape_count = sum(len(fields["shapes"]) for fields in new_pins.values())
    summary = (f"{new[0]}, size {new[1]['SIZE']}, {len(new_pins)} pins with {shape_count} shapes, "
               f"{len(new[3])} obstruction shapes")
    if failures:
        print(f"check_lef_equal: {len(failures)} differences; {summary} FAIL")
        return 1
    print(f"check_lef_equal: equal; {summary} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
