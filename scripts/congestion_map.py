"""Routing demand map from the global router's guides, written as a PNG.

Run with the Python that has numpy:
    python3 scripts/congestion_map.py GUIDES PNG --gcell 0.57
Each guide box adds one track of demand to every gcell it covers on its layer. The map
shows the demand on M2 to M7 over their track capacity, per gcell, from blue (empty) to
red (full); guides of vias through a gcell count as demand, so it reads high.
"""
import argparse
import struct
import sys
import zlib

import numpy as np

PITCH_UM = {"M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}


def read_guides(path, gcell_dbu):
    boxes = []
    with open(path) as guides:
        for line in guides:
            fields = line.split()
            if len(fields) != 5:
                continue
            layer = fields[4]
            if layer not in PITCH_UM:
                continue
            x0, y0, x1, y1 = (int(value) for value in fields[:4])
            boxes.append((layer, x0 // gcell_dbu, y0 // gcell_dbu, (x1 - 1) // gcell_dbu, (y1 - 1) // gcell_dbu))
    if not boxes:
        sys.exit(f"congestion map: no guides on M2 to M7 in {path}")
    return boxes


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def colour(usage):
    # Blue through green and yellow to red as usage goes from 0 to 1
    usage = np.clip(usage, 0.0, 1.0)
    red = np.clip(2.0 * usage, 0.0, 1.0)
    green = np.clip(2.0 - 2.0 * usage, 0.0, 1.0) * np.clip(2.0 * usage + 0.2, 0.0, 1.0)
    blue = np.clip(1.0 - 2.0 * usage, 0.0, 1.0)
    return (np.stack([red, green, blue], axis=-1) * 255).astype(np.uint8)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guides")
    parser.add_argument("png")
    parser.add_argument("--gcell", type=float, default=0.57, help="gcell size in um")
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--scale", type=int, default=2)
    args = parser.parse_args()

    gcell_dbu = int(round(args.gcell * args.dbu))
    boxes = read_guides(args.guides, gcell_dbu)
    width = max(box[3] for box in boxes) + 1
    height = max(box[4] for box in boxes) + 1
    demand = np.zeros((height, width))
    for layer, x0, y0, x1, y1 in boxes:
        demand[y0:y1 + 1, x0:x1 + 1] += 1.0
    capacity = sum(args.gcell / pitch for pitch in PITCH_UM.values())
    usage = demand / capacity

    rgb = colour(usage[::-1])
    rgb = rgb.repeat(args.scale, axis=0).repeat(args.scale, axis=1)
    write_png(args.png, rgb)
    print(f"congestion map: {width} x {height} gcells, mean usage {100 * usage.mean():.1f}%, "
          f"99th percentile {100 * np.percentile(usage, 99):.1f}%, over 90%: {int((usage > 0.9).sum())} gcells")


if __name__ == "__main__":
    main()
