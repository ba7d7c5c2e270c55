#!/usr/bin/env python3
"""Sign-off power of one level by group of cells, from its cell classes."""
import argparse
import collections
import csv
import json
import os
import re
import sys
import tomllib

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
# Rows of the table: (group, row label, classes)
ROWS = [
    ("clock network", "clock tree cells", ("clock",)),
    ("registers", "scan flops", ("scan",)),
    ("registers", "other registers", ("registers",)),
    ("combinational logic", "synthesized logic", ("logic",)),
    ("combinational logic", "ECO logic", ("eco",)),
    ("combinational logic", "resized and remapped", ("repair_logic",)),
    ("added buffers", "port buffers", ("port",)),
    ("added buffers", "repair buffers", ("repair",)),
    ("added buffers", "rebuffers", ("rebuffer",)),
    ("added buffers", "hold buffers", ("hold",)),
    ("tie cells", "tie cells", ("tie",)),
    ("physical cells", "fill, decaps, taps", ("fill", "decap", "taps")),
    ("macros", "Liberty", ("macros",)),
    ("hardened blocks", "Liberty", ("blocks",)),
]
REGISTER_CLASSES = ("scan", "registers")
BLOCK_NOTE = re.compile(r"each (\S+) counts with the ([\d.]+) mW")
EQUATION_TOLERANCE = 1e-4
REPRODUCTION_TOLERANCE = 0.005
# A register whose data stand still may read a hair more internal power with its clock alone,
# because some of the kit's data arcs carry negative energies; such a share is cut to the total.
CLOCK_SHARE_TOLERANCE = 1e-3


class CheckError(Exception):
    pass


def read_instances(path):
    """Power in watts by instance: internal, switching, leakage, total."""
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise CheckError(f"{path}: unexpected columns {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise CheckError(f"{path}:{number}: unparsed line '{line.strip()[:80]}'")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed line '{line.strip()[:80]}'")
            if fields[0] in power:
                raise CheckError(f"{path}:{number}: instance {fields[0]} is listed twice")
            power[fields[0]] = (fields[1], values)
    if not power:
        raise CheckError(f"{path}: no instances")
    return power


def read_table(path, columns):
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames is None or any(column not in reader.fieldnames for column in columns):
            raise CheckError(f"{path}: columns {reader.fieldnames}, expected {columns}")
        rows = list(reader)
    for number, row in enumerate(rows, 2):
        if any(row[column] in (None, "") for column in columns):
            raise CheckError(f"{path}:{number}: unparsed line")
    return rows


def figure(report, name, path):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise CheckError(f"{path}: no figure {name}")
    return float(value)


def module_of(name):
    """The instance's module below the level's top, or the top itself."""
    return name.split(".")[0] if "." in name else "(top)"


def milliwatts(values):
    return [1e3 * value for value in values]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="the sign-off's power/instances.tsv")
    parser.add_argument("--report", required=True, help="the sign-off's report.json")
    parser.add_argument("--cells", required=True, help="cells.tsv of the cell classes")
    parser.add_argument("--limits", required=True, help="limits file with the fixed power of macros")
    parser.add_argument("--block-report", action="append", default=[], metavar="MASTER=REPORT",
                        help="report.json of a hardened block's own sign-off")
    parser.add_argument("--reproduced", help="instance power of the own run on the sign-off's inputs")
    parser.add_argument("--clock-pins", help="registers' internal power with the clock alone, from the same run")
    parser.add_argument("--level", required=True)
    parser.add_argument("--output", required=True, help="folder for the tables")
    args = parser.parse_args()

    try:
        for path in [args.instances, args.report, args.cells, args.limits] + \
                [path for path in (args.reproduced, args.clock_pins) if path]:
            if not os.path.isfile(path):
                raise CheckError(f"missing file {path}")
        if bool(args.reproduced) != bool(args.clock_pins):
            raise CheckError("the clock-pin split needs both --reproduced and --clock-pins")
        power = read_instances(args.instances)
        with open(args.report) as handle:
            report = json.load(handle)
        power_mw = figure(report, "power_mw", args.report)
        with open(args.limits, "rb") as handle:
            fixed_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
        cells = {row["instance"]: row for row in read_table(args.cells, ["instance", "master", "class"])}

        # Every instance has a class, and the same cell in both
        unclassed = sorted(name for name in power if name not in cells)
        if unclassed:
            raise CheckError(f"{len(unclassed)} instances of the power table have no class: {' '.join(unclassed[:5])}")
        unpowered = sorted(name for name in cells if name not in power)
        if unpowered:
            raise CheckError(f"{len(unpowered)} cells have no power: {' '.join(unpowered[:5])}")
        changed = sorted(name for name, (cell, _) in power.items() if cells[name]["master"] != cell)
        if changed:
            raise CheckError(f"{len(changed)} instances are other cells in the layout: {' '.join(changed[:5])}")

        # Hardened blocks count with their own runs
        block_mw = {}
        for item in args.block_report:
            master, _, path = item.partition("=")
            if not path or not os.path.isfile(path):
                raise CheckError(f"missing block report '{item}'")
            with open(path) as handle:
                block_mw[master] = figure(json.load(handle), "power_mw", path)
        notes = report.get("checks", {}).get("power", {}).get("notes", [])
        for note in notes:
            match = BLOCK_NOTE.search(note)
            if match and match.group(1) in block_mw and abs(float(match.group(2)) - block_mw[match.group(1)]) > 0.0005:
                raise CheckError(f"the sign-off counts {match.group(1)} at {match.group(2)} mW, "
                                 f"its own report says {block_mw[match.group(1)]:.4f}")

        # Sums by row
        sums = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
        instance_total = 0.0
        masters = collections.Counter()
        for name, (cell, values) in power.items():
            key = cells[name]["class"]
            for index in range(4):
                sums[key][index] += values[index]
            instance_total += values[3]
            if key in ("macros", "blocks"):
                masters[key, cell] += 1
        known = {key for _, _, keys in ROWS for key in keys}
        strange = sorted(key for key in sums if key not in known)
        if strange:
            raise CheckError(f"classes without a power group: {' '.join(strange)}")
        missing_blocks = sorted(cell for (key, cell) in masters if key == "blocks" and cell not in block_mw)
        if missing_blocks:
            raise CheckError(f"no report for the blocks {' '.join(missing_blocks)}")

        fixed = sum(count * float(fixed_mw.get(cell, 0.0)) for (key, cell), count in masters.items() if key == "macros")
        blocks = sum(count * block_mw[cell] for (key, cell), count in masters.items() if key == "blocks")
        total_mw = 1e3 * instance_total + fixed + blocks
        if abs(total_mw - power_mw) > EQUATION_TOLERANCE * power_mw:
            raise CheckError(f"instances {1e3 * instance_total:.4f} + fixed macro {fixed:.4f} + blocks {blocks:.4f} "
                             f"= {total_mw:.4f} mW, the sign-off's power_mw is {power_mw:.4f}")

        # Clock pins of the registers, from the own run
        clock_pin_mw = None
        module_registers = collections.Counter()
        module_clock = collections.Counter()
        module_data = collections.Counter()
        if args.reproduced:
            reproduced = read_instances(args.reproduced)
            if set(reproduced) != set(power):
                raise CheckError(f"the own run has {len(reproduced)} instances, the sign-off {len(power)}")
            reproduced_total = sum(values[3] for _, values in reproduced.values())
            deviation = (reproduced_total - instance_total) / instance_total
            if abs(deviation) > REPRODUCTION_TOLERANCE:
                raise CheckError(f"the own run gives {1e3 * reproduced_total:.4f} mW of instances, "
                                 f"the sign-off {1e3 * instance_total:.4f} ({100 * deviation:+.2f}%)")
            rows = read_table(args.clock_pins, ["instance", "clock_pin", "internal_w", "clock_internal_w"])
            registers = {name for name, row in cells.items() if row["class"] in REGISTER_CLASSES}
            listed = {row["instance"] for row in rows}
            if listed != registers:
                raise CheckError(f"the clock-pin table holds {len(listed)} registers, the classes {len(registers)}")
            clock_pins = collections.Counter()
            for row in rows:
                share = float(row["clock_internal_w"])
                internal = float(row["internal_w"])
                if share > internal + CLOCK_SHARE_TOLERANCE * abs(internal) or share < 0:
                    raise CheckError(f"register {row['instance']}: clock share {share} beyond its internal power")
                clock_pins[cells[row["instance"]]["class"]] += 1e3 * min(share, internal)
                module = module_of(row["instance"])
                module_registers[module] += 1
                module_clock[module] += 1e3 * min(share, internal)
                module_data[module] += 1e3 * power[row["instance"]][1][3] - 1e3 * min(share, internal)
            clock_pin_mw = sum(clock_pins.values())
    except (OSError, ValueError, CheckError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"CHECK FAIL: {error}")
        return 1

    # Table
    # The clock pins' share is internal power, which moves from the registers to the clock network.
    table = []
    for group, label, keys in ROWS:
        values = milliwatts([sum(sums[key][index] for key in keys) for index in range(4)])
        if clock_pin_mw is not None and group == "registers":
            share = sum(clock_pins[key] for key in keys)
            values[0] -= share
            values[3] -= share
            label += " without clock pins"
        table.append([group, label] + values)
        if clock_pin_mw is not None and label == "clock tree cells":
            table.append(["clock network", "register clock pins", clock_pin_mw, 0.0, 0.0, clock_pin_mw])
        for (key, cell), count in sorted(masters.items()):
            if key == "macros" and key in keys and cell in fixed_mw:
                table.append([group, f"fixed, {count} x {float(fixed_mw[cell]):g} mW ({cell})", 0.0, 0.0, 0.0,
                              count * float(fixed_mw[cell])])
            if key == "blocks" and key in keys:
                table.append([group, f"own runs, {count} x {block_mw[cell]:.4f} mW ({cell})", 0.0, 0.0, 0.0,
                              count * block_mw[cell]])

    lines = [f"level {args.level}: {args.instances}", f"sign-off power_mw {power_mw:.4f}", ""]
    header = f"{'group':<20} {'row':<44} {'internal':>9} {'switching':>9} {'leakage':>9} {'total_mW':>9} {'share_%':>7}"
    lines.append(header)
    group_totals = collections.Counter()
    for group, label, internal, switching, leakage, total in table:
        group_totals[group] += total
        lines.append(f"{group:<20} {label:<44} {internal:9.4f} {switching:9.4f} {leakage:9.4f} {total:9.4f} "
                     f"{100 * total / power_mw:7.2f}")
    lines.append(f"{'total':<20} {'':<44} {'':>9} {'':>9} {'':>9} {sum(row[5] for row in table):9.4f} "
                 f"{100 * sum(row[5] for row in table) / power_mw:7.2f}")
    lines += ["", "By group"]
    for group in dict.fromkeys(row[0] for row in table):
        lines.append(f"{group:<20} {group_totals[group]:9.4f} mW {100 * group_totals[group] / power_mw:6.2f}%")

    if module_registers:
        lines += ["", "Registers by module: clock pins and the rest of their power (mW)",
                  f"{'module':<24} {'registers':>9} {'clock_pins':>10} {'rest':>9}"]
        for module, clock in sorted(module_clock.items(), key=lambda item: -item[1]):
            lines.append(f"{module:<24} {module_registers[module]:9d} {clock:10.4f} {module_data[module]:9.4f}")
    lines += ["", f"power_mw = instances {1e3 * instance_total:.4f} + fixed macro power {fixed:.4f} "
                  f"+ hardened blocks {blocks:.4f} = {total_mw:.4f} mW (sign-off {power_mw:.4f})"]
    if clock_pin_mw is not None:
        lines.append(f"own run on the sign-off's inputs: instances {1e3 * reproduced_total:.4f} mW "
                     f"({100 * deviation:+.3f}% from the sign-off's table)")
    else:
        lines.append("register clock pins not measured: their internal power stays with the registers")
    comparisons = [("clock_power_mw", ("clock",)), ("sequential_power_mw", REGISTER_CLASSES),
                   ("combinational_power_mw", ("logic", "eco", "repair_logic", "port", "repair", "rebuffer", "hold",
                                               "tie", "fill", "decap", "taps"))]
    for name, keys in comparisons:
        value = report.get("figures", {}).get(name)
        mine = 1e3 * sum(sums[key][3] for key in keys)
        lines.append(f"sign-off {name} {value if value is None else f'{value:.4f}'}, the same cells here {mine:.4f}")

    os.makedirs(args.output, exist_ok=True)
    with open(os.path.join(args.output, "power.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.output, "power.tsv"), "w") as handle:
        handle.write("group\trow\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
        for row in table:
            handle.write("\t".join(row[:2] + [f"{value:.6f}" for value in row[2:]]) + "\n")
    print("\n".join(lines))
    print("")
    print(f"FIGURE power_mw {power_mw:.4f}")
    for group in dict.fromkeys(row[0] for row in table):
        print(f"FIGURE {group.replace(' ', '_')}_mw {group_totals[group]:.4f}")
    print("CHECK PASS: every instance in a group, and the groups add up to power_mw")
    return 0


if __name__ == "__main__":
    sys.exit(main())
