"""Holds the supply pins and voltages of the Kandy-SSE Liberty views to the abstract and the kit.

python3 flow/check_liberty.py VIEWS
"""

import glob
import gzip
import os
import re
import sys

views = sys.argv[1]
kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
problems = []


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = []
        self.groups = []

    def values(self, name):
        return [value for key, value in self.attributes if key == name]

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


# Liberty syntax
# Every statement must be a simple attribute, a complex attribute or a group, and
# anything else stops the check.
TOKEN = re.compile(r'\s*("(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+)')
PUNCTUATION = set("(){};:,")


def tokens(text, source):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    position = 0
    line = 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                sys.exit(f"ERROR {source}: unreadable text at offset {position}")
            return
        line += text.count("\n", position, match.start(1))
        yield match.group(1), line
        position = match.end()


def parse(text, source):
    stream, lines = zip(*tokens(text, source)) if text.strip() else ((), ())
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            sys.exit(f"ERROR {source}: the text ends inside a statement")
        token = stream[index]
        if expected and token != expected:
            sys.exit(f"ERROR {source}: '{expected}' expected, '{token}' found at token {index}")
        index += 1
        return token

    def statements(group):
        while index < len(stream) and stream[index] != "}":
            name = take()
            if name in PUNCTUATION:
                sys.exit(f"ERROR {source}: '{name}' where a statement begins, at token {index - 1}")
            separator = take()
            # An attribute ends at its semicolon or at the end of its line.
            if separator == ":":
                words = []
                line = lines[index - 1]
                while index < len(stream) and lines[index] == line and stream[index] != ";":
                    word = take()
                    if word in PUNCTUATION:
                        sys.exit(f"ERROR {source}: '{word}' in the value of '{name}'")
                    words.append(word.strip('"'))
                if index < len(stream) and stream[index] == ";":
                    take()
                if not words:
                    sys.exit(f"ERROR {source}: no value for '{name}' on line {line + 1}")
                group.attributes.append((name, " ".join(words)))
                continue
            if separator != "(":
                sys.exit(f"ERROR {source}: ':' or '(' expected after '{name}', '{separator}' found")
            arguments = []
            while (word := take()) != ")":
                if word in PUNCTUATION - {","}:
                    sys.exit(f"ERROR {source}: '{word}' in the arguments of '{name}'")
                if word != ",":
                    arguments.append(word.strip('"'))
            line = lines[index - 1]
            if index < len(stream) and stream[index] == "{":
                take()
                child = Group(name, arguments)
                statements(child)
                take("}")
                group.groups.append(child)
                continue
            if index < len(stream) and stream[index] == ";":
                take()
            elif index < len(stream) and lines[index] == line:
                sys.exit(f"ERROR {source}: ';' or '{{' expected after '{name} (...)' on line {line + 1}")
            group.attributes.append((name, arguments))

    top = Group("file", [])
    statements(top)
    if index != len(stream):
        sys.exit(f"ERROR {source}: unbalanced '}}' at token {index}")
    return top


def single(group, name, source):
    values = group.values(name)
    if len(values) != 1:
        sys.exit(f"ERROR {source}: {len(values)} values of {name}")
    return values[0]


# Supplies of the abstract, by use
supplies = {}
pin = None
with open(os.path.join(views, "kandy_sse.lef")) as abstract:
    for line in abstract:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["USE"] and pin and words[1] in ("POWER", "GROUND"):
            supplies[pin] = "primary_" + words[1].lower()
        elif words[:1] == ["END"] and words[1:2] == [pin]:
            pin = None
if not supplies:
    sys.exit("ERROR the abstract has no POWER or GROUND pin")

for corner, process in (("slow", "SS"), ("fast", "FF")):

    # Kit conditions, the same in every library that the flow reads at this corner
    kit_conditions = {}
    libraries = []
    for vt in ("LVT", "SLVT"):
        libraries += sorted(glob.glob(os.path.join(kit, f"asap7sc7p5t_*_{vt}_{process}_nldm_2*")))
    if not libraries:
        sys.exit(f"ERROR no kit Liberty for {process} in {kit}")
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        header = ""
        with opener(path, "rt") as stream:
            for line in stream:
                if re.match(r"\s*cell\s*\(", line):
                    break
                header += line
        library = parse(header + "}", path).children("library")[0]
        default = single(library, "default_operating_conditions", path)
        conditions = {group.names[0]: group for group in library.children("operating_conditions")}
        if default not in conditions:
            sys.exit(f"ERROR {path}: no operating conditions {default}")
        state = {
            "voltage_map": {name: float(voltage) for name, voltage in library.values("voltage_map")},
            "nom_voltage": float(single(library, "nom_voltage", path)),
            "nom_temperature": float(single(library, "nom_temperature", path)),
            "operating_conditions": default,
            "voltage": float(single(conditions[default], "voltage", path)),
            "temperature": float(single(conditions[default], "temperature", path)),
        }
        if kit_conditions and state != kit_conditions:
            sys.exit(f"ERROR {path} differs from {libraries[0]} in its voltages or conditions")
        kit_conditions = state

    # View header
    path = os.path.join(views, f"kandy_sse_{corner}.lib")
    with open(path) as stream:
        libraries_in_view = parse(stream.read(), path).children("library")
    if len(libraries_in_view) != 1:
        sys.exit(f"ERROR {path}: {len(libraries_in_view)} library groups")
    library = libraries_in_view[0]
    voltage_map = {}
    if not library.values("voltage_map"):
        problems.append(f"{corner}: no voltage_map")
    for name, voltage in library.values("voltage_map"):
        voltage_map[name] = float(voltage)
        if voltage_map[name] != kit_conditions["voltage_map"].get(name):
            problems.append(f"{corner}: voltage_map {name} is {voltage} V, the kit's "
                            f"{process} Liberty gives {kit_conditions['voltage_map'].get(name)}")
    for name in ("nom_voltage", "nom_temperature"):
        values = library.values(name)
        if len(values) != 1 or float(values[0]) != kit_conditions[name]:
            problems.append(f"{corner}: {name} {values}, the kit's {process} Liberty gives "
                            f"{kit_conditions[name]}")
    default = library.values("default_operating_conditions")
    conditions = {group.names[0]: group for group in library.children("operating_conditions")}
    if default != [kit_conditions["operating_conditions"]] or default[0] not in conditions:
        problems.append(f"{corner}: default operating conditions {default}, the kit's {process} "
                        f"Liberty gives {kit_conditions['operating_conditions']}")
    else:
        for name in ("voltage", "temperature"):
            values = conditions[default[0]].values(name)
            if len(values) != 1 or float(values[0]) != kit_conditions[name]:
                problems.append(f"{corner}: operating {name} {values}, the kit's {process} "
                                f"Liberty gives {kit_conditions[name]}")

    # Supply pins of the cell
    cells = [cell for cell in library.children("cell") if cell.names == ["kandy_sse"]]
    if len(cells) != 1:
        sys.exit(f"ERROR {path}: {len(cells)} cells named kandy_sse")
    cell = cells[0]
    signals = {name for pin in cell.children("pin") for name in pin.names}
    bits = len(signals)
    for bus in cell.children("bus"):
        signals.update(bus.names)
        bits += sum(len(pin.names) for pin in bus.children("pin"))
    pg_pins = {pin.names[0]: pin for pin in cell.children("pg_pin")}
    described = []
    for name, pg_type in sorted(supplies.items()):
        if name in signals:
            problems.append(f"{corner}: {name} is a signal pin")
        if name not in pg_pins:
            problems.append(f"{corner}: no pg_pin {name}")
            continue
        if pg_pins[name].values("pg_type") != [pg_type]:
            problems.append(f"{corner}: pg_pin {name} has pg_type {pg_pins[name].values('pg_type')}, "
                            f"not {pg_type}")
        voltage_name = pg_pins[name].values("voltage_name")
        if len(voltage_name) != 1 or voltage_name[0] not in voltage_map:
            problems.append(f"{corner}: pg_pin {name} has voltage_name {voltage_name}, which the "
                            f"voltage map does not give")
            continue
        described.append(f"{name} {pg_type} {voltage_map[voltage_name[0]]:g} V")
    for name in sorted(set(pg_pins) - set(supplies)):
        problems.append(f"{corner}: pg_pin {name} is not a supply pin of the abstract")

    kit_voltages = [f"{name} {voltage:g} V" for name, voltage in kit_conditions["voltage_map"].items()]
    print(f"RESULT liberty {corner}: {', '.join(described) or 'no supplies'}, "
          f"{' '.join(default) or 'no conditions'}, {bits} signal pins; kit's {len(libraries)} "
          f"{process} libraries: {', '.join(kit_voltages)}, {kit_conditions['operating_conditions']}")

for problem in problems:
    print(f"PROBLEM {problem}")
if problems:
    sys.exit(1)
print("check_views liberty: PASS")
