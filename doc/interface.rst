Godavari-HMC interface
======================

This manual gives what is seen at the ports and registers of ``hmc_top``. The
arithmetic behind the data is in the specification (Godavari-HMC
specification). Every output comes straight from a register.

Ports
-----

Transmit input, clk_core, west edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================  ===  =====  ===============================================
Port                 Dir  Width  Description
===================  ===  =====  ===============================================
tx_in_valid          in   1      sample present
tx_in_ready          out  1      block accepts a sample at this edge
tx_in_i, tx_in_q     in   12     sample, Q0.11
tx_in_trigger        in   1      start a capture with this slot (level, sampled
                                 every cycle)
tx_in_rx_slot        in   1      high in a receive slot
===================  ===  =====  ===============================================

A sample is accepted at an edge where tx_in_valid and tx_in_ready are both high.
The data bus may take any value when tx_in_valid is low. tx_in_trigger is sampled
at every edge, with or without valid, and a trigger is one cycle high. Input
delay is 5.3 ns, and tx_in_ready has an output delay of 5.3 ns.

Transmit output, clk_core, east edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================  ===  =====  ===============================================
Port                 Dir  Width  Description
===================  ===  =====  ===============================================
tx_out_valid         out  1      high for a sample accepted 8 cycles earlier
tx_out_i, tx_out_q   out  12     corrected sample, Q0.11, zero without valid
===================  ===  =====  ===============================================

The DAC interface never stalls. A sample accepted at edge e appears at edge
e + 8, always. Output delay is 6.0 ns.

Observation input, clk_obs, south edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================  ===  =====  ===============================================
Port                 Dir  Width  Description
===================  ===  =====  ===============================================
clk_obs              in   1      75 MHz from the observation ADC, asynchronous
rst_obs_n            in   1      clk_obs domain reset, active low
obs_valid            in   1      sample present
obs_i, obs_q         in   12     observation sample, Q0.11
===================  ===  =====  ===============================================

Input delay is 6.7 ns on clk_obs. The ADC is expected to deliver a valid sample
in every cycle. A gap inside a capture window fails the capture.

AHB-Lite, hclk, north edge
~~~~~~~~~~~~~~~~~~~~~~~~~~

===================  ===  =====  ===============================================
Port                 Dir  Width  Description
===================  ===  =====  ===============================================
hclk                 in   1      50 MHz fabric clock, asynchronous
rst_ahb_n            in   1      hclk domain reset, active low
ahb_hsel             in   1
ahb_haddr            in   16     byte address
ahb_htrans           in   2      IDLE, BUSY, NONSEQ, SEQ
ahb_hwrite           in   1
ahb_hsize            in   3      only 2 (word) is accepted
ahb_hburst           in   3      ignored, every beat is decoded alone
ahb_hprot            in   4      ignored
ahb_hmastlock        in   1      ignored
ahb_hready           in   1      bus ready
ahb_hwdata           in   32
ahb_hreadyout        out  1
ahb_hresp            out  1      ERROR when high
ahb_hrdata           out  32
ahb_irq              out  1      level interrupt
===================  ===  =====  ===============================================

Input delay is 10 ns and output delay 9 ns on hclk.

Clock, reset and test, south edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================  ===  =====  ===============================================
Port                 Dir  Width  Description
===================  ===  =====  ===============================================
clk_core             in   1      75 MHz core clock, middle of the south edge
rst_core_n           in   1      clk_core domain reset, active low
scan_clk             in   1      25 MHz shift clock
test_mode            in   1      selects scan_clk at every clock root
scan_en              in   1      shift enable, opens every region gate
scan_in              in   8      chain inputs
scan_out             out  8      chain outputs
===================  ===  =====  ===============================================

test_mode and scan_en are held low in functional operation. The minimum reset
lengths are 16 cycles of the reset's own clock. tx_in_ready rises at the fourth
clk_core edge after rst_core_n rises (two edges of reset synchronizer, two of
the ready register).

AHB transfers
-------------

Only ahb_hsel high with NONSEQ or SEQ and ahb_hready high starts a transfer.
IDLE and BUSY get a zero-wait OKAY. A transfer with ahb_hsize other than 2 gets
ERROR. An ERROR is the AHB-Lite two-cycle response: ahb_hreadyout low with
ahb_hresp high, then both high. ahb_hreadyout is high outside the slave's own
data phases.

Register accesses are carried into clk_core by a request and acknowledge
handshake, so they take wait states. At the nominal clock rates a register read
takes four or five wait states, depending on the phase of hclk against clk_core
and on how the synchronizers resolve, a write five or six, and a read of the
captures or banks six or seven. A transfer whose address phase ends within
three hclk cycles of the previous transfer's end can take up to four more,
while the previous acknowledge falls. The register file has one copy, in
clk_core, and every read returns the clk_core value.

The slave sees rst_core_n through a two-flop synchronizer in hclk. A transfer
that needs clk_core gets the two-cycle ERROR response at once, with no OKAY
wait state, when rst_core_n was already low at the two hclk edges before its
address phase ended. One that meets the assertion later gets ERROR after its
wait states, from the third hclk edge after rst_core_n falls (the fourth if
the synchronizer's first flop resolves late), unless the core has already
acknowledged it. rst_core_n clears the acknowledge but not the response
behind it (the error flag and the read data), so an access that the core
performed before the fall can still complete with the core's answer: OKAY
with its data, or ERROR where the core refused it. An access answered ERROR
has no effect once the core reset has ended, since that reset clears every
register that it can have written. In release 1.2 the slave reads the core
reset unsynchronized and answers ERROR after one wait state. A transfer whose
address is not word aligned gets ERROR.

The slave performs transfers from the third hclk edge after rst_ahb_n rises,
because its reset is released through a two-flop synchronizer. A transfer whose
address phase ends at the first or second edge after the release gets the
two-cycle ERROR response and has no effect, so a write there is never reported
as done. Firmware repeats it once the reset has ended. The response registers
(ahb_hreadyout, ahb_hresp) have no asynchronous reset. They read high and OKAY
from the second hclk edge after rst_ahb_n falls until the release, so hclk must
run while rst_ahb_n is low, as the minimum reset length already requires. The
slave cannot tell the window from the reset itself, so a transfer presented
while rst_ahb_n is low, which AHB-Lite does not allow, is answered with ERROR
in the same way.

Register map
------------

Addresses are byte addresses. Every register is 32 bits. A reserved bit reads
zero. Writes to a read-only register, and reads and writes of an unmapped
address, get ERROR.

=======  ===========  ======  =========================================
Address  Name         Access  Reset
=======  ===========  ======  =========================================
0x0000   ID           RO      0x484D_4301
0x0004   CTRL         RW      0
0x0008   STATUS       RO/W1C  0
0x000C   ALIGN        RW      64
0x0010   STEP         RW      1
0x0014   DIAG_LOAD    RW      0
0x0018   OBS_GAIN     RW      0x0000_2000 (gain 1)
0x001C   PIVOT_MIN    RW      16
0x0020   IRQ_ENABLE   RW      0
0x0024   IRQ_STATUS   RO      0
0x0028   MISSED       RO/W    0
0x0040   OBS_FIR[k]   RW      0 except OBS_FIR[3] = 0x400, k = 0 .. 7 at
                              0x40 + 4k (release 1.3)
0x0100   TAP[t]       RO      0, t = 0 .. 12 TAPS - 1, at 0x100 + 4t
0x0200   TAP_ACC[t]   RW      0, t = 0 .. 12 TAPS - 1, at 0x200 + 4t
0x4000   CAP_I        RO      512 words
0x4800   CAP_Q        RO      512 words
0x5000   CAP_OBS      RO      512 words
0x6000   BANK0        RO      256 words
0x6400   BANK1        RO      256 words
0x6800   BANK2        RO      256 words
0x6C00   BANK3        RO      256 words
=======  ===========  ======  =========================================

CTRL
~~~~

====  ==========  ==========================================================
Bit   Name        Function
====  ==========  ==========================================================
0     ARM         arms the engine. Cleared when a trigger is taken
1     TRIGGER     write 1 to trigger. Reads 0
2     TX_OPEN     holds the TX gate open
3     ACC_ONLY    a run ends after accumulation, without solve or update
4     TAP_CLEAR   write 1 to clear the accumulators and load zero taps.
                  Reads 0
5     TAP_LOAD    write 1 to load the rounded accumulators into the taps.
                  Reads 0
====  ==========  ==========================================================

STATUS
~~~~~~

======  ==========  =====  ===============================================
Bit     Name        Type   Set by
======  ==========  =====  ===============================================
0       BUSY        RO     a run in progress
1       DONE        W1C    end of a run, completed or not
2       MISSED      W1C    a trigger that was not taken
3       SLIP        W1C    FIFO fill moved by more than one word in capture
4       SAT         W1C    a saturating addition in accumulation
5       SOLVE_FAIL  W1C    a solve abort (pivot, overflow or SAT)
6       CAP_FAIL    W1C    a failed capture
7       TX_OPEN     RO     the TX state is not CLOSED
10:8    PHASE       RO     0 idle, 1 capture, 2 accumulation, 3 solve,
                           4 update (from the first solution word)
20:16   FILL        RO     FIFO fill at the first pop of the last capture,
                           8 to 16, or 0 if it failed before that pop or
                           by rst_obs_n at the next edge
======  ==========  =====  ===============================================

The W1C bits of one run are all valid when DONE rises. Writing 1 to a W1C bit
in the same cycle as the event that sets it leaves it set.

Other registers
~~~~~~~~~~~~~~~

=============  =======  =====================================================
Register       Bits     Function
=============  =======  =====================================================
ALIGN          9:0      observation delay in cycles, 16 .. 1023
STEP           2:0      update step 2^-STEP
DIAG_LOAD      31:0     unsigned load added to each Gram diagonal
OBS_GAIN       15:0     gI, Q2.13
OBS_GAIN       31:16    gQ, Q2.13
PIVOT_MIN      15:0     smallest pivot over its diagonal, units 2^-16
OBS_FIR[k]     11:0     observation interpolator tap k, Q1.10, on observation
                        word n + k - 3. Sign-extended on read, bits 31:12 of a
                        write are ignored
IRQ_ENABLE     6:1      enables for STATUS bits 6:1
IRQ_STATUS     6:1      STATUS bits 6:1 AND IRQ_ENABLE. ahb_irq is their OR and
                        follows a change at the second hclk edge after the
                        next clk_core edge
MISSED         15:0     count of missed triggers, saturating. A write clears it
TAP[t]         7:0      active tap t, sign-extended to 32 bits
TAP_ACC[t]     15:0     tap accumulator t, sign-extended on read. A write sets
                        the accumulator and leaves the active taps alone until
                        TAP_LOAD, so firmware can restore a saved correction
=============  =======  =====================================================

Tap index t is defined in the specification (Taps). Memory words are laid out as
in the specification (Capture, Replay and accumulation, Solve).

Requests that meet
------------------

============================================  ===============================================
Case                                          Outcome
============================================  ===============================================
Write of ALIGN, STEP, DIAG_LOAD, OBS_GAIN,    ERROR, register unchanged. A run uses the
OBS_FIR, PIVOT_MIN, TAP_ACC, or of CTRL with  values of its start
TAP_CLEAR or TAP_LOAD set, while BUSY
Write of CTRL.ARM, TX_OPEN, ACC_ONLY while    takes effect. A running run is not stopped
BUSY                                          and keeps the ACC_ONLY of its start
Memory read while BUSY                        ERROR
Memory read issued to the macro before the    completes with the old data, before the first
trigger is taken                              capture write
Memory read not yet issued when the trigger   ERROR
is taken
Any memory write                              ERROR
Trigger port and CTRL.TRIGGER in one cycle    one trigger
CTRL write of ARM and TRIGGER together        the trigger is missed, because the
                                              conditions are taken at the edge
                                              that registers the trigger
Taken trigger and a CTRL write                ARM is cleared at edge T + 1 (specification,
                                              Trigger) unless a CTRL write takes effect at
                                              that edge, whose ARM bit then stands. A write
                                              of ARM and TRIGGER whose trigger is taken
                                              therefore leaves ARM clear
CTRL write of TAP_LOAD and TAP_CLEAR          the rounded accumulators are loaded into the
                                              taps at the next edge, which also clears the
                                              accumulators, and zero taps are loaded one
                                              edge later
Tap load while the TX gate is CLOSED          gate opens for the load cycle, state stays
Tap load and a TAP read-back in one cycle     the read returns the old or the new tap,
                                              either. Order is free
Tap read-back while the TX gate is closed     returns the held tap. The taps change only
                                              by a load
STATUS W1C write and a setting event in one   bit stays set
cycle
MISSED write and missed trigger in one cycle  MISSED is 1
rst_core_n alone in mid-traffic               tx_in_ready low, outputs zero, AHB accesses
                                              to clk_core ERROR, a capture stops, taps
                                              zero. FIFO write side keeps its pointer
rst_obs_n alone                               capture in progress fails (CAP_FAIL, DONE),
                                              taps untouched
rst_ahb_n alone                               register file keeps its values. A write in
                                              flight either takes effect or not, order
                                              is free. Firmware must read back
============================================  ===============================================
