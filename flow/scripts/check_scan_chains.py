#!/usr/bin/env python3
"""Scan chain trace on a repaired or routed level"""

import argparse
import os
import re
import shutil
import subprocess
import sys

REPEATER = re.compile(r"^(BUF|INV|HB)")


def next_stage(net):
    """The SI pins and scan output ports that a net reaches through repeater trees."""
    sinks, ports, seen, nets = [], [], set(), [net]
    while nets:
        net = nets.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                sinks.append(inst)
            elif iterm.isInputSignal() and REPEATER.match(inst.getMaster().getName()):
                output = inst.findITerm("Y")
                if output is not None:
                    nets.append(output.getNet())
    return sinks, ports


def left_out(inst):
    """A spare cell, or a flop whose clock pin is driven by tie cells alone: on no chain."""
    if inst.getName().startswith("spare_"):
        return True
    clock = inst.findITerm("CLK")
    net = clock.getNet() if clock is not None else None
    if net is None or net.getBTerms():
        return False
    drivers = [i for i in net.getITerms() if i.isOutputSignal()]
    return bool(drivers) and all(i.getInst().getMaster().getName().startswith("TIE") for i in drivers)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--chains", type=int, nargs="+", default=[0, 1, 2, 3, 4],
                        help="indices of the scan_in and scan_out bits whose chains lie in this level")
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.odb):
        sys.exit(f"check_scan_chains.py: {arguments.odb} is missing")

    # Re-run inside OpenROAD's Python, which has odb
    try:
        import odb
    except ImportError:
        openroad = shutil.which("openroad")
        if openroad is None:
            sys.exit("check_scan_chains.py: openroad is not on PATH")
        command = [openroad, "-no_splash", "-python", "-exit", os.path.abspath(__file__), *sys.argv[1:]]
        sys.exit(subprocess.run(command).returncode)

    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.odb)
    block = db.getChip().getBlock()
    scan_flops = {inst.getName() for inst in block.getInsts()
                  if inst.findITerm("SI") is not None and inst.findITerm("SE") is not None
                  and not left_out(inst)}
    spares = [inst for inst in block.getInsts() if inst.getName().startswith("spare_")]
    print(f"check_scan_chains: {len(spares)} spare cells and any flop with a tied-off clock left out", flush=True)
    scan_spares = [inst.getName() for inst in spares
                   if inst.findITerm("SI") is not None or inst.findITerm("SE") is not None]
    print(f"check_scan_chains: {arguments.odb}", flush=True)
    failed = 0
    on_chain = set()

    # Walk each chain from its input port to its output port
    for index in arguments.chains:
        port = block.findBTerm(f"scan_in[{index}]")
        net = port.getNet() if port is not None else None
        flops, end, problem = [], None, None
        while net is not None:
            sinks, ports = next_stage(net)
            if len(sinks) + len(ports) != 1:
                problem = f"after {len(flops)} flops the chain reaches {len(sinks)} SI pins and ports {ports}"
                break
            if ports:
                end = ports[0]
                break
            inst = sinks[0]
            if inst.getName() in on_chain or inst.getName() in flops:
                problem = f"{inst.getName()} is reached twice"
                break
            flops.append(inst.getName())
            net = inst.findITerm("QN").getNet()
        on_chain.update(flops)
        passed = end == f"scan_out[{index}]" and problem is None
        failed += not passed
        print(f"{'pass' if passed else 'FAIL'}  chain {index}: {len(flops)} flops to {end} {problem or ''}", flush=True)

    failed += bool(scan_spares)
    print(f"{'FAIL' if scan_spares else 'pass'}  {len(scan_spares)} spare cells are scan flops {scan_spares[:3]}", flush=True)

    missing = scan_flops - on_chain
    failed += bool(missing)
    print(f"{'FAIL' if missing else 'pass'}  {len(on_chain)} of {len(scan_flops)} scan flops are on a chain "
          f"{sorted(missing)[:3]}", flush=True)
    print(f"check_scan_chains: {failed} failed", flush=True)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
