import glob
import os
import re

KIT_VERILOG = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=])
""", re.X | re.S)

DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")


class NetlistError(Exception):
    pass


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
        kind = match.lastgroup
        if kind == "escaped":
            tokens.append(("name", match.group()[1:]))
        elif kind not in ("space", "comment"):
            tokens.append((kind, match.group()))
        position = match.end()
    return tokens


def constant_bits(text):
    """Bits of a sized constant, most significant first, as '0', '1', 'x' or 'z'."""
    if "'" not in text:
        value = int(text)
        return [str((value >> i) & 1) for i in range(31, -1, -1)]
    width, rest = text.split("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    bits_per_digit = {"b": 1, "o": 3, "h": 4}
    if base == "d":
        value = int(digits)
        bits = [str((value >> i) & 1) for i in range(int(width or 32) - 1, -1, -1)]
        return bits
    bits = []
    for digit in digits:
        step = bits_per_digit[base]
        if digit in "xz?":
            bits.extend([digit.replace("?", "z")] * step)
        else:
            bits.extend(format(int(digit, 16), f"0{step}b"))
    width = int(width) if width else len(bits)
    bits = bits[-width:] if len(bits) >= width else [bits[0] if bits[0] in "xz" else "0"] * (width - len(bits)) + bits
    return bits


def bit_name(name, index=None):
    return name if index is None else f"{name}[{index}]"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # port names in header order
        self.directions = {}     # bit -> input/output/inout
        self.ranges = {}         # vector name -> (msb, lsb)
        self.instances = []      # (master, name, {pin: [bits]})
        self.assigns = []        # (left bits, right bits)

    def bus_bits(self, base):
        """Bits of a port named base, most significant first, whether declared as a vector or as
        escaped scalars base[i]."""
        if base in self.ranges:
            msb, lsb = self.ranges[base]
            step = -1 if msb >= lsb else 1
            return [bit_name(base, i) for i in range(msb, lsb + step, step)]
        if base in self.directions:
            return [base]
        indices = []
        for bit in self.directions:
            match = re.fullmatch(re.escape(base) + r"\[(\d+)\]", bit)
            if match:
                indices.append(int(match.group(1)))
        if not indices:
            return None
        return [bit_name(base, i) for i in sorted(indices, reverse=True)]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            raise NetlistError(f"{self.path}: expected {expected!r}, found {token[1]!r} (token {self.index})")
        self.index += 1
        return token

    def modules(self):
        result = {}
        while self.peek()[0] != "end":
            kind, text = self.take()
            if text == "module":
                module = self.module()
                result[module.name] = module
            elif text == "primitive":
                while self.take()[1] != "endprimitive":
                    pass
            else:
                raise NetlistError(f"{self.path}: unexpected {text!r} outside a module")
        return result

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, text = self.take()
                if kind == "name" and text not in DECLARATIONS + ("reg", "logic"):
                    module.ports.append(text)
                elif text in ("input", "output", "inout"):
                    self.declaration(module, text, ansi=True)
                    continue
            self.take(")")
        self.take(";")
        while True:
            kind, text = self.peek()
            if text == "endmodule":
                self.take()
                return module
            if text in DECLARATIONS or text == "reg":
                self.take()
                self.declaration(module, text)
            elif text == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif kind == "name":
                self.instance(module)
            else:
                raise NetlistError(f"{self.path}: unexpected {text!r} in module {module.name}")

    def declaration(self, module, kind, ansi=False):
        if self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        bounds = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.take()[1]
            if bounds:
                module.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                if ansi and name not in module.ports:
                    module.ports.append(name)
                if bounds:
                    msb, lsb = bounds
                    step = -1 if msb >= lsb else 1
                    for i in range(msb, lsb + step, step):
                        module.directions[bit_name(name, i)] = kind
                else:
                    module.directions[name] = kind
            if self.peek()[1] == ",":
                if ansi and self.peek(1)[1] in ("input", "output", "inout"):
                    self.take(",")
                    return
                self.take(",")
                continue
            if not ansi:
                self.take(";")
            return

    def expression(self, module):
        kind, text = self.peek()
        if text == "{":
            self.take("{")
            bits = []
            while True:
                if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                    raise NetlistError(f"{self.path}: replication is not read")
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "number":
            self.take()
            return ["'" + bit for bit in constant_bits(text)]
        if kind == "name":
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                msb = int(self.take()[1])
                if self.peek()[1] == ":":
                    self.take(":")
                    lsb = int(self.take()[1])
                    self.take("]")
                    step = -1 if msb >= lsb else 1
                    return [bit_name(text, i) for i in range(msb, lsb + step, step)]
                self.take("]")
                return [bit_name(text, msb)]
            if text in module.ranges:
                msb, lsb = module.ranges[text]
                step = -1 if msb >= lsb else 1
                return [bit_name(text, i) for i in range(msb, lsb + step, step)]
            return [text]
        raise NetlistError(f"{self.path}: cannot read expression at {text!r}")

    def instance(self, module):
        master = self.take()[1]
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.path}: parameters on instances are not read")
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    return Parser(tokenize(text, path), path).modules()


# CELL PORTS
# Directions of the kit's cells come from its Verilog models; macros and partitions bring their own.
def read_port_directions(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    masters = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        name, body = match.groups()
        module = Module(name)
        for declaration in re.finditer(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?((?:(?!\b(?:input|output|inout)\b)[^;()])*)", body):
            kind, _, msb, lsb, names = declaration.groups()
            for port in re.findall(r"[A-Za-z_]\w*", names):
                if port in ("wire", "reg", "logic", "input", "output", "inout"):
                    continue
                if msb is not None:
                    module.ranges[port] = (int(msb), int(lsb))
                    step = -1 if int(msb) >= int(lsb) else 1
                    for i in range(int(msb), int(lsb) + step, step):
                        module.directions[bit_name(port, i)] = kind
                else:
                    module.directions[port] = kind
        masters[name] = module
    return masters


def kit_masters():
    masters = {}
    files = sorted(glob.glob(os.path.join(KIT_VERILOG, "asap7sc7p5t_*.v"))) + [os.path.join(KIT_VERILOG, "empty.v")]
    if len(files) < 2:
        raise NetlistError(f"no cell models in {KIT_VERILOG}")
    for path in files:
        masters.update(read_port_directions(path))
    return masters


def kit_name(master):
    """The kit's Verilog models are RVT only; other flavours share their function."""
    return re.sub(r"_ASAP7_75t_(L|SL|SRAM)$", "_ASAP7_75t_R", master)


# FLAT CONNECTIVITY
class Flat:
    """Leaf cells of a hierarchy with their pins on flat nets, found by union of aliases."""

    def __init__(self, modules, masters, top):
        self.parent = {}
        self.masters = masters
        self.modules = modules
        self.top = modules[top]
        self.cells = {}        # path -> (master, {pin bit: net key})
        self.directions = {}   # path -> {pin bit: direction}
        self.expand(self.top, "")
        self.drivers = {}
        self.loads = {}
        for bit, direction in self.top.directions.items():
            root = self.find(bit)
            if direction == "input":
                self.drivers.setdefault(root, []).append(("port", bit))
            else:
                self.loads.setdefault(root, []).append(("port", bit))
        for path, (master, pins) in self.cells.items():
            for pin, key in pins.items():
                root = self.find(key)
                direction = self.directions[path].get(pin)
                if direction == "output":
                    self.drivers.setdefault(root, []).append((path, pin))
                else:
                    self.loads.setdefault(root, []).append((path, pin))

    def find(self, key):
        parent = self.parent
        root = key
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(key, key) != root:
            parent[key], key = root, parent[key]
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            # A constant stays the root, so that a tied net is seen as the constant.
            if b.startswith("'"):
                a, b = b, a
            self.parent[b] = a

    @staticmethod
    def key(prefix, bit):
        return bit if bit.startswith("'") else prefix + bit

    def pin_bits(self, master_module, pin, width, where):
        bits = master_module.bus_bits(pin)
        if bits is None:
            raise NetlistError(f"{where}: {master_module.name} has no pin {pin}")
        if len(bits) != width:
            raise NetlistError(f"{where}: pin {pin} of {master_module.name} has {len(bits)} bits, connected to {width}")
        return bits

    def expand(self, module, prefix):
        for left, right in module.assigns:
            if len(left) != len(right):
                raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
            for a, b in zip(left, right):
                self.union(self.key(prefix, a), self.key(prefix, b))
        for master, name, pins in module.instances:
            path = prefix + name
            if master in self.modules:
                child = self.modules[master]
                for pin, bits in pins.items():
                    if not bits:
                        continue
                    for inner, outer in zip(self.pin_bits(child, pin, len(bits), path), bits):
                        self.union(path + "/" + inner, self.key(prefix, outer))
                self.expand(child, path + "/")
                continue
            model = self.masters.get(kit_name(master))
            if model is None:
                raise NetlistError(f"{path}: no model of cell {master}")
            connected = {}
            for pin, bits in pins.items():
                if not bits:
                    continue
                for inner, outer in zip(self.pin_bits(model, pin, len(bits), path), bits):
                    connected[inner] = self.key(prefix, outer)
            self.cells[path] = (master, connected)
            self.directions[path] = model.directions

    def net(self, path, pin):
        key = self.cells[path][1].get(pin)
        return None if key is None else self.find(key)


# ADAPTERS
def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def port_groups(module):
    """Ports by base name: (base, direction, width or None for a scalar), in header order."""
    groups = {}
    for bit, direction in module.directions.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", bit)
        if match:
            base, index = match.group(1), int(match.group(2))
            width = groups.get(base, (direction, 0))[1] or 0
            groups[base] = (direction, max(width, index + 1))
        else:
            groups[bit] = (direction, None)
    return [(base, direction, width) for base, (direction, width) in groups.items()]


def adapter(module, inner_name):
    """A module named as the netlist's, with vector ports, around the netlist renamed inner_name.
    OpenROAD writes bus ports as escaped scalars (scan_in[0]), which neither a bench nor an
    instance with vector connections can reach."""
    groups = port_groups(module)
    lines = [f"module {module.name} ("]
    declarations = []
    for base, direction, width in groups:
        vector = f" [{width - 1}:0]" if width else ""
        declarations.append(f"  {direction} wire{vector} {base}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append(f"  {inner_name} u_gates (")
    connections = []
    # A port that the netlist declares as a vector is connected whole; escaped scalars bit by bit.
    for base in module.ranges:
        if base in module.ports or any(bit.startswith(base + "[") for bit in module.directions):
            connections.append(f"    .{verilog_name(base)}({base})")
    for bit in module.directions:
        match = re.fullmatch(r"(.+)\[(\d+)\]", bit)
        if match and match.group(1) in module.ranges:
            continue
        outer = f"{match.group(1)}[{match.group(2)}]" if match else bit
        connections.append(f"    .{verilog_name(bit)}({outer})")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def copy_for_simulation(source, target, rename=None):
    """Copy of a netlist whose cells name the kit's RVT models, and whose module is optionally
    renamed."""
    with open(source) as handle:
        text = handle.read()
    text = re.sub(r"\b(\w+_ASAP7_75t_)(L|SL|SRAM)\b", r"\1R", text)
    if rename:
        old, new = rename
        text, count = re.subn(r"^module\s+" + re.escape(old) + r"\b", f"module {new}", text, flags=re.M)
        if count != 1:
            raise NetlistError(f"{source}: module {old} found {count} times")
    with open(target, "w") as handle:
        handle.write(text)


# SIMULATION SOURCES
def kit_copy(work):
    """The kit's models with two changes to the sequential cells. Flops and latches get a 20 ps
    clock-to-output delay: every cell is otherwise without delay, so a flop whose clock passes more
    buffers or gates than its neighbour's could take the neighbour's new value. The gates that only
    feed timing-check conditions are left out; Icarus does not evaluate those checks, and the gates
    more than double the run time."""
    folder = os.path.join(work, "cells")
    os.makedirs(folder, exist_ok=True)
    files = []
    for name in sorted(os.listdir(KIT_VERILOG)):
        if not (name.startswith("asap7sc7p5t_") or name == "empty.v"):
            continue
        with open(os.path.join(KIT_VERILOG, name)) as handle:
            text = handle.read()
        if "_SEQ_" in name:
            text, count = re.subn(r"^(\s*)buf \((QN|Q), (int_fwire_IQN|int_fwire_IQ)\);",
                                  r"\1buf #0.02 (\2, \3);", text, flags=re.M)
            if count < 20:
                raise NetlistError(f"{name}: only {count} flop outputs found for the delay")
            text, count = re.subn(r"(// Additional timing gates\n).*?(\n\s*specify)", r"\1\2", text, flags=re.S)
            if count < 10:
                raise NetlistError(f"{name}: only {count} timing-check sections found")
        target = os.path.join(folder, name)
        with open(target, "w") as handle:
            handle.write(text)
        files.append(target)
    return files


def model_files(root):
    folder = os.path.join(root, "rtl", "models")
    return [os.path.join(folder, name) for name in sorted(os.listdir(folder)) if name.endswith(".v")]


def bus_connected(parent, partition, module):
    """True when the parent connects a partition by vector pins that the partition's netlist
    has only as escaped scalars."""
    for master, _, pins in parent.instances:
        if master == partition and any(pin not in module.directions for pin in pins):
            return True
    return False


def netlist_sources(modules, level, top_file, partition_files, work, adapt_top):
    """Copies of a level's netlist and its partitions' for Icarus, with adapters where vector
    ports are needed: for the level itself when a bench instantiates it (adapt_top), and for a
    partition that the top connects by vector pins."""
    sources = []
    top_copy = os.path.join(work, f"{level}.v")
    if adapt_top:
        copy_for_simulation(top_file, top_copy, rename=(level, f"{level}_gates"))
        adapter_path = os.path.join(work, f"{level}_adapter.v")
        with open(adapter_path, "w") as handle:
            handle.write(adapter(modules[level], f"{level}_gates"))
        sources += [top_copy, adapter_path]
    else:
        copy_for_simulation(top_file, top_copy)
        sources.append(top_copy)
    for partition, path in partition_files.items():
        copy = os.path.join(work, f"{partition}.v")
        if bus_connected(modules[level], partition, modules[partition]):
            copy_for_simulation(path, copy, rename=(partition, f"{partition}_gates"))
            adapter_path = os.path.join(work, f"{partition}_adapter.v")
            with open(adapter_path, "w") as handle:
                handle.write(adapter(modules[partition], f"{partition}_gates"))
            sources += [copy, adapter_path]
        else:
            copy_for_simulation(path, copy)
            sources.append(copy)
    return sources
