slew-repeaters: repeaters for pins behind drivers of the largest size
=====================================================================

Release-1.2 failed sign-off's ``electrical`` check on two SRAM address pins at
ss_100C_1v60:

.. code-block:: text

   fail slew/shift/ss_100C_1v60: 2 pins over; worst u_bank3.u_macro/addr1[3] 0.8515 ns (at most 0.75),
        u_bank3.u_macro/addr1[1] 0.7579 ns (at most 0.75)

Cause
-----

Both nets are driven by a buf_16 (place9540 and wire16474) and run about
1,000 um of met1 along the top of the bank row's keep-out at y = 498 to 505 um
to u_bank3's east face. The ECO's ``func`` round sized place9540 from buf_12
to buf_16 and then logged that neither driver had a larger size:

.. code-block:: text

   pass 2, u_bank3.u_macro/addr1[3]: driver place9540 (sky130_fd_sc_hd__buf_16) has no larger size
   pass 2, u_bank3.u_macro/addr1[1]: driver wire16474 (sky130_fd_sc_hd__buf_16) has no larger size
   pass 2, u_bank0.u_macro/addr0[2]: driver wire16503 (sky130_fd_sc_hd__buf_16) has no larger size
   pass 2, u_bank0.u_macro/addr0[7]: driver wire16496 (sky130_fd_sc_hd__buf_16) has no larger size

The slew at the far end of such a wire is set by its resistance, so a larger
driver cannot mend it. The two u_bank0 pins were inside the limit but over
the ECO's 10% margin.

Fix
---

After sizing, the ``func`` round of ``flow/eco.tcl`` now takes every pin still
over the margin whose driver has no larger size, finds the longest straight
piece of the net's routed wire by walking its ``dbWire``, and places a buf_16
at its middle, moved out of any macro keep-out. The loads nearer the far end
of that piece move to the buffer's output. The new cells and nets go through
the round's legalization and incremental route with the rest.

The run took a copy of release-1.2's build and ran ``make eco`` and ``make
gds`` on 8 threads, so only the ECO stage and the layout were rebuilt. Its
``eco_func.log``:

.. code-block:: text

   repeater eco_repeater_0 on net9540 at (1806.9 498.3), wire 1032.7 um, 1 loads moved
   repeater eco_repeater_1 on net16474 at (1846.9 508.6), wire 951.7 um, 1 loads moved
   repeater eco_repeater_2 on net16503 at (311.6 508.6), wire 518.0 um, 3 loads moved
   repeater eco_repeater_3 on net16496 at (316.2 508.6), wire 509.7 um, 3 loads moved
   repeaters inserted: 4
   nets routed again: 40

Results
-------

Slew at ss on the flow's extraction of ``final.odb``, in ``func``:

=============================  ===========  ==============
Pin                            release-1.2  slew-repeaters
=============================  ===========  ==============
u_bank3.u_macro/addr1[3]       0.851 ns     0.307 ns
u_bank3.u_macro/addr1[1]       0.758 ns     0.281 ns
u_bank0.u_macro/addr0[2]       0.714 ns     0.322 ns
u_bank0.u_macro/addr0[7]       0.686 ns     0.348 ns
eco_repeater_0/A (new)         -            0.557 ns
=============================  ===========  ==============

=============================  ===========  ==============
Figure                         release-1.2  slew-repeaters
=============================  ===========  ==============
setup at ss, func              +0.324 ns    +0.324 ns
hold at ss, func               +0.381 ns    +0.381 ns
hold at ff, shift              +0.102 ns    +0.102 ns
setup at ss, shift             +15.077 ns   +15.070 ns
nets routed again in func      31           40
detailed-route violations      0            0
antenna rounds in the ECO      0            0
eco_func stage                 283 s        330 s
=============================  ===========  ==============

Release-1.2 ran its ECO on 12 threads and this run on 8, so the stage times
differ by more than the four repeaters.

``signoff run --only electrical,slack,antenna,routing,placement`` on this
database passed ``placement``, ``antenna``, ``routing`` and ``slack`` (setup
+0.324 ns, hold +0.100 ns). In ``electrical`` no pin was over a limit, and the
only failed item was the pending row of release-1.2's slew miss, which the tool
asks to remove since nothing fails under it:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 462 s
         fail pending/slew/*/ss_100C_1v60: nothing fails under the pending row
         hmc_top:electrical:slew/*/ss_100C_1v60: remove the row

The row is removed. The other checks were not run on this database.

The release run that follows rebuilds the design from a clean checkout with
this ECO, and its record gives the sign-off figures.
