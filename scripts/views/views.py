#!/usr/bin/env python3
"""Steps of make views that need no OpenROAD session: the output nets' parasitics, the derated
timing models and the list of views."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}

# Without derates, write_timing_model's checks and the session's agree to a few thousandths
# of a picosecond. Its output tables add the output cell's own table to the arrival and leave
# out the wire to the pin, which at 92 fF makes 12 ps, so they are compared at the pin's own
# load only; the rewritten tables come from the block's own delay calculation at every load.
CHECK_TOLERANCE_PS = 0.05
OUTPUT_TOLERANCE_PS = 0.5


def fail(message):
    sys.exit(f"views: {message}")


def output_parasitics(arguments):
    """The SPEF header, name map and ports, and the nets of the output ports."""
    kept = []
    header = []
    net = None
    with open(arguments.spef) as source:
        for line in source:
            if net is not None:
                net.append(line)
                if line.startswith("*END"):
                    if any(re.match(r"\*P \S+ O\b", entry) for entry in net):
                        kept.append("".join(net))
                    net = None
            elif line.startswith("*D_NET"):
                net = [line]
            else:
                header.append(line)
    if net is not None or not kept:
        fail(f"{arguments.spef}: no output net, or a net without *END")
    with open(arguments.out, "w") as out:
        out.writelines(header)
        out.write("\n")
        out.writelines(kept)
    print(f"views: {len(kept)} output nets in {arguments.out}")


def read_figures(path):
    figures = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("\t")
        try:
            if words[1] == "input":
                tag, _, pin, edge, side, clock, clock_edge, value = words
                figures[(tag, "input", pin, edge, side, clock, clock_edge)] = float(value)
            elif words[1] == "output":
                tag, _, pin, edge, side, clock, load, value = words
                load = load if load == "own" else round(float(load), 5)
                figures[(tag, "output", pin, edge, side, clock, load)] = float(value)
            elif words[1] == "latency":
                tag, _, clock, edge, early, late = words
                figures[(tag, "latency", clock, edge, "min")] = float(early)
                figures[(tag, "latency", clock, edge, "max")] = float(late)
            else:
                raise ValueError(words[1])
        except ValueError as error:
            fail(f"{path}:{number}: cannot read '{line}' ({error})")
    return figures


def groups(text, start, end):
    """(name, argument, body start, body end) of each group directly inside text[start:end]."""
    found = []
    position = start
    pattern = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{')
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return found
        depth = 1
        index = match.end()
        while depth:
            if index >= end:
                fail(f"unbalanced braces after '{match.group(0)}'")
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        found.append((match.group(1), match.group(2).strip().strip('"'), match.end(), index - 1))
        position = index


def attribute(text, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]+)\"?\s*;", text)
    return match.group(1).strip() if match else None


def number_list(text):
    return [float(value) for value in text.replace('"', "").split(",")]


def interpolate(loads, values, load):
    """Linear in the load, and straight on past either end, as the timer reads a table."""
    index = 1
    while index < len(loads) - 1 and loads[index] < load:
        index += 1
    slope = (values[index] - values[index - 1]) / (loads[index] - loads[index - 1])
    return values[index - 1] + slope * (load - loads[index - 1])


def output_table(loads, own_load, measured, label):
    """Table values from the block at each load above the pin's own; below it, where the top
    never reads, the line through the pin's own load and the next point, so that the top's
    interpolation between them holds."""
    above = [load for load in loads if load > own_load + 1e-3]
    if not above:
        fail(f"{label}: the pin's own {own_load} fF is beyond the table")
    first = round(above[0], 5)
    slope = (measured[first] - measured["own"]) / (above[0] - own_load)
    return [measured[round(load, 5)] if load > own_load + 1e-3 else measured["own"] - slope * (own_load - load)
            for load in loads]


def supply_pins(text, voltage, path):
    """VDD and VSS as supply pins; write_timing_model writes them as signal inputs."""
    for name, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")):
        pattern = re.compile(rf'pin\("{name}"\)\s*\{{\s*direction\s*:\s*input;\s*capacitance\s*:\s*[0-9.]+;\s*\}}')
        text, count = pattern.subn(f'pg_pin("{name}") {{\n      pg_type : {kind};\n      voltage_name : "{name}";\n    }}', text)
        if count != 1:
            fail(f"{path}: no plain pin {name}")
    maps = f'  voltage_map ("VDD", {float(voltage):g});\n  voltage_map ("VSS", 0);\n'
    return re.sub(r"(\n\s*nom_process\b)", "\n" + maps.rstrip("\n") + r"\1", text, count=1)


def timing_model(arguments):
    corner = arguments.corner
    work = Path(arguments.dir) / "work"
    raw_path = work / f"raw_{corner}.lib"
    text = raw_path.read_text()
    figures = read_figures(work / f"figures_{corner}.tsv")
    outline = read_block(work / "block.tsv")["outline"]
    voltage, temperature = attribute(text, "nom_voltage"), attribute(text, "nom_temperature")
    if voltage is None or temperature is None:
        fail(f"{raw_path}: no nominal voltage or temperature")
    conditions = f"{float(voltage):g} V, {float(temperature):g} C"
    area = (outline[2] - outline[0]) * (outline[3] - outline[1])

    cells = [group for group in groups(text, 0, len(text)) if group[0] == "library"]
    if len(cells) != 1:
        fail(f"{raw_path}: expected one library group")
    cell = [group for group in groups(text, cells[0][2], cells[0][3]) if group[0] == "cell"]
    if len(cell) != 1 or cell[0][1] != "polar_decoder":
        fail(f"{raw_path}: expected the one cell polar_decoder")
    pin_loads = {pin: float(load) for pin, load in re.findall(
        r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*output\s*;\s*capacitance\s*:\s*([0-9.]+)\s*;', text)}
    pins = []
    for name, argument, start, end in groups(text, cell[0][2], cell[0][3]):
        if name == "pin":
            pins.append((argument, start, end))
        elif name == "bus":
            pins += [(argument, start, end) for name, argument, start, end in groups(text, start, end) if name == "pin"]

    # Each table of the raw model takes its derated values, late and early, and is checked
    # first against the session's own figures without derates where the session made them.
    edits = {"late": [], "early": []}
    checked = 0
    arcs = 0
    for pin, pin_start, pin_end in pins:
        for name, _, start, end in groups(text, pin_start, pin_end):
            if name != "timing":
                continue
            body = text[start:end]
            kind = attribute(body, "timing_type")
            related = attribute(body, "related_pin")
            for table, template, table_start, table_end in groups(text, start, end):
                values_match = re.search(r'values\("([^"]*)"\)', text[table_start:table_end])
                if not values_match:
                    fail(f"{raw_path}: {pin} {kind} {table} has no values")
                span = (table_start + values_match.start(1), table_start + values_match.end(1))
                raw = number_list(values_match.group(1))
                if table.endswith("_transition"):
                    continue
                edge = "rise" if table in ("cell_rise", "rise_constraint") else "fall"
                if kind in ("setup_rising", "setup_falling", "hold_rising", "hold_falling"):
                    side = "max" if kind.startswith("setup") else "min"
                    clock_edge = "rise" if kind.endswith("rising") else "fall"
                    key = ("input", pin, edge, side, related, clock_edge)
                    plain = figures.get(("plain",) + key)
                    if plain is not None:
                        checked += 1
                        if abs(plain - raw[0]) > CHECK_TOLERANCE_PS:
                            fail(f"{pin} {kind} {table}: write_timing_model gives {raw[0]:.3f} ps, "
                                 f"the session {plain:.3f} ps without derates")
                    if ("derated",) + key not in figures:
                        fail(f"{pin} {kind} {table}: no derated figure")
                    value = [figures[("derated",) + key]]
                    late = early = value
                elif kind in ("rising_edge", "falling_edge"):
                    index_match = re.search(r'index_1\("([^"]*)"\)', text[table_start:table_end])
                    loads = number_list(index_match.group(1)) if index_match else []
                    if len(loads) != len(raw) or len(loads) < 2:
                        fail(f"{pin} {kind} {table}: {len(raw)} values for {len(loads)} loads")
                    own_load = pin_loads[pin]
                    plain = figures.get(("plain", "output", pin, edge, "max", related, "own"))
                    if plain is not None:
                        checked += 1
                        expected = interpolate(loads, raw, own_load)
                        if abs(plain - expected) > OUTPUT_TOLERANCE_PS:
                            fail(f"{pin} {kind} {table} at its own {own_load} fF: write_timing_model gives "
                                 f"{expected:.3f} ps, the session {plain:.3f} ps without derates")
                    tables = {}
                    for side in ("max", "min"):
                        measured = {}
                        for load in ["own"] + [round(load, 5) for load in loads]:
                            key = ("derated", "output", pin, edge, side, related, load)
                            if key not in figures:
                                fail(f"{pin} {kind} {table} at {load} fF: no derated {side} figure")
                            measured[load] = figures[key]
                        tables[side] = output_table(loads, own_load, measured, f"{pin} {table}")
                    late, early = tables["max"], tables["min"]
                elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                    side = kind[:3]
                    key = ("latency", pin, edge, side)
                    plain = figures.get(("plain",) + key)
                    if plain is None or abs(plain - raw[0]) > CHECK_TOLERANCE_PS:
                        fail(f"{pin} {kind} {table}: write_timing_model gives {raw[0]:.3f} ps, "
                             f"the session {plain} ps without derates")
                    checked += 1
                    late = early = [figures[("derated",) + key]]
                else:
                    fail(f"{pin}: timing type {kind} is not handled")
                arcs += 1
                edits["late"].append((span, late))
                edits["early"].append((span, early))
    if not arcs:
        fail(f"{raw_path}: no timing arc")

    for variant, suffix in (("late", ""), ("early", "_early")):
        library = f"polar_decoder_{corner}{suffix}"
        out = text
        for (start, end), values in sorted(edits[variant], reverse=True):
            out = out[:start] + ",".join(f"{value:.5f}" for value in values) + out[end:]
        out = re.sub(r"library\s*\(\s*\w+\s*\)", f"library ({library})", out, count=1)
        note = (f"polar_decoder, functional mode, {CORNERS[corner]} {conditions}, with the derates of its constraints; "
                f"{'late' if variant == 'late' else 'early'} clock-to-output")
        out = re.sub(r'comment\s*:\s*"[^"]*";', f'comment : "{note}";', out, count=1)
        out = re.sub(r"area\s*:\s*[0-9.]+", f"area : {area:.3f}", out, count=1)
        out = supply_pins(out, voltage, raw_path)
        path = Path(arguments.dir) / f"{library}.lib"
        path.write_text(out)
        print(f"views: {path} ({arcs} tables)")
    print(f"views: {checked} tables of write_timing_model's own model matched without derates")


def read_block(path):
    block = {"blockage": [], "halo": [], "reference": {}, "slack": []}
    for line in Path(path).read_text().splitlines():
        words = line.split("\t")
        if words[0] == "outline":
            block["outline"] = [float(value) for value in words[1:5]]
        elif words[0] in ("blockage", "halo"):
            block[words[0]].append([float(value) for value in words[1:5]])
        elif words[0] == "reference":
            block["reference"][words[1]] = words[2]
        elif words[0] == "slack":
            block["slack"].append({"corner": words[1], "side": words[2], "clock": words[3], "ps": float(words[4])})
    if "outline" not in block or not block["slack"]:
        fail(f"{path}: no outline or no slack")
    return block


def manifest(arguments):
    views = Path(arguments.dir)
    block = read_block(views / "work" / "block.tsv")
    outline = block["outline"]
    keep_out = block["blockage"] + block["halo"]
    outside = [box for box in keep_out
               if box[0] < outline[0] or box[1] < outline[1] or box[2] > outline[2] or box[3] > outline[3]]
    files = {
        "polar_decoder.gds": "layout as sign-off reads it (the final GDS of the flow)",
        "polar_decoder.lef": "abstract: outline, signal pins on their edges and layers, VDD and VSS on M8 and "
                             "M9, obstructions over the whole outline on every layer the block uses",
        "polar_decoder.v": "netlist without supply pins or physical-only cells",
        "polar_decoder.pg.v": "netlist with supply pins and every cell",
        "polar_decoder.func.sdc": "functional constraints for the block's ports",
        "polar_decoder.shift.sdc": "scan shift constraints for the block's ports",
    }
    for corner, name in CORNERS.items():
        files[f"polar_decoder_{corner}.lib"] = (f"timing model at {name}, functional mode, derated, "
                                               "late clock-to-output (read_liberty -max)")
        files[f"polar_decoder_{corner}_early.lib"] = (f"timing model at {name}, functional mode, derated, "
                                                     "early clock-to-output (read_liberty -min)")
        files[f"polar_decoder_{corner}.spef"] = f"parasitics for {name}"
    listed = {}
    for name, text in files.items():
        path = views / name
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"{path} is missing or empty")
        digest = hashlib.sha1()
        with open(path, "rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 20), b""):
                digest.update(chunk)
        listed[name] = {"what": text, "bytes": path.stat().st_size, "sha1": digest.hexdigest()}
    record = {
        "design": "polar_decoder",
        "source": arguments.source,
        "views": listed,
        "notes": [
            "One extraction: the kit's extraction rules hold one corner, so the SS, TT and FF parasitics "
            "are one file under three names.",
            "The timing models carry the derates of the functional constraints at every corner, the aging "
            "on the late side included; the top derates the block's instance no further.",
            "The GDS is the flow's final GDS with its filler cells; the ASAP7 platform has no metal fill rules, "
            "so the flow inserts no metal fill.",
        ],
        "outline_um": outline,
        "macro_row_keep_out_um": keep_out,
        "keep_out_beyond_outline_um": outside,
        "reference_pins": block["reference"],
        "func_worst_slack_ps": block["slack"],
    }
    (views / "views.json").write_text(json.dumps(record, indent=2) + "\n")
    print(f"views: {len(listed)} views listed in {views / 'views.json'}")
    if outside:
        print(f"views: the macro row keep-out reaches beyond the outline: {outside}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("spef")
    step.add_argument("--spef", required=True)
    step.add_argument("--out", required=True)
    step = steps.add_parser("liberty")
    step.add_argument("--corner", required=True, choices=sorted(CORNERS))
    step.add_argument("--dir", required=True)
    step = steps.add_parser("manifest")
    step.add_argument("--dir", required=True)
    step.add_argument("--source", required=True)
    arguments = parser.parse_args()
    {"spef": output_parasitics, "liberty": timing_model, "manifest": manifest}[arguments.step](arguments)


if __name__ == "__main__":
    main()
