#!/usr/bin/env python3
# ===========================================================================
# model_throughput.py -- one-class throughput of the reference model
# ===========================================================================

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from pbuf_model import CLASSES, INPUTS, PORTS, PbufModel  # noqa: E402

EGRESS_DELAY = 10
FILL_CYCLES  = 1400
SETTLE       = 200


def run(order, crossbar_delay, cycles, seed):
    model = PbufModel(classes=CLASSES)
    chooser = random.Random(seed)
    inputs = {name: 0 for name in INPUTS}
    inputs["core_rst_n"] = 1
    inputs["reg_rst_n"] = 1

    credits = 0
    credit_due = []
    egress_due = [[] for _ in range(PORTS)]
    sent = 0
    empty = 0
    start = FILL_CYCLES + SETTLE
    end = start + cycles

    for cycle in range(end):
        # crossbar
        while credit_due and credit_due[0] <= cycle:
            credit_due.pop(0)
            credits += 1
        inputs["wr_valid"] = 0
        if credits > 0:
            credits -= 1
            port = cycle % PORTS if order == "port" else chooser.randrange(PORTS)
            inputs.update(wr_valid=1, wr_port=port, wr_class=CLASSES - 1,
                          wr_sop=1, wr_eop=1, wr_data=cycle)

        # egress pipeline, held while the buffer fills
        pulses = 0
        if cycle >= FILL_CYCLES:
            for port in range(PORTS):
                if egress_due[port] and egress_due[port][0] <= cycle:
                    egress_due[port].pop(0)
                    pulses |= 1 << port
        inputs["eg_credit"] = pulses
        inputs["reg_edge"] = cycle % 2

        outputs = model.step(inputs)

        if outputs["wr_credit"]:
            credit_due.append(cycle + crossbar_delay)
        if outputs["rd_valid"]:
            egress_due[outputs["rd_port"]].append(cycle + EGRESS_DELAY)
            if cycle >= start:
                sent += 1
        if cycle >= start:
            for port in range(PORTS):
                queue = model.queues[port * CLASSES + CLASSES - 1]
                if not queue.cells:
                    empty += 1

    return sent / cycles, empty


def main():
    parser = argparse.ArgumentParser(description="One active class per port, single-cell packets, through the model.")
    parser.add_argument("--cycles", type=int, default=100000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    for order in ("random", "port"):
        for delay in (2, 3):
            rate, empty = run(order, delay, arguments.cycles, arguments.seed)
            print("%-6s arrivals, crossbar delay %d: %.4f cells per cycle over %d cycles, %d empty queue-cycles"
                  % (order, delay, rate, arguments.cycles, empty))
    return 0


if __name__ == "__main__":
    sys.exit(main())
