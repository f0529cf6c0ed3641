# DRC windows that sign-off draws
#
# Sign-off's drc check runs the deck on a draw of the die's 10 um windows and
# leaves one GDS clip per window in its drc folder. This script places each
# clip in the grid of windows by the centre of its V1 shapes (its M1 shapes
# where it has no V1), and prints the windows of each draw with the draw's
# verdict, then the union and the windows that no draw judged.
import glob
import json
import math
import os
import sys

import klayout.db as db

COLUMNS_PER_UM = 0.1


def die_size(run):
    # Read the die from the DEF that the run exported
    units = None
    for line in open(os.path.join(run, "layout", "final.def")):
        fields = line.split()
        if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(fields[3])
        if fields[:1] == ["DIEAREA"] and units:
            return float(fields[6]) / units, float(fields[7]) / units
    sys.exit(f"drc_windows: FAIL, no DIEAREA in {run}/layout/final.def")


def drc_result(run):
    report = json.load(open(os.path.join(run, "report.json")))
    check = report["checks"].get("drc")
    if not check or "drc_violations" not in check.get("figures", {}):
        sys.exit(f"drc_windows: FAIL, no drc check with its figures in {run}/report.json")
    return check["status"], check["figures"]["drc_violations"]["value"]


def clip_window(path, width, height, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    region = db.Region(top.begin_shapes_rec(layout.layer(21, 0)))
    if region.is_empty():
        region = db.Region(top.begin_shapes_rec(layout.layer(19, 0)))
    if region.is_empty():
        sys.exit(f"drc_windows: FAIL, {path} has no V1 or M1 shape to place it by")
    box = region.bbox()
    x = (box.left + box.right) / 2 * layout.dbu
    y = (box.bottom + box.top) / 2 * layout.dbu
    return int(x // (width / columns)), int(y // (height / rows))


# Read each draw
draws = []
for run in sys.argv[1:]:
    width, height = die_size(run)
    columns, rows = math.ceil(width * COLUMNS_PER_UM), math.ceil(height * COLUMNS_PER_UM)
    clips = glob.glob(os.path.join(run, "drc", "window*.gds"))
    if not clips:
        sys.exit(f"drc_windows: FAIL, no window clips in {run}/drc")
    windows = sorted({clip_window(path, width, height, columns, rows) for path in clips})
    if len(windows) != len(clips):
        sys.exit(f"drc_windows: FAIL, {len(clips)} clips of {run} fall in {len(windows)} windows")
    status, markers = drc_result(run)
    draws.append((run, status, markers, windows))
    print(f"{os.path.basename(run.rstrip('/'))}: drc {status}, {markers} judged markers, "
          f"{len(windows)} windows: " + " ".join(f"{c},{r}" for c, r in windows))

# Union and the windows that no draw judged
judged = set().union(*(set(windows) for _, _, _, windows in draws))
every = {(c, r) for c in range(columns) for r in range(rows)}
print(f"union: {len(judged)} of {len(every)} windows ({columns} columns by {rows} rows, column,row from the die's lower left)")
print("never judged: " + " ".join(f"{c},{r}" for c, r in sorted(every - judged)))
print("map, judging draws per window, top row first:")
for row in range(rows - 1, -1, -1):
    counts = [sum((column, row) in set(windows) for _, _, _, windows in draws) for column in range(columns)]
    print(f"  {row:2d} " + " ".join(f"{count:2d}" for count in counts))
