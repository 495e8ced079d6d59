"""Routed wires of chosen nets against their global-route guides.

For each net, named by the instance that drives it, prints the routed length
on each layer and the part of it that lies outside the net's guides on that
layer, and draws the guides and the wires into a picture.
Usage: route_guides.py DEF GUIDES DRIVERS PNG
DRIVERS is a comma-separated list of driver instance names as the DEF writes
them without escapes, for example u_decode.port_tree[1]$_DFFE_PP_.
"""
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay


def read_def(path):
    nets = {}
    drivers = {}
    dbu = None
    name = None
    inside = False
    with open(path) as stream:
        for line in stream:
            if dbu is None and line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            match = re.match(r"- (\S+) (.*)", text)
            if match:
                name = match.group(1)
                nets[name] = []
                text = match.group(2)
            if name is None:
                continue
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text):
                if pin in ("Y", "QN", "Q") and not re.match(r"^[-\d*]", inst):
                    drivers[inst.replace("\\", "")] = name
            match = re.search(r"(?:ROUTED|NEW) (M\d) \( (\d+) (\d+) \) \( (\S+) (\S+) \)", text)
            if match:
                layer, x0, y0, x1, y1 = match.groups()
                x0, y0 = int(x0), int(y0)
                x1 = x0 if x1 == "*" else int(x1)
                y1 = y0 if y1 == "*" else int(y1)
                nets[name].append((layer, x0, y0, x1, y1))
    if dbu is None or not nets:
        raise SystemExit(f"{path}: no units or no routed nets")
    return nets, drivers, dbu


def read_guides(path, wanted):
    guides = collections.defaultdict(list)
    name = None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text == "(":
                continue
            if text == ")":
                name = None
            elif name is None:
                name = text
            elif name in wanted:
                x0, y0, x1, y1, layer = text.split()
                guides[name].append((layer, int(x0), int(y0), int(x1), int(y1)))
    return guides


def outside(segment, boxes):
    layer, x0, y0, x1, y1 = segment
    if y0 == y1:
        low, high = sorted((x0, x1))
        spans = sorted((bx0, bx1) for kind, bx0, by0, bx1, by1 in boxes if kind == layer and by0 <= y0 <= by1)
    else:
        low, high = sorted((y0, y1))
        spans = sorted((by0, by1) for kind, bx0, by0, bx1, by1 in boxes if kind == layer and bx0 <= x0 <= bx1)
    covered = 0
    reach = low
    for start, end in spans:
        start, end = max(start, reach), min(end, high)
        if end > start:
            covered += end - start
            reach = end
    return high - low - covered


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    nets, drivers, dbu = read_def(sys.argv[1])
    names = sys.argv[3].split(",")
    missing = [name for name in names if name not in drivers]
    if missing:
        raise SystemExit(f"no net driven by {', '.join(missing)}")
    wanted = {drivers[name] for name in names}
    guides = read_guides(sys.argv[2], wanted)

    print(f"{'driver':34s} {'net':10s} {'routed um':>9s} {'outside':>8s}  by layer: routed/outside um")
    for name in names:
        net = drivers[name]
        if not guides[net]:
            raise SystemExit(f"net {net} has no guides in {sys.argv[2]}")
        routed = collections.Counter()
        lost = collections.Counter()
        for segment in nets[net]:
            layer, x0, y0, x1, y1 = segment
            routed[layer] += abs(x1 - x0) + abs(y1 - y0)
            lost[layer] += outside(segment, guides[net])
        layers = " ".join(f"{layer}:{routed[layer] / dbu:.1f}/{lost[layer] / dbu:.1f}" for layer in sorted(routed))
        print(f"{name:34s} {net:10s} {sum(routed.values()) / dbu:9.1f} {sum(lost.values()) / dbu:8.1f}  {layers}")

    # guides in grey, wires by layer, each net's driver marked
    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("nets")
    colors = {"guide": 0x505050, "M2": 0x3070ff, "M3": 0x30c050, "M4": 0xffb000, "M5": 0xff3030,
              "M6": 0xff00ff, "M7": 0x00e0e0}
    layers = {kind: layout.layer(index + 1, 0, kind) for index, kind in enumerate(colors)}
    for net in wanted:
        for layer, x0, y0, x1, y1 in guides[net]:
            top.shapes(layers["guide"]).insert(db.Box(x0, y0, x1, y1))
        for layer, x0, y0, x1, y1 in nets[net]:
            if layer in layers:
                top.shapes(layers[layer]).insert(db.Path([db.Point(x0, y0), db.Point(x1, y1)], dbu // 5))
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    for kind, layer in layers.items():
        info = layout.get_info(layer)
        props = lay.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@1"
        props.fill_color = colors[kind]
        props.frame_color = colors[kind]
        props.dither_pattern = 0 if kind != "guide" else 1
        props.width = 0
        view.insert_layer(view.end_layers(), props)
    view.zoom_fit()
    view.save_image(sys.argv[4], 1200, 360)


main()
