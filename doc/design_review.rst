Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and a second set of cases was raised later on the
same basis. Each case below was worked by hand. The table gives the fix now in
the specification and the testbench run or flow run that covers it. A testbench
run is named by its ``+test`` value in ``design.json``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 10 30 30 24

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - The TX gate closed after a long gap with rx_slot low and reopened only on an edge of rx_slot, so the link deadlocked. The rx_slot register froze in the gated region
     - Close only in a receive slot after the drain count, reopen on the level of rx_slot. rx_slot, trigger and ready are registered on the free branch
     - ``rxslot``
   * - R2
     - serious
     - The FIFO was flushed one side at a time and drift moved the alignment unflagged
     - Write pointer reset only by rst_obs_n, priming at the trigger, slip flag, fill in STATUS, observation reset fails a capture
     - ``fifo``, ``reset``
   * - R3
     - serious
     - A firmware capture read and the first capture write met on port 0 and one was lost with an OKAY response
     - Arbitration in clk_core with the engine first. A read not yet issued gets ERROR, one issued completes before the first write
     - ``trigger``
   * - R4
     - serious
     - A constant-envelope capture passed the pivot test on rounding energy and moved every tap
     - Abort on a pivot below PIVOT_MIN of its diagonal, on any quotient overflow, or after saturation. Tap accumulators saturate
     - ``singular``
   * - R5
     - serious
     - A reset of one domain left two copies of the register fields apart
     - One register file, in clk_core. The AHB side is a bridge
     - ``reset``
   * - R6
     - serious
     - Replay regressors were one sample off the FIR taps
     - One tap-delay table for model and RTL, regressors from n + 1 down to n - TAPS + 2
     - ``estimate``, ``converge``
   * - R7
     - serious
     - An AHB slave whose inputs all went into registers could not answer IDLE without a wait state
     - Address-phase decode feeds the data-phase response registers in the same cycle
     - ``ahb``
   * - R8
     - serious
     - The insertion budget left out the root mux and underestimated the TX tree
     - mux2_8 at the root, four-level region trees, 3.4 ns planned against 3.5 ns
     - trial clock tree at placement, routed report
   * - R9
     - serious
     - Pins on the outer macro faces had no channel
     - 60 um outer channels in the bank row, 30 um and 20 um around the capture row
     - floorplan check in CI, global route
   * - R10
     - minor
     - At TAPS = 2 the product scaling overflowed
     - Scaling for 511 products of at most 2^22. Note that 511 x 2^22 is below 2^31, so no accumulation can saturate and STATUS.SAT is kept only as a guard. The saturating capture asked for under R4 cannot be built, and a full-scale capture stands in
     - ``singular`` (full-scale capture, no SAT)
   * - R11
     - minor
     - Unit estimates added to 39,000
     - Total corrected, first synthesis decides
     - synthesis record in runs
   * - R12
     - minor
     - Macro rows left out the keep-outs
     - Rows stated with keep-outs
     - floorplan check in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 10 30 30 24

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - A sub-sample drift of clk_obs against clk_core rotates the observation, and the strictly linear error it leaves was fitted into the taps
     - The update moves only the improper part of each x-basis tap, so the strictly linear part of the error (a gain and a fractional delay) no longer reaches the taps. This holds the image at -52 to -58 dBc with a half-sample delay in the model, where it stayed near -31 dBc without the projection. It is only a partial fix. The 3-tap fit of a half-sample delay leaves a linear error of -23.7 dB that leaks into the cubic bases, so the counter-IM3 stalls at -41.6 dBc. A fractional-delay interpolator ahead of OBS_GAIN is still open
     - model (half-sample case in the model manual), ``converge``. Open item in signoff/pending
   * - S2
     - serious
     - A slipped or gapped observation capture still updated the taps
     - Any obs_valid gap in the window, a slip or an observation reset fails the capture, and the run ends before accumulation with the taps untouched
     - ``fifo``
   * - S3
     - serious
     - A sample accepted as the TX gate closed was frozen in the input register
     - Ready moves to the free branch. A CLOSING state drops ready first and closes the gate only after the drain count
     - ``rxslot``

Review of the read gate and the rebuilt trunk
---------------------------------------------

The local gate of the control unit's read registers and the rebuilt clk_core
trunk were reviewed against the requirements and the specification. The review
found no serious fault. It worked a firmware read in each cycle around a
trigger, reads at the release of rst_core_n, scan shift and capture through the
new gate, the enable's timing at the latch, the balance of the gate's sinks
against the other clk_core sinks, and the trunk in shift.

.. list-table::
   :header-rows: 1
   :widths: 6 10 30 30 24

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - minor
     - The physical plan said every gate drives roots, branches and leaves, while the free gate has no branch level and the read gate hangs on its net
     - Physical plan corrected
     - document
   * - T2
     - minor
     - The region table put all of ctrl behind the free gate
     - Table names cap_word and bank_word behind u_read_gate
     - document
   * - T3
     - minor
     - Routed ACC skew is 0.303 ns against the 0.3 ns share inside a region, which the clock report does not check
     - The clock report gives each region against its share. In run release-1.0 TX was over its share at 0.329 ns. In run release-1.1 every region is within it (worst SOL 0.261 ns), the region means spread over 0.226 ns against their 0.20 ns share, and all sinks over 0.420 ns. In run release-1.2b, with one balance target for every leaf, the worst region is ACC at 0.276 ns and the means lie within 0.066 ns. The shares are a budget, not a limit
     - runs route-t2c, release-1.0, release-1.1 and release-1.2b, clock report
   * - T4
     - minor
     - Shift hold misses at ff and tt (bridge_write_data[8] to align[8], -0.060 ns at ff), since the ECO repaired shift hold at ss only. The D pins involved are not selected in shift
     - Shift hold is repaired with ss and ff loaded together, after the tree and in the ECO
     - sign-off ``slack``, shift mode, passed at every corner in runs release-1.0, release-1.1 and release-1.2b

Review of the AHB reset window and the FIFO fill
------------------------------------------------

Two behaviour changes were reviewed against the requirements and the
specification: the AHB slave's answer to a transfer in the two hclk cycles
after rst_ahb_n rises, and STATUS.FILL on a capture that rst_obs_n fails. The
first two rows are the faults that led to the changes, the others were found in
the review of the changed RTL, which worked each slave state at the reset's
assertion, the transfers at the first three edges after the release, scan,
power-up, and rst_obs_n in each cycle around the trigger, the priming and the
first pop.

.. list-table::
   :header-rows: 1
   :widths: 6 10 30 30 24

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - W1
     - serious
     - A transfer whose address phase ended at the first or second hclk edge after rst_ahb_n rose completed as OKAY with no effect, so a write was lost without an error
     - The response registers lose their asynchronous reset and answer such a transfer with the two-cycle ERROR response. The transfer at the third edge is performed
     - ``reset``: a read and a write ending at each of the first three edges, at five release points in the hclk cycle
   * - W2
     - minor
     - rst_obs_n falling during the priming made the FIFO level wrap above 16, and the wrapped level was popped and kept as STATUS.FILL
     - A level above 16 is never popped or kept and fails the capture
     - ``reset``: FILL read after rst_obs_n in each cycle from 4 before to 13 after the trigger
   * - W3
     - minor
     - With the read pointer at 16 to 24, the jump leaves a level of 8 to 16, which is popped and kept as FILL an edge before obs_reset fails the capture
     - A fill taken at the edge before obs_reset shows is cleared at the next edge
     - ``reset`` FILL check, which does not aim at those read pointer values
   * - W4
     - minor
     - An ERROR response cut by rst_ahb_n after its first cycle ended as HREADYOUT high with HRESP OKAY
     - The response registers keep HRESP high for the second cycle in reset
     - ``reset``: rst_ahb_n falling at six points in the first ERROR cycle of a byte access
   * - W5
     - minor
     - At power-up HRESP is unknown until the second hclk edge in reset, since the window flag has no reset
     - The interface manual states the second edge
     - document, and the ``reset`` run's idle check from the second edge in reset
   * - W6
     - minor
     - rst_ahb_n falling inside the setup window of an hclk edge reaches the D pins of the response registers, which have no asynchronous reset, so HREADYOUT can be metastable for one cycle in reset
     - None. The master is in reset in that cycle, and an asynchronous clear from the raw pin would break the rule that a raw reset reaches only its synchronizer
     - listed here

Review of the observation interpolator
--------------------------------------

The interpolator of release 1.3 (Godavari-HMC specification, Observation
interpolator) was reviewed before its RTL by a reviewer who had only the
requirements, the specification with the change, the interface manual, the
integration notes and the reference model. The reviewer rebuilt the model's
signal and transmitter files from the model manual, since they were not in the
material, so the closed-loop figures of the review are a few dB off the
model's own. The findings and what now covers them:

.. list-table::
   :header-rows: 1
   :widths: 6 10 30 30 24

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - I1
     - serious
     - The change placed the 96 OBS_FIR flops on the ACC gate's leaves. ACC is closed in idle, and writes are refused while BUSY, so every accepted write would be answered OKAY and lost
     - OBS_FIR is in the control unit's register file on the free branch, as OBS_GAIN is. Only the interpolator's sums and read sequence are on ACC
     - ``ahb`` and ``estimate`` of the ECO configuration (their OBS_FIR parts)
   * - I2
     - serious
     - The FIFO is primed at every trigger, and a clk_obs edge in the synchronizer's window moves the observation by one word between captures with the same FILL. Settings from one capture then miss the next by a whole slot, and one jump took the counter-IM3 from -65 to -36 dBc for six rounds
     - The procedure measures the delay on every capture and discards a round whose capture is more than 1/8 slot off the prediction, restoring the saved accumulators
     - model tracking table (a one-word jump at round 10, one round repeated)
   * - I3
     - serious
     - With clk_obs drifting, settings from the previous capture lag by the drift over one run (about 18,400 cycles), and at 5 ppm the counter-IM3 stayed near -49 dBc
     - The procedure predicts the next delay from the last two captures
     - model tracking table, up to 0.1 slot per round (about 5 ppm)
   * - I4
     - serious
     - The fit covered lags -4 to 4 only. At 16 slots off it returned a wrong delay and a wrapped OBS_GAIN, and the loop diverged
     - A cross-correlation search over lags -64 to 64 comes first, and the fit is centred on its peak
     - model self-test ``test_procedure`` (16 slots off)
   * - I5
     - minor
     - OBS_GAIN computed from a small path gain wrapped instead of clipping (gain 0.2 gave gI = -3.0)
     - The procedure clips OBS_GAIN to its format
     - model self-test ``test_procedure``
   * - I6
     - minor
     - Eight taps of -2048 on words of -2048 sum to +2^25, which a 26-bit sum wraps to -2048
     - The sums are 27 bits, and the specification says so
     - ``estimate`` of the ECO configuration: an ACC_ONLY run with every tap at -2048 on a capture of -2048 words, against the bench's own reference. Only the positive limit is checked this way
   * - I7
     - serious
     - No vector carried OBS_FIR, so a block without the interpolator would pass every listed vector
     - est_fd vectors with the procedure's taps for a half-slot delay and with saturating taps, and an asymmetric tap set checked against the bench's own reference
     - ``estimate`` and ``reset`` of the ECO configuration (their interpolator parts)
   * - I8
     - minor
     - The model manual had no section for the figures that the specification cited, and its half-slot table contradicted the new output
     - Observation delay section in the model manual, and the interpolator study in ``model/closed_loop.py``
     - ``python3 model/closed_loop.py``

The review found the schedule (20 multiplier cycles of 26), the cycles per
sample (26.04 against 27), the capture ends, the reset taps, the write rules
and the cell estimate within budget. It did not check the timing of the new
paths at the slow corner, the clock leaves' load and skew, hold at the fast
corner, scan chain lengths, power or IR drop. The ECO's sign-off run measures
those (run record eco-interpolator).

The core reset in the AHB slave
-------------------------------

Release 1.2's slave cleared its view of rst_core_n at once and read it as data
in its state machine. rst_core_n was worked at each hclk cycle of a register
read and a register write, from the address phase to the cycle after the
response, with each flop of the slave free to take its value from before or
after the edge at which the fall is first seen, as a flop in its setup window
can. The cases below are fixed in release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 6 10 30 30 24

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - W7
     - serious
     - rst_core_n falling 0.1 ns before an hclk edge in a write's wait states set the state to ERROR_FIRST while the bridge request kept 1. The write answered ERROR was done after the reset, and the next read waited for an acknowledge that never fell, with HREADYOUT low until rst_ahb_n
     - rst_core_n reaches hclk through a plain two-flop synchronizer, and the request is a register of the state (high in WAIT only)
     - ``make eco-ahb-core-reset``, which fails on release 1.2 (180 of 1,496 trials)
   * - W8
     - serious
     - rst_core_n clears the acknowledge, error and read data of the clk_core side at once, while hclk takes the error and read data unsynchronized once it sees the acknowledge. With only a synchronizer on the reset, a read whose acknowledge had been seen completed OKAY with cleared data. With three settle edges after the acknowledge, a fall in the setup window of the edge that takes the acknowledge still split the state, ahb_hresp and ahb_hreadyout: a refused access ended OKAY, an ERROR came without its first cycle, or a first ERROR cycle was followed by an OKAY wait state. The settle edges also cost every access three wait states
     - rst_core_n clears the acknowledge but not the error and read data, whose load waits for a copy of the acknowledge that the reset sets. An acknowledged access completes with the core's answer, with no settle edges
     - ``make eco-ahb-core-reset`` with refused accesses and the AHB-Lite ERROR rule, which fails on the settle-edge slave (37 of 4,488 trials), and the bench's wait-state rounds in ``ahb``, which fail it (270 checks)
   * - W9
     - minor
     - A synchronizer cleared by rst_ahb_n showed the core in reset for two edges after every AHB reset, so the transfer at the third edge after the release got ERROR
     - The synchronizer has no reset and follows rst_core_n through an AHB reset
     - ``reset``: a read and a write ending at each of the first three edges after rst_ahb_n rises

Mutation survivors
------------------

The sign-off mutants check draws 30 mutants over all modules and 20 more in the
control logic. Each mutant that no testbench run caught is listed below with
its answer, a testbench check derived from the specification or a formal
equivalence proof of the unit with and without the mutation. The proofs are run
by ``make proofs``, which fails when a proof fails or is undecided. It took
718 s in one run, most of it in ``acc_write`` and ``sol_gate``, so it is kept
out of CI.

.. list-table::
   :header-rows: 1
   :widths: 8 30 40 22

   * - Mutant
     - Place
     - Answer
     - Result
   * - 2
     - hmc_capture, line 125: ``active`` stuck at 1 in the pop enable
     - Proof ``fifo_pop``, task ``stuck``, under two properties of hmc_ctrl that proof ``capture_run`` shows
     - equivalent under the assumptions
   * - 5
     - hmc_ctrl, line 470: capture enable of ``acc_write_index`` and ``acc_write_data`` inverted
     - Proof ``acc_write``, task ``bridge``, under the bridge handshake
     - equivalent under the assumptions
   * - 24
     - hmc_gram, line 219: ``acc_done`` has no reset
     - Testbench run ``idle``, core reset at the end of an accumulation
     - caught
   * - 26
     - hmc_capture, line 163: ``active & fifo_pop`` inverted in ``fill_taken``
     - Testbench run ``reset``, write pointer jump in the priming
     - caught
   * - 91
     - hmc_ctrl, line 490: ``command_clear`` stuck at 1 in the SOL enable
     - Proof ``sol_gate``, task ``held_open``, under two properties of the SOL region that proof ``sol_quiet`` shows
     - equivalent

The proofs, their engines and the times of the ``make proofs`` run are listed
below. A task marked fail must find a counterexample, and a cover task must
reach its cover statement.

.. list-table::
   :header-rows: 1
   :widths: 20 16 12 40 12

   * - Proof, task
     - Engine
     - Expected
     - Result
     - Time
   * - ``acc_write``, ``bridge``
     - abc pdr
     - pass
     - PASS
     - 303 s
   * - ``acc_write``, ``free_bridge``
     - abc pdr
     - fail
     - counterexample at step 7
     - 24 s
   * - ``fifo_pop``, ``stuck``
     - smtbmc z3, depth 4
     - pass
     - PASS by k-induction
     - 3 s
   * - ``fifo_pop``, ``read_pointer``
     - abc bmc3, depth 40
     - fail
     - counterexample at step 21
     - 44 s
   * - ``capture_run``, ``prove``
     - smtbmc z3, depth 6
     - pass
     - PASS by k-induction
     - 1 s
   * - ``capture_run``, ``start``
     - smtbmc yices, depth 40
     - cover
     - reached at step 17
     - 2 s
   * - ``sol_quiet``, ``prove``
     - smtbmc z3, depth 2
     - pass
     - PASS by k-induction
     - 10 s
   * - ``sol_quiet``, ``start_missed``
     - abc bmc3, depth 40
     - fail
     - counterexample at step 15
     - 8 s
   * - ``sol_gate``, ``held_open``
     - smtbmc z3, depth 2
     - pass
     - PASS by k-induction
     - 261 s
   * - ``sol_gate``, ``read_data``
     - smtbmc yices, depth 12
     - fail
     - counterexample at step 5
     - 62 s

``make eco-proofs`` runs the same ten jobs on release 1.3's patched RTL, with
the harnesses patched by eco/formal.patch, and writes them to build/eco/formal.
The patch declares hmc_ctrl's new output obs_fir where hmc_ctrl is connected by
``.*``. It also adds obs_fir to the outputs that ``acc_write`` compares and to
the registers that the helper assertions of ``sol_gate`` hold equal, because
with obs_fir only declared ``bridge`` reached its 1,500 s timeout and the
induction step of ``held_open`` failed. Every job gave its expected result, at
the same steps as above, in 890 s (``bridge`` 456 s, ``held_open`` 283 s).
The ``make proofs`` run made with this change took 733 s (``bridge`` 318 s,
``held_open`` 240 s).

Mutant 2 lets the capture unit pop the observation FIFO outside a capture.
The extra pops only move the FIFO's read pointer, which the prime at the start
of every run reloads before any word is used (Godavari-HMC specification,
Observation FIFO), so no test can see it. The proof ``fifo_pop`` takes the
capture unit and the observation FIFO together, with both clocks and both
resets free, and compares every signal that leaves the pair, the observation
write data only with its write strobe. Both copies power up in reset with the
same FIFO contents. The proof assumes two things of hmc_ctrl:

- a run starts only while the capture unit is idle
- ALIGN holds while the capture unit is active

Without them a capture can end with its observation window still open, for
example when a run starts inside the window with ALIGN at 510, and the mutant
then writes popped words to the observation memory. The proof ``capture_run``
takes hmc_ctrl, the capture unit and the two gates in front of them as
hmc_top connects them, leaves every other input free, and asserts both
properties in the capture unit's clock.

Both proofs are k-inductions with smtbmc and z3, at depth 4 for ``fifo_pop``
and 6 for ``capture_run``. Each carries helper assertions that make it
inductive, and they are proved with the rest. In ``fifo_pop`` they state that
the copies differ only in the read pointer and the FIFO head outside a
capture, and that the observation window lies inside the capture and opened at
count ALIGN + 1. In ``capture_run`` they state that the run phases of hmc_ctrl
are one-hot, that the capture unit is active only in the capture phase, and
that the CAP gate is open through it.

Mutant 5 takes the accumulator index and data one cycle before the write
strobe. The values differ only if the bridge's address or write data change in
the cycle before the write, which the bridge never does, so the proof holds
the bridge's handshake (Godavari-HMC interface, AHB transfers) as these
assumptions on what clk_core samples:

- a request rises only while the acknowledge is low
- outside a core reset, a request stays up until the acknowledge rises
- address, direction and write data hold while a request is up

The index and data are compared only with the strobe, as hmc_tap_update takes
them. The assumptions rest on hclk being slower than clk_core and do not cover
an AHB reset that cuts a request off while a master keeps driving transfers,
since the address register then follows the bus.

Mutant 24 keeps ``acc_done`` high through a core reset that falls in the cycle
after the last accumulation write. The next run then ends its accumulation at
the first edge, although a run takes 511 x 26 accumulation cycles
(Godavari-HMC specification, Cycle figures) and a core reset leaves the engine
idle (Clock domains and resets). The ``idle`` run finds that cycle from a run
that a held trigger starts as soon as the one before ends, resets the core
there and one cycle either side, and checks that the next run is still in
accumulation 1,000 cycles after its capture.

Mutant 26 stops the capture unit from marking the edge of its first pop, so a
fill taken from a level that the write pointer's jump made is kept when the
observation reset is seen at the next edge. STATUS.FILL must then read 0
(Godavari-HMC specification, Observation FIFO). The ``reset`` run clears the
write pointer with rst_obs_n before the trigger and waits 17 to 27 clk_obs
edges, which loads the read pointer with 14 to 24 at the priming. A second
rst_obs_n of 16 clk_obs cycles then falls about three clk_core edges after the
trigger, before the fill reaches 8. Each of these captures must fail with DONE
set, the taps untouched and FILL at 0. Under the mutant the waits of 19 to 27
edges leave FILL at 16 down to 8.

Mutant 91 holds the SOL gate open whenever the core is out of reset, so the
solver region takes clock edges while the engine is idle. No port differs
under the mutant in any testbench run. A testbench that observes only ports can
catch the mutant only if some port differs, and the extra edges reach the
solver region only while the engine is idle, where no such difference is
known, so no check was written.

An equivalence proof has two parts. With the gate closed, an edge must change
no control register of hmc_solver or hmc_tap_update, and the datapath
registers that such an edge does change (the bank read data, the multiplier
stages and the accumulator, for example) must be overwritten before the next
solve or update reads them.

The second part is proved by ``sol_gate``. Its miter takes hmc_ctrl,
hmc_solver, hmc_tap_update, hmc_mem_arb and the two gates in front of them as
hmc_top connects them, against the same units with the mutant control unit,
and compares every output of the group. Bank addresses and write data are
compared only with their enables, and the accumulator index and data only with
their strobe. Both copies power up in reset with the same contents in the
registers that have no reset. The first part is assumed of the design copy
as two properties, which the proof ``sol_quiet`` shows of the design:

- while the SOL enable is low, the solver is idle with no item in its
  pipeline, no division, bank access or update is under way, no tap request is
  up, and no solve start, tap clear or accumulator write is waiting
- in IDLE and FINISH, the solver has no item in its pipeline and no division
  or bank access under way

The helper assertions count the edges in a row that both solvers took. Each
datapath stage must agree once that count reaches the stage's depth, and the
accumulator must agree while a dot product is open. The adder trees of the
multiplier are cut to free values, with the assumption that equal inputs give
equal outputs in both copies. An earlier version with the trees in place did
not finish its induction step in 30 minutes with z3, nor in 15 minutes with
yices. smtbmc z3 proves the miter at depth 2.

The proof ``sol_quiet`` takes hmc_ctrl, hmc_solver, hmc_tap_update and the
two gates in front of them as hmc_top connects them, leaves every other input
free, and asserts both properties at every step, in the same form as the miter
assumes them. The solver's result_low and divider_shift are cut to free
values. They decide only whether a pivot test or a division fails, so the
proof holds for every outcome of the arithmetic, and so also for the design
copy of the miter with its adder trees cut. smtbmc z3 proves it by k-induction
at depth 2. The helper assertions, proved with the rest, state that:

- in each solver phase the sums issued so far, counted from the item index,
  equal the results seen plus the sums still in the pipeline
- an item in the pipeline that does not end its sum is followed by the item
  that does, or by items still to be issued
- in ELIMINATE at most one row is in flight, and while the divider runs its
  count equals the item index of the row being issued, or ``column`` + 1 plus
  the pipeline stage of the row's last item, so every division ends after the
  result of the row issued with it
- in FORWARD the division runs only after both results of the row
- the tap update's last group is in flight only from FINISH to the end of the
  update, with the solver back in IDLE after its done pulse
- the run phases of hmc_ctrl are one-hot, the SOL enable is high in the solve
  and update phases and whenever a solve start, tap load, tap clear,
  accumulator write or tap request is up, and the solver and the tap update
  are idle outside those two phases

Before the helper assertions were written, abc pdr gave no result on the first property
in 30 minutes, nor on the second property alone in 50 minutes. With both parts
proved, the mutant changes no output of the group and is counted as
equivalent.

Each miter has a task that must fail, to show that the miter can fail. For
``acc_write`` it is the same mutant without the bridge assumptions. For
``fifo_pop`` it is ``read_pointer``, which also asserts that the copies' read
pointers agree and so finds the mutant's extra pop. For ``sol_gate`` it is
``read_data``, which asserts that the copies' bank read data registers agree
and finds the mutant's solver loading them at an edge the design's does not
take. The task ``start_missed`` of ``sol_quiet`` must fail as well, because
one helper assertion in it leaves out the first cycle of the solve phase, where
the solver is still in IDLE with its solve start up. The cover task ``start``
shows that the model of ``capture_run`` starts captures.
