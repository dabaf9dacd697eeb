#!/usr/bin/env python3
# ============================================================================
# handoff_sdc.py : one self-contained SDC for each sign-off mode
# ============================================================================
import argparse
import re
import sys
import tomllib
from pathlib import Path

SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")


def inline(path, root, seen):
    if path in seen:
        sys.exit(f"handoff_sdc: {path} sources itself")
    file = root / path
    if not file.is_file() or file.stat().st_size == 0:
        sys.exit(f"handoff_sdc: {file} is missing or empty")
    lines = []
    for line in file.read_text().splitlines():
        match = SOURCE.match(line)
        if match:
            lines.append(f"# {line.strip()}")
            lines.extend(inline(match.group(1), root, seen | {path}))
        else:
            lines.append(line)
    return lines


parser = argparse.ArgumentParser()
parser.add_argument("--config", required=True)
parser.add_argument("--root", required=True)
parser.add_argument("--design", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

root = Path(args.root)


# The configuration with its included files, whose modes add up
def read_config(name):
    config = tomllib.loads((root / name).read_text())
    includes = config.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    modes = []
    for included in includes:
        modes += read_config(included)
    return modes + config.get("mode", [])


modes = read_config(args.config)
if not modes:
    sys.exit(f"handoff_sdc: {args.config} defines no mode")

# Modes
# Mode variables would reach the SDC as Tcl and environment variables, which
# a plain SDC file cannot carry, so a mode that has them stops the hand-off.
for mode in modes:
    if mode.get("vars"):
        sys.exit(f"handoff_sdc: mode {mode['name']} sets vars, which a plain SDC cannot hold")
    lines = []
    for sdc in mode["sdc"]:
        lines.append(f"# {sdc}")
        lines.extend(inline(sdc, root, set()))
    out = Path(args.out) / f"{args.design}_{mode['name']}.sdc"
    out.write_text("\n".join(lines) + "\n")
    print(f"handoff_sdc: {out.name} from {', '.join(mode['sdc'])}")
