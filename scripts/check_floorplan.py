#!/usr/bin/env python3
"""Lane floorplan check"""

import argparse
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_clusters  # noqa: E402

UTILIZATION = 0.58
UTILIZATION_BAND = (0.55, 0.66)
TOP_LAYER = "M6"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SOUTH = ["lane_clk", "rst_lane_n", "sample", "sample_valid", "sample_frame", "error"]
NORTH = ["clk_core", "rst_core_n", "cfg_req", "cfg_write", "cfg_addr", "cfg_wdata", "cfg_ack",
         "cfg_rdata", "dsk_valid", "dsk_track", "dsk_byte", "dsk_sync", "dsk_end", "dsk_lost",
         "scan_en", "scan_mode", "scan_in", "scan_out"]
MIDDLE = {"lane_clk": "south", "clk_core": "north"}
CHAINS = {0: "clk_core", 1: "clk_core", 2: "clk_core", 3: "clk_core", 4: "lane_clk"}
BALANCE = 0.02
PORT_BUFFER_DISTANCE = 5.0
CLOCKS = ("clk_core", "lane_clk")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match[1]] = match[2]
    return settings


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("pass  " if passed else "FAIL  ") + text, flush=True)
        self.failures += not passed


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_scan_flop(inst):
    return inst.findITerm("SI") is not None and inst.findITerm("SE") is not None


def clock_root(iterm):
    net = iterm.getNet()
    for _ in range(100):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        upstream = inst.findITerm("CLK") or inst.findITerm("A")
        if upstream is None:
            return None
        net = upstream.getNet()
    return None


REPEATER = re.compile(r"(BUF|INV|HB)")


def flop_before(net, limit=16):
    """The scan flop that drives a net, directly or through a string of buffers and inverters."""
    for _ in range(limit):
        source = driver(net) if net else None
        if source is None:
            return None
        inst = source.getInst()
        if is_scan_flop(inst):
            return inst
        upstream = inst.findITerm("A")
        if not REPEATER.match(inst.getMaster().getName()) or upstream is None:
            return None
        net = upstream.getNet()
    return None


def follow_buffers(net):
    """The SI pins and scan output ports that a net reaches through repeater trees, which
    placement and hold repair add. A scan flop's output also feeds logic, so other
    ports on the way are not the chain's."""
    sinks, ports, seen, nets = [], [], set(), [net]
    while nets:
        net = nets.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        ports += [bterm.getName() for bterm in net.getBTerms()
                  if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out")]
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                sinks.append(iterm)
            elif iterm.isInputSignal() and REPEATER.match(inst.getMaster().getName()) and inst.findITerm("Y"):
                nets.append(inst.findITerm("Y").getNet())
    return sinks, ports


def check_chains(block, report):
    domain = {}
    for inst in block.getInsts():
        if is_scan_flop(inst):
            domain[inst.getName()] = clock_root(inst.findITerm("CLK"))
    report.check(len(domain) > 0, f"{len(domain)} scan flops in the database")
    first_stages = set()
    for inst in block.getInsts():
        if inst.getName() in domain:
            source = flop_before(inst.findITerm("D").getNet())
            if source is not None and domain[source.getName()] != domain[inst.getName()]:
                first_stages.add(inst.getName())

    seen = set()
    lengths = {}
    for index, clock in CHAINS.items():
        port = block.findBTerm(f"scan_in[{index}]")
        if port is None or port.getNet() is None:
            report.check(False, f"chain {index}: scan_in[{index}] is missing or open")
            continue
        net = port.getNet()
        flops = []
        end = None
        while True:
            sinks, ports = follow_buffers(net)
            if len(sinks) + len(ports) != 1:
                end = f"{len(sinks)} SI pins and ports {ports}"
                break
            if ports:
                end = ports[0]
                break
            inst = sinks[0].getInst()
            if inst.getName() in seen or inst.getName() in flops:
                break
            flops.append(inst.getName())
            net = inst.findITerm("QN").getNet()
            if net is None:
                break
        seen.update(flops)
        lengths[index] = len(flops)
        report.check(end == f"scan_out[{index}]" and flops,
                     f"chain {index}: scan_in[{index}] reaches {end} through {len(flops)} flops")
        clocks = {domain[name] for name in flops}
        report.check(clocks == {clock}, f"chain {index}: clocked by {sorted(map(str, clocks))}, expected {clock}")
        report.check(not flops or flops[-1] not in first_stages,
                     f"chain {index}: ends on {flops[-1] if flops else 'nothing'}, not a synchronizer's first stage")
        stray = []
        for position, name in enumerate(flops[:-1]):
            if name in first_stages:
                following = block.findInst(flops[position + 1])
                source = flop_before(following.findITerm("D").getNet())
                if source is None or source.getName() != name:
                    stray.append(name)
        staged = sum(name in first_stages for name in flops)
        report.check(not stray, f"chain {index}: each of {staged} synchronizer first stages is followed by "
                                f"its own next stage {stray[:3]}")

    report.check(len(seen) == len(domain), f"{len(seen)} of {len(domain)} scan flops are on a chain")
    core = [lengths[index] for index, clock in CHAINS.items() if clock == "clk_core" and index in lengths]
    if core:
        spread = (max(core) - min(core)) / max(max(core), 1)
        report.check(spread <= BALANCE, f"clk_core chain lengths {core} within {BALANCE:.0%}")


def check_database(odb_path, spares, report):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        report.check(False, f"{odb_path} holds a design")
        return
    block = chip.getBlock()
    units = db.getTech().getDbUnitsPerMicron()
    die, core = block.getDieArea(), block.getCoreArea()
    core_area = core.dx() * core.dy() / units ** 2
    print(f"      die {die.dx() / units:.3f} x {die.dy() / units:.3f} um, "
          f"core {core.dx() / units:.3f} x {core.dy() / units:.3f} um", flush=True)

    # Utilization and keep-outs
    cell_area = 0.0
    outside = []
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller():
            continue
        cell_area += master.getWidth() * master.getHeight() / units ** 2
        if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
            unplaced += 1
            continue
        # Judge centres, since global placement may leave a cell's edge over the core's
        box = inst.getBBox()
        x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        if not (core.xMin() <= x <= core.xMax() and core.yMin() <= y <= core.yMax()):
            outside.append(inst.getName())
    utilization = cell_area / core_area
    report.check(UTILIZATION_BAND[0] <= utilization <= UTILIZATION_BAND[1],
                 f"utilization {utilization:.1%} (cells and taps {cell_area:.0f} um2 over {core_area:.0f} um2), "
                 f"band {UTILIZATION_BAND[0]:.0%} to {UTILIZATION_BAND[1]:.0%} around {UTILIZATION:.0%}")
    report.check(unplaced == 0, f"{unplaced} instances unplaced")
    report.check(not outside, f"{len(outside)} cell centres in the ring between core and die {outside[:3]}")
    report.check(not list(block.getBlockages()), f"{len(list(block.getBlockages()))} placement blockages")
    macros = [inst.getName() for inst in block.getInsts() if inst.getMaster().isBlock()]
    report.check(not macros, f"{len(macros)} macros in the lane {macros[:3]}")

    # Pin sides and layers
    top = LAYER_ORDER.index(TOP_LAYER)
    sides = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
            report.check(layers == {TOP_LAYER}, f"supply {bterm.getName()} pins on {sorted(layers)}")
            continue
        pins = list(bterm.getBPins())
        if len(pins) != 1 or not list(pins[0].getBoxes()):
            report.check(False, f"{bterm.getName()} has {len(pins)} pins")
            continue
        box = pins[0].getBBox()
        layer = pins[0].getBoxes()[0].getTechLayer().getName()
        if LAYER_ORDER.index(layer) > top:
            report.check(False, f"{bterm.getName()} pin on {layer}, above {TOP_LAYER}")
        if pins[0].getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            report.check(False, f"{bterm.getName()} pin is {pins[0].getPlacementStatus()}, not fixed")
        if box.yMax() == die.yMax():
            side = "north"
        elif box.yMin() == die.yMin():
            side = "south"
        else:
            side = "east or west"
        sides[bterm.getName()] = (side, (box.xMin() + box.xMax()) / 2)
    for side, bases in (("south", SOUTH), ("north", NORTH)):
        wrong = [name for name, (where, _) in sides.items() if base_name(name) in bases and where != side]
        report.check(not wrong, f"{side} edge holds {', '.join(bases)} {wrong[:3]}")
    strays = [name for name in sides if base_name(name) not in SOUTH + NORTH]
    report.check(not strays, f"no port outside the pin lists {strays[:3]}")
    for name, side in MIDDLE.items():
        where, x = sides.get(name, (None, 0))
        offset = abs(x - (die.xMin() + die.xMax()) / 2) / units
        report.check(where == side and offset <= 1.0, f"{name} at the middle of the {side} edge ({offset:.2f} um off)")

    # Routing layers in the database
    high = [net.getName() for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")
            and net.getWire() is not None and any(LAYER_ORDER.index(layer) > top for layer in wire_layers(net))]
    report.check(not high, f"{len(high)} signal nets routed above {TOP_LAYER}")

    check_chains(block, report)

    # Port buffers and spare clusters, the spares' self-test last since it changes the database
    def check(name, passed, detail):
        report.check(passed, f"{name}: {detail}")

    spare_clusters.judge_port_buffers(block, CLOCKS, check, PORT_BUFFER_DISTANCE)
    spare_clusters.judge_spares(block, *spares, check)
    spare_clusters.self_test(block, *spares, check)


def spare_targets(arguments, settings, report):
    """The expected cluster count and the reach (um), from the command line or the flow settings."""
    targets = []
    for given, key, kind in ((arguments.spare_clusters, "SPARE_CLUSTERS", int),
                             (arguments.spare_reach, "SPARE_REACH_UM", float)):
        try:
            targets.append(kind(given if given is not None else settings[key]))
        except (KeyError, ValueError):
            report.check(False, f"{key} is given by its flag or set as a number in the flow settings")
            targets.append(None)
    return targets


def wire_layers(net):
    import odb

    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layers.add(decoder.getLayer().getName())
    return layers


def check_settings(settings, report):
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "DIE_AREA", "CORE_AREA", "SCAN_CHAINS"):
        report.check(key in settings, f"{key} is set in the flow settings")
    layer = settings.get("MAX_ROUTING_LAYER", "")
    report.check(layer in LAYER_ORDER and LAYER_ORDER.index(layer) <= LAYER_ORDER.index(TOP_LAYER),
                 f"MAX_ROUTING_LAYER {layer or 'unset'} is at most {TOP_LAYER}")
    wanted = " ".join(f"{clock}:{','.join(str(i) for i, c in CHAINS.items() if c == clock)}"
                      for clock in dict.fromkeys(CHAINS.values()))
    report.check(settings.get("SCAN_CHAINS") == wanted, f"SCAN_CHAINS is '{wanted}'")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--spare-clusters", type=int, help="expected spare clusters (default SPARE_CLUSTERS)")
    parser.add_argument("--spare-reach", type=float, help="spare reach in um (default SPARE_REACH_UM)")
    arguments = parser.parse_args()
    for path in (arguments.odb, arguments.config):
        if not os.path.isfile(path):
            sys.exit(f"check_floorplan.py: {path} is missing")

    # Re-run inside OpenROAD's Python, which has odb
    try:
        import odb  # noqa: F401
    except ImportError:
        openroad = shutil.which("openroad")
        if openroad is None:
            sys.exit("check_floorplan.py: openroad is not on PATH")
        command = [openroad, "-no_splash", "-python", "-exit", os.path.abspath(__file__), *sys.argv[1:]]
        sys.exit(subprocess.run(command).returncode)

    print(f"check_floorplan: {arguments.odb}", flush=True)
    report = Report()
    settings = read_settings(arguments.config)
    check_settings(settings, report)
    check_database(arguments.odb, spare_targets(arguments, settings, report), report)
    print(f"check_floorplan: {report.failures} failed", flush=True)
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
