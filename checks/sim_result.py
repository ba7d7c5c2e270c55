#!/usr/bin/env python3
"""Judge a simulation log by its closing line and its FIGURE lines."""
import re
import sys


def main():
    if len(sys.argv) < 3:
        print("usage: sim_result.py LOG CLOSING_LINE [NAME<=LIMIT ...]")
        return 2
    log, closing = sys.argv[1], sys.argv[2]
    try:
        with open(log) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        print(f"CHECK FAIL: cannot read {log}: {error}")
        return 1

    # The simulator may close with a line of its own after $finish
    text = [line for line in lines if line.strip() and not re.match(r"^\s*Time:", line)]
    if not text or text[-1].strip() != closing:
        last = text[-1] if text else "(empty log)"
        print(f"CHECK FAIL: {log} does not close with '{closing}', but with '{last}'")
        return 1

    figures = {}
    for line in text:
        match = re.match(r"^FIGURE (\S+) (.*)$", line)
        if match:
            try:
                figures[match.group(1)] = float(match.group(2))
            except ValueError:
                print(f"CHECK FAIL: unparsed figure line '{line}'")
                return 1

    failed = False
    for rule in sys.argv[3:]:
        match = re.match(r"^(\w+)<=([-0-9.eE+]+)$", rule)
        if not match:
            print(f"CHECK FAIL: unparsed limit '{rule}'")
            return 1
        name, limit = match.group(1), float(match.group(2))
        if name not in figures:
            print(f"CHECK FAIL: no figure {name} in {log}")
            failed = True
        elif figures[name] > limit:
            print(f"CHECK FAIL: {name} {figures[name]:g} over the limit of {limit:g}")
            failed = True
        else:
            print(f"CHECK PASS: {name} {figures[name]:g} (limit {limit:g})")
    if failed:
        return 1
    print(f"CHECK PASS: {closing}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
