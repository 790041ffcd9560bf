#!/usr/bin/env python3
"""Utilization of a polar_decoder database: standard-cell area plus macro area over the core area.

The architecture's "Floorplan" section sizes the core so that the synthesized standard-cell
area plus the macro area is 48% of it: with --synth, the standard cells are counted in that
netlist's database (1_synth.odb) and the core and macros in --odb. Without it, every cell of
--odb counts, which gives the utilization of a later stage.
"""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
RESULTS = os.path.join(ROOT, "build/flow/results/asap7/polar_decoder/base")
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")
PHYSICAL_NAMES = r"(TAPCELL|FILLER|DECAP)"


def give_up(message):
    print(f"utilization: FAIL ({message})")
    sys.exit(1)


def run(args):
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.evalTclString(f"read_db {{{args.odb}}}")
    block = design.getBlock()
    units = block.getDbUnitsPerMicron()

    # Areas from the LEF outlines, so each macro counts its full 16.72 x 84 um
    areas = {"standard cells": 0.0, "macros": 0.0, "fill and taps": 0.0}
    counts = dict.fromkeys(areas, 0)
    instances = list(block.getInsts())
    if args.synth:
        import odb

        synth_db = odb.dbDatabase.create()
        odb.read_db(synth_db, args.synth)
        if synth_db.getChip() is None or synth_db.getChip().getBlock() is None:
            give_up(f"{args.synth} holds no design")
        synth_block = synth_db.getChip().getBlock()
        if synth_block.getDbUnitsPerMicron() != units:
            give_up(f"{args.synth} and {args.odb} differ in database units")
        macros = [inst for inst in instances if inst.getMaster().isBlock()]
        instances = macros + [inst for inst in synth_block.getInsts() if not inst.getMaster().isBlock()]
    for inst in instances:
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / units ** 2
        if master.isBlock():
            kind = "macros"
        elif master.getType() in PHYSICAL_TYPES or re.match(PHYSICAL_NAMES, master.getName()):
            kind = "fill and taps"
        else:
            kind = "standard cells"
        areas[kind] += area
        counts[kind] += 1
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / units ** 2
    if core_area <= 0 or not counts["standard cells"]:
        give_up(f"{args.odb} has no core or no standard cells")
    utilization = 100.0 * (areas["standard cells"] + areas["macros"]) / core_area

    source = f"standard cells of {os.path.basename(args.synth)}, " if args.synth else ""
    print(f"Utilization of {os.path.basename(args.odb)} ({source}core {core.dx() / units:.3f} x {core.dy() / units:.3f} um)\n")
    print(f"{'':<16} {'count':>7} {'area (um2)':>12}")
    for kind in areas:
        print(f"{kind:<16} {counts[kind]:7d} {areas[kind]:12.2f}")
    print(f"{'core':<16} {'':>7} {core_area:12.2f}\n")
    print(f"utilization {utilization:.2f}% (standard cells and macros over the core, fill and taps aside)")
    if args.expect is None:
        print("utilization: REPORT")
        return
    passed = abs(utilization - args.expect) <= args.tolerance
    print(f"target {args.expect:g}% within {args.tolerance:g} points")
    print(f"utilization: {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--synth", help="database whose standard cells count (the synthesized netlist)")
    parser.add_argument("--expect", type=float, help="utilization in percent that the database must have")
    parser.add_argument("--tolerance", type=float, default=0.5, help="points either side of --expect")
    args = parser.parse_args()
    for path in (args.odb, args.synth):
        if path is not None and not os.path.isfile(path):
            give_up(f"no database {path}")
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
