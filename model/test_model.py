# Self-check of the DAB model: python3 model/test_model.py

import sys
import traceback
from pathlib import Path

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import dab, fixed, gen_cases
from model import receiver as rx


def test_constants():
    assert "".join(map(str, dab.prbs(16))) == "0000011110111110"
    assert dab.PUNCTURED_BITS == 2304
    assert dab.FIC_SYMBOLS * dab.BITS_PER_SYMBOL == dab.BLOCKS_PER_FRAME * dab.PUNCTURED_BITS
    assert sorted(dab.frequency_interleaver()) == list(dab.active_carriers())
    assert dab.frequency_interleaver()[0] == -513
    prs = dab.prs_spectrum()
    assert np.allclose(np.abs(prs[dab.active_carriers() % dab.FFT_SIZE]), 1)
    assert np.count_nonzero(prs) == dab.CARRIERS
    assert 2 * dab.TEST_FRAME == 41040

    # CRC-16/GENIBUS check value
    assert dab.crc16(b"123456789") == 0xD64E


def test_crc_catches_flip():
    fibs = dab.frame_fibs(0xE1C2, 1000, "Updraft Test A", gen_cases.services(gen_cases.CASES[0]))
    assert all(dab.fib_crc_ok(fib) for fib in fibs)
    assert dab.ensemble_id(fibs[0]) == 0xE1C2
    assert all(dab.ensemble_id(fib) is None for fib in fibs[1:])
    for position in (0, 77, 239, 250):
        bad = bytearray(fibs[0])
        bad[position // 8] ^= 0x80 >> (position % 8)
        assert not dab.fib_crc_ok(bad), f"flipped bit {position} passed the CRC"


def test_viterbi_soft_errors():
    rng = np.random.default_rng(7)
    data = rng.integers(0, 2, dab.BLOCK_BITS).astype(np.uint8)
    sent = dab.conv_encode(data)[dab.PUNCTURE]
    soft = 5 * (1 - 2 * sent.astype(np.int64))

    # 1 % of the soft bits inverted and a few more erased must still decode
    received = soft.copy()
    received[rng.choice(soft.size, 23, replace=False)] *= -1
    received[rng.choice(soft.size, 40, replace=False)] = 0
    mother = np.zeros(dab.CODED_BITS, dtype=np.int64)
    mother[dab.PUNCTURE] = received
    assert np.array_equal(dab.viterbi(mother), data)

    # a third of the bits inverted must not
    garbled = soft.copy()
    garbled[rng.choice(soft.size, soft.size // 3, replace=False)] *= -1
    mother[dab.PUNCTURE] = garbled
    assert not np.array_equal(dab.viterbi(mother), data)


def test_fixed_chain():
    rng = np.random.default_rng(11)
    re = np.round(rng.normal(scale=2048, size=2048)).astype(np.int64)
    im = np.round(rng.normal(scale=2048, size=2048)).astype(np.int64)
    reference = np.fft.fft(re + 1j * im) / 32
    out_re, out_im = fixed.bins(*fixed.transform(re, im, 5))
    error = out_re + 1j * out_im - reference
    assert np.sqrt(np.mean(np.abs(error) ** 2)) < 8, "FFT with five halvings"
    back_re, _ = fixed.transform(out_re, out_im, 11, inverse=True)
    order = fixed.bit_reverse(np.arange(2048))
    assert np.max(np.abs(back_re[order] - re / 32)) <= 2, "IFFT halving in every pass"

    # guard angle, 2^-16 turn
    for angle in rng.uniform(-np.pi, np.pi, 20):
        x, y = int(3e8 * np.cos(angle)), int(3e8 * np.sin(angle))
        error = (fixed.cordic(x, y) - angle / (2 * np.pi) * 65536 + 32768) % 65536 - 32768
        assert abs(error) <= 4, f"angle {angle:.3f}: {error:.1f}"

    # half-band gain 4,088 / 512 at DC
    re, _, _ = fixed.front(np.full(64, 100), np.zeros(64, dtype=np.int64))
    assert re[-1] == 798


def test_fic_threshold():
    # fic_noise decodes with the block's metrics, and loses a FIB with one metric bit off
    case = next(case for case in gen_cases.CASES if case.name == "fic_noise")
    folder = gen_cases.CASES_DIR / case.name
    i, q = rx.read_samples(folder / "samples.hex")
    fibs = rx.read_expect(folder / "expect.hex")["fibs"]
    start = fixed.bench_start(i.size, case.start)
    for phase in (0, 1):
        soft = fixed.visit(i, q, start, phase, before=gen_cases.history(case)).soft
        clean = fixed.fic_fibs(soft, fixed.cost_viterbi)
        flipped = fixed.fic_fibs(soft, lambda block: fixed.cost_viterbi(block, flip=(1, 0, 15)))
        assert clean == fibs, f"phase {phase}: {sum(a == b for a, b in zip(clean, fibs))} FIBs"
        assert flipped != fibs, f"phase {phase}: all FIBs decoded with the metric bit off"


def test_search_tie():
    # search_tie keeps shift 0, and loses it when an odd carrier's overflow reads 125
    case = next(case for case in gen_cases.CASES if case.name == "search_tie")
    folder = gen_cases.CASES_DIR / case.name
    i, q = rx.read_samples(folder / "samples.hex")
    start = fixed.bench_start(i.size, case.start)
    for phase in (0, 1):
        visit = fixed.visit(i, q, start, phase, frames=2)
        shift, scores = fixed.integer_search(*visit.search_bins)
        changed, changed_scores = fixed.integer_search(*visit.search_bins, odd_ceiling=125)
        assert shift == 0, f"phase {phase}: shift {shift}, scores {scores}"
        assert changed != 0, f"phase {phase}: shift 0 also with 125, scores {changed_scores}"


def test_cases_decode():
    for case in gen_cases.CASES:
        folder = gen_cases.CASES_DIR / case.name
        assert (folder / "samples.hex").is_file(), f"{folder} is missing, run model/gen_cases.py"
        expect = rx.read_expect(folder / "expect.hex")
        result = rx.visit(*rx.read_samples(folder / "samples.hex"))
        assert result.status == expect["status"], f"{case.name}: status {result.status}"
        if expect["status"] != rx.STATUS_OK:
            continue
        assert result.eid == expect["eid"], f"{case.name}: EId 0x{result.eid:04X}"
        assert all(result.crc_ok), f"{case.name}: {sum(result.crc_ok)} good FIBs"
        assert result.fibs == expect["fibs"], f"{case.name}: FIB contents differ"
        assert abs(result.offset_hz - expect["offset_hz"]) < 25, f"{case.name}: offset {result.offset_hz:.1f} Hz"


def test_cases_reproducible():
    for case in gen_cases.CASES:
        folder = gen_cases.CASES_DIR / case.name
        for name, text in gen_cases.render(case).items():
            assert (folder / name).read_text() == text, f"{case.name}/{name} differs from the generator"
    assert (gen_cases.CASES_DIR / "README.rst").read_text() == gen_cases.readme()


TESTS = [test_constants, test_crc_catches_flip, test_viterbi_soft_errors, test_fixed_chain,
         test_fic_threshold, test_search_tie, test_cases_decode, test_cases_reproducible]


def main():
    passed = failed = 0
    for test in TESTS:
        try:
            test()
            passed += 1
            print(f"PASS {test.__name__}")
        except Exception:
            failed += 1
            print(f"FAIL {test.__name__}")
            traceback.print_exc(limit=1, file=sys.stdout)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
