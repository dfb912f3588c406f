# Self-check of the DAB model: python3 model/test_model.py

import sys
import traceback
from pathlib import Path

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import dab, gen_cases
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


TESTS = [test_constants, test_crc_catches_flip, test_viterbi_soft_errors,
         test_cases_decode, test_cases_reproducible]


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
