# ============================================================================
# def_changes.py : cells and wires that a patch changed, from two DEFs
# ============================================================================
"""Usage: def_changes.py BEFORE.def AFTER.def PATCHED_NETS.txt REPORT.txt

Fails when a component, a pin or a supply net differs. Nets whose wiring
differs are counted as patched (named in PATCHED_NETS.txt) or as moved by
the router, and the moved ones are listed in REPORT.txt.
"""

import hashlib
import sys

before_file, after_file, nets_file, report_file = sys.argv[1:5]


def sections(path):
    """Section name -> {statement name: sha256 of its text}; header lines by keyword."""
    result, name, items, current, text = {}, None, None, None, []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if name is None:
                if words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS") and len(words) >= 2:
                    name, items = words[0], {}
                elif words[0] in ("DIEAREA", "UNITS"):
                    result.setdefault("HEADER", {})[words[0]] = line.strip()
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == name:
                result[name] = items
                name = None
                continue
            if words[0] == "-" and current is None:
                current, text = words[1], []
            if current is not None:
                text.append(line.strip())
                if line.rstrip().endswith(";"):
                    items[current] = hashlib.sha256("\n".join(text).encode()).hexdigest()
                    current = None
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in result:
            raise SystemExit(f"def_changes: {path} has no {section} section")
    return result


before = sections(before_file)
after = sections(after_file)
with open(nets_file) as stream:
    patched = {line.strip() for line in stream if line.strip()}

failures = []
for section in ("HEADER", "COMPONENTS", "PINS", "SPECIALNETS"):
    old, new = before.get(section, {}), after.get(section, {})
    differing = sorted(key for key in set(old) | set(new) if old.get(key) != new.get(key))
    if differing:
        failures.append(f"{section}: {len(differing)} differ, first {' '.join(differing[:5])}")

old, new = before["NETS"], after["NETS"]
changed = sorted(key for key in set(old) | set(new) if old.get(key) != new.get(key))
changed_patched = [net for net in changed if net in patched]
moved = [net for net in changed if net not in patched]

lines = [f"before {before_file}", f"after  {after_file}", "",
         f"{'components':<32} {len(after['COMPONENTS']):>8}",
         f"{'nets':<32} {len(new):>8}",
         f"{'nets patched':<32} {len(patched):>8}",
         f"{'patched nets rewired':<32} {len(changed_patched):>8}",
         f"{'other nets moved by the router':<32} {len(moved):>8}"]
lines += [f"failure: {text}" for text in failures]
lines += ["", "other nets moved by the router:"] + [f"  {net}" for net in moved]
with open(report_file, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(f"def_changes: {line}" for line in lines[3:8 + len(failures)]))
if failures:
    print(f"def_changes: FAIL cells, pins or supply nets changed (see {report_file})")
    sys.exit(1)
