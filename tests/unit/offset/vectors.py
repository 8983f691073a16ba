"""Test vectors for the ingress and offset units, written from the reference model."""

import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import ftm_model as model  # noqa: E402


def hex_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value & ((1 << (4 * digits)) - 1):0{digits}x}\n")


def part(value):
    return value & 0xFFFF


def tone_word(tones):
    word = 0
    for lane, (i_part, q_part) in enumerate(tones):
        word |= ((part(q_part) << 16) | part(i_part)) << (32 * lane)
    return word


# CORDIC

EXTREMES = [-32768, -32767, -1, 0, 1, 32767, 12345, -20000]
ANGLES = [0, 1, 16383, 16384, 16385, 32767, 32768, 32769, 49151, 49152, 49153, 65535]


def cordic_vectors(rng):
    entries = []
    for i_part in EXTREMES:
        for q_part in EXTREMES:
            entries.append((0, i_part, q_part, 0))
            for angle in ANGLES:
                entries.append((1, i_part, q_part, angle))
    for _ in range(20000):
        entries.append((rng.randrange(2), rng.randrange(-32768, 32768),
                        rng.randrange(-32768, 32768), rng.randrange(65536)))
    rng.shuffle(entries)
    lines = []
    for rotate, i_part, q_part, angle in entries:
        if rotate:
            first, second = model.cordic_rotate(i_part, q_part, angle)
        else:
            first, second = model.cordic_vector(i_part, q_part), 0
        lines.append((rotate << 80) | (part(i_part) << 64) | (part(q_part) << 48)
                     | (angle << 32) | (part(first) << 16) | part(second))
    return lines


# Unwrap and fit

def channel_tones(rng, tones, paths, extra_slope, phase, noise, amplitude=9000.0):
    """Tones of a channel with the given (delay in taps, gain) paths and offsets."""
    result = []
    for index in range(tones):
        k = index - tones // 2
        value = sum(gain * cmath.exp(-2j * math.pi * k * delay / 2048) for delay, gain in paths)
        value *= cmath.exp(1j * (phase + 2 * math.pi * k * extra_slope / 65536))
        value = value * amplitude + complex(rng.gauss(0, noise), rng.gauss(0, noise))
        result.append((max(-32768, min(32767, round(value.real))),
                       max(-32768, min(32767, round(value.imag)))))
    return result


def fit_cases(rng):
    cases = []
    for tones in (512, 1024):
        group = []
        for slope in (16384, -16384, 25600, -25600):
            start = rng.randrange(65536)
            group.append([(start + slope * i) & 0xFFFF for i in range(tones)])
            group.append([(start + slope * i + rng.randrange(-3000, 3000)) & 0xFFFF for i in range(tones)])
        group.append([rng.randrange(65536) for _ in range(tones)])
        group.append([rng.randrange(65536) for _ in range(tones)])
        group.append([(32767 * i) & 0xFFFF for i in range(tones)])
        group.append([(40000 - 32768 * i) & 0xFFFF for i in range(tones)])
        group.append([0x1234] * tones)
        channel = channel_tones(rng, tones, [(32, 1.0), (45, 0.5)], 700, 1.0, 300)
        group.append([model.cordic_vector(i, q) for i, q in channel])
        cases += [(tones, phases) for phases in group]
    lines = []
    phases_out = []
    unwrapped_out = []
    for number, (tones, phases) in enumerate(cases):
        fit = model.line_fit(phases)
        unwrapped = model.unwrap_register(phases)
        assert unwrapped == model.unwrap(phases)
        unwrapped_out += [value & ((1 << 27) - 1) for value in unwrapped]
        gaps = 1 if number % 3 == 2 else 0
        lines.append(((1 if tones == 1024 else 0) << 56) | (gaps << 52)
                     | ((fit["slope8"] & 0x1FFFFFF) << 24) | fit["intercept8"])
        phases_out += phases
    return lines, phases_out, unwrapped_out


# Whole sequencer

def sequencer_cases(rng):
    extremes = [(-32768, 0), (32767, 32767), (0, 0), (-32768, -32768), (0, -32768), (-1, 1)]
    cases = [
        {
            "two_segments": 1, "two_chains": 1, "order": [0, 1],
            "chains": [
                channel_tones(rng, 1024, [(32, 1.0)], 350, 0.4, 40),
                channel_tones(rng, 1024, [(40, 0.8), (47, 0.6), (90, 0.2)], -500, 2.5, 250),
            ],
        },
        {
            "two_segments": 0, "two_chains": 0, "order": [0],
            "chains": [channel_tones(rng, 512, [(5, 1.0)], 1200, -1.0, 1500), None],
        },
        {
            "two_segments": 0, "two_chains": 1, "order": [0, 1],
            "chains": [
                [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(512)],
                [extremes[i % len(extremes)] for i in range(512)],
            ],
        },
        {
            "two_segments": 1, "two_chains": 1, "order": [1, 0],
            "chains": [
                channel_tones(rng, 1024, [(-400, 1.0)], 0, 0.0, 100, amplitude=30000.0),
                channel_tones(rng, 1024, [(700, 1.0), (705, 0.4)], 900, 1.7, 100, amplitude=16000.0),
            ],
        },
    ]
    config_lines = []
    ing_lines = []
    set_lines = []
    for case in cases:
        tones = 1024 if case["two_segments"] else 512
        config = dict(model.DEFAULT_CONFIG)
        config["two_segments"] = case["two_segments"]
        config["two_chains"] = case["two_chains"]
        slopes = [0, 0]
        order = case["order"] + [0] * (2 - len(case["order"]))
        for chain in range(2):
            chain_tones = case["chains"][chain]
            words = [0] * 256
            if chain_tones is not None:
                for word in range(tones // 4):
                    words[word] = tone_word(chain_tones[4 * word:4 * word + 4])
            ing_lines += words
        for chain in order:
            chain_tones = case["chains"][chain]
            if chain_tones is None:
                set_lines += [0] * 512
                continue
            result = model.measure_chain(chain_tones, config)
            slopes[chain] = result["fit"]["slope8"]
            banks = [[0] * 256, [0] * 256]
            for word in range(512):
                bank = bin(word).count("1") & 1
                banks[bank][word >> 1] = tone_word(result["points"][4 * word:4 * word + 4])
            set_lines += banks[0] + banks[1]
        config_lines.append((case["two_segments"] << 72) | (case["two_chains"] << 68)
                            | (len(case["order"]) << 64) | (order[0] << 60) | (order[1] << 56)
                            | ((slopes[0] & 0x1FFFFFF) << 28) | (slopes[1] & 0x1FFFFFF))
    return config_lines, ing_lines, set_lines


# Ingress

DISCARD = 8
START = 4
END = 2
ERROR = 1


def ingress_stream(rng):
    """Beats as (first, last, frame, two_segments) and the frames they form."""
    beats = []

    def frame(tones, segments, number, last_at=None, stop=None):
        last_at = tones - 1 if last_at is None else last_at
        count = last_at + 1 if stop is None else stop
        for index in range(count):
            beats.append((index == 0, index == last_at, number,
                          segments if index == 0 else rng.randrange(2)))

    def loose(count, last=False):
        for index in range(count):
            beats.append((False, last and index == count - 1, rng.randrange(4), rng.randrange(2)))

    loose(3, last=True)
    frame(512, 0, 1)
    frame(1024, 1, 2)
    frame(1024, 1, 3, last_at=100)
    frame(512, 0, 0, last_at=517)
    loose(2)
    frame(512, 0, 1, stop=200)
    frame(1024, 1, 2)
    frame(512, 0, 3, stop=515)
    frame(512, 0, 0)
    frame(512, 0, 1, last_at=0)
    loose(4, last=True)
    frame(1024, 1, 2, last_at=3)
    frame(512, 0, 3, last_at=4)
    frame(512, 0, 0, last_at=510)
    frame(512, 0, 1, stop=512)
    beats.append((True, True, 2, 0))
    frame(1024, 1, 3, last_at=1030)
    frame(512, 0, 0)
    return beats


def ingress_vectors(rng):
    beats = ingress_stream(rng)
    ing = [[0] * 256, [0] * 256]
    shift = [0, 0]
    state = "wait"
    index = 0
    late = False
    tones = 512
    beat_lines = []
    events = []
    snapshots = []
    for first, last, number, segments in beats:
        data = rng.getrandbits(64)
        if rng.random() < 0.05:
            data = rng.choice([0, (1 << 64) - 1, 0x8000800080008000])
        for chain in range(2):
            shift[chain] = (shift[chain] >> 32) | (((data >> (32 * chain)) & 0xFFFFFFFF) << 96)
        token = 0
        closes = False
        if first:
            if state != "wait":
                token |= DISCARD
            token |= START | (number << 4)
            tones = 1024 if segments else 512
            if last:
                token |= END | ERROR
                state = "wait"
                closes = True
            else:
                state = "frame"
                index = 1
                late = False
        elif state == "wait":
            token |= DISCARD
        elif late:
            if last:
                token |= END | ERROR
                state = "wait"
                closes = True
        else:
            if index % 4 == 3:
                for chain in range(2):
                    ing[chain][index >> 2] = shift[chain]
            if last:
                token |= END
                if index != tones - 1:
                    token |= ERROR
                state = "wait"
                closes = True
            elif index == tones - 1:
                late = True
            index += 1
        if token:
            events.append(token)
        if token & END:
            snapshots += ing[0] + ing[1]
        gap = rng.choice([0, 0, 0, 0, 1, 2, 5])
        flags = (segments << 3) | (first << 2) | (last << 1) | closes
        beat_lines.append((gap << 72) | (flags << 68) | (number << 64) | data)
    return beat_lines, events, snapshots


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    rng = random.Random(20240517)
    counts = {}

    lines = cordic_vectors(rng)
    hex_lines(os.path.join(out, "cordic.hex"), lines, 21)
    counts["cordic"] = len(lines)

    lines, phases, unwrapped = fit_cases(rng)
    hex_lines(os.path.join(out, "fit_cases.hex"), lines, 15)
    hex_lines(os.path.join(out, "fit_phases.hex"), phases, 4)
    hex_lines(os.path.join(out, "fit_unwrapped.hex"), unwrapped, 7)
    counts["fit"] = len(lines)

    config_lines, ing_lines, set_lines = sequencer_cases(rng)
    hex_lines(os.path.join(out, "sequencer_cases.hex"), config_lines, 19)
    hex_lines(os.path.join(out, "sequencer_ing.hex"), ing_lines, 32)
    hex_lines(os.path.join(out, "sequencer_set.hex"), set_lines, 32)
    counts["sequencer"] = len(config_lines)

    beat_lines, events, snapshots = ingress_vectors(rng)
    hex_lines(os.path.join(out, "ingress_beats.hex"), beat_lines, 20)
    hex_lines(os.path.join(out, "ingress_events.hex"), events, 2)
    hex_lines(os.path.join(out, "ingress_snapshots.hex"), snapshots, 32)
    counts["beats"] = len(beat_lines)
    counts["events"] = len(events)
    counts["snapshots"] = len(snapshots) // 512

    with open(os.path.join(out, "counts.txt"), "w") as handle:
        for name, value in counts.items():
            handle.write(f"{name} {value}\n")


if __name__ == "__main__":
    main()
