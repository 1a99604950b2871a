#!/usr/bin/env python3
import argparse
import re
import sys

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
PIN = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
STATE = re.compile(r"^\s*(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)")
STATE_KEYS = {"clocked_on", "next_state", "clear", "preset", "enable", "data_in", "clear_preset_var1", "clear_preset_var2"}
PIN_KEYS = {"direction", "function", "state_function", "clock_gate_clock_pin", "clock_gate_enable_pin",
            "clock_gate_test_pin", "clock_gate_out_pin"}


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.states = []
        self.attributes = {}


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        cell = pin = state = None
        with open(path) as stream:
            for line in stream:
                if match := CELL.match(line):
                    name = match[1]
                    cell = Cell(name) if name in wanted and name not in cells else None
                    if cell:
                        cells[name] = cell
                    pin = state = None
                    continue
                if cell is None:
                    continue
                if match := PIN.match(line):
                    pin = cell.pins.setdefault(match[1], {})
                    state = None
                elif match := STATE.match(line):
                    state = {"kind": match[1], "names": (match[2], match[3])}
                    cell.states.append(state)
                    pin = None
                elif match := ATTRIBUTE.match(line):
                    key, value = match[1], match[2].strip()
                    if state is not None and key in STATE_KEYS:
                        state[key] = value
                    elif pin is not None and key in PIN_KEYS:
                        pin[key] = value
                    elif key == "clock_gating_integrated_cell":
                        cell.attributes[key] = value
    return cells


def expression(text, names):
    """A Liberty boolean function as a Verilog expression."""
    tokens = re.findall(r"\w+|[!*&+|^()']|\S", text)
    out = []
    for index, token in enumerate(tokens):
        if token == "'":
            raise ValueError(f"postfix negation is not read: {text}")
        if re.fullmatch(r"\w+", token):
            if token in ("0", "1"):
                out.append(f"1'b{token}")
            elif token not in names:
                raise ValueError(f"unknown name {token} in {text}")
            else:
                out.append(token)
        else:
            mapped = {"!": "~", "*": "&", "&": "&", "+": "|", "|": "|", "^": "^", "(": "(", ")": ")"}.get(token)
            if mapped is None:
                raise ValueError(f"unknown operator {token} in {text}")
            out.append(mapped)
        # Liberty also writes AND as a space between two operands.
        following = tokens[index + 1] if index + 1 < len(tokens) else None
        if following and (re.fullmatch(r"\w+", token) or token == ")") and (re.fullmatch(r"\w+", following) or following in "!("):
            out.append("&")
    return " ".join(out)


# The kit's own models take their data through specify-block delays that Verilator drops, so each
# cell is written from its Liberty functions, with no delay.
def model(cell):
    ports = {name: pin for name, pin in cell.pins.items() if pin.get("direction") in ("input", "output", "inout")}
    inputs = [name for name, pin in ports.items() if pin["direction"] == "input"]
    outputs = [name for name, pin in ports.items() if pin["direction"] != "input"]
    lines = [f"module {cell.name} ({', '.join(ports)});"]
    lines += [f"  input {name};" for name in inputs] + [f"  output {name};" for name in outputs]
    internal = [name for state in cell.states for name in state["names"]]
    names = set(ports) | set(internal)

    if cell.attributes.get("clock_gating_integrated_cell"):
        kind = cell.attributes["clock_gating_integrated_cell"]
        clock = [name for name, pin in ports.items() if pin.get("clock_gate_clock_pin") == "true"]
        enables = [name for name, pin in ports.items()
                   if pin.get("clock_gate_enable_pin") == "true" or pin.get("clock_gate_test_pin") == "true"]
        gated = [name for name, pin in ports.items() if pin.get("clock_gate_out_pin") == "true"]
        if kind != "latch_posedge_precontrol" or len(clock) != 1 or not enables or len(gated) != 1:
            raise ValueError(f"{cell.name}: clock gate of kind {kind} is not modelled")
        lines += ["  reg open;", f"  always_latch if (!{clock[0]}) open = {' | '.join(enables)};",
                  f"  assign {gated[0]} = {clock[0]} & open;"]
        return "\n".join(lines + ["endmodule", ""])

    for state in cell.states:
        q, qn = state["names"]
        lines += [f"  reg {q};", f"  wire {qn} = ~{q};"]
        if state["kind"] == "ff":
            clock = state.get("clocked_on", "")
            edge = "negedge" if clock.startswith("!") and re.fullmatch(r"!\w+", clock) else "posedge"
            clock_name = clock.lstrip("!")
            if not re.fullmatch(r"\w+", clock_name) or clock_name not in ports:
                raise ValueError(f"{cell.name}: clock {clock!r} is not modelled")
            if state.get("clear") or state.get("preset"):
                raise ValueError(f"{cell.name}: asynchronous clear or preset is not modelled")
            lines.append(f"  always @({edge} {clock_name}) {q} <= {expression(state['next_state'], names)};")
        else:
            enable, data = state.get("enable"), state.get("data_in")
            if not enable or not data:
                raise ValueError(f"{cell.name}: latch without enable or data_in")
            lines.append(f"  always_latch if ({expression(enable, names)}) {q} = {expression(data, names)};")

    for name in outputs:
        function = ports[name].get("function")
        if function is None:
            raise ValueError(f"{cell.name}: output {name} has no function")
        lines.append(f"  assign {name} = {expression(function, names)};")
    return "\n".join(lines + ["endmodule", ""])


def main():
    parser = argparse.ArgumentParser(description="Verilog models of the netlists' standard cells from Liberty.")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--rtl", nargs="*", default=[], help="sources whose kit cells need models too")
    parser.add_argument("--known", nargs="*", default=[], help="modules that other files define")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    defined, used = set(args.known), {}
    for path in args.netlist:
        text = open(path).read()
        defined |= set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
        # An instance line: MASTER NAME ( with or without port connections after it.
        for master, ports in re.findall(r"^\s*([A-Za-z]\w*)\s+(?:\\\S+|\w+)\s*\(\s*(\S)", text, re.M):
            if master not in ("module", "input", "output", "inout", "wire", "assign"):
                used[master] = used.get(master, False) or ports != ")"
    for path in args.rtl:
        for master in re.findall(r"\b(\w+_ASAP7_75t_\w+)\s+\w+\s*\(", open(path).read()):
            used[master] = True
    wanted = {name for name in used if name not in defined}
    cells = read_cells(args.liberty, wanted)

    text = ["`timescale 1ns/1ps", ""]
    missing = []
    for name in sorted(wanted):
        if name in cells:
            try:
                text.append(model(cells[name]))
            except ValueError as error:
                print(f"cell_models: {error}")
                return 1
        elif not used[name]:
            # Taps, fill and decap carry no signal.
            text.append(f"module {name}();\nendmodule\n")
        else:
            missing.append(name)
    if missing:
        print(f"cell_models: no Liberty for {', '.join(sorted(missing))}")
        return 1
    with open(args.output, "w") as stream:
        stream.write("\n".join(text))
    print(f"cell_models: {len(wanted)} cells in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
