import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hif_model as model

RNG_SEED = 20240611


def error_bound(size, input_norm, coefficient):
    """L2 bound of the lane error against the exact DFT.

    A rounded product is off by at most sqrt(2)/2 and a quantized twiddle by
    at most sqrt(2)/2 * 2^-14. An error made before a remaining transform of
    M points grows by sqrt(M) in L2, and the data entering a twiddle multiply
    with M points left has norm sqrt(N/M) * |x|.
    """
    rounding = math.sqrt(2) / 2
    twiddle_error = rounding / 16384
    bound = 0.0
    for remaining in (64, 16, 4):
        bound += math.sqrt(size) * input_norm * twiddle_error
        bound += math.sqrt(size * remaining) * rounding
    if coefficient:
        bound += size * rounding
    return 1.001 * bound


def reference_transform(re, im, inverse, coef=None):
    x = re.astype(float) + 1j * im.astype(float)
    if coef is not None:
        x = x * (coef[0] + 1j * coef[1]) / 16384
    if inverse:
        return np.fft.ifft(x) * x.size, x
    return np.fft.fft(x), x


# transform against numpy

def test_transform_matches_float_fft():
    rng = np.random.default_rng(RNG_SEED)
    for size in (256, 128):
        for inverse in (False, True):
            for with_coef in (False, True):
                for _ in range(3):
                    re = rng.integers(-32768, 32768, size)
                    im = rng.integers(-32768, 32768, size)
                    coef = None
                    if with_coef:
                        coef = (rng.integers(-16384, 16385, size), rng.integers(-16384, 16385, size))
                    result = model.lane_transform(re, im, size, inverse,
                                                  *(coef if coef else (None, None)))
                    exact, x = reference_transform(re, im, inverse, coef)
                    order = result["bins"]
                    error = (result["value_re"] + 1j * result["value_im"])[order] - exact
                    bound = error_bound(size, np.linalg.norm(x), with_coef)
                    assert np.linalg.norm(error) <= bound, (size, inverse, with_coef)
                    assert np.abs(error).max() <= bound


def test_lane_output_stage_is_unshifted_value_rounded():
    rng = np.random.default_rng(RNG_SEED + 1)
    re = rng.integers(-32768, 32768, 256)
    im = rng.integers(-32768, 32768, 256)
    result = model.lane_transform(re, im, 256, False, shift=9)
    value_re, value_im = result["value_re"], result["value_im"]
    assert np.array_equal(result["out_re"], np.clip((value_re + 256) >> 9, -32768, 32767))
    assert np.array_equal(result["out_im"], np.clip((value_im + 256) >> 9, -32768, 32767))
    assert result["peak"] == int(np.maximum(np.abs(value_re), np.abs(value_im)).max())


def test_constant_input_gives_exact_bin_zero():
    for size in (256, 128):
        result = model.lane_transform(np.full(size, 1000), np.full(size, -7), size, False)
        assert result["value_re"][0] == 1000 * size and result["value_im"][0] == -7 * size
        assert not result["value_re"][1:].any() and not result["value_im"][1:].any()
        assert result["sat_events"] == 1 and result["peak"] == 1000 * size


def test_bins_are_bit_reversed():
    assert list(model.lane_transform(np.zeros(256), np.zeros(256), 256, False)["bins"][:4]) == [0, 128, 64, 192]
    size = 128
    tone = np.round(8000 * np.cos(2 * np.pi * 5 * np.arange(size) / size)).astype(np.int64)
    result = model.lane_transform(tone, np.zeros(size, dtype=np.int64), size, False)
    strongest = np.argsort(np.abs(result["out_re"]))[-2:]
    assert sorted(result["bins"][strongest]) == [5, 123]


def test_twiddle_quantization():
    assert model.twiddle(0, 256) == (16384, 0)
    assert model.twiddle(64, 256) == (0, -16384)
    assert model.twiddle(32, 256) == (11585, -11585)
    assert model.twiddle(128, 256) == (-16384, 0)


# output stage

def test_output_stage_rounds_and_saturates():
    re = np.array([3, -3, 5, -5, 70000, -70000, 65535, -65536])
    im = np.zeros_like(re)
    out_re, _, saturated, magnitude = model.output_stage(re, im, 1)
    assert list(out_re) == [2, -1, 3, -2, 32767, -32768, 32767, -32768]
    assert list(saturated) == [False] * 4 + [True, True, True, False]
    assert list(magnitude) == list(np.abs(re))
    out_re, _, saturated, _ = model.output_stage(re, re, 0)
    assert int(saturated.sum()) == 4


# crop and recentering

def test_carrier_lands_in_column_zero():
    for cx, cy in ((40, 200), (100, 150), (0, 255), (63, 64), (191, 192), (128, 128)):
        scene = (8000, 6000, cx, cy, 0, 0, 0, 0, 0, 0, 1)
        pixels = model.generate_frame(scene)
        re, im, _, sat1 = model.pass1(pixels, cx, 8)
        re, im, _, sat2 = model.pass2(re, im, cy, 8)
        assert sat1 == 0 and sat2 == 0
        power = re * re + im * im
        dc_x = (0 - cx) % 128 if (0 - cx + 64) % 256 < 128 else None
        dc_y = (0 - cy) % 128 if (0 - cy + 64) % 256 < 128 else None
        if dc_x is not None and dc_y is not None:
            power[dc_y, dc_x] = 0
        assert np.unravel_index(np.argmax(power), power.shape) == (0, 0), (cx, cy)


def test_crop_window_positions():
    for carrier in (0, 63, 64, 191, 192, 255):
        bins, positions = model.crop_window(carrier)
        assert sorted(positions) == list(range(128))
        assert bins[positions == 0][0] == carrier
        assert set(bins) == {(carrier + f) % 256 for f in range(-64, 64)}


# block floating point

def run_frames(scene, frames, shifts, out_exponent=14, cx=40, cy=200, coef=None):
    engine = model.Engine()
    coef = coef or model.load_tables()[0]
    engine.configure(model.Settings(cx, cy, frames, shifts, out_exponent, coef))
    pixels = model.generate_frame(scene)
    return [engine.frame(pixels)[0] for _ in range(frames)]


SCENE_A = (60, 180, 40, 200, 0, 60, 37, 205, 64, 63, 1)
SCENE_LOUD = (8000, 7800, 40, 200, 0, 400, 43, 203, 17, 255, 99)
SCENE_ROW = (-125644, 65535, 0, 222, 58, 65535, 0, 223, 237, 0, 1)


def test_still_scene_settles():
    results = run_frames(SCENE_A, 4, [0, 0, 0, 0])
    assert results[0].sat_events > 0
    assert [r.sat_events for r in results[1:]] == [0, 0, 0]

    # a pass 1 clip hides the growth of pass 2, which then takes its worst-case growth for a frame
    results = run_frames(SCENE_LOUD, 5, [0, 0, 0, 0])
    assert results[0].sat_events > 0
    assert [r.sat_events for r in results[1:]] == [0, 0, 0, 0]
    assert results[2].exponents == results[4].exponents


def test_raise_rule_after_clipped_pass():
    assert model.next_shifts([4, 12, 19, 26], [1388032, 32767, 8744, 80]) == [7, 0, 5, 0]
    results = run_frames(SCENE_ROW, 3, [4, 8, 7, 7], coef=model.load_tables()[1])
    assert results[0].sat_events > 0
    assert results[0].next_shifts[1] == model.WORST_GROWTH_BITS[1]
    assert results[1].sat_events == 0


def test_next_shifts_stay_in_range():
    rng = np.random.default_rng(RNG_SEED + 2)
    for _ in range(2000):
        shifts = list(rng.integers(0, 32, 4))
        peaks = [int(p) for p in rng.integers(0, 1 << 27, 4) * rng.integers(0, 2, 4)]
        result = model.next_shifts(model.cumulative(shifts), peaks)
        assert all(0 <= s <= 31 for s in result)


def test_zero_peaks_keep_exponents():
    assert model.next_shifts([8, 16, 23, 30], [0, 0, 0, 0]) == [8, 8, 7, 7]
    assert model.next_shifts([31, 62, 93, 124], [0, 0, 0, 1]) == [31, 31, 31, 0]


# detection and accumulation

def test_detection_scaling():
    re = np.array([[-32768, 3, 0, 100]])
    im = np.array([[-32768, 4, 0, 0]])
    scaled, clipped = model.detect(re, im, 20, 4)
    assert list(scaled[0]) == [model.SUM_MAX, model.SUM_MAX, 0, model.SUM_MAX]
    assert list(clipped[0]) == [True, True, False, True]
    scaled, clipped = model.detect(re, im, 4, 5)
    assert list(scaled[0]) == [1 << 29, 6, 0, 2500] and not clipped.any()
    scaled, _ = model.detect(re, im, 1, 1)
    assert list(scaled[0]) == [1 << 31, 25, 0, 10000]


def test_accumulation_saturates():
    first, clipped = model.accumulate(None, np.array([model.SUM_MAX - 5]), True)
    assert not clipped.any()
    total, clipped = model.accumulate(first, np.array([6]), False)
    assert total[0] == model.SUM_MAX and clipped[0]


# test frames

def test_frame_generator():
    assert model.COS256[0] == 32767 and model.COS256[64] == 0 and model.COS256[128] == -32767
    assert model.xorshift_noise(1)[0, 0] == 270369
    pixels = model.generate_frame(SCENE_ROW)
    assert list(np.nonzero(pixels.any(axis=1))[0]) == [77]
    assert pixels.max() == 5422


def test_coefficient_table_entries_differ():
    table = model.load_tables()[0]
    entries = set(zip(table["cx_re"], table["cx_im"])) | set(zip(table["cy_re"], table["cy_im"]))
    assert len(entries) == 256


# generated files

def test_case_files_are_current():
    tables = model.load_tables()
    scenes = model.read_scenes(os.path.join(model.CASES, "scenes.txt"))
    for name in model.case_files():
        if name == "count256.txt":
            continue
        lines, _ = model.run_case(os.path.join(model.CASES, name), scenes, tables)
        expect = os.path.join(model.CASES, name[:-4] + ".expect")
        assert lines == model.read_lines(expect), name


def main():
    failed = 0
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    for name, function in tests:
        try:
            function()
            print("pass  %s" % name)
        except Exception as error:
            failed += 1
            print("FAIL  %s: %r" % (name, error))
    print("%d of %d passed" % (len(tests) - failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
