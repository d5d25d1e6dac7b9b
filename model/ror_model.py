"""Bit-exact reference model of the Levice-ROR channels and hub.

It steps by sample index and by dump, not by clock: every loop update, model
rate and switch command made after dump d is taken to reach the clk_smp side
before epoch d + 1, and before any later start.
"""

from dataclasses import dataclass, field

import numpy as np

MASK32 = 0xFFFFFFFF
CODE_LENGTH = 1023

COS_TABLE = np.array([2, 1, -1, -2, -2, -1, 1, 2], dtype=np.int64)
SIN_TABLE = np.array([1, 2, 2, 1, -1, -2, -2, -1], dtype=np.int64)

# G2 phase-selector taps, IS-GPS-200 table 3-Ia
G2_TAPS = {
    1: (2, 6), 2: (3, 7), 3: (4, 8), 4: (5, 9), 5: (1, 9), 6: (2, 10),
    7: (1, 8), 8: (2, 9), 9: (3, 10), 10: (2, 3), 11: (3, 4), 12: (5, 6),
    13: (6, 7), 14: (7, 8), 15: (8, 9), 16: (9, 10), 17: (1, 4), 18: (2, 5),
    19: (3, 6), 20: (4, 7), 21: (5, 8), 22: (6, 9), 23: (1, 3), 24: (4, 6),
    25: (5, 7), 26: (6, 8), 27: (7, 9), 28: (8, 10), 29: (1, 6), 30: (2, 7),
    31: (3, 8), 32: (4, 9),
}

# channel register words
REG_CTRL = 0x00
REG_START_INDEX = 0x01
REG_COMMAND = 0x02
REG_CARRIER_RATE = 0x03
REG_CODE_RATE = 0x04
REG_OPEN_RATE = 0x05
REG_CODE_NOMINAL = 0x06
REG_LOOP_CTRL = 0x07
REG_LOCK_CTRL = 0x08
REG_POWER_MIN = 0x09
REG_WINDOWS = 0x0A
REG_STATUS = 0x10
REG_EARLY_I = 0x11
REG_EARLY_Q = 0x12
REG_PROMPT_I = 0x13
REG_PROMPT_Q = 0x14
REG_LATE_I = 0x15
REG_LATE_Q = 0x16
REG_OPEN_I = 0x17
REG_OPEN_Q = 0x18
REG_EPOCH_INDEX = 0x19
REG_COUNTS = 0x1A
REG_NBP = 0x1B
REG_WBP = 0x1C
REG_LOCK_STATUS = 0x1D
REG_HANDOVER_INDEX = 0x1E
REG_HANDOVER_PHASE = 0x1F
REG_HANDOVER_STEP = 0x20
REG_RING_STATUS = 0x21
REG_RING_POP = 0x30
REG_DUMP_ACK = 0x31
UNUSED_WORDS = set(range(0x0B, 0x10)) | set(range(0x22, 0x30)) | set(range(0x32, 0x40))

# global registers
ADDR_PLL_KP = 0x10
ADDR_PLL_KI = 0x14
ADDR_DLL_KC = 0x18
ADDR_MODEL_VALID = 0x20
ADDR_MODEL_ACTIVE = 0x28
ADDR_REC_LEVEL = 0x30
ADDR_REC_WORDS = 0x34
MODEL_SRAM_BASE = 0x1000
CHANNEL_BASE = 0x4000

MARK_INDEX_CLOSED = 0x8000
MARK_INDEX_OPEN = 0x8001
MARK_SWITCH_OPEN = 0x8002
MARK_SWITCH_CLOSED = 0x8003

REC_CLOSED = 0
REC_OPEN = 1
REC_SWITCH_OPEN = 2
REC_SWITCH_CLOSED = 3

RING_HISTORY = 0
RING_OPEN_DRAIN = 1
RING_POST_DRAIN = 2
RING_WORDS = 256


def channel_address(channel, word):
    return CHANNEL_BASE + 0x100 * channel + 4 * word


def model_word_address(channel, half, word):
    return MODEL_SRAM_BASE + 4 * (32 * channel + 16 * half + word)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


def round_div256(value):
    """Divide by 256, rounding half away from zero."""
    magnitude = (abs(value) + 128) >> 8
    return -magnitude if value < 0 else magnitude


def record_half(value):
    return clamp(round_div256(value), -32764, 32767)


def lock_half(value):
    return clamp(round_div256(value), -32767, 32767)


def iq_word(i_value, q_value):
    return ((i_value & 0xFFFF) << 16) | (q_value & 0xFFFF)


def record_header(channel, kind, dropped, dump_index):
    return ((channel & 0xF) << 28) | (kind << 26) | ((dropped & 0xFF) << 16) | (dump_index & 0xFFFF)


def divide_q15(numerator, denominator):
    """Iterative divider: truncates toward zero, saturates, 0 for a zero denominator."""
    if denominator == 0:
        return 0
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        quotient = -quotient
    return clamp(quotient, -32768, 32767)


def pll_error(prompt_i, prompt_q):
    sign = 1 if prompt_i >= 0 else -1
    return divide_q15(prompt_q * sign * 32768, abs(prompt_i) + abs(prompt_q))


def dll_error(early_i, early_q, late_i, late_q):
    early = abs(early_i) + abs(early_q)
    late = abs(late_i) + abs(late_q)
    return divide_q15((early - late) * 32768, early + late)


def ca_code(prn):
    """Chip bits 0..1022 of the C/A code of a PRN, as a numpy array of 0 and 1."""
    tap_a, tap_b = G2_TAPS[prn]
    g1 = [1] * 10
    g2 = [1] * 10
    chips = np.zeros(CODE_LENGTH, dtype=np.int64)
    for index in range(CODE_LENGTH):
        chips[index] = g1[9] ^ g2[tap_a - 1] ^ g2[tap_b - 1]
        g1_feedback = g1[2] ^ g1[9]
        g2_feedback = g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]
        g1 = [g1_feedback] + g1[:9]
        g2 = [g2_feedback] + g2[:9]
    return chips


def first_chips_octal(prn, count=10):
    value = 0
    for bit in ca_code(prn)[:count]:
        value = (value << 1) | int(bit)
    return value


@dataclass
class Dump:
    index: int
    epoch: int
    early_i: int
    early_q: int
    prompt_i: int
    prompt_q: int
    late_i: int
    late_q: int
    open_i: int
    open_q: int
    handover: bool = False
    handover_index: int = 0
    handover_phase: int = 0
    handover_step: int = 0
    first: bool = False
    length: int = 0


class SampleChannel:
    """clk_smp side: NCOs, C/A generator, correlators, epochs and handover."""

    def __init__(self, prn, start, carrier_rate, code_rate, open_rate, commands=()):
        self.code = ca_code(prn)
        self.sign = 1 - 2 * self.code
        self.start = start
        self.commands = list(commands)
        self.carrier_rate = carrier_rate & MASK32
        self.code_rate = code_rate & MASK32
        self.open_rate = open_rate & MASK32
        self.pending = {}
        self.switch_requested = False
        self.trace = []

    def write_rate(self, name, value):
        self.pending[name] = value & MASK32

    def request_switch(self):
        self.switch_requested = True

    def run(self, samples_i, samples_q, end, on_dump):
        """Integrate until the sample before `end`, from the start index and from every
        ("start", S) of self.commands until a ("stop", S), calling on_dump(dump) at
        every epoch of a run."""
        commands = sorted([(self.start, "start")] + [(at, kind) for kind, at in self.commands])
        commands.append((end, "end"))
        running = False
        load_at = None
        handover = None
        samples_i = np.asarray(samples_i, dtype=np.int64)
        samples_q = np.asarray(samples_q, dtype=np.int64)

        while True:
            at, kind = commands[0]
            if running:
                full = CODE_LENGTH << 32
                length = -(-(full - fraction) // self.code_rate)
                epoch = index + length

            # an integration that ends with the sample before a start or stop is still dumped
            if not running or epoch >= (end if kind == "end" else min(at + 1, end)):
                commands.pop(0)
                if kind == "end":
                    break

                # a load inside the discarded integration still sets the flag
                if running and load_at is not None and load_at < at:
                    replaced = (theta_open + (load_at - index) * self.open_rate) & MASK32
                    loaded = (captured_phase + 32 * captured_rate) & MASK32
                    handover = (index, loaded, (loaded - replaced) & MASK32)
                    load_at = None
                if kind == "stop":
                    load_at = None
                    running = False
                    continue

                # the start sample counts as the epoch of a waiting switch command
                if load_at is not None:
                    load_at = at + 32
                running = True
                index = at
                theta_closed = 0
                theta_open = 0
                fraction = 0
                first = True
                dump_index = 0
                self.carrier_rate = self.pending.pop("carrier", self.carrier_rate)
                self.code_rate = self.pending.pop("code", self.code_rate)
                self.open_rate = self.pending.pop("open", self.open_rate)
                captured_phase = 0
                captured_rate = self.carrier_rate
                continue

            # code replicas
            step = np.arange(length, dtype=np.int64)
            code_phase = fraction + step * self.code_rate
            chip = code_phase >> 32
            late_half = (code_phase >> 31) & 1
            current = self.sign[chip]
            following = self.sign[(chip + 1) % CODE_LENGTH]
            previous = self.sign[(chip - 1) % CODE_LENGTH]
            if first:
                previous = np.where(chip == 0, 1, previous)
            early = np.where(late_half == 1, following, current)
            late = np.where(late_half == 1, current, previous)

            # carrier wipe-off
            sample_i = samples_i[index:epoch]
            sample_q = samples_q[index:epoch]
            phase_closed = ((theta_closed + step * self.carrier_rate) & MASK32) >> 29
            wiped_i = sample_i * COS_TABLE[phase_closed] + sample_q * SIN_TABLE[phase_closed]
            wiped_q = sample_q * COS_TABLE[phase_closed] - sample_i * SIN_TABLE[phase_closed]

            open_phase = (theta_open + step * self.open_rate) & MASK32
            if load_at is not None and load_at < epoch:
                offset = load_at - index
                loaded = (captured_phase + 32 * captured_rate) & MASK32
                replaced = int(open_phase[offset])
                handover = (index, loaded, (loaded - replaced) & MASK32)
                open_phase[offset:] = (loaded + (step[offset:] - offset) * self.open_rate) & MASK32
                load_at = None
            phase_open = open_phase >> 29
            open_wiped_i = sample_i * COS_TABLE[phase_open] + sample_q * SIN_TABLE[phase_open]
            open_wiped_q = sample_q * COS_TABLE[phase_open] - sample_i * SIN_TABLE[phase_open]

            sums = [
                to_signed(int(np.sum(early * wiped_i)), 24),
                to_signed(int(np.sum(early * wiped_q)), 24),
                to_signed(int(np.sum(current * wiped_i)), 24),
                to_signed(int(np.sum(current * wiped_q)), 24),
                to_signed(int(np.sum(late * wiped_i)), 24),
                to_signed(int(np.sum(late * wiped_q)), 24),
                to_signed(int(np.sum(current * open_wiped_i)), 24),
                to_signed(int(np.sum(current * open_wiped_q)), 24),
            ]
            dump = Dump(dump_index & 0xFFFF, epoch & MASK32, *sums, length=length, first=dump_index == 0)
            if handover is not None:
                dump.handover = True
                dump.handover_index = handover[0] & MASK32
                dump.handover_phase = handover[1]
                dump.handover_step = handover[2]
                handover = None

            # state at the epoch sample
            theta_closed = (theta_closed + length * self.carrier_rate) & MASK32
            theta_open = (int(open_phase[-1]) + self.open_rate) & MASK32
            fraction = fraction + length * self.code_rate - full
            first = False

            # pending rates take effect at the epoch
            self.carrier_rate = self.pending.pop("carrier", self.carrier_rate)
            self.code_rate = self.pending.pop("code", self.code_rate)
            self.open_rate = self.pending.pop("open", self.open_rate)
            captured_phase = theta_closed
            captured_rate = self.carrier_rate
            self.trace.append((dump_index, epoch, theta_closed, theta_open,
                               self.carrier_rate, self.code_rate, self.open_rate))

            on_dump(dump)
            if self.switch_requested:
                self.switch_requested = False
                load_at = epoch + 32

            index = epoch
            dump_index += 1


@dataclass
class ModelHalf:
    start: int
    length: int
    rate: int
    step: int
    step2: int

    def words(self):
        return [(self.length << 16) | (self.start & 0xFFFF), self.rate & MASK32,
                self.step & MASK32, self.step2 & MASK32]

    @classmethod
    def from_words(cls, words):
        return cls(words[0] & 0xFFFF, (words[0] >> 16) & 0xFFFF, words[1], words[2], words[3])

    def rate_at(self, dump_index):
        rate = self.rate & MASK32
        step = self.step & MASK32
        for _ in range(dump_index - self.start):
            rate = (rate + step) & MASK32
            step = (step + self.step2) & MASK32
        return rate


@dataclass
class Gains:
    kp: int = 0
    kp_shift: int = 0
    ki: int = 0
    ki_shift: int = 0
    kc: int = 0
    kc_shift: int = 0


@dataclass
class ChannelConfig:
    channel: int
    prn: int
    start: int
    carrier_rate: int
    code_rate: int = 1 << 30
    open_rate: int = 0
    code_nominal: int = 1 << 30
    loop_ctrl: int = 3
    loss_count: int = 5
    reacq_count: int = 5
    pli_shift: int = 2
    power_min: int = 0
    pre_window: int = 0x80
    post_window: int = 0x80
    halves: list = field(default_factory=lambda: [None, None])
    commands: list = field(default_factory=list)


class Hub:
    """Global registers and the model SRAM."""

    def __init__(self, gains):
        self.gains = gains
        self.model_sram = [0] * 512
        self.model_valid = 0
        self.model_active = 0
        self.stream_words = 0

    def load_halves(self, config):
        for half, segment in enumerate(config.halves):
            if segment is None:
                continue
            base = 32 * config.channel + 16 * half
            self.model_sram[base:base + 4] = segment.words()
            self.model_valid |= 1 << (2 * config.channel + half)


class LockDetector:
    def __init__(self, config):
        self.loss_count = config.loss_count
        self.reacq_count = config.reacq_count
        self.pli_shift = config.pli_shift
        self.power_min = to_signed(config.power_min, 32)
        self.previous = None
        self.failing = 0
        self.passing = 0
        self.passed = False
        self.nbp = 0
        self.wbp = 0

    def update(self, prompt_i, prompt_q, open_loop, first=False):
        if first:
            self.previous = None
        i16 = lock_half(prompt_i)
        q16 = lock_half(prompt_q)
        power = i16 * i16 + q16 * q16
        indicator = i16 * i16 - q16 * q16
        previous_i, previous_q, previous_power = self.previous or (0, 0, 0)
        self.nbp = (i16 + previous_i) ** 2 + (q16 + previous_q) ** 2
        self.wbp = power + previous_power
        self.passed = (self.previous is not None
                       and self.nbp - self.wbp >= self.power_min
                       and indicator >= (power >> self.pli_shift))
        self.previous = (i16, q16, power)

        if self.passed:
            self.passing = min(self.passing + 1, 255)
            self.failing = 0
        else:
            self.failing = min(self.failing + 1, 255)
            self.passing = 0

        decision = None
        if not open_loop and self.failing >= self.loss_count:
            decision = "loss"
        elif open_loop and self.passing >= self.reacq_count:
            decision = "reacquired"
        if decision:
            self.failing = 0
            self.passing = 0
        return decision


class Ring:
    """Ring control of one channel: history, open-loop drain and post drain."""

    def __init__(self, pre_window, post_window):
        self.pre_window = pre_window
        self.post_window = post_window
        self.words = []
        self.mode = RING_HISTORY
        self.dropped = 0
        self.marker_needed = False
        self.post_left = 0
        self.entry_waiting = False
        self.next_index = 0

    def free(self):
        return RING_WORDS - len(self.words)

    def write_record(self, word, dump_index, open_loop, first=False):
        if self.mode == RING_HISTORY:
            if first:
                self.words = []
            self.words.append(word)
            if len(self.words) > RING_WORDS:
                self.words.pop(0)
            self.next_index = (dump_index + 1) & 0xFFFF
            return
        if dump_index & 0xFFFF != self.next_index:
            self.marker_needed = True
        need = 2 if self.marker_needed else 1
        if self.free() < need:
            self.dropped += 1
            self.marker_needed = True
        else:
            if self.marker_needed:
                mark = MARK_INDEX_OPEN if open_loop else MARK_INDEX_CLOSED
                self.words.append((mark << 16) | (dump_index & 0xFFFF))
                self.marker_needed = False
            self.words.append(word)
            self.next_index = (dump_index + 1) & 0xFFFF
        if self.mode == RING_POST_DRAIN and self.post_left > 0:
            self.post_left -= 1

    def write_entry(self, mark, next_index, epoch, phase, step):
        if self.free() < 4:
            self.dropped += 1
            self.marker_needed = True
            return
        self.words += [(mark << 16) | (next_index & 0xFFFF), epoch & MASK32, phase & MASK32, step & MASK32]
        self.marker_needed = False
        self.next_index = next_index & 0xFFFF

    def switch_open(self, dump_index):
        if self.mode == RING_HISTORY:
            kept = self.words[len(self.words) - min(len(self.words), self.pre_window):]
            first_index = dump_index - len(kept) + 1
            self.words = [(MARK_INDEX_CLOSED << 16) | (first_index & 0xFFFF)] + kept
        self.mode = RING_OPEN_DRAIN
        self.entry_waiting = True
        self.next_index = (dump_index + 1) & 0xFFFF

    def switch_closed(self, next_index, epoch):
        self.write_entry(MARK_SWITCH_CLOSED, next_index, epoch, 0, 0)
        self.mode = RING_POST_DRAIN
        self.post_left = self.post_window

    def pop(self):
        return self.words.pop(0)

    def settle(self):
        if self.mode == RING_POST_DRAIN and self.post_left == 0 and not self.words:
            self.mode = RING_HISTORY


class Recorder:
    """Turns ring words of one channel into stream records."""

    def __init__(self, channel):
        self.channel = channel
        self.open_loop = False
        self.next_index = 0
        self.records = []

    def drain(self, ring):
        while ring.words:
            word = ring.pop()
            code = word >> 16
            if code in (MARK_INDEX_CLOSED, MARK_INDEX_OPEN):
                self.open_loop = code == MARK_INDEX_OPEN
                self.next_index = word & 0xFFFF
            elif code in (MARK_SWITCH_OPEN, MARK_SWITCH_CLOSED):
                extra = [ring.pop(), ring.pop(), ring.pop()]
                kind = REC_SWITCH_OPEN if code == MARK_SWITCH_OPEN else REC_SWITCH_CLOSED
                self.next_index = word & 0xFFFF
                header = record_header(self.channel, kind, ring.dropped, self.next_index)
                self.records.append([header] + extra)
                self.open_loop = code == MARK_SWITCH_OPEN
            else:
                kind = REC_OPEN if self.open_loop else REC_CLOSED
                header = record_header(self.channel, kind, ring.dropped, self.next_index)
                self.records.append([header, word])
                self.next_index = (self.next_index + 1) & 0xFFFF


class ModelEvaluator:
    """Open-loop rate of one channel from its two model halves."""

    def __init__(self, hub, channel):
        self.hub = hub
        self.channel = channel
        self.active = None
        self.segment = None

    def valid(self, half):
        return (self.hub.model_valid >> (2 * self.channel + half)) & 1

    def activate(self, half):
        base = 32 * self.channel + 16 * half
        self.segment = ModelHalf.from_words(self.hub.model_sram[base:base + 4])
        self.active = half
        self.hub.model_active &= ~(3 << (2 * self.channel))
        self.hub.model_active |= 1 << (2 * self.channel + half)

    def handle(self, dump_index):
        target = dump_index + 2
        if self.active is None:
            for half in (0, 1):
                if self.valid(half):
                    self.activate(half)
                    break
            if self.active is None:
                return None
        segment = self.segment
        if target >= segment.start + segment.length:
            other = 1 - self.active
            if not self.valid(other):
                return None
            self.hub.model_valid &= ~(1 << (2 * self.channel + self.active))
            self.activate(other)
            segment = self.segment
        if segment.start <= target < segment.start + segment.length:
            return segment.rate_at(target)
        return None


class LoopEngine:
    """PLL and DLL update of one channel."""

    def __init__(self, gains):
        self.gains = gains
        self.integrator = 0
        self.was_open = False
        self.last_pll_error = 0
        self.last_dll_error = 0

    def update(self, dump, registers, open_loop):
        gains = self.gains
        writes = {}
        model_rate = registers[REG_OPEN_RATE]
        loop_ctrl = registers[REG_LOOP_CTRL]

        if loop_ctrl & 1:
            error = pll_error(dump.prompt_i, dump.prompt_q)
            self.last_pll_error = error
            if open_loop and not self.was_open:
                base = 0
            elif dump.first:
                base = registers[REG_CARRIER_RATE]
            elif self.was_open and not open_loop:
                base = self.integrator + model_rate
            else:
                base = self.integrator
            self.integrator = (base + ((error * gains.ki) >> gains.ki_shift)) & MASK32
            rate = self.integrator + ((error * gains.kp) >> gains.kp_shift)
            if open_loop:
                rate += model_rate
            writes[REG_CARRIER_RATE] = rate & MASK32

        if loop_ctrl & 2:
            error = dll_error(dump.early_i, dump.early_q, dump.late_i, dump.late_q)
            self.last_dll_error = error
            rate = registers[REG_CODE_NOMINAL] + ((error * gains.kc) >> gains.kc_shift)
            writes[REG_CODE_RATE] = rate & MASK32

        self.was_open = open_loop
        return writes


class ChannelCore:
    """clk_core side of one channel, with its share of the hub's work."""

    def __init__(self, config, hub, sample_channel):
        self.config = config
        self.hub = hub
        self.smp = sample_channel
        self.registers = {
            REG_CARRIER_RATE: config.carrier_rate & MASK32,
            REG_CODE_RATE: config.code_rate & MASK32,
            REG_OPEN_RATE: config.open_rate & MASK32,
            REG_CODE_NOMINAL: config.code_nominal & MASK32,
            REG_LOOP_CTRL: config.loop_ctrl,
        }
        self.lock = LockDetector(config)
        self.ring = Ring(config.pre_window, config.post_window)
        self.recorder = Recorder(config.channel)
        self.evaluator = ModelEvaluator(hub, config.channel)
        self.engine = LoopEngine(hub.gains)
        self.open_loop = False
        self.last = None
        self.handover = (0, 0, 0)
        self.trace = []

    def on_dump(self, dump):
        self.last = dump
        if dump.handover:
            self.handover = (dump.handover_index, dump.handover_phase, dump.handover_step)

        decision = self.lock.update(dump.prompt_i, dump.prompt_q, self.open_loop, dump.first)

        # ring record, with a waiting switch entry ahead of it
        if dump.handover and self.ring.entry_waiting:
            self.ring.entry_waiting = False
            self.ring.write_entry(MARK_SWITCH_OPEN, dump.index, dump.handover_index,
                                  dump.handover_phase, dump.handover_step)
        word = iq_word(record_half(dump.open_i), record_half(dump.open_q))
        self.ring.write_record(word, dump.index, self.open_loop, dump.first)

        # switch decisions
        if decision == "loss":
            self.open_loop = True
            self.ring.switch_open(dump.index)
            self.smp.request_switch()
        elif decision == "reacquired":
            self.open_loop = False
            self.ring.switch_closed(dump.index + 1, dump.epoch)

        # recorder
        if self.ring.mode != RING_HISTORY:
            before = len(self.recorder.records)
            self.recorder.drain(self.ring)
            for record in self.recorder.records[before:]:
                self.hub.stream_words += len(record)
        self.ring.settle()

        # model evaluator, then loop engine
        rate = self.evaluator.handle(dump.index)
        if rate is not None:
            self.registers[REG_OPEN_RATE] = rate
            self.smp.write_rate("open", rate)
        writes = self.engine.update(dump, self.registers, self.open_loop)
        for word, value in writes.items():
            self.registers[word] = value
            self.smp.write_rate("carrier" if word == REG_CARRIER_RATE else "code", value)

        self.trace.append({
            "dump": dump.index, "epoch": dump.epoch, "length": dump.length,
            "prompt": (dump.prompt_i, dump.prompt_q), "open": (dump.open_i, dump.open_q),
            "passed": self.lock.passed, "decision": decision, "open_loop": self.open_loop,
            "pll_error": self.engine.last_pll_error, "dll_error": self.engine.last_dll_error,
            "carrier_rate": self.registers[REG_CARRIER_RATE],
            "code_rate": self.registers[REG_CODE_RATE],
            "open_rate": self.registers[REG_OPEN_RATE],
            "ring_mode": self.ring.mode,
        })

    def read(self, word):
        dump = self.last
        if word in self.registers:
            return self.registers[word]
        # ring words leave only through the recorder, so an AXI read of RING_POP reads as an unused word
        if word in UNUSED_WORDS or word in (REG_COMMAND, REG_RING_POP, REG_DUMP_ACK):
            return 0
        if word == REG_STATUS:
            return (dump.index & 0xFFFF) | (int(self.open_loop) << 16) | (self.ring.mode << 17) | (int(dump.first) << 20)
        correlations = {
            REG_EARLY_I: dump.early_i, REG_EARLY_Q: dump.early_q,
            REG_PROMPT_I: dump.prompt_i, REG_PROMPT_Q: dump.prompt_q,
            REG_LATE_I: dump.late_i, REG_LATE_Q: dump.late_q,
            REG_OPEN_I: dump.open_i, REG_OPEN_Q: dump.open_q,
        }
        if word in correlations:
            return correlations[word] & MASK32
        if word == REG_EPOCH_INDEX:
            return dump.epoch
        if word == REG_COUNTS:
            return self.ring.dropped & 0xFFFF
        if word == REG_NBP:
            return min(self.lock.nbp, MASK32)
        if word == REG_WBP:
            return self.lock.wbp & MASK32
        if word == REG_LOCK_STATUS:
            return self.lock.failing | (self.lock.passing << 8) | (int(self.lock.passed) << 16)
        if word == REG_HANDOVER_INDEX:
            return self.handover[0]
        if word == REG_HANDOVER_PHASE:
            return self.handover[1]
        if word == REG_HANDOVER_STEP:
            return self.handover[2]
        if word == REG_RING_STATUS:
            poppable = 0 if self.ring.mode == RING_HISTORY else len(self.ring.words)
            return poppable | (self.ring.mode << 9)
        raise KeyError(word)


def run(configs, gains, samples_i, samples_q, end, hub=None):
    """Run every channel over samples 0..end-1 and return (hub, cores)."""
    if hub is None:
        hub = Hub(gains)
        for config in configs:
            hub.load_halves(config)
    cores = []
    for config in configs:
        smp = SampleChannel(config.prn, config.start, config.carrier_rate,
                            config.code_rate, config.open_rate, config.commands)
        core = ChannelCore(config, hub, smp)
        smp.run(samples_i, samples_q, end, core.on_dump)
        cores.append(core)
    return hub, cores


def axi_service_order(reads, writes):
    """Order in which the AXI slave serves queued reads and writes, each list in its
    own order. With a read and a write both pending, the side not served last goes
    first, and after reset that is the read."""
    reads = list(reads)
    writes = list(writes)
    order = []
    read_turn = True
    while reads or writes:
        if reads and (read_turn or not writes):
            order.append(("read", reads.pop(0)))
            read_turn = False
        else:
            order.append(("write", writes.pop(0)))
            read_turn = True
    return order


def read_register(hub, cores, address):
    if address == ADDR_MODEL_VALID:
        return hub.model_valid
    if address == ADDR_MODEL_ACTIVE:
        return hub.model_active
    if address == ADDR_REC_LEVEL:
        return 0
    if address == ADDR_REC_WORDS:
        return hub.stream_words & MASK32
    channel = (address - CHANNEL_BASE) >> 8
    for core in cores:
        if core.config.channel == channel:
            return core.read((address & 0xFF) >> 2)
    raise KeyError(hex(address))


def load_setup(lines):
    """Channel configurations and hub state from the AXI writes of a setup file."""
    writes = []
    for line in lines:
        fields = line.split()
        if fields and fields[0] == "write":
            writes.append((int(fields[1], 16), int(fields[2], 16)))
    global_registers = {}
    channel_registers = {}
    model_sram = [0] * 512
    started = []
    for address, value in writes:
        if address == ADDR_MODEL_VALID:
            global_registers[address] = global_registers.get(address, 0) | value
        elif address < 0x100:
            global_registers[address] = value
        elif MODEL_SRAM_BASE <= address < MODEL_SRAM_BASE + 0x800:
            model_sram[(address - MODEL_SRAM_BASE) >> 2] = value
        elif address >= CHANNEL_BASE:
            channel = (address - CHANNEL_BASE) >> 8
            word = (address & 0xFF) >> 2
            channel_registers.setdefault(channel, {})[word] = value
            if word == REG_COMMAND and value & 1:
                started.append(channel)

    def field(address, shift, bits):
        return (global_registers.get(address, 0) >> shift) & ((1 << bits) - 1)

    gains = Gains(field(ADDR_PLL_KP, 0, 16), field(ADDR_PLL_KP, 16, 5),
                  field(ADDR_PLL_KI, 0, 16), field(ADDR_PLL_KI, 16, 5),
                  field(ADDR_DLL_KC, 0, 16), field(ADDR_DLL_KC, 16, 5))
    hub = Hub(gains)
    hub.model_sram = model_sram
    hub.model_valid = global_registers.get(ADDR_MODEL_VALID, 0)

    configs = []
    for channel in started:
        registers = channel_registers[channel]
        if not registers.get(REG_CTRL, 0) & 1:
            continue
        lock_ctrl = registers.get(REG_LOCK_CTRL, 0x00020505)
        windows = registers.get(REG_WINDOWS, 0x8080)
        configs.append(ChannelConfig(
            channel=channel, prn=(registers[REG_CTRL] >> 8) & 0x1F,
            start=registers.get(REG_START_INDEX, 0),
            carrier_rate=registers.get(REG_CARRIER_RATE, 0),
            code_rate=registers.get(REG_CODE_RATE, 0),
            open_rate=registers.get(REG_OPEN_RATE, 0),
            code_nominal=registers.get(REG_CODE_NOMINAL, 0),
            loop_ctrl=registers.get(REG_LOOP_CTRL, 0),
            loss_count=lock_ctrl & 0xFF, reacq_count=(lock_ctrl >> 8) & 0xFF,
            pli_shift=(lock_ctrl >> 16) & 0xF,
            power_min=registers.get(REG_POWER_MIN, 0),
            pre_window=windows & 0xFF, post_window=(windows >> 8) & 0xFF))
    return configs, hub


def read_samples(path):
    values = np.array([int(line, 16) for line in open(path) if line.strip()], dtype=np.int64)
    samples_i = ((values >> 4) ^ 8) - 8
    samples_q = ((values & 0xF) ^ 8) - 8
    return samples_i, samples_q


def run_case(directory):
    """Model a case directory from its setup and samples; return (hub, cores)."""
    from pathlib import Path
    directory = Path(directory)
    configs, hub = load_setup(open(directory / "setup.txt"))
    samples_i, samples_q = read_samples(directory / "samples.hex")
    end = len(samples_i)
    for line in open(directory / "case.txt"):
        if line.startswith("samples "):
            end = int(line.split()[1])
    return run(configs, hub.gains, samples_i, samples_q, end, hub)


def case_differences(directory):
    """Differences between a case's expected files and a fresh model run."""
    from pathlib import Path
    directory = Path(directory)
    hub, cores = run_case(directory)
    problems = []

    words = [int(line, 16) for line in open(directory / "expect.hex") if line.strip()]
    expected = {}
    position = 0
    while position < len(words):
        kind = (words[position] >> 26) & 3
        size = 2 if kind in (REC_CLOSED, REC_OPEN) else 4
        record = words[position:position + size]
        expected.setdefault(record[0] >> 28, []).append(record)
        position += size
    for core in cores:
        channel = core.config.channel
        model_records = core.recorder.records
        file_records = expected.pop(channel, [])
        if model_records != file_records:
            first = min(len(model_records), len(file_records))
            for number, (model_record, file_record) in enumerate(zip(model_records, file_records)):
                if model_record != file_record:
                    first = number
                    break
            problems.append(f"channel {channel}: {len(file_records)} records expected,"
                            f" model gives {len(model_records)}, first difference at record {first}")
    for channel in expected:
        problems.append(f"channel {channel}: records expected from a channel that is not started")

    for line in open(directory / "expect_reads.txt"):
        fields = line.split()
        if not fields:
            continue
        address = int(fields[1], 16)
        value = int(fields[2], 16)
        model_value = read_register(hub, cores, address)
        if model_value != value:
            problems.append(f"read {address:04x}: expected {value:08x}, model gives {model_value:08x}")
    return problems


def main():
    import sys
    failed = False
    for directory in sys.argv[1:]:
        problems = case_differences(directory)
        for problem in problems:
            print(f"{directory}: {problem}")
        print(f"{directory}: {'FAIL' if problems else 'ok'}")
        failed = failed or bool(problems)
    sys.exit(1 if failed or len(sys.argv) < 2 else 0)


if __name__ == "__main__":
    main()
