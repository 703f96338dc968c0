#!/usr/bin/env python3
"""Lane arithmetic of the specification, and the stimulus and expected
outputs of the lane testbench."""

import argparse
import math
import os
import random

QUARTER_EXPONENTS = (0, 2, 1, 3)


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def twiddle(length, exponent):
    angle = 2 * math.pi * exponent / length
    return (math.floor(16384 * math.cos(angle) + 0.5),
            math.floor(-16384 * math.sin(angle) + 0.5))


class Bounds:
    """Largest magnitude seen after each butterfly count, to check the
    narrowed widths of the lane."""

    def __init__(self):
        self.peak = [0] * 9

    def note(self, level, values):
        for re, im in values:
            self.peak[level] = max(self.peak[level], abs(re), abs(im))


class Lane:
    def __init__(self):
        self.bounds = Bounds()

    @staticmethod
    def multiply(value, factor):
        re, im = value
        w_re, w_im = factor
        return (rnd(re * w_re - im * w_im, 14), rnd(re * w_im + im * w_re, 14))

    def radix22(self, block, level):
        length = len(block)
        quarter = length // 4
        out = [None] * length
        for n in range(quarter):
            a, b, c, d = block[n], block[n + quarter], block[n + 2 * quarter], block[n + 3 * quarter]
            s0 = (a[0] + c[0], a[1] + c[1])
            s1 = (b[0] + d[0], b[1] + d[1])
            d0 = (a[0] - c[0], a[1] - c[1])
            d1 = (b[0] - d[0], b[1] - d[1])
            out[n] = (s0[0] + s1[0], s0[1] + s1[1])
            out[n + quarter] = (s0[0] - s1[0], s0[1] - s1[1])
            # d0 - j*d1 and d0 + j*d1
            out[n + 2 * quarter] = (d0[0] + d1[1], d0[1] - d1[0])
            out[n + 3 * quarter] = (d0[0] - d1[1], d0[1] + d1[0])
            self.bounds.note(level + 1, (s0, s1, d0, d1))
        self.bounds.note(level + 2, out)
        if length == 4:
            return out
        for q in range(4):
            for n in range(quarter):
                position = q * quarter + n
                out[position] = self.multiply(out[position], twiddle(length, n * QUARTER_EXPONENTS[q]))
        self.bounds.note(level + 2, out)
        result = []
        for q in range(4):
            result += self.radix22(out[q * quarter:(q + 1) * quarter], level + 2)
        return result

    def transform(self, samples, size):
        if size == 256:
            return self.radix22(samples, 0)
        first = []
        second = []
        for n in range(64):
            a, b = samples[n], samples[n + 64]
            first.append((a[0] + b[0], a[1] + b[1]))
            second.append(self.multiply((a[0] - b[0], a[1] - b[1]), twiddle(128, n)))
        self.bounds.note(2, first + second)
        return self.radix22(first, 2) + self.radix22(second, 2)

    def run(self, samples, coefs, size, inverse, coef_en, shift):
        """samples and coefs: lists of (re, im); returns outputs in time order
        as (bin, re, im, sat, mag)."""
        values = []
        for k in range(size):
            value = samples[k]
            if coef_en:
                value = self.multiply(value, coefs[k])
            if inverse:
                value = (value[0], -value[1])
            values.append(value)
        self.bounds.note(0, values)
        spectrum = self.transform(values, size)
        bits = size.bit_length() - 1
        outputs = []
        for t, (re, im) in enumerate(spectrum):
            if inverse:
                im = -im
            magnitude = max(abs(re), abs(im))
            out_re = rnd(re, shift)
            out_im = rnd(im, shift)
            sat = not (-32768 <= out_re <= 32767 and -32768 <= out_im <= 32767)
            out_re = min(max(out_re, -32768), 32767)
            out_im = min(max(out_im, -32768), 32767)
            index = int(format(t, "0%db" % bits)[::-1], 2)
            outputs.append((index, out_re, out_im, int(sat), magnitude))
        return outputs


def signed16(rng):
    return rng.randint(-32768, 32767)


def make_cases(rng):
    """Each case is one pass: (name, size, inverse, coef_en, shift, flush gap,
    transforms), a transform being a list of (re, im, coef_re, coef_im, gap)."""
    cases = []

    def transform(size, data, coef=None, gaps=None):
        rows = []
        for k in range(size):
            re, im = data(k)
            c_re, c_im = coef(k) if coef else (signed16(rng), signed16(rng))
            rows.append((re, im, c_re, c_im, gaps(k) if gaps else 0))
        return rows

    def pauses(k):
        return rng.choice((0, 0, 0, 1, 2, 5)) if k % 3 else 0

    pixels = lambda k: (rng.randint(0, 16383), 0)
    full = lambda k: (signed16(rng), signed16(rng))
    table = [(signed16(rng), signed16(rng)) for _ in range(128)]
    table[0] = (-32768, -32768)
    table[1] = (32767, -32768)
    table[2] = (16384, 0)

    cases.append(("forward256_real", 256, 0, 0, 8, 0,
                  [transform(256, pixels) for _ in range(3)]))
    cases.append(("forward256_complex", 256, 0, 0, 9, 0,
                  [transform(256, full) for _ in range(2)]))
    cases.append(("inverse128_coef", 128, 1, 1, 6, 0,
                  [transform(128, full, lambda k: table[k]) for _ in range(3)]))
    cases.append(("shift_saturation", 128, 1, 1, 2, 0,
                  [transform(128, full, lambda k: table[k]) for _ in range(2)]))
    cases.append(("back_to_back256", 256, 1, 0, 7, 0,
                  [transform(256, full) for _ in range(5)]))
    cases.append(("pauses256", 256, 0, 1, 10, 3,
                  [transform(256, full, gaps=pauses) for _ in range(3)]))
    cases.append(("pauses128", 128, 0, 0, 0, 2,
                  [transform(128, lambda k: (rng.randint(-300, 300), rng.randint(-300, 300)), gaps=pauses)
                   for _ in range(2)]))
    # largest growth: a constant input of 2^17 in im
    cases.append(("growth256", 256, 0, 1, 10, 0,
                  [transform(256, lambda k: (-32768, -32768), lambda k: (-32768, -32768))]))
    cases.append(("forward256_after128", 256, 0, 0, 31, 1,
                  [transform(256, full, gaps=pauses) for _ in range(2)]))
    cases.append(("forward256_shift0", 256, 0, 0, 0, 0,
                  [transform(256, lambda k: (rng.randint(-40, 40), rng.randint(-40, 40)))]))
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=".", help="folder for lane_stim.txt and lane_expect.txt")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    lane = Lane()
    cases = make_cases(rng)
    outputs = 0
    with open(os.path.join(args.out, "lane_stim.txt"), "w") as stim, \
            open(os.path.join(args.out, "lane_expect.txt"), "w") as expect:
        for number, (name, size, inverse, coef_en, shift, flush_gap, transforms) in enumerate(cases):
            stim.write("pass %s %d %d %d %d %d %d\n" % (name, int(size == 256), inverse, coef_en, shift,
                                                       len(transforms), flush_gap))
            for index, rows in enumerate(transforms):
                for row in rows:
                    stim.write("%d %d %d %d %d\n" % row)
                samples = [(row[0], row[1]) for row in rows]
                coefs = [(row[2], row[3]) for row in rows]
                results = lane.run(samples, coefs, size, inverse, coef_en, shift)
                for t, (bin_index, re, im, sat, mag) in enumerate(results):
                    expect.write("%d %d %d %d %d %d %d %d %d %d\n" % (
                        number, index, t, bin_index, re, im, sat, mag, int(t == 0), int(t == size - 1)))
                    outputs += 1
        stim.write("end\n")

    # widths carried by the lane after each butterfly count
    widths = [19, 20, 21, 22, 23, 24, 25, 26, 27]
    for level, peak in enumerate(lane.bounds.peak):
        if peak >= 1 << (widths[level] - 1):
            raise SystemExit("value %d after %d butterflies does not fit %d bits" % (peak, level, widths[level]))
    print("cases %d outputs %d peak bits %s" % (len(cases), outputs,
                                                [p.bit_length() for p in lane.bounds.peak]))


if __name__ == "__main__":
    main()
