# ============================================================================
# test_gds_digest.py : base-layer digest against doctored layouts
# ============================================================================
"""Usage: test_gds_digest.py WORK_DIR

Builds a small layout of kit cells with routing and fill, records its
digests, and compares variants with the record: the same layout written
in another cell order, one Metal2 shape moved (passes, Metal2 named), one
Activ fill shape moved (fails, Activ named) and a damaged record (fails).
"""

import os
import subprocess
import sys

import klayout.db as db

work = sys.argv[1]
os.makedirs(work, exist_ok=True)
script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../scripts/gds_digest.py")
library = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds")
CELLS = ["sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_dfrbp_1"]


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------
def build(path, cell_order, metal_shift=0, activ_shift=0):
    cells = db.Layout()
    cells.read(library)
    layout = db.Layout()
    layout.dbu = cells.dbu
    top = layout.create_cell("digest_top")
    masters = {}
    for name in cell_order:
        master = layout.create_cell(name)
        master.copy_tree(cells.cell(name))
        masters[name] = master
    for row, name in enumerate(CELLS):
        for column in range(4):
            top.insert(db.CellInstArray(masters[name].cell_index(), db.Trans(column * 20000, row * 3780)))
    metal2 = top.shapes(layout.layer(10, 0))
    metal2.insert(db.Box(1000, 0, 1200, 12000))
    metal2.insert(db.Box(5000 + metal_shift, 0, 5200 + metal_shift, 12000))
    fill = layout.create_cell("digest_fill")
    fill.shapes(layout.layer(1, 22)).insert(db.Box(0, 0, 3400, 3400))
    top.insert(db.CellInstArray(fill.cell_index(), db.Trans(90000, 0), db.Vector(4800, 0), db.Vector(0, 4800), 3, 3))
    top.insert(db.CellInstArray(fill.cell_index(), db.Trans(110000 + activ_shift, 0)))
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(path, options)
    return path


def digest(*arguments):
    run = subprocess.run([sys.executable, script, *arguments], capture_output=True, text=True)
    return run.returncode, run.stdout + run.stderr


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
failures = 0


def expect(case, result, code, words):
    global failures
    returned, text = result
    missing = [word for word in words if word not in text]
    ok = returned == code and not missing
    failures += not ok
    print(f"{'PASS' if ok else 'FAIL'} {case}: exit {returned} (expected {code})"
          + (f", missing {missing}" if missing else ""))
    if not ok:
        print(text)


reference = build(os.path.join(work, "reference.gds"), CELLS)
record = os.path.join(work, "reference_digest.txt")
expect("record written", digest("write", reference, record), 0, ["base layers"])

reordered = build(os.path.join(work, "reordered.gds"), list(reversed(CELLS)))
expect("same layout, cells in another order", digest("compare", reordered, record), 0,
       ["PASS every base layer matches, 0 metal-level"])

metal = build(os.path.join(work, "metal.gds"), CELLS, metal_shift=140)
expect("one Metal2 shape moved", digest("compare", metal, record), 0,
       ["metal-level layer changed: 10/0 Metal2.drawing", "PASS"])

activ = build(os.path.join(work, "activ.gds"), CELLS, activ_shift=10)
expect("one Activ fill shape moved", digest("compare", activ, record), 1,
       ["base layer changed: 1/22 Activ.filler", "FAIL 1 base layers"])

damaged = os.path.join(work, "damaged_digest.txt")
with open(record) as stream, open(damaged, "w") as out:
    out.write(stream.read().replace(" base ", " bass ", 1))
expect("damaged record", digest("compare", reference, damaged), 1, ["unreadable line"])

print(f"test_gds_digest: {5 - failures} of 5 cases as expected")
sys.exit(1 if failures else 0)
