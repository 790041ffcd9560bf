#!/usr/bin/env python3
"""Windows kept free of M2 to M5 for trunk nets whose wire still leaves M6 and M7 mid-run.

Run by flow/trunk_windows.tcl on the ECO database after its rerouting round; it runs itself
under openroad -python.
The clock wire report (scripts/clock_layers.py) allows trunk wire below M6 only within 2 um of
the net's own pins. Where a trunk net's run changes track away from its pins, and the M7 tracks
above the change are held, the detailed router steps down through M5 and M4 instead. In
release 1.3 both such steps lay 4 to 6 um from any pin, where another trunk net took the M6
track that the run was on (and, at one of them, signal wires held the M7 tracks).

For each segment below M6 that lies outside pin access and at least MIN_PIN_UM from the net's
pins, the segment's box grown by GROW_UM is a window. On each of M2 to M5, every routing track
across the window becomes an obstruction, except where another net's wire or via, a supply
shape, or a pin lies within the layer's spacing of it. The router then routes the net again
with the window closed to it below M6, and no other net's fixed wire is covered. The trunk
nets whose M6 or M7 wire runs through a window, such as the one that took the track ahead, route
again beside it. The output lists "net NAME" for each net with a window, "beside NAME" for each
of those trunk nets, and "obstruction NET LAYER X0 Y0 X1 Y1" in database units.
"""

import argparse
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import clock_layers  # noqa: E402

WINDOW_LAYERS = ("M2", "M3", "M4", "M5")
MIN_PIN_UM = 1.0
GROW_UM = 0.3


def give_up(message):
    print(f"trunk_windows: FAIL ({message})")
    sys.exit(1)


def wire_shapes(wire, layers):
    """Boxes of a detailed-route wire on the given layers: wires as their centre line grown by
    half the layer's width, vias as a square of the layer's width on each of their two metals."""
    import odb

    decoder = odb.dbWireDecoder
    walk = decoder()
    walk.begin(wire)
    points = {}
    found = []
    layer = previous = None
    while True:
        op = walk.next()
        if op == decoder.END_DECODE:
            return found
        if op in (decoder.PATH, decoder.SHORT, decoder.VWIRE):
            layer, previous = walk.getLayer(), None
        elif op == decoder.JUNCTION:
            layer, previous = walk.getLayer(), points.get(walk.getJunctionValue())
        elif op in (decoder.POINT, decoder.POINT_EXT):
            point = tuple((walk.getPoint() if op == decoder.POINT else walk.getPoint_ext())[:2])
            if previous is not None and point != previous and layer is not None and layer.getName() in layers:
                half = layer.getWidth() // 2
                x0, x1 = sorted((previous[0], point[0]))
                y0, y1 = sorted((previous[1], point[1]))
                found.append((layer.getName(), x0 - half, y0 - half, x1 + half, y1 + half))
            previous = point
            points[walk.getJunctionId()] = point
        elif op in (decoder.VIA, decoder.TECH_VIA):
            via = walk.getVia() if op == decoder.VIA else walk.getTechVia()
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            if previous is not None:
                for metal in (bottom, top):
                    if metal.getName() in layers:
                        half = metal.getWidth()
                        found.append((metal.getName(), previous[0] - half, previous[1] - half,
                                      previous[0] + half, previous[1] + half))
            layer = top if layer is not None and layer.getName() == bottom.getName() else bottom
            points[walk.getJunctionId()] = previous


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def run(args):
    import math

    from openroad import Design, Tech

    if not os.path.isfile(args.odb):
        give_up(f"no database {args.odb}")
    tech = Tech()
    design = Design(tech)
    design.evalTclString(f"read_db {{{args.odb}}}")
    block = design.getBlock()
    units = block.getDbUnitsPerMicron()
    reach = clock_layers.PIN_ACCESS_UM * units
    grow = round(GROW_UM * units)

    # Windows of each trunk net's mid-run segments below M6
    windows = []
    for name, (net, _, leaf) in sorted(clock_layers.clock_nets(block).items()):
        if leaf or net.getWire() is None:
            continue
        boxes = clock_layers.pin_boxes(net)
        for segment in clock_layers.segments(net, False):
            layer, x0, y0, x1, y1 = segment
            if layer in clock_layers.TRUNK_LAYERS or (x0, y0) == (x1, y1):
                continue
            if clock_layers.within_pin_access(segment, boxes, reach):
                continue
            nearest = min(math.hypot(max(0, b.xMin() - x, x - b.xMax()), max(0, b.yMin() - y, y - b.yMax()))
                          for b in boxes for x, y in ((x0, y0), (x1, y1)))
            if nearest < MIN_PIN_UM * units:
                print(f"trunk_windows: {name} {layer} segment {nearest / units:.2f} um from a pin, no window")
                continue
            window = (min(x0, x1) - grow, min(y0, y1) - grow, max(x0, x1) + grow, max(y0, y1) + grow)
            windows.append((name, net, window))
    if not windows:
        print("trunk_windows: no mid-run segments below M6")

    # Everything on M2 to M5 near the windows that is not the window's own net: other nets'
    # wires and vias, supply shapes, and pins
    around = [(w[0] - units, w[1] - units, w[2] + units, w[3] + units) for _, _, w in windows]
    near = lambda box: any(overlaps(box, a) for a in around)  # noqa: E731
    held = []
    if windows:
        for other in block.getNets():
            if other.getSigType() in ("POWER", "GROUND"):
                for swire in other.getSWires():
                    for box in swire.getWires():
                        rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                        if not near(rect):
                            continue
                        # A via stack of the grid is held on every window layer
                        layers = WINDOW_LAYERS if box.isVia() else (box.getTechLayer().getName(),)
                        for layer in layers:
                            if layer in WINDOW_LAYERS:
                                held.append((other.getName(), layer, rect))
                continue
            if other.getWire() is not None:
                for layer, *rect in wire_shapes(other.getWire(), WINDOW_LAYERS):
                    if near(rect):
                        held.append((other.getName(), layer, tuple(rect)))
        # Standard cells have pins on M1 only; the macros' pins are on M4
        for inst in block.getInsts():
            if not inst.getMaster().isBlock():
                continue
            for iterm in inst.getITerms():
                owner = iterm.getNet().getName() if iterm.getNet() is not None else ""
                for layer, rect in iterm.getGeometries():
                    shape = (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
                    if layer.getName() in WINDOW_LAYERS and near(shape):
                        held.append((owner, layer.getName(), shape))

    # Trunk nets whose wire on M6 or M7 runs through a window: the one that took the track ahead
    # of the run routes again beside it
    blockers = set()
    if windows:
        for name, (net, _, leaf) in clock_layers.clock_nets(block).items():
            if leaf or net.getWire() is None:
                continue
            for layer, x0, y0, x1, y1 in clock_layers.segments(net, False):
                if layer in clock_layers.TRUNK_LAYERS and any(
                        overlaps((min(x0, x1), min(y0, y1), max(x0, x1) + 1, max(y0, y1) + 1), window)
                        for owner, _, window in windows if owner != name):
                    blockers.add(name)
                    break

    # Free stretches of each track across each window. A stretch keeps a track's pitch more
    # than the spacing from the ends of other shapes along its track, for the end-of-line
    # rules, and a track is used where no other shape lies within the spacing across it. A
    # version that also kept a pitch across left 1 obstruction on M4 and none on M5 on release
    # 1.3's two windows, where the signal wires run at the minimum pitch.
    lines = []
    for name, net, window in windows:
        for layer_name in WINDOW_LAYERS:
            layer = tech.getDB().getTech().findLayer(layer_name)
            grid = block.findTrackGrid(layer)
            if grid is None:
                give_up(f"no track grid on {layer_name}")
            width, spacing = layer.getWidth(), layer.getSpacing()
            horizontal = layer.getDirection() == "HORIZONTAL"
            tracks = sorted(set(grid.getGridY() if horizontal else grid.getGridX()))
            pitch = min(b - a for a, b in zip(tracks, tracks[1:]))
            low, high = (window[1], window[3]) if horizontal else (window[0], window[2])
            start, end = (window[0], window[2]) if horizontal else (window[1], window[3])
            for track in tracks:
                if track < low or track > high:
                    continue
                across = (track - width // 2, track + width // 2)
                blocked = []
                for owner, held_layer, rect in held:
                    if held_layer != layer_name or owner == name:
                        continue
                    a0, a1 = (rect[1], rect[3]) if horizontal else (rect[0], rect[2])
                    if a0 < across[1] + spacing and a1 > across[0] - spacing:
                        b0, b1 = (rect[0], rect[2]) if horizontal else (rect[1], rect[3])
                        blocked.append((b0 - spacing - pitch, b1 + spacing + pitch))
                position = start
                for b0, b1 in sorted(blocked) + [(end, end)]:
                    if b0 - position >= width:
                        stretch = (position, min(b0, end))
                        if horizontal:
                            lines.append((name, layer_name, stretch[0], across[0], stretch[1], across[1]))
                        else:
                            lines.append((name, layer_name, across[0], stretch[0], across[1], stretch[1]))
                    position = max(position, b1)
                    if position >= end:
                        break

    nets = sorted({name for name, *_ in windows})
    with open(args.out, "w") as handle:
        for name in nets:
            handle.write(f"net {name}\n")
        for name in sorted(blockers - set(nets)):
            handle.write(f"beside {name}\n")
        for line in lines:
            handle.write("obstruction " + " ".join(str(value) for value in line) + "\n")
    print(f"trunk_windows: {len(windows)} windows on {len(nets)} nets, {len(lines)} obstructions, "
          f"{len(blockers - set(nets))} trunk nets beside them, {len(held)} shapes of other nets held clear")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="routed database")
    parser.add_argument("--out", required=True, help="obstruction list")
    args = parser.parse_args()
    try:
        import odb  # noqa: F401
    except ImportError:
        command = ["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
        try:
            sys.exit(subprocess.run(command).returncode)
        except FileNotFoundError:
            give_up("openroad not found")
    run(args)


if __name__ == "__main__":
    main()
