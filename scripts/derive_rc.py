#!/usr/bin/env python3
# ============================================================================
# derive_rc.py : wire RC per layer fitted to extracted parasitics
# ============================================================================

import argparse
import math
import re
import statistics
import sys
from pathlib import Path

import numpy

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
FITTED_METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
FITTED_CUTS = ["Via1", "Via2", "Via3", "Via4"]
ORIENTATIONS = ["N", "S", "E", "W", "FN", "FS", "FE", "FW"]


def fail(message):
    print(f"derive_rc: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Routed wires
# ----------------------------------------------------------------------------
def read_lef_vias(path):
    vias = {}
    name = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0].upper() == "VIA":
            name = words[1]
            vias[name] = []
        elif name and words[:1] == ["LAYER"] and len(words) >= 2:
            vias[name].append(words[1])
        elif name and words[:1] == ["END"] and words[1:2] == [name]:
            name = None
    return vias


def via_layers(layers):
    cut = [layer for layer in layers if layer in CUTS]
    metals = sorted({layer for layer in layers if layer in METALS}, key=METALS.index)
    if len(cut) < 1 or len(metals) != 2:
        return None
    return cut[0], metals[0], metals[1]


def read_def(path, lef):
    """Per net: use, metal length per layer (um) and via count per cut layer."""
    vias = {name: via_layers(layers) for name, layers in read_lef_vias(lef).items()}
    nets = {}
    section = None
    statement = []
    scale = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    scale = float(words[3])
                elif words[0] == "VIAS":
                    section = "VIAS"
                elif words[0] == "NETS":
                    section = "NETS"
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "VIAS":
                if "LAYERS" in statement:
                    at = statement.index("LAYERS")
                    vias[statement[1]] = via_layers(statement[at + 1:at + 4])
                else:
                    vias[statement[1]] = via_layers([w for w in statement if w in METALS or w in CUTS])
            else:
                net = parse_net(statement, vias, scale)
                nets[net["name"]] = net
            statement = []
    if scale is None or not nets:
        fail(f"{path} has no UNITS or no NETS")
    return nets


def parse_net(words, vias, scale):
    net = {"name": plain(words[1]), "use": "SIGNAL", "length": dict.fromkeys(METALS, 0.0),
           "vias": dict.fromkeys(CUTS, 0)}
    if "USE" in words:
        net["use"] = words[words.index("USE") + 1]
    first = words.index("+") if "+" in words else len(words)
    net["pins"] = words[:first].count("(")
    at = 0
    while at < len(words) and words[at] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
        at += 1
    layer = None
    last = None
    while at < len(words):
        word = words[at]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layer = words[at + 1]
            last = None
            at += 2
            continue
        if word in ("RECT", "VIRTUAL"):
            close = words.index(")", at)
            if word == "VIRTUAL":
                last = (float(words[at + 2]), float(words[at + 3]))
            at = close + 1
            continue
        if word == "TAPER":
            at += 1
            continue
        if word in ("MASK", "STYLE", "TAPERRULE"):
            at += 2
            continue
        if word == "(":
            close = words.index(")", at)
            x = last[0] if words[at + 1] == "*" else float(words[at + 1])
            y = last[1] if words[at + 2] == "*" else float(words[at + 2])
            if last is not None and layer in net["length"]:
                net["length"][layer] += (abs(x - last[0]) + abs(y - last[1])) / scale
            last = (x, y)
            at = close + 1
            continue
        if word in vias:
            if vias[word] is None:
                fail(f"via {word} has no cut layer")
            cut, bottom, top = vias[word]
            net["vias"][cut] += 1
            layer = top if layer == bottom else bottom
            at += 1
            continue
        if word in ("+", ";") or word in ORIENTATIONS:
            at += 1
            continue
        fail(f"net {net['name']}: cannot read '{word}' in its route")
    return net


# ----------------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------------
def read_spef(path):
    """Per net: total, coupling capacitance (fF) and summed resistance (ohm)."""
    units = {"F": 1e15, "PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}
    names = {}
    nets = {}
    c_unit = r_unit = None
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                c_unit = float(words[1]) * units[words[2].upper()]
            elif key == "*R_UNIT":
                r_unit = float(words[1]) * units[words[2].upper()]
            elif key.startswith("*") and key[1:].isdigit() and net is None and section is None:
                names[key] = plain(words[1])
            elif key == "*D_NET":
                if c_unit is None or r_unit is None:
                    fail(f"{path} gives no C_UNIT or R_UNIT ahead of its nets")
                name = names.get(words[1], plain(words[1]))
                net = nets[name] = {"total": float(words[2]) * c_unit, "coupling": 0.0, "resistance": 0.0}
                section = None
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                net = None
                section = None
            elif net is not None and section == "*CAP":
                if len(words) == 4:
                    net["coupling"] += float(words[3]) * c_unit
            elif net is not None and section == "*RES":
                net["resistance"] += float(words[3]) * r_unit
    if c_unit is None or r_unit is None or not nets:
        fail(f"{path} has no units or no nets")
    return nets


# ----------------------------------------------------------------------------
# Fit
# ----------------------------------------------------------------------------
def fit(rows, columns, values):
    """Least squares without intercept, with every coefficient held positive."""
    matrix = numpy.array([[row[c] for c in columns] for row in rows], dtype=float)
    target = numpy.array(values, dtype=float)
    active = list(range(len(columns)))
    while True:
        solution, *_ = numpy.linalg.lstsq(matrix[:, active], target, rcond=None)
        negative = [active[i] for i, value in enumerate(solution) if value <= 0]
        if not negative:
            break
        active = [i for i in active if i not in negative]
    coefficients = dict.fromkeys(columns, 0.0)
    for i, value in zip(active, solution):
        coefficients[columns[i]] = float(value)
    predicted = matrix @ numpy.array([coefficients[c] for c in columns])
    residual = target - predicted
    total = float(((target - target.mean()) ** 2).sum())
    relative = numpy.abs(residual) / numpy.maximum(target, 1e-12)
    quality = {
        "nets": len(rows),
        "r2": 1.0 - float((residual ** 2).sum()) / total,
        "median_error": float(numpy.median(relative)),
        "p90_error": float(numpy.percentile(relative, 90)),
        "bias": float(predicted.sum() / target.sum()),
    }
    return coefficients, quality


def features(net):
    row = {layer: net["length"][layer] for layer in METALS}
    row.update({cut: float(net["vias"][cut]) for cut in CUTS})
    row["pins"] = net["pins"]
    return row


def derive(args):
    wires = read_def(args.def_file, args.tech_lef)
    corners = {}
    for corner, spef in (("slow", args.spef_slow), ("fast", args.spef_fast)):
        corners[corner] = read_spef(spef)
    slow = corners["slow"]

    routed = [name for name, net in wires.items() if net["use"] not in ("POWER", "GROUND")]
    missing = [name for name in routed if name not in slow]
    if len(missing) > 0.01 * len(routed):
        fail(f"{len(missing)} of {len(routed)} nets of {args.def_file} are not in {args.spef_slow}")

    rows, capacitance, resistance, uses = [], [], [], []
    for name, net in wires.items():
        if net["use"] in ("POWER", "GROUND") or name not in slow:
            continue
        if sum(net["length"].values()) <= args.min_length:
            continue
        if any(net["length"][layer] > 0 for layer in ("TopMetal1", "TopMetal2")):
            continue
        rows.append(features(net))
        uses.append(net["use"])
        resistance.append(slow[name]["resistance"])
        capacitance.append({corner: corners[corner][name]["total"] for corner in corners})
    if len(rows) < 100:
        fail(f"only {len(rows)} nets have more than {args.min_length} um of wire")

    # A layer with almost no wire takes the values of the layer above it.
    total = sum(sum(row[layer] for layer in FITTED_METALS) for row in rows)
    thin = [layer for layer in FITTED_METALS if sum(row[layer] for row in rows) < 0.001 * total]
    metals = [layer for layer in FITTED_METALS if layer not in thin]
    cap_fit = {}
    for corner in corners:
        cap_fit[corner] = fit(rows, metals, [c[corner] for c in capacitance])
    res_fit = fit(rows, metals + FITTED_CUTS, resistance)
    for layer in reversed(thin):
        above = FITTED_METALS[FITTED_METALS.index(layer) + 1]
        for coefficients, _ in list(cap_fit.values()) + [res_fit]:
            coefficients[layer] = coefficients[above]
    args.thin = thin

    # Placement has no layers, so its wire RC is the routed mix of each class.
    mix = {}
    for use in ("SIGNAL", "CLOCK"):
        chosen = [row for row, kind in zip(rows, uses) if kind == use]
        if not chosen:
            fail(f"no {use} net in {args.def_file}")
        length = {layer: sum(row[layer] for row in chosen) for layer in FITTED_METALS}
        vias = {cut: sum(row[cut] for row in chosen) for cut in FITTED_CUTS}
        pins = sum(row["pins"] for row in chosen)
        total = sum(length.values())
        entry = {"length": total, "share": {layer: length[layer] / total for layer in FITTED_METALS}}
        # The placement estimate puts a Via1 at every pin itself, so those
        # are taken out of the vias spread along the wire.
        entry["resistance"] = (sum(res_fit[0][layer] * length[layer] for layer in FITTED_METALS)
                               + sum(res_fit[0][cut] * vias[cut] for cut in FITTED_CUTS)
                               - res_fit[0]["Via1"] * min(pins, vias["Via1"])) / total
        entry["capacitance"] = {corner: sum(cap_fit[corner][0][layer] * length[layer]
                                            for layer in FITTED_METALS) / total for corner in corners}
        entry["nets"] = len(chosen)
        mix[use] = entry

    # Fitted over measured, per class, so a class that the fit misses shows
    bias = {}
    for use in ("SIGNAL", "CLOCK"):
        chosen = [i for i, kind in enumerate(uses) if kind == use]
        predicted = sum(sum(cap_fit["slow"][0][layer] * rows[i][layer] for layer in FITTED_METALS) for i in chosen)
        bias[use] = predicted / sum(capacitance[i]["slow"] for i in chosen)
    args.bias = bias

    write_rc(args, cap_fit, res_fit, mix)
    write_fit_report(args, cap_fit, res_fit, mix)


# ----------------------------------------------------------------------------
# Layer file
# ----------------------------------------------------------------------------
def write_rc(args, cap_fit, res_fit, mix):
    # ohm and fF per um in the fit, kohm and pF per um in the timer's units
    kohm = lambda value: f"{value * 1e-3:.4E}"
    pf = lambda value: f"{value * 1e-3:.4E}"
    resistance = res_fit[0]
    lines = [
        "# " + "=" * 76,
        "# set_rc.tcl : wire RC per routing layer for caorle_chip",
        "# " + "=" * 76,
        "",
        f"# Fitted by scripts/derive_rc.py to {args.run}: extracted net",
        f"# capacitance and resistance of {cap_fit['slow'][1]['nets']:,} nets against their routed length per",
        "# layer. Units are kohm and pF per um, and kohm per via.",
    ]
    for layer in args.thin:
        above = FITTED_METALS[FITTED_METALS.index(layer) + 1]
        lines.append(f"# {layer} carries too little wire to fit and takes the {above} values.")
    lines += [
        "",
        "# " + "-" * 76,
        "# Layer values",
        "# " + "-" * 76,
        "# Capacitance is given per corner because the sign-off SPEF of each corner",
        "# scales it in its C_UNIT. Without corners named slow and fast, the slow",
        "# values apply to every corner.",
        "#            layer      resistance  slow cap    fast cap",
        "set rc_layers {",
    ]
    for layer in FITTED_METALS:
        lines.append(f"    {{{layer:<9}  {kohm(resistance[layer])}  {pf(cap_fit['slow'][0][layer])}  "
                     f"{pf(cap_fit['fast'][0][layer])}}}")
    lines += ["}", "", "#            via        resistance", "set rc_vias {"]
    for cut in FITTED_CUTS:
        lines.append(f"    {{{cut:<9}  {kohm(resistance[cut])}}}")
    lines += [
        "}",
        "",
        "# Wire RC for placement, from the routed layer mix of each class",
        "#            class      resistance  slow cap    fast cap",
        "set rc_wires {",
    ]
    for use, flag in (("SIGNAL", "-signal"), ("CLOCK", "-clock")):
        entry = mix[use]
        lines.append(f"    {{{flag:<9}  {kohm(entry['resistance'])}  {pf(entry['capacitance']['slow'])}  "
                     f"{pf(entry['capacitance']['fast'])}}}")
    lines += [
        "}",
        "",
        "# " + "-" * 76,
        "# Corners",
        "# " + "-" * 76,
        "set rc_corners {}",
        "foreach {corner column} {slow 2 fast 3} {",
        "    if {[sta::find_scene $corner] ne \"NULL\"} { lappend rc_corners [list -corner $corner] $column }",
        "}",
        "if {![llength $rc_corners]} { set rc_corners [list {} 2] }",
        "",
        "foreach {corner column} $rc_corners {",
        "    foreach entry $rc_layers {",
        "        set_layer_rc {*}$corner -layer [lindex $entry 0] -resistance [lindex $entry 1] \\",
        "            -capacitance [lindex $entry $column]",
        "    }",
        "    foreach entry $rc_vias {",
        "        set_layer_rc {*}$corner -via [lindex $entry 0] -resistance [lindex $entry 1]",
        "    }",
        "    foreach entry $rc_wires {",
        "        set_wire_rc {*}$corner [lindex $entry 0] -resistance [lindex $entry 1] \\",
        "            -capacitance [lindex $entry $column]",
        "    }",
        "}",
        "",
        "# Not on signal routes, kept from the platform",
        "set_layer_rc -via TopVia1 -resistance 0.4E-3",
        "set_layer_rc -via TopVia2 -resistance 0.22E-3",
    ]
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"derive_rc: wrote {args.output}")


def write_fit_report(args, cap_fit, res_fit, mix):
    out = []
    out.append(f"nets fitted: {cap_fit['slow'][1]['nets']} (more than {args.min_length} um of wire)")
    out.append("")
    out.append(f"{'layer':<10} {'R ohm/um':>10} {'C slow fF/um':>13} {'C fast fF/um':>13}")
    for layer in FITTED_METALS:
        out.append(f"{layer:<10} {res_fit[0][layer]:10.4f} {cap_fit['slow'][0][layer]:13.4f} "
                   f"{cap_fit['fast'][0][layer]:13.4f}")
    for cut in FITTED_CUTS:
        out.append(f"{cut:<10} {res_fit[0][cut]:10.3f} ohm per via")
    out.append("")
    out.append(f"{'fit':<14} {'R2':>7} {'median':>8} {'p90':>8} {'bias':>7}")
    for label, quality in (("C slow", cap_fit["slow"][1]), ("C fast", cap_fit["fast"][1]),
                           ("R", res_fit[1])):
        out.append(f"{label:<14} {quality['r2']:7.4f} {quality['median_error']:8.1%} "
                   f"{quality['p90_error']:8.1%} {quality['bias']:7.4f}")
    out.append("")
    for use, value in args.bias.items():
        out.append(f"C slow fitted over extracted, {use} nets: {value:.4f}")
    out.append("")
    out.append(f"{'class':<8} {'nets':>7} {'length um':>12} {'R ohm/um':>9} {'C slow':>8} {'C fast':>8}  share "
               + " ".join(f"{layer:>7}" for layer in FITTED_METALS))
    for use, entry in mix.items():
        out.append(f"{use:<8} {entry['nets']:7d} {entry['length']:12.0f} {entry['resistance']:9.4f} "
                   f"{entry['capacitance']['slow']:8.4f} {entry['capacitance']['fast']:8.4f}        "
                   + " ".join(f"{entry['share'][layer]:7.1%}" for layer in FITTED_METALS))
    print("\n".join(out))


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def read_endpoints(path):
    table = {}
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("endpoint"):
        fail(f"{path} is empty")
    for rank, line in enumerate(lines[1:]):
        words = line.split("\t")
        if words[0] in table:
            continue
        table[words[0]] = {
            "rank": rank, "start": words[1], "slack": float(words[2]), "arrival": float(words[3]),
            "required": float(words[4]), "launch": float(words[5]) if words[5] else None,
        }
    return table


def spread(values):
    if not values:
        return "n/a"
    mean = statistics.fmean(values)
    rms = math.sqrt(statistics.fmean([v * v for v in values]))
    worst = max(values, key=abs)
    return f"mean {mean:+.3f}  rms {rms:.3f}  worst {worst:+.3f}"


def compare(args):
    out = []
    for check in ("setup_slow", "hold_slow", "hold_fast"):
        extracted = read_endpoints(Path(args.extracted) / f"{check}.tsv")
        worst = sorted(extracted, key=lambda end: extracted[end]["rank"])[:args.paths]
        out.append(f"== {check}: {len(worst)} worst endpoints with extraction")
        header = "worst slack " + "  ".join(f"{label} {min(e['slack'] for e in read_endpoints(Path(d) / f'{check}.tsv').values()):+.3f}"
                                           for label, d in zip(args.labels, args.estimated))
        out.append(f"   extraction {min(e['slack'] for e in extracted.values()):+.3f}   {header}")
        for label, directory in zip(args.labels, args.estimated):
            estimated = read_endpoints(Path(directory) / f"{check}.tsv")
            missing = [end for end in worst if end not in estimated]
            if missing:
                fail(f"{label}: {len(missing)} endpoints missing in {directory}, first {missing[0]}")
            slack = [estimated[end]["slack"] - extracted[end]["slack"] for end in worst]
            arrival = [estimated[end]["arrival"] - extracted[end]["arrival"] for end in worst]
            required = [estimated[end]["required"] - extracted[end]["required"] for end in worst]
            data = [(estimated[end]["arrival"] - estimated[end]["launch"])
                    - (extracted[end]["arrival"] - extracted[end]["launch"])
                    for end in worst if estimated[end]["launch"] is not None
                    and extracted[end]["launch"] is not None]
            out.append(f"   {label:<10} slack error     {spread(slack)}")
            out.append(f"   {label:<10} arrival error   {spread(arrival)}")
            out.append(f"   {label:<10} required error  {spread(required)}")
            out.append(f"   {label:<10} data path error {spread(data)}  ({len(data)} paths)")
            out.append(f"   {label:<10} worst of these  {min(estimated[end]['slack'] for end in worst):+.3f}")
        out.append("")

    # SRAM pins
    out.append("== SRAM pins, slow corner: worst slew and net load per bus")
    tables = [("extraction", read_pins(Path(args.extracted) / "pins.tsv"))]
    tables += [(label, read_pins(Path(d) / "pins.tsv")) for label, d in zip(args.labels, args.estimated)]
    buses = sorted({re.sub(r"\[\d+\]$", "", pin) for pin in tables[0][1]})
    for bus in buses:
        cells = []
        for label, table in tables:
            pins = [p for p in table if re.sub(r"\[\d+\]$", "", p) == bus]
            slew = max(table[p]["slew"] for p in pins)
            load = max(table[p]["net_load"] for p in pins)
            cells.append(f"{label} {slew:.3f} ns {load:.1f} fF")
        out.append(f"   {bus}: " + "   ".join(cells))
    out.append("")

    # Nets
    wires = read_def(args.def_file, args.tech_lef)
    extracted = read_spef(args.spef)
    estimates = [(label, read_spef(spef)) for label, spef in zip(args.labels, args.estimated_spef)]
    sram_nets = [n for n in wires if re.search(args.sram_nets, n)] if args.sram_nets else []
    for label, estimate in estimates:
        for use in ("SIGNAL", "CLOCK"):
            names = [n for n, w in wires.items() if w["use"] == use and n in extracted and n in estimate
                     and sum(w["length"].values()) > args.min_length]
            if not names:
                fail(f"no {use} net to compare")
            c_ratio = [estimate[n]["total"] / extracted[n]["total"] for n in names if extracted[n]["total"] > 0]
            r_ratio = [estimate[n]["resistance"] / extracted[n]["resistance"] for n in names
                       if extracted[n]["resistance"] > 0]
            c_sum = sum(estimate[n]["total"] for n in names) / sum(extracted[n]["total"] for n in names)
            r_sum = sum(estimate[n]["resistance"] for n in names) / sum(extracted[n]["resistance"] for n in names)
            out.append(f"== {label} / extraction, {use} nets over {args.min_length} um ({len(names)})")
            out.append(f"   C: total {c_sum:.3f}  median {statistics.median(c_ratio):.3f}  "
                       f"p10 {numpy.percentile(c_ratio, 10):.3f}  p90 {numpy.percentile(c_ratio, 90):.3f}")
            out.append(f"   R: total {r_sum:.3f}  median {statistics.median(r_ratio):.3f}  "
                       f"p10 {numpy.percentile(r_ratio, 10):.3f}  p90 {numpy.percentile(r_ratio, 90):.3f}")
        out.append("")

    # Estimate over extraction by routed length, since the global route
    # lengthens short nets to its cell grid
    bins = [0, 20, 50, 100, 200, 500, 1000, 1e9]
    out.append("== SIGNAL nets by routed length: summed estimate over summed extraction")
    out.append(f"   {'length um':<12} {'nets':>7} " + " ".join(f"{'C ' + l[:8]:>10} {'R ' + l[:8]:>10}"
                                                       for l, _ in estimates))
    for low, high in zip(bins, bins[1:]):
        names = [n for n, w in wires.items() if w["use"] == "SIGNAL" and n in extracted
                 and low < sum(w["length"].values()) <= high and all(n in e for _, e in estimates)]
        if not names:
            continue
        row = f"   {f'{low:.0f}-{high:.0f}' if high < 1e9 else f'over {low:.0f}':<12} {len(names):7d} "
        for _, estimate in estimates:
            c_sum = sum(estimate[n]["total"] for n in names) / sum(extracted[n]["total"] for n in names)
            r_sum = (sum(estimate[n]["resistance"] for n in names)
                     / max(sum(extracted[n]["resistance"] for n in names), 1e-12))
            row += f"{c_sum:10.3f} {r_sum:10.3f} "
        out.append(row)
    out.append("")

    sample = list(sram_nets)
    for use, count in (("SIGNAL", args.sample), ("CLOCK", args.sample // 2)):
        names = sorted((n for n, w in wires.items() if w["use"] == use and n in extracted
                        and sum(w["length"].values()) > args.min_length),
                       key=lambda n: sum(wires[n]["length"].values()))
        step = max(1, len(names) // max(1, count))
        sample += names[step // 2::step][:count]
    out.append("== sample nets: routed length per layer (um), C (fF) and R (ohm)")
    heading = f"   {'net':<48} {'use':<6} " + " ".join(f"{m[-1]:>3}{'':>3}" for m in FITTED_METALS)
    heading += f" {'vias':>5} {'C ext':>7} " + " ".join(f"{'C ' + l[:5]:>9}" for l, _ in estimates)
    heading += f" {'R ext':>7} " + " ".join(f"{'R ' + l[:5]:>9}" for l, _ in estimates)
    out.append(heading)
    for name in sample:
        if name not in extracted:
            continue
        wire = wires[name]
        row = f"   {name[-48:]:<48} {wire['use'][:6]:<6} "
        row += " ".join(f"{wire['length'][m]:6.0f}" for m in FITTED_METALS)
        row += f" {sum(wire['vias'].values()):5d} {extracted[name]['total']:7.1f} "
        row += " ".join(f"{estimate.get(name, {}).get('total', float('nan')):9.1f}" for _, estimate in estimates)
        row += f" {extracted[name]['resistance']:7.0f} "
        row += " ".join(f"{estimate.get(name, {}).get('resistance', float('nan')):9.0f}"
                        for _, estimate in estimates)
        out.append(row)

    text = "\n".join(out)
    print(text)
    Path(args.output).write_text(text + "\n")


def read_pins(path):
    table = {}
    for line in Path(path).read_text().splitlines()[1:]:
        corner, pin, slew, load = line.split("\t")
        if corner == "slow":
            table[pin] = {"slew": float(slew), "net_load": float(load)}
    if not table:
        fail(f"{path} has no slow pin")
    return table


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    fitting = commands.add_parser("fit")
    fitting.add_argument("--def", dest="def_file", required=True)
    fitting.add_argument("--tech-lef", required=True)
    fitting.add_argument("--spef-slow", required=True)
    fitting.add_argument("--spef-fast", required=True)
    fitting.add_argument("--min-length", type=float, default=20.0)
    fitting.add_argument("--run", required=True, help="the run named in the file's comment")
    fitting.add_argument("--output", required=True)

    comparing = commands.add_parser("compare")
    comparing.add_argument("--extracted", required=True, help="derive_rc.tcl output on the SPEF")
    comparing.add_argument("--estimated", nargs="+", required=True, help="derive_rc.tcl outputs on estimates")
    comparing.add_argument("--labels", nargs="+", required=True)
    comparing.add_argument("--def", dest="def_file", required=True)
    comparing.add_argument("--tech-lef", required=True)
    comparing.add_argument("--spef", required=True, help="extracted SPEF of the slow corner")
    comparing.add_argument("--estimated-spef", nargs="+", required=True)
    comparing.add_argument("--sram-nets", default="")
    comparing.add_argument("--paths", type=int, default=50)
    comparing.add_argument("--sample", type=int, default=12)
    comparing.add_argument("--min-length", type=float, default=20.0)
    comparing.add_argument("--output", required=True)

    args = parser.parse_args()
    if args.command == "fit":
        derive(args)
    else:
        if not (len(args.labels) == len(args.estimated) == len(args.estimated_spef)):
            fail("--labels, --estimated and --estimated-spef differ in length")
        compare(args)


if __name__ == "__main__":
    main()
