#!/usr/bin/env python3
"""SLVT share of the standard cells of a polar_decoder database, fill and taps aside."""

import argparse
import os
import re
import subprocess
import sys
from collections import Counter

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
RESULTS = os.path.join(ROOT, "build/flow/results/asap7/polar_decoder/base")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")
PHYSICAL_NAMES = r"(TAPCELL|FILLER|DECAP)"


def give_up(message):
    print(f"vt_share: FAIL ({message})")
    sys.exit(1)


def run(args):
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.evalTclString(f"read_db {{{args.odb}}}")
    block = design.getBlock()

    counts = Counter()
    physical = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if master.getType() in PHYSICAL_TYPES or re.match(PHYSICAL_NAMES, master.getName()):
            physical += 1
            continue
        match = re.fullmatch(r"\w+_ASAP7_75t_(R|L|SL|SRAM)", master.getName())
        if not match:
            give_up(f"cannot tell the threshold voltage of {master.getName()}")
        counts[FLAVOURS[match.group(1)]] += 1
    cells = sum(counts.values())
    if not cells:
        give_up(f"no standard cells in {args.odb}")

    share = 100.0 * counts["SLVT"] / cells
    print(f"Threshold voltage of the standard cells of {os.path.basename(args.odb)} ({physical} fill and tap cells aside)\n")
    print(f"{'flavour':<8} {'cells':>8} {'share':>8}")
    for flavour in FLAVOURS.values():
        if counts[flavour]:
            print(f"{flavour:<8} {counts[flavour]:8d} {100.0 * counts[flavour] / cells:7.1f}%")
    print(f"{'all':<8} {cells:8d}\n")
    passed = share <= args.limit
    print(f"SLVT {share:.1f}% of {cells} cells, limit {args.limit:g}%")
    print(f"vt_share: {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", default=os.path.join(RESULTS, "6_final.odb"))
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    args = parser.parse_args()
    if not os.path.isfile(args.odb):
        give_up(f"no database {args.odb}")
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
