# Reference model of one scanner visit on the tuner's 12-bit samples

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import dab

STATUS_OK = 1
STATUS_NO_SIGNAL = 2
STATUS_NO_DAB = 3
STATUS_NO_FIB = 4
STATUS_NAMES = {1: "ok", 2: "no signal", 3: "no DAB", 4: "no FIB"}


@dataclass
class Settings:
    # half-band decimator
    halfband_taps: int = 31
    halfband_beta: float = 5.0
    halfband_bits: int = 16

    # null detector, in samples at 2.048 Msps
    window: int = 256
    reference_shift: int = 11
    settle: int = 4096
    enter_fraction: float = 1 / 2
    leave_fraction: float = 3 / 4

    # The leave threshold trips when the window holds about 224 signal samples, so the
    # null end is dated that far back. The PRS envelope sets this value, not the thresholds.
    edge_lag: int = 224
    null_min: int = 1536
    null_max: int = 3584
    timeout: int = 204_800

    # acquisition; a PRS gives a peak ratio near 1,400, random carriers about 9
    search: int = 4
    peak_ratio: float = 64.0
    derotate_prs: bool = True

    # Decode windows start 32 samples early, inside the guard, because the null
    # detector jitters by a few samples from one frame to the next.
    backoff: int = 32
    store_bits: int = 8
    soft_max: int = 7


@dataclass
class Result:
    status: int
    eid: int = 0
    fibs: list = field(default_factory=list)
    crc_ok: list = field(default_factory=list)
    offset_hz: float = 0.0
    fractional: float = 0.0
    integer: int = 0
    timing: int = 0
    peak_ratio: float = 0.0
    scores: list = field(default_factory=list)
    link_quality: float = 0.0
    null_ends: list = field(default_factory=list)
    counters: dict = field(default_factory=dict)


def halfband_coefficients(settings):
    coefficients = dab.halfband(settings.halfband_taps, settings.halfband_beta)
    scale = 1 << (settings.halfband_bits - 1)
    return np.round(coefficients * scale) / scale


def decimate(i, q, settings):
    # keep the odd outputs, so the 15-sample filter delay becomes exactly 7 output samples
    coefficients = halfband_coefficients(settings)
    filtered = np.convolve(i + 1j * q, coefficients)[:i.size]
    return filtered[1::2]


class NullDetector:
    # short-window power against a leaky average that is held while a null is open

    def __init__(self, settings):
        self.settings = settings

    def null_ends(self, samples):
        settings = self.settings
        power = samples.real ** 2 + samples.imag ** 2
        running = np.concatenate([[0.0], np.cumsum(power)])
        window_sum = np.zeros(power.size)
        window_sum[settings.window:] = running[settings.window + 1:] - running[1:-settings.window]
        reference = 0.0
        inside = False
        low_since = 0
        ends = []
        for n in range(power.size):
            if not inside:
                reference += (power[n] - reference) / (1 << settings.reference_shift)
            if n < settings.settle:
                continue
            level = window_sum[n]
            threshold = reference * settings.window
            if not inside and level < settings.enter_fraction * threshold:
                inside = True
                low_since = n
            elif inside and level > settings.leave_fraction * threshold:
                inside = False
                length = n - low_since
                if settings.null_min <= length <= settings.null_max:
                    ends.append(n - settings.edge_lag)
        return ends


def next_null(ends, after, timeout):
    for end in ends:
        if after < end <= after + timeout:
            return end
    return None


def block_shift(power, target_bits):
    # power-of-two scale that puts the mean carrier magnitude in [2^(b-3), 2^(b-2))
    magnitude = np.sqrt(power)
    return (target_bits - 3) - int(np.floor(np.log2(magnitude)))


def store(spectrum, shift, bits):
    limit = (1 << (bits - 1)) - 1
    scaled = spectrum * 2.0 ** shift
    real = np.clip(np.round(scaled.real), -limit - 1, limit)
    imag = np.clip(np.round(scaled.imag), -limit - 1, limit)
    return real.astype(np.int64) + 1j * imag.astype(np.int64)


def soft_bits(products, shift, limit):
    half = 1 << (shift - 1)
    real = (products.real.astype(np.int64) + half) >> shift
    imag = (products.imag.astype(np.int64) + half) >> shift
    return np.clip(real, -limit, limit), np.clip(imag, -limit, limit)


def phase_error(products):
    angle = np.angle(products)
    return np.mod(angle, np.pi / 2) - np.pi / 4


# The carrier store and soft bits are integers as in the block. FFTs, correlators and
# the NCO are floating point, so the block matches the model within rounding only.
class Receiver:

    def __init__(self, settings=None):
        self.settings = settings or Settings()
        self.prs = dab.prs_spectrum()
        self.active = dab.active_carriers() % dab.FFT_SIZE
        self.interleaver = dab.frequency_interleaver() % dab.FFT_SIZE
        self.dispersal = dab.prbs(dab.BLOCK_BITS)
        reference = self.prs[self.active]
        pairs = np.nonzero(np.diff(dab.active_carriers()) == 1)[0]
        self.pair_lower = self.active[pairs]
        self.pair_upper = self.active[pairs + 1]
        self.prs_products = reference[pairs + 1] * np.conj(reference[pairs])
        self.counters = {}

    def count(self, name, amount=1):
        self.counters[name] = self.counters.get(name, 0) + amount

    def fft(self, samples, inverse=False):
        self.count("ffts")
        self.count("butterflies", dab.FFT_SIZE // 2 * 11)
        return np.fft.ifft(samples) * dab.FFT_SIZE if inverse else np.fft.fft(samples)

    def run(self, i, q):
        settings = self.settings
        self.counters = {}
        samples = decimate(np.asarray(i, float), np.asarray(q, float), settings)
        ends = NullDetector(settings).null_ends(samples)

        # acquisition frame
        first = next_null(ends, 0, settings.timeout)
        if first is None:
            return self.finish(Result(STATUS_NO_SIGNAL, null_ends=ends), settings.timeout)
        acquisition = self.acquire(samples, first)
        acquisition.null_ends = ends
        if acquisition.status != STATUS_OK:
            return self.finish(acquisition, first + dab.SYMBOL)

        # decode frame
        second = next_null(ends, first + dab.SYMBOL, settings.timeout)
        if second is None:
            acquisition.status = STATUS_NO_SIGNAL
            return self.finish(acquisition, first + dab.SYMBOL + settings.timeout)
        return self.finish(self.decode(samples, second, acquisition), second + 4 * dab.SYMBOL)

    def finish(self, result, last_sample):
        self.counters["visit_samples"] = int(last_sample)
        result.counters = dict(self.counters)
        return result

    def acquire(self, samples, null_end):
        settings = self.settings
        start = null_end + dab.GUARD
        guard = samples[start - dab.GUARD:start]
        useful = samples[start:start + dab.FFT_SIZE]

        # fractional offset from the guard interval
        correlation = np.sum(np.conj(guard) * useful[dab.FFT_SIZE - dab.GUARD:])
        fractional = np.angle(correlation) / (2 * np.pi)
        self.count("guard_macs", dab.GUARD)

        # integer offset from differential products
        if settings.derotate_prs:
            useful = useful * np.exp(-2j * np.pi * fractional * np.arange(dab.FFT_SIZE) / dab.FFT_SIZE)
        spectrum = self.fft(useful)
        scores = []
        for shift in range(-settings.search, settings.search + 1):
            upper = spectrum[(self.pair_upper + shift) % dab.FFT_SIZE]
            lower = spectrum[(self.pair_lower + shift) % dab.FFT_SIZE]
            scores.append(abs(np.sum(upper * np.conj(lower) * np.conj(self.prs_products))))
            self.count("search_macs", 2 * self.pair_upper.size)
        integer = int(np.argmax(scores)) - settings.search

        # timing from the channel impulse response
        channel = np.zeros(dab.FFT_SIZE, dtype=complex)
        channel[self.active] = spectrum[(self.active + integer) % dab.FFT_SIZE] * np.conj(self.prs[self.active])
        response = np.abs(self.fft(channel, inverse=True)) ** 2
        peak = int(np.argmax(response))
        ratio = float(response[peak] / np.mean(response))
        early = peak if peak < dab.FFT_SIZE // 2 else peak - dab.FFT_SIZE

        result = Result(STATUS_OK if ratio >= settings.peak_ratio else STATUS_NO_DAB)
        result.fractional = float(fractional)
        result.integer = integer
        result.offset_hz = (integer + fractional) * dab.CARRIER_SPACING
        result.timing = early
        result.peak_ratio = ratio
        result.scores = [float(score) for score in scores]
        return result

    def decode(self, samples, null_end, result):
        settings = self.settings
        start = null_end + dab.GUARD + result.timing - settings.backoff
        length = (1 + dab.FIC_SYMBOLS) * dab.SYMBOL
        index = np.arange(start, start + length)
        derotated = samples[index] * np.exp(-2j * np.pi * result.offset_hz * index / dab.ELEMENTARY_RATE)

        # PRS and FIC symbols into the 8-bit carrier store
        spectra = []
        for symbol in range(1 + dab.FIC_SYMBOLS):
            useful = derotated[symbol * dab.SYMBOL:symbol * dab.SYMBOL + dab.FFT_SIZE]
            spectra.append(self.fft(useful))
        shift = block_shift(np.mean(np.abs(spectra[0][self.active]) ** 2), settings.store_bits)
        stored = [store(spectrum, shift, settings.store_bits) for spectrum in spectra]

        # differential demodulation and de-interleaving
        power = np.mean(np.abs(stored[0][self.active]) ** 2)
        soft_shift = int(np.floor(np.log2(power))) - 2
        soft = []
        errors = []
        for symbol in range(1, 1 + dab.FIC_SYMBOLS):
            products = stored[symbol] * np.conj(stored[symbol - 1])
            errors.append(phase_error(products[self.active]))
            real, imag = soft_bits(products[self.interleaver], soft_shift, settings.soft_max)
            soft += [real, imag]
        soft = np.concatenate(soft).reshape(dab.BLOCKS_PER_FRAME, dab.PUNCTURED_BITS)
        self.count("soft_bits", soft.size)
        result.link_quality = float(np.mean(np.concatenate(errors) ** 2))

        # depuncture, Viterbi, descramble, CRC
        fibs = []
        for block in soft:
            mother = np.zeros(dab.CODED_BITS, dtype=np.int64)
            mother[dab.PUNCTURE] = block
            bits = dab.viterbi(mother, counters=self.counters) ^ self.dispersal
            data = dab.bits_to_bytes(bits)
            fibs += [data[dab.FIB_BYTES * n:dab.FIB_BYTES * (n + 1)] for n in range(dab.FIBS_PER_BLOCK)]
        result.fibs = fibs
        result.crc_ok = [dab.fib_crc_ok(fib) for fib in fibs]
        self.count("fibs_checked", len(fibs))

        # ensemble ID from FIG 0/0
        result.status = STATUS_NO_FIB
        for fib, good in zip(fibs, result.crc_ok):
            eid = dab.ensemble_id(fib) if good else None
            if eid is not None:
                result.eid = eid
                result.status = STATUS_OK
                break
        return result


def read_samples(path):
    words = np.array([int(line, 16) for line in Path(path).read_text().split()], dtype=np.int64)
    i = words >> 12
    q = words & 0xFFF
    return np.where(i >= 2048, i - 4096, i), np.where(q >= 2048, q - 4096, q)


def read_expect(path):
    words = [int(line, 16) for line in Path(path).read_text().split()]
    signed = lambda word: word - (1 << 32) if word >= 1 << 31 else word
    fibs = []
    for n in range(dab.FIBS_PER_FRAME):
        chunk = words[5 + 8 * n:5 + 8 * (n + 1)]
        fibs.append(b"".join(w.to_bytes(4, "little") for w in chunk))
    return {"eid": words[0], "status": words[1], "fib_count": words[2],
            "offset_hz": signed(words[3]), "position": signed(words[4]), "fibs": fibs}


def loop(i, q, length):
    return np.resize(i, length), np.resize(q, length)


def visit(i, q, settings=None):
    # play the looped file long enough for a time-out after the acquisition frame
    settings = settings or Settings()
    length = 2 * (2 * settings.timeout + 4 * dab.TEST_FRAME)
    return Receiver(settings).run(*loop(i, q, length))


def main():
    parser = argparse.ArgumentParser(description="Run one scanner visit on a test case")
    parser.add_argument("case", nargs="+", help="folder with samples.hex")
    parser.add_argument("--no-derotation", action="store_true")
    arguments = parser.parse_args()
    for folder in arguments.case:
        settings = Settings(derotate_prs=not arguments.no_derotation)
        result = visit(*read_samples(Path(folder) / "samples.hex"), settings)
        good = sum(result.crc_ok)
        print(f"{folder}: status {result.status} ({STATUS_NAMES[result.status]}), "
              f"EId 0x{result.eid:04X}, FIBs {good}/{len(result.fibs)}, "
              f"offset {result.offset_hz:+.1f} Hz ({result.integer:+d} {result.fractional:+.3f}), "
              f"timing {result.timing:+d}, peak ratio {result.peak_ratio:.1f}, "
              f"link quality {result.link_quality:.4f} rad^2")
        for name, value in result.counters.items():
            print(f"    {name:16s} {value}")


if __name__ == "__main__":
    main()
