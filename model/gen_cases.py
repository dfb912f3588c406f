# Writes the bench's test cases to tests/cases/<case>/

import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import dab, fixed
from model.receiver import STATUS_NO_DAB, STATUS_NO_SIGNAL, STATUS_OK

ROOT = Path(__file__).resolve().parent.parent
CASES_DIR = ROOT / "tests" / "cases"


@dataclass
class Case:
    name: str
    kind: str
    offset_hz: float
    snr_db: float
    start: int
    seed: int
    eid: int = 0
    cif_count: int = 0
    label: str = ""
    summary: str = ""
    paths: tuple = ()
    boost: tuple = ()
    noise_symbols: tuple = ()
    after: str = ""
    split: int = None
    gains: tuple = ()


CASES = [
    Case("workload", "dab", 2274, 20, 1000, 101, 0xE1C2, 1000, "Updraft Test A",
         "Typical scan target. The file starts 1,000 samples into the null, so the "
         "first whole null comes one frame later."),
    Case("offset_neg455", "dab", -455, 20, 2656, 102, 0xD3A4, 2504, "Updraft Test B",
         "Small negative offset, well inside one carrier spacing."),
    Case("offset_plus2", "dab", 2000, 20, 4000, 103, 0xC5B6, 4748, "Updraft Test C",
         "Offset of exactly two carriers, no fractional part."),
    Case("offset_near_half", "dab", 2490, 12, 1800, 104, 0xB7D8, 3332, "Updraft Test D",
         "Fractional offset close to half a carrier at low SNR. Without derotation of "
         "the PRS the integer search scores of shifts 2 and 3 differ by only about 7 %, "
         "with it by a factor of about 18."),
    Case("two_paths", "dab", -1380, 20, 2200, 107, 0xA9E4, 5164, "Updraft Test E",
         "Two paths 64 samples (31 us) apart, the later one 2 dB stronger. The null ends "
         "with the first path and the impulse response peaks at the second, so the symbol "
         "window moves by about the path spacing, much further than in the other cases.",
         paths=((0, 0.8), (64, 1.0))),
    Case("strong_carrier", "dab", 0, float("inf"), 2000, 111, 0x9F10, 1200, "Updraft Test F",
         "No noise and no offset, so the NCO stays at phase 0 and the link quality is exact. "
         "Carrier -550 is 24 dB above the others, and its bin saturates the last FFT pass "
         "in the difference output of butterfly 0.",
         boost=(-550, 16)),
    Case("fic_noise", "dab", -0.03, 3.8, 3000, 171, 0x8E2C, 1400, "Updraft Test G",
         "Noise on the three FIC symbols only, with a clean null and PRS, at the decoder's "
         "threshold. With the block's branch metrics the model decodes all 12 FIBs, and with "
         "the low bit of pattern 1's metric inverted in butterflies 0 to 15 it loses one. "
         "Played after strong_carrier, whose samples set the null detector's history. Its "
         "fractional offset comes out at -3/65,536 carrier, two units above the step where "
         "the NCO word rounds to -1.",
         noise_symbols=(2, 3, 4), after="strong_carrier"),
    Case("search_tie", "dab", 0, float("inf"), 2400, 181, 0x7A3C, 1600, "Updraft Test H",
         "No noise and no offset. From carrier 8 up the PRS phase pattern sits one carrier "
         "higher, so the integer search scores shifts 0 and 1 within two of each other. Carriers "
         "-51, -35, -27 and -11 are raised about nine times, so that both parts of their bins "
         "overflow the narrow search operand, and the product of the carrier after each lies "
         "within half a degree of a quadrant boundary. Read as 125 instead of 127, the "
         "imaginary overflow turns those products across, and the search picks shift 1. "
         "Played first after a core reset.",
         split=8,
         gains=((-52, 1.0, -22.5), (-51, 8.954, -67.06), (-50, 1.0, -22.05),
                (-36, 1.0, -22.5), (-35, 8.956, -63.12), (-34, 1.0, -17.93),
                (-28, 1.0, 22.5), (-27, 8.96, 33.51), (-26, 1.0, -10.96),
                (-12, 1.0, 22.5), (-11, 8.962, 39.55), (-10, 1.0, -4.87))),
    Case("noise_only", "noise", 0, 0, 0, 105,
         summary="Complex Gaussian noise at the level of the DAB cases, no signal. "
                 "No null is found, so the visit must time out."),
    Case("no_dab", "random", 730, 20, 2656, 106,
         summary="DAB-like frame with a null and guard intervals, but random QPSK "
                 "carriers in place of the PRS. A null is found, the impulse response "
                 "has no peak."),
]


def services(case):
    country = case.eid & 0xF000
    names = ["News", "Pop", "Classic", "Jazz", "Sport", "Traffic"]
    return [(country | (case.eid & 0x0FF0) | n, f"{case.label[-1]} {name}") for n, name in enumerate(names, 1)]


def build(case):
    rng = np.random.default_rng(case.seed)
    fibs = None
    frame = None
    if case.kind == "dab":
        fibs = dab.frame_fibs(case.eid, case.cif_count, case.label, services(case))
        prs = None if case.split is None else dab.moved_prs(case.split, case.gains)
        frame = dab.test_frame(fibs, rng, boost=case.boost, prs=prs)
        if case.paths:
            frame = sum(gain * np.roll(frame, delay) for delay, gain in case.paths)
    elif case.kind == "random":
        frame = dab.test_frame(None, rng, random_prs=True)
    i, q = dab.tuner_samples(frame, case.start, case.offset_hz, case.snr_db, rng,
                             noise_symbols=case.noise_symbols)
    return i, q, fibs


# Words 101 to 105: the QUALITY fields of a visit that starts with the NCO at phase 0,
# for either decimator phase of the first file sample. The detector starts from zero
# input, or from the samples of the case named in `after`.
def history(case):
    if not case.after:
        return None
    previous = next(other for other in CASES if other.name == case.after)
    i, q, _ = build(previous)
    index = (777 + np.arange(60000)) % i.size
    return i[index], q[index]


def exact_words(case, i, q):
    if case.kind != "dab":
        return [0] * 5
    start = fixed.bench_start(i.size, case.start)
    visits = [fixed.visit(i, q, start, parity, before=history(case)) for parity in (0, 1)]
    flags = 1 if all(visit.soft is not None for visit in visits) else 0
    if flags and all(visit.exact for visit in visits):
        flags |= 2
    return [flags] + [visit.offset & 0xFFFF for visit in visits] + [visit.quality for visit in visits]


def expect_words(case, fibs, i, q):
    status = {"dab": STATUS_OK, "noise": STATUS_NO_SIGNAL, "random": STATUS_NO_DAB}[case.kind]
    words = [case.eid if fibs else 0, status, len(fibs) if fibs else 0,
             round(case.offset_hz) & 0xFFFFFFFF, (case.start // 2) & 0xFFFFFFFF]
    for n in range(dab.FIBS_PER_FRAME):
        data = fibs[n] if fibs else bytes(dab.FIB_BYTES)
        words += [int.from_bytes(data[4 * w:4 * w + 4], "little") for w in range(8)]
    return words + exact_words(case, i, q)


def describe(case):
    if case.kind == "noise":
        return [f"case {case.name}: noise only, rms 1/8 of full scale",
                f"seed {case.seed}"]
    what = "DAB mode I" if case.kind == "dab" else "DAB-like, random carriers in place of the PRS"
    if case.snr_db == float("inf"):
        noise = "no noise"
    elif case.noise_symbols:
        noise = f"SNR {case.snr_db:g} dB on symbols {', '.join(map(str, case.noise_symbols))} only"
    else:
        noise = f"SNR {case.snr_db:g} dB"
    lines = [f"case {case.name}: {what}, carrier offset {case.offset_hz:+g} Hz, {noise}",
             f"file starts {case.start} samples (4.096 Msps) into the null, seed {case.seed}"]
    if case.boost:
        lines.append(f"carrier {case.boost[0]} raised by a factor {case.boost[1]:g}")
    if case.split is not None:
        lines.append(f"PRS pattern moved up one carrier from carrier {case.split}")
        lines.append("carriers scaled and turned (carrier, factor, degrees): "
                     + ", ".join(f"({carrier}, {factor:g}, {degrees:g})" for carrier, factor, degrees in case.gains))
    if case.after:
        lines.append(f"exact QUALITY words for a visit that follows one to {case.after}")
    if case.paths:
        lines.append("paths (delay in samples at 2.048 Msps, gain): "
                     + ", ".join(f"({delay}, {gain:g})" for delay, gain in case.paths))
    if case.kind == "dab":
        lines.append(f"EId 0x{case.eid:04X}, CIF count {case.cif_count}, label '{case.label}'")
    return lines


def render(case):
    i, q, fibs = build(case)
    samples = ((i & 0xFFF) << 12) | (q & 0xFFF)
    return {
        "samples.hex": "".join(f"{w:06x}\n" for w in samples),
        "expect.hex": "".join(f"{w:08x}\n" for w in expect_words(case, fibs, i, q)),
        "case.txt": "\n".join(describe(case)) + "\n",
    }


def write(case, root):
    folder = root / case.name
    folder.mkdir(parents=True, exist_ok=True)
    for name, text in render(case).items():
        (folder / name).write_text(text)


# The exact checks must be seen to fail, so these copies are off: the link quality by
# one unit, and the offset of search_tie by one carrier, the shift that the search must not pick
BAD_FOLDER = "fixed_point_bad"
BAD_CASES = {"strong_carrier": ((104, 1), (105, 1)), "fic_noise": ((104, 1), (105, 1)),
             "search_tie": ((102, 256), (103, 256))}


def write_bad(root):
    for name, changes in BAD_CASES.items():
        folder = root / BAD_FOLDER / name
        folder.mkdir(parents=True, exist_ok=True)
        words = (root / name / "expect.hex").read_text().split()
        for index, step in changes:
            words[index] = f"{int(words[index], 16) + step:08x}"
        (folder / "expect.hex").write_text("".join(word + "\n" for word in words))
        samples = folder / "samples.hex"
        if not samples.is_symlink():
            samples.unlink(missing_ok=True)
            samples.symlink_to(Path("..") / ".." / name / "samples.hex")


README = """\
Scanner test cases
==================

These files are generated by ``model/gen_cases.py``. Do not edit them by hand.
To rebuild them, run this from the top of the repository::

    python3 model/gen_cases.py

The generator uses fixed seeds, so the output is the same on every run.
``python3 model/test_model.py`` decodes every case with the reference receiver
and checks that it matches ``expect.hex``.

Signal
------

Every case holds exactly one shortened DAB transmission mode I frame, as the tuner
would deliver it. The bench plays ``samples.hex`` in a loop. A real frame has 76
symbols after the null (96 ms). To keep simulation short, each test frame holds the
null, the PRS, the three FIC symbols and three MSC symbols of random QPSK data, so
2,656 + 7 x 2,552 = 20,520 T (41,040 samples at 4.096 Msps). The block finds every
null by its power and never counts symbols between nulls, so a shortened frame is
legal input for it.

Each file starts and ends inside the null symbol, so the seam of the loop falls where
the signal power is low. The frame is made at 2.048 Msps, passed through the case's
static paths if it has more than one, interpolated by 2 with a 63-tap half-band
low-pass that keeps +-768 kHz and removes the image, and then shifted by the tuner's
carrier offset. Complex white Gaussian noise is added at the case's SNR,
measured over the occupied 1.536 MHz, on every symbol or only on those the case
names. The signal is scaled to an rms of 256 (1/8 of full scale) before rounding
and saturation to 12 bits. A case may raise one carrier in every symbol, PRS
included, so that its bin is far above the others. A case may also replace the
PRS by one whose phase pattern moves up one carrier from a given carrier, with
single carriers scaled and turned. The FIC symbols follow that PRS
differentially, so they decode as usual.

All 12 FIBs of a frame are distinct. FIB 0 carries FIG 0/0 (EId and CIF count) and
FIG 0/1, the others carry FIG 0/1, FIG 0/2, FIG 1/0 and FIG 1/1. Unused bytes are an
end marker (0xFF) followed by zero padding. The frame repeats unchanged, so every
loop of the file carries the same FIBs.

Files
-----

``samples.hex``
  One sample a line at 4.096 Msps, six hex digits ``{I[11:0], Q[11:0]}`` in two's
  complement.

``expect.hex``
  32-bit words for ``$readmemh``, one a line.

``case.txt``
  Offset, SNR, start and seed of the case.

.. list-table:: ``expect.hex``
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - EId, zero extended (0 where the status is not ok)
   * - 1
     - Status: 1 ok, 2 no signal, 3 no DAB, 4 no FIB
   * - 2
     - Number of distinct FIBs in a frame (12, or 0 without DAB)
   * - 3
     - Carrier offset applied by the tuner in Hz, signed
   * - 4
     - Position of the first file sample in the frame, in samples at 2.048 Msps
       counted from the start of the null symbol, signed. The PRS useful part
       starts 2,656 + 504 minus this value samples after the start of the file.
       This is the timing at the tuner output, without any filter delay.
   * - 5 to 100
     - The 12 FIBs in transmission order, 8 words each: 30 bytes of FIGs and the
       two CRC bytes, four bytes a word, little endian (byte 0 of the FIB in
       bits [7:0] of its first word). All zero without DAB.
   * - 101
     - Bit 0: words 102 to 105 hold the fixed-point model's ``QUALITY`` fields.
       Bit 1: the link quality is exact, because the NCO table index cannot change
       during the decode frame.
   * - 102, 103
     - Measured carrier offset in 1/256 carrier (``QUALITY[31:16]``), when the
       first file sample is the first (102) or the second (103) sample of a
       decimator pair
   * - 104, 105
     - Link quality (``QUALITY[15:0]``) for the same two cases

Words 102 to 105 hold for a visit that starts with the NCO at phase 0, as the
first visit after a core reset does. The null detector starts from zero input, or
from the steady samples of the case that ``case.txt`` names. The fixed-point model
(``model/fixed.py``) follows the block's arithmetic from the decimator to the
link-quality division, so the bench compares these words for equality.

``fixed_point_bad`` holds the three cases of the bench's ``fixed_point`` run with
the same samples. The link-quality words of ``strong_carrier`` and ``fic_noise``
are one unit off, and the offset words of ``search_tie`` one carrier (256) off.
The bench run ``+test=fixed_point +cases=tests/cases/fixed_point_bad/`` must fail
on it.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - Offset (Hz)
     - SNR (dB)
     - Start (samples into the null at 4.096 Msps)
     - EId
     - Status
     - Purpose
{rows}
"""


def readme():
    rows = []
    for case in CASES:
        status = {"dab": "1 ok", "noise": "2 no signal", "random": "3 no DAB"}[case.kind]
        eid = f"0x{case.eid:04X}" if case.kind == "dab" else "none"
        start = str(case.start) if case.kind != "noise" else "n/a"
        offset = f"{case.offset_hz:+g}" if case.kind != "noise" else "n/a"
        snr = f"{case.snr_db:g}" if case.kind != "noise" else "n/a"
        if case.snr_db == float("inf"):
            snr = "no noise"
        elif case.noise_symbols:
            snr += " (FIC only)"
        cells = [f"``{case.name}``", offset, snr, start, eid, status, case.summary]
        rows.append("   * - " + "\n     - ".join(cells))
    return README.replace("{rows}", "\n".join(rows))


def main():
    parser = argparse.ArgumentParser(description="Generate the scanner test cases")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    parser.add_argument("cases", nargs="*", help="case names, all by default")
    arguments = parser.parse_args()
    selected = [case for case in CASES if not arguments.cases or case.name in arguments.cases]
    for case in selected:
        write(case, arguments.out)
        print(f"wrote {arguments.out / case.name}")
    if all((arguments.out / name).is_dir() for name in BAD_CASES):
        write_bad(arguments.out)
        print(f"wrote {arguments.out / BAD_FOLDER}")
    (arguments.out / "README.rst").write_text(readme())


if __name__ == "__main__":
    main()
