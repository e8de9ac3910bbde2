Engine placement against the routed tile
========================================

The engine was placed again, now against the views of the routed tile
(``pce_tile.lef`` and the SS, TT and FF Liberty written from the routed
database). The earlier placement, against the placed tile, ended at WNS
-35.8 ps at the slow corner. Two paths were at fault: ``scan_en`` into the
tile pins, and the accumulator read path from the first macro of a slice
into its e7 sum registers.

Accumulator read path
---------------------

The worst register path ran from ``u_slice1.u_acc3`` to
``u_slice1.sum_data[66]``, across the macro row::

   239.8  u_acc3.u_macro/rdata_out[58] (fakeregfile_128x64)
   ...
   627.5  _39488_/CON (FAx1)   slew 216.1, load 8.2 fF
   851.6  u_accum.u_slice1.sum_data[66]$_DFF_P_/D
   -20.7  slack (VIOLATED)

The data pins of the fakeregfile lie in the lower half of its left edge
(read data 0 to 9 um, write data 9.6 to 18.7 um). The first macro of each
slice holds only sums 0 to 2, which come from the upper tile row, so its
adders were pulled between pins at the bottom of the row and the e6
registers near the upper tiles. The floorplan now turns that macro upside
down (R180 left of the centre, MX right of it), so its data pins face the
upper half of the spine. The other two macros keep their orientation. No
region was needed.

The flipped macros first left 761 pins between M4 tracks (DRT-0073 at
global routing), because the mirrored pin offsets no longer met the track
grid. The floorplan now moves every macro by the residual so that its M4
pins lie on the M4 tracks (24 nm for the flipped ones).

Scan enable
-----------

``scan_en`` drives the eight tile pins and 13,900 engine pins. On one net
the repair hung the tile pins behind four levels of the flops' buffer tree
(168 ps before the first buffer of the tile branch). Before global placement
the port net is now split into three kept buffers at the port: one for the
eight tile pins, one for the 90 APB registers, and one for all other loads.
The APB branch is needed because the crossing bound from ``clk`` to
``pclk`` counts from the input delay's reference latency, which leaves about
180 ps for those pins.

The tile path cannot meet at 889 ps by its budgets. The engine gives
``scan_en`` an input delay of 177.8 ps, and the tile view asks for it 250 ps
before the tile's clock pin, which is itself about 240 ps early. Both levels
take a fifth of the period for the outside world, so nothing is left for the
wire across the spine. Sign-off never times this path at 889 ps (``func``
holds ``scan_en`` at 0, and ``shift`` runs at 10 ns). It is reported here and
left to the constraints.

Results
-------

======================================  ================  ================
figure (slow corner, placement)         earlier run       this run
======================================  ================  ================
tile views                              placed            routed
worst slack, all paths                  -35.8 ps          -100.9 ps
worst path                              scan_en, u_tile7  scan_en, u_tile3
accumulator read to e7                  -20.7 ps          -21.6 ps
wire buffers on that path               2 (max_length)    none
worst register to register              -20.7 ps          -38.9 ps
======================================  ================  ================

The accumulator path still shows about -21 ps at placement, but the cause
has changed. It no longer crosses the macro row: its worst case now starts
at ``u_acc0`` (flipped), has no wire buffers, and loses its time in the
clamp select (an OR3 and an INV driving 12 and 22 pins at 83 and 92 ps of
slew before repair). A run with the same orientation but the macros 24 nm
lower placed it at +50 ps, so the rest is the draw of global placement. The
worst register path at placement is the drain write of
``u_drain.g_entry[*].word_q[767]`` (-38.9 ps). The repair behind the clock
tree closes both, and the routed engine meets 23.4 ps at SS in ``func``
(Engine to GDS).

At placement the routed views already put the tiles' clock pins 214 ps
early, so the ``scan_en`` miss shows here in full.
