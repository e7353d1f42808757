#!/usr/bin/env python3
"""Usage: pin_table.py FINAL.odb"""

import os
import re
import sys

try:
    import odb
except ImportError:
    # odb exists only inside OpenROAD, so the script runs itself there.
    script = os.path.abspath(__file__)
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", script] + sys.argv[1:])

if len(sys.argv) != 2:
    print(__doc__)
    sys.exit(2)

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

# PINS BY EDGE
# A pin's edge is the die edge that its shape touches. The position along
# the edge is the shape's centre, in um from the south-west corner.
groups = {}
for bterm in block.getBTerms():
    name = bterm.getName()
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        print(f"FAIL pin table: {name} has no shape")
        sys.exit(1)
    layers = sorted({box.getTechLayer().getName() for box in boxes})
    if name in ("VDD", "VSS"):
        groups[(name, "M9 straps")] = {"layers": layers, "count": len(boxes), "supply": True,
                                       "xs": sorted(box.xMin() / dbu for box in boxes)}
        continue
    box = boxes[0]
    if box.xMin() == die.xMin():
        edge, along = "west", (box.yMin() + box.yMax()) / 2 / dbu
    elif box.xMax() == die.xMax():
        edge, along = "east", (box.yMin() + box.yMax()) / 2 / dbu
    elif box.yMin() == die.yMin():
        edge, along = "south", (box.xMin() + box.xMax()) / 2 / dbu
    elif box.yMax() == die.yMax():
        edge, along = "north", (box.xMin() + box.xMax()) / 2 / dbu
    else:
        print(f"FAIL pin table: {name} lies on no edge")
        sys.exit(1)
    found = re.match(r"^(.*)\[(\d+)\]$", name)
    base, bit = (found.group(1), int(found.group(2))) if found else (name, None)
    group = groups.setdefault((base, edge), {"layers": set(), "bits": [], "count": 0, "supply": False})
    group["layers"].update(layers)
    group["bits"].append((bit, along))
    group["count"] += 1


def order(bits):
    """How the bits run along the edge."""
    if len(bits) < 2 or bits[0][0] is None:
        return ""
    ranked = sorted(bits)
    positions = [along for _, along in ranked]
    rising = all(b > a for a, b in zip(positions, positions[1:]))
    falling = all(b < a for a, b in zip(positions, positions[1:]))
    first, last = ranked[0], ranked[-1]
    trend = "rising" if rising else "falling" if falling else "not monotonic"
    return f"bit {first[0]} at {first[1]:.3f}, bit {last[0]} at {last[1]:.3f}, position {trend} with the bit"


def runs(group):
    """Pins of a group that sit next to each other, split where other pins come between."""
    ranked = sorted(group["bits"], key=lambda item: item[1])
    if len(ranked) < 3:
        return [ranked]
    gaps = sorted(b[1] - a[1] for a, b in zip(ranked, ranked[1:]))
    pitch = gaps[len(gaps) // 2]
    pieces = [[ranked[0]]]
    for before, item in zip(ranked, ranked[1:]):
        if item[1] - before[1] > 1.5 * pitch:
            pieces.append([])
        pieces[-1].append(item)
    return pieces


print(f"die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um")
print(f"{'edge':<6} {'port':<16} {'layer':<6} {'pins':>5}  {'from':>8} {'to':>8}  {'pitch':>6}  order")
edge_rank = {"west": 0, "north": 1, "south": 2, "east": 3}
rows = []
for (base, edge), group in groups.items():
    if group["supply"]:
        continue
    for piece in runs(group):
        bits = sorted(bit for bit, _ in piece if bit is not None)
        label = base if not bits else (f"{base}[{bits[0]}]" if len(bits) == 1 else
                                       f"{base}[{bits[-1]}:{bits[0]}]" if bits == list(range(bits[0], bits[-1] + 1)) else f"{base}[...]")
        positions = [along for _, along in piece]
        pitch = (max(positions) - min(positions)) / (len(positions) - 1) if len(positions) > 1 else 0.0
        key = -max(positions) if edge in ("west", "east") else min(positions)
        rows.append((edge_rank[edge], key, edge, label, ",".join(sorted(group["layers"])), len(piece),
                     min(positions), max(positions), pitch, order(piece)))
for _, _, edge, label, layers, count, low, high, pitch, trend in sorted(rows):
    print(f"{edge:<6} {label:<16} {layers:<6} {count:>5}  {low:>8.3f} {high:>8.3f}  {pitch:>6.3f}  {trend}")
for (name, _), group in sorted(groups.items()):
    if group["supply"]:
        xs = group["xs"]
        print(f"supply {name:<16} {','.join(group['layers']):<6} {group['count']:>5}  {xs[0]:>8.3f} {xs[-1]:>8.3f}  "
              f"{(xs[-1] - xs[0]) / (len(xs) - 1):>6.3f}  west edges of the 1.6 um straps, across the whole height")
