#!/usr/bin/env python3
"""Power breakdown of one level"""

import argparse
import collections
import hashlib
import json
import os
import re
import subprocess
import sys
import time

SCRIPTS = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, SCRIPTS)

from sim import tools  # noqa: E402

TAG = "breakdown"
TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ["clock gates", "clock buffers", "registers", "combinational", "macros", "fill, decap, tap"]
CLOCK_GATE = re.compile(r"^ICG")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
READ_SECONDS = 900
TOLERANCE_MW = 0.01
TOLERANCE_SHARE = 0.001
NEGATIVE_INTERNAL_W = 1e-12


def log(text):
    tools.progress(TAG, text)


def split_path(name, modules):
    """Module instances above an instance, and its own name within the last of them.

    Clock tree cells carry a divider in their own names (clkbuf_4_5__f_u_datapath/...),
    so only prefixes that name a module instance of the database count as hierarchy.
    """
    parts = name.split("/")
    depth = 0
    for count in range(1, len(parts)):
        if "/".join(parts[:count]) in modules:
            depth = count
    return parts[:depth] + ["/".join(parts[depth:])]


def classify(path):
    """Master, macro flag and clock drive of every instance, run inside OpenROAD's Python."""
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no design")
    block = chip.getBlock()

    # Name the clock nets
    clock_nets = {net.getName() for net in block.getNets() if net.getSigType() == "CLOCK"}

    # List the module instances
    # A flattened netlist (the top's) has none, and its registers and macros keep their
    # module path in their names with dots, so those dots stand in for the hierarchy.
    modules = {modinst.getHierarchicalName().replace("\\", "") for modinst in block.getModInsts()}
    flat = not modules

    # Describe each instance
    # A dummy load of the clock tree (clkload) drives no net, so it counts as clock
    # network when every connected input is on a clock net.
    instances = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        outputs = []
        inputs = []
        clock_input = None
        clock_loads = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or iterm.getSigType() in ("POWER", "GROUND"):
                continue
            if iterm.isOutputSignal():
                outputs.append(net.getName())
            elif iterm.isInputSignal():
                inputs.append(net.getName())
                if net.getName() in clock_nets:
                    clock_loads.append(net.getName().replace("\\", ""))
                if iterm.getMTerm().getName() == "CLK":
                    clock_input = net.getName().replace("\\", "")
        drives_clock = any(name in clock_nets for name in outputs)
        loads_clock = not outputs and bool(inputs) and all(name in clock_nets for name in inputs)
        instances[inst.getName().replace("\\", "")] = {
            "master": master.getName(),
            "block": bool(master.isBlock()),
            "clock": drives_clock or loads_clock,
            "clock_net": clock_input,
            "clock_in": clock_loads,
            "drives": [name.replace("\\", "") for name in outputs if name in clock_nets],
            "path": (inst.getName().replace("\\", "").split(".") if flat
                     else split_path(inst.getName().replace("\\", ""), modules)),
        }

    # Count the sinks of each clock net
    sinks = {}
    for net in block.getNets():
        if net.getName() in clock_nets:
            sinks[net.getName().replace("\\", "")] = sum(1 for iterm in net.getITerms() if iterm.isInputSignal())
    return {"design": block.getName(), "flat": flat, "clock_nets": len(clock_nets), "sinks": sinks,
            "instances": instances}


def read_database(path, out):
    """Runs classify() in OpenROAD and returns its result."""
    tools.require_file(path, "database")
    openroad = tools.require_tool("openroad")
    command = [openroad, "-no_splash", "-no_init", "-threads", "1", "-python", "-exit",
               os.path.abspath(__file__), "--classify", os.path.abspath(path)]
    log(f"reading {path}")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=READ_SECONDS)
    except subprocess.TimeoutExpired:
        raise tools.CheckError(f"reading {path} took over {READ_SECONDS} s")
    log_path = os.path.join(out, "classify.log")
    with open(log_path, "w") as handle:
        handle.write(result.stderr)
    found = [line[len("CLASSES "):] for line in result.stdout.splitlines() if line.startswith("CLASSES ")]
    if result.returncode != 0 or len(found) != 1:
        raise tools.CheckError(f"OpenROAD exit {result.returncode} on {path}, see {log_path}")
    return json.loads(found[0])


def read_report(folder):
    """Figures of a sign-off run and the state of its power check."""
    path = tools.require_file(os.path.join(folder, "report.json"), "sign-off report")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise tools.CheckError(f"{path} is not JSON: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict) or "power_mw" not in figures:
        raise tools.CheckError(f"{path} gives no power_mw")
    return report, path


def read_instances(path):
    """Rows of power/instances.tsv, powers in mW."""
    tools.require_file(path, "instance power table")
    rows = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != TABLE_HEADER:
        raise tools.CheckError(f"{path}: first line is not the header {' '.join(TABLE_HEADER)}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(TABLE_HEADER):
            raise tools.CheckError(f"{path} line {number}: {len(fields)} fields, not {len(TABLE_HEADER)}: {line!r}")
        try:
            watts = [float(value) for value in fields[2:]]
        except ValueError:
            raise tools.CheckError(f"{path} line {number}: a power is not a number: {line!r}")
        # Liberty tables can give a cell that barely switches a slightly negative internal power
        # (-7e-17 W on an AND2 at the top), so only the other parts must not be negative.
        if any(value != value for value in watts) or min(watts[1:]) < 0 or watts[0] < -NEGATIVE_INTERNAL_W:
            raise tools.CheckError(f"{path} line {number}: a power is negative or NaN: {line!r}")
        internal, switching, leakage, total = (value * 1e3 for value in watts)
        if abs(internal + switching + leakage - total) > 1e-6 + 1e-4 * total:
            raise tools.CheckError(f"{path} line {number}: parts do not add up to total_w: {line!r}")
        rows.append({"instance": fields[0], "cell": fields[1], "internal": internal, "switching": switching,
                     "leakage": leakage, "total": total})
    if not rows:
        raise tools.CheckError(f"{path} holds no instance")
    return rows


def group_of(row, entry):
    cell = row["cell"]
    if entry["block"]:
        return "macros"
    if PHYSICAL.match(cell):
        return "fill, decap, tap"
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if SEQUENTIAL.match(cell):
        return "registers"
    if entry["clock"]:
        return "clock buffers"
    return "combinational"


def unit_of(entry, depth, top, group=None):
    levels = entry["path"][:-1]
    if not levels:
        if entry["block"]:
            return entry["path"][-1]
        if group in ("clock gates", "clock buffers"):
            return "(clock network)"
        return f"({top})"
    return "/".join(levels[:depth])


def share(part, whole):
    return 100.0 * part / whole if whole else float("nan")


def group_table(rows, total, say):
    sums = collections.OrderedDict((group, collections.Counter()) for group in GROUPS)
    for row in rows:
        entry = sums[row["group"]]
        entry["cells"] += 1
        for key in ("internal", "switching", "leakage"):
            entry[key] += row[key]
        entry["total"] += row["total"] - row["added"] - row["block"]

    say(f"{'group':<22} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share':>7}")
    say(f"{'':<22} {'':>7} {'mW':>9} {'mW':>9} {'mW':>9} {'mW':>9} {'%':>7}")
    whole = collections.Counter()
    for group, entry in sums.items():
        whole.update(entry)
        say(f"{group:<22} {entry['cells']:>7} {entry['internal']:>9.3f} {entry['switching']:>9.3f} "
            f"{entry['leakage']:>9.3f} {entry['total']:>9.3f} {share(entry['total'], total):>7.1f}")
    say(f"{'sum of instances':<22} {whole['cells']:>7} {whole['internal']:>9.3f} {whole['switching']:>9.3f} "
        f"{whole['leakage']:>9.3f} {whole['total']:>9.3f} {share(whole['total'], total):>7.1f}")
    return sums


def unit_table(rows, depth, total, top, limit, say):
    units = collections.defaultdict(collections.Counter)
    for row in rows:
        unit = units[unit_of(row["entry"], depth, top, row["group"])]
        unit["cells"] += 1
        unit[row["group"]] += row["total"] - row["leakage"]
        unit["leakage"] += row["leakage"]
        unit["total"] += row["total"]

    say(f"{'unit':<34} {'cells':>7} {'clock':>7} {'regs':>7} {'comb':>7} {'macros':>7} {'leak':>7} "
        f"{'total':>7} {'share':>6}")
    say(f"{'':<34} {'':>7} {'mW':>7} {'mW':>7} {'mW':>7} {'mW':>7} {'mW':>7} {'mW':>7} {'%':>6}")
    ordered = sorted(units.items(), key=lambda item: (-round(item[1]["total"], 6), item[0]))
    rest = collections.Counter()
    for number, (name, unit) in enumerate(ordered):
        if number >= limit:
            rest.update(unit)
            rest["units"] += 1
            continue
        say(unit_line(name, unit, total))
    if rest:
        say(unit_line(f"{rest['units']} more units", rest, total))
    return {name: unit["total"] for name, unit in ordered}


def unit_line(name, unit, total):
    clock = unit["clock gates"] + unit["clock buffers"]
    return (f"{name[:34]:<34} {unit['cells']:>7} {clock:>7.3f} {unit['registers']:>7.3f} {unit['combinational']:>7.3f} "
            f"{unit['macros']:>7.3f} {unit['leakage']:>7.3f} {unit['total']:>7.3f} {share(unit['total'], total):>6.1f}")


def read_activity(path):
    """Transitions per second and duty of every pin that the sign-off annotated, by dotted pin name."""
    tools.require_file(path, "activity file")
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as handle:
        for line in handle:
            found = pattern.match(line)
            if found:
                name = re.sub(r"\\(.)", r"\1", found.group(1))
                activity[name] = float(found.group(2))
    if not activity:
        raise tools.CheckError(f"{path} sets no activity")
    return activity


def read_annotation(folder, report):
    """Annotated pins of the power check: its own item, and the pins its table left unannotated."""
    item = next((entry for entry in report["checks"].get("power", {}).get("items", [])
                 if entry.get("name") == "annotated"), None)
    log_path = tools.require_file(os.path.join(folder, "power", "power.log"), "power log")
    pins = [int(line.split()[1]) for line in open(log_path, errors="replace") if line.startswith("PINS ")]
    if len(pins) != 1 or pins[0] <= 0:
        raise tools.CheckError(f"{log_path} gives no pin count")
    left_path = tools.require_file(os.path.join(folder, "power", "unannotated.txt"), "list of unannotated pins")
    left = sum(1 for line in open(left_path) if line.strip())
    return pins[0], left, item["text"] if item else "no annotated item"


def bank_of(name):
    """A register's bank: its name without bit indices and the synthesis suffix."""
    base = name.split("$")[0]
    return re.sub(r"\[\d+\]", "", base)


def flop_activity(rows, activity, database, idle_rate):
    """Clock-pin power and data activity of every register, by the registers that never change."""
    flops = []
    for row in rows:
        if row["group"] != "registers":
            continue
        stem = row["instance"].replace("/", ".")
        clock = activity.get(f"{stem}.CLK", 0.0)
        data = activity.get(f"{stem}.D")
        outputs = [activity[f"{stem}.{pin}"] for pin in ("QN", "Q") if f"{stem}.{pin}" in activity]
        others = [activity.get(f"{stem}.{pin}", 0.0) for pin in ("SI", "SE", "RESETN", "SETN", "RESET", "SET")]
        if data is None or not outputs:
            raise tools.CheckError(f"register {row['instance']} has no activity on its D or output pin")
        flops.append({"row": row, "clock": clock, "data": data, "output": outputs[0],
                      "quiet": clock > 0 and data == 0 and outputs[0] == 0 and not any(others)})

    # Take each cell's energy per clock edge from its flops that saw no data at all
    energy = {}
    for cell in sorted({flop["row"]["cell"] for flop in flops}):
        samples = sorted(flop["row"]["internal"] / flop["clock"] for flop in flops
                         if flop["row"]["cell"] == cell and flop["quiet"])
        if samples:
            energy[cell] = (samples[len(samples) // 2], len(samples))
    fallback = max((value for value, _ in energy.values()), default=None)

    # Add the leaf clock driver's share
    powers = {row["instance"]: row["internal"] + row["switching"] for row in rows}
    drivers = {}
    for name, entry in database["instances"].items():
        for net in entry["drives"]:
            drivers[net] = name
    for flop in flops:
        cell = flop["row"]["cell"]
        per_edge = energy.get(cell, (fallback, 0))[0]
        if per_edge is None:
            raise tools.CheckError("no register saw a quiet workload, so no clock-pin energy can be taken")
        flop["pin_mw"] = min(per_edge * flop["clock"], flop["row"]["internal"])
        net = flop["row"]["entry"]["clock_net"]
        driver = drivers.get(net)
        fanout = database["sinks"].get(net, 0)
        flop["leaf_mw"] = powers.get(driver, 0.0) / fanout if driver and fanout else 0.0
        cycles = flop["clock"] / 2
        flop["data_rate"] = flop["data"] / 2 / cycles if cycles else 0.0
        flop["output_rate"] = flop["output"] / 2 / cycles if cycles else 0.0
        flop["idle"] = cycles > 0 and flop["output_rate"] < idle_rate
    return flops, energy


def gating_table(flops, depth, top, limit, say, key):
    banks = collections.defaultdict(collections.Counter)
    for flop in flops:
        if key == "unit":
            name = unit_of(flop["row"]["entry"], depth, top)
        else:
            levels = flop["row"]["entry"]["path"]
            name = "/".join(levels[:-1] + [bank_of(levels[-1])])
        bank = banks[name]
        bank["flops"] += 1
        bank["clock_mhz"] += flop["clock"] / 2e6
        bank["pin_mw"] += flop["pin_mw"]
        bank["leaf_mw"] += flop["leaf_mw"]
        bank["data"] += flop["data_rate"]
        bank["output"] += flop["output_rate"]
        if flop["idle"]:
            bank["idle"] += 1
            bank["idle_mw"] += flop["pin_mw"] + flop["leaf_mw"]

    say(f"{'unit' if key == 'unit' else 'bank':<44} {'flops':>6} {'clock':>6} {'pin':>7} {'leaf':>7} {'D':>6} "
        f"{'Q':>6} {'idle':>6} {'idle':>7}")
    say(f"{'':<44} {'':>6} {'MHz':>6} {'mW':>7} {'mW':>7} {'/cyc':>6} {'/cyc':>6} {'flops':>6} {'mW':>7}")
    ordered = sorted(banks.items(), key=lambda item: -item[1]["idle_mw"])
    whole = collections.Counter()
    for name, bank in ordered:
        whole.update(bank)
    for name, bank in ordered[:limit] + [(f"all {len(ordered)}", whole)]:
        count = bank["flops"]
        say(f"{name[-44:]:<44} {count:>6} {bank['clock_mhz'] / count:>6.0f} {bank['pin_mw']:>7.3f} "
            f"{bank['leaf_mw']:>7.3f} {bank['data'] / count:>6.3f} {bank['output'] / count:>6.3f} {bank['idle']:>6} "
            f"{bank['idle_mw']:>7.3f}")


def gate_table(rows, activity, say):
    by_name = {row["instance"]: row for row in rows}
    loads = collections.defaultdict(list)
    for row in rows:
        for net in row["entry"]["clock_in"]:
            loads[net].append(row)

    say(f"{'clock gate':<58} {'CLK':>5} {'GCLK':>6} {'GCLK':>5} {'bufs':>5} {'bufs':>6} {'flops':>6}")
    say(f"{'':<58} {'MHz':>5} {'MHz':>6} {'%':>5} {'':>5} {'mW':>6} {'':>6}")
    totals = collections.Counter()
    for row in sorted(rows, key=lambda row: row["instance"]):
        if row["group"] != "clock gates":
            continue
        stem = row["instance"].replace("/", ".")
        clock, gated = (activity.get(f"{stem}.{pin}", 0.0) / 2e6 for pin in ("CLK", "GCLK"))

        # Walk the gated tree down to its registers
        buffers = []
        flops = 0
        nets = list(row["entry"]["drives"])
        while nets:
            for load in loads[nets.pop()]:
                if load["group"] == "clock buffers":
                    buffers.append(load)
                    nets.extend(by_name[load["instance"]]["entry"]["drives"])
                elif load["group"] == "registers":
                    flops += 1
        power = sum(buffer["total"] for buffer in buffers)
        totals.update({"gates": 1, "buffers": len(buffers), "power": power, "flops": flops})
        say(f"{row['instance'][-58:]:<58} {clock:>5.0f} {gated:>6.1f} {share(gated, clock):>5.1f} {len(buffers):>5} "
            f"{power:>6.3f} {flops:>6}")
    say(f"{str(totals['gates']) + ' gates':<58} {'':>5} {'':>6} {'':>5} {totals['buffers']:>5} {totals['power']:>6.3f} "
        f"{totals['flops']:>6}")


def macro_additions(values):
    additions = {}
    for value in values:
        name, _, milliwatts = value.partition("=")
        if os.path.isdir(milliwatts):
            report, path = read_report(milliwatts)
            additions[name] = report["figures"]["power_mw"]
            log(f"{name}: power_mw {additions[name]:.3f} from {path}")
            continue
        try:
            additions[name] = float(milliwatts)
        except ValueError:
            raise tools.CheckError(f"--macro-mw {value}: give NAME=MW or NAME=FOLDER of the block's sign-off run")
    return additions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", nargs="?", help="output folder of a sign-off run that holds the power check")
    parser.add_argument("--odb", help="database of the level; default: the one that the run exported")
    parser.add_argument("--depth", default="1,2", help="unit depths, with commas between them")
    parser.add_argument("--units", type=int, default=24, help="rows of each unit table")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="NAME=MW",
                        help="power that the sign-off adds to each instance of a macro, or the folder of "
                             "the block's own sign-off run")
    parser.add_argument("--block-mw", action="append", default=[], metavar="NAME=MW",
                        help="power of each copy of a hardened block that the report left out, or the folder "
                             "of the block's own sign-off run; counted beside power_mw")
    parser.add_argument("--idle-rate", type=float, default=0.05,
                        help="a register is idle when its output changes in fewer cycles than this share")
    parser.add_argument("--command", help="command of the sign-off run, for the heading")
    parser.add_argument("--out", help="file for the breakdown")
    parser.add_argument("--json", help="file for the group and unit totals, for a comparison of two runs")
    parser.add_argument("--work", default="build/power_breakdown", help="folder for the database log")
    parser.add_argument("--classify", help=argparse.SUPPRESS)
    arguments = parser.parse_args()

    # Classify inside OpenROAD
    if arguments.classify:
        print("CLASSES " + json.dumps(classify(arguments.classify)), flush=True)
        return 0

    if not arguments.run or not arguments.out:
        parser.error("give the sign-off run folder and --out")
    try:
        depths = [int(value) for value in arguments.depth.split(",")]
    except ValueError:
        parser.error(f"--depth {arguments.depth}: give whole numbers")
    os.makedirs(arguments.work, exist_ok=True)
    try:
        return breakdown(arguments, depths, arguments.work)
    except tools.CheckError as error:
        print(f"FAIL {error}", flush=True)
        print("BREAKDOWN FAIL", flush=True)
        return 1


def breakdown(arguments, depths, work):
    lines = []

    def say(text=""):
        print(text, flush=True)
        lines.append(text)

    # Read the sign-off run
    folder = os.path.abspath(arguments.run)
    report, report_path = read_report(folder)
    figures = report["figures"]
    total = figures["power_mw"]
    log(f"{report['name']}: power_mw {total:.3f} from {report_path}")
    table_path = os.path.join(folder, "power", "instances.tsv")
    rows = read_instances(table_path)
    log(f"{len(rows)} instances in {table_path}")
    pins, unannotated, annotated_text = read_annotation(folder, report)
    odb_path = arguments.odb or os.path.join(folder, "layout", "final.odb")
    database = read_database(odb_path, work)
    log(f"{len(database['instances'])} instances and {database['clock_nets']} clock nets in {odb_path}")

    # Class every instance
    top = database["design"]
    missing = [row["instance"] for row in rows if row["instance"] not in database["instances"]]
    if missing:
        raise tools.CheckError(f"{len(missing)} instances of {table_path} are not in {odb_path}, "
                               f"first {missing[0]}")
    listed = {row["instance"] for row in rows}
    absent = sorted(name for name in database["instances"] if name not in listed)
    if absent:
        raise tools.CheckError(f"{len(absent)} instances of {odb_path} are not in {table_path}, first {absent[0]}")
    for row in rows:
        row["entry"] = database["instances"][row["instance"]]
        row["group"] = group_of(row, row["entry"])
        row["added"] = 0.0
        row["block"] = 0.0

    # Add what the sign-off gives each macro
    additions = macro_additions(arguments.macro_mw)
    blocks = macro_additions(arguments.block_mw)
    for row in rows:
        if row["group"] != "macros":
            continue
        if row["cell"] in blocks:
            row["block"] = blocks[row["cell"]]
        elif row["cell"] in additions:
            row["added"] = additions[row["cell"]]
        else:
            raise tools.CheckError(f"macro {row['instance']} ({row['cell']}): give its power with --macro-mw "
                                   f"or --block-mw")
        row["total"] += row["added"] + row["block"]
    left_out = sum(row["block"] for row in rows)

    # Check the sum against the report
    summed = sum(row["total"] for row in rows) - left_out
    tolerance = max(TOLERANCE_MW, TOLERANCE_SHARE * total)
    if abs(summed - total) > tolerance:
        raise tools.CheckError(f"instances and macro powers add up to {summed:.4f} mW, but {report_path} gives "
                               f"power_mw {total:.4f} (tolerance {tolerance:.4f} mW)")

    # Head the breakdown
    stamp = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(os.path.getmtime(report_path)))
    digest = hashlib.sha256()
    with open(odb_path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    say(f"Power breakdown of {top}, written by scripts/power/breakdown.py from the sign-off run in {arguments.run}")
    say(f"({arguments.command or 'signoff run'}; signoff {report.get('version')}, verdict {report.get('verdict')}, "
        f"report {stamp}, {os.path.basename(odb_path)} sha256 {digest.hexdigest()[:12]})")
    say()
    say(f"Total {total:.3f} mW over a {figures.get('workload_ns', 0) / 1000:.1f} us workload "
        f"({figures.get('workload_energy_nj', 0):.0f} nJ), typical corner.")
    say(f"Pins annotated from the workload: {pins - unannotated} of {pins} ({share(pins - unannotated, pins):.2f}%); "
        f"the power check says {annotated_text}.")
    for note in report["checks"].get("power", {}).get("notes", []):
        say(f"The power check notes: {note}.")
    say()

    # Tabulate by group
    say("By group (clock gates are ICG cells; clock buffers drive or load a clock net of the database)")
    whole = total + left_out
    sums = group_table(rows, whole, say)
    added = sum(row["added"] for row in rows)
    if added:
        say(f"{'macro power added':<22} {'':>7} {'':>9} {'':>9} {'':>9} {added:>9.3f} {share(added, whole):>7.1f}")
    say(f"{'power_mw of the report':<22} {'':>7} {'':>9} {'':>9} {'':>9} {total:>9.3f} {share(total, whole):>7.1f}")
    if left_out:
        say(f"{'block runs left out':<22} {'':>7} {'':>9} {'':>9} {'':>9} {left_out:>9.3f} {share(left_out, whole):>7.1f}")
        say(f"{'with the block runs':<22} {'':>7} {'':>9} {'':>9} {'':>9} {whole:>9.3f} {100.0:>7.1f}")
    clock = sums["clock gates"]["total"] + sums["clock buffers"]["total"]
    masters = collections.Counter(row["cell"] for row in rows if row["added"])
    if masters:
        say("Macro power added by the sign-off: " + ", ".join(
            f"{count} x {additions[cell]:.3f} mW for {cell}" for cell, count in sorted(masters.items())) + ".")
    masters = collections.Counter(row["cell"] for row in rows if row["block"])
    if masters:
        say("Block power that the report left out, each copy at its own run's power_mw: " + ", ".join(
            f"{count} x {blocks[cell]:.3f} mW for {cell}" for cell, count in sorted(masters.items())) + ".")
    say(f"Clock network with its gates: {clock:.3f} mW ({share(clock, whole):.1f}%). Leakage in all: "
        f"{figures.get('leakage_power_mw', 0):.3f} mW. The report's own groups: clock "
        f"{figures.get('clock_power_mw', 0):.3f}, sequential {figures.get('sequential_power_mw', 0):.3f}, "
        f"combinational {figures.get('combinational_power_mw', 0):.3f}, macro {figures.get('macro_power_mw', 0):.3f} mW.")
    say()

    # Tabulate by unit
    if database["flat"]:
        named = [row for row in rows if len(row["entry"]["path"]) > 1]
        say(f"The database of {top} is flat. Registers and macros keep their unit in their names, and so do "
            f"{sum(1 for row in named if row['group'] == 'combinational')} logic cells, while logic and buffers "
            f"that synthesis and the flow named afresh (_58791_, place12, hold12) count as ({top}).")
        say()
    units = {}
    for depth in depths:
        say(f"By unit, depth {depth} (dynamic power by group, leakage apart; (clock network) is the clock tree "
            f"of the level's own module, and ({top}) its other cells)")
        units[depth] = unit_table(rows, depth, whole, top, arguments.units, say)
        say()

    # Show the existing clock gates
    activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
    if sums["clock gates"]["cells"]:
        say("Clock gates on the workload (bufs: clock buffers behind the gate, flops: registers that it clocks)")
        gate_table(rows, activity, say)
        say()

    # Weigh clock-pin power against data activity
    flops, energy = flop_activity(rows, activity, database, arguments.idle_rate)
    stopped = [flop for flop in flops if flop["clock"] == 0]
    flops = [flop for flop in flops if flop["clock"] > 0]
    say("Register clock pins against data activity")
    if stopped:
        say(f"{len(stopped)} registers saw no clock edge ({', '.join(sorted({flop['row']['cell'] for flop in stopped}))}, "
            f"for example {stopped[0]['row']['instance']}) and are left out.")
    for cell, (value, count) in energy.items():
        say(f"{cell}: {value * 1e12:.2f} fJ of internal energy per clock transition, "
            f"median of {count} registers with no data, scan or output transition")
    say(f"pin: internal power of the clock pins; leaf: each register's share of its leaf clock driver; "
        f"D and Q: transitions per clock cycle; idle: Q changes in under {arguments.idle_rate:g} of the cycles.")
    say()
    gating_table(flops, max(depths), top, arguments.units, say, "unit")
    say()
    gating_table(flops, max(depths), top, arguments.units, say, "bank")
    say()

    say(f"ok   {len(rows)} instances and {added:.3f} mW of macros add up to {summed:.3f} mW, power_mw {total:.3f} mW")
    if left_out:
        say(f"note {left_out:.3f} mW of block runs that the report left out are counted in the unit tables")
    say("BREAKDOWN PASS")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    log(f"wrote {arguments.out}")

    # Keep the totals for a comparison
    if arguments.json:
        summary = {"design": top, "run": arguments.run, "power_mw": total, "added_mw": added,
                   "left_out_mw": left_out, "whole_mw": whole,
                   "groups": {group: entry["total"] + (added + left_out if group == "macros" else 0.0)
                              for group, entry in sums.items()},
                   "leakage_mw": sum(row["leakage"] for row in rows),
                   "units": {str(depth): table for depth, table in units.items()}}
        os.makedirs(os.path.dirname(os.path.abspath(arguments.json)), exist_ok=True)
        with open(arguments.json, "w") as handle:
            json.dump(summary, handle, indent=1)
        log(f"wrote {arguments.json}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
