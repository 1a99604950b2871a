#!/usr/bin/env python3
import argparse
import functools
import json
import os
import random
import re
import shutil
import subprocess
import sys

sys.dont_write_bytecode = True
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(HERE))
PARTITIONS = ("queue_tile", "retire_unit")
SIM_SECONDS = 900

SCAN_FLOP = re.compile(r"^SDF[HL]x")
OTHER_SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL|ASYNC)")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^(INVx|INVxp|CKINVDCx)")
CLOCK_GATE = re.compile(r"^ICGx")

# First register of sync_2ff and reset_sync, as it shows in a flattened netlist's flop names
SYNC_REGISTER_NAME = "meta"
SYNC_REGISTER = re.compile(r"(?:^|\.)" + SYNC_REGISTER_NAME + r"(?:\Z|[\[$])")


class Report:
    def __init__(self, echo=True):
        self.echo = echo
        self.lines = []
        self.misses = []

    def say(self, text=""):
        if self.echo:
            print(text)
        self.lines.append(text)

    def miss(self, kind, text):
        self.misses.append(kind)
        self.say(f"MISS {kind}: {text}")


# FLOW SETTINGS
@functools.lru_cache(maxsize=None)
def flow_chains(level):
    """Scan chains of a level's configuration as {bit: clock}."""
    path = os.path.join(ROOT, "flow", level, "config.tcl")
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^set\s+scan_chains\s+\{(.*)\}\s*$", text, re.M)
    if not match:
        raise netlist.NetlistError(f"{path}: no scan_chains setting")
    chains = {}
    for clock, bits in re.findall(r"(\w+)\s+\{([\d\s]*)\}", match.group(1)):
        for bit in bits.split():
            chains[int(bit)] = clock
    return chains


class SettingError(Exception):
    pass


def braced_setting(path, name):
    """Text of the last `set NAME {...}` at the start of a line, as Tcl reads a braced word: verbatim,
    with only backslash-newline replaced by a space."""
    with open(path) as handle:
        text = handle.read()
    starts = list(re.finditer(r"^[ \t]*set[ \t]+" + re.escape(name) + r"[ \t]+", text, re.M))
    if not starts:
        raise SettingError(f"{path}: no {name} setting")
    position = starts[-1].end()
    if text[position:position + 1] != "{":
        raise SettingError(f"{path}: {name} is not a braced word")
    depth = 0
    word = []
    while position < len(text):
        char = text[position]
        if char == "\\" and text[position + 1:position + 2] == "\n":
            word.append(" ")
            position += 2
            while position < len(text) and text[position] in " \t":
                position += 1
            continue
        if char == "\\":
            word.append(text[position:position + 2])
            position += 2
            continue
        depth += {"{": 1, "}": -1}.get(char, 0)
        if depth == 0:
            break
        word.append(char)
        position += 1
    else:
        raise SettingError(f"{path}: {name} has no closing brace")
    if not re.match(r"[ \t]*(;|\n|$)", text[position + 1:]):
        raise SettingError(f"{path}: extra characters after the close-brace of {name}")
    return "".join(word)[1:]


# Tcl advanced regular expressions as Python ones, for the constructs that name patterns use. Anything
# else is refused rather than guessed, because the two dialects differ there.
TCL_ESCAPES = {"d": r"\d", "D": r"\D", "s": r"\s", "S": r"\S", "w": r"\w", "W": r"\W", "A": r"\A", "Z": r"\Z",
               "m": r"\b(?=\w)", "M": r"\b(?<=\w)", "y": r"\b", "Y": r"\B", "t": r"\t", "n": r"\n"}


def tcl_regexp(pattern):
    if pattern.startswith("***"):
        raise SettingError(f"directors are not read: {pattern}")
    out = []
    position = 0
    while position < len(pattern):
        char = pattern[position]
        if char == "\\":
            if position + 1 == len(pattern):
                raise SettingError(f"trailing backslash: {pattern}")
            escaped = pattern[position + 1]
            if escaped in TCL_ESCAPES:
                out.append(TCL_ESCAPES[escaped])
            elif escaped.isalnum():
                raise SettingError(f"escape \\{escaped} is not read: {pattern}")
            else:
                out.append(re.escape(escaped))
            position += 2
        elif char == "[":
            position = bracket(pattern, position, out)
        elif char == "{":
            bound = re.match(r"\{\d+(,\d*)?\}", pattern[position:])
            if not bound:
                raise SettingError(f"brace that is not a bound: {pattern}")
            out.append(bound.group())
            position += bound.end()
        elif char == "(" and pattern.startswith("(?", position):
            if not pattern.startswith(("(?:", "(?=", "(?!"), position):
                raise SettingError(f"group kind is not read: {pattern}")
            out.append(pattern[position:position + 3])
            position += 3
        elif char in "*+?" and pattern[position + 1:position + 2] == "+":
            raise SettingError(f"possessive quantifier: {pattern}")
        elif char == "$":
            out.append(r"\Z")
            position += 1
        elif char == "^":
            out.append(r"\A")
            position += 1
        elif char in ".|()*+?":
            out.append(char)
            position += 1
        else:
            out.append(re.escape(char))
            position += 1
    try:
        return re.compile("".join(out), re.S)
    except re.error as error:
        raise SettingError(f"{pattern}: {error}")


def bracket(pattern, position, out):
    """Bracket expression at position; returns the position after it."""
    end = position + 1
    items = ["["]
    if pattern[end:end + 1] == "^":
        items.append("^")
        end += 1
    first = True
    while True:
        if end >= len(pattern):
            raise SettingError(f"unclosed bracket: {pattern}")
        char = pattern[end]
        if char == "]" and not first:
            break
        if char == "[" and pattern[end + 1:end + 2] in (":", ".", "="):
            raise SettingError(f"character classes and collating elements are not read: {pattern}")
        if char == "\\":
            escaped = pattern[end + 1:end + 2]
            if escaped in "dswDSW" and escaped:
                items.append("\\" + escaped)
            elif escaped and not escaped.isalnum():
                items.append(re.escape(escaped))
            else:
                raise SettingError(f"escape \\{escaped} in brackets is not read: {pattern}")
            end += 2
        elif char == "-" and not first and pattern[end + 1:end + 2] != "]":
            items.append("-")
            end += 1
        else:
            items.append("\\" + char if char in "\\]^[-" else char)
            end += 1
        first = False
    out.append("".join(items) + "]")
    return end + 1


@functools.lru_cache(maxsize=None)
def sync_first_stage(level):
    """Name pattern of synchronizer first stages in a level's configuration: (Tcl text, Python pattern)."""
    path = os.path.join(ROOT, "flow", level, "config.tcl")
    text = braced_setting(path, "sync_first_stage")
    return text, tcl_regexp(text)


def database_name(name):
    """Name of a netlist instance as the flow's database holds it, and as the stitch matched it: the
    netlist writer drops the backslashes that the database puts before brackets, dividers and backslashes."""
    return re.sub(r"([\[\]/\\])", r"\\\1", name)


def stitch_lengths(build_dir):
    """Chain lengths that the flow printed when it stitched the level, or None without a log."""
    path = os.path.join(build_dir, "logs", "6_scan_stitch.log")
    if not os.path.exists(path):
        return None, path
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"scan chain (\d+): (\w+), (\d+) flops", line)
            if match:
                lengths[int(match.group(1))] = (match.group(2), int(match.group(3)))
    return lengths, path


# TRACING
class Tracer:
    def __init__(self, flat, marks=None):
        self.flat = flat
        self.marks = marks or {}   # net -> label, for partition scan outputs met on the way
        self.passed = []

    def classify(self, path):
        master = netlist.kit_name(self.flat.cells[path][0])
        for kind, pattern in (("scan", SCAN_FLOP), ("sequential", OTHER_SEQUENTIAL), ("buffer", BUFFER),
                              ("inverter", INVERTER), ("gate", CLOCK_GATE)):
            if pattern.match(master):
                return kind
        return "logic"

    def driver(self, net):
        drivers = self.flat.drivers.get(net, [])
        if net.startswith("'"):
            return ("constant", net[1:])
        if len(drivers) != 1:
            return ("undriven", None) if not drivers else ("multiple", drivers)
        return drivers[0]

    def through_buffers(self, net):
        """Source of a net through buffers and inverters, with the count of inversions."""
        inversions = 0
        for _ in range(10000):
            if net in self.marks:
                self.passed.append(self.marks[net])
            source = self.driver(net)
            if source[0] in ("port", "constant", "undriven", "multiple"):
                return source, inversions
            path, pin = source
            kind = self.classify(path)
            if kind not in ("buffer", "inverter"):
                return source, inversions
            inversions += kind == "inverter"
            net = self.flat.net(path, "A")
        raise netlist.NetlistError(f"buffer loop at {net}")

    def clock_root(self, path):
        """Port that clocks a cell, through buffers, inverters and clock gates, and the gates passed."""
        net = self.flat.net(path, "CLK")
        gates = []
        for _ in range(1000):
            if net is None:
                return "open", gates
            source, _ = self.through_buffers(net)
            if source[0] == "port":
                return source[1], gates
            if source[0] in ("constant", "undriven", "multiple"):
                return source[0], gates
            gate, _ = source
            if self.classify(gate) != "gate":
                return f"logic {gate}", gates
            gates.append(gate)
            net = self.flat.net(gate, "CLK")
        raise netlist.NetlistError(f"clock loop at {path}")

    def chain(self, port):
        """Flops from a scan output port back to its scan input: (input port, flops in shift
        order, inversions, problem or None)."""
        net = self.flat.find(port)
        flops = []
        seen = set()
        inversions = 0
        self.passed = []
        while True:
            source, inverted = self.through_buffers(net)
            inversions += inverted
            if source[0] == "port":
                flops.reverse()
                return source[1], flops, inversions, None
            if source[0] == "constant":
                flops.reverse()
                return None, flops, inversions, f"tied to {source[1]}"
            if source[0] in ("undriven", "multiple"):
                flops.reverse()
                return None, flops, inversions, f"{source[0]} net"
            path, pin = source
            kind = self.classify(path)
            if kind != "scan" or pin != "QN":
                flops.reverse()
                return None, flops, inversions, f"driven by {self.flat.cells[path][0]} {path} pin {pin}"
            if path in seen:
                flops.reverse()
                return None, flops, inversions, f"loop at {path}"
            seen.add(path)
            flops.append(path)
            inversions += 1
            net = self.flat.net(path, "SI")
            if net is None:
                flops.reverse()
                return None, flops, inversions, f"scan input of {path} open"


def owner(path, partitions):
    head = path.split("/")[0]
    return head if "/" in path and head in partitions else "own"


def trace(level, flat, partition_instances, report):
    marks = {}
    for instance in partition_instances:
        for bit in flat.modules[partition_instances[instance]].directions:
            match = re.fullmatch(r"scan_out\[(\d+)\]", bit)
            if match:
                marks[flat.find(f"{instance}/{bit}")] = int(match.group(1))
    tracer = Tracer(flat, marks)
    top = flat.top
    chains = {}
    out_bits = sorted((int(m.group(1)), bit) for bit in top.directions
                      for m in [re.fullmatch(r"scan_out\[(\d+)\]", bit)] if m)
    if not out_bits:
        report.miss("ports", "no scan_out port in the netlist")
        return tracer, chains

    for index, bit in out_bits:
        start, flops, inversions, problem = tracer.chain(bit)
        chains[index] = {"flops": flops, "inversions": inversions, "start": start, "problem": problem,
                         "local": tracer.passed[0] if len(tracer.passed) == 1 else None}
        if problem:
            report.miss("broken", f"chain {index}: {problem} after {len(flops)} flops from scan_out[{index}]")
        elif not flops:
            chains[index]["problem"] = "no flops"
            report.miss("broken", f"chain {index}: scan_out[{index}] comes from {start} through no flop")
        elif start != f"scan_in[{index}]":
            report.miss("crossed", f"chain {index} starts at {start}")

    # Every scan flop on exactly one chain
    placement = {}
    for index, chain in chains.items():
        for flop in chain["flops"]:
            placement.setdefault(flop, []).append(index)
    scan_flops = [path for path in flat.cells if tracer.classify(path) == "scan"]
    other = sorted(path for path in flat.cells if tracer.classify(path) == "sequential")
    off_chain = sorted(path for path in scan_flops if path not in placement)
    twice = sorted(path for path, where in placement.items() if len(where) > 1)
    for path in off_chain[:10]:
        report.miss("off-chain", f"scan flop {path} ({flat.cells[path][0]}) is on no chain")
    if len(off_chain) > 10:
        report.miss("off-chain", f"and {len(off_chain) - 10} more scan flops on no chain")
    for path in twice[:10]:
        report.miss("shared", f"scan flop {path} is on chains {placement[path]}")
    for path in other[:10]:
        report.miss("not-scan", f"{path} ({flat.cells[path][0]}) is not a scan flop")
    if len(other) > 10:
        report.miss("not-scan", f"and {len(other) - 10} more flops that are not scan flops")

    # Shift enable and clock of every flop on a chain
    bad_enable = []
    for flop in scan_flops:
        source, inversions = tracer.through_buffers(flat.net(flop, "SE"))
        if source != ("port", "scan_en") or inversions % 2:
            bad_enable.append((flop, source, inversions))
    for flop, source, inversions in bad_enable[:10]:
        report.miss("enable", f"SE of {flop} comes from {source} with {inversions} inversions, not scan_en")

    for index, chain in chains.items():
        roots = {}
        levels = set()
        for flop in chain["flops"]:
            root, _ = tracer.clock_root(flop)
            roots[root] = roots.get(root, 0) + 1
            levels.add(owner(flop, partition_instances))
        chain["clocks"] = roots
        chain["levels"] = sorted(levels)
        if len(roots) > 1:
            report.miss("clocks", f"chain {index} mixes clocks {roots}")
        if len(levels) > 1:
            report.miss("levels", f"chain {index} crosses levels {sorted(levels)}")

    # Synchronizer first stages stay on the chains, but never last, so that no scan output comes
    # straight from a crossing.
    first_stages(level, flat, tracer, chains, partition_instances, report)

    report.scan_flops = len(scan_flops)
    report.other_flops = other
    report.off_chain = off_chain
    return tracer, chains


def local_name(path, level, partition_instances):
    """Level that owns a cell, and the cell's name in that level's netlist."""
    head, _, rest = path.partition("/")
    if rest and head in partition_instances:
        return partition_instances[head], rest
    return level, path


def first_stages(level, flat, tracer, chains, partition_instances, report):
    patterns = {}
    for name in sorted({level, *partition_instances.values()}):
        try:
            patterns[name] = sync_first_stage(name)
        except (SettingError, OSError) as error:
            report.miss("sync-pattern", f"sync_first_stage of {name} cannot be read: {error}")
    report.sync_patterns = {name: text for name, (text, _) in patterns.items()}

    def stored(path):
        return database_name(local_name(path, level, partition_instances)[1])

    def named(path):
        owner_level = local_name(path, level, partition_instances)[0]
        return owner_level in patterns and patterns[owner_level][1].search(stored(path)) is not None

    # Every flop of a synchronizer's first register must match the level's pattern
    flops = [path for path in flat.cells if tracer.classify(path) in ("scan", "sequential")]
    stages = [path for path in flops if named(path)]
    registers = {}
    for path in flops:
        owner_level, name = local_name(path, level, partition_instances)
        if SYNC_REGISTER.search(name):
            registers.setdefault(owner_level, []).append(path)
    for owner_level, paths in sorted(registers.items()):
        if owner_level not in patterns:
            continue
        unmatched = [path for path in paths if not named(path)]
        setting = f"sync_first_stage {{{patterns[owner_level][0]}}} of {owner_level}"
        if len(unmatched) == len(paths):
            report.miss("sync-pattern", f"{setting} matches none of its {len(paths)} flops of register "
                                        f"{SYNC_REGISTER_NAME}, such as {stored(paths[0])}")
            continue
        for path in unmatched[:10]:
            report.miss("sync-pattern", f"{setting} does not match {stored(path)}")

    report.sync_stages = []
    for index, chain in sorted(chains.items()):
        for position, flop in enumerate(chain["flops"], 1):
            if named(flop):
                report.sync_stages.append((index, position, len(chain["flops"]), flop))
                if position == len(chain["flops"]):
                    report.miss("sync-last", f"synchronizer first stage {flop} is the last flop of chain {index}")
    on_chains = {flop for _, _, _, flop in report.sync_stages}
    if len(on_chains) != len(stages):
        missing = [path for path in stages if path not in on_chains]
        report.miss("sync-count", f"{len(on_chains)} synchronizer first stages on chains, {len(stages)} in the "
                                  f"netlist" + (f", {missing[0]} is on no chain" if missing else ""))
    report.sync_netlist = len(stages)
    report.sync_registers = sum(len(paths) for paths in registers.values())


def expected_chains(level, chains, report, build_root):
    """Each chain against the configuration's clock and the length that the flow printed."""
    own = flow_chains(level)
    logs = {}
    lengths, path = stitch_lengths(os.path.join(build_root, level))
    logs["own"] = lengths
    if lengths is None:
        report.miss("stitch-log", f"{path} not found, so lengths are not compared with the flow's")
    partition_logs = {}
    for partition in PARTITIONS:
        if any(partition_of(chain, report) == partition for chain in chains.values()):
            found, found_path = stitch_lengths(os.path.join(build_root, partition))
            if found is None:
                report.miss("stitch-log", f"{found_path} not found")
            partition_logs[partition] = found

    for index, chain in sorted(chains.items()):
        if chain["problem"]:
            continue
        levels = chain["levels"]
        clock = next(iter(chain["clocks"]), None)
        if levels == ["own"]:
            want_clock = own.get(index)
            log = logs["own"]
            local = index
        else:
            partition = partition_of(chain, report)
            local = chain["local"]
            if partition is None or local is None:
                report.miss("levels", f"chain {index} leaves no single partition scan output")
                continue
            want_clock = flow_chains(partition).get(local)
            log = partition_logs.get(partition)
        if want_clock is None:
            report.miss("config", f"chain {index} is not in the configuration")
        elif clock != want_clock:
            report.miss("clocks", f"chain {index} runs on {clock}, the configuration gives {want_clock}")
        if log is not None and local is not None:
            if local not in log:
                report.miss("stitch-log", f"chain {index}: no line for chain {local} in the stitch log")
            elif log[local][1] != len(chain["flops"]):
                report.miss("length", f"chain {index}: {len(chain['flops'])} flops traced, "
                                      f"the flow stitched {log[local][1]}")
    missing = sorted(set(own) - set(chains))
    for index in missing:
        report.miss("ports", f"configured chain {index} has no scan_out port")


def partition_of(chain, report):
    levels = chain.get("levels", [])
    if len(levels) != 1 or levels[0] == "own":
        return None
    return report.partition_masters.get(levels[0])


# SIMULATION
def patterns(chains, lengths):
    """Stream for each chain: a walking one in zeros, then a walking zero in ones, together longer
    than the longest chain, and a short pseudo-random tail. The walking bit sits at a different
    place in each chain's stream, so that crossed chains show. Few transitions keep the shift of
    the whole top within minutes, because every toggle of a flop wakes its functional logic."""
    count = max(chains) + 1
    longest = max(lengths.values()) if lengths else 1
    walk = max(count + 8, longest // 2 + 16)
    tail = 32
    stream_length = 2 * walk + tail
    cycles = stream_length + longest + 4
    streams = {}
    for index in range(count):
        generator = random.Random(1000 + index)
        stream = [0] * walk + [1] * walk + [generator.randint(0, 1) for _ in range(tail)]
        stream[1 + index] = 1
        stream[walk + 1 + index] = 0
        streams[index] = stream + [0] * (cycles - stream_length)
    return streams, stream_length, cycles


def harness(top, count):
    """Wrapper that the bench instantiates: clocks, scan_en and the scan ports. Every other input,
    resets included, is unknown, so that no chain and no clock gate can lean on a functional value.
    A partition's reset comes from a flop of the top that is itself on a chain."""
    lines = [
        "module scan_harness (",
        "  input wire core_clk,",
        "  input wire mgmt_clk,",
        "  input wire scan_en,",
        f"  input wire [{count - 1}:0] scan_in,",
        f"  output wire [{count - 1}:0] scan_out",
        ");",
        f"  {top.name} u_dut (",
    ]
    # The bench instantiates the adapter, whose ports are vectors named by their base.
    connections = []
    for base, direction, width in netlist.port_groups(top):
        name = netlist.verilog_name(base)
        if base in ("core_clk", "mgmt_clk", "scan_en", "scan_in", "scan_out"):
            connections.append(f"    .{name}({base})")
        elif direction == "input":
            connections.append(f"    .{name}({width or 1}'b" + "x" * (width or 1) + ")")
        else:
            connections.append(f"    .{name}()")
    lines.append(",\n".join(connections))
    lines += ["  );", "endmodule", ""]
    return "\n".join(lines)


def simulate(args, work, modules, top_file, partition_files, chains, report):
    count = max(chains) + 1
    lengths = {i: len(c["flops"]) for i, c in chains.items()}
    streams, stream_length, cycles = patterns(chains, lengths)

    pattern_path = os.path.join(work, "patterns.mem")
    with open(pattern_path, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[i][cycle]) for i in range(count - 1, -1, -1)) + "\n")

    sources = netlist.kit_copy(work)
    sources += netlist.model_files(ROOT)
    sources += netlist.netlist_sources(modules, args.level, top_file, partition_files, work, adapt_top=False)
    harness_path = os.path.join(work, "scan_harness.v")
    with open(harness_path, "w") as handle:
        handle.write(harness(modules[args.level], count))
    sources += [harness_path, os.path.join(HERE, "scan_tb.sv")]

    binary = os.path.join(work, "scan_tb.vvp")
    compile_command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_tb",
                       f"-Pscan_tb.CHAINS={count}", f"-Pscan_tb.CYCLES={cycles}"] + sources
    samples = os.path.join(work, "samples.txt")
    run_command = ["vvp", "-n", binary, f"+patterns={pattern_path}", f"+samples={samples}"]
    with open(os.path.join(work, "commands.txt"), "w") as handle:
        handle.write(" ".join(compile_command) + "\n" + " ".join(run_command) + "\n")
    for name, command in (("compile", compile_command), ("run", run_command)):
        log = os.path.join(work, f"{name}.log")
        try:
            with open(log, "w") as handle:
                result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=SIM_SECONDS)
        except subprocess.TimeoutExpired:
            report.miss("simulation", f"{name} ran past {SIM_SECONDS} s (see {log})")
            return None
        if result.returncode != 0:
            report.miss("simulation", f"{name} exited {result.returncode} (see {log})")
            return None
        with open(log) as handle:
            errors = [line.strip() for line in handle if re.search(r"\berror\b|Unknown module", line, re.I)]
        if errors:
            report.miss("simulation", f"{name}: {errors[0]} (see {log})")
            return None
    if not os.path.exists(samples):
        report.miss("simulation", "the bench wrote no samples")
        return None
    with open(samples) as handle:
        rows = [line.strip() for line in handle if line.strip()]
    if len(rows) != cycles or any(len(row) != count for row in rows):
        report.miss("simulation", f"{len(rows)} sample rows of {cycles} expected, or of the wrong width")
        return None

    # One delay and polarity must carry each chain's whole stream to its output
    results = {}
    for index in range(count):
        observed = [row[count - 1 - index] for row in rows]
        stream = streams[index]
        found = None
        for delay in range(1, cycles - stream_length + 1):
            window = observed[delay:delay + stream_length]
            if any(bit not in "01" for bit in window):
                continue
            for polarity in (0, 1):
                if all(int(bit) == (stream[i] ^ polarity) for i, bit in enumerate(window)):
                    found = (delay, polarity)
                    break
            if found:
                break
        results[index] = found
    return results, stream_length, cycles


# CASES
# Each case is a copy of the level's netlist with one fault, for seeing the check fail.
def apply_case(case, top_file, tracer, chains, work, level):
    with open(top_file) as handle:
        text = handle.read()
    own = {i: c for i, c in chains.items() if c.get("levels") == ["own"] and not c["problem"]}
    if not own:
        raise netlist.NetlistError("no chain of the level's own to break")
    chain = own[min(own)]["flops"]
    middle = len(chain) // 2
    if case == "broken_chain":
        text = set_pin(text, chain[middle], "SI", "1'b0")
        what = f"scan input of {chain[middle]} (flop {middle + 1} of chain {min(own)}) tied low"
    elif case == "swapped_flops":
        first, second = chain[middle], chain[middle + 1]
        first_net = pin_text(text, first, "SI")
        second_net = pin_text(text, second, "SI")
        text = set_pin(set_pin(text, first, "SI", second_net), second, "SI", first_net)
        what = f"scan inputs of {first} and {second} (flops {middle + 1} and {middle + 2} of chain {min(own)}) swapped"
    elif case == "gate_test_low":
        behind = {}
        for flop in chain:
            _, gates = tracer.clock_root(flop)
            for gate in gates:
                if "/" not in gate:
                    behind[gate] = behind.get(gate, 0) + 1
        if not behind:
            raise netlist.NetlistError("no clock gate of the level's own clocks chain 0")
        gate = max(sorted(behind), key=lambda name: behind[name])
        text = set_pin(text, gate, "SE", "1'b0")
        what = f"test enable of clock gate {gate} tied low ({behind[gate]} flops of chain {min(own)} behind it)"
    elif case in ("sync_last", "sync_off_chain"):
        # The stage is picked by its register name, not by the pattern, which is what the case tests.
        stages = [(index, position, flop) for index in sorted(own)
                  for position, flop in enumerate(own[index]["flops"][:-1]) if SYNC_REGISTER.search(flop)]
        if not stages:
            raise netlist.NetlistError(f"no flop of register {SYNC_REGISTER_NAME} before the end of a chain of "
                                       f"the level's own")
        index, position, flop = stages[0]
        chain = own[index]["flops"]
        text = set_pin(text, chain[position + 1], "SI", pin_text(text, flop, "SI"))
        if case == "sync_last":
            last = chain[-1]
            consumer = scan_out_consumer(tracer, index, last)
            text = set_pin(text, flop, "SI", pin_text(text, last, "QN"))
            text = set_pin(text, consumer, "A", pin_text(text, flop, "QN"))
            what = (f"{flop} (flop {position + 1} of {len(chain)} on chain {index}) moved behind {last}, "
                    f"so that it drives {consumer} towards scan_out[{index}]")
        else:
            text = set_pin(text, flop, "SI", "1'b0")
            what = f"{flop} (flop {position + 1} of {len(chain)} on chain {index}) taken off the chain"
    else:
        raise netlist.NetlistError(f"unknown case {case}")
    target = os.path.join(work, f"{level}_{case}.v")
    with open(target, "w") as handle:
        handle.write(text)
    return target, what


def scan_out_consumer(tracer, index, last):
    """Repeater that takes the last flop's output towards scan_out[index]."""
    flat = tracer.flat
    consumer = None
    net = flat.find(f"scan_out[{index}]")
    for _ in range(1000):
        source = tracer.driver(net)
        if source == (last, "QN"):
            if consumer is None:
                raise netlist.NetlistError(f"scan_out[{index}] comes straight from {last}, with no repeater to move")
            return consumer
        if source[0] in ("port", "constant", "undriven", "multiple") or tracer.classify(source[0]) not in (
                "buffer", "inverter"):
            raise netlist.NetlistError(f"scan_out[{index}] is not reached from {last} through repeaters")
        consumer = source[0]
        net = flat.net(consumer, "A")
    raise netlist.NetlistError(f"repeater loop before scan_out[{index}]")


def instance_statement(text, instance):
    name = re.escape(netlist.verilog_name(instance).rstrip())
    match = re.search(r"^\s*[\w$]+\s+" + name + r"\s*\(", text, re.M)
    if not match:
        raise netlist.NetlistError(f"instance {instance} not found in the netlist text")
    end = text.index(";", match.end())
    return match.end(), end


def pin_text(text, instance, pin):
    start, end = instance_statement(text, instance)
    match = re.compile(r"\." + pin + r"\(([^()]*)\)").search(text, start, end)
    if not match:
        raise netlist.NetlistError(f"pin {pin} of {instance} not found")
    return match.group(1)


def set_pin(text, instance, pin, value):
    start, end = instance_statement(text, instance)
    match = re.compile(r"\." + pin + r"\(([^()]*)\)").search(text, start, end)
    if not match:
        raise netlist.NetlistError(f"pin {pin} of {instance} not found")
    return text[:match.start(1)] + value + text[match.end(1):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--netlist", help="netlist of the level (default build/LEVEL/final.v)")
    parser.add_argument("--partition", action="append", default=[], metavar="NAME=PATH",
                        help="netlist of a partition at the top (default build/NAME/final.v)")
    parser.add_argument("--build", default=os.path.join(ROOT, "build"), help="flow build folder, for the stitch logs")
    parser.add_argument("--work", required=True, help="scratch folder for this run")
    parser.add_argument("--case", help="run on a copy with one fault: broken_chain, swapped_flops, gate_test_low, "
                                       "sync_last, sync_off_chain")
    args = parser.parse_args()

    report = Report()
    work = os.path.abspath(args.work)
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(work)
    try:
        status = run(args, work, report)
    except (netlist.NetlistError, OSError) as error:
        report.miss("error", str(error))
        status = 2
    if status == 2:
        report.say(f"SCAN SHIFT FAIL {args.level}: the check did not run")
    with open(os.path.join(work, "report.txt"), "w") as handle:
        handle.write("\n".join(report.lines) + "\n")
    sys.exit(status)


def run(args, work, report):
    level = args.level
    top_file = args.netlist or os.path.join(args.build, level, "final.v")
    partition_files = {}
    if level == "scheduler_top":
        given = dict(item.split("=", 1) for item in args.partition)
        for partition in PARTITIONS:
            partition_files[partition] = given.get(partition, os.path.join(args.build, partition, "final.v"))
    for path in [top_file] + list(partition_files.values()):
        if not os.path.exists(path):
            report.miss("netlist", f"{path} not found")
            return 2

    masters = netlist.kit_masters()
    for name in sorted(os.listdir(os.path.join(ROOT, "rtl", "models"))):
        if name.endswith(".v"):
            masters.update(netlist.read_port_directions(os.path.join(ROOT, "rtl", "models", name)))

    def load(path):
        modules = netlist.read_netlist(path)
        for partition, partition_path in partition_files.items():
            found = netlist.read_netlist(partition_path)
            if partition not in found:
                raise netlist.NetlistError(f"{partition_path} has no module {partition}")
            modules[partition] = found[partition]
        if level not in modules:
            raise netlist.NetlistError(f"{path} has no module {level}")
        return modules

    modules = load(top_file)
    flat = netlist.Flat(modules, masters, level)
    partition_instances = {name: master for master, name, _ in modules[level].instances if master in partition_files}
    report.partition_masters = partition_instances

    case_text = None
    if args.case:
        quiet = Report(echo=False)
        quiet.partition_masters = partition_instances
        tracer, chains = trace(level, flat, partition_instances, quiet)
        top_file, case_text = apply_case(args.case, top_file, tracer, chains, work, level)
        modules = load(top_file)
        flat = netlist.Flat(modules, masters, level)

    report.say(f"scan shift check of {level}")
    report.say(f"netlist: {top_file}")
    for partition, path in partition_files.items():
        report.say(f"partition {partition}: {path}")
    if case_text:
        report.say(f"case {args.case}: {case_text}")
    report.say()

    tracer, chains = trace(level, flat, partition_instances, report)
    expected_chains(level, chains, report, args.build)

    simulated = simulate(args, work, modules, top_file, partition_files, chains, report) if chains else None
    results, stream_length, cycles = simulated if simulated else ({}, 0, 0)

    # TABLE
    rows = []
    for index in sorted(chains):
        chain = chains[index]
        length = len(chain["flops"])
        parity = "inverted" if chain["inversions"] % 2 else "true"
        levels = chain.get("levels", [])
        where = ",".join(level if name == "own" else name for name in levels) or "-"
        clock = ",".join(chain.get("clocks", {})) or "-"
        found = results.get(index)
        if simulated is None:
            shift = "not simulated"
        elif found is None:
            shift = "no delay fits"
        else:
            shift = f"{found[0]} cycles, {'inverted' if found[1] else 'true'}"
        good = (not chain["problem"] and found is not None and found[0] == length
                and found[1] == chain["inversions"] % 2)
        if simulated is not None and (found is None or not chain["problem"]) and not good:
            report.miss("shift", f"chain {index}: traced {length} flops {parity}, simulated {shift}")
        rows.append(f"{index:>5}  {where:<16} {clock:<9} {length:>5}  {parity:<8} {shift:<20} "
                    f"{'pass' if good else 'FAIL'}")
    report.say()
    report.say(f"{'chain':>5}  {'level':<16} {'clock':<9} {'flops':>5}  {'parity':<8} {'shift':<20} result")
    for row in rows:
        report.say(row)

    report.say()
    on_chains = sum(len(c["flops"]) for c in chains.values())
    report.say(f"scan flops: {getattr(report, 'scan_flops', 0)}, on chains: {on_chains}, "
               f"on no chain: {len(getattr(report, 'off_chain', []))}, "
               f"flops that are not scan flops: {len(getattr(report, 'other_flops', []))}")
    if simulated:
        report.say(f"shift: {cycles} cycles, stream of {stream_length} bits per chain")
    patterns = getattr(report, "sync_patterns", {})
    report.say("sync_first_stage: " + (", ".join(f"{name} {{{text}}}" for name, text in sorted(patterns.items()))
                                        or "not read"))
    stages = getattr(report, "sync_stages", [])
    report.say(f"synchronizer first stages on chains: {len(stages)}, in the netlist: "
               f"{getattr(report, 'sync_netlist', 0)}, flops of register {SYNC_REGISTER_NAME}: "
               f"{getattr(report, 'sync_registers', 0)}")
    for index, position, length, flop in stages:
        report.say(f"  chain {index}, flop {position} of {length}: {flop}")
    with open(os.path.join(work, "chains.json"), "w") as handle:
        json.dump({str(i): {k: v for k, v in c.items()} for i, c in chains.items()}, handle, indent=1)

    report.say()
    if report.misses:
        kinds = sorted(set(report.misses))
        report.say(f"SCAN SHIFT FAIL {level}: {len(report.misses)} misses ({', '.join(kinds)})")
        return 1
    report.say(f"SCAN SHIFT PASS {level}: {len(chains)} chains, {on_chains} flops")
    return 0


if __name__ == "__main__":
    main()
