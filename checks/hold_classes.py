#!/usr/bin/env python3
"""Hold buffers of a routed level by the class of path that binds them."""
import argparse
import collections
import csv
import os
import statistics
import sys

PATH_COLUMNS = ["buffer", "mode", "corner", "slack_ps", "buffer_delay_ps", "hold_buffers_on_path", "start_clock",
                "startpoint", "end_clock", "endpoint", "search"]
WINDOW_COLUMNS = ["mode", "corner", "lag_early_ps", "lag_late_ps", "control_min_ps", "result_min_ps"]

# Classes in report order: (key, label, what sets the hold requirement)
CLASSES = [
    ("gearbox", "clk_s to clk_h gearbox", "clk_h capture at the late end of the lag window"),
    ("inputs", "inputs", "minimum input delay (control ports: against clk_h at the late end of the window)"),
    ("scan", "scan shift", "scan chain from flop to flop or from scan_in, on the chain's own clock"),
    ("other", "other", "see the detail rows"),
    ("untimed", "on no timed path", "nothing"),
]
LABELS = {key: label for key, label, _ in CLASSES}


class CheckError(Exception):
    pass


def read_rows(path, columns):
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != columns:
            raise CheckError(f"{path}: columns {reader.fieldnames}, expected {columns}")
        rows = list(reader)
    for number, row in enumerate(rows, 2):
        if None in row.values() or None in row:
            raise CheckError(f"{path}:{number}: unparsed line")
    return rows


def is_port(name):
    return "/" not in name


def port_group(name):
    base = name.split("[")[0]
    for prefix in ("dig_", "ctl_", "rec_", "est_", "rst_"):
        if base.startswith(prefix):
            return prefix + "*"
    return base


def path_key(row):
    return row["mode"], row["corner"], row["startpoint"], row["endpoint"], row["slack_ps"]


def classify(row):
    """(class, detail) of one path through a hold buffer."""
    start, end = row["startpoint"], row["endpoint"]
    if end.endswith("/SI") or start.startswith("scan_in"):
        return "scan", "chain into a scan input"
    if is_port(start):
        return "inputs", f"from {port_group(start)}"
    if is_port(end):
        return "other", f"to {port_group(end)} (minimum output delay)"
    clocks = (row["start_clock"], row["end_clock"])
    if clocks == ("clk_s", "clk_h"):
        return "gearbox", "register to register"
    if clocks == ("clk_h", "clk_s"):
        return "other", "clk_h to clk_s (launch at the early end of the lag window)"
    return "other", f"{clocks[0]} to {clocks[1]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--paths", nargs="+", required=True, help="path tables of hold_classes.tcl, a scene each")
    parser.add_argument("--cells", required=True, help="cells.tsv of the cell classes")
    parser.add_argument("--level", required=True)
    parser.add_argument("--output", required=True, help="folder for the tables")
    args = parser.parse_args()

    try:
        for path in args.paths + [path + ".windows" for path in args.paths] + [args.cells]:
            if not os.path.isfile(path):
                raise CheckError(f"missing file {path}")
        rows = []
        windows = {}
        scenes = set()
        for path in args.paths:
            found = read_rows(path, PATH_COLUMNS)
            for row in found:
                try:
                    row["slack"] = float(row["slack_ps"])
                    row["delay"] = float(row["buffer_delay_ps"])
                    row["chain"] = int(row["hold_buffers_on_path"])
                except ValueError:
                    raise CheckError(f"{path}: unparsed figures for {row['buffer']}")
                scenes.add((row["mode"], row["corner"]))
            rows += found
            for window in read_rows(path + ".windows", WINDOW_COLUMNS):
                windows[window["mode"], window["corner"]] = window
        cells = read_rows(args.cells, ["instance", "master", "class", "origin", "area_um2"])
        hold_cells = {row["instance"]: row for row in cells if row["class"] == "hold"}
        if not hold_cells:
            raise CheckError(f"{args.cells} holds no hold buffer")
        by_buffer = collections.defaultdict(list)
        for row in rows:
            if row["buffer"] not in hold_cells:
                raise CheckError(f"{row['buffer']} is on a hold path but is no hold buffer of the cell classes")
            by_buffer[row["buffer"]].append(row)
    except (OSError, CheckError) as error:
        print(f"CHECK FAIL: {error}")
        return 1

    # Each buffer takes the class of its path of least slack over every scene
    counts = collections.Counter()
    areas = collections.Counter()
    details = collections.Counter()
    detail_areas = collections.Counter()
    binding_scenes = collections.defaultdict(collections.Counter)
    binding_slacks = collections.defaultdict(list)
    spare = collections.Counter()
    drives = collections.defaultdict(collections.Counter)
    mixed = 0
    endpoints = {}
    path_delays = collections.Counter()
    for row in rows:
        path_delays[path_key(row)] += row["delay"]
    class_endpoints = collections.defaultdict(set)
    class_delays = collections.defaultdict(list)
    for name, cell in hold_cells.items():
        found = by_buffer.get(name, [])
        area = float(cell["area_um2"])
        drive = cell["master"].split("_")[0]
        if not found:
            key, detail = "untimed", "no path in any scene"
            counts[key] += 1
            areas[key] += area
            details[key, detail] += 1
            detail_areas[key, detail] += area
            drives[key][drive] += 1
            continue
        binding = min(found, key=lambda row: (row["slack"], row["endpoint"]))
        key, detail = classify(binding)
        counts[key] += 1
        areas[key] += area
        details[key, detail] += 1
        detail_areas[key, detail] += area
        drives[key][drive] += 1
        binding_scenes[key][f"{binding['corner']} {binding['mode']}"] += 1
        binding_slacks[key].append(binding["slack"])
        if len({classify(row)[0] for row in found}) > 1:
            mixed += 1
        # Taking the buffer out shortens each of its paths by its own delay on that path.
        if min(row["slack"] - row["delay"] for row in found) >= 0:
            spare[key] += 1
        endpoints.setdefault(binding["endpoint"], (key, binding))
        if binding["endpoint"] not in class_endpoints[key]:
            class_endpoints[key].add(binding["endpoint"])
            class_delays[key].append(path_delays[path_key(binding)])

    # Tables
    total = len(hold_cells)
    lines = [f"level {args.level}: {total} hold buffers, {sum(areas.values()):.3f} um2",
             "scenes: " + ", ".join(f"{corner} {mode}" for mode, corner in sorted(scenes)), ""]
    header = (f"{'class':<24} {'buffers':>7} {'share_%':>7} {'area_um2':>9} {'endpoints':>9} {'hold_delay_ps':>13} "
              f"{'slack_ps':>8} {'spare_alone':>11}  binding scenes")
    lines.append(header)
    for key, label, _ in CLASSES:
        slack = f"{statistics.median(binding_slacks[key]):.1f}" if binding_slacks[key] else "-"
        delay = f"{statistics.median(class_delays[key]):.1f}" if class_delays[key] else "-"
        scenes_text = ", ".join(f"{scene} {count}" for scene, count in binding_scenes[key].most_common())
        lines.append(f"{label:<24} {counts[key]:7d} {100 * counts[key] / total:7.1f} {areas[key]:9.3f} "
                     f"{len(class_endpoints[key]):9d} {delay:>13} {slack:>8} {spare[key]:11d}  {scenes_text}")
    lines += ["", "Detail"]
    for key, label, _ in CLASSES:
        for (detail_key, detail), count in sorted(details.items()):
            if detail_key == key:
                lines.append(f"{label:<24} {detail:<58} {count:6d} {detail_areas[key, detail]:9.3f}")
    lines += ["", "Drive strengths"]
    for key, label, _ in CLASSES:
        if drives[key]:
            lines.append(f"{label:<24} " + ", ".join(f"{drive} {count}" for drive, count in sorted(drives[key].items())))
    lines += ["", "What sets each class"]
    for key, label, reason in CLASSES:
        lines.append(f"{label:<24} {reason}")
    lines += ["", "Lag windows and port budgets of the constraints (ps)",
              f"{'mode':<6} {'corner':<6} {'lag early':>9} {'lag late':>9} {'control min':>11} {'result min':>10}"]
    for (mode, corner), window in sorted(windows.items(), key=lambda item: (item[0][0], "SS TT FF".find(item[0][1]))):
        lines.append(f"{mode:<6} {corner:<6} {window['lag_early_ps']:>9} {window['lag_late_ps']:>9} "
                     f"{window['control_min_ps']:>11} {window['result_min_ps']:>10}")
    lines += ["", "Medians over the class: hold_delay_ps is the delay of the hold buffers on an endpoint's binding "
                  "path, slack_ps the binding slack of a buffer.",
              "spare_alone counts the buffers whose own delay is below the slack of every path through them, in every "
              "scene.", f"{mixed} buffers also lie on paths of another class."]

    os.makedirs(args.output, exist_ok=True)
    with open(os.path.join(args.output, "hold_classes.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.output, "hold_classes.tsv"), "w") as handle:
        handle.write("class\tdetail\tbuffers\tarea_um2\n")
        for (key, detail), count in sorted(details.items()):
            handle.write(f"{key}\t{detail}\t{count}\t{detail_areas[key, detail]:.4f}\n")
    with open(os.path.join(args.output, "hold_endpoints.tsv"), "w") as handle:
        handle.write("endpoint\tclass\tmode\tcorner\tslack_ps\thold_buffers_on_path\tstartpoint\n")
        for endpoint, (key, row) in sorted(endpoints.items()):
            handle.write(f"{endpoint}\t{key}\t{row['mode']}\t{row['corner']}\t{row['slack']:.3f}\t{row['chain']}\t"
                         f"{row['startpoint']}\n")
    print("\n".join(lines))
    print("")
    for key, _, _ in CLASSES:
        print(f"FIGURE hold_buffers_{key} {counts[key]}")
    if counts["untimed"]:
        print(f"CHECK FAIL: {counts['untimed']} hold buffers lie on no timed path")
        return 1
    print("CHECK PASS: every hold buffer traced to a timed path")
    return 0


if __name__ == "__main__":
    sys.exit(main())
