#!/usr/bin/env python3
"""Hold-cell floor from the hold checks of measure_hold.tcl"""

import argparse
import re
import sys

CLASSES = ("d", "si", "port", "sram", "output")


def tcl_words(line):
    """Split one line of a Tcl list into its words (braces and backslashes)."""
    words = []
    i = 0
    n = len(line)
    while i < n:
        if line[i].isspace():
            i += 1
            continue
        if line[i] == "{":
            depth = 1
            j = i + 1
            while j < n and depth:
                if line[j] == "\\":
                    j += 2
                    continue
                depth += {"{": 1, "}": -1}.get(line[j], 0)
                j += 1
            if depth:
                raise ValueError("unbalanced braces")
            words.append(line[i + 1:j - 1])
            i = j
        else:
            word = []
            while i < n and not line[i].isspace():
                if line[i] == "\\" and i + 1 < n:
                    word.append(line[i + 1])
                    i += 2
                    continue
                word.append(line[i])
                i += 1
            words.append("".join(word))
    return words


def read_cells(path):
    """The delay cells of the global-route stage, as (name, delay at FF in ps)."""
    with open(path) as file:
        text = file.read()
    match = re.search(r"^set hold_cells \{\n(.*?)^\}", text, re.S | re.M)
    if not match:
        raise SystemExit(f"hold_floor: no 'set hold_cells' list in {path}")
    cells = []
    for line in match.group(1).splitlines():
        if not line.strip():
            continue
        parts = line.split()
        if len(parts) != 3:
            raise SystemExit(f"hold_floor: cannot read the cell line '{line.strip()}' in {path}")
        cells.append((parts[0], float(parts[1])))
    if not cells:
        raise SystemExit(f"hold_floor: the hold_cells list of {path} is empty")
    return cells


def cells_for(need, cells):
    """The stage's rule: the fewest cells, smallest last, whose fast delays cover the need."""
    chosen = 0
    while need > 0 and chosen < 4:
        pick = cells[-1][1]
        for _, fast in cells:
            pick = fast
            if fast >= need:
                break
        chosen += 1
        need -= pick
    return chosen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--checks", required=True, help="cause_checks.txt of measure_hold.tcl")
    parser.add_argument("--cells", required=True, help="flow/scripts/hold_buffers.tcl")
    parser.add_argument("--margin", type=float, default=10.0, help="stage margin in ps")
    parser.add_argument("--extra", type=float, default=10.0,
                        help="margin added on port paths and SRAM pins, in ps")
    args = parser.parse_args()

    cells = read_cells(args.cells)
    worst = {}
    with open(args.checks) as file:
        header = file.readline().split()
        if header[:5] != ["scene", "endpoint", "startpoint", "class", "sharing"] or "slack" not in header:
            raise SystemExit(f"hold_floor: {args.checks} has no header of measure_hold.tcl")
        slack_at = header.index("slack")
        lines = 0
        for number, line in enumerate(file, start=2):
            if not line.strip():
                continue
            try:
                words = tcl_words(line)
                if len(words) != len(header):
                    raise ValueError(f"{len(words)} words for {len(header)} columns")
                slack = float(words[slack_at])
            except ValueError as error:
                raise SystemExit(f"hold_floor: line {number} of {args.checks}: {error}")
            klass = words[3]
            if klass not in CLASSES and not klass.startswith("other:"):
                raise SystemExit(f"hold_floor: line {number} of {args.checks}: unknown class {klass}")
            endpoint = words[1]
            if endpoint not in worst or slack < worst[endpoint][0]:
                worst[endpoint] = (slack, klass)
            lines += 1
    if not lines:
        raise SystemExit(f"hold_floor: {args.checks} holds no checks")

    # count the global-route stage's cells on each endpoint under its margin
    ends = {klass: 0 for klass in CLASSES}
    need = {klass: 0 for klass in CLASSES}
    for slack, klass in worst.values():
        ends.setdefault(klass, 0)
        need.setdefault(klass, 0)
        wanted = args.margin + (args.extra if klass in ("port", "sram") else 0.0)
        if slack < wanted:
            ends[klass] += 1
            need[klass] += cells_for(wanted - slack, cells)
    print(f"hold_floor: {lines} checks on {len(worst)} endpoints read from {args.checks}")
    print(f"hold_floor: margin {args.margin:g} ps, {args.margin + args.extra:g} ps on port paths "
          f"and SRAM pins; cells {', '.join(f'{name} {fast:g} ps' for name, fast in cells)}")
    for klass in ends:
        print(f"hold_floor: {klass:6s} {ends[klass]:6d} endpoints under the margin, {need[klass]:6d} cells")
    print(f"hold_floor: floor {sum(need.values())} cells on {sum(ends.values())} endpoints")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except OSError as error:
        sys.exit(f"hold_floor: {error}")
