#!/usr/bin/env python3
"""Worst paths by module, from OpenSTA's report_checks -format json."""

import collections
import json
import sys


def module_of(instance, depth):
    parts = instance.split("/")[:-1]
    return "/".join(parts[:depth]) or "(top)"


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: timing_modules.py PATHS.json [DEPTH]")
    depth = int(sys.argv[2]) if len(sys.argv) > 2 else 2
    with open(sys.argv[1]) as handle:
        checks = json.load(handle)["checks"]
    if not checks:
        sys.exit("timing_modules.py: no paths in " + sys.argv[1])

    print(f"{'slack ps':>9}  {'start':<48} {'end':<48} {'cells':>5} {'bufs':>4}  logic by module (ps)")
    for check in checks:
        slack = check["slack"] * 1e12
        steps = collections.OrderedDict()
        previous = None
        for point in check["source_path"]:
            arrival = point["arrival"] * 1e12
            if previous is not None and point.get("instance"):
                module = module_of(point["instance"], depth)
                steps[module] = steps.get(module, 0.0) + arrival - previous
            previous = arrival
        split = ", ".join(f"{module} {delay:.0f}" for module, delay in steps.items())

        # Count the cells between launch and capture, and the repair buffers among them
        cells = []
        for point in check["source_path"][1:-1]:
            instance = point.get("instance")
            if instance and (not cells or cells[-1] != instance):
                cells.append(instance)
        buffers = sum(1 for name in cells if name.split("/")[-1].startswith(("place", "rebuffer", "split", "wire")))
        start = check["startpoint"].rsplit("/", 1)[0]
        end = check["endpoint"].rsplit("/", 1)[0]
        print(f"{slack:9.1f}  {start:<48} {end:<48} {len(cells):5d} {buffers:4d}  {split}")


if __name__ == "__main__":
    main()
