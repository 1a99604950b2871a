#!/usr/bin/env python3
import glob
import io
import os
import random
import sys

sys.dont_write_bytecode = True
import unittest
from contextlib import redirect_stdout

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import compare  # noqa: E402
from scheduler_model import BUFFER_ENTRIES, CLUSTERS, SchedulerModel  # noqa: E402
from synthetic import Scenario, generate  # noqa: E402
from trace_parser import parse_line  # noqa: E402

CASES = os.path.join(HERE, "..", "..", "tests", "cases", "trace")


def judge(lines, **options):
    events = [parse_line(line, number) for number, line in enumerate(lines, 1) if line.startswith("TR ")]
    comparison = compare.Comparison(events, **options)
    return comparison.run(), comparison


def scenarios():
    workload = Scenario(11, 400)

    zero = Scenario(12, 300)
    zero.zero_weight = 1.0
    zero.latency = (16, 16)

    steal = Scenario(13, 400)
    steal.held_clusters = {c: (0, 450 if c < 8 else 800) for c in range(16)}

    steal_low = Scenario(14, 300)
    steal_low.threshold = 2
    steal_low.held_clusters = {c: (0, 350 if c % 3 else 700) for c in range(16)}

    one_cluster = Scenario(15, 200)
    one_cluster.mask = 0x0001
    one_cluster.held_clusters = {0: (0, 350)}

    credits = Scenario(16, 700)
    credits.wb_low = (40, 500)

    stalls = Scenario(17, 400)
    stalls.ready_rate = 0.3
    stalls.ingress_rate = 0.8

    mask_change = Scenario(18, 400)
    mask_change.config_changes = [(150, 0x00FF, 8), (300, 0xFF0F, 3)]
    return {
        "workload": workload, "zero": zero, "steal": steal, "steal_low": steal_low,
        "one_cluster": one_cluster, "credits": credits, "stalls": stalls, "mask_change": mask_change,
    }


class GeneratedTraces(unittest.TestCase):
    """The model's own traces must pass, and each damaged copy must fail."""

    @classmethod
    def setUpClass(cls):
        cls.traces = {}
        for name, scenario in scenarios().items():
            lines, model = generate(scenario)
            cls.traces[name] = (lines, model)

    def test_own_traces_pass(self):
        for name, (lines, model) in self.traces.items():
            with self.subTest(name=name):
                ok, comparison = judge(lines)
                self.assertTrue(ok, f"{name}: {comparison.mismatches[:3]}")
                self.assertEqual(comparison.descriptors, len(model.descriptors))

    def test_landing_is_found(self):
        ok, comparison = judge(self.traces["mask_change"][0])
        self.assertEqual([latest - landing for landing, latest in comparison.landings], [20, 20])

    def test_scenarios_reach_their_cases(self):
        self.assertGreater(self.traces["steal"][1].grants, 10)
        self.assertGreater(self.traces["steal_low"][1].grants, 0)
        self.assertEqual(self.traces["steal_low"][1].refusals, 0)
        self.assertEqual(self.traces["workload"][1].grants, 0)
        lines = self.traces["one_cluster"][0]
        self.assertTrue(all(line.split()[3] == "0" for line in lines if line.startswith("TR DSP")))

    def damaged(self, name, change, seed=1):
        lines = list(self.traces[name][0])
        rng = random.Random(seed)
        return change(lines, rng)

    def expect_failure(self, name, change, category=None):
        for seed in (1, 2, 3):
            lines = self.damaged(name, change, seed)
            ok, comparison = judge(lines)
            self.assertFalse(ok, f"{name} seed {seed}: damage not found")
            if category:
                self.assertIn(category, comparison.counts)

    def pick(self, lines, rng, kind):
        spots = [i for i, line in enumerate(lines) if line.split()[1] == kind]
        return rng.choice(spots[len(spots) // 4:])

    def test_wrong_cluster(self):
        def change(lines, rng):
            i = self.pick(lines, rng, "DSP")
            w = lines[i].split()
            w[3] = str((int(w[3]) + 5) % 16)
            lines[i] = " ".join(w)
            return lines
        for name in ("workload", "steal", "zero"):
            self.expect_failure(name, change)

    def test_wrong_sequence(self):
        def change(lines, rng):
            i = self.pick(lines, rng, "DSP")
            w = lines[i].split()
            bits = int(w[4], 16) ^ (1 << 121)
            w[4] = f"{bits:032x}"
            lines[i] = " ".join(w)
            return lines
        self.expect_failure("workload", change, "sequence")

    def test_lost_dispatch(self):
        def change(lines, rng):
            del lines[self.pick(lines, rng, "DSP")]
            return lines
        self.expect_failure("stalls", change, "dispatch")

    def test_double_dispatch(self):
        def change(lines, rng):
            i = self.pick(lines, rng, "DSP")
            w = lines[i].split()
            w[2] = str(int(w[2]) + 30)
            w[3] = str((int(w[3]) + 1) % 16)
            lines.append(" ".join(w))
            return lines
        self.expect_failure("steal", change, "dispatch")

    def test_changed_payload(self):
        def change(lines, rng):
            i = self.pick(lines, rng, "DSP")
            w = lines[i].split()
            w[4] = f"{int(w[4], 16) ^ (1 << 90):032x}"
            lines[i] = " ".join(w)
            return lines
        self.expect_failure("workload", change, "dispatch")

    def test_late_dispatch(self):
        def change(lines, rng):
            i = self.pick(lines, rng, "DSP")
            w = lines[i].split()
            w[2] = str(int(w[2]) + 1)
            lines[i] = " ".join(w)
            return lines
        self.expect_failure("workload", change, "timing")

    def test_retire_out_of_order(self):
        def change(lines, rng):
            spots = [i for i, line in enumerate(lines) if line.startswith("TR WB")]
            i = rng.choice(spots[10:-10])
            a, b = lines[i].split(), lines[i + 1].split()
            a[4], b[4] = b[4], a[4]
            a[5], b[5] = b[5], a[5]
            lines[i], lines[i + 1] = " ".join(a), " ".join(b)
            return lines
        self.expect_failure("credits", change, "retire")

    def test_retire_wrong_result(self):
        def change(lines, rng):
            i = self.pick(lines, rng, "WB")
            w = lines[i].split()
            w[5] = f"{int(w[5], 16) ^ 1:016x}"
            lines[i] = " ".join(w)
            return lines
        self.expect_failure("workload", change, "retire")

    def test_late_writeback(self):
        def change(lines, rng):
            i = self.pick(lines, rng, "WB")
            cycle = lines[i].split()[2]
            for k, line in enumerate(lines):
                w = line.split()
                if w[1] == "WB" and w[2] == cycle:
                    w[2] = str(int(cycle) + 1)
                    lines[k] = " ".join(w)
            return lines
        self.expect_failure("workload", change, "writeback")

    def test_completion_while_idle(self):
        def change(lines, rng):
            c = rng.randrange(CLUSTERS)
            lines.insert(3, f"TR CMP 2 {c} 00{rng.randrange(1 << 64):016x}")
            return lines
        self.expect_failure("workload", change, "completion")

    def test_masked_cluster(self):
        def change(lines, rng):
            config = [i for i, line in enumerate(lines) if line.startswith("TR CFG")][1]
            spots = [i for i in range(config + 40, len(lines)) if lines[i].startswith("TR DSP")]
            i = spots[0]
            w = lines[i].split()
            w[3] = "12"
            lines[i] = " ".join(w)
            return lines
        self.expect_failure("mask_change", change, "mask")

    def test_other_timing_assumption_fails(self):
        lines = self.traces["workload"][0]
        events = [parse_line(line, number) for number, line in enumerate(lines, 1)]
        comparison = compare.Comparison(events, constants={"WEIGHT_STAGE": 0})
        self.assertFalse(comparison.run())


class StealFloor(unittest.TestCase):
    """At THRESHOLD 1 a queue of one entry, which its tile would refuse, is never a victim."""

    VICTIM = 12
    THIEF = 3
    IDLE_LATENCY = 8

    def run_cycles(self, model, count, offers, ready):
        taken = []
        for _ in range(count):
            model.begin(model.cycle + 1)
            accepted = offers.pop(0) if offers and model.ing_ready else None
            takes = {c: desc for c, desc in enumerate(model.dispatch_heads()) if desc is not None and (ready >> c) & 1}
            taken += [(c, desc) for c, desc in takes.items()]
            model.finish(accepted, takes, [], 1)
        return taken

    def test_idle_thief_takes_issues(self):
        model = SchedulerModel(mask=1 << self.VICTIM, threshold=1)
        self.run_cycles(model, 40, [(k << 64) | 1 for k in range(BUFFER_ENTRIES + 1)], 0)
        self.assertEqual(model.entries[self.VICTIM], 1)

        # no steal from the last queued entry
        model.mask = 1 << self.THIEF
        taken = self.run_cycles(model, 100, [], 1 << self.THIEF)
        self.assertEqual(taken, [])
        self.assertEqual(model.entries[self.VICTIM], 1)
        self.assertEqual((model.grants, model.refusals), (0, 0))

        offers = [(k << 64) | 1 for k in range(10, 18)]
        taken = self.run_cycles(model, 40, offers, 1 << self.THIEF)
        self.assertEqual(len(taken), 8)
        for c, desc in taken:
            self.assertEqual(c, self.THIEF)
            self.assertLessEqual(desc.dispatch_cycle - desc.accept_cycle, self.IDLE_LATENCY)
        self.assertEqual((model.grants, model.refusals), (0, 0))

    def test_held_victim_keeps_floor_and_reads(self):
        """A held victim with a full buffer gives up its queue down to the
        floor and the three reads that its takes could still allow."""
        for threshold in (1, 2, 3):
            with self.subTest(threshold=threshold):
                floor = max(threshold, 2)
                model = SchedulerModel(mask=1 << self.VICTIM, threshold=threshold)
                self.run_cycles(model, 60, [(k << 64) | 1 for k in range(BUFFER_ENTRIES + floor + 6)], 0)
                model.mask = 1 << self.THIEF
                taken = self.run_cycles(model, 150, [], 1 << self.THIEF)
                self.assertEqual(len(taken), 4)
                self.assertEqual(model.entries[self.VICTIM], floor + 2)
                self.assertEqual(model.refusals, 0)


class FullRate(unittest.TestCase):
    """Four clusters of one tile that take in every cycle are never victims,
    so a burst from idle keeps one issue per cycle."""

    BURST = 200
    IDLE_LATENCY = 8

    def test_burst_from_idle(self):
        for threshold in (1, 2, 3):
            with self.subTest(threshold=threshold):
                scenario = Scenario(19, self.BURST)
                scenario.mask = 0x000F
                scenario.threshold = threshold
                scenario.latency = (2, 20)
                lines, model = generate(scenario)
                self.assertEqual((model.grants, model.refusals), (0, 0))

                first = min(int(line.split()[2]) for line in lines if line.startswith("TR ING"))
                last = max(int(line.split()[2]) for line in lines if line.startswith("TR DSP"))
                self.assertEqual(last - first, self.BURST - 1 + self.IDLE_LATENCY)
                ok, comparison = judge(lines)
                self.assertTrue(ok, comparison.mismatches[:3])


class CommandLine(unittest.TestCase):
    def run_command(self, *args):
        output = io.StringIO()
        with redirect_stdout(output):
            status = compare.main(list(args))
        return status, output.getvalue()

    def test_missing_trace_fails(self):
        status, text = self.run_command(os.path.join(CASES, "no_such_file.trace"))
        self.assertEqual(status, 2)

    def test_trace_without_records_fails(self):
        path = os.path.join(CASES, "empty.log")
        status, text = self.run_command(path)
        self.assertEqual(status, 2)

    def test_cases(self):
        names = sorted(glob.glob(os.path.join(CASES, "*.trace")))
        self.assertTrue(names, "no trace cases found")
        for path in names:
            with open(path) as handle:
                expect = handle.readline().split()
            with self.subTest(case=os.path.basename(path)):
                status, text = self.run_command(path)
                self.assertEqual(expect[:2], ["#", "expect"])
                if expect[2] == "pass":
                    self.assertEqual(status, 0, text)
                    self.assertIn(" 0 mismatches", text)
                else:
                    self.assertEqual(status, 1, text)
                    self.assertIn(f"first mismatch ({expect[2]})", text)


if __name__ == "__main__":
    unittest.main(verbosity=2)
