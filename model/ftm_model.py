"""Bit-exact reference model of the Weathervane-FTM measurement arithmetic.

Every function follows the Arithmetic section of the specification step by
step, with Python integers, so that the RTL can be compared result for result.
"""

import math

PHASE_BITS = 16
PHASE_MASK = 0xFFFF
POINTS = 2048
STAGES = 11

ATAN_TABLE = [round(65536 * math.atan(2.0 ** -j) / (2 * math.pi)) for j in range(16)]
CORDIC_GAIN = 39797

COS_TABLE = [round(32768 * math.cos(2 * math.pi * v / POINTS)) for v in range(257)]
SIN_TABLE = [round(32768 * math.sin(2 * math.pi * v / POINTS)) for v in range(257)]

RECIPROCAL = {512: 201327360, 1024: 25165848}

DEFAULT_CONFIG = {
    "two_segments": 1,
    "two_chains": 1,
    "noise_factor": 0x0640,
    "peak_factor": 0x1000,
    "window_start": 0x0300,
}


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat16(value):
    return max(-32768, min(32767, value))


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


# CORDIC

def cordic_vector(i_part, q_part):
    x = i_part << 2
    y = q_part << 2
    z = 0
    if i_part < 0:
        x = -x
        y = -y
        z = 0x8000
    for j in range(16):
        if y >= 0:
            x, y, z = x + (y >> j), y - (x >> j), z + ATAN_TABLE[j]
        else:
            x, y, z = x - (y >> j), y + (x >> j), z - ATAN_TABLE[j]
        z &= PHASE_MASK
        assert -(1 << 19) <= x < (1 << 19) and -(1 << 19) <= y < (1 << 19)
    return z


def cordic_rotate(i_part, q_part, angle):
    x = i_part << 2
    y = q_part << 2
    z = signed(angle, 16)
    if z >= 16384 or z < -16384:
        x = -x
        y = -y
        z = signed(z - 32768, 16)
    for j in range(16):
        if z >= 0:
            x, y, z = x - (y >> j), y + (x >> j), z - ATAN_TABLE[j]
        else:
            x, y, z = x + (y >> j), y - (x >> j), z + ATAN_TABLE[j]
        z = signed(z, 16)
        assert -(1 << 19) <= x < (1 << 19) and -(1 << 19) <= y < (1 << 19)
    i_out = sat16((x * CORDIC_GAIN + (1 << 17)) >> 18)
    q_out = sat16((y * CORDIC_GAIN + (1 << 17)) >> 18)
    return i_out, q_out


# Unwrap and fit

def unwrap(phases):
    unwrapped = [0]
    for i in range(1, len(phases)):
        step = signed(phases[i] - phases[i - 1], 16)
        unwrapped.append(unwrapped[-1] + step)
    return unwrapped


def unwrap_register(phases):
    """The RTL's form: a 24-bit register and a 3-bit count of its wraps."""
    register = 0
    wraps = 0
    values = [0]
    for i in range(1, len(phases)):
        step = signed(phases[i] - phases[i - 1], 16)
        total = signed(register, 24) + step
        register = total & 0xFFFFFF
        if total >= (1 << 23):
            wraps += 1
        elif total < -(1 << 23):
            wraps -= 1
        wraps = signed(wraps, 3)
        values.append((wraps << 24) + signed(register, 24))
    return values


def line_fit(phases):
    tones = len(phases)
    log2_tones = tones.bit_length() - 1
    unwrapped = unwrap(phases)
    total = 0
    prefix_total = 0
    for j, value in enumerate(unwrapped):
        total += value
        if j <= tones - 2:
            prefix_total += total
    moment = (tones - 1) * total - 2 * prefix_total
    slope8 = (moment * RECIPROCAL[tones] + (1 << 43)) >> 44
    mean8 = ((total << 8) + tones // 2) >> log2_tones
    intercept8 = ((phases[0] << 8) + mean8 + (slope8 >> 1)) & 0xFFFFFF
    return {
        "sum": total,
        "moment": moment,
        "slope8": slope8,
        "mean8": mean8,
        "intercept8": intercept8,
    }


def rotation_angles(fit, tones):
    slope8 = fit["slope8"]
    angle = (fit["intercept8"] - slope8 * (tones // 2)) & 0xFFFFFF
    angles = []
    for _ in range(tones):
        angles.append((-((angle + 128) >> 8)) & PHASE_MASK)
        angle = (angle + slope8) & 0xFFFFFF
    return angles


# Transform

def twiddle(exponent):
    quadrant = (exponent >> 9) & 3
    offset = exponent & 511
    if offset <= 256:
        cosine, sine = COS_TABLE[offset], SIN_TABLE[offset]
    else:
        cosine, sine = SIN_TABLE[512 - offset], COS_TABLE[512 - offset]
    if quadrant == 0:
        return cosine, sine
    if quadrant == 1:
        return -sine, cosine
    if quadrant == 2:
        return -cosine, -sine
    return sine, -cosine


def butterfly(a, b, exponent):
    ar, ai = a
    br, bi = b
    top = ((ar + br + 1) >> 1, (ai + bi + 1) >> 1)
    wr, wi = twiddle(exponent)
    dr = ar - br
    di = ai - bi
    bottom = (
        sat16((dr * wr - di * wi + (1 << 15)) >> 16),
        sat16((dr * wi + di * wr + (1 << 15)) >> 16),
    )
    return top, bottom


def transform_stage(points, stage):
    span = 1024 >> stage
    result = list(points)
    for p in range(POINTS):
        if p & span:
            continue
        exponent = (p % span) << stage
        result[p], result[p + span] = butterfly(points[p], points[p + span], exponent)
    return result


def transform(points):
    for stage in range(STAGES):
        points = transform_stage(points, stage)
    return points


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def taps_from_memory(memory):
    taps = [None] * POINTS
    for n in range(POINTS):
        taps[bit_reverse(n, 11)] = memory[n]
    return taps


# Search

def signed_tap(tap):
    return tap if tap < 1024 else tap - 2048


def search(taps, config):
    power = [i * i + q * q for i, q in taps]
    window = config["window_start"] & 0x7FF
    noise = sum(power[(window + j) % POINTS] for j in range(512)) >> 9
    peak = max(power)
    noise_term = min((noise * config["noise_factor"]) >> 4, (1 << 32) - 1)
    peak_term = (peak * config["peak_factor"]) >> 16
    threshold = max(noise_term, peak_term)

    order = [(window + 512 + j) % POINTS for j in range(1536)]
    crossing = None
    for rank, tap in enumerate(order):
        if power[tap] > threshold:
            crossing = rank
            break
    if crossing is None:
        return {"found": False, "position": 0, "noise": noise, "peak": peak,
                "threshold": threshold}

    first = order[crossing]
    tap = (first + 7) % POINTS
    for step in range(8):
        candidate = (first + step) % POINTS
        if power[candidate] >= power[(candidate + 1) % POINTS]:
            tap = candidate
            break

    before = power[(tap - 1) % POINTS]
    centre = power[tap]
    after = power[(tap + 1) % POINTS]
    numerator = 32 * (after - before)
    denominator = 2 * centre - before - after
    if denominator <= 0:
        fraction = 0
    else:
        magnitude = min(32, (2 * abs(numerator) + denominator) // (2 * denominator))
        fraction = magnitude if numerator >= 0 else -magnitude
    return {
        "found": True,
        "position": 64 * signed_tap(tap) + fraction,
        "tap": tap,
        "fraction": fraction,
        "noise": noise,
        "peak": peak,
        "threshold": threshold,
    }


# Whole measurement

def measure_chain(tones, config):
    count = len(tones)
    phases = [cordic_vector(i, q) for i, q in tones]
    fit = line_fit(phases)
    angles = rotation_angles(fit, count)
    memory = [(0, 0)] * POINTS
    for index, ((i_part, q_part), angle) in enumerate(zip(tones, angles)):
        memory[(index - count // 2) % POINTS] = cordic_rotate(i_part, q_part, angle)
    response = transform(memory)
    found = search(taps_from_memory(response), config)
    arrival = found["position"] - ((fit["slope8"] + 64) >> 7) if found["found"] else 0
    return {
        "phases": phases,
        "fit": fit,
        "angles": angles,
        "points": memory,
        "response": response,
        "search": found,
        "found": found["found"],
        "arrival": arrival,
    }


def arrival_ps(arrival):
    return (arrival * 3125 + 32) >> 6


FLAG_FOUND = 1 << 4
FLAG_ABSENT = 1 << 5
FLAG_FRAMING_ERROR = 1 << 6
FLAG_TIMESTAMP_MISSING = 1 << 7
FLAG_EARLIEST_CHAIN = 1 << 8


def result_beats(frame, timestamp, chains, framing_error=False, timestamp_missing=False):
    """Three result beats from the per-chain outcomes.

    chains is a list of two entries, each None (chain not measured) or a dict
    with "found" and "arrival".
    """
    base = (frame & 3) << 2
    if framing_error:
        base |= FLAG_FRAMING_ERROR
    if timestamp_missing:
        base |= FLAG_TIMESTAMP_MISSING
        timestamp = 0
    mask = (1 << 48) - 1

    beats = []
    chain_flags = []
    for chain in chains:
        flags = base
        time = timestamp
        if chain is None:
            flags |= FLAG_ABSENT
        elif chain["found"] and not framing_error:
            flags |= FLAG_FOUND
            time = timestamp + arrival_ps(chain["arrival"])
        chain_flags.append((flags, time & mask))

    earliest = None
    for index, chain in enumerate(chains):
        if chain is None or framing_error or not chain["found"]:
            continue
        if earliest is None or chain["arrival"] < chains[earliest]["arrival"]:
            earliest = index
    flags = base
    time = timestamp
    if earliest is not None:
        flags |= FLAG_FOUND
        if earliest == 1:
            flags |= FLAG_EARLIEST_CHAIN
        time = chain_flags[earliest][1]
    beats.append(((flags | 0) << 48) | (time & mask))
    for index, (flags, time) in enumerate(chain_flags):
        beats.append(((flags | (index + 1)) << 48) | time)
    return beats


def measure_frame(beats, config, frame, timestamp, timestamp_missing=False):
    """Result beats of one complete, well-formed frame of est_data words."""
    tones_per_chain = 1024 if config["two_segments"] else 512
    assert len(beats) == tones_per_chain
    chains = []
    for chain in range(2):
        if chain == 1 and not config["two_chains"]:
            chains.append(None)
            continue
        tones = []
        for word in beats:
            part = (word >> (32 * chain)) & 0xFFFFFFFF
            tones.append((signed(part, 16), signed(part >> 16, 16)))
        chains.append(measure_chain(tones, config))
    return result_beats(frame, timestamp, chains, timestamp_missing=timestamp_missing), chains
