#!/usr/bin/env python3
"""Supply feed points on the M9 straps under the chip's bump grid, as TOML for the [power] table.

Run as: openroad -python -exit scripts/feed_points.py GRID.odb (or GRID.def TECH.lef CELLS.lef)
"""
import sys

from openroad import Design, Tech

# Bumps at eight times the M9 strap pair pitch of flow/grid.tcl, so each column lies over a VDD and VSS
# pair. Rows alternate VDD and VSS from the south, and a bump reaches every strap of its rail under its
# 16 um pad.
STRAP_PITCH = 5.4
BUMP_PITCH = 43.2
PAD = 16.0
POINT_STEP = 4.0
RAILS = ("VDD", "VSS")

tech = Tech()
design = Design(tech)
if sys.argv[1].endswith(".def"):
    for lef in sys.argv[2:]:
        tech.readLef(lef)
    design.readDef(sys.argv[1])
else:
    design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
failures = []

# M9 straps of each rail, as (left, bottom, right, top) in um
straps = {}
for rail in RAILS:
    straps[rail] = []
    net = block.findNet(rail)
    for wire in net.getSWires() if net else []:
        for box in wire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "M9":
                continue
            straps[rail].append(tuple(value / dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    if not straps[rail]:
        failures.append(f"{rail} has no M9 strap")

# Bump columns over every eighth strap pair, in the phase that centres them on the core; rows centred too
core_left, core_bottom = core.xMin() / dbu, core.yMin() / dbu
core_right, core_top = core.xMax() / dbu, core.yMax() / dbu
pairs = []
for vdd in sorted((left + right) / 2 for left, _, right, _ in straps["VDD"]):
    beside = [(left + right) / 2 for left, _, right, _ in straps["VSS"] if abs((left + right) / 2 - vdd) < STRAP_PITCH / 2]
    if beside:
        pairs.append((vdd + min(beside, key=lambda vss: abs(vss - vdd))) / 2)
pairs = sorted(set(round(pair, 4) for pair in pairs))
step = round(BUMP_PITCH / STRAP_PITCH)
phases = [pairs[phase::step] for phase in range(step) if pairs[phase::step]]
columns = min(phases, key=lambda xs: abs(sum(xs) / len(xs) - (core_left + core_right) / 2)) if phases else []
if not columns:
    failures.append("no VDD and VSS strap pair on M9")
for left, right in zip(columns, columns[1:]):
    if abs(right - left - BUMP_PITCH) > 0.01:
        failures.append(f"bump columns at {left:.2f} and {right:.2f} are not {BUMP_PITCH:.1f} um apart")
rows = int((core_top - core_bottom) // BUMP_PITCH) + 1
first_y = (core_bottom + core_top - (rows - 1) * BUMP_PITCH) / 2

points = {rail: [] for rail in RAILS}
for row in range(rows):
    rail = RAILS[row % 2]
    bump_y = first_y + row * BUMP_PITCH
    for bump_x in columns:
        under = [strap for strap in straps[rail]
                 if strap[0] < bump_x + PAD / 2 and strap[2] > bump_x - PAD / 2
                 and strap[1] <= bump_y - PAD / 2 and strap[3] >= bump_y + PAD / 2]
        if not under:
            failures.append(f"{rail} bump at ({bump_x:.2f}, {bump_y:.2f}) has no {rail} M9 strap under its pad")
        for left, _, right, _ in under:
            offset = -PAD / 2 + POINT_STEP / 2
            while offset < PAD / 2:
                points[rail].append(((left + right) / 2, bump_y + offset))
                offset += POINT_STEP

if failures:
    for failure in failures:
        print("FAIL " + failure)
    sys.exit(1)

print(f"# {rows} rows of {len(columns)} bumps at {BUMP_PITCH:.1f} um, written by scripts/feed_points.py")
for rail in RAILS:
    print(f"sources.{rail} = [")
    print(",\n".join(f'  ["M9", {x:.3f}, {y:.3f}]' for x, y in points[rail]))
    print("]")
