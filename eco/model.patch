diff -ruN a/model/dwc_model.py b/model/dwc_model.py
--- a/model/dwc_model.py
+++ b/model/dwc_model.py
@@ -29,6 +29,14 @@
 ADDRESS_MODE     = 0x28
 ADDRESS_GEOMETRY = 0x29
 
+# activation clamp, release 1.2
+ADDRESS_ACTIVATION = 0x2D
+ACT_MIN_DEFAULT    = -128
+ACT_MAX_DEFAULT    = 127
+ACTIVATION_DEFAULT = 0x7F80
+IDENT_BASE         = 0xDC330000
+IDENT_REVISION     = 0x02
+
 SHORT_ROW        = 0x1
 LONG_ROW         = 0x2
 SHORT_FRAME      = 0x4
@@ -57,6 +65,10 @@
     return value - (1 << bits) if value >> (bits - 1) else value
 
 
+def ident(lanes):
+    return IDENT_BASE | IDENT_REVISION << 8 | lanes
+
+
 def status_text(status):
     names = [name for bit, name in STATUS_NAMES.items() if status & bit]
     return " ".join(names) if names else "none"
@@ -77,6 +89,8 @@
     dilation:    int = 1
     width:       int = 1
     height:      int = 1
+    act_min:     int = ACT_MIN_DEFAULT
+    act_max:     int = ACT_MAX_DEFAULT
 
     def __post_init__(self):
         self.validate()
@@ -101,6 +115,8 @@
         check(self.dilation in (1, 2), "dilation must be 1 or 2")
         check(1 <= self.width <= MAX_WIDTH, "width outside 1 to 512")
         check(1 <= self.height <= MAX_HEIGHT, "height outside 1 to 65,536")
+        check(-128 <= self.act_min <= 127, "ACT_MIN outside INT8")
+        check(-128 <= self.act_max <= 127, "ACT_MAX outside INT8")
 
     @classmethod
     def from_registers(cls, words):
@@ -121,12 +137,15 @@
 
         mode = words[ADDRESS_MODE]
         geometry = words[ADDRESS_GEOMETRY]
+        activation = words[ADDRESS_ACTIVATION]
         return cls(weights, biases, multipliers, shifts,
                    zero_point=to_signed(mode >> 8, 8),
                    stride=2 if mode & 1 else 1,
                    dilation=2 if mode & 2 else 1,
                    width=(geometry & 0x1FF) + 1,
-                   height=((geometry >> 16) & 0xFFFF) + 1)
+                   height=((geometry >> 16) & 0xFFFF) + 1,
+                   act_min=to_signed(activation, 8),
+                   act_max=to_signed(activation >> 8, 8))
 
     def to_registers(self):
         words = [0] * REGISTER_WORDS
@@ -141,6 +160,7 @@
                                | (self.dilation - 1) << 1
                                | (self.zero_point & 0xFF) << 8)
         words[ADDRESS_GEOMETRY] = (self.width - 1) | (self.height - 1) << 16
+        words[ADDRESS_ACTIVATION] = (self.act_min & 0xFF) | (self.act_max & 0xFF) << 8
         return words
 
     @property
@@ -171,9 +191,14 @@
     return magnitude if value >= 0 else -magnitude
 
 
-def requantize(total, multiplier, shift, zero_point):
+def clamp(value, act_min, act_max):
+    return min(max(value, act_min), act_max)
+
+
+def requantize(total, multiplier, shift, zero_point,
+               act_min=ACT_MIN_DEFAULT, act_max=ACT_MAX_DEFAULT):
     scaled = round_shift(total * multiplier, shift)
-    return max(-128, min(127, scaled + zero_point))
+    return clamp(max(-128, min(127, scaled + zero_point)), act_min, act_max)
 
 
 def window_result(config, taps):
@@ -187,7 +212,7 @@
                 if pixel is not None:
                     total += weights[3 * i + j] * pixel[c]
         result.append(requantize(total, config.multipliers[c], config.shifts[c],
-                                 config.zero_point))
+                                 config.zero_point, config.act_min, config.act_max))
     return tuple(result)
 
 
@@ -393,8 +418,29 @@
     return values
 
 
+# Word 0x2D of a case file is zero for the defaults, as in every case of
+# release 1.1. Any other ACTIVATION is stored with bit 31 set, which tells the
+# testbench to write bits 15..0 to 0x2D before the commit.
+CASE_WRITE_BIT = 1 << 31
+
+
+def case_activation(register):
+    return 0 if register == ACTIVATION_DEFAULT else CASE_WRITE_BIT | register
+
+
+def register_activation(word):
+    if word == 0:
+        return ACTIVATION_DEFAULT
+    if not word & CASE_WRITE_BIT or word & ~(CASE_WRITE_BIT | 0xFFFF):
+        raise ValueError(f"word 0x2D is {word:08x}, expected zero or bit 31 with "
+                         f"ACTIVATION in bits 15..0")
+    return word & 0xFFFF
+
+
 def config_text(config):
-    return "".join(f"{word:08x}\n" for word in config.to_registers())
+    words = config.to_registers()
+    words[ADDRESS_ACTIVATION] = case_activation(words[ADDRESS_ACTIVATION])
+    return "".join(f"{word:08x}\n" for word in words)
 
 
 def beats_text(beats):
@@ -406,6 +452,10 @@
     words = _read_hex(path, 8)
     if len(words) != REGISTER_WORDS:
         raise ValueError(f"{path}: expected {REGISTER_WORDS} lines, got {len(words)}")
+    try:
+        words[ADDRESS_ACTIVATION] = register_activation(words[ADDRESS_ACTIVATION])
+    except ValueError as error:
+        raise ValueError(f"{path}: {error}") from None
     return Config.from_registers(words)
 
 
@@ -995,6 +1045,51 @@
 
 
 # ============================================================================
+# Staging ACTIVATION and the commit request
+# ============================================================================
+
+class ActivationStaging:
+    """Staging ACTIVATION of release 1.2 across writes, commits and ring resets.
+
+    The commit handshake is reduced to the request level. copy() stands for
+    the core taking the commit, and the acknowledge phase is left out.
+    """
+
+    def __init__(self):
+        self.value = None
+        self.request = False
+
+    def write(self, value):
+        if self.request:
+            return False
+        self.value = value & 0xFFFF
+        return True
+
+    def commit(self):
+        if self.request:
+            return False
+        self.request = True
+        return True
+
+    def copy(self):
+        self.request = False
+        return self.value
+
+    def reset_edge(self):
+        """One rising ring edge with the ring reset asserted."""
+        # A request still high at this edge keeps the old word for one more
+        # ring period, in which the core may take a commit that it sampled
+        # before the reset reached it.
+        if not self.request:
+            self.value = ACTIVATION_DEFAULT
+        self.request = False
+
+    def ring_reset(self, edges=2):
+        for _ in range(edges):
+            self.reset_edge()
+
+
+# ============================================================================
 # Command line
 # ============================================================================
 
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -67,9 +67,12 @@
 # ============================================================================
 
 
-def random_case(stride, dilation, width, height, count, zero_point=None):
+def random_case(stride, dilation, width, height, count, zero_point=None, bounds=None):
     def build(rng):
         config = random_config(rng, stride, dilation, width, height, zero_point)
+        if bounds is not None:
+            config.act_min, config.act_max = bounds
+            config.validate()
         return config, frames(rng, config, count)
     return build
 
@@ -181,6 +184,14 @@
      "and 63, S of 0, ties at -2.5 and 1.5, saturation at both ends."),
     ("rq_zero_point", 118, random_case(1, 1, 7, 4, 1, zero_point=127),
      "Zero point 127 with random coefficients, saturating after the offset."),
+
+    # activation clamp, release 1.2
+    ("rq_clamp_relu6", 119, random_case(1, 2, 9, 5, 2, zero_point=-20, bounds=(-20, 20)),
+     "Release 1.2 clamp as a ReLU6-like range at zero point -20, ACT_MIN -20 and ACT_MAX 20 "
+     "(ACTIVATION 0x14EC), stride 1, dilation 2, width 9, two frames of five rows."),
+    ("rq_clamp_inverted", 120, random_case(2, 1, 7, 5, 2, zero_point=17, bounds=(52, 18)),
+     "Release 1.2 clamp with ACT_MIN 52 above ACT_MAX 18 (ACTIVATION 0x1234) at zero point "
+     "17, stride 2, width 7, two frames of five rows, every output byte 18."),
 ]
 
 
diff -ruN a/model/test_dwc_model.py b/model/test_dwc_model.py
--- a/model/test_dwc_model.py
+++ b/model/test_dwc_model.py
@@ -13,10 +13,11 @@
 
 import dwc_model as model
 import make_cases
-from dwc_model import (CONFIG_VALID, LATENCY_BOUND, PAD_ROW, PIPELINE_LATENCY, SHORT_ROW,
-                       STRAY_BEAT, WRITE_ONLY, Beat, Config, RandomGaps, RowMemory,
-                       RowOverwrite, Schedule, ScheduleError, SramConflict, StatusView,
-                       WindowError, expected_outputs, frames_from_stream, requantize,
+from dwc_model import (ACTIVATION_DEFAULT, CONFIG_VALID, LATENCY_BOUND, PAD_ROW,
+                       PIPELINE_LATENCY, SHORT_ROW, STRAY_BEAT, WRITE_ONLY,
+                       ActivationStaging, Beat, Config, RandomGaps, RowMemory, RowOverwrite,
+                       Schedule, ScheduleError, SramConflict, StatusView, WindowError, clamp,
+                       expected_outputs, frames_from_stream, requantize,
                        status_after_ring_reset, unpack_pixel)
 
 LANES = (2, 4, 8)
@@ -46,6 +47,17 @@
     return make_cases.run(rng, count, first, last)
 
 
+def outputs_of(config, beats):
+    return [value for beat in expected_outputs(beats, config)[0]
+            for value in unpack_pixel(beat.data)]
+
+
+def stored_case(name):
+    prefix = os.path.join(make_cases.CASES_DIRECTORY, name)
+    config = model.read_config(prefix + ".cfg.hex")
+    return config, model.read_beats(prefix + ".in.hex"), model.read_beats(prefix + ".out.hex")
+
+
 def schedule_and_compare(test, config, beats, lanes, **options):
     expected, status = expected_outputs(beats, config)
     result = Schedule(config, lanes, **options).run(beats)
@@ -81,7 +93,9 @@
         self.assertEqual(words[0x20], 0x003FABCD)
         self.assertEqual(words[0x28], 0x0000FE03)
         self.assertEqual(words[0x29], 0x00020010)
-        self.assertEqual(words[0x2A:], [0] * 22)
+        self.assertEqual(words[0x2A:0x2D], [0] * 3)
+        self.assertEqual(words[0x2D], ACTIVATION_DEFAULT)
+        self.assertEqual(words[0x2E:], [0] * 18)
 
     def test_out_of_range_values_are_refused(self):
         with self.assertRaises(ValueError):
@@ -135,6 +149,90 @@
         self.assertEqual(unpack_pixel(outputs[4].data), (1, 0, 0, 1, 1, 1, 1, 1))
 
 
+class ClampTest(unittest.TestCase):
+
+    def test_defaults_match_the_saturation_of_release_1_1(self):
+        rng = random.Random(20)
+        for _ in range(20000):
+            total = rng.randint(-(1 << 24), (1 << 24) - 1)
+            multiplier, shift = rng.randint(0, 0xFFFF), rng.randint(0, 63)
+            zero_point = rng.randint(-128, 127)
+            released = max(-128, min(127, model.round_shift(total * multiplier, shift)
+                                     + zero_point))
+            self.assertEqual(requantize(total, multiplier, shift, zero_point), released)
+        for value in range(-128, 128):
+            self.assertEqual(clamp(value, -128, 127), value)
+
+    def test_clamp_follows_zero_point_and_saturation(self):
+        self.assertEqual(requantize(100, 1, 0, 100, -128, 100), 100)
+        self.assertEqual(requantize(-200, 1, 0, -100, -50, 127), -50)
+        self.assertEqual(requantize(30, 1, 0, -10, -10, 127), 20)
+        self.assertEqual(requantize(-30, 1, 0, -10, -10, 127), -10)
+        self.assertEqual(requantize(-3, 1, 1, 0, -1, 127), -1)
+
+    def test_act_min_above_act_max_gives_act_max(self):
+        for value in range(-128, 128):
+            self.assertEqual(clamp(value, 52, 18), 18)
+            self.assertEqual(clamp(value, 127, -128), -128)
+
+    def test_clamp_in_the_other_order_breaks_the_rule(self):
+        swapped = lambda value, low, high: max(min(value, high), low)
+        self.assertNotEqual(swapped(0, 52, 18), clamp(0, 52, 18))
+
+    def test_release_1_1_cases_are_unchanged(self):
+        names = [name for name, _, _, _ in make_cases.CASES if "clamp" not in name]
+        self.assertEqual(len(names), 18)
+        for name in names:
+            with self.subTest(case=name):
+                config, beats, stored = stored_case(name)
+                self.assertEqual((config.act_min, config.act_max), (-128, 127))
+                self.assertEqual(expected_outputs(beats, config)[0], stored)
+
+    def test_clamp_cases_reach_both_bounds(self):
+        for name, seed, builder, _ in make_cases.CASES:
+            if "clamp" not in name:
+                continue
+            with self.subTest(case=name):
+                config, beats = builder(random.Random(seed))
+                self.assertNotEqual(config.zero_point, 0)
+                free = Config(**{**vars(config), "act_min": -128, "act_max": 127})
+                pairs = list(zip(outputs_of(free, beats), outputs_of(config, beats)))
+                self.assertTrue(all(after == clamp(before, config.act_min, config.act_max)
+                                    for before, after in pairs))
+                if config.act_min <= config.act_max:
+                    self.assertTrue(any(before < config.act_min for before, _ in pairs))
+                    self.assertTrue(any(before > config.act_max for before, _ in pairs))
+                    self.assertTrue(any(config.act_min < before < config.act_max
+                                        for before, _ in pairs))
+                else:
+                    self.assertEqual({after for _, after in pairs}, {config.act_max})
+
+    def test_schedule_applies_the_clamp(self):
+        for name, seed, builder, _ in make_cases.CASES:
+            if "clamp" not in name:
+                continue
+            for lanes in LANES:
+                with self.subTest(case=name, lanes=lanes):
+                    config, beats = builder(random.Random(seed))
+                    schedule_and_compare(self, config, beats, lanes)
+
+    def test_register_fields(self):
+        config = plain_config()
+        config.act_min, config.act_max = 52, 18
+        words = config.to_registers()
+        self.assertEqual(words[0x2D], 0x1234)
+        self.assertEqual(Config.from_registers(words), config)
+        words[0x2D] = 0x7FF6
+        self.assertEqual(Config.from_registers(words).act_min, -10)
+        self.assertEqual(Config.from_registers(words).act_max, 127)
+        with self.assertRaises(ValueError):
+            Config(**{**vars(config), "act_max": 128})
+
+    def test_ident_revision(self):
+        self.assertEqual(model.ident(4), 0xDC330204)
+        self.assertEqual(model.ident(8) >> 8 & 0xFF, 0x02)
+
+
 # ============================================================================
 # Convolution and output marks
 # ============================================================================
@@ -551,6 +649,75 @@
 
 
 # ============================================================================
+# Staging ACTIVATION across ring resets
+# ============================================================================
+
+class ActivationStagingTest(unittest.TestCase):
+
+    RELU = 0x7FF6
+
+    def pending(self):
+        staging = ActivationStaging()
+        staging.ring_reset()
+        self.assertTrue(staging.write(self.RELU))
+        self.assertTrue(staging.commit())
+        return staging
+
+    def test_ring_reset_loads_the_defaults(self):
+        staging = ActivationStaging()
+        self.assertIsNone(staging.value)
+        staging.ring_reset()
+        self.assertEqual(staging.value, ACTIVATION_DEFAULT)
+        staging.write(self.RELU)
+        staging.ring_reset()
+        self.assertEqual(staging.value, ACTIVATION_DEFAULT)
+
+    def test_writes_are_refused_while_a_commit_is_pending(self):
+        staging = self.pending()
+        self.assertFalse(staging.write(0x1234))
+        self.assertFalse(staging.commit())
+        self.assertEqual(staging.copy(), self.RELU)
+        self.assertTrue(staging.write(0x1234))
+
+    def test_load_waits_one_edge_after_the_request_falls(self):
+        staging = self.pending()
+        staging.reset_edge()
+        self.assertFalse(staging.request)
+        self.assertEqual(staging.value, self.RELU)
+        self.assertEqual(staging.copy(), self.RELU)
+        staging.reset_edge()
+        self.assertEqual(staging.value, ACTIVATION_DEFAULT)
+
+    def test_one_reset_edge_with_the_request_high_loads_nothing(self):
+        staging = self.pending()
+        staging.ring_reset(edges=1)
+        self.assertEqual(staging.value, self.RELU)
+
+    def test_commit_after_a_ring_reset_needs_0x2d_again(self):
+        rng = random.Random(21)
+        config = random_config(rng, width=6, height=3, zero_point=-10)
+        beats = frame_beats(rng, config)
+
+        def outputs_with(activation):
+            words = config.to_registers()
+            words[0x2D] = activation
+            return outputs_of(Config.from_registers(words), beats)
+
+        staging = self.pending()
+        staging.ring_reset()
+        self.assertTrue(staging.commit())
+        unclamped = outputs_with(staging.copy())
+        self.assertEqual(unclamped, outputs_of(config, beats))
+        self.assertTrue(any(value < -10 for value in unclamped))
+
+        staging.ring_reset()
+        self.assertTrue(staging.write(self.RELU))
+        self.assertTrue(staging.commit())
+        self.assertEqual(outputs_with(staging.copy()),
+                         [max(value, -10) for value in unclamped])
+
+
+# ============================================================================
 # Case files and command line
 # ============================================================================
 
@@ -604,6 +771,27 @@
         with self.assertRaises(ValueError):
             model.read_config(os.path.join(self.directory, "w5_d2.cfg.hex"))
 
+    def test_activation_word_of_a_case_file(self):
+        config = random_config(random.Random(22))
+        self.assertEqual(model.config_text(config).split()[0x2D], "00000000")
+        config.act_min, config.act_max = -20, 20
+        lines = model.config_text(config).split()
+        self.assertEqual(lines[0x2D], "800014ec")
+
+        path = os.path.join(self.directory, "activation.cfg.hex")
+        for word, expected in (("800014ec", (-20, 20)), ("00000000", (-128, 127))):
+            lines[0x2D] = word
+            with open(path, "w") as handle:
+                handle.write("\n".join(lines) + "\n")
+            read = model.read_config(path)
+            self.assertEqual((read.act_min, read.act_max), expected)
+        for word in ("000014ec", "800114ec", "00017f80"):
+            lines[0x2D] = word
+            with open(path, "w") as handle:
+                handle.write("\n".join(lines) + "\n")
+            with self.assertRaises(ValueError):
+                model.read_config(path)
+
     def test_schedule_command(self):
         case = os.path.join(self.directory, "s1_d2")
         with redirect_stdout(io.StringIO()) as text:
