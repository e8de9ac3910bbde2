First placement of both levels
==============================

Both levels were placed with scan flops swapped in after the floorplan,
chains stitched after global placement and the RTL's clock gates in place,
and timed at the slow corner with the 5% derates and 27 ps of setup
uncertainty.  The tile came from commit ``96c6c87``, the engine from
``41bfcfc`` with the tile as a macro of its placed views.

==================  ===========  ==========  ===========  ============
level               WNS          TNS         cells        utilization
==================  ===========  ==========  ===========  ============
``pce_tile``        -0.9 ps      -0.9 ps     8,443 synth  56.4%
``pce_engine``      -35.8 ps     -88.1 ps    37,447       58.2% of rows
==================  ===========  ==========  ===========  ============

Both lie within the 44 ps (5% of the period) that placement may miss by.

Tile
----

Every failing path of the tile runs from ``product_q`` to ``psum_q``.
Synthesis built the adder tree as a ripple of about 19 full-adder cells,
which the clock tree and repair then closed (+29 ps after the tree).
Stitching the chains by location alone made 781 of 2,579 chain links fail
hold, so the chains now follow the clock nets of the gates within bands of
8.64 um, which halved the hold buffers (1,161 to 469).

Engine
------

Only four endpoints fail.  The worst is ``scan_en`` into ``u_tile7``: the
layout constraints leave ``scan_en`` free at 889 ps, and its tree of 15
levels, sized for slew over 13,897 scan-enable pins, takes 260 ps to the far
tile.  In sign-off the func mode holds ``scan_en`` at 0 and the shift mode
runs at 10 ns, so the path matters only for the layout.

The next path is the accumulator, from ``u_acc3``'s ``rdata_out[58]`` to
``sum_data[66]`` (-20.7 ps)::

    macro read 240 ps (with derate), 12 logic stages 409 ps, 3 wire buffers
    107 um of wire for a 20 um distance, 125 ps

The e6 registers of the upper tile row sit above the macro row, while every
read pin of the macros is in their bottom 9 um, so the adder of a sum is
pulled across the 33.6 um row.  Sum 2 also straddles two macros.  With the
global route's parasitics the path meets (+25 ps), and the index broadcast
(424 ps spare), the stall (352 ps) and the partial-sum return (562 ps) keep
large margins.

Global routing of the placed engine overflowed at first and came down to 5
edges of one or two tracks after further passes, the worst just above the
lower tile row at ``u_tile5``'s pin edge.  Rows in the tile channels and
between the memories are cut, so every signal between the two halves of the
spine crosses the macro row.
