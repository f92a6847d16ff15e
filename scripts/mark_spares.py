# usage: $PYTHON_EXE scripts/mark_spares.py PICTURE.png SPARE_MAP DIE_WIDTH DIE_HEIGHT
# Draws a hollow square around every spare-cell cluster of the map on a
# picture that shows the die from (0, 0) to (DIE_WIDTH, DIE_HEIGHT).
import sys

import klayout.lay as lay

COLOUR = 0xFFFFFFFF
HALF = 4


def clusters(path):
    found = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5 and fields[0].startswith("spare_"):
                found.append((float(fields[1]), float(fields[2])))
    return found


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: mark_spares.py PICTURE.png SPARE_MAP DIE_WIDTH DIE_HEIGHT")
    picture, spare_map, width, height = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
    centres = clusters(spare_map)
    if not centres:
        sys.exit(f"mark_spares: no cluster in {spare_map}")
    pixels = lay.PixelBuffer.read_png(picture)
    scale_x = pixels.width() / width
    scale_y = pixels.height() / height
    for x, y in centres:
        column = round(x * scale_x)
        row = round((height - y) * scale_y)
        for step in range(-HALF, HALF + 1):
            for dx, dy in ((step, -HALF), (step, HALF), (-HALF, step), (HALF, step)):
                px, py = column + dx, row + dy
                if 0 <= px < pixels.width() and 0 <= py < pixels.height():
                    pixels.set_pixel(px, py, COLOUR)
    pixels.write_png(picture)
    print(f"mark_spares: {len(centres)} clusters marked on {picture}")


if __name__ == "__main__":
    main()
