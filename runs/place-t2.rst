place-t2: placed trial netlist at TAPS = 2
==========================================

The full RTL at TAPS = 2 was synthesized (39,977 cells, 37,403 without buffers
and ties, 330,717 um^2), floorplanned at 45.9% starting utilization and placed
with ``make place`` on 8 threads. The floorplan keeps every planned channel,
keep-out and orientation. Because the synthesized area came out below the
plan's estimate, the core is 2375.9 x 1784.3 um instead of about 2,450 x
1,840 um, and the AHB gap (205.6 um) and the bank row's centre gap (215.7 um)
are narrower than the planned 280 and 290 um.

.. image:: place-t2/layout.png

Cells are drawn by kind (logic blue, buffers and inverters yellow, registers
red) with the SRAM outlines, from ``scripts/placement_dump.tcl`` and
``scripts/layout_picture.py``.

Timing
------

Three settings changed from the first placement (``place-t3``): TAPS went from
3 to 2 (``synth-sizing``), the ABC delay target went from 10.5 to 8 ns, which
gave 0.4 ns more slack before placement at the same area, and one pass of
``repair_timing`` was added after ``repair_design``.

==========================  ===========  ===========
Step                        WNS (ns)     TNS (ns)
==========================  ===========  ===========
after repair_design         -0.996       -17.99
after repair_timing         -0.100       -0.100
after detailed placement    -0.177       -0.199
==========================  ===========  ===========

The slack is within 5% of the 13.333 ns period (0.67 ns), as the trial asks.
Three endpoints fail. The worst path is the replay's observation-gain
multiply in one cycle::

    Startpoint: u_gram.observation[5]$_DFFE_PP_
    Endpoint: u_gram.product[26]$_DFF_P_
    ... 25 cell stages: Booth partial products, carry-save tree, prefix adder
    12.650   data arrival time
    -0.177   slack (VIOLATED)

The two others end on ``u_solver.divider_remainder[18]`` and ``[19]`` (-0.012
and -0.010 ns), from the divider's overflow flag through its subtractor. The
first needed a pipeline stage in the error multiply of ``hmc_gram``.

Run place-t2b repeated ``make place`` after ``hmc_gram`` registered that
product as two halves (16 x 6 each), joined in the sum's stage. The bench,
coverage and mutants pass on the change. The worst path moved to the solver's
divider::

    after repair_design: wns -1.848 ns, tns -57.893 ns
    after repair_timing: wns 0.012 ns, tns 0.000 ns
    placed, func mode at ss_100C_1v60: wns -0.077 ns, tns -0.298 ns
    Startpoint: u_solver.divisor[0]$_DFFE_PP_
    Endpoint: u_solver.divider_remainder[4]$_DFFE_PP_

=========  ===========  ===========
Run        WNS (ns)     TNS (ns)
=========  ===========  ===========
place-t2   -0.177       -0.199
place-t2b  -0.077       -0.298
=========  ===========  ===========

``make ci-place`` and ``make check-floorplan`` pass on place-t2b.

Not checked
-----------

Hold, the fast corner, the shift mode, congestion and IR drop were not run on
this database. Five pins miss the 0.75 ns slew limit by up to 0.025 ns, among
them ``u_bank2.u_macro/addr0[5]``.
