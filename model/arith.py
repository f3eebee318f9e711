"""Arithmetic of irbis-cfr"""
from tables import rsqrt_seed_table, sine_table

SINE = sine_table()
RSQRT_SEED = rsqrt_seed_table()
MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF


def sat16(value):
    return -32768 if value < -32768 else 32767 if value > 32767 else value


def signed16(value):
    value &= MASK16
    return value - 0x10000 if value & 0x8000 else value


def unpack_sample(word):
    # {Q[15:0], I[15:0]} to (I, Q)
    return signed16(word), signed16(word >> 16)


def pack_sample(i, q):
    return ((q & MASK16) << 16) | (i & MASK16)


def magnitude(i, q):
    return i * i + q * q


def leading_zeros32(value):
    return 32 - value.bit_length()


def reciprocal_sqrt(m):
    # One Newton step from the table seed, y1 ~ 2^14 / sqrt(m / 2^32)
    y0 = RSQRT_SEED[m >> 26]
    th = (y0 * y0) >> 12
    mh = m >> 14
    u = (mh * th) >> 18
    v = 3 * (1 << 16) - u
    return (y0 * v) >> 17


def clipping_gain(power, threshold):
    # g = 1 - T/|x| in Q1.15
    shift = leading_zeros32(power) & ~1
    k = shift >> 1
    m = (power << shift) & MASK32
    y1 = reciprocal_sqrt(m)
    r = min((threshold * y1) >> (15 - k), 32768)
    return 32768 - r


def clipping_error(i, q, threshold):
    """Error (eI, eQ) of a peak sample x = (i, q) above threshold T."""
    power = magnitude(i, q)
    if power == 0:
        raise ValueError("clipping error of a zero sample")
    gain = clipping_gain(power, threshold)
    return (i * gain) >> 15, (q * gain) >> 15


def generator_product(error_i, error_q, tap_i, tap_q):
    """Product of a pulse's error and one tap of its combined pulse, (prodI, prodQ)."""
    return ((error_i * tap_i - error_q * tap_q) >> 14,
            (error_i * tap_q + error_q * tap_i) >> 14)


def combined_pulse(weights, enables, library, gain_floor):
    """Combined pulse of one build, a list of 128 (PI, PQ), or None when refused.

    weights: eight 16-bit weights, enables: 8-bit carrier enable mask,
    library: eight lists of 128 (I, Q) taps, None where a tap was never written.
    """
    enabled = [c for c in range(8) if (enables >> c) & 1]
    for c in enabled:
        if None in library[c]:
            raise ValueError(f"build reads carrier {c}, whose library taps are unknown")
    raw = []
    for k in range(128):
        sum_i = 0
        sum_q = 0
        for c in enabled:
            tap_i, tap_q = library[c][k]
            sum_i += weights[c] * tap_i
            sum_q += weights[c] * tap_q
        raw.append((sum_i >> 16, sum_q >> 16))
    center = raw[64][0]
    if center < max(gain_floor, 64):
        return None
    scale = (1 << 30) // center
    return [(sat16((a_i * scale) >> 16), sat16((a_q * scale) >> 16)) for a_i, a_q in raw]


def sine(theta):
    quadrant = (theta >> 6) & 3
    rest = theta & 63
    if quadrant == 0:
        return SINE[rest]
    if quadrant == 1:
        return SINE[64 - rest]
    if quadrant == 2:
        return -SINE[rest]
    return -SINE[64 - rest]


def cosine(theta):
    return sine((theta + 64) & 255)


def mix_down(i, q, theta):
    cos_value = cosine(theta)
    sin_value = sine(theta)
    return ((i * cos_value + q * sin_value) >> 15,
            (q * cos_value - i * sin_value) >> 15)


def block_length(register):
    return register or 64


def channelizer_pass(words, frequency, block):
    """One pass over a capture bank.

    words: 256 tuples (xI, xQ, cI, cQ) in address order, frequency: NCO increment,
    block: block length B (1 to 64). Returns (E_sig, E_err), four values each.
    """
    blocks = 64 // block
    signal = [0] * 4
    error = [0] * 4
    for antenna in range(4):
        for b in range(blocks):
            u_i = u_q = w_i = w_q = 0
            for n in range(b * block, b * block + block):
                x_i, x_q, c_i, c_q = words[4 * n + antenna]
                theta = ((frequency * n) & MASK16) >> 8
                mixed = mix_down(x_i, x_q, theta)
                u_i += mixed[0]
                u_q += mixed[1]
                mixed = mix_down(c_i, c_q, theta)
                w_i += mixed[0]
                w_q += mixed[1]
            signal[antenna] += (u_i >> 4) ** 2 + (u_q >> 4) ** 2
            error[antenna] += (w_i >> 4) ** 2 + (w_q >> 4) ** 2
    limit = (1 << 24) - 1
    return ([min(e >> 12, limit) for e in signal], [min(e >> 12, limit) for e in error])


def budget_term(error_energy, signal_energy, budget_sq):
    """One pass's addition to the tracker sum D."""
    return error_energy * (1 << 16) - budget_sq * signal_energy


def wrap49(value):
    value &= (1 << 49) - 1
    return value - (1 << 49) if value >> 48 else value


def weight_move(weights, enables, over, step, floor, ceilings):
    """Tracker decision of one unit. Returns (new weights, frozen)."""
    weights = list(weights)
    enabled = [c for c in range(8) if (enables >> c) & 1]
    under = [c for c in enabled if not over[c]]
    if not under:
        return weights, True
    room = sum(min(step, max(ceilings[c] - weights[c], 0)) for c in under)
    moved = 0
    for c in enabled:
        if over[c]:
            d = min(step, max(weights[c] - floor, 0), room)
            weights[c] -= d
            room -= d
            moved += d
    for c in under:
        g = min(step, max(ceilings[c] - weights[c], 0), moved)
        weights[c] += g
        moved -= g
    return weights, False
