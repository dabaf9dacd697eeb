# ============================================================================
# gds_digest.py : layer digests of a GDS, base layers marked
# ============================================================================
"""Usage:
    gds_digest.py write   IN.gds RECORD.txt
    gds_digest.py compare IN.gds RECORD.txt

A layer's digest is built from the leaf cells up: a cell's digest on a layer
covers its own shapes there and, for each child that draws on the layer, the
child's digest and its placements, each set sorted. Cell names, cell order,
shape order and time stamps therefore do not count. The same shapes in
another hierarchy (flattened, say) read as changed.

compare exits with 1 and names the layers when a base layer differs from the
record. Metal-level layers that differ are listed and pass.
"""

import hashlib
import os
import re
import sys

import klayout.db as db

# ----------------------------------------------------------------------------
# Layer classes
# ----------------------------------------------------------------------------
# Every layer that is not a wiring, via, capacitor or passivation layer is a
# base layer, markers included. A layer that the kit's layer properties do
# not name counts as a base layer too.
METAL_LEVEL = {"Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
               "MIM", "Vmim", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2", "Passiv"}
LAYER_PROPERTIES = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")


def kit_layer_names():
    with open(LAYER_PROPERTIES) as stream:
        text = stream.read()
    names = {}
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<]*)</source>", text):
        layer, datatype = source.split("@")[0].strip().split("/")
        names[(int(layer), int(datatype))] = name
    if not names:
        raise SystemExit(f"gds_digest: no layer names in {LAYER_PROPERTIES}")
    return names


def layer_class(name):
    return "metal" if name.split(".")[0] in METAL_LEVEL else "base"


# ----------------------------------------------------------------------------
# Digests
# ----------------------------------------------------------------------------
def shape_text(shape):
    if shape.is_text():
        return "T " + str(shape.text)
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
        return "P " + str(shape.polygon)
    return "S " + str(shape)


def placement_text(instance):
    trans = instance.cplx_trans if instance.is_complex() else instance.trans
    if instance.is_regular_array():
        return f"{trans} {instance.a} {instance.b} {instance.na} {instance.nb}"
    return str(trans)


def digests(layout):
    """(layer, datatype) -> (sha256, flat shape count) of the top cell."""
    top = layout.top_cell()
    layers = {(layout.get_info(index).layer, layout.get_info(index).datatype): index
              for index in layout.layer_indexes()}

    # Placements of each child, one sorted hash per parent and child
    placements = {}
    for cell in layout.each_cell():
        by_child = {}
        for instance in cell.each_inst():
            texts, copies = by_child.setdefault(instance.cell_index, ([], [0]))
            texts.append(placement_text(instance))
            copies[0] += instance.cell_inst.size()
        placements[cell.cell_index()] = {
            child: (hashlib.sha256("\n".join(sorted(texts)).encode()).hexdigest(), copies[0])
            for child, (texts, copies) in by_child.items()}

    result = {}
    order = list(layout.each_cell_bottom_up())
    for key, index in sorted(layers.items()):
        cell_digest = {}
        for cell_index in order:
            cell = layout.cell(cell_index)
            own = sorted(shape_text(shape) for shape in cell.shapes(index).each())
            count = len(own)
            children = []
            for child, (placement_hash, copies) in placements[cell_index].items():
                if child not in cell_digest:
                    continue
                child_hash, child_count = cell_digest[child]
                children.append(f"{child_hash} {placement_hash}")
                count += child_count * copies
            if not own and not children:
                continue
            text = "\n".join(own) + "\n--\n" + "\n".join(sorted(children))
            cell_digest[cell_index] = (hashlib.sha256(text.encode()).hexdigest(), count)
        if top.cell_index() in cell_digest:
            result[key] = cell_digest[top.cell_index()]
    return result


# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
def read_layout(path):
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        raise SystemExit(f"gds_digest: {path} has {len(layout.top_cells())} top cells")
    return layout


def record_lines(path, layout, names):
    lines = [f"# written by scripts/gds_digest.py from {os.path.basename(path)}",
             f"# top {layout.top_cell().name} dbu {layout.dbu:g}",
             f"# {'layer':<9} {'class':<6} {'name':<22} {'shapes':>10}  sha256"]
    for (layer, datatype), (digest, count) in sorted(digests(layout).items()):
        name = names.get((layer, datatype), "unnamed")
        lines.append(f"{layer}/{datatype:<{8 - len(str(layer))}} {layer_class(name):<6} {name:<22} {count:>10}  {digest}")
    return lines


def parse_record(path):
    entries, header = {}, {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "#":
                if len(fields) >= 5 and fields[1] == "top" and fields[3] == "dbu":
                    header = {"top": fields[2], "dbu": fields[4]}
                continue
            if len(fields) != 5 or "/" not in fields[0] or fields[1] not in ("base", "metal"):
                raise SystemExit(f"gds_digest: {path}:{number}: unreadable line: {line.rstrip()}")
            layer, datatype = (int(part) for part in fields[0].split("/"))
            entries[(layer, datatype)] = {"class": fields[1], "name": fields[2],
                                          "shapes": int(fields[3]), "digest": fields[4]}
    if not header or not entries:
        raise SystemExit(f"gds_digest: {path} holds no digest record")
    return header, entries


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("write", "compare"):
        raise SystemExit(__doc__)
    action, gds, record = sys.argv[1:4]
    names = kit_layer_names()
    layout = read_layout(gds)
    lines = record_lines(gds, layout, names)

    if action == "write":
        with open(record, "w") as stream:
            stream.write("\n".join(lines) + "\n")
        base = sum(1 for line in lines if " base " in line and not line.startswith("#"))
        print(f"gds_digest: {record} written, {len(lines) - 3} layers, {base} of them base layers")
        return

    if not os.path.isfile(record):
        raise SystemExit(f"gds_digest: no record {record} (make base_digest writes one from a release)")
    header, expected = parse_record(record)
    if header["dbu"] != f"{layout.dbu:g}":
        print(f"gds_digest: FAIL database unit {layout.dbu:g} against {header['dbu']} in {record}")
        sys.exit(1)
    found = {}
    for line in lines[3:]:
        fields = line.split()
        layer, datatype = (int(part) for part in fields[0].split("/"))
        found[(layer, datatype)] = {"class": fields[1], "name": fields[2],
                                    "shapes": int(fields[3]), "digest": fields[4]}

    changed = {"base": [], "metal": []}
    for key in sorted(set(expected) | set(found)):
        old, new = expected.get(key), found.get(key)
        if old and new and old["digest"] == new["digest"]:
            continue
        entry = old or new
        kind = "base" if "base" in (entry["class"], layer_class(names.get(key, "unnamed"))) else "metal"
        shapes = f"{old['shapes'] if old else 0} -> {new['shapes'] if new else 0} shapes"
        changed[kind].append(f"{key[0]}/{key[1]} {entry['name']} ({shapes})")

    print(f"gds_digest: {gds} against {record}: {len(found)} layers, "
          f"{sum(1 for entry in found.values() if entry['class'] == 'base')} base")
    for text in changed["metal"]:
        print(f"gds_digest: metal-level layer changed: {text}")
    for text in changed["base"]:
        print(f"gds_digest: base layer changed: {text}")
    if changed["base"]:
        print(f"gds_digest: FAIL {len(changed['base'])} base layers differ from {record}")
        sys.exit(1)
    print(f"gds_digest: PASS every base layer matches, {len(changed['metal'])} metal-level layers changed")


if __name__ == "__main__":
    main()
