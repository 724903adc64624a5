"""Grounds the coupling to the chip's M7 wires in an extracted SPEF, scaled by a factor."""

# OpenSTA grounds every coupling capacitor of a SPEF with one factor. The chip's wires need
# their own (2 for setup, 0 for hold), so their coupling is grounded here with that factor,
# their nets are dropped, and the block's own coupling is left as extracted.

import argparse
import re
import sys

HEADER_KEYWORDS = {
    "*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
    "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT",
}
CAP_UNITS_FF = {"PF": 1e3, "FF": 1.0}


class SpefError(Exception):
    pass


class Net:
    def __init__(self, number, total):
        self.number = number
        self.total = total
        self.entries = []


class Spef:
    """Reads a SPEF as OpenROAD writes it and stops at any line it does not know."""

    def __init__(self, path, chip_prefix):
        self.path = path
        self.chip_prefix = chip_prefix
        self.names = {}
        self.chip_numbers = set()
        self.cap_unit_ff = None

    def items(self):
        """Yields ("line", text) for lines kept as they are, and ("net", Net) for each net."""
        section = "header"
        net = None
        with open(self.path) as spef:
            for number, line in enumerate(spef, 1):
                words = line.split()
                keyword = words[0] if words else ""

                def fail(reason):
                    raise SpefError(f"{self.path}:{number}: {reason}: {line.rstrip()}")

                if net is not None:
                    if keyword in ("*CONN", "*CAP", "*RES", "*END"):
                        section = keyword
                        net.entries.append(("line", line))
                        if keyword == "*END":
                            yield "net", net
                            net = None
                    elif section == "*CONN" and keyword == "*I" and len(words) in (3, 5):
                        net.entries.append(("line", line))
                    elif section == "*CONN" and keyword == "*P" and len(words) == 3:
                        net.entries.append(("line", line))
                    elif section == "*CAP" and len(words) == 3:
                        net.entries.append(("ground", words, line))
                    elif section == "*CAP" and len(words) == 4:
                        net.entries.append(("coupling", words, line))
                    elif section == "*RES" and len(words) == 4:
                        net.entries.append(("line", line))
                    else:
                        fail("unexpected line in a net")
                    continue

                if keyword == "*D_NET" and len(words) == 3:
                    net = Net(words[1], float(words[2]))
                    section = keyword
                elif not words:
                    yield "line", line
                elif keyword in HEADER_KEYWORDS and section == "header":
                    if keyword == "*C_UNIT":
                        if len(words) != 3 or words[2] not in CAP_UNITS_FF:
                            fail("unknown capacitance unit")
                        self.cap_unit_ff = float(words[1]) * CAP_UNITS_FF[words[2]]
                    yield "line", line
                elif keyword in ("*NAME_MAP", "*PORTS") and section in ("header", "*NAME_MAP"):
                    section = keyword
                    yield "line", line
                elif section == "*NAME_MAP" and len(words) == 2 and keyword.startswith("*"):
                    self.names[keyword] = re.sub(r"\\(.)", r"\1", words[1])
                    if words[1].startswith(self.chip_prefix):
                        self.chip_numbers.add(keyword)
                    else:
                        yield "line", line
                elif section == "*PORTS" and len(words) == 2:
                    yield "line", line
                else:
                    fail("unexpected line")
        if net is not None:
            raise SpefError(f"{self.path}: net {net.number} has no *END")
        if self.cap_unit_ff is None:
            raise SpefError(f"{self.path}: no *C_UNIT")

    def is_chip(self, node):
        return node.split(":")[0] in self.chip_numbers

    def capacitances(self, net):
        """Ground, own coupling and chip coupling of a net, in fF."""
        ground = own = chip = 0.0
        for entry in net.entries:
            if entry[0] == "ground":
                ground += float(entry[1][2])
            elif entry[0] == "coupling":
                words = entry[1]
                if self.is_chip(words[1]) and self.is_chip(words[2]):
                    raise SpefError(f"{self.path}: net {net.number} lists coupling between two chip wires")
                if self.is_chip(words[1]) or self.is_chip(words[2]):
                    chip += float(words[3])
                else:
                    own += float(words[3])
        return [value * self.cap_unit_ff for value in (ground, own, chip)]


def rewrite(spef, outputs):
    """Writes one SPEF for each factor and returns the capacitances of the block's nets by name."""
    files = [(factor, open(target, "w")) for factor, target in outputs]
    found = {}
    chip_nets = 0
    for kind, item in spef.items():
        if kind == "line":
            for _, target in files:
                target.write(item)
            continue
        if item.number in spef.chip_numbers:
            chip_nets += 1
            continue
        net = item
        ground, own, chip = spef.capacitances(net)
        found[net.number] = (ground, own, chip)
        for factor, target in files:
            total = net.total + (factor - 1) * chip / spef.cap_unit_ff
            target.write(f"*D_NET {net.number} {total:g}\n")
            for entry in net.entries:
                if entry[0] != "coupling":
                    target.write(entry[-1])
                    continue
                words, line = entry[1], entry[2]
                if spef.is_chip(words[1]):
                    target.write(f"{words[0]} {words[2]} {float(words[3]) * factor:g}\n")
                elif spef.is_chip(words[2]):
                    target.write(f"{words[0]} {words[1]} {float(words[3]) * factor:g}\n")
                else:
                    target.write(line)
    for _, target in files:
        target.close()
    return chip_nets, {spef.names.get(number, number): values for number, values in found.items()}


def read_baseline(spef):
    found = {}
    for kind, item in spef.items():
        if kind == "net":
            found[spef.names.get(item.number, item.number)] = spef.capacitances(item)
    if spef.chip_numbers:
        raise SpefError(f"{spef.path}: the baseline holds chip wires")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef", help="SPEF extracted with the chip's wires in place")
    parser.add_argument("--baseline", required=True, help="SPEF extracted without them")
    parser.add_argument("--chip-prefix", default="chip_m7_track_")
    parser.add_argument("--output", nargs=2, action="append", required=True, metavar=("FACTOR", "SPEF"))
    parser.add_argument("--nets", required=True, help="list of each net's coupling to the chip's wires")
    arguments = parser.parse_args()

    try:
        outputs = [(float(factor), target) for factor, target in arguments.output]
        chip_nets, filled = rewrite(Spef(arguments.spef, arguments.chip_prefix), outputs)
        baseline = read_baseline(Spef(arguments.baseline, arguments.chip_prefix))
    except (SpefError, ValueError, OSError) as error:
        sys.exit(f"coupling_spef: {error}")

    unmatched = sorted(set(filled) ^ set(baseline))
    if unmatched:
        sys.exit(f"coupling_spef: {len(unmatched)} nets are in one SPEF only, such as {unmatched[0]}")

    coupling = {name: values[2] for name, values in filled.items() if values[2] > 0}
    with open(arguments.nets, "w") as nets:
        for name in sorted(coupling, key=coupling.get, reverse=True):
            nets.write(f"{name} {coupling[name]:.5f}\n")
    largest = max(coupling, key=coupling.get) if coupling else "none"
    change = [sum(filled[name][i] - baseline[name][i] for name in filled) for i in range(3)]
    print(f"chip_nets {chip_nets} coupled_nets {len(coupling)}"
          f" coupling_ff {sum(coupling.values()):.3f}"
          f" largest_ff {coupling.get(largest, 0.0):.3f} largest_net {{{largest}}}"
          f" ground_change_ff {change[0]:.3f} own_change_ff {change[1]:.3f}")


if __name__ == "__main__":
    main()
