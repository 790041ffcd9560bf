#!/usr/bin/env python3
"""Write the automotive grade-2 flow settings for polar_decoder from the installed ASAP7 kit."""

import argparse
import gzip
import json
import os
import re
import sys
from pathlib import Path

# Grade-2 policy
VT_MAIN = "LVT"
VT_FAST = "SLVT"
SLVT_MAX_PCT = 35
SIGNAL_TOP_LAYER = "M7"
SIGNAL_BOTTOM_LAYER = "M2"
MAX_TRANSITION_DATA_PS = 90
MAX_TRANSITION_CLOCK_PS = 45
DERATES = {
    "cell_late": 1.092,
    "cell_early": 0.95,
    "net_late": 1.05,
    "net_early": 0.95,
    "macro_late": 1.144,
    "macro_early": 0.90,
}

VT_TAGS = {"LVT": "L", "SLVT": "SL", "RVT": "R"}


def fail(message):
    sys.exit(f"grade2_settings: {message}")


def read_text(path):
    path = Path(path)
    if not path.is_file():
        fail(f"cannot read {path}")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def platform_dont_use(config_text):
    patterns = []
    for line in config_text.splitlines():
        match = re.match(r"\s*export\s+DONT_USE_CELLS\s*(\+?=)\s*(.*)", line)
        if match:
            if match.group(1) == "=":
                patterns = []
            patterns += match.group(2).split()
    if not patterns:
        fail("no DONT_USE_CELLS in the platform configuration")
    return patterns


def liberty_cells(text):
    """Yield (name, body) for each cell group of a Liberty file."""
    starts = [match for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        yield match.group(1), text[match.end():end]


def sequential_cells(text):
    """Classify the flip-flops and latches of one Liberty file."""
    cells = {}
    for name, body in liberty_cells(text):
        flop = re.search(r"\bff\s*\([^)]*\)\s*\{(.*?)\}", body, re.S)
        latch = re.search(r"\blatch\s*\([^)]*\)\s*\{(.*?)\}", body, re.S)
        if "clock_gating_integrated_cell" in body or not (flop or latch):
            continue
        group = (flop or latch).group(1)
        clocked = re.search(r"(clocked_on|enable)\s*:\s*\"([^\"]+)\"", group)
        pins = re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body)
        outputs = sorted(pin for pin in pins if re.search(
            rf"\bpin\s*\(\s*\"?{pin}\"?\s*\)\s*\{{[^}}]*direction\s*:\s*output", body, re.S))
        cells[name] = {
            "kind": "flop" if flop else "latch",
            "falling": bool(clocked and clocked.group(2).strip().startswith("!")),
            "async": bool(re.search(r"\b(clear|preset)\s*:", group)),
            "scan": "SE" in pins and "SI" in pins,
            "outputs": outputs,
            "drive": (re.search(r"x(\d+)_", name) or [None, ""])[1],
        }
    return cells


def scan_twins(cells):
    """Map each plain flop to the scan flop of the same edge, outputs and drive."""
    twins, orphans = {}, []
    scan = {name: cell for name, cell in cells.items() if cell["scan"]}
    for name, cell in sorted(cells.items()):
        if cell["scan"]:
            continue
        matches = [other for other, candidate in scan.items()
                   if cell["kind"] == "flop" and not cell["async"]
                   and candidate["falling"] == cell["falling"]
                   and candidate["outputs"] == cell["outputs"]]
        same_drive = [other for other in matches if scan[other]["drive"] == cell["drive"]]
        if same_drive or matches:
            twins[name] = sorted(same_drive or matches)[0]
        else:
            orphans.append(name)
    return twins, orphans


def routing_layers(tech_text):
    layers = re.findall(r"^LAYER\s+(\w+)\s*\n\s*TYPE\s+ROUTING", tech_text, re.M)
    metals = [layer for layer in layers if re.fullmatch(r"M\d+", layer)]
    if not metals:
        fail("no routing layers in the technology LEF")
    return metals


def macro_view(lef_text, name):
    match = re.search(rf"^MACRO\s+{name}\b(.*?)^END\s+{name}\b", lef_text, re.M | re.S)
    if not match:
        fail(f"macro {name} missing from its LEF")
    body = match.group(1)
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups())
    pin_layers = set()
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.M | re.S):
        if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
            continue
        pin_layers |= set(re.findall(r"LAYER\s+(\w+)", pin.group(2)))
    obstruction = re.search(r"^\s*OBS(.*?)^\s*END\b", body, re.M | re.S)
    blocked = sorted(set(re.findall(r"LAYER\s+(\w+)", obstruction.group(1)))) if obstruction else []
    return {"width_um": width, "height_um": height, "area_um2": round(width * height, 4),
            "pin_layers": sorted(pin_layers), "blocked_layers": blocked}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="settings folder in the build tree")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    args = parser.parse_args()

    platform = Path(args.platform)
    lib_dir = platform / "lib" / "NLDM"
    lef_dir = platform / "lef"
    config_text = read_text(platform / "config.mk")
    tech_lef = Path(re.search(r"export\s+TECH_LEF\s*=\s*\$\(PLATFORM_DIR\)/(\S+)", config_text).group(1))
    tech_text = read_text(platform / tech_lef)
    design = json.loads(read_text(args.design))

    # Vt flavours
    vt_libs = {}
    for vt in (VT_MAIN, VT_FAST):
        tag = VT_TAGS[vt]
        found = sorted(lib_dir.glob(f"asap7sc7p5t_*_{vt}_SS_nldm_*.lib*"))
        if not found or not (lef_dir / f"asap7sc7p5t_28_{tag}_1x_220121a.lef").is_file():
            fail(f"{vt} views missing from {platform}")
        vt_libs[vt] = [str(path) for path in found]

    # Flops without a scan twin, from the slow Liberty of each flavour
    twins, orphans, scan_flops = {}, [], []
    for vt in (VT_MAIN, VT_FAST):
        seq = [path for path in vt_libs[vt] if "_SEQ_" in path]
        if not seq:
            fail(f"no sequential Liberty for {vt}")
        cells = sequential_cells(read_text(seq[0]))
        if not any(cell["scan"] for cell in cells.values()):
            fail(f"no scan flop in {seq[0]}")
        vt_twins, vt_orphans = scan_twins(cells)
        twins.update(vt_twins)
        orphans += vt_orphans
        scan_flops += sorted(name for name, cell in cells.items() if cell["scan"])

    # The reset synchronizers need an asynchronous-clear flop, and no ASAP7 scan
    # flop has one, so those stay usable and stay off the chains.
    async_flops = sorted(name for name in orphans if re.match(r"DFFASRHQN", name))
    barred = sorted(set(orphans) - set(async_flops))
    if not any(name.startswith("DFFHQx4") for name in barred):
        fail("DFFHQx4 was expected among the flops without a scan twin")

    # The platform bars the scan flops and clock gates; we insert the first and
    # instantiate the second, and both must stay sizable.
    kept = [pattern for pattern in platform_dont_use(config_text) if pattern not in ("SDF*", "ICG*")]
    dont_use = kept + [re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_*", name) for name in barred]
    dont_use = list(dict.fromkeys(dont_use))

    # Routing layers
    metals = routing_layers(tech_text)
    top = metals.index(SIGNAL_TOP_LAYER)
    signal_layers = metals[metals.index(SIGNAL_BOTTOM_LAYER):top + 1]
    power_layers = metals[top + 1:]

    # Macros
    macros = {}
    for name in design.get("macros", []):
        lef = lef_dir / f"{name}.lef"
        lib = lib_dir / f"{name}.lib"
        view = macro_view(read_text(lef), name)
        read_text(lib)
        macros[name] = dict(view, lef=str(lef), lib=str(lib))
    if not macros:
        fail("design.json names no macro")

    settings = {
        "generator": "scripts/grade2_settings.py",
        "platform": str(platform),
        "vt": {"main": VT_MAIN, "fast": VT_FAST, "fast_max_pct": SLVT_MAX_PCT},
        "dont_use": dont_use,
        "scan_twins": twins,
        "scan_flops": scan_flops,
        "unscanned_flops": async_flops,
        "max_transition_ps": {"data": MAX_TRANSITION_DATA_PS, "clock": MAX_TRANSITION_CLOCK_PS},
        "derates": DERATES,
        "routing": {"signal_layers": signal_layers, "power_only_layers": power_layers,
                    "min_layer": signal_layers[0], "max_layer": signal_layers[-1]},
        "macros": macros,
    }

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "grade2.json").write_text(json.dumps(settings, indent=2) + "\n")

    lines = [
        "# Generated by scripts/grade2_settings.py from the installed kit; do not edit.",
        f"export ASAP7_USE_VT = {VT_MAIN} {VT_FAST}",
        f"export DONT_USE_CELLS = {' '.join(dont_use)}",
        f"export MIN_ROUTING_LAYER = {signal_layers[0]}",
        f"export MAX_ROUTING_LAYER = {signal_layers[-1]}",
        f"export GRADE2_POWER_LAYERS = {' '.join(power_layers)}",
        f"export GRADE2_SLVT_MAX_PCT = {SLVT_MAX_PCT}",
        f"export GRADE2_MAX_TRANSITION_PS = {MAX_TRANSITION_DATA_PS} {MAX_TRANSITION_CLOCK_PS}",
        "export GRADE2_DERATES = " + " ".join(f"{key}={value}" for key, value in DERATES.items()),
        f"export MACRO_MASTERS = {' '.join(macros)}",
        "export ADDITIONAL_LEFS = " + " ".join(macro["lef"] for macro in macros.values()),
        "export ADDITIONAL_LIBS = " + " ".join(macro["lib"] for macro in macros.values()),
        f"export GRADE2_SETTINGS = {(out / 'grade2.json').resolve()}",
        f"export GRADE2_TCL = {(out / 'grade2.tcl').resolve()}",
    ]
    (out / "grade2.mk").write_text("\n".join(lines) + "\n")

    tcl = [
        "# Generated by scripts/grade2_settings.py from the installed kit; do not edit.",
        "set grade2_scan_twins {" + " ".join(f"{plain} {scan}" for plain, scan in sorted(twins.items())) + "}",
        "set grade2_scan_flops {" + " ".join(scan_flops) + "}",
        "set grade2_unscanned_flops {" + " ".join(async_flops) + "}",
        "set grade2_macro_masters {" + " ".join(macros) + "}",
        "set grade2_signal_layers {" + " ".join(signal_layers) + "}",
        "set grade2_power_layers {" + " ".join(power_layers) + "}",
    ]
    (out / "grade2.tcl").write_text("\n".join(tcl) + "\n")
    print(f"grade2_settings: {len(dont_use)} dont-use patterns, {len(twins)} scan twins, "
          f"signal layers {signal_layers[0]}-{signal_layers[-1]}, power only {' '.join(power_layers)}, "
          f"macros {' '.join(macros)}")


if __name__ == "__main__":
    main()
