#!/usr/bin/env python3
# ===========================================================================
# break_scan_netlist.py -- planted scan faults in a netlist copy
# ===========================================================================

# Usage: break_scan_netlist.py NETLIST CHAIN_REPORT FAULT CHAIN OUTPUT
#   cut   opens the scan input of the middle flop of CHAIN
#   skip  feeds the middle flop's successor from the middle flop's scan input
#   gate  ties the test enable of the first clock gate low (CHAIN unused)
#   macro ties the chip enable of the first cell macro high (CHAIN unused)

import re
import sys


def chain_members(report, chain):
    members = []
    for line in open(report):
        fields = line.split()
        if len(fields) == 3 and fields[0] == str(chain) and fields[1].isdigit():
            members.append(fields[2].replace("\\", ""))
    if len(members) < 3:
        sys.exit(f"chain {chain} has fewer than three flops in {report}")
    return members


def instance_span(text, name):
    match = re.search(r"\s\\?" + re.escape(name) + r"\s*\(", text)
    if not match:
        sys.exit(f"instance {name} is not in the netlist")
    return match.start(), text.index(";", match.end())


def scan_input(text, name):
    start, end = instance_span(text, name)
    pin = re.search(r"\.SI\(([^()]*)\)", text[start:end])
    return start + pin.start(), start + pin.end(), pin.group(1)


def main():
    netlist, report, fault, chain, output = sys.argv[1:6]
    text = open(netlist).read()

    if fault == "gate":
        match = re.search(r"ICG\w+\s+\S+\s*\(.*?(\.SE\([^()]*\))", text, re.S)
        if not match:
            sys.exit("no clock gate in the netlist")
        text = text[:match.start(1)] + ".SE(1'b0)" + text[match.end(1):]
        print(f"tied low: {match.group(0).split('(')[0].split()[-1]} {match.group(1)}")
    elif fault == "macro":
        match = re.search(r"fakeram\w+\s+\S+\s*\(.*?(\.ce_in\([^()]*\))", text, re.S)
        if not match:
            sys.exit("no cell macro in the netlist")
        text = text[:match.start(1)] + ".ce_in(1'b1)" + text[match.end(1):]
        print(f"tied high: {match.group(0).split('(')[0].split()[-1]} {match.group(1)}")
    else:
        members = chain_members(report, chain)
        middle = len(members) // 2
        start, end, net = scan_input(text, members[middle])
        if fault == "cut":
            text = text[:start] + ".SI()" + text[end:]
            print(f"opened: SI of {members[middle]} (was {net.strip()})")
        elif fault == "skip":
            start, end, _ = scan_input(text, members[middle + 1])
            text = text[:start] + f".SI({net})" + text[end:]
            print(f"skipped: {members[middle]}, {members[middle + 1]} now takes {net.strip()}")
        else:
            sys.exit(f"unknown fault {fault}")

    open(output, "w").write(text)


if __name__ == "__main__":
    main()
