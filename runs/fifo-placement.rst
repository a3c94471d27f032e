fifo-placement: the observation FIFO beside its pins
====================================================

Record power-buffers found 0.588 mW of repair-buffer power on the observation
inputs, whose FIFO flops release-1.2b placed about 900 um from the obs pins.
This run held the FIFO's flops in the bank row's centre gap during global
placement and measured the result through the ECO and ``make power-ratio``.

Change
------

Before global placement, ``flow/global_place.tcl`` set the 456 cells named
``u_obs_fifo.*`` in rows at the bottom of the centre gap (x = 1,105 to
1,282 um, y = 16 to 180 um, beside the pins at x = 1,211 to 1,322 um) with
status FIRM, and set them PLACED again after global placement, so that
legalization and the later repairs treat them like other cells. A placement
region for the same cells had stopped global placement (record
power-buffers). The run started from release-1.2b's synthesis and floorplan
and ran ``make power-ratio`` on 8 threads, the route stage at its pinned 8.
The change was made in a separate checkout and is not in the flow.

.. code-block:: text

   observation FIFO: 456 cells between x 1105.1 and 1282.3 um, up to y 179.5 um

After placement the FIFO's flops lay at x = 1,104 to 1,271 um and y = 13 to
179 um.

Results
-------

=========================================  ================  ================
Figure                                     release-1.2b      fifo-placement
=========================================  ================  ================
placement WNS, TNS (ss, func)              -0.038, -0.091    -0.158, -0.462
tree stage WNS, hold                       -0.057, +0.382    0.000, +0.138
global route WNS before, after repair      -0.225, -0.022    -3.327, -0.141
antenna rounds, route stage and ECO        2 and 0           2 and 1
ECO func setup, hold at ss (extracted)     +0.324, +0.381    +0.084, +0.349
ECO shift hold at ff                       +0.102            +0.048
repeaters placed by the ECO                4                 1
sustained-transmit standard cells          22.034 mW         21.860 mW
idle, all gates shut                       2.580 mW          2.244 mW
idle over workload                         11.71%            10.27%
=========================================  ================  ================

By region, the workload's clk_obs power fell from 0.797 to 0.477 mW and the
TX region's rose from 19.094 to 19.295 mW. By group, repair buffers fell from
3.803 to 3.385 mW, and the clock network rose from 3.317 to 3.435 mW. The net
saving is 0.174 mW (0.8%), which takes release 1.1's 22.926 mW down by 4.6%
in all, against the 10% sought.

The ECO's worst setup endpoint is ``u_obs_fifo.head[17]/D`` at +0.084 ns. The
head and read-pointer registers belong to the clk_core read side, which feeds
the capture unit in the capture band, and the run held them in the gap with
the clk_obs storage. The worst path of the global route (-3.327 ns before
repair) was not read.

Decision
--------

The change is not kept. It saves 0.17 mW in the workload and 0.34 mW in idle,
and takes 0.24 ns of setup and half the shift hold margin. A later try should
hold only the clk_obs side (storage and write pointer) beside the pins and
leave the read side free. The sign-off and the project checks other than the
power ratio were not run on this database.
