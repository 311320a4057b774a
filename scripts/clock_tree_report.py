#!/usr/bin/env python3
"""Clock insertion and skew across the hierarchy"""

import argparse
import sys
from pathlib import Path

from flat_timing import (LANES, ROOT, CheckError, Session, add_input_arguments, annotation_lines, corner_list,
                         describe_inputs, expect_failure, finish, liberty_files, netlist, number, progress,
                         read_annotation, run_sessions, shown, spef, table)

# Budgets in ps: insertion, skew. The specification's clock-tree budget table
# derives the two clk_core shares: the trunk from the corner to a lane's
# clk_core pin (its skew share is the spread between the lane pins) and the
# lane's own tree from that pin.
BUDGETS = {
    "clk_core": (600.0, 100.0),
    "lane_clk": (350.0, 80.0),
    "lane clk_core": (230.0, 40.0),
    "trunk": (270.0, 30.0),
}

# Lane register gate whose clock the self-test blocks
BLOCKED_GATE = "u_regs/u_config_gate/u_icg"


def read_session(session):
    sources, sinks, entries = {}, [], []
    gates, gated = {}, {}
    annotation = None
    for record in session.records:
        key, values = record[0], record[1:]
        where = f"{session.name}: {' '.join(record)}"
        if key in ("level", "corner"):
            continue
        if key == "annotation":
            annotation = read_annotation(values, where)
        elif key == "source" and len(values) == 3:
            if values[0] in sources:
                raise CheckError(f"{values[0]} has more than one source in {session.name}")
            sources[values[0]] = number(values[2], where)
        elif key == "sink" and len(values) == 5:
            sinks.append((values[0], values[1], values[2], number(values[3], where), values[4]))
        elif key == "entry" and len(values) == 4:
            entries.append((values[0], values[1], number(values[2], where), values[3]))
        elif key == "gate" and len(values) == 2:
            gates[values[0]] = int(number(values[1], where))
        elif key == "gated" and len(values) == 2:
            gated[values[0]] = values[1]
        else:
            raise CheckError(f"unparsed line in {where}")
    for gate, count in gates.items():
        if sum(1 for name in gated.values() if name == gate) != count:
            raise CheckError(f"{session.name}: gate {gate} lists {count} clock pins but not each of them")
    return sources, sinks, (gates, gated), entries, annotation


def spread(times):
    return min(times), max(times), max(times) - min(times)


class Judge:
    def __init__(self, insertion_override, skew_override, trunk_override=None):
        self.insertion_override = insertion_override
        self.skew_override = skew_override
        self.trunk_override = trunk_override
        self.failures = []
        self.rows = []

    def budget(self, name):
        insertion, skew = BUDGETS[name]
        if name == "trunk" and self.trunk_override is not None:
            insertion, skew = self.trunk_override
        if self.insertion_override is not None:
            insertion = self.insertion_override
        if self.skew_override is not None:
            skew = self.skew_override
        return insertion, skew

    def check(self, label, budget, times, sinks):
        insertion, skew = self.budget(budget)
        if not times:
            self.failures.append(f"{label}: the clock reaches no register")
            self.rows.append([label, 0, "-", "-", "-", f"{insertion:.0f}", f"{skew:.0f}", "FAIL"])
            return
        low, high, width = spread(times)
        state = "ok"
        if high > insertion:
            self.failures.append(f"{label}: insertion {high:.1f} ps over {insertion:.0f} ps")
            state = "FAIL"
        if width > skew:
            self.failures.append(f"{label}: skew {width:.1f} ps over {skew:.0f} ps")
            state = "FAIL"
        self.rows.append([label, sinks, f"{low:.1f}", f"{high:.1f}", f"{width:.1f}", f"{insertion:.0f}",
                          f"{skew:.0f}", state])

    def info(self, label, times, sinks):
        if not times:
            self.failures.append(f"{label}: the clock reaches no register")
            self.rows.append([label, 0, "-", "-", "-", "-", "-", "FAIL"])
            return
        low, high, width = spread(times)
        self.rows.append([label, sinks, f"{low:.1f}", f"{high:.1f}", f"{width:.1f}", "-", "-", "info"])


def judge_gates(judge, label, sources, sinks, gating):
    """Registers behind clock gates: each must have its clock's arrival, and each gate must reach one."""
    gates, gated = gating
    for gate, count in sorted(gates.items()):
        if not count:
            judge.failures.append(f"{label}: clock gate {gate} reaches no clock pin")
    arrived = {pin for name, group, kind, time, pin in sinks}
    lost = sorted(pin for pin in gated if pin not in arrived)
    if lost:
        judge.failures.append(f"{label}: {len(lost)} of {len(gated)} clock pins behind clock gates have no "
                              f"clock arrival, such as {lost[0]} behind {gated[lost[0]]}")
    for clock in sorted(sources):
        times = [time - sources[clock] for name, group, kind, time, pin in sinks if name == clock and pin in gated]
        if times:
            used = {gated[pin] for name, group, kind, time, pin in sinks if name == clock and pin in gated}
            judge.info(f"{label} {clock}, behind {len(used)} clock gates", times, len(times))


def judge_lane(judge, corner, sources, sinks):
    for clock, budget in (("clk_core", "lane clk_core"), ("lane_clk", "lane_clk")):
        if clock not in sources:
            judge.failures.append(f"lane {corner}: no source arrival for {clock}")
            continue
        times = [time - sources[clock] for name, group, kind, time, pin in sinks if name == clock]
        judge.check(f"lane {corner} {clock} from the lane pin", budget, times, len(times))


def judge_flat(judge, corner, sources, sinks, entries):
    core = [(group, kind, time - sources["clk_core"]) for name, group, kind, time, pin in sinks if name == "clk_core"]
    judge.check(f"flat {corner} clk_core, every sink", "clk_core", [time for _, _, time in core], len(core))
    top = [time for group, kind, time in core if group == "top" and kind == "register"]
    judge.info(f"flat {corner} clk_core, top registers", top, len(top))
    memories = [time for group, kind, time in core if kind == "sram"]
    judge.info(f"flat {corner} clk_core, SRAM clock pins", memories, len(memories))
    pins = []
    for lane in LANES:
        times = [time for group, kind, time in core if group == lane]
        judge.info(f"flat {corner} clk_core, {lane} registers", times, len(times))
        entry = [time - sources["clk_core"] for name, group, time, pin in entries
                 if name == "clk_core" and group == lane]
        if entry:
            inside = [time - min(entry) for time in times]
            judge.check(f"flat {corner} clk_core, {lane} pin", "trunk", entry, len(entry))
            judge.info(f"flat {corner} clk_core, {lane} inside from its pin", inside, len(inside))
            pins += entry
        else:
            judge.failures.append(f"flat {corner}: no clk_core arrival at the pins inside {lane}")
    # The trunk's skew share is the spread across all four lane pins
    judge.check(f"flat {corner} clk_core, trunk to the four lane pins", "trunk", pins, len(pins))
    for index, lane in enumerate(LANES):
        clock = f"lane_clk{index}"
        if clock not in sources:
            judge.failures.append(f"flat {corner}: no source arrival for {clock}")
            continue
        times = [time - sources[clock] for name, group, kind, time, pin in sinks if name == clock]
        judge.check(f"flat {corner} {clock} from the top port", "lane_clk", times, len(times))
        stray = [pin for name, group, kind, time, pin in sinks if name == clock and group != lane]
        if stray:
            judge.failures.append(f"flat {corner}: {clock} reaches {len(stray)} sinks outside {lane}, such as {stray[0]}")
    if "reg_clk" in sources:
        times = [time - sources["reg_clk"] for name, group, kind, time, pin in sinks if name == "reg_clk"]
        judge.info(f"flat {corner} reg_clk", times, len(times))
    else:
        judge.failures.append(f"flat {corner}: no source arrival for reg_clk")


def clock_tree(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    corners = corner_list(args.corners)
    levels = ("lane", "flat") if args.level == "both" else (args.level,)

    lane_netlist = netlist(args.lane_netlist, out, "fdts_lane")
    top_netlist = netlist(args.top_netlist, out, "fdts_top") if "flat" in levels else None
    sessions = []
    for corner in corners:
        common = {
            "corner": corner,
            "mode": "func",
            "libraries": liberty_files(corner),
            "lane_netlist": lane_netlist,
            "lane_spef": spef(args.lane_spef_dir, corner, "lane", args.no_spef),
            "lane_sdc": str(ROOT / "constraints" / "fdts_lane.sdc"),
            "top_sdc": str(ROOT / "constraints" / "fdts_top.sdc"),
            "block_gate": args.block_gate or "",
        }
        if "flat" in levels:
            common["top_netlist"] = top_netlist
            common["top_spef"] = spef(args.top_spef_dir, corner, "top", args.no_spef)
        for level in levels:
            sessions.append(Session(out, f"{level}_{corner}", "clock_tree.tcl", dict(common, level=level)))

    run_sessions(sessions, args.jobs, args.timeout)

    trunk = None
    if args.trunk_budget is not None or args.trunk_skew_budget is not None:
        trunk = (args.trunk_budget if args.trunk_budget is not None else BUDGETS["trunk"][0],
                 args.trunk_skew_budget if args.trunk_skew_budget is not None else BUDGETS["trunk"][1])
    judge = Judge(args.insertion_budget, args.skew_budget, trunk)
    annotations = []
    for session in sessions:
        if session.error:
            judge.failures.append(f"{session.name}: {session.error}")
            continue
        level, corner = session.name.split("_", 1)
        try:
            sources, sinks, gating, entries, annotation = read_session(session)
            annotations.append((session.name, annotation))
            if level == "lane":
                judge_lane(judge, corner, sources, sinks)
            else:
                judge_flat(judge, corner, sources, sinks, entries)
            judge_gates(judge, f"{level} {corner}", sources, sinks, gating)
        except (CheckError, KeyError) as error:
            judge.failures.append(f"{session.name}: {error}")

    inputs = [("lane netlist", lane_netlist),
              ("lane SPEF", "none, so the tree is timed without wires" if args.no_spef else args.lane_spef_dir)]
    if top_netlist:
        inputs += [("top netlist", top_netlist), ("top SPEF", "none" if args.no_spef else args.top_spef_dir)]
    if args.block_gate:
        inputs.append(("self-test", f"clock through {args.block_gate} disabled"))
    lines = describe_inputs(inputs)
    lines += ["", "Insertion is the latest arrival of the rising clock edge at each register or SRAM clock pin,",
              "counted from the clock's own port. The SDC is read without its port driving cells, whose",
              "delay lies outside the block, and no derate is applied. Clocks are propagated in func mode,",
              "one corner per session. A clock pin is behind a clock gate when the gate's GCLK reaches it",
              "through buffers and inverters alone, and every such pin must have its clock's arrival.",
              "A lane pin row is the clk_core arrival at the cell pins that the lane's clk_core port",
              "drives; the trunk share bounds each of them, and its skew share their spread across",
              "the four lanes. The shares bound insertion only: paths across the lane boundary are",
              "judged by flat timing.",
              "Times in ps.", ""]
    lines += table(["figure", "sinks", "min", "max", "skew", "insertion budget", "skew budget", "state"], judge.rows)
    lines += annotation_lines(annotations, judge.failures)
    lines += ["", f"Every sink's arrival: {shown(out)}/sessions/*/results.tsv"]
    title = "Clock insertion and skew" + (" (no parasitics)" if args.no_spef else "")
    return finish(out, title, lines, judge.failures, "clock_tree_report")


def self_test(args):
    """Judge the lane alone against a 50 ps insertion budget, then with one gate's clock blocked, then the
    flat top against a 100 ps trunk share and a 1 ps lane-pin spread; each must fail."""
    test = argparse.Namespace(**vars(args))
    test.out = str(Path(args.out) / "self_test")
    test.level = "lane"
    test.corners = "slow"
    test.insertion_budget = 50.0
    test.block_gate = None
    results = [expect_failure("lane alone at slow against an insertion budget of 50 ps",
                              lambda: clock_tree(test), r"insertion [0-9.]+ ps over 50 ps")]

    blocked = argparse.Namespace(**vars(args))
    blocked.out = str(Path(args.out) / "self_test_gate")
    blocked.level = "lane"
    blocked.corners = "slow"
    blocked.block_gate = BLOCKED_GATE
    results.append(expect_failure(f"lane alone at slow with CLK to GCLK of {BLOCKED_GATE} disabled",
                                  lambda: clock_tree(blocked),
                                  r"clock pins behind clock gates have no clock arrival"))
    trunk = argparse.Namespace(**vars(args))
    trunk.out = str(Path(args.out) / "self_test_trunk")
    trunk.level = "flat"
    trunk.corners = "slow"
    trunk.block_gate = None
    trunk.trunk_budget = 100.0
    trunk.trunk_skew_budget = 1.0
    judged = []

    def trunk_failures():
        # One flat session serves both bad shares
        if not judged:
            try:
                judged.append(clock_tree(trunk))
            except CheckError as error:
                judged.append([str(error)])
        return judged[0]

    results.append(expect_failure("flat at slow against a trunk share of 100 ps", trunk_failures,
                                  r"trunk to the four lane pins: insertion [0-9.]+ ps over 100 ps"))
    results.append(expect_failure("flat at slow against a lane-pin spread of 1 ps", trunk_failures,
                                  r"trunk to the four lane pins: skew [0-9.]+ ps over 1 ps"))
    passed = all(results)
    progress(f"clock_tree_report self-test: {'PASS (each bad input failed)' if passed else 'FAIL'}")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Clock insertion and skew of fdts_top and fdts_lane")
    add_input_arguments(parser, "build/sta_checks/clock_tree")
    parser.add_argument("--level", choices=("lane", "flat", "both"), default="both")
    parser.add_argument("--insertion-budget", type=float, help="replace every insertion budget (ps)")
    parser.add_argument("--skew-budget", type=float, help="replace every skew budget (ps)")
    parser.add_argument("--trunk-budget", type=float,
                        help="replace the trunk's insertion share at the lane pins (ps)")
    parser.add_argument("--trunk-skew-budget", type=float,
                        help="replace the spread share between the lane pins (ps)")
    parser.add_argument("--block-gate", help="disable the clock through this clock gate instance")
    parser.add_argument("--self-test", action="store_true",
                        help="lower the insertion budget, block one clock gate, lower the trunk shares, and expect FAIL")
    args = parser.parse_args()
    if args.self_test:
        return 0 if self_test(args) else 1
    try:
        failures = clock_tree(args)
    except CheckError as error:
        progress(f"FAIL {error}")
        progress("clock_tree_report: FAIL")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
