eco-interpolator-b
==================

The second series of runs of the release 1.3 ECO (Godavari-HMC physical plan,
Release 1.3 ECO), after run eco-interpolator. Like that run, it worked on a
build whose release 1.2 stages were copied from run release-1.2b, and the
ECO's layout stages ran on 8 threads.

Cone copy by function
---------------------

Run eco-interpolator copied 2,770 cells, because synthesis maps the register
read-back mux and the write decode anew when eight words join them, and the
copy matched nets of the start database by structure only. ``eco/cones.py``
now compares nets by function. Both netlists (the new synthesis and the
netlist that the routed database writes) are simulated on 4,096 patterns of
the registers, ports and macro outputs that they share, and each candidate
pair of equal (or complementary) nets is proved by z3 before a cone ends on
the start net:

.. code-block:: text

   cones: 406 endpoints (151 added registers), 153 changed registers equal to
   their start cones, 2852 cells in the whole cones, 3173 candidate pairs of
   which 2526 proven, 1205 cells to copy and 36 inverters, 600 lines reuse nets
   of the start database

z3 refuted 647 of the pairs that simulation had matched, most of them in the
write decode, which differs from release 1.2 only at the eight new addresses.
The copy falls from 2,770 to 1,205 cells, and the read-back cone from 1,427 to
371. Sign-off's equivalence check (``signoff run signoff/hmc_top_eco.toml
--only equiv,structure,crossings,frozen`` on the routed database of the copy
without repair) passed its 6 items, and structure and crossings passed as
well, so the matches hold on the layout's netlist. Frozen failed as expected,
since its except list is still empty (509 placement and 154 clock tree
changes).

Routing and antennas
--------------------

With the smaller copy, global routing of the 2,131 touched nets had no
overflow (666,650 um of guides), and detailed routing went from 16,488
violations after the first pass to none after the eleventh, where the last
series had stopped at 448. Three faults of the flow came to light after it:

- ``repair_antennas`` crashed (signal 11 in ``setDiodeLoc``) on 300 nets over
  the ratio. It names each diode ANTENNA_n from the first free number on, and
  the sweep had freed 29 names among the 2,888 diodes of release 1.2, so the
  first new diode took a name that was still in use further up. The diodes
  above the first free number are now held under other names until the last
  route, and the new ones take the free numbers. Renaming a cell after the
  detailed router has run in the same session stops it (DRT-0297), so the
  antenna rounds and fill are a stage of their own (``eco/antenna.tcl``) on
  the database written after detailed routing.
- Sign-off's equivalence check could not read the netlist: yosys stopped on a
  net named like a cell (``clk_acc_leaf_eco_2``, and the 36 inverters). Such
  nets now take a suffix.
- ``flow/eco.tcl`` names its repeaters from eco_repeater_0 on and stopped
  (ODB-0440) on the four that release 1.2's own ECO had placed. Those are now
  renamed eco12_repeater_0 to 3 before the timing rounds, so they are listed
  as removed and added in the frozen table.

The antenna stage then took three rounds in 2,685 s: 270 nets over the ratio
took 484 diodes, then 27 nets 29 and 7 nets 7, and each detailed route after
a repair started again from thousands of violations (6,236 and 3,629 after
its first pass). Two nets were left over the ratio for the timing rounds.

Timing
------

The first run that reached the timing rounds showed why the ECO needs its own
electrical repair. The copied cells come as synthesis mapped them, without the
buffering and sizing that the placement stages gave release 1.2, and the bins
spread them. The extracted routed database had slews up to 10.4 ns, and the
func round of ``flow/eco.tcl`` sized up 1,428 drivers and placed 375
repeaters, after which ``repair_timing`` left the setup slack at -6.710 ns
(TNS -277.3 ns, 32 endpoints, worst at ``u_gram.gain[10]``). That run was
stopped there.

``eco/apply.tcl`` now runs ``repair_design`` (the placement stage's margins)
on the placed ECO before routing. Every net without a pin on a new cell, and
the clock, reset and scan enable nets of the new flops, are held by
dont_touch, so the repair buffers and sizes only the copied logic and the
start nets that feed it. Holding the cells of the start database as well
stopped the repair (RSZ-3006: no buffer can go in front of a dont_touch load),
so a start driver may be sized up and is then legalized with the new cells.
The trials were judged at global route, with ``estimate_parasitics
-global_routing`` at ss_100C_1v60 in the func mode:

==================================  =======  ========  ==========  ========  =========  ==========  =======
Trial                               Buffers  Nets      Guides      Overflow  clk_core   path delay  TNS
                                                       (um)                  WNS (ns)   WNS (ns)    (ns)
==================================  =======  ========  ==========  ========  =========  ==========  =======
no repair, routed and extracted     0        2,131     666,650     0         -23.649    -           -2,747.1
repair, scan data nets held         1,173    3,499     708,816     0         -7.942     -2.311      -238.9
repair, scan data nets free         1,378    3,849     745,938     4         -5.900     -2.400      -184.9
repair, free, bins under 60%        727      3,027     603,867     492       -6.440     -2.910      -155.4
==================================  =======  ========  ==========  ========  =========  ==========  =======

The first row is the routed database of the copy without repair, extracted,
as the func round of ``flow/eco.tcl`` read it. The second trial held every
net with a scan data pin, which in a chain is the Q net of the flop before, so
the Q nets of the 96 OBS_FIR registers kept 4 ns of slew. The committed
script holds the scan enable only (third row). A ``repair_timing -setup``
after the repair, with the same nets held, stopped on a dont_touch net
(ODB-0372) and was dropped. The run with the second trial's script reached
pass 8 of detailed routing (389 violations, 3 to 8 minutes a pass) and was
stopped once the trials showed that timing was far off.

Two paths bind. The interpolator's sum (``u_gram.fir_sum_q``) adds the joined
product (``product_high << 6`` plus ``product_low``) to the other sum in one
cycle. On the new netlist alone, with ideal clocks and no wires, that path has
2.501 ns of slack (OpenSTA, ss_100C_1v60). In the ECO it runs through 40
cells, a third of them repair buffers, and arrives at 21.3 ns. The OBS_FIR
write decode and the read-back mux take the AHB bridge's address and data,
which cross from hclk under a 10 ns max delay, and arrive 2.4 ns late. The
layout picture shows why (ECO cells in magenta, routed database of the copy
without repair): the copied cells lie spread over about 250 by 300 um between
the control unit beside the clock hub and the lane band, because each one is
placed at the mean of its connections and then in the nearest bin with room.

.. image:: eco-interpolator-b/layout.png

Excerpts of the global-route trial's reports and of the sign-off run are in
``eco-interpolator-b/reports.txt``.

The RTL patch now registers the joined product before the interpolator's sum
and adds one slot later (slots 7 to 22, the prologue one cycle longer), so
that the sum's stage holds one carry chain. The error path keeps its own sum.
The ECO configuration's lock, design and bench (``make eco-function``) passed
on it, 18 of 18 bench items, with acc_cycles_per_sample 26.04 and the
bit-exact interpolator runs unchanged. Its synthesis gives 41,194 cells, and
the same flow at global route:

.. code-block:: text

   cones: 433 endpoints (178 added registers), 153 changed registers equal to
   their start cones, 2862 cells in the whole cones, 3198 candidate pairs of
   which 2532 proven, 1200 cells to copy and 34 inverters, 542 lines reuse
   nets of the start database
   repair: 1378 buffers added, 226 cells of the start database sized
   global route of 3843 nets, 731,910 um, overflow 13
   worst slack max -4.349, tns max -70.305, worst slack min 0.115

   u_gram.gain[9]$_DFF_P_/D                   14.50  18.85  -4.35 (VIOLATED)
   u_gram.fir_sum_q[22]$_SDFFE_PP0P_/D        14.51  18.32  -3.81 (VIOLATED)
   u_ctrl.bridge_read_data[11]$_DFFE_PN0P_/D   9.35  11.08  -1.73 (VIOLATED)

The sum improves by 2.1 ns and the total by 115 ns, and the tap select into
the multiplier's gain register (OBS_FIR words from the control unit to
``u_gram``) now binds. A further trial registered the selected tap a slot
ahead as well. Its bench passed (18 of 18), but synthesis mapped the cones
anew (41,142 cells, 1,186 to copy, 191 added registers), and at global route
the sum came out 6.468 ns late (TNS -174.6 ns) in a different placement, so
it was not kept. The slack follows where the copied cells land more than the
depth of their logic. What follows:

- Place each cone as a group beside the logic that it joins (the sum beside
  ``u_gram``'s error sum, the OBS_FIR decode beside the bridge registers)
  instead of cell by cell, and keep the bins only where the hub's routing
  needs them.
- With the repair buffers and the antenna diodes, the added cells come near
  the goal of 3,000 (about 1,400 copied cells and flops, 1,378 buffers and
  about 500 diodes in these trials).

Not run in this series: the timing rounds of ``flow/eco.tcl`` on a repaired
copy, the ECO's GDS and views, the frozen table's except list (still empty),
the ECO's sign-off beyond equivalence, structure and crossings, the project's
checks on the ECO's layout, and the release run of release 1.3.
