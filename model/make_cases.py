#!/usr/bin/env python3
# ============================================================================
# make_cases.py
# Writes the replay cases of tests/cases from fixed seeds
# ============================================================================

import argparse
import os
import random
import sys

from dwc_model import (BASE, CHANNELS, TAPS, W256, Beat, Config, beats_text, config_text,
                       expected_outputs, frames_from_stream, round_shift)

CASES_DIRECTORY = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                "..", "tests", "cases"))
CASE_SUFFIXES = (".cfg.hex", ".in.hex", ".out.hex", ".txt")

# ============================================================================
# Stream and configuration builders
# ============================================================================


def random_config(rng, stride, dilation, width, height, zero_point=None, variant=BASE):
    weights = [[rng.randint(-128, 127) for _ in range(TAPS)] for _ in range(CHANNELS)]
    biases = [rng.randint(-(1 << 13), (1 << 13) - 1) for _ in range(CHANNELS - 1)]
    biases.append(rng.randint(-(1 << 23), (1 << 23) - 1))
    multipliers = [rng.randint(1, 0xFFFF) for _ in range(CHANNELS)]

    # Shift each channel so that a typical sum lands near 40 codes, to
    # keep most random results away from saturation.
    shifts = []
    for bias, multiplier in zip(biases, multipliers):
        typical = (16384 + abs(bias)) * multiplier // 40
        shifts.append(min(63, typical.bit_length() - 1 + rng.randint(-1, 1)))
    if zero_point is None:
        zero_point = rng.randint(-64, 63)
    return Config(weights, biases, multipliers, shifts, zero_point,
                  stride, dilation, width, height, variant=variant)


def run(rng, count, first=False, last=True):
    beats = [Beat(rng.getrandbits(64)) for _ in range(count)]
    if first:
        beats[0] = Beat(beats[0].data, tuser=True)
    if last:
        beats[-1] = Beat(beats[-1].data, tuser=beats[-1].tuser, tlast=True)
    return beats


def frame(rng, config):
    beats = []
    for y in range(config.height):
        beats += run(rng, config.width, first=y == 0)
    return beats


def frames(rng, config, count):
    beats = []
    for _ in range(count):
        beats += frame(rng, config)
    return beats


# ============================================================================
# Cases
# ============================================================================


def random_case(stride, dilation, width, height, count, zero_point=None, bounds=None,
                variant=BASE):
    def build(rng):
        config = random_config(rng, stride, dilation, width, height, zero_point, variant)
        if bounds is not None:
            config.act_min, config.act_max = bounds
            config.validate()
        return config, frames(rng, config, count)
    return build


def short_row(rng):
    config = random_config(rng, 1, 1, 6, 3)
    beats = run(rng, 6, first=True) + run(rng, 3) + run(rng, 1)
    return config, beats + frame(rng, config)


def long_row(rng):
    config = random_config(rng, 1, 2, 6, 3)
    beats = run(rng, 8, first=True) + run(rng, 7) + run(rng, 9)
    return config, beats + frame(rng, config)


def short_frame(rng):
    config = random_config(rng, 1, 2, 6, 3)
    beats = run(rng, 6, first=True) + run(rng, 3, last=False)
    beats += run(rng, 6, first=True) + run(rng, 6)
    return config, beats + frame(rng, config)


def stray_beat(rng):
    config = random_config(rng, 1, 1, 6, 3)
    beats = run(rng, 1, last=False) + run(rng, 1)
    beats += frame(rng, config)
    beats += run(rng, 2) + run(rng, 1, last=False)
    beats += frame(rng, config)
    return config, beats + run(rng, 1)


def priorities(rng):
    config = random_config(rng, 1, 1, 6, 3)

    # long first row cut by tuser with rows missing
    beats = run(rng, 7, first=True, last=False)

    # long last row, extra beats up to tlast, then a stray beat
    beats += run(rng, 6, first=True) + run(rng, 6) + run(rng, 9)
    beats += run(rng, 1)

    # long last row still dropping when tuser arrives
    beats += run(rng, 6, first=True) + run(rng, 6) + run(rng, 7, last=False)

    # open frame cut by a beat with tuser and tlast
    beats += run(rng, 6, first=True) + run(rng, 2, last=False)
    beats += run(rng, 1, first=True) + run(rng, 6) + run(rng, 6)
    return config, beats


def requantizer_corners(rng):
    weights = [[-128] * TAPS, [-128] * TAPS, [127] * TAPS, [-128] * TAPS,
               [0] * TAPS, [0] * TAPS, [0] * TAPS, [0] * TAPS]
    biases = [8388607, 8388607, -8388608, 8388607, 100, -5, 3 << 19, -8388608]
    multipliers = [65535, 65535, 65535, 65535, 2, 1, 1, 65535]
    shifts = [40, 41, 40, 63, 0, 1, 20, 16]
    config = Config(weights, biases, multipliers, shifts, 0, 1, 1, 3, 3)

    corner = Beat(0x8080808080808080)
    beats = []
    for y in range(3):
        for x in range(3):
            beats.append(Beat(corner.data, tuser=x == 0 and y == 0, tlast=x == 2))
    return config, beats + frame(rng, config)


# Lane k of four computes channels k and k + 4, so channel c takes shift
# 1 + (2i + c mod 4 + c div 4) mod 40 in rounding case i, and every lane
# meets every shift from 1 to 40 once over the twenty cases.
ROUNDING_CASES = 20
ROUNDING_SHIFTS = 40
ROUNDING_LANES = 4
ROUNDING_HITS = 3
ROUNDING_BOTH_SIGNS = 29

# Typical size of a window's sum of nine random pixels, each times a weight
# of 1, which is three times the pixels' standard deviation of 74
WINDOW_SPREAD = 222


def rounding_shift(case_index, channel):
    lane = channel % ROUNDING_LANES
    half = channel // ROUNDING_LANES
    return 1 + (2 * case_index + lane + half) % ROUNDING_SHIFTS


def rounding_channel(rng, shift):
    """Multiplier, bias and weights that leave most results unsaturated at
    this shift, with the rounding bit set in many of them."""
    top_bias = (1 << 23) - 1
    largest_products = 9 * 128 * 128

    # Small shifts take a multiplier just below 2^S and sums near the pixel
    # range, so that the result is about the sum and every carry of the
    # product tree shows in it
    if shift <= 16:
        multiplier = rng.randint(1 << (shift - 1), (1 << shift) - 1)
        weights = [0] * TAPS
        weights[4] = rng.choice((-1, 1))
        return multiplier, rng.randint(-20, 20), weights

    # A result of 1 at shift 40 needs a product of 2^39, which only the
    # largest multiplier and bias reach
    if shift == ROUNDING_SHIFTS:
        return 0xFFFF, top_bias, [127] * TAPS

    # Mid shifts scale the weights so that a typical result is about 40
    # codes, which spreads the scaled sums over many rounding steps. The
    # multiplier is large enough that the bias of the large shifts below
    # leaves room for the products.
    lowest = max(1 << 15, -(-3 << shift) // (4 * (top_bias - largest_products)))
    multiplier = rng.randint(lowest, 0xFFFF)
    spread = 40 * (1 << shift) // multiplier
    if spread < 128 * WINDOW_SPREAD:
        amplitude = min(127, max(1, spread // WINDOW_SPREAD))
        weights = [rng.randint(-amplitude, amplitude) for _ in range(TAPS)]
        return multiplier, rng.randint(-spread // 4, spread // 4), weights

    # Large shifts cannot spread the results, so the bias puts the scaled
    # sum three quarters of a step above zero, where the rounding bit of a
    # positive sum decides the result
    weights = [rng.randint(-128, 127) for _ in range(TAPS)]
    return multiplier, (3 << shift) // (4 * multiplier), weights


def scaled_sums(config, beats):
    """Sum times multiplier of every output and channel of one frame."""
    frames, _ = frames_from_stream(beats, config)
    pixels = frames[0].pixels
    products = []
    for y in range(config.height):
        for x in range(config.width):
            window = [(i, j, pixels[y + i - 1][x + j - 1]) for i in range(3) for j in range(3)
                      if 0 <= y + i - 1 < config.height and 0 <= x + j - 1 < config.width]
            for channel in range(CHANNELS):
                total = config.biases[channel]
                for i, j, pixel in window:
                    total += config.weights[channel][3 * i + j] * pixel[channel]
                products.append((channel, total * config.multipliers[channel]))
    return products


def rounding_counts(config, beats):
    """Unsaturated results of each channel that a set rounding bit decides,
    of positive and of negative sums."""
    positive = [0] * CHANNELS
    negative = [0] * CHANNELS
    for channel, product in scaled_sums(config, beats):
        shift = config.shifts[channel]
        if abs(round_shift(product, shift)) > 127:
            continue
        if product >= 0 and product >> (shift - 1) & 1:
            positive[channel] += 1
        elif product < 0 and -product >> (shift - 1) & 1:
            negative[channel] += 1
    return positive, negative


def rounding_case(case_index):
    def build(rng):
        # Draw again until every channel has a few results in which its
        # rounding bit decides, of both signs where the shift allows them
        while True:
            weights, biases, multipliers, shifts = [], [], [], []
            for channel in range(CHANNELS):
                shift = rounding_shift(case_index, channel)
                multiplier, bias, taps = rounding_channel(rng, shift)
                weights.append(taps)
                biases.append(bias)
                multipliers.append(multiplier)
                shifts.append(shift)
            config = Config(weights, biases, multipliers, shifts, 0, 1, 1, 5, 4)
            beats = frame(rng, config)
            positive, negative = rounding_counts(config, beats)
            if all(positive[channel] >= ROUNDING_HITS
                   and (shifts[channel] > ROUNDING_BOTH_SIGNS or negative[channel] >= ROUNDING_HITS)
                   for channel in range(CHANNELS)):
                return config, beats
    return build


def rounding_cases():
    cases = []
    for case_index in range(ROUNDING_CASES):
        lane_shifts = ", ".join(
            f"{rounding_shift(case_index, lane)} and {rounding_shift(case_index, lane + ROUNDING_LANES)}"
            for lane in range(ROUNDING_LANES))
        cases.append((f"rq_round_{case_index + 1:02d}", 121 + case_index, rounding_case(case_index),
                      f"Rounding at every shift, part {case_index + 1} of {ROUNDING_CASES}: lanes 0 to 3 "
                      f"take shifts {lane_shifts} (channels k and k+4), width 5, four rows."))
    return cases


CASES = [
    ("s1_d1", 101, random_case(1, 1, 17, 6, 2),
     "Stride 1 and dilation 1 at width 17, two frames of six rows with random "
     "coefficients and pixels."),
    ("s1_d2", 102, random_case(1, 2, 17, 6, 2),
     "Stride 1 and dilation 2 at width 17, two frames of six rows with random "
     "coefficients and pixels."),
    ("s2_d1", 103, random_case(2, 1, 17, 7, 2),
     "Stride 2 and dilation 1 at width 17, two frames of seven rows with random "
     "coefficients and pixels."),
    ("s2_d2", 104, random_case(2, 2, 17, 7, 2),
     "Stride 2 and dilation 2 at width 17, two frames of seven rows with random "
     "coefficients and pixels."),
    ("w5_d2", 105, random_case(1, 2, 5, 5, 2),
     "Width 5 at stride 1 and dilation 2, two frames of five rows."),
    ("w512_s1_d2", 106, random_case(1, 2, 512, 3, 1),
     "Full width of 512 at stride 1 and dilation 2, one frame of three rows."),
    ("w511_s2_d1", 107, random_case(2, 1, 511, 5, 1),
     "Width 511 at stride 2 and dilation 1, one frame of five rows."),
    ("w1_d2", 108, random_case(1, 2, 1, 6, 2),
     "Width 1 at stride 1 and dilation 2, two frames of six rows."),
    ("w2_s2_d2", 109, random_case(2, 2, 2, 5, 2),
     "Width 2 at stride 2 and dilation 2, two frames of five rows."),
    ("h1_d2", 110, random_case(1, 2, 9, 1, 3),
     "Frames of one row at width 9 and dilation 2, three frames back to back."),
    ("frames_d2", 111, random_case(1, 2, 12, 4, 4),
     "Four frames of four rows at width 12 and dilation 2, back to back."),
    ("err_short_row", 112, short_row,
     "Short rows ended by tlast at column 2 and at column 0, then a normal frame."),
    ("err_long_row", 113, long_row,
     "Long rows of 8, 7 and 9 beats at width 6 including the last row, then a "
     "normal frame."),
    ("err_short_frame", 114, short_frame,
     "Frames cut by tuser in mid-row and at a row start, then a normal frame."),
    ("err_stray_beat", 115, stray_beat,
     "Beats without tuser before the first frame, between frames and after the last."),
    ("err_priority", 116, priorities,
     "Coinciding stream errors: tuser while a long row drops, long last row, "
     "stray beat after it, and tuser with tlast in an open frame."),
    ("rq_corners", 117, requantizer_corners,
     "Requantizer corners with zero point 0: S of 40 giving +1 and -1, S of 41 "
     "and 63, S of 0, ties at -2.5 and 1.5, saturation at both ends."),
    ("rq_zero_point", 118, random_case(1, 1, 7, 4, 1, zero_point=127),
     "Zero point 127 with random coefficients, saturating after the offset."),

    # activation clamp, release 1.2
    ("rq_clamp_relu6", 119, random_case(1, 2, 9, 5, 2, zero_point=-20, bounds=(-20, 20)),
     "Release 1.2 clamp as a ReLU6-like range at zero point -20, ACT_MIN -20 and ACT_MAX 20 "
     "(ACTIVATION 0x14EC), stride 1, dilation 2, width 9, two frames of five rows."),
    ("rq_clamp_inverted", 120, random_case(2, 1, 7, 5, 2, zero_point=17, bounds=(52, 18)),
     "Release 1.2 clamp with ACT_MIN 52 above ACT_MAX 18 (ACTIVATION 0x1234) at zero point "
     "17, stride 2, width 7, two frames of five rows, every output byte 18."),
] + rounding_cases() + [
    # Sustained stream for the power check
    ("power_s2_d2", 141, random_case(2, 2, 512, 8, 3),
     "Sustained stream for power at stride 2 and dilation 2, three frames of eight rows at "
     "width 512 with random coefficients and pixels."),

    # 256-pixel derivative, whose full rows both macros replay
    ("w256_s1_d1", 142, random_case(1, 1, 256, 3, 2, variant=W256),
     "Full width of 256 at stride 1 and dilation 1, two frames of three rows."),
    ("w256_s1_d2", 143, random_case(1, 2, 256, 5, 1, variant=W256),
     "Full width of 256 at stride 1 and dilation 2, one frame of five rows."),
    ("w256_s2_d1", 144, random_case(2, 1, 256, 5, 1, variant=W256),
     "Full width of 256 at stride 2 and dilation 1, one frame of five rows."),
    ("w256_s2_d2", 145, random_case(2, 2, 256, 5, 1, variant=W256),
     "Full width of 256 at stride 2 and dilation 2, one frame of five rows."),
    ("w256_power_s2_d2", 146, random_case(2, 2, 256, 8, 3, variant=W256),
     "Sustained stream for the derivative's power at stride 2 and dilation 2, three frames "
     "of eight rows at width 256 with random coefficients and pixels."),
]


def build(name, seed, builder, summary):
    rng = random.Random(seed)
    config, beats = builder(rng)
    outputs, status = expected_outputs(beats, config)
    line = f"{summary} Sticky status bits 3..0 end at {status:#x}.\n"
    return {
        name + ".cfg.hex": config_text(config),
        name + ".in.hex": beats_text(beats),
        name + ".out.hex": beats_text(outputs),
        name + ".txt": line,
    }


def generate():
    files = {}
    for name, seed, builder, summary in CASES:
        files.update(build(name, seed, builder, summary))
    return files


# ============================================================================
# Write and check
# ============================================================================


def case_files(directory):
    return sorted(name for name in os.listdir(directory) if name.endswith(CASE_SUFFIXES))


def write(directory, files):
    os.makedirs(directory, exist_ok=True)
    for name in case_files(directory):
        if name not in files:
            os.remove(os.path.join(directory, name))
    for name, text in sorted(files.items()):
        with open(os.path.join(directory, name), "w", newline="\n") as handle:
            handle.write(text)


def check(directory, files):
    problems = []
    if not os.path.isdir(directory):
        return [f"{directory} does not exist"]
    present = case_files(directory)
    for name in sorted(set(present) - set(files)):
        problems.append(f"{name} is not written by the generator")
    for name, text in sorted(files.items()):
        path = os.path.join(directory, name)
        if name not in present:
            problems.append(f"{name} is missing")
            continue
        with open(path, newline="") as handle:
            if handle.read() != text:
                problems.append(f"{name} differs from the generator's output")
    return problems


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write or check the replay cases.")
    parser.add_argument("--check", action="store_true",
                        help="compare the case files with the generator's output")
    parser.add_argument("--directory", default=CASES_DIRECTORY)
    arguments = parser.parse_args(argv)

    files = generate()
    size = sum(len(text) for text in files.values())
    if arguments.check:
        problems = check(arguments.directory, files)
        for problem in problems:
            print(f"{arguments.directory}: {problem}")
        if problems:
            print(f"FAIL: {len(problems)} case files differ, rerun model/make_cases.py")
            return 1
        print(f"PASS: {len(files)} case files in {arguments.directory} match ({size} bytes)")
        return 0

    write(arguments.directory, files)
    print(f"wrote {len(files)} case files, {size} bytes, to {arguments.directory}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
