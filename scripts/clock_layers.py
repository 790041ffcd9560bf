#!/usr/bin/env python3
"""Clock wire length by layer, and trunk wire below M6 outside pin access, on a routed polar_decoder."""

import argparse
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
RESULTS = os.path.join(ROOT, "build/flow/results/asap7/polar_decoder/base")
CLOCKS = ("core_clk", "apb_pclk")
LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9")
TRUNK_LAYERS = ("M6", "M7")
PIN_ACCESS_UM = 2.0


def give_up(message):
    print(f"clock_layers: FAIL ({message})")
    sys.exit(1)


def clock_nets(block):
    """Every net of each clock's network, and whether it drives a register or macro clock pin."""
    nets = {}
    for clock in CLOCKS:
        port = block.findBTerm(clock)
        if port is None or port.getNet() is None:
            give_up(f"no clock port {clock}")
        todo = [port.getNet()]
        while todo:
            net = todo.pop()
            if net is None or net.getName() in nets:
                continue
            leaf = False
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst, master = iterm.getInst(), iterm.getInst().getMaster()
                pin = iterm.getMTerm().getName()
                if master.getName().startswith("ICG") and pin == "CLK":
                    todo.append(inst.findITerm("GCLK").getNet())
                elif re.match(r"(BUF|HB|INV|CKINV)", master.getName()):
                    todo.append(inst.getFirstOutput().getNet())
                elif (master.isBlock() and pin == "clk") or (master.isSequential() and pin == "CLK"):
                    leaf = True
            nets[net.getName()] = (net, clock, leaf)
    return nets


def wire_segments(wire):
    """Centre lines of a detailed-route wire, walked from its encoded paths."""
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
            if previous is not None and point != previous and layer is not None:
                found.append((layer.getName(), *previous, *point))
            previous = point
            points[walk.getJunctionId()] = point
        elif op in (decoder.VIA, decoder.TECH_VIA):
            via = walk.getVia() if op == decoder.VIA else walk.getTechVia()
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer is not None and layer.getName() == bottom.getName() else bottom
            points[walk.getJunctionId()] = previous


def segments(net, use_guides):
    """Centre lines of a net's wire on metal layers: (layer, x0, y0, x1, y1) in database units."""
    if not use_guides:
        return [segment for segment in wire_segments(net.getWire()) if segment[0] in LAYERS]

    # A guide spans whole routing cells, so its centre line runs from the centre of its
    # first cell to the centre of its last.
    found = []
    for guide in net.getGuides():
        layer, box = guide.getLayer().getName(), guide.getBox()
        if layer not in LAYERS:
            continue
        width = min(box.dx(), box.dy())
        if box.dx() >= box.dy():
            y = (box.yMin() + box.yMax()) / 2
            found.append((layer, box.xMin() + width / 2, y, box.xMax() - width / 2, y))
        else:
            x = (box.xMin() + box.xMax()) / 2
            found.append((layer, x, box.yMin() + width / 2, x, box.yMax() - width / 2))
    return found


def pin_boxes(net):
    boxes = []
    for iterm in net.getITerms():
        boxes += [rect for _, rect in iterm.getGeometries()]
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            boxes += list(bpin.getBoxes())
    return boxes


def within_pin_access(segment, boxes, reach):
    """True when every point of the segment lies within reach of at least one of the boxes."""
    _, x0, y0, x1, y1 = segment
    horizontal = y0 == y1
    start, end = (x0, x1) if horizontal else (y0, y1)
    covered = []
    for box in boxes:
        if horizontal:
            across = max(0, box.yMin() - y0, y0 - box.yMax())
            low, high = box.xMin(), box.xMax()
        else:
            across = max(0, box.xMin() - x0, x0 - box.xMax())
            low, high = box.yMin(), box.yMax()
        if across > reach:
            continue
        along = math.sqrt(reach * reach - across * across)
        covered.append((low - along, high + along))
    position = start
    for low, high in sorted(covered):
        if low > position + 1:
            break
        position = max(position, high)
        if position >= end:
            return True
    return position >= end


def run(args):
    from openroad import Design, Tech

    if not os.path.isfile(args.odb):
        give_up(f"no routed database {args.odb}")
    tech = Tech()
    design = Design(tech)
    design.evalTclString(f"read_db {{{args.odb}}}")
    block = design.getBlock()
    units = block.getDbUnitsPerMicron()
    nets = clock_nets(block)

    # Detailed wires where the net has them, else global-route guides. A net with a single
    # pin needs neither.
    wired = [name for name, (net, _, _) in nets.items() if net.getWire() is not None]
    guided = [name for name, (net, _, _) in nets.items() if len(net.getGuides())]
    connected = {name for name, (net, _, _) in nets.items() if len(net.getITerms()) + len(net.getBTerms()) > 1}
    if wired:
        use_guides, source, routed = False, "detailed route", set(wired)
    elif guided:
        use_guides, source, routed = True, "global-route guides", set(guided)
    else:
        give_up(f"{os.path.basename(args.odb)} is not routed: its {len(nets)} clock nets have neither wires nor guides")
    missing = sorted(connected - routed)
    if missing:
        give_up(f"{len(missing)} clock nets have no {source}, e.g. {missing[0]}")

    # Length by layer, and trunk wire below M6 inside and outside pin access
    reach = PIN_ACCESS_UM * units
    rows = []
    for name, (net, clock, leaf) in sorted(nets.items()):
        lengths = defaultdict(float)
        access = outside = 0.0
        boxes = None if leaf else pin_boxes(net)
        for segment in segments(net, use_guides) if name in routed else []:
            layer = segment[0]
            length = (abs(segment[3] - segment[1]) + abs(segment[4] - segment[2])) / units
            lengths[layer] += length
            if leaf or layer in TRUNK_LAYERS or length == 0:
                continue
            if within_pin_access(segment, boxes, reach):
                access += length
            else:
                outside += length
        rows.append((name, clock, "leaf" if leaf else "trunk", dict(lengths), access, outside))

    # Every net to a file; totals by clock and kind, and the trunk nets below M6, to the terminal
    def line(name, lengths, access, outside, width=40):
        return f"{name[:width]:<{width}}" + "".join(f"{lengths.get(layer, 0):9.1f}" for layer in LAYERS[:7]) \
            + f"{access:9.1f}{outside:9.1f}"

    columns = "".join(f"{layer:>9}" for layer in LAYERS[:7]) + f"{'access':>9}{'outside':>9}"
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(f"# Clock wire by layer (um) of {args.odb}, from its {source}\n")
        handle.write(f"{'net':<60}{'clock':<10}{'kind':<6}{columns}\n")
        for name, clock, kind, lengths, access, outside in rows:
            handle.write(line(f"{name:<60}{clock:<10}{kind:<6}", lengths, access, outside, 76) + "\n")

    print(f"Clock wire by layer (um) of {os.path.basename(args.odb)}, from its {source}.")
    print(f"Trunk wire below {TRUNK_LAYERS[0]} is pin access within {PIN_ACCESS_UM:g} um of the net's own pins, or outside it.\n")
    print(f"{'clock':<10}{'kind':<6}{'nets':>6}  " + columns)
    for clock in CLOCKS:
        for kind in ("trunk", "leaf"):
            group = [row for row in rows if row[1] == clock and row[2] == kind]
            totals = defaultdict(float)
            for row in group:
                for layer, length in row[3].items():
                    totals[layer] += length
            label = f"{clock:<10}{kind:<6}{len(group):6d}  "
            print(line(label, totals, sum(row[4] for row in group), sum(row[5] for row in group), len(label)))
    low = [row for row in rows if row[2] == "trunk" and row[5] > 0]
    if low:
        print(f"\ntrunk nets with wire below {TRUNK_LAYERS[0]} outside pin access\n{'net':<40}{columns}")
        for name, clock, kind, lengths, access, outside in low:
            print(line(name, lengths, access, outside))
    print(f"\nevery net: {args.out}")

    # Verdict
    offenders = [row for row in rows if row[5] > 0]
    for row in offenders:
        print(f"FAIL: trunk net {row[0]} has {row[5]:.2f} um below {TRUNK_LAYERS[0]} outside pin access")
    if not any(row[2] == "trunk" for row in rows):
        print("note: no trunk net, every clock net drives clock pins")
    failures = len(offenders)
    print(f"clock_layers: {'FAIL' if failures else 'PASS'} ({failures} failures)")
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", default=os.path.join(RESULTS, "6_final.odb"), help="routed database")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/clock_layers/clock_layers.txt"))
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
