#!/usr/bin/env python3
# Spare cell pitch

import argparse
import gzip
import math
import os
import re
import sys
from pathlib import Path

# kinds: name, cell, Liberty group, output pin, input pin, grid step in dense pitches
KINDS = [
    ("inv1", "INVx1", "INVBUF", "Y", "A", 1),
    ("nand2", "NAND2x1", "SIMPLE", "Y", "A", 1),
    ("nor2", "NOR2x1", "SIMPLE", "Y", "A", 1),
    ("inv3", "INVx3", "INVBUF", "Y", "A", 2),
    ("buf2", "BUFx2", "INVBUF", "Y", "A", 2),
    ("buf4", "BUFx4f", "INVBUF", "Y", "A", 2),
    ("aoi21", "AOI21x1", "AO", "Y", "A1", 2),
    ("oai21", "OAI21x1", "OA", "Y", "A1", 2),
    ("xor2", "XOR2x2", "SIMPLE", "Y", "A", 2),
    ("xnor2", "XNOR2x2", "SIMPLE", "Y", "A", 2),
    ("sdfh", "SDFHx1", "SEQ", "QN", "CLK", 4),
]
VERSIONS = {"AO": "211120.lib.gz", "INVBUF": "220122.lib.gz", "OA": "211120.lib.gz",
            "SIMPLE": "211120.lib.gz", "SEQ": "220123.lib"}

# The flow's estimate for signal wires (kohm/um and fF/um), the kit's set_wire_rc -signal
WIRE_RESISTANCE = 3.23151e-02
WIRE_CAPACITANCE = 1.73323e-01


def read_cell(path, cell):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as file:
        text = file.read()
    start = text.find(f"cell ({cell}_ASAP7_75t_L)")
    if start < 0:
        sys.exit(f"pitch: {cell} not found in {path}")
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[start:index]
    sys.exit(f"pitch: {cell} in {path} does not close")


def pin_block(cell_text, pin):
    match = re.search(r"pin \(%s\) \{" % re.escape(pin), cell_text)
    if not match:
        sys.exit(f"pitch: pin {pin} not found")
    depth = 0
    for index in range(match.end() - 1, len(cell_text)):
        depth += {"{": 1, "}": -1}.get(cell_text[index], 0)
        if depth == 0:
            return cell_text[match.start():index]
    sys.exit(f"pitch: pin {pin} does not close")


def tables(pin_text, related):
    found = []
    for timing in re.finditer(r"timing \(\) \{(.*?)\n        \}\n      \}", pin_text, re.S):
        body = timing.group(1)
        if f'related_pin : "{related}"' not in body:
            continue
        for kind in ("cell_rise", "cell_fall"):
            table = re.search(kind + r" \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);"
                              r"\s*values \((.*?)\);", body, re.S)
            if table:
                slews = [float(value) for value in table.group(1).split(",")]
                loads = [float(value) for value in table.group(2).split(",")]
                rows = [[float(value) for value in row.split(",")]
                        for row in re.findall(r"\"([^\"]+)\"", table.group(3))]
                found.append((slews, loads, rows))
    if not found:
        sys.exit(f"pitch: no delay table from {related}")
    return found


def interpolate(table, slew, load):
    slews, loads, rows = table

    def bracket(axis, value):
        for index in range(len(axis) - 2):
            if value <= axis[index + 1]:
                return index
        return len(axis) - 2

    i = bracket(slews, slew)
    j = bracket(loads, load)
    ts = (slew - slews[i]) / (slews[i + 1] - slews[i])
    tl = (load - loads[j]) / (loads[j + 1] - loads[j])
    low = rows[i][j] + tl * (rows[i][j + 1] - rows[i][j])
    high = rows[i + 1][j] + tl * (rows[i + 1][j + 1] - rows[i + 1][j])
    return low + ts * (high - low)


def input_capacitance(cell_text, pin):
    match = re.search(r"\n\s*capacitance : ([0-9.]+);", pin_block(cell_text, pin))
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slew", type=float, default=20.0, help="input transition, ps")
    parser.add_argument("--budget", type=float, default=20.0, help="delay of a dense kind, ps")
    parser.add_argument("--libs", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                     "platforms/asap7/lib/NLDM"))
    options = parser.parse_args()
    libs = Path(options.libs)

    # the load at the far end: the input of a NAND2x1
    load_pin = input_capacitance(read_cell(libs / "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz", "NAND2x1"), "A")
    print(f"pitch: SS, LVT, input transition {options.slew:.0f} ps, load pin {load_pin:.3f} fF, "
          f"wire {WIRE_RESISTANCE * 1000:.1f} ohm/um and {WIRE_CAPACITANCE:.3f} fF/um")

    # The delay of a connection is what its wire adds to the spare's delay into the load pin
    # alone: the driver's slope times the wire's capacitance, and the wire's own Elmore
    # delay. The cell's intrinsic delay is there at any distance, so it doesn't set a pitch.
    def delay(arcs, length):
        load = load_pin + WIRE_CAPACITANCE * length
        added = max(interpolate(table, options.slew, load) - interpolate(table, options.slew, load_pin)
                    for table in arcs)
        wire = WIRE_RESISTANCE * length * (WIRE_CAPACITANCE * length / 2 + load_pin)
        return added + wire

    # The longest connection that keeps each dense kind within the budget sets the pitch,
    # since every point of a square grid lies within one pitch (Manhattan) of an island.
    results = []
    for name, cell, group, output, related, step in KINDS:
        path = libs / f"asap7sc7p5t_{group}_LVT_SS_nldm_{VERSIONS[group]}"
        arcs = tables(pin_block(read_cell(path, cell), output), related)
        length = 0.0
        while delay(arcs, length + 0.1) <= options.budget:
            length += 0.1
        results.append((name, cell, step, arcs, length))
    # Keep 2 um of the reach for the island's own width and for legalization, which moved
    # an inverter spare 0.2 um past a 20 um grid's reach on a trial placement.
    dense = min(length for name, cell, step, arcs, length in results if step == 1)
    pitch = math.floor(dense) - 2
    print(f"pitch: dense reach {dense:.1f} um, grid pitch {pitch} um")
    print(f"{'kind':6} {'cell':9} {'reach':>12} {'pitch':>6} {'delay at pitch':>15}")
    for name, cell, step, arcs, length in results:
        print(f"{name:6} {cell:9} {length:9.1f} um {step * pitch:3d} um {delay(arcs, step * pitch):12.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
