Godavari-HMC specification
==========================

Godavari-HMC corrects the image and the counter-IM3 of a transmit chain whose
switching mixer runs on a square-wave LO. The I/Q mismatch folds the signal onto
the mirror side of the carrier, and the LO's third harmonic folds baseband
third-order products onto the same side. The block subtracts an estimate of both
from every transmitted sample and learns the estimate from captures of the
observation receiver.

Samples pass from the modem (west) to the DAC interface (east) through a basis
generator and one widely-linear FIR per basis. An estimation engine captures
basis vectors and observation samples, accumulates their Gram matrix and
cross-correlations in SRAM, solves the normal equations by a fixed-point
square-root-free Cholesky factorization and moves the active taps toward the
solution. Firmware controls the block over AHB-Lite. The ports and registers are
specified in the interface manual (Godavari-HMC interface). The floorplan, clock
trunk and power grid are in the physical plan (Godavari-HMC physical plan).

The adaptive filter follows the transversal structure and the power-of-two
step size of *Adaptive equalization architecture using distributed arithmetic*
(section on the adaptation algorithm). The solve replaces the stochastic
gradient of that paper by a block least-squares estimate, and the step size is
kept as a shift.

The bit-exact reference model is ``model/hmc_model.py``. Where this document and
the model differ, the model is corrected to match this document.

.. contents::
   :local:
   :depth: 1


Sizing
------

``TAPS`` is the number of taps per basis. It is a parameter of ``hmc_top`` and
every unit that depends on it. Three were planned, and the value was set once,
after the first synthesis, to the one whose cell count lies nearest 38,000.

=====  =======================  =====================  ===================
TAPS   Cells, buffers left out  Standard-cell area     Chosen
=====  =======================  =====================  ===================
2      37,496                   330,533 um^2           yes
3      44,736                   391,503 um^2
4      52,461                   455,609 um^2
=====  =======================  =====================  ===================

The counts come from the project's synthesis at the slow corner (run record
``synth-sizing``). ``TAPS = 2`` is the block's value. The figures below are
given for both.

=============================================  ====================  ==========  ==========
Quantity                                       General               TAPS = 2    TAPS = 3
=============================================  ====================  ==========  ==========
Real regressors N (3 bases, TAPS delays, I/Q)  6 TAPS                12          18
Transmit multipliers (real 2x2 per tap)        12 TAPS               24          36
Adder-tree inputs per output component         6 TAPS + 1            13          19
Gram entries                                   N (N + 1) / 2         78          171
Cross-correlation entries                      2 N                   24          36
Entries accumulated per sample (MACs)          N (N + 1) / 2 + 2 N   102         207
Accumulation cycles per sample, 4 lanes        ceil(MACs / 4)        26          52
Replayed samples                               513 - TAPS            511         510
=============================================  ====================  ==========  ==========


RTL freeze
----------

The outline was fixed from the synthesis of commit 0f78df1, the first frozen
RTL, which gave 333,168 um^2 of standard cells. With the seven macros that is
1,949,634 um^2, and 46% utilization in a 4:3 rectangle gives a core of
2,377.28 x 1,784.32 um in whole sites and rows (die 2,387.4 x 1,795.2 um). The
floorplan takes these figures as they stand and no longer derives them from a
new synthesis.

The RTL is now frozen at commit 2035590. Its changes since 0f78df1 answer the
review of the AHB reset window and the FIFO fill (design review, cases W1 to
W4), and the last one writes one assignment of the AHB slave as an if/else
that the four-state check's simulator accepts. Synthesis, which keeps every
register under its RTL name and every state machine in its RTL encoding, gives
40,252 cells, 37,679 without buffers and ties, and 331,598 um^2 of standard
cells, which is 45.93% of the fixed core with the macros. A later change to the RTL names, in its commit, the
report, review or failing test that asks for it.

Release 1.3 leaves ``rtl/`` and ``tb/`` as frozen and adds the observation
interpolator and the AHB slave's synchronized view of rst_core_n as patches
(``eco/rtl.patch``, ``eco/tb.patch``) that the build applies to copies. The
patched RTL synthesizes to 41,141 cells, 889 more.

Number formats
--------------

All values are two's complement integers. A value written Qm.f has f fraction
bits. Rounding is always round half up, ``round(v, s) = (v + 2^(s-1)) >>> s``,
where ``>>>`` is an arithmetic shift. Saturation clips to the format's range.

================  ======  =======  =============================================
Quantity          Bits    Format   Notes
================  ======  =======  =============================================
x (input, I, Q)   12      Q0.11    port format
I^2, Q^2          23      Q1.22    exact products
A, B, C           13      Q2.10    A = I^2 - 3Q^2, B = 3I^2 - Q^2, C = I^2 + Q^2
x^3, abs(x)^2 x   10      Q1.8     rounded and saturated from Q3.21 products
Tap               8       Q-2.9    value t / 512, range -0.25 to 0.248
Tap accumulator   16      Q-2.17   tap = sat8(round(acc, 8))
Product sum       26      Q5.20    sum of 6 TAPS products and the main path
Output            12      Q0.11    sat12(round(main - estimate, 9))
Observation       12      Q0.11    port format
OBS_GAIN          16      Q2.13    gI and gQ each
OBS_FIR           12      Q1.10    interpolator taps, release 1.3
Error e           12      Q0.11    saturated
Gram, cross       32      integer  raw products of the integer regressors
L, quotients      32      Q11.20   overflow aborts the solve
D                 32      integer  pivots, same units as the Gram entries
================  ======  =======  =============================================


Transmit datapath
-----------------

Every clk_core cycle is a sample slot. An accepted sample enters the input port
register. A slot without one enters as zero with valid low, so the pipeline
never stalls and the latency is the same on every sample. The output for the
sample in the input port register at edge 0 is in the output port register at
edge 8.

======  ===================================================================
Edge    Register contents for sample n
======  ===================================================================
E0      input port register: x(n) = (I, Q), valid
E1      I^2, Q^2
E2      A, B, C, each ``round(v, 12)``
E3      P1 = I A, P2 = Q B, P3 = I C, P4 = Q C (Q3.21)
E4      basis b(n): b0 = x, b1 = x^3 = (P1, P2), b2 = abs(x)^2 x = (P3, P4),
        b1 and b2 each ``sat10(round(P, 13))``
E5      delay line: b(n + 1) is in the basis register, b(n) and b(n - 1) in
        the delay registers
E6      12 TAPS product registers: tap times basis component
E7      partial sums of each adder tree
E8      output port register: y(n) = x(n) minus the estimate, rounded, saturated
======  ===================================================================

The I and Q parts of the basis are computed from the same x. The complex cube
is x^3 = I (I^2 - 3Q^2) + j Q (3I^2 - Q^2) and abs(x)^2 x = (I^2 + Q^2) I +
j (I^2 + Q^2) Q.

Taps
~~~~

Each basis k (0 = x, 1 = x^3, 2 = abs(x)^2 x) has TAPS delays d = 0 .. TAPS-1.
Delay d multiplies b_k(n + 1 - d), so d = 0 is the one precursor tap. Each
(k, d) has a real 2x2 tap (w_II, w_IQ, w_QI, w_QQ). The tap index used by the
registers, the model and the solver is ``t = 4 (k TAPS + d) + c`` with c = 0 for
w_II, 1 for w_IQ, 2 for w_QI and 3 for w_QQ.

Estimate and output
~~~~~~~~~~~~~~~~~~~

Each product is the tap (Q-2.9) times a basis component. Products of the x basis
(Q0.11) are Q-2.20 and are taken as they are. Products of x^3 and abs(x)^2 x
(Q1.8) are Q-1.17 and are shifted left by 3 to Q-2.20. With these aligned
products::

   est_I = sum over k, d of  w_II b_kI(n+1-d) + w_IQ b_kQ(n+1-d)
   est_Q = sum over k, d of  w_QI b_kI(n+1-d) + w_QQ b_kQ(n+1-d)
   y_I   = sat12(round(I(n) * 2^9 - est_I, 9))
   y_Q   = sat12(round(Q(n) * 2^9 - est_Q, 9))

The sums are exact in 26 bits, so the order of addition is free. A sample with
valid low still passes through the pipeline as zeros, and its neighbours'
estimates use it as a zero basis vector. The output data is forced to zero in a
slot without valid, whatever the estimate.

Tap load
~~~~~~~~

The active taps are 12 TAPS flops of 8 bits in the TX region. They change only by a
tap load (after an update, or on CTRL.TAP_LOAD or CTRL.TAP_CLEAR), which copies ``sat8(round(acc, 8))`` of all 12 TAPS tap accumulators in
one cycle, so every output sample uses one consistent set. The control unit
opens the TX gate for the load cycle if it is closed. The first output computed
with the new taps is the one whose E6 edge follows the load edge. Reset clears
the accumulators and the taps to zero, which makes the block transparent
(y = x).


Transmit gate and link control
------------------------------

The TX region's clock gate is controlled by a state machine in ``hmc_ctrl`` on
the free branch. tx_in_ready, the registered tx_in_rx_slot and the registered
tx_in_trigger are on the free branch too, so they stay live while the gate is
closed.

=========  ======  ========  ====================================================
State      Gate    Ready     Leaves to
=========  ======  ========  ====================================================
OPEN       open    1         CLOSING when rx_slot is high
CLOSING    open    0         OPEN when rx_slot is low, also in the cycle in
                             which the drain count ends. CLOSED after 8 + TAPS
                             cycles in CLOSING with no sample accepted
CLOSED     closed  0         OPENING when rx_slot is low
OPENING    open    0         OPEN after one cycle
=========  ======  ========  ====================================================

rx_slot here is the registered tx_in_rx_slot, tested as a level. Because ready
is registered, a sample presented in the last cycle of OPEN is still accepted,
and the drain count of CLOSING restarts from that acceptance. Ready rises two
cycles after the first low rx_slot is registered in CLOSED. A tap load in
CLOSED opens the gate for one cycle and leaves the state unchanged. The TX gate
enable is also forced high by CTRL.TX_OPEN. The gate closes only in CLOSED.

A transmitted sample therefore always sees eight consecutive open edges, and the
output register keeps its last (zero, valid low) value while the gate is
closed.


Estimation engine
-----------------

A run has these phases: idle, capture, accumulation, solve, update. STATUS.BUSY
is high from the trigger to the end of the update or of an aborted run.

Trigger
~~~~~~~

A trigger is the registered tx_in_trigger or a write of CTRL.TRIGGER. The edge
at which the trigger is registered (the port register, or the register write)
is edge T. The trigger is taken when the engine is idle, CTRL.ARM is set and
the TX state is OPEN, and the run starts at T + 1. Otherwise it is counted in
MISSED and sets STATUS.MISSED at edge T + 1. Taking a trigger clears CTRL.ARM,
so each run needs a new arm.

Capture
~~~~~~~

Capture word j (j = 0 .. 511) of ``u_cap_i`` and ``u_cap_q`` holds the basis of
the sample slot that entered the input port register at edge T + j, written at
edge T + 5 + j from the basis register. Slots with valid low are captured as
zeros like any other slot.

==========  =========  ======================
Macro       Bits       Contents
==========  =========  ======================
u_cap_i     [11:0]     x_I (Q0.11)
u_cap_i     [21:12]    x^3 I part (Q1.8)
u_cap_i     [31:22]    abs(x)^2 x I part (Q1.8)
u_cap_q     same       Q parts
u_cap_obs   [15:0]     observation I, sign-extended
u_cap_obs   [31:16]    observation Q, sign-extended
==========  =========  ======================

Observation word j is the word popped from the observation FIFO at edge
T + 5 + ALIGN + j. ALIGN covers the loop delay through DAC, RF and observation
ADC, and firmware finds it from an earlier capture.

Observation FIFO
~~~~~~~~~~~~~~~~

The FIFO has 16 words of 25 bits (obs_valid, obs_i, obs_q), Gray-coded 5-bit
pointers and two-flop synchronizers. The write side writes one word on every
clk_obs edge while it is enabled, whether obs_valid is high or not. It is
enabled from CTRL.ARM being set until the end of capture (the enable crosses
into clk_obs through a synchronizer), and its pointer is reset only by
rst_obs_n.

When the run starts, the read pointer is loaded from the synchronized write
pointer, which primes the FIFO. Popping starts once the fill
(synchronized write pointer minus read pointer) reaches 8, and then one word is
popped every cycle until the end of capture. The fill seen at the first pop is
the primed level and is kept in STATUS.FILL.

With clk_obs at the clk_core rate, a word popped at a fill of F was written at
a clk_obs edge between F + 1 and F + 2 clk_core cycles before the edge that
pops it. The first pop has F = FILL, and in a capture that does not slip F
stays within one word of FILL, so every captured word was written between
FILL and FILL + 3 cycles before its pop.

The write pointer goes back to zero on rst_obs_n, and its synchronizer can show
the jump an edge before the reset synchronizer shows the reset. A level above
16 cannot come from writes alone, so it is never popped or kept, and it fails
the capture. A level of 8 to 16 made by the jump looks like a primed FIFO, so a
fill taken at the edge before the reset is seen is cleared to 0 at the next
edge. STATUS.FILL therefore never holds a level made by the jump.

The capture fails (STATUS.CAP_FAIL) when any of these happens between the
trigger and the last observation word:

- ALIGN is below 16, or popping has not started by edge T + 5 + ALIGN
- a popped word in the observation window has obs_valid low
- rst_obs_n is asserted, the fill is above 16, or the FIFO would pop from empty
- the trigger edge T comes before the third clk_obs edge after rst_obs_n is
  released, because the release passes the reset synchronizer in clk_obs and a
  second synchronizer into clk_core
- the fill at a pop differs from the primed level by more than one word, which
  also sets STATUS.SLIP

After a failure the FIFO is no longer popped and later observation words keep
their old contents. A failed capture ends the run at the end of capture, with
BUSY cleared, DONE set and the taps untouched.

Replay and accumulation
~~~~~~~~~~~~~~~~~~~~~~~

The replay runs over n = TAPS - 2 .. 510. For each n it forms the N regressors
from capture words n + 1 - d (d = 0 .. TAPS-1), in the order::

   r[2 (k TAPS + d) + 0] = b_kI(n + 1 - d)
   r[2 (k TAPS + d) + 1] = b_kQ(n + 1 - d)

as raw integers (x in Q0.11 units, x^3 and abs(x)^2 x in Q1.8 units). The error
is::

   eI = sat12(round(gI oI - gQ oQ, 13) - x_I(n))
   eQ = sat12(round(gI oQ + gQ oI, 13) - x_Q(n))

with o the observation word n and (gI, gQ) = OBS_GAIN. From release 1.3, o is
the interpolated word v(n) of the observation interpolator below.

The N (N + 1) / 2 + 2 N entries (102 at TAPS = 2) are numbered from m = 0. Gram entries come first, in the order
(i, j) = (0,0), (0,1) .. (0,N-1), (1,1), (1,2) .. (N-1,N-1), each
``G[i][j] = sum r[i] r[j]``. The cross-correlation entries follow, in the order
(i, 0), (i, 1) for i = 0 .. N-1, each ``c[i][0] = sum r[i] eI`` and
``c[i][1] = sum r[i] eQ``. Entry m lives in bank ``m mod 4`` at word
``m div 4``. Every entry starts at zero (the banks are cleared in the first
accumulation pass by writing the first product instead of adding).

Every addition is a signed 32-bit saturating addition. A saturation sets
STATUS.SAT and makes the solve abort. Every raw product is at most 2^22 in
magnitude, so 511 products fit without saturation (511 x 2^22 is below 2^31).
No accumulation can therefore saturate, and STATUS.SAT stands as a guard only.

Each lane handles one entry per cycle, in increasing m, so a sample takes 26
cycles at TAPS = 2 and an entry returns to its lane every 26 cycles, far more
than the three-cycle read-modify-write, so no bypass is needed. A lane's
read-modify-write reads on port 1 at edge k, registers the read data at edge
k + 1 with no logic before the register (the macro's data arrives after the
falling edge), and writes the saturated sum on port 0 at edge k + 2.

Observation interpolator
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 adds an interpolator on the observation words of the replay, ahead
of OBS_GAIN. It is applied to release 1.2 as an ECO (see RTL freeze). clk_obs is
asynchronous to clk_core, so the observation word that the FIFO pairs with
transmit slot n is in general a fraction of a slot away from it. ALIGN moves the
observation in whole slots, and the interpolator moves it by the rest. Before
release 1.3 the update discarded the linear error that a fraction leaves, but
the part of it that correlates with the cubic regressors held the counter-IM3
far above the aligned figure (Godavari-HMC reference model, Observation delay).

The interpolator is a real 8-tap FIR, the same on I and Q, with taps OBS_FIR[k]
(k = 0 .. 7) in Q1.10 on the observation words n - 3 .. n + 4::

   vI(n) = sat12(round(sum over k of OBS_FIR[k] oI(n + k - 3), 10))
   vQ(n) = sat12(round(sum over k of OBS_FIR[k] oQ(n + k - 3), 10))

where o(m) is observation word m of the capture for 0 <= m <= 511 and zero
outside it. v takes the place of o in the error of the replay. The reset values
(OBS_FIR[3] = 1024 and the others zero) give v = o exactly, so a block whose
firmware never writes OBS_FIR behaves as release 1.2 word for word. The sum
needs 27 bits, since eight taps of -2048 on words of -2048 give +2^25, and the
saturation to 12 bits is reached only by an observation near full scale with
taps that overshoot.

At the ends of the replay the words outside the capture are zero: at n = 0
words -3 to -1, at n = 510 words 512 to 514. This changes the error of at most
6 of the 511 samples, by taps that are at most a quarter of the middle ones,
and the closed-loop figures below include it.

Sizing. The capture signal occupies bins 1 to 150 of 512 on either side, a
band of 0.29 of the sample rate. The taps that minimize the error between the
interpolated and the true observation over this band leave a linear error of
-31.7 dB with 4 taps, -45.3 dB with 6 and -58.6 dB with 8 (-56.8 dB with the
taps rounded to Q1.10), at the worst fraction. In the closed loop (TAPS = 2, 30
rounds, half a slot, mean of the last 10 rounds) the counter-IM3 reaches -54.9
dBc with 4 taps, -62.4 dBc with 6 and -66.8 dBc with 8, against -64.3 dBc
aligned. The loop therefore tolerates a linear error of about -50 dB, and 8
taps are built. The figures come from ``python3 model/closed_loop.py``
(Godavari-HMC reference model, Observation delay).

Schedule. The error path already runs one 16 x 12 multiplier, as two
registered halves, for four products per sample, and a sample takes 26 cycles
at TAPS = 2. The interpolator reuses that multiplier. In the pass of sample n it
reads the eight observation words of n + 1 from ``u_cap_obs`` in slots 2, 4 ..
16 (no window registers), issues the I and Q product of each word in slots 5
to 20, registers the joined product, and adds it into two 27-bit sums in slots
7 to 22, which then hold v(n + 1) from slot 23. The
sums are saturated into the observation register at the start of the pass of
n + 1, and the four gain products of sample n keep their cycles at the start
of its pass. At TAPS = 3 the same slots leave 30 of 52 free. The first
sample's v is formed in the prologue, which adds 19 cycles to the replay, so
acc_cycles_per_sample goes from 26.02 to 26.04 (the limit is 27). The joined
product is registered because the sum's stage would otherwise hold two carry
chains, like the error path's, and the ECO cannot place it as compactly as
release 1.2's flow placed the error path (5.90 ns late at global route, run
eco-interpolator-b).

Size. Before the RTL the patch was estimated at about 600 cells: 96 register
flops and their read and write decode (200 cells), the tap select and operand
muxes (100), two accumulators with their adders, rounding and saturation (250),
and the read sequence (50). Synthesis of the patched RTL gives 942 cells more
than release 1.2 (831 without buffers and ties, 178 flops), because the sums
need a 28-bit product register and a 27-bit adder, and the register read-back
mux grows by eight words. The ECO copies more than that, since it takes the
whole fan-in cone of every register whose logic changed (Godavari-HMC physical
plan, Release 1.3 ECO).

The eight OBS_FIR registers are in the register file of the control unit, on
the free clock branch as OBS_GAIN is, because firmware writes them while the
engine is idle and the ACC gate is closed. The interpolator's sums and its
read sequence are in the replay front end, on the ACC gate.

Firmware sets OBS_FIR with ALIGN and OBS_GAIN from each capture, as given in
the integration notes (Godavari-HMC integration, Observation alignment). A
write of OBS_FIR while BUSY gets ERROR and leaves it unchanged, as for
OBS_GAIN, so a run uses the taps of its start. A reset of clk_core sets them to
their reset values with every other register. rst_obs_n and rst_ahb_n leave
them alone, and neither stops a replay.

Solve
~~~~~

The solver works in the banks. It first adds DIAG_LOAD (32-bit unsigned) to every
diagonal entry G[i][i] (saturating) and then factors G = L D L^T in place, column
by column. W is a scratch row. All products are 32 by 32 bits, shifted by
``>>> 20`` (floor), and all sums are 48-bit and then saturated to 32 bits::

   for j in 0 .. N-1:
       for k in 0 .. j-1:
           W[k] = sat32((L[j][k] * D[k]) >>> 20)
       v = sat32(G[j][j] - sum over k < j of ((L[j][k] * W[k]) >>> 20))
       if v <= 0 or v * 2^16 < PIVOT_MIN * G[j][j]: abort (pivot)
       D[j] = v
       for i in j+1 .. N-1:
           u = sat32(G[i][j] - sum over k < j of ((L[i][k] * W[k]) >>> 20))
           L[i][j] = div(u, D[j])          # abort on overflow

``div(u, d)`` is ``sign(u) floor(abs(u) 2^20 / d)`` and overflows when the
magnitude is 2^31 or more. The sum of a row is formed in increasing k. G[j][j]
in the pivot test is the loaded diagonal.

The two right-hand sides c0 and c1 are then solved alike::

   for i in 0 .. N-1:    z[i] = sat32(c[i] - sum over k < i of ((L[i][k] * z[k]) >>> 20))
   for i in 0 .. N-1:    y[i] = div(z[i], D[i])        # Q11.20, abort on overflow
   for i in N-1 .. 0:    w[i] = sat32(y[i] - sum over k > i of ((L[k][i] * w[k]) >>> 20))

w is the least-squares solution in raw units, Q11.20. After a completed solve
the Gram slots hold D[j] in the slot of (j, j) and L[i][j] in the slot of
(j, i), and the cross-correlation slots hold w0[i] and w1[i] in the slots of
(i, 0) and (i, 1). Where the solver keeps W, z and y is free. With CTRL.ACC_ONLY
set, the run ends after accumulation and the banks keep G and c.

The solve aborts, with
STATUS.SOLVE_FAIL set and the taps untouched, on a pivot below PIVOT_MIN of its
loaded diagonal, on any quotient overflow, or when STATUS.SAT was set in this
run. After an abort the bank contents are free.

Tap update
~~~~~~~~~~

The solution for the I output (right-hand side c0) gives w_II and w_IQ, and the
one for Q (c1) gives w_QI and w_QQ::

   delta[4 (k TAPS + d) + 0] = w0[2 (k TAPS + d)]
   delta[4 (k TAPS + d) + 1] = w0[2 (k TAPS + d) + 1]
   delta[4 (k TAPS + d) + 2] = w1[2 (k TAPS + d)]
   delta[4 (k TAPS + d) + 3] = w1[2 (k TAPS + d) + 1]

The raw solution is converted to accumulator units (Q-2.17). For the x basis
the shift is 3, and for the other two bases 6, because their regressors are in
Q1.8 units::

   shift = (k == 0 ? 3 : 6) + STEP
   acc[t] = sat16(acc[t] + sat16(round(delta[t], shift)))

Only the improper part of each x-basis tap is moved. The strictly linear part
of the x basis, a gain and a fractional delay of the whole signal, is what an
observation path whose clock drifts by part of a sample shows, and it is not a
transmit impairment. For each x-basis (d), with the deltas (a, b, c, e) of
w_II, w_IQ, w_QI, w_QQ, the update uses::

   a' = floor((a - e) / 2)    e' = -a'
   b' = floor((b + c) / 2)    c' = b'

before the rounding and shift. The load of the new taps follows at the next
sample slot.

Cycle figures
~~~~~~~~~~~~~

A run at TAPS = 2 takes 512 + 5 + ALIGN capture cycles, 511 x 26 accumulation
cycles plus the pipeline's fill, a solve of about 4,500 cycles, and a few update
cycles. acc_cycles_per_sample is the accumulation length over the replayed
samples, 26 at TAPS = 2 (52 at TAPS = 3).


Clock domains and resets
------------------------

============  ===========  =======================================================
Reset         Min length   Effect while asserted
============  ===========  =======================================================
rst_core_n    16 clk_core  every clk_core register to its reset value: taps and
              cycles       accumulators zero, registers at their defaults, engine
                           idle, tx_in_ready low, outputs zero. The AHB bridge
                           answers ERROR for every access that needs clk_core.
                           The SRAM macros are not cleared, and their contents
                           after the reset are free.
rst_obs_n     16 clk_obs   FIFO write pointer and write enable cleared. A capture
              cycles       in progress fails (STATUS.CAP_FAIL)
rst_ahb_n     16 hclk      AHB slave idle, ahb_hreadyout high and ahb_hresp OKAY
              cycles       from the second hclk edge, ahb_irq low. A transfer
                           presented in reset gets ERROR. A register access in
                           flight in clk_core completes there and its response
                           is dropped.
============  ===========  =======================================================

Each reset is asserted asynchronously and released through a two-flop reset
synchronizer in its own domain (bypassed when test_mode is 1). The minimum
lengths cover the synchronizers on both sides of each crossing: the AHB
bridge's request and acknowledge, the FIFO pointers and the arm enable, and the
observation reset's synchronizer into clk_core. All three resets may be
asserted together, in any order and at any time.

Nothing is accepted while the logic behind a port is in reset: tx_in_ready is
low during rst_core_n and until the fourth clk_core edge after its release, and the AHB slave
answers ERROR for clk_core resources while rst_core_n, as seen through a
two-flop synchronizer in hclk, is asserted. The slave takes the response of
the bridge's clk_core side (error flag and read data) without a synchronizer
once it sees the acknowledge. rst_core_n therefore clears the acknowledge but
not the response, whose load waits for a flag that the reset sets, and from
release 1.3 an access that the core acknowledged before the fall completes with
the core's answer (Godavari-HMC interface, AHB transfers). The synchronizer has
no reset, so the slave knows the core's reset state at the release of
rst_ahb_n.


Modes
-----

``func`` has test_mode and scan_en low. ``shift`` has both high. In shift the
clock muxes select scan_clk, every region gate is open through its SCE pin, the
reset synchronizers are bypassed and the registers form 8 chains (6 on
clk_core, one on clk_obs, one on hclk). No chain ends on a synchronizer's first
stage.


Regions and gate enables
------------------------

clk_core reaches four regions through one gate each and the control unit
through a fifth gate whose enable is tied high. Every enable is a register of
the control unit, and an enable is the OR of its users.

======  =================================================  ===================================
Gate    Units                                              Open while
======  =================================================  ===================================
TX      tx_input, basis, wl_fir, tap_regs, tx_sum          TX state not CLOSED, CTRL.TX_OPEN,
                                                           a tap load
CAP     capture, FIFO read side, u_cap_i, u_cap_q,         CTRL.ARM, capture, accumulation,
        u_cap_obs                                          a firmware capture read
ACC     gram, mac lanes, u_bank0 .. u_bank3                accumulation, solve, update, a
                                                           firmware bank read
SOL     solver, tap_update                                 solve, update, TAP_CLEAR and its
                                                           load
free    ctrl (cap_word and bank_word behind u_read_gate),  always
        AHB bridge core side, mem_arb registers
======  =================================================  ===================================

Each enable is raised at least one edge before the first edge that its region
needs. Because CAP is open while the engine is armed, the FIFO read side and
the capture unit see the trigger edge.

The firmware read words of the control unit (cap_word and bank_word) are
clocked through a local gate, u_read_gate, which is open in shift and otherwise
only while read_stage[1] is set, for the one edge at which the macro read data
is taken.


Clock trunk
-----------

clk_core enters at the middle of the south edge. The root clock mux (mux2_8)
stands on the pin and drives one clkbuf_16 a quarter of the way to the hub, in
the centre gap of the bank row. That buffer drives the spine on met3 and met4
north past the lane band, where the ACC and SOL gates stand, to the hub, where
the TX, CAP and free gates stand beside the core reset synchronizer. The clk_obs
and hclk muxes stand on their own pins.

==================  ==========  ==========  ===========================
Cell                x (um)      y (um)      Master
==================  ==========  ==========  ===========================
u_mux_core          1193.2      8.2         mux2_8
clk_core_spine      1189.6      236.6       clkbuf_16
u_gate_acc          1173.9      514.1       sdlclkp_4
u_gate_sol          1213.5      516.8       sdlclkp_4
u_gate_tx           1163.8      930.2       sdlclkp_4
u_gate_cap          1193.7      930.2       sdlclkp_4
u_gate_free         1223.6      930.2       sdlclkp_4
u_mux_obs           1202.9      8.2         mux2_8
u_mux_hclk          1592.5      1784.3      mux2_8
==================  ==========  ==========  ===========================

Below each gate the tree is built by the clock script, not by the tree builder.
Sinks, the SRAM clock pins among them, are split by halving the longer side of
their box into leaf groups of at most 24 sinks within 200 um. A clkbuf_16 leaf
buffer stands at the median of each group. In TX, CAP, ACC and SOL the leaves
are grouped again, at most 4 within 400 um, under clkbuf_16 branch buffers, and
the branches are shared among at most 8 clkbuf_16 roots in rows beside the gate.
Every net then stays near 0.2 pF, which holds a stage near 0.5 ns at ss. The
free branch, never closed, has roots and leaves only, and the control unit's
read gate hangs on the free gate's net with a tree of one root and its leaves.

Every leaf of the five regions is brought to one mean latency, that of the
latest leaf. A region whose latest leaf is behind it by a whole delay cell
takes delay cells ahead of its gate, and each leaf then takes delay cells at
its input. The region means then meet, since the shortfall that the delay
cells leave is spread alike over the regions. Leaves stay clkbuf_16, because
every clock pin must switch within 150 ps at tt. The two
reset synchronizer flops of clk_core are brought to the mean of the regions by
delay cells at their clock pins. The tree stage measures all of this on
placement parasitics, with the clock wire scaled to the extraction of routed
clock nets (twice the rules' resistance, 0.83 of the rules' capacitance on met3
and 0.98 on met4).

Budget and measurement at ss, 5% late derate, latest sink (run route-t2c, after
the tree, placement parasitics):

==========================================  ===========  ===========
Stage                                       Budget (ns)  Measured
==========================================  ===========  ===========
Port and root mux                           -            0.45
Spine, at the gate inputs                   -            0.99
Gate outputs, region balance included       1.45         1.65 to 2.00
Region tree, leaf balance included          1.95         1.32 to 1.72
Insertion delay, all sinks                  3.50         3.37
Skew, all sinks                             0.60         0.35
==========================================  ===========  ===========

The gates come out 0.2 ns later than planned, since each drives up to eight
roots, and the trees come in under their share. The routed figures per region
are in the run records.

The 0.6 ns skew limit is shared out as follows. The clock report
(``scripts/clock_report.tcl``) gives each figure at ss with the late derate, on
extracted parasitics once the design is routed. The shares are a budget under
the limit, so the report states where a share is exceeded and holds only the
limit itself.

==========================================  ===========
Share of the skew                           Budget (ns)
==========================================  ===========
Inside a region (latest minus earliest)     0.30
Between the region means                    0.20
Reserve                                     0.10
All clk_core sinks, the limit               0.60
==========================================  ===========

Unit interfaces
---------------

The names below are the signals of ``hmc_top`` that join the units. Widths are
for general TAPS, with NT = 12 TAPS taps.

================  ==============  ==========  ==================================================
Signal            From            Width       Meaning
================  ==============  ==========  ==================================================
s0_valid, s0_i,   tx_input        1, 12, 12   E0 input port register. A slot without an
s0_q                                          accepted sample holds zeros
basis_valid       basis           1           E4 register
basis_i, basis_q  basis           32, 32      E4 register in the capture word layout
                                              {abs(x)^2 x, x^3, x}
taps              tap_regs        8 NT        active taps, tap t in bits [8t+7:8t]
prod              wl_fir          22 x 12     E6 product registers, aligned Q-2.20,
                  TAPS                        product p = 2 (k TAPS + d) + r for the I
                                              output and NT/2 + that for the Q output,
                                              r = 0 for the I basis part
main_valid,       wl_fir          1, 12, 12   E6 copy of the slot's valid and x
main_i, main_q
tap_new           tap_update      8 NT        sat8(round(acc, 8)) of every accumulator
tap_load          ctrl            1           load tap_new into taps at this edge
tap_request       tap_update      1           new taps are ready, held until tap_load
tap_clear         ctrl            1           pulse: clear every accumulator
acc_write,        ctrl            1, 6, 16    pulse: firmware write of accumulator t
acc_write_index,
acc_write_data
run_start         ctrl            1           registered at T + 1, one cycle
capture_done      capture         1           pulse after the last capture write
capture_fail,     capture         1, 1        level, valid with capture_done
slip
fifo_fill         capture         5           primed fill level
acc_start         ctrl            1           pulse: start replay
acc_done          gram            1           pulse: last write of the last sample done
acc_sat           gram            1           level, valid with acc_done
solve_start       ctrl            1           pulse
solve_done,       solver          1, 1        pulse and level
solve_fail
delta_valid,      solver          1, 6, 32    the solution streamed after the solve in
delta_index,                                  tap order t = 0 .. NT-1, before shift and
delta_value                                   rounding
update_done       tap_update      1           pulse: accumulators updated, request raised
================  ==============  ==========  ==================================================

Memories are reached through ``hmc_mem_arb``, which selects the owner of each
macro port by phase: the capture unit writes and the firmware reads the
captures in idle and capture, the replay reads them in accumulation, the lanes
own the banks in accumulation, the solver in solve and update, and firmware
reads banks in idle. Firmware reads are issued by the control unit.

=====================  ====================================================
Wrapper port           Meaning
=====================  ====================================================
hmc_sram_512x32        clk, cs, we, addr[8:0], wdata[31:0], rdata[31:0] on
                       port 0. Port 1 is tied off (csb1 high, clk1 low)
hmc_sram_256x32        clk, rd_en, rd_addr[7:0], rd_data[31:0] on port 1,
                       wr_en, wr_addr[7:0], wr_data[31:0] on port 0 (full
                       word mask)
=====================  ====================================================

rdata and rd_data are the macro's outputs as they are. They are valid from about
3 ns after the falling edge that follows the read edge until the next rising
edge, so every user registers them at the next rising edge with no logic in
front.
