#!/usr/bin/env python3
# ===========================================================================
# scan_shift.py -- scan shift simulation through every chain
# ===========================================================================

import argparse
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_LIBERTY = "platforms/asap7/lib/NLDM"
LIBERTY_GROUPS = ["AO", "OA", "SIMPLE", "INVBUF", "SEQ"]
THRESHOLDS = ["RVT", "LVT", "SLVT"]
MACRO_MODELS = sorted((ROOT / "tb/macros").glob("*.sv"))
CLOCK_GATE_MODEL = ROOT / "tb/cells/ICGx1_ASAP7_75t_R.v"
BENCH = ROOT / "tb/scan_shift_tb.sv"
CHAIN_COUNT = 16
LFSR_TAPS = 0xB400
MARGIN_BITS = 64


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s (log {log})")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{command[0]} ended with status {result.returncode} (log {log})")


# ---------------------------------------------------------------------------
# Netlist and cell models
# ---------------------------------------------------------------------------

def write_netlist(database, out, threads):
    script = out / "write_netlist.tcl"
    netlist = out / "netlist.v"
    script.write_text(f"read_db {{{database}}}\nwrite_verilog {{{netlist}}}\n")
    run(["openroad", "-exit", "-no_init", "-threads", str(threads), str(script)],
        out / "write_netlist.log", 600)
    return netlist


def write_cell_models(out):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set, so the ASAP7 Liberty files cannot be found")
    library = Path(flow_home) / KIT_LIBERTY
    commands = []
    for threshold in THRESHOLDS:
        for group in LIBERTY_GROUPS:
            found = sorted(library.glob(f"asap7sc7p5t_{group}_{threshold}_TT_nldm_*.lib*"))
            if not found:
                fail(f"no TT Liberty file for {group} {threshold} in {library}")
            commands.append(f"read_liberty -ignore_miss_func {found[0]}")
    models = out / "cells.v"
    commands.append(f"write_verilog -noattr {models}")
    run(["yosys", "-q", "-p", "; ".join(commands)], out / "cell_models.log", 600)
    return models


def module_ports(text):
    ports = {}
    for match in re.finditer(r"^\s*module\s+(\S+?)\s*[(#;]", text, re.M):
        name = match.group(1)
        body = text[match.end():text.find("endmodule", match.end())]
        outputs = set(re.findall(r"\boutput\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", body))
        ports[name] = outputs
    return ports


# Kit clock gates other than ICGx1 get the project's clock gate model under
# their own names, so every gate behaves as the one the RTL simulates. Cells
# that no instance connects (taps) get an empty module.
def write_extra_cells(instances, out):
    path = out / "extra_cells.v"
    lines = []
    connected = defaultdict(bool)
    for cell, pins in instances.values():
        connected[cell] |= bool(pins)
    for cell in sorted(connected):
        if not connected[cell]:
            lines += [f"module {cell};", "endmodule"]
        elif cell.startswith("ICG") and cell != CLOCK_GATE_MODEL.stem:
            lines += [f"module {cell} (GCLK, ENA, SE, CLK);",
                      "  output GCLK;", "  input ENA, SE, CLK;",
                      f"  {CLOCK_GATE_MODEL.stem} gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));",
                      "endmodule"]
    path.write_text("\n".join(lines) + "\n")
    return path


# Macro enables must stay low through the shift, so that no memory is
# written or read. This second top module watches them mid-cycle.
def write_macro_watch(instances, out):
    enables = {}
    for model in MACRO_MODELS:
        text = model.read_text()
        name = re.search(r"\bmodule\s+(\w+)", text).group(1)
        enables[name] = re.findall(r"\binput\s+(?:logic\s+)?((?:ce|we|wen|ren)_in)\b", text)
    lines = ["module scan_shift_macros;", "  always @(negedge scan_shift_tb.core_clk) begin"]
    watched = 0
    for name, (cell, _) in sorted(instances.items()):
        for pin in enables.get(cell, []):
            path = f"scan_shift_tb.dut.\\{name} .{pin}"
            lines.append(f"    if ({path} !== 1'b0)")
            lines.append(f'      $display("MACRO ENABLED {name} {pin} %b", {path});')
            watched += 1
    lines += ["  end", "endmodule"]
    path = out / "macro_watch.v"
    path.write_text("\n".join(lines) + "\n")
    return path, watched


# ---------------------------------------------------------------------------
# Netlist structure
# ---------------------------------------------------------------------------

def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    text = path.read_text()
    header = re.search(r"\bmodule\s+pbuf\b", text)
    if not header:
        fail(f"{path} holds no module pbuf")
    inputs = set()
    outputs = set()
    instances = {}
    aliases = {}
    body = text[header.end():]
    for statement in body.split(";"):
        statement = statement.strip()
        declaration = re.match(r"(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if declaration:
            kind, high, low, name = declaration.groups()
            bits = [name] if high is None else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
            if kind == "input":
                inputs.update(bits)
            elif kind == "output":
                outputs.update(bits)
            continue
        alias = re.match(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^\s{}]+)$", statement)
        if alias:
            aliases[net_name(alias.group(1))] = net_name(alias.group(2))
            continue
        if statement.startswith("assign"):
            fail(f"assign statement not handled: {statement[:80]}")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) == "module":
            continue
        cell, name, connections = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(((?:\\\S+\s)|[^()]*)\)", connections):
            pins[pin.group(1)] = net_name(pin.group(2)) if "{" not in pin.group(2) else None
        instances[net_name(name)] = (cell, pins)
    return inputs, outputs, instances, aliases


class Structure:
    def __init__(self, inputs, instances, aliases, output_pins):
        self.inputs = inputs
        self.instances = instances
        self.aliases = aliases
        self.driver = {}
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if net and pin in output_pins.get(cell, ()):
                    self.driver[net] = (name, cell, pin)

    # Port behind a net through buffers and inverters, and the inversions
    def source(self, net, through_gates=False):
        inversions = 0
        gates = []
        for _ in range(256):
            net = self.aliases.get(net, net)
            if net in self.inputs:
                return net, inversions, gates, None
            found = self.driver.get(net)
            if found is None:
                return None, inversions, gates, f"net {net} has no driver"
            name, cell, pin = found
            pins = self.instances[name][1]
            if re.match(r"(BUF|HB)", cell):
                net = pins.get("A")
            elif re.match(r"(INV|CKINV)", cell):
                inversions += 1
                net = pins.get("A")
            elif through_gates and cell.startswith("ICG") and pin == "GCLK":
                gates.append(name)
                net = pins.get("CLK")
            else:
                return None, inversions, gates, f"net {net} is driven by {cell} {name}"
        return None, inversions, gates, "no port within 256 stages"

    # Chain from scan_out back to its scan input
    def chain(self, index):
        net = f"scan_out[{index}]"
        flops = []
        inverters = 0
        buffers = 0
        for _ in range(len(self.instances)):
            net = self.aliases.get(net, net)
            if net in self.inputs:
                flops.reverse()
                return {"flops": flops, "inverters": inverters, "buffers": buffers, "start": net, "error": None}
            found = self.driver.get(net)
            if found is None:
                return {"flops": flops, "inverters": inverters, "buffers": buffers, "start": None,
                        "error": f"net {net} has no driver"}
            name, cell, pin = found
            pins = self.instances[name][1]
            if cell.startswith("SDF") and pin == "QN":
                flops.append(name)
                net = pins.get("SI")
            elif re.match(r"(BUF|HB)", cell):
                buffers += 1
                net = pins.get("A")
            elif re.match(r"(INV|CKINV)", cell):
                inverters += 1
                net = pins.get("A")
            else:
                return {"flops": flops, "inverters": inverters, "buffers": buffers, "start": None,
                        "error": f"chain passes through {cell} {name}"}
            if not net:
                return {"flops": flops, "inverters": inverters, "buffers": buffers, "start": None,
                        "error": f"the chain input of {name} is open"}
        return {"flops": flops, "inverters": inverters, "buffers": buffers, "start": None, "error": "loop"}


def read_chain_report(path):
    lengths = {}
    clocks = {}
    order = defaultdict(list)
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 5 and fields[0].isdigit() and fields[2].isdigit():
            lengths[int(fields[0])] = int(fields[2])
            clocks[int(fields[0])] = fields[1]
        elif len(fields) == 3 and fields[0].isdigit() and fields[1].isdigit():
            order[int(fields[0])].append(fields[2].replace("\\", ""))
    if sorted(lengths) != list(range(CHAIN_COUNT)):
        fail(f"{path} does not list chains 0 to {CHAIN_COUNT - 1}")
    return lengths, clocks, order


# ---------------------------------------------------------------------------
# Patterns
# ---------------------------------------------------------------------------

# One 16-bit Galois LFSR a chain, with its own seed, so that no stretch of
# 16 bits repeats and the delay of every chain is unambiguous.
def lfsr_bits(seed, count):
    state = seed
    bits = []
    for _ in range(count):
        bits.append(state & 1)
        state = (state >> 1) ^ (LFSR_TAPS if state & 1 else 0)
    return bits


def measured_delay(observed, pattern, cycles):
    for delay in range(0, cycles - MARGIN_BITS):
        for polarity in (0, 1):
            if all(observed[t] == str(pattern[t - delay] ^ polarity) for t in range(delay, cycles)):
                return delay, polarity
    return None, None


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the pbuf netlist")
    parser.add_argument("database", help="placed or routed OpenROAD database")
    parser.add_argument("--chains", help="chain report of the flow (default: reports/scan_chains.txt beside the database)")
    parser.add_argument("--netlist", help="simulate this netlist instead of writing one from the database")
    parser.add_argument("--out", default="build/scan_shift")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    started = time.time()
    database = Path(os.path.abspath(args.database))
    chains_path = Path(os.path.abspath(args.chains)) if args.chains else database.parent / "reports" / "scan_chains.txt"
    out = Path(os.path.abspath(args.out))
    netlist = Path(os.path.abspath(args.netlist)) if args.netlist else None
    out.mkdir(parents=True, exist_ok=True)
    for path in [chains_path, BENCH, CLOCK_GATE_MODEL] + MACRO_MODELS:
        if not path.exists():
            fail(f"{path} is missing")
    if not MACRO_MODELS:
        fail("no macro models in tb/macros")

    # Netlist
    if netlist:
        if not netlist.exists():
            fail(f"{netlist} is missing")
    else:
        if not database.exists():
            fail(f"{database} is missing")
        netlist = write_netlist(database, out, args.threads)
    inputs, _, instances, aliases = read_netlist(netlist)
    cell_types = {cell for cell, _ in instances.values()}

    # Cell models
    cell_models = write_cell_models(out)
    extra_cells = write_extra_cells(instances, out)
    output_pins = module_ports(cell_models.read_text())
    for model in MACRO_MODELS + [CLOCK_GATE_MODEL, extra_cells]:
        output_pins.update(module_ports(model.read_text()))
    missing = sorted(cell_types - set(output_pins))
    if missing:
        fail(f"no model for {', '.join(missing)}")

    # Structure
    structure = Structure(inputs, instances, aliases, output_pins)
    lengths, clocks, order = read_chain_report(chains_path)
    scan_flops = sorted(name for name, (cell, _) in instances.items() if cell.startswith("SDF"))
    clock_gate_names = sorted(name for name, (cell, _) in instances.items() if cell.startswith("ICG"))
    problems = []

    flop_clock = {}
    flop_enable_ok = 0
    for name in scan_flops:
        pins = instances[name][1]
        root, inversions, _, error = structure.source(pins.get("CLK"), through_gates=True)
        flop_clock[name] = root if error is None and inversions % 2 == 0 else None
        if flop_clock[name] is None:
            problems.append(f"clock of {name}: {error or 'inverted'}")
        root, inversions, _, error = structure.source(pins.get("SE"))
        if root == "scan_en" and inversions % 2 == 0:
            flop_enable_ok += 1
        else:
            problems.append(f"SE of {name} does not follow scan_en ({error or root})")
    gate_enable_ok = 0
    for name in clock_gate_names:
        root, inversions, _, error = structure.source(instances[name][1].get("SE"))
        if root == "scan_en" and inversions % 2 == 0:
            gate_enable_ok += 1
        else:
            problems.append(f"test enable of clock gate {name} does not follow scan_en ({error or root})")

    walks = [structure.chain(k) for k in range(CHAIN_COUNT)]
    on_chain = [flop for walk in walks for flop in walk["flops"]]
    if len(set(on_chain)) != len(on_chain):
        problems.append("a flop lies on two chains")
    if set(on_chain) != set(scan_flops):
        problems.append(f"{len(set(scan_flops) - set(on_chain))} scan flops lie on no chain")

    by_clock = defaultdict(int)
    for name in scan_flops:
        by_clock[flop_clock[name]] += 1
    print(f"netlist    {netlist}: {len(instances)} instances, {len(scan_flops)} scan flops, "
          f"{len(clock_gate_names)} clock gates")
    print("clocks     " + ", ".join(f"{root}: {count} flops" for root, count in sorted(by_clock.items(), key=str)))
    print(f"scan_en    SE of {flop_enable_ok} of {len(scan_flops)} flops and test enable of "
          f"{gate_enable_ok} of {len(clock_gate_names)} clock gates, through buffers only")
    for problem in problems[:10]:
        print(f"structure  {problem}")
    if len(problems) > 10:
        print(f"structure  {len(problems) - 10} more")

    # Patterns
    longest = max(lengths.values())
    cycles = 2 * longest + MARGIN_BITS
    patterns = [lfsr_bits((0x1000 + 0x1357 * k) & 0xFFFF, cycles) for k in range(CHAIN_COUNT)]
    pattern_file = out / "patterns.txt"
    with open(pattern_file, "w") as output:
        for t in range(cycles):
            output.write("".join(str(patterns[k][t]) for k in reversed(range(CHAIN_COUNT))) + "\n")

    # Simulation
    macro_watch, watched = write_macro_watch(instances, out)
    if watched == 0:
        fail("no macro enable pins found to watch")
    sources = [cell_models, extra_cells, CLOCK_GATE_MODEL, netlist] + MACRO_MODELS + [BENCH, macro_watch]
    simulation = out / "shift.vvp"
    compile_started = time.time()
    run(["iverilog", "-g2012", "-o", str(simulation), "-s", "scan_shift_tb", "-s", "scan_shift_macros"]
        + [str(s) for s in sources], out / "compile.log", args.timeout)
    run_started = time.time()
    run(["vvp", "-n", str(simulation), f"+patterns={pattern_file}", f"+cycles={cycles}"],
        out / "shift.log", args.timeout)
    finished = time.time()

    observed = {}
    enabled = []
    for line in (out / "shift.log").read_text().splitlines():
        if line.startswith("MACRO ENABLED"):
            enabled.append(line)
        fields = line.split()
        if len(fields) == 3 and fields[0] == "SHIFT" and fields[1].isdigit():
            observed[int(fields[1])] = fields[2].lower()
    if sorted(observed) != list(range(cycles)) or any(len(word) != CHAIN_COUNT for word in observed.values()):
        fail(f"the simulation printed {len(observed)} of {cycles} scan_out samples (log {out / 'shift.log'})")

    # Chains
    print(f"shift      {cycles - 1} edges at 100 MHz, LFSR pattern of {cycles} bits a chain")
    print(f"macros     {watched} enable pins watched, {len(enabled)} samples not low")
    for pin in sorted({line.rsplit(" ", 1)[0] for line in enabled})[:5]:
        print(f"macros     {pin}")
    print(f"{'chain':>5}  {'clock':<8} {'report':>6} {'netlist':>7} {'measured':>8} "
          f"{'buffers':>7} {'inverters':>9} {'polarity':>8} {'errors':>6}  result")
    failed = bool(problems) or bool(enabled)
    for k in range(CHAIN_COUNT):
        walk = walks[k]
        length = lengths[k]
        expected_polarity = (length + walk["inverters"]) % 2
        stream = [observed[t][CHAIN_COUNT - 1 - k] for t in range(cycles)]
        errors = sum(1 for t in range(length, cycles)
                     if stream[t] != str(patterns[k][t - length] ^ expected_polarity))
        delay, polarity = measured_delay(stream, patterns[k], cycles)

        notes = []
        if walk["error"]:
            notes.append(walk["error"])
        elif walk["start"] != f"scan_in[{k}]":
            notes.append(f"starts at {walk['start']}")
        if [flop.replace("\\", "") for flop in walk["flops"]] != order.get(k, []):
            notes.append("order differs from the report")
        chain_clocks = {flop_clock.get(f) for f in walk["flops"]}
        if chain_clocks != {clocks[k]}:
            notes.append(f"clocks {sorted(map(str, chain_clocks))}")
        ok = (not notes and errors == 0 and delay == length and polarity == expected_polarity
              and len(walk["flops"]) == length)
        failed |= not ok
        polarity_name = {0: "true", 1: "inverted"}.get(polarity, "none")
        print(f"{k:>5}  {clocks[k]:<8} {length:>6} {len(walk['flops']):>7} "
              f"{delay if delay is not None else 'none':>8} {walk['buffers']:>7} {walk['inverters']:>9} "
              f"{polarity_name:>8} {errors:>6}  {'PASS' if ok else 'FAIL'}"
              + (f"  ({'; '.join(notes)})" if notes else ""))

    print(f"time       netlist and models {compile_started - started:.0f} s, compile "
          f"{run_started - compile_started:.0f} s, simulation {finished - run_started:.0f} s")
    total = sum(lengths.values())
    if failed:
        print(f"SCAN SHIFT FAIL ({CHAIN_COUNT} chains, {total} flops)")
        sys.exit(1)
    print(f"SCAN SHIFT PASS ({CHAIN_COUNT} chains, {total} flops, longest {longest})")


if __name__ == "__main__":
    main()
