#!/usr/bin/env python3
"""Small PNG of a placed block from the text that scripts/layout_picture.tcl writes."""
import struct
import sys
import zlib


def main(text_path, png_path, width_px=480):
    shapes = []
    for line in open(text_path):
        kind, *coords = line.split()
        shapes.append((kind, [float(value) for value in coords]))
    die = next(coords for kind, coords in shapes if kind == "die")
    scale = width_px / (die[2] - die[0])
    height_px = int((die[3] - die[1]) * scale) + 1
    density = [[0.0] * width_px for _ in range(height_px)]
    image = [[(16, 16, 24)] * width_px for _ in range(height_px)]

    def cells_of(coords):
        x0 = max(0, int((coords[0] - die[0]) * scale))
        x1 = min(width_px - 1, int((coords[2] - die[0]) * scale))
        y0 = max(0, int((die[3] - coords[3]) * scale))
        y1 = min(height_px - 1, int((die[3] - coords[1]) * scale))
        return x0, x1, y0, y1

    # Standard-cell area per pixel, as a density
    pixel_area = 1.0 / (scale * scale)
    for kind, coords in shapes:
        if kind != "cell":
            continue
        x0, x1, y0, y1 = cells_of(coords)
        area = (coords[2] - coords[0]) * (coords[3] - coords[1])
        share = area / pixel_area / ((x1 - x0 + 1) * (y1 - y0 + 1))
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                density[y][x] += share
    for y in range(height_px):
        for x in range(width_px):
            level = min(1.0, density[y][x])
            if level > 0:
                image[y][x] = (int(40 + 60 * level), int(90 + 140 * level), int(60 + 40 * level))

    # Macros filled blue with a light edge, pins red
    for kind, coords in shapes:
        if kind not in ("macro", "pin"):
            continue
        x0, x1, y0, y1 = cells_of(coords)
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                if kind == "pin":
                    image[y][x] = (230, 60, 60)
                elif x in (x0, x1) or y in (y0, y1):
                    image[y][x] = (170, 190, 255)
                else:
                    image[y][x] = (50, 70, 150)

    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in image)

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width_px, height_px, 8, 2, 0, 0, 0)
    with open(png_path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                  + chunk(b"IEND", b""))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 480)
