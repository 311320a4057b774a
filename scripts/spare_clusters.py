"""Spare clusters and port buffers"""

import re
import time

MIX = {
    "tielo": "TIELOx1_ASAP7_75t_R",
    "inv": "INVx1_ASAP7_75t_R",
    "buf": "BUFx2_ASAP7_75t_R",
    "nand2": "NAND2x1_ASAP7_75t_R",
    "nor2": "NOR2x1_ASAP7_75t_R",
    "and2": "AND2x2_ASAP7_75t_R",
    "or2": "OR2x2_ASAP7_75t_R",
    "xor2": "XOR2x1_ASAP7_75t_R",
    "aoi21": "AOI21x1_ASAP7_75t_R",
    "oai21": "OAI21x1_ASAP7_75t_R",
    "ao22": "AO22x1_ASAP7_75t_R",
    "dff": "DFFHQNx1_ASAP7_75t_R",
}
SPARE = re.compile(r"spare_(\d+)_(\w+)$")
KEPT = ("FIRM", "LOCKED", "FIXED")
STEP = 1.0


def clusters(block):
    found = {}
    for inst in block.getInsts():
        match = SPARE.match(inst.getName())
        if match:
            found.setdefault(int(match[1]), {})[match[2]] = inst
    return found


def signal_pins(inst, direction):
    return [iterm for iterm in inst.getITerms() if iterm.getMTerm().getIoType() == direction
            and iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]


def first(items, limit=3):
    return f" {items[:limit]}" if items else ""


def row_points(block):
    """Points every STEP um along each row's centre line, clear of macros and blockages (dbu)."""
    import numpy

    units = block.getDbUnitsPerMicron()
    pitch = int(STEP * units)
    obstacles = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    obstacles += [blockage.getBBox() for blockage in block.getBlockages()]
    obstacles = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in obstacles]
    points = []
    for row in block.getRows():
        box = row.getBBox()
        y = (box.yMin() + box.yMax()) // 2
        xs = numpy.arange(box.xMin(), box.xMax() + 1, pitch)
        free = numpy.ones(len(xs), dtype=bool)
        for x0, y0, x1, y1 in obstacles:
            if y0 <= y <= y1:
                free &= (xs < x0) | (xs > x1)
        points.append(numpy.column_stack([xs[free], numpy.full(int(free.sum()), y)]))
    return numpy.concatenate(points).astype(float) if points else numpy.zeros((0, 2))


def centre(cells):
    boxes = [cell.getBBox() for cell in cells]
    return ((min(b.xMin() for b in boxes) + max(b.xMax() for b in boxes)) / 2,
            (min(b.yMin() for b in boxes) + max(b.yMax() for b in boxes)) / 2)


def judge_spares(block, expected, reach, check, timed=True):
    """Judge the spare clusters, reporting through check(name, passed, detail)."""
    import numpy

    start = time.time()
    units = block.getDbUnitsPerMicron()
    found = clusters(block)
    indices = sorted(found)

    # Count
    wanted = "no expected count" if expected is None else f"{expected} expected"
    check("spare count", expected is not None and len(found) == expected,
          f"{len(found)} clusters of spare_<k>_* cells, {wanted}")
    if not indices:
        for name in ("spare mix", "spare placement", "spare dont touch", "spare supplies", "spare ties", "spare outputs",
                     "spare flop clocks", "spare reach"):
            check(name, False, "no spare cells in the database")
        return

    # Mix, placement and don't-touch
    mixed, loose, touchable = [], [], []
    for index in indices:
        cells = found[index]
        masters = {kind: inst.getMaster().getName() for kind, inst in cells.items()}
        if masters != MIX:
            extra = sorted(set(masters) - set(MIX))
            missing = sorted(set(MIX) - set(masters))
            wrong = sorted(kind for kind in set(MIX) & set(masters) if masters[kind] != MIX[kind])
            mixed.append(f"spare_{index} missing {missing} extra {extra} wrong {wrong}")
        loose += [inst.getName() for inst in cells.values() if inst.getPlacementStatus() not in KEPT]
        touchable += [inst.getName() for inst in cells.values() if not inst.isDoNotTouch()]
    check("spare mix", not mixed,
          f"{len(indices) - len(mixed)} of {len(indices)} clusters hold exactly the {len(MIX)} cells of the mix"
          + first(mixed, 1))
    check("spare placement", not loose,
          f"{len(loose)} spare cells not FIRM, LOCKED or FIXED" + first(loose))
    check("spare dont touch", not touchable,
          f"{len(touchable)} spare cells not don't-touch" + first(touchable))
    unpowered = [f"{inst.getName()}/{iterm.getMTerm().getName()}"
                 for index in indices for inst in found[index].values() for iterm in inst.getITerms()
                 if iterm.getSigType() in ("POWER", "GROUND")
                 and (iterm.getNet() is None or iterm.getNet().getSigType() != iterm.getSigType())]
    check("spare supplies", not unpowered,
          f"{len(unpowered)} spare supply pins off their supply net" + first(unpowered))

    # Ties, outputs and flop clocks
    untied, drivers, loaded, clocks = [], [], [], []
    for index in indices:
        cells = found[index]
        tie = block.findNet(f"spare_{index}_lo")
        tielo = cells.get("tielo")
        if tie is None:
            drivers.append(f"spare_{index}_lo missing")
        else:
            sources = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
                       for iterm in tie.getITerms() if iterm.getMTerm().getIoType() != "INPUT"]
            sources += [bterm.getName() for bterm in tie.getBTerms()]
            if tielo is None or sources != [f"{tielo.getName()}/L"]:
                drivers.append(f"spare_{index}_lo driven by {sources}")
        for kind, inst in cells.items():
            for iterm in signal_pins(inst, "INPUT"):
                net = iterm.getNet()
                if tie is None or net is None or net.getId() != tie.getId():
                    untied.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
            if kind == "tielo":
                continue
            for iterm in signal_pins(inst, "OUTPUT"):
                net = iterm.getNet()
                if net is not None and (len(net.getITerms()) > 1 or net.getBTerms()):
                    loaded.append(f"{inst.getName()}/{iterm.getMTerm().getName()} on {net.getName()}")
        flop = cells.get("dff")
        clock = flop.findITerm("CLK") if flop is not None else None
        if flop is not None and (clock is None or clock.getNet() is None or tie is None
                                 or clock.getNet().getId() != tie.getId()):
            clocks.append(flop.getName())
    check("spare ties", not untied and not drivers,
          f"{len(untied)} spare inputs off their cluster's tie net{first(untied)}, "
          f"{len(drivers)} tie nets not driven by their own TIELO alone{first(drivers, 1)}")
    check("spare outputs", not loaded,
          f"{len(loaded)} spare outputs on a net with another pin" + first(loaded))
    check("spare flop clocks", not clocks,
          f"{len(indices) - len(clocks)} dff clocks on the tie net, {len(clocks)} not" + first(clocks))

    # Reach from every row point to the nearest cluster centre
    points = row_points(block)
    if not len(points):
        check("spare reach", False, "no row points to measure from")
    else:
        centres = numpy.array([centre(found[index].values()) for index in indices])
        nearest = numpy.full(len(points), numpy.inf)
        for x, y in centres:
            nearest = numpy.minimum(nearest, numpy.hypot(points[:, 0] - x, points[:, 1] - y))
        far = int(numpy.argmax(nearest))
        worst = nearest[far] / units
        x, y = points[far] / units
        check("spare reach", reach is not None and worst <= reach,
              f"{len(points)} row points, the farthest {worst:.2f} um from a cluster centre at "
              f"({x:.3f}, {y:.3f}) um, reach {'unknown' if reach is None else f'{reach:g} um'}")
    if timed:
        print(f"      spare clusters judged in {time.time() - start:.2f} s", flush=True)


def judge_port_buffers(block, clocks, check, limit):
    """Judge each non-clock port's buffer by its distance from the pin."""
    units = block.getDbUnitsPerMicron()
    rows = [row.getBBox() for row in block.getRows()]
    unused, shared, strays, measured = [], [], [], 0
    worst, worst_port = 0.0, None
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND") or bterm.getName() in clocks:
            continue
        net = bterm.getNet()
        iterms = list(net.getITerms()) if net is not None else []
        if not iterms:
            unused.append(bterm.getName())
            continue
        if len(iterms) > 1:
            shared.append(bterm.getName())
            continue
        inst = iterms[0].getInst()
        master = inst.getMaster().getName()
        if not master.startswith("BUF"):
            strays.append((float("inf"), f"{bterm.getName()} reaches {inst.getName()} ({master})"))
            continue
        pin, box = bterm.getBBox(), inst.getBBox()
        distance = (abs(pin.xMin() + pin.xMax() - box.xMin() - box.xMax())
                    + abs(pin.yMin() + pin.yMax() - box.yMin() - box.yMax())) / 2 / units

        # Allow for the gap from the pin to the nearest row, since at the top the
        # east and west pins beside the lanes stand up to 11 um below the first row
        x, y = (pin.xMin() + pin.xMax()) / 2, (pin.yMin() + pin.yMax()) / 2
        gap = min(max(0, row.xMin() - x, x - row.xMax()) + max(0, row.yMin() - y, y - row.yMax())
                  for row in rows) / units
        measured += 1
        if distance - gap > limit:
            strays.append((distance - gap, f"{bterm.getName()} {distance:.1f} um from {inst.getName()} "
                           f"({gap:.1f} um to the nearest row)"))
        if distance - gap > worst:
            worst, worst_port = distance - gap, bterm.getName()
    strays = [text for _, text in sorted(strays, reverse=True)]
    check("port buffers", measured > 0 and not strays,
          f"{measured} ports through one buffer, the farthest {worst:.2f} um from its pin beyond the gap to the "
          f"nearest row ({worst_port}), limit {limit:g} um; {len(strays)} wrong" + first(strays))
    check("port nets", not shared, f"{len(shared)} ports with more than one cell pin" + first(shared, 10))
    print(f"      {len(unused)} ports without a cell pin, left unbuffered{first(unused, 10)}", flush=True)


def remove_cluster(block, index):
    import odb

    tie = block.findNet(f"spare_{index}_lo")
    if tie is not None:
        tie.setDoNotTouch(False)
    cells = clusters(block).get(index, {})
    for inst in cells.values():
        inst.setDoNotTouch(False)
        odb.dbInst.destroy(inst)
    if tie is not None:
        odb.dbNet.destroy(tie)
    return len(cells)


def self_test(block, expected, reach, check):
    """Remove one cluster from the database in memory, which must fail the count and nothing
    but the count and the reach. Run it last, since the database is changed."""
    results = {}

    def quiet(name, passed, detail):
        results[name] = (passed, detail)

    judge_spares(block, expected, reach, quiet, timed=False)
    before = {name for name, (passed, _) in results.items() if not passed}
    found = clusters(block)
    if not found:
        check("spare self-test", False, "no cluster to remove, so the check was not seen to fail")
        return

    # Remove the cluster nearest the middle of the core
    core = block.getCoreArea()
    middle = ((core.xMin() + core.xMax()) / 2, (core.yMin() + core.yMax()) / 2)
    index = min(found, key=lambda k: abs(centre(found[k].values())[0] - middle[0])
                + abs(centre(found[k].values())[1] - middle[1]))
    count = remove_cluster(block, index)
    print(f"      self-test: spare_{index}'s {count} cells and tie net removed, judged again", flush=True)
    results.clear()
    judge_spares(block, expected, reach, quiet, timed=False)
    for name, (passed, detail) in results.items():
        print(f"      self-test {'pass' if passed else 'fail'} {name}: {detail}", flush=True)
    after = {name for name, (passed, _) in results.items() if not passed}
    new = after - before
    caught = "spare count" not in before and "spare count" in new and new <= {"spare count", "spare reach"}
    check("spare self-test", caught,
          f"with spare_{index} removed, the check failed on {sorted(new)}" if caught
          else f"with spare_{index} removed, new failures {sorted(new)}, expected spare count and at most spare reach")
