"""Tables of a routed build's hold buffers, repair buffers, power, registers and cells."""
import gzip
import json
import os
import re
import statistics
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path


def fail(message):
    sys.exit(f"breakdown: {message}")


def need(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    return path


def read_table(path):
    rows = []
    header = None
    for line in need(path).read_text().splitlines():
        if line.startswith("#") or not line:
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            continue
        if len(fields) != len(header):
            fail(f"{path}: line with {len(fields)} fields, {len(header)} expected: {line[:80]}")
        rows.append(dict(zip(header, fields)))
    if not rows:
        fail(f"{path} has no rows")
    return rows


def median(values):
    return statistics.median(values) if values else float("nan")


def shown(value, spec):
    if isinstance(value, float) and value != value:
        return "-"
    return format(value, spec) if spec else str(value)


def text_table(header, rows, formats):
    cells = [header] + [[shown(value, spec) for value, spec in zip(row, formats)] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    lines = []
    for number, row in enumerate(cells):
        lines.append("  ".join(cell.ljust(width) if not formats[column] else cell.rjust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines)


# Inputs

build = Path(os.environ.get("BUILD_DIR", ""))
power_dir = Path(os.environ.get("BREAKDOWN_POWER", ""))
if not os.environ.get("BUILD_DIR") or not os.environ.get("BREAKDOWN_POWER"):
    fail("BUILD_DIR and BREAKDOWN_POWER must be set")
reports = build / "reports"
for stale in ("hold", "repair", "power", "registers", "cells", "figures"):
    (reports / f"breakdown_{stale}.txt").unlink(missing_ok=True)
(reports / "breakdown_registers.tsv").unlink(missing_ok=True)
log_dirs = [Path(folder) for folder in os.environ.get("BREAKDOWN_LOGS", str(build / "logs")).split()]
limits = tomllib.loads(need(os.environ.get("BREAKDOWN_LIMITS", "signoff/kandy_sse.limits.toml")).read_text())
kit = Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/lib/NLDM"

cells = {row["instance"]: row for row in read_table(reports / "breakdown_cells.tsv")}
hold = read_table(reports / "breakdown_hold.tsv")
endpoints = {row["endpoint"]: row for row in read_table(reports / "breakdown_hold_endpoints.tsv")}

power = {}
for row in read_table(power_dir / "instances.tsv"):
    power[row["instance"]] = [float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w")]
report = json.loads(need(power_dir.parent / "report.json").read_text())["figures"]

# The activity annotation and the TT libraries are the ones that sign-off's power run read.
power_script = need(power_dir / "power.tcl").read_text()
found = re.search(r'set ::so::annotate "([^"]+)"', power_script)
if not found:
    fail(f"no activity annotation named in {power_dir / 'power.tcl'}")
activity = {}
for line in need(found.group(1)).read_text().splitlines():
    entry = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
    if entry:
        activity[entry.group(1).replace("\\", "")] = float(entry.group(2))
if not activity:
    fail("the activity annotation holds no pin")
found = re.search(r"set ::so::libs \[list (.*)\]", power_script)
if not found:
    fail(f"no library list in {power_dir / 'power.tcl'}")
typical_libs = re.findall(r'"([^"]+)"', found.group(1))

physical = set(power) - set(cells) - {name for name, row in cells.items() if row["role"] == "macro"}
physical_power = sum(sum(power[name]) for name in physical)
if any(not re.match(r"(FILLER|DECAP|TAPCELL|PHY_EDGE|TAP_)", name) for name in physical):
    odd = sorted(name for name in physical if not re.match(r"(FILLER|DECAP|TAPCELL|PHY_EDGE|TAP_)", name))
    fail(f"{len(odd)} instances in the power report are not in the database, such as {odd[0]}")
missing = [name for name in cells if name not in power]
if missing:
    fail(f"{len(missing)} cells have no power figure, such as {missing[0]}")


# Liberty

library_text = {}


def cell_group(libraries, cell):
    for path in libraries:
        if path not in library_text:
            opener = gzip.open if str(path).endswith(".gz") else open
            with opener(path, "rt") as handle:
                library_text[path] = handle.read()
        text = library_text[path]
        start = re.search(r"\n\s*cell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(cell), text)
        if not start:
            continue
        depth = 0
        for position in range(start.end() - 1, len(text)):
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            if depth == 0:
                return parse_group(text[start.start():position + 1]), text
    fail(f"{cell} is in none of {', '.join(str(path) for path in libraries)}")


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+')


def parse_group(text):
    tokens = TOKEN.findall(text)
    position = 0

    def group():
        nonlocal position
        node = {"attributes": {}, "groups": []}
        while position < len(tokens):
            name = tokens[position]
            position += 1
            if name == "}":
                return node
            if tokens[position] == ":":
                value = tokens[position + 1]
                position += 2
                if tokens[position] == ";":
                    position += 1
                node["attributes"][name] = value.strip('"')
            elif tokens[position] == "(":
                arguments = []
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = group()
                    child["type"] = name
                    child["arguments"] = arguments
                    node["groups"].append(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    node["attributes"][name] = arguments
        return node

    return group()["groups"][0]


def numbers(entry):
    return [[float(value) for value in row.split(",")] for row in entry]


def template_indexes(text, template):
    pattern = r"(lu_table_template|power_lut_template)\s*\(\s*%s\s*\)\s*\{([^}]*)\}" % re.escape(template)
    found = re.search(pattern, text)
    if not found:
        fail(f"no Liberty template {template}")
    body = found.group(2)
    indexes = {}
    for key in ("variable_1", "variable_2"):
        variable = re.search(key + r"\s*:\s*(\w+)", body)
        index = re.search(key.replace("variable", "index") + r'\s*\("([^"]+)"\)', body)
        if variable:
            values = [float(value) for value in index.group(1).split(",")] if index else None
            indexes[key] = (variable.group(1), values)
    return indexes


def lookup(table, text, slew, load=None):
    template = table["arguments"][0] if table["arguments"] else "scalar"
    indexes = template_indexes(text, template) if template != "scalar" else {}
    values = numbers(table["attributes"]["values"])
    if len(values) == 1 and len(values[0]) == 1:
        return values[0][0]
    axes = {}
    for number in (1, 2):
        variable, index = indexes.get(f"variable_{number}", (None, None))
        if f"index_{number}" in table["attributes"]:
            index = numbers(table["attributes"][f"index_{number}"])[0]
        if variable:
            axes[variable] = index
    slew_axis = axes.get("input_net_transition") or axes.get("input_transition_time")
    load_axis = axes.get("total_output_net_capacitance")
    if slew_axis is None:
        fail(f"table {table['type']} without an input slew axis")

    def between(axis, value):
        upper = next((number for number in range(1, len(axis)) if axis[number] >= value), len(axis) - 1)
        return upper - 1, (value - axis[upper - 1]) / (axis[upper] - axis[upper - 1])

    row, row_weight = between(slew_axis, slew)
    if load_axis is None:
        flat = values[0] if len(values) == 1 else [line[0] for line in values]
        return flat[row] + row_weight * (flat[row + 1] - flat[row])
    column, column_weight = between(load_axis, load)
    corner = [[values[row + i][column + j] for j in (0, 1)] for i in (0, 1)]
    near = corner[0][0] + column_weight * (corner[0][1] - corner[0][0])
    far = corner[1][0] + column_weight * (corner[1][1] - corner[1][0])
    return near + row_weight * (far - near)


def pin_group(cell, name):
    for group in cell["groups"]:
        if group["type"] == "pin" and group["arguments"][0] == name:
            return group
    fail(f"no pin {name}")


def libraries(pattern):
    found = sorted(kit.glob(pattern))
    if not found:
        fail(f"no Liberty file matches {kit / pattern}")
    return found


def flavour_libraries(libraries_found, cell):
    flavour = {"L": "LVT", "SL": "SLVT", "R": "RVT"}[cell.rsplit("_", 1)[1]]
    return [path for path in libraries_found if f"_{flavour}_" in str(path)]


def held_clock_energy(cell, slew):
    """Energy per clock cycle (fJ) drawn at the clock pin of a scan flop whose D equals its state.

    Both supply pins' tables are added, as the power report adds them."""
    candidates = sorted(flavour_libraries(typical_libs, cell), key=lambda path: "_SEQ_" not in path)
    group, text = cell_group(candidates, cell)
    states = defaultdict(dict)
    for entry in pin_group(group, "CLK")["groups"]:
        if entry["type"] != "internal_power":
            continue
        terms = {term.lstrip("!"): not term.startswith("!")
                 for term in re.findall(r"!?\w+", entry["attributes"].get("when", ""))}
        if "D" not in terms or "QN" not in terms or terms["D"] == terms["QN"]:
            continue
        if terms.get("SE") or terms.get("SETN") is False or terms.get("RESETN") is False:
            continue
        state = tuple(sorted(item for item in terms.items() if item[0] != "QN"))
        supply = entry["attributes"]["related_pg_pin"]
        if supply in states[state]:
            fail(f"{cell}: two clock-pin power tables for one state")
        states[state][supply] = sum(lookup(table, text, slew) for table in entry["groups"])
    if not states:
        fail(f"{cell} has no clock-pin power table with D held")
    states = {state: sum(supplies.values()) for state, supplies in states.items()}
    return statistics.mean(states.values()), float(pin_group(group, "CLK")["attributes"]["capacitance"]), \
        float(re.search(r"nom_voltage\s*:\s*([\d.]+)", text).group(1))


# Roles and units

register_cells = [row for row in cells.values() if row["role"] == "register"]
macro_count = sum(1 for row in cells.values() if row["role"] == "macro")


def named_unit(name):
    head = name.split(".")[0]
    if head.startswith("u_") or head.startswith("eco_") and "." in name:
        return head
    if head.startswith("spare"):
        return "spares"
    return None


def vote(load):
    """The unit that a load lends to the cell driving it. An ECO's patch cells lend the unit
    of what they drive, since they are named after the change and not after the logic."""
    if cells[load]["role"] == "macro":
        return None
    if cells[load]["role"] in ("register", "clock") or (named_unit(load) or "eco_").startswith("u_"):
        return named_unit(load)
    return load_unit(load, True)


sys.setrecursionlimit(100000)
unit_of = {}


lent_unit = {}


def load_unit(name, lending=False):
    """Unit of a cell without one in its name: the most common unit among the cells it drives."""
    row = cells[name]
    if row["role"] == "macro":
        return None
    if not lending and row["role"] != "clock" and named_unit(name):
        unit_of[name] = named_unit(name)
        return unit_of[name]
    if name in lent_unit:
        return lent_unit[name]
    lent_unit[name] = None
    votes = Counter()
    for load in row["fanout"].split():
        if load.startswith("port:") or load not in cells:
            continue
        unit = vote(load)
        if unit:
            votes[unit] += 1
    lent_unit[name] = min(votes, key=lambda unit: (-votes[unit], unit)) if votes else None
    if not named_unit(name):
        unit_of[name] = lent_unit[name]
    return lent_unit[name]


def driver_unit(name, seen):
    row = cells[name]
    if unit_of.get(name):
        return unit_of[name]
    votes = Counter()
    seen.add(name)
    for driver in row["fanin"].split():
        if driver.startswith("port:") or driver not in cells or driver in seen:
            continue
        unit = unit_of.get(driver) or (named_unit(driver) if cells[driver]["role"] == "register"
                                       else driver_unit(driver, seen))
        if unit:
            votes[unit] += 1
    return min(votes, key=lambda unit: (-votes[unit], unit)) if votes else None


for name in cells:
    load_unit(name)
for name, row in cells.items():
    if row["role"] in ("macro", "clock"):
        continue
    if not unit_of.get(name):
        unit_of[name] = driver_unit(name, set()) or "top"


# Hold buffers

out = {}
hold_classes = ["scan_same_branch", "scan_across_branches", "scan_from_port", "functional", "scan_enable",
                "output_port", "other", "mixed", "none"]
by_class = defaultdict(list)
for row in hold:
    key = row["class"]
    if key == "functional":
        kinds = {endpoints[name]["kind"] for name in row["endpoint_names"].split()}
        key += {frozenset({"data_input"}): "_register_d", frozenset({"macro_input"}): "_macro_input"}.get(
            frozenset(kinds), "_register_d_and_macro")
        if row["through_logic"] == "1":
            key += "_through_logic"
    by_class[key].append(row)
functional = [f"functional_{kind}{through}" for through in ("", "_through_logic")
              for kind in ("register_d", "macro_input", "register_d_and_macro")]
order = hold_classes[:3] + functional + hold_classes[4:]
order += sorted(set(by_class) - set(order))


def difference_figures(names):
    differences = [float(endpoints[name]["difference_ps"]) for name in names
                   if endpoints[name]["difference_ps"] != "-"]
    return median(differences), (max(differences) if differences else float("nan"))


def endpoint_median(names, column):
    return median([float(endpoints[name][column]) for name in names if endpoints[name][column] != "-"])


rows = []
for key in order:
    members = by_class.get(key, [])
    if not members:
        continue
    names = sorted({name for row in members for name in row["endpoint_names"].split()})
    middle, top = difference_figures(names)
    area = sum(float(cells[row["buffer"]]["area_um2"]) for row in members)
    rows.append([key.replace("_", " "), len(members), len(names), len(members) / max(1, len(names)), middle, top,
                 endpoint_median(names, "needed_ps"), endpoint_median(names, "slack_ps"), area])
total_buffers = sum(row[1] for row in rows)
if total_buffers != len(hold):
    fail(f"the classes hold {total_buffers} buffers of {len(hold)}")
rows.append(["total", total_buffers, len(endpoints), total_buffers / len(endpoints), *difference_figures(endpoints),
             endpoint_median(endpoints, "needed_ps"), endpoint_median(endpoints, "slack_ps"),
             sum(row[8] for row in rows)])
lines = ["Hold buffers by the endpoint they protect, at FF. The difference is the capture clock arrival less",
         "the launch clock arrival (ps, each midway between early and late, a port launch at its data",
         "arrival). Needed is the data delay from the launch clock's early arrival that the hold check asks",
         "for, slack included in the path. A buffer that reaches logic alone is followed through the logic.", ""]
lines.append(text_table(["class", "buffers", "endpoints", "per endpoint", "median diff", "max diff", "median needed",
                         "median slack", "area um2"],
                        rows, ["", "d", "d", ".2f", ".1f", ".1f", ".1f", ".1f", ".1f"]))

leaf_rows = []
for key in ("scan_same_branch", "scan_across_branches"):
    for leaves in ("same_leaf", "sibling_leaves", "further"):
        members = [row for row in by_class.get(key, [])
                   if endpoints[row["endpoint_names"].split()[0]]["leaves"] == leaves]
        names = sorted({name for row in members for name in row["endpoint_names"].split()})
        middle, top = difference_figures(names)
        leaf_rows.append([f"{key.replace('_', ' ')}, {leaves.replace('_', ' ')}", len(members), len(names),
                          len(members) / max(1, len(names)), middle, top, endpoint_median(names, "needed_ps")])
lines += ["", "Scan links by the leaves of launch and capture (sibling leaves hang on one feeding net).", ""]
lines.append(text_table(["link", "buffers", "endpoints", "per endpoint", "median diff", "max diff", "median needed"],
                        leaf_rows, ["", "d", "d", ".2f", ".1f", ".1f", ".1f"]))

link_rows = defaultdict(lambda: [0, 0, 0])
for row in register_cells:
    source = row["scan_source"]
    if source == "-":
        continue
    if source.startswith("port:"):
        key = "from a scan input port"
    elif cells.get(source, {}).get("role") == "register":
        launch = cells[source]
        branch = "same branch" if (launch["clock"], launch["branch"]) == (row["clock"], row["branch"]) \
            else "across branches"
        leaves = "same leaf" if launch["leaf"] == row["leaf"] else \
            "sibling leaves" if launch["leaf_feed"] == row["leaf_feed"] else "further"
        key = f"{branch}, {leaves}"
    else:
        key = "from logic"
    entry = link_rows[key]
    entry[0] += 1
    endpoint = endpoints.get(f"{row['instance']}/SI")
    if endpoint:
        entry[1] += 1
        entry[2] += int(endpoint["hold_buffers"])
link_order = [f"{branch}, {leaves}" for branch in ("same branch", "across branches")
              for leaves in ("same leaf", "sibling leaves", "further")] + ["from a scan input port", "from logic"]
rows = [[key, *link_rows[key], link_rows[key][1] / max(1, link_rows[key][0]) * 100]
        for key in link_order + sorted(set(link_rows) - set(link_order)) if key in link_rows]
rows.append(["total", *[sum(row[index] for row in rows) for index in (1, 2, 3)],
             sum(row[2] for row in rows) / max(1, sum(row[1] for row in rows)) * 100])
lines += ["", "Every scan link, with those that carry hold buffers (a buffer that serves two links counts in each).", ""]
lines.append(text_table(["link", "links", "with buffers", "buffers", "% with buffers"], rows,
                        ["", "d", "d", "d", ".1f"]))

from_port = sum(1 for row in hold if row["from_input_port"] == "1")
port_started = sum(1 for row in hold
                   if any("/" not in endpoints[name]["startpoint"] and endpoints[name]["startpoint"] != "-"
                          for name in row["endpoint_names"].split()))
passengers = sum(1 for row in hold if row["through_logic"] == "0" and int(row["logic_loads"]) > 0)
if not os.environ.get("HOLD_MARGIN"):
    fail("HOLD_MARGIN, the build's hold margin in ps, is not set")
roomy = 2 * float(os.environ["HOLD_MARGIN"])
surplus = [name for name, row in endpoints.items() if row["slack_ps"] != "-" and float(row["slack_ps"]) > roomy]
surplus_buffers = sum(1 for row in hold if row["endpoint_names"].split()
                      and all(name in surplus for name in row["endpoint_names"].split()))
masters = Counter(row["master"] for row in hold)
lines += ["",
          f"Hold buffers fed from an input port through buffers alone: {from_port}.",
          f"Hold buffers whose endpoint's worst hold path at FF starts at an input port: {port_started}.",
          f"Hold buffers whose delay also reaches logic inputs on the way: {passengers}.",
          f"Endpoints with more than twice the hold margin ({roomy:g} ps) of slack at FF: {len(surplus)}, "
          f"served by {surplus_buffers} buffers that reach no other endpoint.",
          "Cells: " + ", ".join(f"{count} {master}" for master, count in masters.most_common()) + "."]
out["hold"] = "\n".join(lines)


# Repair buffers

def log_lines():
    stages = {}
    for stage in ("3_place", "4_cts", "5_route", "5_eco"):
        for folder in log_dirs:
            path = folder / f"{stage}.log"
            if path.is_file():
                stages[stage] = path
                break
    for stage in ("3_place", "4_cts", "5_route"):
        if stage not in stages:
            fail(f"no {stage}.log in {' '.join(str(folder) for folder in log_dirs)}")
    return stages


repair_rows = []
for stage, path in log_lines().items():
    header = ""
    for line in path.read_text(errors="replace").splitlines():
        if "Removed" in line and "Inserted" in line and "Pins" in line:
            header = "buffering"
        elif line.startswith("Iteration") or line.startswith("   Iter") and "Resized" in line:
            header = ""
        found = re.match(r"\s*final \|\s*[-+\d.]+% \|\s*(\d+) \|\s*(\d+) \|\s*(\d+)\s*$", line)
        if header == "buffering" and found:
            message = f"removed {found.group(1)}, inserted {found.group(2)} buffers"
            repair_rows.append([stage, "buffering pass", message])
            header = ""
        found = re.match(r"\[INFO RSZ-(\d+)\] (.*)", line)
        if found and found.group(1) not in ("0100", "0099", "0098"):
            repair_rows.append([stage, f"RSZ-{found.group(1)}", found.group(2).rstrip(".")])
if not any(row[1].startswith("RSZ") for row in repair_rows):
    fail("no RSZ line in the stage logs")


def count_names(pattern, role=None):
    members = [name for name, row in cells.items()
               if re.match(pattern, name) and (role is None or row["role"] == role)]
    return len(members), sum(float(cells[name]["area_um2"]) for name in members), \
        sum(sum(power[name]) for name in members)


cause_rows = []
for cause, pattern, role in (("repair_design at placement (place*)", r"place\d+$", None),
                             ("repair_design, long wires (wire*)", r"wire\d+$", None),
                             ("repair_design, load slew (load_slew*)", r"load_slew\d+$", None),
                             ("setup repair, rebuffering (rebuffer*)", r"rebuffer\d+$", None),
                             ("setup repair, load splitting (split*)", r"split\d+$", None),
                             ("setup repair, cloned gates (clone*)", r"clone\d+$", None),
                             ("input port buffers (input*)", r"input\d+$", None),
                             ("output port buffers (output*)", r"output\d+$", None),
                             ("scan port buffers", r"scan_(in|out)_buffer_\d+$", None),
                             ("tie cells, TIEHI", r".", None),
                             ("tie cells, TIELO", r".", None),
                             ("hold buffers", r".", "hold")):
    if cause.startswith("tie"):
        level = cause.split()[-1]
        members = [name for name, row in cells.items() if row["master"].startswith(level)]
        count, area, total = len(members), sum(float(cells[name]["area_um2"]) for name in members), \
            sum(sum(power[name]) for name in members)
    else:
        count, area, total = count_names(pattern, role)
    cause_rows.append([cause, count, area, total * 1e3])
lines = ["Repair cells in the database, by the name that the tools gave them (power in uW).", ""]
lines.append(text_table(["cause", "cells", "area um2", "power uW"], cause_rows, ["", "d", ".1f", ".1f"]))
lines += ["", "repair_design names its buffers alike whatever the cause (slew, capacitance, fanout or a long",
          "wire), and its buffering pass removes and inserts buffers again, so the causes rest on the log",
          "counts below. Resized cells keep their names and are counted in the logs only.", "",
          "Repair in the stage logs:", ""]
lines.append(text_table(["stage", "code", "message"], repair_rows, ["", "", ""]))
out["repair"] = "\n".join(lines)


# Power

group_names = {"clock": "clock network", "register": "registers", "logic": "combinational logic",
               "hold": "hold buffers", "repair_design": "repair_design buffers", "repair_setup": "setup repair cells",
               "port_buffer": "port buffers", "tie": "tie cells", "spare_register": "spare flops",
               "spare_logic": "spare gates and ties", "macro": "macros"}
sums = defaultdict(lambda: [0.0, 0.0, 0.0])
counts = Counter()
for name, row in cells.items():
    for index in range(3):
        sums[row["role"]][index] += power[name][index]
    counts[row["role"]] += 1
if set(counts) - set(group_names):
    fail(f"cells of unknown role: {', '.join(sorted(set(counts) - set(group_names)))}")
rows = [[group_names[role], counts[role], *sums[role], sum(sums[role])] for role in group_names if counts[role]]
total = [sum(row[index] for row in rows) for index in range(2, 6)]
rows.append(["total", sum(counts.values()), *total])
lines = [f"Power on the workload at TT by group, in mW, from {power_dir / 'instances.tsv'}.", ""]
lines.append(text_table(["group", "cells", "internal", "switching", "leakage", "total"], rows,
                        ["", "d", ".3f", ".3f", ".3f", ".3f"]))
macro_mw = limits.get("power", {}).get("macro_mw", {})
allowance = sum(macro_mw.get(row["master"], 0.0) for row in cells.values() if row["role"] == "macro")
combinational = sum(sum(sums[role]) for role in ("logic", "hold", "repair_design", "repair_setup", "port_buffer", "tie",
                                                   "spare_logic"))
checks = [("clock_power_mw", sum(sums["clock"])),
          ("sequential_power_mw", sum(sums["register"]) + sum(sums["spare_register"])),
          ("combinational_power_mw", combinational), ("macro_power_mw", sum(sums["macro"]) + allowance),
          ("internal_power_mw", total[0]), ("switching_power_mw", total[1]), ("leakage_power_mw", total[2]),
          ("power_mw", total[3] + allowance)]
lines += ["A cell's switching power is that of the net it drives, which its driver would carry without it."]
lines += ["", f"Against sign-off's report.json ({macro_count} macros carry {allowance:g} mW beyond their view, "
          "from the limits' macro_mw, which report.json adds to the macro and total figures only):", ""]
check_rows = []
for key, value in checks:
    if key not in report:
        fail(f"report.json has no {key}")
    check_rows.append([key, value, report[key], value - report[key]])
lines.append(text_table(["figure", "breakdown", "report.json", "difference"], check_rows, ["", ".4f", ".4f", "+.6f"]))
if physical_power:
    lines.append(f"Physical cells (fill, taps) draw {physical_power:.6f} mW, left out above.")
worst = max(abs(row[3]) for row in check_rows)
if worst > 0.001:
    fail(f"the power groups miss report.json by up to {worst:.4f} mW\n" + "\n".join(lines))

unit_sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
for name, row in cells.items():
    unit = {"clock": "clock network", "macro": "macros"}.get(row["role"], unit_of.get(name))
    entry = unit_sums[unit]
    entry[0] += 1
    if row["role"] == "register":
        entry[1] += sum(power[name])
    for index in range(3):
        entry[2 + index] += power[name][index]
    entry[5] += sum(power[name])
ordered = sorted((unit for unit in unit_sums if unit not in ("clock network", "macros")),
                 key=lambda unit: -unit_sums[unit][5]) + ["clock network", "macros"]
rows = [[unit, *unit_sums[unit]] for unit in ordered if unit in unit_sums]
rows.append(["total", *[sum(row[index] for row in rows) for index in range(1, 7)]])
lines += ["", "Power by unit in mW. Cells whose names carry no unit (logic, hold and repair buffers) take the",
          "most common unit among the cells they drive, or failing that among those that drive them. The",
          "clock network and the macros are rows of their own.", ""]
lines.append(text_table(["unit", "cells", "registers", "internal", "switching", "leakage", "total"], rows,
                        ["", "d", ".3f", ".3f", ".3f", ".3f", ".3f"]))

clock_branch = {}


def tree_branch(name):
    """Branch that a clock cell feeds: its clock gate, free, macros, or trunk where several meet."""
    if name not in clock_branch:
        row = cells[name]
        if row["function"] == "clock_gate":
            clock_branch[name] = name
            return name
        found = set()
        for load in row["fanout"].split():
            if load.startswith("port:") or load not in cells:
                continue
            role = cells[load]["role"]
            if role == "register":
                found.add(cells[load]["branch"] if cells[load]["branch"] != "free" else f"{cells[load]['clock']} free")
            elif role == "macro":
                found.add("macros")
            elif role == "clock":
                found.add(tree_branch(load))
        clock_branch[name] = found.pop() if len(found) == 1 else "trunk"
    return clock_branch[name]


tree_sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
for name, row in cells.items():
    if row["role"] != "clock":
        continue
    entry = tree_sums[tree_branch(name)]
    entry[0] += 1
    for index in range(3):
        entry[1 + index] += power[name][index]
    entry[4] += sum(power[name])
rows = [[branch, *values] for branch, values in sorted(tree_sums.items(), key=lambda item: -item[1][4])]
lines += ["", "Clock network by the branch each cell feeds (a clock gate counts in its own branch), in mW:", ""]
lines.append(text_table(["branch", "cells", "internal", "switching", "leakage", "total"], rows,
                        ["", "d", ".3f", ".3f", ".3f", ".3f"]))
out["power"] = "\n".join(lines)


# Register groups

def group_name(name):
    base = name.split("$")[0]
    return re.sub(r"\[\d+\]", "", base)


def toggle_rate(name, clock):
    period = report.get(f"period_{clock}_ns")
    if period is None:
        fail(f"report.json has no period for {clock}")
    for pin in ("QN", "Q"):
        if f"{name}.{pin}" in activity:
            return activity[f"{name}.{pin}"] * period * 1e-9
    fail(f"no activity on the output of {name}")


def clocked_fraction(name, clock):
    density = activity.get(f"{name}.CLK")
    if density is None:
        fail(f"no activity on the clock pin of {name}")
    return density * report[f"period_{clock}_ns"] * 1e-9 / 2


typical_slew = 20.0
clock_energy = {}
for master in sorted({row["master"] for row in register_cells}):
    energy, capacitance, voltage = held_clock_energy(master, typical_slew)
    spread = held_clock_energy(master, 40.0)[0] / energy - 1
    clock_energy[master] = (energy + capacitance * voltage * voltage, energy, capacitance, voltage, spread)
gate_cost = statistics.mean(power[name][0] for name, row in cells.items() if row["function"] == "clock_gate")

groups = defaultdict(list)
tied = 0
for row in register_cells:
    if row["clock"] == "tied":
        tied += 1
        continue
    groups[group_name(row["instance"])].append(row)
register_rows = []
for name, members in groups.items():
    clocks = {row["clock"] for row in members}
    branches = {row["branch"] for row in members}
    clock = clocks.pop() if len(clocks) == 1 else "mixed"
    branch = branches.pop() if len(branches) == 1 else "mixed"
    rates = [toggle_rate(row["instance"], row["clock"]) for row in members]
    figures = [sum(power[row["instance"]][index] for row in members) for index in range(3)]
    kinds = ",".join(sorted({row["instance"].split("$")[1].strip("_") if "$" in row["instance"] else "-"
                             for row in members}))
    loads = min(1.0, max(max(rates), 2 * statistics.mean(rates)))
    clocked = statistics.mean(clocked_fraction(row["instance"], row["clock"]) for row in members)
    period = report[f"period_{members[0]['clock']}_ns"] if clock != "mixed" else 1.0
    gross = sum(clock_energy[row["master"]][0] for row in members) / period * 1e-3 * clocked * (1 - loads)
    register_rows.append([name, len(members), clock, branch, kinds, statistics.mean(rates), max(rates), loads,
                          *figures, sum(figures), gross, gross - gate_cost])
register_rows.sort(key=lambda row: -row[13])
with open(reports / "breakdown_registers.tsv", "w") as table:
    table.write("# Register groups of the workload, written by flow/breakdown.py (power in mW)\n")
    table.write("\t".join(["group", "flops", "clock", "branch", "kinds", "mean_toggle", "max_toggle", "load_fraction",
                           "internal_mw", "switching_mw", "leakage_mw", "total_mw", "gating_gross_mw",
                           "gating_net_mw"]) + "\n")
    for row in register_rows:
        table.write("\t".join(f"{value:.6g}" if isinstance(value, float) else str(value) for value in row) + "\n")

branch_rows = []
for clock, branch in sorted({(row[2], row[3]) for row in register_rows}):
    members = [row for row in register_rows if (row[2], row[3]) == (clock, branch)]
    branch_rows.append([f"{clock} {branch}", len(members), sum(row[1] for row in members),
                        sum(row[11] for row in members), sum(row[12] for row in members)])
free = [row for row in register_rows if row[3] == "free" and row[2] == "clk"][:15]
sample = ("SDFHx1_ASAP7_75t_L", clock_energy["SDFHx1_ASAP7_75t_L"]) if "SDFHx1_ASAP7_75t_L" in clock_energy \
    else next(iter(clock_energy.items()))
lines = ["Register groups are flop names without bit indexes. Toggle is the output's changes per clock",
         "cycle on the workload. A group is assumed to load on a fraction of cycles equal to its most",
         "active bit's toggle rate or twice its mean toggle rate, whichever is higher, since a loaded",
         "bit changes about half the time. A clock gate that is enabled only on those cycles saves,",
         "on every other cycle, the flop's clock-pin internal energy with D held (both supply pins'",
         "Liberty tables at TT, as the power report adds them) and the clock pin's C*V^2. The net",
         f"figure takes off the mean internal power of the block's own clock gates ({gate_cost * 1e3:.2f} uW).", ""]
lines.append(text_table(["flop", "clock-pin fJ", "pin fF", "V", "fJ per cycle", "at 40 ps"],
                        [[master, values[1], values[2], values[3], values[0], values[4] * 100]
                         for master, values in clock_energy.items()],
                        ["", ".3f", ".3f", ".2f", ".3f", "+.1f"]))
lines += [f"(at a clock-pin slew of {typical_slew:g} ps; the last column is the change in % at 40 ps)", ""]
lines.append(text_table(["clock and branch", "groups", "flops", "power mW", "gating gross mW"], branch_rows,
                        ["", "d", "d", ".3f", ".3f"]))
lines += ["", "Groups on the free clk, first 15 by the net saving of a clock gate (power in mW):", ""]
lines.append(text_table(["group", "flops", "kinds", "mean toggle", "max toggle", "loads", "internal", "switching",
                         "leakage", "gross", "net"],
                        [[row[0], row[1], row[4], row[5], row[6], row[7], row[8], row[9], row[10], row[12], row[13]]
                         for row in free],
                        ["", "d", "", ".3f", ".3f", ".3f", ".4f", ".4f", ".5f", ".4f", ".4f"]))
held = [sum(power[row["instance"]]) for row in register_cells
        if row["clock"] == "clk" and row["branch"] == "free" and toggle_rate(row["instance"], "clk") == 0
        and row["master"] == sample[0]]
if held:
    lines += ["", f"Check: {len(held)} free {sample[0]} flops that never toggle draw {median(held) * 1e3:.3f} uW each "
              f"(median) in the power report; the Liberty figure above gives "
              f"{sample[1][1] / report['period_clk_ns']:.3f} uW of clock-pin internal power."]
if tied:
    lines.append(f"{tied} flops with a tied clock (spares) are left out.")
lines.append("All groups are in breakdown_registers.tsv.")
out["registers"] = "\n".join(lines)


# Cells by flavour, drive and function

standard = [row for row in cells.values() if row["role"] != "macro"]
total_area = sum(float(row["area_um2"]) for row in standard)


def tally(key):
    counted = defaultdict(lambda: [0, 0.0])
    for row in standard:
        counted[key(row)][0] += 1
        counted[key(row)][1] += float(row["area_um2"])
    return counted


lines = [f"{len(standard)} standard cells of {total_area:.1f} um2 (report.json: {report.get('placed_cells')} cells, "
         f"{report.get('cell_area_um2', float('nan')):.1f} um2), without fill, taps and macros.", ""]
if report.get("placed_cells") != len(standard) or abs(report.get("cell_area_um2", 0) - total_area) > 0.01:
    fail("the cell count or area differs from report.json\n" + "\n".join(lines))
for title, key in (("flavour", lambda row: row["flavour"]), ("function", lambda row: row["function"]),
                   ("function and flavour", lambda row: f"{row['function']} {row['flavour']}")):
    counted = tally(key)
    rows = [[name, values[0], 100.0 * values[0] / len(standard), values[1], 100.0 * values[1] / total_area]
            for name, values in sorted(counted.items(), key=lambda item: -item[1][1])]
    lines.append(text_table([title, "cells", "%", "area um2", "% area"], rows, ["", "d", ".1f", ".1f", ".1f"]))
    lines.append("")


def drive_key(drive):
    found = re.match(r"(p?)(\d+)(?:p(\d+))?", drive)
    if not found:
        return (99.0, drive)
    value = float(found.group(2) + "." + (found.group(3) or "0"))
    return (value / 10 ** len(found.group(2)) if found.group(1) else value, drive)


counted = tally(lambda row: (row["function"], row["drive"]))
rows = [[f"{function} x{drive}", values[0], values[1]] for (function, drive), values in
        sorted(counted.items(), key=lambda item: (item[0][0], drive_key(item[0][1])))]
lines.append(text_table(["function and drive", "cells", "area um2"], rows, ["", "d", ".1f"]))
out["cells"] = "\n".join(lines)


# Figures per cell

def mean_power(names):
    if not names:
        fail("no cell for a per-cell figure")
    return [statistics.mean(power[name][index] for name in names) * 1e3 for index in range(3)] + \
        [statistics.mean(sum(power[name]) for name in names) * 1e3, len(names)]


rows = []
for title, names in (("hold buffer", [name for name, row in cells.items() if row["role"] == "hold"]),
                     ("repair_design buffer", [name for name, row in cells.items() if row["role"] == "repair_design"]),
                     ("clock leaf buffer", [name for name, row in cells.items()
                                           if row["role"] == "clock" and name.startswith("clkbuf_leaf")]),
                     ("register", [row["instance"] for row in register_cells])):
    rows.append([title, *mean_power(names)])
lines = ["Mean power of one cell on the workload at TT (uW).", ""]
lines.append(text_table(["cell", "internal", "switching", "leakage", "total", "cells"], rows,
                        ["", ".3f", ".3f", ".4f", ".3f", "d"]))

input_slew = median([float(row["input_slew_ps"]) for row in hold])
flop_group, flop_text = cell_group(libraries("asap7sc7p5t_SEQ_LVT_FF_*"), "SDFHx1_ASAP7_75t_L")
load = float(pin_group(flop_group, "SI")["attributes"]["capacitance"])
rows = []
for buffer in ("BUFx2_ASAP7_75t_L", "HB1xp67_ASAP7_75t_L", "HB2xp67_ASAP7_75t_L", "HB3xp67_ASAP7_75t_L",
               "HB4xp67_ASAP7_75t_L"):
    group, text = cell_group(libraries("asap7sc7p5t_INVBUF_LVT_FF_*"), buffer)
    timing = next(entry for entry in pin_group(group, "Y")["groups"] if entry["type"] == "timing")
    delays = {table["type"]: lookup(table, text, input_slew, load) for table in timing["groups"]
              if table["type"] in ("cell_rise", "cell_fall")}
    area = float(group["attributes"]["area"])
    mean_delay = (delays["cell_rise"] + delays["cell_fall"]) / 2
    rows.append([buffer, delays["cell_rise"], delays["cell_fall"], mean_delay, area, mean_delay / area])
timing = next(entry for entry in pin_group(flop_group, "QN")["groups"]
              if entry["type"] == "timing" and entry["attributes"].get("related_pin") == "CLK")
delays = {table["type"]: lookup(table, flop_text, typical_slew, load) for table in timing["groups"]
          if table["type"] in ("cell_rise", "cell_fall")}
rows.append(["SDFHx1_ASAP7_75t_L CLK to QN", delays["cell_rise"], delays["cell_fall"],
             (delays["cell_rise"] + delays["cell_fall"]) / 2, float(flop_group["attributes"]["area"]), float("nan")])
lines += ["", f"Delay at FF (LVT) with an input slew of {input_slew:.1f} ps (the median at the hold buffers' inputs)",
          f"and a load of one SDFHx1 scan input ({load:.3f} fF), from the kit's Liberty. The flop's",
          f"clock-to-output delay is at a clock slew of {typical_slew:g} ps.", ""]
lines.append(text_table(["cell", "rise ps", "fall ps", "mean ps", "area um2", "ps per um2"], rows,
                        ["", ".2f", ".2f", ".2f", ".5f", ".0f"]))
out["figures"] = "\n".join(lines)

for name, text in out.items():
    (reports / f"breakdown_{name}.txt").write_text(
        f"Breakdown of {build.resolve()} with {power_dir.resolve()}, written by flow/breakdown.py\n\n{text}\n")
    print(f"== breakdown_{name}.txt\n{text}\n")
