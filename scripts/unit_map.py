#!/usr/bin/env python3
import os
import re
import sys

import numpy

from drop_map import write_png

PIXEL_UM = 0.5
SCALE = 2

# UNIT COLOURS
# First match wins. Buffers that the flow adds for the tree, repair and ports
# belong to no unit and stay grey.
UNITS = [
    (r"^g_ingress\\\[0\\\]\.", (230, 80, 80)),
    (r"^g_ingress\\\[1\\\]\.", (240, 150, 60)),
    (r"^g_ingress\\\[2\\\]\.", (220, 200, 60)),
    (r"^g_ingress\\\[3\\\]\.", (170, 110, 60)),
    (r"^u_crossbar\.", (80, 200, 90)),
    (r"^u_window\.u_file\.|u_lane_adder", (70, 140, 250)),
    (r"^u_window\.", (90, 220, 230)),
    (r"^u_egress[01]\.", (210, 90, 220)),
    (r"^u_(config|counters|reset)\.", (255, 255, 255)),
]
OTHER = (95, 95, 95)
SPARE = (255, 0, 128)
SPARE_NAME = re.compile(r"^spare_")
MACRO = (40, 70, 40)
REGION = (255, 255, 255)
SKIPPED = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*MACRO (\S+)", line)
                if found:
                    name = found.group(1)
                found = re.match(r"\s*SIZE (\S+) BY (\S+) ;", line)
                if found and name:
                    sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: unit_map.py final.def out.png [MACROS]")
    expected_macros = int(sys.argv[3]) if len(sys.argv) == 4 else 8
    def_path, out_path = sys.argv[1:3]
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = macro_sizes([os.path.join(lef_dir, name) for name in ("fakeram_256x128.lef", "fakeregfile_128x64.lef")])
    patterns = [(re.compile(pattern), colour) for pattern, colour in UNITS]

    # READ THE LAYOUT
    dbu = None
    die = None
    cells = []
    spares = []
    macros = []
    regions = []
    section = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / dbu for value in re.findall(r"-?\d+", line)]
                die = (numbers[2], numbers[3])
            elif line.startswith("REGIONS"):
                section = "regions"
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("END "):
                section = None
            elif section == "regions":
                found = re.match(r"\s*- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if found:
                    regions.append([float(found.group(k)) / dbu for k in range(2, 6)])
            elif section == "components":
                found = re.match(r"\s*- (\S+) (\S+) .*(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not found or SKIPPED.match(found.group(2)):
                    continue
                name, master = found.group(1), found.group(2)
                x, y = float(found.group(4)) / dbu, float(found.group(5)) / dbu
                if master in sizes:
                    macros.append((x, y, *sizes[master]))
                    continue
                if SPARE_NAME.match(name):
                    spares.append((x, y))
                    continue
                colour = OTHER
                for pattern, unit_colour in patterns:
                    if pattern.search(name):
                        colour = unit_colour
                        break
                cells.append((x, y, colour))
    if dbu is None or die is None or not cells or len(macros) != expected_macros:
        sys.exit(f"unit_map: cannot read {def_path} ({len(cells)} cells, {len(macros)} macros, {expected_macros} expected)")

    # DRAW
    columns = int(die[0] / PIXEL_UM) + 1
    rows = int(die[1] / PIXEL_UM) + 1
    rgb = numpy.zeros((rows, columns, 3), dtype=numpy.uint8)
    for x, y, width, height in macros:
        rgb[rows - int((y + height) / PIXEL_UM):rows - int(y / PIXEL_UM), int(x / PIXEL_UM):int((x + width) / PIXEL_UM)] = MACRO
    for x, y, colour in cells:
        rgb[rows - 1 - int(y / PIXEL_UM), int(x / PIXEL_UM)] = colour
    # Spare cells are drawn last, three pixels wide, so that their groups stand out.
    for x, y in spares:
        row, column = rows - 1 - int(y / PIXEL_UM), int(x / PIXEL_UM)
        rgb[max(row - 1, 0):row + 2, max(column - 1, 0):column + 2] = SPARE
    for x0, y0, x1, y1 in regions:
        left, right = int(x0 / PIXEL_UM), min(int(x1 / PIXEL_UM), columns - 1)
        top, bottom = rows - 1 - min(int(y1 / PIXEL_UM), rows - 1), rows - 1 - int(y0 / PIXEL_UM)
        rgb[top, left:right + 1] = REGION
        rgb[bottom, left:right + 1] = REGION
        rgb[top:bottom + 1, left] = REGION
        rgb[top:bottom + 1, right] = REGION
    rgb = rgb.repeat(SCALE, axis=0).repeat(SCALE, axis=1)
    write_png(out_path, rgb)
    print(f"unit_map: {len(cells)} cells, {len(spares)} spare cells, {len(macros)} macros, {len(regions)} regions, "
          f"map {out_path}")


if __name__ == "__main__":
    main()
