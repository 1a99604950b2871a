#!/usr/bin/env python3
import argparse
import collections
import copy
import os
import sys

sys.dont_write_bytecode = True

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import scheduler_model as model_module  # noqa: E402
from scheduler_model import (CLUSTERS, CREDITS, MASK120, RESET_MASK, RESET_THRESHOLD,  # noqa: E402
                             ModelError, SchedulerModel)
from trace_parser import TraceError, read_trace  # noqa: E402


class Comparison:
    def __init__(self, events, constants=None, allow_open=False):
        self.events = events
        self.constants = constants or {}
        self.allow_open = allow_open
        self.mismatches = []
        self.counts = collections.Counter()
        self.notes = []
        self.model = None
        self.descriptors = 0

    def fail(self, category, cycle, text):
        self.counts[category] += 1
        self.mismatches.append((category, cycle, text))

    # CONFIGURATION

    def split_configuration(self):
        """Return the configuration in force from cycle 0 and the changes
        after it, each as (earliest landing, latest landing, (mask, threshold),
        usual distance of the landing from its record or None)."""
        configs = [e for e in self.events if e.kind == "CFG"]
        ingress = [e.cycle for e in self.events if e.kind == "ING"]
        dispatch = [e.cycle for e in self.events if e.kind == "DSP"]
        first_ingress = min(ingress) if ingress else 0
        constants = dict(model_module.globals_constants(), **self.constants)
        lag = constants["CONFIG_RECORD_LAG"]
        usual = constants["CONFIG_RECORD_USUAL_LAG"]
        changes = []
        early = [e for e in configs if e.cycle <= first_ingress]
        if early:
            start = early[-1].fields
        else:
            # The core runs with mask 0 until the first transfer after reset
            # lands, at the latest before the first dispatch.
            start = (0, RESET_THRESHOLD)
            latest = min(dispatch) if dispatch else first_ingress
            changes.append((0, latest, (RESET_MASK, RESET_THRESHOLD), None))
        current = changes[-1][2] if changes else start
        for event in configs:
            if event.cycle <= first_ingress:
                continue
            if event.fields != current:
                changes.append((max(0, event.cycle - lag), event.cycle, event.fields, usual))
                current = event.fields
        return start, changes

    # TRACE ALONE

    def check_trace(self):
        """Rules that hold whatever the cycle timing: each descriptor
        dispatched once, sequences in issue order, retire in order."""
        accepted = collections.Counter()
        dispatched = collections.Counter()
        seqs = collections.Counter()
        # Per sequence, the dispatched instances still waiting for writeback,
        # each [cluster, result]. A sequence can be issued again once its
        # completion is in, because it may then have left the reorder buffer
        # and be held only in the output stage.
        instances = collections.defaultdict(collections.deque)
        next_retire = 0
        mask_in_force = [(e.cycle, e.fields[0]) for e in self.events if e.kind == "CFG"]
        accept_cycle = collections.defaultdict(collections.deque)
        lag = dict(model_module.globals_constants(), **self.constants)["CONFIG_RECORD_LAG"]
        wb_cycle_lanes = collections.defaultdict(list)

        for event in self.events:
            n = event.cycle
            if event.kind == "ING":
                payload = event.fields[0] & MASK120
                accepted[payload] += 1
                accept_cycle[payload].append(n)
            elif event.kind == "DSP":
                cluster, bits = event.fields
                payload = bits & MASK120
                seq = bits >> 120
                if cluster >= CLUSTERS:
                    self.fail("dispatch", n, f"dispatch on cluster {cluster}")
                    continue
                dispatched[payload] += 1
                if dispatched[payload] > accepted[payload]:
                    self.fail("dispatch", n, f"cluster {cluster} dispatched {bits:032x}, which was not accepted or was dispatched before")
                    continue
                seqs[seq] += 1
                if any(result is None for _, result in instances[seq]):
                    self.fail("sequence", n, f"sequence {seq:02x} dispatched again before its completion")
                instances[seq].append([cluster, None])
                if sum(1 for q in instances.values() for _, r in q if r is None) > CREDITS:
                    self.fail("credit", n, "more than 256 sequences outstanding")
                # Mask rule: a descriptor accepted after a configuration was
                # in force and dispatched before the next one was issued under it.
                start = accept_cycle[payload].popleft() if accept_cycle[payload] else None
                if start is not None:
                    in_force = [m for c, m in mask_in_force if c <= start]
                    later = [c for c, m in mask_in_force if start < c and c - lag <= n]
                    if in_force and not later and not (in_force[-1] >> cluster) & 1:
                        self.fail("mask", n, f"cluster {cluster} is masked ({in_force[-1]:04x}) but got {bits:032x}")
            elif event.kind == "CMP":
                cluster, data = event.fields
                seq = (data >> 64) & 0xFF
                waiting = [i for i in instances[seq] if i[1] is None]
                if waiting:
                    waiting[0][1] = data & ((1 << 64) - 1)
                    if waiting[0][0] != cluster:
                        self.notes.append(f"cycle {n}: completion of {seq:02x} came from cluster {cluster}, dispatched to {waiting[0][0]}")
            elif event.kind == "WB":
                lane, seq, data = event.fields
                wb_cycle_lanes[n].append(lane)
                oldest = instances[seq][0] if instances[seq] else None
                if seq != next_retire % 256:
                    self.fail("retire", n, f"writeback lane {lane} carries sequence {seq:02x}, expected {next_retire % 256:02x}")
                elif oldest is None or oldest[1] is None:
                    self.fail("retire", n, f"sequence {seq:02x} retired without an accepted completion")
                elif oldest[1] != data:
                    self.fail("retire", n, f"sequence {seq:02x} retired with {data:016x}, completion was {oldest[1]:016x}")
                next_retire += 1
                if oldest is not None:
                    instances[seq].popleft()

        for n, lanes in wb_cycle_lanes.items():
            if lanes != list(range(len(lanes))):
                self.fail("retire", n, f"writeback lanes {lanes} are not contiguous from lane 0")

        # sequences are dense in issue order
        total = sum(seqs.values())
        for seq in range(256):
            expected = total // 256 + (1 if seq < total % 256 else 0)
            if seqs[seq] != expected:
                self.fail("sequence", None, f"sequence {seq:02x} dispatched {seqs[seq]} times, issue order gives {expected}")
                break

        last = max((e.cycle for e in self.events), default=0)
        lost = sum((accepted - dispatched).values())
        if lost and not self.allow_open:
            self.fail("dispatch", last, f"{lost} accepted descriptors never dispatched")
        open_count = sum(len(q) for q in instances.values())
        if open_count and not self.allow_open:
            self.fail("retire", last, f"{open_count} dispatched sequences never retired (oldest {next_retire % 256:02x})")
        self.descriptors = sum(accepted.values())

    # MODEL

    def run_model(self):
        (mask, threshold), changes = self.split_configuration()
        by_cycle = collections.defaultdict(list)
        for event in self.events:
            by_cycle[event.cycle].append(event)
        last = max(by_cycle) if by_cycle else -1
        replay = Replay(SchedulerModel(mask, threshold, self.constants), by_cycle)
        self.landings = []

        # A configuration lands in the core some cycles before its record.
        # Each landing cycle allowed by the record is tried on a copy of the
        # model, up to the earliest landing of the next record, and the one
        # that agrees best with the trace is kept. A change that is not yet
        # visible, such as a threshold raised while no steal is due, leaves
        # several landings in agreement, and the wrong one moves the steal
        # rotation unseen. The landings are therefore tried nearest the usual
        # distance from the record first.
        cycle = 0
        for index, (earliest, latest, fields, usual) in enumerate(changes):
            first = max(cycle, earliest)
            replay.run(cycle, first)
            horizon = changes[index + 1][0] if index + 1 < len(changes) else last + 1
            horizon = max(horizon, latest + 1)
            order = list(range(first, latest + 1))
            if usual is not None:
                order.sort(key=lambda landing: (abs(latest - landing - usual), latest - landing))
            best = None
            for landing in order:
                trial = copy.deepcopy(replay)
                trial.landing = (landing, fields)
                trial.run(first, horizon)
                # Keep the landing that agrees with the trace the longest
                if best is None or trial.agreement() > best.agreement():
                    best = trial
                if not best.mismatches:
                    break
            replay = best
            self.landings.append((replay.landing[0], latest))
            cycle = horizon
        replay.run(cycle, last + 1)

        self.model = replay.model
        for mismatch in replay.mismatches:
            self.fail(*mismatch)
        for landing, latest in self.landings:
            self.notes.append(f"configuration lands in cycle {landing}, {latest - landing} cycles before its record or first use")

    def run(self):
        self.check_trace()
        self.run_model()
        self.mismatches.sort(key=lambda m: (m[1] if m[1] is not None else 1 << 60))
        return not self.mismatches


class Replay:
    """Drives the model with the port inputs of a trace, one cycle at a time,
    and collects where its outputs differ."""

    def __init__(self, model, by_cycle):
        self.model = model
        self.by_cycle = by_cycle
        self.by_payload = collections.defaultdict(list)
        self.ready = 0
        self.wb_ready = 0
        self.early = set()
        self.mismatches = []
        self.landing = None

    def __deepcopy__(self, memo):
        # The trace itself is shared, everything else is copied
        memo[id(self.by_cycle)] = self.by_cycle
        twin = Replay.__new__(Replay)
        for name, value in self.__dict__.items():
            setattr(twin, name, copy.deepcopy(value, memo))
        return twin

    def fail(self, category, cycle, text):
        self.mismatches.append((category, cycle, text))

    def agreement(self):
        if not self.mismatches:
            return (1 << 60, 0)
        return (min(m[1] for m in self.mismatches), -len(self.mismatches))

    def run(self, first, end):
        for n in range(first, end):
            if self.step(n) is False:
                break

    def find(self, bits):
        options = [d for d in self.by_payload.get(bits & MASK120, []) if d.dispatch_cycle is None]
        for desc in options:
            if desc.seq == bits >> 120:
                return desc
        return options[0] if options else None

    def step(self, n):
        model = self.model
        try:
            model.begin(n)
        except ModelError as error:
            self.fail("model", n, str(error))
            return False
        events = self.by_cycle.get(n, [])
        for event in events:
            if event.kind == "RDY":
                self.ready, _, self.wb_ready = event.fields
        if self.landing is not None and self.landing[0] == n:
            model.mask, model.threshold = self.landing[1]

        # ingress
        accepted = None
        for event in events:
            if event.kind != "ING":
                continue
            if accepted is not None:
                self.fail("ingress", n, "two ingress handshakes in one cycle")
                continue
            if not model.ing_ready:
                self.fail("ingress", n, "ingress handshake while the model holds ing_ready low")
            accepted = event.fields[0]

        # dispatch
        heads = model.dispatch_heads()
        takes = {}
        for event in events:
            if event.kind != "DSP":
                continue
            cluster, bits = event.fields
            desc = self.find(bits)
            if desc is None or cluster >= CLUSTERS:
                continue
            takes[cluster] = desc
            seq = bits >> 120
            if desc.seq is None:
                self.fail("sequence", n, f"cluster {cluster} dispatched {bits:032x} before the model issued it")
            elif desc.seq != seq:
                self.fail("sequence", n, f"{bits:032x} on cluster {cluster} carries sequence {seq:02x}, model issued it as {desc.seq:02x}")
            elif desc.cluster != cluster:
                how = f"stolen by {desc.stolen_by}" if desc.stolen_by is not None else "issued"
                self.fail("cluster", n, f"sequence {seq:02x} dispatched on cluster {cluster}, model {how} to cluster "
                          f"{desc.cluster} (issued to {desc.issued_to} at cycle {desc.issue_cycle})")
            elif heads[cluster] is not desc:
                self.fail("timing", n, f"sequence {seq:02x} dispatched on cluster {cluster}, model does not offer it in this cycle")
        for cluster in range(CLUSTERS):
            desc = heads[cluster]
            if desc is None or not (self.ready >> cluster) & 1 or cluster in takes:
                continue
            # Count a descriptor that the model offers too early only once
            if desc.ident not in self.early:
                self.early.add(desc.ident)
                self.fail("timing", n, f"model dispatches sequence {desc.seq:02x} on cluster {cluster}, trace does not")

        # completions and writeback
        completions = []
        for event in events:
            if event.kind == "CMP" and event.fields[0] < CLUSTERS:
                cluster, data = event.fields
                if not model.cmpl_ready[cluster]:
                    self.fail("completion", n, f"cluster {cluster} completion taken while the model holds cmpl_ready low")
                completions.append((cluster, data))
        lanes = model.writeback_lanes()
        observed = [(e.fields[1], e.fields[2]) for e in events if e.kind == "WB"]
        if (self.wb_ready and lanes != observed) or (not self.wb_ready and observed):
            seqs = " ".join(f"{seq:02x}" for seq, _ in (lanes if self.wb_ready else []))
            shown = " ".join(f"{seq:02x}" for seq, _ in observed)
            self.fail("writeback", n, f"writeback carries [{shown}], model offers [{seqs}]")

        try:
            model.finish(accepted, takes, completions, self.wb_ready)
        except ModelError as error:
            self.fail("model", n, str(error))
            return False
        if accepted is not None:
            self.by_payload[accepted & MASK120].append(model.descriptors[-1])
        return True


def parse_settings(pairs):
    constants = {}
    known = model_module.globals_constants()
    for pair in pairs or []:
        name, _, value = pair.partition("=")
        if name not in known:
            raise SystemExit(f"compare: unknown constant {name} (known: {', '.join(sorted(known))})")
        constants[name] = int(value, 0)
    return constants


def main(argv=None):
    parser = argparse.ArgumentParser(prog="compare.py")
    parser.add_argument("trace")
    parser.add_argument("--set", action="append", metavar="NAME=VALUE",
                        help="override a timing assumption of the model")
    parser.add_argument("--allow-open", action="store_true",
                        help="do not count descriptors still in flight when the trace ends")
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args(argv)

    try:
        events = read_trace(args.trace)
    except (OSError, TraceError) as error:
        print(f"compare: {error}")
        return 2
    if not any(e.kind == "ING" for e in events):
        print(f"compare: {args.trace} holds no ingress records, nothing to compare")
        return 2

    comparison = Comparison(events, parse_settings(args.set), args.allow_open)
    ok = comparison.run()
    if comparison.mismatches:
        category, cycle, text = comparison.mismatches[0]
        where = f"cycle {cycle}" if cycle is not None else "end"
        print(f"first mismatch ({category}) at {where}: {text}")
    if args.verbose:
        for category, cycle, text in comparison.mismatches[1:20]:
            print(f"  ({category}) cycle {cycle}: {text}")
        for note in comparison.notes[:20]:
            print(f"note: {note}")
    if not args.verbose:
        for note in comparison.notes[:1]:
            print(f"note: {note}")
    counts = ", ".join(f"{k} {v}" for k, v in sorted(comparison.counts.items()))
    model = comparison.model
    print(f"model: {comparison.descriptors} descriptors, {len(comparison.mismatches)} mismatches"
          + (f" ({counts})" if counts else "")
          + f", {model.grants} steals granted, {model.refusals} refused")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())

