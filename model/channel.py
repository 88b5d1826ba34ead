# ----------------------------------------------------------------------
# channel.py
# Synthetic channel and aggressor sample streams
# ----------------------------------------------------------------------

import math

import numpy as np

import cumbia_pre_model as m


def pattern(poly, state=1):
    """+-1 value of each position 0..510: +1 for data bit 1."""
    return 2 * m.data_bits(poly, state) - 1


def pulse(time, cursor, peak):
    """Channel pulse in LSB at a time in UI: fast rise, slower tail, one reflection."""
    offset = time - peak
    if offset < 0:
        value = math.exp(-offset * offset / (2 * 0.45 ** 2))
    else:
        value = 0.6 * math.exp(-offset * offset / (2 * 0.6 ** 2)) + 0.4 * math.exp(-offset / 1.2)
    reflection = time - peak - 9
    value += 0.04 * math.exp(-reflection * reflection / (2 * 0.5 ** 2))
    return cursor * value


def channel_taps(cursor, peak, lags=range(-3, 14)):
    """Pulse response of each phase, {lag: LSB}, sampled at lag + phase / 4."""
    return [{lag: pulse(lag + phase / 4, cursor, peak) for lag in lags} for phase in range(4)]


def crosstalk_taps(amplitude, centre, lags):
    """Aggressor response of each phase: a positive and a negative lobe one UI apart."""
    responses = []
    for phase in range(4):
        response = {}
        for lag in lags:
            time = lag + phase / 4 - centre
            response[lag] = amplitude * (math.exp(-time * time / 0.5) - math.exp(-(time - 1) ** 2 / 0.5))
        responses.append(response)
    return responses


def waveform(responses, signs):
    """Noiseless value at each position: sum over lags of response[k] signs[p - k]."""
    positions = np.arange(m.PERIOD)
    wave = np.zeros(m.PERIOD)
    for lag, value in responses.items():
        wave += value * signs[(positions - lag) % m.PERIOD]
    return wave


def phase_waveforms(victim, victim_poly, aggressors=()):
    """Noiseless waveform of each phase, 4 x 511.

    victim is a list of four {lag: LSB} responses to the victim PRBS.
    aggressors holds (poly, state at position 0, responses) entries.
    """
    waves = np.zeros((4, m.PERIOD))
    victim_signs = pattern(victim_poly)
    for phase in range(4):
        waves[phase] = waveform(victim[phase], victim_signs)
    for poly, state, responses in aggressors:
        signs = pattern(poly, state)
        for phase in range(4):
            waves[phase] += waveform(responses[phase], signs)
    return waves


def quantize(values):
    """Round to the nearest LSB and clip to the signed 10-bit range."""
    return np.clip(np.rint(values), -512, 511).astype(np.int64)


def record_samples(waves, start_position, periods, rng, sigma):
    """Samples of each phase, 4 x (N x 511), in UI order from start_position."""
    positions = (start_position + np.arange(periods * m.PERIOD)) % m.PERIOD
    noise = rng.normal(0.0, sigma, size=(4, positions.size))
    return quantize(waves[:, positions] + noise)


def cross_correlation_peak(first, second):
    """Largest |periodic cross-correlation| between two +-1 sequences over all shifts."""
    spectrum = np.fft.fft(first) * np.conj(np.fft.fft(second))
    return int(round(np.abs(np.fft.ifft(spectrum).real).max()))
