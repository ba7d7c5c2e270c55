#!/usr/bin/env python3
"""Wiring of the metal-only ECO between DEF files.

'splice' puts the wiring of the changed nets, routed in the held session, into the connected
DEF in place of their unrouted entries. 'compare' holds the ECO's DEF to its base: every cell
in the same place, the supply wiring the same, and no net rerouted but the changed ones."""
import argparse
import re
import sys

ENTRY_START = re.compile(r"^\s*-\s+(\S+)")
WIRING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class DefError(Exception):
    pass


def read_sections(path):
    """The lines of a DEF split into the text around its NETS section and that section's entries."""
    with open(path) as handle:
        lines = handle.readlines()
    try:
        start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
        end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    except StopIteration:
        raise DefError(f"{path}: no NETS section")
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = ENTRY_START.match(line)
        if current is None:
            if not match:
                raise DefError(f"{path}: unparsed line in NETS: {line.rstrip()}")
            current = [match.group(1), [line]]
        else:
            current[1].append(line)
        if line.rstrip().endswith(";"):
            name, text = current
            if name in entries:
                raise DefError(f"{path}: net {name} twice in NETS")
            entries[name] = "".join(text)
            order.append(name)
            current = None
    if current is not None:
        raise DefError(f"{path}: NETS ends inside net {current[0]}")
    return lines[:start + 1], order, entries, lines[end:]


def split_entry(text):
    """Connections (sorted) and wiring (as one token string) of a NETS entry."""
    tokens = text.replace(";", " ").split()[2:]
    connections = []
    index = 0
    while index < len(tokens) and tokens[index] != "+":
        if tokens[index] != "(":
            raise DefError(f"unparsed connection in {text[:80]}")
        close = tokens.index(")", index)
        connections.append(" ".join(tokens[index + 1:close]))
        index = close + 1
    wiring = []
    rest = tokens[index:]
    for position, token in enumerate(rest):
        if token == "+" and position + 1 < len(rest) and rest[position + 1] in WIRING_KEYWORDS:
            wiring = rest[position:]
            break
    return sorted(connections), " ".join(wiring)


def section(lines, name):
    """The lines of one section outside NETS, from its header to its END line."""
    start = next((i for i, line in enumerate(lines) if line.startswith(name + " ")), None)
    if start is None:
        raise DefError(f"no {name} section")
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END " + name))
    return lines[start:end + 1]


def components(lines):
    cells = {}
    for line in section(lines, "COMPONENTS")[1:-1]:
        tokens = line.replace(";", " ").split()
        if len(tokens) < 3 or tokens[0] != "-":
            raise DefError(f"unparsed component line: {line.rstrip()}")
        place = None
        for keyword in ("PLACED", "FIXED", "COVER"):
            if keyword in tokens:
                at = tokens.index(keyword)
                place = " ".join(tokens[at:at + 6])
        cells[tokens[1]] = (tokens[2], place)
    return cells


def groups(lines):
    """Members of each group, whose order a DEF reader need not keep."""
    tokens = " ".join(section(lines, "GROUPS")[1:-1]).split(";")
    result = {}
    for statement in tokens:
        words = statement.split()
        if words:
            if words[0] != "-" or len(words) < 2:
                raise DefError(f"unparsed group: {statement.strip()[:80]}")
            result[words[1]] = sorted(words[2:])
    return result


def read_changed(path):
    with open(path) as handle:
        names = [match.group(1) for match in (re.match(r"^  net (\S+)$", line) for line in handle) if match]
    if not names:
        raise DefError(f"{path} lists no changed net")
    return names


def splice(arguments):
    head, order, entries, tail = read_sections(arguments.connected)
    _, _, routed, _ = read_sections(arguments.routed)
    changed = read_changed(arguments.changes)
    for name in changed:
        key = name.replace("[", "\\[").replace("]", "\\]")
        key = key if key in entries else name
        if key not in entries or key not in routed:
            raise DefError(f"changed net {name} is missing from a DEF")
        if split_entry(entries[key])[0] != split_entry(routed[key])[0]:
            raise DefError(f"changed net {name} has other connections in the routed DEF")
        entries[key] = routed[key]
    with open(arguments.output, "w") as out:
        out.writelines(head)
        for name in order:
            out.write(entries[name])
        out.writelines(tail)
    print(f"eco splice: wiring of {len(changed)} changed nets into {arguments.output}")
    return 0


def compare(arguments):
    base_head, _, base_nets, base_tail = read_sections(arguments.base)
    eco_head, _, eco_nets, eco_tail = read_sections(arguments.eco)
    base_lines = base_head + base_tail
    eco_lines = eco_head + eco_tail

    base_cells = components(base_lines)
    eco_cells = components(eco_lines)
    added = sorted(set(eco_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(eco_cells))
    common = sorted(set(base_cells) & set(eco_cells))
    moved = [name for name in common if base_cells[name][1] != eco_cells[name][1]]
    resized = [name for name in common if base_cells[name][0] != eco_cells[name][0]]

    same_sections = {}
    for name in ("DIEAREA", "ROW", "TRACKS"):
        same_sections[name] = [line for line in base_lines if line.startswith(name + " ")] == \
            [line for line in eco_lines if line.startswith(name + " ")]
    for name in ("VIAS", "NONDEFAULTRULES", "REGIONS", "PINS", "BLOCKAGES", "SPECIALNETS"):
        same_sections[name] = section(base_lines, name) == section(eco_lines, name)
    same_sections["GROUPS"] = groups(base_lines) == groups(eco_lines)

    changed = []
    rerouted = []
    for name in sorted(set(base_nets) | set(eco_nets)):
        if name not in base_nets or name not in eco_nets:
            changed.append(name)
            rerouted.append(name)
            continue
        base_pins, base_wiring = split_entry(base_nets[name])
        eco_pins, eco_wiring = split_entry(eco_nets[name])
        if base_pins != eco_pins:
            changed.append(name)
        if base_wiring != eco_wiring:
            rerouted.append(name)
    unchanged_rerouted = sorted(set(rerouted) - set(changed))

    with open(arguments.report, "w") as out:
        out.write(f"cells added: {len(added)}\n")
        out.writelines(f"  added {name}\n" for name in added)
        out.write(f"cells removed: {len(removed)}\n")
        out.writelines(f"  removed {name}\n" for name in removed)
        out.write(f"cells moved: {len(moved)}\n")
        out.writelines(f"  moved {name}\n" for name in moved)
        out.write(f"cells resized: {len(resized)}\n")
        out.writelines(f"  resized {name}\n" for name in resized)
        for name, same in same_sections.items():
            out.write(f"{name.lower()}: {'same' if same else 'DIFFERENT'}\n")
        out.write(f"nets: {len(base_nets)} in the base, {len(eco_nets)} in the ECO\n")
        out.write(f"nets changed: {len(changed)}\n")
        out.write(f"nets rerouted: {len(rerouted)}\n")
        out.writelines(f"  rerouted {name}\n" for name in rerouted)
        out.write(f"unchanged nets rerouted: {len(unchanged_rerouted)}\n")
        out.writelines(f"  unchanged but rerouted {name}\n" for name in unchanged_rerouted)
    faults = len(added) + len(removed) + len(moved) + len(resized) + len(unchanged_rerouted)
    faults += sum(not same for same in same_sections.values())
    print(f"eco wires: {len(changed)} nets changed, {len(rerouted)} rerouted, {len(unchanged_rerouted)} unchanged "
          f"nets rerouted, cells {len(added)} added, {len(removed)} removed, {len(moved)} moved, "
          f"{len(resized)} resized")
    if faults:
        print(f"CHECK FAIL: eco wires, see {arguments.report}")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    spliced = commands.add_parser("splice")
    spliced.add_argument("--connected", required=True)
    spliced.add_argument("--routed", required=True)
    spliced.add_argument("--changes", required=True)
    spliced.add_argument("--output", required=True)
    compared = commands.add_parser("compare")
    compared.add_argument("--base", required=True)
    compared.add_argument("--eco", required=True)
    compared.add_argument("--report", required=True)
    arguments = parser.parse_args()
    try:
        return splice(arguments) if arguments.command == "splice" else compare(arguments)
    except DefError as error:
        print(f"CHECK FAIL: eco wires: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
