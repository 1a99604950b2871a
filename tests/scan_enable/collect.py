import argparse
import pathlib
import sys

CHECKS = ("setup", "hold")
KEYS = ("mode", "se_pins", "scan_flop_pins", "clock_gate_pins", "timed_setup", "worst_setup_ps",
        "timed_hold", "worst_hold_ps")


class Unreadable(Exception):
    pass


def read_run(folder):
    code_file = folder / "exit_code"
    code = code_file.read_text().strip() if code_file.exists() else "none"
    logs = sorted(folder.glob("*.log"))
    errors = []
    for log in logs:
        errors += [line for line in log.read_text(errors="replace").splitlines()
                   if line.startswith(("[ERROR", "Error", "ERROR"))]
    where = logs[0] if logs else folder
    if errors:
        raise Unreadable("exit {}, {} ({})".format(code, errors[0], where))
    if code != "0":
        raise Unreadable("session ended with exit {} ({})".format(code, where))

    summary = folder / "summary.txt"
    if not summary.exists():
        raise Unreadable("no {}".format(summary))
    figures = {}
    lines = summary.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise Unreadable("{} has no end line".format(summary))
    for line in lines[:-1]:
        key, _, value = line.partition(" ")
        if key not in KEYS or not value:
            raise Unreadable("{}: unparsed line '{}'".format(summary, line))
        figures[key] = value
    missing = [key for key in KEYS if key not in figures]
    if missing:
        raise Unreadable("{}: no {}".format(summary, ", ".join(missing)))
    if figures["mode"] != folder.name:
        raise Unreadable("{}: mode {}, not {}".format(summary, figures["mode"], folder.name))

    listing = folder / "pins.txt"
    if not listing.exists():
        raise Unreadable("no {}".format(listing))
    pins = {}
    for line in listing.read_text().splitlines():
        fields = line.split(" ")
        if len(fields) != 4:
            raise Unreadable("{}: unparsed line '{}'".format(listing, line))
        name, cell, setup, hold = fields
        try:
            pins[name] = (cell,) + tuple(None if value == "-" else float(value) for value in (setup, hold))
        except ValueError:
            raise Unreadable("{}: unparsed line '{}'".format(listing, line))
    try:
        counts = [int(figures[key]) for key in ("se_pins", "scan_flop_pins", "clock_gate_pins", "timed_setup",
                                                 "timed_hold")]
    except ValueError as error:
        raise Unreadable("{}: {}".format(summary, error))
    if counts[0] != len(pins) or counts[0] != counts[1] + counts[2]:
        raise Unreadable("{}: {} SE pins, {} listed in pins.txt".format(summary, counts[0], len(pins)))
    for index, check in enumerate(CHECKS):
        listed = sum(1 for values in pins.values() if values[index + 1] is not None)
        if listed != int(figures["timed_" + check]):
            raise Unreadable("{}: timed_{} {}, {} in pins.txt".format(summary, check, figures["timed_" + check],
                                                                     listed))
        slacks = [values[index + 1] for values in pins.values() if values[index + 1] is not None]
        worst = "{:.1f}".format(min(slacks)) if slacks else "-"
        if worst != figures["worst_{}_ps".format(check)]:
            raise Unreadable("{}: worst_{}_ps {}, {} in pins.txt".format(summary, check,
                                                                        figures["worst_{}_ps".format(check)], worst))
    return figures, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()

    row = "{:<12} {:>8} {:>8} {:>6} {:>7} {:>7} {:>15} {:>14}"
    lines = ["scan enable timing, {}".format(args.name),
             row.format("run", "se_pins", "flops", "gates", "setup", "hold", "worst_setup_ps", "worst_hold_ps")]
    unreadable = []
    misses = []
    runs = {}
    for run in args.runs:
        try:
            figures, pins = read_run(args.folder / run)
        except (Unreadable, OSError) as error:
            lines.append("{:<12} did not run".format(run))
            unreadable.append("{}: {}".format(run, error))
            continue
        runs[run] = pins
        lines.append(row.format(run, figures["se_pins"], figures["scan_flop_pins"], figures["clock_gate_pins"],
                                figures["timed_setup"], figures["timed_hold"], figures["worst_setup_ps"],
                                figures["worst_hold_ps"]))
        for index, check in enumerate(CHECKS):
            below = sorted((values[index + 1], name) for name, values in pins.items()
                           if values[index + 1] is not None and values[index + 1] < 0)
            if below:
                misses.append("{} {}: {} slack {:.1f} ps from scan_en at {}, {} SE pins negative".format(
                    args.name, run, check, below[0][0], below[0][1], len(below)))

    # Every run must have read the same SE pins, or a pin timed in one run says nothing of another.
    names = {run: set(pins) for run, pins in runs.items()}
    if len(set(map(frozenset, names.values()))) > 1:
        unreadable.append("the runs list different SE pins: " +
                          ", ".join("{} {}".format(run, len(pins)) for run, pins in names.items()))

    untimed = {}
    if runs and not unreadable:
        every = sorted(next(iter(names.values())))
        for index, check in enumerate(CHECKS):
            untimed[check] = [name for name in every
                              if all(pins[name][index + 1] is None for pins in runs.values())]
        lines.append(row.format("any run", len(every), "", "", len(every) - len(untimed["setup"]),
                                len(every) - len(untimed["hold"]), "", ""))
        for check in reversed(CHECKS):
            if untimed[check]:
                misses.insert(0, "{}: {} of {} SE pins have no timed {} path from scan_en in any run ({}), first {}".format(
                    args.name, len(untimed[check]), len(every), check, " ".join(args.runs), untimed[check][0]))
        with open(args.folder / "untimed.txt", "w") as listing:
            for check in CHECKS:
                for name in untimed[check]:
                    listing.write("{} {}\n".format(check, name))

    if unreadable:
        verdict = "CANNOT RUN"
    else:
        verdict = "FAIL" if misses else "PASS"
    lines.append("")
    lines += ["MISS " + text for text in misses]
    lines += ["CANNOT RUN " + text for text in unreadable]
    lines.append("verdict {}".format(verdict))
    text = "\n".join(lines) + "\n"
    args.folder.mkdir(parents=True, exist_ok=True)
    (args.folder / "summary.txt").write_text(text)
    print(text, end="")
    return 2 if unreadable else 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
