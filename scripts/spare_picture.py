#!/usr/bin/env python3
"""Draw a layout's cells with the spare groups marked, as a PNG."""

import argparse
import struct
import zlib

import spare_cells

CELL = (110, 110, 110)
MACRO = (40, 60, 120)
SPARE = (230, 40, 40)
IN_USE = (40, 200, 60)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--mark", type=int, default=3, help="pixels drawn around each spare")
    parser.add_argument("--in-use", help="file naming the spares that a change put into service, drawn apart")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    in_use = set()
    if args.in_use:
        in_use = {line.strip() for line in open(args.in_use) if line.strip() and not line.startswith("#")}
    sizes, _ = spare_cells.read_lef_sizes(args.lef)
    layout = spare_cells.read_def(args.def_path)
    x0, y0, x1, y1 = layout["die"]
    scale = args.width / (x1 - x0)
    height = int((y1 - y0) * scale) + 1
    pixels = [bytearray(args.width * 3) for _ in range(height)]

    def fill(box, colour, grow=0):
        left = max(0, int((box[0] - x0) * scale) - grow)
        right = min(args.width - 1, int((box[2] - x0) * scale) + grow)
        top = max(0, int((y1 - box[3]) * scale) - grow)
        bottom = min(height - 1, int((y1 - box[1]) * scale) + grow)
        for row in range(top, bottom + 1):
            pixels[row][left * 3:(right + 1) * 3] = bytes(colour) * (right - left + 1)

    spares = []
    used = []
    for cell in layout["cells"]:
        if cell["master"] not in sizes or spare_cells.FILL_MASTER.match(cell["master"]):
            continue
        box = spare_cells.cell_box(cell, sizes)
        if cell["name"] in in_use:
            used.append(box)
        elif cell["name"].startswith(args.prefix):
            spares.append(box)
        else:
            fill(box, MACRO if box[3] - box[1] > 0.3 else CELL)
    for box in spares:
        fill(box, SPARE, args.mark)
    for box in used:
        fill(box, IN_USE, args.mark + 1)
    if len(used) != len(in_use):
        raise SystemExit(f"spare_picture: {len(in_use) - len(used)} spares in service are not in the layout")

    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(args.out, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", args.width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))
    print(f"spare_picture: {len(spares)} spares and {len(used)} in service drawn, {args.width} x {height} pixels, "
          f"{args.out}")


if __name__ == "__main__":
    main()
