#!/usr/bin/env python3
"""Lane view checks"""

import argparse
import os
import re
import sys


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"check_views.py: {path} is missing")
    with open(path) as handle:
        return handle.read()


def group_body(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    sys.exit("check_views.py: unbalanced braces")


def read_liberty(path):
    text = read(path)
    library = re.search(r"^library\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M)
    cell = re.search(r"\bcell\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
    view = {"library": library[1] if library else None, "cell": cell[1] if cell else None,
            "pins": {}, "clock_out": {}, "tree": {}, "max_transition": {}}
    for match in re.finditer(r"\bpin\s*\(\s*\"([^\"]+)\"\s*\)", text):
        body = group_body(text, match.start())
        name = match[1]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        view["pins"][name] = direction[1] if direction else None
        limit = re.search(r"^\s*max_transition\s*:\s*([-\d.]+)\s*;", body, re.M)
        view["max_transition"][name] = float(limit[1]) if limit else None

        # Slowest clock-to-output and clock tree path at the smallest load
        for arc in re.finditer(r"timing\s*\(\s*\)", body):
            arc_body = group_body(body, arc.start())
            kind = re.search(r"timing_type\s*:\s*(\w+)", arc_body)
            values = [float(first) for first in re.findall(
                r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"\s*([-\d.]+)", arc_body)]
            if not kind or not values:
                continue
            if kind[1] in ("rising_edge", "falling_edge"):
                view["clock_out"][name] = max(view["clock_out"].get(name, values[0]), *values)
            elif kind[1] == "max_clock_tree_path":
                view["tree"][name] = max(values)
    return view


def read_lef(path):
    text = read(path)
    macro = re.search(r"^MACRO\s+(\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", match[2])
        use = re.search(r"USE\s+(\w+)", match[2])
        pins[match[1].replace("\\", "")] = (direction[1].lower() if direction else None,
                                            use[1].upper() if use else "SIGNAL")
    return {"macro": macro[1] if macro else None,
            "size": (float(size[1]), float(size[2])) if size else None, "pins": pins}


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, passed, text):
        print(f"{'pass' if passed else 'FAIL'}  {text}", flush=True)
        self.failed += not passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder with fdts_lane.lef and fdts_lane_CORNER.lib")
    parser.add_argument("--odb", required=True, help="the database that the views were written from")
    parser.add_argument("--corners", default="fast typ slow", help="corners from fastest to slowest")
    parser.add_argument("--config", default="flow/lane/config.mk", help="flow settings that give DIE_AREA")
    parser.add_argument("--cell", default="fdts_lane")
    parser.add_argument("--die-area", help="the die as x0 y0 x1 y1 in um, where the flow settings compute it")
    parser.add_argument("--limits", required=True,
                        help="the plan's input transition limit L per corner, as corner:ps pairs")
    arguments = parser.parse_args()
    report = Report()
    corners = arguments.corners.split()
    built = os.path.getmtime(arguments.odb) if os.path.isfile(arguments.odb) else None
    report.check(built is not None, f"database {arguments.odb} exists")

    # Abstract
    lef_path = os.path.join(arguments.views, f"{arguments.cell}.lef")
    lef = read_lef(lef_path)
    if arguments.die_area:
        found = re.match(r"\s*([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*$", arguments.die_area)
        report.check(found is not None, f"die area '{arguments.die_area}' given as four numbers")
    else:
        found = re.search(r"^export DIE_AREA\s*=\s*([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)",
                          open(arguments.config).read(), re.M)
        report.check(found is not None, f"DIE_AREA in {arguments.config}")
    width, height = (float(found.group(3)) - float(found.group(1)), float(found.group(4)) - float(found.group(2))) if found else (0, 0)
    report.check(lef["macro"] == arguments.cell, f"LEF macro is {lef['macro']}")
    report.check(lef["size"] is not None and abs(lef["size"][0] - width) < 0.001 and abs(lef["size"][1] - height) < 0.001,
                 f"LEF size {lef['size']} matches the die {width} x {height}")
    report.check(built is not None and os.path.getmtime(lef_path) >= built, "LEF is newer than the database")
    signal_pins = {name: direction for name, (direction, use) in lef["pins"].items() if use not in ("POWER", "GROUND")}

    # Liberty view of each corner
    views = {}
    for corner in corners:
        path = os.path.join(arguments.views, f"{arguments.cell}_{corner}.lib")
        view = views[corner] = read_liberty(path)
        report.check(built is not None and os.path.getmtime(path) >= built, f"{corner}: Liberty is newer than the database")
        report.check(view["library"] == f"{arguments.cell}_{corner}" and view["cell"] == arguments.cell,
                     f"{corner}: library {view['library']}, cell {view['cell']}")
        pins = {name: direction for name, direction in view["pins"].items() if name not in ("VDD", "VSS")}
        differ = sorted(name for name in set(pins) | set(signal_pins) if pins.get(name) != signal_pins.get(name))
        report.check(not differ, f"{corner}: {len(pins)} pins with the LEF's names and directions {differ[:6]}")
        report.check(bool(view["clock_out"]) and bool(view["tree"]),
                     f"{corner}: {len(view['clock_out'])} clocked outputs, clock tree paths on {sorted(view['tree'])}")

    # Every non-clock input pin carries the plan's limit L of its corner; the
    # clock pins, which have tree paths in the view, carry none
    plan = dict((pair.split(":")[0], float(pair.split(":")[1])) for pair in arguments.limits.split())
    limits = {}
    for corner in corners:
        path = os.path.join(arguments.views, f"{arguments.cell}_{corner}_input_transition.txt")
        found = re.search(r"^limit\s+([\d.]+)\s*$", read(path), re.M)
        report.check(found is not None and corner in plan and abs(float(found[1]) - plan[corner]) < 0.05,
                     f"{corner}: input transition limit in {path} is the plan's {plan.get(corner)} ps")
        limits[corner] = float(found[1]) if found else None
        clocks = set(views[corner]["tree"])
        inputs = sorted(name for name, direction in views[corner]["pins"].items()
                        if direction == "input" and name not in clocks)
        wrong = [name for name in inputs if limits[corner] is None
                 or views[corner]["max_transition"].get(name) is None
                 or abs(views[corner]["max_transition"][name] - limits[corner]) > 0.05]
        report.check(inputs and not wrong,
                     f"{corner}: max_transition {limits[corner]} ps on {len(inputs) - len(wrong)} of {len(inputs)} non-clock input pins {wrong[:6]}")
        limited_clocks = sorted(name for name in clocks if views[corner]["max_transition"].get(name) is not None)
        report.check(clocks and not limited_clocks,
                     f"{corner}: no limit on the {len(clocks)} clock pins {limited_clocks[:4]}")
    for faster, slower in zip(corners, corners[1:]):
        report.check(None not in (limits[faster], limits[slower]) and limits[faster] < limits[slower],
                     f"input transition limit at {faster} ({limits[faster]} ps) below {slower} ({limits[slower]} ps)")

    # A view written with several corners loaded carries the slow corner's
    # delays, so each corner must be faster than the next slower one
    for faster, slower in zip(corners, corners[1:]):
        outputs = sorted(set(views[faster]["clock_out"]) & set(views[slower]["clock_out"]))
        reversed_outputs = [name for name in outputs if views[faster]["clock_out"][name] >= views[slower]["clock_out"][name]]
        report.check(outputs and not reversed_outputs,
                     f"clock to output at {faster} below {slower} on {len(outputs) - len(reversed_outputs)} of {len(outputs)} outputs {reversed_outputs[:4]}")
        for clock in sorted(set(views[faster]["tree"]) | set(views[slower]["tree"])):
            fast_tree = views[faster]["tree"].get(clock)
            slow_tree = views[slower]["tree"].get(clock)

            # A clock that only passes through to a block pin (the top's lane
            # clocks) has a tree path of a bare wire, well under 1 ps
            if fast_tree is not None and slow_tree is not None and max(fast_tree, slow_tree) < 1.0:
                print(f"      {clock} tree path under 1 ps at {faster} and {slower}: a wire to a block pin, not compared")
                continue
            report.check(fast_tree is not None and slow_tree is not None and fast_tree < slow_tree,
                         f"{clock} tree path at {faster} ({fast_tree} ps) below {slower} ({slow_tree} ps)")

    print(f"check_views: {report.failed} failed", flush=True)
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
