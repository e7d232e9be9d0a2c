#!/usr/bin/env python3
"""Marks the cells of a functional patch, the spare cells and the memory clock gates on a layout picture."""

import argparse
import re
import subprocess
import sys

MARKS = [(r"^eco_", "red", "patch cells"), (r"^spare_", "blue", "spare cells"),
         (r"(read|write|ram_\d)_clock_gate\\?\.u_icg$", "magenta", "memory clock gates")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the DEF that the picture shows")
    parser.add_argument("--image", required=True, help="picture of the whole die, marked in place")
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x1, y1, x2, y2 = (int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                                         text).groups())
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = re.findall(r"^\s+- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components, re.M)

    size = subprocess.run(["identify", "-format", "%w %h", arguments.image], capture_output=True, text=True, check=True)
    width, height = map(int, size.stdout.split())
    # the die fills the picture but for an equal margin on every side
    scale = (width - height) / ((x2 - x1) - (y2 - y1))
    margin = (width - (x2 - x1) * scale) / 2
    if scale <= 0 or margin < 0:
        sys.exit(f"FAIL: the picture ({width} x {height}) does not fit the die")

    draw = []
    for prefix, colour, label in MARKS:
        points = [(margin + (int(x) / units - x1) * scale, height - margin - (int(y) / units - y1) * scale)
                  for name, x, y in places if re.search(prefix, name)]
        radius = max(3, width // 400)
        draw += ["-fill", "none", "-stroke", colour, "-strokewidth", str(max(1, radius // 3))]
        for x, y in points:
            draw += ["-draw", f"circle {x:.0f},{y:.0f} {x + radius:.0f},{y:.0f}"]
        print(f"{label}: {len(points)} marked in {colour}")
    subprocess.run(["convert", arguments.image, *draw, arguments.image], check=True)


if __name__ == "__main__":
    main()
