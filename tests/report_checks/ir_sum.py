#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys

RAILS = ("VDD", "VSS")
LIMIT_PCT = 3.0

# signoff writes each rail's item as "1.2345 % (at most 5), 6.78 mV at INSTANCE (x, y)".
DROP_TEXT = re.compile(r"^(\S+) % \(at most \S+\)")


class Miss(Exception):
    pass


def level_report(name, path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise Miss(f"{name}: cannot read {path}: {error}")
    if report.get("top") != name:
        raise Miss(f"{path} is the report of {report.get('top')!r}, not of {name}")
    return report


def number(value, what):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise Miss(f"{what} is not a number: {value!r}")
    return float(value)


def rail_drops(name, path, report):
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        raise Miss(f"{name}: {path} has no figure ir_drop_pct")
    figure = number(figure, f"{name}: ir_drop_pct")
    print(f"{name} ir_drop_pct {figure:.4f}")

    items = {item.get("name"): item for item in report.get("checks", {}).get("ir", {}).get("items", [])}
    drops = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            raise Miss(f"{name}: {path} has no item drop/{rail} in the check ir")
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            raise Miss(f"{name}: cannot read the drop of {rail} from {item.get('text')!r}")
        try:
            drops[rail] = number(float(match[1]), f"{name}: drop of {rail}")
        except ValueError:
            raise Miss(f"{name}: cannot read the drop of {rail} from {item.get('text')!r}")
        print(f"{name} {rail} ir_drop_pct {drops[rail]:.4f}")
    return drops


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the top plus the worst partition, per rail.")
    parser.add_argument("--top", default="scheduler_top", help="NAME or NAME=REPORT")
    parser.add_argument("--partition", action="append", help="NAME or NAME=REPORT, once for each partition")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    levels = [args.top] + (args.partition or ["queue_tile", "retire_unit"])
    drops = {}
    try:
        for index, level in enumerate(levels):
            name, _, path = level.partition("=")
            path = path or f"build/signoff/{name}/report.json"
            report = level_report(name, path)
            # The top's drop counts the partitions' current only when its run's check levels passed,
            # that is when each partition's own run had passed before it. A top run beside its
            # partitions' runs read 0.84% without them, against 8.89% with them (release 1.0).
            if index == 0:
                status = report.get("checks", {}).get("levels", {}).get("status")
                if status != "pass":
                    raise Miss(f"{name}: the check levels of {path} is {status!r}, not 'pass', so its drop "
                               f"leaves out the partitions' power")
            drops[name] = rail_drops(name, path, report)
    except Miss as miss:
        print(f"ir_sum: FAIL: {miss}")
        return 1

    top, *partitions = [level.partition("=")[0] for level in levels]
    misses = 0
    for rail in RAILS:
        worst = max(partitions, key=lambda name: drops[name][rail])
        total = drops[top][rail] + drops[worst][rail]
        verdict = "pass" if total <= args.limit else "FAIL"
        print(f"{rail} ir_sum_pct {total:.4f} = {top} {drops[top][rail]:.4f} + {worst} {drops[worst][rail]:.4f} "
              f"(at most {args.limit:g}) {verdict}")
        misses += verdict != "pass"
    print(f"ir_sum: {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
