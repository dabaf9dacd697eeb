#!/usr/bin/env python3
# ============================================================================
# idle_ratio.py : idle standard-cell power against the workload's
# ============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

LIMIT_PCT = 15.0
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class Unreadable(Exception):
    pass


def cell_names(liberty):
    try:
        text = Path(liberty).read_text(errors="replace")
    except OSError as error:
        raise Unreadable(f"cannot read {liberty}: {error}")
    names = set(re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M))
    if not names:
        raise Unreadable(f"{liberty} holds no cell")
    return names


def read_instances(path):
    path = Path(path)
    if path.is_dir():
        path = path / "power" / "instances.tsv"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != HEADER:
        raise Unreadable(f"{path}: the first line is not the header {' '.join(HEADER)}")
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise Unreadable(f"{path} line {number}: {len(fields)} fields, expected {len(HEADER)}")
        try:
            watts = [float(value) for value in fields[2:]]
        except ValueError:
            raise Unreadable(f"{path} line {number}: a power is not a number")
        if fields[0] in instances:
            raise Unreadable(f"{path} line {number}: {fields[0]} is listed twice")
        instances[fields[0]] = (fields[1], watts[3], watts[2])
    if not instances:
        raise Unreadable(f"{path} lists no instance")
    return path, instances


def unit_of(name):
    parts = re.split(r"[./]", name.replace("\\", ""))
    if parts[0] == "u_core" and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0] if len(parts) > 1 else "(top)"


def standard_power(path, instances, standard, pads):
    """Sum per unit over the standard cells; anything else that draws power must be an SRAM or a pad."""
    units = {}
    for name, (cell, watts, _) in instances.items():
        if cell in standard:
            units[unit_of(name)] = units.get(unit_of(name), 0.0) + watts
        elif watts != 0 and not cell.startswith("RM_IHPSG13_") and cell not in pads:
            raise Unreadable(f"{path}: {name} ({cell}) draws power and is neither a standard cell, an SRAM nor a pad")
    return units


def read_classes(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != ["instance", "class"]:
        raise Unreadable(f"{path}: the first line is not the header instance class")
    classes = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 2:
            raise Unreadable(f"{path} line {number}: {len(fields)} fields, expected 2")
        classes[fields[0]] = fields[1]
    if "core_ungated_tree" not in classes.values():
        raise Unreadable(f"{path} lists no cell of the ungated clk_core tree")
    return classes


def breakdown(instances, standard, classes):
    """Dynamic power of the clock tree classes and the units, and leakage apart."""
    parts = {}
    for name, (cell, watts, leakage) in instances.items():
        if cell not in standard:
            continue
        key = classes.get(name.replace("\\", ""), "logic " + unit_of(name))
        parts[key] = parts.get(key, 0.0) + watts - leakage
        parts["leakage"] = parts.get("leakage", 0.0) + leakage
    return parts


def main():
    kit = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
    parser = argparse.ArgumentParser(description="idle standard-cell power as a share of the workload's")
    parser.add_argument("--idle", required=True, help="instances.tsv of the idle run, or its signoff output folder")
    parser.add_argument("--workload", required=True, help="instances.tsv of the workload run, or its signoff output folder")
    parser.add_argument("--classes", help="clock tree classes of the instances (scripts/clock_classes.tcl)")
    parser.add_argument("--stdcell-lib", default=kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib")
    parser.add_argument("--io-lib", default=kit / "sg13g2_io" / "lib" / "sg13g2_io_typ_1p2V_3p3V_25C.lib")
    arguments = parser.parse_args()

    try:
        standard = cell_names(arguments.stdcell_lib)
        pads = cell_names(arguments.io_lib)
        idle_path, idle = read_instances(arguments.idle)
        workload_path, workload = read_instances(arguments.workload)
        if idle.keys() != workload.keys():
            raise Unreadable(f"{idle_path} and {workload_path} list different instances, so they are not one layout")
        idle_units = standard_power(idle_path, idle, standard, pads)
        workload_units = standard_power(workload_path, workload, standard, pads)
        classes = read_classes(arguments.classes) if arguments.classes else None
    except Unreadable as error:
        print(f"idle_ratio: FAIL {error}", file=sys.stderr)
        return 1

    idle_total = sum(idle_units.values())
    workload_total = sum(workload_units.values())
    if workload_total <= 0:
        print(f"idle_ratio: FAIL the workload's standard cells draw {workload_total} W", file=sys.stderr)
        return 1
    ratio = 100 * idle_total / workload_total

    # Power per unit
    print(f"{'unit':<28} {'idle mW':>10} {'workload mW':>12} {'ratio %':>8}")
    for unit in sorted(workload_units, key=workload_units.get, reverse=True):
        share = 100 * idle_units.get(unit, 0) / workload_units[unit] if workload_units[unit] > 0 else 0
        print(f"{unit:<28} {idle_units.get(unit, 0) * 1e3:>10.4f} {workload_units[unit] * 1e3:>12.4f} {share:>8.1f}")
    print(f"{'standard cells':<28} {idle_total * 1e3:>10.4f} {workload_total * 1e3:>12.4f} {ratio:>8.1f}")

    # Clock tree above and below the gates, the units' logic and registers, leakage
    if classes is not None:
        idle_parts = breakdown(idle, standard, classes)
        workload_parts = breakdown(workload, standard, classes)
        print()
        print(f"{'part':<28} {'idle mW':>10} {'workload mW':>12}")
        for part in sorted(workload_parts, key=workload_parts.get, reverse=True):
            print(f"{part:<28} {idle_parts.get(part, 0) * 1e3:>10.4f} {workload_parts[part] * 1e3:>12.4f}")

    verdict = "PASS" if ratio <= LIMIT_PCT else "FAIL"
    print(f"idle_ratio: {verdict} idle standard-cell power {ratio:.1f}% of the workload's, limit {LIMIT_PCT:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
