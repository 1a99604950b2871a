import collections

Event = collections.namedtuple("Event", "kind cycle fields line")

FIELD_COUNTS = {
    "ING": 1,
    "DSP": 2,
    "RDY": 3,
    "CMP": 2,
    "WB": 3,
    "CFG": 2,
}


class TraceError(Exception):
    pass


def parse_line(text, number):
    words = text.split()
    kind = words[1] if len(words) > 1 else ""
    if kind not in FIELD_COUNTS:
        raise TraceError(f"line {number}: unknown record '{text.strip()}'")
    if len(words) != 3 + FIELD_COUNTS[kind]:
        raise TraceError(f"line {number}: wrong field count in '{text.strip()}'")
    try:
        cycle = int(words[2], 10)
        if kind == "ING":
            fields = (int(words[3], 16),)
        elif kind == "DSP":
            fields = (int(words[3], 10), int(words[4], 16))
        elif kind == "RDY":
            fields = (int(words[3], 16), int(words[4], 16), int(words[5], 10))
        elif kind == "CMP":
            fields = (int(words[3], 10), int(words[4], 16))
        elif kind == "WB":
            fields = (int(words[3], 10), int(words[4], 16), int(words[5], 16))
        else:
            fields = (int(words[3], 16), int(words[4], 16))
    except ValueError:
        raise TraceError(f"line {number}: bad number in '{text.strip()}'")
    return Event(kind, cycle, fields, number)


def read_trace(path):
    events = []
    with open(path, errors="replace") as handle:
        for number, text in enumerate(handle, 1):
            # Bench logs carry other lines; only records that start with TR count
            if not text.startswith("TR "):
                continue
            events.append(parse_line(text, number))
    return events


def format_event(kind, cycle, fields):
    if kind == "ING":
        return f"TR ING {cycle} {fields[0]:032x}"
    if kind == "DSP":
        return f"TR DSP {cycle} {fields[0]} {fields[1]:032x}"
    if kind == "RDY":
        return f"TR RDY {cycle} {fields[0]:04x} {fields[1]:04x} {fields[2]}"
    if kind == "CMP":
        return f"TR CMP {cycle} {fields[0]} {fields[1]:018x}"
    if kind == "WB":
        return f"TR WB {cycle} {fields[0]} {fields[1]:02x} {fields[2]:016x}"
    return f"TR CFG {cycle} {fields[0]:04x} {fields[1]:02x}"
