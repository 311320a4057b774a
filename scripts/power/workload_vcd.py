#!/usr/bin/env python3
"""Workload VCD of a lane or of the top"""

import argparse
import math
import os
import re
import subprocess
import sys
import threading
import time

SCRIPTS = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, SCRIPTS)

from sim import cells, tools  # noqa: E402
from sim.netlist import Connectivity, NetlistError, clean_name, pin_directions, read_modules  # noqa: E402

TAG = "workload_vcd"
ROOT = tools.ROOT
NETLISTS = {"lane": "build/flow_lane/results/asap7/fdts_lane/base/6_final.v",
            "top": "build/flow_top/results/asap7/fdts_top/base/6_final.v"}
BENCH = "tb/fdts_tb.sv"
LANE_RTL_MODULE = "fdts_lane_rtl"
SRAM = "fakeregfile_128x64"
LANES = 4
SRAMS = 8
TRACKS_PER_LANE = 8
LANE_PERIOD_NS = 8.29

# Tape layout of every case, in code bits (lines)
ERASED_LEAD = 32
PREAMBLE = 64
SYNC_BITS = 24
BITS_PER_BYTE = 12


def log(text):
    tools.progress(TAG, text)


def case_window(case_folder, lanes, margin, window_ns):
    """First and last line of the window inside the first frame's data of every track of the lanes."""
    path = tools.require_file(os.path.join(case_folder, "info.txt"), "case description")
    text = open(path).read()
    frames = re.search(r"^frames \(bytes\):\s*([\d ]+)$", text, re.M)
    skews = re.search(r"^track skew \(code bits\) by track:\s*([\d ]+)$", text, re.M)
    if not frames or not skews:
        raise tools.CheckError(f"{path}: no frame lengths or track skews")
    first_frame = int(frames.group(1).split()[0])
    skews = [int(value) for value in skews.group(1).split()]
    skews = [skews[track] for lane in lanes for track in range(lane * TRACKS_PER_LANE, (lane + 1) * TRACKS_PER_LANE)
             if track < len(skews)]
    if len(skews) != len(lanes) * TRACKS_PER_LANE:
        raise tools.CheckError(f"{path}: no skews for the tracks of lanes {lanes}")
    data_start = ERASED_LEAD + PREAMBLE + SYNC_BITS
    first = data_start + max(skews)
    last = data_start + first_frame * BITS_PER_BYTE - 1 + min(skews)
    start = first + margin
    end = start + math.ceil(window_ns / LANE_PERIOD_NS)
    if end > last:
        raise tools.CheckError(f"a {window_ns:g} ns window from line {start} ends on line {end}, "
                               f"after the first frame's data ends on line {last}")
    return start, end, first, last


def top_rtl_files():
    """The top's RTL by the flow's own list, less the lane, and its include folders."""
    script = os.path.join(ROOT, "flow", "scripts", "design_files.py")
    lists = {}
    for what in ("files", "inc"):
        result = subprocess.run([sys.executable, script, ROOT, "design.json", what, "rtl/common/*.sv", "rtl/top/*.sv"],
                                capture_output=True, text=True, timeout=60)
        if result.returncode != 0:
            raise tools.CheckError(f"design_files.py {what}: {result.stderr.strip() or result.stdout.strip()}")
        lists[what] = result.stdout.split()
    lane_rtl = os.path.join(ROOT, "rtl", "lane") + os.sep
    files = [name for name in lists["files"] if not name.startswith(lane_rtl)]
    if not files:
        raise tools.CheckError("design_files.py gave no top RTL")
    return files, lists["inc"]


def elaborate_top(netlist, stubs, folder, timeout):
    """The top RTL as one module, with the lane, SRAM and clock gate left as instances."""
    files, includes = top_rtl_files()
    os.makedirs(folder, exist_ok=True)
    output = os.path.join(folder, "fdts_top_rtl.v")
    include_options = " ".join(f"-I {name}" for name in includes)

    # Read the lane's ports from the netlist, as a black box
    script = (f"read_verilog -sv {stubs}; read_verilog -lib {netlist}; "
              f"read_slang --ignore-assertions {include_options} {' '.join(files)} --top fdts_top; "
              f"hierarchy -top fdts_top; proc; bwmuxmap; opt_clean; write_verilog -noattr -selected {output}")
    tools.run(["yosys", "-q", "-p", script], os.path.join(folder, "yosys_top.log"), timeout)
    return tools.require_file(output, "elaborated top RTL")


def place_lanes(top_rtl, gate_lane, output):
    """Point every lane instance but the gate-level one at the lane RTL."""
    text = open(top_rtl).read()
    found = re.findall(r"^\s*fdts_lane\s+(\\?\S+)\s*\(", text, re.M)
    if len(found) != LANES or gate_lane not in found:
        raise tools.CheckError(f"{top_rtl}: lane instances {', '.join(found) or 'none'}, expected {LANES} "
                               f"with {gate_lane}")
    text = re.sub(r"^(\s*)fdts_lane(\s+)(\S+)(\s*\()",
                  lambda match: match.group(0) if match.group(3) == gate_lane
                  else f"{match.group(1)}{LANE_RTL_MODULE}{match.group(2)}{match.group(3)}{match.group(4)}",
                  text, flags=re.M)
    with open(output, "w") as handle:
        handle.write(text)
    return output


def lane_rtl(folder, timeout):
    """The lane RTL as one module, renamed so that it can sit beside the netlist.

    Yosys also leaves its black boxes for the clock gate and the SRAM in the
    folder, and the top's elaboration reads them from there.
    """
    _, path = tools.elaborate_rtl("designs/fdts_lane.json", folder, timeout)
    text, count = re.subn(r"^module\s+fdts_lane\s*\(", f"module {LANE_RTL_MODULE}(", open(path).read(), flags=re.M)
    if count != 1:
        raise tools.CheckError(f"{path}: no module fdts_lane to rename")
    output = os.path.join(folder, f"{LANE_RTL_MODULE}.v")
    with open(output, "w") as handle:
        handle.write(text)
    return output


def check_ports(netlist_module, rtl_path):
    """The netlist must have exactly the lane RTL's ports and widths."""
    rtl = read_modules(rtl_path, ports_only=True).get(LANE_RTL_MODULE)
    if rtl is None:
        raise tools.CheckError(f"{rtl_path} holds no {LANE_RTL_MODULE}")
    gate = {port: (netlist_module.directions.get(port), netlist_module.width(port)) for port in netlist_module.port_order}
    behaviour = {port: (rtl.directions.get(port), rtl.width(port)) for port in rtl.port_order}
    if gate != behaviour:
        different = sorted(set(gate.items()) ^ set(behaviour.items()))
        raise tools.CheckError(f"the netlist's ports differ from the lane RTL's: {different[:6]}")
    return len(gate)


def block_models(lanes):
    """Port lists of the modules that the top's netlist holds as blocks."""
    models = {}
    for path, name in ((lanes, "fdts_lane"), (tools.SRAM_MODEL, SRAM)):
        module = read_modules(path, ports_only=True).get(name)
        if module is None:
            raise tools.CheckError(f"{path} holds no {name}")
        models[name] = module
    return models


def check_blocks(connectivity, models):
    """Every block pin of the netlist must be a port of its model, of the model's width."""
    counts = {}
    for instance, cell in sorted(connectivity.cells.items()):
        model = models.get(cell)
        if model is None:
            continue
        counts[cell] = counts.get(cell, 0) + 1
        pins = connectivity.pins[instance]
        for pin, bits in pins.items():
            if pin not in model.directions or len(bits) != model.width(pin):
                raise tools.CheckError(f"{instance}/{pin} has {len(bits)} bits, which {cell}'s model does not match")
        open_inputs = [port for port in model.port_order if model.directions[port] == "input" and port not in pins]
        if open_inputs:
            raise tools.CheckError(f"inputs of {instance} on no net: {', '.join(open_inputs)}")
    return counts


def write_dump_module(path, scope, lane_index, vcd):
    with open(path, "w") as handle:
        handle.write(f"""// Activity window of {scope}, written by scripts/power/workload_vcd.py
`timescale 1ns/1ps

module workload_dump;
  integer start_line;
  integer end_line;
  integer errors_before;
  integer failures_before;
  real started;

  initial begin
    if (!$value$plusargs("dump_start=%d", start_line) || !$value$plusargs("dump_end=%d", end_line)) begin
      $display("workload_dump: no +dump_start or +dump_end");
      $finish;
    end

    // Wait for the first line of the window
    while (fdts_tb.play_count[{lane_index}] < start_line) begin
      #1;
      if ($realtime - $floor($realtime / 2000.0) * 2000.0 < 0.5) begin
        $display("workload_dump: line %0d at %0.0f ns", fdts_tb.play_count[{lane_index}], $realtime);
        $fflush;
      end
    end
    started = $realtime;
    errors_before = fdts_tb.error_seen[{lane_index}];
    failures_before = fdts_tb.failures;
    $display("workload_dump: window opens at line %0d, %0.3f ns", fdts_tb.play_count[{lane_index}], $realtime);
    $dumpfile("{vcd}");
    $dumpvars(1, {scope});

    // Close it on the last line
    while (fdts_tb.play_count[{lane_index}] < end_line)
      #1;
    $dumpall;
    $dumpflush;
    $display("workload_dump: window closes at line %0d, %0.3f ns", fdts_tb.play_count[{lane_index}], $realtime);
    $display("workload_dump: window %0.3f ns, %0d error words of the lane checked in it",
             $realtime - started, fdts_tb.error_seen[{lane_index}] - errors_before);
    $display("workload_dump: bench failures %0d before the window, %0d at its end", failures_before, fdts_tb.failures);
    $finish;
  end
endmodule
""")


def vcd_identifier(number):
    characters = []
    while True:
        characters.append(chr(33 + number % 94))
        number //= 94
        if number == 0:
            return "".join(characters)


def database_names(odb, folder, timeout):
    """Instance names as the database holds them, by their names in the netlist.

    OpenSTA finds a pin by the database's own instance name. The dividers of
    the synthesis hierarchy are plain there, while brackets inside a name and
    the dividers in the clock tree's cell names are escaped, which
    write_verilog does not show.
    """
    script = os.path.join(folder, "instance_names.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {odb}\n"
                     "foreach inst [[ord::get_db_block] getInsts] {\n"
                     "  puts \"INST [$inst getName]\"\n"
                     "}\n")
    lines, _ = tools.run(["openroad", "-no_splash", "-threads", "1", "-exit", script],
                         os.path.join(folder, "instance_names.log"), timeout)
    names = [line[len("INST "):].strip() for line in lines if line.startswith("INST ")]
    if not names:
        raise tools.CheckError(f"no instance names read from {odb}")
    return {name.replace("\\", ""): name for name in names}


def read_header(handle, scope):
    """Header lines before the value changes, and the variables of one scope by identifier."""
    header, variables, path = [], {}, []
    for line in handle:
        header.append(line)
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var" and ".".join(path) == scope:
            identifier, name = words[3], words[4]
            bits = [clean_name(name)]
            if int(words[2]) > 1:
                found = re.match(r"\[(\d+):(\d+)\]", words[5])
                if not found:
                    raise tools.CheckError(f"VCD variable {name} of width {words[2]} has no range")
                high, low = int(found.group(1)), int(found.group(2))
                step = -1 if high >= low else 1
                bits = [f"{clean_name(name)}[{index}]" for index in range(high, low + step, step)]
            variables[identifier] = bits
        elif words[0] == "$enddefinitions":
            return header, variables
    raise tools.CheckError("the simulator's VCD has no end of definitions")


def pin_vcd(raw, output, connectivity, directions, models, scope, comment, database):
    """Rewrite a VCD of a netlist's nets as one of its instance pins, for OpenSTA's read_vcd.

    read_vcd takes each variable as a pin path under the scope, so a net alone
    annotates nothing but a port. Every pin gets a variable that shares the
    identifier of its net bit, so the value changes are written once a net.
    A block's bus pin gets one variable a bit, named by the model's range.
    Model pins that the netlist leaves open count as missing, as OpenSTA
    counts them.
    """
    module = connectivity.module
    with open(raw) as handle:
        header, variables = read_header(handle, scope)
        timescale = re.search(r"\$timescale\s+(\S+)\s*\$end", "".join(header).replace("\n", " "))

        # Give every net bit its own identifier
        bit_of = {}
        for identifier, bits in variables.items():
            for position, bit in enumerate(bits):
                bit_of[module.resolve(bit)] = (identifier, position)
        codes = {}
        for number, key in enumerate(sorted(set(bit_of.values()))):
            codes[key] = vcd_identifier(number)

        # Name the ports and every instance pin on a dumped net
        names = []
        for port in module.port_order:
            for bit in module.port_bits(port):
                key = bit_of.get(module.resolve(bit))
                if key:
                    names.append((codes[key], bit))
        pins, missing = 0, []
        for instance in sorted(connectivity.pins):
            cell = connectivity.cells[instance]
            model = models.get(cell)
            for pin in directions.get(cell, {}):
                if pin not in connectivity.pins[instance]:
                    missing += [f"{instance}/{name} (no net)" for name in (model.port_bits(pin) if model else [pin])]
            for pin, bits in connectivity.pins[instance].items():
                for name, bit in zip(model.port_bits(pin) if model else [pin], bits):
                    key = bit_of.get(bit) if bit else None
                    if key is None:
                        missing.append(f"{instance}/{name} ({bit or 'no net'})")
                        continue
                    names.append((codes[key], f"{database[instance]}/{name}"))
                    pins += 1

        # Write the header
        with open(output, "w") as out:
            out.write(f"$comment\n  {comment}\n$end\n")
            out.write(f"$timescale {timescale.group(1) if timescale else '1ps'} $end\n")
            for level in scope.split("."):
                out.write(f"$scope module {level} $end\n")
            for code, name in names:
                out.write(f"$var wire 1 {code} {name} $end\n")
            for _ in scope.split("."):
                out.write("$upscope $end\n")
            out.write("$enddefinitions $end\n")

            # Copy the value changes bit by bit
            last = {}
            first_time = last_time = None
            changes = 0
            for line in handle:
                if not line.strip():
                    continue
                head = line[0]
                if head == "#":
                    last_time = int(line[1:])
                    if first_time is None:
                        first_time = last_time
                    out.write(line)
                elif head in "01xzXZ":
                    identifier = line[1:].strip()
                    if identifier in variables:
                        code = codes[(identifier, 0)]
                        out.write(f"{head}{code}\n")
                        changes += 1
                elif head in "bB":
                    value, identifier = line[1:].split()
                    bits = variables.get(identifier)
                    if bits is None:
                        continue
                    value = value.rjust(len(bits), "0" if value[0] in "01" else value[0])
                    for position, bit_value in enumerate(value):
                        key = (identifier, position)
                        if last.get(key) != bit_value:
                            last[key] = bit_value
                            out.write(f"{bit_value}{codes[key]}\n")
                            changes += 1
                elif head == "$":
                    out.write(line)
    return {"pins": pins, "missing": missing, "variables": len(codes), "changes": changes,
            "first": first_time, "last": last_time, "timescale": timescale.group(1) if timescale else "1ps"}


def simulate(command, log_path, timeout, cwd):
    """Run vvp with its output in a log, passing on the dump module's lines as they come."""
    tools.require_tool(command[0])
    started = time.time()
    lines = []
    with open(log_path, "w") as handle:
        handle.write(" ".join(command) + "\n")
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=cwd)
        watchdog = threading.Timer(timeout, process.kill)
        watchdog.start()
        try:
            for line in process.stdout:
                handle.write(line)
                handle.flush()
                lines.append(line.rstrip("\n"))
                if line.startswith("workload_dump: "):
                    log(line[len("workload_dump: "):].rstrip())
            code = process.wait()
        finally:
            watchdog.cancel()
    seconds = time.time() - started
    if seconds >= timeout:
        raise tools.CheckError(f"vvp timed out after {timeout} s (log {log_path})")
    if code != 0:
        raise tools.CheckError(f"vvp exited with {code} (log {log_path})")
    return lines, seconds


def lane_sources(netlist, gate_lane, out, timeout):
    """Sources of the run with one lane at gate level, and the lane netlist's connectivity."""
    modules = read_modules(netlist)
    if list(modules) != ["fdts_lane"]:
        raise tools.CheckError(f"{netlist} holds {', '.join(modules) or 'no module'}, not fdts_lane alone")
    log("elaborating the lane RTL for the other lanes")
    other_lanes = lane_rtl(os.path.join(out, "lane_rtl"), timeout)
    log(f"the netlist's fdts_lane has the lane RTL's {check_ports(modules['fdts_lane'], other_lanes)} ports")

    # Elaborate the top with the lane as a black box
    log("elaborating the top RTL")
    stubs = tools.require_file(os.path.join(out, "lane_rtl", "blackboxes.v"), "black boxes")
    top = place_lanes(elaborate_top(netlist, stubs, os.path.join(out, "top_rtl"), timeout),
                      gate_lane, os.path.join(out, "fdts_top_mixed.v"))
    library = cells.build_library(os.path.join(out, "cells"))
    directions = pin_directions(library)
    connectivity = Connectivity(modules["fdts_lane"], directions)
    return [top, other_lanes, tools.SRAM_MODEL] + library + [netlist], connectivity, directions, {}


def top_sources(netlist, out, timeout):
    """Sources of the run with the top at gate level, and the top netlist's connectivity."""
    modules = read_modules(netlist)
    if list(modules) != ["fdts_top"]:
        raise tools.CheckError(f"{netlist} holds {', '.join(modules) or 'no module'}, not fdts_top alone")
    log("elaborating the lane RTL for the four lanes")
    _, lanes = tools.elaborate_rtl("designs/fdts_lane.json", os.path.join(out, "lane_rtl"), timeout)
    models = block_models(lanes)
    library = cells.build_library(os.path.join(out, "cells"))

    # Check the blocks against their models
    directions = pin_directions(library)
    directions.update({name: dict(model.directions) for name, model in models.items()})
    connectivity = Connectivity(modules["fdts_top"], directions)
    counts = check_blocks(connectivity, models)
    if counts.get("fdts_lane") != LANES or counts.get(SRAM) != SRAMS:
        raise tools.CheckError(f"{netlist} holds {counts.get('fdts_lane', 0)} lanes and {counts.get(SRAM, 0)} "
                               f"SRAMs, not {LANES} and {SRAMS}")
    log(f"the netlist's {LANES} lanes and {SRAMS} SRAMs match the ports of the lane RTL and the SRAM model")
    return [netlist, lanes, tools.SRAM_MODEL] + library, connectivity, directions, models


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["lane", "top"], default="lane",
                        help="level simulated at gate level, whose own nets are dumped")
    parser.add_argument("--netlist", help="final netlist of the level (default the flow's)")
    parser.add_argument("--odb", help="final database of the level (default beside the netlist)")
    parser.add_argument("--bench", default=BENCH, help="testbench")
    parser.add_argument("--lane", default="u_lane0",
                        help="lane whose tracks set the window, and with --level lane the lane at gate level")
    parser.add_argument("--case", default="sustained", help="case under tests/cases that the bench's test plays")
    parser.add_argument("--test", default="workload", help="bench run (+test=)")
    parser.add_argument("--window-lanes", choices=["lane", "all"], default="lane",
                        help="whose tracks must all be in the first frame's data through the window: the lane's "
                             "or every lane's")
    parser.add_argument("--margin", type=int, default=40,
                        help="lines from the start of the last track's data to the window")
    parser.add_argument("--window-ns", type=float, default=2500.0, help="length of the window")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    parser.add_argument("--out", help="work folder (default build/power_checks/workload, workload_top for the top)")
    parser.add_argument("--vcd", help="VCD to write (default fdts_<level>_workload.vcd in the work folder)")
    arguments = parser.parse_args()

    suffix = "" if arguments.level == "lane" else "_top"
    out = os.path.abspath(arguments.out or f"build/power_checks/workload{suffix}")
    os.makedirs(out, exist_ok=True)
    vcd = os.path.abspath(arguments.vcd or os.path.join(out, f"fdts_{arguments.level}_workload.vcd"))
    raw = os.path.join(out, "nets.vcd")
    started = time.time()
    lane_index = int(re.search(r"(\d+)$", arguments.lane).group(1))
    scope = f"fdts_tb.dut.{arguments.lane}" if arguments.level == "lane" else "fdts_tb.dut"
    gate = arguments.lane if arguments.level == "lane" else "fdts_top"
    for path in (vcd, raw):
        if os.path.exists(path):
            os.remove(path)

    try:
        # Check the inputs
        netlist = tools.require_file(os.path.join(ROOT, arguments.netlist or NETLISTS[arguments.level]),
                                     f"{arguments.level} netlist")
        odb = tools.require_file(os.path.join(ROOT, arguments.odb or os.path.splitext(netlist)[0] + ".odb"),
                                 f"{arguments.level} database")
        bench = tools.require_file(os.path.join(ROOT, arguments.bench), "testbench")
        tools.require_file(tools.SRAM_MODEL, "SRAM model")
        log(f"netlist {tools.identify(netlist)}, commit {tools.commit()}")
        log(f"testbench {tools.identify(bench)}")

        # Gather the sources of the level
        if arguments.level == "lane":
            design, connectivity, directions, models = lane_sources(netlist, arguments.lane, out, arguments.timeout)
        else:
            design, connectivity, directions, models = top_sources(netlist, out, arguments.timeout)
        if connectivity.unknown_cells:
            raise tools.CheckError(f"cells without a model: {', '.join(connectivity.unknown_cells[:5])}")

        # Find the window in the case's layout
        case_folder = os.path.join(ROOT, "tests", "cases", arguments.case)
        window_lanes = [lane_index] if arguments.window_lanes == "lane" else list(range(LANES))
        start, end, first, last = case_window(case_folder, window_lanes, arguments.margin, arguments.window_ns)
        owner = arguments.lane if arguments.window_lanes == "lane" else "every lane"
        log(f"every track of {owner} is in the first frame's data of {arguments.case} "
            f"from line {first} to {last}; window from line {start} to {end}")

        # Compile the bench
        dump = os.path.join(out, "workload_dump.v")
        write_dump_module(dump, scope, lane_index, raw)
        sources = [dump, bench] + design
        log(f"compiling {len(sources)} files with iverilog")
        executable = os.path.join(out, "workload.vvp")
        _, seconds = tools.run(["iverilog", "-g2012", "-o", executable, "-s", "fdts_tb", "-s", "workload_dump"]
                               + sources, os.path.join(out, "iverilog.log"), arguments.timeout)
        log(f"compiled in {seconds:.0f} s")

        # Run the bench to the end of the window
        plusargs = [f"+case_root={os.path.join(ROOT, 'tests', 'cases')}", f"+test={arguments.test}", "+period_ns=1",
                    f"+dump_start={start}", f"+dump_end={end}"]
        log(f"simulating {arguments.test} to line {end} (about {end * LANE_PERIOD_NS / 1000:.0f} us), "
            f"log {os.path.join(out, 'vvp.log')}")
        lines, seconds = simulate(["vvp", "-n", executable] + plusargs, os.path.join(out, "vvp.log"),
                                  arguments.timeout, out)
        log(f"simulated in {seconds:.0f} s")
        report = [line for line in lines if line.startswith("workload_dump:")]
        failures = [line for line in lines if line.startswith("BENCH FAIL")]
        if failures:
            raise tools.CheckError(f"the bench failed before the window closed: {failures[0]}")
        closed = [line for line in report if "window closes" in line]
        checked = re.search(r"(\d+) error words", " ".join(report))
        if not closed or not checked or int(checked.group(1)) == 0:
            raise tools.CheckError("the window did not close, or no error word of the lane was checked in it")
        opened = float(re.search(r"line \d+, ([\d.]+) ns", [line for line in report if "opens" in line][0]).group(1))
        closes = float(re.search(r"line \d+, ([\d.]+) ns", closed[0]).group(1))

        # Match the netlist's instances to the database's names
        database = database_names(odb, out, arguments.timeout)
        escaped = sum(1 for flat, name in database.items() if flat != name)
        log(f"{len(database)} instances in {os.path.relpath(odb, ROOT)}, {escaped} of them with escaped names")
        absent = sorted(set(connectivity.cells) - set(database))
        if absent:
            raise tools.CheckError(f"{len(absent)} instances of the netlist are not in the database "
                                   f"({', '.join(absent[:3])}), so the two are not of one run")

        # Name every pin in the VCD
        log(f"naming pins in {raw} ({os.path.getsize(raw) / 1e6:.0f} MB)")
        rest = "the other lanes and the top" if arguments.level == "lane" else "the lanes"
        comment = (f"{arguments.test} run of {os.path.relpath(bench, ROOT)}, case {arguments.case}, {gate} at gate "
                   f"level from {os.path.relpath(netlist, ROOT)} and {rest} at RTL, zero delay but "
                   f"{cells.OUTPUT_DELAY.strip('#()')} ns on flop outputs, lines {start} to {end}, "
                   f"{opened:.3f} to {closes:.3f} ns")
        figures = pin_vcd(raw, vcd + ".part", connectivity, directions, models, scope, comment, database)
        log(f"{figures['pins']} pins on {figures['variables']} net bits, {figures['changes']} value changes, "
            f"{len(figures['missing'])} pins on no net or on no dumped net")
        for name in figures["missing"][:5]:
            log(f"  no dumped net: {name}")
        if figures["pins"] == 0 or figures["changes"] == 0:
            raise tools.CheckError("the VCD holds no pin activity")
        pins = figures["pins"] + len(figures["missing"])
        expected = 100.0 * figures["pins"] / pins
        log(f"expected annotation under {scope.replace('.', '/')}: {figures['pins']} of {pins} instance pins, "
            f"{expected:.2f} %")

        # Keep the file only once it is whole, so that make never takes a partial one
        os.replace(vcd + ".part", vcd)
        os.remove(raw)
    except (tools.CheckError, NetlistError, OSError, ValueError) as error:
        log(f"error: {error}")
        verdict, code = f"FAIL: workload VCD of {gate} not written", 1
    else:
        verdict, code = (f"PASS: {os.path.relpath(vcd, os.getcwd())}, scope {scope.replace('.', '/')}, "
                         f"{opened:.3f} to {closes:.3f} ns, {expected:.2f} % of pins expected annotated"), 0
    print(f"{verdict} ({time.time() - started:.0f} s)")
    return code


if __name__ == "__main__":
    sys.exit(main())
