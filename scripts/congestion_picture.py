# usage: $PYTHON_EXE scripts/congestion_picture.py MAP_DIR OUT.png
import csv
import sys

import klayout.db as db
import klayout.lay as lay


def rows(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def box(x0, y0, x1, y1):
    return db.DBox(float(x0), float(y0), float(x1), float(y1))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: congestion_picture.py MAP_DIR OUT.png")
    map_dir, picture = sys.argv[1], sys.argv[2]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    layers = {
        name: layout.layer(index, 0)
        for index, name in enumerate(["outline", "macro", "cone", "zone", "overflow", "heavy"], start=1)
    }

    with open(f"{map_dir}/outline.tsv") as handle:
        points = [db.DPoint(float(x), float(y)) for x, y in (line.split() for line in handle if line.strip())]
    if len(points) < 4:
        sys.exit("congestion_picture: no die outline")
    # outlines are drawn as closed paths, so that they hide nothing
    top.shapes(layers["outline"]).insert(db.DPath(points + points[:1], 0.8))

    for row in rows(f"{map_dir}/cells.tsv"):
        kind = "macro" if row["kind"] == "macro" else "cone"
        top.shapes(layers[kind]).insert(box(row["x0"], row["y0"], row["x1"], row["y1"]))

    # gcells over by ten tracks or more stand out from the rest
    gcells = 0
    for row in rows(f"{map_dir}/overflow.tsv"):
        shape = box(row["x0"], row["y0"], row["x1"], row["y1"])
        if row["zone"] == "zone":
            corners = [shape.p1, db.DPoint(shape.right, shape.bottom), shape.p2, db.DPoint(shape.left, shape.top)]
            top.shapes(layers["zone"]).insert(db.DPath(corners + corners[:1], 0.8))
            continue
        gcells += 1
        layer = "heavy" if int(row["overflow"]) >= 10 else "overflow"
        top.shapes(layers[layer]).insert(shape.enlarged(1.0, 1.0))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    styles = {
        "outline": ("#000000", 1),
        "macro": ("#8fbc8f", 1),
        "cone": ("#4169e1", 0),
        "zone": ("#ff8c00", 1),
        "overflow": ("#ff00ff", 0),
        "heavy": ("#d00000", 0),
    }
    for name, (color, width) in styles.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layers[name] + 1}/0@{index + 1}"
        properties.source_layer_index = layers[name]
        properties.source_cellview = index
        properties.fill_color = int(color[1:], 16)
        properties.frame_color = int(color[1:], 16)
        properties.dither_pattern = 0
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(picture, 900, 620)
    print(f"congestion_picture: {gcells} overflowed gcells drawn into {picture}")


if __name__ == "__main__":
    main()
