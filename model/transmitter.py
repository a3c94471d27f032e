from hmc_model import rnd, sat

# coefficients are complex pairs in units of 2^-15, index d acts on y(n + 1 - d)
DISTORTION_DELAYS = 3

# reference transmitter
IMAGE = [(67, -185), (1380, 1158), (-255, 147)]
CIM3 = [(0, 0), (-621, -1076), (0, 0)]
PATH_GAIN = (10066, 7048)
LOOP_DELAY = 48


class Transmitter:
    def __init__(self, image, cim3, gain, delay, half_sample=False):
        self.image = image
        self.cim3 = cim3
        self.gain = gain
        self.delay = delay
        self.half_sample = half_sample


# 8-tap half-sample interpolator, sum 256, centred between taps 3 and 4
HALF_SAMPLE = [-4, 15, -42, 159, 159, -42, 15, -4]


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


def interpolate(tx):
    length = len(tx)
    out = []
    for n in range(length):
        acc_i = 0
        acc_q = 0
        for k, h in enumerate(HALF_SAMPLE):
            acc_i += h * tx[(n - k) % length][0]
            acc_q += h * tx[(n - k) % length][1]
        out.append((rnd(acc_i, 8), rnd(acc_q, 8)))
    return out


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
    if tx_model.half_sample:
        tx = interpolate(tx)
    return observe(tx, tx_model.gain, tx_model.delay)
