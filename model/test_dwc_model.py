# ============================================================================
# test_dwc_model.py
# Unit tests of the reference model and case generator
# ============================================================================

import io
import os
import random
import shutil
import tempfile
import unittest
from contextlib import redirect_stderr, redirect_stdout

import dwc_model as model
import make_cases
from dwc_model import (ACTIVATION_DEFAULT, CONFIG_VALID, LATENCY_BOUND, PAD_ROW,
                       PIPELINE_LATENCY, RING_RESET, SHORT_ROW, STRAY_BEAT, WRITE_ONLY,
                       ActivationStaging, Beat, Config, RandomGaps, RowMemory, RowOverwrite,
                       Schedule, ScheduleError, SramConflict, StatusView, WindowError, clamp,
                       expected_outputs, frames_from_stream, requantize,
                       status_after_ring_reset, unpack_pixel)

LANES = (2, 4, 8)


# ============================================================================
# Helpers
# ============================================================================

def random_config(rng, stride=1, dilation=1, width=8, height=4, zero_point=None):
    return make_cases.random_config(rng, stride, dilation, width, height, zero_point)


def plain_config(stride=1, dilation=1, width=8, height=4, center=1, zero_point=0):
    weights = [[0] * 9 for _ in range(8)]
    for taps in weights:
        taps[4] = center
    return Config(weights, [0] * 8, [1] * 8, [0] * 8, zero_point,
                  stride, dilation, width, height)


def frame_beats(rng, config, count=1):
    return make_cases.frames(rng, config, count)


def run(rng, count, first=False, last=True):
    return make_cases.run(rng, count, first, last)


def outputs_of(config, beats):
    return [value for beat in expected_outputs(beats, config)[0]
            for value in unpack_pixel(beat.data)]


def stored_case(name):
    prefix = os.path.join(make_cases.CASES_DIRECTORY, name)
    config = model.read_config(prefix + ".cfg.hex")
    return config, model.read_beats(prefix + ".in.hex"), model.read_beats(prefix + ".out.hex")


def schedule_and_compare(test, config, beats, lanes, **options):
    expected, status = expected_outputs(beats, config)
    result = Schedule(config, lanes, **options).run(beats)
    test.assertEqual(result.beats(), expected)
    test.assertEqual(result.status, status)
    test.assertFalse(result.open_frame)
    return result


# ============================================================================
# Configuration and arithmetic
# ============================================================================

class ConfigTest(unittest.TestCase):

    def test_register_round_trip(self):
        rng = random.Random(1)
        for stride in (1, 2):
            for dilation in (1, 2):
                config = random_config(rng, stride, dilation, 512, 65536, -128)
                self.assertEqual(Config.from_registers(config.to_registers()), config)

    def test_register_layout(self):
        weights = [[t + 1 for t in range(9)] for _ in range(8)]
        weights[7] = [-1] * 9
        config = Config(weights, [-1] + [5] * 7, [0xABCD] * 8, [63] * 8, -2, 2, 2, 17, 3)
        words = config.to_registers()
        self.assertEqual(words[0x00], 0x04030201)
        self.assertEqual(words[0x01], 0x08070605)
        self.assertEqual(words[0x02], 0x00000009)
        self.assertEqual(words[0x17], 0x000000FF)
        self.assertEqual(words[0x18], 0x00FFFFFF)
        self.assertEqual(words[0x20], 0x003FABCD)
        self.assertEqual(words[0x28], 0x0000FE03)
        self.assertEqual(words[0x29], 0x00020010)
        self.assertEqual(words[0x2A:0x2D], [0] * 3)
        self.assertEqual(words[0x2D], ACTIVATION_DEFAULT)
        self.assertEqual(words[0x2E:], [0] * 18)

    def test_out_of_range_values_are_refused(self):
        with self.assertRaises(ValueError):
            plain_config(width=513)
        with self.assertRaises(ValueError):
            Config([[0] * 9] * 8, [1 << 23] * 8, [1] * 8, [0] * 8)


class RequantizerTest(unittest.TestCase):

    def test_largest_sum_at_shift_40_gives_one(self):
        total = 8388607 + 9 * 16384
        self.assertEqual(requantize(total, 65535, 40, 0), 1)
        self.assertEqual(requantize(-8388608 - 9 * 16256, 65535, 40, 0), -1)

    def test_shift_41_and_63_give_zero_for_every_sum(self):
        sums = [8388607 + 9 * 16384, -8388608 - 9 * 16256, 1, -1, 0, 12345, -99999]
        for shift in (41, 63):
            for total in sums:
                for multiplier in (0, 1, 0x8000, 0xFFFF):
                    self.assertEqual(requantize(total, multiplier, shift, 0), 0)

    def test_shift_0_uses_the_product(self):
        self.assertEqual(requantize(3, 5, 0, 0), 15)
        self.assertEqual(requantize(-7, 9, 0, 4), -59)
        self.assertEqual(requantize(100, 2, 0, 0), 127)
        self.assertEqual(requantize(-100, 2, 0, 0), -128)

    def test_ties_round_away_from_zero(self):
        self.assertEqual(requantize(-5, 1, 1, 0), -3)
        self.assertEqual(requantize(5, 1, 1, 0), 3)
        self.assertEqual(requantize(-3, 1, 1, 0), -2)
        self.assertEqual(requantize(-1, 1, 1, 0), -1)
        self.assertEqual(requantize(1, 1, 1, 0), 1)
        self.assertEqual(requantize(3 << 19, 1, 20, 0), 2)
        self.assertEqual(requantize(-(5 << 19), 1, 20, 0), -3)
        self.assertEqual(requantize(-9, 1, 2, 0), -2)

    def test_zero_point_is_added_before_saturation(self):
        self.assertEqual(requantize(100, 1, 0, 100), 127)
        self.assertEqual(requantize(-100, 1, 0, -100), -128)
        self.assertEqual(requantize(200, 1, 0, -100), 100)
        self.assertEqual(requantize(-200, 1, 0, 100), -100)

    def test_corner_through_the_engine(self):
        weights = [[-128] * 9 for _ in range(8)]
        config = Config(weights, [8388607] * 8, [65535] * 8, [40, 41, 63, 40, 40, 40, 40, 40],
                        0, 1, 1, 3, 3)
        beats = [Beat(0x8080808080808080, tuser=i == 0, tlast=i % 3 == 2) for i in range(9)]
        outputs, _ = expected_outputs(beats, config)
        self.assertEqual(unpack_pixel(outputs[4].data), (1, 0, 0, 1, 1, 1, 1, 1))


class ClampTest(unittest.TestCase):

    def test_defaults_match_the_saturation_of_release_1_1(self):
        rng = random.Random(20)
        for _ in range(20000):
            total = rng.randint(-(1 << 24), (1 << 24) - 1)
            multiplier, shift = rng.randint(0, 0xFFFF), rng.randint(0, 63)
            zero_point = rng.randint(-128, 127)
            released = max(-128, min(127, model.round_shift(total * multiplier, shift)
                                     + zero_point))
            self.assertEqual(requantize(total, multiplier, shift, zero_point), released)
        for value in range(-128, 128):
            self.assertEqual(clamp(value, -128, 127), value)

    def test_clamp_follows_zero_point_and_saturation(self):
        self.assertEqual(requantize(100, 1, 0, 100, -128, 100), 100)
        self.assertEqual(requantize(-200, 1, 0, -100, -50, 127), -50)
        self.assertEqual(requantize(30, 1, 0, -10, -10, 127), 20)
        self.assertEqual(requantize(-30, 1, 0, -10, -10, 127), -10)
        self.assertEqual(requantize(-3, 1, 1, 0, -1, 127), -1)

    def test_act_min_above_act_max_gives_act_max(self):
        for value in range(-128, 128):
            self.assertEqual(clamp(value, 52, 18), 18)
            self.assertEqual(clamp(value, 127, -128), -128)

    def test_clamp_in_the_other_order_breaks_the_rule(self):
        swapped = lambda value, low, high: max(min(value, high), low)
        self.assertNotEqual(swapped(0, 52, 18), clamp(0, 52, 18))

    def test_release_1_1_cases_are_unchanged(self):
        names = [name for name, _, _, _ in make_cases.CASES
                 if "clamp" not in name
                 and not name.startswith(("rq_round_", "power_", "w256_"))]
        self.assertEqual(len(names), 18)
        for name in names:
            with self.subTest(case=name):
                config, beats, stored = stored_case(name)
                self.assertEqual((config.act_min, config.act_max), (-128, 127))
                self.assertEqual(expected_outputs(beats, config)[0], stored)

    def test_clamp_cases_reach_both_bounds(self):
        for name, seed, builder, _ in make_cases.CASES:
            if "clamp" not in name:
                continue
            with self.subTest(case=name):
                config, beats = builder(random.Random(seed))
                self.assertNotEqual(config.zero_point, 0)
                free = Config(**{**vars(config), "act_min": -128, "act_max": 127})
                pairs = list(zip(outputs_of(free, beats), outputs_of(config, beats)))
                self.assertTrue(all(after == clamp(before, config.act_min, config.act_max)
                                    for before, after in pairs))
                if config.act_min <= config.act_max:
                    self.assertTrue(any(before < config.act_min for before, _ in pairs))
                    self.assertTrue(any(before > config.act_max for before, _ in pairs))
                    self.assertTrue(any(config.act_min < before < config.act_max
                                        for before, _ in pairs))
                else:
                    self.assertEqual({after for _, after in pairs}, {config.act_max})

    def test_schedule_applies_the_clamp(self):
        for name, seed, builder, _ in make_cases.CASES:
            if "clamp" not in name:
                continue
            for lanes in LANES:
                with self.subTest(case=name, lanes=lanes):
                    config, beats = builder(random.Random(seed))
                    schedule_and_compare(self, config, beats, lanes)

    def test_register_fields(self):
        config = plain_config()
        config.act_min, config.act_max = 52, 18
        words = config.to_registers()
        self.assertEqual(words[0x2D], 0x1234)
        self.assertEqual(Config.from_registers(words), config)
        words[0x2D] = 0x7FF6
        self.assertEqual(Config.from_registers(words).act_min, -10)
        self.assertEqual(Config.from_registers(words).act_max, 127)
        with self.assertRaises(ValueError):
            Config(**{**vars(config), "act_max": 128})

    def test_ident_revision(self):
        self.assertEqual(model.ident(4), 0xDC330404)
        self.assertEqual(model.ident(8), 0xDC330408)
        self.assertEqual(model.ident(2) >> 8 & 0xFF, 0x04)


# ============================================================================
# Convolution and output marks
# ============================================================================

class ConvolutionTest(unittest.TestCase):

    def test_identity_kernel_returns_the_input(self):
        rng = random.Random(2)
        config = plain_config(width=7, height=5)
        beats = frame_beats(rng, config)
        outputs, status = expected_outputs(beats, config)
        self.assertEqual(status, 0)
        self.assertEqual([b.data for b in outputs], [b.data for b in beats])

    def test_dilated_taps_and_zero_padding(self):
        config = plain_config(dilation=2, width=6, height=5, center=0)
        for taps in config.weights:
            taps[5] = 1
        beats = [Beat(0x0101010101010101 * (y * 6 + x + 1), tuser=x == 0 and y == 0,
                      tlast=x == 5) for y in range(5) for x in range(6)]
        outputs, _ = expected_outputs(beats, config)
        for y in range(5):
            for x in range(6):
                expected = y * 6 + x + 3 if x + 2 < 6 else 0
                self.assertEqual(unpack_pixel(outputs[y * 6 + x].data)[0], expected)

    def test_stride_two_geometry_and_marks(self):
        rng = random.Random(3)
        for width, height in ((1, 1), (5, 3), (6, 4), (17, 7)):
            config = random_config(rng, 2, 1, width, height)
            outputs, _ = expected_outputs(frame_beats(rng, config, 2), config)
            columns = (width + 1) // 2
            rows = (height + 1) // 2
            self.assertEqual(len(outputs), 2 * rows * columns)
            for number, beat in enumerate(outputs):
                self.assertEqual(beat.tuser, number % (rows * columns) == 0)
                self.assertEqual(beat.tlast, number % columns == columns - 1)


# ============================================================================
# Frame rules
# ============================================================================

class FrameRuleTest(unittest.TestCase):

    def setUp(self):
        self.rng = random.Random(4)
        self.config = random_config(self.rng, width=6, height=3)

    def frames(self, beats):
        return frames_from_stream(beats, self.config)

    def test_normal_frames(self):
        frames, status = self.frames(frame_beats(self.rng, self.config, 2))
        self.assertEqual(status, 0)
        self.assertEqual(len(frames), 2)
        self.assertTrue(all(frame.complete for frame in frames))

    def test_short_row_is_completed_with_zeros(self):
        beats = run(self.rng, 6, first=True) + run(self.rng, 2) + run(self.rng, 6)
        frames, status = self.frames(beats)
        self.assertEqual(status, model.SHORT_ROW)
        self.assertEqual(frames[0].pixels[1][2:], [model.ZERO_PIXEL] * 4)
        self.assertEqual(frames[0].beats[2][0], 8)

    def test_long_row_drops_up_to_tlast(self):
        beats = run(self.rng, 6, first=True) + run(self.rng, 9) + run(self.rng, 6)
        frames, status = self.frames(beats)
        self.assertEqual(status, model.LONG_ROW)
        self.assertEqual(frames[0].beats[1][5], 11)
        self.assertEqual(frames[0].beats[2][0], 15)

    def test_long_last_row_drops_without_stray_beats(self):
        beats = frame_beats(self.rng, self.config)[:-1]
        beats += [Beat(1)] + run(self.rng, 3)
        frames, status = self.frames(beats)
        self.assertEqual(status, model.LONG_ROW)
        self.assertTrue(frames[0].complete)

    def test_short_frame_completes_rows(self):
        beats = run(self.rng, 6, first=True) + run(self.rng, 3, last=False)
        beats += frame_beats(self.rng, self.config)
        frames, status = self.frames(beats)
        self.assertEqual(status, model.SHORT_FRAME)
        self.assertEqual(frames[0].pixels[1][3:], [model.ZERO_PIXEL] * 3)
        self.assertEqual(frames[0].pixels[2], [model.ZERO_PIXEL] * 6)
        self.assertEqual(frames[1].beats[0][0], 9)

    def test_stray_beats_are_dropped(self):
        beats = run(self.rng, 2) + frame_beats(self.rng, self.config) + run(self.rng, 1)
        frames, status = self.frames(beats)
        self.assertEqual(status, model.STRAY_BEAT)
        self.assertEqual(len(frames), 1)
        self.assertEqual(frames[0].beats[0][0], 2)

    def test_tuser_while_dropping_after_the_frame_sets_nothing(self):
        beats = frame_beats(self.rng, self.config)[:-1] + run(self.rng, 3, last=False)
        status_before = self.frames(beats)[1]
        frames, status = self.frames(beats + frame_beats(self.rng, self.config))
        self.assertEqual(status_before, model.LONG_ROW)
        self.assertEqual(status, model.LONG_ROW)
        self.assertEqual(len(frames), 2)

    def test_tuser_while_dropping_with_rows_missing(self):
        beats = run(self.rng, 8, first=True, last=False) + frame_beats(self.rng, self.config)
        frames, status = self.frames(beats)
        self.assertEqual(status, model.LONG_ROW | model.SHORT_FRAME)
        self.assertEqual(frames[0].pixels[1], [model.ZERO_PIXEL] * 6)

    def test_tuser_with_tlast_in_an_open_frame(self):
        beats = run(self.rng, 4, first=True, last=False) + run(self.rng, 1, first=True)
        beats += run(self.rng, 6) + run(self.rng, 6)
        frames, status = self.frames(beats)
        self.assertEqual(status, model.SHORT_ROW | model.SHORT_FRAME)
        self.assertEqual(frames[1].pixels[0][1:], [model.ZERO_PIXEL] * 5)
        self.assertTrue(frames[1].complete)

    def test_tuser_mid_row_sets_short_frame_only(self):
        beats = run(self.rng, 3, first=True, last=False) + frame_beats(self.rng, self.config)
        self.assertEqual(self.frames(beats)[1], model.SHORT_FRAME)

    def test_open_frame_at_the_end_is_refused(self):
        with self.assertRaises(ValueError):
            expected_outputs(run(self.rng, 6, first=True), self.config)


# ============================================================================
# Row memory checks
# ============================================================================

class RowMemoryTest(unittest.TestCase):

    def test_two_accesses_to_one_sram_in_a_cycle_fail(self):
        memory = RowMemory(dilation=1)
        memory.begin(0)
        memory.write(0, 4, "tag", None)
        with self.assertRaises(SramConflict):
            memory.read(7, 5, 2)

    def test_accesses_in_different_cycles_pass(self):
        memory = RowMemory(dilation=1)
        memory.begin(0)
        memory.write(0, 4, "tag", None)
        memory.begin(1)
        self.assertEqual(memory.read(1, 0, 4).tag, "tag")

    def test_overwrite_before_the_last_read_fails(self):
        memory = RowMemory(dilation=2)
        memory.begin(0)
        memory.write(0, 3, "old", None)
        memory.begin(1)
        memory.read(2, 0, 3)
        memory.begin(2)
        with self.assertRaises(RowOverwrite):
            memory.write(5, 3, "new", None)

    def test_overwrite_after_the_last_read_passes(self):
        memory = RowMemory(dilation=2)
        memory.begin(0)
        memory.write(0, 3, "old", None)
        memory.begin(1)
        memory.read(4, 0, 3)
        memory.begin(2)
        memory.write(5, 3, "new", None)

    def test_read_of_an_overwritten_row_fails(self):
        memory = RowMemory(dilation=1)
        memory.begin(0)
        memory.write(5, 0, "new", None)
        memory.begin(1)
        with self.assertRaises(RowOverwrite):
            memory.read(2, 0, 0)


# ============================================================================
# Schedule
# ============================================================================

class ScheduleTest(unittest.TestCase):

    def test_every_mode_and_width(self):
        rng = random.Random(5)
        for lanes in LANES:
            for stride in (1, 2):
                for dilation in (1, 2):
                    for width in (1, 2, 3, 5, 6, 511, 512):
                        height = 3 if width > 100 else 5
                        with self.subTest(lanes=lanes, stride=stride, dilation=dilation,
                                          width=width):
                            config = random_config(rng, stride, dilation, width, height)
                            beats = frame_beats(rng, config, 2)
                            result = schedule_and_compare(self, config, beats, lanes)
                            self.assertEqual(sum(result.accesses),
                                             self.expected_accesses(config, 2))
                            if width >= dilation:
                                result.check_latency(bound=99, exact=True)
                            if lanes > 2 and (width >= dilation or lanes == 8):
                                result.check_latency()

    @staticmethod
    def expected_accesses(config, frames):
        width, height = config.width, config.height
        return frames * (width * height + 2 * width * max(height, config.dilation))

    def test_latency_table(self):
        rng = random.Random(6)
        right_edge = {8: 10, 4: 13, 2: 19}
        for lanes in LANES:
            config = random_config(rng, 1, 2, 17, 5)
            result = schedule_and_compare(self, config, frame_beats(rng, config, 2), lanes)
            self.assertEqual(set(result.latencies("interior")), {PIPELINE_LATENCY[lanes]})
            self.assertEqual(max(result.latencies("right")), right_edge[lanes])
            if lanes == 2:
                with self.assertRaises(ScheduleError):
                    result.check_latency()
            else:
                result.check_latency()

    def test_back_to_back_frames_lose_d_squared_slots(self):
        rng = random.Random(7)
        for lanes in LANES:
            for dilation in (1, 2):
                for width in (6, 512):
                    config = random_config(rng, 1, dilation, width, 4)
                    result = schedule_and_compare(self, config, frame_beats(rng, config, 3),
                                                  lanes)
                    period = 8 // lanes
                    slots = result.beat_slots
                    span = (slots[-1] - slots[0]) // period + 1
                    self.assertEqual(span - len(slots), 2 * dilation ** 2)

    def test_next_frame_pauses_after_column_99(self):
        rng = random.Random(8)
        for lanes in LANES:
            for dilation in (1, 2):
                config = random_config(rng, 1, dilation, 128, 4)
                beats = frame_beats(rng, config, 2)
                paused = 4 * 128 + 100
                schedule = None

                def offered(cycle, index):
                    if index != paused:
                        return True
                    return cycle >= schedule.accepted[paused - 1] + 60

                options = {"offered": offered}
                schedule = Schedule(config, lanes, **options)
                expected, _ = expected_outputs(beats, config)
                result = schedule.run(beats)
                self.assertEqual(result.beats(), expected)
                self.assertGreaterEqual(result.accepted[paused] - result.accepted[paused - 1], 60)
                result.check_latency(bound=99, exact=True)

    def test_next_frame_starts_at_padding_column_37(self):
        rng = random.Random(9)
        for lanes in LANES:
            for dilation in (1, 2):
                config = random_config(rng, 1, dilation, 64, 4)
                first = frame_beats(rng, config)
                beats = first + frame_beats(rng, config)
                probe = Schedule(config, lanes, trace=True).run(first)
                target = next(slot[0] for slot in probe.slots if slot[2] == ("column", 4, 37))

                offered = lambda cycle, index: index < len(first) or cycle >= target - 1
                schedule = Schedule(config, lanes, offered=offered, trace=True)
                expected, _ = expected_outputs(beats, config)
                result = schedule.run(beats)
                self.assertEqual(result.beats(), expected)
                slot = next(s for s in result.slots if s[0] == target)
                self.assertEqual(slot[2], ("column", 4, 37))
                self.assertEqual(slot[3], (PAD_ROW, WRITE_ONLY))
                result.check_latency(bound=99, exact=True)

    def test_row_end_with_a_late_next_row_meets_the_bound(self):
        rng = random.Random(10)
        for lanes in (4, 8):
            config = random_config(rng, 1, 2, 17, 6)
            beats = frame_beats(rng, config)
            last = 3 * 17 - 1
            schedule = None

            def offered(cycle, index):
                if index == last + 1:
                    return cycle >= schedule.accepted[last] + 2
                if index == last + 2:
                    return cycle >= schedule.accepted[last + 1] + 41
                return True

            schedule = Schedule(config, lanes, offered=offered, trace=True)
            expected, _ = expected_outputs(beats, config)
            result = schedule.run(beats)
            self.assertEqual(result.beats(), expected)
            self.assertEqual(result.accepted[last + 1] - result.accepted[last], 2)
            self.assertGreaterEqual(result.accepted[last + 2] - result.accepted[last + 1], 41)

            row_end = [r for r in result.outputs if r.frame == 1 and r.row == 0]
            self.assertEqual(row_end[-1].latency, PIPELINE_LATENCY[lanes] + 2 * (8 // lanes))
            result.check_latency(exact=True)

    def test_width_one_at_dilation_two_as_the_last_frame(self):
        rng = random.Random(11)
        for lanes in LANES:
            config = random_config(rng, 1, 2, 1, 6)
            beats = frame_beats(rng, config, 3)
            result = schedule_and_compare(self, config, beats, lanes)
            self.assertEqual(len(result.outputs), 18)
            self.assertTrue(all(r.handshake_cycle is not None for r in result.outputs))
            self.assertEqual([r.edge for r in result.outputs[-2:]], ["bottom", "bottom"])

            # The first row-end slot of a one-pixel row has no output and is
            # not issued, so the right-edge window leaves one slot after its beat.
            period = 8 // lanes
            self.assertLessEqual(max(result.latencies("right")), PIPELINE_LATENCY[lanes] + 2 * period)
            result.check_latency(bound=LATENCY_BOUND[lanes] if lanes != 2 else 99)

    def test_framing_errors(self):
        for name, seed, builder, _ in make_cases.CASES:
            if not name.startswith("err_"):
                continue
            for lanes in LANES:
                with self.subTest(case=name, lanes=lanes):
                    config, beats = builder(random.Random(seed))
                    result = schedule_and_compare(self, config, beats, lanes)
                    result.check_latency(bound=99, exact=True)
                    gaps = RandomGaps(seed, 50)
                    schedule_and_compare(self, config, beats, lanes,
                                         offered=lambda cycle, index: gaps(cycle),
                                         ready=RandomGaps(seed + 1, 40))

    def test_zero_pixels_run_at_the_slot_rate(self):
        config, beats = make_cases.short_frame(random.Random(16))
        for lanes in LANES:
            result = Schedule(config, lanes, trace=True).run(beats)
            cut = result.accepted[9]
            taken = [slot[4] for slot in result.slots if slot[0] > cut][:10]
            cycles = [slot[0] for slot in result.slots if slot[0] > cut][:10]
            period = 8 // lanes
            self.assertEqual(cycles, list(range(cut + 1, cut + 1 + 10 * period, period)))
            zeros = [(1, 1, x, None) for x in range(3, 6)] + [(1, 2, x, None) for x in range(6)]
            self.assertEqual(taken, zeros + [(2, 0, 0, 9)])

    def test_random_gaps_and_backpressure(self):
        rng = random.Random(12)
        for seed in range(30):
            lanes = LANES[seed % 3]
            stride, dilation = rng.choice((1, 2)), rng.choice((1, 2))
            width, height = rng.choice((1, 2, 3, 5, 6, 9, 33)), rng.choice((1, 2, 3, 4, 7))
            with self.subTest(seed=seed, lanes=lanes, stride=stride, dilation=dilation,
                              width=width, height=height):
                config = random_config(rng, stride, dilation, width, height)
                beats = frame_beats(rng, config, 3)
                gaps = RandomGaps(seed, rng.choice((30, 60, 90)))
                schedule_and_compare(self, config, beats, lanes,
                                     offered=lambda cycle, index: gaps(cycle),
                                     ready=RandomGaps(seed + 100, rng.choice((10, 50, 100))))

    def test_long_stalls_at_row_and_frame_ends(self):
        rng = random.Random(13)
        for lanes in LANES:
            config = random_config(rng, 1, 2, 9, 4)
            beats = frame_beats(rng, config, 2)
            ready = lambda cycle: cycle % 300 > 200
            result = schedule_and_compare(self, config, beats, lanes, ready=ready)
            self.assertEqual(len(result.outputs), 72)

    def test_early_next_frame_write_fails_the_conflict_check(self):
        rng = random.Random(14)
        config = random_config(rng, 1, 2, 6, 4)
        beats = frame_beats(rng, config, 2)
        schedule_and_compare(self, config, beats, 4)
        with self.assertRaises(SramConflict):
            Schedule(config, 4, early_next_frame=True).run(beats)

    def test_window_without_column_offset_fails(self):
        class NoOffset(Schedule):
            def _taps(self, frame, y, x, offset):
                return super()._taps(frame, y, x, 0)

        rng = random.Random(15)
        config = random_config(rng, 1, 1, 6, 4)
        with self.assertRaises(WindowError):
            NoOffset(config, 4).run(frame_beats(rng, config))


# ============================================================================
# Status seen from the ring
# ============================================================================

class StatusViewTest(unittest.TestCase):

    def test_first_two_answers_after_a_ring_reset_show_only_ring_reset(self):
        core = CONFIG_VALID | STRAY_BEAT
        self.assertEqual(status_after_ring_reset(core, 5),
                         [RING_RESET, RING_RESET] + [core | RING_RESET] * 3)

    def test_view_holds_only_sticky_bits_and_config_valid(self):
        self.assertEqual(status_after_ring_reset(0x200 | CONFIG_VALID, 3),
                         [RING_RESET, RING_RESET, CONFIG_VALID | RING_RESET])

    def test_core_change_is_read_two_answers_later(self):
        view = StatusView()
        answers = [view.answer(status) for status in
                   (CONFIG_VALID, CONFIG_VALID, CONFIG_VALID | SHORT_ROW, CONFIG_VALID, 0, 0)]
        self.assertEqual(answers, [0, 0, CONFIG_VALID, CONFIG_VALID,
                                   CONFIG_VALID | SHORT_ROW, CONFIG_VALID])

    def test_first_stage_without_reset_breaks_the_rule(self):
        core = CONFIG_VALID | STRAY_BEAT
        view = StatusView()
        for _ in range(3):
            view.answer(core)
        view.stages[-1] = 0
        view.ring_reset_flag = True
        answers = [view.answer(core) for _ in range(3)]
        self.assertNotEqual(answers, status_after_ring_reset(core, 3))


# ============================================================================
# Ring reset flag
# ============================================================================

class RingResetFlagTest(unittest.TestCase):

    def cleared(self):
        view = StatusView()
        view.ring_reset()
        self.assertTrue(view.write())
        view.clear_done()
        return view

    def test_set_from_the_first_answer_until_a_status_write(self):
        view = self.cleared()
        self.assertEqual(view.answer(CONFIG_VALID), 0)
        view.ring_reset()
        answers = [view.answer(CONFIG_VALID) for _ in range(6)]
        self.assertEqual(answers[0], RING_RESET)
        self.assertTrue(all(answer & RING_RESET for answer in answers))
        view.write()
        self.assertEqual(view.answer(CONFIG_VALID), CONFIG_VALID)

    def test_every_ring_reset_sets_it_again(self):
        view = self.cleared()
        for _ in range(3):
            view.ring_reset()
            self.assertEqual(view.answer(0), RING_RESET)
            view.write()
            view.clear_done()
            self.assertEqual(view.answer(0), 0)

    def test_write_during_a_running_clear_clears_it(self):
        view = self.cleared()
        self.assertTrue(view.write())
        view.ring_reset(echo=True)
        self.assertEqual(view.answer(0), RING_RESET)
        self.assertFalse(view.write())
        self.assertEqual(view.answer(0), 0)
        view.clear_done()
        self.assertTrue(view.write())

    def test_core_reset_leaves_it(self):
        view = self.cleared()
        core = [CONFIG_VALID | SHORT_ROW] * 4 + [0] * 4
        self.assertFalse(any(view.answer(status) & RING_RESET for status in core))
        view.ring_reset()
        self.assertTrue(all(view.answer(status) & RING_RESET for status in core))

    def test_clear_held_off_by_a_running_clear_breaks_the_rule(self):
        class HeldOff(StatusView):
            def write(self):
                if self.clear_running:
                    return False
                return super().write()

        view = HeldOff()
        view.ring_reset()
        view.write()
        view.ring_reset(echo=True)
        view.write()
        self.assertEqual(view.answer(0), RING_RESET)


# ============================================================================
# Staging ACTIVATION across ring resets
# ============================================================================

class ActivationStagingTest(unittest.TestCase):

    RELU = 0x7FF6

    def pending(self):
        staging = ActivationStaging()
        staging.ring_reset()
        self.assertTrue(staging.write(self.RELU))
        self.assertTrue(staging.commit())
        return staging

    def test_ring_reset_loads_the_defaults(self):
        staging = ActivationStaging()
        self.assertIsNone(staging.value)
        staging.ring_reset()
        self.assertEqual(staging.value, ACTIVATION_DEFAULT)
        staging.write(self.RELU)
        staging.ring_reset()
        self.assertEqual(staging.value, ACTIVATION_DEFAULT)

    def test_writes_are_refused_while_a_commit_is_pending(self):
        staging = self.pending()
        self.assertFalse(staging.write(0x1234))
        self.assertFalse(staging.commit())
        self.assertEqual(staging.copy(), self.RELU)
        self.assertTrue(staging.write(0x1234))

    def test_load_waits_one_edge_after_the_request_falls(self):
        staging = self.pending()
        staging.reset_edge()
        self.assertFalse(staging.request)
        self.assertEqual(staging.value, self.RELU)
        self.assertEqual(staging.copy(), self.RELU)
        staging.reset_edge()
        self.assertEqual(staging.value, ACTIVATION_DEFAULT)

    def test_one_reset_edge_with_the_request_high_loads_nothing(self):
        staging = self.pending()
        staging.ring_reset(edges=1)
        self.assertEqual(staging.value, self.RELU)

    def test_commit_after_a_ring_reset_needs_0x2d_again(self):
        rng = random.Random(21)
        config = random_config(rng, width=6, height=3, zero_point=-10)
        beats = frame_beats(rng, config)

        def outputs_with(activation):
            words = config.to_registers()
            words[0x2D] = activation
            return outputs_of(Config.from_registers(words), beats)

        staging = self.pending()
        staging.ring_reset()
        self.assertTrue(staging.commit())
        unclamped = outputs_with(staging.copy())
        self.assertEqual(unclamped, outputs_of(config, beats))
        self.assertTrue(any(value < -10 for value in unclamped))

        staging.ring_reset()
        self.assertTrue(staging.write(self.RELU))
        self.assertTrue(staging.commit())
        self.assertEqual(outputs_with(staging.copy()),
                         [max(value, -10) for value in unclamped])


# ============================================================================
# Host sequence around ring resets
# ============================================================================

class HostSequenceTest(unittest.TestCase):

    RELU = 0x7FF6
    PREVIOUS = 0x3CC4
    POINTS = ("before_clear", "before_write", "before_commit", "pending", "after_commit")

    def layer(self, point, clear_first=True):
        """Bounds that the layer's frames run with, where one ring reset falls at point."""
        staging = ActivationStaging()
        view = StatusView()
        staging.ring_reset()
        view.ring_reset()
        staging.write(self.PREVIOUS)
        staging.commit()
        active = staging.copy()

        def ring_reset():
            staging.ring_reset()
            view.ring_reset()

        # Steps 1 and 2
        if point == "before_clear":
            ring_reset()
        if clear_first:
            view.write()
            view.clear_done()
        if point == "before_write":
            ring_reset()
        staging.write(self.RELU)
        if point == "before_commit":
            ring_reset()
        if not clear_first:
            view.write()
            view.clear_done()
        staging.commit()
        if point == "pending":
            ring_reset()
        else:
            active = staging.copy()
        if point == "after_commit":
            ring_reset()

        # Steps 3 and 4
        rounds = 0
        while view.answer(0) & RING_RESET:
            rounds += 1
            view.write()
            view.clear_done()
            self.assertTrue(staging.write(self.RELU))
            self.assertTrue(staging.commit())
            active = staging.copy()
        return active, rounds

    def test_every_ring_reset_ends_with_the_bounds(self):
        for point in self.POINTS:
            with self.subTest(point=point):
                active, rounds = self.layer(point)
                self.assertEqual(active, self.RELU)
                self.assertEqual(rounds, 0 if point == "before_clear" else 1)

    def test_a_clear_after_the_write_misses_a_reset(self):
        self.assertEqual(self.layer("before_commit", clear_first=False),
                         (ACTIVATION_DEFAULT, 0))


# ============================================================================
# Derivative with 256-pixel rows
# ============================================================================

W256 = model.W256
BASE = model.BASE
GEOMETRY = model.ADDRESS_GEOMETRY
COMMIT = model.ADDRESS_COMMIT
ERROR = model.ERROR
RESPONSE = model.RESPONSE
BASE_ONLY_CASES = {"w512_s1_d2", "w511_s2_d1", "power_s2_d2"}


def derivative_config(stride=1, dilation=1, width=256, height=5):
    config = plain_config(stride, dilation, width, height)
    config.variant = W256
    config.validate()
    return config


class VariantTest(unittest.TestCase):

    def test_settings_of_both_macros(self):
        self.assertEqual((BASE.name, BASE.max_width, BASE.part_code, BASE.sram_depth),
                         ("dwc_engine", 512, 0xDC33, 256))
        self.assertEqual(BASE.revision, model.IDENT_REVISION)
        self.assertEqual((W256.name, W256.max_width, W256.part_code, W256.revision,
                          W256.sram_depth), ("dwc_engine_w256", 256, 0xDC34, 0x01, 128))
        self.assertEqual(model.VARIANTS, {"dwc_engine": BASE, "dwc_engine_w256": W256})
        with self.assertRaises(ValueError):
            model.Variant("odd", 300, 0xDC35, 0x01)

    def test_ident_of_both_macros(self):
        self.assertEqual(model.ident(4, W256), 0xDC340104)
        self.assertEqual(model.ident(8, W256), 0xDC340108)
        self.assertEqual(model.ident(4, BASE), model.IDENT_BASE | model.IDENT_REVISION << 8 | 4)
        self.assertEqual(model.ident(4), model.ident(4, BASE))
        for variant in (BASE, W256):
            registers = model.RingRegisters(variant)
            self.assertEqual(registers.read(model.ADDRESS_IDENT),
                             (RESPONSE, model.ident(4, variant)))
            self.assertEqual(registers.write(model.ADDRESS_IDENT, 0), ERROR)
            self.assertEqual(registers.read(model.ADDRESS_IDENT),
                             (RESPONSE, model.ident(4, variant)))

    def test_width_over_the_maximum_is_unrepresentable(self):
        self.assertEqual(derivative_config(width=256).width, 256)
        with self.assertRaises(ValueError):
            derivative_config(width=257)
        self.assertEqual(plain_config(width=512).width, 512)

        words = plain_config(width=300).to_registers()
        self.assertEqual(Config.from_registers(words).width, 300)
        with self.assertRaises(ValueError):
            Config.from_registers(words, W256)

    def test_register_round_trip(self):
        rng = random.Random(30)
        for stride in (1, 2):
            for dilation in (1, 2):
                config = random_config(rng, stride, dilation, 256, 65536)
                config.variant = W256
                self.assertEqual(Config.from_registers(config.to_registers(), W256), config)


class GeometryRefusalTest(unittest.TestCase):

    LEGAL = 199 | 4 << 16

    def configured(self, variant, power_up=None):
        """Engine after a ring reset with every staging word written and committed."""
        registers = model.RingRegisters(variant, power_up=power_up)
        registers.ring_reset()
        words = plain_config(width=200, height=5).to_registers()
        for address in range(GEOMETRY + 1):
            self.assertEqual(registers.write(address, words[address]), RESPONSE)
        self.assertEqual(registers.write(COMMIT, 1), RESPONSE)
        self.assertEqual(registers.copy().width, 200)
        return registers

    def test_last_column_at_or_above_the_maximum_is_refused(self):
        registers = self.configured(W256)
        for last_column in (256, 257, 300, 511):
            data = last_column | 7 << 16
            self.assertEqual(registers.write(GEOMETRY, data), ERROR)
            self.assertEqual(registers.read(GEOMETRY), (RESPONSE, self.LEGAL))
        self.assertEqual(registers.write(GEOMETRY, 255 | 7 << 16), RESPONSE)
        self.assertEqual(registers.read(GEOMETRY), (RESPONSE, 255 | 7 << 16))

        # bits 15..9 lie outside the field and take no part in the refusal
        self.assertEqual(registers.write(GEOMETRY, 0xFEFF), RESPONSE)
        self.assertEqual(registers.read(GEOMETRY), (RESPONSE, 0xFF))

    def test_base_takes_every_last_column(self):
        registers = self.configured(BASE)
        for last_column in (255, 256, 300, 511):
            self.assertEqual(registers.write(GEOMETRY, last_column), RESPONSE)
            self.assertEqual(registers.read(GEOMETRY), (RESPONSE, last_column))

    def test_bit_8_reads_0_in_the_derivative(self):
        self.assertEqual(model.RingRegisters(W256, power_up=0xFFFFFFFF).read(GEOMETRY),
                         (RESPONSE, 0xFFFF00FF))
        self.assertEqual(model.RingRegisters(BASE, power_up=0xFFFFFFFF).read(GEOMETRY),
                         (RESPONSE, 0xFFFF01FF))

    def test_refused_write_then_commit_keeps_the_last_legal_width(self):
        registers = self.configured(W256)
        self.assertEqual(registers.write(GEOMETRY, 299 | 4 << 16), ERROR)
        self.assertEqual(registers.write(COMMIT, 1), RESPONSE)
        config = registers.copy()
        self.assertEqual((config.width, config.height, config.variant), (200, 5, W256))

    def test_refused_first_write_after_power_up_commits_256_at_most(self):
        registers = model.RingRegisters(W256, power_up=0xFFFFFFFF)
        registers.ring_reset()
        self.assertEqual(registers.write(GEOMETRY, 299), ERROR)
        self.assertEqual(registers.write(COMMIT, 1), RESPONSE)
        self.assertEqual(registers.copy().width, 256)

    def test_nine_stored_bits_break_the_rule(self):
        class NineBits(model.RingRegisters):
            def stored_bits(self, address):
                bits = super().stored_bits(address)
                return bits | 0x100 if address == GEOMETRY else bits

        registers = NineBits(W256, power_up=0xFFFFFFFF)
        registers.ring_reset()
        self.assertEqual(registers.write(GEOMETRY, 299), ERROR)
        registers.write(COMMIT, 1)
        with self.assertRaises(ValueError):
            registers.copy()

    def test_other_refusals_are_unchanged(self):
        for variant in (BASE, W256):
            with self.subTest(variant=variant.name):
                registers = self.configured(variant)
                self.assertEqual(registers.read(0x2E), (ERROR, 0))
                self.assertEqual(registers.write(0x3F, 1), ERROR)
                self.assertEqual(registers.write(model.ADDRESS_STATUS, 0), RESPONSE)
                self.assertEqual(registers.write(COMMIT, 0), RESPONSE)
                self.assertEqual(registers.read(COMMIT), (RESPONSE, 0))

                self.assertEqual(registers.write(COMMIT, 1), RESPONSE)
                self.assertEqual(registers.read(COMMIT), (RESPONSE, 1))
                self.assertEqual(registers.write(GEOMETRY, 99), ERROR)
                self.assertEqual(registers.write(model.ADDRESS_ACTIVATION, 0x1234), ERROR)
                self.assertEqual(registers.write(COMMIT, 1), ERROR)
                self.assertEqual(registers.copy().width, 200)
                self.assertEqual(registers.write(GEOMETRY, 99), RESPONSE)

    def test_commit_needs_every_staging_word(self):
        registers = model.RingRegisters(W256)
        registers.ring_reset()
        registers.write(GEOMETRY, self.LEGAL)
        registers.write(COMMIT, 1)
        with self.assertRaises(ValueError):
            registers.copy()


class DerivativeScheduleTest(unittest.TestCase):

    def test_full_row_at_every_stride_and_dilation(self):
        rng = random.Random(31)
        for lanes in LANES:
            for stride in (1, 2):
                for dilation in (1, 2):
                    with self.subTest(lanes=lanes, stride=stride, dilation=dilation):
                        config = random_config(rng, stride, dilation, 256, 5)
                        config.variant = W256
                        beats = frame_beats(rng, config, 2)
                        result = schedule_and_compare(self, config, beats, lanes, trace=True)
                        columns = {column for _, _, _, _, column in result.sram_log}
                        self.assertEqual(max(columns) // 2, W256.sram_depth - 1)
                        result.check_latency(bound=99, exact=True)
                        if lanes > 2:
                            result.check_latency()

    def test_wider_row_overruns_the_derivative_memory(self):
        rng = random.Random(32)
        config = random_config(rng, 1, 1, 300, 3)
        beats = frame_beats(rng, config)
        schedule_and_compare(self, config, beats, 4)
        config.variant = W256
        with self.assertRaises(ScheduleError):
            Schedule(config, 4).run(beats)

    def test_derivative_cases(self):
        names = [name for name, _, _, _ in make_cases.CASES if name.startswith("w256_")]
        self.assertEqual(names, ["w256_s1_d1", "w256_s1_d2", "w256_s2_d1", "w256_s2_d2",
                                 "w256_power_s2_d2"])
        modes = set()
        for name in names:
            with self.subTest(case=name):
                prefix = os.path.join(make_cases.CASES_DIRECTORY, name)
                config = model.read_config(prefix + ".cfg.hex", W256)
                beats = model.read_beats(prefix + ".in.hex")
                self.assertEqual(config.width, 256)
                self.assertEqual(model.read_config(prefix + ".cfg.hex").width, 256)
                schedule_and_compare(self, config, beats, 4)
                modes.add((config.stride, config.dilation))
        self.assertEqual(modes, {(1, 1), (1, 2), (2, 1), (2, 2)})

    def test_only_wide_cases_are_base_only(self):
        for name, _, _, _ in make_cases.CASES:
            with self.subTest(case=name):
                path = os.path.join(make_cases.CASES_DIRECTORY, name + ".cfg.hex")
                if name in BASE_ONLY_CASES:
                    with self.assertRaises(ValueError):
                        model.read_config(path, W256)
                else:
                    self.assertEqual(model.read_config(path, W256).variant, W256)

    def test_check_command_takes_the_variant(self):
        cases = make_cases.CASES_DIRECTORY
        with redirect_stdout(io.StringIO()), redirect_stderr(io.StringIO()):
            arguments = ["check", "--variant", "dwc_engine_w256"]
            self.assertEqual(model.main(arguments + [os.path.join(cases, "w256_s2_d2")]), 0)
            self.assertEqual(model.main(arguments + [os.path.join(cases, "w512_s1_d2")]), 1)
            self.assertEqual(model.main(["check", os.path.join(cases, "w512_s1_d2")]), 0)


# ============================================================================
# Case files and command line
# ============================================================================

class CaseFileTest(unittest.TestCase):

    def setUp(self):
        self.directory = tempfile.mkdtemp()
        self.files = make_cases.generate()
        make_cases.write(self.directory, self.files)

    def tearDown(self):
        shutil.rmtree(self.directory)

    def test_cases_are_small(self):
        self.assertLess(sum(len(text) for text in self.files.values()), 1 << 20)

    def test_check_passes_on_fresh_files(self):
        self.assertEqual(make_cases.check(self.directory, self.files), [])

    def test_check_fails_on_a_changed_file(self):
        path = os.path.join(self.directory, "s1_d1.out.hex")
        with open(path) as handle:
            lines = handle.read().split("\n")
        lines[3] = lines[3][:-1] + ("0" if lines[3][-1] != "0" else "1")
        with open(path, "w") as handle:
            handle.write("\n".join(lines))
        self.assertEqual(len(make_cases.check(self.directory, self.files)), 1)
        with redirect_stdout(io.StringIO()):
            self.assertEqual(make_cases.main(["--check", "--directory", self.directory]), 1)
            self.assertEqual(model.main(["check", os.path.join(self.directory, "s1_d1")]), 1)

    def test_check_fails_on_missing_and_extra_files(self):
        os.remove(os.path.join(self.directory, "w5_d2.txt"))
        with open(os.path.join(self.directory, "old.in.hex"), "w") as handle:
            handle.write("0\n")
        self.assertEqual(len(make_cases.check(self.directory, self.files)), 2)

    def test_every_case_passes_the_model_check(self):
        with redirect_stdout(io.StringIO()):
            for name, _, _, _ in make_cases.CASES:
                self.assertEqual(model.main(["check", os.path.join(self.directory, name)]), 0)

    def test_malformed_lines_are_refused(self):
        path = os.path.join(self.directory, "w5_d2.in.hex")
        with open(path, "a") as handle:
            handle.write("xyz\n")
        with self.assertRaises(ValueError):
            model.read_beats(path)
        with open(os.path.join(self.directory, "w5_d2.cfg.hex"), "a") as handle:
            handle.write("00000000\n")
        with self.assertRaises(ValueError):
            model.read_config(os.path.join(self.directory, "w5_d2.cfg.hex"))

    def test_activation_word_of_a_case_file(self):
        config = random_config(random.Random(22))
        self.assertEqual(model.config_text(config).split()[0x2D], "00000000")
        config.act_min, config.act_max = -20, 20
        lines = model.config_text(config).split()
        self.assertEqual(lines[0x2D], "800014ec")

        path = os.path.join(self.directory, "activation.cfg.hex")
        for word, expected in (("800014ec", (-20, 20)), ("00000000", (-128, 127))):
            lines[0x2D] = word
            with open(path, "w") as handle:
                handle.write("\n".join(lines) + "\n")
            read = model.read_config(path)
            self.assertEqual((read.act_min, read.act_max), expected)
        for word in ("000014ec", "800114ec", "00017f80"):
            lines[0x2D] = word
            with open(path, "w") as handle:
                handle.write("\n".join(lines) + "\n")
            with self.assertRaises(ValueError):
                model.read_config(path)

    def test_schedule_command(self):
        case = os.path.join(self.directory, "s1_d2")
        with redirect_stdout(io.StringIO()) as text:
            self.assertEqual(model.main(["schedule", case, "--lanes", "4"]), 0)
            self.assertEqual(model.main(["schedule", case, "--lanes", "2"]), 1)
            self.assertEqual(model.main(["schedule", case, "--valid-percent", "40",
                                         "--ready-percent", "30"]), 0)
        self.assertIn("interior 9, right edge 13", text.getvalue())

        log = os.path.join(self.directory, "slots.log")
        with redirect_stdout(io.StringIO()):
            self.assertEqual(model.main(["schedule", case, "--log", log]), 0)
        with open(log) as handle:
            lines = handle.read().splitlines()
        self.assertIn("PAD_COLUMN+WRITE_ONLY", "\n".join(lines))

        # steps of two frames, less pixels that share padding slots; at the
        # frame boundary the second frame's row d shares the last two
        steps = 2 * (8 * 17 + 6 * 2)
        shared = 2 * 3 * 2 + 2 * 17 + 2
        self.assertEqual(len(lines), 1 + steps - shared)


if __name__ == "__main__":
    unittest.main()
