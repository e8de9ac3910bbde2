Engine power grid
=================

The engine's supply is now fed where the NPU feeds it, at the bumps, and its
grid was rebuilt for that. The memories have a grid of their own up to M7, the
spine's M8 is twice as dense, the M9 straps lie under the bump pads, and M5
straps fill the channels between the tile columns. The router no longer
reaches into the accumulator pins, and the 20 routing markers and the drc
marker of the first sign-off are gone, but a marker of another rule inside a
standard cell is open. The static drop went from 7.07% with
the whole M9 straps as ideal sources to 1.83% on VDD and 1.85% on VSS with the
bumps as sources, against the engine's share of 2.4%.

Feed points
-----------

You write the feed points with ``make engine-sources``, which reads the M9
special wires of VDD and VSS in ``build/pce_engine/final/pce_engine.def`` and
writes the ``[power]`` sources of the engine's sign-off configuration. The
NPU's bumps lie on one 50 um grid for each rail. The VDD and VSS grids are
interleaved, offset from each other by 25 um in y, so that every bump column
holds both rails, one every 25 um. The columns are centred on the die, the
VDD rows lie 12.5 um below the die centre and the VSS rows 12.5 um above it.
A bump counts only if its 16 um pad lies wholly over the die, and it feeds its
net at points 2 um apart along every M9 strap of that net under its pad.

====  ================================================  ======  ======
rail  bump centres (um)                                 bumps   points
====  ================================================  ======  ======
VDD   x = 13.076 + 50i, y = 10.890 + 50j (i, j = 0..4)  25      400
VSS   x = 13.076 + 50i, y = 35.890 + 50j (i, j = 0..4)  25      400
====  ================================================  ======  ======

The script stops with an error if a pad covers no strap of its own net.

Cause of the drop
-----------------

The grid of Engine to GDS could not take the bumps at all. Its M9 straps
repeated every 25.2 um, and with any 50 um bump grid most pads cover no strap
of their own net. Fed instead at the strap nearest to each bump of a first,
checkerboard pattern (offset 25 um in x and y), that layout dropped 14.18% on
VDD and 9.14% on VSS (scratch run ``pce_engine_ir_old``)::

   fail drop/VDD: 14.182 % (at most 2.4), 99.3 mV at u_accum.u_slice0.g_macros.u_acc1.u_macro (19.532, 122.784)

Three causes were found in the drop maps and the segment currents of the
sign-off (``ir/VDD.voltage.csv`` and ``VDD.current.csv``), in this order.

The accumulator macros. Each fakeregfile draws 12.5 mA (8.77 mW) on 8.4 by
33.6 um. Current reached it only through three VDD straps on M5 of 0.12 um
(3.9 ohm/um) at 2.7 um, nine M5 to M6 crossings of two cuts each (5.9 ohm a
crossing), and core M6 straps at 10.8 um that ran up to 10 um to the nearest
M7 strap, which lies at a 21.6 um pitch and misses most macros. The whole die
had 253 M6 to M7 via nodes on VDD. The memories now have a grid of their own,
with M7 straps over every macro that land on the spine's M8.

The lateral path from the bump columns. With the checkerboard, the columns of
one rail are 50 um apart, and the macros at the row ends lay 40 um from one.
Near a column a macro dropped 5 to 8 mV, far from it up to 36 mV
(run engine_power_grid_1). Only M8 carries that current sideways,
because the macro row breaks M6. The bumps now share their columns, which
lie at most 25 um from any point of the row, and the spine's M8 has twice
the straps.

The cells in the tile channels. Once the macros were fed, the worst drop was
in the cells under and over the macro row between the tile columns, 17.5 mV
on VDD at ``clkbuf_leaf_17_clk`` (170.59, 103.95) and 19.3 mV on VSS
(run engine_power_grid_2). The spine's M5 straps were drawn only in
line with the tiles' straps, so those rows had no M5 for 14 um and hung on
their M2 rails. The same place had dropped 15.6 mV in the first sign-off,
under the ideal M9 feed. The M5 pitch now carries on into each channel up to
1 um short of the next tile.

Grid changes
------------

=================  ==================================  ==================================
layer              Engine to GDS                       now
=================  ==================================  ==================================
M5 (spine)         5.4 um, in line with tile straps    also in the tile channels
M5 (macros)        2.7 um over both memories           1.35 um accumulators, 2.7 buffers
M6 (macros)        core straps at 10.8 um              2.7 um accumulators, 5.4 buffers
M6 (core)          10.8 um everywhere                  10.8 um, none within the macro row
M7 (macros)        core straps at 21.6 um              4.32 um accumulators, 8.64 buffers
M8 (spine)         1.6 um at 10.8 um                   1.6 um at 5.4 um (1.1 um spacing)
M8 (tile rows)     1.6 um at 21.6 um                   1.6 um at 10.8 um
M9                 1.6 um at 25.2 um per net           1.6 um at 8.334 um per net
=================  ==================================  ==================================

The core M6 straps stop 1 um short of the macro row, because the memory
halos would otherwise cut them into short pieces that no via reaches. No cell
row lies in the macro row. The M6 to M7 vias of the memory grids keep the core
grid's cut pitch of 0.078 um, and the M8 spacing of 1.1 um keeps to the
deck's 1 um for long lines of 1.6 um (M8.S.8, M8.W.5 allows at most 2 um).
Six M9 straps of each net repeat in every 50 um, 2.08 um and 6.25 um either
side of a column, so that each pad covers two straps of its own net.

Routing markers
---------------

The markers of the first sign-off sat at the pin edges of the accumulator
macros, where the router still dropped vias from M5 into the 24 nm pins even
with no M5 track crossing them. The floorplan now puts an M5 routing blockage
along each pin edge, from the pins' inner side to 0.3 um into the macro. Only
the planar M4 access and the first M5 track outside the edge are left. The
router ended at 0 violations in every run below, and the sign-off's routing
check found none.

Global routing still leaves about 30 gcell edges one track over, all with free
tracks (GRT-9010), at the buffer macros' edges and in the top of the pin
channel of ``u_acc9``. Detailed routing was started because every such edge
had free tracks and the earlier run had shown that it closes.

Results
-------

All runs below are sign-off runs of ``--only routing,drc,ir,power,grid,
placement,macros,slack,clocks,electrical`` with the bump sources, except the
first column (the first full sign-off, fed at the whole M9 straps).

======================  ===============  ================  ================  ================
figure                  first sign-off   power grid 1      power grid 2      power grid 3
======================  ===============  ================  ================  ================
change                                   memory grids,     shared bump       M5 in the tile
                                         M5 blockages,     columns, M8 and   channels
                                         M9 at 10 um       M9 denser
drop VDD                7.07%            5.18%             2.50%             1.83%
drop VSS                5.67%            4.78%             2.76%             1.85%
worst place             u_acc9           u_acc0, u_acc11   cells at (170,    u_tile6, cells
                                                           104)
routing markers         20               0                 0                 0
drc markers             1                0                 1                 1
setup, SS               20.9 ps          20.8 ps           19.6 ps           37.4 ps
hold, FF                7.9 ps           7.5 ps            8.3 ps            7.3 ps
power                   191.9 mW         191.7 mW          191.8 mW          191.5 mW
======================  ===============  ================  ================  ================

The last run passes every check it ran except drc::

   pass drop/VDD: 1.8351 % (at most 2.4), 12.8 mV at u_tile6 (141.108, 37.814)
   pass drop/VSS: 1.8504 % (at most 2.4), 13 mV at hold16077 (32.805, 104.76)
   fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (175.08, 97.33) in pce_engine

The worst drop now lies at the lower tiles and at the cells under the macro
row, with the accumulator macros at most 1.5%. The V0.M1.AUX.3 markers of
runs 2 and 3 are each inside one standard cell in the spine below the macro
row, ``_40855_`` (OAI21x1, SLVT) at (170.29, 94.64) and ``remap14431`` (OR2x2,
LVT) at (175.08, 97.33). The rule concerns the cells' own V0 cuts and M1, which
the grid does not touch, so the likely cause is a router wire on M1 over the
cell's pin. It is not confirmed, and it is not cleared. Run 1 had none in its windows.

Not checked
-----------

The whole sign-off was not run, so structure, crossings, levels, equivalence,
LVS and the gate-level runs stand as in Engine first sign-off. The drc deck
ran on 115 of the 575 windows of the die in each run. The feed points follow
an assumed bump grid: the NPU's package drawing is not in the project, and
the engine's place in it may shift the columns. Current density is not judged,
since ASAP7 has no limits.
