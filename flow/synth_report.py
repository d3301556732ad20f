# ----------------------------------------------------------------------
# synth_report.py
# Cell, flop and area counts of the netlist
# ----------------------------------------------------------------------

import json
import re
import sys

stat_file, liberty_file = sys.argv[1:3]

areas = {}
flops = set()
text = open(liberty_file).read()
for match in re.finditer(r"\n  cell \(\"?(\w+)\"?\) \{(.*?)\n  \}", text, re.S):
    name, body = match.groups()
    found = re.search(r"\barea\s*:\s*([\d.]+)", body)
    areas[name] = float(found.group(1)) if found else 0.0
    if re.search(r"\n\s*ff\s*\(", body):
        flops.add(name)

stat = json.load(open(stat_file))
top = stat["design"] if "design" in stat else next(iter(stat["modules"].values()))
by_type = top["num_cells_by_type"]

rows = {"all": [0, 0.0], "logic": [0, 0.0], "buffers": [0, 0.0], "ties": [0, 0.0],
        "flops": [0, 0.0], "clock gates": [0, 0.0], "macros": [0, 0.0]}


def add(group, cell, count):
    rows[group][0] += count
    rows[group][1] += count * areas.get(cell, 0.0)


for cell, count in by_type.items():
    if cell not in areas:
        add("macros", cell, count)
        continue
    add("all", cell, count)
    if re.match(r"sg13g2_buf_", cell):
        add("buffers", cell, count)
    elif re.match(r"sg13g2_tie", cell):
        add("ties", cell, count)
    else:
        add("logic", cell, count)
    if cell in flops:
        add("flops", cell, count)
    if re.match(r"sg13g2_s?lgcp_", cell):
        add("clock gates", cell, count)

print(f"{'Group':34s} {'Cells':>8s} {'Area um2':>12s}")
labels = {"all": "standard cells", "logic": "without buffers and ties",
          "buffers": "buffers", "ties": "ties", "flops": "flops",
          "clock gates": "clock gates", "macros": "macros (count only)"}
for key, label in labels.items():
    count, area = rows[key]
    print(f"{label:34s} {count:8d} {area:12.1f}")
