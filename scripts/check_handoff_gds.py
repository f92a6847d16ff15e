#!/usr/bin/env python3
"""Read the hand-off GDS and hold its top cell to the abstract's name and size.

usage: check_handoff_gds.py GDS LEF
"""
import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"check_handoff_gds: FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    gds_path, lef_path = sys.argv[1:]
    for path in (gds_path, lef_path):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{os.path.basename(path)} is missing or empty")

    with open(lef_path) as lef:
        text = lef.read()
    macro = re.search(r"^MACRO (\S+)", text, re.M)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not macro or not size:
        fail(f"{os.path.basename(lef_path)} gives no macro and size")
    width, height = float(size.group(1)), float(size.group(2))

    layout = db.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        fail(f"{os.path.basename(gds_path)} is unreadable: {error}")
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != macro.group(1):
        fail(f"top cells {[cell.name for cell in tops]}, the abstract names {macro.group(1)}")

    # half a database unit of tolerance for the micron conversion
    box = tops[0].dbbox()
    tolerance = layout.dbu / 2
    if abs(box.left) > tolerance or abs(box.bottom) > tolerance or \
            abs(box.right - width) > tolerance or abs(box.top - height) > tolerance:
        fail(f"{tops[0].name} spans {box}, the abstract 0 0 {width:g} {height:g}")
    print(f"check_handoff_gds: PASS {os.path.basename(gds_path)} read, top cell {tops[0].name} of {width:g} by {height:g} um")


if __name__ == "__main__":
    main()
