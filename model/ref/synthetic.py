#!/usr/bin/env python3
import argparse
import collections
import os
import random
import sys

sys.dont_write_bytecode = True

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from scheduler_model import CLUSTERS, MASK120, SchedulerModel  # noqa: E402
from trace_parser import format_event  # noqa: E402


def result_of(bits):
    return (bits * 0x9E3779B97F4A7C15) & ((1 << 64) - 1)


class Scenario:
    """Stimulus for one synthetic run; every field can be changed by the caller."""

    def __init__(self, seed=1, descriptors=300):
        self.seed = seed
        self.descriptors = descriptors
        self.mask = 0xFFFF
        self.threshold = 8
        self.ingress_rate = 1.0
        self.start = 5
        self.zero_weight = 0.0
        self.latency = (8, 40)
        self.held_clusters = {}          # cluster -> (first cycle, last cycle) with ready low
        self.ready_rate = 1.0
        self.wb_low = None               # (first cycle, last cycle)
        self.drain = 600
        self.config_changes = []         # (cycle in force in the core, mask, threshold)
        self.config_lag = 20             # cycles from landing to the CFG record


def weights(rng, scenario):
    if rng.random() < scenario.zero_weight:
        return 0
    counts = [rng.choice((0, 0, 0, rng.randrange(256))) for _ in range(8)]
    return sum(c << (8 * k) for k, c in enumerate(counts))


def generate(scenario, constants=None):
    rng = random.Random(scenario.seed)
    model = SchedulerModel(scenario.mask, scenario.threshold, constants)
    lines = [format_event("CFG", 0, (scenario.mask, scenario.threshold))]
    offered = 0
    pending_ingress = None
    cluster_fifo = [collections.deque() for _ in range(CLUSTERS)]
    last_rdy = None
    cycle = 0
    idle = 0

    while True:
        model.begin(cycle)
        for when, mask, threshold in scenario.config_changes:
            if when == cycle:
                model.mask, model.threshold = mask, threshold
            if when + scenario.config_lag == cycle:
                lines.append(format_event("CFG", cycle, (mask, threshold)))

        # port inputs of this cycle
        ready = 0
        for c in range(CLUSTERS):
            held = scenario.held_clusters.get(c)
            if held and held[0] <= cycle <= held[1]:
                continue
            if rng.random() < scenario.ready_rate:
                ready |= 1 << c
        cmpl_valid = 0
        for c in range(CLUSTERS):
            if cluster_fifo[c] and cluster_fifo[c][0][0] <= cycle:
                cmpl_valid |= 1 << c
        wb_ready = 0 if scenario.wb_low and scenario.wb_low[0] <= cycle <= scenario.wb_low[1] else 1
        if (ready, cmpl_valid, wb_ready) != last_rdy:
            lines.append(format_event("RDY", cycle, (ready, cmpl_valid, wb_ready)))
            last_rdy = (ready, cmpl_valid, wb_ready)

        # ingress
        if pending_ingress is None and offered < scenario.descriptors and cycle >= scenario.start:
            if rng.random() < scenario.ingress_rate:
                payload = (offered << 64) | weights(rng, scenario)
                pending_ingress = payload | (rng.randrange(256) << 120)
                offered += 1
        accepted = None
        if pending_ingress is not None and model.ing_ready:
            accepted = pending_ingress
            pending_ingress = None
            lines.append(format_event("ING", cycle, (accepted,)))

        # dispatch
        takes = {}
        for c, desc in enumerate(model.dispatch_heads()):
            if desc is not None and (ready >> c) & 1:
                takes[c] = desc
                lines.append(format_event("DSP", cycle, (c, desc.issued_bits)))
                due = cycle + rng.randint(*scenario.latency)
                data = (desc.seq << 64) | result_of(desc.issued_bits & MASK120)
                cluster_fifo[c].append((due, data))

        # completions
        completions = []
        for c in range(CLUSTERS):
            if (cmpl_valid >> c) & 1 and model.cmpl_ready[c]:
                due, data = cluster_fifo[c].popleft()
                completions.append((c, data))
                lines.append(format_event("CMP", cycle, (c, data)))

        # writeback
        if wb_ready:
            for lane, (seq, data) in enumerate(model.writeback_lanes()):
                lines.append(format_event("WB", cycle, (lane, seq, data)))

        model.finish(accepted, takes, completions, wb_ready)

        busy = offered < scenario.descriptors or model.retired < len(model.descriptors)
        idle = 0 if busy else idle + 1
        if idle > 5 or cycle > 50 * scenario.descriptors + scenario.drain:
            break
        cycle += 1
    return lines, model


def main():
    parser = argparse.ArgumentParser(prog="synthetic.py")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--descriptors", type=int, default=300)
    parser.add_argument("--threshold", type=int, default=8)
    parser.add_argument("--mask", type=lambda v: int(v, 16), default=0xFFFF)
    parser.add_argument("--hold", metavar="C,C:LAST",
                        help="hold dispatch ready low on these clusters up to cycle LAST")
    args = parser.parse_args()
    scenario = Scenario(args.seed, args.descriptors)
    scenario.threshold = args.threshold
    scenario.mask = args.mask
    if args.hold:
        clusters, _, last = args.hold.partition(":")
        scenario.held_clusters = {int(c): (0, int(last)) for c in clusters.split(",")}
    lines, _ = generate(scenario)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
