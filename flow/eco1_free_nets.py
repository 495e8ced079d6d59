# Lists the nets of a routed database whose wire ends on a pin's own M2 shape
# farther than a limit from every preferred access point of that pin.
#
# ECO 1 keeps the wires of the nets whose pins did not change. Where such a
# wire meets a pin with an M2 bar (SDFHx1's D, SI and SE among them) at one end
# of the bar, and the pin's access point lies at the other, a detailed-route
# worker whose window edge falls between the two takes the pin in and finds no
# access point inside the window: the route stops with DRT-1231. ECO 1 takes
# the wires of the listed nets off as well, so that they are routed again from
# the access point.
#
# Run by flow/eco1.tcl as: openroad -python -exit eco1_free_nets.py ODB OUT LIMIT_DBU
import sys

import odb
from openroad import Design, Tech

database, listing, limit = sys.argv[1], sys.argv[2], int(sys.argv[3])
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()

# master and pin pairs with a shape on M2, from the libraries in the database
m2_pins = set()
for lib in block.getDataBase().getLibs():
    for master in lib.getMasters():
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                if any(box.getTechLayer() is not None and box.getTechLayer().getName() == "M2"
                       for box in mpin.getGeometry()):
                    m2_pins.add((master.getName(), mterm.getName()))
if not m2_pins:
    sys.exit("eco1_free_nets: no pin with an M2 shape in the libraries")


def m2_ends(wire):
    """Points where an M2 segment of the wire starts or ends without a via."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    points = []
    state = {"layer": None, "path": [], "via_after": False, "kind": None}

    def close():
        if state["layer"] == "M2" and state["path"]:
            path = state["path"]
            if state["kind"] == odb.dbWireDecoder.PATH:
                points.append(path[0])
            if not state["via_after"] and len(path) > 1:
                points.append(path[-1])

    starts = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
              odb.dbWireDecoder.VWIRE)
    while True:
        op = decoder.next()
        if op in starts or op == odb.dbWireDecoder.END_DECODE:
            close()
            if op == odb.dbWireDecoder.END_DECODE:
                return points
            state.update(layer=decoder.getLayer().getName(), path=[], via_after=False, kind=op)
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            state["path"].append((x, y))
            state["via_after"] = False
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            state["via_after"] = True


checked = 0
listed = []
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    pins = []
    for iterm in net.getITerms():
        if (iterm.getInst().getMaster().getName(), iterm.getMTerm().getName()) not in m2_pins:
            continue
        ox, oy = iterm.getInst().getLocation()
        points = [ap.getPoint() for ap in iterm.getPrefAccessPoints()]
        access = [(ox + p[0], oy + p[1]) for p in points]
        if access:
            box = iterm.getBBox()
            pins.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), access, iterm))
    if not pins:
        continue
    checked += 1
    found = None
    for x, y in m2_ends(net.getWire()):
        for x0, y0, x1, y1, access, iterm in pins:
            if x0 <= x <= x1 and y0 <= y <= y1:
                if min(abs(x - ax) + abs(y - ay) for ax, ay in access) > limit:
                    found = (iterm.getInst().getName(), iterm.getMTerm().getName(), x, y)
                    break
        if found:
            break
    if found:
        listed.append((net.getName(), found))

with open(listing, "w") as stream:
    for name, _ in listed:
        stream.write(name + "\n")
print(f"eco1_free_nets: {len(m2_pins)} pins with an M2 shape, {checked} nets with a wire on one, "
      f"{len(listed)} end on it more than {limit} dbu from its preferred access points")
for name, (inst, pin, x, y) in listed[:5]:
    print(f"eco1_free_nets: {name} ends at ({x}, {y}) on {inst}/{pin}")
