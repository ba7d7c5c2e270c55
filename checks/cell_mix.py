#!/usr/bin/env python3
"""Share of SLVT cells and utilization of one level, from its placed and checked DEFs."""
import argparse
import os
import re
import sys

# Physical-only cells carry no logic, so they stay out of the SLVT share.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = {"_R": "RVT", "_L": "LVT", "_SL": "SLVT"}


class CheckError(Exception):
    pass


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    sites = {}
    for path in paths:
        macro = None
        site = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and len(words) == 2:
                    site = words[1]
                elif site and words[0] == "SIZE":
                    match = re.match(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line.strip())
                    if not match:
                        raise CheckError(f"{path}: unparsed size line '{line.strip()}'")
                    sites[site] = (float(match.group(1)), float(match.group(2)))
                    site = None
                elif words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                elif macro and words[0] == "CLASS" and len(words) > 1:
                    classes[macro] = words[1].rstrip(";")
                elif macro and words[0] == "SIZE":
                    match = re.match(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line.strip())
                    if not match:
                        raise CheckError(f"{path}: unparsed size line '{line.strip()}'")
                    sizes[macro] = (float(match.group(1)), float(match.group(2)))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes, sites


def read_def(path):
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise CheckError(f"{path}: no UNITS line")
    per_micron = float(units.group(1))

    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not rows:
        raise CheckError(f"{path}: no ROW lines")

    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS section")
    components = []
    for record in section.group(2).split(";"):
        record = record.strip()
        if not record:
            continue
        words = record.split()
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path}: unparsed component '{record[:80]}'")
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", record)
        location = (int(place.group(1)) / per_micron, int(place.group(2)) / per_micron, place.group(3)) if place else None
        components.append((words[1], words[2], location))
    if len(components) != int(section.group(1)):
        raise CheckError(f"{path}: {len(components)} components read, the section declares {section.group(1)}")
    return per_micron, rows, components


def measure(def_file, sizes, classes, sites, block):
    """Flavour counts and utilization of one DEF."""
    per_micron, rows, components = read_def(def_file)

    # Rows
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            raise CheckError(f"{def_file}: no LEF size for site {site}")
        site_width, site_height = sites[site]
        left = int(x) / per_micron
        bottom = int(y) / per_micron
        width = (int(count_x) - 1) * int(step_x) / per_micron + site_width
        height = (int(count_y) - 1) * int(step_y) / per_micron + site_height
        boxes.append((left, bottom, left + width, bottom + height))

    counts = {"RVT": 0, "LVT": 0, "SLVT": 0}
    physical = 0
    cell_area = 0.0
    macro_area = 0.0
    block_area = 0.0
    unknown = set()
    for name, master, location in components:
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        area = width * height
        if classes.get(master) == "BLOCK":
            if location is None:
                raise CheckError(f"{def_file}: block {name} is not placed")
            left, bottom, orient = location
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((left, bottom, left + width, bottom + height))
            if block and master == block:
                block_area += area
            else:
                macro_area += area
            continue
        if PHYSICAL_ONLY.match(master):
            physical += 1
            if not master.startswith(("FILLER", "DECAP")):
                cell_area += area
            continue
        flavour = next((FLAVOURS[suffix] for suffix in ("_SL", "_R", "_L") if master.endswith("_ASAP7_75t" + suffix)), None)
        if flavour is None:
            unknown.add(master)
            continue
        counts[flavour] += 1
        cell_area += area
    if unknown:
        raise CheckError(f"{def_file}: masters without a LEF size or flavour: {' '.join(sorted(unknown)[:10])}")
    if sum(counts.values()) == 0:
        raise CheckError(f"{def_file}: no logic cells")

    # Utilization counts against the core less the hardened blocks. At the top the lanes sit
    # flush with the die edge outside the rows, so the core is the box around rows and blocks.
    core_area = (max(box[2] for box in boxes) - min(box[0] for box in boxes)) * \
        (max(box[3] for box in boxes) - min(box[1] for box in boxes))
    utilization = 100.0 * (cell_area + macro_area) / (core_area - block_area)
    return counts, physical, utilization


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="stage under check")
    parser.add_argument("--stage", required=True, help="name of the stage under check")
    parser.add_argument("--placed-def", required=True, help="placed stage, for the starting utilization")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--block", default="", help="master of the hardened blocks placed at this level")
    parser.add_argument("--slvt-max", type=float, required=True, help="percent")
    parser.add_argument("--utilization-target", type=float, required=True, help="percent")
    args = parser.parse_args()

    # Starting utilization is taken at placement, before the clock tree, repair and
    # routing stages add their cells.
    try:
        sizes, classes, sites = read_lef_sizes(args.lef)
        counts, physical, utilization = measure(args.def_file, sizes, classes, sites, args.block)
        placed_utilization = utilization
        if os.path.realpath(args.placed_def) != os.path.realpath(args.def_file):
            placed_utilization = measure(args.placed_def, sizes, classes, sites, args.block)[2]
    except (OSError, CheckError) as error:
        print(f"CHECK FAIL: {error}")
        return 1

    logic_cells = sum(counts.values())
    slvt_pct = 100.0 * counts["SLVT"] / logic_cells
    print(f"level {args.level}, {args.stage} stage {args.def_file}"
          + ("" if args.stage == "placed" else f", placed stage {args.placed_def}"))
    print(f"cells {logic_cells} (RVT {counts['RVT']}, LVT {counts['LVT']}, SLVT {counts['SLVT']}), "
          f"{physical} taps, fillers and decaps left out")
    print(f"FIGURE slvt_pct {slvt_pct:.2f}")
    print(f"FIGURE utilization_placed_pct {placed_utilization:.1f} "
          f"(starting target {args.utilization_target:g}, not judged)")
    if args.stage != "placed":
        print(f"FIGURE utilization_{args.stage}_pct {utilization:.1f}")
    if slvt_pct > args.slvt_max:
        print(f"CHECK FAIL: SLVT {slvt_pct:.2f}% of cells, limit {args.slvt_max:g}%")
        return 1
    print(f"CHECK PASS: SLVT {slvt_pct:.2f}% of cells (limit {args.slvt_max:g}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
