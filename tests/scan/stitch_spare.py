import re
import sys
from pathlib import Path

if len(sys.argv) != 6:
    sys.exit("usage: stitch_spare.py NETLIST CHAIN_ORDER SPARE_LIST FLOP OUT_DIR")
netlist_path, order_path, spares_path, target, out_dir = sys.argv[1:]
out = Path(out_dir)
out.mkdir(parents=True, exist_ok=True)
link = "spare_scan_link"

# SPARE FLOP
# The first spare flop that the list leaves unused is put to use.
spare_lines = Path(spares_path).read_text().splitlines()
spare = None
for index, line in enumerate(spare_lines):
    fields = line.split()
    if line.startswith("#") or not fields:
        continue
    if len(fields) == 5 and fields[1].startswith("SDF"):
        spare = fields[0]
        spare_lines[index] = line + " used"
        break
if spare is None:
    sys.exit(f"no unused spare flop in {spares_path}")

# NETLIST
# The spare takes the target flop's data, scan enable and scan input, and the target's scan
# input moves to the spare's QN, so the spare stands just ahead of the target in its chain.
text = Path(netlist_path).read_text()
net = r"(\\\S+ |[^\s()]+)"


def instance(name):
    escaped = re.escape(name if re.fullmatch(r"\w+", name) else "\\" + name + " ")
    found = list(re.finditer(r"^ SDF\w+ " + escaped + r"\s*\(.*?\);$", text, re.M | re.S))
    if len(found) != 1:
        sys.exit(f"{len(found)} scan flops named {name} in {netlist_path}")
    return found[0]


def pin(block, name):
    found = re.search(r"\." + name + r"\(" + net + r"\)", block)
    if not found:
        sys.exit(f"no pin {name} in {block.splitlines()[0]}")
    return found


target_match = instance(target)
target_block = target_match.group(0)
spare_match = instance(spare)
spare_block = spare_match.group(0)
connections = {name: pin(target_block, name).group(1) for name in ("D", "SE", "SI")}
for name, value in connections.items():
    found = pin(spare_block, name)
    spare_block = spare_block[:found.start()] + f".{name}({value})" + spare_block[found.end():]
clock = pin(spare_block, "CLK")
spare_block = spare_block[:clock.end()] + f",\n    .QN({link})" + spare_block[clock.end():]
found = pin(target_block, "SI")
target_block = target_block[:found.start()] + f".SI({link})" + target_block[found.end():]

edits = sorted([(target_match, target_block), (spare_match, spare_block)], key=lambda edit: edit[0].start())
for match, block in reversed(edits):
    text = text[:match.start()] + block + text[match.end():]
declaration = re.search(r"^ wire ", text, re.M)
if not declaration:
    sys.exit(f"no wire declaration in {netlist_path}")
text = text[:declaration.start()] + f" wire {link};\n" + text[declaration.start():]
(out / "stitched.v").write_text(text)

# CHAIN ORDER
order = Path(order_path).read_text().splitlines()
plain = [line.strip().replace("\\", "") for line in order]
if plain.count(target) != 1:
    sys.exit(f"{target} is listed {plain.count(target)} times in {order_path}")
position = plain.index(target)
header = max(index for index in range(position) if order[index].startswith("chain "))
fields = order[header].split()
if len(fields) != 6 or fields[2] != "length" or fields[4] != "inversions":
    sys.exit(f"cannot read chain line '{order[header]}'")
order[header] = f"chain {fields[1]} length {int(fields[3]) + 1} inversions {int(fields[5]) + 1}"
order.insert(position, "  " + spare)
(out / "scan_chains_cts.txt").write_text("\n".join(order) + "\n")
(out / "spare_cells.txt").write_text("\n".join(spare_lines) + "\n")
print(f"{spare} stitched ahead of {target} in chain {fields[1]}")
