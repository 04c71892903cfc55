#!/usr/bin/env python3
# Hureaulite-DRE reference model

import argparse
import random
import sys

WIDTHS = (48, 56, 64)
BLOCK_HEIGHT = 32
HALO = 4
ITERATIONS = 4
OUT_HEIGHT = BLOCK_HEIGHT - 2 * HALO

LUMA_MAX = 1023
WEIGHT_MAX = 15
ITER_MAX = 4095
THRESH_MAX = 4095
THRESH_RESET = 0x020
STEP_CONSTANTS = (59, 45, 29, 13)

BEAT_PIXELS = 4
WORD_PIXELS = 8
IN_PIXEL_BITS = 14
OUT_PIXEL_BITS = 10
BANK_PIXEL_BITS = 16
IN_BEAT_DIGITS = 14
OUT_BEAT_DIGITS = 10
WORD_DIGITS = 32

PATTERNS = ("random", "scene", "extremes", "checker", "flat")


# sizes

def check_width(width):
    if width not in WIDTHS:
        raise ValueError(f"block width {width} is not 48, 56 or 64")


def beats_per_block(width):
    check_width(width)
    return BLOCK_HEIGHT * width // BEAT_PIXELS


def out_beats_per_block(width):
    check_width(width)
    return (width - 2 * HALO) * OUT_HEIGHT // BEAT_PIXELS


def bank_words(width):
    check_width(width)
    return BLOCK_HEIGHT * width // WORD_PIXELS


def check_plane(plane, width, limit, name):
    if len(plane) != BLOCK_HEIGHT:
        raise ValueError(f"{name} has {len(plane)} rows, expected {BLOCK_HEIGHT}")
    rows = []
    for r, row in enumerate(plane):
        if len(row) != width:
            raise ValueError(f"{name} row {r} has {len(row)} columns, expected {width}")
        values = [int(v) for v in row]
        for c, v in enumerate(values):
            if v < 0 or v > limit:
                raise ValueError(f"{name}[{r}][{c}] = {v} is outside 0..{limit}")
        rows.append(values)
    return rows


def check_settings(threshold, step_select):
    if not 0 <= threshold <= THRESH_MAX:
        raise ValueError(f"threshold {threshold} is outside 0..{THRESH_MAX}")
    if step_select not in range(len(STEP_CONSTANTS)):
        raise ValueError(f"step select {step_select} is outside 0..3")


# arithmetic

def clamp(value, low, high):
    return low if value < low else high if value > high else value


def round_delta(q):
    # Python >> floors, so negative ties round up as in the RTL
    return (q + 2048) >> 12


def update_pixel(u, d, step_select, weight, stats=None):
    q = d * STEP_CONSTANTS[step_select] * weight
    raw = u + round_delta(q)
    if stats is not None:
        if q % 4096 == 2048:
            stats["tie_negative" if q < 0 else "tie_positive"] += 1
        if raw < 0 or raw > ITER_MAX:
            stats["saturated"] += 1
    return clamp(raw, 0, ITER_MAX)


def output_value(u):
    return min(LUMA_MAX, (u + 2) >> 2)


def new_stats():
    return {"tie_negative": 0, "tie_positive": 0, "saturated": 0, "clamped": 0, "changed": 0}


def iterate_once(u, weight, width, k, threshold, step_select, stats=None):
    check_width(width)
    check_settings(threshold, step_select)
    if not 1 <= k <= ITERATIONS:
        raise ValueError(f"iteration {k} is outside 1..{ITERATIONS}")
    low, high = -threshold, threshold
    new = [list(row) for row in u]

    for r in range(k, BLOCK_HEIGHT - k):
        above, here, below = u[r - 1], u[r], u[r + 1]

        # clamp the forward differences
        raw_dx = [here[c + 1] - here[c] for c in range(width - 1)]
        raw_dy = [below[c] - here[c] for c in range(width)]
        raw_up = [here[c] - above[c] for c in range(width)]
        dx = [clamp(v, low, high) for v in raw_dx] + [0]
        dy = [clamp(v, low, high) for v in raw_dy]
        dy_up = [clamp(v, low, high) for v in raw_up]
        if stats is not None:
            stats["clamped"] += sum(1 for v in raw_dx + raw_dy if abs(v) > threshold)

        # update every column from the previous iterate
        for c in range(width):
            dx_left = dx[c - 1] if c > 0 else 0
            d = dx[c] - dx_left + dy[c] - dy_up[c]
            new[r][c] = update_pixel(here[c], d, step_select, weight[r][c], stats)
            if stats is not None and new[r][c] != here[c]:
                stats["changed"] += 1
    return new


def iterate_block(luma, weight, width, threshold, step_select, bypass, stats=None):
    check_width(width)
    check_settings(threshold, step_select)
    luma = check_plane(luma, width, LUMA_MAX, "luma")
    weight = check_plane(weight, width, WEIGHT_MAX, "weight")

    # load the iterate, bypass clears every weight
    u = [[4 * v for v in row] for row in luma]
    if bypass:
        weight = [[0] * width for _ in range(BLOCK_HEIGHT)]

    for k in range(1, ITERATIONS + 1):
        u = iterate_once(u, weight, width, k, threshold, step_select, stats)

    # crop and round the center
    return [[output_value(v) for v in row[HALO:width - HALO]]
            for row in u[HALO:BLOCK_HEIGHT - HALO]]


# packing

def block_to_beats(luma, weight, width):
    check_width(width)
    luma = check_plane(luma, width, LUMA_MAX, "luma")
    weight = check_plane(weight, width, WEIGHT_MAX, "weight")
    beats = []
    for r in range(BLOCK_HEIGHT):
        for c0 in range(0, width, BEAT_PIXELS):
            beat = 0
            for i in range(BEAT_PIXELS):
                pixel = (weight[r][c0 + i] << 10) | luma[r][c0 + i]
                beat |= pixel << (IN_PIXEL_BITS * i)
            beats.append(beat)
    return beats


def beats_to_block(beats, width):
    if len(beats) != beats_per_block(width):
        raise ValueError(f"{len(beats)} beats, expected {beats_per_block(width)}")
    luma = [[0] * width for _ in range(BLOCK_HEIGHT)]
    weight = [[0] * width for _ in range(BLOCK_HEIGHT)]
    for n, beat in enumerate(beats):
        r, c0 = divmod(n * BEAT_PIXELS, width)
        for i in range(BEAT_PIXELS):
            pixel = (beat >> (IN_PIXEL_BITS * i)) & 0x3FFF
            luma[r][c0 + i] = pixel & 0x3FF
            weight[r][c0 + i] = pixel >> 10
    return luma, weight


def block_to_words(luma, weight, width):
    check_width(width)
    luma = check_plane(luma, width, LUMA_MAX, "luma")
    weight = check_plane(weight, width, WEIGHT_MAX, "weight")
    words = []
    for r in range(BLOCK_HEIGHT):
        for c0 in range(0, width, WORD_PIXELS):
            word = 0
            for i in range(WORD_PIXELS):
                pixel = (weight[r][c0 + i] << 12) | (4 * luma[r][c0 + i])
                word |= pixel << (BANK_PIXEL_BITS * i)
            words.append(word)
    return words


def center_to_beats(center):
    beats = []
    for row in center:
        if len(row) % BEAT_PIXELS:
            raise ValueError(f"center row of {len(row)} pixels is not a whole number of beats")
        for c0 in range(0, len(row), BEAT_PIXELS):
            beat = 0
            for i in range(BEAT_PIXELS):
                beat |= row[c0 + i] << (OUT_PIXEL_BITS * i)
            beats.append(beat)
    return beats


def hex_lines(values, digits):
    return [f"{v:0{digits}x}" for v in values]


# test blocks

def make_block(width, seed, pattern="random", weight=None):
    check_width(width)
    if pattern not in PATTERNS:
        raise ValueError(f"pattern {pattern} is not one of {', '.join(PATTERNS)}")
    rng = random.Random(f"{pattern}/{width}/{seed}")

    if pattern == "random":
        luma = [[rng.randrange(LUMA_MAX + 1) for _ in range(width)] for _ in range(BLOCK_HEIGHT)]
    elif pattern == "extremes":
        luma = [[rng.choice((0, LUMA_MAX)) for _ in range(width)] for _ in range(BLOCK_HEIGHT)]
    elif pattern == "checker":
        luma = [[LUMA_MAX * ((r + c) & 1) for c in range(width)] for r in range(BLOCK_HEIGHT)]
    elif pattern == "flat":
        level = rng.randrange(LUMA_MAX + 1)
        luma = [[level] * width for _ in range(BLOCK_HEIGHT)]
    else:
        luma = make_scene(width, rng)

    if weight is None:
        weights = [[rng.randrange(WEIGHT_MAX + 1) for _ in range(width)] for _ in range(BLOCK_HEIGHT)]
    else:
        weights = [[weight] * width for _ in range(BLOCK_HEIGHT)]
    return luma, weights


def make_scene(width, rng):
    # draw a few flat regions split by steep edges
    col_edges = sorted(rng.sample(range(6, width - 6), 2))
    row_edge = rng.randrange(8, BLOCK_HEIGHT - 8)
    levels = [rng.randrange(40, 980) for _ in range(6)]
    luma = []
    for r in range(BLOCK_HEIGHT):
        row = []
        for c in range(width):
            region = sum(c >= e for e in col_edges) + 3 * (r >= row_edge)
            row.append(levels[region])
        luma.append(row)

    # add decaying ringing beside every edge, then noise
    for r in range(BLOCK_HEIGHT):
        for e in col_edges:
            step = luma[r][e] - luma[r][e - 1]
            for n in range(1, 5):
                ring = int(step * 0.3 * (-0.5) ** (n - 1))
                luma[r][e - n] -= ring
                luma[r][e + n - 1] += ring
    for c in range(width):
        step = luma[row_edge][c] - luma[row_edge - 1][c]
        for n in range(1, 4):
            ring = int(step * 0.2 * (-0.5) ** (n - 1))
            luma[row_edge - n][c] -= ring
            luma[row_edge + n - 1][c] += ring
    for r in range(BLOCK_HEIGHT):
        for c in range(width):
            luma[r][c] = clamp(luma[r][c] + rng.randint(-6, 6), 0, LUMA_MAX)
    return luma


# command line

def main(argv=None):
    parser = argparse.ArgumentParser(description="Hureaulite-DRE reference model")
    parser.add_argument("--width", type=int, default=64)
    parser.add_argument("--seed", type=int, default=0)
    parser.add_argument("--pattern", choices=PATTERNS, default="random")
    parser.add_argument("--weight", type=int, default=None,
                        help="force this weight on every pixel (default: random)")
    parser.add_argument("--threshold", type=lambda s: int(s, 0), default=THRESH_RESET)
    parser.add_argument("--step", type=int, default=0)
    parser.add_argument("--bypass", action="store_true")
    parser.add_argument("--words", action="store_true", help="also print the bank words")
    args = parser.parse_args(argv)

    try:
        if args.weight is not None and not 0 <= args.weight <= WEIGHT_MAX:
            raise ValueError(f"weight {args.weight} is outside 0..{WEIGHT_MAX}")
        luma, weight = make_block(args.width, args.seed, args.pattern, args.weight)
        center = iterate_block(luma, weight, args.width, args.threshold, args.step, args.bypass)
    except ValueError as error:
        parser.error(str(error))

    print(f"// width {args.width} seed {args.seed} pattern {args.pattern} "
          f"threshold {args.threshold} step {args.step} bypass {int(args.bypass)}")
    print(f"// input beats ({beats_per_block(args.width)})")
    print("\n".join(hex_lines(block_to_beats(luma, weight, args.width), IN_BEAT_DIGITS)))
    if args.words:
        print(f"// bank words ({bank_words(args.width)})")
        print("\n".join(hex_lines(block_to_words(luma, weight, args.width), WORD_DIGITS)))
    print(f"// output beats ({out_beats_per_block(args.width)})")
    print("\n".join(hex_lines(center_to_beats(center), OUT_BEAT_DIGITS)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
