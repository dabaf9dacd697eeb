#!/usr/bin/env python3
# ============================================================================
# clock_split.py : clock power by class and by sub-tree
# ============================================================================
# Joins the tables of clock_split.tcl: one run with the workload window's
# activity, one with the idle window's (both at the power corner) and one at
# the slow corner for arrivals. Writes two tables in reStructuredText list
# form: power by class, and each sub-tree's sinks, depth, padding and power.

import argparse
import sys
from collections import defaultdict
from pathlib import Path

HEADER = ["instance", "cell", "root", "class", "level", "arrival_ns", "padding_ns", "power_w", "unannotated_pins"]
NETWORK = ["pad", "trunk", "hub", "gate", "gate_driver", "tree_buffer", "leaf_buffer",
           "subtree_padding", "leaf_padding", "padding_other", "sram_delay", "test_chain", "mux"]
PADDING = {"subtree_padding", "leaf_padding", "padding_other"}


def fail(message):
    print(f"clock_split: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read(path, need_power):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path}: the first line is not the header")
    rows = {}
    off_clock = None
    unannotated = 0
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail(f"{path} line {number}: {len(fields)} fields")
        name, cell, root, cls, level, arrival, padding, power, missing = fields
        if name == "#":
            off_clock = (float(power), int(missing))
            continue
        try:
            row = {"cell": cell, "root": root, "class": cls, "level": int(level),
                   "arrival": float(arrival) if arrival else None,
                   "padding": float(padding) if padding else None,
                   "power": float(power) if power else None, "missing": int(missing)}
        except ValueError:
            fail(f"{path} line {number}: a field is not a number")
        if need_power and row["power"] is None:
            fail(f"{path} line {number}: no power")
        unannotated += row["missing"]
        rows[name] = row
    if need_power and off_clock is None:
        fail(f"{path}: no total of the cells off the clock network")
    return rows, off_clock, unannotated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--workload", required=True)
    parser.add_argument("--idle", required=True)
    parser.add_argument("--slow", required=True)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    work, work_off, work_missing = read(args.workload, True)
    idle, idle_off, idle_missing = read(args.idle, True)
    slow, _, _ = read(args.slow, False)

    out = []
    if args.title:
        out += [args.title, ""]
    out.append(f"Pins with neither an annotated nor a clock activity: workload {work_missing}, idle {idle_missing}. "
               "Tree cells take their sub-tree top's activity.")
    out.append("")

    # Power by class
    by_class = defaultdict(lambda: [0, 0.0, 0.0])
    for name, row in work.items():
        cls = row["class"]
        if cls == "off_clock":
            continue
        root = row["root"]
        if cls not in ("pad",) and (root.startswith("mux:") or root in ("pad:u_pad_adc_clk", "pad:u_pad_spi_sclk")):
            cls = "sample_spi_" + cls
        entry = by_class[cls]
        entry[0] += 1
        entry[1] += row["power"]
        entry[2] += idle[name]["power"] if name in idle else 0.0
    network_work = sum(v[1] for k, v in by_class.items() if k not in ("register", "sram", "other_load")
                       and not k.startswith("sample_spi_register") and not k.startswith("sample_spi_sram")
                       and not k.startswith("sample_spi_other"))
    network_idle = sum(v[2] for k, v in by_class.items() if k not in ("register", "sram", "other_load")
                       and not k.startswith("sample_spi_register") and not k.startswith("sample_spi_sram")
                       and not k.startswith("sample_spi_other"))
    out.append(".. list-table:: Power by class (mW; typical corner, sign-off's activity)")
    out.append("   :header-rows: 1")
    out.append("")
    out.append("   * - class\n     - cells\n     - workload\n     - idle")
    for cls, (count, pw, pi) in sorted(by_class.items(), key=lambda item: -item[1][1]):
        out.append(f"   * - {cls}\n     - {count}\n     - {pw * 1e3:.3f}\n     - {pi * 1e3:.3f}")
    out.append(f"   * - clock network (all but registers, SRAMs, other loads)\n     - \n     - {network_work * 1e3:.3f}\n     - {network_idle * 1e3:.3f}")
    padding_count = sum(v[0] for k, v in by_class.items() if k in PADDING)
    delay_count = padding_count + sum(v[0] for k, v in by_class.items() if k in ("sram_delay", "test_chain"))
    out.append("")
    out.append(f"Padding cells (sub-tree, leaf and other padding): {padding_count}; "
               f"with the SRAM clock delays and the test clock chains, {delay_count} delay cells.")
    out.append("")

    # Sub-trees of clk_core
    subtrees = defaultdict(lambda: {"registers": 0, "srams": 0, "pad_cells": 0, "pad_w": 0.0, "pad_i": 0.0,
                                    "tree_w": 0.0, "tree_i": 0.0, "reg_w": 0.0, "reg_i": 0.0,
                                    "levels": 0, "latest": None, "earliest": None, "bare": None})
    tops = {}
    for name, row in slow.items():
        if row["class"] == "gate":
            tops[row["root"]] = row["arrival"]
        if row["class"] in ("hub", "subtree_padding") and row["root"] == "free" and row["arrival"] is not None:
            tops["free"] = row["arrival"] if "free" not in tops else min(tops["free"], row["arrival"])
    for name, row in work.items():
        root = row["root"]
        if not (root.startswith("gate:") or root == "free"):
            continue
        entry = subtrees[root]
        power_i = idle[name]["power"] if name in idle else 0.0
        cls = row["class"]
        if cls == "register":
            entry["registers"] += 1
            entry["reg_w"] += row["power"]
            entry["reg_i"] += power_i
            arrival = slow[name]["arrival"] if name in slow else None
            padding = slow[name]["padding"] if name in slow else None
            if arrival is not None and padding is not None:
                bare = arrival - padding
                entry["bare"] = bare if entry["bare"] is None else max(entry["bare"], bare)
            if arrival is not None:
                entry["latest"] = arrival if entry["latest"] is None else max(entry["latest"], arrival)
                entry["earliest"] = arrival if entry["earliest"] is None else min(entry["earliest"], arrival)
            entry["levels"] = max(entry["levels"], row["level"])
        elif cls == "sram":
            entry["srams"] += 1
        elif cls in PADDING:
            entry["pad_cells"] += 1
            entry["pad_w"] += row["power"]
            entry["pad_i"] += power_i
        elif cls not in ("other_load",):
            entry["tree_w"] += row["power"]
            entry["tree_i"] += power_i
    floor_root = max((r for r in subtrees if subtrees[r]["bare"] is not None), key=lambda r: subtrees[r]["bare"])
    out.append(".. list-table:: Sub-trees of clk_core (slow-corner arrivals in ns, power in mW)")
    out.append("   :header-rows: 1")
    out.append("")
    out.append("   * - sub-tree\n     - registers\n     - stages to the deepest register\n     - top\n     - earliest\n     - latest\n"
               "     - depth below top\n     - depth without padding\n     - padding cells\n     - padding W / idle\n     - tree W / idle\n     - registers W / idle")
    for root, e in sorted(subtrees.items(), key=lambda item: -(item[1]["pad_w"] + item[1]["tree_w"])):
        top = tops.get(root)
        depth = (e["latest"] - top) if (top is not None and e["latest"] is not None) else None
        bare = (e["bare"] - top) if (top is not None and e["bare"] is not None) else None
        fmt = lambda v: "" if v is None else f"{v:.3f}"
        label = root.replace("gate:", "").replace("u_core.", "").replace(".u_cell", "")
        out.append(f"   * - {label}\n     - {e['registers']}\n     - {e['levels']}\n     - {fmt(top)}\n     - {fmt(e['earliest'])}\n"
                   f"     - {fmt(e['latest'])}\n     - {fmt(depth)}\n     - {fmt(bare)}\n     - {e['pad_cells']}\n"
                   f"     - {e['pad_w'] * 1e3:.3f} / {e['pad_i'] * 1e3:.3f}\n     - {e['tree_w'] * 1e3:.3f} / {e['tree_i'] * 1e3:.3f}\n"
                   f"     - {e['reg_w'] * 1e3:.3f} / {e['reg_i'] * 1e3:.3f}")
    out.append("")
    out.append(f"Without its padding, the latest register (slow corner) is in {floor_root.replace('gate:', '')}, "
               f"at {subtrees[floor_root]['bare']:.3f} ns: that sub-tree is the deepest, and its timed partners are padded towards it.")
    print("\n".join(out))


if __name__ == "__main__":
    main()
