# ============================================================================
# def_changes.py : cells and wires that a patch changed, from two DEFs
# ============================================================================
"""Usage: def_changes.py TECH.lef BEFORE.def AFTER.def PATCHED_NETS.txt REPORT.txt

Fails when a component, a pin, a supply net or a non-default rule differs,
and when any net that PATCHED_NETS.txt does not name has other wiring or
attributes than before. Those nets are listed in REPORT.txt.

The router writes some clock nets back with their TAPER flags dropped. Where
the net's non-default width on that layer equals the layer's own, the flag
draws nothing different, so it is ignored and such nets are only counted.
"""

import hashlib
import re
import sys

tech_file, before_file, after_file, nets_file, report_file = sys.argv[1:6]

TAPER = re.compile(r"^((?:\+ ROUTED|NEW) (\S+)) TAPER ")
VIA_ONLY = re.compile(r"^(?:\+ ROUTED|NEW) \S+ TAPER \( \S+ \S+ \) \S+(?: ;)?$")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;")


def layer_widths(path):
    """Routing layer -> default width in microns, from the technology LEF."""
    widths, layer, routing = {}, None, False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer, routing = words[1], False
            elif layer and words[0] == "TYPE" and words[1].rstrip(";") == "ROUTING":
                routing = True
            elif layer and routing and layer not in widths and re.match(r"^WIDTH\s+[\d.]+\s*;$", line.strip()):
                widths[layer] = float(words[1])
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
    if not widths:
        raise SystemExit(f"def_changes: {path} has no routing layer width")
    return widths


def rule_widths(path):
    """Non-default rule -> {layer: width in DEF units}, and the DEF units."""
    rules, rule, units, inside = {}, None, None, False
    with open(path) as stream:
        for line in stream:
            match = UNITS.match(line.strip())
            if match:
                units = int(match.group(1))
            words = line.split()
            if words[:1] == ["NONDEFAULTRULES"]:
                inside = True
            elif words[:2] == ["END", "NONDEFAULTRULES"]:
                break
            elif inside and words[:1] == ["-"]:
                rule = words[1]
                rules[rule] = {}
            elif inside and rule and words[:2] == ["+", "LAYER"] and "WIDTH" in words:
                rules[rule][words[2]] = int(words[words.index("WIDTH") + 1])
            elif words[:1] == ["COMPONENTS"]:
                break
    if units is None:
        raise SystemExit(f"def_changes: {path} has no UNITS DISTANCE")
    return rules, units


def without_taper(lines, rule, rules, defaults, units):
    """Net statement with the TAPER flags that draw nothing different removed."""
    text = []
    for line in lines:
        match = TAPER.match(line)
        if match and rule:
            layer = match.group(2)
            width = rules.get(rule, {}).get(layer)
            same = width is None or (layer in defaults and width == round(defaults[layer] * units))
            if same or VIA_ONLY.match(line):
                line = match.group(1) + " " + line[match.end():]
        text.append(line)
    return text


def sections(path, keep):
    """Section name -> {statement name: sha256 of its text}; header lines by keyword.

    The text of the nets named in keep is returned too."""
    result, name, items, current, text, texts = {}, None, None, None, [], {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if name is None:
                if words[0] in ("NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS") and len(words) >= 2:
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
                    if name == "NETS" and current in keep:
                        texts[current] = text
                    current = None
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in result:
            raise SystemExit(f"def_changes: {path} has no {section} section")
    return result, texts


with open(nets_file) as stream:
    patched = {line.strip() for line in stream if line.strip()}
defaults = layer_widths(tech_file)
before, _ = sections(before_file, set())
after, _ = sections(after_file, set())

failures = []
for section in ("HEADER", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS"):
    old, new = before.get(section, {}), after.get(section, {})
    differing = sorted(key for key in set(old) | set(new) if old.get(key) != new.get(key))
    if differing:
        failures.append(f"{section}: {len(differing)} differ, first {' '.join(differing[:5])}")

old, new = before["NETS"], after["NETS"]
changed = sorted(key for key in set(old) | set(new) if old.get(key) != new.get(key))
changed_patched = [net for net in changed if net in patched]
moved = [net for net in changed if net not in patched]

# Second pass over the nets that differ, with the idle TAPER flags removed
flags_only = []
if moved:
    rules, units = rule_widths(before_file)
    _, old_text = sections(before_file, set(moved))
    _, new_text = sections(after_file, set(moved))
    for net in moved:
        if net not in old_text or net not in new_text:
            continue
        rule = next((words[words.index("NONDEFAULTRULE") + 1] for words in map(str.split, old_text[net])
                     if "NONDEFAULTRULE" in words), None)
        if without_taper(old_text[net], rule, rules, defaults, units) == without_taper(new_text[net], rule, rules, defaults, units):
            flags_only.append(net)
    moved = [net for net in moved if net not in flags_only]
if moved:
    failures.append(f"NETS: {len(moved)} outside the patch differ, first {' '.join(moved[:5])}")

lines = [f"before {before_file}", f"after  {after_file}", "",
         f"{'components':<32} {len(after['COMPONENTS']):>8}",
         f"{'nets':<32} {len(new):>8}",
         f"{'nets patched':<32} {len(patched):>8}",
         f"{'patched nets rewired':<32} {len(changed_patched):>8}",
         f"{'other nets, TAPER flags only':<32} {len(flags_only):>8}",
         f"{'other nets rewired':<32} {len(moved):>8}"]
lines += [f"failure: {text}" for text in failures]
lines += ["", "other nets rewired:"] + [f"  {net}" for net in moved]
lines += ["", "other nets, TAPER flags only:"] + [f"  {net}" for net in flags_only]
with open(report_file, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(f"def_changes: {line}" for line in lines[3:9 + len(failures)]))
if failures:
    print(f"def_changes: FAIL the patch changed more than its own nets (see {report_file})")
    sys.exit(1)
print("def_changes: PASS only the patched nets differ")
