"""Fails on any shape that lies on one of the chip's reserved M7 tracks.

Run under openroad -python, which has both the odb and the klayout modules:
openroad -python -no_init -exit flow/check_m7.py --odb DB [--gds GDS] [--lef LEF]
"""

import argparse
import re
import sys

import klayout.db as kdb
import odb

FIRST_TRACK_UM = 0.016
TRACK_PITCH_UM = 0.192
M7_GDS_LAYERS = [(70, 0), (70, 251)]


class Tracks:
    """The reserved tracks, each as wide as an M7 wire, in units of one database."""

    def __init__(self, units, width, die_width):
        self.units = units
        self.first = round(FIRST_TRACK_UM * units)
        self.pitch = round(TRACK_PITCH_UM * units)
        self.half = width // 2
        self.count = (die_width - self.first + self.pitch - 1) // self.pitch

    def hit(self, x_low, x_high):
        """The x of a reserved track whose band overlaps [x_low, x_high], or None."""
        j = max(0, -(-(x_low - self.first - self.half + 1) // self.pitch))
        x = self.first + j * self.pitch
        if x - self.half < x_high and x_low < x + self.half:
            return x
        return None

    def bands(self, y_low, y_high):
        for j in range(self.count):
            x = self.first + j * self.pitch
            yield x - self.half, y_low, x + self.half, y_high


def on_m7(box):
    layer = box.getTechLayer()
    return layer is not None and layer.getName() == "M7"


def check_database(path, faults):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    tech = database.getTech()
    m7 = tech.findLayer("M7")
    die = block.getDieArea()
    tracks = Tracks(block.getDbUnitsPerMicron(), m7.getWidth(), die.xMax())
    shapes = 0

    def look(kind, name, layer, x_low, y_low, x_high, y_high):
        nonlocal shapes
        if layer is None or layer.getName() != "M7":
            return
        shapes += 1
        x = tracks.hit(x_low, x_high)
        if x is not None:
            faults.append(
                f"database: {kind} {name} on M7 at x {x_low / tracks.units:.3f} to "
                f"{x_high / tracks.units:.3f}, y {y_low / tracks.units:.3f} to {y_high / tracks.units:.3f} "
                f"covers the track at {x / tracks.units:.3f} um"
            )

    def look_via(kind, name, via, x, y):
        for box in via.getBoxes():
            look(kind, name, box.getTechLayer(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)

    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            wire_path = odb.dbWirePath()
            step = odb.dbWirePathShape()
            while paths.getNextPath(wire_path):
                while paths.getNextShape(step):
                    shape = step.shape
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getVia()
                        x, y = shape.getViaXY()
                        look_via("wire via of", net.getName(), via, x, y)
                    else:
                        box = shape.getBox()
                        look("wire of", net.getName(), shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    x, y = box.getViaXY()
                    look_via("special via of", net.getName(), via, x, y)
                else:
                    look("special wire of", net.getName(), box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())

    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                look("pin", bterm.getName(), box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())

    for fill in block.getFills():
        rect = fill.getRect()
        look("fill", "", fill.getTechLayer(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())

    # Cell and macro geometry, pins and obstructions, placed
    masters_on_m7 = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in masters_on_m7:
            boxes = [box for box in master.getObstructions() if on_m7(box)]
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    boxes += [box for box in mpin.getGeometry() if on_m7(box)]
            masters_on_m7[master.getName()] = boxes
        for box in masters_on_m7[master.getName()]:
            rect = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
            inst.getTransform().apply(rect)
            look("cell", inst.getName(), box.getTechLayer(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())

    blocked = sum(1 for obstruction in block.getObstructions() if on_m7(obstruction.getBBox()))
    print(f"database {path}: {shapes} M7 shapes, {tracks.count} reserved tracks, {blocked} M7 blockages")
    if blocked < tracks.count:
        faults.append(f"database: only {blocked} of the {tracks.count} reserved tracks carry a routing blockage")
    return tracks, die


def check_gds(path, tracks, die, faults):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    scale = layout.dbu * tracks.units
    shapes = kdb.Region()
    for layer, datatype in M7_GDS_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            shapes.insert(top.begin_shapes_rec(index))
    shapes.merge()
    bands = kdb.Region()
    for x_low, y_low, x_high, y_high in tracks.bands(die.yMin(), die.yMax()):
        bands.insert(kdb.Box(round(x_low / scale), round(y_low / scale), round(x_high / scale), round(y_high / scale)))
    overlap = shapes & bands
    print(f"gds {path}: {shapes.count()} merged M7 polygons")
    for polygon in list(overlap.each())[:20]:
        box = polygon.bbox()
        faults.append(
            f"gds: M7 shape at x {box.left * layout.dbu:.3f} to {box.right * layout.dbu:.3f}, "
            f"y {box.bottom * layout.dbu:.3f} to {box.top * layout.dbu:.3f} um on a reserved track"
        )
    if overlap.count() > 20:
        faults.append(f"gds: {overlap.count() - 20} more M7 shapes on reserved tracks")


def check_lef(path, tracks, faults):
    layer = None
    rectangles = 0
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("END", "PIN", "OBS", "PORT"):
                layer = None if words[0] != "PORT" else layer
            elif words[0] in ("RECT", "POLYGON") and layer == "M7":
                if words[1] == "MASK":
                    words = words[:1] + words[3:]
                numbers = [float(word) for word in words[1:] if re.match(r"^-?[0-9.]+$", word)]
                xs = numbers[0::2]
                x_low = round(min(xs) * tracks.units)
                x_high = round(max(xs) * tracks.units)
                rectangles += 1
                x = tracks.hit(x_low, x_high)
                if x is not None:
                    faults.append(f"lef: M7 {words[0].lower()} {' '.join(words[1:5])} covers the track at {x / tracks.units:.3f} um")
    print(f"lef {path}: {rectangles} M7 shapes")
    if rectangles == 0:
        faults.append("lef: the abstract has no M7 shape, so it shows none of the block's own tracks taken")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--gds")
    parser.add_argument("--lef")
    arguments = parser.parse_args()

    faults = []
    tracks, die = check_database(arguments.odb, faults)
    if arguments.gds:
        check_gds(arguments.gds, tracks, die, faults)
    if arguments.lef:
        check_lef(arguments.lef, tracks, faults)

    for fault in faults[:50]:
        print("FAIL", fault)
    if faults:
        print(f"check_m7: FAIL, {len(faults)} faults")
        sys.exit(1)
    print("check_m7: pass, every reserved M7 track is empty")


main()
