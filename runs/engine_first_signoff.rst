Engine first full sign-off
==========================

The routed engine of the run recorded in Engine to GDS was signed off once in
full, with the routed tile's LEF and Liberty (``views_routed``) in place of
the placed tile's views that the committed configuration names. The verdict
is FAIL on seven checks. Three of them have causes in the layout (routing,
drc, ir), and four lie in the configuration or outside this run (structure,
crossings, levels, record). Timing, clocks, equivalence, LVS, power and the
gate-level runs passed.

Timing and clocks
-----------------

=====================  ============  ============  ============
figure (func)          SS            TT            FF
=====================  ============  ============  ============
setup slack            20.9 ps       132.8 ps      191.3 ps
hold slack             25.4 ps       13.8 ps       7.9 ps
mean clock arrival     427.9 ps      326.5 ps      268.5 ps
=====================  ============  ============  ============

The clock skew is 23.9 ps, the port registers lie within 7.5 ps of the mean
arrival (limit 30 ps), and the clock slew is 28.9 ps at TT (limit 60 ps).
The flow's own reports of the same layout read 23.4 ps of setup at SS and
8.4 ps of hold at FF. The tile is timed by its views, not flat.

Power is 191.9 mW, of which 164.0 mW is in the memory macros by their
typical views, 3.3 mW in the clock network and 2.2 mW in leakage.

Failures in the layout
----------------------

``routing`` counts 20 markers at the edges of the accumulator macros::

   fail rules/Lef58CutSpacingTable/V5: 8 ... _15211_ at 176.772 106.320 um
   fail rules/Metal_Spacing/M4: 4 ... VDD and net475 at 165.450 132.324 um

The flow's router reported 25 at the same places. ``drc`` found one of them
in the windows it ran (V5.S.1-2-3 at 176.77, 106.32 um). The cause is the
pin access at the 24 nm M4 pins of the fakeregfile, whose supply rails lie
48 nm inside the edge (Engine to GDS).

``ir`` fails at 7.07% on VDD and 5.67% on VSS, against the engine's share
of 2.4%::

   fail drop/VDD: 7.069 % (at most 2.4), 49.5 mV at u_accum.u_slice3.g_macros.u_acc9.u_macro

The drop is at the accumulator macros, which take most of the 164 mW. Over
the standard cells it is at most 3.4%, and 0.75% at the median. The drop
map has 6 to 7% along the macro row. Current reaches each macro only
through its own M5 straps (2.7 um pitch) and the M6 straps that cross it at
10.8 um, which is the likely bottleneck but has not been confirmed. The supply was fed at the 9 M9 straps as ideal sources, because the
configuration gives no bump positions.

Failures outside the layout
---------------------------

=============  ==========================================================
check          cause
=============  ==========================================================
structure      16 unread inputs (``pwdata[16]`` to ``pwdata[31]``) with no
               ``[[allow]]`` entry of ``what = "unread_input"``
crossings      49 crossings with no ``[[crossing]]`` entry: the two reset
               synchronizers, the four handshake synchronizers and the
               configuration registers from ``pclk`` to ``clk``
levels         the tile's own run (``build/signoff/pce_tile``) says FAIL,
               and six RTL files have changed since it ran
record         no row for ``pce_engine`` in ``runs/signoff.csv``, because
               the run was not made with ``--record``
=============  ==========================================================

Configuration used
------------------

The run read a copy of ``signoff/pce_engine.toml`` in which the tile macro's
``lef`` and ``lib`` name ``build/pce_tile/views_routed/``. Its ``gds`` stays
``build/pce_tile/final/pce_tile.gds``. The layout files are
``build/pce_engine/final/pce_engine.def`` and ``.gds``, and the netlist is
``build/synth/pce_engine/pce_engine.v``.

Not checked here: flat timing across the tile boundary (R6's hold at FF),
and the drc windows that this run's draw left out (460 of 575).
