#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

sys.dont_write_bytecode = True
HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "tests", "scan_shift"))

import netlist  # noqa: E402

PARTITIONS = ("queue_tile", "retire_unit")
CASES = os.path.join(ROOT, "tests", "cases", "four_state")
SIM_SECONDS = 600


class Failure(Exception):
    pass


def run_tool(command, log, work):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=SIM_SECONDS, cwd=work)
    except subprocess.TimeoutExpired:
        raise Failure(f"{command[0]} ran past {SIM_SECONDS} s (see {log})")
    if result.returncode != 0:
        raise Failure(f"{command[0]} exited {result.returncode} (see {log})")


# RTL SOURCES
def rtl_sources(level, work, case):
    """The level's files from its design description, from a patched copy of rtl/ for a case."""
    with open(os.path.join(ROOT, "designs", f"{level}.json")) as handle:
        design = json.load(handle)
    base = ROOT
    if case:
        patch = os.path.join(CASES, f"{case}.patch")
        if not os.path.exists(patch):
            raise Failure(f"no case {patch}")
        base = os.path.join(work, "source")
        shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(base, "rtl"))
        with open(patch) as handle:
            result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", base], stdin=handle,
                                    capture_output=True, text=True)
        if result.returncode != 0:
            raise Failure(f"{patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    files = []
    for pattern in design["files"]:
        found = sorted(glob.glob(os.path.join(base, pattern)))
        if not found:
            raise Failure(f"no file matches {pattern}")
        files += found
    return [translate_window(path, work) if os.path.basename(path) == "sched_window.sv" else path for path in files]


def translate_window(path, work):
    """Icarus 13 aborts on the member selects of sched_window's unpacked tag array, so that one
    module is read by Yosys and written back as plain Verilog. proc keeps its registers and
    memories without an initial value; its if-else turns into multiplexers, which carry an
    unknown select as unknown where the RTL would take the else branch."""
    with open(os.path.join(os.path.dirname(path), "scheduler_top.sv")) as handle:
        match = re.search(r"parameter\s+int\s+WINDOW_DEPTH\s*=\s*(\d+)", handle.read())
    if not match:
        raise Failure("no WINDOW_DEPTH in scheduler_top.sv")
    depth = int(match.group(1))
    target = os.path.join(work, "sched_window.v")
    compare = os.path.join(os.path.dirname(path), "sched_compare.sv")
    script = (f"read_slang {path} {compare} --top sched_window -G WINDOW_DEPTH={depth}; "
              f"hierarchy -top sched_window; proc; flatten; opt_clean; write_verilog -noattr {target}")
    run_tool(["yosys", "-q", "-p", script], os.path.join(work, "yosys.log"), work)
    with open(target) as handle:
        text = handle.read()
    guard = (f"  parameter WINDOW_DEPTH = {depth};\n"
             f"  initial if (WINDOW_DEPTH != {depth}) $fatal(1, \"sched_window was translated for WINDOW_DEPTH {depth}\");\n")
    text, count = re.subn(r"(^module sched_window\([^;]*\);\n)", lambda m: m.group(1) + guard, text, count=1, flags=re.M)
    if count != 1:
        raise Failure(f"{target}: no module header")
    with open(target, "w") as handle:
        handle.write(text)
    return target


# NETLIST SOURCES
def gate_sources(level, work, top_file, partition_files):
    masters = netlist.kit_masters()
    for path in netlist.model_files(ROOT):
        masters.update(netlist.read_port_directions(path))
    modules = netlist.read_netlist(top_file)
    if level not in modules:
        raise Failure(f"{top_file} has no module {level}")
    for partition, path in partition_files.items():
        found = netlist.read_netlist(path)
        if partition not in found:
            raise Failure(f"{path} has no module {partition}")
        modules[partition] = found[partition]
    return netlist.netlist_sources(modules, level, top_file, partition_files, work, adapt_top=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--work", required=True, help="scratch folder for this run")
    parser.add_argument("--netlist", help="simulate this netlist instead of the RTL")
    parser.add_argument("--partition", action="append", default=[], metavar="NAME=PATH",
                        help="netlist of a partition at the top (default build/NAME/final.v)")
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--case", help="run on a copy of the RTL with tests/cases/four_state/CASE.patch applied")
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(work)
    source = f"netlist {args.netlist}" if args.netlist else "RTL" + (f" with case {args.case}" if args.case else "")
    print(f"four-state check of {args.level} on the {source}")
    try:
        status = run(args, work)
    except (Failure, netlist.NetlistError, OSError) as error:
        print(f"MISS error: {error}")
        print(f"FOUR-STATE FAIL {args.level}: the check did not run")
        status = 2
    sys.exit(status)


def run(args, work):
    level = args.level
    bench = os.path.join(HERE, f"{level}_tb.sv")
    if not os.path.exists(bench):
        raise Failure(f"no bench {bench}")
    sources = netlist.kit_copy(work) + netlist.model_files(ROOT)
    if args.netlist:
        if args.case:
            raise Failure("cases patch the RTL, not a netlist")
        partition_files = {}
        if level == "scheduler_top":
            given = dict(item.split("=", 1) for item in args.partition)
            partition_files = {p: given.get(p, os.path.join(args.build, p, "final.v")) for p in PARTITIONS}
        for path in [args.netlist] + list(partition_files.values()):
            if not os.path.exists(path):
                raise Failure(f"{path} not found")
        sources += gate_sources(level, work, args.netlist, partition_files)
    else:
        sources += rtl_sources(level, work, args.case)
    sources.append(bench)

    binary = os.path.join(work, "four_state.vvp")
    compile_command = ["iverilog", "-g2012", "-gsupported-assertions", "-o", binary,
                       "-s", f"four_state_{level}_tb"] + sources
    run_command = ["vvp", "-n", binary]
    with open(os.path.join(work, "commands.txt"), "w") as handle:
        handle.write(" ".join(compile_command) + "\n" + " ".join(run_command) + "\n")
    run_tool(compile_command, os.path.join(work, "compile.log"), work)
    log = os.path.join(work, "run.log")
    run_tool(run_command, log, work)

    with open(log) as handle:
        lines = [line.rstrip() for line in handle]
    for line in lines:
        if line.startswith(("MISS", "FOUR-STATE", "read register", "start:")):
            print(line)
    problems = [line for line in lines if re.search(r"assert|error|fatal", line, re.I)]
    for line in problems[:3]:
        print(f"MISS simulation: {line}")
    if len(problems) > 3:
        print(f"MISS simulation: and {len(problems) - 3} more error lines (see {log})")
    passed = any(line.startswith(f"FOUR-STATE PASS {level}") for line in lines)
    failed = any(line.startswith("FOUR-STATE FAIL") for line in lines)
    if passed and not failed and not problems:
        return 0
    if not passed and not failed:
        print(f"FOUR-STATE FAIL {level}: the bench did not finish (see {log})")
    return 1


if __name__ == "__main__":
    main()
