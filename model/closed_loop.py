import sys

import numpy as np

import hmc_model as hm
import obs_delay
import signals
import transmitter as tr

TRIGGER = 300
DIAG_LOAD = 1024


FRACTION_ROUNDS = 30
FRACTION_SEED = 4


def reference(taps=3, step=1, fraction=0.0, image=tr.IMAGE, cim3=tr.CIM3):
    tx_model = tr.Transmitter(image, cim3, tr.PATH_GAIN, tr.LOOP_DELAY, fraction)
    gain = hm.obs_gain_word(*tr.inverse_gain(tr.PATH_GAIN))
    params = hm.Params(taps, gain, step, DIAG_LOAD, 16)
    return tx_model, params


def one_round(x, acc, tx_model, params, trigger=TRIGGER, acc_only=False, project=True, align_shift=0):
    """Transmit one period with the taps of acc, observe it and run the engine."""
    y = hm.transmit(x, acc, params.taps, periodic=True)
    obs = tr.observation(tx_model, y)
    cap_i, cap_q = hm.capture(x, trigger, periodic=True)
    cap_obs = hm.capture_obs(obs, trigger + tx_model.delay + align_shift, periodic=True)
    run = hm.run_engine(cap_i, cap_q, cap_obs, acc, params, acc_only, project)
    run.cap_i, run.cap_q, run.cap_obs = cap_i, cap_q, cap_obs
    run.obs = obs
    return run


def levels(x, acc, tx_model, taps):
    """Image, counter-IM3 and all residual content of tx in dBc."""
    y = hm.transmit(x, acc, taps, periodic=True)
    tx = tr.distort(y, tx_model.image, tx_model.cim3)
    wanted = signals.as_complex(x)
    sent = np.array([i + 1j * q for i, q in tx]) / signals.FULL_SCALE

    linear = np.stack([np.roll(wanted, -k) for k in range(-4, 5)], 1)
    fit, *_ = np.linalg.lstsq(linear, sent, rcond=None)
    residual = sent - linear @ fit
    power = np.mean(abs(wanted) ** 2)

    result = []
    for group in (np.conj(wanted), np.conj(wanted ** 3)):
        columns = np.stack([np.roll(group, -offset) for offset in hm.tap_offsets(3)], 1)
        fit, *_ = np.linalg.lstsq(columns, residual, rcond=None)
        result.append(10 * np.log10(np.mean(abs(columns @ fit) ** 2) / power))
    result.append(10 * np.log10(np.mean(abs(residual) ** 2) / power))
    return result


def ideal_taps(taps, image=tr.IMAGE, cim3=tr.CIM3):
    ideal = [0] * hm.tap_count(taps)
    for k, coefficients in ((0, image), (1, cim3)):
        for d in range(min(taps, tr.DISTORTION_DELAYS)):
            real, imag = (hm.rnd(v, 6) for v in coefficients[d])
            ideal[hm.tap_index(k, d, 0, taps):hm.tap_index(k, d, 4, taps)] = [real, imag, imag, -real]
    return ideal


def converge(x, tx_model, params, rounds, project=True, measure=True):
    acc = [0] * hm.tap_count(params.taps)
    history = [(list(acc), levels(x, acc, tx_model, params.taps) if measure else None)]
    for _ in range(rounds):
        run = one_round(x, acc, tx_model, params, project=project)
        if run.solve_fail:
            raise RuntimeError(f"solve failed: {run.abort}")
        acc = run.acc
        history.append((list(acc), levels(x, acc, tx_model, params.taps) if measure else None))
    return history


def converge_tracked(x, tx_model, params, rounds, drift=0.0, jump_round=None):
    """Rounds with the observation procedure. A calibration capture (ACC_ONLY) sets ALIGN,
    OBS_GAIN and OBS_FIR, and every round's capture sets them for the next round, extrapolated
    from the last two captures. A run whose capture shows a delay more than MISMATCH from the
    one its settings were made for is discarded: the accumulators are restored and the round
    is repeated. The observation delay grows by drift slots every round, and from jump_round
    on the FIFO's priming takes the observation one word later."""
    start_fraction = tx_model.fraction
    acc = [0] * hm.tap_count(params.taps)
    run = one_round(x, acc, tx_model, params, acc_only=True)
    align_shift = 0
    history = []
    measured = []
    discarded = 0
    for number in range(rounds):
        delay, _ = obs_delay.estimate(run.cap_i, run.cap_q, run.cap_obs)
        measured.append(align_shift + delay)
        step = measured[-1] - measured[-2] if len(measured) > 1 else 0.0
        found = obs_delay.settings(run.cap_i, run.cap_q, run.cap_obs, step)
        align_shift += found.align_shift
        expected = align_shift + found.delay - found.align_shift
        params.gain_word = found.gain_word
        params.obs_fir = found.obs_fir

        tx_model.fraction = start_fraction + drift * (number + 1)
        priming = 1 if jump_round is not None and number >= jump_round else 0
        run = one_round(x, acc, tx_model, params, align_shift=align_shift + priming)
        if run.solve_fail:
            raise RuntimeError(f"solve failed: {run.abort}")
        delay, _ = obs_delay.estimate(run.cap_i, run.cap_q, run.cap_obs)
        if abs(align_shift + delay - expected) > obs_delay.MISMATCH:
            discarded += 1
            measured = []
        else:
            acc = run.acc
        history.append(levels(x, acc, tx_model, params.taps))
    tx_model.fraction = start_fraction
    return history, found, discarded


def fraction_table(rounds=FRACTION_ROUNDS, taps=2):
    drawn = 2 * float(np.random.default_rng(FRACTION_SEED).random())
    x = signals.multitone()
    print(f"observation delay, TAPS {taps}, STEP 1, {rounds} rounds: image / counter-IM3 in dBc"
          f" at the last round and as the mean of the last 10")
    print("delay (slots)  setting      last round      mean, last 10   found delay  OBS_FIR")
    for fraction in (0.0, 0.25, 0.5, 0.75, drawn):
        for procedure in (False, True):
            tx_model, params = reference(taps, 1, fraction)
            if procedure:
                history, found, _ = converge_tracked(x, tx_model, params, rounds)
                detail = f"{found.delay:11.4f}  {found.obs_fir}"
            else:
                history = [levels for _, levels in converge(x, tx_model, params, rounds)[1:]]
                detail = ""
            last = history[-1]
            mean = np.mean(np.array(history[-10:]), 0)
            name = "procedure" if procedure else "reset values"
            print(f"{fraction:13.4f}  {name:12s} {last[0]:6.1f} / {last[1]:5.1f}  {mean[0]:6.1f} / {mean[1]:5.1f}  {detail}")
    print()


def tracking_table(rounds=FRACTION_ROUNDS, taps=2):
    x = signals.multitone()
    print(f"observation delay moving between rounds, TAPS {taps}, STEP 1, {rounds} rounds, procedure")
    print("drift (slots per round)  FIFO jump  last round      mean, last 10   runs repeated")
    for drift, jump in ((0.0, None), (0.01, None), (0.03, None), (0.1, None), (0.0, 10), (0.03, 10)):
        tx_model, params = reference(taps, 1, 0.3)
        history, _, discarded = converge_tracked(x, tx_model, params, rounds, drift, jump)
        last = history[-1]
        mean = np.mean(np.array(history[-10:]), 0)
        jump_text = "round 10" if jump is not None else "none"
        print(f"{drift:23.2f}  {jump_text:9s} {last[0]:6.1f} / {last[1]:5.1f}  {mean[0]:6.1f} / {mean[1]:5.1f}  {discarded:5d}")
    print()


def interpolator_study(rounds=FRACTION_ROUNDS, taps=2):
    """Linear error of least-squares interpolators of 4, 6 and 8 taps over the band, and the
    closed loop with each at half a slot, taps set from the known delay."""
    x = signals.multitone()
    print("interpolator taps: worst linear error over fractions 0 .. 1 (dB), and the closed loop at"
          f" half a slot, TAPS {taps}, {rounds} rounds, mean of the last 10 (image / counter-IM3 dBc)")
    for count in (4, 6, 8):
        worst_float = max(obs_delay.linear_error(obs_delay.design(f / 16, count, quantize=False), f / 16)
                          for f in range(17))
        worst = max(obs_delay.linear_error(obs_delay.design(f / 16, count), f / 16) for f in range(17))
        tx_model, params = reference(taps, 1, 0.5)
        params.obs_fir = obs_delay.design(0.5, count)
        history = [levels for _, levels in converge(x, tx_model, params, rounds)[1:]]
        mean = np.mean(np.array(history[-10:]), 0)
        print(f"{count} taps: {worst_float:6.1f} dB, {worst:6.1f} dB in Q1.10,"
              f" loop {mean[0]:6.1f} / {mean[1]:5.1f}")
    tx_model, params = reference(taps, 1)
    history = [levels for _, levels in converge(x, tx_model, params, rounds)[1:]]
    mean = np.mean(np.array(history[-10:]), 0)
    print(f"aligned, reset values: loop {mean[0]:6.1f} / {mean[1]:5.1f}")
    print()


def tap_error(acc, ideal, first=0, last=None):
    pairs = list(zip(hm.tap_values(acc), ideal))[first:last]
    return max(abs(a - b) for a, b in pairs)


def print_rounds(title, history, ideal):
    x_taps = len(ideal) // 3
    print(title)
    print("round  image  cim3  residual  x taps  all taps")
    for r, (acc, (image, cim3, residual)) in enumerate(history):
        print(f"{r:5d} {image:6.1f} {cim3:5.1f} {residual:9.1f}"
              f" {tap_error(acc, ideal, 0, x_taps):7d} {tap_error(acc, ideal):9d}")
    print()


def pivot_case(name, x, tx_model, params):
    start = [0] * hm.tap_count(params.taps)
    run = one_round(x, start, tx_model, params)
    n = hm.regressor_count(params.taps)
    gram = np.array([[run.entries[hm.gram_index(i, j, params.taps)] for j in range(n)]
                     for i in range(n)], float)
    gram += params.diag_load * np.eye(n)
    ratio = np.diag(np.linalg.cholesky(gram)) ** 2 / np.diag(gram) * 65536
    if run.solve_fail:
        outcome = f"{run.abort.reason} abort at column {run.abort.column}"
    else:
        outcome = f"completed, largest tap {max(abs(t) for t in hm.tap_values(run.acc))}"
    print(f"{name}, DIAG_LOAD {params.diag_load}: {outcome},"
          f" smallest pivot {ratio.min():.2f} / 2^16 at column {int(ratio.argmin())},"
          f" accumulators unchanged {run.acc == start}")


def saturation_bound():
    worst = [(1, -2048, -2048)] * hm.CAPTURE_WORDS
    cap_i, cap_q = hm.capture(worst, 0)
    cap_obs = [hm.pack_obs(2047, 2047)] * hm.CAPTURE_WORDS
    for taps in (2, 3, 4):
        entries, sat_flag = hm.accumulate(cap_i, cap_q, cap_obs, hm.obs_gain_word(0x7fff, 0), taps)
        bound = len(hm.replay_samples(taps)) << 22
        print(f"TAPS {taps}: largest entry {max(abs(v) for v in entries)},"
              f" bound {bound}, 2^31 - 1 = {2 ** 31 - 1}, SAT {sat_flag}")


def main():
    x = signals.multitone()
    rounds = int(sys.argv[1]) if len(sys.argv) > 1 else 8
    for taps in (3, 2, 4):
        for step in ((0, 1, 2) if taps == 3 else (1,)):
            tx_model, params = reference(taps, step)
            history = converge(x, tx_model, params, rounds)
            print_rounds(f"TAPS {taps}, STEP {step}", history, ideal_taps(taps))

    interpolator_study()
    fraction_table()
    tracking_table()
    tx_model, params = reference(2, 1, 0.5)
    history = converge(x, tx_model, params, 6, project=False)
    print_rounds("half-slot observation delay, reset values, no projection", history, ideal_taps(2))

    tx_model, params = reference(2, 1)
    for diag_load in (0, DIAG_LOAD):
        params.diag_load = diag_load
        pivot_case("constant envelope", signals.constant_envelope(), tx_model, params)
        pivot_case("single tone", signals.tone(), tx_model, params)
        pivot_case("multitone", x, tx_model, params)
    print()
    saturation_bound()


if __name__ == "__main__":
    main()
