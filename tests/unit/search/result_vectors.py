"""Measurements, timestamps and expected result beats for tb_result_formatter.

The case file has one 128-bit word a line: the number of cases, then five
lines a case. The first holds, from bit 0, the frame number (2 bits),
framing_error, two_chains, found0, found1, the reset flag, a spare bit,
position0 and position1 (18 bits each), slope0 and slope1 (25 bits each),
the result_ready pattern (4 bits) and the number of stale timestamps the
case discards (8 bits). Then come its three beats and, for the case with the
reset flag, its own timestamp as {frame, value} from bit 48 down. The
timestamp file has the number of timestamps, then one {frame, value} a line,
offered in order on the timestamp port.
"""

import os
import random
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import ftm_model as model

MASK48 = (1 << 48) - 1
READY_PATTERNS = 6


def arrival(position, slope):
    return position - ((slope + 64) >> 7)


def random_timestamp(generator):
    kind = generator.randrange(4)
    if kind == 0:
        return MASK48 - generator.randrange(20_000_000)
    if kind == 1:
        return generator.randrange(20_000_000)
    return generator.randrange(1 << 48)


def random_case(generator, frame):
    wide = generator.randrange(5) == 0
    position = [generator.randrange(-(1 << 17), 1 << 17) if wide else generator.randrange(-65568, 65505)
                for _ in range(2)]
    slope = [generator.randrange(-(1 << 24), 1 << 24) if wide else generator.randrange(-(1 << 23), 1 << 23)
             for _ in range(2)]
    if generator.randrange(12) == 0 and position[0] < (1 << 17) - 1 and slope[0] < (1 << 24) - 128:
        # equal arrivals, where chain 0 wins
        position[1] = position[0] + 1
        slope[1] = slope[0] + 128
    return {
        "frame": frame,
        "framing_error": generator.randrange(10) == 0,
        "two_chains": generator.randrange(5) != 0,
        "found": [generator.randrange(4) != 0, generator.randrange(4) != 0],
        "position": position,
        "slope": slope,
        "ready": generator.randrange(READY_PATTERNS),
        "reset": False,
    }


def stream_for(generator, frame):
    """Timestamps sent for one frame: normal, late stale ones first, or none."""
    kind = generator.randrange(8)
    if kind == 0:
        return []
    stale = []
    if kind == 1:
        stale = [(frame + generator.choice((2, 3))) & 3 for _ in range(generator.randrange(1, 3))]
    return [(tag, random_timestamp(generator)) for tag in stale] + [(frame, random_timestamp(generator))]


def beats_of(case, timestamp, missing):
    chains = []
    for chain in range(2):
        if chain == 1 and not case["two_chains"]:
            chains.append(None)
            continue
        chains.append({"found": case["found"][chain],
                       "arrival": arrival(case["position"][chain], case["slope"][chain])})
    return model.result_beats(case["frame"], timestamp, chains,
                              framing_error=case["framing_error"], timestamp_missing=missing)


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else "."
    generator = random.Random(17)
    count = 600

    frames = []
    frame = 0
    for _ in range(count):
        frames.append(frame)
        frame = (frame + (1 if generator.randrange(6) else generator.randrange(4))) & 3
    cases = [random_case(generator, frame) for frame in frames]
    stream = []
    for frame in frames:
        stream.extend(stream_for(generator, frame))

    # Match as the interface's timestamp rules say, adding a timestamp where
    # the stream would run dry
    position = 0
    for case in cases:
        discards = 0
        while True:
            if position == len(stream):
                stream.append((case["frame"], random_timestamp(generator)))
            tag, value = stream[position]
            difference = (tag - case["frame"]) & 3
            if difference == 0:
                position += 1
                case["beats"] = beats_of(case, value, False)
                break
            if difference == 1:
                case["beats"] = beats_of(case, 0, True)
                break
            position += 1
            discards += 1
        case["discards"] = discards

    # After a reset, which must empty the slot, a case with its own timestamp
    last = random_case(generator, 2)
    last.update(reset=True, discards=0, two_chains=True, framing_error=False, found=[True, True], ready=0)
    last["timestamp"] = random_timestamp(generator)
    last["beats"] = beats_of(last, last["timestamp"], False)
    cases.append(last)

    lines = ["%032x" % len(cases)]
    for case in cases:
        header = (case["frame"] | (case["framing_error"] << 2) | (case["two_chains"] << 3)
                  | (case["found"][0] << 4) | (case["found"][1] << 5) | (case["reset"] << 6)
                  | ((case["position"][0] & 0x3FFFF) << 8) | ((case["position"][1] & 0x3FFFF) << 26)
                  | ((case["slope"][0] & 0x1FFFFFF) << 44) | ((case["slope"][1] & 0x1FFFFFF) << 69)
                  | (case["ready"] << 94) | (case["discards"] << 98))
        lines.append("%032x" % header)
        lines.extend("%032x" % beat for beat in case["beats"])
        lines.append("%032x" % ((case["frame"] << 48 | case["timestamp"]) if case["reset"] else 0))
    with open(os.path.join(folder, "result_cases.hex"), "w") as output:
        output.write("\n".join(lines) + "\n")

    lines = ["%032x" % len(stream)] + ["%032x" % ((tag << 48) | value) for tag, value in stream]
    with open(os.path.join(folder, "result_timestamps.hex"), "w") as output:
        output.write("\n".join(lines) + "\n")

    flags = [case["beats"][0] >> 48 for case in cases]
    print("%d cases, %d timestamps: %d missing, %d framing errors, %d one chain, %d with discards, "
          "%d earliest on chain 1" % (
              len(cases), len(stream), sum(bool(f & model.FLAG_TIMESTAMP_MISSING) for f in flags),
              sum(case["framing_error"] for case in cases), sum(not case["two_chains"] for case in cases),
              sum(case["discards"] > 0 for case in cases), sum(bool(f & model.FLAG_EARLIEST_CHAIN) for f in flags)))


if __name__ == "__main__":
    main()
