Engine hold buffers and worst paths
===================================

The engine carried 7,665 hold buffers at commit ``c4e0c1e`` (signals routed
from M1), a seventh of its cells. Routing signals from M2 alone (commit
``a326e86``) raised the count to 11,660. This run found where the buffers
sit and why, moved the memory clocks and the scan order, and read the worst
paths before and after.

Where the hold buffers sit
--------------------------

Each hold buffer was traced through the buffers around it to the register
or pin that drives its chain and the pin that ends it, in the final netlist.

=====================================  =========  =========  ==========
class (start to end)                   c4e0c1e    a326e86    1ea78b9
=====================================  =========  =========  ==========
scan shift links (Q to SI)             2,417      2,724      609
memory input pins (wdata, wd, addr)    2,143      3,056      222
tile outputs into the accumulator      1,334      3,063      203
DMA input ports into the loader        972        1,036      1,118
other register and logic paths         799        1,781      111
total                                  7,665      11,660     2,263
=====================================  =========  =========  ==========

==========================================  ==============  ==============
figure                                      ``c4e0c1e``     ``1ea78b9``
==========================================  ==============  ==============
hold buffers                                7,665           2,263
their area                                  640.7 um2       174.5 um2
their power at TT on the workload           2.81 mW         0.57 mW
engine placed cells                         54,256          48,876
engine standard-cell area                   8,982.4 um2     8,561.7 um2
engine standard-cell power at TT            27.3 mW         26.1 mW
engine power at TT, tiles and memories in   191.3 mW        189.8 mW
==========================================  ==============  ==============

The power of each buffer is the sign-off power run's own figure for that
instance (``power/instances.tsv``).

The causes were these.

* Every input of the register files and buffer SRAMs needs 50 ps of hold
  at each corner (their Liberty is typical only), while the tree clocked
  them together with the registers that drive them, one or two cells away.
  Their write side had a median of 551 ps of setup in hand.
* Scan links join a flop's QN directly to the next SI. Where a link crosses
  from one gated clock branch to another, the branches differ by up to
  30 ps, more than the link's own delay. The chains were ordered by
  position alone, so most links in the drain FIFO crossed branches.
* The repair kept slack in hand at ends that already met the 10 ps margin.
  Replayed on the ``c4e0c1e`` database, 3,841 of the 7,665 buffers sat on
  paths that met hold without them in the final timing.
* The DMA link's inputs have a minimum delay of 0 at the mean clock
  arrival, and the loader's capture registers are clocked up to 30 ps after
  the mean.
* The tile outputs launch from the tile's registers, which the engine clocks
  early by the tile's insertion delay. Most of these buffers were added at
  global routing, where the repair padded ends that already met its margin.

Fixes
-----

* The memory clocks are built ahead of the registers by the tree builder
  (``ACCUMULATOR_WCLK_LATENCY`` -60 ps, ``ACCUMULATOR_RCLK_LATENCY`` -25 ps,
  ``BUFFER_CLK_LATENCY`` -40 ps). The early read clock also helps the read
  path from the register files, which held most of the 20 worst setup ends.
* The engine's scan chains take the flops of each gated clock net in one
  run, in the order of the nets' mean row band.
* Hold repair at the clock tree and at global routing pads only the ends
  that miss the margin.

Trials on the ``a326e86`` placement, each to the final database at four
threads, gave these figures (sign-off timing with ``--only
slack,clocks,electrical,corners,parasitics``):

=========================================  =======  =======  =======  ======
trial                                      hold     hold     setup    hold
                                           buffers  buffers  SS, ps   FF, ps
                                           at tree  at GRT
=========================================  =======  =======  =======  ======
memory clocks early                        3,435    2,065    +8.1     +8.4
and pad only missed ends                   3,065    329      +32.6    +2.9
and stitch by clock net                    1,875    388      +28.2    +6.0
same, GRT hold margin 13 ps                1,875    1,138    +30.1    +7.4
same, hold margin 15 ps at both stages     7,161    943      not run  not run
=========================================  =======  =======  =======  ======

The third trial was taken. A margin of 13 ps at global routing gave 1.4 ps
more hold for 750 more buffers, and it was not taken. Every trial passed
sign-off's clock checks. The eight-thread build of the same settings gave
the same DEF as the four-thread trial.

The DMA input class was left. Clocking the loader's capture registers
earlier would move port registers away from the mean arrival, which
sign-off holds within 30 ps at ASAP7, so it stays open for later work.

Worst paths
-----------

The 20 worst ends of each check were read in the router's timer on
sign-off's parasitics.

At ``c4e0c1e``, setup at SS in func mode was led by the read path from the
register files into the accumulator slices (16 of 20, worst +19.3 ps),
logic-bound with under 3% wire delay and clocked evenly at both ends,
followed by ``drn_ready`` into the drain (+16.7 ps). Hold at FF in both
modes was the scan links of the drain FIFO (14 of 20, worst +7.5 ps), with
the launch about 30 ps before the capture across gated branches.

At ``1ea78b9`` the worst setup ends at SS in func mode are::

    26.9  port:drn_ready -> u_drain (D)          3 of 20
    40.9  acc_macro -> u_accum.u_slice1 (D)    12 of 20
    51.8  port:dma_kind -> u_loader (D)          2 of 20

The port paths are logic-bound (under 7% wire), and their capture
registers' early arrival lies 57 ps before the late arrival of the port's
reference register, derates included. The worst hold
ends at FF are the register files' write data from slice 1 (8 of 20, worst
+6.0 ps, launch and capture within 5 ps) and the scan links of the drain
FIFO (7 of 20, +8.2 ps). In shift mode setup has over 7 ns in hand, and
hold is the same as in func mode. No tile boundary path is among the 20
worst of any check.
