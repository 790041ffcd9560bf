#!/usr/bin/env python3
"""Distinct 10 um windows that sign-off's drc check ran on, over several of its runs.

Usage: drc_coverage.py OUT [OUT ...], each OUT a `signoff run --only drc --out OUT` folder.

On a die of more than 36 windows the drc check runs the deck on a draw of them, a fifth, by its
seed. Each run leaves one GDS a window in OUT/drc/window*.gds, holding every shape near that
window whole. The window is taken back from the file: the die's outline (the top cell's box)
cut into ceil(width / 10) columns and ceil(height / 10) rows of equal size, as the check cuts
it, and the window whose centre lies nearest the median centre of the boxes of the file's layers
with at least 50 shapes. The count of windows of each run must equal the one that its report
notes. Prints the windows of each run, the distinct ones over all runs, and the die's total;
exits 1 where a folder, a window file or the report's note is missing or does not agree.
Runs under $PYTHON_EXE, whose Python has the klayout module.
"""

import json
import math
import re
import statistics
import sys
from pathlib import Path

WINDOW_UM = 10.0
MIN_SHAPES = 50


def give_up(message):
    print(f"drc_coverage: FAIL ({message})")
    sys.exit(1)


def window_of(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    outline = top.dbbox()
    columns = math.ceil(outline.width() / WINDOW_UM)
    rows = math.ceil(outline.height() / WINDOW_UM)
    xs, ys = [], []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.count() >= MIN_SHAPES:
            box = region.bbox().to_dtype(layout.dbu)
            xs.append(box.center().x)
            ys.append(box.center().y)
    if not xs:
        give_up(f"{path} has no layer with {MIN_SHAPES} shapes")
    x, y = statistics.median(xs), statistics.median(ys)
    width, height = outline.width() / columns, outline.height() / rows
    column = min(columns - 1, max(0, int((x - outline.left) / width)))
    row = min(rows - 1, max(0, int((y - outline.bottom) / height)))
    return (column, row), columns * rows


def main():
    folders = [Path(arg) for arg in sys.argv[1:]]
    if not folders:
        give_up("no signoff output folders given")
    union = set()
    total = None
    for folder in folders:
        report = folder / "report.json"
        if not report.is_file():
            give_up(f"no report {report}")
        notes = json.loads(report.read_text())["checks"]["drc"].get("notes", [])
        noted = [re.search(r"the deck ran on (\d+) of the die's (\d+) windows", note) for note in notes]
        noted = [match for match in noted if match]
        if len(noted) != 1:
            give_up(f"{report} does not note how many windows the deck ran on")
        ran, die = int(noted[0].group(1)), int(noted[0].group(2))
        files = sorted((folder / "drc").glob("window*.gds"))
        if len(files) != ran:
            give_up(f"{folder} holds {len(files)} window files, its report notes {ran}")
        windows = set()
        for path in files:
            window, count = window_of(path)
            if count != die:
                give_up(f"{path}: the outline gives {count} windows, the report {die}")
            windows.add(window)
        if len(windows) != ran:
            give_up(f"{folder}: {ran} window files map to {len(windows)} distinct windows")
        new = len(windows - union)
        union |= windows
        total = die
        print(f"{folder}: {ran} windows, {new} not in the runs before")
    print(f"drc_coverage: {len(union)} distinct windows of {total} "
          f"({100.0 * len(union) / total:.1f}%) over {len(folders)} runs")


if __name__ == "__main__":
    main()
