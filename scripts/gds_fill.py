# ============================================================================
# gds_fill.py : seal ring and density fill for the chip GDS
# ============================================================================

import sys
import time

import klayout.db as db

in_file, seal_file, out_file = sys.argv[1:4]
start = time.time()


def log(text):
    print(f"[gds_fill {time.time() - start:6.1f} s] {text}", flush=True)


# ----------------------------------------------------------------------------
# Fill patterns
# ----------------------------------------------------------------------------
# Every shape sits in the middle of its pitch box. Activ and GatPoly share
# one tile: the poly square covers the Activ square by 0.3 um on every side,
# above the 0.18 um end cap of GFil.j.
FRONT_PITCH = 4.8
FRONT_PATTERN = [((1, 22), 3.4), ((5, 22), 4.0)]
FRONT_KEEPOUT = 1.5

# Metal fill runs in passes on what the previous pass left: squares on a
# fixed grid for open areas, then strips up to 5 um long in the routing
# direction and small squares, each placed with its own offset per free
# polygon so that they drop into the gaps between routes. Shape sizes are
# (across, along) the routing direction, with 0.46 um to drawn metal and
# between fill shapes (MFil.b and MFil.c ask for 0.42 um). Metal2 gets the
# tighter open grid because its routing alone leaves it below the 35 %
# global minimum of M2.j.
METAL_SPACE = 0.46
METAL_OPEN = {(8, 0): (3.0, 3.8), (10, 0): (3.0, 3.46), (30, 0): (3.0, 3.8),
              (50, 0): (3.0, 3.8), (67, 0): (3.0, 3.8)}
METAL_GAPS = [(1.0, 5.0), (1.0, 2.0), (1.0, 1.0)]
UPRIGHT = {(8, 0): False, (10, 0): True, (30, 0): False, (50, 0): True, (67, 0): False}

# Square, pitch and space to drawn metal
TOP_PATTERNS = {
    (126, 0): (6.0, 9.5, 3.5),
    (134, 0): (6.0, 9.5, 3.5),
}

# Macros, pads, bond pads and corners are kept clear on every layer. Their
# layouts are not read below, which also keeps the SRAM arrays out of the
# region arithmetic.
HARD_CELLS = ("RM_IHPSG13_", "sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad_")
HARD_KEEPOUT = 2.0
SEAL_KEEPOUT = 5.0
TILE = 400.0

# ----------------------------------------------------------------------------
# Layout and seal ring
# ----------------------------------------------------------------------------
layout = db.Layout()
layout.read(in_file)
top = layout.top_cell()
dbu = layout.dbu
log(f"read {in_file}: top cell {top.name}, {top.dbbox()}")

seal = db.Layout()
seal.read(seal_file)
seal_top = seal.top_cell()
ring = layout.create_cell("caorle_sealring")
ring.copy_tree(seal_top)
top.insert(db.CellInstArray(ring.cell_index(), db.Trans()))
edge_seal = db.Region(ring.begin_shapes_rec(layout.layer(39, 0))).merged()
frame = edge_seal.holes().sized(-round(SEAL_KEEPOUT / dbu))
log(f"seal ring added, fill frame {frame.bbox().to_dtype(dbu)}")


def um(value):
    return round(value / dbu)


# ----------------------------------------------------------------------------
# Keep-outs from the placed cells
# ----------------------------------------------------------------------------
hard_indexes, outlines, hard = set(), db.Region(), db.Region()
for cell in layout.each_cell():
    if cell.name.startswith(HARD_CELLS):
        hard_indexes.add(cell.cell_index())
for instance in top.each_inst():
    if instance.cell_index == ring.cell_index():
        continue
    box = db.Region(instance.bbox())
    outlines += box
    if instance.cell_index in hard_indexes:
        hard += box
outlines = outlines.merged().sized(um(FRONT_KEEPOUT))
hard = hard.merged().sized(um(HARD_KEEPOUT))
log(f"{top.child_instances()} instances, {len(hard_indexes)} hard masters")


def drawn(layer, box):
    """Shapes of one layer near box, the hard cells' own layouts left out."""
    shapes = top.begin_shapes_rec_touching(layout.layer(*layer), box)
    shapes.unselect_cells(list(hard_indexes))
    return db.Region(shapes)


def fill_cell(name, shapes, pitch_x, pitch_y):
    cell = layout.create_cell(name)
    for layer, width, height in shapes:
        x, y = um((pitch_x - width) / 2), um((pitch_y - height) / 2)
        cell.shapes(layout.layer(*layer)).insert(db.Box(x, y, x + um(width), y + um(height)))
    return cell, db.Box(0, 0, um(pitch_x), um(pitch_y))


def tiles(pitch_x, pitch_y):
    """Tile boxes on the pattern's own grid, so that no fill is lost on tile lines."""
    step_x, step_y = um(pitch_x * max(1, round(TILE / pitch_x))), um(pitch_y * max(1, round(TILE / pitch_y)))
    area = frame.bbox()
    for x in range(area.left, area.right, step_x):
        for y in range(area.bottom, area.top, step_y):
            yield db.Box(x, y, x + step_x, y + step_y)


def place(cell, pitch_box, free, origin):
    if not free.is_empty():
        top.fill_region(free, cell.cell_index(), pitch_box, origin, None, db.Vector(), None)


# ----------------------------------------------------------------------------
# Activ and GatPoly
# ----------------------------------------------------------------------------
# Fill stays 1.5 um off every cell outline, which covers AFil.c, AFil.d and
# GFil.d/e against the cells' own Activ, poly, contacts and wells. The top
# cell itself draws none of those layers inside the seal ring.
cell, pitch_box = fill_cell("caorle_fill_front", [(layer, size, size) for layer, size in FRONT_PATTERN],
                            FRONT_PITCH, FRONT_PITCH)
origin = frame.bbox().p1
for tile in tiles(FRONT_PITCH, FRONT_PITCH):
    free = (frame & db.Region(tile)) - outlines - hard
    place(cell, pitch_box, free, origin)
log("Activ and GatPoly filled")

# ----------------------------------------------------------------------------
# Metals
# ----------------------------------------------------------------------------
# A layer that already carries fill from the database is left as it is.
def filled(layer):
    return not db.Region(top.begin_shapes_rec(layout.layer(layer[0], 22))).is_empty()


for layer, (size, pitch) in METAL_OPEN.items():
    if filled(layer):
        log(f"{layer[0]}/22 already filled")
        continue
    grid = [(f"caorle_fill_{layer[0]}_open", size, size, pitch, pitch)]
    for across, along in METAL_GAPS:
        width, height = (across, along) if UPRIGHT[layer] else (along, across)
        grid.append((f"caorle_fill_{layer[0]}_{width:g}x{height:g}", width, height,
                     width + METAL_SPACE, height + METAL_SPACE))
    cells = [fill_cell(name, [((layer[0], 22), width, height)], pitch_x, pitch_y)
             for name, width, height, pitch_x, pitch_y in grid]
    step_x, step_y = grid[0][3], grid[0][4]
    for tile in tiles(step_x, step_y):
        near = tile.enlarged(um(METAL_SPACE + 1), um(METAL_SPACE + 1))
        free = (frame & db.Region(tile)) - hard
        free -= (drawn(layer, near) + drawn((layer[0], 2), near)).sized(um(METAL_SPACE / 2))
        if free.is_empty():
            continue
        # A free polygon that takes no shape at all comes back only in the
        # remaining polygons, so those are collected with the remaining parts.
        rest = db.Region()
        top.fill_region(free, cells[0][0].cell_index(), cells[0][1], origin, rest, db.Vector(), rest)
        for cell, pitch_box in cells[1:]:
            if rest.is_empty():
                break
            left = db.Region()
            top.fill_region(rest, cell.cell_index(), pitch_box, None, left, db.Vector(), left)
            rest = left
    log(f"{layer[0]}/22 filled")

for layer, (size, pitch, space) in TOP_PATTERNS.items():
    if filled(layer):
        log(f"{layer[0]}/22 already filled")
        continue
    cell, pitch_box = fill_cell(f"caorle_fill_{layer[0]}_0", [((layer[0], 22), size, size)], pitch, pitch)
    inset = (pitch - size) / 2
    for tile in tiles(pitch, pitch):
        near = tile.enlarged(um(space + 1), um(space + 1))
        free = (frame & db.Region(tile)) - hard
        free -= (drawn(layer, near) + drawn((layer[0], 2), near)).sized(um(space - inset))
        place(cell, pitch_box, free, origin)
    log(f"{layer[0]}/22 filled")

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
# A fill cell that found no room would become a second top cell
for cell in list(layout.each_cell()):
    if cell.name.startswith("caorle_fill_") and cell.parent_cells() == 0:
        cell.delete()

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(out_file, options)
log(f"wrote {out_file}")
