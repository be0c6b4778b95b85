# Danville-RCFE reference model

from collections import namedtuple
from dataclasses import dataclass, field, replace

TAPS_LIMIT = 18
TAP_WIDTH = 21
FRACTION_BITS = 11
CONTEXT_COUNT = 64
WORDS_PER_CONTEXT = 32
MACRO_BITS = 64
SAVED_MACROS = 14
SETTINGS_MACRO = 14
PHASE_MASK = (1 << 24) - 1
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
SAVE_MASK = (1 << (SAVED_MACROS * MACRO_BITS)) - 1
CAPTURE_WORDS = 1024
DATA = 0
SERVO = 1

# register map
REG_ID = 0x0000
REG_CONFIG = 0x0004
REG_CONTROL = 0x0008
REG_STATUS = 0x000C
REG_HEAD = 0x0010
REG_DATA_SOURCE = 0x0014
REG_SERVO_SOURCE = 0x0018
REG_SAVE_CONTEXT = 0x001C
REG_SERVO_SAM = 0x0020
REG_SERVO_WINDOW = 0x0024
REG_SERVO_FORMAT = 0x0028
REG_CAPTURE = 0x002C
CONTEXT_WINDOW = 0x2000
CAPTURE_WINDOW = 0x4000
CAPTURE_WINDOW_END = 0x5000
ID_VALUE = 0x52434645
REVISION = 0
OKAY = 0
SLVERR = 2

REGISTER_DEFAULTS = {
    REG_CONTROL: 0,
    REG_HEAD: 0,
    REG_DATA_SOURCE: 0,
    REG_SERVO_SOURCE: 0,
    REG_SERVO_SAM: 0xE5B3,
    REG_SERVO_WINDOW: 0x0400,
    REG_SERVO_FORMAT: 0x0804,
}
WRITABLE_BITS = {
    REG_CONTROL: 0x1,
    REG_HEAD: 0xF,
    REG_DATA_SOURCE: 0x3F,
    REG_SERVO_SOURCE: 0x3F,
    REG_SERVO_SAM: 0xFFFFF,
    REG_SERVO_WINDOW: 0xFFFF,
    REG_SERVO_FORMAT: 0x3F0F,
}
READ_ONLY = (REG_ID, REG_CONFIG, REG_STATUS, REG_SAVE_CONTEXT)
ZONE_BIT = 0x20

# servo result word types
WORD_TRACK = 1
WORD_BURST_A = 2
WORD_TIMEOUT = 15

Pins = namedtuple("Pins", "servo_gate read_gate rd0_even rd0_odd rd1_even rd1_odd")
Outputs = namedtuple(
    "Outputs",
    "eq_valid eq_even eq_odd phase_code gain_rd0 gain_rd1 offset_rd0 offset_rd1 servo_valid servo_result",
)
QUIET = Pins(0, 0, 0, 0, 0, 0)
ZERO_SAMPLES = ((0, 0), (0, 0))


# open points of the specification
@dataclass(frozen=True)
class Readings:
    # An lms_mu above this limit stops the update
    lms_mu_limit: int = 10
    # a[2n-1] comes from the decision registered with the previous pair,
    # not from slicing eq[2n-1] again with the current level
    previous_decision_registered: bool = True


SPECIFICATION = Readings()


# fixed-point arithmetic
def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def sign(value):
    return (value > 0) - (value < 0)


def sample_sign(value):
    return 1 if value >= 0 else -1


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def slicer(sample, level):
    threshold = (level + 1) // 2
    if sample >= threshold:
        return 1
    if sample <= -threshold:
        return -1
    return 0


def equalize(total):
    return saturate((total + 64) >> 7, 10)


def gray_to_binary(gray):
    value = gray
    shift = gray >> 1
    while shift:
        value ^= shift
        shift >>= 1
    return value


# context row layout
def tap_offset(reader, tap):
    macro = 6 * reader + tap // 3
    return macro * MACRO_BITS + TAP_WIDTH * (tap % 3)


def macro_word(row, macro):
    return (row >> (macro * MACRO_BITS)) & MASK64


def with_macro(row, macro, value):
    shift = macro * MACRO_BITS
    return (row & ~(MASK64 << shift)) | ((value & MASK64) << shift)


def window_word(row, word):
    return (row >> (32 * word)) & MASK32


@dataclass(frozen=True)
class Settings:
    lms_enable: bool = False
    lms_mu: int = 0
    slicer_level: int = 0
    timing_enable: bool = False
    kp: int = 0
    ki: int = 0
    gain_enable: bool = False
    gain_shift: int = 0
    gain_target: int = 0
    offset_enable: bool = False
    offset_shift: int = 0

    @classmethod
    def from_word(cls, word):
        return cls(
            lms_enable=bool(bits(word, 0, 1)),
            lms_mu=bits(word, 1, 4),
            slicer_level=bits(word, 5, 9),
            timing_enable=bool(bits(word, 14, 1)),
            kp=bits(word, 15, 4),
            ki=bits(word, 19, 4),
            gain_enable=bool(bits(word, 23, 1)),
            gain_shift=bits(word, 24, 4),
            gain_target=bits(word, 28, 7),
            offset_enable=bool(bits(word, 35, 1)),
            offset_shift=bits(word, 36, 4),
        )

    def to_word(self):
        return (
            int(self.lms_enable)
            | self.lms_mu << 1
            | self.slicer_level << 5
            | int(self.timing_enable) << 14
            | self.kp << 15
            | self.ki << 19
            | int(self.gain_enable) << 23
            | self.gain_shift << 24
            | self.gain_target << 28
            | int(self.offset_enable) << 35
            | self.offset_shift << 36
        )


@dataclass
class RunningState:
    words: list = field(default_factory=lambda: [[0] * TAPS_LIMIT, [0] * TAPS_LIMIT])
    phase: int = 0
    frequency: int = 0
    gains: tuple = (0, 0)
    offsets: tuple = (0, 0)

    @classmethod
    def from_row(cls, row, taps):
        words = [[0] * TAPS_LIMIT for _ in range(2)]
        for reader in range(2):
            for tap in range(taps):
                words[reader][tap] = to_signed(row >> tap_offset(reader, tap), TAP_WIDTH)
        loop = macro_word(row, 12)
        levels = macro_word(row, 13)
        return cls(
            words=words,
            phase=bits(loop, 0, 24),
            frequency=to_signed(loop >> 24, 24),
            gains=(bits(levels, 0, 16), bits(levels, 16, 16)),
            offsets=(to_signed(levels >> 32, 16), to_signed(levels >> 48, 16)),
        )

    # pack macros 0 to 13, with zeros in unused taps and reserved bits
    def to_row(self, taps):
        row = 0
        for reader in range(2):
            for tap in range(taps):
                word = self.words[reader][tap] & ((1 << TAP_WIDTH) - 1)
                row |= word << tap_offset(reader, tap)
        loop = (self.phase & PHASE_MASK) | (self.frequency & PHASE_MASK) << 24
        levels = self.gains[0] | self.gains[1] << 16
        levels |= (self.offsets[0] & 0xFFFF) << 32 | (self.offsets[1] & 0xFFFF) << 48
        row = with_macro(row, 12, loop)
        return with_macro(row, 13, levels)


def context_row(state, settings, taps):
    return with_macro(state.to_row(taps), SETTINGS_MACRO, settings.to_word())


@dataclass(frozen=True)
class Flags:
    valid: bool = False
    loop_valid: bool = False
    lms_valid: bool = False
    servo: bool = False

    def cleared(self):
        return replace(self, loop_valid=False, lms_valid=False)

    def dropped(self):
        return replace(self, valid=False, loop_valid=False, lms_valid=False)


NO_FLAGS = Flags()


@dataclass(frozen=True)
class Ports:
    samples: tuple = ZERO_SAMPLES
    servo_gate: int = 0
    read_gate: int = 0
    flags: Flags = NO_FLAGS

    @classmethod
    def capture(cls, pins, running, mode):
        samples = ((pins.rd0_even, pins.rd0_odd), (pins.rd1_even, pins.rd1_odd))
        loop_valid = running and (mode == SERVO or bool(pins.read_gate))

        # tag pairs captured in servo mode
        # For a valid pair the tag matches filtering with a servo context's
        # taps, and the detector takes valid pairs only.
        flags = Flags(
            valid=running,
            loop_valid=loop_valid,
            lms_valid=loop_valid,
            servo=running and mode == SERVO,
        )
        return cls(samples, pins.servo_gate, pins.read_gate, flags)


class Equalizer:
    def __init__(self, taps):
        self.taps = taps
        self.pairs = taps // 2
        self.words = [[0] * TAPS_LIMIT for _ in range(2)]
        self.epoch = 0
        self.recode = ZERO_SAMPLES
        self.recode_flags = NO_FLAGS
        self.broadcast = ((0, 0, 0), (0, 0, 0))
        self.broadcast_flags = NO_FLAGS
        self.chain = [[(0, 0)] * self.pairs for _ in range(2)]
        self.chain_tags = [(0, False)] * self.pairs
        self.chain_flags = NO_FLAGS
        self.merge = ((0, 0), (0, 0))
        self.merge_flags = NO_FLAGS
        self.reader_sum = (0, 0)
        self.sum_flags = NO_FLAGS
        self.port = (0, 0)
        self.port_valid = False

    def clock(self, samples, flags, load, staged_words, steps):
        # drive the eq_ port registers (stage 7)
        self.port = self.reader_sum
        self.port_valid = self.sum_flags.valid

        # round and saturate the reader sum (stage 6)
        (f0_even, f0_odd), (f1_even, f1_odd) = self.merge
        self.reader_sum = (equalize(f0_even + f1_even), equalize(f0_odd + f1_odd))
        self.sum_flags = replace(self.merge_flags, lms_valid=False) if load else self.merge_flags

        # merge the carry-save pair after tap 0 (stage 5)
        self.merge = (self.chain[0][0], self.chain[1][0])
        self.merge_flags = self.chain_flags.cleared() if load else self.chain_flags

        # tag each chain slot with the tap epoch of its products
        # An output whose products span two loads is flagged invalid here.
        old_tags = self.chain_tags
        tags = []
        for slot in range(self.pairs - 1):
            older_epoch, older_mixed = old_tags[slot + 1]
            tags.append((self.epoch, older_mixed or older_epoch != self.epoch))
        tags.append((self.epoch, False))
        self.chain_tags = tags

        # add the tap-pair products into the chain (stage 4)
        for reader in range(2):
            coefficients = [word >> FRACTION_BITS for word in self.words[reader]]
            even, odd, previous_odd = self.broadcast[reader]
            old = self.chain[reader]
            chain = []
            for slot in range(self.pairs):
                tap_even = coefficients[2 * slot]
                tap_odd = coefficients[2 * slot + 1]
                sum_even = tap_even * even + tap_odd * previous_odd
                sum_odd = tap_even * odd + tap_odd * even
                if slot + 1 < self.pairs:
                    sum_even += old[slot + 1][0]
                    sum_odd += old[slot + 1][1]
                chain.append((sum_even, sum_odd))
            self.chain[reader] = chain
        chain_flags = self.broadcast_flags
        if tags[0][1]:
            chain_flags = chain_flags.dropped()
        if load:
            chain_flags = chain_flags.cleared()
        self.chain_flags = chain_flags

        # broadcast the selects to the taps (stage 3)
        # The previous odd sample feeds the odd taps of the even phase.
        self.broadcast = tuple(
            (even, odd, self.broadcast[reader][1])
            for reader, (even, odd) in enumerate(self.recode)
        )
        self.broadcast_flags = self.recode_flags

        # recode the port samples (stage 2)
        self.recode = samples
        self.recode_flags = flags

        # load or update every tap on one edge
        if load:
            self.words = [list(reader) for reader in staged_words]
            self.epoch += 1
        elif steps is not None:
            self.words = [
                [saturate(word + step, TAP_WIDTH) for word, step in zip(words, reader_steps)]
                + [0] * (TAPS_LIMIT - self.taps)
                for words, reader_steps in zip(self.words, steps)
            ]


class Lms:
    def __init__(self, taps, readings):
        self.taps = taps
        self.readings = readings
        self.history = [ZERO_SAMPLES] * (5 + taps // 2)
        self.errors = None
        self.steps = None

    def regressor_signs(self, window, reader):
        signs = []
        for tap in range(self.taps):
            back, odd_tap = divmod(tap, 2)
            if odd_tap:
                earlier = window[6 + back][reader][1]
                later = window[5 + back][reader][0]
            else:
                earlier = window[5 + back][reader][0]
                later = window[5 + back][reader][1]
            signs.append((sample_sign(earlier), sample_sign(later)))
        return signs

    def clock(self, samples, pair, flags, settings, load):
        # form the tap steps from the error signs
        self.steps = None
        if self.errors is not None and not load and settings.lms_mu <= self.readings.lms_mu_limit:
            error_even, error_odd, signs = self.errors
            scale = -(1 << settings.lms_mu)
            self.steps = [
                [(error_even * earlier + error_odd * later) * scale for earlier, later in reader_signs]
                for reader_signs in signs
            ]

        # slice the reader-sum pair and register its error signs
        # window[i] holds the pair captured i edges before the previous edge.
        window = [samples] + self.history
        self.history = window[:-1]
        self.errors = None
        if flags.lms_valid and settings.lms_enable and not load:
            level = settings.slicer_level
            even, odd = pair
            error_even = sign(even - slicer(even, level) * level)
            error_odd = sign(odd - slicer(odd, level) * level)
            signs = [self.regressor_signs(window, reader) for reader in range(2)]
            self.errors = (error_even, error_odd, signs)


class TimingLoop:
    def __init__(self, readings):
        self.readings = readings
        self.detector = 0
        self.shifts = (0, 0)
        self.previous_eq = 0
        self.previous_decision = 0
        self.update_enable = False
        self.frequency = 0
        self.phase = 0
        self.transport = 0
        self.port = 0

    def clock(self, pair, flags, settings, allowed_next, load, staged):
        # drive phy_phase_code (stage 10)
        self.port = self.transport

        # carry the phase code halfway back (stage 9)
        self.transport = self.phase >> 16

        # update the loop filter (stage 8)
        # The phase takes F from before this update. The shifts were registered
        # with P, so the first update after a load still uses the old kp and ki.
        if load:
            self.phase = staged.phase
            self.frequency = staged.frequency
        elif self.update_enable:
            kp, ki = self.shifts
            proportional = (self.detector << 10) >> kp
            integral = (self.detector << 6) >> ki
            self.phase = (self.phase + self.frequency + proportional) & PHASE_MASK
            self.frequency = saturate(self.frequency + integral, 24)

        # run the Mueller and Muller detector (stage 7)
        level = settings.slicer_level
        even, odd = pair
        decision_even = slicer(even, level)
        decision_odd = slicer(odd, level)
        if self.readings.previous_decision_registered:
            previous_decision = self.previous_decision
        else:
            previous_decision = slicer(self.previous_eq, level)
        detector_even = even * previous_decision - self.previous_eq * decision_even
        detector_odd = odd * decision_even - even * decision_odd
        self.detector = detector_even + detector_odd
        self.shifts = (settings.kp, settings.ki)
        self.previous_eq = odd
        self.previous_decision = decision_odd
        self.update_enable = flags.loop_valid and settings.timing_enable and allowed_next


class GainOffsetLoops:
    def __init__(self):
        self.gains = (0, 0)
        self.offsets = (0, 0)
        self.gain_port = (0, 0)
        self.offset_port = (0, 0)

    def clock(self, samples, read_gate, mode, allow, settings, load, staged):
        # drive the phy_ port registers
        self.gain_port = tuple(gain >> 8 for gain in self.gains)
        self.offset_port = tuple(offset >> 9 for offset in self.offsets)

        # load the accumulators
        if load:
            self.gains = staged.gains
            self.offsets = staged.offsets
            return

        # update on the pair in the ADC port registers
        if not allow or (mode == DATA and not read_gate):
            return
        if settings.gain_enable:
            step = 1 << settings.gain_shift
            target = 2 * settings.gain_target
            self.gains = tuple(
                min(65535, max(0, gain + sign(target - abs(even) - abs(odd)) * step))
                for gain, (even, odd) in zip(self.gains, samples)
            )
        if settings.offset_enable:
            step = 1 << settings.offset_shift
            self.offsets = tuple(
                saturate(offset - (sign(even) + sign(odd)) * step, 16)
                for offset, (even, odd) in zip(self.offsets, samples)
            )


IDLE = "idle"
SEARCH = "search"
TRACK = "track"
BURSTS = "bursts"


class ServoDetector:
    def __init__(self):
        self.in_servo = False
        self.state = IDLE
        self.count = 0
        self.marks = 0
        self.position = 0
        self.total = 0
        self.gray = 0
        self.gray_bits = 0
        self.burst = 0
        self.in_phase = 0
        self.quadrature = 0
        self.word = None
        self.outgoing = [None, None]
        self.port_valid = False
        self.port_result = 0

    def restart(self):
        self.state = SEARCH
        self.count = 0
        self.marks = 0

    def clock(self, pair, flags, registers):
        # drive the servo_ port registers (stage 9)
        # The track word takes the head from HEAD as it is sent.
        word = self.outgoing.pop(0)
        self.port_valid = word is not None
        if word is not None:
            if word >> 28 == WORD_TRACK:
                word |= registers.head << 24
            self.port_result = word

        # detect on the reader-sum pair (stage 7), then hold the word one clock
        self.word = None
        self.detect(pair, flags, registers)
        self.outgoing.append(self.word)

    def detect(self, pair, flags, registers):
        # restart on the first pair of a servo context, idle after its last
        if flags.servo and not self.in_servo:
            self.restart()
        self.in_servo = flags.servo
        if not flags.servo:
            self.state = IDLE
            return

        # take both samples of a valid pair, earlier first
        if flags.valid:
            for sample in pair:
                self.take(sample, registers)

    def take(self, sample, registers):
        # correlate with the address mark
        if self.state == SEARCH:
            self.marks = ((self.marks << 1) | (sample >= 0)) & 0xFFFF
            window = registers.sam_window
            if self.count < window:
                distance = bin(self.marks ^ registers.sam_pattern).count("1")
                if distance <= registers.sam_mismatch:
                    self.state = TRACK
                    self.position = 0
                    self.total = 0
                    self.gray = 0
                    self.gray_bits = 0
                elif self.count == window - 1:
                    self.emit(WORD_TIMEOUT, 0)
            else:
                self.emit(WORD_TIMEOUT, 0)
            self.count += 1
            return

        # integrate the Gray bits
        if self.state == TRACK:
            self.total += sample
            self.position += 1
            if self.position < registers.gray_samples:
                return
            self.gray = (self.gray << 1) | (self.total >= 0)
            self.gray_bits += 1
            self.position = 0
            self.total = 0
            if self.gray_bits == 16:
                self.emit(WORD_TRACK, gray_to_binary(self.gray))
                self.state = BURSTS
                self.burst = 0
                self.in_phase = 0
                self.quadrature = 0
            return

        # demodulate the bursts by a DFT at a quarter of the sample rate
        if self.state == BURSTS:
            quarter = self.position % 4
            if quarter == 0:
                self.in_phase += sample
            elif quarter == 1:
                self.quadrature += sample
            elif quarter == 2:
                self.in_phase -= sample
            else:
                self.quadrature -= sample
            self.position += 1
            if self.position < 4 * registers.burst_quads:
                return
            amplitude = min(65535, abs(self.in_phase) + abs(self.quadrature))
            self.emit(WORD_BURST_A + self.burst, amplitude)
            self.burst += 1
            self.position = 0
            self.in_phase = 0
            self.quadrature = 0
            if self.burst == 4:
                self.state = IDLE

    def emit(self, kind, payload):
        self.word = kind << 28 | payload
        if kind == WORD_TIMEOUT:
            self.state = IDLE


class Registers:
    def __init__(self):
        self.values = dict(REGISTER_DEFAULTS)

    def reset(self):
        self.values = dict(REGISTER_DEFAULTS)

    @property
    def run(self):
        return bool(self.values[REG_CONTROL] & 1)

    @property
    def head(self):
        return self.values[REG_HEAD]

    def source(self, mode):
        return self.values[REG_SERVO_SOURCE if mode == SERVO else REG_DATA_SOURCE]

    def clear_zone(self, mode):
        address = REG_SERVO_SOURCE if mode == SERVO else REG_DATA_SOURCE
        self.values[address] &= ~ZONE_BIT

    @property
    def sam_pattern(self):
        return bits(self.values[REG_SERVO_SAM], 0, 16)

    @property
    def sam_mismatch(self):
        return bits(self.values[REG_SERVO_SAM], 16, 4)

    @property
    def sam_window(self):
        return bits(self.values[REG_SERVO_WINDOW], 0, 16)

    @property
    def gray_samples(self):
        return max(1, bits(self.values[REG_SERVO_FORMAT], 0, 4))

    @property
    def burst_quads(self):
        return max(1, bits(self.values[REG_SERVO_FORMAT], 8, 6))


class ContextEngine:
    def __init__(self):
        self.bank = [0] * CONTEXT_COUNT
        self.reset()

    def reset(self):
        self.mode = DATA
        self.running = False
        self.loaded = False
        self.allow = False
        self.swap_pending = False
        self.phase = 0
        self.kind = None
        self.target = DATA
        self.restore_source = 0
        self.zone_used = False
        self.latched_head = 0
        self.save_context = 0
        self.save_address = 0
        self.save_enable = False
        self.read_data = 0
        self.staged = 0
        self.restore_strobe = False
        self.settings = Settings()

    @property
    def busy(self):
        return self.phase != 0

    def updates_allowed(self, gate):
        return self.running and not self.swap_pending and gate == self.mode

    def clock(self, gate, registers, saved_row):
        # decide whether updates are allowed at the next edge
        allow = self.updates_allowed(gate)

        # load the staged context and write the save (G+4)
        if self.restore_strobe:
            self.settings = Settings.from_word(macro_word(self.staged, SETTINGS_MACRO))
            self.loaded = registers.head == self.latched_head
            if self.zone_used:
                registers.clear_zone(self.target)
        if self.save_enable:
            row = self.bank[self.save_address]
            self.bank[self.save_address] = (row & ~SAVE_MASK) | (saved_row & SAVE_MASK)
        self.restore_strobe = False
        self.save_enable = False

        # start a stop, a swap or the first restore (G+1)
        if self.phase == 0:
            kind = None
            if self.running and not registers.run:
                kind = "stop"
            elif self.running and gate != self.mode:
                kind = "swap"
            elif not self.running and registers.run:
                kind = "start"
            if kind is not None:
                self.kind = kind
                self.phase = 1
                self.swap_pending = True
                self.save_address = self.save_context
                if kind != "stop":
                    head = registers.head
                    source = registers.source(gate)
                    self.target = gate
                    self.latched_head = head
                    self.zone_used = bool(source & ZONE_BIT)
                    if self.zone_used:
                        self.restore_source = 32 + (source & 0x1F)
                    else:
                        self.restore_source = 2 * head + gate
                    self.save_context = 2 * head + gate

        # read the restore source (G+2)
        elif self.phase == 1:
            if self.kind != "stop":
                self.read_data = self.bank[self.restore_source]
            self.phase = 2

        # stage the read data, switch mode and running (G+3)
        elif self.phase == 2:
            self.save_enable = self.loaded
            self.swap_pending = False
            if self.kind == "stop":
                self.running = False
                self.loaded = False
            else:
                self.staged = self.read_data
                self.restore_strobe = True
                self.mode = self.target
                self.running = True
            self.phase = 3

        # return to idle (G+4)
        else:
            self.phase = 0

        self.allow = allow


class Capture:
    def __init__(self):
        self.memory = [0] * CAPTURE_WORDS
        self.armed = False
        self.reset()

    # the arm is a register bit, so the main reset leaves it
    def reset(self):
        self.busy = False
        self.done = False
        self.address = 0
        self.previous_gate = 0

    def arm(self):
        self.armed = True
        self.done = False

    def clock(self, ports, mode):
        rising = ports.servo_gate and not self.previous_gate
        self.previous_gate = ports.servo_gate

        # start at a rising edge of the gate register
        if not self.busy and self.armed and rising:
            self.armed = False
            self.busy = True
            self.address = 0
        if not self.busy:
            return

        # write one word of the port registers
        (rd0_even, rd0_odd), (rd1_even, rd1_odd) = ports.samples
        flags = mode << 2 | ports.read_gate << 1 | ports.servo_gate
        word = flags << 28
        word |= (rd1_odd & 0x7F) << 21 | (rd1_even & 0x7F) << 14
        word |= (rd0_odd & 0x7F) << 7 | (rd0_even & 0x7F)
        self.memory[self.address] = word
        self.address += 1
        if self.address == CAPTURE_WORDS:
            self.busy = False
            self.done = True


class Rcfe:
    def __init__(self, taps=18, readings=SPECIFICATION):
        if taps % 2 or not 8 <= taps <= TAPS_LIMIT:
            raise ValueError(f"TAPS must be even and within 8 to {TAPS_LIMIT}, got {taps}")
        self.taps = taps
        self.readings = readings
        self.registers = Registers()
        self.engine = ContextEngine()
        self.capture = Capture()
        self.reset_main()

    def reset_main(self):
        self.ports = Ports()
        self.equalizer = Equalizer(self.taps)
        self.lms = Lms(self.taps, self.readings)
        self.timing = TimingLoop(self.readings)
        self.loops = GainOffsetLoops()
        self.servo = ServoDetector()
        self.engine.reset()
        self.capture.reset()

    def reset_registers(self):
        self.registers.reset()
        self.capture.armed = False

    def running_state(self):
        return RunningState(
            words=[list(reader) for reader in self.equalizer.words],
            phase=self.timing.phase,
            frequency=self.timing.frequency,
            gains=self.loops.gains,
            offsets=self.loops.offsets,
        )

    def step(self, pins):
        # sample every register that crosses a unit boundary
        ports = self.ports
        engine = self.engine
        load = engine.restore_strobe
        staged = RunningState.from_row(engine.staged, self.taps) if load else None
        settings = engine.settings
        running = engine.running
        mode = engine.mode
        allow = engine.allow
        allowed_next = engine.updates_allowed(ports.servo_gate)
        pair = self.equalizer.reader_sum
        flags = self.equalizer.sum_flags
        steps = self.lms.steps if allow and not load else None
        saved_row = self.running_state().to_row(self.taps) if engine.save_enable else 0

        # clock every unit on the same edge
        engine.clock(ports.servo_gate, self.registers, saved_row)
        self.equalizer.clock(ports.samples, ports.flags, load, staged.words if load else None, steps)
        self.lms.clock(ports.samples, pair, flags, settings, load)
        self.timing.clock(pair, flags, settings, allowed_next, load, staged)
        self.loops.clock(ports.samples, ports.read_gate, mode, allow, settings, load, staged)
        self.servo.clock(pair, flags, self.registers)
        self.capture.clock(ports, mode)

        # capture the pins (stage 1)
        self.ports = Ports.capture(pins, running, mode)
        return self.outputs()

    def outputs(self):
        eq_even, eq_odd = self.equalizer.port
        return Outputs(
            eq_valid=int(self.equalizer.port_valid),
            eq_even=eq_even,
            eq_odd=eq_odd,
            phase_code=self.timing.port,
            gain_rd0=self.loops.gain_port[0],
            gain_rd1=self.loops.gain_port[1],
            offset_rd0=self.loops.offset_port[0],
            offset_rd1=self.loops.offset_port[1],
            servo_valid=int(self.servo.port_valid),
            servo_result=self.servo.port_result,
        )

    def status(self):
        engine = self.engine
        value = int(engine.running) << 1 | engine.mode << 2 | int(engine.busy) << 3
        value |= int(engine.loaded) << 4 | int(self.capture.busy) << 5 | int(self.capture.done) << 6
        return value

    def write(self, address, data, strobe=0xF):
        address &= 0xFFFC
        mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                mask |= 0xFF << (8 * byte)

        # write the context window through the macro masks
        if CONTEXT_WINDOW <= address < CAPTURE_WINDOW:
            context, offset = divmod(address - CONTEXT_WINDOW, 128)
            shift = 8 * offset
            row = self.engine.bank[context]
            self.engine.bank[context] = (row & ~(mask << shift)) | ((data & mask) << shift)
            return OKAY
        if CAPTURE_WINDOW <= address < CAPTURE_WINDOW_END:
            return SLVERR

        # write a register
        if address in READ_ONLY:
            return OKAY
        if address == REG_CAPTURE:
            if data & mask & 1:
                self.capture.arm()
            return OKAY
        if address not in WRITABLE_BITS:
            return SLVERR
        old = self.registers.values[address]
        new = ((old & ~mask) | (data & mask)) & WRITABLE_BITS[address]
        if address == REG_HEAD and new != old:
            self.engine.loaded = False
        self.registers.values[address] = new
        return OKAY

    def read(self, address):
        address &= 0xFFFC
        if CONTEXT_WINDOW <= address < CAPTURE_WINDOW:
            context, offset = divmod(address - CONTEXT_WINDOW, 128)
            return window_word(self.engine.bank[context], offset // 4), OKAY
        if CAPTURE_WINDOW <= address < CAPTURE_WINDOW_END:
            return self.capture.memory[(address - CAPTURE_WINDOW) // 4], OKAY
        if address == REG_ID:
            return ID_VALUE, OKAY
        if address == REG_CONFIG:
            return self.taps | REVISION << 8, OKAY
        if address == REG_STATUS:
            return self.status(), OKAY
        if address == REG_SAVE_CONTEXT:
            return self.engine.save_context | int(self.engine.loaded) << 8, OKAY
        if address == REG_CAPTURE:
            return int(self.capture.armed), OKAY
        if address in self.registers.values:
            return self.registers.values[address], OKAY
        return 0, SLVERR
