#!/usr/bin/env python3
# =============================================================================
# crossing_picture.py  Placed layout with crossing spans and slew pins
# =============================================================================

import argparse
import struct
import sys
import zlib

import numpy as np

PALETTE = [
    (255, 255, 255),  # background
    (226, 226, 226),  # cells, sparse
    (196, 196, 196),
    (166, 166, 166),
    (136, 136, 136),  # cells, dense
    (205, 218, 236),  # macro
    (70, 90, 120),    # macro edge
    (220, 30, 30),    # crossing span, over 40 um over a macro
    (20, 60, 230),    # slew pin on a crossing net
    (0, 160, 60),     # slew pin elsewhere
    (0, 0, 0),        # die edge
    (240, 160, 40),   # crossing span, 12 to 40 um over a macro
    (175, 125, 205),  # crossing span, up to 12 um over a macro
]


def read_points(path):
    data = {"die": None, "macro": [], "cell": [], "span": [], "slew": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            try:
                if kind == "die" and len(fields) == 6:
                    data["die"] = [float(value) for value in fields[1:]]
                elif kind == "macro" and len(fields) == 6:
                    data["macro"].append([fields[1]] + [float(value) for value in fields[2:]])
                elif kind == "cell" and len(fields) == 5:
                    data["cell"].append([float(value) for value in fields[1:]])
                elif kind == "span" and len(fields) == 6:
                    data["span"].append([float(value) for value in fields[1:]])
                elif kind == "slew" and len(fields) == 4:
                    data["slew"].append([float(value) for value in fields[1:]])
                else:
                    raise ValueError
            except ValueError:
                sys.exit(f"crossing_picture: {path} line {number} not understood: {line.strip()}")
    if data["die"] is None:
        sys.exit(f"crossing_picture: {path} has no die line")
    return data


def write_png(path, image):
    height, width = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, body):
        return (struct.pack(">I", len(body)) + kind + body
                + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", b"".join(bytes(color) for color in PALETTE)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="points of the layout from crossing_nets.tcl")
    parser.add_argument("--pins", help="points holding the slew pins, if not the layout's")
    parser.add_argument("--width", type=int, default=700)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_points(args.layout)
    slew = read_points(args.pins)["slew"] if args.pins else layout["slew"]
    x0, y0, x1, y1, _ = layout["die"]
    scale = (args.width - 1) / (x1 - x0)
    width = args.width
    height = int(round((y1 - y0) * scale)) + 1
    image = np.zeros((height, width), dtype=np.uint8)

    def column(x):
        return np.clip(np.round((np.asarray(x) - x0) * scale).astype(int), 0, width - 1)

    def row(y):
        return np.clip(height - 1 - np.round((np.asarray(y) - y0) * scale).astype(int), 0, height - 1)

    # Cell density over 5 x 5 pixels, in four shades
    if layout["cell"]:
        cells = np.array(layout["cell"])
        area = (cells[:, 2] - cells[:, 0]) * (cells[:, 3] - cells[:, 1])
        index = row((cells[:, 1] + cells[:, 3]) / 2) * width + column((cells[:, 0] + cells[:, 2]) / 2)
        covered = np.bincount(index, weights=area, minlength=width * height).reshape(height, width)
        covered /= scale ** -2
        padded = np.pad(covered, 2)
        covered = sum(padded[dy:dy + height, dx:dx + width] for dy in range(5) for dx in range(5)) / 25
        shade = np.digitize(covered, [0.05, 0.25, 0.45, 0.65])
        image = np.maximum(image, shade.astype(np.uint8))

    # Macros
    for _, bx0, by0, bx1, by1 in layout["macro"]:
        left, right = column(bx0), column(bx1)
        top, bottom = row(by1), row(by0)
        image[top:bottom + 1, left:right + 1] = 5
        image[top:bottom + 1, [left, right]] = 6
        image[[top, bottom], left:right + 1] = 6

    # Crossing spans, driver to load, coloured by their length over macros
    dbu = layout["die"][4]
    for sx0, sy0, sx1, sy1, blocked in sorted(layout["span"], key=lambda span: span[4]):
        steps = int(max(abs(sx1 - sx0), abs(sy1 - sy0)) * scale * 2) + 2
        fraction = np.linspace(0.0, 1.0, steps)
        colour = 12 if blocked <= 12 * dbu else (11 if blocked <= 40 * dbu else 7)
        image[row(sy0 + (sy1 - sy0) * fraction), column(sx0 + (sx1 - sx0) * fraction)] = colour

    # Slew pins as 5 x 5 squares, those on crossing nets drawn last
    for px, py, crossing in sorted(slew, key=lambda point: point[2]):
        center_row, center_column = int(row(py)), int(column(px))
        image[max(center_row - 2, 0):center_row + 3, max(center_column - 2, 0):center_column + 3] = \
            8 if crossing else 9

    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = 10
    write_png(args.out, image)


if __name__ == "__main__":
    main()
