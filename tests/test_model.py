#!/usr/bin/env python3
# ============================================================================
# test_model.py   Self-test of the receiver reference model
# ============================================================================

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import bbrx_model as model  # noqa: E402


# ============================================================================
# FFT
# ============================================================================

def fft_frames():
    rng = np.random.default_rng(7)
    n = np.arange(128)
    frames = [np.zeros(128, dtype=complex) for _ in range(3)]
    frames[0][0] = 2047
    frames[1][37] = -1800 + 900j
    frames[2][127] = 1000j
    for tone in (0, 1, 9, 63, 64, 65, 120):
        frames.append(np.round(2000 * np.exp(2j * math.pi * tone * n / 128)))
    for _ in range(40):
        frames.append(rng.integers(-2048, 2048, 128) + 1j * rng.integers(-2048, 2048, 128))
    return frames


def test_fft_matches_numpy():
    # Each twiddle stage scales by 8191/8192, so the reference does too.
    worst = 0.0
    for u in fft_frames():
        exact = np.fft.fft(u) / 16 * (8191 / 8192) ** 2
        result = model.fft(u)
        worst = max(worst, np.max(np.abs(result.real - exact.real)),
                    np.max(np.abs(result.imag - exact.imag)))
    assert worst <= 3.0, "FFT differs from numpy by %.2f" % worst


def test_fft_output_words():
    u = np.zeros(128, dtype=complex)
    u[0] = 1600
    xi, xq = model.fft_int(np.real(u).astype(np.int64), np.imag(u).astype(np.int64))
    words = model.fft_words(xi, xq)
    assert len(words) == 64
    assert all(word == (100 << 32 | 100) for word in words), hex(words[0])


# ============================================================================
# CORDIC
# ============================================================================

def test_cordic_matches_atan2():
    # Inputs are only scaled down to 14 bits, so the error bound holds from
    # 2^14 up. Fourteen steps and the rounded arctangent table leave about
    # 6 units (2^-16 turn).
    rng = np.random.default_rng(11)
    worst = 0
    for _ in range(3000):
        magnitude = 2.0 ** rng.uniform(14, 38)
        angle = rng.uniform(0, 2 * math.pi)
        x = int(round(magnitude * math.cos(angle)))
        y = int(round(magnitude * math.sin(angle)))
        expected = math.atan2(y, x) / (2 * math.pi) * 65536
        error = (model.cordic(x, y) - expected + 32768) % 65536 - 32768
        worst = max(worst, abs(error))
    assert worst <= 6.5, "CORDIC differs from atan2 by %.2f units" % worst


def test_cordic_axes():
    assert model.cordic(0, 0) == 0
    assert model.cordic(5000, 0) in (0, 1, 65535)
    assert abs(model.cordic(-5000, 0) - 32768) <= 1
    assert abs(model.cordic(0, 5000) - 16384) <= 1
    assert abs(model.cordic(0, -5000) - 49152) <= 1


# ============================================================================
# Interleaver
# ============================================================================

def interleave_by_steps(bits, rate):
    n = rate.ncbps
    distinct = 6 // rate.tds
    tones = n // 10
    total = rate.ncbp6s
    symbol = [bits[i // n + distinct * (i % n)] for i in range(total)]
    tone = [symbol[(i // n) * n + (i % n) // tones + 10 * ((i % n) % tones)] for i in range(total)]
    return [tone[(i // n) * n + ((i % n) + (i // n) * 33) % n] for i in range(total)]


def test_interleaver_round_trip():
    rng = np.random.default_rng(13)
    for rate in model.RATES:
        bits = rng.integers(0, 2, rate.ncbp6s)
        order = model.interleaver_map(rate)
        assert sorted(order) == list(range(rate.ncbp6s)), rate
        sent = model.interleave(bits, rate)
        assert list(sent) == interleave_by_steps(list(bits), rate), rate
        assert np.array_equal(model.deinterleave(sent, rate), bits), rate


def test_block_read_combines_copies():
    rng = np.random.default_rng(17)
    for rate in model.RATES:
        bits = rng.integers(0, 2, rate.ncbp6s)
        sent = model.interleave(bits, rate)
        symbols = []
        for j in range(6 // rate.tds):
            chunk = sent[j * rate.ncbps:(j + 1) * rate.ncbps]
            values = np.zeros(200, dtype=np.int64)
            values[:rate.ncbps] = np.where(chunk > 0, 1, -1)
            if rate.fds:
                q = np.arange(rate.ncbps)
                values[model.fds_copy(q)] = values[q]
            symbols.extend([values] * rate.tds)
        expected = (2 if rate.fds else 1) * rate.tds
        result = model.read_block(symbols, rate)
        assert np.array_equal(result, np.where(bits > 0, expected, -expected)), rate


# ============================================================================
# Gearbox
# ============================================================================

def test_word_round_trip():
    rng = np.random.default_rng(19)
    xi = rng.integers(-128, 128, (4, 64))
    xq = rng.integers(-128, 128, (4, 64))
    words = model.samples_to_words(xi, xq)
    assert (words[0] & 0xFF) == (int(xi[0, 0]) & 0xFF)
    assert (words[0] >> 8 & 0xFF) == (int(xq[0, 0]) & 0xFF)
    assert (words[0] >> (128 * 3 + 16 * 7) & 0xFF) == (int(xi[3, 7]) & 0xFF)
    back_i, back_q = model.words_to_samples(words)
    assert np.array_equal(back_i, xi) and np.array_equal(back_q, xq)


# ============================================================================
# Acquisition with a burst preamble in the held band
# ============================================================================

BURST_SYNC = 9
BURST_PREAMBLE = 12


def held_band_stream(cfg, missed, turns_per_sample, lead_in=600, seed=5):
    """Burst preamble as the converter delivers it while afe_band holds BANDS[3].

    Symbols sent in other bands, and the packet sync symbols listed in
    missed, arrive as noise. Returns the streams and the first sample of
    the preamble.
    """
    rng = np.random.default_rng(seed)
    signs = np.array(cfg.pattern_a)
    symbols = BURST_PREAMBLE + 6
    length = lead_in + model.SYMBOL * (symbols + 2)
    noise = rng.normal(0, 3, (2, length))
    values = noise[0] + 1j * noise[1]
    for p in range(symbols):
        if cfg.bands[p % 6] != cfg.held_band or p in missed:
            continue
        start = lead_in + model.SYMBOL * p
        if p < BURST_SYNC:
            body = 40 * signs
        elif p < BURST_PREAMBLE:
            body = -40 * signs
        else:
            body = 40 * rng.choice([-1, 1], 128)
        values[start:start + 128] += body
    values *= np.exp(2j * np.pi * turns_per_sample * np.arange(length))
    xi = np.clip(np.round(values.real), -127, 127).astype(np.int64)
    xq = np.clip(np.round(values.imag), -127, 127).astype(np.int64)
    return np.tile(xi, (model.BRANCHES, 1)), np.tile(xq, (model.BRANCHES, 1)), lead_in


def burst_acquisition(bands, distance, confirm, missed, turns_per_sample=0.0):
    rng = np.random.default_rng(11)
    cfg = model.Config(bands=bands, distance=distance, confirm=confirm,
                       pattern_a=tuple(int(v) for v in rng.choice([-1, 1], 128)))
    xi, xq, lead_in = held_band_stream(cfg, missed, turns_per_sample)
    corr = model.Correlators(xi, xq, cfg)
    acq, _ = model.acquire(xi, xq, cfg, corr, 0)
    assert acq is not None and acq.frame_sync is not None, "no frame sync"
    first = (acq.peak - 127 - lead_in) // model.SYMBOL
    return acq, first + acq.frame_sync


def test_burst_confirm_three():
    acq, frame_sync = burst_acquisition((0, 1, 2, 0, 1, 2), 3, 3, ())
    assert frame_sync == BURST_SYNC, "frame sync at p=%d" % frame_sync
    assert acq.accumulated == 3, "%d offset symbols" % acq.accumulated


def test_burst_three_missed():
    acq, frame_sync = burst_acquisition((0, 1, 2, 0, 1, 2), 3, 2, (0,))
    assert frame_sync == BURST_SYNC, "frame sync at p=%d" % frame_sync


def test_burst_pairs_missed():
    for confirm in (1, 2, 3):
        acq, frame_sync = burst_acquisition((0, 0, 1, 1, 2, 2), 1, confirm, (2,))
        assert frame_sync == BURST_SYNC, "CONFIRM %d: frame sync at p=%d" % (confirm, frame_sync)


def test_burst_pairs_offset():
    turns = 0.0004
    acq, frame_sync = burst_acquisition((0, 0, 1, 1, 2, 2), 1, 2, (), turns)
    assert frame_sync == BURST_SYNC, "frame sync at p=%d" % frame_sync
    assert acq.accumulated == 1, "%d offset symbols" % acq.accumulated
    expected = turns * 2 ** 24
    assert abs(acq.delta - expected) < 0.05 * expected, "delta %d against %d" % (acq.delta, expected)


# ============================================================================
# Pilot polarity
# ============================================================================

# First values of p_l, from IEEE 802.11a's pilot polarity sequence
POLARITY_START = (1, 1, 1, 1, -1, -1, -1, 1, -1, -1, -1, -1, 1, 1, -1, 1)


def test_pilot_polarity_sequence():
    values = model.PILOT_POLARITY
    assert values[:16] == POLARITY_START, values[:16]
    assert len(values) == 127
    assert model.pilot_polarity(254)[127:] == values, "period is not 127"
    assert sum(values) == -1, "not a maximal-length sequence"


def flat_symbol(pilot_sign, cfg):
    # One branch with H = 2^12 on every tone, and the pilots sent with the
    # given polarity at a common phase of zero.
    hi = np.full(model.FFT_SIZE, 4096, dtype=np.int64)
    hq = np.zeros(model.FFT_SIZE, dtype=np.int64)
    yi = np.zeros(model.FFT_SIZE, dtype=np.int64)
    yq = np.zeros(model.FFT_SIZE, dtype=np.int64)
    for p, bin_number in enumerate(model.PILOT_BINS):
        re, im = cfg.pilot_ref[p]
        yi[bin_number] = 1000 * pilot_sign * re
        yq[bin_number] = 1000 * pilot_sign * im
    return [(yi, yq)], [(hi, hq)]


def test_pilot_polarity_removed():
    rng = np.random.default_rng(23)
    cfg = model.Config(pilot_ref=tuple((int(a), int(b)) for a, b in rng.choice((-1, 1), (12, 2))))
    for sign in (1, -1):
        spectra, estimates = flat_symbol(sign, cfg)
        theta_a = model.combine(spectra, estimates, cfg, sign)[2]
        assert theta_a in (0, 1, 65535), "polarity %d leaves a phase of %d" % (sign, theta_a)
    spectra, estimates = flat_symbol(-1, cfg)
    theta_a = model.combine(spectra, estimates, cfg, 1)[2]
    assert abs(theta_a - 32768) <= 1, "an unremoved polarity should turn the phase by half a turn"


# ============================================================================
# Dual-carrier weights
# ============================================================================

def truncated_weight_values(zi, zq, gains, shift):
    # The demapper before the max-log one: each tone weighted by the other
    # tone's gain, both gains cut to six bits.
    values = np.zeros(200, dtype=np.int64)
    for k in range(50):
        lower = int(gains[k])
        upper = int(gains[k + 50])
        cut = max(0, (lower | upper).bit_length() - 6)
        g = model.dcm_index(k)
        for part, z in ((0, zi), (50, zq)):
            u = (upper >> cut) * int(z[k])
            v = (lower >> cut) * int(z[k + 50])
            values[g + part] = model.soft((2 * u + v) >> 5, shift)
            values[g + part + 1] = model.soft((u - 2 * v) >> 5, shift)
    return values


def dcm_symbol(rng, strong, ratio, snr_db, estimates=2):
    # z' of a tone is g sqrt(2) / N times the sent value plus noise of
    # variance proportional to g, as after the combiner. The SNR is given at
    # a gain of 2,048. The weaker tone of each pair, on a random side, has
    # the stronger gain over ratio, or zero gain for a ratio of 0.
    bits = rng.integers(0, 2, 200)
    level = 2 * bits - 1
    sent = np.zeros(100, dtype=complex)
    for k in range(50):
        g = model.dcm_index(k)
        a = level[g] + 1j * level[g + 50]
        b = level[g + 1] + 1j * level[g + 51]
        sent[k] = (2 * a + b) / math.sqrt(10)
        sent[k + 50] = (a - 2 * b) / math.sqrt(10)
    weak = strong // ratio if ratio else np.zeros(50, dtype=np.int64)
    swap = rng.random(50) < 0.5
    gains = np.concatenate((np.where(swap, weak, strong), np.where(swap, strong, weak)))
    variance = 2 * 2048 / (estimates ** 2 * 10 ** (snr_db / 10))
    noise_rms = np.sqrt(gains * variance / 2)
    noise = noise_rms * (rng.standard_normal(100) + 1j * rng.standard_normal(100))
    z = gains * math.sqrt(2) / estimates * sent + noise
    return bits, np.round(z.real).astype(np.int64), np.round(z.imag).astype(np.int64), gains


def dcm_errors(ratio, seed):
    """Bit errors of the truncated weights and of the max-log demapper over
    8,000 bits of a three-band code at 14 dB, stronger gains 1,000 to 4,000."""
    rng = np.random.default_rng(seed)
    cfg = model.Config(bands=(0, 1, 2, 0, 1, 2), soft_shift=0)
    old_errors = 0
    new_errors = 0
    for _ in range(40):
        strong = rng.integers(1000, 4000, 50)
        bits, zi, zq, gains = dcm_symbol(rng, strong, ratio, 14.0)
        old = truncated_weight_values(zi, zq, gains, cfg.soft_shift)
        new = model.demap(zi, zq, model.RATES[7], cfg, gains, 0)
        old_errors += int(np.sum((old > 0) != (bits > 0)))
        new_errors += int(np.sum((new > 0) != (bits > 0)))
    return old_errors, new_errors


def test_dcm_gain_ratio_8():
    # Truncated weights 98 errors, max-log 21
    old_errors, new_errors = dcm_errors(8, 41)
    assert new_errors < 50, "max-log: %d of 8000 (truncated weights %d)" % (new_errors, old_errors)


def test_dcm_gain_ratio_40():
    # Truncated weights 1,341 errors, max-log 76. A weak tone below 2^n of
    # the stronger gain truncates to a weight of 0.
    old_errors, new_errors = dcm_errors(40, 43)
    assert new_errors < 150, "max-log: %d of 8000 (truncated weights %d)" % (new_errors, old_errors)


def test_dcm_zero_gain_tone():
    # Truncated weights 4,037 errors (every value 0), max-log 100, all
    # decided from the stronger tone.
    old_errors, new_errors = dcm_errors(0, 47)
    assert new_errors < 200, "max-log: %d of 8000 (truncated weights %d)" % (new_errors, old_errors)


def test_dcm_matches_max_log():
    # The clamp form equals four times the max-log difference of the four
    # hypotheses, with the exact c = 1 / (sqrt(5) N) and an unrounded offset.
    rng = np.random.default_rng(53)
    for estimates in (1, 2, 3, 6):
        c = 1 / (math.sqrt(5) * estimates)
        for _ in range(2000):
            gain_k, gain_m = (int(g) for g in rng.integers(0, 32768, 2))
            y_k, y_m = (int(y) for y in rng.integers(-32768, 32768, 2))
            offset = 2 * c * (gain_m - gain_k)
            p = 2 * y_k + y_m
            q = y_k - 2 * y_m
            a = p + model.dcm_clamp(q, offset)
            b = q + model.dcm_clamp(p, offset)
            metric = {}
            for sa in (1, -1):
                for sb in (1, -1):
                    s_k = 2 * sa + sb
                    s_m = sa - 2 * sb
                    metric[(sa, sb)] = c * (gain_k * s_k ** 2 + gain_m * s_m ** 2) - 2 * (y_k * s_k + y_m * s_m)
            soft_a = min(metric[(-1, 1)], metric[(-1, -1)]) - min(metric[(1, 1)], metric[(1, -1)])
            soft_b = min(metric[(1, -1)], metric[(-1, -1)]) - min(metric[(1, 1)], metric[(-1, 1)])
            assert abs(soft_a - 4 * a) < 1e-6 * max(1.0, abs(soft_a)), (gain_k, gain_m, y_k, y_m)
            assert abs(soft_b - 4 * b) < 1e-6 * max(1.0, abs(soft_b)), (gain_k, gain_m, y_k, y_m)
    assert model.DCM_OFFSET_SCALE[1:] == tuple(round(256 / (math.sqrt(5) * n)) for n in range(1, 7))


def test_dcm_equal_gains():
    # Equal gains give half the linear values 2 z_k + z_m and z_k - 2 z_m
    # at every gain, so 63 and 64 give the same scale.
    rng = np.random.default_rng(31)
    cfg = model.Config(soft_shift=9)
    for gain in (63, 64, 4095):
        zi = rng.integers(-2048, 2048, 100)
        zq = rng.integers(-2048, 2048, 100)
        values = model.demap(zi, zq, model.RATES[6], cfg, np.full(100, gain))
        for k in range(50):
            g = model.dcm_index(k)
            assert values[g] == model.soft((2 * zi[k] + zi[k + 50]) >> 1, 9), (gain, k)
            assert values[g + 51] == model.soft((zq[k] - 2 * zq[k + 50]) >> 1, 9), (gain, k)


def test_dcm_scale_against_qpsk():
    # Without noise a DCM value is sqrt(5) / 2 times a QPSK value of the
    # same gain, so one SOFT_SHIFT serves both.
    rng = np.random.default_rng(59)
    bits, zi, zq, gains = dcm_symbol(rng, np.full(50, 2048), 1, 200.0)
    pairs = [model.dcm_part(zi[k], zi[k + 50], model.dcm_offset(gains[k], gains[k + 50], 57))
             for k in range(50)]
    dcm_level = np.mean([abs(a) for a, _ in pairs])
    qpsk_level = 2048 * math.sqrt(2) / 2 / math.sqrt(2)
    assert abs(dcm_level / qpsk_level - math.sqrt(5) / 2) < 0.01, dcm_level / qpsk_level


# ============================================================================
# Gain control
# ============================================================================

def quiet_noise(length, magnitude):
    # |I| + |Q| is exactly the magnitude on every sample
    xi = np.full((model.BRANCHES, length), magnitude, dtype=np.int64)
    xq = np.zeros((model.BRANCHES, length), dtype=np.int64)
    return xi, xq


def test_gain_back_to_back_packets():
    # Packet A ends at sample 3,000 and B triggers at 3,200, while A is still
    # being demapped. The code returns to INIT at 3,000 and block 11 (samples
    # 2,816 to 3,071) adapts before B holds it.
    cfg = model.Config()
    xi, xq = quiet_noise(6144, 8)
    busy = [(1000, 3000), (3200, 5000)]
    changes = model.gain_control(xi, xq, cfg, busy)
    codes = {sample: value[0] for sample, value in changes}
    assert codes[767] == cfg.agc_init + 3
    assert codes.get(3000) == cfg.agc_init
    assert codes.get(3071) == cfg.agc_init + 1
    assert [sample for sample in codes if 3071 < sample <= 5000] == [5000]
    assert codes[5119] == cfg.agc_init + 1


def test_gain_timeout_end_sample():
    # The last test's lag is 4,851, so the end sample is 4,863 at full rate
    # and block 18 (last sample 4,863) is held, while at reduced rate block
    # 19 (last sample 5,119) is free again.
    full = model.Config()
    reduced = model.Config(reduced=True)
    lag = 4851
    assert lag + model.timeout_end(full) == 4863
    assert lag + model.timeout_end(reduced) == 4874
    assert model.timeout_end(full, tested=False) == 5
    assert model.timeout_end(reduced, tested=False) == 9
    xi, xq = quiet_noise(5120, 8)
    changes = model.gain_control(xi, xq, full, [(4000, lag + model.timeout_end(full))])
    held = [sample for sample, _ in changes if 4000 <= sample <= 4863]
    assert held == [4863]
    assert changes[-1] == (5119, {b: full.agc_init + 1 for b in full.branches})


# ============================================================================
# Gain within a packet
# ============================================================================

def test_gain_log_table():
    assert [model.log_level(x) for x in (0, 1, 2, 3, 28, 127, 128, 255, 256)] == [0, 0, 8, 13, 38, 56, 56, 64, 64]
    errors = [model.log_level(x) / 8.0 - math.log2(x) for x in range(1, 257)]
    assert -0.1135 <= min(errors) and max(errors) <= 0.0531, (min(errors), max(errors))
    assert all(model.log_level(x) <= model.log_level(x + 1) for x in range(1, 256))


def test_gain_step_over_every_mean():
    # One code per dB is CODES 96, 6.0206 / 6 dB a code. From every mean the
    # step leaves the level between 0.92 dB below and 0.62 dB above TARGET.
    cfg = model.Config()
    code_db = 16 * 20 * math.log10(2) / cfg.agc_codes
    levels = []
    for mean in range(1, 257):
        level = 20 * math.log10(mean) + code_db * model.gain_step(cfg, mean) - 20 * math.log10(cfg.target)
        levels.append(level)
    assert -0.925 < min(levels) and max(levels) < 0.625, (min(levels), max(levels))


def test_gain_step_of_a_clipped_window():
    # Parts all at -128 give a mean of 256, which must step down, not up
    cfg = model.Config()
    assert model.gain_step(cfg, 256) == -19 and model.gain_step(cfg, 127) == -13
    assert model.gain_step(cfg, 28) == 0
    assert model.gain_step(model.Config(agc_codes=0), 256) == 0
    assert model.gain_step(model.Config(agc_target=0), 1) == 0


def gain_stream(length, magnitudes):
    """Samples whose |I| + |Q| is the given magnitude from each first sample on."""
    xi = np.zeros((model.BRANCHES, length), dtype=np.int64)
    for first, magnitude in magnitudes:
        xi[:, first:] = magnitude
    return xi, np.zeros_like(xi)


# Block steps stay out of the way of the steps within a packet
QUIET_BLOCKS = dict(agc_low=0, agc_high=255)


def stepping_packet(trigger, peak, symbols, end, failed=None):
    search = model.Search(trigger, peak, 0, (0, 1, 2, 3), list(symbols))
    failures = [(trigger, failed)] if failed is not None else []
    acquisition = model.Acquisition(trigger, 0, peak, (0, 1, 2, 3), failures=failures, searches=[search])
    return model.Packet(acquisition, first_sample=trigger, end_sample=end)


def test_gain_windows_whole_and_tail():
    # The window of j = 1 starts 38 samples after P, so it qualifies whole
    # from P 106 lags after n0 on, and its last 64 samples from 42 lags on.
    # The first half of the window reads 8 and the second 112, so the step
    # tells which of them was measured.
    cfg = model.Config(**QUIET_BLOCKS)
    whole = 32 + model.gain_step(cfg, (64 * 8 + 64 * 112) >> 7)
    tail = 32 + model.gain_step(cfg, 112)
    for offset, code in ((106, whole), (105, tail), (42, tail), (41, None)):
        peak = 1000 + offset
        xi, xq = gain_stream(8000, [(0, 112)])
        xi[:, peak + 165 - 127:peak + 165 - 63] = 8
        packet = stepping_packet(1000, peak, [1], 7000)
        changes = [change for change in model.gain_changes(xi, xq, cfg, [packet]) if change.kind == "step"]
        assert [change.codes[0] for change in changes] == ([code] if code else []), (offset, changes)


def test_gain_step_words_and_settle():
    # A step of lag n shows on afe_gain from word n // 8 + 4 and settles D
    # words later. The next lag's window starts before that, so only its
    # last 64 samples qualify.
    for settle, delay in ((2, 2), (0, 1), (15, 15)):
        cfg = model.Config(agc_settle=settle, **QUIET_BLOCKS)
        xi, xq = gain_stream(9000, [(0, 200)])
        packet = stepping_packet(1000, 1200, [1, 2, 3], 8000)
        changes = [change for change in model.gain_changes(xi, xq, cfg, [packet]) if change.kind == "step"]
        lag = 1200 + 165
        assert changes[0].word == lag // 8 + 4 and changes[0].settle == lag // 8 + 4 + delay, changes[0]
        assert changes[0].codes == (32 + model.gain_step(cfg, 200),) * 4
        # The mean does not follow the code here, so the second lag steps
        # again on its last 64 samples when those lie after the settle word.
        tail = lag + 165 - 63
        second = [change for change in changes if change.sample == lag + 165]
        assert bool(second) == (tail // 8 >= changes[0].settle), (settle, changes)


def test_gain_no_step_after_frame_sync():
    # A locked packet steps at the held band's symbols up to j_fs only, and
    # its codes hold to the end sample.
    rng = np.random.default_rng(11)
    cfg = model.Config(bands=(0, 0, 0, 0, 0, 0), distance=1,
                       pattern_a=tuple(int(v) for v in rng.choice([-1, 1], 128)))
    xi, xq, _ = held_band_stream(cfg, (), 0.0)
    corr = model.Correlators(xi, xq, cfg)
    acq, _ = model.acquire(xi, xq, cfg, corr, 0)
    assert acq.frame_sync is not None
    packet = model.Packet(acq, first_sample=acq.trigger, end_sample=xi.shape[1] - 1)
    changes = model.gain_changes(xi, xq, cfg, [packet])
    last = acq.peak + model.SYMBOL * acq.frame_sync
    assert max(acq.searches[-1].symbols) == acq.frame_sync
    assert all(change.sample <= last for change in changes if change.kind == "step")


def test_gain_end_return_word():
    # INIT from the edge that captures word W + 1 when the sample before the
    # end sample lies at 5 or less in its word at full rate, 3 or less at
    # reduced rate, and W + 2 otherwise.
    full = model.Config()
    reduced = model.Config(reduced=True)
    assert [model.end_word(full, 8 * 100 + s + 1) for s in range(8)] == [101] * 6 + [102] * 2
    assert [model.end_word(reduced, 8 * 100 + s + 1) for s in range(8)] == [101] * 4 + [102] * 4
    xi, xq = gain_stream(8000, [(0, 200), (5000, 30)])
    packet = stepping_packet(1000, 1200, [1], 4001)
    changes = model.gain_changes(xi, xq, model.Config(**QUIET_BLOCKS), [packet])
    assert changes[-1].kind == "end" and changes[-1].word == 501 and changes[-1].codes == (32,) * 4


def test_gain_failed_confirmation_returns():
    # A search that stepped and then failed returns every code to the one
    # held at its trigger, from word W + 4 of its failed lag, with a settle
    # word.
    cfg = model.Config(**QUIET_BLOCKS)
    xi, xq = gain_stream(8000, [(0, 200)])
    packet = stepping_packet(1000, 1200, [1], 7000, failed=1200 + 2 * 165)
    changes = [change for change in model.gain_changes(xi, xq, cfg, [packet]) if change.kind in ("step", "return")]
    assert [change.kind for change in changes] == ["step", "return"]
    assert changes[1].codes == (32,) * 4 and changes[1].word == (1200 + 330) // 8 + 4
    assert changes[1].settle == changes[1].word + cfg.settle


def test_gain_codes_zero_is_release_1_0():
    cfg = model.Config(agc_codes=0, **QUIET_BLOCKS)
    xi, xq = gain_stream(8000, [(0, 200)])
    packet = stepping_packet(1000, 1200, [1, 2, 3], 7000)
    assert model.gain_changes(xi, xq, cfg, [packet]) == []


def test_gain_block_step_words():
    # A block step shows from word B + 2 at full rate and B + 3 at reduced
    # rate, and its settle word is B + 3 + D at both.
    for reduced, lag in ((False, 2), (True, 3)):
        cfg = model.Config(reduced=reduced)
        xi, xq = gain_stream(512, [(0, 8)])
        changes = model.gain_changes(xi, xq, cfg, [])
        assert [(change.word, change.settle) for change in changes] == [(31 + lag, 34 + cfg.settle),
                                                                        (63 + lag, 66 + cfg.settle)]


# ============================================================================
# Converter
# ============================================================================

def test_converter_gain_table():
    assert model.GAIN_TABLE[32] == 1 << 16
    ratios = model.GAIN_TABLE[1:] / model.GAIN_TABLE[:-1]
    assert np.all(np.abs(20 * np.log10(ratios) - 1.0) < 0.01)
    assert model.GAIN_TABLE[0] > 0 and model.GAIN_TABLE[63] < 1 << 22


def test_converter_unity_and_clipping():
    si = np.arange(-200, 200, dtype=np.int64)[None, :].repeat(model.BRANCHES, axis=0)[:, :392] * 16
    sq = -si
    codes = np.full((model.BRANCHES, 49), 32, dtype=np.int64)
    xi, xq, clipped = model.convert(si, sq, codes)
    expected = np.clip(si // 16, -128, 127)
    assert np.array_equal(xi, expected) and np.array_equal(xq, np.clip(-si // 16, -128, 127))
    assert np.array_equal(clipped, (np.abs(si // 16) > 127) | (si // 16 == 128) | (-si // 16 > 127))
    free, _, _ = model.convert(si, sq, codes, clip=False)
    assert np.array_equal(free, si // 16)


def test_converter_codes_follow_afe_gain():
    afe = np.array([[32, 32, 20, 20, 20, 40, 40, 40]] * model.BRANCHES)
    assert model.conversion_codes(afe, 2)[0].tolist() == [0, 0, 32, 32, 20, 20, 20, 40]
    assert model.conversion_codes(afe, 1)[0].tolist() == [0, 32, 32, 20, 20, 20, 40, 40]


def strong_packet(codes):
    import gen_cases
    case = gen_cases.CaseSpec("strong_test", 121, [
        gen_cases.PacketSpec(rate=7, payload=6, cfo_ppm=10.0, gap=0, level_db=gen_cases.STRONG_LEVEL_DB,
                             agc_codes=codes, block_clear=True)],
        noise_rms=gen_cases.STRONG_NOISE_RMS, block_steps=False)
    _, sent, signal, configs, requests = gen_cases.build_case(case)
    loop = gen_cases.receive_closed(signal, configs, requests, [True])
    packet = loop.found[0]
    sections = model.packet_sections(packet, sent[0].start)
    return model.clipped_counts(loop.clipped, configs[0].branches, sections)


def test_converter_strong_packet_clipping():
    # A packet 20 dB above idle noise between AGC.LOW and AGC.HIGH is
    # clipped through its body without steps, and only in its preamble with
    # them.
    without = strong_packet(0)
    steps = strong_packet(96)
    assert all(count > 100 for count in without), without
    assert steps[0] > 0 and steps[1:] == [0, 0, 0], steps


# ============================================================================
# Sample clock drift
# ============================================================================

def run_tracker(slopes, first=model.CE_SYMBOLS):
    tracker = model.DriftTracker()
    moves = []
    for k, slope in enumerate(slopes, start=first):
        move = tracker.update(k, slope)
        if move is not None:
            moves.append((k,) + move)
    return tracker, moves


def test_drift_tracker_follows_steady_drift():
    for sign in (1, -1):
        tracker = model.DriftTracker()
        moves = []
        for k in range(model.CE_SYMBOLS, 400):
            drift = sign * 0.0066 * (k - 2.5) - tracker.offset(k)
            move = tracker.update(k, int(round(-model.DRIFT_SAMPLE * drift)))
            if move is not None:
                moves.append((k,) + move)
        assert len(moves) == 3, moves
        assert all(direction == sign for _, _, direction in moves), moves
        assert all(effect == k + model.DRIFT_DELAY for k, effect, _ in moves), moves
        for k in range(model.CE_SYMBOLS, 400):
            residual = sign * 0.0066 * (k - 2.5) - tracker.offset(k)
            assert abs(residual) < 0.6, (sign, k, residual)


def test_drift_full_length():
    # 4,095 bytes at 53.3 Mb/s give 1,968 payload symbols, body symbols 0 to
    # 1,985. At 40 ppm the offset reaches 13 samples, so an afe_band change
    # lies up to two words off, and the residual reaches 0.571 sample.
    last = model.PAYLOAD_FIRST + 6 * -(-(8 * 4095 + 38) // 100) - 1
    assert last == 1985
    for sign in (1, -1):
        tracker = model.DriftTracker()
        worst = 0.0
        words = 0
        for k in range(model.CE_SYMBOLS, last + 1):
            drift = sign * 40e-6 * model.SYMBOL * (k - 2.5)
            residual = drift - tracker.offset(k)
            worst = max(worst, abs(residual))
            tracker.update(k, int(round(-model.DRIFT_SAMPLE * residual)))
            edge = model.SYMBOL * k + model.WINDOW
            for start in range(8):
                moved = (start + edge + tracker.offset(k)) // 8 - (start + edge) // 8
                words = max(words, abs(moved))
        assert len(tracker.moves) == 13, tracker.moves
        assert tracker.offset(last) == 13 * sign
        assert 0.56 < worst < 0.575, worst
        assert words == 2, words


def test_drift_tracker_waits_for_payload():
    tracker, moves = run_tracker([-9000] * 12 + [-9000])
    assert moves == [(model.PAYLOAD_FIRST, model.PAYLOAD_FIRST + model.DRIFT_DELAY, 1)], moves


def test_drift_tracker_corrects_slopes_before_the_move():
    # Slopes of windows placed before the move are put on the moved scale,
    # so a steady half-sample slope does not pull the tracked value back.
    tracker = model.DriftTracker()
    tracker.tracked = -2561
    move = tracker.update(model.PAYLOAD_FIRST, -2561)
    assert move == (model.PAYLOAD_FIRST + model.DRIFT_DELAY, 1)
    assert tracker.tracked == -2561 + model.DRIFT_SAMPLE
    before = tracker.tracked
    for k in range(model.PAYLOAD_FIRST + 1, model.PAYLOAD_FIRST + model.DRIFT_DELAY):
        assert tracker.update(k, -2561) is None
    assert tracker.tracked == before


def test_drift_tracker_holds_one_move():
    tracker, moves = run_tracker([0] * 12 + [-30000, 30000, 30000, 30000, 30000, 30000])
    assert [m[0] for m in moves] == [18, 22], moves
    assert [m[2] for m in moves] == [1, -1], moves


def test_drift_order_across_256():
    # A move decided at k = 253 takes effect at 257, which is 1 modulo 256.
    # Symbols 254 to 256 are still corrected and decide nothing.
    tracker = model.DriftTracker()
    for k in range(model.CE_SYMBOLS, 253):
        assert tracker.update(k, 0) is None
    tracker.tracked = -2561
    assert tracker.update(253, -2561) == (257, 1)
    for k in (254, 255, 256):
        tracked = tracker.tracked
        assert tracker.update(k, -30000) is None, k
        corrected = -30000 + model.DRIFT_SAMPLE
        assert tracker.tracked == tracked + ((corrected - tracked) >> model.DRIFT_GAIN_SHIFT), k
    assert tracker.update(257, -30000) == (261, 1)
    assert [tracker.offset(k) for k in (256, 257, 260, 261)] == [0, 1, 1, 2]


def test_symbol_order_modulo_256():
    assert model.symbol_before(254, 257) and model.symbol_before(255, 256)
    assert not model.symbol_before(257, 257) and not model.symbol_before(258, 257)
    assert model.symbol_before(1983, 1985) and model.symbol_before(22, 150) and not model.symbol_before(22, 151)


def test_drift_threshold_is_strict():
    tracker = model.DriftTracker()
    tracker.tracked = model.DRIFT_HALF
    assert tracker.update(model.PAYLOAD_FIRST, model.DRIFT_HALF) is None
    tracker.tracked = -model.DRIFT_HALF
    assert tracker.update(model.PAYLOAD_FIRST, -model.DRIFT_HALF) is None


def drift_packet(ppm, rate, symbols, reduced=False):
    import gen_cases
    case = gen_cases.CaseSpec("drift_test", 120, [
        gen_cases.PacketSpec(rate=rate, payload=symbols, cfo_ppm=20.0, drift_ppm=ppm,
                             reduced=reduced, gap=0)])
    _, sent, signal, configs, requests = gen_cases.build_case(case)
    loop = gen_cases.receive_closed(signal, configs, requests, [True])
    found = model.receive_samples(loop.xi, loop.xq, configs, requests, trace=True)
    assert len(found) == 1 and found[0].error == model.ERROR_NONE
    return sent[0], found[0], configs[0]


def test_drift_packet_across_256():
    # At these figures the second move of a 53.3 Mb/s packet is decided at
    # body symbol 253 and takes effect at 257.
    for ppm in (37.7, -37.3):
        sent, packet, cfg = drift_packet(ppm, 0, 300)
        direction = -1 if ppm > 0 else 1
        moves = [(k, move) for k, _, move in packet.trace["drift"] if move]
        assert (253, (257, direction)) in moves, (ppm, moves)
        offsets = packet.offsets
        assert offsets[253] == offsets[254] == offsets[255] == offsets[256], (ppm, offsets[250:260])
        assert offsets[257] == offsets[256] + direction, (ppm, offsets[250:260])

        # Slopes of 254 to 256 are taken on the moved scale, so the tracked
        # slope does not fall back by an eighth of a sample a symbol.
        tracked = {k: value for k, value, _ in packet.trace["drift"]}
        steps = [abs(tracked[k] - tracked[k - 1]) for k in range(254, 259)]
        assert max(steps) < 160, (ppm, steps)
        drift = ppm * 1e-6
        for k, offset in enumerate(offsets):
            residual = offset + model.SYMBOL * k * drift / (1.0 + drift)
            assert abs(residual) < 0.6, (ppm, k, offset, residual)


def test_drift_packet_windows_follow_the_symbols():
    # A positive figure shortens the symbol spacing (the converter is slow),
    # so the windows must move earlier.
    # At 480 Mb/s a 12-bit LENGTH allows 222 payload symbols, whose drift
    # reaches 1.5 samples only at the last symbol, so the second move is
    # dropped there and one move is required.
    cases = ((40.0, 0, 300, True, 2), (-40.0, 0, 264, False, 2), (-40.0, 7, 222, False, 1))
    for ppm, rate, symbols, reduced, least in cases:
        sent, packet, cfg = drift_packet(ppm, rate, symbols, reduced)
        drift = ppm * 1e-6
        count = len(packet.offsets)
        assert abs(model.SYMBOL * count * drift) > 1.5
        moves = [move for _, _, move in packet.trace["drift"] if move and move[0] < count]
        assert len(moves) >= least, moves
        assert all(direction == (-1 if ppm > 0 else 1) for _, direction in moves), moves
        for k, offset in enumerate(packet.offsets):
            residual = offset + model.SYMBOL * k * drift / (1.0 + drift)
            assert abs(residual) < 0.75, (ppm, k, offset, residual)

        # The hop schedule follows the moved symbol starts
        for k in range(count):
            tau = packet.tau0 + model.SYMBOL * k + packet.offsets[k]
            _, cut = model.hop_step(cfg, tau, k, count)
            assert packet.cuts[k] == cut
        assert packet.end_sample == packet.last_window + model.WINDOW

        # The drift estimate, offset less tracked slope, has no step at a move
        estimate = []
        pending = 0
        for k, tracked, move in packet.trace["drift"]:
            if move:
                pending += move[1]
            estimate.append(pending - tracked / model.DRIFT_SAMPLE)
        steps = np.abs(np.diff(estimate))
        assert steps.max() < 0.25, steps.max()

        import gen_cases
        agree, wrong = gen_cases.agreement(packet, sent.blocks)
        total = sum(len(coded) for coded in sent.blocks)
        assert agree > 0.99 * total and wrong == 0, (agree, wrong, total)


# ============================================================================
# Plain run
# ============================================================================

def main():
    tests = [value for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    failed = 0
    for test in tests:
        try:
            test()
            print("PASS %s" % test.__name__)
        except AssertionError as error:
            failed += 1
            print("FAIL %s: %s" % (test.__name__, error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
