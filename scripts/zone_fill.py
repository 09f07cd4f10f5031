#!/usr/bin/env python3
"""Fill of each floorplan zone of a placed or routed DEF, counted over its rows.

The zones follow the macros: the four bank zones between the window SRAMs and the file region
(outer west, inner west, inner east, outer east), the file region, the sides of the queue-macro
column under the file region, and the south band under the window SRAMs. A zone's row area is
what the DEF's rows give inside it, so macro halos and the gaps beside macros are left out. Cells
are counted by the point at their centre; fillers and decaps are not counted, tap cells are.

usage: zone_fill.py DEF [LABEL]
"""
import glob
import os
import re
import sys

SKIPPED = re.compile(r"^(FILLER|DECAP)")
WINDOW = "fakeram_256x128"
QUEUE = "fakeregfile_128x64"


def lef_sizes():
    sizes = {}
    for path in sorted(glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", "*.lef"))):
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


def read_def(path, sizes):
    dbu = None
    core_rows = []
    cells = []
    macros = {WINDOW: [], QUEUE: []}
    regions = {}
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                x, y, count, step = float(words[3]) / dbu, float(words[4]) / dbu, int(words[7]), float(words[11]) / dbu
                height = sizes["site"][1]
                core_rows.append((x, y, x + count * step, y + height))
            elif line.startswith("REGIONS"):
                section = "regions"
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("END "):
                section = None
            elif section == "regions":
                found = re.match(r"\s*- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if found:
                    regions[found.group(1)] = [float(found.group(k)) / dbu for k in range(2, 6)]
            elif section == "components":
                found = re.match(r"\s*- (\S+) (\S+) .*(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not found or SKIPPED.match(found.group(2)):
                    continue
                master = found.group(2)
                if master not in sizes:
                    sys.exit(f"zone_fill: no size for {master}")
                x, y = float(found.group(4)) / dbu, float(found.group(5)) / dbu
                width, height = sizes[master]
                if found.group(6) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                if master in macros:
                    macros[master].append((x, y, x + width, y + height))
                else:
                    cells.append((x + width / 2, y + height / 2, width * height))
    return core_rows, cells, macros, regions


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: zone_fill.py DEF [LABEL]")
    path = sys.argv[1]
    label = sys.argv[2] if len(sys.argv) == 3 else os.path.basename(path)
    sizes = lef_sizes()
    sizes["site"] = (0.054, 0.27)
    rows, cells, macros, regions = read_def(path, sizes)
    windows = sorted(macros[WINDOW])
    queues = sorted(macros[QUEUE])
    if len(windows) not in (4, 8) or len(queues) != 4 or "file_region" not in regions or not rows or not cells:
        sys.exit(f"zone_fill: cannot read {path}: {len(windows)} window SRAMs, {len(queues)} queue macros, "
                 f"regions {sorted(regions)}, {len(rows)} rows, {len(cells)} cells")
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    region = regions["file_region"]
    band_top = min(w[1] for w in windows)
    if len(windows) == 4:
        zones = [
            ("bank zone W0 (outer west)", (windows[0][2], band_top, windows[1][0], core[3])),
            ("bank zone W1 (inner west)", (windows[1][2], band_top, region[0], core[3])),
            ("file region", (region[0], region[1], region[2], core[3])),
            ("bank zone W2 (inner east)", (region[2], band_top, windows[2][0], core[3])),
            ("bank zone W3 (outer east)", (windows[2][2], band_top, windows[3][0], core[3])),
            ("queue channel", (region[0], band_top, region[2], region[1])),
            ("south band", (core[0], core[1], core[2], band_top)),
        ]
    else:
        # Two window SRAMs a bank, facing each other across the bank's zone, and the
        # centre column between the fourth and fifth. The gaps behind back-to-back
        # macros have no rows.
        zones = [(f"bank zone {bank} (W{bank}A to W{bank}B)",
                  (windows[2 * bank][2], band_top, windows[2 * bank + 1][0], core[3])) for bank in range(4)]
        zones = zones[:2] + [
            ("centre column", (windows[3][2], band_top, windows[4][0], core[3])),
        ] + zones[2:] + [
            ("macro gaps", (windows[1][2], band_top, windows[2][0], core[3])),
            ("macro gaps", (windows[5][2], band_top, windows[6][0], core[3])),
            ("south band", (core[0], core[1], core[2], band_top)),
        ]
    print(f"zone fill of {label}: cells by their centre over each zone's rows (fillers and decaps left out)")
    print(f"{'zone':28s} {'x0':>7s} {'x1':>7s} {'width':>6s} {'rows um2':>9s} {'cells um2':>9s} {'fill':>6s}")
    total_rows = total_cells = 0.0
    counted = 0
    for name, box in zones:
        row_area = sum(overlap(row, box) for row in rows)
        inside = [area for x, y, area in cells if box[0] <= x < box[2] and box[1] <= y < box[3]]
        cell_area = sum(inside)
        counted += len(inside)
        total_rows += row_area
        total_cells += cell_area
        fill = 100.0 * cell_area / row_area if row_area else float("nan")
        print(f"{name:28s} {box[0]:7.2f} {box[2]:7.2f} {box[2] - box[0]:6.2f} {row_area:9.1f} {cell_area:9.1f} {fill:5.1f}%")
    if counted != len(cells):
        sys.exit(f"zone_fill: {len(cells) - counted} of {len(cells)} cells lie in no zone")
    print(f"{'all rows':28s} {core[0]:7.2f} {core[2]:7.2f} {core[2] - core[0]:6.2f} {total_rows:9.1f} {total_cells:9.1f} "
          f"{100.0 * total_cells / total_rows:5.1f}%")


if __name__ == "__main__":
    main()
