#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
LIMIT_PCT = 15.0
WORKLOAD = ["+test=workload", "+seed=1"]
PERIOD_NS = 1.111
WINDOWS = {"load": ("load_start_ns", "load_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
GROUPS = ("Sequential", "Combinational", "Clock")


class Miss(Exception):
    pass


def run(command, log, timeout, env=None):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=None if env is None else os.environ | env)
        except subprocess.TimeoutExpired:
            raise Miss(f"{command[0]} ran past {timeout} s; see {log}")
    return result.returncode


def tail(path, lines=15):
    return "\n".join(Path(path).read_text(errors="replace").splitlines()[-lines:])


# SOURCES
def module_ports(text, name):
    """Ports of a netlist module as {port: (direction, width declaration)}, in header order."""
    header = re.search(rf"^module\s+{name}\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        raise Miss(f"the netlist has no module {name}")
    names = [word.strip() for word in header[1].split(",")]
    body = text[header.end():text.index("endmodule", header.end())]
    directions = {}
    for direction, width, port in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\\\S+|\w+)\s*;", body, re.M):
        directions[port] = (direction, width.strip())
    if missing := [port for port in names if port not in directions]:
        raise Miss(f"module {name}: no direction for {', '.join(missing[:3])}")
    return {port: directions[port] for port in names}


def wrapper(text, name):
    """A module with the RTL's bus ports around a netlist whose ports are escaped single bits."""
    ports = module_ports(text, name)
    buses = {}
    for port, (direction, width) in ports.items():
        bit = re.fullmatch(r"\\(\w+)\[(\d+)\]", port)
        base, index = (bit[1], int(bit[2])) if bit else (port, None)
        entry = buses.setdefault(base, {"direction": direction, "width": width, "bits": []})
        if index is not None:
            entry["bits"].append((index, port))
    lines = [f"module {name} ({', '.join(buses)});"]
    connections = []
    for base, entry in buses.items():
        if entry["bits"]:
            indices = sorted(index for index, _ in entry["bits"])
            if indices != list(range(len(indices))):
                raise Miss(f"module {name}: the bits of {base} are not 0 to {len(indices) - 1}")
            lines.append(f"  {entry['direction']} [{len(indices) - 1}:0] {base};")
            connections += [f"    .{port} ({base}[{index}])" for index, port in sorted(entry["bits"])]
        else:
            lines.append(f"  {entry['direction']} {entry['width']} {base};")
            connections.append(f"    .{base}({base})")
    lines += [f"  {name}__netlist u_netlist (", ",\n".join(connections), "  );", "endmodule", ""]
    return "\n".join(lines)


def defined_modules(path):
    return set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(errors="replace"), re.M))


def copies_of(text, partition):
    return re.findall(rf"^\s*{partition}\s+(?:#\s*\(.*?\)\s*)?(\\\S+|\w+)\s*\(", text, re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description="Idle over full-load standard-cell power of the whole design.")
    parser.add_argument("--top", default="scheduler_top")
    parser.add_argument("--partitions", nargs="+", default=["queue_tile", "retire_unit"])
    parser.add_argument("--stage", default="final", help="database stage; other than final, a netlist is written from it")
    parser.add_argument("--rtl", nargs="*", default=[], help="levels simulated from their RTL and left out of the power")
    parser.add_argument("--estimate", action="store_true", help="parasitics estimated from placement, for trial runs")
    parser.add_argument("--work", default="build/report_checks/idle_power")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    parser.add_argument("--reports", help="judge the power reports kept in this folder, without simulating")
    args = parser.parse_args()
    try:
        if args.reports:
            return judge(args, Path(args.reports))
        return check(args)
    except Miss as miss:
        print(f"idle_power_ratio: FAIL: {miss}")
        return 1


def check(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    levels = [args.top] + args.partitions
    gate_levels = [level for level in levels if level not in args.rtl]
    design = json.loads(Path(f"designs/{args.top}.json").read_text())
    platform = Path(os.environ.get("PLATFORM_DIR", f"{os.environ.get('FLOW_HOME', '/opt/orfs/flow')}/platforms/asap7"))

    # LIBERTY
    # The typical corner of every threshold flavour, as the flow unpacks it.
    liberty = sorted(glob.glob("build/lib/asap7sc7p5t_*_[RLS]*VT_TT_nldm_*.lib"))
    liberty = [path for path in liberty if "_SRAM_" not in path]
    if len(liberty) != 15:
        raise Miss(f"expected the 15 typical Liberty files of RVT, LVT and SLVT in build/lib, found {len(liberty)}")
    macro_liberty = [str(platform / f"lib/NLDM/{name}.lib") for name in ("fakeregfile_128x64", "fakeregfile_64x64")]

    # NETLISTS
    netlists = {}
    for level in gate_levels:
        database = Path(f"build/{level}/{args.stage}.odb")
        if not database.is_file():
            raise Miss(f"no database {database}")
        if args.stage == "final":
            netlists[level] = Path(f"build/{level}/final.v")
        else:
            netlists[level] = work / f"{level}.{args.stage}.v"
            script = work / f"{level}.write_verilog.tcl"
            script.write_text(f"read_db {database}\nwrite_verilog {netlists[level]}\n")
            if run(["openroad", "-no_init", "-exit", str(script)], work / f"{level}.write_verilog.log", 600):
                raise Miss(f"cannot write the netlist of {database}; see {work / f'{level}.write_verilog.log'}")
        if not netlists[level].is_file():
            raise Miss(f"no netlist {netlists[level]}")

    # A netlist whose ports are single bits gets a wrapper with the RTL's buses wherever it is
    # connected by buses: by the bench, by the top's RTL, and also by the top's netlist.
    sources, scopes = [], {}
    top_gate = args.top in netlists
    for level, path in netlists.items():
        text = path.read_text()
        bit_ports = any(port.startswith("\\") for port in module_ports(text, level))
        parent = netlists[args.top].read_text() if level != args.top and top_gate else ""
        bus_parent = level == args.top or not top_gate or not re.search(rf"^\s*{level}\s+\S+\s*\(\s*\.\\", parent, re.M)
        if bit_ports and bus_parent:
            renamed = work / f"{level}.netlist.v"
            renamed.write_text(re.sub(rf"^module\s+{level}\b", f"module {level}__netlist", text, count=1, flags=re.M))
            (work / f"{level}.wrapper.v").write_text(wrapper(text, level))
            sources += [renamed, work / f"{level}.wrapper.v"]
            scopes[level] = "u_netlist"
        else:
            sources.append(path)
            scopes[level] = ""

    # Verilator inlines a netlist placed only once (the retire unit) into its parent, and it is then
    # traced as the parent is, so every netlist is kept as a module of its own.
    kept = work / "netlists.vlt"
    modules = [f"{level}__netlist" if scopes[level] else level for level in netlists]
    kept.write_text("`verilator_config\n" + "".join(f'no_inline -module "{module}"\n' for module in modules))

    replaced = set().union(*(defined_modules(path) for path in sources))
    rtl = []
    for pattern in design["files"]:
        for path in sorted(glob.glob(pattern)):
            if not defined_modules(path) & replaced:
                rtl.append(Path(path))
    models = sorted(Path("rtl/models").glob("*.v"))
    bench = [Path(path) for pattern in design["bench"]["files"] for path in sorted(glob.glob(pattern))]

    cells = work / "cells.v"
    if run([sys.executable, str(HERE / "cell_models.py"), "--liberty", *liberty, "--netlist", *map(str, sources),
            "--rtl", *map(str, rtl), "--known", "fakeregfile_128x64", "fakeregfile_64x64", "--output", str(cells)],
           work / "cells.log", 900):
        raise Miss(f"cannot write the cell models: {tail(work / 'cells.log', 3)}")

    # SIMULATION
    program = work / "obj" / "bench"
    # Verilator traces nothing of a module placed from an untraced file, and the top's netlist is placed
    # from the bench. Tracing the bench stopped Verilator 5.046 with an internal error in its localize
    # pass, which is therefore turned off. On the final netlists it then crashes in its descope pass
    # unless gate optimization is off as well. That pass only folds buffers and logic into fewer
    # statements, so the simulated values and the dumped activity are the same without it.
    command = ["verilator", "--binary", "--timing", "--trace-vcd", "--trace-underscore", "-fno-localize", "-fno-gate",
               "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "-j", str(args.jobs), "--top-module", design["bench"]["top"],
               # Smaller groups at -O1, because the default -Os spends tens of minutes on each group file.
               "--output-groups", "16", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
               "-Mdir", str(work / "obj"), "-o", "bench", str(HERE / "activity_trace.vlt"), str(kept), str(cells), *map(str, models), *map(str, rtl),
               *map(str, sources), *map(str, bench), str(HERE / "activity_dump.sv")]
    # The build is kept while its command and every source are unchanged.
    digest = hashlib.sha256("\0".join(command).encode())
    for path in command:
        if Path(path).is_file():
            digest.update(Path(path).read_bytes())
    stamp = work / "bench.sha256"
    if not (program.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest()):
        stamp.unlink(missing_ok=True)
        if run(command, work / "verilator.log", 7200) or not program.is_file():
            raise Miss(f"Verilator did not build the bench; see {work / 'verilator.log'}:\n{tail(work / 'verilator.log')}")
        stamp.write_text(digest.hexdigest())

    plusargs = WORKLOAD + [f"+period_ns={PERIOD_NS}"]
    log = work / "workload.log"
    status = run([str(program), *plusargs], log, 3600)
    text = log.read_text(errors="replace")
    # The bench's last line, before Verilator's own closing report.
    last = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    if status or "BENCH FAIL" in text or not last or not last[-1].startswith("BENCH PASS"):
        raise Miss(f"the workload does not pass on the netlists; see {log}:\n{tail(log)}")
    figures = dict(re.findall(r"^FIGURE (\w+) ([-\d.eE+]+)$", text, re.M))
    for window, (start, end) in WINDOWS.items():
        for name in (start, end):
            if name not in figures:
                raise Miss(f"the bench prints no 'FIGURE {name}', which bounds the {window} window")
        print(f"window {window} {float(figures[start]):.3f} to {float(figures[end]):.3f} ns")

    dumps = {}
    for window, (start, end) in WINDOWS.items():
        dumps[window] = work / f"{window}.vcd"
        window_log = work / f"{window}.log"
        run([str(program), *plusargs, f"+activity_vcd={dumps[window]}", f"+activity_from_ns={figures[start]}",
             f"+activity_to_ns={figures[end]}"], window_log, 3600)
        if not dumps[window].is_file() or "activity dump ends" not in window_log.read_text(errors="replace"):
            raise Miss(f"the {window} window was not dumped; see {window_log}")

    # POWER
    top_text = netlists[args.top].read_text() if top_gate else "\n".join(
        path.read_text() for path in rtl if args.top in defined_modules(path))
    bench_scope = f"{design['bench']['top']}/dut"
    top_scope = "/".join(filter(None, [bench_scope, scopes.get(args.top, "")]))
    reports = work / "power"
    reports.mkdir(exist_ok=True)
    for stale in reports.glob("*.json"):
        stale.unlink()
    copies, short = {}, []
    for level in gate_levels:
        names = [args.top] if level == args.top else copies_of(top_text, level)
        if not names:
            raise Miss(f"the top instantiates no {level}")
        copies[level] = {name.lstrip("\\"): top_scope if level == args.top else
                         "/".join(filter(None, [top_scope, name.lstrip("\\"), scopes[level]])) for name in names}

    for level in gate_levels:
        runs = []
        for window, dump in dumps.items():
            for copy, scope in copies[level].items():
                runs.append([window, copy, str(dump), scope, str(reports / f"{level}.{copy}.{window}.json")])
        # The timer takes no activity behind a macro's clocked output, so the SRAMs and partitions are
        # read with their clock-to-output arcs made combinational. Their own power is not counted.
        macros = []
        for path in macro_liberty + views(args, level):
            macros.append(work / f"{level}.{Path(path).name}")
            text = re.sub(r'timing_type\s*:\s*"?(rising|falling)_edge"?', "timing_type : combinational", Path(path).read_text())
            macros[-1].write_text(text)
        env = {"PLATFORM_DIR": str(platform), "ODB": f"build/{level}/{args.stage}.odb",
               "LIBERTY": " ".join(liberty + [str(path) for path in macros]),
               "RUNS": " ".join("{" + " ".join(entry) + "}" for entry in runs)}
        spef = next((path for path in (Path(f"build/{level}/{args.stage}_tt.spef"), Path(f"build/{level}/{args.stage}.spef")) if path.is_file()), None)
        if args.estimate:
            env["ESTIMATE_RC"] = str(HERE / "estimate_rc.tcl")
        elif spef is None:
            raise Miss(f"no parasitics build/{level}/{args.stage}_tt.spef or build/{level}/{args.stage}.spef")
        else:
            env["SPEF"] = str(spef)
        ports = work / f"{level}.ports.sdc"
        ports.write_text(port_constraints(Path(f"flow/sdc/{level}.func.sdc")))
        env["PORTS_SDC"] = str(ports)
        session = work / f"{level}.power.log"
        status = run(["openroad", "-no_init", "-exit", "-threads", str(args.jobs), str(HERE / "idle_power.tcl")], session, 3600, env)
        if status:
            raise Miss(f"the power session of {level} failed; see {session}:\n{tail(session)}")
        source = "estimated from placement" if args.estimate else f"from {spef}"
        for window, copy, *_ in runs:
            annotated = re.search(rf"^ANNOTATED {window} {re.escape(copy)} (\d+) (\d+)(.*)$", session.read_text(), re.M)
            if not annotated:
                raise Miss(f"{level} {copy} {window}: the session reported no annotation; see {session}")
            done, total = int(annotated[1]), int(annotated[2])
            if total == 0 or done < 0.95 * total:
                short.append(f"{level} {copy} {window}: only {done} of {total} standard-cell inputs have simulated "
                             f"activity (at least 95% needed):{annotated[3]}")
            print(f"{level} {copy} {window} annotated {done} of {total} standard-cell inputs, parasitics {source}")
    if args.rtl:
        print(f"levels on RTL, not counted: {' '.join(args.rtl)}")
    # The figures are printed even where activity is short, and the check then fails.
    return judge(args, reports, short)


def judge(args, folder, short=()):
    """The ratio from the power reports LEVEL.COPY.WINDOW.json in the folder."""
    power = {}
    for path in sorted(folder.glob("*.json")):
        name = re.fullmatch(r"(\w+)\.(\w+)\.(\w+)\.json", path.name)
        if not name or name[3] not in WINDOWS:
            raise Miss(f"{path} is not named LEVEL.COPY.WINDOW.json")
        power[name.groups()] = standard_cell_mw(path)
    copies = sorted({(level, copy) for level, copy, _ in power})
    if not copies:
        raise Miss(f"no power reports in {folder}")
    for level, copy in copies:
        for window in WINDOWS:
            if (level, copy, window) not in power:
                raise Miss(f"no {window} power of {level} {copy} in {folder}")
            print(f"{level} {copy} {window}_power_mw {power[(level, copy, window)]:.4f}")
        load, idle = power[(level, copy, "load")], power[(level, copy, "idle")]
        if load <= 0:
            raise Miss(f"{level} {copy} draws no power under load")
        print(f"{level} {copy} idle_power_ratio_pct {100 * idle / load:.2f}")

    load = sum(value for (_, _, window), value in power.items() if window == "load")
    idle = sum(value for (_, _, window), value in power.items() if window == "idle")
    if missing := [level for level in [args.top] + args.partitions if level not in {level for level, _ in copies}]:
        print(f"levels present idle_power_ratio_pct {100 * idle / load:.2f} (load {load:.4f} mW, idle {idle:.4f} mW)")
        raise Miss(f"no power of {', '.join(missing)}, so the whole design is not measured")
    ratio = 100 * idle / load
    verdict = "pass" if ratio <= args.limit else "FAIL"
    print(f"design idle_power_ratio_pct {ratio:.2f} (load {load:.4f} mW, idle {idle:.4f} mW; at most {args.limit:g}) {verdict}")
    for line in short:
        print(f"short activity: {line}")
    passed = verdict == "pass" and not short
    print(f"idle_power_ratio: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


def views(args, level):
    if level != args.top:
        return []
    found = [f"build/{partition}/views/{partition}_tt.lib" for partition in args.partitions]
    if missing := [path for path in found if not Path(path).is_file()]:
        raise Miss(f"no timing view {missing[0]} for the top's power session")
    return found


def port_constraints(path):
    """The clocks and the ports' drivers and loads, from the mode's constraints and the files they source."""
    if not path.is_file():
        raise Miss(f"no constraints {path}")
    lines = []
    for line in path.read_text().replace("\\\n", " ").splitlines():
        if source := re.match(r"^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+\.sdc)\]\s*$", line):
            lines.append(port_constraints(path.parent / source[1]))
        elif re.match(r"^\s*(create_clock|set_load|set_driving_cell|set_input_transition)\b", line):
            lines.append(line)
    return "\n".join(lines) + "\n"


def standard_cell_mw(path):
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Miss(f"cannot read the power report {path}: {error}")
    try:
        return 1e3 * sum(float(report[group]["total"]) for group in GROUPS)
    except (KeyError, TypeError, ValueError):
        raise Miss(f"the power report {path} lacks the groups {', '.join(GROUPS)}")


if __name__ == "__main__":
    sys.exit(main())
