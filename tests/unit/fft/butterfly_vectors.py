#!/usr/bin/env python3
"""Single butterfly vectors from the reference model, with extreme operands.

One line a butterfly: exponent, a, b, top and bottom in hex, with a, b, top
and bottom as {q, i}.
"""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
sys.dont_write_bytecode = True

import ftm_model  # noqa: E402

EXTREMES = [-32768, -32767, -1, 0, 1, 32766, 32767]


def pack(value):
    i_part, q_part = value
    return (q_part & 0xFFFF) << 16 | (i_part & 0xFFFF)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--count", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    generator = random.Random(args.seed)
    lines = []
    clamped = 0
    for index in range(args.count):
        if index % 2:
            parts = [generator.choice(EXTREMES) for _ in range(4)]
        else:
            parts = [generator.randint(-32768, 32767) for _ in range(4)]
        a, b = (parts[0], parts[1]), (parts[2], parts[3])
        exponent = generator.randrange(2048)
        top, bottom = ftm_model.butterfly(a, b, exponent)
        wr, wi = ftm_model.twiddle(exponent)
        dr, di = a[0] - b[0], a[1] - b[1]
        raw = ((dr * wr - di * wi + (1 << 15)) >> 16, (dr * wi + di * wr + (1 << 15)) >> 16)
        clamped += raw != bottom
        lines.append(f"{exponent:03x} {pack(a):08x} {pack(b):08x} {pack(top):08x} {pack(bottom):08x}")
    if clamped == 0:
        print("no butterfly saturates")
        return 1
    args.output.write_text("\n".join(lines) + "\n")
    print(f"{args.count} butterflies written to {args.output}, {clamped} saturate")
    return 0


if __name__ == "__main__":
    sys.exit(main())
