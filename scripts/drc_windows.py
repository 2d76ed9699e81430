#!/usr/bin/env python3
"""Windows that the sign-off DRC draws judged, and how many distinct windows they cover together."""

import argparse
import glob
import os
import sys

import klayout.db as db

DIE_WINDOWS = 486


# A window's clip keeps the die's outline layer whole, so it is told by the median centre of its small layer boxes
def window_centre(path, grid_um):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs = []
    ys = []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty() or box.width() > 30 or box.height() > 30:
            continue
        xs.append(box.center().x)
        ys.append(box.center().y)
    if not xs:
        return None
    xs.sort()
    ys.sort()
    return (round(xs[len(xs) // 2] / grid_um), round(ys[len(ys) // 2] / grid_um))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="output folders of signoff runs with the drc check")
    parser.add_argument("--grid", type=float, default=3.0, help="rounding of window centres, um")
    args = parser.parse_args()

    draws = {}
    for run in args.runs:
        paths = glob.glob(os.path.join(run, "drc", "window*.gds"))
        if not paths:
            sys.exit(f"drc_windows: {run} holds no window clips")
        centres = [window_centre(path, args.grid) for path in paths]
        if None in centres:
            sys.exit(f"drc_windows: a window of {run} has no shapes to place it by")
        draws[run] = set(centres)
        merged = len(paths) - len(draws[run])
        print(f"{run}: {len(paths)} windows" + (f", {merged} not told apart" if merged else ""))

    names = list(draws)
    for name in names:
        print(f"shared with each draw, {name}: " + " ".join(str(len(draws[name] & draws[other])) for other in names))
    union = set().union(*draws.values())
    print(f"distinct windows: {len(union)} of {DIE_WINDOWS} ({100.0 * len(union) / DIE_WINDOWS:.1f}%)")


if __name__ == "__main__":
    main()
