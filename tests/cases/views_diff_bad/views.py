#!/usr/bin/env python3
"""Writes three faulty copies of a views folder for the views comparison: moved, truncated and missing."""
import os
import re
import shutil
import sys

DESIGN = "rce"
COPIED = (f"{DESIGN}.lef", "pt_pin_order.txt", "func.sdc", "shift.sdc")
MOVED_PIN = "pt_in_data[5]"
MOVE_UM = 0.064
CHANGED_PIN = "hdr_valid"
CHANGE_PS = 5.0


def copy_views(source, target):
    os.makedirs(target)
    names = list(COPIED) + sorted(name for name in os.listdir(source) if name.endswith(".lib"))
    for name in names:
        shutil.copyfile(os.path.join(source, name), os.path.join(target, name))


def move_pin_shape(path):
    # The first rectangle of the pin, one M6 track further north
    text = open(path).read()
    start = text.index(f"  PIN {MOVED_PIN}\n")
    match = re.compile(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;").search(text, start)
    x1, y1, x2, y2 = (float(value) for value in match.groups())
    moved = f"RECT  {x1:g} {y1 + MOVE_UM:g} {x2:g} {y2 + MOVE_UM:g} ;"
    open(path, "w").write(text[:match.start()] + moved + text[match.end():])


def change_arc_value(path):
    # The first value of the pin's setup table
    text = open(path).read()
    start = text.index(f'pin("{CHANGED_PIN}")')
    start = text.index("timing_type : setup_rising;", start)
    match = re.compile(r'values\("([-0-9.]+)').search(text, start)
    value = float(match.group(1)) + CHANGE_PS
    open(path, "w").write(text[:match.start(1)] + f"{value:g}" + text[match.end(1):])


def main():
    source, out = sys.argv[1:3]
    shutil.rmtree(out, ignore_errors=True)

    moved = os.path.join(out, "moved")
    copy_views(source, moved)
    move_pin_shape(os.path.join(moved, f"{DESIGN}.lef"))
    change_arc_value(os.path.join(moved, f"{DESIGN}_func_ss.lib"))

    truncated = os.path.join(out, "truncated")
    copy_views(source, truncated)
    path = os.path.join(truncated, f"{DESIGN}_func_tt.lib")
    text = open(path).read()
    open(path, "w").write(text[:text.rindex("\n", 0, len(text) // 2) + 1])

    missing = os.path.join(out, "missing")
    copy_views(source, missing)
    os.remove(os.path.join(missing, "shift.sdc"))


if __name__ == "__main__":
    main()
