#!/usr/bin/env python3
"""Setup paths by class: clock arrivals, clock-to-output, logic and wire."""
import collections
import json
import re
import sys

BUDGET_PS = 820.0


def group(pin):
    return re.sub(r"\[\d+\]", "[*]", pin.split("$")[0].rsplit("/", 1)[0])


def terms(check):
    path = check["source_path"]
    output = next(index for index, point in enumerate(path) if point["pin"] == check["startpoint"])
    clock_pin = check["source_clock_path"][-1]["arrival"]
    cells = wires = 0.0
    for before, after in zip(path[output:], path[output + 1:]):
        step = after["arrival"] - before["arrival"]
        if before["instance"] == after["instance"]:
            cells += step
        else:
            wires += step
    launch = check["source_clock_path"][-1]["arrival"]
    capture = check["target_clock_path"][-1]["arrival"]
    return {
        "slack": check["slack"] * 1e12,
        "launch": launch * 1e12,
        "capture": capture * 1e12,
        "skew": (launch - capture) * 1e12,
        "clock_to_output": (path[output]["arrival"] - clock_pin) * 1e12,
        "logic": cells * 1e12,
        "wire": wires * 1e12,
    }


def main():
    checks = json.load(open(sys.argv[1]))["checks"]
    rows = []
    for check in checks:
        if check["slack"] >= 0 or not check.get("source_clock_path") or not check.get("target_clock_path"):
            continue
        # Register-to-register paths only, since a port's budget is not a clock arrival
        if check["path_group"] != "clk_core" or "/" not in check["endpoint"] or "/" not in check["startpoint"]:
            continue
        row = terms(check)
        row["pair"] = (group(check["startpoint"]), group(check["endpoint"]))
        rows.append(row)
    print(f"failing clk_core setup endpoints: {len(rows)}")
    if not rows:
        return
    keys = ["slack", "launch", "capture", "skew", "clock_to_output", "logic", "wire"]
    print("group of start and end".ljust(96) + "".join(k.rjust(9) for k in ["count"] + keys))
    pairs = collections.defaultdict(list)
    for row in rows:
        pairs[row["pair"]].append(row)
    for pair, members in sorted(pairs.items(), key=lambda item: min(r["slack"] for r in item[1])):
        means = [sum(r[k] for r in members) / len(members) for k in keys]
        means[0] = min(r["slack"] for r in members)
        label = f"{pair[0]} -> {pair[1]}"[:95].ljust(96)
        print(label + f"{len(members):9d}" + "".join(f"{value:9.1f}" for value in means))
    over_budget = sum(1 for r in rows if r["logic"] + r["wire"] > BUDGET_PS)
    late_launch = sum(1 for r in rows if r["skew"] > 30.0)
    print(f"logic and wire over {BUDGET_PS:.0f} ps: {over_budget} of {len(rows)}")
    print(f"launch more than 30 ps after capture: {late_launch} of {len(rows)}")
    print("slack is the group's worst, the other columns its means (ps)")


if __name__ == "__main__":
    main()
