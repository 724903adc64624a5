"""Count the die windows that sign-off's DRC ran on, over one or more sign-off runs.

Sign-off checks a sample of the die's 10 um windows in each run, and --seed draws another
sample. Each run leaves one GDS per window in its drc folder; this script names a window
by the centre of its V1 shapes, rounded to 1 um, and prints how many distinct windows each
run and all runs together covered. It fails on a folder with no window, or a window with
no V1 shape.

    $PYTHON_EXE flow/drc_windows.py OUT1/drc OUT2/drc ...
"""
import glob
import sys

import klayout.db as db

V1 = (21, 0)


def windows(folder):
    found = set()
    files = sorted(glob.glob(folder + "/window*.gds"))
    if not files:
        sys.exit(f"drc_windows: no window GDS in {folder}")
    for name in files:
        layout = db.Layout()
        layout.read(name)
        region = db.Region(layout.top_cell().begin_shapes_rec(layout.find_layer(*V1)))
        if region.is_empty():
            sys.exit(f"drc_windows: no V1 shape in {name}")
        centre = region.bbox().to_dtype(layout.dbu).center()
        found.add((round(centre.x), round(centre.y)))
    return found


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    union = set()
    for folder in sys.argv[1:]:
        covered = windows(folder)
        union |= covered
        print(f"{folder}: {len(covered)} windows")
    print(f"windows covered by all runs together: {len(union)}")


if __name__ == "__main__":
    main()
