#!/usr/bin/env python3
"""Picture of the ECO's layout with its new cells marked.

Reads the ECO's final DEF, the LEF files that size its cells, and the list
of new cell names (one a line), and writes a PNG at 4 pixels a micron:
macros grey with a dark edge, the released standard cells pale blue, the
patch's gates, registers and scan buffers red, the repair's buffers
magenta, each new cell as a 5 x 5 pixel mark. Fill and taps are left out.

usage: picture.py FINAL.def NEW_CELLS.txt OUT.png LEF...
"""

import re
import struct
import sys
import zlib

SCALE = 4.0  # pixels a micron


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


def read_def(path):
    units = 1000
    die = None
    components = []
    in_components = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = pattern.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                components.append((name, master, int(x) / units, int(y) / units, orient))
    if die is None:
        raise SystemExit(f"picture: no DIEAREA in {path}")
    return die, components


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    def_path, names_path, png_path = sys.argv[1:4]
    sizes = lef_sizes(sys.argv[4:])
    die, components = read_def(def_path)
    new = [line.strip() for line in open(names_path) if line.strip()]
    new_set = set(new)
    width = int((die[2] - die[0]) * SCALE) + 1
    height = int((die[3] - die[1]) * SCALE) + 1
    pixels = bytearray(b"\xff" * (width * height * 3))

    def put(x, y, colour):
        col = int((x - die[0]) * SCALE)
        row = height - 1 - int((y - die[1]) * SCALE)
        if 0 <= col < width and 0 <= row < height:
            pixels[(row * width + col) * 3:(row * width + col) * 3 + 3] = bytes(colour)

    def box(x0, y0, x1, y1, fill, edge=None):
        c0, c1 = int((x0 - die[0]) * SCALE), int((x1 - die[0]) * SCALE)
        r0, r1 = height - 1 - int((y1 - die[1]) * SCALE), height - 1 - int((y0 - die[1]) * SCALE)
        for row in range(max(r0, 0), min(r1, height - 1) + 1):
            for col in range(max(c0, 0), min(c1, width - 1) + 1):
                on_edge = row in (r0, r1) or col in (c0, c1)
                colour = edge if (edge and on_edge) else fill
                if colour:
                    pixels[(row * width + col) * 3:(row * width + col) * 3 + 3] = bytes(colour)

    missing = [m for _, m, *_ in components if m not in sizes]
    if missing:
        raise SystemExit(f"picture: no LEF size for {missing[0]} and {len(missing) - 1} more")
    marks = []
    found = set()
    for name, master, x, y, orient in components:
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if re.match(r"^(TAPCELL|FILLER|DECAP)", master):
            continue
        if name in new_set:
            found.add(name)
            marks.append((x + w / 2, y + h / 2, (220, 0, 0) if re.match(r"^(eco_|u_block_count)", name) else (200, 0, 200)))
        elif w > 10 and h > 10:
            box(x, y, x + w, y + h, (200, 200, 200), (90, 90, 90))
        else:
            box(x, y, x + w, y + h, (190, 215, 240))
    lost = sorted(new_set - found)
    if lost:
        raise SystemExit(f"picture: {len(lost)} new cells are not in {def_path}, such as {lost[0]}")
    for x, y, colour in marks:
        for dx in range(-2, 3):
            for dy in range(-2, 3):
                put(x + dx / SCALE, y + dy / SCALE, colour)
    box(die[0], die[1], die[2], die[3], None, (0, 0, 0))
    write_png(png_path, width, height, pixels)
    print(f"picture: wrote {png_path}, {width} x {height}, {len(marks)} new cells marked")


if __name__ == "__main__":
    main()
