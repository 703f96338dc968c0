#!/usr/bin/env python3

import math
import os
import sys

import numpy as np

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPO, "tests", "cases")

ROWS = 256
WINDOW = 128
PIXEL_MAX = 16383
SUM_MAX = (1 << 32) - 1
FRACTION = 14
LANE_BITS = 28
HEADROOM_BITS = 14
SHIFT_MAX = 31
WORST_GROWTH_BITS = (10, 10, 9, 9)
QUARTER_EXPONENTS = (0, 2, 1, 3)


# integer helpers

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return np.clip(value, -32768, 32767)


def bitlen(value):
    return int(value).bit_length()


def bitrev(index, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (index & 1)
        index >>= 1
    return result


def bitrev_table(size):
    bits = size.bit_length() - 1
    return np.array([bitrev(t, bits) for t in range(size)], dtype=np.int64)


# test frames

def cos256_table():
    return np.array([math.floor(32767 * math.cos(2 * math.pi * k / 256) + 0.5)
                     for k in range(256)], dtype=np.int64)


COS256 = cos256_table()
_noise_cache = {}


def xorshift_noise(seed):
    if seed in _noise_cache:
        return _noise_cache[seed]
    if seed == 0:
        raise ValueError("xorshift seed must be nonzero")
    state = seed & 0xFFFFFFFF
    values = np.empty(ROWS * ROWS, dtype=np.int64)
    for index in range(ROWS * ROWS):
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        values[index] = state
    noise = values.reshape(ROWS, ROWS)
    _noise_cache[seed] = noise
    return noise


def generate_frame(scene):
    dc, a1, fx1, fy1, ph1, a2, fx2, fy2, ph2, mask, seed = scene
    row = np.arange(ROWS, dtype=np.int64)[:, None]
    col = np.arange(ROWS, dtype=np.int64)[None, :]
    fringe1 = (a1 * COS256[(fx1 * col + fy1 * row + ph1) % 256]) >> 15
    fringe2 = (a2 * COS256[(fx2 * col + fy2 * row + ph2) % 256]) >> 15
    noise = xorshift_noise(seed) & mask
    return np.clip(dc + fringe1 + fringe2 + noise, 0, PIXEL_MAX)


# twiddles

_twiddle_cache = {}


def twiddle(exponent, length):
    angle = 2 * math.pi * exponent / length
    return (math.floor(16384 * math.cos(angle) + 0.5),
            math.floor(-16384 * math.sin(angle) + 0.5))


def quarter_twiddles(length):
    """W_L^(n*e) for the four quarters of a radix-2^2 block, shape (4, L/4)."""
    key = ("r22", length)
    if key not in _twiddle_cache:
        quarter = length // 4
        w_re = np.empty((4, quarter), dtype=np.int64)
        w_im = np.empty((4, quarter), dtype=np.int64)
        for position, e in enumerate(QUARTER_EXPONENTS):
            for n in range(quarter):
                w_re[position, n], w_im[position, n] = twiddle(n * e, length)
        _twiddle_cache[key] = (w_re, w_im)
    return _twiddle_cache[key]


def half_twiddles(length):
    key = ("r2", length)
    if key not in _twiddle_cache:
        pairs = [twiddle(n, length) for n in range(length // 2)]
        _twiddle_cache[key] = (np.array([p[0] for p in pairs], dtype=np.int64),
                               np.array([p[1] for p in pairs], dtype=np.int64))
    return _twiddle_cache[key]


def complex_multiply(re, im, w_re, w_im):
    return (rnd(re * w_re - im * w_im, FRACTION),
            rnd(re * w_im + im * w_re, FRACTION))


# transform

class LaneRangeError(ArithmeticError):
    pass


def check_lane_range(*arrays):
    limit = 1 << (LANE_BITS - 1)
    for array in arrays:
        if array.size and (array.max() >= limit or array.min() < -limit):
            raise LaneRangeError("internal value outside %d-bit range" % LANE_BITS)


def radix22_step(re, im, length):
    """One radix-2^2 step on blocks of `length` along the last axis."""
    quarter = length // 4
    shape = re.shape
    re = re.reshape(shape[:-1] + (shape[-1] // length, 4, quarter))
    im = im.reshape(re.shape)

    a_re, b_re, c_re, d_re = (re[..., p, :] for p in range(4))
    a_im, b_im, c_im, d_im = (im[..., p, :] for p in range(4))

    s0_re, s0_im = a_re + c_re, a_im + c_im
    s1_re, s1_im = b_re + d_re, b_im + d_im
    d0_re, d0_im = a_re - c_re, a_im - c_im
    d1_re, d1_im = b_re - d_re, b_im - d_im

    y_re = np.stack([s0_re + s1_re, s0_re - s1_re, d0_re + d1_im, d0_re - d1_im], axis=-2)
    y_im = np.stack([s0_im + s1_im, s0_im - s1_im, d0_im - d1_re, d0_im + d1_re], axis=-2)
    check_lane_range(y_re, y_im)

    w_re, w_im = quarter_twiddles(length)
    y_re, y_im = complex_multiply(y_re, y_im, w_re, w_im)
    check_lane_range(y_re, y_im)
    return y_re.reshape(shape), y_im.reshape(shape)


def radix2_step(re, im):
    """Radix-2 step that opens a 128-point transform."""
    size = re.shape[-1]
    half = size // 2
    a_re, b_re = re[..., :half], re[..., half:]
    a_im, b_im = im[..., :half], im[..., half:]

    w_re, w_im = half_twiddles(size)
    low_re, low_im = a_re + b_re, a_im + b_im
    high_re, high_im = complex_multiply(a_re - b_re, a_im - b_im, w_re, w_im)
    check_lane_range(low_re, low_im, high_re, high_im)
    return (np.concatenate([low_re, high_re], axis=-1),
            np.concatenate([low_im, high_im], axis=-1))


def dif_transform(re, im):
    """Forward DIF transform along the last axis, outputs in time order."""
    size = re.shape[-1]
    if size == 128:
        re, im = radix2_step(re, im)
        length = 64
    elif size == 256:
        length = 256
    else:
        raise ValueError("transform size must be 128 or 256")
    while length >= 4:
        re, im = radix22_step(re, im, length)
        length //= 4
    return re, im


def output_stage(re, im, shift):
    shifted_re = rnd(re, shift)
    shifted_im = rnd(im, shift)
    out_re = sat16(shifted_re)
    out_im = sat16(shifted_im)
    saturated = (out_re != shifted_re) | (out_im != shifted_im)
    magnitude = np.maximum(np.abs(re), np.abs(im))
    return out_re, out_im, saturated, magnitude


def lane_transform(samples_re, samples_im, size, inverse, coef_re=None, coef_im=None, shift=0):
    """One lane transform, or a batch of them along the leading axes.

    Returns outputs in time order with their bin indices, the number of
    saturation events, the peak magnitude over all outputs and the values
    before the output stage.
    """
    re = np.asarray(samples_re, dtype=np.int64)
    im = np.asarray(samples_im, dtype=np.int64)
    if re.shape[-1] != size or im.shape != re.shape:
        raise ValueError("samples do not match the transform size")
    if not 0 <= shift <= SHIFT_MAX:
        raise ValueError("output shift out of range")

    if coef_re is not None:
        re, im = complex_multiply(re, im, np.asarray(coef_re, dtype=np.int64),
                                  np.asarray(coef_im, dtype=np.int64))
    if inverse:
        im = -im
    check_lane_range(re, im)

    re, im = dif_transform(re, im)
    if inverse:
        im = -im

    out_re, out_im, saturated, magnitude = output_stage(re, im, shift)
    return dict(out_re=out_re, out_im=out_im, bins=bitrev_table(size),
                sat_events=int(saturated.sum()), peak=int(magnitude.max()),
                saturated=saturated, magnitude=magnitude, value_re=re, value_im=im)


def to_bin_order(result):
    order = result["bins"]
    return result["out_re"][..., order], result["out_im"][..., order]


# crop and recentering

def crop_window(carrier):
    """Bins kept around the carrier and the TM position of each."""
    t = np.arange(WINDOW)
    bins = (carrier - 64 + t) % ROWS
    positions = (bins - carrier) % WINDOW
    return bins, positions


def crop(re, im, carrier):
    """Keep 128 bins around `carrier` along the last axis, carrier bin at 0."""
    bins, positions = crop_window(carrier)
    kept_re = np.empty(re.shape[:-1] + (WINDOW,), dtype=np.int64)
    kept_im = np.empty_like(kept_re)
    kept_re[..., positions] = re[..., bins]
    kept_im[..., positions] = im[..., bins]
    return kept_re, kept_im


# coefficient tables

def read_coef_table(path):
    words = [int(line, 16) for line in read_lines(path)]
    if len(words) != WINDOW:
        raise ValueError("%s: expected %d table words" % (path, WINDOW))

    def field(word, index):
        value = (word >> (16 * index)) & 0xFFFF
        return value - 0x10000 if value & 0x8000 else value

    table = {name: np.array([field(w, index) for w in words], dtype=np.int64)
             for index, name in enumerate(("cx_re", "cx_im", "cy_re", "cy_im"))}
    return table


def coef_word(cx_re, cx_im, cy_re, cy_im):
    word = 0
    for index, value in enumerate((cx_re, cx_im, cy_re, cy_im)):
        word |= (int(value) & 0xFFFF) << (16 * index)
    return word


def apodized_fresnel(frequency, width, curvature, tilt, offset):
    """Hann-like window times a quadratic phase, 14 fraction bits."""
    amplitude = 0.55 + 0.45 * math.cos(math.pi * frequency / (width + 8))
    phase = curvature * frequency * frequency + tilt * frequency + offset
    return (math.floor(16384 * amplitude * math.cos(phase) + 0.5),
            math.floor(16384 * amplitude * math.sin(phase) + 0.5))


def make_coef_tables():
    fresnel = []
    for k in range(WINDOW):
        frequency = k if k < 64 else k - WINDOW
        cx = apodized_fresnel(frequency, 64, 0.0021, 0.031, 0.2)
        cy = apodized_fresnel(frequency, 60, -0.0017, -0.047, -0.5)
        fresnel.append(coef_word(cx[0], cx[1], cy[0], cy[1]))
    identity = [coef_word(16384, 0, 16384, 0)] * WINDOW
    return {0: fresnel, 1: identity}


# passes of one frame

def run_pass(re, im, size, inverse, shift, coef=None):
    coef_re, coef_im = coef if coef is not None else (None, None)
    result = lane_transform(re, im, size, inverse, coef_re, coef_im, shift)
    out_re, out_im = to_bin_order(result)
    return out_re, out_im, result["peak"], result["sat_events"]


def pass1(pixels, cx, shift):
    """Rows r to bins kx, cropped. TM indexed [r, kx']."""
    re = np.asarray(pixels, dtype=np.int64) & 0x3FFF
    im = np.zeros_like(re)
    re, im, peak, sat = run_pass(re, im, 256, False, shift)
    tm_re, tm_im = crop(re, im, cx)
    return tm_re, tm_im, peak, sat


def pass2(tm_re, tm_im, cy, shift):
    """Columns kx' to bins ky, cropped. TM indexed [ky', kx']."""
    re, im, peak, sat = run_pass(tm_re.T, tm_im.T, 256, False, shift)
    tm_re, tm_im = crop(re, im, cy)
    return tm_re.T, tm_im.T, peak, sat


def pass3(tm_re, tm_im, coef, shift):
    """Columns kx' times Cy[ky'] to bins y. TM indexed [y, kx']."""
    re, im, peak, sat = run_pass(tm_re.T, tm_im.T, 128, True, shift,
                                 (coef["cy_re"], coef["cy_im"]))
    return re.T, im.T, peak, sat


def pass4(tm_re, tm_im, coef, shift):
    """Rows y times Cx[kx'] to bins x. Image samples indexed [y, x]."""
    return run_pass(tm_re, tm_im, 128, True, shift, (coef["cx_re"], coef["cx_im"]))


def process_frame(pixels, cx, cy, shifts, coef):
    """Four passes of one frame. Returns pass 4 samples, peaks and saturation events."""
    re, im, peak1, sat1 = pass1(pixels, cx, shifts[0])
    re, im, peak2, sat2 = pass2(re, im, cy, shifts[1])
    re, im, peak3, sat3 = pass3(re, im, coef, shifts[2])
    re, im, peak4, sat4 = pass4(re, im, coef, shifts[3])
    return re, im, [peak1, peak2, peak3, peak4], [sat1, sat2, sat3, sat4]


# block floating point

def cumulative(shifts):
    exponents = [0]
    for shift in shifts:
        exponents.append(exponents[-1] + shift)
    return exponents[1:]


def next_shifts(exponents, peaks, saturated=(False, False, False, False)):
    """Shifts of the next frame from this frame's exponents C_k, peaks P_k and clips."""
    previous_c = [0] + list(exponents[:-1])
    shifts = []
    previous_e = 0
    clipped_before = False
    for k in range(4):
        if clipped_before:
            # an earlier pass clipped, so this pass's peak understates its input: take the worst-case growth
            target = previous_e + WORST_GROWTH_BITS[k]
        elif peaks[k] == 0:
            target = exponents[k]
        else:
            need = bitlen(peaks[k]) - HEADROOM_BITS
            target = previous_c[k] + need
        target = max(target, previous_e)
        target = min(target, previous_e + SHIFT_MAX)
        shifts.append(target - previous_e)
        previous_e = target
        clipped_before = clipped_before or saturated[k]
    return shifts


# detection and accumulation

def detect(out_re, out_im, total_exponent, out_exponent):
    """Scaled intensity and per-pixel clip flags."""
    intensity = out_re * out_re + out_im * out_im
    d = 2 * (total_exponent - out_exponent)
    if d >= 32:
        # v is at most 2^31, so every nonzero v clips and the shift is never made in int64
        clipped = intensity > 0
        scaled = np.where(clipped, SUM_MAX, 0)
    elif d >= 0:
        clipped = intensity > (SUM_MAX >> d)
        scaled = np.minimum(intensity << d, SUM_MAX)
    else:
        clipped = np.zeros(intensity.shape, dtype=bool)
        scaled = intensity >> min(-d, 63)
    return scaled, clipped


def accumulate(sum_bank, scaled, first):
    if first:
        return scaled.copy(), np.zeros(scaled.shape, dtype=bool)
    total = sum_bank + scaled
    clipped = total > SUM_MAX
    return np.minimum(total, SUM_MAX), clipped


def row_hashes(image):
    hashes = []
    for row in image:
        h = 0
        for pixel in row:
            h = (31 * h + int(pixel)) & 0xFFFFFFFF
        hashes.append(h)
    return hashes


# engine

class Settings:
    def __init__(self, cx, cy, frames, shifts, out_exponent, coef):
        if not (0 <= cx <= 255 and 0 <= cy <= 255):
            raise ValueError("carrier offset out of range")
        if not 1 <= frames <= 256:
            raise ValueError("frames out of range")
        if len(shifts) != 4 or not all(0 <= s <= SHIFT_MAX for s in shifts):
            raise ValueError("shifts out of range")
        if not 0 <= out_exponent <= 63:
            raise ValueError("output exponent out of range")
        self.cx, self.cy, self.frames = cx, cy, frames
        self.shifts = list(shifts)
        self.out_exponent = out_exponent
        self.coef = coef


class FrameResult:
    def __init__(self, index, exponents, peaks, sat_events, acc_sat_events, next_shifts):
        self.index = index
        self.exponents = exponents
        self.peaks = peaks
        self.sat_events = sat_events
        self.acc_sat_events = acc_sat_events
        self.next_shifts = next_shifts

    def expect_line(self):
        fields = [self.index] + self.exponents + self.peaks + [self.sat_events, self.acc_sat_events]
        return "F " + " ".join(str(v) for v in fields)


class Engine:
    """Frame sequencing, block exponents and the sum banks."""

    def __init__(self):
        self.settings = None
        self.sum_settings = None
        self.frame_in_sum = 0
        self.frame_count = 0
        self.sum_count = 0
        self.shifts = None
        self.sum_bank = None
        self.double_clips = 0

    def configure(self, settings):
        self.settings = settings

    def frame(self, pixels):
        """Runs one frame. Returns its FrameResult and the image if it ended a sum."""
        first = self.frame_in_sum == 0
        if first:
            self.sum_settings = self.settings
            self.shifts = list(self.sum_settings.shifts)
        settings = self.sum_settings

        exponents = cumulative(self.shifts)
        out_re, out_im, peaks, pass_sat_events = process_frame(
            pixels, settings.cx, settings.cy, self.shifts, settings.coef)
        sat_events = sum(pass_sat_events)

        scaled, detect_clip = detect(out_re, out_im, exponents[3], settings.out_exponent)
        self.sum_bank, accumulate_clip = accumulate(self.sum_bank, scaled, first)
        acc_sat_events = int((detect_clip | accumulate_clip).sum())
        self.double_clips = int((detect_clip & accumulate_clip).sum())

        self.shifts = next_shifts(exponents, peaks, [n > 0 for n in pass_sat_events])
        result = FrameResult(self.frame_count, exponents, peaks, sat_events,
                             acc_sat_events, list(self.shifts))
        self.frame_count += 1
        self.frame_in_sum += 1

        image = None
        if self.frame_in_sum == settings.frames:
            image = self.sum_bank.copy()
            self.frame_in_sum = 0
            self.sum_count += 1
        return result, image


# case files

def read_lines(path):
    lines = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#") and not line.startswith("//"):
                lines.append(line)
    return lines


def read_scenes(path):
    scenes = {}
    for line in read_lines(path):
        fields = line.split()
        if len(fields) != 12:
            raise ValueError("%s: scene needs an identifier and eleven integers: %s" % (path, line))
        scenes[fields[0]] = tuple(int(v) for v in fields[1:])
    return scenes


def read_case(path):
    steps = []
    for line in read_lines(path):
        fields = line.split()
        if fields[0] == "set" and len(fields) == 10:
            cx, cy, frames, s1, s2, s3, s4, out_exponent, coef = (int(v) for v in fields[1:])
            steps.append(("set", (cx, cy, frames, [s1, s2, s3, s4], out_exponent, coef)))
        elif fields[0] == "frame" and len(fields) == 2:
            steps.append(("frame", fields[1]))
        else:
            raise ValueError("%s: bad line: %s" % (path, line))
    return steps


def run_case(path, scenes, tables):
    """Returns the expect lines and the images of the completed sums."""
    engine = Engine()
    lines = []
    images = []
    double_clips = 0
    for kind, value in read_case(path):
        if kind == "set":
            cx, cy, frames, shifts, out_exponent, coef = value
            if engine.frame_in_sum and engine.settings.coef is not tables[coef]:
                raise ValueError("%s: the coefficient table can change only between sums" % path)
            engine.configure(Settings(cx, cy, frames, shifts, out_exponent, tables[coef]))
            continue
        if engine.settings is None:
            raise ValueError("%s: frame before the first set line" % path)
        result, image = engine.frame(generate_frame(scenes[value]))
        lines.append(result.expect_line())
        double_clips += engine.double_clips
        if image is not None:
            lines.append("S %d" % (engine.sum_count - 1))
            for row, h in enumerate(row_hashes(image)):
                lines.append("R %d %08x" % (row, h))
            images.append(image)
    if engine.frame_in_sum != 0:
        raise ValueError("%s: the last sum is incomplete" % path)
    if double_clips:
        sys.stderr.write("%s: %d pixels clipped in both detection and accumulation, "
                         "counted once each\n" % (path, double_clips))
    return lines, images


# generated files

HEADER = "generated by python3 model/hif_model.py cases, do not edit"


def write_file(path, comment, lines):
    with open(path, "w") as handle:
        handle.write("%s %s\n" % (comment, HEADER))
        for line in lines:
            handle.write(line + "\n")


def write_tables():
    write_file(os.path.join(CASES, "cos256.hex"), "//",
               ["%04x" % (int(v) & 0xFFFF) for v in COS256])
    tables = make_coef_tables()
    for number, words in tables.items():
        write_file(os.path.join(CASES, "coef_%d.hex" % number), "//",
                   ["%016x" % w for w in words])


def load_tables():
    tables = {}
    for name in sorted(os.listdir(CASES)):
        if name.startswith("coef_") and name.endswith(".hex"):
            tables[int(name[5:-4])] = read_coef_table(os.path.join(CASES, name))
    return tables


def case_files():
    return sorted(name for name in os.listdir(CASES)
                  if name.endswith(".txt") and name != "scenes.txt")


def generate_cases():
    write_tables()
    tables = load_tables()
    scenes = read_scenes(os.path.join(CASES, "scenes.txt"))
    for name in case_files():
        case = name[:-4]
        lines, images = run_case(os.path.join(CASES, name), scenes, tables)
        write_file(os.path.join(CASES, case + ".expect"), "#", lines)
        if case == "basic":
            write_file(os.path.join(CASES, case + ".image"), "//",
                       ["%08x" % int(p) for p in images[0].ravel()])
        print("%-16s %d frames, %d sums" % (case, sum(l.startswith("F") for l in lines), len(images)))


def print_case(path):
    tables = load_tables()
    scenes = read_scenes(os.path.join(CASES, "scenes.txt"))
    lines, _ = run_case(path, scenes, tables)
    for line in lines:
        if not line.startswith("R"):
            print(line)


USAGE = """usage: hif_model.py cases          regenerate the generated files in tests/cases
       hif_model.py run CASE.txt   print the frame results of one case
"""


def main(argv):
    if len(argv) == 2 and argv[1] == "cases":
        generate_cases()
    elif len(argv) == 3 and argv[1] == "run":
        print_case(argv[2])
    else:
        sys.stderr.write(USAGE)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
