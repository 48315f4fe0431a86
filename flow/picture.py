"""Draws the placed layout from flow/picture.tcl's rectangles as a small PNG."""

import struct
import sys
import zlib

WIDTH = 800

COLOURS = {
    "background": (255, 255, 255),
    "core": (235, 235, 235),
    "macro": (70, 110, 190),
    "blockage": (220, 80, 60),
    "pin": (0, 0, 0),
}


def read(path):
    rects = {}
    with open(path) as text:
        for line in text:
            kind, *box = line.split()
            rects.setdefault(kind, []).append(tuple(float(v) for v in box))
    return rects


def draw(rects):
    x0, y0, x1, y1 = rects["die"][0]
    scale = WIDTH / (x1 - x0)
    height = int((y1 - y0) * scale) + 1
    image = [[COLOURS["background"]] * WIDTH for _ in range(height)]

    def pixels(box):
        left = max(0, int((box[0] - x0) * scale))
        right = min(WIDTH - 1, int((box[2] - x0) * scale))
        top = max(0, int((y1 - box[3]) * scale))
        bottom = min(height - 1, int((y1 - box[1]) * scale))
        return left, right, top, bottom

    # Cell density: darker grey where more cell area falls on a pixel
    density = [[0.0] * WIDTH for _ in range(height)]
    for box in rects.get("cell", []):
        left, right, top, bottom = pixels(box)
        density[(top + bottom) // 2][(left + right) // 2] += (box[2] - box[0]) * (box[3] - box[1])
    full = 1.0 / scale / scale
    for row in range(height):
        for column in range(WIDTH):
            share = min(1.0, density[row][column] / full)
            level = int(235 - 150 * share)
            image[row][column] = (level, level, level)

    for kind in ("blockage", "macro", "pin"):
        for box in rects.get(kind, []):
            left, right, top, bottom = pixels(box)
            for row in range(top, bottom + 1):
                for column in range(left, right + 1):
                    edge = row in (top, bottom) or column in (left, right)
                    if kind != "blockage" or edge:
                        image[row][column] = COLOURS[kind]
    return image


def write_png(image, path):
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in image)

    def chunk(name, data):
        body = name + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", len(image[0]), len(image), 8, 2, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


if __name__ == "__main__":
    write_png(draw(read(sys.argv[1])), sys.argv[2])
