# Bit-true model of the block's fixed-point chain, after the rule table in the plan
# (Signal processing) and the number formats of the interface document

import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import dab

POINTS = 2048
GUARD = 504
SYMBOL = 2552
CORRELATION_FIRST = 5
WINDOW_LEAD = 16
DETECT_DELAY = 4
ACTIVE = dab.active_carriers() % POINTS


def wrap(value, bits):
    value = np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(value >= 1 << (bits - 1), value - (1 << bits), value)


def saturate(value, limit_high, limit_low):
    return np.clip(value, limit_low, limit_high)


def round_half_even(value, shift):
    # value / 2^shift to the nearest integer, ties to even
    value = np.asarray(value, dtype=np.int64)
    floor = value >> shift
    rest = value - (floor << shift)
    half = 1 << (shift - 1)
    up = (rest > half) | ((rest == half) & (floor & 1 == 1))
    return floor + up


def bit_reverse(value, bits=11):
    value = np.asarray(value, dtype=np.int64)
    result = np.zeros_like(value)
    for bit in range(bits):
        result |= ((value >> bit) & 1) << (bits - 1 - bit)
    return result


def leading_one(value):
    return int(value).bit_length() - 1 if value > 0 else 0


def magnitude(re, im):
    # max + min / 2 on 16-bit parts
    re_abs = np.abs(re) & 0xFFFF
    im_abs = np.abs(im) & 0xFFFF
    return np.maximum(re_abs, im_abs) + (np.minimum(re_abs, im_abs) >> 1)


# Front end: 23-tap half-band at gain 8, then the NCO table

HALFBAND_PAIRS = [1286, -384, 183, -90, 41, -16]


def sincos_value(phase9, cosine):
    angle = (phase9 + (128 if cosine else 0)) & 511
    index = (~angle & 127) if angle & 128 else angle & 127
    magnitude_value = int(round(2047 * np.sin(2 * np.pi * (index + 0.5) / 512)))
    return -magnitude_value if angle & 256 else magnitude_value


def front(i, q):
    # i, q start with the first sample of a decimator pair; returns the filter
    # outputs at 2.048 Msps and their power
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    outputs = []
    for part in (i, q):
        padded = np.concatenate([np.zeros(22, dtype=np.int64), part])
        count = (part.size + 1) // 2
        ends = 22 + 2 * np.arange(count)
        total = (padded[ends - 11] << 11) + 256
        for step, weight in enumerate(HALFBAND_PAIRS):
            distance = 2 * step + 1
            total = total + weight * (padded[ends - 11 - distance] + padded[ends - 11 + distance])
        outputs.append(wrap(total >> 9, 16))
    filtered_re, filtered_im = outputs
    power = ((filtered_re * (filtered_re >> 4)) >> 10) + ((filtered_im * (filtered_im >> 4)) >> 10)
    return filtered_re, filtered_im, power & ((1 << 18) - 1)


SINCOS = np.array([[sincos_value(phase, cosine) for phase in range(512)] for cosine in (False, True)])


def rotate(filtered_re, filtered_im, phase):
    # NCO phase (24 bits) of each sample; the table takes its top nine bits
    top = (np.asarray(phase, dtype=np.int64) >> 15) & 511
    cosine = SINCOS[1][top]
    sine = SINCOS[0][top]
    re = saturate((1024 + filtered_re * cosine + filtered_im * sine) >> 11, 32767, -32767)
    im = saturate((1024 + filtered_im * cosine - filtered_re * sine) >> 11, 32767, -32767)
    return re, im


def null_flags(power):
    # indices of the samples that end a quiet stretch of 2048 to 3071 samples
    short_sum = 0
    long_sum = 0
    quiet = False
    run = 0
    flags = []
    for index, value in enumerate(power.tolist()):
        short_sum = (short_sum + value - (short_sum >> 5)) & ((1 << 23) - 1)
        hold = quiet and (run >> 10) != 3
        if not hold:
            long_sum = (long_sum + value - (long_sum >> 11)) & ((1 << 29) - 1)
        below = short_sum < (long_sum >> 9)
        if quiet and not below and (run >> 10) == 2:
            flags.append(index)
        quiet = below
        run = min(run + 1, 4095) if below else 0
    return flags


# Transform engine: radix-2 DIF in place, two's complement 16-bit words

def twiddle_tables():
    angles = 2 * np.pi * np.arange(256) / 2048
    return np.round(32768 * np.cos(angles)).astype(np.int64), np.round(32768 * np.sin(angles)).astype(np.int64)


COSINE_ROM, SINE_ROM = twiddle_tables()


def twiddle(index, inverse):
    index = np.asarray(index, dtype=np.int64)
    low = index & 255
    upper_octant = (index >> 8) & 1
    negate = (index >> 9) & 1
    fold = np.where(upper_octant == 1, (256 - low) & 255, low)
    diagonal = (upper_octant == 1) & (low == 0)
    swap = (upper_octant ^ negate) == 1
    a = np.where(swap, SINE_ROM[fold], COSINE_ROM[fold])
    b = np.where(swap, COSINE_ROM[fold], SINE_ROM[fold])
    a = np.where(diagonal, 23170, a)
    b = np.where(diagonal, 23170, b)
    w_re = np.where(negate == 1, -a, a)
    w_im = b if inverse else -b
    return w_re, w_im


@dataclass
class Overflows:
    # positive saturations of the difference output of butterfly 0, real and imaginary
    difference0_re: int = 0
    difference0_im: int = 0
    total: int = 0


def transform(re, im, halvings, inverse=False, overflows=None):
    # natural order in, bin k at address bitrev(k) out
    re = np.array(re, dtype=np.int64)
    im = np.array(im, dtype=np.int64)
    address = np.arange(POINTS)
    for step in range(11):
        span = 1024 >> step
        upper = address[(address & span) == 0]
        lower = upper + span
        u_re, u_im, l_re, l_im = re[upper], im[upper], re[lower], im[lower]
        scale = step < halvings
        if scale:
            x_re = round_half_even(u_re + l_re, 1)
            x_im = round_half_even(u_im + l_im, 1)
        else:
            x_re = saturate(u_re + l_re, 32767, -32768)
            x_im = saturate(u_im + l_im, 32767, -32768)
        d_re = u_re - l_re
        d_im = u_im - l_im
        w_re, w_im = twiddle((upper & (span - 1)) << step, inverse)
        shift = 16 if scale else 15
        y_re = round_half_even(d_re * w_re - d_im * w_im, shift)
        y_im = round_half_even(d_re * w_im + d_im * w_re, shift)
        if overflows is not None:
            unit0 = (upper & (2 if step == 10 else 1)) == 0
            overflows.difference0_re += int(np.count_nonzero(unit0 & (y_re > 32767)))
            overflows.difference0_im += int(np.count_nonzero(unit0 & (y_im > 32767)))
            overflows.total += int(np.count_nonzero((np.abs(y_re) > 32767) | (np.abs(y_im) > 32767)))
        re[upper], im[upper] = x_re, x_im
        re[lower] = saturate(y_re, 32767, -32768)
        im[lower] = saturate(y_im, 32767, -32768)
    return re, im


def bins(re, im):
    # spectrum in bin order from the engine's bit-reversed output
    order = bit_reverse(np.arange(POINTS))
    return re[order], im[order]


# Demodulator

QUARTER_SINE = np.round(127 * np.sin(2 * np.pi * np.arange(65) / 256)).astype(np.int64)


def cosine_sine(phase8):
    phase8 = np.asarray(phase8, dtype=np.int64)
    low = phase8 & 63
    sine = QUARTER_SINE[low]
    cosine = QUARTER_SINE[64 - low]
    quadrant = phase8 >> 6
    c = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [cosine, -sine, -cosine], sine)
    s = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [sine, cosine, -sine], -cosine)
    return c, s


def derotate(re, im, epsilon):
    a_re = saturate((re + 8) >> 4, 2047, -2048)
    a_im = saturate((im + 8) >> 4, 2047, -2048)
    phase = (0x40000 + np.arange(POINTS) * int(epsilon)) & ((1 << 27) - 1)
    c, s = cosine_sine(phase >> 19)
    p_re = a_re * c + a_im * s
    p_im = a_im * c - a_re * s
    return saturate((p_re + 4) >> 3, 32767, -32768), saturate((p_im + 4) >> 3, 32767, -32768)


def prs_turns_by_bin():
    turns = np.zeros(POINTS, dtype=np.int64)
    turns[ACTIVE] = dab.prs_phase_index()
    active = np.zeros(POINTS, dtype=bool)
    active[ACTIVE] = True
    return turns, active


PRS_TURNS, PRS_ACTIVE = prs_turns_by_bin()


def quadrant(re, im):
    return np.where(np.abs(re) >= np.abs(im), np.where(re < 0, 2, 0), np.where(im < 0, 3, 1))


def integer_search(spectrum_re, spectrum_im, odd_ceiling=127):
    # differential products of adjacent bins against the PRS, shifts -4..+4. An odd
    # carrier's narrow imaginary part that overflows upward reads as odd_ceiling, so that
    # search_tie can be shown to depend on that value.
    wide_re = saturate(spectrum_re >> 4, 2047, -2048)
    wide_im = saturate(spectrum_im >> 4, 2047, -2048)
    narrow_re = saturate(spectrum_re >> 7, 127, -127)
    narrow_im = saturate(spectrum_im >> 7, 127, -127)
    odd = np.arange(POINTS) % 2 == 1
    narrow_im = np.where(odd & (spectrum_im >> 7 > 127), odd_ceiling, narrow_im)
    carriers = np.arange(-772, 774)
    k = carriers % POINTS
    previous = (carriers - 1) % POINTS
    p_re = wide_re[k] * narrow_re[previous] + wide_im[k] * narrow_im[previous]
    p_im = wide_im[k] * narrow_re[previous] - wide_re[k] * narrow_im[previous]
    decision = quadrant(p_re, p_im)
    scores = []
    for shift in range(-4, 5):
        here = (carriers - shift) % POINTS
        before = (carriers - 1 - shift) % POINTS
        used = PRS_ACTIVE[here] & PRS_ACTIVE[before]
        turns = (decision - (PRS_TURNS[here] - PRS_TURNS[before])) & 3
        c_re = int(np.sum(used & (turns == 0)) - np.sum(used & (turns == 2)))
        c_im = int(np.sum(used & (turns == 1)) - np.sum(used & (turns == 3)))
        a, b = abs(c_re), abs(c_im)
        scores.append(max(a, b) + min(a, b) // 2)
    best = int(np.argmax(scores))
    return best - 4, scores


def rotate_back(re, im, turns):
    re_negated = np.where(re == -32768, 32767, -re)
    im_negated = np.where(im == -32768, 32767, -im)
    out_re = np.select([turns == 0, turns == 1, turns == 2], [re, im, re_negated], im_negated)
    out_im = np.select([turns == 0, turns == 1, turns == 2], [im, re_negated, im_negated], re)
    return out_re, out_im


def scale_carrier(value, shift):
    doubled = (np.asarray(value, dtype=np.int64) * 2) >> shift
    return saturate((doubled + 1) >> 1, 127, -127)


def soft_bit(value, high):
    halved = value >> (7 if high else 6)
    return saturate((halved + 1) >> 1, 7, -7)


def fraction(numerator, denominator):
    if denominator == 0:
        return 0xFFFF
    return min((numerator << 16) // denominator, 0xFFFF)


@dataclass
class Visit:
    flags: list = field(default_factory=list)
    acquisition_flag: int = 0
    decode_flag: int = 0
    correlation: tuple = (0, 0)
    angle: int = 0
    epsilon: int = 0
    fft_halvings: int = 0
    shift: int = 0
    search_bins: tuple = None
    scores: list = field(default_factory=list)
    peak_index: int = 0
    peak_magnitude: int = 0
    peak_sum: int = 0
    prs_found: bool = False
    adjust: int = 0
    nco_word: int = 0
    offset: int = 0
    carrier_shift: int = 0
    soft_high: bool = False
    error_sum: int = 0
    amplitude_sum: int = 0
    quality: int = 0
    soft: np.ndarray = None
    overflows: Overflows = None
    exact: bool = False


def guard_correlation(re, im, flag, adjust=0):
    rows = np.arange(CORRELATION_FIRST - adjust if adjust < CORRELATION_FIRST else 0, GUARD)
    start = flag - DETECT_DELAY + adjust
    guard = start + rows
    useful = start + 2048 + rows
    g_re, g_im = re[guard] >> 4, im[guard] >> 4
    u_re, u_im = re[useful] >> 4, im[useful] >> 4
    total_re = int(np.sum(g_re * u_re + g_im * u_im))
    total_im = int(np.sum(g_im * u_re - g_re * u_im))
    return int(wrap(total_re >> 2, 32)), int(wrap(total_im >> 2, 32))


ARCTANGENT = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 1]


def cordic(x, y, first_step=0):
    # angle in 2^-16 turn; first_step is where the micro-rotations start
    while not (-(1 << 15) <= x < (1 << 15) and -(1 << 15) <= y < (1 << 15)):
        x >>= 1
        y >>= 1
    angle = 0
    if x < 0:
        x, y, angle = -x, -y, 0x8000
    x = int(wrap(x, 18))
    y = int(wrap(y, 18))
    step = first_step
    for _ in range(14):
        x_shifted = x >> step
        y_shifted = y >> step
        if y < 0:
            x, y = x - y_shifted, y + x_shifted
            angle -= ARCTANGENT[step]
        else:
            x, y = x + y_shifted, y - x_shifted
            angle += ARCTANGENT[step]
        x = int(wrap(x, 18))
        y = int(wrap(y, 18))
        step = (step + 1) & 15
    return int(wrap(angle, 16))


def useful(re, im, flag, adjust, symbol):
    start = flag - DETECT_DELAY + adjust + (symbol - 1) * SYMBOL + GUARD
    return re[start:start + POINTS], im[start:start + POINTS]


def acquire(re, im, flag, visit, cordic_start=0):
    visit.acquisition_flag = flag
    visit.correlation = guard_correlation(re, im, flag)
    visit.angle = cordic(*visit.correlation, first_step=cordic_start)
    visit.epsilon = int(wrap(-visit.angle, 17))

    prs_re, prs_im = useful(re, im, flag, 0, 1)
    level = int(np.sum(magnitude(prs_re, prs_im)))
    msb = leading_one(level)
    visit.fft_halvings = 0 if msb <= 16 else 11 if msb >= 27 else msb - 16

    rotated = derotate(prs_re, prs_im, visit.epsilon)
    spectrum = bins(*transform(*rotated, visit.fft_halvings, overflows=visit.overflows))
    visit.search_bins = spectrum
    visit.shift, visit.scores = integer_search(*spectrum)

    k = np.arange(POINTS)
    carrier = (k - visit.shift) % POINTS
    product_re, product_im = rotate_back(spectrum[0], spectrum[1], PRS_TURNS[carrier])
    product_re = np.where(PRS_ACTIVE[carrier], product_re, 0)
    product_im = np.where(PRS_ACTIVE[carrier], product_im, 0)
    response_re, response_im = transform(product_re, product_im, 11, inverse=True)
    magnitudes = magnitude(response_re, response_im)
    address = int(np.argmax(magnitudes))
    visit.peak_magnitude = int(magnitudes[address])
    visit.peak_sum = int(np.sum(magnitudes))
    visit.peak_index = int(wrap(bit_reverse(address), 11))
    visit.prs_found = visit.peak_sum != 0 and fraction(visit.peak_magnitude, visit.peak_sum) >= 32 * 8
    visit.adjust = int(wrap(visit.peak_index - WINDOW_LEAD, 12))
    visit.nco_word = int((visit.shift * 8192 + ((visit.epsilon + 4) >> 3)) & 0xFFFFFF)
    visit.offset = int(wrap(visit.shift * 256 + ((visit.epsilon + 128) >> 8), 16))


def decode(re, im, flag, visit):
    visit.decode_flag = flag
    assert DETECT_DELAY + 1 - visit.adjust <= GUARD, "window start clamped"
    spectra = []
    for symbol in range(1, 5):
        symbol_re, symbol_im = useful(re, im, flag, visit.adjust, symbol)
        spectra.append(bins(*transform(symbol_re, symbol_im, visit.fft_halvings, overflows=visit.overflows)))
    level = int(np.sum(magnitude(spectra[0][0][ACTIVE], spectra[0][1][ACTIVE])))
    msb = leading_one(level)
    visit.carrier_shift = 0 if msb <= 15 else 8 if msb >= 23 else msb - 15
    visit.soft_high = msb != 0 and bool((level >> (msb - 1)) & 1)

    interleaver = dab.frequency_interleaver() % POINTS
    previous_re = scale_carrier(spectra[0][0], visit.carrier_shift)
    previous_im = scale_carrier(spectra[0][1], visit.carrier_shift)
    error_sum = 0
    amplitude_sum = 0
    soft = []
    for spectrum in spectra[1:]:
        current_re = scale_carrier(spectrum[0], visit.carrier_shift)
        current_im = scale_carrier(spectrum[1], visit.carrier_shift)
        p_re = current_re * previous_re + current_im * previous_im
        p_im = current_im * previous_re - current_re * previous_im
        re_abs = np.abs(p_re[ACTIVE])
        im_abs = np.abs(p_im[ACTIVE])
        error_sum += int(np.sum(np.abs(re_abs - im_abs)))
        amplitude_sum += int(np.sum(re_abs + im_abs))
        soft += [soft_bit(p_re[interleaver], visit.soft_high), soft_bit(p_im[interleaver], visit.soft_high)]
        previous_re, previous_im = current_re, current_im
    visit.error_sum = error_sum
    visit.amplitude_sum = amplitude_sum
    visit.quality = fraction(error_sum, amplitude_sum)
    visit.soft = np.concatenate(soft)


def play(i, q, start, length, parity, before=None):
    # what capture takes: the file looped from `start`, with `parity` samples before it
    # that fall on the first of a decimator pair. `before` is (i, q) of what the tuner
    # played until then, zeros by default.
    index = (start + np.arange(length)) % i.size
    lead_i = np.zeros(parity, dtype=np.int64)
    lead_q = np.zeros(parity, dtype=np.int64)
    if before is not None:
        lead_i = np.concatenate([before[0], lead_i])
        lead_q = np.concatenate([before[1], lead_q])
    return np.concatenate([lead_i, i[index]]), np.concatenate([lead_q, q[index]])


# The NCO takes its new word some 390 samples after the PRS (the acquisition's passes),
# at a sample that only a cycle-true model knows. The decode frame is exact when the
# table index cannot change over it for any load within 200 samples of that guess.
LOAD_DELAY = DETECT_DELAY + SYMBOL + 390
LOAD_SPREAD = 200


def visit(i, q, start, parity, phase=0, cordic_start=0, frames=3, before=None):
    # one visit from the given NCO phase: acquisition on the first null, decode on the next
    length = frames * i.size + 4096
    play_i, play_q = play(i, q, start, length, parity, before)
    filtered_re, filtered_im, power = front(play_i, play_q)
    first = 0 if before is None else (before[0].size + parity) // 2
    re, im = rotate(filtered_re, filtered_im, np.full(filtered_re.size, phase))
    result = Visit(overflows=Overflows())
    result.flags = null_flags(power)
    result.flags = [flag for flag in result.flags if flag > first + 16]
    result.exact = False
    if len(result.flags) < 2:
        return result
    acquire(re, im, result.flags[0], result, cordic_start)
    if not result.prs_found:
        return result
    samples = np.arange(filtered_re.size)
    word = int(wrap(result.nco_word, 24))
    tops = set()
    for load in (result.flags[0] + LOAD_DELAY + np.arange(-LOAD_SPREAD, LOAD_SPREAD + 1, 50)):
        window = samples[result.flags[1]:result.flags[1] + 5 * SYMBOL]
        tops |= set((((phase + (window - load) * word) & 0xFFFFFF) >> 15).tolist())
    result.exact = len(tops) == 1
    load = result.flags[0] + LOAD_DELAY
    phases = (phase + np.maximum(samples - load, 0) * word) & 0xFFFFFF
    re, im = rotate(filtered_re, filtered_im, phases)
    decode(re, im, result.flags[1], result)
    return result


def bench_start(length, start):
    # the bench's tuner plays each case from 2,048 samples before its null
    return (length - 2 * (start // 2) - 2048) % length


# Decoder with the block's branch metrics: a coded bit costs its soft magnitude when
# the hypothesis disagrees with its sign, x3 is never sent, and the pattern of a
# branch is {x2, x1, x0}. `flip` (pattern, first butterfly, last butterfly) inverts
# the low bit of that pattern's metric in those butterflies.
BRANCH_PATTERN = (dab.BRANCH_BITS[:, 0].astype(np.int64) | dab.BRANCH_BITS[:, 1].astype(np.int64) << 1
                  | dab.BRANCH_BITS[:, 2].astype(np.int64) << 2)


def cost_viterbi(soft, flip=None):
    steps = soft.size // 4
    soft = np.asarray(soft, dtype=np.int64).reshape(steps, 4)[:, :3]
    cost_one = np.where(soft >= 0, np.abs(soft), 0)
    cost_zero = np.where(soft < 0, np.abs(soft), 0)
    pattern_bits = (np.arange(8)[:, None] >> np.arange(3)) & 1
    metric = cost_one @ pattern_bits.T + cost_zero @ (1 - pattern_bits).T
    next_states = np.arange(64)
    registers = np.stack([next_states << 1, (next_states << 1) | 1])
    previous = registers & 63
    branch = metric[:, BRANCH_PATTERN]
    if flip is not None:
        pattern, first, last = flip
        butterfly = (np.arange(128) >> 1) % 32
        branch[:, (BRANCH_PATTERN == pattern) & (butterfly >= first) & (butterfly <= last)] ^= 1
    path = np.full(64, 1 << 20, dtype=np.int64)
    path[0] = 0
    decisions = np.zeros((steps, 64), dtype=np.uint8)
    for step in range(steps):
        candidates = path[previous] + branch[step][registers]
        choice = candidates[1] < candidates[0]
        decisions[step] = choice
        path = np.where(choice, candidates[1], candidates[0])
    state = 0
    bits = np.zeros(steps, dtype=np.uint8)
    for step in range(steps - 1, -1, -1):
        bits[step] = state >> 5
        state = ((state << 1) | int(decisions[step, state])) & 63
    return bits[:dab.BLOCK_BITS]


def fic_fibs(soft, decoder=dab.viterbi):
    dispersal = dab.prbs(dab.BLOCK_BITS)
    fibs = []
    for block in soft.reshape(dab.BLOCKS_PER_FRAME, dab.PUNCTURED_BITS):
        mother = np.zeros(dab.CODED_BITS, dtype=np.int64)
        mother[dab.PUNCTURE] = block
        data = dab.bits_to_bytes(decoder(mother) ^ dispersal)
        fibs += [data[dab.FIB_BYTES * n:dab.FIB_BYTES * (n + 1)] for n in range(dab.FIBS_PER_BLOCK)]
    return fibs
