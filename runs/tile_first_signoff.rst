Tile to GDS and first full sign-off
===================================

The tile was taken from the placed database (WNS -0.9 ps at the slow
corner) through the clock tree, repair, global and detailed routing, fill
and the final stage, and the whole sign-off was run on the result. All
layout, timing, clock and deck checks passed. Three checks failed, and none
of them has its cause in the layout.

Clock tree
----------

The tree was built with its skew bounded at 20 ps and with clock wires
estimated on M4 and M5 instead of the platform's single clock value. The
tree builder reported the bound and the reserve it keeps for routing::

   [INFO CTS-0911] The tree is balanced: 45 ps are kept back for what cells,
   legalizing and routing may add ...
   [INFO CTS-0901]  Latency 245.7 - 256.8 ps, skew 11.1 ps, largest slew at a
   register 32.6 ps, wire 10811 um

The bounded tree has 108 more clock buffers than the earlier one, which was
built without the bound on an earlier placement. Sign-off
measured 4.5 ps between the port registers and the mean arrival, against a
limit of 44.45 ps, and a clock-pin slew of 22.7 ps at TT against 60 ps.

==============================  =====================  =====================
figure                          earlier route          this run
==============================  =====================  =====================
tree latency at SS (ps)         225.5 to 239.3         245.7 to 256.8
tree skew at SS (ps)            13.8                   11.1
clock buffers                   220                    328
setup slack after repair (ps)   29.1                   41.0
setup slack at global route     30.1                   38.5
hold buffers (tree, route)      469, 150               509, 154
router violations               0                      0
==============================  =====================  =====================

Sign-off result
---------------

=====================  ============  ============  ============
figure                 SS            TT            FF
=====================  ============  ============  ============
setup slack, func      53.3 ps       162.0 ps      216.9 ps
hold slack, func       27.1 ps       15.8 ps       9.3 ps
clock arrival (mean)   235.7 ps      173.3 ps      137.6 ps
=====================  ============  ============  ============

The worst setup path runs from ``product_q[176]`` to ``psum_q[52]``, and the
worst hold path is the scan shift from ``g_bank[0].g_entry[8].entry_q[9]``
into ``g_bank[0].g_entry[9].entry_q[0]/SI``. The die is 48.16 x 71.17 um,
with 10,257 placed cells of 1,871.8 um2 (59.7% of the core), 78,057 um of
signal wire, 0 DRC violations beside the 12,240 stock markers, 0.27% static
drop, and 4.55 mW over the workload.

The check ``sdc`` failed because no ``[[timing.port]]`` entry gives the
port budgets, drivers and loads that the constraints set. The check
``gatesim`` failed on the synthesized and the routed netlist alike: in the
runs that start from all ones and from seed 3, the assertion
``at_most_two_units`` in the feed's issue logic fires on the first clock
edge, before the reset has reached it. The check ``record`` failed because
the run was not recorded. A second run was made with ``--record``.

Not checked here: flat timing of the tile inside the engine, and hold
between the levels, which the engine's own run covers.
