import argparse
import pathlib
import re
import sys

LEVELS = ["scheduler_top", "queue_tile", "retire_unit"]
CORNERS = ["SS", "FF", "TT"]


# Same order of places as the checks' own search.
def find(folder, level, corner=None):
    base = folder / level
    if corner is None:
        candidates = [base / "layout/final.v", base / "final.v"]
    else:
        lower = corner.lower()
        candidates = [base / "parasitics" / (corner + ".spef"), base / "parasitics" / (lower + ".spef"),
                      base / ("final_" + lower + ".spef"), base / "final.spef"]
    for path in candidates:
        if path.exists():
            return path.resolve()
    return None


def link_level(good, case, level, with_parasitics=True):
    netlist = find(good, level)
    if netlist is None:
        sys.exit("no netlist for {} under {}".format(level, good))
    (case / level / "layout").mkdir(parents=True, exist_ok=True)
    (case / level / "parasitics").mkdir(parents=True, exist_ok=True)
    (case / level / "layout/final.v").symlink_to(netlist)
    if with_parasitics:
        for corner in CORNERS:
            spef = find(good, level, corner)
            if spef is not None:
                (case / level / "parasitics" / (corner + ".spef")).symlink_to(spef)


# MISSING PARASITICS
# The retire unit's parasitics are left out at every corner.
def missing_spef(good, case):
    for level in LEVELS:
        link_level(good, case, level, with_parasitics=level != "retire_unit")


# LATE TILE CLOCK
# A chain of delay cells is put between the top's clock net and u_queue_tile2's clock pin. In the top's
# parasitics the chain's input takes the pin's place in the net, and each new net gets a short wire, so
# every net stays annotated and only the tile's clock is late.
def late_tile_clock(good, case, stages):
    for level in ["queue_tile", "retire_unit"]:
        link_level(good, case, level)
    (case / "scheduler_top/layout").mkdir(parents=True)
    (case / "scheduler_top/parasitics").mkdir(parents=True)

    text = find(good, "scheduler_top").read_text()
    match = re.search(r"\n\s*queue_tile\s+u_queue_tile2\s*\((.*?)\);", text, re.S)
    if match is None:
        sys.exit("no u_queue_tile2 in the top's netlist")
    pin = re.search(r"\.core_clk\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)", match.group(1))
    if pin is None:
        sys.exit("u_queue_tile2 has no core_clk connection")
    clock_net = pin.group(1).strip()
    block = match.group(0)
    patched = block.replace(pin.group(0), ".core_clk(flat_case_clock{})".format(stages))
    text = text.replace(block, patched)
    cells = []
    for stage in range(1, stages + 1):
        source = clock_net if stage == 1 else "flat_case_clock{}".format(stage - 1)
        if source.startswith("\\"):
            source += " "
        cells.append("  wire flat_case_clock{};\n".format(stage))
        cells.append("  HB4xp67_ASAP7_75t_R flat_case_delay{} (.A({}), .Y(flat_case_clock{}));\n"
                     .format(stage, source, stage))
    end = text.rindex("endmodule")
    text = text[:end] + "".join(cells) + text[end:]
    (case / "scheduler_top/layout/final.v").write_text(text)

    for corner in CORNERS:
        spef_path = find(good, "scheduler_top", corner)
        if spef_path is None:
            continue
        spef = spef_path.read_text()
        names = dict(re.findall(r"^(\*\d+) (\S+)$", spef.split("*PORTS")[0], re.M))
        numbers = {name: number for number, name in names.items()}
        tile = numbers.get("u_queue_tile2", "u_queue_tile2")
        spef_net = numbers.get(clock_net.lstrip("\\"), clock_net.lstrip("\\"))
        net = re.search(r"^\*D_NET {} .*?^\*END$".format(re.escape(spef_net)), spef, re.M | re.S)
        if net is None:
            sys.exit("no parasitics of {} in {}".format(clock_net, spef_path))
        old = net.group(0)
        if "{}:core_clk".format(tile) not in old:
            sys.exit("{} does not reach u_queue_tile2 in {}".format(clock_net, spef_path))
        new = old.replace("{}:core_clk".format(tile), "flat_case_delay1:A")
        new = re.sub(r"^(\*I flat_case_delay1:A I).*$", r"\1", new, flags=re.M)
        nets = []
        for stage in range(1, stages + 1):
            load = "{}:core_clk".format(tile) if stage == stages else "flat_case_delay{}:A".format(stage + 1)
            nets.append("\n*D_NET flat_case_clock{0} 0.2\n*CONN\n*I flat_case_delay{0}:Y O\n*I {1} I\n"
                        "*CAP\n1 flat_case_delay{0}:Y 0.1\n2 {1} 0.1\n*RES\n1 flat_case_delay{0}:Y {1} 0.01\n*END\n"
                        .format(stage, load))
        spef = spef.replace(old, new) + "".join(nets)
        (case / "scheduler_top/parasitics" / (corner + ".spef")).write_text(spef)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("good", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--stages", type=int, default=3)
    args = parser.parse_args()
    for name in ["missing_spef", "late_tile_clock"]:
        case = args.out / name
        if case.exists():
            sys.exit("{} exists already".format(case))
        case.mkdir(parents=True)
    missing_spef(args.good, args.out / "missing_spef")
    late_tile_clock(args.good, args.out / "late_tile_clock", args.stages)


if __name__ == "__main__":
    main()
