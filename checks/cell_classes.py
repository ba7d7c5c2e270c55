#!/usr/bin/env python3
"""Cells and area of one routed level by class, against its synthesized netlist."""
import argparse
import collections
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
NETLIST_KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}
DEF_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                  "GCELLGRID", "TECHNOLOGY", "HISTORY"}
DEF_SKIPPED = {"VIAS", "NONDEFAULTRULES", "REGIONS", "BLOCKAGES", "SPECIALNETS", "GROUPS",
               "PROPERTYDEFINITIONS", "STYLES", "FILLS", "SLOTS", "SCANCHAINS"}

# Classes in report order: (key, label, what the layout did to make them)
CLASSES = [
    ("logic", "logic", "synthesized combinational cells, as synthesized"),
    ("registers", "registers", "synthesized flops and latches outside the chains"),
    ("eco", "ECO logic", "cone cells of a functional ECO"),
    ("scan", "scan flops", "synthesized flops swapped to scan flops"),
    ("clock", "clock tree", "every cell between a clock port and the clock pins"),
    ("port", "port buffers", "buffer_ports on data ports"),
    ("repair", "repair buffers", "repair_design and case-port buffers on data nets"),
    ("rebuffer", "rebuffers", "rebuffering in timing-driven placement and repair_timing"),
    ("hold", "hold buffers", "repair_timing -hold"),
    ("repair_logic", "resized and remapped", "synthesized cells resized, remapped or cloned by repair"),
    ("tie", "tie cells", "synthesis and repair_tie_fanout"),
    ("spare", "spare cells", "spare clusters placed after global placement"),
    ("fill", "fill", "filler_placement"),
    ("decap", "decaps", "decap cells"),
    ("taps", "taps and end caps", "tapcell"),
    ("macros", "macros", "memories"),
    ("blocks", "hardened blocks", "partitions laid out on their own"),
]
LABELS = {key: label for key, label, _ in CLASSES}
DATA_BUFFERS = ("port", "repair", "rebuffer", "hold")
LAYOUT_ADDED = ("clock", "port", "repair", "rebuffer", "hold")
# The sign-off's cell count and cell area leave these out
NOT_CELLS = ("fill", "decap", "taps", "macros", "blocks")

# Names the layout gives the cells it adds, off the clock network
ADDED_NAMES = [
    (re.compile(r"^eco_\d+$"), "eco", "ECO cone"),
    (re.compile(r"^input\d+$"), "port", "input buffer"),
    (re.compile(r"^output\d+$"), "port", "output buffer"),
    (re.compile(r"^hold\d+$"), "hold", "hold repair"),
    (re.compile(r"^rebuffer\d+$"), "rebuffer", "rebuffer"),
    (re.compile(r"^fanout\d+$"), "repair", "fanout repair"),
    (re.compile(r"^load_slew\d+$"), "repair", "slew and load repair"),
    (re.compile(r"^max_length\d+$"), "repair", "long wire repair"),
    (re.compile(r"^wire\d+$"), "repair", "long wire repair"),
    (re.compile(r"^split\d+$"), "repair", "load split"),
    (re.compile(r"^remap\d+$"), "repair_logic", "remapped gate"),
    (re.compile(r"^clone\d+$"), "repair_logic", "cloned gate"),
]
CASE_PORT_CHAIN = re.compile(r"^(\w+)_column\d*$")

# Spare clusters: each kind of cell by its name, with the cells it may be
SPARE = re.compile(r"^spare_\d+_(\w+)$")
SPARE_KINDS = {
    "inv": re.compile(r"^INV"),
    "nand2": re.compile(r"^NAND2"),
    "nor2": re.compile(r"^NOR2"),
    "aoi21": re.compile(r"^AOI21"),
    "oai21": re.compile(r"^OAI21"),
    "xor2": re.compile(r"^XOR2"),
    "buf": re.compile(r"^BUF"),
    "delay": re.compile(r"^HB"),
    "flop": re.compile(r"^DFFHQN"),
    "tie": re.compile(r"^TIELO"),
}

# Names of the cells on the clock network
CLOCK_NAMES = [
    (re.compile(r"^clkbuf_"), "tree builder"),
    (re.compile(r"_trunk_\d+$"), "trunk"),
    (re.compile(r"_balance\d*$"), "balance and trim"),
    (re.compile(r"_trim\d*$"), "balance and trim"),
    (re.compile(r"^port_balance\d*$"), "balance and trim"),
    (re.compile(r"^clock_early\d*$"), "early clock pins"),
    (re.compile(r"^\w+_input\d*$"), "clock pin buffer"),
    (re.compile(r"_clock\d*$"), "memory clock buffer"),
    (re.compile(r"^(input|output)\d+$"), "port buffer"),
]

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_SWAP = re.compile(r"^DFFHQNx(\d+)_")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")
VT_SUFFIX = re.compile(r"_ASAP7_75t_[A-Z]+$")


class CheckError(Exception):
    pass


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.size = None
        self.pins = {}

    def is_sequential(self):
        return any(use == "CLOCK" for direction, use in self.pins.values())

    def area(self):
        return self.size[0] * self.size[1]


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        properties = False
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if properties:
                    properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    properties = True
                elif words[0] == "MACRO" and len(words) == 2:
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif words[0] == "END" and len(words) == 2 and words[1] == master.name:
                    master = None
                elif words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                    master.pins[pin] = ["INOUT", "SIGNAL"]
                elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
                elif pin and words[0] in ("DIRECTION", "USE"):
                    if len(words) < 2:
                        raise CheckError(f"{path}:{number}: unparsed line '{line.strip()}'")
                    master.pins[pin][0 if words[0] == "DIRECTION" else 1] = words[1].rstrip(";")
                elif pin is None and words[0] == "CLASS":
                    master.kind = " ".join(word for word in words[1:] if word != ";")
                elif pin is None and words[0] == "SIZE":
                    match = re.match(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line.strip())
                    if not match:
                        raise CheckError(f"{path}:{number}: unparsed line '{line.strip()}'")
                    master.size = (float(match.group(1)), float(match.group(2)))
    return masters


def plain(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self):
        self.design = None
        self.components = {}
        self.sources = {}
        self.ports = {}
        self.net_pins = {}
        self.clock_nets = set()


def def_records(lines, path, section, start):
    """The records of one section as (line number, first line, token list of the head)."""
    record = None
    for number, line in lines:
        stripped = line.strip()
        if not stripped:
            continue
        if stripped.startswith("END " + section):
            if record is not None:
                raise CheckError(f"{path}:{record[0]}: unterminated {section} record")
            return
        if record is None:
            if not stripped.startswith("- "):
                raise CheckError(f"{path}:{number}: unparsed line '{stripped[:80]}'")
            record = [number, stripped, []]
        record[2].extend(stripped.split())
        if stripped.endswith(";"):
            yield record[0], record[1], record[2]
            record = None
    raise CheckError(f"{path}: no END {section} after line {start}")


def net_records(lines, path, start):
    """Net records with only the tokens before the routing, which is long and not needed."""
    record = None
    for number, line in lines:
        stripped = line.strip()
        if not stripped:
            continue
        if stripped.startswith("END NETS"):
            if record is not None:
                raise CheckError(f"{path}:{record[0]}: unterminated net record")
            return
        if record is None:
            if not stripped.startswith("- "):
                raise CheckError(f"{path}:{number}: unparsed line '{stripped[:80]}'")
            record = [number, [], True]
        if record[2] or stripped.startswith("+"):
            for word in stripped.split():
                if word == "+" and record[2]:
                    record[2] = False
                if record[2] or word in ("+", "USE", "CLOCK", "SIGNAL"):
                    record[1].append(word)
        if stripped.endswith(";"):
            yield record[0], record[1]
            record = None
    raise CheckError(f"{path}: no END NETS after line {start}")


def read_def(path):
    layout = Layout()
    with open(path) as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "END" and words[1:] == ["DESIGN"]:
                break
            if keyword in DEF_STATEMENTS:
                if not line.rstrip().endswith(";"):
                    raise CheckError(f"{path}:{number}: unparsed line '{line.strip()}'")
                if keyword == "DESIGN":
                    layout.design = words[1]
            elif keyword in DEF_SKIPPED:
                for number, line in lines:
                    if line.split()[:2] == ["END", keyword]:
                        break
                else:
                    raise CheckError(f"{path}: no END {keyword}")
            elif keyword == "COMPONENTS":
                read_components(layout, def_records(lines, path, "COMPONENTS", number), path, int(words[1]))
            elif keyword == "PINS":
                read_pins(layout, def_records(lines, path, "PINS", number), path, int(words[1]))
            elif keyword == "NETS":
                read_nets(layout, net_records(lines, path, number), path, int(words[1]))
            else:
                raise CheckError(f"{path}:{number}: unparsed line '{line.strip()[:80]}'")
        else:
            raise CheckError(f"{path}: no END DESIGN")
    if layout.design is None or not layout.components:
        raise CheckError(f"{path}: no DESIGN line or no components")
    return layout


def read_components(layout, records, path, declared):
    for number, first, tokens in records:
        if len(tokens) < 3 or (len(tokens) > 3 and tokens[3] not in ("+", ";")):
            raise CheckError(f"{path}:{number}: unparsed component '{first[:80]}'")
        name = plain(tokens[1])
        layout.components[name] = tokens[2]
        for position, token in enumerate(tokens[:-1]):
            if token == "SOURCE":
                layout.sources[name] = tokens[position + 1]
    if len(layout.components) != declared:
        raise CheckError(f"{path}: {len(layout.components)} components read, the section declares {declared}")


def read_pins(layout, records, path, declared):
    count = 0
    for number, first, tokens in records:
        attributes = {}
        for position, token in enumerate(tokens[:-1]):
            if token == "+" and tokens[position + 1] in ("NET", "DIRECTION", "USE"):
                attributes[tokens[position + 1]] = tokens[position + 2]
        if "NET" not in attributes or "DIRECTION" not in attributes:
            raise CheckError(f"{path}:{number}: unparsed pin '{first[:80]}'")
        layout.ports[plain(tokens[1])] = (plain(attributes["NET"]), attributes["DIRECTION"])
        count += 1
    if count != declared:
        raise CheckError(f"{path}: {count} pins read, the section declares {declared}")


def read_nets(layout, records, path, declared):
    count = 0
    for number, tokens in records:
        name = plain(tokens[1])
        pins = []
        position = 2
        while position < len(tokens) and tokens[position] != "+" and tokens[position] != ";":
            if tokens[position] != "(" or position + 3 >= len(tokens) or tokens[position + 3] != ")":
                raise CheckError(f"{path}:{number}: unparsed connection of net {name}")
            pins.append((plain(tokens[position + 1]), tokens[position + 2]))
            position += 4
        for position, token in enumerate(tokens[:-1]):
            if token == "USE" and tokens[position + 1] == "CLOCK":
                layout.clock_nets.add(name)
        layout.net_pins[name] = pins
        count += 1
    if count != declared:
        raise CheckError(f"{path}: {count} nets read, the section declares {declared}")


def read_netlist(path):
    """Instance name and master of every cell of a flat gate-level netlist."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    cells = {}
    modules = 0
    statement = []
    for token in TOKEN.findall(text):
        if token == "endmodule" and not statement:
            continue
        if token != ";":
            statement.append(token)
            continue
        head = statement[0] if statement else ""
        if head == "module":
            modules += 1
        elif head not in NETLIST_KEYWORDS:
            if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")" or head.startswith("\\"):
                raise CheckError(f"{path}: unparsed statement '{' '.join(statement[:8])}'")
            cells[plain(statement[1])] = head
        statement = []
    if statement:
        raise CheckError(f"{path}: unterminated statement '{' '.join(statement[:8])}'")
    if modules != 1:
        raise CheckError(f"{path}: {modules} modules; a flat netlist of one module is needed")
    return cells


def clock_network(layout, masters, extra_ports):
    """Cells between the clock ports and the clock pins, and the registers they reach."""
    roots = set()
    for port, (net, direction) in layout.ports.items():
        if direction == "INPUT" and (net in layout.clock_nets or port in extra_ports):
            roots.add(net)
    if not roots:
        raise CheckError("no input port is on a clock net; name the clock ports")
    outputs = collections.defaultdict(list)
    for net, pins in layout.net_pins.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            master = masters[layout.components[inst]]
            if master.pins.get(pin, ["INOUT"])[0] == "OUTPUT":
                outputs[inst].append(net)

    reached = set(roots)
    front = list(roots)
    cells = set()
    clocked = {}
    data_pins = []
    while front:
        net = front.pop()
        for inst, pin in layout.net_pins.get(net, []):
            if inst == "PIN":
                continue
            master = masters[layout.components[inst]]
            direction, use = master.pins.get(pin, ["INOUT", "SIGNAL"])
            if direction == "OUTPUT" or (master.kind or "").startswith("BLOCK"):
                continue
            if master.is_sequential() and not CLOCK_GATE.match(master.name):
                if use == "CLOCK":
                    clocked[inst] = pin
                else:
                    data_pins.append(f"{inst}/{pin}")
                continue
            cells.add(inst)
            for output in outputs[inst]:
                if output not in reached:
                    reached.add(output)
                    front.append(output)

    unreached = sorted(layout.clock_nets - reached)
    if unreached:
        raise CheckError(f"{len(unreached)} nets marked as clock are not reached from the clock ports: "
                         + " ".join(unreached[:5]))
    return cells, clocked, data_pins


def classify(name, master_name, masters, layout, reference, clock_cells, blocks):
    master = masters[master_name]
    kind = master.kind or ""
    if kind.startswith("BLOCK"):
        return ("blocks", master_name) if master_name in blocks else ("macros", master_name)
    if kind == "CORE SPACER":
        return ("decap", "decap") if master_name.startswith("DECAP") else ("fill", "filler")
    if kind == "CORE WELLTAP" or kind.startswith("ENDCAP"):
        return "taps", "tap or end cap"
    spare = SPARE.match(name)
    if spare and name not in reference:
        pattern = SPARE_KINDS.get(spare.group(1))
        if pattern is None or not pattern.match(master_name):
            raise CheckError(f"spare cell {name} is {master_name}, which no spare cluster holds so named")
        return "spare", spare.group(1)
    if kind in ("CORE TIEHIGH", "CORE TIELOW"):
        return "tie", "synthesized" if name in reference else "added"

    synthesized = reference.get(name)
    if name in clock_cells:
        if synthesized:
            if synthesized == master_name:
                return "clock", "synthesized"
            if drive_cell(synthesized) == drive_cell(master_name):
                return "clock", "synthesized, threshold swap"
            return "clock", "synthesized, resized"
        for pattern, origin in CLOCK_NAMES:
            if pattern.search(name):
                return "clock", origin
        raise CheckError(f"cannot classify {name} ({master_name}) on the clock network")

    if synthesized:
        if synthesized == master_name:
            return ("registers", "synthesized") if master.is_sequential() else ("logic", "synthesized")
        if SCAN_SWAP.match(synthesized) and SCAN_FLOP.match(master_name):
            twin = SCAN_SWAP.sub(lambda match: "SDFHx" + match.group(1) + "_", synthesized)
            if twin == master_name:
                return "scan", "swapped"
            if drive_cell(twin) == drive_cell(master_name):
                return "scan", "swapped, threshold swap"
            return "scan", "swapped and resized"
        change = "threshold swap" if drive_cell(synthesized) == drive_cell(master_name) else "resized"
        return ("registers" if master.is_sequential() else "repair_logic"), change

    for pattern, key, origin in ADDED_NAMES:
        if pattern.match(name):
            return key, origin
    match = CASE_PORT_CHAIN.match(name)
    if match and match.group(1) in layout.ports:
        return "repair", "case-port chain"
    raise CheckError(f"cannot classify {name} ({master_name}): not in the synthesized netlist, "
                     "and no layout step names its cells so")


def drive_cell(master_name):
    return VT_SUFFIX.sub("", master_name)


def inverter_pairs(layout, masters, classes):
    """Added inverters driven by another added inverter, as rebuffering leaves them."""
    drivers = {}
    inputs = {}
    for net, pins in layout.net_pins.items():
        for inst, pin in pins:
            if inst == "PIN" or classes[inst][0] not in LAYOUT_ADDED:
                continue
            if not INVERTER.match(layout.components[inst]):
                continue
            direction = masters[layout.components[inst]].pins.get(pin, ["INOUT"])[0]
            if direction == "OUTPUT":
                drivers[net] = inst
            elif direction == "INPUT":
                inputs[inst] = net
    return sum(1 for inst, net in inputs.items() if net in drivers)


def table(rows, header, formats):
    widths = [max([len(header[i])] + [len(format(row[i], formats[i])) for row in rows]) for i in range(len(header))]
    lines = ["  ".join(f"{header[i]:<{widths[i]}}" if i == 0 else f"{header[i]:>{widths[i]}}"
                       for i in range(len(header)))]
    for row in rows:
        lines.append("  ".join(f"{format(row[i], formats[i]):<{widths[i]}}" if i == 0
                               else f"{format(row[i], formats[i]):>{widths[i]}}" for i in range(len(header))))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--netlist", nargs="+", required=True,
                        help="synthesized netlists; a name takes its cell from the first that holds it")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--blocks", nargs="*", default=[], help="masters of hardened blocks")
    parser.add_argument("--clock-ports", nargs="*", default=[], help="beside the ports on nets marked as clock")
    parser.add_argument("--level", required=True)
    parser.add_argument("--output", required=True, help="folder for the tables")
    parser.add_argument("--max-data-buffers", type=int)
    parser.add_argument("--max-hold-buffers", type=int)
    args = parser.parse_args()

    try:
        for path in [args.def_file] + args.netlist + args.lef:
            if not os.path.isfile(path):
                raise CheckError(f"missing file {path}")
        masters = read_lef(args.lef)
        layout = read_def(args.def_file)
        reference = {}
        for path in args.netlist:
            for name, master in read_netlist(path).items():
                reference.setdefault(name, master)

        unknown = sorted({master for master in layout.components.values()
                          if master not in masters or masters[master].size is None})
        if unknown:
            raise CheckError(f"masters without a LEF size: {' '.join(unknown[:10])}")
        missing_blocks = [block for block in args.blocks if block not in masters]
        if missing_blocks:
            raise CheckError(f"no LEF for the blocks {' '.join(missing_blocks)}")

        clock_cells, clocked, data_pins = clock_network(layout, masters, set(args.clock_ports))
        classes = {}
        for name, master in layout.components.items():
            classes[name] = classify(name, master, masters, layout, reference, clock_cells, set(args.blocks))

        # A spare flop has its clock tied until an ECO takes it
        unclocked = sorted(name for name, master in layout.components.items()
                           if masters[master].is_sequential() and classes[name][0] != "spare"
                           and name not in (clock_cells if CLOCK_GATE.match(master) else clocked))
        if unclocked:
            raise CheckError(f"{len(unclocked)} registers take no clock from a clock port: {' '.join(unclocked[:5])}")
        pairs = inverter_pairs(layout, masters, classes)
    except (OSError, CheckError) as error:
        print(f"CHECK FAIL: {error}")
        return 1

    # Sums by class, origin and buffer cell
    counts = collections.Counter()
    areas = collections.Counter()
    origin_counts = collections.Counter()
    origin_areas = collections.Counter()
    buffer_counts = collections.Counter()
    buffer_areas = collections.Counter()
    drive_counts = collections.Counter()
    inverters = collections.Counter()
    resized_from = 0.0
    for name, (key, origin) in classes.items():
        master = layout.components[name]
        area = masters[master].area()
        counts[key] += 1
        areas[key] += area
        origin_counts[key, origin] += 1
        origin_areas[key, origin] += area
        if key == "repair_logic" and origin in ("resized", "threshold swap"):
            resized_from += masters[reference[name]].area()
        if BUFFER.match(master) or (INVERTER.match(master) and key in LAYOUT_ADDED):
            buffer_counts[key, master] += 1
            buffer_areas[key, master] += area
            drive_counts[key, drive_cell(master)] += 1
            if INVERTER.match(master):
                inverters[key] += 1
    removed = sum(1 for name in reference if name not in layout.components)

    cell_count = sum(counts[key] for key, _, _ in CLASSES if key not in NOT_CELLS)
    cell_area = sum(areas[key] for key, _, _ in CLASSES if key not in NOT_CELLS)
    data_buffers = sum(counts[key] for key in DATA_BUFFERS)
    hold_buffers = counts["hold"]

    # Tables
    os.makedirs(args.output, exist_ok=True)
    rows = []
    for key, label, _ in CLASSES:
        share = f"{100.0 * areas[key] / cell_area:.1f}" if key not in NOT_CELLS and cell_area else "-"
        rows.append((label, counts[key], f"{areas[key]:.3f}", share))
    report = [f"level {args.level}: {args.def_file}",
              f"reference netlist: {' '.join(args.netlist)}", ""]
    report += table(rows, ("class", "cells", "area_um2", "cell_area_%"), ("", "d", "", ""))
    report.append("")
    report.append(f"cells as the sign-off counts them (all but fill, decaps, taps, macros and blocks): "
                  f"{cell_count}, {cell_area:.3f} um2")
    report.append(f"buffers the layout adds to data nets (port, repair, rebuffer, hold): {data_buffers}")
    report.append(f"resized and swapped cells were {resized_from:.3f} um2 as synthesized; "
                  f"{removed} synthesized cells are no longer in the layout")
    report.append(f"inverters among the added buffers: "
                  + (", ".join(f"{LABELS[key]} {inverters[key]}" for key in LAYOUT_ADDED if inverters[key]) or "none")
                  + f"; {pairs} of them are driven by another added inverter")
    if data_pins:
        report.append(f"clock nets reach {len(data_pins)} data pins of registers: {' '.join(data_pins[:5])}")

    report += ["", "Origins"]
    rows = [(LABELS[key], origin, origin_counts[key, origin], f"{origin_areas[key, origin]:.3f}")
            for key, _, _ in CLASSES for (origin_key, origin) in sorted(origin_counts) if origin_key == key]
    report += table(rows, ("class", "origin", "cells", "area_um2"), ("", "", "d", ""))

    report += ["", "Buffers by drive (threshold voltages together)"]
    rows = [(LABELS[key], cell, drive_counts[key, cell])
            for key, _, _ in CLASSES for (cell_key, cell) in sorted(drive_counts) if cell_key == key]
    report += table(rows, ("class", "cell", "cells"), ("", "", "d"))

    report += ["", "Buffers by master"]
    rows = [(LABELS[key], master, buffer_counts[key, master], f"{buffer_areas[key, master]:.3f}")
            for key, _, _ in CLASSES for (master_key, master) in sorted(buffer_counts) if master_key == key]
    report += table(rows, ("class", "master", "cells", "area_um2"), ("", "", "d", ""))

    with open(os.path.join(args.output, "classes.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    with open(os.path.join(args.output, "classes.tsv"), "w") as handle:
        handle.write("class\tlabel\tcells\tarea_um2\n")
        for key, label, _ in CLASSES:
            handle.write(f"{key}\t{label}\t{counts[key]}\t{areas[key]:.4f}\n")
    with open(os.path.join(args.output, "origins.tsv"), "w") as handle:
        handle.write("class\torigin\tcells\tarea_um2\n")
        for (key, origin), count in sorted(origin_counts.items()):
            handle.write(f"{key}\t{origin}\t{count}\t{origin_areas[key, origin]:.4f}\n")
    with open(os.path.join(args.output, "buffers.tsv"), "w") as handle:
        handle.write("class\tmaster\tcells\tarea_um2\n")
        for (key, master), count in sorted(buffer_counts.items()):
            handle.write(f"{key}\t{master}\t{count}\t{buffer_areas[key, master]:.4f}\n")
    with open(os.path.join(args.output, "registers.txt"), "w") as handle:
        for name, pin in sorted(clocked.items()):
            handle.write(f"{name} {pin}\n")
    with open(os.path.join(args.output, "cells.tsv"), "w") as handle:
        handle.write("instance\tmaster\tclass\torigin\tarea_um2\n")
        for name, (key, origin) in sorted(classes.items()):
            master = layout.components[name]
            handle.write(f"{name}\t{master}\t{key}\t{origin}\t{masters[master].area():.6f}\n")

    print("\n".join(report))
    print("")
    print(f"FIGURE cells {cell_count}")
    print(f"FIGURE cell_area_um2 {cell_area:.5f}")
    print(f"FIGURE data_buffers {data_buffers}")
    print(f"FIGURE hold_buffers {hold_buffers}")
    print(f"FIGURE spare_cells {counts['spare']}")
    print(f"FIGURE spare_area_um2 {areas['spare']:.5f}")
    failed = False
    for figure, value, bound in (("data buffers", data_buffers, args.max_data_buffers),
                                 ("hold buffers", hold_buffers, args.max_hold_buffers)):
        if bound is not None and value > bound:
            print(f"CHECK FAIL: {value} {figure} over the bound of {bound}")
            failed = True
    if failed:
        return 1
    print("CHECK PASS: every cell classified" + ("" if args.max_data_buffers is None and args.max_hold_buffers is None
                                                  else ", within the bounds"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
