import argparse
import re
import sys

MAPPED = re.compile(r"^\*(\d+)(?=$|[:/])")
SCALE = {"F": 1.0, "MF": 1e-3, "UF": 1e-6, "NF": 1e-9, "PF": 1e-12, "FF": 1e-15,
         "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


# The capacitance and resistance units of a header, in farad and ohm.
def units(header):
    found = {}
    for line in header:
        words = line.split()
        if len(words) == 3 and words[0] in ("*C_UNIT", "*R_UNIT"):
            found[words[0]] = float(words[1]) * SCALE[words[2].upper()]
    if len(found) != 2:
        sys.exit("no *C_UNIT or *R_UNIT in a header")
    return found["*C_UNIT"], found["*R_UNIT"]


# Values of a partition's nets in the top's units.
def rescale(nets, capacitance, resistance):
    for net in nets.values():
        net["cap"] *= capacitance
        for entry in net["caps"]:
            entry[-1] = "{:g}".format(float(entry[-1]) * capacitance)
        for entry in net["res"]:
            entry[-1] = "{:g}".format(float(entry[-1]) * resistance)
        for entry in net["conn"]:
            for index, word in enumerate(entry[:-1]):
                if word == "*L":
                    entry[index + 1] = "{:g}".format(float(entry[index + 1]) * capacitance)


def read_spef(path):
    # The header's lines and {net: block}, with *NAME_MAP indices written out.
    names = {}
    nets = {}
    header = []
    block = None
    section = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if block is None:
                if words[0] == "*NAME_MAP":
                    section = "map"
                elif words[0] == "*D_NET":
                    section = None
                elif section == "map" and words[0].startswith("*") and words[0][1:].isdigit():
                    names[words[0]] = words[1]
                    continue
                elif words[0].startswith("*") and section == "map":
                    section = None
            if block is None and words[0] != "*D_NET":
                if section != "map":
                    header.append(line.rstrip("\n"))
                continue
            if words[0] == "*D_NET":
                block = {"name": expand(words[1], names), "cap": float(words[2]), "conn": [], "caps": [], "res": []}
                section = None
            elif words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
            elif words[0] == "*END":
                nets[block["name"]] = block
                block = None
            elif section == "*CONN" and words[0] in ("*P", "*I"):
                block["conn"].append([words[0], expand(words[1], names)] + words[2:])
            elif section == "*CAP":
                block["caps"].append([expand(word, names) for word in words[1:-1]] + [words[-1]])
            elif section == "*RES":
                block["res"].append([expand(word, names) for word in words[1:-1]] + [words[-1]])
    return header, nets


def expand(word, names):
    match = MAPPED.match(word)
    if match:
        return names["*" + match.group(1)] + word[match.end():]
    return word


# A partition's own parasitics name a bus bit as an escaped scalar (disp_desc\[5\]), the top's as a bit of
# the macro's bus (disp_desc[5]).
def plain(name):
    return name.replace("\\", "")


# The top's own parasitics, with each partition pin named as the partition's netlist names it. Written
# as read otherwise, so that the reader sees the top's file.
def write_top(source, target, instances):
    names = {}
    pins = re.compile(r"(?<![\w\\])(\*\d+|[A-Za-z_]\w*):([A-Za-z_]\w*)\[(\d+)\]")

    def escape(match):
        if names.get(match.group(1), match.group(1)) not in instances:
            return match.group(0)
        return "{}:{}\\[{}\\]".format(match.group(1), match.group(2), match.group(3))
    with open(source) as spef, open(target, "w") as out:
        in_map = False
        for line in spef:
            words = line.split()
            if words and words[0] == "*NAME_MAP":
                in_map = True
            elif words and words[0].startswith("*") and not words[0][1:].isdigit():
                in_map = False
            elif in_map and len(words) == 2:
                names[words[0]] = words[1]
            out.write(line if in_map else pins.sub(escape, line))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", action="append", required=True, help="INSTANCE=SPEF")
    parser.add_argument("--top-out", required=True)
    parser.add_argument("--escape-pins", action="store_true", help="partitions have escaped bit ports")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    header, top_nets = read_spef(args.top)
    top_capacitance, top_resistance = units(header)
    partitions = {}
    files = {}
    for entry in args.partition:
        instance, path = entry.split("=", 1)
        if path not in files:
            partition_header, nets = read_spef(path)
            capacitance, resistance = units(partition_header)
            rescale(nets, capacitance / top_capacitance, resistance / top_resistance)
            files[path] = nets
        partitions[instance] = files[path]

    write_top(args.top, args.top_out, set(partitions) if args.escape_pins else set())

    # Where each partition pin meets the top: the top's net that holds INSTANCE:PORT.
    top_net_of = {}
    for name, net in top_nets.items():
        for kind, node, *rest in net["conn"]:
            instance, _, port = node.partition(":")
            if kind == "*I" and instance in partitions:
                top_net_of[(instance, plain(port))] = name

    # Each partition's nets by the plain name of the port that they hold.
    port_nets = {}
    for instance, nets in partitions.items():
        port_nets[instance] = {plain(entry[1]): (name, entry[1], entry[2])
                               for name, net in nets.items() for entry in net["conn"] if entry[0] == "*P"}
    merged = []
    unconnected = []
    for instance, ports in port_nets.items():
        for key, (net_name, port, direction) in ports.items():
            if direction != "O":
                continue
            top_name = top_net_of.get((instance, key))
            if top_name is None:
                unconnected.append(instance + "/" + port)
                continue
            merged.append(merge(instance, net_name, port, top_nets[top_name], partitions, port_nets))

    with open(args.out, "w") as out:
        out.write("\n".join(header) + "\n\n")
        for text in merged:
            out.write(text)
    print("boundary nets: {} merged, {} partition outputs with no net at the top{}".format(
        len(merged), len(unconnected), (": " + ", ".join(unconnected[:5])) if unconnected else ""))


def merge(instance, net_name, port_name, top_net, partitions, port_nets):
    # One network for a net driven inside a partition: its own part, the top's part, and the part inside
    # every other partition that the net enters, joined where it crosses each partition pin.
    name = instance + "/" + net_name
    conn = []
    caps = []
    res = []
    total = 0.0
    junctions = {}

    def junction(owner, port):
        key = (owner, plain(port))
        if key not in junctions:
            junctions[key] = "{}:{}".format(name, 900000 + len(junctions))
        return junctions[key]

    def inner(owner, net_name, port):
        net = partitions[owner][net_name]

        # Another port of the same partition, met through a coupling capacitance, is a pin of it.
        def node(word):
            if word == port:
                return junction(owner, port)
            if ":" not in word and plain(word) in port_nets[owner]:
                return owner + ":" + word
            return owner + "/" + word
        conn.extend([kind, node(pin)] + rest for kind, pin, *rest in net["conn"] if kind == "*I")
        caps.extend([node(word) for word in entry[:-1]] + [entry[-1]] for entry in net["caps"])
        res.extend([node(word) for word in entry[:-1]] + [entry[-1]] for entry in net["res"])
        return net["cap"]

    total += inner(instance, net_name, port_name)
    total += top_net["cap"]
    for kind, pin, *rest in top_net["conn"]:
        owner, _, port = pin.partition(":")
        if kind == "*I" and owner in partitions:
            if (owner, plain(port)) != (instance, plain(port_name)):
                if plain(port) not in port_nets[owner]:
                    sys.exit("{}: no port {} in the parasitics of {}".format(top_net["name"], port, owner))
                other_net, other_port, direction = port_nets[owner][plain(port)]
                total += inner(owner, other_net, other_port)
        else:
            conn.append([kind, pin] + rest)

    def top_node(word):
        owner, _, port = word.partition(":")
        return junction(owner, port) if owner in partitions else word
    caps.extend([top_node(word) for word in entry[:-1]] + [entry[-1]] for entry in top_net["caps"])
    res.extend([top_node(word) for word in entry[:-1]] + [entry[-1]] for entry in top_net["res"])

    lines = ["*D_NET {} {:g}".format(name, total), "*CONN"]
    lines += [" ".join(entry) for entry in conn]
    lines.append("*CAP")
    lines += ["{} {}".format(index, " ".join(entry)) for index, entry in enumerate(caps, 1)]
    lines.append("*RES")
    lines += ["{} {}".format(index, " ".join(entry)) for index, entry in enumerate(res, 1)]
    lines.append("*END")
    return "\n".join(lines) + "\n\n"


if __name__ == "__main__":
    main()
