#!/usr/bin/env python3
"""Scan chains of a stitched netlist, traced for the shift simulation."""
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NON_SCAN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)")
TIE = re.compile(r"^TIE(LO|HI)")
SPARE_FLOP = re.compile(r"^spare_\d+_flop$")


class CheckError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = {}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def statements(text):
    tokens = TOKEN.findall(strip_comments(text))
    current = []
    for token in tokens:
        if token == ";":
            yield current
            current = []
        elif token == "endmodule":
            if current:
                raise CheckError(f"unterminated statement before endmodule: {' '.join(current[:8])}")
            yield ["endmodule"]
        else:
            current.append(token)
    if current:
        raise CheckError(f"unterminated statement: {' '.join(current[:8])}")


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def parse_expression(tokens, position):
    """One connection expression: a net, a bit of a bus, a constant or a concatenation."""
    token = tokens[position]
    if token == "{":
        items = []
        position += 1
        while True:
            item, position = parse_expression(tokens, position)
            items.extend(item)
            if tokens[position] == ",":
                position += 1
            elif tokens[position] == "}":
                return items, position + 1
            else:
                raise CheckError(f"unparsed concatenation near '{tokens[position]}'")
    if re.match(r"\d+'", token):
        return [f"const:{token}"], position + 1
    name = name_of(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        if tokens[position + 2] != "]":
            raise CheckError(f"unparsed bit select of {name}")
        name = f"{name}[{tokens[position + 1]}]"
        position += 3
    return [name], position


def parse_netlist(path):
    with open(path) as handle:
        text = handle.read()
    modules = {}
    module = None
    for words in statements(text):
        if not words:
            continue
        head = words[0]
        if head == "module":
            module = Module(name_of(words[1]))
            modules[module.name] = module
        elif head == "endmodule":
            module = None
        elif module is None:
            raise CheckError(f"{path}: statement outside a module: {' '.join(words[:6])}")
        elif head in ("input", "output", "inout", "wire"):
            width = 1
            rest = words[1:]
            if rest and rest[0] == "[":
                width = abs(int(rest[1]) - int(rest[3])) + 1
                rest = rest[5:]
            for token in rest:
                if token == ",":
                    continue
                if head != "wire":
                    module.ports[name_of(token)] = head
                    module.widths[name_of(token)] = width
        elif head == "assign":
            left, position = parse_expression(words, 1)
            if words[position] != "=":
                raise CheckError(f"{path}: unparsed assign {' '.join(words[:8])}")
            right, _ = parse_expression(words, position + 1)
            for target, source in zip(left, right):
                module.aliases[target] = source
        else:
            cell, instance = head, name_of(words[1])
            if words[2] != "(":
                raise CheckError(f"{path}: unparsed statement {' '.join(words[:6])}")
            pins = {}
            position = 3
            while words[position] != ")":
                if words[position] == ",":
                    position += 1
                    continue
                if words[position] != ".":
                    raise CheckError(f"{path}: unparsed connection in {instance}")
                pin = name_of(words[position + 1])
                if words[position + 2] != "(":
                    raise CheckError(f"{path}: unparsed connection {pin} of {instance}")
                if words[position + 3] == ")":
                    position += 4
                    continue
                nets, position = parse_expression(words, position + 3)
                if words[position] != ")":
                    raise CheckError(f"{path}: unparsed connection {pin} of {instance}")
                position += 1
                pins[pin] = nets
            module.instances.append((cell, instance, pins))
    return modules


def read_model_directions(path):
    """Pin directions of the cell and macro models, with ports declared in the header or the body."""
    directions = {}
    with open(path) as handle:
        text = strip_comments(handle.read())
    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:signed)?\s*(?:\[[^\]]*\])?\s*"
                             r"([A-Za-z_][\w$]*(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_][\w$]*)*)")
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*(\(.*?)\bendmodule", text, re.S):
        pins = {}
        for item in declaration.finditer(match.group(2)):
            for pin in item.group(2).split(","):
                pins[pin.strip()] = item.group(1)
        directions[match.group(1)] = pins
    return directions


class Level:
    """Bit-level drivers of one netlist module."""

    def __init__(self, module, directions, widths):
        self.module = module
        self.drivers = {}
        self.flops = []
        self.functional_flops = []
        self.spare_flops = []
        self.cells = {}
        for cell, instance, pins in module.instances:
            self.cells[instance] = (cell, pins)
            if SPARE_FLOP.match(instance):
                self.spare_flops.append(instance)
            elif FLOP.match(cell):
                self.flops.append(instance)
            elif NON_SCAN_FLOP.match(cell):
                self.functional_flops.append(instance)
            cell_pins = directions.get(cell)
            if cell_pins is None:
                raise CheckError(f"no model for cell {cell} ({instance})")
            for pin, nets in pins.items():
                if pin not in cell_pins:
                    raise CheckError(f"{cell} has no pin {pin} ({instance})")
                if cell_pins[pin] != "output":
                    continue
                bus = widths.get(cell, {}).get(pin, 1) > 1
                for bit, net in enumerate(reversed(nets)):
                    self.drivers[self.resolve(net)] = (instance, f"{pin}[{bit}]" if bus else pin)

    def resolve(self, net):
        seen = set()
        while net in self.module.aliases and net not in seen:
            seen.add(net)
            net = self.module.aliases[net]
        return net

    def input_net(self, instance, pin):
        cell, pins = self.cells[instance]
        if pin in pins:
            nets = pins[pin]
            return self.resolve(nets[0])
        match = re.match(r"^(\w+)\[(\d+)\]$", pin)
        if match and match.group(1) in pins:
            nets = pins[match.group(1)]
            return self.resolve(nets[len(nets) - 1 - int(match.group(2))])
        raise CheckError(f"{instance} has no connection on {pin}")


def check_spare_flops(level, label):
    """Spare flops are functional flops outside the chains, with their clock and data tied."""
    for instance in level.spare_flops:
        cell, _ = level.cells[instance]
        if not NON_SCAN_FLOP.match(cell):
            raise CheckError(f"spare flop {instance} is {cell}, not a non-scan flop")
        for pin in ("CLK", "D"):
            driver = level.drivers.get(level.input_net(instance, pin))
            driver_cell = level.cells[driver[0]][0] if driver else None
            if driver_cell is None or not TIE.match(driver_cell):
                raise CheckError(f"spare flop {instance} takes {pin} from "
                                 f"{driver[0] + '/' + driver[1] if driver else 'a port or no driver'}, not a tie cell")
    print(f"{label} functional flops outside the chains: {len(level.spare_flops)} spare, "
          f"{len(level.functional_flops)} other")
    print(f"FIGURE spare_flops {len(level.spare_flops)}")


def trace(level, chain, lane_chains):
    """Flop count and inversions of one chain, from its scan_out port back to its scan_in.

    A lane instance on a top chain counts with the length and inversions of its own chain.
    """
    source = f"scan_in[{chain}]"
    net = level.resolve(f"scan_out[{chain}]")
    flops = 0
    inversions = 0
    members = []
    for _ in range(1000000):
        if net == source:
            return flops, inversions, members
        if net not in level.drivers:
            raise CheckError(f"chain {chain} stops at net {net}, which nothing drives")
        instance, pin = level.drivers[net]
        cell, _ = level.cells[instance]
        if FLOP.match(cell) and pin == "QN":
            flops += 1
            inversions += 1
            members.append(instance)
            net = level.input_net(instance, "SI")
        elif BUFFER.match(cell):
            net = level.input_net(instance, "A")
        elif INVERTER.match(cell):
            inversions += 1
            net = level.input_net(instance, "A")
        elif cell == "marne_lane" and lane_chains is not None and pin.startswith("scan_out["):
            inner = int(pin[len("scan_out["):-1])
            inner_flops, inner_inversions = lane_chains[inner]
            flops += inner_flops
            inversions += inner_inversions
            members.append(f"{instance}/chain {inner}")
            net = level.input_net(instance, f"scan_in[{inner}]")
        else:
            raise CheckError(f"chain {chain} passes {cell} {instance}/{pin}, which no chain may hold")
    raise CheckError(f"chain {chain} loops")


def read_report(path):
    counts = {}
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            match = re.match(r"^chain\s+(\d+)\s+clock\s+(\S+)\s+(\d+) flops\s+(\S+) -> (\S+)$", line.strip())
            if not match:
                raise CheckError(f"{path}: unparsed line '{line.strip()}'")
            counts[int(match.group(1))] = (int(match.group(3)), match.group(2))
    return counts


def physical_model(name):
    return f"module {name} ();\nendmodule\n"


def clock_gate_model(name):
    return "\n".join([
        f"module {name} (GCLK, CLK, ENA, SE);",
        "  output GCLK;",
        "  input CLK;",
        "  input ENA;",
        "  input SE;",
        "  reg enable;",
        "  always @(CLK or ENA or SE)",
        "    if (!CLK)",
        "      enable = ENA | SE;",
        "  assign GCLK = CLK & enable;",
        "endmodule",
        "",
    ])


def chains_of(level, ports, lane_chains, report, label):
    results = {}
    traced = set()
    for chain in ports:
        flops, inversions, members = trace(level, chain, lane_chains)
        results[chain] = (flops, inversions)
        traced.update(members)
        reported = report.get(chain) if report is not None else None
        clock = reported[1] if reported else "-"
        print(f"{label} chain {chain:2d}  clock {clock:6s} {flops:6d} flops  "
              f"{'inverted' if inversions % 2 else 'true'} at scan_out")
        if reported and reported[0] != flops:
            raise CheckError(f"{label} chain {chain}: {flops} flops traced, the chain report gives {reported[0]}")
    return results, traced


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("marne_lane", "marne"), required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="chain report of the flow")
    parser.add_argument("--lane-netlist", help="the lane's netlist, for the top")
    parser.add_argument("--lane-report", help="the lane's chain report, for the top")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--extra-models", required=True, help="models of clock gates and physical cells to write")
    parser.add_argument("--plusargs", required=True, help="plusarg file to write")
    args = parser.parse_args()

    try:
        modules = {}
        for path in [args.netlist] + ([args.lane_netlist] if args.lane_netlist else []):
            modules.update(parse_netlist(path))
        directions = {}
        for path in args.models:
            directions.update(read_model_directions(path))
        if args.level not in modules:
            raise CheckError(f"no module {args.level} in {args.netlist}")

        # Clock gates and physical cells have no model from the Liberty, so they get one here
        used = {cell for module in modules.values() for cell, _, _ in module.instances}
        with open(args.extra_models, "w") as handle:
            handle.write("// Models of cells that the Liberty leaves without one, written by checks/scan_chains.py\n")
            for cell in sorted(used - set(directions) - set(modules)):
                if CLOCK_GATE.match(cell):
                    handle.write(clock_gate_model(cell))
                    directions[cell] = {"GCLK": "output", "CLK": "input", "ENA": "input", "SE": "input"}
                elif PHYSICAL_ONLY.match(cell):
                    handle.write(physical_model(cell))
                    directions[cell] = {}

        lane_chains = None
        chain_lengths = {}
        if args.level == "marne":
            if not (args.lane_netlist and args.lane_report) or "marne_lane" not in modules:
                raise CheckError("the top needs the lane's netlist and chain report")
            lane = modules["marne_lane"]
            directions["marne_lane"] = lane.ports
            widths = {"marne_lane": lane.widths}
            lane_level = Level(lane, directions, widths)
            lane_chains, lane_traced = chains_of(lane_level, range(4), None, read_report(args.lane_report), "lane")
            lane_missed = set(lane_level.flops) - lane_traced
            if lane_missed:
                raise CheckError(f"{len(lane_missed)} lane scan flops on no chain, e.g. {sorted(lane_missed)[0]}")
            top_level = Level(modules["marne"], directions, widths)
            check_spare_flops(top_level, "top")
            report = read_report(args.report)
            own, traced = chains_of(top_level, range(32, 36), None, report, "top")
            through_lanes, _ = chains_of(top_level, range(32), lane_chains, None, "top")
            chain_lengths.update(through_lanes)
            chain_lengths.update(own)
            missed = set(top_level.flops) - traced
        else:
            level = Level(modules["marne_lane"], directions, {})
            check_spare_flops(level, "lane")
            chain_lengths, traced = chains_of(level, range(4), None, read_report(args.report), "lane")
            missed = set(level.flops) - traced
        if missed:
            raise CheckError(f"{len(missed)} scan flops on no chain, e.g. {sorted(missed)[0]}")
    except (OSError, CheckError, IndexError, ValueError) as error:
        print(f"CHECK FAIL: {error}")
        return 1

    with open(args.plusargs, "w") as handle:
        for chain, (flops, inversions) in sorted(chain_lengths.items()):
            handle.write(f"+length_{chain}={flops} +invert_{chain}={inversions % 2}\n")
    longest = max(flops for flops, _ in chain_lengths.values())
    print(f"FIGURE scan_chains {len(chain_lengths)}")
    print(f"FIGURE scan_chain_longest {longest}")
    print(f"CHAINS TRACED: {len(chain_lengths)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
