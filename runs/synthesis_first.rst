First synthesis and the lane count
==================================

The tile and the engine were synthesized at the slow corner with LVT as the
base flavour and SLVT allowed, from the RTL at commit ``6c31135`` and later
at ``679ac03`` (same counts).  The tile was also synthesized with
``LANES = 3`` in a scratch copy of the package to choose the lane count.

=============================  ==========  ==========  ==========  =========
level                          cells       flops       area um2    SLVT
=============================  ==========  ==========  ==========  =========
``pce_tile``, ``LANES = 4``    8,443       2,579       1,507.9     3.0%
``pce_tile``, ``LANES = 3``    6,249       1,955       970.8       not run
``pce_engine`` own logic       27,443      13,863      5,613.2     2.4%
=============================  ==========  ==========  ==========  =========

Both tile counts lie far below the planned 24,000 cells.  The plan accepts 3
to 4 lanes after trial synthesis, so ``LANES = 4`` was kept, because it comes
nearest the planned size and gives the workload its 128 MACs per cycle.  The
function was neither padded nor cut, and the specification's Sizes section
now gives the counted figures.

The engine's own logic is over the planned 18,000 cells.  The 12-word drain
FIFO alone holds 9,216 flops, and the loader's two holding buffers 2,048.
The count stays inside the locked limit of 36,000.

Worst paths at synthesis
------------------------

Synthesis met 889 ps at both levels with about 3 ps to spare, because the
balanced goal trades spare time for area.  The tile's worst path runs from
``ref_entry_q`` through the refresh multiplier into a table entry, and the
next from ``product_q`` through the adder tree to ``psum_q``.  The engine's
worst path is the accumulator: the macro read (218 ps and the 10% derate)
and the 24-bit saturating add into ``sum_data``, at +2.5 ps.
