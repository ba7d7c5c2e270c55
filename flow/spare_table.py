#!/usr/bin/env python3
"""Table of the top's spare clusters, from a routed DEF, for later metal-only changes."""
import argparse
import re
import sys
from collections import defaultdict

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CLUSTER = re.compile(r"^(spare_\d+)_(\w+)$")


def read_def(path):
    units = None
    cells = {}
    pins = defaultdict(list)
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                units = int(words[3])
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[0] == "NETS":
                section = "nets"
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
            elif section == "components" and words[0] == "-":
                match = COMPONENT.match(line)
                if match and match.group(1).startswith("spare_"):
                    name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
                    cells[name] = (master, x, y)
            elif section == "nets":
                if words[0] == "-":
                    net = words[1]
                    words = words[2:]
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words)):
                    if instance.startswith("spare_"):
                        pins[instance].append((pin, net))
                if line.rstrip().endswith(";"):
                    net = None
    if units is None:
        raise ValueError(f"{path}: no UNITS line")
    return units, cells, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--source", required=True)
    args = parser.parse_args()

    try:
        units, cells, pins = read_def(args.def_file)
    except (OSError, ValueError) as error:
        print(f"CHECK FAIL: {error}")
        return 1
    if not cells:
        print(f"CHECK FAIL: {args.def_file} has no spare_* cells")
        return 1

    clusters = defaultdict(dict)
    for name, (master, x, y) in cells.items():
        match = CLUSTER.match(name)
        if not match:
            print(f"CHECK FAIL: spare cell {name} is not named spare_NN_KIND")
            return 1
        clusters[match.group(1)][match.group(2)] = (master, x, y)

    # A spare cell is in use once any pin leaves its cluster's tie nets
    def in_use(name):
        cluster = CLUSTER.match(name).group(1)
        return any(net is not None and not net.startswith(cluster + "_tie") for _, net in pins.get(name, []))

    rows = []
    used_total = 0
    for cluster in sorted(clusters, key=lambda name: int(name.split("_")[1])):
        members = clusters[cluster]
        xs = [x for _, x, _ in members.values()]
        ys = [y for _, _, y in members.values()]
        free = sorted(kind for kind in members if not in_use(f"{cluster}_{kind}"))
        used = sorted(kind for kind in members if in_use(f"{cluster}_{kind}"))
        used_total += len(used)
        rows.append([cluster, f"{min(xs) / units:.2f}", f"{min(ys) / units:.2f}",
                     ", ".join(free) or "none", ", ".join(used) or "none"])

    header = ["Cluster", "x (um)", "y (um)", "Free cells", "In use"]
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [args.title, "=" * len(args.title), "",
             f"Spare clusters of the top, {len(clusters)} clusters and {len(cells)} cells, of which "
             f"{used_total} are in use. Each place is the lower left corner of the box around the cluster's "
             "cell origins, in the top's coordinates. Every spare cell is fixed, and its inputs sit "
             "on its cluster's tie net until a metal change connects it. This file is written by "
             f"``flow/spare_table.py`` from {args.source}.", "", rule,
             "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"FIGURE spare_clusters {len(clusters)}")
    print(f"FIGURE spare_cells {len(cells)}")
    print(f"FIGURE spare_cells_in_use {used_total}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
