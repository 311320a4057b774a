#!/usr/bin/env python3
"""Pin table from a LEF abstract"""

import argparse
import re
import sys
import textwrap
from pathlib import Path

from flat_timing import git_commit, shown

EDGES = (("west", "y"), ("north", "x"), ("east", "y"), ("south", "x"))
TOLERANCE = 0.0005
STEP_RATIO = 1.25


def read_lef(path):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO\s+(\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    if not macro or not size:
        raise SystemExit(f"pin_table.py: {path} has no MACRO with a SIZE")
    pins = []
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match[1].replace("\\", ""), match[2]
        use = re.search(r"USE\s+(\w+)", body)
        if use and use[1].upper() in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        shapes = re.findall(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)
        if len(shapes) != 1:
            raise SystemExit(f"pin_table.py: pin {name} has {len(shapes)} shapes, one expected")
        layer, *corners = shapes[0]
        pins.append({"name": name, "direction": direction[1].lower() if direction else "",
                     "layer": layer, "rect": [float(value) for value in corners]})
    return macro[1], float(size[1]), float(size[2]), pins


def place(pin, width, height):
    """The edge a pin touches and its centre along that edge."""
    left, bottom, right, top = pin["rect"]
    touches = {"west": left <= TOLERANCE, "east": right >= width - TOLERANCE,
               "south": bottom <= TOLERANCE, "north": top >= height - TOLERANCE}
    edges = [edge for edge, touching in touches.items() if touching]
    if len(edges) != 1:
        raise SystemExit(f"pin_table.py: pin {pin['name']} touches {edges or 'no edge'}")
    edge = edges[0]
    position = (left + right) / 2 if edge in ("north", "south") else (bottom + top) / 2
    return edge, round(position, 4)


def runs(bits):
    """Split (bit, position) pairs, sorted by bit, into runs of consecutive bits that follow one
    another along the edge. A step more than 1.25 times another leaves room for a pin between,
    so the run ends there."""
    groups = []
    for bit, position in bits:
        group = groups[-1] if groups else None
        if group and bit == group[-1][0] + 1:
            steps = [later[1] - earlier[1] for earlier, later in zip(group, group[1:])]
            steps.append(position - group[-1][1])
            sizes = [abs(step) for step in steps]
            if min(sizes) > TOLERANCE and len({step > 0 for step in steps}) == 1 \
                    and max(sizes) <= STEP_RATIO * min(sizes):
                group.append((bit, position))
                continue
        groups.append([(bit, position)])
    return groups


def step_text(group):
    steps = [later[1] - earlier[1] for earlier, later in zip(group, group[1:])]
    low, high = min(steps, key=abs), max(steps, key=abs)
    if abs(high - low) <= TOLERANCE:
        return f"{low:+.3f}"
    return f"{low:+.3f} to {high:+.3f}"


def rows_of(pins, width, height):
    buses = {}
    for pin in pins:
        edge, position = place(pin, width, height)
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        base, bit = (match[1], int(match[2])) if match else (pin["name"], None)
        buses.setdefault((edge, base, pin["layer"], pin["direction"]), []).append((bit, position))
    rows = {edge: [] for edge, _ in EDGES}
    for (edge, base, layer, direction), bits in buses.items():
        if bits[0][0] is None:
            rows[edge].append((bits[0][1], f"``{base}``", direction, layer, f"{bits[0][1]:.3f}", "", "", 1))
            continue
        for group in runs(sorted(bits)):
            first, last = group[0], group[-1]
            if len(group) == 1:
                name = f"``{base}[{first[0]}]``"
                rows[edge].append((first[1], name, direction, layer, f"{first[1]:.3f}", "", "", 1))
                continue
            name = f"``{base}[{first[0]}:{last[0]}]``"
            rows[edge].append((min(first[1], last[1]), name, direction, layer, f"{first[1]:.3f}",
                               f"{last[1]:.3f}", step_text(group), len(group)))
    return {edge: sorted(found) for edge, found in rows.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract LEF of the level")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    parser.add_argument("--run", help="name of the run for the file's note, such as 'run G' (default: the build folder)")
    arguments = parser.parse_args()

    # Read the abstract and sort its pins by edge
    macro, width, height, pins = read_lef(arguments.lef)
    print(f"pin_table: {len(pins)} signal pins of {macro} ({width} x {height} um) in {arguments.lef}", flush=True)
    rows = rows_of(pins, width, height)
    source = shown(arguments.lef)
    run = arguments.run or f"``{source.split('/')[1] if source.startswith('build/') else source}``"

    # Write one table per edge
    lines = [f".. Generated by scripts/pin_table.py from {source}. Do not edit.",
             "   Regenerate it with make pin-table (TOP_WORK names the build folder, PIN_RUN the run).", "",
             textwrap.fill(f"Pins of ``{macro}`` ({width:g} x {height:g} um) as the abstract LEF of {run} gives them "
             f"(table generated at commit {git_commit()}). Positions are pin centres in um from the block's "
             "lower left corner, x along the north and south edges and y along the west and east edges. "
             "Consecutive bits of a bus that follow one another along an edge, with no room for another "
             "pin between them, are one row with the positions of the first and last bit and the step "
             "from bit to bit. The pin tracks are not quite uniform, so a step can vary by a track's "
             "rounding, and the LEF gives each pin exactly. The supply pins are left out (see Power).", 78), ""]
    total = 0
    for edge, axis in EDGES:
        if not rows[edge]:
            continue
        count = sum(row[-1] for row in rows[edge])
        total += len(rows[edge])
        lines += [f".. list-table:: {edge.capitalize()} edge, {count} pins, position in {axis}",
                  "   :header-rows: 1", "",
                  "   * - pins", "     - direction", "     - layer", f"     - first {axis}",
                  f"     - last {axis}", "     - step"]
        for _, name, direction, layer, first, last, step, _ in rows[edge]:
            lines += [f"   * - {name}", f"     - {direction}", f"     - {layer}", f"     - {first}",
                      f"     - {last}", f"     - {step}"]
        lines.append("")
        print(f"pin_table: {edge} edge, {count} pins in {len(rows[edge])} rows", flush=True)
    Path(arguments.out).write_text("\n".join(lines))
    print(f"pin_table: {total} rows written to {arguments.out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
