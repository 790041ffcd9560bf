#!/usr/bin/env python3
"""Check of the hand-off views in build/views against the routed block (make check-views)."""

import argparse
import json
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CORNERS = ("ss", "tt", "ff")
TIMEOUT_S = 1800

# Compared ports: input registers of both streams and of APB, and the outputs of both
INPUTS = [("in_valid", "core_clk"), ("in_first", "core_clk"), ("in_data[0]", "core_clk"),
          ("in_data[191]", "core_clk"), ("out_ready", "core_clk"), ("apb_psel", "apb_pclk"),
          ("apb_pwdata[0]", "apb_pclk")]
OUTPUTS = [("in_ready", "core_clk"), ("out_valid", "core_clk"), ("out_last", "core_clk"),
           ("out_data[0]", "core_clk"), ("out_data[63]", "core_clk"), ("apb_pready", "apb_pclk"),
           ("apb_prdata[0]", "apb_pclk")]

# Port load of the functional constraints
LOAD_FF = 5

# An arc near zero has no meaningful 2%, so it gets half a picosecond.
RELATIVE = 0.02
FLOOR_PS = 0.5
SLACK_TOLERANCE_PS = 0.01

# Pin edges and layers of "Polar decoder specification", section "Pins"; supplies on M8 and M9
EDGES = {"west": ("M4", ("in_",)), "east": ("M4", ("out_",)), "south": ("M5", ("core_", "apb_", "scan_"))}
SUPPLY_LAYERS = {"M8", "M9"}
OBSTRUCTED = [f"M{index}" for index in range(1, 10)]


class Problem(Exception):
    pass


def read_lef(path):
    text = path.read_text()
    macro = re.search(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M)
    if not macro or macro.group(1) != "polar_decoder":
        raise Problem(f"{path}: no MACRO polar_decoder")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", body, re.M)
    if not size:
        raise Problem(f"{path}: no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
        use = re.search(r"USE (\w+) ;", pin.group(2))
        direction = re.search(r"DIRECTION (\w+) ;", pin.group(2))
        pins[pin.group(1)] = {"use": use.group(1) if use else None,
                              "direction": direction.group(1) if direction else None,
                              "shapes": layer_rects(pin.group(2), path, pin.group(1))}
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    obstructions = layer_rects(obstruction.group(1), path, "OBS") if obstruction else []
    leftover = re.sub(r"^\s*PIN (\S+)\s*$.*?^\s*END \1\s*$", "", body, flags=re.S | re.M)
    leftover = re.sub(r"^\s*OBS\s*$.*?^\s*END\s*$", "", leftover, flags=re.S | re.M)
    for line in leftover.splitlines():
        if line.strip() and not re.match(r"\s*(FOREIGN|CLASS|SIZE|ORIGIN|SYMMETRY|SITE)\b", line):
            raise Problem(f"{path}: line not understood: {line.strip()}")
    return float(size.group(1)), float(size.group(2)), pins, obstructions


def layer_rects(text, path, owner):
    rects = []
    layer = None
    for line in text.splitlines():
        line = line.strip()
        if line.startswith("LAYER "):
            layer = line.split()[1]
        elif line.startswith("RECT "):
            values = line.split()[1:5]
            if layer is None or len(values) != 4 or not line.endswith(";"):
                raise Problem(f"{path}: {owner}: line not understood: {line}")
            rects.append((layer, *[float(value) for value in values]))
        elif line and not re.match(r"(DIRECTION|USE|PORT|END|SHAPE)\b", line):
            raise Problem(f"{path}: {owner}: line not understood: {line}")
    return rects


def liberty_pins(path):
    text = path.read_text()
    pins = dict(re.findall(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)\s*;', text))
    if not pins:
        raise Problem(f"{path}: no pin")
    return pins


def verilog_ports(path):
    """Port names, bit by bit, and the declarations of the netlist's module."""
    declarations = []
    with open(path) as netlist:
        started = False
        for line in netlist:
            if line.startswith("module polar_decoder"):
                started = True
            elif started:
                match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
                if match:
                    declarations.append(match.groups())
                elif declarations and not line.strip().startswith(("input", "output", "inout")):
                    break
    if not declarations:
        raise Problem(f"{path}: no port of module polar_decoder")
    bits = {}
    for direction, high, low, name in declarations:
        if high is None:
            bits[name] = direction
        else:
            for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                bits[f"{name}[{index}]"] = direction
    return bits, declarations


def write_top(declarations, path):
    names = [name for _, _, _, name in declarations]
    lines = [f"module views_top ({', '.join(names)});"]
    for direction, high, low, name in declarations:
        lines.append(f"  {direction} {f'[{high}:{low}] ' if high is not None else ''}{name};")
    lines.append(f"  polar_decoder block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def check_lef(lef, liberty, ports, record, problems):
    width, height, pins, obstructions = lef
    outline = record["outline_um"]
    if abs(width - (outline[2] - outline[0])) > 1e-3 or abs(height - (outline[3] - outline[1])) > 1e-3:
        problems.append(f"LEF size {width} x {height} is not the outline {outline}")
    signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for what, names in (("Liberty", set(liberty)), ("netlist", set(ports))):
        if signals != names:
            problems.append(f"LEF and {what} pins differ: {sorted(signals ^ names)[:10]}")
    directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    misplaced = []
    for name in sorted(signals):
        pin = pins[name]
        if directions.get(pin["direction"]) != ports.get(name):
            problems.append(f"{name}: LEF direction {pin['direction']}, netlist {ports.get(name)}")
        edge = next((edge for edge, (_, prefixes) in EDGES.items() if name.startswith(prefixes)), None)
        layer = EDGES[edge][0] if edge else None
        touching = [rect for rect in pin["shapes"] if rect[0] == layer and (
            (edge == "west" and rect[1] == 0) or (edge == "east" and abs(rect[3] - width) < 1e-3)
            or (edge == "south" and rect[2] == 0))]
        if not touching:
            misplaced.append(f"{name} {[rect[0] for rect in pin['shapes']]}")
    if misplaced:
        problems.append(f"{len(misplaced)} pins off their edge or layer: {misplaced[:5]}")
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        if not pin or pin["use"] != use or {rect[0] for rect in pin["shapes"]} != SUPPLY_LAYERS:
            problems.append(f"{name}: expected USE {use} with shapes on {sorted(SUPPLY_LAYERS)}")
    for layer in OBSTRUCTED:
        if not any(rect[0] == layer and rect[1] <= 0 and rect[2] <= 0 and rect[3] >= width - 1e-3
                   and rect[4] >= height - 1e-3 for rect in obstructions):
            problems.append(f"LEF obstruction on {layer} does not cover the outline")
    if record["keep_out_beyond_outline_um"]:
        problems.append(f"macro row keep-out beyond the outline: {record['keep_out_beyond_outline_um']}")
    print(f"LEF: {width} x {height} um, {len(signals)} signal pins on their edges, VDD and VSS on M8 and M9, "
          f"{len(OBSTRUCTED)} layers obstructed over the outline, which holds the macro row keep-out "
          f"({len(record['macro_row_keep_out_um'])} boxes)")


def run_session(script, stem, environment, log):
    command = ["make", "--no-print-directory", "-f", str(FLOW_HOME / "Makefile"),
               f"DESIGN_CONFIG={ROOT / 'flow' / 'backend.mk'}", f"FLOW_HOME={FLOW_HOME}",
               f"WORK_HOME={ROOT / 'build' / 'flow'}", f"FLOW_BUILD={ROOT / 'build' / 'flow'}",
               "FLOW_VARIANT=views", "NUM_CORES=2", f"RUN_SCRIPT={script}", f"RUN_LOG_NAME_STEM={stem}", "run"]
    start = time.time()
    with open(log, "w") as handle:
        session = subprocess.Popen(command, cwd=ROOT, env={**os.environ, **environment}, stdout=handle,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            returncode = session.wait(timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            # make and the OpenROAD under it share the session's own process group.
            os.killpg(session.pid, signal.SIGTERM)
            session.wait()
            raise Problem(f"{stem} timed out after {TIMEOUT_S} s (log {log})")
    text = Path(log).read_text()
    errors = [line for line in text.splitlines() if "[ERROR" in line or line.startswith("Error")]
    if returncode or errors:
        raise Problem(f"{stem} failed (exit {returncode}, log {log}): {' | '.join(errors[-3:])}")
    print(f"{stem}: {time.time() - start:.0f} s")
    return text


def read_figures(path):
    figures = {}
    if not path.is_file():
        raise Problem(f"{path} was not written")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("\t")
        try:
            if words[0] == "arc" and len(words) == 7:
                figures[tuple(words[:6])] = float(words[6])
            elif words[0] == "slack" and len(words) == 5:
                figures[tuple(words[:4])] = float(words[4])
            elif words[0] == "master" and len(words) == 4:
                figures["master"] = (float(words[1]), float(words[2]), int(words[3]))
            else:
                raise ValueError("unknown line")
        except ValueError as error:
            raise Problem(f"{path}:{number}: cannot read '{line}' ({error})")
    return figures


def skew(case, views, work):
    """A copy of the case's model with the named table's values moved by add_ps."""
    source = views / f"polar_decoder_{case['corner']}.lib"
    text = source.read_text()
    pin = re.search(rf'pin\("{re.escape(case["pin"])}"\)\s*\{{', text)
    if not pin:
        raise Problem(f"case: no pin {case['pin']} in {source}")
    timing = re.compile(r'timing\(\)\s*\{\s*related_pin\s*:\s*"(\w+)";\s*timing_type\s*:\s*(\w+);')
    for match in timing.finditer(text, pin.end()):
        if text.rfind('pin("', 0, match.start()) != pin.start():
            break
        if (match.group(1), match.group(2)) != (case["related_pin"], case["timing_type"]):
            continue
        table = re.compile(rf'{case["table"]}\(\w+\)\s*\{{[^}}]*?values\("([^"]*)"\)', re.S).search(text, match.end())
        if not table:
            break
        values = ",".join(f"{float(value) + case['add_ps']:.5f}" for value in table.group(1).split(","))
        skewed = work / f"skewed_{case['corner']}.lib"
        skewed.write_text(text[:table.start(1)] + values + text[table.end(1):])
        print(f"case: {case.get('reason', '')}; written to {skewed}")
        return skewed
    raise Problem(f"case: no {case['timing_type']} {case['table']} of {case['pin']} in {source}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--source", default="build/flow/results/asap7/polar_decoder/base")
    parser.add_argument("--case", help="a skewed arc from tests/cases")
    parser.add_argument("--expect-fail", action="store_true",
                        help="exit 0 only if the check fails on the case's arc and on nothing else")
    arguments = parser.parse_args()
    views = (ROOT / arguments.views).resolve()
    source = (ROOT / arguments.source).resolve()
    work = views / ("check_case" if arguments.case else "check")
    problems = []
    mismatches = []
    case = None
    try:
        if arguments.case:
            case = json.loads((ROOT / arguments.case).read_text())
        record_path = views / "views.json"
        if not record_path.is_file():
            raise Problem(f"no {record_path}: run make views")
        record = json.loads(record_path.read_text())
        work.mkdir(parents=True, exist_ok=True)
        models = {}
        for corner in CORNERS:
            models[corner] = [views / f"polar_decoder_{corner}.lib", views / f"polar_decoder_{corner}_early.lib"]
            for path in models[corner] + [views / "polar_decoder.lef", views / "polar_decoder.v",
                                          views / "polar_decoder.func.sdc"]:
                if not path.is_file() or path.stat().st_size == 0:
                    raise Problem(f"{path} is missing or empty")
        if case:
            models[case["corner"]][0] = skew(case, views, work)

        ports, declarations = verilog_ports(views / "polar_decoder.v")
        for corner in CORNERS:
            for model in models[corner]:
                if liberty_pins(model) != ports:
                    raise Problem(f"{model}: pins or directions differ from the netlist's ports")
        lef = read_lef(views / "polar_decoder.lef")
        check_lef(lef, liberty_pins(models["ss"][0]), ports, record, problems)
        top = work / "views_top.v"
        write_top(declarations, top)

        environment = {
            "VIEWS_DIR": str(views), "VIEWS_SOURCE": str(source), "CHECK_LOAD_FF": str(LOAD_FF),
            "CHECK_INPUTS": " ".join(f"{{{name}}} {clock}" for name, clock in INPUTS),
            "CHECK_OUTPUTS": " ".join(f"{{{name}}} {clock}" for name, clock in OUTPUTS),
        }
        block_figures = work / "block.tsv"
        block_figures.unlink(missing_ok=True)
        run_session(ROOT / "scripts/views/check_block.tcl", "check_views_block",
                    {**environment, "CHECK_FIGURES": str(block_figures)}, work / "block.log")
        top_figures = work / "top.tsv"
        top_figures.unlink(missing_ok=True)
        top_log = run_session(ROOT / "scripts/views/check_top.tcl", "check_views_top",
                              {**environment, "CHECK_FIGURES": str(top_figures), "CHECK_LEF": str(views / "polar_decoder.lef"),
                               "CHECK_TOP": str(top),
                               "CHECK_MODELS": " ".join(f"{corner} {{{late} {early}}}" for corner, (late, early)
                                                        in models.items())},
                              work / "top.log")
        warnings = [line for line in top_log.splitlines() if "[WARNING" in line]
        if warnings:
            problems.append(f"the top session warned: {' | '.join(warnings[:3])}")
        block = read_figures(block_figures)
        model = read_figures(top_figures)

        width, height, pins, _ = lef
        if "master" not in model or model["master"] != (width, height, len(pins)):
            problems.append(f"OpenROAD read the abstract as {model.get('master')}, "
                            f"the LEF holds {width} x {height} with {len(pins)} pins")

        # Arcs
        print(f"\n{'corner':6} {'port':14} {'arc':16} {'edge':5} {'model ps':>10} {'block ps':>10} "
              f"{'diff':>8} {'limit':>6}  verdict")
        expected = [(corner, name, kind, clock, rf)
                    for corner in CORNERS for name, clock in INPUTS for kind in ("setup", "hold") for rf in ("rise", "fall")]
        expected += [(corner, name, kind, clock, rf)
                     for corner in CORNERS for name, clock in OUTPUTS for kind in ("late", "early") for rf in ("rise", "fall")]
        for key in expected:
            arc = ("arc",) + key
            corner, name, kind, clock, rf = key
            label = f"{kind} {clock}" if kind in ("setup", "hold") else f"{kind} c-to-q"
            if arc not in block or arc not in model:
                problems.append(f"no {label} {rf} arc of {name} at {corner} "
                                f"({'block' if arc not in block else 'model'})")
                continue
            difference = model[arc] - block[arc]
            limit = max(RELATIVE * abs(block[arc]), FLOOR_PS)
            verdict = "PASS" if abs(difference) <= limit else "FAIL"
            if verdict == "FAIL":
                mismatches.append(key)
            print(f"{corner:6} {name:14} {label:16} {rf:5} {model[arc]:10.2f} {block[arc]:10.2f} "
                  f"{difference:8.2f} {limit:6.2f}  {verdict}")
        extra = [key for key in model if key != "master" and key[0] == "arc" and key[1:] not in expected]
        if extra:
            problems.append(f"unexpected model arcs: {extra[:3]}")

        # Written functional constraints
        print("\nWorst slack with the written functional constraints against constraints/func.sdc")
        slacks = record["func_worst_slack_ps"]
        if not slacks:
            problems.append("no recorded slack")
        for entry in slacks:
            key = ("slack", entry["corner"], entry["side"], entry["clock"])
            found = block.get(key)
            verdict = "PASS" if found is not None and abs(found - entry["ps"]) <= SLACK_TOLERANCE_PS else "FAIL"
            if verdict == "FAIL":
                problems.append(f"{entry['corner']} {entry['side']} {entry['clock']}: slack {found} ps with the "
                                f"written constraints, {entry['ps']} ps with constraints/func.sdc")
            print(f"{entry['corner']:6} {entry['side']:4} {entry['clock']:10} {entry['ps']:10.2f} "
                  f"{found if found is None else round(found, 2):>10}  {verdict}")
    except Problem as problem:
        problems.append(str(problem))
    except (OSError, ValueError, KeyError) as error:
        problems.append(f"{type(error).__name__}: {error}")

    for problem in problems:
        print(f"FAIL: {problem}")
    for corner, name, kind, clock, rf in mismatches:
        print(f"FAIL: {corner} {name} {kind} {clock} {rf}: model and block differ by more than 2%")
    failed = bool(problems or mismatches)
    print(f"check_views: {'FAIL' if failed else 'PASS'} ({len(mismatches)} arcs off, {len(problems)} other failures)")
    if arguments.expect_fail:
        caught = (case is not None and not problems and mismatches
                  and all(key[0] == case["corner"] and key[1] == case["pin"] for key in mismatches))
        print(f"check_views: the case {'was caught' if caught else 'was NOT caught as expected'}")
        sys.exit(0 if caught else 1)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
