synth-sizing: first synthesis and the choice of TAPS
====================================================

The full RTL was synthesized with the project's synthesis script
(``flow/synth.tcl``, mapping at ss_100C_1v60 with a 10.5 ns delay target) at
TAPS = 3, as planned, and then at TAPS = 2 and TAPS = 4 with ``read_slang -G
TAPS=n`` and nothing else changed. The counts below are read from each run's
``stat`` report. Buffers are the buf and clkbuf cells that ABC and ``insbuf``
add. The macro area (1.617 mm^2) is left out of the standard-cell area.

=====  ===========  ========  ======================  ==========  ===================
TAPS   All cells    Buffers   Cells without buffers   Flip-flops  Standard-cell area
=====  ===========  ========  ======================  ==========  ===================
2      39,984       2,488     37,496                  4,478       330,533 um^2
3      47,746       3,010     44,736                  5,120       391,503 um^2
4      56,008       3,547     52,461                  5,763       455,609 um^2
=====  ===========  ========  ======================  ==========  ===================

The plan sets TAPS once, to the value whose synthesized cell count lies
nearest 38,000, so TAPS = 2 was chosen and made the default of ``hmc_top``.
The planned TAPS = 3 came out 18% over its estimate, mostly in the transmit
datapath (the widely-linear FIR alone is about 16,500 cells at TAPS = 3 against
11,500 planned) and in the solver (7,800 against 5,500).

What this costs: the testbench's transmitter model has an image term at delay
2, which two taps cannot reach, so the closed loop settles with the image near
-44 dBc instead of about -56 dBc at TAPS = 3 (model manual, Results). Accumulation
drops from 52 to 26 cycles per sample.
