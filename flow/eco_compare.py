"""Release 1.0 against its ECO: clock arrivals and endpoint slacks before and after.

python3 flow/eco_compare.py REPORTS
Reads eco_before.* and eco_after.* (written by eco_snapshot in flow/eco_steps.tcl) and
eco_endpoints.txt (the new and rewired register inputs) from REPORTS. Exits 1 when a
file is missing or a line is not understood.
"""

import os
import re
import sys

ENDPOINT = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")


def fail(message):
    print(f"ECO COMPARE FAIL: {message}")
    sys.exit(1)


def read_lines(path):
    if not os.path.exists(path):
        fail(f"no file {path}")
    with open(path) as handle:
        return handle.read().splitlines()


def arrivals(path):
    result = {}
    for line in read_lines(path):
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4:
            fail(f"{path}: {line}")
        pin, corner, early, late = fields
        result[(pin, corner)] = (float(early), float(late))
    if not result:
        fail(f"{path} lists no arrival")
    return result


# report_checks -format end gives one line an endpoint, in the platform's ps
def slacks(path):
    result = {}
    for line in read_lines(path):
        match = ENDPOINT.match(line.strip())
        if match:
            result[match.group(1)] = float(match.group(5))
            continue
        if line.strip() and not re.match(r"^(max_delay|min_delay|Endpoint|-+$|\s*Required)", line.strip()):
            fail(f"{path}: not understood: {line}")
    if not result:
        fail(f"{path} lists no endpoint")
    return result


reports = sys.argv[1]
before_arrivals = arrivals(os.path.join(reports, "eco_before.arrivals.txt"))
after_arrivals = arrivals(os.path.join(reports, "eco_after.arrivals.txt"))
endpoints = [line.strip() for line in read_lines(os.path.join(reports, "eco_endpoints.txt")) if line.strip()]
if not endpoints:
    fail("no new endpoints listed")

print("Clock arrivals of release 1.0's registers (ps, after minus before)")
lost = [key for key in before_arrivals if key not in after_arrivals]
if lost:
    fail(f"{len(lost)} register clock pins lost their arrival, e.g. {lost[0]}")
for corner in sorted({key[1] for key in before_arrivals}):
    shifts = []
    for key, (early, late) in before_arrivals.items():
        if key[1] != corner:
            continue
        new_early, new_late = after_arrivals[key]
        shifts.append((max(abs(new_early - early), abs(new_late - late)), key[0], new_early - early, new_late - late))
    shifts.sort(reverse=True)
    moved = sum(1 for shift in shifts if shift[0] >= 0.5)
    print(f"  {corner}: {len(shifts)} pins, largest shift {shifts[0][0]:.2f} ps ({shifts[0][1]}), "
          f"{moved} pins moved by 0.5 ps or more")
    for shift, pin, early, late in shifts[:3]:
        print(f"    {pin}: early {early:+.2f}, late {late:+.2f}")

print("New registers' clock arrivals (ps)")
new_pins = sorted(key for key in after_arrivals if key not in before_arrivals)
for pin, corner in new_pins:
    early, late = after_arrivals[(pin, corner)]
    print(f"  {pin} {corner}: {early:.1f} to {late:.1f}")

for check, corner, label in (("max", "slow", "setup at SS"), ("min", "fast", "hold at FF")):
    before = slacks(os.path.join(reports, f"eco_before.{check}.txt"))
    after = slacks(os.path.join(reports, f"eco_after.{check}.txt"))
    print(f"{label} (ps)")
    print(f"  whole block: worst {min(before.values()) :+.1f} before, {min(after.values()) :+.1f} after")
    common = [name for name in before if name in after and name not in endpoints]
    changes = sorted(((after[name] - before[name]) , name) for name in common)
    print(f"  release 1.0 endpoints: {len(common)}, largest loss {changes[0][0]:+.2f} ps ({changes[0][1]})")
    print("  new and rewired register inputs:")
    for name in endpoints:
        if name not in after:
            fail(f"{name} has no {label} slack after the ECO")
        was = f"{before[name] :+.1f}" if name in before else "new"
        print(f"    {name}: {after[name] :+.1f} (before {was})")
