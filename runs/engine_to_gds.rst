Engine to GDS
=============

The placed engine was taken through the clock tree, repair at SS and FF,
global and detailed routing, fill and the final stage, and streamed to GDS
with the routed tile's GDS merged. Setup and hold are met in ``func`` at
every corner. The router left 25 violations at the macro pin edges.

Clock tree
----------

The first tree followed the closing notes: the 24 clock pins of the
accumulator macros were taken off ``clk`` before the tree was built and hung
on the nearest leaf of the register tree afterwards. Only 26 leaves reach
``clk`` without a clock gate, so each of two leaves got twelve macro pins up
to 95 um away, and the registers on them went from 460 to 930 ps::

   engine clock: slow registers 13789, mean 468.0 min 461.5 max 929.6 ps
   engine clock: slow memories 28, mean 725.3 min 462.3 max 929.7 ps

A trial tree with the macros left on ``clk`` showed that this tree builder
balances them with the registers by itself, without a separate macro tree.
The macros were therefore left connected. In the final tree the memories
are clocked within the register spread at both corners.

The tree builder reads the tiles' insertion delay from the views
(``max_clock_tree_path``) and clocks the tile pins early by it. A list of
large LVT buffers (BUFx4f to BUFx24, BUFx24 at the root) brought the
register latency at SS down from 488 to about 440 ps. SLVT buffers cut it to
356 ps, but they scale differently from the tile's own LVT tree, and the
tiles' registers would have been 18 ps late at SS and 7 ps early at FF.

=============================  ================  ================
clock arrival after repair     SS                FF
=============================  ================  ================
registers, mean (min to max)   442.0 (431-451)   276.3 (264-289)
memories, mean                 442.1             272.6
tile clock pins, mean          201.7             130.5
tile pins before registers     240.3             145.8
tile insertion (tile run)      235.7             137.6
tile registers against top     4.6 ps early      8.2 ps early
=============================  ================  ================

The skew bound is 30 ps, with the builder's reserve for routing counted in
(CTS-0911: 48 ps kept back). The largest clock slew at a register pin is
39.6 ps at SS and 29.6 ps at TT.

Routing
-------

Global routing did not end at zero overflow. Its first pass left 27 tracks
of congestion (5 on M2 to M6 at the worst edges), and after repair 15 gcell
edges still exceed the adjusted capacity by one track each, all of them with
free tracks (GRT-9010). The wire is 666,947 um. The tightest place is the
top edge of the buffer macros at the spine centre (105% of what detailed
routing can fill, 0.1% of the die above 100%). Detailed routing was started
all the same, because each of those edges is short by one track and has
free tracks. The five dead ends that the router left at ``u_abuf0`` lie near
that area.

Detailed routing first left 1,663 violations, all but 14 of them on M4 at the
pin edges of five accumulator macros::

   Metal Spacing srcs: net:_15214_ net:VSS  ... on Layer M4
   Metal Spacing srcs: net:_15214_ inst:u_accum.u_slice2.g_macros.u_acc8.u_macro
   [WARNING DRT-9910] 1663 violations are left after 6 rounds

The failing nets had a via from M4 to M5 placed on the 24 nm pin, with an M4
patch reaching 55 nm into the macro, where its M4 supply rails start at
48 nm. The router takes that access wherever an M5 track crosses a pin. A
first shift that put the first M5 track 18 nm inside every pin edge still
left 1,118 violations. With the track 36 nm inside, no track crosses a pin,
and 25 violations were left (cut spacing on V4 and V5 at the pin edges, and
dead ends at ``u_abuf0``). They are not closed.

Results
-------

========================  ============  ============  ============
figure (func)             SS            TT            FF
========================  ============  ============  ============
setup slack               23.4 ps       131.8 ps      196.4 ps
hold slack                25.8 ps       14.1 ps       8.4 ps
TNS                       0             0             0
clock slew at registers   39.6 ps       29.6 ps       25.0 ps
========================  ============  ============  ============

In the layout constraints, which leave ``scan_en`` free at 889 ps, the routed
engine meets +5.1 ps: the three ``scan_en`` paths into the far tiles that
missed by 33.6 ps at global routing are met once the wires are extracted.

=====================================  ==========================
figure                                 value
=====================================  ==========================
cells without fill, placed             39,152
cells without fill, final              57,397 (1,396 taps)
cell area without fill, final          9,205.5 um2 (7,549.3 placed)
hold buffers (tree, global route)      6,636, 2,418
clock buffers                          821 (clk), 6 (pclk)
router violations                      25
run time, floorplan to GDS             about 4 minutes
=====================================  ==========================

Not checked here: flat timing across the tile boundary, and whether the 25
violations can be cleared by an incremental route.
