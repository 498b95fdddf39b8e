"""Flux model self-test"""

import math
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import flux_model as fm  # noqa: E402


def expect_pass(problems, what):
    assert not problems, f"{what}: " + "; ".join(map(str, problems[:4]))


def expect_bite(problems, what):
    assert problems, f"{what}: the check missed a deliberately wrong input"


def wrapped(value, bits=16):
    return fm.signed(value, bits)


# CORDIC references

def direct_cordic(x, y, width, rounding=8):
    bits = width + 4
    table = [round(2 ** 20 * math.atan(2.0 ** -i) / (2 * math.pi))
             for i in range(16)]

    def register(value):
        return fm.signed(value, bits)

    if x < 0:
        xr, yr, z = register(-4 * x), register(-4 * y), 2 ** 19
    else:
        xr, yr, z = register(4 * x), register(4 * y), 0
    for i in range(16):
        turn = 1 if yr >= 0 else -1
        xr, yr = (register(xr + turn * (yr // 2 ** i)),
                  register(yr - turn * (xr // 2 ** i)))
        z = (z + turn * table[i]) % 2 ** 20
    return wrapped((z + rounding) // 16)


def atan2_tolerance(x, y):
    """Allowed CORDIC error in units of 2**-16 of a turn."""
    return 1.25 + 16384 / math.hypot(x, y)


def edge_vectors(width):
    limit = 1 << (width - 1)
    values = (0, 1, -1, 2, -2, limit - 1, -limit, limit // 2, -limit // 2)
    return [(x, y) for x in values for y in values]


def random_vectors(width, count, seed):
    rng = random.Random(seed)
    limit = 1 << (width - 1)
    vectors = []
    for _ in range(count):
        radius = math.exp(rng.uniform(0.0, math.log(limit * 1.41)))
        angle = rng.uniform(-math.pi, math.pi)
        x = min(max(round(radius * math.cos(angle)), -limit), limit - 1)
        y = min(max(round(radius * math.sin(angle)), -limit), limit - 1)
        vectors.append((x, y))
    for _ in range(count // 4):
        vectors.append((rng.randrange(-limit, limit),
                        rng.randrange(-limit, limit)))
    return vectors


def atan2_problems(function, width, vectors):
    problems = []
    for x, y in vectors:
        if x == 0 and y == 0:
            continue
        exact = math.atan2(y, x) / (2 * math.pi) * 65536
        error = abs((function(x, y, width) - exact + 32768) % 65536 - 32768)
        if error > atan2_tolerance(x, y):
            problems.append((x, y, round(error, 2)))
    return problems


def exact_problems(function, reference, width, vectors):
    return [(x, y, function(x, y, width), reference(x, y, width))
            for x, y in vectors
            if function(x, y, width) != reference(x, y, width)]


def test_angle_table():
    def problems(table):
        return [i for i in range(16) if table[i] != round(
            2 ** 20 * math.atan(2.0 ** -i) / (2 * math.pi))]

    expect_pass(problems(fm.CORDIC_ANGLES), "angle table")
    bad = list(fm.CORDIC_ANGLES)
    bad[6] += 1
    expect_bite(problems(bad), "angle table")


def test_cordic_against_atan2():
    for width in (16, 18):
        vectors = edge_vectors(width) + random_vectors(width, 20000, width)
        expect_pass(atan2_problems(fm.cordic, width, vectors),
                    f"atan2 at N = {width}")

        # offset by three steps, which exceeds the full-scale tolerance
        def shifted(x, y, w):
            return wrapped(fm.cordic(x, y, w) + 3)
        expect_bite(atan2_problems(shifted, width, vectors),
                    f"atan2 at N = {width}")


def test_cordic_fixed_vectors():
    hand = [((0, 0, 16), 18183), ((0, 0, 18), 18183), ((1, 1, 16), 7873)]

    def hand_problems(cases):
        return [(args, fm.cordic(*args), want) for args, want in cases
                if fm.cordic(*args) != want]

    expect_pass(hand_problems(hand), "hand vectors")
    expect_bite(hand_problems([((1, 1, 16), 8192)]), "hand vectors")

    for width in (16, 18):
        vectors = edge_vectors(width) + random_vectors(width, 10000, 100 + width)
        expect_pass(exact_problems(fm.cordic, direct_cordic, width, vectors),
                    f"direct CORDIC at N = {width}")

        def unrounded(x, y, w):
            return direct_cordic(x, y, w, rounding=0)
        expect_bite(exact_problems(fm.cordic, unrounded, width, vectors),
                    f"direct CORDIC at N = {width}")

    # check the exact half-turn symmetry of the pre-rotation
    def symmetry_problems(function):
        rng = random.Random(5)
        problems = []
        for _ in range(500):
            x, y = rng.randrange(1, 32768), rng.randrange(-32767, 32768)
            if function(-x, -y, 16) != wrapped(function(x, y, 16) + 32768):
                problems.append((x, y))
        return problems

    expect_pass(symmetry_problems(fm.cordic), "half-turn symmetry")

    def skewed(x, y, w):
        return fm.cordic(x, y, w) + (1 if x < 0 else 0)
    expect_bite(symmetry_problems(skewed), "half-turn symmetry")


# ramp reference and sums

def test_ramp_table():
    def problems(cosine, sine):
        found = []
        for m in range(32):
            if cosine[m] != round(32767 * math.cos(2 * math.pi * m / 32)):
                found.append(("C", m))
            if sine[m] != round(32767 * math.sin(2 * math.pi * m / 32)):
                found.append(("S", m))
        return found

    expect_pass(problems(fm.RAMP_COSINE, fm.RAMP_SINE), "ramp table")
    assert fm.RAMP_SINE[:9] == (0, 6393, 12539, 18204, 23170, 27245, 30273,
                                32137, 32767)
    bad = list(fm.RAMP_COSINE)
    bad[5] -= 1
    expect_bite(problems(bad, fm.RAMP_SINE), "ramp table")


def period_sums(samples, quanta, divide):
    cosine = [round(32767 * math.cos(2 * math.pi * m / 32)) for m in range(32)]
    sine = [round(32767 * math.sin(2 * math.pi * m / 32)) for m in range(32)]
    sums = {}
    for (lane, channel), values in samples.items():
        si = sq = 0
        for k, (i, q) in enumerate(values):
            p = fm.phase(i, q)
            m = (quanta * k) % 32
            si = wrapped(si + divide(p * cosine[m]), 32)
            sq = wrapped(sq + divide(p * sine[m]), 32)
        sums[lane, channel] = (si, sq)
    return sums


def test_ramp_sums():
    rng = random.Random(21)
    quanta = 5
    samples = {(lane, channel): [(rng.randrange(-32768, 32768),
                                  rng.randrange(-32768, 32768))
                                 for _ in range(32)]
               for lane in range(2) for channel in range(128)}
    beats = []
    for position in range(fm.PERIOD_BEATS):
        channel, k = position & 0x7F, position >> 7
        beats.append(fm.pack_sample(*samples[0, channel][k])
                     | fm.pack_sample(*samples[1, channel][k]) << 32)

    # run one period, then start the next to swap the sum banks
    partition = fm.Partition(lanes=2)
    partition.quanta = quanta
    partition.run_period(beats, tag=0)
    partition.beat(0, tuser=True)
    readback = {}
    for lane in range(2):
        for channel in range(128):
            base = fm.SUMS_OFFSET + 4 * (256 * lane + 2 * channel)
            readback[lane, channel] = (
                wrapped(partition.read(base), 32),
                wrapped(partition.read(base + 4), 32))

    def problems(expected):
        return [key for key in expected if readback[key] != expected[key]]

    expect_pass(problems(period_sums(samples, quanta, lambda v: v // 32)),
                "ramp sums")
    expect_bite(problems(period_sums(samples, quanta, lambda v: int(v / 32))),
                "ramp sums")


def test_normalisation():
    cases = [
        ((0, 0), 0),
        ((2 ** 17 - 1, -2 ** 17), 0),
        ((2 ** 17, 0), 1),
        ((0, -2 ** 17 - 1), 1),
        ((2 ** 18 - 1, 0), 1),
        ((2 ** 18, 0), 2),
        ((2 ** 30 - 1, 5), 13),
        ((2 ** 30, 5), 14),
        ((2 ** 31 - 1, 0), 14),
        ((-2 ** 31, 2 ** 31 - 1), 14),
    ]

    def problems(function):
        return [(args, function(*args), want) for args, want in cases
                if function(*args) != want]

    expect_pass(problems(fm.normalising_shift), "normalising shift")

    def loose(si, sq):
        for shift in range(15):
            if all(abs(value >> shift) <= 2 ** 17 for value in (si, sq)):
                return shift
        return 14
    expect_bite(problems(loose), "normalising shift")

    si, sq = 123456789, -98765432
    shift = fm.normalising_shift(si, sq)
    assert fm.flux_phase(si, sq) == fm.cordic(si >> shift, sq >> shift, 18)


# flux words

def flux_of(flux, lane, channel):
    return flux[lane][channel] if not callable(flux) else flux(lane, channel)


def flux_problems(words, flux, tolerance=2.0):
    problems = []
    for flux_word in words:
        for lane, word in enumerate(flux_word.words):
            want = 4096 * flux_of(flux, lane, flux_word.channel)
            error = abs((word - want + 32768) % 65536 - 32768)
            if error > tolerance:
                problems.append((lane, flux_word.channel, word, round(want)))
    return problems


def test_flux_recovery():
    rng = random.Random(8)
    for quanta in (1, 3):
        flux = [[rng.uniform(-0.49, 0.49) for _ in range(128)]
                for _ in range(2)]
        partition = fm.Partition(lanes=2)
        partition.quanta = quanta
        words = partition.run_period(
            fm.resonator_period(flux, quanta=quanta), tag=9)
        print(f"  quanta {quanta}: {len(words)} flux words")
        assert [w.channel for w in words] == list(range(128))
        assert all(w.tag == 9 for w in words)
        expect_pass(flux_problems(words, flux), f"flux at q = {quanta}")

        # move the expected flux by 8 steps
        moved = [[value + 8 / 4096 for value in lane] for lane in flux]
        expect_bite(flux_problems(words, moved), f"flux at q = {quanta}")


def test_unwrap_rule():
    cases = [
        ((0, 0), 0),
        ((4095, 0), 4096),
        ((-1, 16 * 4094), -2),
        ((32767, 0), -32768),
        ((-32768, -16), 32767),
        ((0, 16 * 2047), 2047),
        ((0, 16 * 2048 - 65536), -2048),
        ((100, 16 * 100 + 7), 100),
        ((100, 16 * 100 + 8), 101),
    ]

    def problems(function):
        return [(args, function(*args), want) for args, want in cases
                if function(*args) != want]

    expect_pass(problems(fm.unwrap), "unwrap rule")

    def unbounded(previous, v):
        fraction = ((v + 8) >> 4) % 4096
        return previous + fm.signed(fraction - previous, 12)
    expect_bite(problems(unbounded), "unwrap rule")


def test_unwrap_ramp():
    rng = random.Random(13)
    start = [rng.uniform(-0.45, 0.45) for _ in range(128)]
    rate = [rng.uniform(-0.45, 0.45) for _ in range(128)]
    rate[7], rate[8] = 0.45, -0.45
    partition = fm.Partition(lanes=1)
    problems = []
    folded = []
    periods = 24
    for period in range(periods):
        flux = [[start[c] + rate[c] * period for c in range(128)]]
        words = partition.run_period(fm.resonator_period(flux, lanes=1),
                                     tag=period & 15)
        problems += flux_problems(words, flux)
        folded += flux_problems(words, [[value % 1.0 for value in flux[0]]])
    span = max(abs(start[c] + rate[c] * (periods - 1)) for c in range(128))
    print(f"  {periods} periods, flux reaches {span:.1f} quanta")
    assert span > 8
    expect_pass(problems, "flux ramp")
    expect_bite(folded, "flux ramp")


# beat position and period tracking

def tracking_problems(words, channels, tags):
    problems = []
    if [w.channel for w in words] != channels:
        problems.append(("channels", len(words), len(channels)))
    if [w.tag for w in words] != tags:
        problems.append(("tags", sorted(set(w.tag for w in words))))
    return problems


def test_beat_tracking():
    beats = fm.resonator_period(0.2, lanes=2)
    every = list(range(128))

    # discard beats until the first tuser
    partition = fm.Partition()
    for tdata in beats + beats:
        assert partition.beat(tdata) == []
    assert not partition.synced and partition.pending == []

    # skip beats without tvalid, also with tuser
    words = partition.run_period(beats, tag=4)
    gappy = fm.Partition()
    gappy.beat(0, tuser=True, tvalid=False, tag=1)
    gapped = []
    for index, tdata in enumerate(beats):
        if index % 97 == 5:
            gappy.beat(0x7FFF7FFF, tuser=True, tvalid=False, tag=2)
        gapped += gappy.beat(tdata, tuser=index == 0, tag=4)
    expect_pass(tracking_problems(words, every, [4] * 128), "tuser start")
    assert [w.words for w in gapped] == [w.words for w in words]

    # wrap after position 4,095 and add one to the tag
    partition = fm.Partition()
    words = partition.run_period(beats, tag=15)
    words += partition.run_period(beats)
    words += partition.run_period(beats)
    expect_pass(tracking_problems(words, every * 3,
                                  [15] * 128 + [0] * 128 + [1] * 128),
                "position wrap")
    expect_bite(tracking_problems(words, every * 3, [15] * 384),
                "position wrap")

    # cut a period early after sample 31 of channel 39
    partition = fm.Partition()
    words = partition.run_period(beats[:31 * 128 + 40], tag=3)
    words += partition.run_period(beats, tag=11)
    expected_channels = list(range(40)) + every
    expected_tags = [3] * 40 + [11] * 128
    expect_pass(tracking_problems(words, expected_channels, expected_tags),
                "early tuser")
    expect_bite(tracking_problems(words, list(range(41)) + every,
                                  [3] * 41 + [11] * 128), "early tuser")

    # restart a wrapped period late
    partition = fm.Partition()
    words = partition.run_period(beats, tag=6)
    words += partition.run_period(beats[:10])
    words += partition.run_period(beats, tag=12)
    expect_pass(tracking_problems(words, every * 2, [6] * 128 + [12] * 128),
                "late tuser")

    # read the sums of the last completed period from the other bank
    partition = fm.Partition()
    partition.run_period(fm.resonator_period(0.1, lanes=2), tag=0)
    partition.run_period(beats, tag=1)
    partition.beat(0, tuser=True, tag=2)
    reference = fm.Partition()
    reference.run_period(beats, tag=0)
    reference.beat(0, tuser=True, tag=1)
    offsets = [fm.SUMS_OFFSET + 4 * n for n in range(512)]
    assert [partition.read(o) for o in offsets] == \
        [reference.read(o) for o in offsets]

    # leave the lane 1 half zero at one lane
    single = fm.Partition(lanes=1)
    words = single.run_period(beats, tag=0)
    assert all(w.tdata >> 16 == 0 and len(w.words) == 1 for w in words)
    assert words[3].tdata == fm.unsigned(words[3].words[0], 16)


def test_registers():
    partition = fm.Partition()
    reset = {fm.RAMP_OFFSET: 1, fm.TRIGGER_OFFSET: 0x7FFF,
             fm.RECORD_OFFSET: 15}

    def problems(expected):
        return [(hex(o), partition.read(o), v) for o, v in expected.items()
                if partition.read(o) != v]

    expect_pass(problems(reset), "reset values")
    assert partition.read(fm.SUMS_OFFSET + 4) is None
    assert partition.read(fm.PSTATUS_OFFSET) == 0
    expect_bite(problems({fm.TRIGGER_OFFSET: 0xFFFF}), "reset values")

    partition.write(fm.RAMP_OFFSET, 0xFFFFFFE3)
    partition.write(fm.TRIGGER_OFFSET, 0x1FC18)
    partition.write(fm.RECORD_OFFSET, 0x1FF)
    partition.write(fm.TEMPLATES_OFFSET + 4 * (256 + 7), 0x8001FFFE)
    assert (partition.quanta, partition.threshold, partition.enable) == \
        (3, -1000, True)
    assert (partition.taps, partition.record_set) == (255, 1)
    assert partition.templates[1][7] == (-2, -32767)
    assert partition.templates[0][7] is None
    expect_pass(problems({fm.RAMP_OFFSET: 3, fm.TRIGGER_OFFSET: 0x1FC18,
                          fm.RECORD_OFFSET: 0x1FF,
                          fm.TEMPLATES_OFFSET + 4 * 263: 0x8001FFFE}),
                "register readback")

    # read POLARITY back in bit 17 alone, whatever the other bits hold
    writes = (0x20000, 0xFFFFFFFF, 0xFFFDFFFF, 0xFFFE8001)

    def trigger_problems(expected_reads):
        found = []
        for value, want in zip(writes, expected_reads):
            partition.write(fm.TRIGGER_OFFSET, value)
            if partition.read(fm.TRIGGER_OFFSET) != want:
                found.append((hex(value), hex(partition.read(fm.TRIGGER_OFFSET))))
        return found

    reads = (0x20000, 0x3FFFF, 0x1FFFF, 0x28001)
    expect_pass(trigger_problems(reads), "TRIGGER bit 17")
    assert (partition.threshold, partition.enable, partition.polarity) == \
        (-32767, False, True)
    expect_pass(problems({fm.RAMP_OFFSET: 3, fm.RECORD_OFFSET: 0x1FF}),
                "registers beside TRIGGER")
    expect_bite(trigger_problems([value & 0x1FFFF for value in reads]),
                "TRIGGER bit 17")

    # ignore writes to the sums, refuse unmapped offsets
    partition.write(fm.SUMS_OFFSET, 1)
    for offset in (0x10, 0x7FC, 0x1800, 0x1FFC):
        try:
            partition.read(offset)
        except KeyError:
            continue
        raise AssertionError(f"offset {offset:#x} should be unmapped")


def test_reset_and_mbist():
    beats = fm.resonator_period(0.25, lanes=2)

    def state_problems(partition):
        found = []
        for table in (partition.flux, partition.trigger_state,
                      partition.history):
            found += [lane for lane, row in enumerate(table) if any(row)]
        if partition.synced or partition.pending:
            found.append("stream")
        return found

    # run a period and open a record, then reset the core
    partition = fm.Partition()
    for tap in range(10):
        partition.write_template(0, tap, 1000, 0)
    partition.write_template(1, 0, 1234, -5)
    partition.run_period(beats, tag=2)
    partition.threshold, partition.enable, partition.taps = -32768, True, 9
    partition.polarity = True
    for value in [0] * 4 + [100]:
        partition.trigger(1, 3, value)
    expect_bite(state_problems(partition), "clear walk")
    partition.reset()
    expect_pass(state_problems(partition), "clear walk")
    assert (partition.threshold, partition.enable, partition.taps) == \
        (0x7FFF, False, 15)
    assert not partition.polarity
    assert partition.read(fm.TRIGGER_OFFSET) == 0x7FFF
    assert partition.templates[1][0] == (1234, -5)
    assert partition.templates[1][1] is None

    # check that MBIST leaves the templates undefined
    partition.run_period(beats, tag=0)
    partition.write(fm.TRIGGER_OFFSET, 0x3FC18)
    partition.mbist()
    expect_pass(state_problems(partition), "MBIST restart")
    assert partition.read(fm.TRIGGER_OFFSET) == 0x3FC18
    assert partition.read(fm.TEMPLATES_OFFSET + 4 * 256) is None
    assert partition.beat(beats[0]) == []


# trigger and fit

def feed(partition, words, lane=0, channel=0):
    events = []
    for index, word in enumerate(words):
        event = partition.trigger(lane, channel, word, tag=0, period=index)
        if event is not None:
            events.append(event)
    return events


def open_indices(partition, words):
    indices = []
    for index, word in enumerate(words):
        partition.trigger(0, 0, word)
        if partition.trigger_state[0][0] >> 15 and not (
                indices and indices[-1] == index - 1):
            indices.append(index)
    return indices


def triggered(threshold=1000, taps=3, enable=True):
    partition = fm.Partition(lanes=1)
    partition.threshold, partition.taps, partition.enable = \
        threshold, taps, enable
    for tap in range(256):
        partition.write_template(0, tap, 8192, 0)
    return partition


def test_trigger():
    def problems(threshold, words, expected, enable=True):
        found = open_indices(triggered(threshold, 255, enable), words)
        return [] if found == expected else [(words, found, expected)]

    cases = [
        (1000, [0, 0, 0, 0, 5000], [4]),
        (1000, [0, 0, 0, 5000], []),
        (1000, [0, 0, 0, 5000, 5000], [4]),
        (1000, [0, 0, 0, 0, 1000], [4]),
        (1000, [0, 0, 0, 0, 999], []),
        (1000, [0, 0, 0, 0, 600, 1200], [5]),
        (1000, [32000] * 4 + [-32000], [4]),
        (-5, [100] * 4 + [95], [4]),
        (-5, [100] * 4 + [94], []),
    ]
    for threshold, words, expected in cases:
        expect_pass(problems(threshold, words, expected), "slope trigger")
    expect_pass(problems(1000, [0] * 4 + [5000], [], enable=False),
                "trigger enable")
    expect_bite(problems(1000, [0, 0, 0, 0, 600, 1200], [4]),
                "slope trigger")

    # check the baseline in the trigger state
    partition = triggered()
    feed(partition, [-3, -2, -1, -1, 5000])
    assert partition.trigger_state[0][0] == 0xFFFF
    partition = triggered()
    feed(partition, [1000, 2001, 3003, 4004, 9000])
    assert partition.trigger_state[0][0] == 0x8000 | (10008 >> 3)


def test_trigger_polarity():
    def problems(threshold, polarity, words, expected, enable=True):
        partition = triggered(threshold, 255, enable)
        partition.polarity = polarity
        found = open_indices(partition, words)
        return [] if found == expected else [(threshold, polarity, words,
                                              found, expected)]

    cases = [
        (-1000, True, [0] * 4 + [-5000], [4]),
        (-1000, False, [0] * 4 + [-5000], []),
        (1000, True, [0] * 4 + [5000], []),
        (1000, False, [0] * 4 + [5000], [4]),
        (-1000, False, [0] * 4 + [-1000], [4]),
        (-1000, True, [0] * 4 + [-1000], []),
        (-1000, True, [0] * 4 + [-1001], [4]),
        (-1000, False, [0] * 4 + [-1001], []),
        (1000, False, [0] * 4 + [1000], [4]),
        (1000, True, [0] * 4 + [1000], []),
        (1000, True, [0] * 4 + [999], [4]),
        (1000, False, [0] * 4 + [999], []),
        (1000, True, [0] * 5, [4]),
        (1000, True, [32000] * 4 + [-32000], []),
        (-1000, True, [0, 0, 0, -5000], []),
        (-1000, True, [0, 0, 0, -5000, -5000], [4]),
        (-1000, True, [0, 0, 0, 0, -600, -1200], [5]),
    ]
    for threshold, polarity, words, expected in cases:
        expect_pass(problems(threshold, polarity, words, expected),
                    "slope trigger at both polarities")
    expect_pass(problems(-1000, True, [0] * 4 + [-5000], [], enable=False),
                "trigger enable at POLARITY 1")
    expect_bite(problems(-1000, True, [0] * 4 + [-1000], [4]),
                "slope trigger at POLARITY 1")
    expect_bite(problems(1000, True, [0] * 4 + [5000], [4]),
                "slope trigger at POLARITY 1")

    # take the baseline as at POLARITY 0
    partition = triggered(-1000)
    partition.polarity = True
    feed(partition, [-3, -2, -1, -1, -5000])
    assert partition.trigger_state[0][0] == 0xFFFF


def test_polarity_changes():
    # a change inside an open record leaves its event as it was
    words = [0] * 4 + [5000, 4000, 3000, 2000] + [0] * 4 + [-5000]

    def run(change_at):
        partition = triggered(1000, 3)
        events, opened = [], []
        for index, word in enumerate(words):
            if index == change_at:
                partition.write(fm.TRIGGER_OFFSET, 3 << 16 | 1000)
            was_open = partition.trigger_state[0][0] >> 15
            event = partition.trigger(0, 0, word, period=index)
            if event is not None:
                events.append(event)
            if not was_open and (event or partition.trigger_state[0][0] >> 15):
                opened.append(index)
        return events, opened

    def problems(change_at, expected_opened):
        events, opened = run(change_at)
        found = []
        if events[:1] != reference[:1]:
            found.append(("event", events[:1]))
        if opened != expected_opened:
            found.append(("opened", opened))
        return found

    reference, opened = run(None)
    assert opened == [4] and len(reference) == 1
    for change_at in (5, 6, 7):
        expect_pass(problems(change_at, [4, 12]), "change in an open record")
    expect_bite(problems(6, [4]), "change in an open record")

    # after a reset and after MBIST, a write before the stream sets the decision
    partition = fm.Partition(lanes=1)
    partition.write(fm.TRIGGER_OFFSET, 3 << 16 | 1000)
    partition.reset()
    partition.write(fm.TRIGGER_OFFSET, 3 << 16 | fm.unsigned(-1000, 16))
    partition.mbist()
    for tap in range(256):
        partition.write_template(0, tap, 8192, 0)
    assert open_indices(partition, [0] * 4 + [-5000]) == [4]
    partition.reset()
    for tap in range(256):
        partition.write_template(0, tap, 8192, 0)
    partition.write(fm.TRIGGER_OFFSET, 1 << 16 | fm.unsigned(-1000, 16))
    assert open_indices(partition, [0] * 4 + [-5000]) == []


def test_falling_pulse():
    shape = [1.0, 0.6, 0.35, 0.2]
    baseline = 1000

    def close(sign, polarity, threshold):
        partition = triggered(threshold, 3)
        partition.polarity = polarity
        for tap, s in enumerate(shape):
            partition.write_template(0, tap, round(16384 * s),
                                     round(6000 * (1.5 - tap)))
        words = [baseline] * 6 + [baseline + sign * round(3000 * s)
                                  for s in shape] + [baseline] * 2
        return feed(partition, words)

    rising = close(1, False, 600)
    falling = close(-1, True, -600)
    print(f"  rising ET {rising[0].energy} F {rising[0].fraction}, "
          f"falling ET {falling[0].energy} F {falling[0].fraction}")

    # the floor of each product moves a negative term by at most one step
    def problems(sign):
        found = []
        if len(rising) != 1 or len(falling) != 1:
            return [("events", len(rising), len(falling))]
        up, down = rising[0], falling[0]
        if abs(down.energy - sign * up.energy) > len(shape):
            found.append(("energy", down.energy, up.energy))
        if abs(down.derivative - sign * up.derivative) > len(shape):
            found.append(("derivative", down.derivative, up.derivative))
        if (down.period, down.last_tap) != (up.period, up.last_tap):
            found.append(("close", down.period, up.period))
        return found

    expect_pass(problems(-1), "falling pulse")
    expect_bite(problems(1), "falling pulse")
    assert falling[0].energy < 0 and rising[0].energy > 0
    assert abs(falling[0].fraction - rising[0].fraction) <= len(shape)


def test_holdoff_after_close():
    def problems(taps, words, expected):
        found = [e.period for e in feed(triggered(1000, taps), words)]
        return [] if found == expected else [(found, expected)]

    single = [0, 0, 0, 0, 5000, 5000, 9000, 13000, 17000, 21000]
    expect_pass(problems(0, single, [4, 9]), "hold-off, one tap")
    expect_bite(problems(0, single, [4, 8]), "hold-off, one tap")

    longer = [0] * 4 + [5000] * 4 + [9000, 13000, 17000, 21000] + [25000] * 4
    expect_pass(problems(3, longer, [7, 15]), "hold-off, four taps")

    # after a close, count only the samples that follow it
    partition = triggered(1000, 0)
    feed(partition, [0, 0, 0, 0, 5000])
    assert partition.trigger_state[0][0] == 0
    assert partition.history[0][0] == 0
    feed(partition, [7, 8])
    assert partition.trigger_state[0][0] == 2 << 12
    assert partition.history[0][0] == 7 << 16 | 8


def direct_fit(words, base, templates, taps):
    energy = derivative = 0
    for tap in range(taps + 1):
        a, d = templates[tap]
        x = words[tap] - 2 * base
        energy = wrapped(energy + math.floor(a * x / 8192), 28)
        derivative = wrapped(derivative + math.floor(d * x / 8192), 28)
    return energy, derivative


def test_record_fit():
    rng = random.Random(17)
    sets = [[(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))
             for _ in range(256)] for _ in range(2)]
    lead = [-20000, 15000, -32768, 32767]
    base = sum(lead) >> 3
    record = [32767] + [rng.randrange(-32768, 32768) for _ in range(255)]

    def run(taps, record_set):
        partition = triggered(-32768, taps)
        partition.record_set = record_set
        for s in range(2):
            for tap in range(256):
                partition.write_template(s, tap, *sets[s][tap])
        events = feed(partition, lead + record[:taps + 1])
        return partition, events

    def problems(taps, expected_set):
        partition, events = run(taps, 1)
        energy, derivative = direct_fit(record, base, sets[expected_set], taps)
        if len(events) != 1:
            return [("events", len(events))]
        event = events[0]
        found = []
        if (event.energy, event.derivative) != (energy, derivative):
            found.append(("sums", event.energy, energy))
        if event.fraction != fm.arrival_fraction(energy, derivative):
            found.append(("fraction", event.fraction))
        if event.period != 4 + taps or event.last_tap != taps:
            found.append(("close", event.period, event.last_tap))
        return found

    for taps in (0, 1, 15, 255):
        expect_pass(problems(taps, 1), f"fit of {taps + 1} taps")
    expect_bite(problems(15, 0), "fit of 16 taps")

    # check the record layout of the history word part way
    partition = triggered(-32768, 15)
    for tap in range(256):
        partition.write_template(0, tap, *sets[0][tap])
    feed(partition, lead + record[:3])
    energy, derivative = direct_fit(record, base, sets[0], 2)
    history = partition.history[0][0]
    assert history >> 56 == 3
    assert fm.signed(history >> 28, 28) == energy
    assert fm.signed(history, 28) == derivative
    assert partition.trigger_state[0][0] == 0x8000 | fm.unsigned(base, 15)


def test_energy_linear():
    shape = [math.exp(-tap / 5) for tap in range(32)]
    partition = triggered(300, 31)
    for tap in range(256):
        value = round(16384 * shape[tap]) if tap < 32 else 0
        partition.write_template(0, tap, value, 0)
    baseline = 1000
    heights = [400, 800, 1600, 3200, 6400, 12800]
    ratios = []
    for height in heights:
        words = [baseline] * 6 + [baseline + round(height * s) for s in shape]
        events = feed(partition, words + [baseline] * 4)
        assert len(events) == 1
        ratios.append(events[0].energy / height)
    analytic = 2 * sum(s * s for s in shape)
    print("  energy per height: " + ", ".join(f"{r:.3f}" for r in ratios)
          + f" (analytic {analytic:.3f})")

    def problems(values):
        return [r for r in values if abs(r / analytic - 1) > 0.01]

    expect_pass(problems(ratios), "energy proportional to height")
    expect_bite(problems([r + 500 / h for r, h in zip(ratios, heights)]),
                "energy proportional to height")


def test_divider():
    cases = [
        ((0, 0), 0), ((0, 12345), 0), ((0, -1), 0),
        ((100, 0), 0), ((-100, 0), 0),
        ((4096, 1), 1), ((-4096, 1), -1), ((4096, -1), -1), ((-4096, -1), 1),
        ((3, 1), 1365), ((-3, 1), -1365), ((3, -1), -1365), ((-3, -1), 1365),
        ((1000, 1000), 4096), ((1000, 7999), 32763),
        ((1000, 8000), 32767), ((1000, 9000), 32767), ((-1000, 8000), -32767),
        ((1, 2 ** 27 - 1), 32767), ((-1, -2 ** 27), 32767),
        ((1, -2 ** 27), -32767), ((-2 ** 27, 2 ** 27 - 1), -4095),
    ]

    def problems(function):
        return [(args, function(*args), want) for args, want in cases
                if function(*args) != want]

    expect_pass(problems(fm.arrival_fraction), "divider")

    def floored(et, ed):
        return 0 if et == 0 else max(min(ed * 4096 // et, 32767), -32767)

    def unsaturated(et, ed):
        if et == 0:
            return 0
        magnitude = abs(ed) * 4096 // abs(et)
        return wrapped(-magnitude if (ed < 0) != (et < 0) else magnitude)
    expect_bite(problems(floored), "divider signs")
    expect_bite(problems(unsaturated), "divider saturation")


# events

def test_event_layout():
    cases = [
        ((4, 100), 100), ((3, 100), 99), ((11, 100), 107), ((12, 100), 92),
        ((15, 3), 2 ** 48 - 1), ((0, 2 ** 48 - 1), 0),
        ((9, 0x123456789AB9), 0x123456789AB9),
    ]

    def problems(function):
        return [(args, function(*args), want) for args, want in cases
                if function(*args) != want]

    expect_pass(problems(fm.extend_timestamp), "timestamp extension")

    def plain(tag, latched):
        return (latched & ~15) | tag
    expect_bite(problems(plain), "timestamp extension")

    event = fm.Event(lane=1, channel=0x55, tag=12, energy=-(2 ** 27),
                     derivative=5, fraction=-2, period=0, last_tap=0)
    first, second = fm.event_beats(event, 2, 100)
    assert first == 92 | 0x55 << 48 | 1 << 55 | 2 << 56
    assert second == 0xF8000000 | 0xFFFE << 32
    assert fm.decode_event_beats(first, second) == {
        "timestamp": 92, "channel": 0x55, "lane": 1, "partition": 2,
        "energy": -(2 ** 27), "fraction": -2, "spare": (0, 0)}
    assert event.tdata == (0x8000000 | 0xFFFE << 28 | 12 << 44
                           | 0x55 << 48 | 1 << 55)


def test_end_to_end():
    shape = [1.0, 0.6, 0.35, 0.2]
    height = 0.3
    pulses = {(1, 2): 6, (0, 5): 6, (1, 5): 6, (0, 100): 7}
    partition = fm.Partition(lanes=2)
    partition.write(fm.TRIGGER_OFFSET, 1 << 16 | 600)
    partition.write(fm.RECORD_OFFSET, 3)
    for tap, s in enumerate(shape):
        partition.write(fm.TEMPLATES_OFFSET + 4 * tap, round(16384 * s))

    def flux_at(period):
        def flux(lane, channel):
            value = 0.1 + 0.002 * channel
            start = pulses.get((lane, channel))
            if start is not None and 0 <= period - start < len(shape):
                value += height * shape[period - start]
            return value
        return flux

    events, history, latched = [], {}, []
    for period in range(12):
        count = 14 + period
        words = partition.run_period(
            fm.resonator_period(flux_at(period)), tag=count & 15)
        for word in words:
            for lane in range(2):
                history.setdefault((lane, word.channel), []).append(
                    word.words[lane])
        closed = partition.walk()
        events += closed
        latched += [count] * len(closed)
    print(f"  {len(events)} events")

    def problems(expected_order):
        found = [(e.lane, e.channel) for e in events]
        return [] if found == expected_order else [found]

    order = [(1, 2), (0, 5), (1, 5), (0, 100)]
    expect_pass(problems(order), "event order")
    expect_bite(problems([(0, 5), (1, 5), (1, 2), (0, 100)]), "event order")

    for event, count in zip(events, latched):
        start = pulses[event.lane, event.channel]
        words = history[event.lane, event.channel]
        base = sum(words[start - 4:start]) >> 3
        templates = [(round(16384 * s), 0) for s in shape]
        assert (event.energy, event.derivative) == direct_fit(
            words[start:], base, templates, 3)
        expected = 2 * 4096 * height * sum(s * s for s in shape)
        assert abs(event.energy / expected - 1) < 0.02, event.energy
        assert event.period == start + 3 and event.fraction == 0
        first, second = fm.event_beats(event, 3, count + 1)
        fields = fm.decode_event_beats(first, second)
        assert fields["timestamp"] == 14 + start + 3
        assert fields["partition"] == 3 and fields["energy"] == event.energy


TESTS = [value for name, value in list(globals().items())
         if name.startswith("test_") and callable(value)]


def main():
    passed = failed = 0
    for test in TESTS:
        print(f"{test.__name__} ...", flush=True)
        start = time.time()
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"{test.__name__} FAILED: {type(error).__name__}: {error}")
        else:
            passed += 1
            print(f"{test.__name__} ok ({time.time() - start:.1f} s)")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
