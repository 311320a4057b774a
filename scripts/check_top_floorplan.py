#!/usr/bin/env python3
"""Top floorplan check: holds a placed fdts_top database to its floorplan targets."""

import argparse
import os
import re
import sys
import tomllib

try:
    import odb
except ImportError:
    # Run again inside OpenROAD, which brings the odb module
    script = os.path.abspath(__file__)
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_init", "-no_splash", script] + sys.argv[1:])

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
LIMITS = os.path.join(ROOT, "signoff", "fdts_top.limits.toml")
CONFIG = os.path.join(ROOT, "flow", "top", "config.mk")

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_clusters  # noqa: E402

WIDEST_CHANNEL = 12.0
PORT_TOLERANCE = 0.05
# A strip buffer's centre may stand this far beside its port, under half of the lanes'
# 0.93 um south pin pitch, so that no buffer stands nearer another port than its own
BUFFER_TOLERANCE = 0.3
SOUTH_PINS = 400
LANE_CLOCK = "lane_clk"
TAP_DISTANCE = 25.0
# About 20 ports on each of the east and west edges stand beside the lanes, up to
# 11 um below the first row, and their buffers line up along that row, the last
# one 11.3 um beyond the gap on the first placement with buffers at the pins
PORT_BUFFER_DISTANCE = 15.0
HIGHEST_UTILIZATION = 70.0
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
CLOCKS = ("clk_core", "reg_clk", "lane_clk0", "lane_clk1", "lane_clk2", "lane_clk3")

misses = []


def check(name, passed, detail):
    print(f"{'ok  ' if passed else 'MISS'} {name}: {detail}")
    if not passed:
        misses.append(name)


def box_um(box, dbu):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def inside(box, row):
    return row[0] - 1e-3 <= box[0] and box[2] <= row[2] + 1e-3 and abs(box[1] - row[1]) < 1e-3 \
        and abs(box[3] - row[3]) < 1e-3


def signal_pins(inst):
    return [i for i in inst.getITerms() if i.getNet() is not None and i.getMTerm().getSigType() not in ("POWER", "GROUND")]


def south_paths(block, lanes):
    """Each south lane pin with its port, and the strip buffer between them if there is one."""
    paths = []
    for lane in lanes:
        for iterm in signal_pins(lane):
            if iterm.getBBox().yMin() != lane.getBBox().yMin():
                continue
            net = iterm.getNet()
            path = {"pin": iterm, "lane_net": net, "buffer": None, "port": None, "problem": None}
            paths.append(path)
            if net.getBTerms():
                path["port"] = net.getBTerms()[0]
                continue
            others = [i for i in net.getITerms() if i.getInst().getName() != lane.getName()]
            if len(others) != 1:
                path["problem"] = f"{net.getName()} reaches {len(others)} pins besides the lane's"
                continue
            buffer = others[0].getInst()
            far = [i for i in signal_pins(buffer) if i.getMTerm().getName() != others[0].getMTerm().getName()]
            if len(far) != 1 or len(far[0].getNet().getBTerms()) != 1:
                path["problem"] = f"{buffer.getName()} does not lead to one port"
                continue
            path["buffer"], path["port_net"] = buffer, far[0].getNet()
            path["port"] = far[0].getNet().getBTerms()[0]
            path["lane_side_drives"] = others[0].isOutputSignal()
    return paths


def spare_targets(arguments):
    """The expected cluster count and the reach (um), from the command line or the flow settings."""
    config = open(arguments.config).read()
    targets = []
    for given, key, kind in ((arguments.spare_clusters, "SPARE_CLUSTERS", int),
                             (arguments.spare_reach, "SPARE_REACH_UM", float)):
        found = re.search(rf"^export {key}\s*=\s*(\S+)", config, re.M)
        try:
            targets.append(kind(given if given is not None else found.group(1)))
        except (AttributeError, ValueError):
            check("spare settings", False, f"{key} is neither given by its flag nor set as a number in {arguments.config}")
            targets.append(None)
    return targets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", help="placed fdts_top database")
    parser.add_argument("--self-test", action="store_true", help="also move a strip buffer and expect a miss")
    parser.add_argument("--config", default=CONFIG, help="flow settings (default flow/top/config.mk)")
    parser.add_argument("--spare-clusters", type=int, help="expected spare clusters (default SPARE_CLUSTERS)")
    parser.add_argument("--spare-reach", type=float, help="spare reach in um (default SPARE_REACH_UM)")
    arguments = parser.parse_args()
    path = arguments.odb
    for needed in (path, LIMITS, arguments.config):
        if not os.path.exists(needed):
            print(f"MISS input: {needed} does not exist")
            print("FLOORPLAN CHECK FAIL")
            sys.exit(1)

    print(f"Reading {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    judge(block, arguments.config)
    if arguments.self_test:
        strip_self_test(block, arguments.config)

    # Port buffers at their pins, the south strip buffers included
    spare_clusters.judge_port_buffers(block, CLOCKS, check, PORT_BUFFER_DISTANCE)

    # Spare clusters, then remove one, which changes the database
    spares = spare_targets(arguments)
    spare_clusters.judge_spares(block, *spares, check)
    spare_clusters.self_test(block, *spares, check)


def strip_self_test(block, config):
    # Move one strip buffer a micron east, which the check must fail on, and on nothing else
    print("Self-test: the check again with one strip buffer moved 1 um east")
    found = misses[:]
    misses.clear()
    lanes = sorted((i for i in block.getInsts() if i.getMaster().getName() == "fdts_lane"), key=lambda i: natural(i.getName()))
    buffer = next((p["buffer"] for p in south_paths(block, lanes) if p["buffer"] is not None), None)
    if buffer is None:
        caught = False
    else:
        x, y = buffer.getLocation()
        status = buffer.getPlacementStatus()
        buffer.setPlacementStatus("PLACED")
        buffer.setLocation(x + block.getDbUnitsPerMicron(), y)
        buffer.setPlacementStatus(status)
        print(f"     {buffer.getName()} moved from x = {x / block.getDbUnitsPerMicron():.3f} um")
        judge(block, config)
        caught = "south buffers" not in found and set(misses) == set(found) | {"south buffers"}

        # Put the buffer back for the checks that follow
        buffer.setPlacementStatus("PLACED")
        buffer.setLocation(x, y)
        buffer.setPlacementStatus(status)
    misses[:] = found
    print(f"SELF-TEST {'PASS' if caught else 'FAIL'}: "
          + ("the moved buffer fails south buffers alone" if caught else "the moved buffer was not caught alone"))
    if not caught:
        misses.append("self-test")


def judge(block, config_path):
    dbu = block.getDbUnitsPerMicron()
    die = box_um(block.getDieArea(), dbu)
    die_width, die_height = die[2] - die[0], die[3] - die[1]

    insts = block.getInsts()
    lanes = sorted((i for i in insts if i.getMaster().getName() == "fdts_lane"), key=lambda i: natural(i.getName()))
    srams = sorted((i for i in insts if i.getMaster().getName() == "fakeregfile_128x64"),
                   key=lambda i: natural(i.getName()))
    cells = [i for i in insts if not i.getMaster().isBlock()]

    # Outline
    print(f"Die {die_width:.3f} x {die_height:.3f} um, {die_width * die_height:.0f} um2, "
          f"aspect {die_width / die_height:.2f}")
    check("outline", 2.5 <= die_width / die_height <= 3.5, f"aspect ratio {die_width / die_height:.2f}, about 3:1")

    # Lanes abut along the south edge, west to east, above the strip
    check("lanes", len(lanes) == 4, f"{len(lanes)} fdts_lane instances")
    if len(lanes) != 4:
        return
    lane_boxes = [box_um(i.getBBox(), dbu) for i in lanes]
    abutted = all(abs(lane_boxes[n][2] - lane_boxes[n + 1][0]) < 1e-3 for n in range(3))
    check("lanes abut", abutted and lane_boxes[0][0] == die[0] and all(i.getOrient() == "R0" for i in lanes),
          "u_lane0 to u_lane3 west to east, touching, R0")
    strip = lane_boxes[0][1] - die[1]
    level = all(abs(b[1] - lane_boxes[0][1]) < 1e-3 for b in lane_boxes)
    check("south strip", level and 1.5 <= strip <= 2.5, f"{strip:.3f} um between the south edge and the lanes")
    lane_bottom = lane_boxes[0][1]
    lane_top = max(b[3] for b in lane_boxes)

    # Strip rows in the middle of the strip, at least a row clear of the die edge and of the lanes,
    # since a cell's rails reach past its row
    rows = sorted(box_um(r.getBBox(), dbu) for r in block.getRows() if r.getBBox().yMax() / dbu <= lane_bottom + 1e-3)
    height = block.getRows()[0].getSite().getHeight() / dbu if block.getRows() else 0.27
    if rows:
        below, above = rows[0][1] - die[1], lane_bottom - rows[-1][3]
        stacked = all(abs(rows[n + 1][1] - rows[n][3]) < 1e-3 for n in range(len(rows) - 1))
        full = all(r[0] <= die[0] + 1e-3 and r[2] >= die[2] - 1e-3 for r in rows)
        check("strip rows", len(rows) <= 2 and stacked and full and min(below, above) >= height - 1e-3
              and abs(above - below) <= height + 1e-3,
              f"{len(rows)} rows from {rows[0][1]:.3f} to {rows[-1][3]:.3f} um across the die, "
              f"{below:.3f} um above the die edge and {above:.3f} um below the lanes")
    else:
        check("strip rows", False, "no rows below the lanes")

    # Cells in the strip stand in its rows, and none in the lanes
    strip_cells = [i for i in cells if i.isPlaced() and i.getBBox().yMin() / dbu < lane_bottom - 1e-3]
    astray = [i.getName() for i in strip_cells if not any(inside(box_um(i.getBBox(), dbu), r) for r in rows)]
    check("strip cells in rows", not astray, f"{len(strip_cells)} cells in the strip, {len(astray)} outside its rows"
          + (f", first {astray[0]}" if astray else ""))
    in_lanes = [i.getName() for i in cells if i.isPlaced() and i.getBBox().yMax() / dbu > lane_bottom + 1e-3
                and i.getBBox().yMin() / dbu < lane_top - 1e-3]
    check("lanes free of cells", not in_lanes,
          f"{len(in_lanes)} cells over the lanes" + (f", first {in_lanes[0]}" if in_lanes else ""))

    # Taps in every strip row, and a tap within the tap distance of every strip cell in its row
    taps = [i for i in strip_cells if i.getMaster().getType() == "CORE_WELLTAP"]
    far = []
    for row in rows:
        centres = [(t.getBBox().xMin() + t.getBBox().xMax()) / 2 / dbu for t in taps if inside(box_um(t.getBBox(), dbu), row)]
        for inst in strip_cells:
            box = box_um(inst.getBBox(), dbu)
            if inside(box, row) and (not centres or min(abs((box[0] + box[2]) / 2 - c) for c in centres) > TAP_DISTANCE):
                far.append(inst.getName())
    check("strip taps", taps and not far, f"{len(taps)} taps in {len(rows)} rows, {len(far)} cells over "
          f"{TAP_DISTANCE:g} um from a tap in their row" + (f", first {far[0]}" if far else ""))

    # SRAM pairs stand upright above their lane, back to back, pin edges facing the open fields
    check("srams", len(srams) == 8, f"{len(srams)} fakeregfile_128x64 instances")
    if len(srams) != 8:
        return
    orients = {i.getName(): i.getOrient() for i in srams}
    check("sram orientation", all(o in ("R0", "MY") for o in orients.values()),
          ", ".join(f"{name} {o}" for name, o in orients.items()))
    channels = []
    for pair in range(4):
        west, east = srams[2 * pair], srams[2 * pair + 1]
        west_box, east_box = box_um(west.getBBox(), dbu), box_um(east.getBBox(), dbu)
        lane = lane_boxes[pair]
        channel = east_box[0] - west_box[2]
        channels.append(channel)
        facing = west.getOrient() == "R0" and east.getOrient() == "MY"
        above = lane[0] <= west_box[0] and east_box[2] <= lane[2] and min(west_box[1], east_box[1]) >= lane[3]
        check(f"pair {pair}", facing and above and 0 < channel <= WIDEST_CHANNEL,
              f"{west.getName()} and {east.getName()} over u_lane{pair}, pins facing outward, backs {channel:.3f} um apart")

    # Bands above and below the SRAMs, and the open fields between the pairs
    sram_boxes = [box_um(i.getBBox(), dbu) for i in srams]
    below = min(b[1] for b in sram_boxes) - lane_top
    above = die[3] - max(b[3] for b in sram_boxes)
    check("band under the srams", 0 <= below <= WIDEST_CHANNEL, f"{below:.3f} um")
    check("band over the srams", 0 <= above <= WIDEST_CHANNEL, f"{above:.3f} um")
    fields = [sram_boxes[2 * p + 2][0] - sram_boxes[2 * p + 1][2] for p in range(3)]
    print(f"     north region {die[3] - lane_top:.3f} um; fields between pairs "
          + ", ".join(f"{f:.3f}" for f in fields) + f" um; west end {sram_boxes[0][0] - die[0]:.3f} um, "
          f"east end {die[2] - sram_boxes[7][2]:.3f} um")

    # South ports sit on their lane pins, and each but a lane clock reaches its pin through one buffer
    # that stands in the strip above the port and below the pin, fixed and kept from repair
    paths = south_paths(block, lanes)
    off, astray, worst, clocks, buffered = [], [], 0.0, 0, set()
    for path in paths:
        pin = box_um(path["pin"].getBBox(), dbu)
        name = path["port"].getName() if path["port"] else path["lane_net"].getName()
        clock = path["pin"].getMTerm().getName() == LANE_CLOCK
        clocks += clock
        if path["problem"]:
            astray.append(path["problem"])
            continue
        layer = path["pin"].getMTerm().getMPins()[0].getGeometry()[0].getTechLayer().getName()
        boxes = [box for bpin in path["port"].getBPins() for box in bpin.getBoxes()]
        if not boxes:
            off.append(f"{name} unplaced")
            continue
        port = box_um(boxes[0], dbu)
        shift = abs((port[0] + port[2]) / 2 - (pin[0] + pin[2]) / 2)
        if shift > PORT_TOLERANCE or boxes[0].getTechLayer().getName() != layer or port[1] > die[1] + 1e-3:
            off.append(f"{name} {shift:.3f} um off on {boxes[0].getTechLayer().getName()}")
        buffer = path["buffer"]
        if buffer is None:
            if not clock:
                astray.append(f"{name} has no buffer")
            continue
        if clock:
            astray.append(f"lane clock {name} is buffered")
        box = box_um(buffer.getBBox(), dbu)
        beside = abs((box[0] + box[2]) / 2 - (port[0] + port[2]) / 2)
        worst = max(worst, beside)
        inward = path["port"].getIoType() == "INPUT"
        kept = buffer.isDoNotTouch() and path["lane_net"].isDoNotTouch() and path["port_net"].isDoNotTouch()
        master = buffer.getMaster().getName()
        if beside > BUFFER_TOLERANCE or not port[3] <= box[1] < box[3] <= pin[1]:
            astray.append(f"{buffer.getName()} {beside:.3f} um beside {name}, at y {box[1]:.3f} um")
        elif buffer.getPlacementStatus() not in ("FIRM", "LOCKED"):
            astray.append(f"{buffer.getName()} is {buffer.getPlacementStatus()}")
        elif not kept:
            astray.append(f"{buffer.getName()} or its nets not marked don't-touch")
        elif path["lane_side_drives"] != inward or not master.startswith("BUF") or master.endswith("_SL"):
            astray.append(f"{buffer.getName()} ({master}) does not carry {name} {'inward' if inward else 'outward'}")
        elif buffer.getName() in buffered:
            astray.append(f"{buffer.getName()} serves two ports")
        buffered.add(buffer.getName())
    check("south ports", len(paths) == SOUTH_PINS and not off,
          f"{len(paths)} ports on their lane pins within {PORT_TOLERANCE} um" + (f"; {len(off)} off, first {off[0]}" if off else ""))
    check("south buffers", clocks == len(lanes) and len(buffered) == len(paths) - clocks and not astray,
          f"{len(buffered)} ports through one buffer each, at most {worst:.3f} um beside the port "
          f"(limit {BUFFER_TOLERANCE}), {clocks} lane clocks straight" + (f"; {len(astray)} wrong, first {astray[0]}" if astray else ""))

    # Other ports by edge
    edges = {"west": [], "east": [], "north": [], "south": []}
    for bterm in block.getBTerms():
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes or bterm.getSigType() in ("POWER", "GROUND"):
            continue
        b = box_um(boxes[0], dbu)
        side = "west" if b[0] <= die[0] + 1e-3 else "east" if b[2] >= die[2] - 1e-3 else \
            "north" if b[3] >= die[3] - 1e-3 else "south"
        edges[side].append((bterm.getName(), b))
    wrong = [n for n, _ in edges["west"] if not re.match(r"(reg_|rst_reg_n|rst_core_n|scan_)", n)]
    wrong += [n for n, _ in edges["east"] if not n.startswith("c1_")]
    wrong += [n for n, _ in edges["north"] if n != "clk_core"]
    clock = [b for n, b in edges["north"] if n == "clk_core"]
    check("port edges", not wrong and clock and clock[0][0] - die[0] < 5.0,
          f"{len(edges['west'])} west, {len(edges['east'])} east, clk_core at the northwest corner"
          + (f"; misplaced {wrong[:3]}" if wrong else ""))

    # Routing layers
    limits = tomllib.load(open(LIMITS, "rb"))
    top_layer = limits["routing"]["top_layer"]
    config = open(config_path).read()
    found = re.search(r"^export MAX_ROUTING_LAYER\s*=\s*(\S+)", config, re.M)
    check("flow top layer", found is not None and found.group(1) == top_layer,
          f"MAX_ROUTING_LAYER {found.group(1) if found else 'unset'}, limit {top_layer}")
    highest = LAYERS.index(top_layer)
    above_top = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and LAYERS.index(box.getTechLayer().getName()) > highest:
                    above_top.add(box.getTechLayer().getName())
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() in LAYERS and LAYERS.index(box.getTechLayer().getName()) > highest:
                    above_top.add(box.getTechLayer().getName())
    check("layers", not above_top, f"pins and supply wires up to {top_layer}" + (f"; found {sorted(above_top)}" if above_top else ""))

    # Top scan chains, through any repair buffers on the way to and from the ports
    def across_buffers(net, forward):
        for _ in range(20):
            step = None
            for iterm in net.getITerms():
                master = iterm.getInst().getMaster().getName()
                if re.match(r"(BUF|INV|HB)", master) and iterm.isInputSignal() == forward:
                    pins = [i for i in iterm.getInst().getITerms() if i.isOutputSignal() == forward
                            and i.getNet() is not None and i.getMTerm().getSigType() not in ("POWER", "GROUND")]
                    step = pins[0].getNet() if pins else None
            if step is None:
                return net
            net = step
        return net

    for chain in (20, 21, 22):
        port_in, port_out = block.findBTerm(f"scan_in[{chain}]"), block.findBTerm(f"scan_out[{chain}]")
        net_in = port_in.getNet() if port_in else None
        net_out = port_out.getNet() if port_out else None
        starts = net_in is not None and any(i.getMTerm().getName() == "SI"
                                            for i in across_buffers(net_in, True).getITerms())
        ends = net_out is not None and any(i.getMTerm().getName() == "QN" and i.getInst().getMaster().getName().startswith("SDF")
                                           for i in across_buffers(net_out, False).getITerms())
        check(f"chain {chain}", starts and ends, "scan_in reaches an SI pin and a scan flop drives scan_out")

    # Utilization of the top's own area
    cell_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in cells) / dbu ** 2
    sram_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in srams) / dbu ** 2
    lane_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in lane_boxes)
    top_area = die_width * die_height - lane_area
    utilization = 100 * (cell_area + sram_area) / top_area
    check("utilization", 0 < utilization <= HIGHEST_UTILIZATION,
          f"{utilization:.1f}% = ({cell_area:.0f} um2 of cells + {sram_area:.0f} um2 of SRAMs) / "
          f"{top_area:.0f} um2 of die outside the lanes")


main()
if misses:
    print(f"FLOORPLAN CHECK FAIL: {', '.join(misses)}")
    sys.exit(1)
print("FLOORPLAN CHECK PASS")
