#!/usr/bin/env python3
# ============================================================================
# dwc_model.py
# Reference model of the depthwise convolution engine
# ============================================================================

import argparse
import random
import sys
from collections import deque
from dataclasses import dataclass

# ============================================================================
# Constants
# ============================================================================

CHANNELS         = 8
TAPS             = 9
ROW_SLOTS        = 5
PHASES           = 2
SRAM_DEPTH       = 256
REGISTER_WORDS   = 64
MAX_WIDTH        = 512
MAX_HEIGHT       = 65536

ADDRESS_WEIGHT   = 0x00
ADDRESS_BIAS     = 0x18
ADDRESS_SCALE    = 0x20
ADDRESS_MODE     = 0x28
ADDRESS_GEOMETRY = 0x29

# activation clamp, release 1.2
ADDRESS_ACTIVATION = 0x2D
ACT_MIN_DEFAULT    = -128
ACT_MAX_DEFAULT    = 127
ACTIVATION_DEFAULT = 0x7F80
IDENT_BASE         = 0xDC330000
IDENT_REVISION     = 0x04

SHORT_ROW        = 0x1
LONG_ROW         = 0x2
SHORT_FRAME      = 0x4
STRAY_BEAT       = 0x8

STATUS_NAMES     = {SHORT_ROW: "SHORT_ROW", LONG_ROW: "LONG_ROW",
                    SHORT_FRAME: "SHORT_FRAME", STRAY_BEAT: "STRAY_BEAT"}
CONFIG_VALID     = 0x100
RING_RESET       = 0x400
STATUS_SYNCED    = CONFIG_VALID | SHORT_ROW | LONG_ROW | SHORT_FRAME | STRAY_BEAT
SYNC_STAGES      = 2

# interior window latency and latency bound, by lane count
PIPELINE_LATENCY = {8: 8, 4: 9, 2: 11}
LATENCY_BOUND    = {8: 13, 4: 14, 2: 16}

WRITE_ONLY       = "WRITE_ONLY"
FULL             = "FULL"
PAD_ROW          = "PAD_ROW"
PAD_COLUMN       = "PAD_COLUMN"

ZERO_PIXEL       = (0,) * CHANNELS


# ============================================================================
# Macros of the family
# ============================================================================

@dataclass(frozen=True)
class Variant:
    name:      str
    max_width: int
    part_code: int
    revision:  int

    def __post_init__(self):
        if not 2 <= self.max_width <= MAX_WIDTH or self.max_width & (self.max_width - 1):
            raise ValueError(f"{self.name}: maximum width {self.max_width} is not a power of "
                             f"two up to {MAX_WIDTH}")

    @property
    def sram_depth(self):
        return self.max_width // PHASES

    @property
    def column_mask(self):
        return self.max_width - 1


# The base takes its part code and revision from the constants above, so that
# a patch of IDENT_REVISION reaches every use of the base's identity.
BASE     = Variant("dwc_engine", MAX_WIDTH, IDENT_BASE >> 16, IDENT_REVISION)
W256     = Variant("dwc_engine_w256", 256, 0xDC34, 0x01)
VARIANTS = {variant.name: variant for variant in (BASE, W256)}


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def ident(lanes, variant=BASE):
    return variant.part_code << 16 | variant.revision << 8 | lanes


def status_text(status):
    names = [name for bit, name in STATUS_NAMES.items() if status & bit]
    return " ".join(names) if names else "none"


# ============================================================================
# Configuration
# ============================================================================

@dataclass
class Config:
    weights:     list
    biases:      list
    multipliers: list
    shifts:      list
    zero_point:  int = 0
    stride:      int = 1
    dilation:    int = 1
    width:       int = 1
    height:      int = 1
    act_min:     int = ACT_MIN_DEFAULT
    act_max:     int = ACT_MAX_DEFAULT
    variant:     Variant = BASE

    def __post_init__(self):
        self.validate()

    def validate(self):
        def check(condition, message):
            if not condition:
                raise ValueError(message)

        check(len(self.weights) == CHANNELS, "weights need eight channels")
        for taps in self.weights:
            check(len(taps) == TAPS, "every channel needs nine weights")
            check(all(-128 <= w <= 127 for w in taps), "weight outside INT8")
        check(len(self.biases) == CHANNELS, "biases need eight channels")
        check(all(-(1 << 23) <= b < (1 << 23) for b in self.biases), "bias outside 24 bits")
        check(len(self.multipliers) == CHANNELS, "multipliers need eight channels")
        check(all(0 <= m < (1 << 16) for m in self.multipliers), "multiplier outside 16 bits")
        check(len(self.shifts) == CHANNELS, "shifts need eight channels")
        check(all(0 <= s < 64 for s in self.shifts), "shift outside 6 bits")
        check(-128 <= self.zero_point <= 127, "zero point outside INT8")
        check(self.stride in (1, 2), "stride must be 1 or 2")
        check(self.dilation in (1, 2), "dilation must be 1 or 2")
        check(1 <= self.width <= self.variant.max_width,
              f"width outside 1 to {self.variant.max_width} of {self.variant.name}")
        check(1 <= self.height <= MAX_HEIGHT, "height outside 1 to 65,536")
        check(-128 <= self.act_min <= 127, "ACT_MIN outside INT8")
        check(-128 <= self.act_max <= 127, "ACT_MAX outside INT8")

    @classmethod
    def from_registers(cls, words, variant=BASE):
        if len(words) != REGISTER_WORDS:
            raise ValueError(f"expected {REGISTER_WORDS} register words, got {len(words)}")

        weights = []
        for c in range(CHANNELS):
            taps = []
            for t in range(TAPS):
                word = words[ADDRESS_WEIGHT + 3 * c + t // 4]
                taps.append(to_signed(word >> (8 * (t % 4)), 8))
            weights.append(taps)

        biases = [to_signed(words[ADDRESS_BIAS + c], 24) for c in range(CHANNELS)]
        multipliers = [words[ADDRESS_SCALE + c] & 0xFFFF for c in range(CHANNELS)]
        shifts = [(words[ADDRESS_SCALE + c] >> 16) & 0x3F for c in range(CHANNELS)]

        mode = words[ADDRESS_MODE]
        geometry = words[ADDRESS_GEOMETRY]
        activation = words[ADDRESS_ACTIVATION]
        return cls(weights, biases, multipliers, shifts,
                   zero_point=to_signed(mode >> 8, 8),
                   stride=2 if mode & 1 else 1,
                   dilation=2 if mode & 2 else 1,
                   width=(geometry & 0x1FF) + 1,
                   height=((geometry >> 16) & 0xFFFF) + 1,
                   act_min=to_signed(activation, 8),
                   act_max=to_signed(activation >> 8, 8),
                   variant=variant)

    def to_registers(self):
        words = [0] * REGISTER_WORDS

        for c in range(CHANNELS):
            for t, weight in enumerate(self.weights[c]):
                words[ADDRESS_WEIGHT + 3 * c + t // 4] |= (weight & 0xFF) << (8 * (t % 4))
            words[ADDRESS_BIAS + c] = self.biases[c] & 0xFFFFFF
            words[ADDRESS_SCALE + c] = self.multipliers[c] | (self.shifts[c] << 16)

        words[ADDRESS_MODE] = ((self.stride - 1)
                               | (self.dilation - 1) << 1
                               | (self.zero_point & 0xFF) << 8)
        words[ADDRESS_GEOMETRY] = (self.width - 1) | (self.height - 1) << 16
        words[ADDRESS_ACTIVATION] = (self.act_min & 0xFF) | (self.act_max & 0xFF) << 8
        return words

    @property
    def output_width(self):
        return (self.width + self.stride - 1) // self.stride

    @property
    def output_height(self):
        return (self.height + self.stride - 1) // self.stride


# ============================================================================
# Arithmetic
# ============================================================================

def pack_pixel(channels):
    return sum((value & 0xFF) << (8 * c) for c, value in enumerate(channels))


def unpack_pixel(data):
    return tuple(to_signed(data >> (8 * c), 8) for c in range(CHANNELS))


def round_shift(value, shift):
    if shift == 0:
        return value
    magnitude = (abs(value) + (1 << (shift - 1))) >> shift
    return magnitude if value >= 0 else -magnitude


def clamp(value, act_min, act_max):
    return min(max(value, act_min), act_max)


def requantize(total, multiplier, shift, zero_point,
               act_min=ACT_MIN_DEFAULT, act_max=ACT_MAX_DEFAULT):
    scaled = round_shift(total * multiplier, shift)
    return clamp(max(-128, min(127, scaled + zero_point)), act_min, act_max)


def window_result(config, taps):
    result = []
    for c in range(CHANNELS):
        total = config.biases[c]
        weights = config.weights[c]
        for i in range(3):
            for j in range(3):
                pixel = taps[i][j]
                if pixel is not None:
                    total += weights[3 * i + j] * pixel[c]
        result.append(requantize(total, config.multipliers[c], config.shifts[c],
                                 config.zero_point, config.act_min, config.act_max))
    return tuple(result)


# ============================================================================
# Stream framing
# ============================================================================

@dataclass(frozen=True)
class Beat:
    data:  int
    tuser: bool = False
    tlast: bool = False

    def word(self):
        return int(self.tuser) << 65 | int(self.tlast) << 64 | self.data

    @classmethod
    def from_word(cls, word):
        if word >> 66:
            raise ValueError(f"beat word {word:x} sets bits above 65")
        return cls(word & ((1 << 64) - 1), bool(word >> 65 & 1), bool(word >> 64 & 1))


@dataclass
class Pixel:
    frame:  int
    row:    int
    column: int
    value:  tuple
    beat:   int = None


@dataclass
class FrameStart:
    frame: int


@dataclass
class FrameEnd:
    frame: int


class Ingress:
    """Applies the frame rules to beats in arrival order."""

    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.status = 0
        self.frames = 0
        self.open = False
        self.dropping = False
        self.row = 0
        self.column = 0

    def next_position(self):
        if not self.open:
            return "new"
        if self.dropping:
            return None
        return (self.frames, self.row, self.column)

    def take(self, beat, index):
        events = []

        if beat.tuser:
            if self.open:
                self.status |= SHORT_FRAME
                events += self._complete_frame()
            self.dropping = False
            self.frames += 1
            self.open = True
            self.row = 0
            self.column = 0
            events.append(FrameStart(self.frames))
        elif self.dropping:
            if beat.tlast:
                self.dropping = False
            return events
        elif not self.open:
            self.status |= STRAY_BEAT
            return events

        events.append(Pixel(self.frames, self.row, self.column,
                            unpack_pixel(beat.data), index))

        if self.column == self.width - 1:
            if not beat.tlast:
                self.status |= LONG_ROW
                self.dropping = True
            events += self._end_row()
        elif beat.tlast:
            self.status |= SHORT_ROW
            events += self._complete_row(self.column + 1)
        else:
            self.column += 1
        return events

    def _complete_row(self, start):
        events = [Pixel(self.frames, self.row, x, ZERO_PIXEL)
                  for x in range(start, self.width)]
        return events + self._end_row()

    def _end_row(self):
        self.row += 1
        self.column = 0
        if self.row < self.height:
            return []
        self.open = False
        return [FrameEnd(self.frames)]

    def _complete_frame(self):
        events = []
        while self.open:
            events += self._complete_row(self.column)
        return events


# ============================================================================
# Convolution
# ============================================================================

@dataclass
class Frame:
    number:   int
    pixels:   list
    beats:    list
    complete: bool = False


def frames_from_stream(beats, config):
    ingress = Ingress(config.width, config.height)
    frames = []

    for index, beat in enumerate(beats):
        for event in ingress.take(beat, index):
            if isinstance(event, FrameStart):
                pixels = [[None] * config.width for _ in range(config.height)]
                origins = [[None] * config.width for _ in range(config.height)]
                frames.append(Frame(event.frame, pixels, origins))
            elif isinstance(event, Pixel):
                frames[-1].pixels[event.row][event.column] = event.value
                frames[-1].beats[event.row][event.column] = event.beat
            else:
                frames[-1].complete = True
    return frames, ingress.status


def convolve(frame, config):
    stride, dilation = config.stride, config.dilation
    height, width = config.height, config.width

    def pixel_at(y, x):
        if 0 <= y < height and 0 <= x < width:
            return frame.pixels[y][x]
        return None

    rows = []
    for y in range(0, height, stride):
        row = []
        for x in range(0, width, stride):
            taps = [[pixel_at(y + (i - 1) * dilation, x + (j - 1) * dilation)
                     for j in range(3)] for i in range(3)]
            row.append(window_result(config, taps))
        rows.append(row)
    return rows


def output_beat(config, output_row, output_column, channels):
    return Beat(pack_pixel(channels),
                tuser=output_row == 0 and output_column == 0,
                tlast=output_column == config.output_width - 1)


def expected_outputs(beats, config):
    frames, status = frames_from_stream(beats, config)
    if frames and not frames[-1].complete:
        raise ValueError(f"frame {frames[-1].number} is not complete at the end of the stream")

    outputs = []
    for frame in frames:
        for y, row in enumerate(convolve(frame, config)):
            for x, channels in enumerate(row):
                outputs.append(output_beat(config, y, x, channels))
    return outputs, status


# ============================================================================
# Case files
# ============================================================================

def _read_hex(path, digits):
    with open(path) as handle:
        text = handle.read()
    lines = text.split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    values = []
    for number, line in enumerate(lines, 1):
        if len(line) != digits or any(ch not in "0123456789abcdefABCDEF" for ch in line):
            raise ValueError(f"{path}:{number}: expected {digits} hex digits, got '{line}'")
        values.append(int(line, 16))
    return values


# Word 0x2D of a case file is zero for the defaults, as in every case of
# release 1.1. Any other ACTIVATION is stored with bit 31 set, which tells the
# testbench to write bits 15..0 to 0x2D before the commit.
CASE_WRITE_BIT = 1 << 31


def case_activation(register):
    return 0 if register == ACTIVATION_DEFAULT else CASE_WRITE_BIT | register


def register_activation(word):
    if word == 0:
        return ACTIVATION_DEFAULT
    if not word & CASE_WRITE_BIT or word & ~(CASE_WRITE_BIT | 0xFFFF):
        raise ValueError(f"word 0x2D is {word:08x}, expected zero or bit 31 with "
                         f"ACTIVATION in bits 15..0")
    return word & 0xFFFF


def config_text(config):
    words = config.to_registers()
    words[ADDRESS_ACTIVATION] = case_activation(words[ADDRESS_ACTIVATION])
    return "".join(f"{word:08x}\n" for word in words)


def beats_text(beats):
    lines = [f"{len(beats):017x}"] + [f"{beat.word():017x}" for beat in beats]
    return "\n".join(lines) + "\n"


def read_config(path, variant=BASE):
    words = _read_hex(path, 8)
    if len(words) != REGISTER_WORDS:
        raise ValueError(f"{path}: expected {REGISTER_WORDS} lines, got {len(words)}")
    try:
        words[ADDRESS_ACTIVATION] = register_activation(words[ADDRESS_ACTIVATION])
    except ValueError as error:
        raise ValueError(f"{path}: {error}") from None
    try:
        return Config.from_registers(words, variant)
    except ValueError as error:
        raise ValueError(f"{path}: {error}") from None


def read_beats(path):
    words = _read_hex(path, 17)
    if not words or words[0] != len(words) - 1:
        raise ValueError(f"{path}: first line does not match the number of beats")
    return [Beat.from_word(word) for word in words[1:]]


# ============================================================================
# Schedule
# ============================================================================

class ScheduleError(Exception):
    pass


class SramConflict(ScheduleError):
    pass


class RowOverwrite(ScheduleError):
    pass


class WindowError(ScheduleError):
    pass


@dataclass
class Word:
    index:       int
    tag:         tuple
    value:       tuple
    last_reader: int = None


class RowMemory:
    """Five row slots by two phases, one access per SRAM and cycle."""

    def __init__(self, dilation, trace=False, depth=SRAM_DEPTH):
        self.dilation = dilation
        self.depth = depth
        self.words = [[[None] * depth for _ in range(PHASES)] for _ in range(ROW_SLOTS)]
        self.accesses = [0] * (ROW_SLOTS * PHASES)
        self.cycle = None
        self.used = {}
        self.log = [] if trace else None

    def begin(self, cycle):
        if cycle != self.cycle:
            self.cycle = cycle
            self.used = {}

    def _claim(self, operation, index, column):
        sram = 2 * (index % ROW_SLOTS) + column % 2
        action = f"{operation} of row index {index} column {column}"
        if column // 2 >= self.depth:
            raise ScheduleError(f"cycle {self.cycle}: {action} lies beyond the "
                                f"{self.depth} words of SRAM {sram}")
        if sram in self.used:
            raise SramConflict(f"cycle {self.cycle}: SRAM {sram} sees {self.used[sram]} "
                               f"and {action}")
        self.used[sram] = action
        self.accesses[sram] += 1
        if self.log is not None:
            self.log.append((self.cycle, sram, operation, index, column))
        return index % ROW_SLOTS, column % 2, column // 2

    def read(self, reader, index, column):
        slot, phase, address = self._claim("read", index, column)
        word = self.words[slot][phase][address]
        if word is None:
            return None
        if word.index > index:
            raise RowOverwrite(f"cycle {self.cycle}: row index {reader} reads row index "
                               f"{index} column {column}, already overwritten by row index "
                               f"{word.index}")
        if word.index == index:
            word.last_reader = reader if word.last_reader is None else max(word.last_reader, reader)
        return word

    def write(self, index, column, tag, value):
        slot, phase, address = self._claim("write", index, column)
        old = self.words[slot][phase][address]
        if old is not None:
            last = old.index + 2 * self.dilation
            if old.last_reader is None or old.last_reader < last:
                raise RowOverwrite(f"cycle {self.cycle}: row index {index} overwrites row "
                                   f"index {old.index} column {column} before row index "
                                   f"{last} has read it")
        self.words[slot][phase][address] = Word(index, tag, value)


@dataclass
class SlotPlan:
    kind:      str
    output:    tuple = None
    own_pixel: bool = False
    shared:    bool = False
    following: bool = False
    following_full: bool = False

    @property
    def takes_pixel(self):
        return self.own_pixel or self.shared or self.following


@dataclass
class OutputRecord:
    frame:            int
    row:              int
    column:           int
    beat:             Beat
    issue_cycle:      int
    ready_cycle:      int
    handshake_cycle:  int = None
    edge:             str = "interior"
    pad_column:       int = 0
    completing_beat:  int = None
    latency:          int = None
    expected_latency: int = None


class SlotFrame:
    """Slot position and row bookkeeping of one frame in the sequencer."""

    def __init__(self, number, base, config):
        self.number = number
        self.base = base
        self.width = config.width
        self.height = config.height
        self.dilation = config.dilation
        self.step = ("column", 0, 0)
        self.shared = 0
        self.next_row = 0
        self.next_column = 0
        self.beats = [[None] * config.width for _ in range(config.height)]

    @property
    def first_pad(self):
        # Row-end slots whose output column would be negative (W < d) are not issued
        return max(1, self.dilation + 1 - self.width)

    @property
    def all_taken(self):
        return self.next_row >= self.height

    def kind(self):
        form, row, _ = self.step
        if form == "pad":
            return PAD_COLUMN
        if row >= self.height:
            return PAD_ROW
        return WRITE_ONLY if row < self.dilation else FULL

    def output(self, stride):
        form, row, value = self.step
        y = row - self.dilation
        x = value - self.dilation if form == "column" else self.width - 1 - self.dilation + value
        if y < 0 or x < 0 or y % stride or x % stride:
            return None
        return (y, x)

    def shared_position(self):
        form, row, _ = self.step
        if form == "pad" and row + 1 < self.height and self.shared < self.width:
            return (row + 1, self.shared)
        return None

    def take(self, pixel):
        if (pixel.row, pixel.column) != (self.next_row, self.next_column):
            raise ScheduleError(f"frame {self.number}: pixel ({pixel.row}, {pixel.column}) "
                                f"out of order, expected ({self.next_row}, {self.next_column})")
        self.beats[pixel.row][pixel.column] = pixel.beat
        self.next_column += 1
        if self.next_column == self.width:
            self.next_column = 0
            self.next_row += 1

    def resume(self):
        # A row d that was taken whole in the previous frame's row-end slots
        # still owes its own row-end slots
        finished = self.next_row - 1
        if self.next_column == 0 and finished >= self.dilation:
            self.step = ("pad", finished, self.first_pad)
        elif self.next_row < self.height:
            self.step = ("column", self.next_row, self.next_column)
        else:
            self.step = ("column", self.height, 0)

    def advance(self):
        form, row, value = self.step
        d = self.dilation

        if form == "column" and value + 1 < self.width:
            self.step = ("column", row, value + 1)
            return
        if form == "pad" and value < d:
            self.step = ("pad", row, value + 1)
            return
        if form == "column" and row >= d:
            self.step = ("pad", row, self.first_pad)
            return

        start = 0
        if form == "pad":
            start = self.shared
            self.shared = 0
        row += 1
        if row >= self.height + d:
            self.step = None
        elif start < self.width:
            self.step = ("column", row, start)
        else:
            self.step = ("pad", row, self.first_pad)


@dataclass
class ScheduleResult:
    outputs:    list
    status:     int
    cycles:     int
    accepted:   list
    accesses:   list
    beat_slots: list
    slots:      list
    sram_log:   list
    open_frame: bool
    lanes:      int

    def beats(self):
        return [record.beat for record in self.outputs]

    def latencies(self, edge):
        return [r.latency for r in self.outputs if r.edge == edge and r.latency is not None]

    def check_latency(self, bound=None, exact=False):
        """Raise when a window misses the bound, or its expected latency when exact."""
        bound = LATENCY_BOUND[self.lanes] if bound is None else bound
        for record in self.outputs:
            if record.edge == "bottom" or record.latency is None:
                continue
            where = (f"frame {record.frame} output ({record.row}, {record.column}), "
                     f"{record.edge} edge")
            if record.latency > bound:
                raise ScheduleError(f"{where}: latency {record.latency} over the bound {bound}")
            if exact and record.latency != record.expected_latency:
                raise ScheduleError(f"{where}: latency {record.latency}, expected "
                                    f"{record.expected_latency}")


class RandomGaps:
    """Per-cycle availability with a fixed seed."""

    def __init__(self, seed, percent):
        self.random = random.Random(seed)
        self.percent = percent
        self.values = []

    def __call__(self, cycle, index=None):
        while len(self.values) <= cycle:
            self.values.append(self.random.randrange(100) < self.percent)
        return self.values[cycle]


class Schedule:
    """Cycle-by-cycle slot schedule of the sequencer and row memory."""

    def __init__(self, config, lanes=4, offered=None, ready=None,
                 early_next_frame=False, trace=False, watchdog=20000):
        if lanes not in PIPELINE_LATENCY:
            raise ValueError("lanes must be 2, 4 or 8")
        self.config = config
        self.lanes = lanes
        self.period = 8 // lanes
        self.latency = PIPELINE_LATENCY[lanes]
        self.depth = 2 * lanes
        self.offered = offered or (lambda cycle, index: True)
        self.ready = ready or (lambda cycle: True)
        self.early_next_frame = early_next_frame
        self.trace = trace
        self.watchdog = watchdog

    # ------------------------------------------------------------------------
    # Run
    # ------------------------------------------------------------------------

    def run(self, beats):
        config = self.config
        self.ingress = Ingress(config.width, config.height)
        self.memory = RowMemory(config.dilation, self.trace, config.variant.sram_depth)
        self.window = deque([[None, None, None] for _ in range(5)], maxlen=5)
        self.queue = deque()
        self.fifo = deque()
        self.occupied = 0
        self.released = 0
        self.current = None
        self.following = None
        self.next_base = 0
        self.frames = {}
        self.outputs = []
        self.beat_slots = []
        self.slots = []
        self.accepted = accepted = [None] * len(beats)

        next_beat = 0
        cycle = 0
        progress = 0
        while True:
            if cycle - progress > self.watchdog:
                raise ScheduleError(f"no progress for {self.watchdog} cycles at cycle {cycle}")

            self.occupied -= self.released
            self.released = 0

            if cycle % self.period == 0 and self._slot(cycle):
                progress = cycle

            if self.fifo and self.fifo[0].ready_cycle <= cycle and self.ready(cycle):
                record = self.fifo.popleft()
                record.handshake_cycle = cycle
                self.outputs.append(record)
                self.released += 1
                progress = cycle

            if (next_beat < len(beats) and self._accepting(cycle)
                    and self.offered(cycle, next_beat)):
                accepted[next_beat] = cycle
                self.queue.extend(self.ingress.take(beats[next_beat], next_beat))
                next_beat += 1
                progress = cycle

            waiting = self.current is None or self.current.kind() in (WRITE_ONLY, FULL)
            if next_beat == len(beats) and not self.queue and not self.fifo and waiting:
                break
            cycle += 1

        for record in self.outputs:
            self._measure(record, accepted)

        return ScheduleResult(self.outputs, self.ingress.status, cycle + 1, accepted,
                              self.memory.accesses, self.beat_slots, self.slots,
                              self.memory.log, self.current is not None, self.lanes)

    # ------------------------------------------------------------------------
    # Slot issue
    # ------------------------------------------------------------------------

    def _settle(self):
        while self.queue:
            event = self.queue[0]
            if isinstance(event, FrameEnd):
                self.queue.popleft()
                continue
            if isinstance(event, FrameStart):
                if self.current is None:
                    self.current = self._adopt(event.frame)
                    self.queue.popleft()
                    continue
                if self.current.all_taken and self.following is None:
                    self.following = self._adopt(event.frame)
                    self.queue.popleft()
                    continue
            break

    def _adopt(self, number):
        frame = SlotFrame(number, self.next_base, self.config)
        self.next_base += self.config.height
        self.frames[number] = frame
        return frame

    def _slot(self, cycle):
        self._settle()
        head = self.queue[0] if self.queue and isinstance(self.queue[0], Pixel) else None
        plan = self._plan(self.current, self.following, head, self.depth - self.occupied)
        if plan is None:
            return False
        self._issue(cycle, plan, head if plan.takes_pixel else None)
        self._settle()
        return True

    def _may_write_following(self, current, row):
        form, current_row, _ = current.step
        padding_row = current_row - current.height

        # The early switch exists only for tests. It lets the next frame write
        # one row too soon, so that a test can see the conflict check fail.
        early = 1 if self.early_next_frame else 0
        if row > self.config.dilation:
            return False
        if row == self.config.dilation:
            # Row d is a FULL row and shares only the last padding row's
            # row-end slots, as at any row end
            return form == "pad" and padding_row == self.config.dilation - 1
        return row <= padding_row + early or (row == padding_row + 1 + early and form == "pad")

    def _plan(self, current, following, pixel, free):
        if current is None:
            return None

        kind = current.kind()
        output = current.output(self.config.stride)
        if output is not None and free <= 0:
            return None

        if kind in (WRITE_ONLY, FULL):
            if pixel is None or pixel.frame != current.number:
                return None
            return SlotPlan(kind, output, own_pixel=True)

        plan = SlotPlan(kind, output)
        if pixel is None:
            return plan
        if pixel.frame == current.number:
            plan.shared = current.shared_position() == (pixel.row, pixel.column)
        elif following is not None and pixel.frame == following.number:
            plan.following = self._may_write_following(current, pixel.row)
            plan.following_full = plan.following and pixel.row == self.config.dilation
        return plan

    def _accepting(self, cycle):
        if (cycle + 1) % self.period or self.queue:
            return False

        free = self.depth - (self.occupied - self.released)
        position = self.ingress.next_position()
        if position is None:
            return True

        current, following = self.current, self.following
        if position == "new":
            number = self.ingress.frames + 1
            probe = Pixel(number, 0, 0, None)
            if current is None:
                current = SlotFrame(number, 0, self.config)
            elif current.all_taken and following is None:
                following = SlotFrame(number, 0, self.config)
            else:
                return False
        else:
            probe = Pixel(*position, None)

        plan = self._plan(current, following, probe, free)
        return plan is not None and plan.takes_pixel

    def _issue(self, cycle, plan, pixel):
        frame = self.current
        form, row, value = frame.step
        self.memory.begin(cycle)
        kinds = [plan.kind]

        if plan.kind == WRITE_ONLY:
            self._write(frame, pixel)
        elif plan.kind == FULL:
            self._shift(frame, row, value, pixel)
        elif plan.kind == PAD_ROW:
            self._shift(frame, row, value, None)
        elif plan.shared:
            self._shift(frame, row + 1, frame.shared, pixel)
            frame.shared += 1
            kinds.append(FULL)

        if plan.following_full:
            self._shift(self.following, pixel.row, pixel.column, pixel)
            frame.shared += 1
            kinds.append(FULL)
        elif plan.following:
            self._write(self.following, pixel)
            kinds.append(WRITE_ONLY)

        if pixel is not None:
            self.queue.popleft()
            if pixel.beat is not None:
                self.beat_slots.append(cycle)

        if plan.output is not None:
            y, x = plan.output
            offset = 0 if form == "column" else value - frame.shared
            channels = window_result(self.config, self._taps(frame, y, x, offset))
            stride = self.config.stride
            record = OutputRecord(frame.number, y // stride, x // stride,
                                  output_beat(self.config, y // stride, x // stride, channels),
                                  cycle, cycle + self.latency - 1)
            self.fifo.append(record)
            self.occupied += 1
            if self.occupied > self.depth:
                raise ScheduleError(f"cycle {cycle}: output buffer holds {self.occupied} "
                                    f"of {self.depth} entries")

        if self.trace:
            taken = None if pixel is None else (pixel.frame, pixel.row, pixel.column, pixel.beat)
            self.slots.append((cycle, frame.number, frame.step, tuple(kinds), taken))

        frame.advance()
        if frame.step is None:
            self.current = self.following
            self.following = None
            if self.current is not None:
                self.current.resume()

    def _write(self, frame, pixel):
        tag = (frame.number, pixel.row, pixel.column)
        self.memory.write(frame.base + pixel.row, pixel.column, tag, pixel.value)
        frame.take(pixel)

    def _shift(self, frame, row, column, pixel):
        reader = frame.base + row
        entries = []
        for back in (2 * self.config.dilation, self.config.dilation):
            word = self.memory.read(reader, reader - back, column)
            entries.append(None if word is None else (word.tag, word.value))
        if pixel is None:
            entries.append(None)
        else:
            entries.append(((frame.number, pixel.row, pixel.column), pixel.value))
            self._write(frame, pixel)
        self.window.appendleft(entries)

    def _taps(self, frame, y, x, offset):
        d = self.config.dilation
        taps = [[None] * 3 for _ in range(3)]
        for i in range(3):
            for j in range(3):
                tap_row, tap_column = y + (i - 1) * d, x + (j - 1) * d
                if not (0 <= tap_row < frame.height and 0 <= tap_column < frame.width):
                    continue
                column = (2 * d, d, 0)[j] - offset
                entry = self.window[column][i] if 0 <= column < 5 else None
                expected = (frame.number, tap_row, tap_column)
                if entry is None or entry[0] != expected:
                    found = None if entry is None else entry[0]
                    raise WindowError(f"frame {frame.number} output ({y}, {x}): tap ({i}, {j}) "
                                      f"in window column {column} holds {found}, "
                                      f"expected {expected}")
                taps[i][j] = entry[1]
        return taps

    # ------------------------------------------------------------------------
    # Latency
    # ------------------------------------------------------------------------

    def _measure(self, record, accepted):
        frame = self.frames[record.frame]
        d, stride = self.config.dilation, self.config.stride
        width, height = frame.width, frame.height
        y, x = record.row * stride, record.column * stride

        if y + d > height - 1:
            record.edge = "bottom"
            beat = frame.beats[height - 1][width - 1]
        elif x + d > width - 1:
            record.edge = "right"
            record.pad_column = x - (width - 1 - d)
            beat = frame.beats[y + d][width - 1]
        else:
            beat = frame.beats[y + d][x + d]

        record.expected_latency = self.latency + record.pad_column * self.period
        record.completing_beat = beat
        if beat is not None and record.handshake_cycle is not None:
            record.latency = record.handshake_cycle - accepted[beat]


# ============================================================================
# Status seen from the ring
# ============================================================================

class StatusView:
    """STATUS as the ring reads it, with the synchronized core bits and RING_RESET.

    The clear of bits 3..0 is reduced to whether it is running. The core
    clears the sticky bits itself, so the cleared bits arrive in core_status.
    """

    def __init__(self):
        self.stages = [0] * SYNC_STAGES
        self.ring_reset_flag = False
        self.clear_running = False

    def ring_reset(self, echo=False):
        """With echo set, the core still echoes a clear that the reset cut short
        (its clock was stopped), so the clear counts as running after the release."""
        self.stages = [0] * SYNC_STAGES
        self.ring_reset_flag = True
        self.clear_running = echo

    def answer(self, core_status):
        """Value of a read answered in this ring cycle, before the stages move."""
        value = self.stages[-1] | (RING_RESET if self.ring_reset_flag else 0)
        self.stages = [core_status & STATUS_SYNCED] + self.stages[:-1]
        return value

    def write(self):
        """An answered STATUS write, whatever its data. Returns True where it
        starts a clear of bits 3..0."""
        self.ring_reset_flag = False
        if self.clear_running:
            return False
        self.clear_running = True
        return True

    def clear_done(self):
        self.clear_running = False


def status_after_ring_reset(core_status, cycles):
    """STATUS of reads in the first answered ring cycles after a ring reset."""
    view = StatusView()
    view.ring_reset()
    return [view.answer(core_status) for _ in range(cycles)]


# ============================================================================
# Staging ACTIVATION and the commit request
# ============================================================================

class ActivationStaging:
    """Staging ACTIVATION of release 1.2 across writes, commits and ring resets.

    The commit handshake is reduced to the request level. copy() stands for
    the core taking the commit, and the acknowledge phase is left out.
    """

    def __init__(self):
        self.value = None
        self.request = False

    def write(self, value):
        if self.request:
            return False
        self.value = value & 0xFFFF
        return True

    def commit(self):
        if self.request:
            return False
        self.request = True
        return True

    def copy(self):
        self.request = False
        return self.value

    def reset_edge(self):
        """One rising ring edge with the ring reset asserted."""
        # A request still high at this edge keeps the old word for one more
        # ring period, in which the core may take a commit that it sampled
        # before the reset reached it.
        if not self.request:
            self.value = ACTIVATION_DEFAULT
        self.request = False

    def ring_reset(self, edges=2):
        for _ in range(edges):
            self.reset_edge()


# ============================================================================
# Ring writes and reads
# ============================================================================

ADDRESS_COMMIT   = 0x2A
ADDRESS_STATUS   = 0x2B
ADDRESS_IDENT    = 0x2C
COLUMN_FIELD     = 0x1FF

RESPONSE         = "RESPONSE"
ERROR            = "ERROR"


class RingRegisters:
    """Answers of one engine to ring writes and reads at hop 0.

    Staging words 0x00 to 0x29 have no reset and read None until written,
    unless a power-up word is given. ACTIVATION and the commit request are
    those of ActivationStaging. STATUS is answered but its value is left to
    StatusView, so it reads None here.
    """

    def __init__(self, variant=BASE, lanes=4, power_up=None):
        self.variant = variant
        self.lanes = lanes
        self.words = [None if power_up is None else power_up & self.stored_bits(address)
                      for address in range(ADDRESS_GEOMETRY + 1)]
        self.activation = ActivationStaging()

    def stored_bits(self, address):
        if address < ADDRESS_BIAS:
            return 0xFF if address % 3 == 2 else 0xFFFFFFFF
        if address < ADDRESS_SCALE:
            return 0xFFFFFF
        if address < ADDRESS_MODE:
            return 0x3FFFFF
        if address == ADDRESS_MODE:
            return 0xFF03
        # A derivative stores only the last-column bits that its width needs,
        # so a bit above them can never reach the active configuration.
        return 0xFFFF0000 | self.variant.column_mask

    def refused(self, address, data):
        if address > ADDRESS_ACTIVATION or address == ADDRESS_IDENT:
            return True
        if address == ADDRESS_GEOMETRY and data & COLUMN_FIELD >= self.variant.max_width:
            return True
        staging = address <= ADDRESS_GEOMETRY or address == ADDRESS_ACTIVATION
        return self.activation.request and (staging or address == ADDRESS_COMMIT)

    def write(self, address, data):
        if self.refused(address, data):
            return ERROR
        if address <= ADDRESS_GEOMETRY:
            self.words[address] = data & self.stored_bits(address)
        elif address == ADDRESS_ACTIVATION:
            self.activation.write(data)
        elif address == ADDRESS_COMMIT and data & 1:
            self.activation.commit()
        return RESPONSE

    def read(self, address):
        """Kind and data of the answer."""
        if address <= ADDRESS_GEOMETRY:
            return RESPONSE, self.words[address]
        if address == ADDRESS_COMMIT:
            return RESPONSE, int(self.activation.request)
        if address == ADDRESS_STATUS:
            return RESPONSE, None
        if address == ADDRESS_IDENT:
            return RESPONSE, ident(self.lanes, self.variant)
        if address == ADDRESS_ACTIVATION:
            return RESPONSE, self.activation.value
        return ERROR, 0

    def ring_reset(self):
        self.activation.ring_reset()

    def copy(self):
        """Active configuration that the core takes from the pending commit."""
        if not self.activation.request:
            raise ValueError("no commit is pending")
        if None in self.words:
            raise ValueError(f"staging word {self.words.index(None):#04x} was never written")
        if self.activation.value is None:
            raise ValueError("ACTIVATION is undefined before the first ring reset")
        words = self.words + [0] * (REGISTER_WORDS - len(self.words))
        words[ADDRESS_ACTIVATION] = self.activation.copy()
        return Config.from_registers(words, self.variant)


# ============================================================================
# Command line
# ============================================================================

def _load_case(prefix, variant):
    return read_config(prefix + ".cfg.hex", VARIANTS[variant]), read_beats(prefix + ".in.hex")


def _compare(expected, actual, label):
    if len(expected) != len(actual):
        print(f"{label}: {len(actual)} output beats, expected {len(expected)}")
        return False
    for number, (want, have) in enumerate(zip(expected, actual)):
        if want != have:
            print(f"{label}: output beat {number} is {have.word():017x}, "
                  f"expected {want.word():017x}")
            return False
    return True


def command_outputs(arguments):
    config, beats = _load_case(arguments.case, arguments.variant)
    outputs, status = expected_outputs(beats, config)
    text = beats_text(outputs)
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    print(f"status {status:#x} ({status_text(status)})", file=sys.stderr)
    return 0


def command_check(arguments):
    config, beats = _load_case(arguments.case, arguments.variant)
    outputs, status = expected_outputs(beats, config)
    stored = read_beats(arguments.case + ".out.hex")
    if not _compare(outputs, stored, arguments.case):
        return 1
    print(f"{arguments.case}: {len(outputs)} output beats match, "
          f"status {status:#x} ({status_text(status)})")
    return 0


def write_slot_log(path, result):
    accesses = {}
    for cycle, sram, operation, index, column in result.sram_log:
        accesses.setdefault(cycle, []).append(f"{operation} {sram}:{index}/{column}")
    with open(path, "w") as handle:
        handle.write(f"{'cycle':>8}  {'frame':>5}  {'step':<16}  {'slots':<22}  accesses\n")
        for cycle, frame, step, kinds, _ in result.slots:
            where = f"{step[0]} {step[1]},{step[2]}"
            handle.write(f"{cycle:8d}  {frame:5d}  {where:<16}  {'+'.join(kinds):<22}  "
                         f"{', '.join(accesses.get(cycle, []))}\n")


def command_schedule(arguments):
    config, beats = _load_case(arguments.case, arguments.variant)
    offered = ready = None
    if arguments.valid_percent < 100:
        gaps = RandomGaps(arguments.seed, arguments.valid_percent)
        offered = lambda cycle, index: gaps(cycle)
    if arguments.ready_percent < 100:
        ready = RandomGaps(arguments.seed + 1, arguments.ready_percent)

    schedule = Schedule(config, arguments.lanes, offered, ready, trace=bool(arguments.log))
    try:
        result = schedule.run(beats)
    except ScheduleError as error:
        print(f"{arguments.case}: schedule error: {error}")
        return 1
    if arguments.log:
        write_slot_log(arguments.log, result)

    expected, status = expected_outputs(beats, config)
    failed = not _compare(expected, result.beats(), arguments.case)
    if result.status != status:
        print(f"{arguments.case}: schedule status {result.status:#x}, function {status:#x}")
        failed = True

    bound = LATENCY_BOUND[arguments.lanes]
    interior = result.latencies("interior")
    right = result.latencies("right")
    bottom = result.latencies("bottom")
    print(f"case          {arguments.case}")
    print(f"lanes         {arguments.lanes} (slot of {8 // arguments.lanes} cycles)")
    print(f"input beats   {len(beats)}")
    print(f"output beats  {len(result.outputs)}")
    print(f"cycles        {result.cycles}")
    print(f"status        {result.status:#x} ({status_text(result.status)})")
    print(f"SRAM accesses {' '.join(str(count) for count in result.accesses)}")
    print(f"latency       interior {max(interior, default='-')}, "
          f"right edge {max(right, default='-')}, bottom {max(bottom, default='-')}, "
          f"bound {bound}")

    if arguments.ready_percent == 100:
        worst = max(interior + right, default=0)
        if worst > bound:
            print(f"{arguments.case}: latency {worst} over the bound {bound}")
            failed = True
    return 1 if failed else 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Reference model of dwc_engine.")
    commands = parser.add_subparsers(dest="command", required=True)

    outputs = commands.add_parser("outputs", help="write the expected output beats of a case")
    outputs.add_argument("case", help="case path without suffix, such as tests/cases/s1_d1")
    outputs.add_argument("-o", "--output", help="output file (default: standard output)")
    outputs.set_defaults(handler=command_outputs)

    check = commands.add_parser("check", help="compare a case's output file with the model")
    check.add_argument("case")
    check.set_defaults(handler=command_check)

    schedule = commands.add_parser("schedule", help="run the cycle schedule on a case")
    schedule.add_argument("case")
    schedule.add_argument("--lanes", type=int, default=4, choices=(2, 4, 8))
    schedule.add_argument("--valid-percent", type=int, default=100,
                          help="percentage of cycles in which the source offers a beat")
    schedule.add_argument("--ready-percent", type=int, default=100,
                          help="percentage of cycles in which the sink is ready")
    schedule.add_argument("--seed", type=int, default=1)
    schedule.add_argument("--log", help="write one line per issued slot with its SRAM accesses")
    schedule.set_defaults(handler=command_schedule)

    for command in (outputs, check, schedule):
        command.add_argument("--variant", default=BASE.name, choices=sorted(VARIANTS),
                             help=f"macro whose width limit applies (default: {BASE.name})")

    arguments = parser.parse_args(argv)
    try:
        return arguments.handler(arguments)
    except (OSError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
