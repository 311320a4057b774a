#!/usr/bin/env python3
"""Gray pointer crossings"""

import argparse
import json
import sys
import textwrap
from pathlib import Path

from flat_timing import (ROOT, CheckError, Session, add_input_arguments, annotation_lines, corner_list,
                         describe_inputs, expect_failure, finish, git_commit, liberty_files, netlist, number,
                         progress, read_annotation, run_sessions, shown, spef, table)

BUSES_PER_LANE = 4
BITS = 4
CORNER_NAMES = {"slow": "SS", "fast": "FF", "typical": "TT"}


def read_session(session):
    bits, missing = {}, []
    annotation = None
    for record in session.records:
        key, values = record[0], record[1:]
        where = f"{session.name}: {' '.join(record)}"
        if key in ("level", "corner"):
            continue
        if key == "annotation":
            annotation = read_annotation(values, where)
        elif key == "bit" and len(values) == 9:
            bus, bit, launch_clock, capture_clock = values[:4]
            launch, arrival, capture = (number(value, where) for value in values[4:7])
            bits.setdefault(bus, {})[int(bit)] = {
                "clocks": (launch_clock, capture_clock), "launch": launch, "arrival": arrival,
                "capture": capture, "from": values[7], "to": values[8]}
        elif key == "missing" and len(values) == 3:
            missing.append((values[0], values[1], values[2]))
        else:
            raise CheckError(f"unparsed line in {where}")
    return bits, missing, annotation


def judge_level(label, expected, bits, missing, limits, failures):
    delay_limit, spread_limit = limits
    rows = []
    for bus, bit, reason in missing:
        failures.append(f"{label} {bus} bit {bit}: {reason}")
    if len(bits) + len({bus for bus, _, _ in missing} - set(bits)) != expected:
        failures.append(f"{label}: {len(bits)} buses measured, {expected} expected")
    for bus in sorted(bits):
        measured = bits[bus]
        if sorted(measured) != list(range(BITS)):
            absent = sorted(set(range(BITS)) - set(measured))
            failures.append(f"{label} {bus}: bits {absent} missing")
            continue
        delays = [measured[bit]["arrival"] - measured[bit]["launch"] for bit in range(BITS)]
        arrivals = [measured[bit]["arrival"] for bit in range(BITS)]
        captured = [measured[bit]["arrival"] - measured[bit]["capture"] for bit in range(BITS)]
        launch_spread = max(arrivals) - min(arrivals)
        capture_spread = max(captured) - min(captured)
        worst_spread = max(launch_spread, capture_spread)
        clocks = {measured[bit]["clocks"] for bit in range(BITS)}
        state = "ok"
        if len(clocks) != 1:
            failures.append(f"{label} {bus}: bits launched or captured by different clocks {sorted(clocks)}")
            state = "FAIL"
        for bit, delay in enumerate(delays):
            if delay > delay_limit:
                failures.append(f"{label} {bus} bit {bit}: data path {delay:.1f} ps over {delay_limit:.0f} ps "
                                f"({measured[bit]['from']} to {measured[bit]['to']})")
                state = "FAIL"
        if worst_spread > spread_limit:
            failures.append(f"{label} {bus}: bit-to-bit spread {worst_spread:.1f} ps over {spread_limit:.0f} ps")
            state = "FAIL"
        launch_clock, capture_clock = sorted(clocks)[0]
        rows.append([bus, f"{launch_clock} > {capture_clock}", f"{min(delays):.1f}", f"{max(delays):.1f}",
                     f"{launch_spread:.1f}", f"{capture_spread:.1f}", state])
    return rows


def gray_bus(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    levels = ("lane", "flat") if args.level == "both" else (args.level,)
    if args.corners:
        corners = corner_list(args.corners)
    else:
        corners = ["slow", "fast"]
        try:
            spef(args.lane_spef_dir, "typical", "lane", args.no_spef)
            if "flat" in levels:
                spef(args.top_spef_dir, "typical", "top", args.no_spef)
            corners.append("typical")
        except CheckError as error:
            progress(f"typical corner left out: {error}")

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
            "lengthen": args.lengthen or "",
        }
        if "flat" in levels:
            common["top_netlist"] = top_netlist
            common["top_spef"] = spef(args.top_spef_dir, corner, "top", args.no_spef)
        for level in levels:
            sessions.append(Session(out, f"{level}_{corner}", "gray_bus.tcl", dict(common, level=level)))

    run_sessions(sessions, args.jobs, args.timeout)

    failures = []
    lines = []
    annotations = []
    measured = {}
    limits = (args.delay_limit, args.spread_limit)
    for session in sessions:
        if session.error:
            failures.append(f"{session.name}: {session.error}")
            continue
        level, corner = session.name.split("_", 1)
        expected = BUSES_PER_LANE * (4 if level == "flat" else 1)
        try:
            bits, missing, annotation = read_session(session)
            annotations.append((session.name, annotation))
        except CheckError as error:
            failures.append(str(error))
            continue
        rows = judge_level(f"{level} {corner}", expected, bits, missing, limits, failures)
        measured[(level, corner)] = (rows, expected)
        lines += ["", f"{level}, {corner} corner ({len(rows)} of {expected} buses measured):"]
        lines += table(["bus", "clocks", "delay min", "delay max", "spread at launch", "spread at capture",
                        "state"], rows)

    inputs = [("lane netlist", lane_netlist),
              ("lane SPEF", "none, so every path is timed without wires" if args.no_spef else args.lane_spef_dir)]
    if top_netlist:
        inputs += [("top netlist", top_netlist), ("top SPEF", "none" if args.no_spef else args.top_spef_dir)]
    if args.lengthen:
        inputs.append(("self-test", f"buffers inserted at run time: {args.lengthen}"))
    head = describe_inputs(inputs)
    head += ["",
             "Each bit runs from its launching register to the first stage of its two-flop synchronizer.",
             "Arrivals are the latest, with the SDC's 5% derates, measured from the launching clock's edge",
             "at its port, so they include the launch tree to each bit's register. The delay is the",
             f"arrival less the clock's arrival at the launching register (limit {args.delay_limit:.0f} ps).",
             "The spread is taken between the bits' arrivals (at launch) and between the arrivals less",
             "each first stage's own clock arrival (at capture), so skew in both domains counts; the",
             f"larger must stay within {args.spread_limit:.0f} ps. Corners: {', '.join(corners)}. Times in ps."]
    lines = head + lines + annotation_lines(annotations, failures)
    lines += ["", f"Every bit's launch, arrival and capture times: {shown(out)}/sessions/*/results.tsv"]
    title = "Gray pointer crossings" + (" (no parasitics)" if args.no_spef else "")
    if args.rst:
        write_table(args, measured, corners, failures)
    return finish(out, title, lines, failures, "gray_bus_report")


def run_of(path):
    """The flow run behind a netlist: the database that a sign-off run read, or the build folder."""
    report = Path(path).resolve().parents[1] / "report.json"
    if report.is_file():
        try:
            inputs = json.loads(report.read_text()).get("inputs", [])
        except ValueError:
            inputs = []
        databases = [name for name in inputs if name.endswith(".odb")]
        if len(databases) == 1:
            return databases[0].split("/")[1] if databases[0].startswith("build/") else databases[0]
    name = shown(path)
    return name.split("/")[1] if name.startswith("build/") else name


def write_table(args, measured, corners, failures):
    """The flat level's buses at each corner as a reStructuredText table."""
    missing = [CORNER_NAMES[corner] for corner in corners if ("flat", corner) not in measured]
    if missing:
        failures.append(f"no flat figures at {', '.join(missing)}, so {args.rst} is not written")
        return
    buses = {}
    for corner in corners:
        for bus, clocks, _, longest, launch, capture, state in measured[("flat", corner)][0]:
            buses.setdefault(bus, {"clocks": clocks, "states": []})
            buses[bus][corner] = (longest, f"{max(float(launch), float(capture)):.1f}")
            buses[bus]["states"].append(state)
    runs = f"the top of run ``{run_of(args.top_netlist)}`` and the lane of run ``{run_of(args.lane_netlist)}``"
    if args.run_label:
        runs = f"{args.run_label}, {runs}"
    verdict = "FAIL" if failures else "PASS"
    lines = [".. Generated by scripts/gray_bus_report.py (make gray-table). Do not edit.", "",
             textwrap.fill(f"Measured on {runs}, at commit {git_commit()}, with {verdict} as the check's verdict. "
             f"The netlists were ``{shown(args.top_netlist)}`` and ``{shown(args.lane_netlist)}``, the "
             f"parasitics ``{shown(args.top_spef_dir)}`` and ``{shown(args.lane_spef_dir)}``. The spread is "
             f"the larger of the spreads at launch and at capture, against {args.spread_limit:.0f} ps, and the "
             f"longest bit is held to {args.delay_limit:.0f} ps. Times in ps.", 78), "",
             ".. list-table::", "   :header-rows: 1", "", "   * - bus", "     - clocks"]
    for corner in corners:
        lines += [f"     - longest bit, {CORNER_NAMES[corner]}", f"     - spread, {CORNER_NAMES[corner]}"]
    lines.append("     - state")
    for bus in sorted(buses):
        row = buses[bus]
        launch_clock, capture_clock = row["clocks"].split(" > ")
        lines += [f"   * - ``{bus}``", f"     - ``{launch_clock}`` to ``{capture_clock}``"]
        for corner in corners:
            longest, spread = row.get(corner, ("-", "-"))
            lines += [f"     - {longest}", f"     - {spread}"]
        lines.append(f"     - {'ok' if set(row['states']) == {'ok'} else 'FAIL'}")
    Path(args.rst).write_text("\n".join(lines) + "\n")
    progress(f"table of {len(buses)} buses written to {args.rst}")


def self_test(args):
    """Lengthen one Gray bit of the lane alone with a buffer chain, which must fail."""
    test = argparse.Namespace(**vars(args))
    test.out = str(Path(args.out) / "self_test")
    test.level = "lane"
    test.corners = "slow"
    test.lengthen = "u_eb/write_gray 1 60"
    test.rst = None
    passed = expect_failure("60 buffers ahead of bit 1 of u_eb/write_gray in the lane alone",
                            lambda: gray_bus(test), r"u_eb/write_gray.*(spread|data path) [0-9.]+ ps over")
    progress(f"gray_bus_report self-test: {'PASS (the bad input failed)' if passed else 'FAIL'}")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Delay and spread of every Gray pointer crossing")
    add_input_arguments(parser, "build/sta_checks/gray_bus")
    parser.set_defaults(corners=None)
    parser.add_argument("--level", choices=("lane", "flat", "both"), default="both")
    parser.add_argument("--delay-limit", type=float, default=1000.0, help="ps per bit")
    parser.add_argument("--spread-limit", type=float, default=150.0, help="ps between the bits of a bus")
    parser.add_argument("--lengthen", help="BUS BIT COUNT: insert COUNT buffers ahead of one bit (lane level)")
    parser.add_argument("--self-test", action="store_true", help="lengthen one bit and expect FAIL")
    parser.add_argument("--rst", help="also write the flat level's figures as a reStructuredText table")
    parser.add_argument("--run-label", help="name of the layout run for the table, such as 'run G'")
    args = parser.parse_args()
    if args.self_test:
        return 0 if self_test(args) else 1
    try:
        failures = gray_bus(args)
    except CheckError as error:
        progress(f"FAIL {error}")
        progress("gray_bus_report: FAIL")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
