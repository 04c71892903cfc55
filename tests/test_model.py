#!/usr/bin/env python3
# Hureaulite-DRE reference model tests

import random
import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))
sys.path.insert(0, str(Path(__file__).resolve().parent))
import dre_model as model
import gen_cases

GROUND = 100
BRIGHT = 200
ROW, COL = 16, 20


# helpers

def flat_block(width, level=GROUND, weight=15):
    luma = [[level] * width for _ in range(model.BLOCK_HEIGHT)]
    weights = [[weight] * width for _ in range(model.BLOCK_HEIGHT)]
    return luma, weights


def loaded(luma):
    return [[4 * v for v in row] for row in luma]


def crop(luma, width):
    return [row[model.HALO:width - model.HALO] for row in luma[model.HALO:model.BLOCK_HEIGHT - model.HALO]]


def expect_raises(error, function, *args):
    try:
        function(*args)
    except error:
        return
    raise AssertionError(f"{function.__name__}{args[:1]} did not raise {error.__name__}")


def expect_failure(check):
    try:
        check()
    except AssertionError:
        return
    raise AssertionError(f"{check.__name__} passed on a wrong model")


class Patch:
    def __init__(self, name, value):
        self.name = name
        self.value = value

    def __enter__(self):
        self.saved = getattr(model, self.name)
        setattr(model, self.name, self.value)

    def __exit__(self, *exc):
        setattr(model, self.name, self.saved)


def single_pixel(width, threshold, step_select, weight=15):
    luma, weights = flat_block(width, weight=weight)
    luma[ROW][COL] = BRIGHT
    u = loaded(luma)
    return model.iterate_once(u, weights, width, 1, threshold, step_select)


def changed_pixels(before, after):
    return {(r, c): after[r][c]
            for r in range(len(before)) for c in range(len(before[r]))
            if after[r][c] != before[r][c]}


# hand-computed first iteration

def test_single_pixel_first_iteration():
    # The bright pixel sees four clamped differences of 40 pointing down, so d = -160,
    # q = -160 * 45 * 15 = -108000, delta = (-108000 + 2048) >> 12 = floor(-25.87) = -26.
    # Each of its four neighbours sees one difference of +40, q = 27000, delta = floor(7.09) = 7.
    after = single_pixel(64, 40, 1)
    expected = {(ROW, COL): 774, (ROW, COL - 1): 407, (ROW, COL + 1): 407,
                (ROW - 1, COL): 407, (ROW + 1, COL): 407}
    assert changed_pixels(loaded(flat_block(64, GROUND)[0]), after) == expected


def test_single_pixel_each_step():
    # delta of the bright pixel = floor((-160 * s * 15 + 2048) / 4096)
    #   59: -139552 / 4096 = -34.07 -> -35, 45: -26, 29: -67552 / 4096 = -16.49 -> -17,
    #   13: -29152 / 4096 = -7.12 -> -8
    for step_select, delta in enumerate((-35, -26, -17, -8)):
        after = single_pixel(64, 40, step_select)
        assert after[ROW][COL] == 4 * BRIGHT + delta, (step_select, after[ROW][COL])


def test_single_pixel_wide_threshold():
    # T = 4095 leaves the differences of 400 unclamped: d = -1600, q = -1080000,
    # delta = floor(-1077952 / 4096) = floor(-263.17) = -264. The neighbours get d = 400,
    # q = 270000, delta = floor(272048 / 4096) = 66. A sequential update would give the
    # right neighbour only 22, because it would see the bright pixel already lowered.
    after = single_pixel(64, 4095, 1)
    assert after[ROW][COL] == 536
    for r, c in ((ROW, COL - 1), (ROW, COL + 1), (ROW - 1, COL), (ROW + 1, COL)):
        assert after[r][c] == 466, (r, c, after[r][c])


def test_edge_columns():
    # At columns 0 and BW-1 the difference past the edge is zero, so only three terms
    # remain: d = -120, q = -81000, delta = floor(-78952 / 4096) = floor(-19.27) = -20.
    for width in model.WIDTHS:
        luma, weights = flat_block(width)
        luma[ROW][0] = BRIGHT
        luma[ROW][width - 1] = BRIGHT
        after = model.iterate_once(loaded(luma), weights, width, 1, 40, 1)
        assert after[ROW][0] == 780, (width, after[ROW][0])
        assert after[ROW][width - 1] == 780, (width, after[ROW][width - 1])
        assert after[ROW][1] == 407 and after[ROW][width - 2] == 407


def test_rows_outside_iteration_untouched():
    luma, weights = flat_block(64)
    for k in range(1, model.ITERATIONS + 1):
        for r in (k - 1, model.BLOCK_HEIGHT - k):
            luma_k = [row[:] for row in luma]
            luma_k[r][COL] = BRIGHT
            u = loaded(luma_k)
            after = model.iterate_once(u, weights, 64, k, 40, 1)
            assert after[r] == u[r], (k, r)
            assert after[r - 1 if r >= k else r + 1][COL] == 407, (k, r)


def test_single_pixel_full_block():
    # Only the bright pixel has a weight, so its neighbours stay at 400 and every
    # iteration sees d = -160 again: 800 -> 774 -> 748 -> 722 -> 696, output (696 + 2) >> 2.
    luma, weights = flat_block(64, weight=0)
    luma[ROW][COL] = BRIGHT
    weights[ROW][COL] = 15
    center = model.iterate_block(luma, weights, 64, 40, 1, False)
    expected = crop(flat_block(64)[0], 64)
    expected[ROW - model.HALO][COL - model.HALO] = 174
    assert center == expected


# rounding and saturation

def test_round_half_up():
    cases = {-2048: 0, -2049: -1, -1: 0, 2047: 0, 2048: 1, -6144: -1, -5000: -1,
             -6145: -2, -26624: -6, -79872: -19, 79872: 20, 0: 0}
    for q, delta in cases.items():
        assert model.round_delta(q) == delta, (q, model.round_delta(q), delta)


def test_negative_tie_in_block():
    # T = 192, s = 13, w = 8 at the bright pixel: d = -768, q = -79872 = -19.5 * 4096,
    # which rounds up to -19. A dark pixel gives +19.5, which rounds up to +20.
    luma, weights = flat_block(64, weight=8)
    luma[ROW][COL] = BRIGHT
    luma[ROW][COL + 10] = 0
    after = model.iterate_once(loaded(luma), weights, 64, 1, 192, 3)
    assert after[ROW][COL] == 4 * BRIGHT - 19
    assert after[ROW][COL + 10] == 20


def test_saturation():
    # Neighbours within 0..4095 cannot push a pixel out of range, so the saturation is
    # driven through the pixel update with a divergence chosen directly.
    assert model.update_pixel(4095, 4 * 4095, 0, 15) == 4095
    assert model.update_pixel(4090, 400, 0, 15) == 4095
    assert model.update_pixel(4080, 40, 0, 15) == 4089
    assert model.update_pixel(0, -4 * 4095, 0, 15) == 0
    assert model.update_pixel(5, -400, 0, 15) == 0
    assert model.update_pixel(4095, 4 * 4095, 0, 0) == 4095


def test_output_rounding():
    cases = {0: 0, 1: 0, 2: 1, 5: 1, 6: 2, 4092: 1023, 4093: 1023, 4094: 1023, 4095: 1023}
    for u, value in cases.items():
        assert model.output_value(u) == value, (u, model.output_value(u))


def test_extremes_stay_in_range():
    for width in model.WIDTHS:
        luma, weights = model.make_block(width, 5, "extremes", 15)
        center = model.iterate_block(luma, weights, width, 4095, 0, False)
        assert all(0 <= v <= 1023 for row in center for v in row)
        assert center != crop(luma, width)


# identities

def test_bypass_returns_luma():
    for width in model.WIDTHS:
        luma, weights = model.make_block(width, 7, "random")
        center = model.iterate_block(luma, weights, width, 4095, 0, True)
        assert center == crop(luma, width)
        assert model.iterate_block(luma, weights, width, 4095, 0, False) != crop(luma, width)


def test_weight_zero_keeps_texture():
    luma, weights = model.make_block(64, 8, "random", 0)
    assert model.iterate_block(luma, weights, 64, 4095, 0, False) == crop(luma, 64)


def test_threshold_zero_keeps_texture():
    luma, weights = model.make_block(64, 9, "random", 15)
    assert model.iterate_block(luma, weights, 64, 0, 0, False) == crop(luma, 64)


# shapes and packing

def test_shapes():
    for width, beats, out_beats, words in ((48, 384, 240, 192), (56, 448, 288, 224), (64, 512, 336, 256)):
        luma, weights = model.make_block(width, 1, "scene")
        center = model.iterate_block(luma, weights, width, 40, 0, False)
        assert len(center) == 24 and all(len(row) == width - 8 for row in center)
        assert len(model.block_to_beats(luma, weights, width)) == beats == model.beats_per_block(width)
        assert len(model.center_to_beats(center)) == out_beats == model.out_beats_per_block(width)
        assert len(model.block_to_words(luma, weights, width)) == words == model.bank_words(width)


def test_width_rejected():
    luma, weights = flat_block(64)
    luma60 = [row[:60] for row in luma]
    weights60 = [row[:60] for row in weights]
    expect_raises(ValueError, model.iterate_block, luma60, weights60, 60, 40, 0, False)
    expect_raises(ValueError, model.block_to_beats, luma60, weights60, 60)
    expect_raises(ValueError, model.iterate_block, luma, weights, 64, 4096, 0, False)
    expect_raises(ValueError, model.iterate_block, luma, weights, 64, 40, 4, False)
    expect_raises(ValueError, model.iterate_block, luma, weights, 56, 40, 0, False)


def test_beat_layout():
    luma, weights = flat_block(64, 0, 0)
    luma[0][0:4] = [0x3FF, 0x001, 0x155, 0x2AA]
    weights[0][0:4] = [0x1, 0xF, 0x8, 0x0]
    beat = model.block_to_beats(luma, weights, 64)[0]
    assert beat == (0x2AA << 42) | (0x8 << 38) | (0x155 << 28) | (0xF << 24) | (0x001 << 14) | (0x1 << 10) | 0x3FF
    assert model.center_to_beats([[0x3FF, 0x001, 0x155, 0x2AA]]) == [(0x2AA << 30) | (0x155 << 20) | (0x001 << 10) | 0x3FF]


def test_words_from_beat_pairs():
    # word k is beat 2k (pixels 0..3) and beat 2k+1 (pixels 4..7), luma scaled by 4
    for width in model.WIDTHS:
        luma, weights = model.make_block(width, 2, "random")
        beats = model.block_to_beats(luma, weights, width)
        words = model.block_to_words(luma, weights, width)
        for k, word in enumerate(words):
            pixels = []
            for beat in beats[2 * k:2 * k + 2]:
                for i in range(4):
                    pixel = (beat >> (14 * i)) & 0x3FFF
                    pixels.append(((pixel >> 10) << 12) | ((pixel & 0x3FF) << 2))
            assert word == sum(p << (16 * i) for i, p in enumerate(pixels)), (width, k)
        r, c = 5, width - 3
        address = r * (width // 8) + c // 8
        assert (words[address] >> (16 * (c % 8))) & 0xFFFF == (weights[r][c] << 12) | (4 * luma[r][c])
        assert model.beats_to_block(beats, width) == (luma, weights)


# case files

def test_case_files_current():
    for width in model.WIDTHS:
        files, totals = gen_cases.case_files(width)
        folder = gen_cases.CASES_DIR / f"w{width}"
        assert folder.is_dir(), f"{folder} is missing, run tests/gen_cases.py"
        assert sorted(p.name for p in folder.iterdir()) == sorted(files), f"{folder} differs"
        for name, text in files.items():
            assert (folder / name).read_text() == text, f"{folder / name} is stale"
        assert totals["tie_negative"] > 0 and totals["tie_positive"] > 0


def test_case_files_readable():
    folder = gen_cases.CASES_DIR / "w64"
    index = (folder / "index.txt").read_text().splitlines()
    assert index[0].startswith("// generated by")
    for line in index[1:]:
        name, width, threshold, step, bypass = line.split()
        lines = (folder / f"{name}.in.hex").read_text().splitlines()
        beats = [int(v, 16) for v in lines[1:]]
        luma, weights = model.beats_to_block(beats, int(width))
        center = model.iterate_block(luma, weights, int(width), int(threshold), int(step), bypass == "1")
        lines = (folder / f"{name}.out.hex").read_text().splitlines()
        assert [int(v, 16) for v in lines[1:]] == model.center_to_beats(center), name


# wrong models must fail

def test_rejects_truncating_round():
    with Patch("round_delta", lambda q: int((q + 2048) / 4096)):
        expect_failure(test_round_half_up)
        expect_failure(test_single_pixel_first_iteration)


def test_rejects_half_away_round():
    with Patch("round_delta", lambda q: -((-q + 2048) >> 12) if q < 0 else (q + 2048) >> 12):
        expect_failure(test_negative_tie_in_block)
        expect_failure(test_case_files_readable)


def test_rejects_wrong_step():
    with Patch("STEP_CONSTANTS", (59, 45, 13, 29)):
        expect_failure(test_single_pixel_each_step)
        expect_failure(test_case_files_current)


def test_rejects_missing_saturation():
    with Patch("clamp", lambda value, low, high: value if low == 0 else min(max(value, low), high)):
        expect_failure(test_saturation)


def test_rejects_sequential_update():
    def sequential(u, weight, width, k, threshold, step_select, stats=None):
        u = [list(row) for row in u]
        for r in range(k, model.BLOCK_HEIGHT - k):
            for c in range(width):
                right = u[r][c + 1] - u[r][c] if c < width - 1 else 0
                left = u[r][c] - u[r][c - 1] if c > 0 else 0
                down = u[r + 1][c] - u[r][c]
                up = u[r][c] - u[r - 1][c]
                d = sum(max(-threshold, min(threshold, v)) * sign
                        for v, sign in ((right, 1), (left, -1), (down, 1), (up, -1)))
                u[r][c] = model.update_pixel(u[r][c], d, step_select, weight[r][c])
        return u

    with Patch("iterate_once", sequential):
        expect_failure(test_single_pixel_first_iteration)
        expect_failure(test_single_pixel_wide_threshold)


# runner for machines without pytest

def main():
    tests = [(name, value) for name, value in globals().items()
             if name.startswith("test_") and callable(value)]
    failures = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failures += 1
            print(f"FAIL {name}")
            traceback.print_exc()
        else:
            print(f"pass {name}")
    print(f"{len(tests) - failures} of {len(tests)} passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
