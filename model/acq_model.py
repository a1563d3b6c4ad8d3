#!/usr/bin/env python3
# ===========================================================================
# acq_model.py : bit-exact integer model of the acquisition engine
# ===========================================================================

import argparse
import math
import os
import sys

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

# ===========================================================================
# Constants
# ===========================================================================

BLOCK = 512
LAGS = 2048
SUBBANDS = 4
PHASES = 4
STAGES = 9
FIRST_BLOCK = 32
PEAKS = 4
LEAST_SPACING = 12288

PROTOTYPE = np.array([
    0, -1, -1, -1, 1, 4, 6, 4, -5, -15, -21, -12, 16, 58, 100, 127,
    127, 100, 58, 16, -12, -21, -15, -5, 4, 6, 4, 1, -1, -1, -1, 0,
], dtype=np.int64)

# The analysis bank delays the signal by 15.5 samples and reads the last
# sample of each group of four, so the code spectrum carries 12.5 samples.
BANK_DELAY = 15.5 - 3

NCO_COS = np.array([math.floor(63 * math.cos(2 * math.pi * i / 64) + 0.5) for i in range(64)], dtype=np.int64)
NCO_SIN = np.array([math.floor(63 * math.sin(2 * math.pi * i / 64) + 0.5) for i in range(64)], dtype=np.int64)

TWIDDLE_COS = np.array([math.floor(16384 * math.cos(2 * math.pi * i / LAGS) + 0.5) for i in range(LAGS)], dtype=np.int64)
TWIDDLE_SIN = np.array([math.floor(16384 * math.sin(2 * math.pi * i / LAGS) + 0.5) for i in range(LAGS)], dtype=np.int64)

BITREV9 = np.array([int(format(k, "09b")[::-1], 2) for k in range(BLOCK)], dtype=np.int64)

BIN = np.arange(BLOCK, dtype=np.int64)
SIGNED_BIN = np.where(BIN < BLOCK // 2, BIN, BIN - BLOCK)

REPORT_PEAK = 0x81
REPORT_DWELL_END = 0x8D

# ===========================================================================
# Settings
# ===========================================================================

SETTING_ADDRESS = {
    "BAND": 0x00,
    "NCO_FREQ": 0x01,
    "DWELL_K": 0x02,
    "SPACING": 0x03,
    "HYP_FIRST": 0x04,
    "HYP_STEP": 0x05,
    "HYP_COUNT": 0x06,
    "PEAK_WINDOW": 0x07,
    "FWD_SCALE": 0x08,
    "INV_SCALE": 0x09,
    "PROD_SHIFT": 0x0A,
    "MAG_SHIFT": 0x0B,
}

SETTING_BITS = {
    "BAND": 1,
    "NCO_FREQ": 32,
    "DWELL_K": 8,
    "SPACING": 24,
    "HYP_FIRST": 7,
    "HYP_STEP": 7,
    "HYP_COUNT": 8,
    "PEAK_WINDOW": 10,
    "FWD_SCALE": 9,
    "INV_SCALE": 9,
    "PROD_SHIFT": 5,
    "MAG_SHIFT": 5,
}

SETTING_RESET = {
    "BAND": 0,
    "NCO_FREQ": 0,
    "DWELL_K": 1,
    "SPACING": 38874,
    "HYP_FIRST": 0,
    "HYP_STEP": 1,
    "HYP_COUNT": 1,
    "PEAK_WINDOW": 8,
    "FWD_SCALE": 0x0AA,
    "INV_SCALE": 0x0FF,
    "PROD_SHIFT": 12,
    "MAG_SHIFT": 4,
}


def setting_words(settings):
    """Register values as written by SET packets, in address order."""
    merged = dict(SETTING_RESET)
    merged.update(settings)
    words = []
    for name, address in sorted(SETTING_ADDRESS.items(), key=lambda item: item[1]):
        mask = (1 << SETTING_BITS[name]) - 1
        words.append((address, merged[name] & mask))
    return words


def signed7(value):
    value &= 0x7F
    return value - 128 if value >= 64 else value


def hypothesis_offsets(settings):
    merged = dict(SETTING_RESET)
    merged.update(settings)
    count = (merged["HYP_COUNT"] & 0xFF) or 1
    first = signed7(merged["HYP_FIRST"])
    step = signed7(merged["HYP_STEP"])
    return [signed7(first + h * step) for h in range(count)]


# ===========================================================================
# Integer helpers
# ===========================================================================

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits, counts=None, stage=None):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if counts is not None:
        over = int(np.count_nonzero((value > high) | (value < low)))
        counts[stage] = counts.get(stage, 0) + over
    return np.clip(value, low, high)


def times_j_power(real, imag, power):
    """Multiply by j^power, exactly."""
    power %= 4
    if power == 0:
        return real, imag
    if power == 1:
        return -imag, real
    if power == 2:
        return -real, -imag
    return imag, -real


# ===========================================================================
# Lane samples and carrier NCO
# ===========================================================================

def unpack_lane(lane_bytes):
    """Split {I[3:0], Q[3:0]} bytes into signed parts."""
    lane_bytes = np.asarray(lane_bytes, dtype=np.int64)
    real = (lane_bytes >> 4) & 0xF
    imag = lane_bytes & 0xF
    real = np.where(real >= 8, real - 16, real)
    imag = np.where(imag >= 8, imag - 16, imag)
    return real, imag


def pack_lane(real, imag):
    return ((np.asarray(real, dtype=np.int64) & 0xF) << 4) | (np.asarray(imag, dtype=np.int64) & 0xF)


def dwell_samples(lane_bytes, period, align, count):
    """Dwell sample j is stimulus index (align + j) mod period."""
    index = (align + np.arange(count, dtype=np.int64)) % period
    real, imag = unpack_lane(lane_bytes)
    return real[index], imag[index]


def carrier_nco(real, imag, frequency):
    # The phase is 0 at dwell sample 0 and steps once for each dwell sample.
    phase = (np.arange(len(real), dtype=np.int64) * (frequency & 0xFFFFFFFF)) & 0xFFFFFFFF
    index = phase >> 26
    cosine = NCO_COS[index]
    sine = NCO_SIN[index]
    return real * cosine + imag * sine, imag * cosine - real * sine


# ===========================================================================
# Analysis bank
# ===========================================================================

def analysis_bank(real, imag, start, counts=None):
    """Four subbands of 512 samples for the block at dwell sample start."""
    tap = np.arange(len(PROTOTYPE), dtype=np.int64)
    index = start + 4 * BIN[:, None] + 3 - tap[None, :]
    if index.min() < 0:
        raise ValueError("block history precedes the dwell")
    window_real = real[index]
    window_imag = imag[index]
    subband_real = np.zeros((SUBBANDS, BLOCK), dtype=np.int64)
    subband_imag = np.zeros((SUBBANDS, BLOCK), dtype=np.int64)
    for s in range(SUBBANDS):
        # (-j)^r is j^(4 - r)
        rotation = (s * (3 - tap)) % 4
        rotated_real = np.zeros_like(window_real)
        rotated_imag = np.zeros_like(window_imag)
        for power in range(4):
            select = rotation == power
            part_real, part_imag = times_j_power(window_real[:, select], window_imag[:, select], -power)
            rotated_real[:, select] = part_real
            rotated_imag[:, select] = part_imag
        sum_real = rotated_real @ PROTOTYPE
        sum_imag = rotated_imag @ PROTOTYPE
        subband_real[s] = saturate(rnd(sum_real, 8), 12, counts, "analysis")
        subband_imag[s] = saturate(rnd(sum_imag, 8), 12, counts, "analysis")
    return subband_real, subband_imag


# ===========================================================================
# Radix-2 transform
# ===========================================================================

def transform(real, imag, scale, inverse, counts=None):
    """512-point in-place DIF transform along the last axis, natural order out."""
    stage_name = "inverse" if inverse else "forward"
    memory_real = np.array(real, dtype=np.int64, copy=True)
    memory_imag = np.array(imag, dtype=np.int64, copy=True)
    for q in range(STAGES):
        span = 256 >> q
        halve = (scale >> q) & 1
        offset = np.arange(span, dtype=np.int64)
        group = np.arange(256 // span, dtype=np.int64)
        top = (2 * span * group[:, None] + offset[None, :]).ravel()
        bottom = top + span
        index = np.tile(4 * offset * (1 << q), len(group))
        weight_real = TWIDDLE_COS[index]
        weight_imag = TWIDDLE_SIN[index] if inverse else -TWIDDLE_SIN[index]

        a_real = memory_real[..., top]
        a_imag = memory_imag[..., top]
        b_real = memory_real[..., bottom]
        b_imag = memory_imag[..., bottom]

        memory_real[..., top] = saturate(rnd(a_real + b_real, halve), 16, counts, stage_name)
        memory_imag[..., top] = saturate(rnd(a_imag + b_imag, halve), 16, counts, stage_name)

        difference_real = a_real - b_real
        difference_imag = a_imag - b_imag
        product_real = difference_real * weight_real - difference_imag * weight_imag
        product_imag = difference_real * weight_imag + difference_imag * weight_real
        memory_real[..., bottom] = saturate(rnd(product_real, 14 + halve), 16, counts, stage_name)
        memory_imag[..., bottom] = saturate(rnd(product_imag, 14 + halve), 16, counts, stage_name)

    # bin k sits at address bitrev9(k)
    return memory_real[..., BITREV9], memory_imag[..., BITREV9]


# ===========================================================================
# Product, inverse transform and stitch
# ===========================================================================

def code_product(spectrum_real, spectrum_imag, code_real, code_imag, doppler, phase, shift, counts=None):
    """P_p[k] for every subband, arrays of shape (4, 512)."""
    shifted = (BIN + doppler) % BLOCK
    s_real = spectrum_real[..., shifted]
    s_imag = spectrum_imag[..., shifted]

    # S conj(C)
    u_real = s_real * code_real + s_imag * code_imag
    u_imag = s_imag * code_real - s_real * code_imag
    v_real = saturate(rnd(u_real, shift), 16, counts, "product")
    v_imag = saturate(rnd(u_imag, shift), 16, counts, "product")

    # phase twiddle on the signed bin
    exponent = (SIGNED_BIN * phase) % LAGS
    t_real = TWIDDLE_COS[exponent]
    t_imag = TWIDDLE_SIN[exponent]
    p_real = saturate(rnd(v_real * t_real - v_imag * t_imag, 14), 16, counts, "twiddle")
    p_imag = saturate(rnd(v_real * t_imag + v_imag * t_real, 14), 16, counts, "twiddle")
    return p_real, p_imag


def lag_results(spectrum_real, spectrum_imag, code_real, code_imag, doppler, settings, counts=None):
    """y_(s,p)[m] as arrays of shape (4 phases, 4 subbands, 512)."""
    y_real = np.zeros((PHASES, SUBBANDS, BLOCK), dtype=np.int64)
    y_imag = np.zeros((PHASES, SUBBANDS, BLOCK), dtype=np.int64)
    for p in range(PHASES):
        p_real, p_imag = code_product(spectrum_real, spectrum_imag, code_real, code_imag,
                                      doppler, p, settings["PROD_SHIFT"], counts)
        y_real[p], y_imag[p] = transform(p_real, p_imag, settings["INV_SCALE"], True, counts)
    return y_real, y_imag


def stitch(y_real, y_imag):
    """z[4m + p] as the sum over s of j^(s p) y_(s,p)[m]."""
    z_real = np.zeros(LAGS, dtype=np.int64)
    z_imag = np.zeros(LAGS, dtype=np.int64)
    for p in range(PHASES):
        for s in range(SUBBANDS):
            part_real, part_imag = times_j_power(y_real[p, s], y_imag[p, s], s * p)
            z_real[p::PHASES] += part_real
            z_imag[p::PHASES] += part_imag
    return z_real, z_imag


def magnitude(z_real, z_imag, shift, counts=None):
    return saturate((z_real * z_real + z_imag * z_imag) >> shift, 32, counts, "magnitude")


def accumulate(total, value, counts=None):
    """Unsigned 32-bit saturating sum of a later block."""
    if total is None:
        return value.copy()
    result = total + value
    if counts is not None:
        counts["accumulator"] = counts.get("accumulator", 0) + int(np.count_nonzero(result > 0xFFFFFFFF))
    return np.minimum(result, 0xFFFFFFFF)


# ===========================================================================
# Peak finder and reports
# ===========================================================================

def signed_lag(n):
    return n if n < LAGS // 2 else n - LAGS


def find_peaks(values, window):
    """Four greedy peaks as (signed lag, magnitude), ties to the lowest n."""
    window = max(window, 1)
    lag = np.arange(LAGS, dtype=np.int64)
    excluded = np.zeros(LAGS, dtype=bool)
    peaks = []
    for _ in range(PEAKS):
        if excluded.all():
            peaks.append((0, 0))
            continue
        candidates = np.where(excluded, -1, values)
        n = int(np.argmax(candidates))
        peaks.append((signed_lag(n), int(values[n])))
        distance = np.abs(lag - n)
        distance = np.minimum(distance, LAGS - distance)
        excluded |= distance < window
    return peaks


def peak_report(hypothesis, doppler, peaks):
    words = [(REPORT_PEAK << 24) | ((hypothesis & 0xFF) << 16) | 9, doppler & 0xFFFFFFFF]
    for lag, value in peaks:
        words.append(lag & 0xFFFFFFFF)
        words.append(value & 0xFFFFFFFF)
    return words


def dwell_end_report(hypotheses, status=0):
    return [(REPORT_DWELL_END << 24) | ((hypotheses & 0xFF) << 16) | 1, status & 0xFFFFFFFF]


# ===========================================================================
# Status word
# ===========================================================================

STATUS_STOPPED = 0
STATUS_RUNNING = 1
STATUS_SLIPPED = 2
STATUS_L1_SLIPS = 4
STATUS_L5_SLIPS = 12
SLIP_COUNT_LIMIT = 255


# ---------------------------------------------------------------------------
# Schedule of the full-rate partition (specification, section 3)
# ---------------------------------------------------------------------------

STAGE_CYCLES = 256           # one butterfly a cycle
PRODUCT_READS = 512          # one 512x64 read a bin, at every d
PRODUCT_PIPELINE = 12        # first read to last bank write, less the reads
ENGINE_START = 2             # last product write to the next stage 0


def product_chains(doppler):
    """Read order of the 512x64 for hypothesis d: a list of chains."""
    chains = []
    seen = set()
    first = 0
    while len(seen) < 512:
        while first in seen:
            first += 1
        chain = [first]
        seen.add(first)
        word = (first + doppler) % 512
        while word != first:
            chain.append(word)
            seen.add(word)
            word = (word + doppler) % 512
        chains.append(chain)
    return chains


def phase_cycles(doppler):
    """Cycles from one phase's first stage-0 read to the next one's."""
    reads = sum(len(chain) for chain in product_chains(doppler))
    return 8 * STAGE_CYCLES + reads + PRODUCT_PIPELINE + ENGINE_START


def hypothesis_cycles(doppler):
    """Cycles between hypothesis starts at K = 1 with the next one queued."""
    return 4 * phase_cycles(doppler)


class DwellStatus:
    """STATUS word (interface section 5), one core_clk cycle at a time.

    cycle() takes the events of one cycle and applies the rising edge that
    ends it; word() gives the STATUS word after the last edge. start and
    stop are START and STOP headers taken in the cycle, finish the end of a
    dwell after its last peak report, and a lane that is not active has its
    read side in reset. A START while a dwell runs is rejected with BUSY and
    clears nothing. Release 1.3.1 clears both slip counts in the cycle of an
    accepted START, and a slip in that cycle is not counted; release 1.3
    clears them by the resets only.
    """

    def __init__(self, release="1.3.1"):
        if release not in ("1.3", "1.3.1"):
            raise ValueError("release 1.3 or 1.3.1")
        self.release = release
        self.reset()

    def reset(self):
        """Core reset."""
        self.stopped = 0
        self.slipped = 0
        self.running = 0
        self.slips = [0, 0]

    def cycle(self, start=False, stop=False, finish=False, band=0,
              slips=(False, False), lanes_active=(True, True)):
        """One cycle; returns True when a START is accepted in it."""
        accepted = bool(start) and not self.running
        abort = bool(stop) and bool(self.running)
        selected = band & 1
        if accepted:
            self.stopped = 0
            self.slipped = 0
        else:
            if abort:
                self.stopped = 1
            if self.running and (slips[selected] or not lanes_active[selected]):
                self.slipped = 1
        cleared = accepted and self.release == "1.3.1"
        for lane in range(2):
            if cleared or not lanes_active[lane]:
                self.slips[lane] = 0
            elif slips[lane] and self.slips[lane] != SLIP_COUNT_LIMIT:
                self.slips[lane] += 1
        if accepted:
            self.running = 1
        elif abort or finish:
            self.running = 0
        return accepted

    def word(self):
        return ((self.slips[1] << STATUS_L5_SLIPS) | (self.slips[0] << STATUS_L1_SLIPS)
                | (self.slipped << STATUS_SLIPPED) | (self.running << STATUS_RUNNING)
                | (self.stopped << STATUS_STOPPED))


# ===========================================================================
# Host code spectrum
# ===========================================================================

def full_band_bins():
    """Signed full-band bin K of each subband bin, shape (4, 512)."""
    bins = np.zeros((SUBBANDS, BLOCK), dtype=np.int64)
    for s in range(SUBBANDS):
        bins[s] = ((BLOCK * s + SIGNED_BIN + LAGS // 2) % LAGS) - LAGS // 2
    return bins


def code_spectrum(replica):
    """Rounded C_s[k] and the gain G that fills 16 bits."""
    replica = np.asarray(replica, dtype=np.complex128)
    if len(replica) != LAGS:
        raise ValueError("replica must hold 2048 samples")
    bins = full_band_bins()

    # The bank mixes each subband down before its filter, so the filter delay
    # turns the subband spectrum by the local bin k' and not by the full-band
    # bin K. A delay term in K turns subbands 1 to 3 by 45 to 90 degrees.
    delay = np.exp(-2j * np.pi * SIGNED_BIN[None, :] * BANK_DELAY / LAGS)
    spectrum = np.fft.fft(replica)[bins % LAGS] * delay
    largest = max(np.abs(spectrum.real).max(), np.abs(spectrum.imag).max())
    gain = 32767.0 / largest
    code_real = np.floor(gain * spectrum.real + 0.5).astype(np.int64)
    code_imag = np.floor(gain * spectrum.imag + 0.5).astype(np.int64)
    return code_real, code_imag, gain


def pack_code(code_real, code_imag):
    """CODE_LOAD payload words, subband-major."""
    return (((code_real & 0xFFFF) << 16) | (code_imag & 0xFFFF)).ravel()


def unpack_code(words):
    words = np.asarray(words, dtype=np.int64).reshape(SUBBANDS, BLOCK)
    real = (words >> 16) & 0xFFFF
    imag = words & 0xFFFF
    return np.where(real >= 0x8000, real - 0x10000, real), np.where(imag >= 0x8000, imag - 0x10000, imag)


# ===========================================================================
# Dwell
# ===========================================================================

def block_starts(settings):
    """Dwell sample of each captured block, blocks of one hypothesis in order."""
    blocks_each = (settings["DWELL_K"] & 0xFF) or 1
    hypotheses = (settings["HYP_COUNT"] & 0xFF) or 1
    spacing = settings["SPACING"] & 0xFFFFFF
    if blocks_each == 1:
        return [FIRST_BLOCK]
    if spacing < LEAST_SPACING:
        raise ValueError("block spacing below 12,288 depends on partition timing")
    return [FIRST_BLOCK + b * spacing for b in range(blocks_each * hypotheses)]


def run_dwell(lane_bytes, period, align, settings, code_real, code_imag, counts=None, keep=False):
    """Report words of one dwell, and optionally every hypothesis's lag sums."""
    merged = dict(SETTING_RESET)
    merged.update(settings)
    blocks_each = (merged["DWELL_K"] & 0xFF) or 1
    offsets = hypothesis_offsets(merged)
    starts = block_starts(merged)

    # NCO over every dwell sample in use
    length = starts[-1] + BLOCK * SUBBANDS
    real, imag = dwell_samples(lane_bytes, period, align, length)
    real, imag = carrier_nco(real, imag, merged["NCO_FREQ"])

    # block spectra
    spectra = []
    for start in starts:
        subband_real, subband_imag = analysis_bank(real, imag, start, counts)
        spectra.append(transform(subband_real, subband_imag, merged["FWD_SCALE"], False, counts))

    # hypotheses
    words = []
    details = []
    for h, doppler in enumerate(offsets):
        total = None
        for i in range(blocks_each):
            b = 0 if blocks_each == 1 else h * blocks_each + i
            spectrum_real, spectrum_imag = spectra[b]
            y_real, y_imag = lag_results(spectrum_real, spectrum_imag, code_real, code_imag, doppler, merged, counts)
            z_real, z_imag = stitch(y_real, y_imag)
            total = accumulate(total, magnitude(z_real, z_imag, merged["MAG_SHIFT"], counts), counts)
            if keep and i == 0:
                first_z = (z_real, z_imag)
        peaks = find_peaks(total, merged["PEAK_WINDOW"] & 0x3FF)
        words.extend(peak_report(h, doppler, peaks))
        if keep:
            details.append({"doppler": doppler, "total": total, "peaks": peaks, "first_z": first_z})
    words.extend(dwell_end_report(len(offsets)))
    if keep:
        return words, details
    return words


# ===========================================================================
# Ideal correlation
# ===========================================================================

def circular_correlation(block, replica):
    """Direct sum over i of x[i] conj(r[(i - n) mod 2048]) for every lag n."""
    block = np.asarray(block, dtype=np.complex128)
    replica = np.conj(np.asarray(replica, dtype=np.complex128))
    return np.array([np.dot(block, np.roll(replica, n)) for n in range(LAGS)])


def ideal_scale(settings, gain):
    """Factor from a float circular correlation of lane samples to z."""
    merged = dict(SETTING_RESET)
    merged.update(settings)
    halvings = bin(merged["FWD_SCALE"] & 0x1FF).count("1") + bin(merged["INV_SCALE"] & 0x1FF).count("1")
    bank_gain = 63 * int(PROTOTYPE.sum()) / 256
    return LAGS * gain * bank_gain / 4 / 2.0 ** (halvings + merged["PROD_SHIFT"])


def ideal_magnitude(lane_bytes, period, align, settings, replica, gain):
    """|sum x conj(r)|^2 over the first block, scaled as the model scales it."""
    merged = dict(SETTING_RESET)
    merged.update(settings)
    real, imag = dwell_samples(lane_bytes, period, align, FIRST_BLOCK + LAGS)
    block = (real + 1j * imag)[FIRST_BLOCK:]
    z = circular_correlation(block, replica) * ideal_scale(merged, gain)
    return np.abs(z) ** 2 / 2.0 ** merged["MAG_SHIFT"]


# ===========================================================================
# Self-test
# ===========================================================================

class SelfTest:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print("%-4s %-44s %s" % ("ok" if passed else "FAIL", name, detail))
        if not passed:
            self.failures += 1


def rounding_bound(scale):
    """Three times the rms rounding error expected at the transform output."""
    # A stage adds about a quarter LSB squared. Each later stage doubles that
    # power, or halves it when the stage halves.
    power = 0.0
    for q in range(STAGES):
        gain = 1.0
        for later in range(q + 1, STAGES):
            gain *= 0.5 if (scale >> later) & 1 else 2.0
        power += 0.25 * gain
    return 3.0 * math.sqrt(power)


def test_transforms(test, generator):
    cases = [(0x000, 40), (0x0AA, 600), (0x1FF, 12000), (0x155, 1500)]
    for scale, amplitude in cases:
        halvings = bin(scale).count("1")
        real = generator.integers(-amplitude, amplitude + 1, size=(8, BLOCK))
        imag = generator.integers(-amplitude, amplitude + 1, size=(8, BLOCK))
        signal = real + 1j * imag
        for inverse in (False, True):
            counts = {}
            out_real, out_imag = transform(real, imag, scale, inverse, counts)
            if inverse:
                reference = np.fft.ifft(signal, axis=-1) * BLOCK / 2.0 ** halvings
            else:
                reference = np.fft.fft(signal, axis=-1) / 2.0 ** halvings
            error = np.abs(out_real + 1j * out_imag - reference)
            rms = np.sqrt(np.mean(error ** 2))
            bound = rounding_bound(scale)
            name = "%s transform, scale 0x%03X" % ("inverse" if inverse else "forward", scale)
            passed = rms <= bound and error.max() <= 4 * bound
            passed = passed and counts.get("inverse" if inverse else "forward", 0) == 0
            test.check(name, passed, "rms error %.2f, max %.2f LSB, bound %.2f" % (rms, error.max(), bound))

    # saturation is counted
    counts = {}
    transform(np.full((1, BLOCK), 30000), np.zeros((1, BLOCK)), 0x000, False, counts)
    test.check("forward transform saturates", counts.get("forward", 0) > 0, "%d limited parts" % counts.get("forward", 0))


def test_stitch(test, generator):
    """Exact subband split of a block spectrum through product, inverse and stitch."""
    settings = dict(SETTING_RESET)
    settings.update({"PROD_SHIFT": 15, "INV_SCALE": 0x07F})
    replica = np.where(generator.integers(0, 2, LAGS) == 1, 1.0, -1.0)
    code_real, code_imag, gain = code_spectrum(replica)
    bins = full_band_bins()
    for delay in (0, 1, 2, 3, 402, -300, -1):
        block = np.roll(replica, delay) * (0.6 + 0.8j)
        spectrum = np.fft.fft(block)[bins % LAGS] * np.exp(-2j * np.pi * SIGNED_BIN * BANK_DELAY / LAGS)
        level = 20000.0 / np.abs(spectrum).max()
        spectrum_real = np.floor(level * spectrum.real + 0.5).astype(np.int64)
        spectrum_imag = np.floor(level * spectrum.imag + 0.5).astype(np.int64)
        counts = {}
        y_real, y_imag = lag_results(spectrum_real, spectrum_imag, code_real, code_imag, 0, settings, counts)
        z_real, z_imag = stitch(y_real, y_imag)
        reference = circular_correlation(block, replica) * LAGS * level * gain / 2.0 ** (7 + 15)
        error = np.abs(z_real + 1j * z_imag - reference)
        peak = np.abs(reference).max()
        strongest = signed_lag(int(np.argmax(z_real * z_real + z_imag * z_imag)))
        passed = strongest == delay and error.max() < 4e-3 * peak and sum(counts.values()) == 0
        test.check("stitched correlation, delay %d" % delay, passed,
                   "lag %d, max error %.1f of peak %.0f" % (strongest, error.max(), peak))


def chain_lane(delay, doppler=0.0, amplitude=6.0):
    """Periodic 2048-sample lane with a 108-chip code, epoch at index 0."""
    generator = np.random.default_rng(7)
    chips = np.where(generator.integers(0, 2, 108) == 1, 1.0, -1.0)
    replica = chips[(np.arange(LAGS) * 108) // LAGS]
    index = np.arange(LAGS)
    signal = amplitude * np.exp(0.7j) * replica * np.exp(2j * np.pi * doppler * index / LAGS)
    real = np.clip(np.floor(signal.real + 0.5), -8, 7).astype(np.int64)
    imag = np.clip(np.floor(signal.imag + 0.5), -8, 7).astype(np.int64)
    align = (-FIRST_BLOCK - delay) % LAGS
    return pack_lane(real, imag), align, replica


def test_chain(test):
    settings = dict(SETTING_RESET)
    settings.update({"FWD_SCALE": 0x007, "INV_SCALE": 0x0FF, "PROD_SHIFT": 15, "MAG_SHIFT": 6})
    for delay in (0, 1, 2, 3, 402, -300):
        lane, align, replica = chain_lane(delay)
        code_real, code_imag, gain = code_spectrum(replica)
        counts = {}
        words, details = run_dwell(lane, LAGS, align, settings, code_real, code_imag, counts, keep=True)
        strongest, value = details[0]["peaks"][0]
        ideal = ideal_magnitude(lane, LAGS, align, settings, replica, gain)
        ratio = value / ideal.max()
        passed = strongest == delay and 0.95 < ratio < 1.05 and sum(counts.values()) == 0
        test.check("chain, delay %d" % delay, passed, "lag %d, magnitude %.4f of ideal" % (strongest, ratio))

    # Doppler of +1 bin and of +3 bins against an NCO step of 2 bins
    for signal_bins, nco_bins in ((1, 0), (3, 2)):
        lane, align, replica = chain_lane(100, doppler=signal_bins)
        code_real, code_imag, gain = code_spectrum(replica)
        trial = dict(settings)
        trial.update({"HYP_FIRST": -2, "HYP_COUNT": 5, "NCO_FREQ": nco_bins << 21})
        words, details = run_dwell(lane, LAGS, align, trial, code_real, code_imag, keep=True)
        best = max(details, key=lambda item: item["peaks"][0][1])
        expected = signal_bins - nco_bins
        passed = best["doppler"] == expected and best["peaks"][0][0] == 100
        test.check("Doppler %d bins, NCO %d bins" % (signal_bins, nco_bins), passed,
                   "best d %d at lag %d" % (best["doppler"], best["peaks"][0][0]))


def test_accumulation(test):
    lane, align, replica = chain_lane(25)
    code_real, code_imag, gain = code_spectrum(replica)
    settings = dict(SETTING_RESET)
    settings.update({"FWD_SCALE": 0x007, "INV_SCALE": 0x0FF, "PROD_SHIFT": 15, "MAG_SHIFT": 8, "SPACING": 6 * LAGS})
    single = run_dwell(lane, LAGS, align, settings, code_real, code_imag)[3]
    for blocks in (2, 4):
        settings["DWELL_K"] = blocks
        value = run_dwell(lane, LAGS, align, settings, code_real, code_imag)[3]
        test.check("accumulation, K = %d" % blocks, value == blocks * single, "%d against %d" % (value, single))


def test_peaks(test):
    values = np.zeros(LAGS, dtype=np.int64)
    values[[5, 9, 2047, 1024, 1500]] = [100, 100, 90, 80, 100]
    peaks = find_peaks(values, 8)
    expected = [(5, 100), (-548, 100), (-1024, 80), (13, 0)]
    # 2047 lies within 8 of lag 5 across the wrap, and lag 9 within 8 of lag 5
    passed = peaks == expected
    test.check("peaks, ties and circular exclusion", passed, str(peaks))

    peaks = find_peaks(values, 1023)
    test.check("peaks, window 1023", peaks[3] == (0, 0), str(peaks))

    flat = np.full(LAGS, 7, dtype=np.int64)
    peaks = find_peaks(flat, 0)
    test.check("peaks, window 0 read as 1", peaks == [(0, 7), (1, 7), (2, 7), (3, 7)], str(peaks))


def test_reports(test):
    words = peak_report(300, -2, [(-300, 5), (1, 4), (2, 3), (3, 2)])
    expected = [0x812C0009, 0xFFFFFFFE, 0xFFFFFED4, 5, 1, 4, 2, 3, 3, 2]
    test.check("peak report words", words == expected, " ".join("%08X" % word for word in words[:3]))
    test.check("dwell end words", dwell_end_report(5) == [0x8D050001, 0], "%08X" % dwell_end_report(5)[0])
    test.check("hypothesis offsets wrap", hypothesis_offsets({"HYP_FIRST": 62, "HYP_STEP": 1, "HYP_COUNT": 3}) == [62, 63, -64], "")


def status_sequence(release):
    """STATUS words through slips around a START, a BUSY START and resets."""
    status = DwellStatus(release)
    words = []
    status.cycle(slips=(True, False))                   # L1 slip before START
    status.cycle(slips=(False, True))                   # L5 slip before START
    words.append(status.word())
    status.cycle(start=True, slips=(True, True))        # slips in START's cycle
    words.append(status.word())
    for _ in range(3):
        status.cycle(slips=(True, False))               # L1 slips in the dwell
    status.cycle(start=True, slips=(False, True))       # START rejected with BUSY
    words.append(status.word())
    status.cycle(finish=True)
    words.append(status.word())                         # status after the dwell
    status.cycle(lanes_active=(False, True))            # L1 reset
    words.append(status.word())
    status.reset()
    words.append(status.word())
    return words


def test_status(test):
    expected = {
        "1.3":   [0x1010, 0x2022, 0x3056, 0x3054, 0x3004, 0x0000],
        "1.3.1": [0x1010, 0x0002, 0x1036, 0x1034, 0x1004, 0x0000],
    }
    for release, words in expected.items():
        got = status_sequence(release)
        test.check("status words, release %s" % release, got == words, " ".join("%04X" % word for word in got))

    status = DwellStatus()
    for _ in range(300):
        status.cycle(slips=(True, True))
    test.check("slip counts saturate at 255", status.word() == 0xFFFF0, "%05X" % status.word())


def test_schedule(test):
    covered = True
    for doppler in range(-64, 64):
        words = [word for chain in product_chains(doppler) for word in chain]
        covered = covered and sorted(words) == list(range(512))
    test.check("product chains cover each word once", covered, "d = -64 to 63")
    figures = {hypothesis_cycles(doppler) for doppler in range(-64, 64)}
    test.check("hypothesis cycles at every d", figures == {10296}, "%s" % sorted(figures))


def selftest():
    test = SelfTest()
    generator = np.random.default_rng(2026)
    test_transforms(test, generator)
    test_stitch(test, generator)
    test_chain(test)
    test_accumulation(test)
    test_peaks(test)
    test_reports(test)
    test_status(test)
    test_schedule(test)
    if test.failures:
        print("SELFTEST FAILED: %d checks" % test.failures)
        return 1
    print("SELFTEST PASSED")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Acquisition engine reference model")
    parser.add_argument("--selftest", action="store_true", help="check the model against float references")
    parser.add_argument("--cycles", action="store_true", help="print the cycles of a hypothesis at every d")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest()
    if arguments.cycles:
        figures = sorted({hypothesis_cycles(doppler) for doppler in range(-64, 64)})
        print("hyp_cycles %s at d = -64 to 63" % " ".join(str(figure) for figure in figures))
        return 0
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
