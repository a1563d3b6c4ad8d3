#!/usr/bin/env python3
# ===========================================================================
# make_subband_cases.py : generates the partition testbench case
# ===========================================================================

import argparse
import os
import sys
import zlib

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import acq_model as model
import make_cases

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FOLDER = os.path.join(ROOT, "tests", "cases", "subband")
GENERATOR = "model/make_subband_cases.py"

DOPPLERS = list(range(-64, 64))
FULL_WORD_DOPPLERS = [0, 1, -64]
BLOCK_GAIN = 4
CODE_GAIN = 8

# Halving stages are taken in this order, so that a setting of a few
# halvings has no two adjacent and reaches stage 8 early.
HALVING_ORDER = [0, 2, 4, 6, 8, 1, 3, 5, 7]

# Block and code of each recovery after an abort, in the order the bench
# aborts: calibration, capture, forward stages 0 to 7, forward stage 8,
# product, inverse stages 0 to 7, stage 8 with the read-out.
RECOVERIES = [
    ("calibration", 0, 0, 3),
    ("capture", 1, 1, -5),
    ("forward stages", 0, 0, 17),
    ("forward stage 8", 1, 1, -64),
    ("product", 0, 0, 63),
    ("inverse stages", 1, 1, 1),
    ("read-out", 0, 0, -30),
]

# ===========================================================================
# Stimulus
# ===========================================================================

def blocks_and_codes():
    """Two captured subband blocks and two code spectra from one lane."""
    entry = make_cases.case("subband", "partition bench", 2048, [(5.0, 0.7, 100, 1)],
                            {}, {}, noise=1.5, seed=303)
    lane, replica = make_cases.make_lane(entry)
    real, imag = model.dwell_samples(lane, entry["period"], entry["align"], model.FIRST_BLOCK + model.LAGS)
    real, imag = model.carrier_nco(real, imag, 0)
    counts = {}
    subband_real, subband_imag = model.analysis_bank(real, imag, model.FIRST_BLOCK, counts)
    code_real, code_imag, _ = model.code_spectrum(replica)

    # Subbands 1 and 2 give the blocks and the codes, raised to use most of
    # their 12 and 16 bits, so that the transforms must halve.
    blocks = [(BLOCK_GAIN * subband_real[s], BLOCK_GAIN * subband_imag[s]) for s in (1, 2)]
    codes = [(model.saturate(CODE_GAIN * code_real[s], 16), model.saturate(CODE_GAIN * code_imag[s], 16))
             for s in (1, 2)]
    return blocks, codes, counts.get("analysis", 0)


# ===========================================================================
# Partition arithmetic
# ===========================================================================

def lag_words(spectrum, code, doppler, settings, counts=None):
    """The 512 lag words of each phase, index m, as {Re, Im}."""
    phases = []
    for p in range(model.PHASES):
        p_real, p_imag = model.code_product(spectrum[0], spectrum[1], code[0], code[1],
                                            doppler, p, settings["PROD_SHIFT"], counts)
        y_real, y_imag = model.transform(p_real, p_imag, settings["INV_SCALE"], True, counts)
        phases.append(((y_real & 0xFFFF) << 16) | (y_imag & 0xFFFF))
    return phases


def bitrev8(value):
    return int(format(value, "08b")[::-1], 2)


def stream_order():
    """Result m of each lag word of a phase, in the order it leaves."""
    order = []
    for g in range(256):
        order.extend([bitrev8(g), bitrev8(g) + 256])
    return np.array(order, dtype=np.int64)


def crc32(words):
    data = b"".join(int(word).to_bytes(4, "little") for word in words)
    return zlib.crc32(data) & 0xFFFFFFFF


def mixed_sum(words):
    """Sum that ignores the order of the words."""
    words = np.asarray(words, dtype=np.uint64)
    mixed = ((words ^ (words >> np.uint64(16))) * np.uint64(0x045D9F3B)) & np.uint64(0xFFFFFFFF)
    return int(mixed.sum()) & 0xFFFFFFFF


def phase_checks(words):
    """CRC in stream order, CRC in natural order and the order-free sum."""
    return [crc32(words[stream_order()]), crc32(words), mixed_sum(words)]


# ===========================================================================
# Scaling search
# ===========================================================================

def spread_stages(count):
    return sum(1 << stage for stage in HALVING_ORDER[:count])


def choose_settings(blocks, codes):
    """Least shifts at which no stage saturates."""
    settings = {}
    pairs = [(0, 0, d) for d in DOPPLERS] + [(b, c, d) for _, b, c, d in RECOVERIES]

    for halvings in range(model.STAGES + 1):
        settings["FWD_SCALE"] = spread_stages(halvings)
        counts = {}
        spectra = [model.transform(r, i, settings["FWD_SCALE"], False, counts) for r, i in blocks]
        if counts.get("forward", 0) == 0:
            break

    for shift in range(32):
        settings["PROD_SHIFT"] = shift
        counts = {}
        for b, c, d in pairs:
            for p in range(model.PHASES):
                model.code_product(spectra[b][0], spectra[b][1], codes[c][0], codes[c][1],
                                   d, p, shift, counts)
        if counts.get("product", 0) + counts.get("twiddle", 0) == 0:
            break

    for halvings in range(model.STAGES + 1):
        settings["INV_SCALE"] = spread_stages(halvings)
        counts = {}
        for b, c, d in pairs:
            lag_words(spectra[b], codes[c], d, settings, counts)
        if counts.get("inverse", 0) == 0:
            break
    return settings, spectra


# ===========================================================================
# Output files
# ===========================================================================

def write_hex(folder, name, values, digits, what):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write("// %s\n" % what)
        handle.write("// generated by %s, not to be edited\n" % GENERATOR)
        for value in values:
            handle.write("%0*X\n" % (digits, int(value)))


def sample_word(real, imag):
    return ((int(real) & 0xFFF) << 12) | (int(imag) & 0xFFF)


def code_word(real, imag):
    return ((int(real) & 0xFFFF) << 16) | (int(imag) & 0xFFFF)


def saturation_text(count):
    if count == 0:
        return "No subband value saturates in the analysis bank."
    return "%d subband values saturate in the analysis bank." % count


def write_readme(folder, settings, analysis_limited):
    header = ".. " + "=" * 75
    lines = [
        header,
        ".. README.rst : partition cases generated by the reference model",
        header,
        "",
        "===================",
        "Partition test case",
        "===================",
        "",
        "This folder holds the stimulus and the expected results of the",
        "partition testbench (``tests/subband``) and of the bank order check",
        "(``tests/sim``). Its files are generated by the reference model and",
        "must not be edited by hand. They are written again, identically, by",
        "",
        "::",
        "",
        "    python3 %s" % GENERATOR,
        "",
        "The lane is the model's code with about 19 samples per chip, a",
        "carrier of one bin and noise. Subbands 1 and 2 of its first block,",
        "multiplied by %d, are blocks 0 and 1, and the code spectra of the" % BLOCK_GAIN,
        "same subbands, multiplied by %d, are codes 0 and 1." % CODE_GAIN,
        saturation_text(analysis_limited),
        "",
        "1 Files",
        "=======",
        "",
        "Every file is read with ``$readmemh`` and starts with two comment",
        "lines. The files are listed in the following table.",
        "",
        make_cases.table(["File", "Lines", "Contents"], [
            ["block.hex", "1,024", "sb_data of blocks 0 and 1, sample m of block b at line 512 b + m"],
            ["code.hex", "1,024", "C[k] = {Re, Im} of codes 0 and 1, at line 512 c + k"],
            ["settings.hex", "3", "FWD_SCALE, INV_SCALE and PROD_SHIFT, partition addresses 0 to 2"],
            ["product.hex", "1,536", "three checks of each phase p of block 0 and code 0 at d, line 12 (d + 64) + 3 p"],
            ["words.hex", "6,144", "every lag word of block 0 and code 0 at d = 0, 1 and -64, in stream order"],
            ["recovery.hex", "105", "block, code and d, then the checks of each phase, for each recovery"],
        ]),
        "",
        "The three checks of a phase are the CRC-32 of its 512 lag words in",
        "stream order, the CRC-32 of the same words in natural order (m = 0",
        "to 511), and a sum that does not depend on the order. Each word enters",
        "the CRC as four bytes, least significant first. The order-free sum",
        "adds ((w XOR (w >> 16)) x 0x045D9F3B) mod 2^32 over the words w.",
        "",
        "In stream order, word 2g of a phase is result m = bitrev8(g) and",
        "word 2g + 1 is result m = bitrev8(g) + 256, for g = 0 to 255.",
        "",
        "2 Settings",
        "==========",
        "",
        "The settings are the least shifts at which no value saturates in any",
        "transform or product of the case. A transform's halving stages are",
        "taken in the order 0, 2, 4, 6, 8, 1, 3, 5, 7, so that stage 8 halves",
        "from five halvings on. The settings are given in the following table.",
        "",
        make_cases.table(["Setting", "Value"], [
            ["FWD_SCALE", "0x%03X" % settings["FWD_SCALE"]],
            ["INV_SCALE", "0x%03X" % settings["INV_SCALE"]],
            ["PROD_SHIFT", "%d" % settings["PROD_SHIFT"]],
        ]),
        "",
        "3 Recoveries",
        "============",
        "",
        "After each abort the bench loads a code, captures a block and runs",
        "one hypothesis, as the next table gives. The first row is the run",
        "before the first abort, which also measures the schedule.",
        "",
        make_cases.table(["Abort", "Block", "Code", "d"],
                         [[name, "%d" % b, "%d" % c, "%d" % d] for name, b, c, d in RECOVERIES]),
        "",
    ]
    with open(os.path.join(folder, "README.rst"), "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Partition testbench case")
    parser.add_argument("--folder", default=FOLDER, help="output folder, by default tests/cases/subband")
    folder = parser.parse_args().folder
    os.makedirs(folder, exist_ok=True)
    blocks, codes, analysis_limited = blocks_and_codes()
    settings, spectra = choose_settings(blocks, codes)

    samples = [sample_word(r, i) for real, imag in blocks for r, i in zip(real, imag)]
    write_hex(folder, "block.hex", samples, 6, "subband samples, I in 23:12 and Q in 11:0")
    write_hex(folder, "code.hex", [code_word(r, i) for real, imag in codes for r, i in zip(real, imag)], 8,
              "code spectra, real part in 31:16")
    write_hex(folder, "settings.hex", [settings["FWD_SCALE"], settings["INV_SCALE"], settings["PROD_SHIFT"]], 8,
              "FWD_SCALE, INV_SCALE, PROD_SHIFT")

    checks = []
    streams = {}
    for d in DOPPLERS:
        phases = lag_words(spectra[0], codes[0], d, settings)
        for words in phases:
            checks.extend(phase_checks(words))
        if d in FULL_WORD_DOPPLERS:
            streams[d] = np.concatenate([words[stream_order()] for words in phases])
    write_hex(folder, "product.hex", checks, 8, "stream CRC, natural CRC and order-free sum of each phase")
    write_hex(folder, "words.hex", np.concatenate([streams[d] for d in FULL_WORD_DOPPLERS]), 8,
              "lag words at d = 0, 1 and -64 in stream order")

    recovery = []
    for _, b, c, d in RECOVERIES:
        recovery.extend([b, c, d & 0x7F])
        for words in lag_words(spectra[b], codes[c], d, settings):
            recovery.extend(phase_checks(words))
    write_hex(folder, "recovery.hex", recovery, 8, "block, code, d and the checks of each phase")

    write_readme(folder, settings, analysis_limited)
    print("subband: FWD_SCALE 0x%03X, INV_SCALE 0x%03X, PROD_SHIFT %d, %d saturated in the bank"
          % (settings["FWD_SCALE"], settings["INV_SCALE"], settings["PROD_SHIFT"], analysis_limited))
    return 0


if __name__ == "__main__":
    sys.exit(main())
