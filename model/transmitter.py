import numpy as np

from hmc_model import rnd, sat

# coefficients are complex pairs in units of 2^-15, index d acts on y(n + 1 - d)
DISTORTION_DELAYS = 3

# reference transmitter
IMAGE = [(67, -185), (1380, 1158), (-255, 147)]
CIM3 = [(0, 0), (-621, -1076), (0, 0)]
PATH_GAIN = (10066, 7048)
LOOP_DELAY = 48


class Transmitter:
    def __init__(self, image, cim3, gain, delay, fraction=0.0):
        self.image = image
        self.cim3 = cim3
        self.gain = gain
        self.delay = delay
        self.fraction = fraction


def distort(y, image, cim3):
    """tx = y + g_img conj(y) + g_cim3 conj(y^3) over one period of y."""
    length = len(y)
    tx = []
    for n in range(length):
        _, y_i, y_q = y[n]
        acc_i = y_i << 37
        acc_q = y_q << 37
        for d in range(DISTORTION_DELAYS):
            _, u_i, u_q = y[(n + 1 - d) % length]
            a_i, a_q = image[d]
            acc_i += (a_i * u_i + a_q * u_q) << 22
            acc_q += (a_q * u_i - a_i * u_q) << 22

            cube_i = u_i ** 3 - 3 * u_i * u_q ** 2
            cube_q = 3 * u_i ** 2 * u_q - u_q ** 3
            c_i, c_q = cim3[d]
            acc_i += c_i * cube_i + c_q * cube_q
            acc_q += c_q * cube_i - c_i * cube_q
        tx.append((rnd(acc_i, 37), rnd(acc_q, 37)))
    return tx


def delay_fraction(tx, fraction):
    """Band-limited delay of one period of tx by a fraction of a slot, rounded to integers.
    It stands for the analog path, which the slot grid of the observation ADC does not see."""
    signal = np.array([i + 1j * q for i, q in tx])
    frequency = np.fft.fftfreq(len(signal))
    delayed = np.fft.ifft(np.fft.fft(signal) * np.exp(-2j * np.pi * frequency * fraction))
    return [(int(np.floor(v.real + 0.5)), int(np.floor(v.imag + 0.5))) for v in delayed]


def observe(tx, gain, delay):
    """Observation stream over one period: element k sees tx(k - delay)."""
    length = len(tx)
    h_i, h_q = gain
    obs = []
    for k in range(length):
        t_i, t_q = tx[(k - delay) % length]
        obs.append((1,
                    sat(rnd(h_i * t_i - h_q * t_q, 14), 12),
                    sat(rnd(h_i * t_q + h_q * t_i, 14), 12)))
    return obs


def inverse_gain(gain):
    """OBS_GAIN (Q2.13) nearest to 1 / gain, gain in Q1.14."""
    h_i, h_q = gain
    power = h_i * h_i + h_q * h_q
    g_i = ((h_i << 28) + power) // (2 * power)
    g_q = ((-h_q << 28) + power) // (2 * power)
    return g_i, g_q


def observation(tx_model, y):
    tx = distort(y, tx_model.image, tx_model.cim3)
    if tx_model.fraction:
        tx = delay_fraction(tx, tx_model.fraction)
    return observe(tx, tx_model.gain, tx_model.delay)
