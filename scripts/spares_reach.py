#!/usr/bin/env python3
# ============================================================================
# spares_reach.py : distance from every row to its nearest spare cluster
# ============================================================================
"""Usage: spares_reach.py ODB PLAN

Samples every row of ODB each 1 um and prints the farthest distance to the
centre of the nearest cluster of PLAN, straight and Manhattan.
"""
import collections
import os
import subprocess
import sys
import tempfile

import numpy

STEP_UM = 1.0
REACH_UM = 150.0

odb, plan = sys.argv[1:3]

# Rows, from the database
with tempfile.TemporaryDirectory() as work:
    rows_file = os.path.join(work, "rows.txt")
    script = os.path.join(work, "rows.tcl")
    with open(script, "w") as stream:
        stream.write(f"""read_db {odb}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stream [open {rows_file} w]
foreach row [$block getRows] {{
  lassign [$row getOrigin] x y
  set width [expr {{[$row getSiteCount] * [[$row getSite] getWidth]}}]
  puts $stream "[expr {{$x / double($dbu)}}] [expr {{$y / double($dbu)}}] [expr {{($x + $width) / double($dbu)}}] [expr {{[[$row getSite] getHeight] / double($dbu)}}]"
}}
close $stream
""")
    subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], check=True,
                   stdout=subprocess.DEVNULL)
    rows = [tuple(map(float, line.split())) for line in open(rows_file)]
if not rows:
    sys.exit(f"spares_reach: no rows in {odb}")

# Cluster centres, from the plan's cell corners
corners = collections.defaultdict(list)
for line in open(plan):
    if line.startswith("#") or line.startswith("cluster,") or not line.strip():
        continue
    fields = line.strip().split(",")
    corners[fields[0]].append((float(fields[4]), float(fields[5])))
centres = numpy.array([(sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
                       for cells in corners.values()])

# Distances
worst = {"straight": (0.0, None), "manhattan": (0.0, None)}
beyond = {"straight": 0, "manhattan": 0}
points = 0
for x_start, y, x_end, height in rows:
    xs = numpy.arange(x_start, x_end + 1e-6, STEP_UM)
    samples = numpy.stack([xs, numpy.full_like(xs, y + height / 2)], 1)
    offsets = samples[:, None, :] - centres[None, :, :]
    for kind, distance in (("straight", numpy.sqrt((offsets ** 2).sum(2)).min(1)),
                           ("manhattan", numpy.abs(offsets).sum(2).min(1))):
        beyond[kind] += int((distance > REACH_UM).sum())
        index = int(distance.argmax())
        if distance[index] > worst[kind][0]:
            worst[kind] = (float(distance[index]), (float(xs[index]), y))
    points += len(xs)

print(f"spares_reach: {len(centres)} clusters, {len(rows)} rows, {points} points every {STEP_UM} um")
for kind in ("straight", "manhattan"):
    distance, (x, y) = worst[kind]
    print(f"spares_reach: {kind:9s} farthest {distance:6.1f} um at ({x:.1f}, {y:.2f}), "
          f"{100.0 * beyond[kind] / points:.4f}% of points beyond {REACH_UM:.0f} um")
