#!/usr/bin/env python3
"""Nets that cross each window SRAM of a placed or routed DEF, by bank.

A net crosses a macro when it has pins on both sides of the macro's x range. It is counted over
the macro when its westmost and eastmost pins both lie above the south band (the window SRAMs'
lower edge), since it must then pass over the macro on M6 or detour south; otherwise it is
counted in the south band. A net belongs to bank b when it reaches a cell of g_bank[b]; the file,
its tags and the lane adders count as the file. Pins are taken at their cells' origins.

usage: crossing_nets.py DEF
"""
import re
import sys

WINDOW = "fakeram_256x128"
BANK = re.compile(r"g_bank\\?\[(\d)\\?\]")


def read_def(path):
    dbu = None
    places = {}
    windows = []
    nets = []
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("SPECIALNETS") or line.startswith("END "):
                section = None
            elif section == "components":
                found = re.match(r"\s*- (\S+) (\S+) .*(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if found:
                    x, y = float(found.group(4)) / dbu, float(found.group(5)) / dbu
                    places[found.group(1)] = (x, y)
                    if found.group(2) == WINDOW:
                        windows.append((found.group(1), x, y))
            elif section == "nets":
                found = re.match(r"\s*- (\S+)", line)
                if found:
                    net = [found.group(1), []]
                    nets.append(net)
                if net is not None:
                    net[1].extend(re.findall(r"\( (\S+) \S+ \)", line))
    return dbu, places, windows, nets


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: crossing_nets.py DEF")
    dbu, places, windows, nets = read_def(sys.argv[1])
    if len(windows) != 8 or not nets:
        sys.exit(f"crossing_nets: {len(windows)} window SRAMs and {len(nets)} nets in {sys.argv[1]}, 8 and some expected")
    width = 16.72
    band_top = min(y for _, _, y in windows)
    print(f"nets crossing each window SRAM ({sys.argv[1]}): over the macro / in the south band, by owner")
    print(f"{'macro':44s} {'x0':>7s} {'x1':>7s} {'bank 0':>9s} {'bank 1':>9s} {'bank 2':>9s} {'bank 3':>9s} {'other':>9s} {'all':>9s}")
    for name, x0, _ in sorted(windows, key=lambda item: item[1]):
        x1 = x0 + width
        counts = {key: [0, 0] for key in ("0", "1", "2", "3", "other")}
        for net_name, cells in nets:
            points = [places[cell] for cell in cells if cell in places and cell != name]
            if len(points) < 2:
                continue
            west = min(points)
            east = max(points)
            if not (west[0] < x0 and east[0] > x1):
                continue
            banks = {found.group(1) for cell in cells for found in [BANK.search(cell)] if found}
            owner = banks.pop() if len(banks) == 1 else "other"
            counts[owner][0 if west[1] >= band_top and east[1] >= band_top else 1] += 1
        total = [sum(value[k] for value in counts.values()) for k in (0, 1)]
        cells = " ".join(f"{counts[key][0]:>4d}/{counts[key][1]:<4d}" for key in ("0", "1", "2", "3", "other"))
        print(f"{name:44s} {x0:7.2f} {x1:7.2f} {cells} {total[0]:>4d}/{total[1]:<4d}")


if __name__ == "__main__":
    main()
