import numpy as np

CAPTURE_WORDS = 512
BANKS = 4
BANK_WORDS = 256
BASES = 3

# observation interpolator: 8 taps on words n - 3 .. n + 4, Q1.10
OBS_FIR_TAPS = 8
OBS_FIR_CENTRE = 3
OBS_FIR_BITS = 10
OBS_FIR_RESET = [0, 0, 0, 1 << OBS_FIR_BITS, 0, 0, 0, 0]


def tap_offsets(taps):
    # delay d multiplies the basis of sample n + 1 - d, used by the FIR and the replay alike
    return [1 - d for d in range(taps)]


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# sizes

def regressor_count(taps):
    return 6 * taps


def gram_count(taps):
    n = regressor_count(taps)
    return n * (n + 1) // 2


def entry_count(taps):
    return gram_count(taps) + 2 * regressor_count(taps)


def cycles_per_sample(taps):
    return -(-entry_count(taps) // BANKS)


def replay_samples(taps):
    return list(range(taps - 2, CAPTURE_WORDS - 1))


def tap_count(taps):
    return 12 * taps


def tap_index(k, d, c, taps):
    return 4 * (k * taps + d) + c


def gram_index(i, j, taps):
    n = regressor_count(taps)
    if i > j:
        i, j = j, i
    return i * n - i * (i - 1) // 2 + (j - i)


def cross_index(i, side, taps):
    return gram_count(taps) + 2 * i + side


def bank_address(m):
    return m % BANKS, m // BANKS


# basis

ZERO_BASIS = ((0, 0), (0, 0), (0, 0))


def basis(i, q):
    ii = i * i
    qq = q * q
    a = rnd(ii - 3 * qq, 12)
    b = rnd(3 * ii - qq, 12)
    c = rnd(ii + qq, 12)
    cube = (sat(rnd(i * a, 13), 10), sat(rnd(q * b, 13), 10))
    power = (sat(rnd(i * c, 13), 10), sat(rnd(q * c, 13), 10))
    return (i, q), cube, power


def slot_basis(slot):
    valid, i, q = slot
    return basis(i, q) if valid else ZERO_BASIS


def pack_capture(b, part):
    return (to_unsigned(b[0][part], 12)
            | to_unsigned(b[1][part], 10) << 12
            | to_unsigned(b[2][part], 10) << 22)


def unpack_capture(word):
    return (to_signed(word, 12),
            to_signed(word >> 12, 10),
            to_signed(word >> 22, 10))


def pack_obs(i, q):
    return to_unsigned(i, 16) | to_unsigned(q, 16) << 16


def unpack_obs(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


def pack_slot(valid, i, q):
    return int(bool(valid)) << 24 | to_unsigned(i, 12) << 12 | to_unsigned(q, 12)


# taps

def tap_values(acc):
    return [sat(rnd(a, 8), 8) for a in acc]


def obs_gain_word(gain_i, gain_q):
    return to_unsigned(gain_q, 16) << 16 | to_unsigned(gain_i, 16)


# transmit datapath

def transmit(slots, acc, taps, periodic=False):
    """Output slot for every input slot. Outside the list the stream holds
    zero slots, or repeats when periodic."""
    weights = tap_values(acc)
    bases = [slot_basis(s) for s in slots]
    length = len(slots)
    offsets = tap_offsets(taps)
    out = []
    for n, (valid, i, q) in enumerate(slots):
        if not valid:
            out.append((0, 0, 0))
            continue

        est_i = 0
        est_q = 0
        for k in range(BASES):
            align = 0 if k == 0 else 3
            for d, offset in enumerate(offsets):
                m = n + offset
                if periodic:
                    b = bases[m % length][k]
                elif 0 <= m < length:
                    b = bases[m][k]
                else:
                    b = (0, 0)
                t = tap_index(k, d, 0, taps)
                est_i += (weights[t] * b[0] + weights[t + 1] * b[1]) << align
                est_q += (weights[t + 2] * b[0] + weights[t + 3] * b[1]) << align

        out.append((1,
                    sat(rnd((i << 9) - est_i, 9), 12),
                    sat(rnd((q << 9) - est_q, 9), 12)))
    return out


# capture

def capture(slots, trigger, periodic=False):
    cap_i = []
    cap_q = []
    for j in range(CAPTURE_WORDS):
        n = trigger + j
        slot = slots[n % len(slots)] if periodic else slots[n]
        b = slot_basis(slot)
        cap_i.append(pack_capture(b, 0))
        cap_q.append(pack_capture(b, 1))
    return cap_i, cap_q


def capture_obs(obs, start, periodic=False):
    words = []
    for j in range(CAPTURE_WORDS):
        n = start + j
        _, i, q = obs[n % len(obs)] if periodic else obs[n]
        words.append(pack_obs(i, q))
    return words


# replay and accumulation

def regressors(cap_i, cap_q, n, taps):
    r = [0] * regressor_count(taps)
    for k in range(BASES):
        for d, offset in enumerate(tap_offsets(taps)):
            word_i = unpack_capture(cap_i[n + offset])
            word_q = unpack_capture(cap_q[n + offset])
            r[2 * (k * taps + d)] = word_i[k]
            r[2 * (k * taps + d) + 1] = word_q[k]
    return r


def interpolate_obs(cap_obs, n, obs_fir):
    """Observation word n through the interpolator. Words outside the capture read zero."""
    sum_i = 0
    sum_q = 0
    for k, coefficient in enumerate(obs_fir):
        m = n + k - OBS_FIR_CENTRE
        if 0 <= m < CAPTURE_WORDS:
            word_i, word_q = unpack_obs(cap_obs[m])
            sum_i += coefficient * word_i
            sum_q += coefficient * word_q
    return sat(rnd(sum_i, OBS_FIR_BITS), 12), sat(rnd(sum_q, OBS_FIR_BITS), 12)


def error(cap_i, cap_q, cap_obs, n, gain_word, obs_fir=OBS_FIR_RESET):
    gain_i = to_signed(gain_word, 16)
    gain_q = to_signed(gain_word >> 16, 16)
    obs_i, obs_q = interpolate_obs(cap_obs, n, obs_fir)
    x_i = unpack_capture(cap_i[n])[0]
    x_q = unpack_capture(cap_q[n])[0]
    e_i = sat(rnd(gain_i * obs_i - gain_q * obs_q, 13) - x_i, 12)
    e_q = sat(rnd(gain_i * obs_q + gain_q * obs_i, 13) - x_q, 12)
    return e_i, e_q


def saturating_sum(products):
    # the bank is cleared by writing the first product, later ones add with saturation
    partial = np.cumsum(products)
    high = (1 << 31) - 1
    if partial.max() <= high and partial.min() >= -high - 1:
        return int(partial[-1]), False
    total = int(products[0])
    hit = False
    for p in products[1:]:
        exact = total + int(p)
        total = sat(exact, 32)
        hit |= total != exact
    return total, hit


def accumulate(cap_i, cap_q, cap_obs, gain_word, taps, obs_fir=OBS_FIR_RESET):
    """Gram and cross-correlation entries in order m, and the SAT flag."""
    samples = replay_samples(taps)
    r = np.array([regressors(cap_i, cap_q, n, taps) for n in samples], dtype=np.int64)
    e = np.array([error(cap_i, cap_q, cap_obs, n, gain_word, obs_fir) for n in samples], dtype=np.int64)
    n_reg = regressor_count(taps)

    columns = []
    for i in range(n_reg):
        for j in range(i, n_reg):
            columns.append(r[:, i] * r[:, j])
    for i in range(n_reg):
        columns.append(r[:, i] * e[:, 0])
        columns.append(r[:, i] * e[:, 1])

    entries = []
    sat_flag = False
    for products in columns:
        total, hit = saturating_sum(products)
        entries.append(total)
        sat_flag |= hit
    return entries, sat_flag


def bank_image(entries):
    banks = [[None] * BANK_WORDS for _ in range(BANKS)]
    for m, value in enumerate(entries):
        bank, address = bank_address(m)
        banks[bank][address] = value
    return banks


# solve

class SolveAbort(Exception):
    def __init__(self, reason, column):
        super().__init__(f"{reason} at {column}")
        self.reason = reason
        self.column = column


def mul20(a, b):
    return (a * b) >> 20


def sum48(first, terms):
    # sums of at most 23 products >> 20 of 32-bit operands stay below 2^47
    total = first
    for term in terms:
        total -= term
        assert -(1 << 47) <= total < (1 << 47)
    return sat(total, 32)


def divide(u, d, column):
    quotient = (abs(u) << 20) // d
    if quotient >= 1 << 31:
        raise SolveAbort("overflow", column)
    return quotient if u >= 0 else -quotient


def factor(gram, diag_load, pivot_min):
    """L D L^T of the Gram matrix after the diagonal load."""
    n = len(gram)
    loaded = [sat(gram[j][j] + diag_load, 32) for j in range(n)]
    lower = [[0] * n for _ in range(n)]
    pivots = [0] * n
    for j in range(n):
        scratch = [sat(mul20(lower[j][k], pivots[k]), 32) for k in range(j)]
        v = sum48(loaded[j], (mul20(lower[j][k], scratch[k]) for k in range(j)))
        if v <= 0 or v * (1 << 16) < pivot_min * loaded[j]:
            raise SolveAbort("pivot", j)
        pivots[j] = v
        for i in range(j + 1, n):
            u = sum48(gram[i][j], (mul20(lower[i][k], scratch[k]) for k in range(j)))
            lower[i][j] = divide(u, v, j)
    return lower, pivots


def substitute(lower, pivots, c):
    n = len(pivots)
    z = [0] * n
    for i in range(n):
        z[i] = sum48(c[i], (mul20(lower[i][k], z[k]) for k in range(i)))
    y = [divide(z[i], pivots[i], i) for i in range(n)]
    w = [0] * n
    for i in range(n - 1, -1, -1):
        w[i] = sum48(y[i], (mul20(lower[k][i], w[k]) for k in range(i + 1, n)))
    return w


def solve(entries, taps, diag_load, pivot_min):
    """Solved bank words in entry order. Raises SolveAbort."""
    n = regressor_count(taps)
    gram = [[entries[gram_index(i, j, taps)] for j in range(n)] for i in range(n)]
    c0 = [entries[cross_index(i, 0, taps)] for i in range(n)]
    c1 = [entries[cross_index(i, 1, taps)] for i in range(n)]

    lower, pivots = factor(gram, diag_load, pivot_min)
    w0 = substitute(lower, pivots, c0)
    w1 = substitute(lower, pivots, c1)

    solved = [0] * entry_count(taps)
    for j in range(n):
        solved[gram_index(j, j, taps)] = pivots[j]
        for i in range(j + 1, n):
            solved[gram_index(j, i, taps)] = lower[i][j]
    for i in range(n):
        solved[cross_index(i, 0, taps)] = w0[i]
        solved[cross_index(i, 1, taps)] = w1[i]
    return solved, w0, w1


# tap update

def delta_stream(w0, w1, taps):
    delta = []
    for p in range(BASES * taps):
        delta += [w0[2 * p], w0[2 * p + 1], w1[2 * p], w1[2 * p + 1]]
    return delta


def update(acc, delta, step, taps, project=True):
    delta = list(delta)
    if project:
        # keep the improper part of each x-basis tap, e' = -a' can reach 2^31
        for d in range(taps):
            t = tap_index(0, d, 0, taps)
            a, b, c, e = delta[t:t + 4]
            proper = (a - e) >> 1
            cross = (b + c) >> 1
            delta[t:t + 4] = [proper, cross, cross, -proper]

    new = []
    for t, value in enumerate(delta):
        k = t // (4 * taps)
        shift = (3 if k == 0 else 6) + step
        new.append(sat(acc[t] + sat(rnd(value, shift), 16), 16))
    return new


# one run of the engine

class Params:
    def __init__(self, taps=3, gain_word=0x2000, step=1, diag_load=0, pivot_min=16, obs_fir=None):
        self.taps = taps
        self.gain_word = gain_word
        self.obs_fir = list(OBS_FIR_RESET if obs_fir is None else obs_fir)
        self.step = step
        self.diag_load = diag_load
        self.pivot_min = pivot_min


class Run:
    pass


def run_engine(cap_i, cap_q, cap_obs, acc, params, acc_only=False, project=True):
    run = Run()
    run.entries, run.sat = accumulate(cap_i, cap_q, cap_obs, params.gain_word, params.taps, params.obs_fir)
    run.solve_fail = False
    run.abort = None
    run.solved = None
    run.delta = None
    run.acc = list(acc)
    if acc_only:
        return run

    if run.sat:
        run.solve_fail = True
        run.abort = SolveAbort("sat", None)
        return run
    try:
        run.solved, w0, w1 = solve(run.entries, params.taps, params.diag_load, params.pivot_min)
    except SolveAbort as abort:
        run.solve_fail = True
        run.abort = abort
        return run

    run.delta = delta_stream(w0, w1, params.taps)
    run.acc = update(acc, run.delta, params.step, params.taps, project)
    return run
