# ============================================================================
# gds_base_fill.py : release seal ring and base-layer fill into a GDS
# ============================================================================
"""Usage: gds_base_fill.py FINISHED.gds RELEASE.gds OUT.gds

A metal-only change must leave the base layers exactly as the release made
them, and gds_finish draws them afresh. The seal ring and the Activ and
GatPoly fill that gds_finish put into FINISHED.gds are therefore replaced by
the cells and placements of the release's finished GDS. The metal fill stays
as gds_finish drew it for the patched routing.
"""

import sys

import klayout.db as db

RELEASE_CELLS = ("caorle_sealring", "caorle_fill_front")

finished_file, release_file, out_file = sys.argv[1:4]

layout = db.Layout()
layout.read(finished_file)
top = layout.top_cell()
release = db.Layout()
release.read(release_file)
release_top = release.top_cell()
if layout.dbu != release.dbu:
    raise SystemExit(f"gds_base_fill: database unit {layout.dbu} against {release.dbu} in {release_file}")

for name in RELEASE_CELLS:
    source = release.cell(name)
    if source is None:
        raise SystemExit(f"gds_base_fill: {release_file} has no cell {name}")
    placements = [instance.cell_inst for instance in release_top.each_inst() if instance.cell_index == source.cell_index()]
    if not placements:
        raise SystemExit(f"gds_base_fill: {release_file} places no {name}")

    # Cell drawn by gds_finish, with its placements
    old = layout.cell(name)
    if old is None:
        raise SystemExit(f"gds_base_fill: {finished_file} has no cell {name}")
    removed = 0
    for instance in list(top.each_inst()):
        if instance.cell_index == old.cell_index():
            instance.delete()
            removed += 1
    old.prune_cell()

    # The release's cell, its tree and its placements
    copy = layout.create_cell(name)
    copy.copy_tree(source)
    for array in placements:
        placed = array.dup()
        placed.cell_index = copy.cell_index()
        top.insert(placed)
    print(f"gds_base_fill: {name}: {removed} placements drawn, {len(placements)} taken from {release_file}")

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(out_file, options)
print(f"gds_base_fill: wrote {out_file}")
