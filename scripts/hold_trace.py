#!/usr/bin/env python3
"""Hold rounds of the global-route stage, from the trace of runs/h04-hold-trace.patch"""

import argparse
import statistics
import sys
from collections import Counter

from hold_floor import tcl_words


def pin_kind(endpoint):
    if "/" not in endpoint:
        return "port"
    if "u_sram.u_ram/" in endpoint:
        return "sram"
    return endpoint.rsplit("/", 1)[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("trace", help="hold_trace.txt written by the patched stage")
    args = parser.parse_args()

    # read each round's endpoints and cells
    ends = {}
    cells = {}
    with open(args.trace) as file:
        for number, line in enumerate(file, start=1):
            words = tcl_words(line.strip())
            try:
                if words[0] == "cells":
                    cells.setdefault(int(words[1]), {})[words[2]] = words[3].split()
                else:
                    ends.setdefault(int(words[0]), {})[words[1]] = (float(words[2]), float(words[3]))
            except (IndexError, ValueError):
                sys.exit(f"hold_trace: cannot read line {number} of {args.trace}")
    if 0 not in ends:
        sys.exit(f"hold_trace: {args.trace} holds no first round")

    for round_number in sorted(ends):
        count = sum(len(chosen) for chosen in cells.get(round_number, {}).values())
        kinds = Counter(pin_kind(endpoint) for endpoint in ends[round_number])
        print(f"hold_trace: round {round_number}, {len(ends[round_number])} endpoints, {count} cells, "
              + ", ".join(f"{kind} {number}" for kind, number in kinds.most_common()))

    # split each later round into endpoints seen before and new ones
    seen = set(ends[0])
    for round_number in sorted(ends)[1:]:
        again = [endpoint for endpoint in ends[round_number] if endpoint in seen]
        new = [endpoint for endpoint in ends[round_number] if endpoint not in seen]
        line = f"hold_trace: round {round_number}, {len(again)} seen before"
        if again:
            short = [wanted - slack for slack, wanted in (ends[round_number][e] for e in again)]
            line += f" (short by median {statistics.median(short):.1f} ps, at most {max(short):.1f} ps)"
        line += f", {len(new)} new: " + ", ".join(
            f"{kind} {number}" for kind, number in Counter(pin_kind(e) for e in new).most_common())
        print(line)
        seen.update(ends[round_number])


if __name__ == "__main__":
    main()
