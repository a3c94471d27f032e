import math

import numpy as np

import hmc_model as hm

# capture signal band, bins 1 .. 150 of 512 on either side
BAND = 150 / 512
FIT_LAGS = range(-4, 5)
BAND_POINTS = 301
SEARCH_LAGS = range(-64, 65)
# a run whose capture shows a delay this far from the one its settings were made for is repeated
MISMATCH = 0.125


class Settings:
    def __init__(self, align_shift, gain_word, obs_fir, delay, gain):
        self.align_shift = align_shift
        self.gain_word = gain_word
        self.obs_fir = obs_fir
        self.delay = delay
        self.gain = gain


def capture_signals(cap_i, cap_q, cap_obs):
    x = np.array([hm.unpack_capture(a)[0] + 1j * hm.unpack_capture(b)[0] for a, b in zip(cap_i, cap_q)])
    obs = np.array([complex(*hm.unpack_obs(word)) for word in cap_obs])
    return x, obs


def band_grid():
    return 2 * np.pi * np.linspace(-BAND, BAND, BAND_POINTS)


def coarse_lag(x, obs):
    """Whole-slot lag of the largest cross-correlation, over lags -64 .. 64."""
    best = 0
    best_power = -1.0
    for lag in SEARCH_LAGS:
        rows = np.arange(max(0, lag), min(len(x), len(x) + lag))
        power = abs(np.vdot(x[rows - lag], obs[rows])) ** 2 / len(rows)
        if power > best_power:
            best = lag
            best_power = power
    return best


def estimate(cap_i, cap_q, cap_obs):
    """Delay in slots (observation late is positive) and complex gain of the observation
    against the transmitted x: the peak of the cross-correlation, then a least-squares fit
    over lags -4 .. 4 around it."""
    x, obs = capture_signals(cap_i, cap_q, cap_obs)
    whole = coarse_lag(x, obs)
    lags = np.array(FIT_LAGS) + whole
    rows = np.arange(max(0, lags.max()), min(len(x), len(x) + lags.min()))
    columns = np.stack([x[rows - lag] for lag in lags], 1)
    fit, *_ = np.linalg.lstsq(columns, obs[rows], rcond=None)

    # phase slope of the fitted response over the band
    omega = band_grid()
    response = np.exp(-1j * np.outer(omega, lags)) @ fit
    slope, intercept = np.polyfit(omega, np.unwrap(np.angle(response)), 1)
    return -slope, np.mean(np.abs(response)) * np.exp(1j * intercept)


def design(fraction, taps=hm.OBS_FIR_TAPS, quantize=True):
    """Interpolator taps in Q1.10 that advance the observation by fraction (0 .. 1) of a slot,
    least squares over the band. Fewer than 8 taps sit in the middle of the 8."""
    omega = band_grid()
    first = hm.OBS_FIR_CENTRE - (taps - 1) // 2
    offsets = np.arange(taps) + first - hm.OBS_FIR_CENTRE
    basis = np.exp(1j * np.outer(omega, offsets))
    wanted = np.exp(1j * omega * fraction)
    fitted, *_ = np.linalg.lstsq(np.vstack([basis.real, basis.imag]),
                                 np.concatenate([wanted.real, wanted.imag]), rcond=None)
    scale = 1 << hm.OBS_FIR_BITS
    result = [0.0 if not quantize else 0] * hm.OBS_FIR_TAPS
    for k, value in enumerate(fitted):
        result[first + k] = (int(max(-2048, min(2047, math.floor(value * scale + 0.5))))
                             if quantize else value * scale)
    return result


def linear_error(obs_fir, fraction):
    """Mean squared error of the interpolator against the true advance over the band, in dB."""
    omega = band_grid()
    offsets = np.arange(hm.OBS_FIR_TAPS) - hm.OBS_FIR_CENTRE
    response = np.exp(1j * np.outer(omega, offsets)) @ (np.array(obs_fir, float) / (1 << hm.OBS_FIR_BITS))
    return 10 * np.log10(max(np.mean(abs(response - np.exp(1j * omega * fraction)) ** 2), 1e-30))


def gain_word(gain):
    """OBS_GAIN (Q2.13) nearest to 1 / gain, gain in units of one, clipped to the format."""
    inverse = 1 / gain
    scale = 1 << 13
    parts = [max(-32768, min(32767, math.floor(v * scale + 0.5))) for v in (inverse.real, inverse.imag)]
    return hm.obs_gain_word(*parts)


def settings(cap_i, cap_q, cap_obs, delay_shift=0.0):
    """What firmware writes after a capture: the change of ALIGN, OBS_GAIN and OBS_FIR, for a
    delay moved by delay_shift slots from the one that the capture shows."""
    delay, gain = estimate(cap_i, cap_q, cap_obs)
    delay += delay_shift
    whole = math.floor(delay)
    fraction = delay - whole
    return Settings(whole, gain_word(gain), design(fraction), delay, gain)
