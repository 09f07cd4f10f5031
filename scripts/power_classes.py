#!/usr/bin/env python3
"""usage: power_classes.py LAYOUT.def INSTANCES.tsv LEF... > table.txt"""
import re
import sys
from collections import defaultdict

OUTPUTS_BY_NAME = {"Y", "Q", "QN", "CON", "SN", "GCLK"}


# LEF PIN DIRECTIONS
def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


# DEF COMPONENTS AND NETS
def read_def(path):
    masters = {}
    nets = []
    clock_nets = set()
    section = None
    statement = ""
    with open(path) as layout:
        for line in layout:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS ") or stripped.startswith("SPECIALNETS "):
                section = "nets" if stripped.startswith("NETS ") else "special"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS") \
                    or stripped.startswith("END SPECIALNETS"):
                section = None
                continue
            if section not in ("components", "nets"):
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if words[0] != "-":
                continue
            if section == "components":
                masters[words[1].replace("\\", "")] = words[2]
            else:
                name = words[1].replace("\\", "")
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[2:]))
                pins = [(instance.replace("\\", ""), pin) for instance, pin in pins]
                nets.append((name, pins))
                if re.search(r"\+\s*USE\s+CLOCK", " ".join(words)):
                    clock_nets.add(name)
    return masters, nets, clock_nets


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__.strip())
    def_path, tsv_path, lef_files = sys.argv[1], sys.argv[2], sys.argv[3:]
    directions = read_directions(lef_files)
    masters, nets, clock_nets = read_def(def_path)
    if not masters or not nets:
        sys.exit(f"power_classes: no components or nets read from {def_path}")

    def is_output(instance, pin):
        if instance == "PIN":
            return False
        master = masters.get(instance)
        direction = directions.get((master, pin))
        if direction is None:
            if master and (master.startswith("fake")):
                raise SystemExit(f"power_classes: no direction of {master}/{pin} in the LEF files")
            return pin in OUTPUTS_BY_NAME
        return direction == "OUTPUT"

    # Drivers and loads of every net.
    driver_net = {}
    net_pins = {}
    for name, pins in nets:
        net_pins[name] = pins
        for instance, pin in pins:
            if instance != "PIN" and is_output(instance, pin):
                driver_net[instance] = name

    clock_cells = {instance for instance, net in driver_net.items() if net in clock_nets}

    # CELL CLASSES
    def cell_class(instance, cell):
        if cell.startswith("fake"):
            return "macros"
        if re.match(r"(FILLER|DECAP|TAPCELL)", cell):
            return "physical"
        if re.match(r"(DFF|SDF|DHL|DLL)", cell):
            return "flops"
        if cell.startswith("ICG") or instance in clock_cells:
            return "clock tree and gates"
        if instance.startswith("hold"):
            return "hold buffers"
        if cell.endswith("_ASAP7_75t_SL"):
            return "SLVT logic"
        return "other logic"

    def unit_of(instance):
        name = re.sub(r"\[\d+\]", "", instance)
        if "." not in name:
            return "(layout)" if not re.match(r"(clkbuf|macro_clock|scan_out)", name) else "(clock and scan)"
        parts = name.split(".")
        match = re.match(r"(.*u_lane_adder)\.", name)
        if match:
            return match.group(1)
        if parts[0] == "u_window" and len(parts) > 2:
            return ".".join(parts[:2])
        return parts[0]

    columns = ("internal", "switching", "leakage", "total")
    by_class = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    seen = 0
    with open(tsv_path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[2:6] != [f"{c}_w" for c in columns]:
            sys.exit(f"power_classes: unexpected header in {tsv_path}: {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_classes: unparsed line in {tsv_path}: {line.strip()}")
            instance, cell = fields[0].replace("\\", ""), fields[1]
            values = [float(v) * 1e3 for v in fields[2:]]
            kind = cell_class(instance, cell)
            for summary, key in ((by_class, kind), (by_unit, unit_of(instance) if kind != "macros" else "(macros)")):
                summary[key][0] += 1
                for index, value in enumerate(values):
                    summary[key][index + 1] += value
            seen += 1
    if seen == 0:
        sys.exit(f"power_classes: no instances in {tsv_path}")

    def print_table(title, rows, order=None):
        print(f"{title:<44} {'cells':>7} {'int mW':>9} {'sw mW':>9} {'leak uW':>9} {'total mW':>9}")
        keys = order if order else sorted(rows, key=lambda k: -rows[k][4])
        totals = [0, 0.0, 0.0, 0.0, 0.0]
        for key in keys:
            count, internal, switching, leakage, total = rows.get(key, [0, 0.0, 0.0, 0.0, 0.0])
            print(f"{key:<44} {count:>7} {internal:>9.3f} {switching:>9.3f} {leakage * 1e3:>9.2f} {total:>9.3f}")
            totals = [a + b for a, b in zip(totals, [count, internal, switching, leakage, total])]
        count, internal, switching, leakage, total = totals
        print(f"{'total':<44} {count:>7} {internal:>9.3f} {switching:>9.3f} {leakage * 1e3:>9.2f} {total:>9.3f}")
        print()

    print_table("cell class", by_class, ["flops", "clock tree and gates", "hold buffers", "SLVT logic",
                                         "other logic", "physical", "macros"])
    print_table("unit", by_unit)
    cells = sum(v[4] for k, v in by_class.items() if k not in ("macros", "physical"))
    print(f"standard cells: {cells:.3f} mW")

    # HOLD BUFFERS BY ENDPOINT CLASS
    # A chain of hold buffers is followed to the pins that it feeds, and back to its source.
    hold_cells = {i for i, c in masters.items() if i.startswith("hold") and not c.startswith("fake")}
    source_of = {}
    for name, pins in nets:
        driver = next((p for p in pins if p[0] != "PIN" and is_output(*p)), None)
        port = next((p for p in pins if p[0] == "PIN"), None)
        for instance, pin in pins:
            if instance in hold_cells and not is_output(instance, pin):
                source_of[instance] = (name, driver, port)

    def chain_source(instance):
        steps = 0
        while True:
            name, driver, port = source_of[instance]
            if driver and driver[0] in hold_cells and steps < 1000:
                instance = driver[0]
                steps += 1
                continue
            return driver, port

    def chain_ends(instance, steps=0):
        ends = []
        for inst, pin in net_pins[driver_net[instance]]:
            if inst == "PIN":
                ends.append(("PIN", pin))
            elif inst in hold_cells and not is_output(inst, pin) and steps < 1000:
                ends.extend(chain_ends(inst, steps + 1))
            elif not is_output(inst, pin):
                ends.append((inst, pin))
        return ends

    counts = defaultdict(int)
    for instance in sorted(hold_cells):
        driver, port = chain_source(instance)
        ends = chain_ends(instance)
        from_port = port is not None or (driver is not None and re.match(r"input\d", driver[0]))
        to_port = any(inst == "PIN" or re.match(r"output\d", inst) for inst, _ in ends)
        if from_port or to_port:
            kind = "port registers"
        elif any(pin == "SI" for _, pin in ends):
            kind = "scan inputs"
        elif any(masters.get(inst, "").startswith("fake") for inst, _ in ends):
            kind = "macro inputs"
        else:
            kind = "rest"
        counts[kind] += 1
    print("hold buffers by endpoint class")
    for kind in ("scan inputs", "macro inputs", "port registers", "rest"):
        print(f"  {kind:<20} {counts[kind]:>6}")
    print(f"  {'total':<20} {sum(counts.values()):>6}")


if __name__ == "__main__":
    main()
