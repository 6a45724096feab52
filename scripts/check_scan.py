# ===========================================================================
# check_scan.py -- scan chains traced through a placed database
# ===========================================================================
"""Run as: openroad -python -exit scripts/check_scan.py [--db FILE]."""

import argparse
import sys
from pathlib import Path

import odb

CHAINS = 16
CLOCK_PORTS = ("core_clk", "reg_clk")
SCAN_FLOP = "SDFH"
BUFFERS = ("BUF", "INV", "HB", "CKINV")
CLOCK_GATE = "ICG"


def master_name(iterm):
    return iterm.getInst().getMaster().getName()


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def output_net(inst, pin):
    iterm = inst.findITerm(pin)
    return iterm.getNet() if iterm else None


def clock_root(inst):
    """Input port at the root of a flop's clock, through buffers and clock gates."""
    iterm = inst.findITerm("CLK")
    for _ in range(64):
        net = iterm.getNet() if iterm else None
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = driver_of(net)
        if driver is None:
            return None
        source = driver.getInst()
        if source.getMaster().getName().startswith(CLOCK_GATE):
            iterm = source.findITerm("CLK")
        elif source.getMaster().getName().startswith(BUFFERS):
            iterm = source.findITerm("A")
        else:
            return None
    return None


def reach(net, depth=16):
    """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
    scan_inputs = []
    ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        if iterm.getMTerm().getName() == "SI":
            scan_inputs.append(iterm.getInst())
        elif depth > 0 and master_name(iterm).startswith(BUFFERS):
            out = output_net(iterm.getInst(), "Y")
            if out is not None:
                more_inputs, more_ports = reach(out, depth - 1)
                scan_inputs += more_inputs
                ports += more_ports
    return scan_inputs, ports


def trace(block, index, limit):
    """Flops from scan_in[index] to the chain's end, the port it ends at and a fault if any."""
    bterm = block.findBTerm(f"scan_in[{index}]")
    if bterm is None or bterm.getNet() is None:
        return [], None, f"scan_in[{index}] is missing or open"
    net = bterm.getNet()
    chain = []
    while len(chain) <= limit:
        scan_inputs, ports = reach(net)
        if len(scan_inputs) > 1:
            return chain, None, f"forks into {len(scan_inputs)} scan inputs after {len(chain)} flops"
        if not scan_inputs:
            end = ports[0] if len(ports) == 1 else None
            return chain, end, None if end else f"ends at {len(ports)} scan outputs after {len(chain)} flops"
        if ports:
            return chain, None, f"reaches {ports[0]} after {len(chain)} flops and goes on"
        inst = scan_inputs[0]
        chain.append(inst)
        net = output_net(inst, "QN")
        if net is None:
            return chain, None, f"{inst.getName()} has an open QN"
    return chain, None, "loops"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", default="build/pbuf/3_2_place.odb")
    args = parser.parse_args()

    if not Path(args.db).is_file():
        sys.exit(f"check_scan: {args.db} not found")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()

    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(SCAN_FLOP)]
    clocks = {inst.getName(): clock_root(inst) for inst in flops}
    failures = []
    if not flops:
        failures.append("no scan flops")

    # Chains
    visits = {}
    for index in range(CHAINS):
        chain, end, fault = trace(block, index, len(flops))
        for inst in chain:
            visits.setdefault(inst.getName(), []).append(index)
        roots = sorted({str(clocks.get(inst.getName())) for inst in chain})
        problems = []
        if fault:
            problems.append(fault)
        elif end != f"scan_out[{index}]":
            problems.append(f"ends at {end}")
        if not chain:
            problems.append("holds no flop")
        if len(roots) > 1 or (roots and roots[0] not in CLOCK_PORTS):
            problems.append(f"clocks {','.join(roots)}")
        first = chain[0].getName() if chain else "-"
        last = chain[-1].getName() if chain else "-"
        print(f"chain {index:2d}  {','.join(roots) or '-':9s}  {len(chain):5d} flops  "
              f"{first} .. {last}  {'OK' if not problems else 'FAIL ' + '; '.join(problems)}")
        failures += [f"chain {index}: {problem}" for problem in problems]

    # Coverage
    missing = [name for name in clocks if name not in visits]
    repeated = [name for name, chains in visits.items() if len(chains) > 1]
    if missing:
        failures.append(f"{len(missing)} scan flops on no chain, e.g. {missing[0]}")
    if repeated:
        failures.append(f"{len(repeated)} scan flops on more than one chain, e.g. {repeated[0]}")
    print(f"{len(flops)} scan flops, {len(visits)} on chains, {len(missing)} on none, "
          f"{len(repeated)} on several")

    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        sys.exit(1)
    print(f"PASS scan: {CHAINS} chains from scan_in to scan_out, one clock each")


main()
