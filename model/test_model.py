import filecmp
import os
import subprocess
import sys
import tempfile

import hmc_model as hm

TAPS = 3
failures = []


def check(name, got, expected):
    if got != expected:
        failures.append(name)
        print(f"FAIL {name}: got {got}, expected {expected}")


def accumulators(**taps):
    acc = [0] * hm.tap_count(TAPS)
    for name, value in taps.items():
        k, d, c = (int(ch) for ch in name[1:])
        acc[hm.tap_index(k, d, c, TAPS)] = value
    return acc


def impulse(i, q, before=3, after=3):
    return [(1, 0, 0)] * before + [(1, i, q)] + [(1, 0, 0)] * after


def test_sizes():
    table = {2: (12, 24, 78, 24, 102, 26, 511), 3: (18, 36, 171, 36, 207, 52, 510),
             4: (24, 48, 300, 48, 348, 87, 509)}
    for taps, expected in table.items():
        got = (hm.regressor_count(taps), hm.tap_count(taps), hm.gram_count(taps),
               2 * hm.regressor_count(taps), hm.entry_count(taps), hm.cycles_per_sample(taps),
               len(hm.replay_samples(taps)))
        check(f"sizes TAPS {taps}", got, expected)
    check("entry (1,1)", hm.gram_index(1, 1, TAPS), 18)
    check("entry (17,17)", hm.gram_index(17, 17, TAPS), 170)
    check("cross (0,1)", hm.cross_index(0, 1, TAPS), 172)
    check("bank of entry 206", hm.bank_address(206), (2, 51))


def test_rounding():
    check("round 2.5", hm.rnd(5, 1), 3)
    check("round -2.5", hm.rnd(-5, 1), -2)
    check("round -2.75", hm.rnd(-11, 2), -3)
    check("tap half up", hm.tap_values([128, -128, -129, -384, 384]), [1, 0, -1, -1, 2])
    check("tap saturation", hm.tap_values([32767, 32639, -32768, -32641]), [127, 127, -128, -128])


def test_basis():
    check("basis 0.5", hm.basis(1024, 0), ((1024, 0), (32, 0), (32, 0)))
    # (-1 - j)^3 = 2 - 2j and |x|^2 x = -2 - 2j, clipped to Q1.8
    check("basis corner", hm.basis(-2048, -2048), ((-2048, -2048), (511, -512), (-512, -512)))
    check("basis j/2", hm.basis(0, 1024), ((0, 1024), (0, -32), (0, 32)))


def test_transmit():
    slots = impulse(700, -300) + [(0, 1234, -99), (1, -2048, 2047)] + impulse(-5, 9)
    check("zero taps", hm.transmit(slots, [0] * hm.tap_count(TAPS), TAPS),
          [(v, i, q) if v else (0, 0, 0) for v, i, q in slots])

    # 0.125 on w_II of x at delay 1 and at the precursor
    y = hm.transmit(impulse(1024, 0), accumulators(t010=64 << 8), TAPS)
    check("main tap", y[3], (1, 896, 0))
    y = hm.transmit(impulse(1024, 0), accumulators(t000=64 << 8), TAPS)
    check("precursor tap", (y[2], y[3]), ((1, 0 - 128, 0), (1, 1024, 0)))
    y = hm.transmit(impulse(1024, 0), accumulators(t020=64 << 8), TAPS)
    check("postcursor tap", (y[3], y[4]), ((1, 1024, 0), (1, -128, 0)))

    # 0.125 on w_QI of x^3 gives 0.125 * 0.5^3, or 32 LSB
    y = hm.transmit(impulse(1024, 0), accumulators(t112=64 << 8), TAPS)
    check("cube tap", y[3], (1, 1024, -32))

    # 255.5 and -256.5 round up
    y = hm.transmit(impulse(256, -256), accumulators(t010=1 << 8, t013=-1 << 8), TAPS)
    check("half up", y[3], (1, 256, -256))

    y = hm.transmit(impulse(2047, -2048), accumulators(t010=-32768, t013=-32768), TAPS)
    check("output saturation", y[3], (1, 2047, -2048))

    # junk on the bus of a slot without valid must not reach its neighbours
    y = hm.transmit([(1, 0, 0), (0, 2047, 2047), (1, 0, 0)], accumulators(t000=64 << 8, t020=64 << 8), TAPS)
    check("valid low", y, [(1, 0, 0), (0, 0, 0), (1, 0, 0)])


def solve2(gram, c, pivot_min=16, diag_load=0):
    loaded = [row[:] for row in gram]
    lower, pivots = hm.factor(loaded, diag_load, pivot_min)
    return lower, pivots, hm.substitute(lower, pivots, c)


def test_solve():
    lower, pivots, w = solve2([[400, 200], [200, 500]], [600, 700])
    check("2x2 L", lower[1][0], 1 << 19)
    check("2x2 D", pivots, [400, 400])
    check("2x2 w", w, [1 << 20, 1 << 20])

    for name, gram, pivot_min, reason in (
            ("singular", [[400, 200], [200, 100]], 16, "pivot"),
            ("pivot limit", [[1 << 20, 1 << 19], [1 << 19, (1 << 18) + 16]], 4, "pivot"),
            ("overflow", [[1, 1 << 30], [1 << 30, (1 << 31) - 1]], 16, "overflow")):
        try:
            solve2(gram, [0, 0], pivot_min)
            check(name, "completed", reason)
        except hm.SolveAbort as abort:
            check(name, abort.reason, reason)
    check("pivot just above", solve2([[1 << 20, 1 << 19], [1 << 19, (1 << 18) + 16]], [0, 0], 3)[1],
          [1 << 20, 16])


def test_update():
    delta = [0] * hm.tap_count(TAPS)
    delta[0:4] = [10 << 3, 4 << 3, 6 << 3, -2 << 3]
    delta[12] = 5 << 6
    delta[13] = 4
    got = hm.update([0] * hm.tap_count(TAPS), delta, 0, TAPS)
    check("projection", got[0:4], [6, 5, 5, -6])
    check("cube shift", got[12:14], [5, 0])
    delta[0:4] = [-9, 0, 0, 0]
    check("projection floor", hm.update([0] * hm.tap_count(TAPS), delta, 0, TAPS)[0:4], [-1, 0, 0, 1])
    delta = [1 << 30] * hm.tap_count(TAPS)
    check("accumulator saturation", hm.update([32000] * hm.tap_count(TAPS), delta, 0, TAPS)[20], 32767)


def test_interpolator():
    words = [hm.pack_obs((37 * m) % 4096 - 2048, 2047 - (53 * m) % 4096) for m in range(hm.CAPTURE_WORDS)]
    check("reset taps pass the word", [hm.interpolate_obs(words, n, hm.OBS_FIR_RESET) for n in range(512)],
          [hm.unpack_obs(w) for w in words])

    # word n + 1 alone, and one tap on a word outside the capture
    advance = [0, 0, 0, 0, 1024, 0, 0, 0]
    check("advance by one", hm.interpolate_obs(words, 7, advance), hm.unpack_obs(words[8]))
    check("word 512 reads zero", hm.interpolate_obs(words, 511, advance), (0, 0))
    first = [1024, 0, 0, 0, 0, 0, 0, 0]
    check("word -1 reads zero", hm.interpolate_obs(words, 2, first), (0, 0))
    check("word 0 from n = 3", hm.interpolate_obs(words, 3, first), hm.unpack_obs(words[0]))

    # half up, and saturation of the interpolated word
    half = [0, 0, 0, 512, 0, 0, 0, 0]
    check("half of -3 rounds up", hm.interpolate_obs([hm.pack_obs(-3, 3)] * 512, 100, half), (-1, 2))
    full = [hm.pack_obs(2047, -2048)] * 512
    check("saturation", hm.interpolate_obs(full, 100, [2047] * 8), (2047, -2048))


def test_procedure():
    import closed_loop
    import obs_delay
    import signals
    x = signals.multitone()
    tx_model, params = closed_loop.reference(2, 1, 0.3)
    run = closed_loop.one_round(x, [0] * 24, tx_model, params, acc_only=True, align_shift=16)
    delay, gain = obs_delay.estimate(run.cap_i, run.cap_q, run.cap_obs)
    check("delay found 16 slots off", round(delay, 2), -15.7)
    check("gain found", round(abs(gain), 2), 0.75)
    check("small gain clipped", obs_delay.gain_word(0.2), hm.obs_gain_word(32767, 0))
    check("reset taps at no delay", obs_delay.design(0.0), hm.OBS_FIR_RESET)


def test_vectors():
    here = os.path.dirname(os.path.abspath(__file__))
    cases = os.path.join(here, "..", "tests", "cases")
    with tempfile.TemporaryDirectory() as scratch:
        subprocess.run([sys.executable, os.path.join(here, "gen_vectors.py"), "--out", scratch],
                       check=True, stdout=subprocess.DEVNULL)
        for name in sorted(os.listdir(scratch)):
            committed = os.path.join(cases, name)
            same = os.path.exists(committed) and filecmp.cmp(os.path.join(scratch, name), committed,
                                                             shallow=False)
            check(f"vectors {name}", same, True)


def main():
    for test in (test_sizes, test_rounding, test_basis, test_transmit, test_solve, test_update,
                 test_interpolator, test_procedure, test_vectors):
        test()
    print(f"{len(failures)} failed" if failures else "all passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
