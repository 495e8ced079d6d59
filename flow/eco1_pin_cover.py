# Checks that the routed wires still reach the pins of cells whose master was
# swapped on a routed database.
#
# A swap to another threshold keeps the pins, but a hold buffer that becomes
# the plain buffer of its width (HB4xp67 to BUFx4) has pins of another shape.
# Every connected pin must be met by a shape of its net's wire (a wire or a
# via's box) on one of the pin's own layers.
#
# Run by flow/eco1_trim_apply.tcl as:
#   openroad -python -exit eco1_pin_cover.py ODB SWAPS
# where SWAPS holds lines "eco1_trim_swap NAME MASTER" (a Tcl list each).
import re
import sys

import odb
from openroad import Design, Tech

database, swaps = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()

names = []
with open(swaps) as stream:
    for line in stream:
        match = re.match(r'^eco1_trim_swap (\{[^}]*\}|\S+) (\S+)\s*$', line)
        if not match:
            sys.exit("eco1_pin_cover: line not understood: " + line.strip())
        names.append(match.group(1).strip('{}'))


def overlaps(a, b):
    return a.xMin() <= b.xMax() and b.xMin() <= a.xMax() and a.yMin() <= b.yMax() and b.yMin() <= a.yMax()


def wire_boxes(wire, area):
    """Boxes of a wire (segments and via layers) that touch an area, by layer."""
    boxes = []
    path_iterator = odb.dbWirePathItr()
    path_iterator.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while path_iterator.getNextPath(path):
        while path_iterator.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() if item.getTechVia() is not None else item.getVia()
                x, y = shape.point.x(), shape.point.y()
                for part in via.getBoxes():
                    box = odb.Rect(part.xMin() + x, part.yMin() + y, part.xMax() + x, part.yMax() + y)
                    if part.getTechLayer() is not None and overlaps(box, area):
                        boxes.append((part.getTechLayer().getName(), box))
            elif overlaps(item.getBox(), area):
                boxes.append((item.getTechLayer().getName(), item.getBox()))
    return boxes


failures = 0
checked = 0
for name in names:
    inst = block.findInst(name)
    if inst is None:
        sys.exit("eco1_pin_cover: no cell " + name)
    bbox = inst.getBBox()
    area = odb.Rect(bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax())
    transform = inst.getTransform()
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        pins = []
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is None:
                    continue
                low = odb.Point(box.xMin(), box.yMin())
                high = odb.Point(box.xMax(), box.yMax())
                transform.apply(low)
                transform.apply(high)
                pins.append((box.getTechLayer().getName(),
                             odb.Rect(min(low.x(), high.x()), min(low.y(), high.y()),
                                      max(low.x(), high.x()), max(low.y(), high.y()))))
        shapes = wire_boxes(net.getWire(), area)
        met = [box for layer, box in shapes
               if any(layer == pin_layer and overlaps(box, pin) for pin_layer, pin in pins)]
        checked += 1
        if not met:
            failures += 1
            print("eco1_pin_cover: %s/%s (%s): no shape of %s on the pin's layers meets it" % (
                name, iterm.getMTerm().getName(), inst.getMaster().getName(), net.getName()))

print("eco1_pin_cover: %d pins of %d swapped cells checked, %d fail" % (checked, len(names), failures))
sys.exit(1 if failures else 0)
