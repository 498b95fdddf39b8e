"""Flux-ramp demodulator reference model"""

import math
from dataclasses import dataclass

CHANNELS = 128
SAMPLES = 32
PERIOD_BEATS = CHANNELS * SAMPLES
TAPS = 256

CORDIC_ANGLES = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                 652, 326, 163, 81, 41, 20, 10, 5)
QUARTER_SINE = (0, 6393, 12539, 18204, 23170, 27245, 30273, 32137, 32767)

RAMP_OFFSET = 0x00
TRIGGER_OFFSET = 0x04
RECORD_OFFSET = 0x08
PSTATUS_OFFSET = 0x0C
SUMS_OFFSET = 0x800
TEMPLATES_OFFSET = 0x1000


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


# CORDIC

def cordic(x, y, width):
    """Vectoring CORDIC angle of (x, y) in units of 2**-16 of a turn."""
    limit = 1 << (width - 1)
    if not (-limit <= x < limit and -limit <= y < limit):
        raise ValueError(f"input ({x}, {y}) exceeds {width} bits")

    # pre-rotate into the right half-plane
    if x < 0:
        x, y, z = -x, -y, 1 << 19
    else:
        z = 0
    x <<= 2
    y <<= 2

    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle

    # The angle table guarantees no overflow, so only the end result is
    # checked rather than every iteration.
    if abs(x) >= 1 << (width + 3):
        raise OverflowError(f"CORDIC overflow at width {width}")

    return signed((unsigned(z, 20) + 8) >> 4, 16)


def phase(i, q):
    return cordic(i, q, 16)


# ramp reference

def _ramp_sine(m):
    m %= 32
    if m <= 8:
        return QUARTER_SINE[m]
    if m <= 16:
        return QUARTER_SINE[16 - m]
    if m <= 24:
        return -QUARTER_SINE[m - 16]
    return -QUARTER_SINE[32 - m]


RAMP_SINE = tuple(_ramp_sine(m) for m in range(32))
RAMP_COSINE = tuple(_ramp_sine(m + 8) for m in range(32))


def reference_index(quanta, k):
    return (quanta * k) % 32


def ramp_terms(p, m):
    return (p * RAMP_COSINE[m]) >> 5, (p * RAMP_SINE[m]) >> 5


# flux phase and unwrap

def normalising_shift(si, sq):
    low, high = -(1 << 17), (1 << 17) - 1
    for shift in range(15):
        if low <= si >> shift <= high and low <= sq >> shift <= high:
            return shift
    raise ValueError("sums exceed 32 bits")


def flux_phase(si, sq):
    shift = normalising_shift(si, sq)
    return cordic(si >> shift, sq >> shift, 18)


def unwrap(previous, v):
    fraction = unsigned((v + 8) >> 4, 12)
    step = signed(fraction - previous, 12)
    return signed(previous + step, 16)


# events

def arrival_fraction(energy, derivative):
    if energy == 0:
        return 0
    magnitude = min(abs(derivative) * 4096 // abs(energy), 32767)
    return -magnitude if (derivative < 0) != (energy < 0) else magnitude


def extend_timestamp(tag, latched):
    """Timestamp of an event from its 4-bit tag and the latched period count."""
    return unsigned(latched + signed(tag - latched, 4), 48)


@dataclass(frozen=True)
class FluxWord:
    channel: int
    words: tuple
    tag: int
    period: int

    @property
    def tdata(self):
        value = 0
        for lane, word in enumerate(self.words):
            value |= unsigned(word, 16) << (16 * lane)
        return value


@dataclass(frozen=True)
class Event:
    lane: int
    channel: int
    tag: int
    energy: int
    derivative: int
    fraction: int
    period: int
    last_tap: int

    @property
    def tdata(self):
        """Event beat at the partition port."""
        return (unsigned(self.energy, 28)
                | unsigned(self.fraction, 16) << 28
                | self.tag << 44
                | self.channel << 48
                | self.lane << 55)

    @property
    def arrival(self):
        """Arrival in periods of the model's period count."""
        return self.period - self.last_tap + self.fraction / 4096


def event_beats(event, partition, latched):
    """Two 64-bit event FIFO beats of a closed record."""
    first = (extend_timestamp(event.tag, latched)
             | event.channel << 48
             | event.lane << 55
             | partition << 56)
    second = unsigned(event.energy, 32) | unsigned(event.fraction, 16) << 32
    return first, second


def decode_event_beats(first, second):
    return {
        "timestamp": unsigned(first, 48),
        "channel": (first >> 48) & 0x7F,
        "lane": (first >> 55) & 1,
        "partition": (first >> 56) & 3,
        "energy": signed(second, 32),
        "fraction": signed(second >> 32, 16),
        "spare": (first >> 58, second >> 48),
    }


# partition

class Partition:
    """One flux_partition, stepped one stream beat at a time."""

    def __init__(self, lanes=2):
        if lanes not in (1, 2):
            raise ValueError("lanes must be 1 or 2")
        self.lanes = lanes
        self.sums = self._undefined_sums()
        self.templates = [[None] * TAPS for _ in range(2)]
        self.reset()

    # reset and clear

    def reset(self):
        """Core reset: registers to reset values, stream waits for tuser."""
        self.quanta = 1
        self.threshold = 0x7FFF
        self.enable = False
        self.polarity = False
        self.taps = 15
        self.record_set = 0
        self.dropped = 0
        self.parity = 0
        self.period_tag = 0
        self.period = -1
        self._restart_stream()

    def mbist(self):
        """State after an MBIST run.

        March C- leaves its test pattern in every memory, so the template
        and sum contents are marked undefined (None), as they are at power
        up, and the templates must be written again before use.
        """
        self.templates = [[None] * TAPS for _ in range(2)]
        self.sums = self._undefined_sums()
        self._restart_stream()

    def _undefined_sums(self):
        return [[[[None, None] for _ in range(CHANNELS)] for _ in range(2)]
                for _ in range(self.lanes)]

    def clear(self):
        self.flux = [[0] * CHANNELS for _ in range(self.lanes)]
        self.trigger_state = [[0] * CHANNELS for _ in range(self.lanes)]
        self.history = [[0] * CHANNELS for _ in range(self.lanes)]
        self.pending = []

    def _restart_stream(self):
        self.synced = False
        self.position = 0
        self.clear()

    # registers

    def write(self, offset, value):
        value = unsigned(value, 32)
        if offset == RAMP_OFFSET:
            self.quanta = value & 0x1F
        elif offset == TRIGGER_OFFSET:
            self.threshold = signed(value, 16)
            self.enable = bool(value >> 16 & 1)
            self.polarity = bool(value >> 17 & 1)
        elif offset == RECORD_OFFSET:
            self.taps = value & 0xFF
            self.record_set = value >> 8 & 1
        elif offset == PSTATUS_OFFSET:
            self.dropped = 0
        elif TEMPLATES_OFFSET <= offset < TEMPLATES_OFFSET + 0x800:
            index = (offset - TEMPLATES_OFFSET) >> 2
            self.templates[index >> 8][index & 0xFF] = (
                signed(value, 16), signed(value >> 16, 16))
        elif SUMS_OFFSET <= offset < SUMS_OFFSET + 0x800:
            pass
        else:
            raise KeyError(f"no register at offset {offset:#x}")

    def read(self, offset):
        """Read a 32-bit word, or None where the contents are undefined."""
        if offset == RAMP_OFFSET:
            return self.quanta
        if offset == TRIGGER_OFFSET:
            return (unsigned(self.threshold, 16) | int(self.enable) << 16
                    | int(self.polarity) << 17)
        if offset == RECORD_OFFSET:
            return self.taps | self.record_set << 8
        if offset == PSTATUS_OFFSET:
            return self.dropped
        if TEMPLATES_OFFSET <= offset < TEMPLATES_OFFSET + 0x800:
            index = (offset - TEMPLATES_OFFSET) >> 2
            entry = self.templates[index >> 8][index & 0xFF]
            if entry is None:
                return None
            return unsigned(entry[0], 16) | unsigned(entry[1], 16) << 16
        if SUMS_OFFSET <= offset < SUMS_OFFSET + 0x800:
            index = (offset - SUMS_OFFSET) >> 2
            lane, channel, which = index >> 8, (index >> 1) & 0x7F, index & 1
            if lane >= self.lanes:
                return 0
            value = self.sums[lane][self.parity ^ 1][channel][which]
            return None if value is None else unsigned(value, 32)
        raise KeyError(f"no register at offset {offset:#x}")

    def write_template(self, record_set, tap, template, derivative):
        self.templates[record_set][tap] = (signed(template, 16),
                                           signed(derivative, 16))

    # stream

    def _start_period(self, tag):
        # drop a cut-short period's words, since such a period starts no walk
        ended = [word for word in self.pending if word.period == self.period]
        if ended and ended[-1].channel != CHANNELS - 1:
            self.pending = [word for word in self.pending
                            if word.period != self.period]
        self.synced = True
        self.parity ^= 1
        self.period_tag = tag
        self.period += 1

    def beat(self, tdata, tuser=False, tvalid=True, tag=0):
        """Take one sample beat and return the flux words it completes."""
        if not tvalid:
            return []

        # track the beat position
        if tuser:
            self._start_period(tag & 0xF)
            self.position = 0
        elif not self.synced:
            return []
        else:
            self.position += 1
            if self.position == PERIOD_BEATS:
                self._start_period((self.period_tag + 1) & 0xF)
                self.position = 0
        channel = self.position & 0x7F
        k = self.position >> 7

        # accumulate the ramp sums
        m = reference_index(self.quanta, k)
        for lane in range(self.lanes):
            sample = tdata >> (32 * lane)
            p = phase(signed(sample, 16), signed(sample >> 16, 16))
            term_i, term_q = ramp_terms(p, m)
            sums = self.sums[lane][self.parity][channel]
            if k == 0:
                sums[0], sums[1] = term_i, term_q
            else:
                sums[0] = signed(sums[0] + term_i, 32)
                sums[1] = signed(sums[1] + term_q, 32)
        if k != SAMPLES - 1:
            return []

        # unwrap the flux phase of the completed channel
        words = []
        for lane in range(self.lanes):
            si, sq = self.sums[lane][self.parity][channel]
            word = unwrap(self.flux[lane][channel], flux_phase(si, sq))
            self.flux[lane][channel] = word
            words.append(word)
        flux_word = FluxWord(channel, tuple(words), self.period_tag,
                             self.period)
        self.pending.append(flux_word)
        return [flux_word]

    def run_period(self, beats, tag=None):
        """Feed a period of beats, the first with tuser unless tag is None."""
        words = []
        for index, tdata in enumerate(beats):
            start = index == 0 and tag is not None
            words += self.beat(tdata, tuser=start, tag=tag or 0)
        return words

    # trigger and fit

    def walk(self):
        """Run the trigger and fit over every flux word not yet walked."""
        events = []
        for flux_word in self.pending:
            for lane in range(self.lanes):
                event = self.trigger(lane, flux_word.channel,
                                     flux_word.words[lane], flux_word.tag,
                                     flux_word.period)
                if event is not None:
                    events.append(event)
        self.pending = []
        return events

    def trigger(self, lane, channel, word, tag=0, period=0):
        """Apply one flux word to a channel's trigger and fit state."""
        state = self.trigger_state[lane][channel]
        history = self.history[lane][channel]

        # watch the slope while no record is open
        if not state >> 15:
            count = state >> 12 & 7
            recent = [signed(history >> (16 * n), 16) for n in range(4)]
            slope = signed(word - recent[1], 16)

            # at POLARITY 1 fire strictly below the threshold
            crossed = (slope >= self.threshold) != self.polarity
            if not (self.enable and count >= 4 and crossed):
                self.history[lane][channel] = unsigned(
                    history << 16 | unsigned(word, 16), 64)
                self.trigger_state[lane][channel] = min(count + 1, 4) << 12
                return None
            base = sum(recent) >> 3
            state = 0x8000 | unsigned(base, 15)
            self.trigger_state[lane][channel] = state
            tap, energy, derivative = 0, 0, 0
        else:
            base = signed(state, 15)
            tap = history >> 56 & 0xFF
            energy = signed(history >> 28, 28)
            derivative = signed(history, 28)

        # add this tap to the fit sums
        entry = self.templates[self.record_set][tap]
        if entry is None:
            raise ValueError(f"tap {tap} of template set {self.record_set} "
                             "was never written")
        template, slope_template = entry
        x = word - 2 * base
        energy = signed(energy + ((template * x) >> 13), 28)
        derivative = signed(derivative + ((slope_template * x) >> 13), 28)

        if tap < self.taps:
            self.history[lane][channel] = (
                (tap + 1) << 56 | unsigned(energy, 28) << 28
                | unsigned(derivative, 28))
            return None

        # close the record and clear the channel
        self.trigger_state[lane][channel] = 0
        self.history[lane][channel] = 0
        return Event(lane, channel, tag, energy, derivative,
                     arrival_fraction(energy, derivative), period, tap)


# synthetic resonator stream

def pack_sample(i, q):
    return unsigned(i, 16) | unsigned(q, 16) << 16


def _lookup(table, lane, channel):
    if callable(table):
        return table(lane, channel)
    if isinstance(table, (int, float)):
        return table
    return table[lane][channel]


def resonator_period(flux, quanta=1, lanes=2, amplitude=24000.0, depth=1.0,
                     offset=0.5):
    """Sample beats of one ramp period for a given flux in quanta.

    flux is a number, a callable (lane, channel) or a table [lane][channel].
    The resonator phase is offset + depth cos(2 pi (q k / 32 - flux)) in
    radians, so the demodulated flux phase is the flux itself.
    """
    if abs(offset) + abs(depth) >= math.pi:
        raise ValueError("phase swing leaves the CORDIC range")
    if not 0 < amplitude < 32767.5:
        raise ValueError("amplitude exceeds 16 bits")

    beats = []
    for position in range(PERIOD_BEATS):
        channel = position & 0x7F
        k = position >> 7
        tdata = 0
        for lane in range(lanes):
            turns = quanta * k / SAMPLES - _lookup(flux, lane, channel)
            angle = offset + depth * math.cos(2 * math.pi * turns)
            i = round(amplitude * math.cos(angle))
            q = round(amplitude * math.sin(angle))
            tdata |= pack_sample(i, q) << (32 * lane)
        beats.append(tdata)
    return beats
