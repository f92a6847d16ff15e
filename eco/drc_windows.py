#!/usr/bin/env python3
"""Windows of the DRC deck over a metal-only edit, and the draws that checked them.

usage: drc_windows.py START_DEF EDITED_DEF CHANGES_TXT TABLE_TSV DRAW_DIR...

START_DEF is the layout before the edit, EDITED_DEF the one after it and
CHANGES_TXT the edit's list of reconnected pins. A window is over the edit
where it meets a cell with a reconnected pin, any wire or via of a
reconnected net, or a wire or via that the router changed on another net.
Each DRAW_DIR is the output folder of a sign-off run whose DRC check
passed; the windows that it checked are read from the clipped layouts that
it left. The table of windows over the edit and their draws goes to
TABLE_TSV. Exit 1 when a window over the edit was checked by no draw.
"""
import glob
import json
import math
import os
import re
import sys

import klayout.db as kdb

WINDOW_UM = 10.0


def fail(message):
    print(f"drc_windows: FAIL {message}")
    sys.exit(1)


def read_def(path):
    """Die box, units, component places and the routing of every net."""
    units = None
    die = None
    components = {}
    nets = {}
    section = None
    current = None
    text = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                points = [int(value) for value in re.findall(r"-?\d+", stripped)]
                die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
            elif stripped.startswith("COMPONENTS "):
                section = "components"
            elif stripped.startswith("NETS "):
                section = "nets"
            elif stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
            elif section == "components" and stripped.startswith("- "):
                fields = stripped.split()
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
                if place:
                    components[fields[1]] = (fields[2], int(place.group(1)), int(place.group(2)))
            elif section == "nets":
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                    text = [stripped]
                elif current:
                    text.append(stripped)
                if current and stripped.endswith(";"):
                    nets[current] = " ".join(text)
                    current = None
    if units is None or die is None:
        fail(f"{path} has no units or die area")
    return units, die, components, nets


def pieces(net_text):
    """Routing pieces of a net as written: one per wire or via statement."""
    routing = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b", net_text)[1:]
    return [piece.strip().rstrip(";").strip() for piece in routing if piece.strip()]


def piece_box(piece):
    """Bounding box of a wire's points or a via's place, in DEF units."""
    points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", piece)
    if not points:
        fail(f"unread routing piece: {piece}")
    xs = []
    ys = []
    last_x = last_y = None
    for x, y in points:
        last_x = int(x) if x != "*" else last_x
        last_y = int(y) if y != "*" else last_y
        if last_x is None or last_y is None:
            fail(f"unread routing piece: {piece}")
        xs.append(last_x)
        ys.append(last_y)
    return min(xs), min(ys), max(xs), max(ys)


# via layers V1 to V8 of the kit's GDS map
VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85)


def clipped_window(path, step_x, step_y):
    """The window that a clipped layout holds, or None where it can't be told.

    Wires that cross the window are kept whole, and cells that touch its
    margin keep their own shapes, so only the vias between the routing
    layers mark it: their box is the window and its margin.
    """
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    vias = kdb.DBox()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        if info.layer in VIA_LAYERS and info.datatype == 0:
            vias += top.dbbox_per_layer(layer)
    if vias.empty():
        return None
    column = int(vias.center().x // step_x)
    row = int(vias.center().y // step_y)
    cell = kdb.DBox(column * step_x, row * step_y, (column + 1) * step_x, (row + 1) * step_y)
    if not cell.enlarged(1.0, 1.0).contains(vias.p1) or not cell.enlarged(1.0, 1.0).contains(vias.p2):
        return None
    return column, row


def main():
    if len(sys.argv) < 6:
        sys.exit(__doc__.strip())
    start_def, edited_def, changes_txt, table_tsv = sys.argv[1:5]
    draw_dirs = sys.argv[5:]

    units, die, _, start_nets = read_def(start_def)
    edited_units, edited_die, components, edited_nets = read_def(edited_def)
    if (units, die) != (edited_units, edited_die):
        fail("the two layouts differ in units or die")

    # reconnected pins and their nets
    cells = set()
    reconnected = set()
    with open(changes_txt) as handle:
        for line in handle:
            match = re.match(r"connected (\S+)/(\S+) from (\S+) to (\S+)$", line.strip())
            if match:
                cells.add(match.group(1).replace("\\", ""))
                reconnected.update(name for name in match.group(3, 4) if name != "open")
            elif line.strip() and line.strip() != "no change":
                fail(f"unread line in {changes_txt}: {line.strip()}")
    if not cells:
        fail(f"{changes_txt} lists no reconnected pin")

    # shapes over the edit: boxes in DEF units, each with what it belongs to
    changed_other = sorted(name for name in set(start_nets) | set(edited_nets)
                           if name not in reconnected and start_nets.get(name) != edited_nets.get(name))
    shapes = []
    for name in sorted(reconnected) + changed_other:
        before = pieces(start_nets.get(name, ""))
        after = pieces(edited_nets.get(name, ""))
        if name in reconnected:
            kept = after
        else:
            kept = sorted(set(after) - set(before)) + sorted(set(before) - set(after))
        for piece in kept:
            shapes.append((piece_box(piece), f"net {name}"))
    for name in sorted(cells):
        escaped = next((key for key in components if key.replace("\\", "") == name), None)
        if escaped is None:
            fail(f"no cell {name} in {edited_def}")
        _, x, y = components[escaped]
        shapes.append(((x, y, x + units, y + units), f"cell {name}"))

    # the deck's windows divide the die's box evenly, about 10 um each
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    columns = math.ceil(width / WINDOW_UM)
    rows = math.ceil(height / WINDOW_UM)
    step_x = width / columns
    step_y = height / rows
    margin = 0.1

    def windows_of(box):
        x0, y0, x1, y1 = (value / units for value in box)
        first_column = max(0, int((x0 - margin) // step_x))
        last_column = min(columns - 1, int((x1 + margin) // step_x))
        first_row = max(0, int((y0 - margin) // step_y))
        last_row = min(rows - 1, int((y1 + margin) // step_y))
        return [(column, row) for column in range(first_column, last_column + 1)
                for row in range(first_row, last_row + 1)]

    over_edit = {}
    for box, owner in shapes:
        for window in windows_of(box):
            over_edit.setdefault(window, set()).add(owner)

    # windows that each passed draw checked, from its clipped layouts
    checked = {}
    for draw_dir in draw_dirs:
        report_path = os.path.join(draw_dir, "report.json")
        if not os.path.isfile(report_path):
            fail(f"no report in {draw_dir}")
        with open(report_path) as handle:
            report = json.load(handle)
        drc = report.get("checks", {}).get("drc")
        if drc is None or drc.get("status") != "pass":
            fail(f"the DRC check of {draw_dir} did not pass")
        notes = " ".join(drc.get("notes", []))
        counted = re.search(r"ran on (\d+) of the die's (\d+) windows", notes)
        if not counted or int(counted.group(2)) != columns * rows:
            fail(f"{draw_dir} gives no window count of {columns * rows}")
        files = glob.glob(os.path.join(draw_dir, "drc", "window*.gds"))
        if len(files) != int(counted.group(1)):
            fail(f"{draw_dir} holds {len(files)} windows, its report {counted.group(1)}")
        seed = re.search(r"seed[_-]?(\d+)", os.path.basename(os.path.normpath(draw_dir)))
        draw = f"seed {seed.group(1)}" if seed else "default draw"
        unknown = 0
        for path in files:
            window = clipped_window(path, step_x, step_y)
            if window is None:
                unknown += 1
                continue
            checked.setdefault(window, []).append(draw)
        print(f"drc_windows: {draw} in {draw_dir} checked {len(files)} windows, "
              f"{unknown} of them without vias to place them, which count for nothing")

    # table of the windows over the edit
    missed = 0
    with open(table_tsv, "w") as out:
        out.write("column\trow\tx_um\ty_um\tdraws\tover\n")
        for window in sorted(over_edit):
            draws = checked.get(window, [])
            missed += not draws
            owners = sorted(over_edit[window])
            out.write(f"{window[0]}\t{window[1]}\t{window[0] * step_x:.1f}-{(window[0] + 1) * step_x:.1f}\t"
                      f"{window[1] * step_y:.1f}-{(window[1] + 1) * step_y:.1f}\t{','.join(draws) or 'none'}\t"
                      f"{' '.join(owners)}\n")

    print(f"drc_windows: {len(cells)} cells and {len(reconnected)} reconnected nets, "
          f"{len(changed_other)} other nets changed by the router ({' '.join(changed_other) or 'none'})")
    print(f"drc_windows: {len(over_edit)} of the die's {columns * rows} windows lie over the edit, "
          f"{len(draw_dirs)} draws checked {len(checked)} windows")
    if missed:
        fail(f"{missed} windows over the edit were checked by no draw, see {table_tsv}")
    print(f"drc_windows: PASS every window over the edit was checked, see {table_tsv}")


if __name__ == "__main__":
    main()
