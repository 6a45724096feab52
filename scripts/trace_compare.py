#!/usr/bin/env python3
# ===========================================================================
# trace_compare.py -- RTL trace against the reference model
# ===========================================================================

import argparse
import collections
import json
import os
import re
import subprocess
import sys
import traceback

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from pbuf_model import INPUTS, OUTPUTS, PbufModel  # noqa: E402

BUILD_DIR   = os.path.join(ROOT, "build", "trace")
MIN_CYCLES  = 2000
RUN_SECONDS = 1800
CONTEXT     = 6

# sustained workload, and one class per port with random and port-order arrivals
TRACED_RUNS = ("test=workload", "test=one_class")

# field widths in hex digits, in line order
INPUT_WIDTHS = collections.OrderedDict([
    ("core_rst_n", 1), ("reg_rst_n", 1), ("reg_edge", 1),
    ("wr_valid", 1), ("wr_port", 1), ("wr_class", 1), ("wr_sop", 1), ("wr_eop", 1),
    ("wr_data", 128), ("eg_credit", 1),
    ("awvalid", 1), ("awaddr", 3), ("wvalid", 1), ("wdata", 8), ("wstrb", 1),
    ("bready", 1), ("arvalid", 1), ("araddr", 3), ("rready", 1),
])
OUTPUT_WIDTHS = collections.OrderedDict([
    ("wr_credit", 1), ("rd_valid", 1), ("rd_port", 1), ("rd_class", 1),
    ("rd_sop", 1), ("rd_eop", 1), ("rd_data", 128),
    ("awready", 1), ("wready", 1), ("bvalid", 1), ("bresp", 1),
    ("arready", 1), ("rvalid", 1), ("rdata", 8), ("rresp", 1),
])
ONE_BIT = {"core_rst_n", "reg_rst_n", "reg_edge", "wr_valid", "wr_sop", "wr_eop",
           "awvalid", "wvalid", "bready", "arvalid", "rready",
           "wr_credit", "rd_valid", "rd_sop", "rd_eop",
           "awready", "wready", "bvalid", "arready", "rvalid"}

assert tuple(INPUT_WIDTHS) == INPUTS
assert tuple(OUTPUT_WIDTHS) == OUTPUTS

HEX_FIELD = re.compile(r"^[0-9a-fA-FxXzZ]+$")


class CompareFailure(Exception):
    pass


# ---------------------------------------------------------------------------
# Bench build and run
# ---------------------------------------------------------------------------

def load_design():
    path = os.path.join(ROOT, "design.json")
    if not os.path.isfile(path):
        raise CompareFailure("design.json not found")
    with open(path) as handle:
        design = json.load(handle)
    bench = design.get("bench")
    if not bench or not bench.get("top") or not bench.get("files"):
        raise CompareFailure("design.json has no bench top or files")
    return design


def run_plusargs(design, name):
    runs = [entry for entry in design["bench"].get("plusargs") or [] if "+" + name in entry.split()]
    if len(runs) != 1:
        raise CompareFailure("design.json lists %d runs with %s, expected 1" % (len(runs), name))
    arguments = runs[0].split()
    clocks = design.get("clocks") or []
    if clocks and clocks[0].get("period_ns") is not None:
        arguments.append("+period_ns=%s" % clocks[0]["period_ns"])
    arguments.append("+trace")
    return arguments


def build_bench(design):
    bench = design["bench"]
    object_dir = os.path.join(BUILD_DIR, "obj")
    os.makedirs(object_dir, exist_ok=True)

    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", "4",
               "--top-module", bench["top"], "--Mdir", object_dir, "-o", "pbuf_trace"]
    if bench.get("timescale"):
        command += ["--timescale", bench["timescale"]]
    for folder in (design.get("inc") or []) + (bench.get("inc") or []):
        command.append("-I" + os.path.join(ROOT, folder))
    for source in (design, bench):
        defines = source.get("defines") or {}
        if isinstance(defines, dict):
            defines = ["%s=%s" % (name, value) for name, value in defines.items()]
        for define in defines:
            command.append("+define+" + define)
    for path in (design.get("files") or []) + bench["files"]:
        full = os.path.join(ROOT, path)
        if not os.path.isfile(full):
            raise CompareFailure("source file missing: %s" % path)
        command.append(full)

    log_path = os.path.join(BUILD_DIR, "build.log")
    print("build: " + " ".join(command[:12]) + " ...")
    with open(log_path, "w") as log:
        status = subprocess.call(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    binary = os.path.join(object_dir, "pbuf_trace")
    if status != 0 or not os.path.isfile(binary):
        tail = open(log_path).read().splitlines()[-15:]
        raise CompareFailure("Verilator build failed (status %d), see %s\n%s"
                             % (status, os.path.relpath(log_path, ROOT), "\n".join(tail)))
    return binary


def run_bench(binary, name, arguments):
    log_path = os.path.join(BUILD_DIR, name.split("=")[-1] + ".log")
    print("run:   %s %s" % (os.path.relpath(binary, ROOT), " ".join(arguments)))
    with open(log_path, "w") as log:
        try:
            status = subprocess.call([binary] + arguments, cwd=ROOT, stdout=log,
                                     stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
        except subprocess.TimeoutExpired:
            raise CompareFailure("simulation ran past %d s" % RUN_SECONDS)
    return log_path, status


# ---------------------------------------------------------------------------
# Trace lines
# ---------------------------------------------------------------------------

def parse_fields(tokens, widths, number):
    values = {}
    for token, (name, width) in zip(tokens, widths.items()):
        if len(token) != width or not HEX_FIELD.match(token):
            raise CompareFailure("line %d: field %s is '%s', expected %d hex digits"
                                 % (number, name, token[:40], width))
        values[name] = token.lower()
    return values


def parse_line(line, number):
    words = line.split()
    expected = 2 + len(INPUT_WIDTHS) + 1 + len(OUTPUT_WIDTHS)
    if len(words) != expected or words[0] != "TRACE" or words[2 + len(INPUT_WIDTHS)] != "|":
        raise CompareFailure("line %d: unparsed TRACE line (%d words, expected %d): %s"
                             % (number, len(words), expected, line.strip()[:120]))
    if not words[1].isdigit():
        raise CompareFailure("line %d: cycle '%s' is not a decimal count" % (number, words[1]))
    cycle = int(words[1])
    inputs = parse_fields(words[2:2 + len(INPUT_WIDTHS)], INPUT_WIDTHS, number)
    outputs = parse_fields(words[3 + len(INPUT_WIDTHS):], OUTPUT_WIDTHS, number)
    for name, text in list(inputs.items()) + list(outputs.items()):
        if name in ONE_BIT and text not in ("0", "1", "x", "z"):
            raise CompareFailure("line %d: one-bit field %s is '%s'" % (number, name, text))
    return cycle, inputs, outputs


def read_trace(path):
    lines = []
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("TRACE"):
                lines.append((number, line))
            elif "TRACE " in line:
                raise CompareFailure("line %d: TRACE inside another line: %s" % (number, line.strip()[:120]))
    return lines


def driven_inputs(inputs, number):
    values = {}
    for name, text in inputs.items():
        if "x" in text or "z" in text:
            raise CompareFailure("line %d: input %s is unknown ('%s')" % (number, name, text[:40]))
        values[name] = int(text, 16)
    return values


# ---------------------------------------------------------------------------
# Compare
# ---------------------------------------------------------------------------

def format_model(outputs):
    words = []
    for name, width in OUTPUT_WIDTHS.items():
        value = outputs[name]
        words.append("-" * width if value is None else "%0*x" % (width, value))
    return " ".join(words)


def short(text):
    return text if len(text) <= 16 else text[:8] + ".." + text[-6:]


def compare(path):
    lines = read_trace(path)
    if not lines:
        raise CompareFailure("no TRACE line in %s" % os.path.relpath(path, ROOT))

    model = PbufModel(history="unknown")
    history = collections.deque(maxlen=CONTEXT)
    previous = None
    compared = 0
    was_known = False

    for number, line in lines:
        cycle, inputs, rtl = parse_line(line, number)
        if previous is not None and cycle != previous + 1:
            raise CompareFailure("line %d: cycle %d follows cycle %d" % (number, cycle, previous))
        previous = cycle

        try:
            expected = model.step(driven_inputs(inputs, number))
        except CompareFailure:
            raise
        except Exception as error:
            traceback.print_exc(file=sys.stdout)
            raise CompareFailure("model crashed at cycle %d: %s" % (cycle, error))

        known = expected["wr_credit"] is not None and expected["awready"] is not None
        if was_known and not known:
            raise CompareFailure("cycle %d: model state became unknown after reset" % cycle)
        was_known = was_known or known
        history.append((cycle, line.rstrip("\n"), expected))

        for name in OUTPUTS:
            want = expected[name]
            text = rtl[name]
            if want is None:
                continue
            if "x" in text or "z" in text or int(text, 16) != want:
                report_mismatch(cycle, name, text, want, history)
                raise CompareFailure("cycle %d field %s rtl %s model %x" % (cycle, name, short(text), want))
        if known:
            compared += 1

    if len(lines) < MIN_CYCLES:
        raise CompareFailure("short trace: %d cycles, at least %d needed" % (len(lines), MIN_CYCLES))
    if compared < MIN_CYCLES:
        raise CompareFailure("only %d of %d cycles compared after reset" % (compared, len(lines)))
    return compared, len(lines)


def report_mismatch(cycle, name, text, want, history):
    print("mismatch in cycle %d, field %s" % (cycle, name))
    print("  rtl:   %s" % text)
    print("  model: %x" % want)
    print("last %d cycles (rtl line, then model outputs; - is not compared):" % len(history))
    for past_cycle, line, expected in history:
        print("  " + shorten_line(line))
        print("  %*s  model %s" % (len(str(past_cycle)) + 5, "", shorten_model(expected)))


def shorten_line(line):
    return " ".join(short(word) if len(word) > 16 else word for word in line.split())


def shorten_model(expected):
    return " ".join(short(word) if len(word) > 16 else word for word in format_model(expected).split())


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare the pbuf RTL trace with the reference model.")
    parser.add_argument("--trace", help="compare this saved bench output instead of building and running")
    arguments = parser.parse_args()

    try:
        results = []
        if arguments.trace:
            path = os.path.abspath(arguments.trace)
            if not os.path.isfile(path):
                raise CompareFailure("trace file %s not found" % arguments.trace)
            compared, total = compare(path)
            results.append((os.path.basename(path), compared))
        else:
            design = load_design()
            runs = [(name, run_plusargs(design, name)) for name in TRACED_RUNS]
            binary = build_bench(design)
            for name, plusargs in runs:
                path, status = run_bench(binary, name, plusargs)
                try:
                    compared, total = compare(path)
                except CompareFailure as failure:
                    raise CompareFailure("%s: %s" % (name, failure))
                if status != 0:
                    raise CompareFailure("%s: simulation exited with status %d, see %s"
                                         % (name, status, os.path.relpath(path, ROOT)))
                print("%s: %d cycles compared" % (name, compared))
                results.append((name, compared))
    except CompareFailure as failure:
        print("TRACE COMPARE FAIL %s" % failure)
        return 1
    except Exception:
        traceback.print_exc()
        print("TRACE COMPARE FAIL crash in the compare")
        return 1

    print("TRACE COMPARE PASS %s" % ", ".join("%s %d cycles" % result for result in results))
    return 0


if __name__ == "__main__":
    sys.exit(main())
