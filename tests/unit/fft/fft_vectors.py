#!/usr/bin/env python3
"""Transform vectors for the fft bench, from the reference model.

Each case is 512 input words of set A followed by the 512 words the model
expects in set B, one 128-bit hex word a line, in word order. Lane l of word
w is point 4w + l as {q, i}.
"""

import argparse
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
sys.dont_write_bytecode = True

import ftm_model  # noqa: E402

POINTS = ftm_model.POINTS


def pack(points):
    words = []
    for w in range(POINTS // 4):
        value = 0
        for lane in range(4):
            i_part, q_part = points[4 * w + lane]
            value |= ((q_part & 0xFFFF) << 16 | (i_part & 0xFFFF)) << (32 * lane)
        words.append(value)
    return words


def saturations(points):
    """How many bottom outputs the transform clamps to 16 bits."""
    count = 0
    for stage in range(ftm_model.STAGES):
        span = 1024 >> stage
        for p in range(POINTS):
            if p & span:
                continue
            (ar, ai), (br, bi) = points[p], points[p + span]
            wr, wi = ftm_model.twiddle((p % span) << stage)
            dr, di = ar - br, ai - bi
            for value in ((dr * wr - di * wi + (1 << 15)) >> 16,
                          (dr * wi + di * wr + (1 << 15)) >> 16):
                if value != ftm_model.sat16(value):
                    count += 1
        points = ftm_model.transform_stage(points, stage)
    return count


def cases(seed):
    generator = random.Random(seed)
    full_range = (-32768, 32767)

    yield "random", [(generator.randint(*full_range), generator.randint(*full_range))
                     for _ in range(POINTS)]

    yield "random small", [(generator.randint(-300, 300), generator.randint(-300, 300))
                           for _ in range(POINTS)]

    impulse = [(0, 0)] * POINTS
    impulse[0] = (30000, -20000)
    yield "impulse at 0", impulse

    impulse = [(0, 0)] * POINTS
    impulse[777] = (-32768, 32767)
    yield "impulse at 777", impulse

    # 1,024 tones around k = 0, delayed by 32 taps
    tone = [(0, 0)] * POINTS
    for k in range(-512, 512):
        angle = -2 * math.pi * 32 * k / POINTS
        tone[k % POINTS] = (round(30000 * math.cos(angle)), round(30000 * math.sin(angle)))
    yield "tone at +32 taps", tone

    yield "full scale", [(generator.choice(full_range), generator.choice(full_range))
                         for _ in range(POINTS)]

    yield "all -32768", [(-32768, -32768)] * POINTS


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", type=pathlib.Path, help="hex file to write")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    lines = []
    count = 0
    for name, points in cases(args.seed):
        expected = ftm_model.transform(points)
        clamped = saturations(points)
        taps = ftm_model.taps_from_memory(expected)
        power = [i * i + q * q for i, q in taps]
        peak = power.index(max(power))
        print(f"{name}: {clamped} saturated outputs, peak at tap {peak}")
        if name == "full scale" and clamped == 0:
            print("the full scale case saturates nothing")
            return 1
        if name.startswith("tone") and peak != 32:
            print("the tone case does not peak at tap 32")
            return 1
        lines += [f"{word:032x}" for word in pack(points)]
        lines += [f"{word:032x}" for word in pack(expected)]
        count += 1

    args.output.write_text("\n".join(lines) + "\n")
    print(f"{count} cases written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
