#!/usr/bin/env python3
"""Table of the worst flat setup and hold slack for each pair of clk_s, clk_h and clk_q."""
import argparse
import sys
import textwrap

CLOCKS = ("clk_s", "clk_h", "clk_q")
CHECKS = ("setup", "hold")

# Known pairs without a timed path
NO_PATH = {
    ("clk_q", "clk_s"): ("No clk_q register feeds a clk_s register. The one control that goes that way, "
                         "the arming permit of the sequencer, crosses to clk_h first: the hold-buffer "
                         "controller registers it as the lanes' ctl_arm at clk_h, each lane registers it "
                         "again at clk_h, and only then does the lane's clk_s input stage take it "
                         "(clk_q to clk_h and clk_h to clk_s in the table)."),
}


def read_rows(path, corner):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 5 or words[0] != corner or words[1] not in CLOCKS or words[2] not in CLOCKS \
                    or words[3] not in CHECKS:
                raise ValueError(f"{path} line {number}: unparsed '{line.strip()}'")
            slacks[(words[1], words[2], words[3])] = None if words[4] == "none" else float(words[4])
    for launch in CLOCKS:
        for capture in CLOCKS:
            for check in CHECKS:
                if (launch, capture, check) not in slacks:
                    raise ValueError(f"{path}: no {check} row for {launch} to {capture}")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rows", nargs=2, metavar=("SS_ROWS", "FF_ROWS"), required=True)
    parser.add_argument("--stage", choices=("placed", "final"), required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--source", default="the layouts in the build folder")
    parser.add_argument("--grade", choices=("1200", "1400"), default="1200")
    args = parser.parse_args()

    corners = ("SS", "FF")
    try:
        slacks = {corner: read_rows(path, corner) for corner, path in zip(corners, args.rows)}
    except (OSError, ValueError) as error:
        print(f"CHECK FAIL: {error}")
        return 1

    def cell(corner, launch, capture, check):
        value = slacks[corner][(launch, capture, check)]
        return "no path" if value is None else f"{value:.1f}"

    header = ["Launch", "Capture", "Setup SS (ps)", "Hold SS (ps)", "Setup FF (ps)", "Hold FF (ps)"]
    body = []
    for launch in CLOCKS:
        for capture in CLOCKS:
            body.append([launch, capture] + [cell(corner, launch, capture, check)
                                             for corner in corners for check in CHECKS])
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip()

    if args.stage == "final":
        basis = ("the routed netlists of the top and the lane, with the extracted parasitics of each "
                 "and propagated clocks, under the top's functional hand-off constraints, in which the "
                 "port budgets count from the top's own reference registers.")
    else:
        basis = ("the placed netlists of the top and the lane, with parasitics estimated from placement "
                 "and ideal clocks, so the hold figures and those between clocks are provisional until "
                 "the clock tree is built.")
    title = "Slack by clock pair" + (", 1.4 GHz grade" if args.grade == "1400" else "")
    clocking = {"1200": "clk_s at 1.2 GHz (833.333 ps), clk_h at 600 MHz and clk_q at 300 MHz",
                "1400": "clk_s at 1.4 GHz (714.286 ps), clk_h at 700 MHz and clk_q at 350 MHz"}[args.grade]
    paragraph = ("Worst setup and hold slack between the core clocks, with " + clocking + ", "
                 "from flat timing of the top with "
                 "all eight lanes linked in. The figures "
                 "come from " + basis + " Each corner is timed in a session of its own, and every path "
                 "that the constraints time between the two clocks counts, port paths included. "
                 "This file is written by ``make slack-table-doc`` from " + args.source + ".")
    text = [title, "=" * len(title), ""] + textwrap.wrap(paragraph, 92, break_on_hyphens=False) + ["", rule, line(header), rule]
    table_start = len(text) - 3
    text += [line(row) for row in body]
    text += [rule, ""]

    # Pairs with no timed path, and the way data goes between them instead
    unjoined = [(launch, capture) for launch in CLOCKS for capture in CLOCKS
                if all(slacks[corner][(launch, capture, check)] is None for corner in corners for check in CHECKS)]
    for launch, capture in unjoined:
        reason = NO_PATH.get((launch, capture), "No path that the constraints time joins them.")
        note = f"{launch} to {capture}: no timed path joins the two clocks. {reason}"
        text += textwrap.wrap(note, 92) + [""]
    try:
        with open(args.output, "w") as handle:
            handle.write("\n".join(text))
    except OSError as error:
        print(f"CHECK FAIL: {error}")
        return 1
    print("\n".join(text[table_start:]))

    negative = [f"{corner} {launch}->{capture} {check} {value:.1f} ps"
                for corner in corners for (launch, capture, check), value in sorted(slacks[corner].items())
                if value is not None and value < 0]
    for corner in corners:
        for check in CHECKS:
            values = [value for (launch, capture, name), value in slacks[corner].items()
                      if name == check and value is not None]
            if values:
                print(f"FIGURE flat_{check}_slack_{corner}_ps {min(values):.1f}")
    if negative:
        print("CHECK FAIL: negative slack: " + ", ".join(negative))
        return 1
    print("CHECK PASS: no negative slack between clk_s, clk_h and clk_q")
    return 0


if __name__ == "__main__":
    sys.exit(main())
