# DAB transmission mode I and a test transmitter, after "Radio Broadcasting Systems; Digital
# Audio Broadcasting (DAB) to mobile, portable and fixed receivers", the DAB standard below

import numpy as np

# mode I timing, in elementary periods T = 1/2.048 MHz
ELEMENTARY_RATE = 2_048_000
FFT_SIZE = 2048
GUARD = 504
SYMBOL = FFT_SIZE + GUARD
NULL = 2656
CARRIERS = 1536
CARRIER_SPACING = ELEMENTARY_RATE / FFT_SIZE
TUNER_RATE = 2 * ELEMENTARY_RATE

# FIC, mode I
FIB_BYTES = 32
FIB_DATA_BYTES = 30
FIBS_PER_BLOCK = 3
BLOCKS_PER_FRAME = 4
FIBS_PER_FRAME = FIBS_PER_BLOCK * BLOCKS_PER_FRAME
BLOCK_BITS = FIBS_PER_BLOCK * FIB_BYTES * 8
TAIL_BITS = 6
CODED_BITS = 4 * (BLOCK_BITS + TAIL_BITS)
FIC_SYMBOLS = 3
BITS_PER_SYMBOL = 2 * CARRIERS

# shortened test frame: null, PRS, FIC and three MSC symbols
TEST_MSC_SYMBOLS = 3
TEST_SYMBOLS = 1 + FIC_SYMBOLS + TEST_MSC_SYMBOLS
TEST_FRAME = NULL + TEST_SYMBOLS * SYMBOL

# PRS groups of 32 carriers (k', i, n), DAB standard section 14.3.2
PRS_GROUPS = [
    (-768, 0, 1), (-736, 1, 2), (-704, 2, 0), (-672, 3, 1),
    (-640, 0, 3), (-608, 1, 2), (-576, 2, 2), (-544, 3, 3),
    (-512, 0, 2), (-480, 1, 1), (-448, 2, 2), (-416, 3, 3),
    (-384, 0, 1), (-352, 1, 2), (-320, 2, 3), (-288, 3, 3),
    (-256, 0, 2), (-224, 1, 2), (-192, 2, 2), (-160, 3, 1),
    (-128, 0, 1), (-96, 1, 3), (-64, 2, 1), (-32, 3, 2),
    (1, 0, 3), (33, 3, 1), (65, 2, 1), (97, 1, 1),
    (129, 0, 2), (161, 3, 2), (193, 2, 1), (225, 1, 0),
    (257, 0, 2), (289, 3, 2), (321, 2, 3), (353, 1, 3),
    (385, 0, 0), (417, 3, 2), (449, 2, 1), (481, 1, 3),
    (513, 0, 3), (545, 3, 3), (577, 2, 3), (609, 1, 0),
    (641, 0, 3), (673, 3, 0), (705, 2, 1), (737, 1, 1),
]

PRS_H = [
    [0, 2, 0, 0, 0, 0, 1, 1, 2, 0, 0, 0, 2, 2, 1, 1] * 2,
    [0, 3, 2, 3, 0, 1, 3, 0, 2, 1, 2, 3, 2, 3, 3, 0] * 2,
    [0, 0, 0, 2, 0, 2, 1, 3, 2, 2, 0, 2, 2, 0, 1, 3] * 2,
    [0, 1, 2, 1, 0, 3, 3, 2, 2, 3, 2, 1, 2, 1, 3, 2] * 2,
]

# convolutional code, section 11.1, with a(i) in bit 6 of the register
GENERATORS = (0o133, 0o171, 0o145, 0o133)

# FIC puncturing, sections 11.2 and 11.3
PI_16 = np.array([int(digit) for digit in "1110" * 8], dtype=np.uint8)
PI_15 = np.array([int(digit) for digit in "1110" * 7 + "1100"], dtype=np.uint8)
PI_TAIL = np.array([int(digit) for digit in "1100" * 6], dtype=np.uint8)

END_MARKER = 0xFF


def active_carriers():
    return np.r_[-CARRIERS // 2:0, 1:CARRIERS // 2 + 1]


def prs_phase_index():
    # phase index (h + n) mod 4 per active carrier, in active_carriers() order
    index = []
    for k in active_carriers():
        start, table, offset = [group for group in PRS_GROUPS if group[0] <= k][-1]
        index.append((PRS_H[table][k - start] + offset) % 4)
    return np.array(index, dtype=np.int64)


def prs_spectrum():
    spectrum = np.zeros(FFT_SIZE, dtype=complex)
    spectrum[active_carriers() % FFT_SIZE] = 1j ** prs_phase_index()
    return spectrum


def frequency_interleaver():
    # carrier k for QPSK symbol d, section 14.6
    permutation = [0]
    for _ in range(FFT_SIZE - 1):
        permutation.append((13 * permutation[-1] + 511) % FFT_SIZE)
    kept = [p - FFT_SIZE // 2 for p in permutation
            if 256 <= p <= 1792 and p != FFT_SIZE // 2]
    return np.array(kept, dtype=np.int64)


def prbs(length):
    # energy dispersal sequence x^9 + x^5 + 1, preset to all ones
    register = [1] * 9
    out = np.zeros(length, dtype=np.uint8)
    for i in range(length):
        bit = register[8] ^ register[4]
        register = [bit] + register[:8]
        out[i] = bit
    return out


def crc16(data):
    # x^16 + x^12 + x^5 + 1, preset to ones, ones' complement sent
    register = 0xFFFF
    for byte in data:
        for shift in range(7, -1, -1):
            feedback = ((register >> 15) ^ (byte >> shift)) & 1
            register = (register << 1) & 0xFFFF
            if feedback:
                register ^= 0x1021
    return register ^ 0xFFFF


def fib_crc_ok(fib):
    fib = bytes(fib)
    return crc16(fib[:FIB_DATA_BYTES]) == (fib[30] << 8 | fib[31])


def bytes_to_bits(data):
    return np.unpackbits(np.frombuffer(bytes(data), dtype=np.uint8))


def bits_to_bytes(bits):
    return np.packbits(np.asarray(bits, dtype=np.uint8)).tobytes()


def parity(value):
    return bin(value).count("1") & 1


BRANCH_BITS = np.array([[parity(register & generator) for generator in GENERATORS]
                        for register in range(128)], dtype=np.uint8)


def conv_encode(bits):
    register = 0
    coded = []
    for bit in list(bits) + [0] * TAIL_BITS:
        register = (int(bit) << 6) | (register >> 1)
        coded.extend(BRANCH_BITS[register])
    return np.array(coded, dtype=np.uint8)


def puncture_mask():
    mask = np.concatenate([np.tile(PI_16, 4)] * 21 + [np.tile(PI_15, 4)] * 3 + [PI_TAIL])
    assert mask.size == CODED_BITS
    return mask.astype(bool)


PUNCTURE = puncture_mask()
PUNCTURED_BITS = int(PUNCTURE.sum())


def viterbi(soft, length=BLOCK_BITS, counters=None):
    # soft value > 0 means bit 0, 0 means erased; trellis starts and ends in state 0
    steps = length + TAIL_BITS
    soft = np.asarray(soft, dtype=np.int64).reshape(steps, 4)
    signs = 1 - 2 * BRANCH_BITS.astype(np.int64)
    next_states = np.arange(64)
    registers = np.stack([next_states << 1, (next_states << 1) | 1])
    previous = registers & 63
    metric = np.full(64, -(1 << 40), dtype=np.int64)
    metric[0] = 0
    decisions = np.zeros((steps, 64), dtype=np.uint8)
    for step in range(steps):
        branch = signs @ soft[step]
        candidates = metric[previous] + branch[registers]
        choice = candidates[1] > candidates[0]
        decisions[step] = choice
        metric = np.where(choice, candidates[1], candidates[0])

    # traceback from state 0
    state = 0
    bits = np.zeros(steps, dtype=np.uint8)
    for step in range(steps - 1, -1, -1):
        bits[step] = state >> 5
        state = ((state << 1) | int(decisions[step, state])) & 63
    if counters is not None:
        counters["viterbi_steps"] = counters.get("viterbi_steps", 0) + steps
        counters["viterbi_acs"] = counters.get("viterbi_acs", 0) + 64 * steps
    return bits[:length]


# FIG building, DAB standard sections 5.2, 6 and 8

def fig(fig_type, data):
    assert len(data) <= 29
    return bytes([fig_type << 5 | len(data)]) + bytes(data)


def fig0(extension, body, cn=0, oe=0, pd=0):
    return fig(0, bytes([cn << 7 | oe << 6 | pd << 5 | extension]) + bytes(body))


def fig0_0(eid, cif_count, change=0, alarm=0):
    high, low = divmod(cif_count, 250)
    body = [eid >> 8, eid & 0xFF, change << 6 | alarm << 5 | high, low]
    return fig0(0, body)


def fig0_1(subchannels):
    # long form, EEP-A: (SubChId, start address, protection level code, size in CU)
    body = []
    for subchannel, start, level, size in subchannels:
        body += [subchannel << 2 | start >> 8, start & 0xFF,
                 0x80 | level << 2 | size >> 8, size & 0xFF]
    return fig0(1, body)


def fig0_2(services):
    # one DAB+ audio component each: (SId, SubChId)
    body = []
    for sid, subchannel in services:
        body += [sid >> 8, sid & 0xFF, 1, 63, subchannel << 2 | 2]
    return fig0(2, body)


def fig1_label(extension, identifier, label):
    text = label.encode("ascii")[:16].ljust(16, b" ")
    return fig(1, bytes([extension, identifier >> 8, identifier & 0xFF]) + text + b"\xff\x00")


def fib(figs):
    data = b"".join(figs)
    assert len(data) <= FIB_DATA_BYTES
    if len(data) < FIB_DATA_BYTES:
        data += bytes([END_MARKER])
    data = data.ljust(FIB_DATA_BYTES, b"\x00")
    crc = crc16(data)
    return data + bytes([crc >> 8, crc & 0xFF])


def parse_figs(fib_bytes):
    figs = []
    position = 0
    while position < FIB_DATA_BYTES and fib_bytes[position] != END_MARKER:
        header = fib_bytes[position]
        length = header & 31
        data = bytes(fib_bytes[position + 1:position + 1 + length])
        figs.append((header >> 5, data))
        position += 1 + length
    return figs


def ensemble_id(fib_bytes):
    for fig_type, data in parse_figs(fib_bytes):
        if fig_type == 0 and len(data) >= 5 and data[0] & 0x5F == 0:
            return data[1] << 8 | data[2]
    return None


def frame_fibs(eid, cif_count, label, services):
    # six services on six subchannels of 72 CU (96 kbit/s, EEP 3-A)
    assert len(services) == 6
    subchannels = [(i, 72 * i, 2, 72) for i in range(6)]
    pairs = [(sid, i) for i, (sid, _) in enumerate(services)]
    figs = [
        [fig0_0(eid, cif_count), fig0_1(subchannels[:4])],
        [fig1_label(0, eid, label)],
        [fig0_2(pairs[:4])],
        [fig0_1(subchannels[4:]), fig0_2(pairs[4:])],
    ]
    figs += [[fig1_label(1, sid, name)] for sid, name in services]
    figs += [[fig0_1(subchannels[:3])], [fig0_1(subchannels[3:])]]
    return [fib(group) for group in figs]


# transmitter

def fic_bits(fibs):
    assert len(fibs) == FIBS_PER_FRAME
    dispersal = prbs(BLOCK_BITS)
    out = []
    for block in range(BLOCKS_PER_FRAME):
        data = bytes_to_bits(b"".join(fibs[FIBS_PER_BLOCK * block:FIBS_PER_BLOCK * (block + 1)]))
        coded = conv_encode(data ^ dispersal)
        out.append(coded[PUNCTURE])
    return np.concatenate(out)


def qpsk(bits):
    bits = np.asarray(bits, dtype=np.int64)
    return ((1 - 2 * bits[:CARRIERS]) + 1j * (1 - 2 * bits[CARRIERS:])) / np.sqrt(2)


def ofdm_symbol(spectrum):
    useful = np.fft.ifft(spectrum) * np.sqrt(FFT_SIZE)
    return np.concatenate([useful[-GUARD:], useful])


def moved_prs(split, gains=()):
    # PRS whose phase pattern moves up by one carrier from carrier `split` on; a gain
    # (carrier, factor, degrees) scales and turns one carrier
    carriers = active_carriers()
    pattern = dict(zip(carriers.tolist(), prs_phase_index().tolist()))
    spectrum = np.zeros(FFT_SIZE, dtype=complex)
    for carrier in carriers.tolist():
        source = carrier - 1 if carrier >= split and carrier - 1 in pattern else carrier
        spectrum[carrier % FFT_SIZE] = 1j ** pattern[source]
    for carrier, factor, degrees in gains:
        spectrum[carrier % FFT_SIZE] *= factor * np.exp(1j * np.radians(degrees))
    return spectrum


def frame_spectra(fibs, rng, random_prs=False, boost=(), prs=None):
    # one spectrum per symbol, PRS first; bins hold z(l, k) at k mod 2048. A boost
    # (carrier, gain) raises one carrier in every symbol, and `prs` replaces the PRS.
    interleaver = frequency_interleaver() % FFT_SIZE
    active = active_carriers() % FFT_SIZE
    spectrum = prs_spectrum() if prs is None else prs.copy()
    if random_prs:
        spectrum[active] = 1j ** rng.integers(0, 4, CARRIERS)
    if boost:
        spectrum[boost[0] % FFT_SIZE] *= boost[1]
    spectra = [spectrum.copy()]
    bits = fic_bits(fibs).reshape(FIC_SYMBOLS, BITS_PER_SYMBOL) if fibs is not None else None
    for symbol in range(FIC_SYMBOLS + TEST_MSC_SYMBOLS):
        if bits is not None and symbol < FIC_SYMBOLS:
            payload = bits[symbol]
        else:
            payload = rng.integers(0, 2, BITS_PER_SYMBOL)
        spectrum = spectrum.copy()
        spectrum[interleaver] *= qpsk(payload)
        spectra.append(spectrum)
    return spectra


def test_frame(fibs, rng, random_prs=False, boost=(), prs=None):
    # one shortened frame at 2.048 Msps, starting with the null symbol
    symbols = [ofdm_symbol(s) for s in frame_spectra(fibs, rng, random_prs, boost, prs)]
    return np.concatenate([np.zeros(NULL, dtype=complex)] + symbols)


def halfband(taps, beta):
    # windowed-sinc half-band, unity gain at DC
    n = np.arange(taps) - (taps - 1) // 2
    coefficients = 0.5 * np.sinc(n / 2) * np.kaiser(taps, beta)
    return coefficients / coefficients.sum()


def interpolate_periodic(frame, taps=63, beta=8.0):
    # zero-stuff and filter circularly, so the frame still repeats seamlessly
    stuffed = np.zeros(2 * frame.size, dtype=complex)
    stuffed[::2] = frame
    kernel = np.zeros(stuffed.size)
    coefficients = 2 * halfband(taps, beta)
    centre = (taps - 1) // 2
    kernel[np.arange(taps) - centre] = coefficients
    return np.fft.ifft(np.fft.fft(stuffed) * np.fft.fft(kernel))


def symbol_mask(symbols, start):
    # samples at 4.096 Msps of the given symbols (0 the null, 1 the PRS) in a file from `start`
    position = np.arange(2 * TEST_FRAME)
    symbol = np.where(position < 2 * NULL, 0, 1 + (position - 2 * NULL) // (2 * SYMBOL))
    return np.roll(np.isin(symbol, symbols), -start)


def tuner_samples(frame, start, offset_hz, snr_db, rng, full_scale=2048, rms_fraction=1 / 8,
                  noise_symbols=()):
    # the frame at 4.096 Msps from `start` on, with carrier offset, noise, 12-bit rounding;
    # noise_symbols limits the noise to those symbols
    signal = np.roll(interpolate_periodic(frame), -start) if frame is not None else None
    length = 2 * TEST_FRAME
    target = full_scale * rms_fraction
    if signal is not None:
        active = np.roll(np.arange(length) >= 2 * NULL, -start)
        signal *= target / np.sqrt(np.mean(np.abs(signal[active]) ** 2))
        signal *= np.exp(2j * np.pi * offset_hz * np.arange(length) / TUNER_RATE)
        noise_power = target ** 2 / 10 ** (snr_db / 10) * TUNER_RATE / (CARRIERS * CARRIER_SPACING)
    else:
        signal = np.zeros(length, dtype=complex)
        noise_power = target ** 2
    noise = rng.normal(size=(2, length)) * np.sqrt(noise_power / 2)
    if noise_symbols:
        noise *= symbol_mask(noise_symbols, start)
    samples = signal + noise[0] + 1j * noise[1]
    i = np.clip(np.round(samples.real), -full_scale, full_scale - 1).astype(np.int64)
    q = np.clip(np.round(samples.imag), -full_scale, full_scale - 1).astype(np.int64)
    return i, q
