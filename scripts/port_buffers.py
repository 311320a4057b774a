#!/usr/bin/env python3
"""Port buffers through the lane partitions"""

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from sim import cells, tools  # noqa: E402
from sim.netlist import Connectivity, NetlistError, pin_directions, read_modules  # noqa: E402

TAG = "port_buffers"
BUFFER = re.compile(r"^(BUF|HB)")
LANE = "fdts_lane"
INVERTER_SIZES = (1, 2, 3, 4, 5, 6, 8, 11, 13)


def load(netlist, module_name, directions):
    modules = read_modules(netlist)
    if module_name not in modules:
        raise tools.CheckError(f"{netlist} holds no module {module_name}")
    module = modules[module_name]
    connectivity = Connectivity(module, directions)
    if connectivity.unknown_cells:
        raise tools.CheckError(f"no model for cells {', '.join(connectivity.unknown_cells)}")
    return module, connectivity


def lane_port_bit(lane_module, pin, index):
    bits = lane_module.port_bits(pin)
    if index >= len(bits):
        raise tools.CheckError(f"{LANE} has no bit {index} of port {pin}")
    return lane_module.resolve(bits[len(bits) - 1 - index])


def inside_lane(lane, lane_module, pin, index, direction):
    """The cells that a lane port bit meets inside the lane, and whether they are all buffers."""
    bit = lane_port_bit(lane_module, pin, index)
    if direction == "input":
        cells_met = [lane.cells[name] for name, _, _ in lane.loads.get(bit, []) if name]
    else:
        driver = lane.driver.get(bit)
        cells_met = [lane.cells[driver[0]]] if driver and driver[0] else []
    return cells_met, bool(cells_met) and all(BUFFER.match(cell) for cell in cells_met)


def judge(top_module, top, lane_module, lane):
    """One line for each top port bit that meets neither a buffer of its own nor a lane port buffer."""
    counts = {"top buffer": 0, "lane buffer": 0, "constant": 0}
    failures = []
    lane_inputs = []
    for port, direction in sorted(top_module.directions.items()):
        if direction not in ("input", "output"):
            continue
        for port_bit in top_module.port_bits(port):
            bit = top_module.resolve(port_bit)
            if direction == "input":
                met = [entry for entry in top.loads.get(bit, []) if entry[0]]
            else:
                driver = top.driver.get(bit)
                met = [driver] if driver and driver[0] else []
            if not met:
                if re.match(r"^1'b[01]$", bit) or bit in ("1'b0", "1'b1"):
                    counts["constant"] += 1
                    continue
                failures.append(f"{port_bit}: meets no cell")
                continue
            kinds = [top.cells[name] for name, _, _ in met]
            if all(BUFFER.match(kind) for kind in kinds):
                counts["top buffer"] += 1
                continue
            if all(kind == LANE for kind in kinds):
                inner, buffered = [], True
                for name, pin, index in met:
                    found, ok = inside_lane(lane, lane_module, pin, index, direction)
                    inner += found
                    buffered = buffered and ok
                if buffered:
                    counts["lane buffer"] += 1
                    if direction == "input":
                        lane_inputs.append((port_bit, lane_port_bit(lane_module, met[0][1], met[0][2])))
                    continue
                failures.append(f"{port_bit}: lane pin {met[0][0]}/{met[0][1]}[{met[0][2]}] meets {', '.join(inner) or 'nothing'}")
                continue
            failures.append(f"{port_bit}: meets {', '.join(sorted(set(kinds)))}")
    return counts, failures, lane_inputs


def spoil_lane(source, target, bit):
    """A copy of the lane netlist with one buffer on a lane input bit turned into an inverter."""
    text = open(source).read()
    pattern = r"\bBUF(x(\d+)\w*?)_ASAP7_75t_(R|L|SL)\s+(\S+)\s*\((.*?)\);"
    for match in re.finditer(pattern, text, re.S):
        if not re.search(rf"\.A\(\s*{re.escape(bit)}\s*\)", match.group(5)):
            continue
        size = max(size for size in INVERTER_SIZES if size <= int(match.group(2)))
        inverter = f"INVx{size}_ASAP7_75t_{match.group(3)}"
        cell_end = match.start() + len(match.group(0).split()[0])
        with open(target, "w") as handle:
            handle.write(text[:match.start()] + inverter + text[cell_end:])
        return match.group(4), inverter
    raise tools.CheckError(f"{source} has no buffer on lane input {bit}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True, help="the top's final netlist (Verilog or database)")
    parser.add_argument("--lane-netlist", required=True, help="the lane's final netlist (Verilog or database)")
    parser.add_argument("--out", default=os.path.join(tools.ROOT, "build", "port_buffers"))
    parser.add_argument("--self-test", action="store_true",
                        help="turn the lane buffer behind one top input into an inverter in a copy "
                             "and expect a failure")
    arguments = parser.parse_args()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    started = time.time()

    try:
        library = cells.build_library(os.path.join(out, "cells"))
        top_netlist = tools.netlist_from(arguments.top_netlist, out, "fdts_top")
        lane_netlist = tools.netlist_from(arguments.lane_netlist, out, LANE)
        tools.progress(TAG, f"top netlist {tools.identify(top_netlist)}, commit {tools.commit()}")
        tools.progress(TAG, f"lane netlist {tools.identify(lane_netlist)}")
        extra = [tools.require_file(tools.SRAM_MODEL, "SRAM model")]
        lane_module, lane = load(lane_netlist, LANE, pin_directions(library + extra))
        top_module, top = load(top_netlist, "fdts_top", pin_directions(library + extra + [lane_netlist]))
        counts, failures, lane_inputs = judge(top_module, top, lane_module, lane)

        # Spoil the lane buffer behind a top input that runs straight to a lane pin
        if arguments.self_test:
            if failures or not lane_inputs:
                raise tools.CheckError("the self-test needs a passing pair of netlists with a top input "
                                       f"that meets a lane pin ({len(failures)} failing bits, "
                                       f"{len(lane_inputs)} inputs at lane pins)")
            port_bit, lane_bit = lane_inputs[0]
            spoiled = os.path.join(out, "fdts_lane_spoiled.v")
            instance, inverter = spoil_lane(lane_netlist, spoiled, lane_bit)
            tools.progress(TAG, f"self-test: {port_bit} meets lane input {lane_bit}, whose buffer {instance} "
                                f"is made {inverter} in {spoiled}")
            lane_module, lane = load(spoiled, LANE, pin_directions(library + extra))
            top_module, top = load(top_netlist, "fdts_top", pin_directions(library + extra + [spoiled]))
            counts, failures, lane_inputs = judge(top_module, top, lane_module, lane)
    except (tools.CheckError, NetlistError, OSError) as error:
        print(f"FAIL: port buffers could not be judged: {error}", flush=True)
        return 1

    total = sum(counts.values()) + len(failures)
    tools.progress(TAG, f"{total} top port bits: {counts['top buffer']} meet a top buffer, "
                        f"{counts['lane buffer']} meet a lane pin whose port buffer is inside the lane, "
                        f"{counts['constant']} are constant")
    for failure in failures[:40]:
        print(f"  {failure}", flush=True)
    elapsed = time.time() - started
    if arguments.self_test:
        if failures:
            print(f"PASS: self-test, the spoiled lane netlist failed on {len(failures)} port bits ({elapsed:.0f} s)")
            return 0
        print(f"FAIL: self-test, the spoiled lane netlist passed ({elapsed:.0f} s)")
        return 1
    if failures:
        print(f"FAIL: {len(failures)} of {total} top port bits meet logic with no buffer ({elapsed:.0f} s)")
        return 1
    print(f"PASS: every one of {total} top port bits meets a buffer, its own or the lane's ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
