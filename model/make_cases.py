#!/usr/bin/env python3
# ===========================================================================
# make_cases.py : generates the testbench cases in tests/cases
# ===========================================================================

import math
import os
import sys
import textwrap

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import acq_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

SAMPLES_PER_CHIP = 19
ALIGN = 1024
BIN_STEP = 1 << 21
MASK64 = (1 << 64) - 1

# ===========================================================================
# Stimulus
# ===========================================================================

def lfsr_chips(count, state=0x5A5):
    """Chips of the 11-bit maximal sequence x^11 + x^9 + 1, as +1 and -1."""
    chips = []
    for _ in range(count):
        bit = ((state >> 10) ^ (state >> 8)) & 1
        chips.append(1.0 if state & 1 else -1.0)
        state = ((state << 1) | bit) & 0x7FF
    return np.array(chips)


def code_wave(period):
    """One code period at the lane rate, about 19 samples per chip."""
    chips = int(round(period / SAMPLES_PER_CHIP))
    sequence = lfsr_chips(chips)
    return sequence[(np.arange(period, dtype=np.int64) * chips) // period]


def splitmix(seed, count):
    """Counter-based 64-bit generator, the same on every platform."""
    with np.errstate(over="ignore"):
        value = np.uint64(seed & MASK64) + (np.arange(1, count + 1, dtype=np.uint64) * np.uint64(0x9E3779B97F4A7C15))
        value = (value ^ (value >> np.uint64(30))) * np.uint64(0xBF58476D1CE4E5B9)
        value = (value ^ (value >> np.uint64(27))) * np.uint64(0x94D049BB133111EB)
        value = value ^ (value >> np.uint64(31))
    return value


def gaussian(seed, count):
    """Sum of twelve uniforms less six, a near-normal deviate."""
    uniform = (splitmix(seed, 12 * count) >> np.uint64(11)).astype(np.float64) / 2.0 ** 53
    return uniform.reshape(count, 12).sum(axis=1) - 6.0


def make_lane(case):
    """Quantized lane stimulus and the 2048-sample replica from the epoch."""
    period = case["period"]
    wave = code_wave(period)
    index = np.arange(period, dtype=np.int64)
    signal = np.zeros(period, dtype=np.complex128)
    for amplitude, phase, lag, doppler in case["signals"]:
        # the code epoch follows the first block's start by lag samples
        epoch = (case["align"] + model.FIRST_BLOCK + lag) % period
        carrier = np.exp(1j * phase + 2j * np.pi * doppler * index / model.LAGS)
        signal += amplitude * wave[(index - epoch) % period] * carrier
    if case["noise"] > 0:
        signal += case["noise"] * (gaussian(case["seed"], period) + 1j * gaussian(case["seed"] + 1, period))
    real = np.clip(np.floor(signal.real + 0.5), -8, 7).astype(np.int64)
    imag = np.clip(np.floor(signal.imag + 0.5), -8, 7).astype(np.int64)
    return model.pack_lane(real, imag), wave[:model.LAGS]


# ===========================================================================
# Scaling search
# ===========================================================================

def first_stages(count):
    return (1 << count) - 1


def choose_scaling(lane, case, code_real, code_imag):
    """Least shifts at which no stage saturates."""
    settings = dict(model.SETTING_RESET)
    settings.update(case["settings"])
    blocks_each = settings["DWELL_K"]
    offsets = model.hypothesis_offsets(settings)
    starts = model.block_starts(settings)

    # subband samples of every block
    length = starts[-1] + model.LAGS
    real, imag = model.dwell_samples(lane, case["period"], case["align"], length)
    real, imag = model.carrier_nco(real, imag, settings["NCO_FREQ"])
    counts = {}
    subbands = [model.analysis_bank(real, imag, start, counts) for start in starts]
    analysis_limited = counts.get("analysis", 0)

    # A scale setting that the case gives is kept, and only the others are searched.
    fixed = case["settings"]

    # forward transform
    for halvings in range(model.STAGES + 1):
        if "FWD_SCALE" not in fixed:
            settings["FWD_SCALE"] = first_stages(halvings)
        counts = {}
        spectra = [model.transform(r, i, settings["FWD_SCALE"], False, counts) for r, i in subbands]
        if counts.get("forward", 0) == 0 or "FWD_SCALE" in fixed:
            break

    pairs = []
    for h, doppler in enumerate(offsets):
        for i in range(blocks_each):
            pairs.append((doppler, 0 if blocks_each == 1 else h * blocks_each + i))

    # code product and phase twiddle
    for shift in range(32):
        if "PROD_SHIFT" not in fixed:
            settings["PROD_SHIFT"] = shift
        counts = {}
        for doppler, b in pairs:
            for p in range(model.PHASES):
                model.code_product(spectra[b][0], spectra[b][1], code_real, code_imag,
                                   doppler, p, settings["PROD_SHIFT"], counts)
        if counts.get("product", 0) + counts.get("twiddle", 0) == 0 or "PROD_SHIFT" in fixed:
            break

    # inverse transform
    for halvings in range(model.STAGES + 1):
        if "INV_SCALE" not in fixed:
            settings["INV_SCALE"] = first_stages(halvings)
        counts = {}
        lags = []
        for doppler, b in pairs:
            y_real, y_imag = model.lag_results(spectra[b][0], spectra[b][1], code_real, code_imag,
                                               doppler, settings, counts)
            lags.append(model.stitch(y_real, y_imag))
        if counts.get("inverse", 0) == 0 or "INV_SCALE" in fixed:
            break

    # magnitude, kept inside 31 bits after accumulation
    for shift in range(32):
        if "MAG_SHIFT" not in fixed:
            settings["MAG_SHIFT"] = shift
        counts = {}
        largest = 0
        for h in range(len(offsets)):
            total = None
            for i in range(blocks_each):
                z_real, z_imag = lags[h * blocks_each + i]
                value = model.magnitude(z_real, z_imag, settings["MAG_SHIFT"], counts)
                total = model.accumulate(total, value, counts)
            largest = max(largest, int(total.max()))
        fits = counts.get("magnitude", 0) + counts.get("accumulator", 0) == 0 and largest < (1 << 31)
        if fits or "MAG_SHIFT" in fixed:
            break
    return settings, analysis_limited


# ===========================================================================
# Cases
# ===========================================================================

def hypotheses(first, count, step=1):
    return {"HYP_FIRST": first & 0x7F, "HYP_STEP": step & 0x7F, "HYP_COUNT": count}


def case(name, purpose, period, signals, settings, expect, noise=0.0, seed=0, band=0):
    merged = {"BAND": band, "NCO_FREQ": 0, "DWELL_K": 1, "PEAK_WINDOW": 8}
    merged.update(settings)

    # a K = 1 dwell ignores the spacing, so it keeps its reset value
    merged["SPACING"] = period if merged["DWELL_K"] > 1 else model.SETTING_RESET["SPACING"]
    return {
        "name": name,
        "purpose": purpose,
        "period": period,
        "align": ALIGN,
        "signals": signals,
        "noise": noise,
        "seed": seed,
        "band": band,
        "settings": merged,
        "expect": expect,
    }


WEAKER = 1 / math.sqrt(2)

CASE_LIST = [
    case("workload_k1", "sustained K = 1 dwell, five hypotheses", 2048,
         [(5.0, 0.7, 100, 0)], dict(hypotheses(-2, 5), PEAK_WINDOW=19, FWD_SCALE=0x0AA, INV_SCALE=0x0FF),
         {"doppler": 0, "lag": 100}, noise=1.5, seed=101),
    case("workload_k2", "sustained K = 2 dwell, two hypotheses", 12288,
         [(5.0, 2.1, 250, 0)], dict(hypotheses(0, 2), DWELL_K=2, PEAK_WINDOW=40, FWD_SCALE=0x0AA, INV_SCALE=0x0FF),
         {"doppler": 0, "lag": 250}, noise=1.5, seed=202),
    case("dr1_delay_0", "DR-1, signed phase twiddle, delay 0", 2048,
         [(6.0, 0.7, 0, 0)], hypotheses(0, 1), {"doppler": 0, "lag": 0, "ideal": True}),
    case("dr1_delay_1", "DR-1, delay 1", 2048,
         [(6.0, 0.7, 1, 0)], dict(hypotheses(0, 1), MAG_SHIFT=5), {"doppler": 0, "lag": 1, "ideal": True}),
    case("dr1_delay_2", "DR-1, delay 2", 2048,
         [(6.0, 0.7, 2, 0)], hypotheses(0, 1), {"doppler": 0, "lag": 2, "ideal": True}),
    case("dr1_delay_3", "DR-1, delay 3", 2048,
         [(6.0, 0.7, 3, 0)], dict(hypotheses(0, 1), MAG_SHIFT=9), {"doppler": 0, "lag": 3, "ideal": True}),
    case("dr1_delay_402", "DR-1, delay 402, L5 lane", 2048,
         [(6.0, 0.7, 402, 0)], hypotheses(0, 1), {"doppler": 0, "lag": 402, "ideal": True}, band=1),
    case("dr2_k2", "DR-2, two identical blocks", 12288,
         [(6.0, -0.4, 77, 0)], dict(hypotheses(0, 1), DWELL_K=2), {"doppler": 0, "lag": 77, "blocks": 2}),
    case("dr2_k4", "DR-2, four identical blocks", 12288,
         [(6.0, -0.4, 77, 0)], dict(hypotheses(0, 1), DWELL_K=4), {"doppler": 0, "lag": 77, "blocks": 4}),
    case("dr4_two_peaks", "DR-4, two delays 500 apart, second 3 dB weaker", 2048,
         [(7.0, 0.0, -250, 0), (7.0 * WEAKER, math.pi / 2, 250, 0)], dict(hypotheses(0, 1), FWD_SCALE=0x155),
         {"doppler": 0, "lag": -250, "second": 250}),
    case("n_mod4_0", "block start with N mod 4 = 0", 12288,
         [(6.0, 1.2, 333, 0)], dict(hypotheses(0, 1), DWELL_K=2, INV_SCALE=0x1F0), {"doppler": 0, "lag": 333, "blocks": 2}),
    case("n_mod4_1", "block start with N mod 4 = 1", 12289,
         [(6.0, 1.2, 333, 0)], dict(hypotheses(0, 1), DWELL_K=2), {"doppler": 0, "lag": 333, "blocks": 2}),
    case("n_mod4_2", "block start with N mod 4 = 2", 12290,
         [(6.0, 1.2, 333, 0)], dict(hypotheses(0, 1), DWELL_K=2), {"doppler": 0, "lag": 333, "blocks": 2}),
    case("n_mod4_3", "block start with N mod 4 = 3", 12291,
         [(6.0, 1.2, 333, 0)], dict(hypotheses(0, 1), DWELL_K=2), {"doppler": 0, "lag": 333, "blocks": 2}),
    case("cross_hyp", "K = 2 over three hypotheses, Doppler +1 bin", 12288,
         [(6.0, 0.3, 150, 1)], dict(hypotheses(-1, 3), DWELL_K=2, MAG_SHIFT=7), {"doppler": 1, "lag": 150}),
    case("doppler_pos", "K = 1, Doppler +1 bin in the time domain", 2048,
         [(6.0, -1.0, 37, 1)], dict(hypotheses(-2, 5), MAG_SHIFT=4), {"doppler": 1, "lag": 37}),
    case("negative_lag", "code epoch 300 samples before the block, L5 lane", 38874,
         [(6.0, 0.5, -300, 0)], dict(hypotheses(0, 1), MAG_SHIFT=3), {"doppler": 0, "lag": -300}, band=1),
    case("nco_offset", "NCO removes 2 of 3 Doppler bins", 2048,
         [(6.0, 0.9, 64, 3)], dict(hypotheses(0, 3), NCO_FREQ=2 * BIN_STEP, MAG_SHIFT=2), {"doppler": 1, "lag": 64}),
    case("peak_ties", "saturated peak, lowest tied lag written late", 2048,
         [(6.0, 0.7, 150, 0)], dict(hypotheses(0, 1), FWD_SCALE=0x0AA, INV_SCALE=0x0F0, PROD_SHIFT=8, MAG_SHIFT=0),
         {"doppler": 0, "lag": 142, "tied": True}),
    case("hyp_queue", "twelve K = 1 hypotheses back to back", 2048,
         [(6.0, 0.4, 300, 5)], dict(hypotheses(-20, 12, 5), PEAK_WINDOW=12), {"doppler": 5, "lag": 300}),
]


# ===========================================================================
# Output files
# ===========================================================================

def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*X\n" % (digits, int(value)))


def estimate_cycles(settings):
    blocks_each = settings["DWELL_K"]
    count = settings["HYP_COUNT"]
    if blocks_each == 1:
        return 31000 + 19500 * (count - 1)
    return 3 * settings["SPACING"] * (blocks_each * count - 1) + 31000


def settings_text(settings):
    offsets = model.hypothesis_offsets(settings)
    text = "K %d" % settings["DWELL_K"]
    if settings["DWELL_K"] > 1:
        text += ", N %d" % settings["SPACING"]
    text += ", d %d" % offsets[0] if len(offsets) == 1 else ", d %d to %d" % (offsets[0], offsets[-1])
    if settings["NCO_FREQ"]:
        text += ", NCO 0x%08X" % settings["NCO_FREQ"]
    text += ", W %d, F 0x%03X, I 0x%03X, P %d, M %d" % (
        settings["PEAK_WINDOW"], settings["FWD_SCALE"], settings["INV_SCALE"],
        settings["PROD_SHIFT"], settings["MAG_SHIFT"])
    return text


def generate(entry):
    name = entry["name"]
    lane, replica = make_lane(entry)
    code_real, code_imag, gain = model.code_spectrum(replica)
    settings, analysis_limited = choose_scaling(lane, entry, code_real, code_imag)

    counts = {}
    words, details = model.run_dwell(lane, entry["period"], entry["align"], settings,
                                     code_real, code_imag, counts, keep=True)
    limited = sum(counts.values())
    expect = entry["expect"]
    if entry["noise"] == 0 and limited and not expect.get("tied"):
        raise SystemExit("%s: %d saturated values in a noise-free case" % (name, limited))

    # The lags reach the peak finder by phase, n mod 4 first, so a tie case
    # needs a tied lag that arrives ahead of the lowest one.
    tied = []
    if expect.get("tied"):
        total = details[0]["total"]
        tied = [int(n) for n in np.nonzero(total == total.max())[0]]
        arrival = min(tied, key=lambda n: (n % 4, n // 4))
        if len(tied) < 2 or arrival == min(tied):
            raise SystemExit("%s: the lowest of lags %s arrives first" % (name, tied))

    # expected result
    best = max(details, key=lambda item: item["peaks"][0][1])
    strongest, value = best["peaks"][0]
    if best["doppler"] != expect["doppler"] or strongest != expect["lag"]:
        raise SystemExit("%s: strongest peak d %d lag %d, expected d %d lag %d"
                         % (name, best["doppler"], strongest, expect["doppler"], expect["lag"]))
    if "second" in expect and best["peaks"][1][0] != expect["second"]:
        raise SystemExit("%s: second peak at lag %d" % (name, best["peaks"][1][0]))

    result = {
        "name": name,
        "entry": entry,
        "settings": settings,
        "doppler": best["doppler"],
        "lag": strongest,
        "value": value,
        "peaks": best["peaks"],
        "tied": tied,
        "details": details,
        "limited": limited,
        "analysis_limited": analysis_limited,
        "cycles": estimate_cycles(settings),
    }

    # one block alone with the same settings
    if "blocks" in expect:
        single = dict(settings, DWELL_K=1)
        single_words = model.run_dwell(lane, entry["period"], entry["align"], single, code_real, code_imag)
        result["single"] = single_words[3]
        if value != expect["blocks"] * single_words[3]:
            raise SystemExit("%s: accumulated %d is not %d x %d" % (name, value, expect["blocks"], single_words[3]))

    # float correlation of the first block
    if expect.get("ideal"):
        ideal = model.ideal_magnitude(lane, entry["period"], entry["align"], settings, replica, gain)
        result["ideal"] = float(ideal.max())
        result["ideal_lag"] = model.signed_lag(int(np.argmax(ideal)))

    # files
    folder = os.path.join(CASES, name)
    os.makedirs(folder, exist_ok=True)
    pairs = model.setting_words(settings)
    params = [entry["period"], entry["align"], len(pairs), len(words), 1, entry["band"],
              len(details), 0]
    write_lines(os.path.join(folder, "params.hex"), params, 8)
    write_lines(os.path.join(folder, "lane.hex"), lane, 2)
    setting_values = []
    for address, value_word in pairs:
        setting_values.extend([address, value_word])
    write_lines(os.path.join(folder, "settings.hex"), setting_values, 8)
    write_lines(os.path.join(folder, "code.hex"), model.pack_code(code_real, code_imag), 8)
    write_lines(os.path.join(folder, "expect.hex"), words, 8)
    return result


# ===========================================================================
# Case description
# ===========================================================================

def table(header, rows):
    """reStructuredText simple table."""
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def write_readme(results):
    case_rows = []
    for result in results:
        case_rows.append([
            result["name"],
            result["entry"]["purpose"],
            settings_text(result["settings"]),
            "%d" % result["doppler"],
            "%d" % result["lag"],
            "%d" % result["value"],
            "{:,}".format(result["cycles"]),
        ])

    hypothesis_rows = []
    for result in results:
        if len(result["details"]) > 1:
            for item in result["details"]:
                lag, value = item["peaks"][0]
                hypothesis_rows.append([result["name"], "%d" % item["doppler"], "%d" % lag, "%d" % value])

    peak_rows = []
    for result in results:
        if "second" in result["entry"]["expect"]:
            for rank, (lag, value) in enumerate(result["peaks"]):
                peak_rows.append([result["name"], "%d" % (rank + 1), "%d" % lag, "%d" % value,
                                  "%.2f" % (10 * math.log10(value / result["value"]))])

    ideal_rows = []
    ratios = []
    for result in results:
        if "ideal" in result:
            ratio = result["value"] / result["ideal"]
            ratios.append(ratio)
            ideal_rows.append([result["name"], "%d" % result["lag"], "%d" % result["value"],
                               "%.0f" % result["ideal"], "%d" % result["ideal_lag"], "%.4f" % ratio])
    tolerance = math.ceil(max(abs(ratio - 1) for ratio in ratios) * 100)

    block_rows = []
    for result in results:
        if "single" in result:
            block_rows.append([result["name"], "%d" % result["settings"]["DWELL_K"], "%d" % result["single"],
                               "%d" % result["value"]])

    noisy_rows = []
    for result in results:
        if result["entry"]["noise"] > 0:
            noisy_rows.append([result["name"], "%.1f" % result["entry"]["noise"], "%d" % result["limited"]])

    tie_rows = []
    for result in results:
        if result["tied"]:
            arrival = min(result["tied"], key=lambda n: (n % 4, n // 4))
            tie_rows.append([result["name"], "%d" % result["value"],
                             ", ".join("%d" % lag for lag in result["tied"]), "%d" % arrival,
                             ", ".join("%d" % lag for lag, _ in result["peaks"])])

    total = sum(result["cycles"] for result in results)
    header = ".. " + "=" * 75
    text = "\n".join([
        header,
        ".. README.rst : acquisition cases generated by the reference model",
        header,
        "",
        "======================",
        "Acquisition test cases",
        "======================",
        "",
        "Every folder here holds one dwell for the top-level testbench. The",
        "folders and this file are generated by the reference model and must",
        "not be edited by hand. They are written again, identically, by",
        "",
        "::",
        "",
        "    python3 model/make_cases.py",
        "",
        "The stimulus is generated by the model itself. The code is an 11-bit",
        "maximal-length sequence with about 19 samples per chip, and the noise",
        "comes from a counter-based generator with a fixed seed for each case.",
        "",
        "1 Files",
        "=======",
        "",
        "Each case folder contains the files in the following table. All are",
        "read with ``$readmemh`` and hold one hexadecimal value on each line.",
        "",
        table(["File", "Contents"], [
            ["params.hex", "P, A, SET count, report words, code flag, band, peak reports, 0"],
            ["lane.hex", "P lane samples {I[3:0], Q[3:0]}, repeated without end"],
            ["settings.hex", "address and value of each SET packet, in the order sent"],
            ["code.hex", "C_s[k] = {Re, Im} at line 512 s + k, one CODE_LOAD per subband"],
            ["expect.hex", "every peak report, then the dwell-end report"],
        ]),
        "",
        "Dwell sample j is lane stimulus index (A + j) mod P. A is 1,024 in",
        "every case, so that the start falls soon after the code load. Every case",
        "writes all twelve settings. The expected status word is 0, and the",
        "testbench compares its bits 2:0 only.",
        "",
        "2 Cases",
        "=======",
        "",
        "The cases are listed in the following table. The settings column gives",
        "DWELL_K, SPACING, the offsets d, PEAK_WINDOW, FWD_SCALE, INV_SCALE,",
        "PROD_SHIFT and MAG_SHIFT. The last three columns give the hypothesis",
        "and lag of the strongest reported peak, its magnitude and the",
        "estimated core cycles of the dwell.",
        "",
        table(["Case", "Purpose", "Settings", "d", "Lag", "Magnitude", "Cycles"], case_rows),
        "",
        "A few cases fix some scale settings to vary the shifts. The others are",
        "the least shifts at which no stage saturates, with the first stages of",
        "each transform halving. No value saturates in a noise-free case other",
        "than peak_ties (section 7). The",
        "estimate is 31,000 cycles for a K = 1 dwell plus 19,500 for each further",
        "hypothesis, and 3 N (K H - 1) + 31,000 cycles for a dwell of H",
        "hypotheses with K > 1. The code load, the settings and the wait for",
        "index A add about 2,100 cycles plus up to 3 P. The cases add up to",
        "about {:,} dwell cycles.".format(total),
        "",
        "3 Magnitude against the ideal correlation",
        "=========================================",
        "",
        "The DR-1 cases use a code of period 2,048, so the block holds a",
        "circular shift of the replica. The next table compares the strongest",
        "magnitude with ``|sum x conj(r)|^2`` over the lane samples of the block,",
        "scaled by the NCO amplitude (63), the filter gain (520/256), the decimation",
        "(1/4), the code gain G, 2,048 and every shift of the case.",
        "",
        table(["Case", "Lag", "Model", "Ideal", "Ideal lag", "Ratio"], ideal_rows),
        "",
        "The ratio lies between {:.4f} and {:.4f}, and the strongest lag".format(min(ratios), max(ratios)),
        "always equals the ideal one. The difference is not rounding. The",
        "32-tap prototype passes part of each neighbouring subband, which the",
        "decimation folds onto other bins, and the gain at a subband edge is",
        "half the centre gain. A testbench that holds the magnitude to the",
        "ideal correlation must therefore allow {} %, and more for a code".format(tolerance),
        "with more power near the subband edges.",
        "",
        "4 Hypotheses and peaks",
        "======================",
        "",
        "The strongest peak of every hypothesis in the cases with more than",
        "one hypothesis is given in the following table.",
        "",
        table(["Case", "d", "Lag", "Magnitude"], hypothesis_rows),
        "",
        "The four peaks of the two-delay case are given in the next table,",
        "with their level against the first. The third and fourth peaks lie",
        "on the slope of the first, exactly W lags from it.",
        "",
        table(["Case", "Peak", "Lag", "Magnitude", "dB"], peak_rows),
        "",
        "5 Accumulation",
        "==============",
        "",
        "With N = P every block of a dwell holds the same samples. The next",
        "table gives the strongest magnitude of one block alone, from the same",
        "settings with DWELL_K = 1, and the accumulated value, which is exactly",
        "K times as large.",
        "",
        table(["Case", "K", "One block", "Accumulated"], block_rows),
        "",
        "6 Noise",
        "=======",
        "",
        "The workload cases add complex noise of the given deviation in each",
        "part before the 4-bit quantization. Saturation is then allowed, and the",
        "next table gives the number of saturated values in the dwell.",
        "",
        table(["Case", "Noise", "Saturated"], noisy_rows),
        "",
        "7 Ties",
        "======",
        "",
        "The peak_ties case has no scaling in the magnitude, so the lags",
        "around the correlation peak saturate at 2^31 - 1 and tie. The lags",
        "leave the stitch by phase (n mod 4) and then by m, so a tied lag in",
        "phase 0 reaches the peak finder before the lowest tied lag, which must",
        "still win. The next table gives the tied lags, the first of them to",
        "arrive and the four reported lags.",
        "",
        table(["Case", "Magnitude", "Tied lags", "First to arrive", "Reported"], tie_rows),
        "",
    ])
    with open(os.path.join(CASES, "README.rst"), "w") as handle:
        handle.write(text)


# ===========================================================================
# Schedule cases
# ===========================================================================

# Cases of the top-level schedule tests in tests/top. A K > 1 case has its
# block spacing equal to its stimulus period, so every block holds the same
# samples whichever spacing slots the sequencer skips. Its spacing can then
# lie below 12,288, which brings each capture close to the end of the
# hypothesis before it.
SCHEDULE_LIST = [
    case("queue_k1", "K = 1 dwell of ten hypotheses back to back from d = -61", 2048,
         [(6.0, 0.4, -700, 3)], dict(hypotheses(-61, 10, 8), PEAK_WINDOW=12), {"doppler": 3, "lag": -700}),
    case("queue_k2", "K = 2 dwell of four hypotheses with N = P = 6,720", 6720,
         [(6.0, 1.1, 420, 0)], dict(hypotheses(-2, 4), DWELL_K=2, PEAK_WINDOW=24), {"doppler": 0, "lag": 420}),
]


def equivalent_spacing(period):
    """Least multiple of the period that the model's block list accepts."""
    return period * -(-model.LEAST_SPACING // period)


def block_sums(lane, period, align, settings, code_real, code_imag):
    """Accumulator contents after every block of the dwell, in lag order."""
    blocks_each = settings["DWELL_K"]
    starts = model.block_starts(settings)
    length = starts[-1] + model.BLOCK * model.SUBBANDS
    real, imag = model.dwell_samples(lane, period, align, length)
    real, imag = model.carrier_nco(real, imag, settings["NCO_FREQ"])
    spectra = []
    for start in starts:
        subband_real, subband_imag = model.analysis_bank(real, imag, start)
        spectra.append(model.transform(subband_real, subband_imag, settings["FWD_SCALE"], False))
    sums = []
    for h, doppler in enumerate(model.hypothesis_offsets(settings)):
        total = None
        for i in range(blocks_each):
            b = 0 if blocks_each == 1 else h * blocks_each + i
            y_real, y_imag = model.lag_results(spectra[b][0], spectra[b][1], code_real, code_imag, doppler, settings)
            z_real, z_imag = model.stitch(y_real, y_imag)
            total = model.accumulate(total, model.magnitude(z_real, z_imag, settings["MAG_SHIFT"]))
            sums.append(total)
    return sums


def schedule_readme(result):
    entry = result["entry"]
    settings = result["settings"]
    title = "Schedule case " + entry["name"]
    header = ".. " + "=" * 75
    paragraphs = [
        "This folder is generated by ``model/make_cases.py`` (function ``write_schedule_cases``) "
        "and must not be edited by hand. The files params.hex, lane.hex, settings.hex, code.hex "
        "and expect.hex have the format of every other case (Acquisition test cases, section 1).",
        "The case is a %s (%s). Its strongest peak lies at d = %d and lag %d with magnitude %s." % (
            entry["purpose"], settings_text(settings), result["doppler"], result["lag"],
            "{:,}".format(result["value"])),
        "lags.hex holds the accumulator contents after each block, 2,048 values in lag order "
        "n = 0 to 2,047 for each of the %d blocks, so that block i of hypothesis h starts at "
        "line 2,048 (%d h + i), counted from 0." % (len(result["sums"]), settings["DWELL_K"]),
    ]
    if settings["DWELL_K"] > 1:
        paragraphs.append(
            "The block spacing N equals the stimulus period P, so every block holds the same "
            "samples, and the reports do not depend on the spacing slots that the sequencer "
            "skips. The model's block list needs N of at least 12,288, so the dwell is computed "
            "with N = %s, which gives the same blocks." % "{:,}".format(result["model_spacing"]))
    lines = [header, ".. README.rst : schedule case %s, generated by model/make_cases.py" % entry["name"],
             header, "", "=" * len(title), title, "=" * len(title), ""]
    for paragraph in paragraphs:
        lines.extend(textwrap.wrap(paragraph, 72))
        lines.append("")
    return "\n".join(lines)


def generate_schedule(entry):
    name = entry["name"]
    period = entry["period"]
    lane, replica = make_lane(entry)
    code_real, code_imag, _ = model.code_spectrum(replica)

    # a spacing that the model accepts and that gives the same blocks
    model_entry = dict(entry, settings=dict(entry["settings"]))
    if entry["settings"]["DWELL_K"] > 1:
        model_entry["settings"]["SPACING"] = equivalent_spacing(period)
    settings, _ = choose_scaling(lane, model_entry, code_real, code_imag)

    counts = {}
    words, details = model.run_dwell(lane, period, entry["align"], settings, code_real, code_imag, counts, keep=True)
    if counts and sum(counts.values()):
        raise SystemExit("%s: %d saturated values" % (name, sum(counts.values())))
    best = max(details, key=lambda item: item["peaks"][0][1])
    strongest, value = best["peaks"][0]
    if best["doppler"] != entry["expect"]["doppler"] or strongest != entry["expect"]["lag"]:
        raise SystemExit("%s: strongest peak d %d lag %d" % (name, best["doppler"], strongest))
    sums = block_sums(lane, period, entry["align"], settings, code_real, code_imag)
    for h, item in enumerate(details):
        if not np.array_equal(sums[(h + 1) * settings["DWELL_K"] - 1], item["total"]):
            raise SystemExit("%s: block sums of hypothesis %d differ from the dwell" % (name, h))

    # the case states its own spacing
    model_spacing = settings["SPACING"]
    settings = dict(settings, SPACING=entry["settings"]["SPACING"])

    folder = os.path.join(CASES, name)
    os.makedirs(folder, exist_ok=True)
    pairs = model.setting_words(settings)
    params = [period, entry["align"], len(pairs), len(words), 1, entry["band"], len(details), 0]
    write_lines(os.path.join(folder, "params.hex"), params, 8)
    write_lines(os.path.join(folder, "lane.hex"), lane, 2)
    setting_values = []
    for address, value_word in pairs:
        setting_values.extend([address, value_word])
    write_lines(os.path.join(folder, "settings.hex"), setting_values, 8)
    write_lines(os.path.join(folder, "code.hex"), model.pack_code(code_real, code_imag), 8)
    write_lines(os.path.join(folder, "expect.hex"), words, 8)
    write_lines(os.path.join(folder, "lags.hex"), np.concatenate(sums), 8)
    result = {"entry": entry, "settings": settings, "doppler": best["doppler"], "lag": strongest,
              "value": value, "sums": sums, "model_spacing": model_spacing}
    with open(os.path.join(folder, "README.rst"), "w") as handle:
        handle.write(schedule_readme(result))
    return result


def write_schedule_cases():
    for entry in SCHEDULE_LIST:
        result = generate_schedule(entry)
        print("%-14s d %3d  lag %5d  magnitude %10d  %s" % (
            entry["name"], result["doppler"], result["lag"], result["value"], settings_text(result["settings"])))
    return 0


def main():
    os.makedirs(CASES, exist_ok=True)
    if sys.argv[1:] == ["--schedule"]:
        return write_schedule_cases()
    results = []
    for entry in CASE_LIST:
        result = generate(entry)
        print("%-14s d %3d  lag %5d  magnitude %10d  %s" % (
            result["name"], result["doppler"], result["lag"], result["value"], settings_text(result["settings"])))
        results.append(result)
    write_readme(results)
    write_schedule_cases()
    return 0


if __name__ == "__main__":
    sys.exit(main())
