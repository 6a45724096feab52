#!/usr/bin/env python3
# ===========================================================================
# model_cases.py -- run the reference model on hand-written cases
# ===========================================================================

import argparse
import glob
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from pbuf_model import CLASSES, INPUTS, OUTPUTS, PbufModel  # noqa: E402


class CaseError(Exception):
    pass


def parse_cycles(text):
    cycles = []
    for part in text.split(","):
        if "-" in part:
            first, last = part.split("-")
            cycles.extend(range(int(first), int(last) + 1))
        else:
            cycles.append(int(part))
    return cycles


def parse_value(text):
    if text == "x":
        return None
    if text == "@":
        return "@"
    return int(text, 0)


def parse_assignments(tokens, names, where):
    values = {}
    for token in tokens:
        if "=" not in token:
            raise CaseError("%s: expected field=value, got '%s'" % (where, token))
        name, text = token.split("=", 1)
        if name not in names:
            raise CaseError("%s: unknown field '%s'" % (where, name))
        try:
            values[name] = parse_value(text)
        except ValueError:
            raise CaseError("%s: bad value '%s'" % (where, text))
    return values


def load_case(path):
    case = {"cycles": None, "classes": CLASSES, "reg_edges": "even", "set": [], "drive": [], "expect": []}
    driven = [name for name in INPUTS if name != "reg_edge"]
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            where = "%s:%d" % (os.path.basename(path), number)
            words = line.split()
            keyword = words[0]
            if keyword == "cycles":
                case["cycles"] = int(words[1])
            elif keyword == "classes":
                case["classes"] = int(words[1])
            elif keyword == "reg_edges":
                if words[1] not in ("even", "odd"):
                    raise CaseError("%s: reg_edges is even or odd" % where)
                case["reg_edges"] = words[1]
            elif keyword == "set":
                case["set"].append((int(words[1]), parse_assignments(words[2:], driven, where)))
            elif keyword == "drive":
                case["drive"].append((parse_cycles(words[1]), parse_assignments(words[2:], driven, where)))
            elif keyword == "expect":
                case["expect"].append((parse_cycles(words[1]), parse_assignments(words[2:], OUTPUTS, where), where))
            else:
                raise CaseError("%s: unknown keyword '%s'" % (where, keyword))
    if case["cycles"] is None:
        raise CaseError("%s: no cycles line" % path)
    if not case["expect"]:
        raise CaseError("%s: no expectations" % path)
    return case


def build_inputs(case):
    held = {name: 0 for name in INPUTS}
    held["core_rst_n"] = 1
    held["reg_rst_n"] = 1
    settings = sorted(case["set"], key=lambda item: item[0])
    driven = {}
    for cycles, values in case["drive"]:
        for cycle in cycles:
            driven.setdefault(cycle, {}).update(values)

    trace = []
    for cycle in range(case["cycles"]):
        for start, values in settings:
            if start == cycle:
                held.update(values)
        inputs = dict(held)
        inputs.update(driven.get(cycle, {}))
        for name, value in inputs.items():
            if value == "@":
                inputs[name] = cycle
        edge_parity = 0 if case["reg_edges"] == "even" else 1
        inputs["reg_edge"] = 1 if cycle % 2 == edge_parity else 0
        trace.append(inputs)
    return trace


def run_case(path):
    case = load_case(path)
    model = PbufModel(history="unknown", classes=case["classes"])
    results = [model.step(inputs) for inputs in build_inputs(case)]

    failures = []
    checks = 0
    for cycles, values, where in case["expect"]:
        for cycle in cycles:
            if cycle >= len(results):
                raise CaseError("%s: cycle %d beyond the case" % (where, cycle))
            for name, expected in values.items():
                got = results[cycle][name]
                checks += 1
                if got != expected:
                    failures.append("%s: cycle %d %s expected %s, model %s"
                                    % (where, cycle, name, show(expected), show(got)))
    return checks, failures


def run_broken_trace(path):
    expected = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("# expect:"):
                expected = line.split(":", 1)[1].strip()
    if not expected:
        raise CaseError("%s: no '# expect:' line" % path)
    compare = os.path.join(ROOT, "scripts", "trace_compare.py")
    result = subprocess.run([sys.executable, compare, "--trace", path],
                            capture_output=True, text=True, timeout=120)
    lines = result.stdout.strip().splitlines()
    last = lines[-1] if lines else ""
    wanted = "TRACE COMPARE FAIL " + expected
    if result.returncode == 0 or not last.startswith(wanted):
        return ["compare gave '%s' (exit %d), expected '%s'" % (last, result.returncode, wanted)]
    return []


def show(value):
    return "x" if value is None else "0x%x" % value


def main():
    parser = argparse.ArgumentParser(description="Run the pbuf model on hand-written cases.")
    parser.add_argument("cases", nargs="*", help="case files (default: tests/cases/*.case and *.trace)")
    arguments = parser.parse_args()

    paths = arguments.cases or sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "*.case"))
                                      + glob.glob(os.path.join(ROOT, "tests", "cases", "*.trace")))
    if not paths:
        print("MODEL CASES FAIL no case files")
        return 1

    failed = 0
    for path in paths:
        name = os.path.basename(path)
        try:
            if path.endswith(".trace"):
                checks, failures = 1, run_broken_trace(path)
            else:
                checks, failures = run_case(path)
        except Exception as error:
            print("%-32s ERROR %s: %s" % (name, type(error).__name__, error))
            failed += 1
            continue
        if failures:
            failed += 1
            print("%-32s FAIL %d of %d checks" % (name, len(failures), checks))
            for line in failures[:20]:
                print("    " + line)
        else:
            print("%-32s PASS %d checks" % (name, checks))

    if failed:
        print("MODEL CASES FAIL %d of %d cases" % (failed, len(paths)))
        return 1
    print("MODEL CASES PASS %d cases" % len(paths))
    return 0


if __name__ == "__main__":
    sys.exit(main())
