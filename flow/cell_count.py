#!/usr/bin/env python3
"""Cell counts of a synthesized level from Yosys's hierarchical stat report."""

import re
import sys

stat = open(sys.argv[1]).read()
totals = stat[stat.index("=== design hierarchy ==="):]
totals = totals[re.search(r"\n\s+\d+\s+\S+ cells\n", totals).start():]
counts = {}
for line in totals.splitlines():
    match = re.match(r"\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_\S+|fakeram\S*|rwc_channel)$", line)
    if match:
        counts[match[2]] = counts.get(match[2], 0) + int(match[1])

cells = {name: count for name, count in counts.items() if "_ASAP7_75t_" in name}
total = sum(cells.values())
flavour = {vt: sum(count for name, count in cells.items() if name.endswith("_" + vt)) for vt in ("R", "L", "SL")}
flops = sum(count for name, count in cells.items() if re.match(r"(DFF|SDF)", name))
gates = sum(count for name, count in cells.items() if name.startswith("ICG"))
buffers = sum(count for name, count in cells.items() if re.match(r"(BUF|HB|TIE)", name))
slvt = 100.0 * flavour["SL"] / total

print(f"standard cells       {total}")
print(f"  without buffers    {total - buffers}")
print(f"  flops              {flops}")
print(f"  clock gates        {gates}")
print(f"  RVT / LVT / SLVT   {flavour['R']} / {flavour['L']} / {flavour['SL']} ({slvt:.1f}% SLVT)")
for name in sorted(counts):
    if "_ASAP7_75t_" not in name:
        print(f"{name:20s} {counts[name]}")
if slvt > 25.0:
    sys.exit(f"SLVT is {slvt:.1f}% of the cells, above 25%")
