#!/usr/bin/env python3
"""Power of two runs side by side"""

import argparse
import json
import os
import sys

TAG = "compare"


def log(text):
    print(f"{TAG}: {text}", flush=True)


def load(path):
    try:
        with open(path) as handle:
            summary = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise SystemExit(f"FAIL {path}: {error}")
    for key in ("design", "power_mw", "groups", "units"):
        if key not in summary:
            raise SystemExit(f"FAIL {path} gives no {key}; write it with breakdown.py --json")
    return summary


def change(before, after):
    if before is None or after is None:
        return f"{'':>8} {'':>7}"
    percent = f"{100.0 * (after - before) / before:>+7.1f}" if before > 0.0005 else f"{'':>7}"
    return f"{after - before:>+8.3f} {percent}"


def value(number):
    return f"{number:>8.3f}" if number is not None else f"{'-':>8}"


def side_by_side(title, before, after, order, say, floor=0.0):
    say(f"{title:<34} {'before':>8} {'after':>8} {'change':>8} {'change':>7}")
    say(f"{'':<34} {'mW':>8} {'mW':>8} {'mW':>8} {'%':>7}")
    rest = {"units": 0, "before": 0.0, "after": 0.0}
    for name in order:
        old, new = before.get(name), after.get(name)
        if max(old or 0.0, new or 0.0) < floor:
            rest["units"] += 1
            rest["before"] += old or 0.0
            rest["after"] += new or 0.0
            continue
        say(f"{name[:34]:<34} {value(old)} {value(new)} {change(old, new)}")
    if rest["units"]:
        say(f"{str(rest['units']) + ' more units':<34} {value(rest['before'])} {value(rest['after'])} "
            f"{change(rest['before'], rest['after'])}")


def compare(label, before, after, depths, floor, say):
    say(f"{label}: {before['design']}, {before['run']} against {after['run']}")
    say()

    # Compare the groups
    groups = list(before["groups"]) + [name for name in after["groups"] if name not in before["groups"]]
    rows_before = dict(before["groups"])
    rows_after = dict(after["groups"])
    for row in (rows_before, rows_after):
        row["clock network"] = row.get("clock gates", 0.0) + row.get("clock buffers", 0.0)
    for row, summary in ((rows_before, before), (rows_after, after)):
        row["power_mw of the report"] = summary["power_mw"]
        row["with the block runs"] = summary.get("whole_mw", summary["power_mw"])
    totals = ["power_mw of the report"]
    if before.get("left_out_mw") or after.get("left_out_mw"):
        totals.append("with the block runs")
    side_by_side("group", rows_before, rows_after, groups + ["clock network"] + totals, say)
    say()

    # Compare the units
    for depth in depths:
        old = before["units"].get(str(depth))
        new = after["units"].get(str(depth))
        if old is None or new is None:
            raise SystemExit(f"FAIL {label}: no units of depth {depth} in both runs")
        names = sorted(set(old) | set(new), key=lambda name: (-round(max(old.get(name, 0.0), new.get(name, 0.0)), 6), name))
        side_by_side(f"unit, depth {depth}", old, new, names, say, floor)
        say()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("LABEL", "BEFORE", "AFTER"),
                        help="a label and the --json files of breakdown.py for the two runs")
    parser.add_argument("--depth", action="append", default=[], metavar="LABEL=DEPTHS",
                        help="unit depths of one level, with commas between them; default 1")
    parser.add_argument("--floor", type=float, default=0.005,
                        help="units below this power in both runs share one row, in mW")
    parser.add_argument("--heading", action="append", default=[], help="a line at the head of the file")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    depths = {}
    for item in arguments.depth:
        label, _, values = item.partition("=")
        depths[label] = [int(number) for number in values.split(",")]

    lines = []

    def say(text=""):
        print(text, flush=True)
        lines.append(text)

    for text in arguments.heading:
        say(text)
    if arguments.heading:
        say()
    for label, before_path, after_path in arguments.level:
        log(f"{label}: {before_path} against {after_path}")
        compare(label, load(before_path), load(after_path), depths.get(label, [1]), arguments.floor, say)

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    log(f"wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
