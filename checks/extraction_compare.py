#!/usr/bin/env python3
"""The flow's parasitics against the sign-off's extraction of one routed layout, and the fit of the flow's layer values."""
import argparse
import re
import sys

import numpy

LAYERS = [f"M{number}" for number in range(1, 10)]
CUTS = [f"V{number}" for number in range(1, 10)]
PERIOD_PS = 833.3


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"missing file {path}: {error.strerror}") from error


# Technology
# Routing layers with their pitch and direction, and the cuts of each fixed via.
def read_lef(paths):
    layers = {}
    vias = {}
    for path in paths:
        text = re.sub(r"#.*", "", read_text(path))
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            if re.search(r"^\s*TYPE\s+ROUTING", body, re.M):
                pitch = re.search(r"^\s*PITCH\s+([\d.]+)(?:\s+([\d.]+))?", body, re.M)
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M)
                if not (pitch and direction):
                    raise CheckError(f"{path}: routing layer {name} has no pitch or direction")
                pitches = [float(value) for value in pitch.groups() if value]
                layers[name] = {"pitch": min(pitches), "direction": direction.group(1)}
        for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            cuts = {}
            layer = None
            for line in body.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"] and layer in CUTS:
                    cuts[layer] = cuts.get(layer, 0) + 1
            if cuts:
                vias[name] = cuts
    return layers, vias


# Routed wires of a DEF
# Per net: length on each routing layer in um, and vias counted per cut layer, a via of n cuts
# as 1/n, so that its share of resistance is that of one cut.
def read_def(path, lef_vias):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    units = float(units.group(1))
    vias = dict(lef_vias)
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S)
    for statement in section.group(1).split(";") if section else []:
        words = statement.split()
        if len(words) < 2:
            continue
        cuts = {}
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
        if layers:
            rows = re.search(r"\+ ROWCOL (\d+) (\d+)", statement)
            cuts[layers.group(2)] = int(rows.group(1)) * int(rows.group(2)) if rows else 1
        else:
            for layer in re.findall(r"\+ RECT (\S+)", statement):
                if layer in CUTS:
                    cuts[layer] = cuts.get(layer, 0) + 1
        vias[words[1]] = cuts
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no NETS section")
    nets = {}
    for statement in section.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("-"):
            raise CheckError(f"{path}: unparsed line in NETS: {statement[:60]}")
        parts = re.split(r"\s\+\s*(?=[A-Z])", " " + statement)
        name = plain(parts[0].split()[1])
        length = dict.fromkeys(LAYERS, 0.0)
        cut_units = dict.fromkeys(CUTS, 0.0)
        net = {"length": length, "vias": cut_units, "clock": False}
        nets[name] = net
        for part in parts[1:]:
            keyword = part.split(None, 1)[0]
            if keyword == "USE":
                net["clock"] = part.split()[1] == "CLOCK"
            if keyword not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                continue
            for piece in re.split(r"\bNEW\b", part.split(None, 1)[1]):
                add_wire(piece, length, cut_units, vias, units, f"{path}: net {name}")
    return nets


def add_wire(piece, length, cut_units, vias, units, where):
    tokens = piece.replace("(", " ( ").replace(")", " ) ").split()
    if not tokens:
        return
    layer = tokens[0]
    if layer not in LAYERS and layer != "Pad":
        raise CheckError(f"{where}: wire on unknown layer {layer}")
    point = None
    at = 1
    while at < len(tokens):
        token = tokens[at]
        if token == "(":
            close = tokens.index(")", at)
            values = tokens[at + 1:close]
            at = close + 1
            new = (float(values[0]) if point is None or values[0] != "*" else point[0],
                   float(values[1]) if point is None or values[1] != "*" else point[1])
            if point is not None and layer in length:
                length[layer] += (abs(new[0] - point[0]) + abs(new[1] - point[1])) / units
            point = new
        elif token in ("RECT", "VIRTUAL"):
            at = tokens.index(")", at) + 1
        elif token in ("MASK", "TAPERRULE", "STYLE", "SHAPE"):
            at += 2
        elif token == "TAPER":
            at += 1
        else:
            if token not in vias:
                raise CheckError(f"{where} uses via {token}, which no LEF or DEF defines")
            for cut, count in vias[token].items():
                if cut in cut_units:
                    cut_units[cut] += 1.0 / count
            at += 1


# Nets of a SPEF
# Per net: total capacitance in fF (couplings whole, as the timer grounds them), its ground and
# coupling parts, and the sum of its resistors in ohms.
def read_spef(path):
    names = {}
    nets = {}
    cap_scale = {"PF": 1e3, "FF": 1.0}
    res_scale = {"OHM": 1.0, "KOHM": 1e3}
    cap_unit = res_unit = None
    section = None
    net = None
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"missing file {path}: {error.strerror}") from error
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            try:
                if words[0] == "*C_UNIT":
                    cap_unit = float(words[1]) * cap_scale[words[2].upper()]
                elif words[0] == "*R_UNIT":
                    res_unit = float(words[1]) * res_scale[words[2].upper()]
                elif words[0] == "*NAME_MAP":
                    section = "map"
                elif words[0] in ("*PORTS", "*END", "*CONN"):
                    section = None
                elif words[0] == "*D_NET":
                    name = plain(names.get(words[1], words[1]))
                    net = nets[name] = {"total": float(words[2]) * cap_unit, "ground": 0.0, "coupling": 0.0,
                                        "res": 0.0}
                    section = None
                elif words[0] == "*CAP":
                    section = "cap"
                elif words[0] == "*RES":
                    section = "res"
                elif section == "map":
                    names[words[0]] = words[1]
                elif section == "cap" and len(words) == 3:
                    net["ground"] += float(words[2]) * cap_unit
                elif section == "cap" and len(words) == 4:
                    net["coupling"] += float(words[3]) * cap_unit
                elif section == "res" and len(words) == 4:
                    net["res"] += float(words[3]) * res_unit
                elif section in ("cap", "res"):
                    raise ValueError
            except (ValueError, IndexError, KeyError, TypeError) as error:
                raise CheckError(f"{path}:{number}: unparsed line '{line.strip()[:60]}'") from error
    if not nets:
        raise CheckError(f"{path}: no nets")
    return nets


# Values of a set_layer_rc / set_wire_rc file, in kohm and fF per um as the sessions read them
def read_rc_file(path):
    layers, wires, vias = {}, {}, {}
    for line in read_text(path).splitlines():
        words = line.split("#", 1)[0].split()
        if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
            continue
        options = {}
        for at, word in enumerate(words[1:-1], 1):
            if word.startswith("-") and not words[at + 1].startswith("-"):
                options[word] = words[at + 1]
        if words[0] == "set_layer_rc" and "-layer" in options:
            layers[options["-layer"]] = (float(options["-resistance"]), float(options["-capacitance"]))
        elif words[0] == "set_layer_rc" and "-via" in options:
            vias[options["-via"]] = float(options["-resistance"])
        elif words[0] == "set_wire_rc":
            kinds = [kind for kind in ("signal", "clock") if f"-{kind}" in words] or ["signal", "clock"]
            for kind in kinds:
                wires[kind] = (float(options["-resistance"]), float(options["-capacitance"]))
    if not layers:
        raise CheckError(f"{path}: no set_layer_rc -layer line")
    return layers, wires, vias


def text_table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def number(value, digits):
    return "-" if value is None else f"{value:.{digits}f}"


def write_report(path, text):
    print(text)
    with open(path, "w") as handle:
        handle.write(text + "\n")


def named_files(items):
    pairs = [item.split("=", 1) for item in items]
    if any(len(pair) != 2 for pair in pairs):
        raise CheckError("each input is NAME=FILE")
    return pairs


# Least squares of each net's total against its lengths and vias
# A net's spread about the fit grows with its length, so each net weighs as the inverse of its
# wire length; unweighted, the long nets of the top set the values and both levels came out 2 to
# 4% low in total. A column whose sum over all nets is below its minimum is left out and reads
# as None.
def fit(rows, columns, values, minimums, lengths):
    matrix = numpy.array(rows, dtype=float)
    target = numpy.array(values, dtype=float)
    weights = 1.0 / numpy.sqrt(numpy.array(lengths, dtype=float) + 1.0)
    used = [index for index in range(matrix.shape[1]) if matrix[:, index].sum() >= minimums[index]]
    if not used:
        raise CheckError("no layer carries enough wire to fit")
    solution = numpy.linalg.lstsq(matrix[:, used] * weights[:, None], target * weights, rcond=None)[0]
    predicted = matrix[:, used] @ solution
    spread = ((target - target.mean()) ** 2).sum()
    explained = 1.0 - ((target - predicted) ** 2).sum() / spread if spread else 0.0
    result = dict.fromkeys(columns)
    for index, value in zip(used, solution):
        result[columns[index]] = float(value)
    return result, explained


def routed_nets(wires, spef):
    return [name for name in wires if name in spef and sum(wires[name]["length"].values()) > 0.0]


def layer_fit(levels, min_length, min_vias=100):
    """Per-layer fF/um and ohm/um, and ohm per via, over the routed nets of (wires, spef) pairs."""
    cap_rows, res_rows, caps, ress = [], [], [], []
    for wires, spef in levels:
        for name in routed_nets(wires, spef):
            net = wires[name]
            lengths = [net["length"][layer] for layer in LAYERS]
            cap_rows.append(lengths)
            res_rows.append(lengths + [net["vias"][cut] for cut in CUTS])
            caps.append(spef[name]["total"])
            ress.append(spef[name]["res"])
    if not caps:
        raise CheckError("no routed net is in both the DEF and the SPEF")
    lengths = [sum(row) for row in cap_rows]
    capacitance, cap_explained = fit(cap_rows, LAYERS, caps, [min_length] * len(LAYERS), lengths)
    resistance, res_explained = fit(res_rows, LAYERS + CUTS, ress, [min_length] * len(LAYERS) + [min_vias] * len(CUTS),
                                    lengths)
    return {"C": capacitance, "R": resistance, "C_explained": cap_explained, "R_explained": res_explained,
            "nets": len(caps)}


def predicted_total(wires, names, values, key):
    total = 0.0
    for name in names:
        net = wires[name]
        for layer in LAYERS:
            total += net["length"][layer] * (values[layer] or 0.0)
        if key == "R":
            for cut in CUTS:
                total += net["vias"][cut] * (values[cut] or 0.0)
    return total


# Totals of each extraction against the reference, on the nets that both hold
def totals(arguments):
    spefs = [(name, read_spef(path)) for name, path in named_files(arguments.spef)]
    reference_name, reference = spefs[0]
    header = ["extraction", "nets", "C_pF", "ground_pF", "coupling_pF", "R_kohm", "C/" + reference_name,
              "R/" + reference_name]
    rows = []
    for name, spef in spefs:
        common = sorted(set(spef) & set(reference))
        if len(common) < 0.99 * len(reference):
            raise CheckError(f"{name} shares only {len(common)} of {len(reference)} nets with {reference_name}")
        sums = {key: sum(spef[net][key] for net in common) for key in ("total", "ground", "coupling", "res")}
        base = {key: sum(reference[net][key] for net in common) for key in ("total", "res")}
        rows.append([name, len(spef), f"{sums['total'] / 1e3:.3f}", f"{sums['ground'] / 1e3:.3f}",
                     f"{sums['coupling'] / 1e3:.3f}", f"{sums['res'] / 1e3:.1f}",
                     f"{sums['total'] / base['total']:.4f}", f"{sums['res'] / base['res']:.4f}"])
    write_report(arguments.output, f"Wire parasitics on the nets of {reference_name}\n" + text_table(header, rows))
    return 0


# Per-layer values that each extraction reads on the routed DEF, beside those of the RC files
def layers(arguments):
    _, vias = read_lef(arguments.lef)
    wires = read_def(arguments.def_file, vias)
    spefs = named_files(arguments.spef)
    fits = [(name, layer_fit([(wires, read_spef(path))], arguments.min_length)) for name, path in spefs]
    files = [(name, read_rc_file(path)) for name, path in named_files(arguments.rc)]
    header = ["layer", "routed"] + [f"C {name}" for name, _ in fits] + [f"C {name}.tcl" for name, _ in files] \
        + [f"R {name}" for name, _ in fits] + [f"R {name}.tcl" for name, _ in files]
    rows = []
    for layer in LAYERS:
        routed = sum(net["length"][layer] for net in wires.values())
        row = [layer, f"{routed:.0f} um"]
        row += [number(values["C"][layer], 4) for _, values in fits]
        row += [number(rc[0][layer][1] if layer in rc[0] else None, 4) for _, rc in files]
        row += [number(values["R"][layer], 2) for _, values in fits]
        row += [number(rc[0][layer][0] * 1e3 if layer in rc[0] else None, 2) for _, rc in files]
        rows.append(row)
    for cut in CUTS:
        routed = sum(net["vias"][cut] for net in wires.values())
        row = [cut, f"{routed:.0f} vias"] + [""] * (len(fits) + len(files))
        row += [number(values["R"][cut], 2) for _, values in fits]
        row += [number(rc[2][cut] * 1e3 if cut in rc[2] else None, 2) for _, rc in files]
        rows.append(row)
    lines = ["Capacitance in fF/um and resistance in ohm/um (ohm per cut for vias) that each extraction reads,",
             "by weighted least squares over each net's routed length by layer"
             f" ({fits[0][1]['nets']} nets of {arguments.def_file}),",
             "beside the values of the RC files. A layer with less than "
             f"{arguments.min_length:.0f} um of wire is not fitted.", ""]
    lines.append(text_table(header, rows))
    lines.append("")
    for name, values in fits:
        lines.append(f"{name}: the fit explains {values['C_explained']:.3f} of the spread of net capacitance "
                     f"and {values['R_explained']:.4f} of resistance")
    write_report(arguments.output, "\n".join(lines))
    return 0


# Pattern of parallel wires on every routing layer
# Layers that no level routes on get their values from this pattern, extracted as the sign-off
# extracts, scaled by what the routed layers read against their own pattern.
PATTERN_WIRES = 7
PATTERN_LENGTH_UM = 40.0


def pattern(arguments):
    technology, _ = read_lef(arguments.lef)
    units = 1000
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN extraction_pattern ;",
             f"UNITS DISTANCE MICRONS {units} ;"]
    nets = []
    origin = 5.0
    for layer in LAYERS:
        if layer not in technology:
            raise CheckError(f"no routing layer {layer} in the LEF")
        spacing = 2 * technology[layer]["pitch"]
        for index in range(PATTERN_WIRES):
            offset = origin + index * spacing
            if technology[layer]["direction"] == "HORIZONTAL":
                start, end = (5.0, offset), (5.0 + PATTERN_LENGTH_UM, offset)
            else:
                start, end = (offset, 5.0), (offset, 5.0 + PATTERN_LENGTH_UM)
            points = " ".join(f"( {round(x * units)} {round(y * units)} )" for x, y in (start, end))
            nets.append(f"- {layer}_{index} + ROUTED {layer} {points} ;")
        origin += PATTERN_WIRES * spacing + 5.0
    size = round((origin + PATTERN_LENGTH_UM + 10.0) * units)
    lines.append(f"DIEAREA ( 0 0 ) ( {size} {size} ) ;")
    lines.append(f"NETS {len(nets)} ;")
    lines += nets
    lines += ["END NETS", "END DESIGN"]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"PATTERN {len(nets)} wires in {arguments.output}")
    return 0


# Values for the flow's estimates, fitted over every level given
# A level is NAME=DEF,SIGNOFF_SPEF or, once the layer values are written, NAME=DEF,SIGNOFF_SPEF,
# UNIT_SPEF,DOUBLE_SPEF: the flow's placement estimates with these layer values and every wire
# at 1 fF/um and 1 ohm/um, then at 2 and 2. The estimate is linear in the wire values, so the two
# give each net's estimated length and the part that the layer values add (vias, clock trunks).
# set_wire_rc is then what takes each kind's estimate to the sign-off's totals.
UNIT_WIRE = (1.0, 2.0)


def fit_values(arguments):
    _, vias = read_lef(arguments.lef)
    levels = []
    placements = []
    for name, files in named_files(arguments.level):
        parts = files.split(",")
        if len(parts) not in (2, 4):
            raise CheckError(f"a level is NAME=DEF,SIGNOFF_SPEF[,UNIT_SPEF,DOUBLE_SPEF], not {files}")
        wires = read_def(parts[0], vias)
        signoff = read_spef(parts[1])
        levels.append((name, wires, signoff))
        placements.append([read_spef(path) for path in parts[2:]])
    if len({len(units) for units in placements}) != 1:
        raise CheckError("either every level or none has its placement estimates")
    values = layer_fit([(wires, signoff) for _, wires, signoff in levels], arguments.min_length)
    pattern_parts = arguments.pattern.split(",")
    reference = layer_fit([(read_def(pattern_parts[0], vias), read_spef(pattern_parts[1]))], 1.0, 1)
    _, _, kit_vias = read_rc_file(arguments.kit_rc)

    # Layers without wires: the pattern's value, scaled as the nearest fitted layer reads against
    # its own pattern
    source = {}
    scales = {}
    for key in ("C", "R"):
        fitted = [layer for layer in LAYERS if values[key][layer] is not None]
        ratios = {layer: values[key][layer] / reference[key][layer] for layer in fitted}
        scales[key] = ratios
        for layer in LAYERS:
            if values[key][layer] is None:
                nearest = min(fitted, key=lambda other: abs(LAYERS.index(other) - LAYERS.index(layer)))
                values[key][layer] = reference[key][layer] * ratios[nearest]
                source[layer] = f"as {nearest}"
            else:
                source.setdefault(layer, "fit")
    # Cuts without vias take the kit's resistance per cut; V9 has none, so it takes V8's, as the
    # sign-off does
    for cut in CUTS:
        if values["R"][cut] is None:
            kit = kit_vias.get(cut, kit_vias.get(CUTS[CUTS.index(cut) - 1]))
            if kit is None:
                raise CheckError(f"no resistance for {cut} in {arguments.kit_rc}")
            values["R"][cut] = kit * 1e3
            source[cut] = "kit"
        else:
            source[cut] = "fit"
    for layer in LAYERS:
        if values["C"][layer] <= 0 or values["R"][layer] <= 0:
            raise CheckError(f"the fit gives {layer} no positive value")

    # Estimated wire of each kind, by level
    wire_values = {}
    for (level, wires, signoff), (unit, double) in zip(levels, placements) if placements[0] else ():
        for kind in ("signal", "clock"):
            length = fixed_cap = fixed_res = cap = res = 0.0
            for name in routed_nets(wires, signoff):
                if name not in unit or name not in double or wires[name]["clock"] != (kind == "clock"):
                    continue
                for key, field in (("C", "total"), ("R", "res")):
                    per_unit = (double[name][field] - unit[name][field]) / (UNIT_WIRE[1] - UNIT_WIRE[0])
                    added = unit[name][field] - UNIT_WIRE[0] * per_unit
                    if key == "C":
                        length += per_unit
                        fixed_cap += added
                    else:
                        fixed_res += added
                cap += signoff[name]["total"]
                res += signoff[name]["res"]
            if length <= 0:
                raise CheckError(f"no {kind} net of {level} in the placement estimates")
            values_of_kind = ((res - fixed_res) / length, (cap - fixed_cap) / length)
            if min(values_of_kind) <= 0:
                raise CheckError(f"the layer values alone give {kind} wires of {level} more than the sign-off reads")
            wire_values.setdefault(level, {})[kind] = values_of_kind

    # Check of the fit on each level's totals
    checks = []
    for name, wires, signoff in levels:
        names = routed_nets(wires, signoff)
        ratios = []
        for key, field in (("C", "total"), ("R", "res")):
            actual = sum(signoff[net][field] for net in names)
            ratios.append(f"{key} {predicted_total(wires, names, values[key], key) / actual:.4f}")
        checks.append(f"#   {name}: {len(names)} nets, {' and '.join(ratios)} of the sign-off's totals")

    unfitted = [f"{layer} ({how})" for layer, how in source.items() if how != "fit" and layer in LAYERS]
    lines = [f"# Generated by {arguments.generated_by}",
             "# Per-layer resistance and capacitance for the flow's estimates, fitted to the sign-off's",
             f"# extraction of {arguments.source}.",
             "# Weighted least squares of each routed net's capacitance against its wire length on each",
             f"# layer (weight the inverse of the net's length) explains {values['C_explained']:.3f} of the spread,"
             f" and that of",
             f"# resistance against lengths and vias {values['R_explained']:.4f}.",
             f"# A layer with less than {arguments.min_length:.0f} um of wire takes what the same extraction"
             " reads on a pattern",
             "# of parallel wires, scaled as the nearest fitted layer reads against its own pattern. Fitted",
             "# over pattern values:",
             "#   C " + " ".join(f"{layer} {ratio:.2f}" for layer, ratio in scales["C"].items()),
             "#   R " + " ".join(f"{layer} {ratio:.3f}" for layer, ratio in scales["R"].items()),
             "# From the pattern: " + (", ".join(unfitted) or "none") + ".",
             "# Via layers with fewer than 100 vias ("
             + (" ".join(cut for cut in CUTS if source[cut] == "kit") or "none")
             + ") take the kit's resistance per cut.",
             "# set_wire_rc takes the flow's placement estimate of each kind of net to the sign-off's totals,",
             "# at each level on its own, because the lane's short nets carry more vias to each um of",
             "# estimated wire than the top's long ones.",
             "# On the routed lengths, the layer values give these totals:"]
    lines += checks
    lines.append("")
    lines.append("# Routing layers, kohm and fF per um")
    for layer in LAYERS:
        lines.append(f"set_layer_rc -layer {layer} -resistance {values['R'][layer] / 1e3:.5E} "
                     f"-capacitance {values['C'][layer]:.5E}")
    lines.append("")
    lines.append("# Vias, kohm per via")
    for cut in CUTS:
        lines.append(f"set_layer_rc -via {cut} -resistance {values['R'][cut] / 1e3:.5E}")
    if wire_values:
        lines += ["", "# Wires of placement estimates, by level", "switch $::env(LEVEL) {"]
        for level, kinds in wire_values.items():
            lines.append(f"    {level} {{")
            for kind, (resistance, capacitance) in kinds.items():
                lines.append(f"        set_wire_rc -{kind} -resistance {resistance / 1e3:.5E} "
                             f"-capacitance {capacitance:.5E}")
            lines.append("    }")
        lines += ["    default {", '        error "no wire values for level $::env(LEVEL)"', "    }", "}"]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


# Slack of the worst endpoints by each reading
def read_rows(path, side):
    rows = {}
    text = read_text(path).splitlines()
    if not text or text[0].split("\t")[:3] != ["side", "slack_ps", "endpoint"]:
        raise CheckError(f"{path}: not a table of slacks")
    for line_number, line in enumerate(text[1:], 2):
        words = line.split("\t")
        if len(words) != 4 or words[0] not in ("max", "min"):
            raise CheckError(f"{path}:{line_number}: unparsed line")
        if words[0] == side:
            rows[words[2]] = (float(words[1]), words[3])
    if not rows:
        raise CheckError(f"{path}: no {side} slack")
    return rows


def slacks(arguments):
    readings = []
    for name, files in named_files(arguments.rows):
        paths = files.split(",")
        if len(paths) != 2:
            raise CheckError(f"{name}: the rows are SETUP_ROWS,HOLD_ROWS")
        readings.append((name, read_rows(paths[0], "max"), read_rows(paths[1], "min")))
    checked = set(arguments.checked.split(",")) if arguments.checked else set()
    unknown = checked - {name for name, _, _ in readings}
    if unknown:
        raise CheckError(f"no reading named {', '.join(sorted(unknown))}")
    reference_name = readings[0][0]
    limit = arguments.limit
    faults = []
    out = []
    for side, title, index in (("setup", "Setup at SS", 1), ("hold", "Hold at FF", 2)):
        reference = readings[0][index]
        worst = sorted(reference, key=lambda end: reference[end][0])[:arguments.count]
        header = ["endpoint", "startpoint"] + [name for name, *_ in readings]
        rows = []
        for endpoint in worst:
            row = [endpoint, reference[endpoint][1]]
            for name, *sides in readings:
                value = sides[index - 1].get(endpoint, (None, None))[0]
                row.append(number(value, 1))
                if name in checked and name != reference_name:
                    if value is None:
                        faults.append(f"{side} of {endpoint} is not timed by {name}")
                    elif abs(value - reference[endpoint][0]) > limit:
                        faults.append(f"{side} of {endpoint}: {name} reads {value:.1f} ps, "
                                      f"{reference_name} {reference[endpoint][0]:.1f} ps")
            rows.append(row)
        rows.append(["worst endpoint of each reading", ""]
                    + [number(min(value for value, _ in sides[index - 1].values()), 1) for _, *sides in readings])
        out.append(f"{title}: slack in ps of the {arguments.count} worst endpoints by {reference_name}")
        out.append(text_table(header, rows))
        out.append("")
    write_report(arguments.output, "\n".join(out).rstrip())
    for fault in faults:
        print(f"CHECK FAIL: {fault}")
    if not faults:
        print(f"CHECK PASS: {', '.join(sorted(checked - {reference_name})) or 'nothing'} within {limit:.1f} ps "
              f"of {reference_name} on the {arguments.count} worst setup and hold endpoints")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("totals", help="totals of SPEF files against the first")
    command.add_argument("--spef", action="append", required=True, help="NAME=FILE, the reference first")
    command.add_argument("--output", required=True)
    command = commands.add_parser("layers", help="per-layer values of SPEF files on a routed DEF")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--lef", action="append", required=True)
    command.add_argument("--spef", action="append", required=True, help="NAME=FILE")
    command.add_argument("--rc", action="append", default=[], help="NAME=FILE of set_layer_rc lines")
    command.add_argument("--min-length", type=float, default=1000.0)
    command.add_argument("--output", required=True)
    command = commands.add_parser("pattern", help="DEF of parallel wires on every routing layer")
    command.add_argument("--lef", action="append", required=True)
    command.add_argument("--output", required=True)
    command = commands.add_parser("fit", help="layer values for the flow, fitted over routed levels")
    command.add_argument("--level", action="append", required=True, help="NAME=DEF,SIGNOFF_SPEF[,UNIT_SPEF,DOUBLE_SPEF]")
    command.add_argument("--source", required=True, help="the layouts and sign-off runs, as the output names them")
    command.add_argument("--pattern", required=True, help="DEF,SPEF of the wire pattern")
    command.add_argument("--lef", action="append", required=True)
    command.add_argument("--kit-rc", required=True, help="the platform's RC file, for via layers without vias")
    command.add_argument("--min-length", type=float, default=1000.0)
    command.add_argument("--generated-by", default="checks/extraction_compare.py fit", help="the command, as the output names it")
    command.add_argument("--output", required=True)
    command = commands.add_parser("slacks", help="slack of the worst endpoints by each reading")
    command.add_argument("--rows", action="append", required=True,
                         help="NAME=SETUP_ROWS,HOLD_ROWS, the reference first")
    command.add_argument("--checked", default="", help="readings held to the limit, separated by commas")
    command.add_argument("--count", type=int, default=10)
    command.add_argument("--limit", type=float, default=round(0.02 * PERIOD_PS, 1))
    command.add_argument("--output", required=True)
    arguments = parser.parse_args()
    steps = {"totals": totals, "layers": layers, "pattern": pattern, "fit": fit_values, "slacks": slacks}
    try:
        return steps[arguments.command](arguments)
    except (CheckError, OSError, ValueError, KeyError, IndexError, numpy.linalg.LinAlgError) as error:
        print(f"CHECK FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
