#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit cells' own layouts.

usage: gds_merge.py KIT_TCL DEF GDS
"""
import glob
import os
import re
import sys

import klayout.db as db


def kit_settings(path):
    settings = {}
    with open(path) as kit:
        for line in kit:
            match = re.match(r"set kit\(([\w,]+)\) (.*)$", line.strip())
            if match:
                settings[match.group(1)] = match.group(2).replace("{", " ").replace("}", " ").split()
    return settings


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip())
    kit_path, def_path, gds_path = sys.argv[1:]
    kit = kit_settings(kit_path)
    platform = kit["platform"][0]

    # the platform's layer map and the kit's LEF, by absolute path
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = kit["tech_lef"] + kit["cell_lefs"] + kit["macro_lefs"]
    lefdef.read_lef_with_def = False

    # each threshold's cell GDS lends the layouts that the LEF names as FOREIGN
    libraries = []
    for lef in kit["cell_lefs"]:
        flavour = re.search(r"asap7sc7p5t_28_(\w+?)_1x_", os.path.basename(lef)).group(1)
        found = glob.glob(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_*.gds"))
        if len(found) != 1:
            sys.exit(f"gds_merge: expected one GDS for the {flavour} cells, found {len(found)}")
        library = db.Layout()
        library.read(found[0])
        libraries.append(library)
    lefdef.macro_layouts = libraries
    lefdef.macro_resolution_mode = 0

    layout = db.Layout()
    layout.read(def_path, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_merge: {len(tops)} top cells in the stream")
    top = tops[0]

    # Every cell but the memories must have drawn shapes. The platform has no
    # GDS of the fakeram macros, which stay empty cells (black boxes).
    macros = set()
    for lef in kit["macro_lefs"]:
        macros.add(os.path.splitext(os.path.basename(lef))[0])
    empty = []
    for cell in top.each_child_cell():
        child = layout.cell(cell)
        if child.name in macros:
            continue
        if child.is_empty() or child.is_ghost_cell():
            empty.append(child.name)
    if empty:
        sys.exit(f"gds_merge: {len(empty)} cells without layout, such as {sorted(empty)[:5]}")
    for cell in top.each_child_cell():
        child = layout.cell(cell)
        if child.is_ghost_cell():
            child.ghost_cell = False

    layout.write(gds_path)
    instances = sum(1 for _ in top.each_inst())
    print(f"gds_merge: {top.name} with {instances} instances of {len(list(top.each_child_cell()))} cells "
          f"written to {gds_path}")


if __name__ == "__main__":
    main()
