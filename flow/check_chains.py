"""Read-back of the scan chain table against the hand-off netlist."""
import re
import sys
from collections import defaultdict
from pathlib import Path

views = Path(sys.argv[1])
netlist = (views / "kandy_sse.v").read_text()
table = (views / "kandy_sse_scan_chains.tsv").read_text()
problems = []

# Netlist cells and their pin connections
statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
connection = re.compile(r"\.(\w+)\(([^()]*)\)")
body = netlist[netlist.index(");", netlist.index("module")) + 2:netlist.rindex("endmodule")]
cells = {}
for text in body.split(";"):
    match = statement.match(text)
    if not match or match.group(1) in ("input", "output", "wire", "assign", "inout"):
        continue
    master, name, pins = match.groups()
    cells[name.lstrip("\\")] = (master, {pin: net.strip().lstrip("\\") for pin, net in connection.findall(pins)})

# Drivers and loads through the buffers that repair puts on scan links
driver = {}
buffer_loads = defaultdict(list)
for name, (master, pins) in cells.items():
    if master.startswith("SDF") and "QN" in pins:
        driver[pins["QN"]] = name
    elif master.startswith(("BUF", "HB")) and "A" in pins and "Y" in pins:
        driver[pins["Y"]] = name
        buffer_loads[pins["A"]].append(pins["Y"])


def source_of(net):
    while net in driver and cells[driver[net]][0].startswith(("BUF", "HB")):
        net = cells[driver[net]][1]["A"]
    return driver.get(net, net)


def reaches(net, port, depth=0):
    if net == port:
        return True
    return depth < 64 and any(reaches(load, port, depth + 1) for load in buffer_loads[net])


# Chain table
chains = defaultdict(dict)
for line in table.splitlines():
    if not line or line.startswith("#"):
        continue
    words = line.split("\t")
    if len(words) != 6 or not words[0].isdigit() or not words[1].isdigit():
        problems.append(f"unreadable table line: {line}")
        continue
    chains[int(words[0])][int(words[1])] = words[2]

if sorted(chains) != list(range(16)):
    problems.append(f"the table holds chains {sorted(chains)}, not 0 to 15")
listed = defaultdict(int)
for chain, members in sorted(chains.items()):
    if sorted(members) != list(range(len(members))):
        problems.append(f"chain {chain}: positions are not 0 to {len(members) - 1}")
        continue
    order = [members[position] for position in range(len(members))]
    for position, name in enumerate(order):
        listed[name] += 1
        if name.startswith("spare_"):
            problems.append(f"chain {chain}: spare cell {name} at position {position}")
        if name not in cells or not cells[name][0].startswith("SDF"):
            problems.append(f"chain {chain}: {name} is not a scan flop of the netlist")
            continue
        expected = f"scan_in[{chain}]" if position == 0 else order[position - 1]
        found = source_of(cells[name][1].get("SI", ""))
        if found != expected:
            problems.append(f"chain {chain} position {position}: SI comes from {found}, not {expected}")
    last = order[-1]
    if last in cells and not reaches(cells[last][1].get("QN", ""), f"scan_out[{chain}]"):
        problems.append(f"chain {chain}: {last} does not drive scan_out[{chain}]")
    print(f"RESULT chains chain {chain}: {len(order)} flops")

scan_flops = [name for name, (master, _) in cells.items() if master.startswith("SDF") and not name.startswith("spare_")]
for name in scan_flops:
    if listed[name] != 1:
        problems.append(f"{name} stands {listed[name]} times in the table")
spares = sum(1 for name, (master, _) in cells.items() if master.startswith("SDF") and name.startswith("spare_"))
print(f"RESULT chains {len(scan_flops)} scan flops in the netlist, {sum(listed.values())} in the table, "
      f"{spares} spare flops outside it")

for problem in problems[:50]:
    print(f"PROBLEM {problem}")
if problems:
    sys.exit(1)
print("check_views chains: PASS")
