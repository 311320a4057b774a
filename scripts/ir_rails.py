#!/usr/bin/env python3
"""Static IR drop per rail at each level and in all"""

import argparse
import csv
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
LIB_DIR = os.path.join(PLATFORM, "lib", "NLDM")
LEVEL_TCL = os.path.join(ROOT, "scripts", "power", "ir_level.tcl")
LANE_ODB = "build/flow_lane/results/asap7/fdts_lane/base/6_final.odb"
TOP_ODB = "build/flow_top/results/asap7/fdts_top/base/6_final.odb"
LANE_VIEWS = "build/flow_lane/views"
SRAM = "fakeregfile_128x64"
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
RAILS = ["VDD", "VSS"]

# Typical corner, as the platform's TC_NLDM_LIB_FILES names it, for every Vt in use
TYPICAL_LIBS = ["asap7sc7p5t_AO_{vt}_TT_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_{vt}_TT_nldm_220122.lib.gz",
                "asap7sc7p5t_OA_{vt}_TT_nldm_211120.lib.gz", "asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib",
                "asap7sc7p5t_SIMPLE_{vt}_TT_nldm_211120.lib.gz"]
THRESHOLDS = ["LVT", "RVT", "SLVT"]


def log(text):
    print(f"ir_rails: {text}", flush=True)


def typical_libs():
    libs = [os.path.join(LIB_DIR, name.format(vt=vt)) for vt in THRESHOLDS for name in TYPICAL_LIBS]
    missing = [lib for lib in libs if not os.path.isfile(lib)]
    if missing:
        raise RuntimeError(f"typical Liberty missing: {', '.join(missing)}")
    return libs


def sram_lib(out, milliwatts):
    """Run-time copy of the SRAM's typical view that draws a fixed power."""
    source = os.path.join(LIB_DIR, f"{SRAM}.lib")
    text = open(source).read()

    # Drop every internal_power group, so that the power is the leakage alone
    kept = []
    position = 0
    for found in re.finditer(r"internal_power\s*\(\s*\)\s*\{", text):
        if found.start() < position:
            continue
        depth, index = 0, found.end() - 1
        while True:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        kept.append(text[position:found.start()])
        position = index + 1
    kept.append(text[position:])
    text = "".join(kept)

    # Set the leakage, in the library's unit of 1 uW
    if 'leakage_power_unit : "1uW"' not in text:
        raise RuntimeError(f"{source}: leakage unit is not 1 uW")
    text, count = re.subn(r"^(\s*)cell_leakage_power\s*:\s*[\d.]+\s*;",
                          rf"\g<1>cell_leakage_power : {milliwatts * 1000:.3f} ;", text, flags=re.M)
    if count != 1 or "internal_power" in text:
        raise RuntimeError(f"{source}: could not set the SRAM's power")
    path = os.path.join(out, f"{SRAM}_{milliwatts:g}mw.lib")
    with open(path, "w") as handle:
        handle.write(f"/* Run-time copy of {source} written by scripts/ir_rails.py: internal power removed, "
                     f"leakage set to {milliwatts:g} mW */\n")
        handle.write(text)
    return path


def activity_window(path):
    """What a VCD or SAIF says of its origin and the time it covers."""
    seconds = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
    if path.endswith(".gz"):
        return "compressed, window not read"

    # Read the header up to the first time stamp
    head, first = [], None
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("#"):
                first = int(line[1:])
                break
            if not line.startswith("$var"):
                head.append(line)
            if path.endswith(".saif") and len(head) > 200:
                break
    head = "".join(head)
    comment = re.search(r"\$comment\s+(.*?)\s*\$end", head, re.S)
    comment = " ".join(comment.group(1).split()) if comment else "no comment"
    unit = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\b", head) or re.search(
        r"\(TIMESCALE\s+(\d+)\s*(s|ms|us|ns|ps|fs)\)", head)
    if not unit:
        raise RuntimeError(f"{path}: no time scale")
    scale = int(unit.group(1)) * seconds[unit.group(2)] * 1e9
    if path.endswith(".saif"):
        duration = re.search(r"\(DURATION\s+([\d.]+)\)", head)
        if not duration:
            raise RuntimeError(f"{path}: no duration")
        return f"{comment}; duration {float(duration.group(1)) * scale:.3f} ns"

    # Take the last time stamp from the end of a VCD
    size = os.path.getsize(path)
    with open(path, "rb") as handle:
        handle.seek(max(0, size - (1 << 20)))
        tail = handle.read().decode(errors="replace")
    last = re.findall(r"^#(\d+)", tail, re.M)
    if first is None or not last:
        raise RuntimeError(f"{path}: no time stamps")
    start, end = first * scale, int(last[-1]) * scale
    return f"{comment}; window {start:.3f} to {end:.3f} ns ({end - start:.3f} ns)"


def annotation(text):
    """Pins that the activity file annotated, all pins and the names of the others, from report_activity_annotation."""
    found = re.search(r"^IR_ANNOTATION_BEGIN$(.*?)^IR_ANNOTATION_END$", text, re.M | re.S)
    if not found:
        return None
    counts, unannotated = {}, []
    listing = False
    for line in found.group(1).splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[1].isdigit():
            counts[fields[0]] = int(fields[1])
        elif line.startswith("Unannotated pins:"):
            listing = True
        elif listing and len(fields) == 1:
            unannotated.append(fields[0])
    if "unannotated" not in counts or len(unannotated) != counts["unannotated"]:
        return None
    return counts.get("vcd", 0) + counts.get("saif", 0), sum(counts.values()), unannotated


def beside(odb, suffix):
    path = os.path.splitext(odb)[0] + suffix
    return path if os.path.isfile(path) else ""


def top_strap_pattern():
    """Width, spacing, pitch and offset of the top's M7 straps, from the top's grid script."""
    text = open(os.path.join(ROOT, "flow", "top", "pdn.tcl")).read()
    found = re.search(r"add_pdn_stripe\s+-grid\s+top\s+-layer\s+M7\s+(.*)", text)
    if not found:
        raise RuntimeError("flow/top/pdn.tcl has no M7 stripe")
    options = dict(re.findall(r"-(width|spacing|pitch|offset)\s+([\d.]+)", found.group(1)))
    if len(options) != 4:
        raise RuntimeError(f"flow/top/pdn.tcl: cannot read the M7 stripe from '{found.group(0)}'")
    return {key: float(value) for key, value in options.items()}


def first_strap(rail):
    """Centre of the top's first M7 strap of a rail.

    pdngen puts the ground strap first, with the offset to its centre line."""
    strap = top_strap_pattern()
    first = strap["offset"]
    if rail == "VDD":
        first += strap["width"] + strap["spacing"]
    return first


def lane_feed_lines(rail):
    """The top's M7 straps of a rail as they cross each lane: first strap's centre and pitch."""
    strap = top_strap_pattern()
    first = first_strap(rail)
    return [(name, ["straps", first, strap["pitch"], index]) for index, name in enumerate(LANES)]


def run_level(name, settings, out, threads, timeout):
    """One OpenROAD session of ir_level.tcl; returns its log and what went wrong, if anything."""
    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)
    environment = dict(os.environ, PLATFORM_DIR=PLATFORM, IR_OUT=folder, **settings)
    command = ["openroad", "-no_splash", "-no_init", "-threads", str(threads), "-exit", LEVEL_TCL]
    log_path = os.path.join(folder, "openroad.log")
    log(f"{name}: openroad on {settings['IR_ODB']}, log {log_path}")
    try:
        with open(log_path, "w") as handle:
            code = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return open(log_path).read(), f"timed out after {timeout} s"
    return open(log_path).read(), None if code == 0 else f"openroad exit {code}"


def parse_level(text):
    """Worst drop, power and sources of each case, and the session's errors."""
    cases = {}
    errors = []
    current = None
    for line in text.splitlines():
        if line.startswith("IR_CASE "):
            _, net, case, description = line.split(" ", 3)
            current = cases.setdefault((net, case), {"sources": description})
        elif line.startswith("IR_ERROR "):
            errors.append(line[len("IR_ERROR "):])
        elif line.startswith("IR_REMOVED "):
            log(line[len("IR_REMOVED "):])
        elif current is not None and line.startswith("Worstcase IR drop:"):
            current["worst_v"] = float(line.split(":")[1].split()[0])
        elif current is not None and line.startswith("Total power"):
            current["power_w"] = float(line.split(":")[1].split()[0])
        elif line.startswith("IR_DONE "):
            current = None
    unmodelled = re.search(r"^IR_UNMODELLED_COUNT (\d+)", text, re.M)
    if not unmodelled:
        errors.append("the session did not reach the cell count")
    elif int(unmodelled.group(1)):
        errors.append(f"{unmodelled.group(1)} cells have no typical Liberty model, so no power")
    floating = re.search(r"^IR_FLOATING_COUNT (\d+)", text, re.M)
    if not floating:
        errors.append("the session did not reach the supply pin count")
    elif int(floating.group(1)):
        errors.append(f"{floating.group(1)} supply pins are on no net, so their cells draw no current")
    if not re.search(r"^IR_END failed 0$", text, re.M):
        errors.append("the session did not end cleanly")
    for line in text.splitlines():
        if re.match(r"^\[ERROR", line) or line.startswith("Error:"):
            errors.append(line.strip())
    return cases, errors


def worst_instance(path, rail, voltage):
    """Instance pin with the largest drop in psm's voltage file."""
    worst = None
    with open(path) as handle:
        for row in csv.DictReader(handle):
            drop = float(row["Voltage"]) if rail == "VSS" else voltage - float(row["Voltage"])
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], float(row["X location"]), float(row["Y location"]))
    return worst


def design_power(text):
    """Total of report_power, in watts."""
    for line in text.splitlines():
        fields = line.split()
        if len(fields) == 6 and fields[0] == "Total":
            return float(fields[4])
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", default=LANE_ODB, help="final lane database")
    parser.add_argument("--top", default=TOP_ODB, help="final top database")
    parser.add_argument("--only", choices=["lane"], help="analyze the lane alone")
    parser.add_argument("--lane-views", default=LANE_VIEWS, help="folder of the lane's typical Liberty view")
    parser.add_argument("--lane-activity", help="VCD or SAIF of the lane")
    parser.add_argument("--lane-scope", default="fdts_tb/dut/u_lane0", help="scope of the lane in its activity file")
    parser.add_argument("--top-activity", help="VCD or SAIF of the top")
    parser.add_argument("--top-scope", default="fdts_tb/dut", help="scope of the top in its activity file")
    parser.add_argument("--min-annotation", type=float, default=95.0,
                        help="percent of pins that an activity file must annotate")
    parser.add_argument("--activity-rate", type=float,
                        help="at a level without a VCD or SAIF, this many transitions a cycle on every pin "
                             "instead of propagation")
    parser.add_argument("--voltage", type=float, default=0.7, help="typical supply, V")
    parser.add_argument("--sram-mw", type=float, default=4.0, help="power of each SRAM, mW")
    parser.add_argument("--feed-pitch", type=float, default=20.0,
                        help="pitch of the chip's feed lines across the top's M7 straps, um, "
                             "as the integration notes require")
    parser.add_argument("--lane-budget", type=float, default=1.0, help="percent of the supply")
    parser.add_argument("--top-budget", type=float, default=2.0, help="percent of the supply")
    parser.add_argument("--total-budget", type=float, default=3.0, help="percent of the supply, per rail")
    parser.add_argument("--global-connect", action="append", choices=["lane", "top"], default=[],
                        help="at this level, join supply pins to the rails by the database's rules first")
    parser.add_argument("--remove-strap", metavar="LAYER", help="remove one strap of each rail on LAYER at run time")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each OpenROAD session")
    parser.add_argument("--out", default="build/power_checks/ir", help="folder for the report and logs")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    out = os.path.abspath(arguments.out)
    lines = []
    failures = []

    def say(text=""):
        print(text, flush=True)
        lines.append(text)

    def finish():
        say()
        for failure in failures:
            say(f"FAIL {failure}")
        if failures:
            verdict, code = "IR RAILS FAIL", 1
        elif arguments.only:
            verdict, code = "IR RAILS PARTIAL (lane only, no top and no sum over the levels)", 0
        else:
            verdict, code = "IR RAILS PASS", 0
        say(verdict)
        with open(os.path.join(out, "ir_rails.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return code

    say("Static IR drop per rail, written by scripts/ir_rails.py")
    say(f"Typical corner (TT, {arguments.voltage:g} V, 25 C), OpenROAD analyze_power_grid")
    if shutil.which("openroad") is None:
        failures.append("openroad is not on PATH")
        return finish()
    try:
        libs = typical_libs()
        sram = sram_lib(out, arguments.sram_mw)
        top_strap_pattern()
    except (OSError, RuntimeError) as error:
        failures.append(str(error))
        return finish()

    levels = [("lane", arguments.lane, arguments.lane_budget, arguments.lane_activity, arguments.lane_scope)]
    if not arguments.only:
        levels.append(("top", arguments.top, arguments.top_budget, arguments.top_activity, arguments.top_scope))
    worst = {}
    lane_power = None
    for level, odb, budget, activity, scope in levels:
        say()
        say(f"{level}: {odb}")
        if not os.path.isfile(odb):
            failures.append(f"{level} database {odb} does not exist")
            continue

        # Name the activity and parasitics
        if activity:
            if not os.path.isfile(activity):
                failures.append(f"{level}: activity file {activity} does not exist")
                continue
            if not re.search(r"\.(vcd|saif)(\.gz)?$", activity):
                failures.append(f"{level}: {activity} is neither a VCD nor a SAIF")
                continue
            try:
                window = activity_window(activity)
            except (OSError, RuntimeError) as error:
                failures.append(f"{level}: {error}")
                continue
            say(f"  activity: {activity}, scope {scope}")
            say(f"    {window}")
            activity = os.path.abspath(activity)
        elif arguments.activity_rate is not None:
            activity = f"{arguments.activity_rate:g}"
            say(f"  activity: ASSUMED, {activity} transitions a cycle on every pin but clocks (no activity file)")
        else:
            activity = ""
            say("  activity: ASSUMED, OpenSTA default propagated from the inputs (no activity file)")
        if level in arguments.global_connect:
            say("  supply pins: joined to the rails at run time by global_connect")
        spef = beside(odb, ".spef")
        say(f"  parasitics: {spef if spef else 'estimated from placement (no SPEF beside the database)'}")

        settings = {
            "IR_ODB": os.path.abspath(odb),
            "IR_SDC": beside(odb, ".sdc"),
            "IR_SPEF": spef,
            "IR_ACTIVITY": activity,
            "IR_SCOPE": scope,
            "IR_VOLTAGE": f"{arguments.voltage}",
            "IR_NETS": " ".join(RAILS),
            "IR_REMOVE_STRAP": arguments.remove_strap or "",
            "IR_INST_POWER": "",
            "IR_GLOBAL_CONNECT": "1" if level in arguments.global_connect else "0",
        }
        if not settings["IR_SDC"]:
            failures.append(f"{level}: no SDC beside {odb}")
            continue

        # Place the feed points and give instances their powers
        if level == "lane":
            settings["IR_LIBS"] = " ".join(libs)
            settings["IR_FEED_LAYER"] = "M6"
            settings["IR_FEED_SIZE"] = "0.544"
            rail_cases = {rail: lane_feed_lines(rail) for rail in RAILS}
        else:
            view = os.path.join(arguments.lane_views, "fdts_lane_typ.lib")
            if not os.path.isfile(view):
                failures.append(f"top: lane typical view {view} does not exist")
                continue
            if lane_power is None:
                failures.append("top: no lane power from the lane's analysis")
                continue
            settings["IR_LIBS"] = " ".join(libs + [view, sram])
            settings["IR_FEED_LAYER"] = "M7"
            settings["IR_FEED_SIZE"] = "0.544"
            settings["IR_INST_POWER"] = " ".join(f"{name} {lane_power:.6g}" for name in LANES)
            rail_cases = {rail: [("chip", ["every", arguments.feed_pitch])] for rail in RAILS}

        # Run one session for both rails
        for rail in RAILS:
            cases = [("pins", [])] + rail_cases[rail]
            settings[f"IR_CASES_{rail}"] = " ".join(f"{name} {{{' '.join(str(x) for x in xs)}}}" for name, xs in cases)
        text, problem = run_level(level, settings, out, arguments.threads, arguments.timeout)
        results, errors = parse_level(text)
        if problem:
            errors.append(problem)
        for error in errors:
            failures.append(f"{level}: {error}")

        # Check that the activity file reached the pins
        if activity.endswith((".vcd", ".vcd.gz", ".saif", ".saif.gz")):
            counts = annotation(text)
            if counts is None:
                failures.append(f"{level}: no report_activity_annotation in the session")
            else:
                annotated, pins, unannotated = counts
                share = 100.0 * annotated / pins if pins else 0.0
                passed = share >= arguments.min_annotation
                say(f"  {'ok  ' if passed else 'FAIL'} activity annotation {annotated} of {pins} pins, {share:.2f} % "
                    f"(at least {arguments.min_annotation:g} %)")
                if unannotated:
                    more = f" and {len(unannotated) - 3} more" if len(unannotated) > 3 else ""
                    say(f"       not annotated: {', '.join(unannotated[:3])}{more}")
                if not passed:
                    failures.append(f"{level}: {share:.2f} % of pins annotated from {activity}, "
                                    f"below {arguments.min_annotation:g} %")
        power = design_power(text)
        if power is None:
            failures.append(f"{level}: no total in report_power")
        else:
            held = "" if level == "lane" else ", the top's cells and SRAMs"
            say(f"  power at the typical corner: {power * 1e3:.3f} mW (report_power{held})")
        if level == "lane":
            lane_power = power

        # Check that macros draw the power given to them
        if level == "top":
            macros = re.findall(r"^IR_MACRO_POWER (\S+) (\S+) (\S+)$", text, re.M)
            srams = [float(power) for name, master, power in macros if master == SRAM]
            lanes = [float(power) for name, master, power in macros if master == "fdts_lane"]
            say(f"  SRAMs: {len(srams)} at {', '.join(f'{power * 1e3:.3f}' for power in srams)} mW (run-time Liberty copy)")
            say(f"  lanes: {len(lanes)} at {lane_power * 1e3:.3f} mW each (set_pdnsim_inst_power), "
                f"Liberty view {max(lanes, default=0) * 1e3:.3f} mW")
            # The switching power of the nets that an SRAM drives counts to it as well
            if len(srams) != 8 or any(abs(power / (arguments.sram_mw * 1e-3) - 1) > 0.01 for power in srams):
                failures.append(f"top: SRAM powers are not {arguments.sram_mw:g} mW each within 1%")
            if len(lanes) != len(LANES) or any(power != 0 for power in lanes):
                failures.append("top: the lane view carries power of its own, which would count twice")

        # Check the top's straps against the pattern that placed the lane's sources
        if level == "top":
            found = re.findall(r"^IR_FEED_FIRST (\S+) chip (\S+)$", text, re.M)
            if len(found) != len(RAILS):
                failures.append("top: the first M7 strap of each rail was not reported")
            for rail, first in found:
                expected = first_strap(rail)
                if abs(float(first) - expected) > 0.01:
                    failures.append(f"top: first {rail} M7 strap at x {float(first):.3f} um, "
                                    f"not {expected:.3f} as the lane's feed points assume")

        # Judge the worst of the feed cases; the pins case is for information
        level_worst = {}
        for rail in RAILS:
            judged = []
            for (net, case), figures in sorted(results.items()):
                if net != rail:
                    continue
                if "worst_v" not in figures:
                    failures.append(f"{level} {net} {case}: no worst drop in the analysis")
                    continue
                millivolts = figures["worst_v"] * 1e3
                percent = 100 * figures["worst_v"] / arguments.voltage
                tag = "info" if case == "pins" else "    "
                say(f"  {tag} {net} {case:<8} {millivolts:7.3f} mV {percent:6.3f} %  "
                    f"power {figures.get('power_w', float('nan')) * 1e3:.3f} mW, sources {figures['sources']}")
                if case != "pins":
                    judged.append((percent, case))
            expected = len(rail_cases[rail])
            if len(judged) != expected:
                failures.append(f"{level} {rail}: {len(judged)} of {expected} feed cases analyzed")
                continue
            level_worst[rail] = max(percent for percent, case in judged)
            worst_case = max(judged)[1]
            passed = level_worst[rail] <= budget
            say(f"  {'ok  ' if passed else 'FAIL'} {level} {rail} worst {level_worst[rail] * arguments.voltage * 10:.3f} mV, "
                f"{level_worst[rail]:.3f} % (at most {budget:g} %)")
            try:
                drop, name, x, y = worst_instance(os.path.join(out, level, f"{rail}_{worst_case}.csv"), rail,
                                                  arguments.voltage)
                say(f"       worst pin in case {worst_case}: {name} at ({x:.2f}, {y:.2f}) um, {drop * 1e3:.3f} mV")
            except (OSError, KeyError, ValueError, TypeError) as error:
                failures.append(f"{level} {rail}: voltage file of case {worst_case} not read ({error})")
            if not passed:
                failures.append(f"{level} {rail} drop {level_worst[rail]:.3f} % is over {budget:g} %")
        worst[level] = level_worst

    # Sum the levels per rail
    if not arguments.only:
        say()
        for rail in RAILS:
            if "lane" not in worst or "top" not in worst or rail not in worst["lane"] or rail not in worst["top"]:
                failures.append(f"{rail}: no sum, a level was not analyzed")
                continue
            total = worst["lane"][rail] + worst["top"][rail]
            passed = total <= arguments.total_budget
            say(f"{'ok  ' if passed else 'FAIL'} {rail} lane + top {total * arguments.voltage * 10:.3f} mV, "
                f"{total:.3f} % (at most {arguments.total_budget:g} %)")
            if not passed:
                failures.append(f"{rail} lane + top drop {total:.3f} % is over {arguments.total_budget:g} %")
    return finish()


if __name__ == "__main__":
    sys.exit(main())
