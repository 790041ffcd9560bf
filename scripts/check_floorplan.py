#!/usr/bin/env python3
"""Hold the placed polar_decoder and the flow settings to the floorplan and scan targets."""

import argparse
import json
import os
import re
import subprocess
import sys

TARGETS = {
    "utilization": 0.48,
    "utilization_tolerance": 0.005,
    "aspect": 1.5,
    "aspect_tolerance": 0.01,
    "macros": 12,
    "channel_um": 10.0,
    "channel_tolerance_um": 0.5,
    "halo_um": 2.0,
    "clock_corner_um": 15.0,
    "core_chains": 8,
    "apb_chains": 1,
    "min_layer": "M2",
    "max_layer": "M7",
    "power_only_layers": "M8 M9",
}

EDGES = {"west": ["in_"], "east": ["out_"], "south": ["apb_", "scan_", "core_rst_n", "core_clk"]}
CHAIN_CLOCKS = ["core_clk"] * 8 + ["apb_pclk"]

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def um(value, units):
    return value / units


def read_settings(args):
    for path in (args.settings, args.size, args.config):
        if not os.path.isfile(path):
            sys.exit(f"check_floorplan: cannot read {path}")
    with open(args.settings) as handle:
        settings = json.load(handle)
    with open(args.size) as handle:
        size = json.load(handle)
    config = {}
    with open(args.config) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
            if match:
                config[match.group(1)] = match.group(2).strip()
    return settings, size, config


def check_outline(block, size, units):
    core, die = block.getCoreArea(), block.getDieArea()
    width, height = um(core.dx(), units), um(core.dy(), units)
    check(die.dx() > die.dy(), "die long side is not east-west")
    check(abs(width / height - TARGETS["aspect"]) <= TARGETS["aspect_tolerance"],
          f"core aspect {width / height:.3f}, target {TARGETS['aspect']}")
    planned = (size["cell_area_um2"] + size["macro_area_um2"]) / (width * height)
    check(abs(planned - TARGETS["utilization"]) <= TARGETS["utilization_tolerance"],
          f"synthesized cells and macros fill {100 * planned:.1f}% of the core, target {100 * TARGETS['utilization']:.0f}%")
    print(f"outline: core {width:.2f} x {height:.2f} um, utilization at sizing {100 * planned:.1f}%")


def macro_pin_side(inst):
    """Edge of the macro that holds its signal pins, and whether the clock pin sits at its south end."""
    box = inst.getBBox()
    clock = inst.findITerm("clk").getBBox()
    side = "west" if abs(clock.xMin() - box.xMin()) < abs(clock.xMax() - box.xMax()) else "east"
    south = clock.yMin() - box.yMin() < box.yMax() - clock.yMax()
    return side, south


def check_macros(block, settings, units):
    core = block.getCoreArea()
    masters = set(settings["macros"])
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() in masters),
                    key=lambda inst: inst.getBBox().xMin())
    if not check(len(macros) == TARGETS["macros"], f"{len(macros)} macros, target {TARGETS['macros']}"):
        return macros
    tops = {inst.getBBox().yMax() for inst in macros}
    check(len(tops) == 1, "macros are not in one row")
    check(all(core.yMax() - top < 0.1 * units and top <= core.yMax() for top in tops),
          "macro row is not flush with the north core edge")
    for inst in macros:
        box = inst.getBBox()
        check(inst.isFixed() or inst.getPlacementStatus() == "FIRM", f"{inst.getName()} is not fixed")
        check(core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin(),
              f"{inst.getName()} leaves the core")
        side, south = macro_pin_side(inst)
        check(south, f"{inst.getName()} ({inst.getOrient()}) has its clock and address pins away from the array")
    for left, right in zip(macros, macros[1:]):
        gap = um(right.getBBox().xMin() - left.getBBox().xMax(), units)
        left_side, _ = macro_pin_side(left)
        right_side, _ = macro_pin_side(right)
        if left_side == "east" and right_side == "west":
            check(abs(gap - TARGETS["channel_um"]) <= TARGETS["channel_tolerance_um"],
                  f"channel of {gap:.2f} um between {left.getName()} and {right.getName()}")
        else:
            check(left_side == "west" and right_side == "east" and -0.001 <= gap < 0.5,
                  f"{left.getName()} and {right.getName()} neither face a channel nor sit back to back")
    pairs = sum(1 for left, right in zip(macros, macros[1:])
                if macro_pin_side(left)[0] == "east" and macro_pin_side(right)[0] == "west")
    check(pairs == TARGETS["macros"] // 2, f"{pairs} macro pairs face a channel, target {TARGETS['macros'] // 2}")
    print(f"macros: {len(macros)} in one row, {pairs} channels, orientations "
          f"{' '.join(str(inst.getOrient()) for inst in macros)}")
    return macros


def check_keep_out(block, macros, units):
    if not macros:
        return
    boxes = [inst.getBBox() for inst in macros]
    x_min, x_max = min(box.xMin() for box in boxes), max(box.xMax() for box in boxes)
    y_min, y_max = min(box.yMin() for box in boxes), max(box.yMax() for box in boxes)
    halo = int(TARGETS["halo_um"] * units)
    covering = [blockage.getBBox() for blockage in block.getBlockages()
                if not blockage.isSoft() and blockage.getBBox().xMin() <= x_min and blockage.getBBox().xMax() >= x_max
                and blockage.getBBox().yMin() <= y_min - halo and blockage.getBBox().yMax() >= y_max]
    check(covering, "no hard placement keep-out over the macro row and its halo")
    intruders = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced() or master.getType() in ("CORE_WELLTAP", "ENDCAP"):
            continue
        # Global placement is not legal yet, so a cell counts only when wholly inside.
        box = inst.getBBox()
        if x_min <= box.xMin() and box.xMax() <= x_max and y_min - halo <= box.yMin() and box.yMax() <= y_max:
            intruders.append(inst.getName())
    check(not intruders, f"{len(intruders)} cells inside the macro keep-out, e.g. {intruders[:3]}")
    for name in intruders[:5]:
        box = block.findInst(name).getBBox()
        print(f"  inside: {name} at ({um(box.xMin(), units):.2f}, {um(box.yMin(), units):.2f})")
    print(f"keep-out: row {um(x_min, units):.2f} to {um(x_max, units):.2f} um, halo {TARGETS['halo_um']} um, "
          f"{len(intruders)} cells inside")


def check_pins(block, units):
    die = block.getDieArea()
    sides = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [pin.getBBox() for pin in bterm.getBPins()]
        if not check(boxes and bterm.getFirstPinPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER"),
                     f"port {name} is not placed"):
            continue
        box = boxes[0]
        side = ("west" if box.xMin() == die.xMin() else "east" if box.xMax() == die.xMax()
                else "south" if box.yMin() == die.yMin() else "north" if box.yMax() == die.yMax() else "inside")
        sides[name] = side
        wanted = [edge for edge, prefixes in EDGES.items() if any(name.startswith(prefix) for prefix in prefixes)]
        check(wanted == [side], f"port {name} is on the {side} edge, target {wanted}")
        if name == "core_clk":
            corner = um(box.xMin() - die.xMin(), units)
            check(corner <= TARGETS["clock_corner_um"],
                  f"core_clk is {corner:.2f} um from the southwest corner, target {TARGETS['clock_corner_um']}")
    counts = {side: list(sides.values()).count(side) for side in ("west", "east", "south", "north")}
    print(f"pins: {counts}")


def check_layers(block, settings, config, units):
    routing = settings["routing"]
    check(routing["min_layer"] == TARGETS["min_layer"] and routing["max_layer"] == TARGETS["max_layer"],
          f"settings route signals on {routing['min_layer']}-{routing['max_layer']}")
    check(" ".join(routing["power_only_layers"]) == TARGETS["power_only_layers"],
          f"power-only layers {routing['power_only_layers']}")
    with open(config["GRADE2_MK"]) as handle:
        grade2 = handle.read()
    for key, value in (("MIN_ROUTING_LAYER", TARGETS["min_layer"]), ("MAX_ROUTING_LAYER", TARGETS["max_layer"])):
        check(re.search(rf"^export {key} = {value}$", grade2, re.M), f"flow settings give {key} other than {value}")
        check(key not in config, f"flow/config.mk overrides {key}")
    top = int(TARGETS["max_layer"][1:])
    high = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                if layer and re.fullmatch(r"M\d+", layer.getName()) and int(layer.getName()[1:]) > top:
                    high.append(bterm.getName())
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        if any(int(name[1:]) > top for name in wire_layers(net.getWire()) if re.fullmatch(r"M\d+", name)):
            high.append(net.getName())
    check(not high, f"signals above {TARGETS['max_layer']}: {high[:3]}")
    power = {layer: 0 for layer in TARGETS["power_only_layers"].split()}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer and layer.getName() in power:
                    power[layer.getName()] += 1
    check(all(power.values()), f"power straps by layer {power}")
    print(f"layers: signals {routing['min_layer']}-{routing['max_layer']}, power straps {power}")


def wire_layers(wire):
    """Names of the layers that a detailed-route wire uses, walked from its encoded paths and vias."""
    import odb

    decoder = odb.dbWireDecoder
    walk = decoder()
    walk.begin(wire)
    layers = set()
    while True:
        op = walk.next()
        if op == decoder.END_DECODE:
            return layers
        if op in (decoder.PATH, decoder.JUNCTION, decoder.SHORT, decoder.VWIRE):
            layers.add(walk.getLayer().getName())
        elif op in (decoder.VIA, decoder.TECH_VIA):
            via = walk.getVia() if op == decoder.VIA else walk.getTechVia()
            layers.update((via.getBottomLayer().getName(), via.getTopLayer().getName()))


def check_names(block):
    """A written Verilog netlist cannot hold a cell and a net of the same name."""
    nets = {net.getName() for net in block.getNets()}
    both = sorted(inst.getName() for inst in block.getInsts() if inst.getName() in nets)
    check(not both, f"{len(both)} cells share their name with a net, e.g. {both[:3]}")


def clock_of(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            return ports[0] if ports else None
        inst = driver.getInst()
        name = inst.getMaster().getName()
        if name.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"(BUF|HB|INV|CKINV)", name):
            net = next(term for term in inst.getITerms() if term.isInputSignal()).getNet()
        else:
            return None
    return None


def source_flop(iterm):
    net = iterm.getNet()
    for _ in range(16):
        if net is None:
            return None
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        if inst.getMaster().isSequential():
            return inst
        if not re.match(r"(BUF|HB|INV|CKINV)", inst.getMaster().getName()):
            return None
        net = next(term for term in inst.getITerms() if term.isInputSignal()).getNet()
    return None


def next_through_buffers(net):
    """Scan inputs and port outputs reached from a net through buffers only."""
    found, todo, seen = [], [net], set()
    while todo:
        net = todo.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append(bterm)
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            if term.getMTerm().getName() == "SI":
                found.append(term)
            elif re.match(r"BUF|HB", inst.getMaster().getName()):
                todo.append(inst.getFirstOutput().getNet())
    return found


def check_chains(block, settings, odb):
    scan_masters = set(settings["scan_flops"])
    scan_flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() in scan_masters}
    plain = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().isSequential() and inst.getMaster().getName() in settings["scan_twins"]]
    check(not plain, f"{len(plain)} flops were left without scan, e.g. {plain[:3]}")
    on_chain = set()
    chains = 0
    for index, clock in enumerate(CHAIN_CLOCKS):
        port = block.findBTerm(f"scan_in[{index}]")
        if not check(port is not None, f"no port scan_in[{index}]"):
            continue
        net, clocks, length, last = port.getNet(), set(), 0, None
        while True:
            reached = next_through_buffers(net)
            if not check(len(reached) == 1, f"chain {index} branches or breaks after {length} flops"):
                break
            term = reached[0]
            if isinstance(term, odb.dbBTerm):
                check(term.getName() == f"scan_out[{index}]", f"chain {index} ends at {term.getName()}")
                break
            inst = term.getInst()
            if not check(inst.getName() not in on_chain, f"chain {index} loops at {inst.getName()}"):
                break
            on_chain.add(inst.getName())
            clocks.add(clock_of(inst.findITerm("CLK")))
            length += 1
            last = inst
            net = inst.findITerm("QN").getNet()
        check(clocks == {clock}, f"chain {index} is clocked by {sorted(map(str, clocks))}, target {clock}")
        if last is not None:
            source = source_flop(last.findITerm("D"))
            pin = source and (source.findITerm("CLK") or source.findITerm("clk"))
            foreign = pin is not None and clock_of(pin) not in (clock, None)
            check(not foreign, f"chain {index} ends on synchronizer first stage {last.getName()}")
        chains += 1 if length else 0
        print(f"chain {index}: {length} flops on {','.join(sorted(map(str, clocks)))}")
    check(chains == TARGETS["core_chains"] + TARGETS["apb_chains"], f"{chains} chains, target 9")
    missing = set(scan_flops) - on_chain
    check(not missing, f"{len(missing)} scan flops on no chain, e.g. {sorted(missing)[:3]}")


def run(args):
    import odb
    from openroad import Design, Tech

    for override in args.target:
        key, _, value = override.partition("=")
        if key not in TARGETS:
            sys.exit(f"check_floorplan: unknown target {key}")
        TARGETS[key] = type(TARGETS[key])(value)

    settings, size, config = read_settings(args)
    config["GRADE2_MK"] = os.path.join(os.path.dirname(args.settings), "grade2.mk")
    if not os.path.isfile(args.odb):
        sys.exit(f"check_floorplan: cannot read {args.odb}")
    tech = Tech()
    design = Design(tech)
    design.evalTclString(f"read_db {{{args.odb}}}")
    block = design.getBlock()
    units = block.getDbUnitsPerMicron()

    check_outline(block, size, units)
    macros = check_macros(block, settings, units)
    check_keep_out(block, macros, units)
    check_pins(block, units)
    check_layers(block, settings, config, units)
    check_chains(block, settings, odb)
    check_names(block)

    for message in failures:
        print(f"FAIL: {message}")
    print(f"check_floorplan: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--settings", required=True, help="grade2.json from scripts/grade2_settings.py")
    parser.add_argument("--config", required=True, help="flow/config.mk")
    parser.add_argument("--size", required=True, help="size.json from flow/floorplan.py")
    parser.add_argument("--target", action="append", default=[], help="KEY=VALUE, to hold the design to another target")
    args = parser.parse_args()
    try:
        import odb  # noqa: F401
    except ImportError:
        command = ["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
        try:
            sys.exit(subprocess.run(command).returncode)
        except FileNotFoundError:
            sys.exit("check_floorplan: openroad not found")
    run(args)


if __name__ == "__main__":
    main()
