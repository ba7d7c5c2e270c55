"""Pin, bus band and supply tables of the integration notes, from the hand-off LEF."""

import argparse
import re
import sys


def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit(f"pin tables: no SIZE in {path}")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if found:
                shapes.append((layer, *map(float, found.groups())))
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)
    obstructions = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", text, re.M | re.S)
    blocked = {}
    if obstructions:
        layer = None
        for line in obstructions.group(1).splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
                blocked[layer] = []
            found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if found:
                blocked[layer].append(tuple(map(float, found.groups())))
    return width, height, pins, blocked


def interface(name):
    base = name.split("[")[0]
    rules = [
        (r"dig(\d)_", lambda m: f"digitizer, band {m.group(1)}"),
        (r"(clk_s|pclk)$", lambda m: "clock inputs"),
        (r"axis_", lambda m: "readout"),
        (r"(psel|penable|pwrite|paddr|pwdata|pstrb|pprot|prdata|pready|pslverr|irq)$", lambda m: "APB and interrupt"),
        (r"(rst_n|presetn)$", lambda m: "resets"),
        (r"scan_", lambda m: "scan"),
    ]
    for pattern, label in rules:
        found = re.match(pattern, base)
        if found:
            return label(found)
    sys.exit(f"pin tables: no interface for pin {name}")


def edge_of(shape, width, height):
    layer, x0, y0, x1, y1 = shape
    gaps = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    edge = min(gaps, key=gaps.get)
    if gaps[edge] > 0.01:
        sys.exit(f"pin tables: a {layer} pin shape at {x0} {y0} is off the edge")
    along = (x0 + x1) / 2 if edge in ("south", "north") else (y0 + y1) / 2
    return edge, along


def table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    width, height, pins, blocked = read_lef(args.lef)
    settings = open(args.settings).read()
    bus_layer = re.search(r"^set bus_layer (\S+)", settings, re.M).group(1)

    # Signal pins by interface, edge and layer
    groups = {}
    for name, (use, shapes) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        if not shapes:
            sys.exit(f"pin tables: pin {name} has no shape")
        edge, along = edge_of(shapes[0], width, height)
        key = (interface(name), edge, shapes[0][0])
        groups.setdefault(key, []).append(along)
    order = {"clock inputs": 0, "resets": 1, "readout": 3, "APB and interrupt": 4, "scan": 5}
    rows = []
    for (label, edge, layer), places in sorted(groups.items(), key=lambda item: (order.get(item[0][0], 2), item[0])):
        axis = "x" if edge in ("north", "south") else "y"
        rows.append([label, edge, layer, str(len(places)), f"{axis} = {min(places):.3f} to {max(places):.3f}"])
    signal_table = table(["Interface", "Edge", "Layer", "Pins", "Span (um)"], rows, [30, 10, 10, 10, 40])

    # Bus bands: the parts of the bus layer that the abstract leaves open
    spans = sorted((x0, x1) for x0, y0, x1, y1 in blocked.get(bus_layer, []))
    if not spans:
        sys.exit(f"pin tables: the abstract does not block {bus_layer}")
    open_bands = []
    x = 0.0
    for x0, x1 in spans + [(width, width)]:
        if x0 > x + 1e-6:
            open_bands.append((x, x0))
        x = max(x, x1)
    band_rows = [[str(i), f"{x0:.3f}", f"{x1:.3f}", f"{x1 - x0:.3f}"] for i, (x0, x1) in enumerate(open_bands)]
    band_table = table(["Band", "West edge x (um)", "East edge x (um)", "Width (um)"], band_rows, [10, 30, 30, 30])

    # Supply pins: full-height straps, and shorter pieces listed one by one
    supply_rows = []
    for name, (use, shapes) in sorted(pins.items()):
        if use not in ("POWER", "GROUND"):
            continue
        columns = {}
        for layer, x0, y0, x1, y1 in shapes:
            columns.setdefault((layer, x0, x1), []).append((y0, y1))
        full = sorted(key for key, spans in columns.items()
                      if min(y0 for y0, y1 in spans) <= 1e-6 and max(y1 for y0, y1 in spans) >= height - 1e-6
                      and any(y1 - y0 >= height - 1e-6 for y0, y1 in spans))
        if full:
            pitches = sorted({round(b[1] - a[1], 3) for a, b in zip(full, full[1:])})
            supply_rows.append([f"``{name}``", full[0][0], f"{len(full)} full height",
                                f"{full[0][2] - full[0][1]:.3f}", f"{full[0][1]:.3f}",
                                ", ".join(f"{p:.3f}" for p in pitches) or "-"])
        for key in sorted(set(columns) - set(full)):
            spans = ", ".join(f"y = {y0:.3f} to {y1:.3f}" for y0, y1 in sorted(columns[key]))
            supply_rows.append([f"``{name}``", key[0], f"piece, {spans}", f"{key[2] - key[1]:.3f}",
                                f"{key[1]:.3f}", "-"])
    supply_table = table(["Pin", "Layer", "Shapes", "Width (um)", "West edge x (um)", "Pitch (um)"],
                         supply_rows, [10, 10, 30, 15, 20, 15])

    with open(args.output, "w") as output:
        output.write(f".. Generated by make handoff-commit (flow/handoff_pin_tables.py) from the hand-off LEF.\n\n")
        output.write(f".. |die| replace:: {width:.3f} x {height:.3f} um\n\n")
        output.write(".. _signal-pins:\n\nSignal pins\n-----------\n\n" + signal_table + "\n")
        output.write(f".. _bus-bands:\n\nOpen {bus_layer} bands\n" + "-" * (len(bus_layer) + 11) + "\n\n" + band_table + "\n")
        output.write(".. _supply-pins:\n\nSupply pins\n-----------\n\n" + supply_table)


if __name__ == "__main__":
    main()
