#!/usr/bin/env python3
"""Static drop of one supply net over the die, from a sign-off run's voltage file: the worst regions
and a heat map."""
import argparse
import csv
import subprocess
import sys


def fail(text):
    sys.exit(f"ir_map: {text} FAIL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="ir/NET.voltage.csv of a sign-off run")
    parser.add_argument("--supply", type=float, default=0.7, help="V")
    parser.add_argument("--ground", action="store_true", help="the net is a ground, so the drop is its rise")
    parser.add_argument("--bin", type=float, default=2.0, help="um")
    parser.add_argument("--picture", help="heat map, PNG")
    arguments = parser.parse_args()

    drops = {}
    extent = [0.0, 0.0]
    try:
        with open(arguments.voltages) as handle:
            rows = csv.DictReader(handle)
            for row in rows:
                try:
                    x = float(row["X location"])
                    y = float(row["Y location"])
                    volts = float(row["Voltage"])
                except (KeyError, TypeError, ValueError):
                    fail(f"unparsed row {row}")
                drop = volts if arguments.ground else arguments.supply - volts
                key = (int(x // arguments.bin), int(y // arguments.bin))
                drops[key] = max(drops.get(key, 0.0), drop)
                extent = [max(extent[0], x), max(extent[1], y)]
    except OSError as error:
        fail(f"{arguments.voltages} unreadable ({error})")
    if not drops:
        fail(f"{arguments.voltages} holds no node")

    worst = max(drops.values())
    print(f"ir_map: {arguments.voltages}, {len(drops)} bins of {arguments.bin:g} um, worst {1000 * worst:.2f} mV "
          f"({100 * worst / arguments.supply:.3f}%)")
    for (bx, by), drop in sorted(drops.items(), key=lambda item: -item[1])[:5]:
        print(f"ir_map: x {bx * arguments.bin:6.1f}-{(bx + 1) * arguments.bin:6.1f} y {by * arguments.bin:6.1f}-"
              f"{(by + 1) * arguments.bin:6.1f} um  {1000 * drop:.2f} mV")

    # north up, black for bins without a node, blue to red up to the worst drop
    if arguments.picture:
        nx = int(extent[0] // arguments.bin) + 1
        ny = int(extent[1] // arguments.bin) + 1
        scale = 6
        pixels = bytearray()
        for by in reversed(range(ny)):
            row = bytearray()
            for bx in range(nx):
                if (bx, by) in drops:
                    level = drops[(bx, by)] / worst if worst > 0 else 0.0
                    colour = (int(255 * level), int(255 * (1 - abs(2 * level - 1))), int(255 * (1 - level)))
                else:
                    colour = (0, 0, 0)
                row += bytes(colour) * scale
            pixels += bytes(row) * scale
        ppm = arguments.picture + ".ppm"
        with open(ppm, "wb") as handle:
            handle.write(f"P6 {nx * scale} {ny * scale} 255\n".encode() + pixels)
        if subprocess.run(["convert", ppm, arguments.picture]).returncode != 0:
            fail(f"{arguments.picture} not written")


if __name__ == "__main__":
    main()
