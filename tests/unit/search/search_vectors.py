"""Vectors for tb_path_search and tb_parabolic_interpolator.

The search file has one 128-bit word a line: the number of cases, then for
each case a header and the 512 words of set B in word order. The header
holds, from bit 0, noise_factor, peak_factor and window_start (16 bits each),
found (16 bits), the position (32 bits, two's complement) and the case
number. The interpolator file has the number of triples, then one line each
with the powers before, at and after the peak (32 bits each, from bit 0) and
the fraction (8 bits, two's complement).
"""

import math
import os
import random
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import ftm_model as model
import generate_cases

POINTS = model.POINTS


def memory_from_taps(taps):
    return [taps[model.bit_reverse(n, 11)] for n in range(POINTS)]


def response(paths, amplitude=9000, noise=0.0, seed=3, count=1024, config=None):
    tones = generate_cases.channel([(gain, delay, 0.4) for gain, delay in paths],
                                   count, amplitude, noise, seed)
    return model.measure_chain(tones, config or model.DEFAULT_CONFIG)["response"]


def config(noise_factor=0x0640, peak_factor=0x1000, window_start=0x0300):
    return {"noise_factor": noise_factor, "peak_factor": peak_factor,
            "window_start": window_start}


def noise_taps(generator, sigma):
    return [(max(-32768, min(32767, int(generator.gauss(0, sigma)))),
             max(-32768, min(32767, int(generator.gauss(0, sigma))))) for _ in range(POINTS)]


def shaped_taps(generator, first, powers, sigma=20.0):
    """Noise with about the given powers from tap first on."""
    taps = noise_taps(generator, sigma)
    for offset, power in enumerate(powers):
        i = min(32767, math.isqrt(power))
        taps[(first + offset) % POINTS] = (i, min(32767, math.isqrt(power - i * i)))
    return taps


def channel_cases():
    cases = []
    default = config()
    single = response([(1.0, 32)])
    cases.append(("path at 32 taps", single, default))
    cases.append(("paths 0.5 at 20 and 1.0 at 30", response([(0.5, 20), (1.0, 30)]), default))
    cases.append(("path at 512 taps", response([(1.0, 512)]), default))
    cases.append(("path at -512 taps", response([(1.0, -512)]), default))
    cases.append(("path at 800 taps", response([(1.0, 800)]), default))
    cases.append(("noise only", response([], noise=300.0), default))
    cases.append(("zeros", [(0, 0)] * POINTS, default))
    cases.append(("strong path with sidelobes", response([(1.0, 32)], noise=1.0), default))
    cases.append(("sidelobes without the peak term", response([(1.0, 32)], noise=1.0),
                  config(peak_factor=0)))
    # The crossing at the first and at the last tap of the search order
    cases.append(("crossing at rank 0", single, config(window_start=POINTS - 512)))
    cases.append(("crossing near rank 1535", single, config(window_start=1)))
    cases.append(("path at tap 0 over the wrap", response([(1.0, 0.3)], noise=2.0), default))
    cases.append(("full scale", response([(1.0, 32)], amplitude=32767), default))
    cases.append(("512 tones", response([(1.0, 40)], count=512, noise=5.0), default))
    return cases


def synthetic_cases(generator):
    cases = []

    # Rising ramps: the first peak falls back to the crossing plus 7
    concave = [1000 * (400 - (20 - k) ** 2) for k in range(12)]
    convex = [2000 * (k * k + 1) for k in range(12)]
    linear = [100000 * (k + 1) for k in range(12)]
    for name, ramp in (("concave ramp", concave), ("convex ramp", convex), ("linear ramp", linear)):
        window = generator.randrange(POINTS)
        first = (window + 512 + generator.randrange(1536)) % POINTS
        cases.append((name, memory_from_taps(shaped_taps(generator, first, ramp)),
                      config(0x0100, 0x0000, window)))

    # Plateaus, a saturated fraction and the largest powers
    plateau = [0, 50000, 50000, 50000, 40000, 0, 0, 0, 0, 0]
    saturate = [0, 100000, 100000, 0, 0, 0, 0, 0, 0, 0]
    largest = [1 << 31, (1 << 31) - 1, 1 << 31, (1 << 31) - 5, 1 << 30, 0, 0, 0, 0, 0]
    for name, shape in (("plateau", plateau), ("saturated fraction", saturate), ("largest powers", largest)):
        window = generator.randrange(POINTS)
        first = (window + 512 + generator.randrange(1536)) % POINTS
        taps = shaped_taps(generator, first, shape)
        if name == "largest powers":
            taps[first] = (-32768, -32768)
            taps[(first + 2) % POINTS] = (-32768, -32768)
        cases.append((name, memory_from_taps(taps), config(0x0100, 0x0000, window)))

    # The crossing at the window's last tap before it, and a window tap above the
    # crossing, which pulls the fraction to -32
    window = generator.randrange(POINTS)
    taps = shaped_taps(generator, window - 1, [400000, 300000, 200000, 100000])
    cases.append(("crossing at rank 1535", memory_from_taps(taps), config(0x0100, 0x0000, window)))
    taps = shaped_taps(generator, window + 511, [100000, 100000, 0])
    cases.append(("window tap above the crossing", memory_from_taps(taps), config(0x0100, 0x0000, window)))

    # Full-scale noise, so that the noise sum and its product are at their widest
    taps = [(generator.choice((-32768, 32767)), generator.choice((-32768, 32767))) for _ in range(POINTS)]
    cases.append(("full-scale noise", memory_from_taps(taps), config(0xFFFF, 0xFFFF, generator.randrange(POINTS))))
    cases.append(("full-scale noise, low factors", memory_from_taps(taps), config(0x0001, 0x0001, 5)))

    # Random noise with spikes and random configurations
    for index in range(60):
        sigma = generator.choice((3.0, 30.0, 300.0, 3000.0))
        taps = noise_taps(generator, sigma)
        for _ in range(generator.randrange(6)):
            amplitude = generator.choice((1000, 8000, 32767))
            taps[generator.randrange(POINTS)] = (generator.randrange(-amplitude, amplitude + 1),
                                                 generator.randrange(-amplitude, amplitude + 1))
        settings = config(generator.choice((0, 0x0010, 0x0640, 0x2000, 0xFFFF, generator.randrange(65536))),
                          generator.choice((0, 0x0100, 0x1000, 0xFFFF, generator.randrange(65536))),
                          generator.randrange(POINTS))
        cases.append(("random %d" % index, memory_from_taps(taps), settings))
    return cases


def crossing_rank(memory, settings, threshold):
    taps = model.taps_from_memory(memory)
    for rank in range(1536):
        i, q = taps[(settings["window_start"] + 512 + rank) % POINTS]
        if i * i + q * q > threshold:
            return rank
    return None


def word(points):
    value = 0
    for lane, (i, q) in enumerate(points):
        value |= (((q & 0xFFFF) << 16) | (i & 0xFFFF)) << (32 * lane)
    return value


def random_point(generator):
    scale = generator.choice((16, 256, 4096, 32768))
    if generator.randrange(8) == 0:
        return (generator.choice((-32768, 32767)), generator.choice((-32768, 32767)))
    return (generator.randrange(-scale, scale), generator.randrange(-scale, scale))


def power_of(point):
    return point[0] * point[0] + point[1] * point[1]


def interpolator_triples(generator, count):
    """Triples around the first peak as the model's search picks them.

    With both factors 0 the threshold is 0, and the window ends at tap 511.
    Either tap 512 is the crossing and the peak, with tap 511 before it in the
    window, or taps 512 to 520 rise and the peak falls back to tap 519.
    """
    settings = config(0, 0, 0)
    triples = []
    while len(triples) < count:
        taps = [(0, 0)] * POINTS
        if generator.randrange(3):
            points = [random_point(generator) for _ in range(3)]
            if power_of(points[1]) == 0:
                continue
            if power_of(points[2]) > power_of(points[1]):
                points[1], points[2] = points[2], points[1]
            if generator.randrange(2) and power_of(points[0]) > power_of(points[1]):
                points[0], points[1] = points[1], points[0]
            for offset, point in enumerate(points):
                taps[511 + offset] = point
        else:
            points = sorted((random_point(generator) for _ in range(9)), key=power_of)
            powers = [power_of(point) for point in points]
            if 0 in powers or len(set(powers)) < 9:
                continue
            for offset, point in enumerate(points):
                taps[512 + offset] = point
        result = model.search(taps, settings)
        assert result["found"]
        peak = result["tap"]
        triple = [power_of(taps[(peak + offset) % POINTS]) for offset in (-1, 0, 1)]
        triples.append((triple, result["fraction"]))
    return triples


def write_interpolator(output, generator):
    triples = interpolator_triples(generator, 20000)
    lines = ["%032x" % len(triples)]
    for (before, centre, after), fraction in triples:
        lines.append("%032x" % (before | (centre << 32) | (after << 64) | ((fraction & 0xFF) << 96)))
    with open(output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    fractions = [fraction for _, fraction in triples]
    print("%d triples written to %s, %d saturated, %d zero" % (
        len(triples), output, sum(abs(f) == 32 for f in fractions), fractions.count(0)))


def main():
    output = sys.argv[1] if len(sys.argv) > 1 else "search_vectors.hex"
    write_interpolator(sys.argv[2] if len(sys.argv) > 2 else "interpolator_vectors.hex", random.Random(13))
    generator = random.Random(11)
    cases = channel_cases() + synthetic_cases(generator)
    lines = ["%032x" % len(cases)]
    summary = []
    for number, (name, memory, settings) in enumerate(cases):
        assert all(-32768 <= part < 32768 for point in memory for part in point), name
        result = model.search(model.taps_from_memory(memory), settings)
        header = (settings["noise_factor"] | (settings["peak_factor"] << 16)
                  | (settings["window_start"] << 32) | (int(result["found"]) << 48)
                  | ((result["position"] & 0xFFFFFFFF) << 64) | (number << 96))
        lines.append("%032x" % header)
        for w in range(POINTS // 4):
            lines.append("%032x" % word(memory[4 * w:4 * w + 4]))
        detail = ""
        if result["found"]:
            detail = "rank %4d fraction %3d threshold %10d" % (
                crossing_rank(memory, settings, result["threshold"]), result["fraction"], result["threshold"])
        summary.append("%3d %-34s found %d position %7d %s" % (number, name, result["found"], result["position"], detail))
    with open(output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(os.path.splitext(output)[0] + ".txt", "w") as stream:
        stream.write("\n".join(summary) + "\n")
    print("%d cases written to %s" % (len(cases), output))


if __name__ == "__main__":
    main()
