Godavari-HMC reference model
============================

The reference model is a bit-exact description of the arithmetic of
``hmc_top`` in Python 3 with numpy. It computes the transmit output of every
slot, the capture words, the Gram and cross-correlation entries in their bank
words, the fixed-point L D L^T solve with its aborts, the delta stream and the
tap update, all as given in the specification (Godavari-HMC specification).
A transmitter model with an image and a counter-IM3 closes the loop, so the
same code gives the test vectors and the convergence figures below.

================================  ==============================================
File                              Contents
================================  ==============================================
``model/hmc_model.py``            the block: basis, FIR, capture, accumulation,
                                  solve, update. TAPS is an argument (2, 3, 4)
``model/transmitter.py``          distortion and observation path
``model/signals.py``              test signals
``model/closed_loop.py``          closed-loop runs and the results below
``model/obs_delay.py``            the firmware procedure that sets ALIGN,
                                  OBS_GAIN and OBS_FIR from a capture
``model/gen_vectors.py``          writes ``tests/cases/*.hex``
``model/test_model.py``           self-test, also compares the committed vectors
                                  with a fresh run of the generator
================================  ==============================================

The tap-delay table is ``tap_offsets()`` in ``model/hmc_model.py``. The FIR and
the replay both take the basis of sample n + 1 - d for delay d from it.

The commands are ``python3 model/test_model.py``, ``python3
model/gen_vectors.py`` (add ``--taps 2`` or ``--taps 4`` for the other sizes)
and ``python3 model/closed_loop.py``.


Model decisions
---------------

The specification leaves the following open. The model decides them as stated,
and the RTL must match.

- A stream given as a list of slots is preceded by the reset state and followed
  by slots without valid, so the precursor of the last sample is a zero basis.
  The estimation streams are periodic and are computed in their steady state.
- In the x-basis projection, e' = -a' is formed exactly. a - e needs 33 bits,
  and e' reaches +2^31 when a' = -2^31, so the negation and the rounding that
  follows must keep 33 bits. A 32-bit negation would turn a full positive step
  into a full negative one.
- The saturating addition of DIAG_LOAD to a diagonal entry does not set
  STATUS.SAT, which belongs to the accumulation.
- The solver's 48-bit sums never wrap, because at most 23 products of at most
  2^42 are added to a 32-bit value. The model checks this bound on every sum.


Transmitter model
-----------------

The transmitter adds an image and a counter-IM3 to the block output y. The
counter-IM3 is taken as a coefficient times conj(y^3), the product that a
square-wave LO folds onto the mirror side. The LO's third harmonic turns in the
opposite sense to the fundamental and carries conj(y) to 3 f_LO, and a
third-order RF product of that term with two fundamentals falls at f_LO as
conj(y)^3. A tone at f_LO + f then gives a spur at f_LO - 3f.

All values are integers. y = (y_I, y_Q) is the output in Q0.11, zero in a slot
without valid. The image coefficients a_d and the counter-IM3 coefficients c_d
are complex pairs in units of 2^-15, and d = 0, 1, 2 acts on u = y(n + 1 - d),
like the taps. For each d, with u^3 = (p, q)::

   p = u_I^3 - 3 u_I u_Q^2
   q = 3 u_I^2 u_Q - u_Q^3

and::

   S_I = 2^37 y_I(n) + sum over d of 2^22 (a_dI u_I + a_dQ u_Q) + c_dI p + c_dQ q
   S_Q = 2^37 y_Q(n) + sum over d of 2^22 (a_dQ u_I - a_dI u_Q) + c_dQ p - c_dI q
   tx(n) = round(S, 37)

so that tx = y + a conj(y) + c conj(y^3) term by term. S fits 64 bits and tx is
not saturated. The observation path is a gain h = (h_I, h_Q) in Q1.14 and a
delay of D slots::

   obs_I(k) = sat12(round(h_I tx_I(k - D) - h_Q tx_Q(k - D), 14))
   obs_Q(k) = sat12(round(h_I tx_Q(k - D) + h_Q tx_I(k - D), 14))

with obs_valid high in every cycle. OBS_GAIN is the inverse of h rounded half
up to Q2.13. With P = h_I^2 + h_Q^2::

   gI = floor((2^28 h_I + P) / (2 P))
   gQ = floor((-2^28 h_Q + P) / (2 P))

==================  ==============================  ===========================
Quantity            Integer value                   Meaning
==================  ==============================  ===========================
a_0                 (67, -185)                      0.0060 at -70 degrees
a_1                 (1380, 1158)                    0.0550 at 40 degrees
a_2                 (-255, 147)                     0.0090 at 150 degrees
c_0, c_2            (0, 0)
c_1                 (-621, -1076)                   0.0379 at -120 degrees
h                   (10066, 7048)                   0.75 at 35 degrees
D                   48
OBS_GAIN            gI = 8947, gQ = -6265           word 0xE787_22F3
==================  ==============================  ===========================

The taps that cancel this transmitter are w_II = -w_QQ = round(a_dI, 6) and
w_IQ = w_QI = round(a_dQ, 6) on the x basis at delay d, and the same with c_1
on the x^3 basis at delay 1. In tap units these are (1, -3, -3, -1),
(22, 18, 18, -22) and (-4, 2, 2, 4) for x at d = 0, 1, 2, and
(-10, -17, -17, 10) for x^3 at d = 1. Every other tap is zero.

For a fractional observation delay, tx is delayed by that fraction of a slot
before the gain, as a band-limited delay of its period (a phase ramp on its
discrete Fourier transform), and rounded to integers. It stands for the analog
path between the DAC and the observation ADC.


Test signals
------------

The estimation signal is a multitone of one period of 512 slots. For every bin
pair +m and -m (m = 1 .. 150) one side is chosen at random and given a random
phase (numpy ``default_rng`` seed 1). Eight passes clip the envelope at 1.6
times its rms value and restore the tone set, and the result is scaled to an
rms magnitude of 0.5 (-6 dBFS, where 0 dBFS is a complex tone of amplitude 1)
and rounded to Q0.11. The peak magnitude is 0.85. No tone has its mirror in the
set, so the image is orthogonal to the wanted signal over a period.

The constant-envelope signal has a magnitude of 0.7 and a phase that is a
band-limited random sequence (bins 1 .. 150, seed 2) of 1.5 rad rms.

Levels are measured on tx over one period in floating point. The linear part
(a least-squares fit of x at offsets -4 .. 4) is removed first. The image level
is the power of the least-squares projection of the remainder onto
conj(x(n + 1 - d)), d = 0 .. 2, relative to the power of x. The counter-IM3
level uses conj(x^3(n + 1 - d)) in the same way, and the residual level is the
whole remainder.


Vector files
------------

The files are in ``tests/cases``. Each begins with the comment line
``// generated by python3 model/gen_vectors.py`` and holds one hexadecimal
value per line for ``$readmemh``. A slot word has valid in bit 24, I in bits
23:12 and Q in bits 11:0. A bank file has bank b word a on line 256 b + a
(counting the lines after the comment). Words that hold no entry are written
``xxxxxxxx`` and are not compared. In ``est_solved.hex`` this includes the
solver's scratch space.

====================  ==========  ======  ========================================
File                  Lines       Digits  Contents
====================  ==========  ======  ========================================
tx_taps.hex           12 TAPS     4       TAP_ACC[t] on line t
tx_stimulus.hex       1938        7       input slots
tx_expected.hex       1938        7       output of the input slot on the same
                                          line
est_params.hex        7           8       T_s, D, OBS_GAIN, STEP, DIAG_LOAD,
                                          PIVOT_MIN, TAPS
est_x.hex             512         7       transmit slots, one period
est_obs.hex           512         7       observation, one period
est_cap_i.hex         512         8       u_cap_i words
est_cap_q.hex         512         8       u_cap_q words
est_cap_obs.hex       512         8       u_cap_obs words
est_gram.hex          1024        8       banks after a run with CTRL.ACC_ONLY
est_solved.hex        1024        8       banks after a completed solve
est_acc.hex           12 TAPS     4       tap accumulators after the update
est_taps.hex          12 TAPS     2       TAP[t] after the update and load
est_conv_acc.hex      48 TAPS     4       tap accumulators after rounds 1 .. 4
est_ce_params.hex     7           8       as est_params.hex
est_ce_x.hex          512         7       constant-envelope transmit slots
est_ce_obs.hex        512         7       its observation
est_ce_gram.hex       1024        8       banks after a run with CTRL.ACC_ONLY
est_fd_params.hex     7           8       as est_params.hex, with the OBS_GAIN
                                          that the procedure finds
est_fd_fir.hex        8           3       OBS_FIR[0 .. 7] from the procedure
est_fd_obs.hex        512         7       observation half a slot late
est_fd_gram.hex       1024        8       banks after a run with CTRL.ACC_ONLY
est_fd_solved.hex     1024        8       banks after a completed solve
est_fd_acc.hex        12 TAPS     4       tap accumulators after the update
est_fd_taps.hex       12 TAPS     2       TAP[t] after the update and load
est_fd_sat_fir.hex    8           3       taps of +2047 and -2048 that saturate
                                          the interpolated word
est_fd_sat_gram.hex   1024        8       banks after ACC_ONLY with those taps
====================  ==========  ======  ========================================

The parameters are T_s = 300, D = 48, OBS_GAIN = 0xE787_22F3, STEP = 1,
PIVOT_MIN = 16 and TAPS = 2. DIAG_LOAD is 1024 in ``est_params.hex`` and
``est_fd_params.hex`` and 0 in ``est_ce_params.hex``. ``est_fd_params.hex``
holds the OBS_GAIN of the procedure, 0xE78A_22FB.

Transmit vectors
~~~~~~~~~~~~~~~~

After reset the accumulators are written from ``tx_taps.hex`` and loaded with
CTRL.TAP_LOAD. The stimulus is then driven one line per cycle with the TX gate
open and tx_in_ready high, and the slots before the first line and after the
last are empty. A line with valid low carries junk on the data bus, which the
block must ignore. The output for a line is in the output register 8 cycles
after the line is accepted. The taps include +127 from saturation (0x7FFF,
0x7F80) and without it (0x7F7F), -128 (0x8000, 0x807F), -127 (0x8080) and the
rounding cases 0x0080 (1), 0xFE80 (-1) and 0xFF7F (-1). Every tap is nonzero.
The stimulus holds isolated impulses, full-scale corners, uniform noise, a
gapped stretch, a multitone and small values. 355 of the 1827 valid outputs
sit at full scale and 6 output components fall exactly on a rounding boundary.

Estimation vectors
~~~~~~~~~~~~~~~~~~

The taps are zero. Slot k of the transmit stream carries line k mod 512 of
``est_x.hex`` and every slot is valid. clk_obs runs at the clk_core rate, and
observation element k, driven at clk_obs cycle k with the same start as slot 0,
carries line k mod 512 of ``est_obs.hex``. Line k of ``est_obs.hex`` is the
observation of transmit slot k - D in the steady state.

The expected results hold for a trigger at any slot T with T mod 512 = T_s,
when observation capture word j is element T + j + D. ALIGN depends on the
FIFO and is found from a calibration run at any trigger, by locating the words
of CAP_OBS in ``est_obs.hex``. A run with CTRL.ACC_ONLY is then compared with
``est_gram.hex`` and a full run with ``est_solved.hex``, ``est_acc.hex`` and
``est_taps.hex``. STATUS.SAT and STATUS.SOLVE_FAIL stay clear.

The constant-envelope files are used the same way. The full run ends with
STATUS.SOLVE_FAIL and DONE set and SAT clear, and the accumulators and taps stay
zero. The pivot test fails at column 8, the first abs(x)^2 x regressor
(column 4 TAPS in general).

The ``est_fd`` files are for the observation interpolator of release 1.3. They
are used as the estimation files, with ``est_x.hex`` as the transmit stream and
``est_fd_obs.hex``, the observation half a slot late, in place of
``est_obs.hex``. OBS_GAIN and OBS_FIR are written from ``est_fd_params.hex``
and ``est_fd_fir.hex`` before the calibration run. The captures are compared
with ``est_cap_i.hex``, ``est_cap_q.hex`` and ``est_fd_obs.hex``, the run with
CTRL.ACC_ONLY with ``est_fd_gram.hex``, and the full run with
``est_fd_solved.hex``, ``est_fd_acc.hex`` and ``est_fd_taps.hex``. A further
run with CTRL.ACC_ONLY and OBS_FIR from ``est_fd_sat_fir.hex`` saturates the
interpolated word on 366 of the 512 words and is compared with
``est_fd_sat_gram.hex``. STATUS.SAT and STATUS.SOLVE_FAIL stay clear in every
run.

Convergence run
~~~~~~~~~~~~~~~

The testbench applies the transmitter model to tx_out and drives the
observation of slot m as element m + D. It needs the output of slot m + 1,
which leaves the block at edge m + 9, so each observation is held for D - 9
cycles. Each round triggers at a slot T with T mod 512 = T_s, late enough that
the outputs of slots T - 1 to T + 512 are all computed with the taps of the
previous load. With ``est_params.hex`` the accumulators after round r must
equal lines 12 TAPS (r - 1) to 12 TAPS r - 1 of ``est_conv_acc.hex``, counted
from 0 after the comment. A check that does not depend on the exact trigger
phase is that after round 4 every tap is within 6 of the cancelling taps above
and the residual is at -42.0 dBc or below, at least 17 dB under round 0. The
model gives a largest tap difference of 5 and a residual of -42.9 dBc there.
Four rounds take about 70,000 clk_core cycles after the calibration run.


Results
-------

Closed loop
~~~~~~~~~~~

The loop transmits with the taps of round r - 1, captures at T_s and updates.
Levels are in dBc, and the tap error is the largest difference from the
cancelling taps over the x basis and over all taps.

=====  =======  =========  ========  ===========  ===========
Round  Image    Counter-   Residual  Tap error,   Tap error,
                IM3                  x basis      all taps
=====  =======  =========  ========  ===========  ===========
0      -25.5    -35.6      -25.0     22           22
1      -31.1    -41.3      -30.7     13           13
2      -35.5    -48.5      -35.2     9            9
3      -40.4    -50.8      -39.9     6            6
4      -43.1    -61.7      -42.9     5            5
5      -43.3    -61.6      -43.1     5            6
6      -44.2    -65.7      -44.0     4            7
7      -43.8    -63.5      -43.6     4            7
8      -44.3    -65.6      -43.9     4            7
=====  =======  =========  ========  ===========  ===========

The table is for TAPS = 2, the block's value, and STEP = 1 (``python3
model/closed_loop.py 8``). Each round removes about 5 dB until the image
settles near -44 dBc, because the transmitter's image term at delay 2 lies
outside two taps and only its projection on them is cancelled. At TAPS = 3
the same loop reaches -46.8 dBc at round 4 and the 8-bit tap limit near -56
dBc by round 7. The remaining tap differences are on the abs(x)^2 x basis,
which takes up the second-order products of the image and the counter-IM3
correction. STEP sets the power-of-two convergence factor of the update, as in
*Adaptive Equalization Architecture Using Distributed Arithmetic for Partial
Response Channels* (section II, LMS adaptive algorithm based DA).

====================  ==============  ==============  ==============
Setting               Round 1         Round 4         Round 8
====================  ==============  ==============  ==============
TAPS 3, STEP 0        -52.8 / -63.7   -55.3 / -75.2   -53.8 / -65.7
TAPS 3, STEP 2        -27.8 / -37.9   -35.0 / -45.5   -42.9 / -55.0
TAPS 2, STEP 1        -31.1 / -41.3   -43.1 / -61.7   -44.3 / -65.6
TAPS 4, STEP 1        -31.3 / -41.3   -46.8 / -57.1   -55.8 / -64.5
====================  ==============  ==============  ==============

The pairs are image / counter-IM3 in dBc. At TAPS = 2 the image term a_2 lies
outside the taps' reach, so the image stays near -44 dBc.

Constant envelope and pivot
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table is for TAPS = 2, where N = 12 and the abs(x)^2 x regressors are
columns 8 to 11.

=====================  =========  ===================  =====================
Capture                DIAG_LOAD  Smallest pivot       Outcome
                                  ratio (2^-16 units)
=====================  =========  ===================  =====================
constant envelope      0          1.44 at column 8     pivot abort, taps stay
single tone (bin 37)   0          0.01 from column 2   pivot abort, taps stay
multitone              0          11238 at column 10   completed
constant envelope      1024       35.2 at column 8     completed, taps move
                                                       up to 10
=====================  =========  ===================  =====================

A single complex tone fails at column 2, earlier than the constant-envelope
signal, because the delayed copies of x are themselves collinear. Note that a
DIAG_LOAD above about PIVOT_MIN / 2^16 of the abs(x)^2 x diagonal lets a
constant-envelope capture through the pivot test as a regularized solve.

Observation delay
~~~~~~~~~~~~~~~~~

The observation is delayed by a fraction of a slot, and the loop runs 30 rounds
at TAPS = 2 and STEP = 1. With the reset values of OBS_FIR the update keeps the
linear part of the x basis at zero, but the share of the linear error that
correlates with the cubic regressors moves their taps, so the counter-IM3 stays
high. With the procedure of ``model/obs_delay.py`` (Godavari-HMC integration,
Observation alignment) a calibration capture sets ALIGN, OBS_GAIN and OBS_FIR,
and each round's capture sets them again. Levels are image / counter-IM3 in
dBc, at round 30 and as the mean of rounds 21 to 30, since the counter-IM3
moves by a few dB from round to round near the 8-bit tap limit.

=============  ============  ===============  ===============
Delay (slots)  OBS_FIR       Round 30         Mean, 21 to 30
=============  ============  ===============  ===============
0              reset values  -44.2 / -65.2    -44.1 / -64.3
0              procedure     -44.3 / -70.0    -44.1 / -66.6
0.25           reset values  -48.4 / -34.3    -47.9 / -34.3
0.25           procedure     -44.0 / -68.7    -44.1 / -66.9
0.5            reset values  -51.4 / -26.7    -50.9 / -26.8
0.5            procedure     -44.1 / -69.4    -44.1 / -67.5
0.75           reset values  -24.8 / -18.5    -25.0 / -18.6
0.75           procedure     -44.0 / -66.0    -44.0 / -67.4
1.8861         reset values  -10.8 / -13.8    -11.5 / -13.9
1.8861         procedure     -44.5 / -64.9    -44.1 / -66.2
=============  ============  ===============  ===============

The first row is the aligned case of release 1.2. The delay of the last pair is
drawn at random (``default_rng`` seed 4, uniform over 0 to 2 slots). With the
procedure every case is within 1 dB of the aligned figures or better. At 0.5
slot the procedure finds 0.4996 and the taps (-10, 49, -156, 629, 628, -155,
48, -10). Without the projection of the update the linear taps run to the tap
limit within two rounds at half a slot and the counter-IM3 stays near -29 dBc.

Sizing of the interpolator, at half a slot with taps from the known delay
(worst linear error over 17 fractions from 0 to 1, and the mean of rounds 21
to 30):

=========  ===================  =================  ===============
Taps       Linear error (dB)    In Q1.10 (dB)      Loop
=========  ===================  =================  ===============
4          -31.7                -31.7              -44.1 / -54.9
6          -45.3                -45.3              -44.1 / -62.4
8          -58.6                -56.8              -44.0 / -66.8
aligned                                            -44.1 / -64.3
=========  ===================  =================  ===============

The delay also moves between rounds. The procedure predicts the next delay from
the last two captures and repeats a round whose capture is more than 1/8 slot
off the prediction. The runs start at 0.3 slot:

========================  ==================  ===============  ===============  ========
Drift (slots per round)   FIFO jump           Round 30         Mean, 21 to 30   Repeated
========================  ==================  ===============  ===============  ========
0                         none                -43.8 / -67.3    -44.0 / -65.8    0
0.01                      none                -44.2 / -66.1    -44.1 / -67.3    0
0.03                      none                -44.0 / -68.2    -44.1 / -66.6    0
0.1                       none                -44.3 / -67.9    -44.1 / -67.3    0
0                         one word, round 10  -43.7 / -63.9    -44.1 / -65.3    1
0.03                      one word, round 10  -44.0 / -64.9    -44.0 / -65.5    1
========================  ==================  ===============  ===============  ========

All tables come from ``python3 model/closed_loop.py``.

Accumulation bound
~~~~~~~~~~~~~~~~~~

Every product in the accumulation is at most 2^22 in magnitude (x and e are
12-bit, the cubic bases 10-bit), and at most 511 are summed, so every partial
sum stays within 511 x 2^22 = 2,143,289,344, below 2^31 - 1. A capture of
(-2048, -2048) in every slot reaches exactly this value at TAPS = 2 without
saturation. STATUS.SAT therefore cannot be set, and the SAT abort of the solve
cannot be reached by any capture.
