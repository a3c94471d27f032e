import math

import numpy as np

import hmc_model as hm

# capture signal band, bins 1 .. 150 of 512 on either side
BAND = 150 / 512
FIT_LAGS = range(-4, 5)
BAND_POINTS = 301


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


def estimate(cap_i, cap_q, cap_obs):
    """Delay in slots (observation late is positive) and complex gain of the observation
    against the transmitted x, from a least-squares fit over lags -4 .. 4."""
    x, obs = capture_signals(cap_i, cap_q, cap_obs)
    lags = np.array(FIT_LAGS)
    rows = np.arange(-lags.min(), len(x) - lags.max())
    columns = np.stack([x[rows - lag] for lag in lags], 1)
    fit, *_ = np.linalg.lstsq(columns, obs[rows], rcond=None)

    # phase slope of the fitted response over the band
    omega = band_grid()
    response = np.exp(-1j * np.outer(omega, lags)) @ fit
    slope, intercept = np.polyfit(omega, np.unwrap(np.angle(response)), 1)
    return -slope, np.mean(np.abs(response)) * np.exp(1j * intercept)


def design(fraction):
    """Interpolator taps in Q1.10 that advance the observation by fraction (0 .. 1) of a slot,
    least squares over the band."""
    omega = band_grid()
    offsets = np.arange(hm.OBS_FIR_TAPS) - hm.OBS_FIR_CENTRE
    basis = np.exp(1j * np.outer(omega, offsets))
    wanted = np.exp(1j * omega * fraction)
    taps, *_ = np.linalg.lstsq(np.vstack([basis.real, basis.imag]),
                               np.concatenate([wanted.real, wanted.imag]), rcond=None)
    scale = 1 << hm.OBS_FIR_BITS
    return [int(max(-2048, min(2047, math.floor(t * scale + 0.5)))) for t in taps]


def gain_word(gain):
    """OBS_GAIN (Q2.13) nearest to 1 / gain, gain in units of one."""
    inverse = 1 / gain
    scale = 1 << 13
    return hm.obs_gain_word(math.floor(inverse.real * scale + 0.5), math.floor(inverse.imag * scale + 0.5))


def settings(cap_i, cap_q, cap_obs):
    """What firmware writes after a capture: the change of ALIGN, OBS_GAIN and OBS_FIR."""
    delay, gain = estimate(cap_i, cap_q, cap_obs)
    whole = math.floor(delay)
    fraction = delay - whole
    return Settings(whole, gain_word(gain), design(fraction), delay, gain)
