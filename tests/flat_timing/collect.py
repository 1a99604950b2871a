import argparse
import pathlib
import re
import sys


def read_summary(path):
    figures = {}
    misses = []
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        if key == "miss":
            misses.append(value)
        elif key in ("crossing", "instance", "core_clk", "mgmt_clk", "check_setup_note"):
            figures.setdefault(key, []).append(value)
        else:
            figures[key] = value
    return figures, misses


def timing_row(name, figures):
    return "{:<12} {:>9} {:>11} {:>6} {:>9} {:>10} {:>6} {:>6} {:>6}".format(
        name, figures["setup_wns_ps"], figures["setup_tns_ps"], figures["setup_failing_endpoints"],
        figures["hold_wns_ps"], figures["hold_tns_ps"], figures["hold_failing_endpoints"],
        int(figures["unannotated_drivers"]) + int(figures["partly_annotated_drivers"]),
        figures["unconstrained_endpoints"])


def clock_row(name, figures):
    cells = [name]
    for line in figures.get("core_clk", []) + figures.get("mgmt_clk", []):
        values = dict(re.findall(r"(\w+) (\S+)", line))
        cells += [values["max_ps"], values["skew_ps"]]
    return " ".join("{:>9}".format(cell) for cell in cells)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["timing", "clock"])
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()

    if args.kind == "timing":
        header = "{:<12} {:>9} {:>11} {:>6} {:>9} {:>10} {:>6} {:>6} {:>6}".format(
            "run", "setup_wns", "setup_tns", "fail", "hold_wns", "hold_tns", "fail", "unann", "uncon")
    else:
        header = " ".join("{:>9}".format(cell) for cell in
                          ["run", "core_max", "core_skew", "mgmt_max", "mgmt_skew"])
    lines = [header]
    failed = []
    details = []
    for run in args.runs:
        folder = args.folder / run
        code_file = folder / "exit_code"
        summary = folder / "summary.txt"
        code = code_file.read_text().strip() if code_file.exists() else "none"
        if not summary.exists():
            lines.append("{:<12} did not finish (exit {}, see {})".format(run, code, folder / "sta.log"))
            failed.append(run)
            continue
        figures, misses = read_summary(summary)
        try:
            lines.append((timing_row if args.kind == "timing" else clock_row)(run, figures))
        except (KeyError, ValueError) as error:
            lines.append("{:<12} summary unreadable: {}".format(run, error))
            failed.append(run)
            continue
        log = folder / "sta.log"
        errors = [line for line in log.read_text().splitlines() if line.startswith("Error")] if log.exists() else []
        if code != "0" or figures.get("verdict") != "PASS" or misses or errors:
            failed.append(run)
        details += ["{}: {}".format(run, text) for text in misses + errors]
        if args.kind == "timing":
            details += ["{}: crossing {}".format(run, text) for text in figures.get("crossing", [])]
        else:
            arrival = folder / "arrival.txt"
            if arrival.exists():
                details += ["", arrival.read_text().rstrip()]

    lines.append("")
    lines.append("verdict {}".format("FAIL ({})".format(", ".join(failed)) if failed else "PASS"))
    text = "\n".join(lines + [""] + details) + "\n"
    (args.folder / "summary.txt").write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
