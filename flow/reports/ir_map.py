#!/usr/bin/env python3
"""Static drop map of one supply net as a PNG"""

import argparse
import csv
import struct
import zlib

import numpy


# black through blue, green and yellow to red
COLOURS = numpy.array([
    [0, 0, 0], [0, 0, 160], [0, 120, 255], [0, 200, 120],
    [230, 230, 0], [255, 120, 0], [255, 0, 0]], dtype=float)


def colour(fraction):
    position = numpy.clip(fraction, 0.0, 1.0) * (len(COLOURS) - 1)
    low = numpy.floor(position).astype(int)
    high = numpy.minimum(low + 1, len(COLOURS) - 1)
    weight = (position - low)[..., None]
    return (COLOURS[low] * (1 - weight) + COLOURS[high] * weight).astype(numpy.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="voltage CSV of the drop analysis")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, required=True, help="rail voltage, 0 for ground")
    parser.add_argument("--limit", type=float, required=True, help="drop at full scale, in percent of 0.7 V")
    parser.add_argument("--bin", type=float, default=1.0, help="pixel size in um")
    args = parser.parse_args()

    # read the drop at every cell supply pin
    xs, ys, drops = [], [], []
    with open(args.voltages) as handle:
        for row in csv.DictReader(handle):
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(abs(args.supply - float(row["Voltage"])))
    if not drops:
        raise SystemExit(f"ir_map: no nodes in {args.voltages}")
    xs, ys, drops = numpy.array(xs), numpy.array(ys), numpy.array(drops)

    # keep the worst drop in each bin, north up
    columns = int(numpy.ceil(xs.max() / args.bin)) + 1
    rows = int(numpy.ceil(ys.max() / args.bin)) + 1
    image = numpy.full((rows, columns), -1.0)
    numpy.maximum.at(image, ((ys / args.bin).astype(int), (xs / args.bin).astype(int)), drops)
    image = image[::-1]
    pixels = colour(image / (args.limit / 100.0 * 0.7))
    pixels[image < 0] = [40, 40, 40]
    write_png(args.png, numpy.repeat(numpy.repeat(pixels, 2, axis=0), 2, axis=1))
    worst = drops.argmax()
    print(f"ir_map: {len(drops)} nodes, worst {100 * drops[worst] / 0.7:.2f}% at "
          f"({xs[worst]:.1f}, {ys[worst]:.1f}) um, full scale {args.limit}%")


if __name__ == "__main__":
    main()
