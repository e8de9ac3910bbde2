Bluefin-PCE integration notes
=============================

``pce_engine`` is delivered as a hard macro for the NPU, which carries four
of them.  This note gives what you need to place, connect, clock, power and
program the macro.  Ports, streams and registers are in the Bluefin-PCE
interface document, and the timing budgets in the Bluefin-PCE
specification (Boundary budgets).

Views
-----

``make`` builds every view from a clean checkout.  The views of the tile are
built the same way, and the engine is laid out against the tile's routed
views.

==========  ===================================================
view        content
==========  ===================================================
GDS         the engine with the tile's GDS merged
LEF         outline, pins on the left and right ends of the
            spine, M9 supply straps
Liberty     SS, TT and FF, each written in a session of its
            own, from constraints without driving cells
netlist     the final netlist with scan stitched
SPEF        extracted at each corner by the sign-off run
SDC         ``flow/sdc/pce_engine.sdc``, modes func and shift
==========  ===================================================

``make handoff`` collects them into ``build/handoff/LEVEL/`` and checks each
file against the netlist's ports.  The SDC sources the sign-off command's
helper for the mean clock arrival, which you must replace by your own port
delays where that helper is not installed.

Clocks and resets
-----------------

Drive ``clk`` at 889 ps and ``pclk`` at 5 ns.  The two are asynchronous, and
every crossing inside the macro is synchronized.  In scan shift both ports
carry 10 ns clocks.  ``rst_n`` and ``presetn`` are asynchronous pins, each
synchronized by two flops in its own domain.  Hold ``rst_n`` low for at
least 64 ``clk`` cycles and ``presetn`` for at least 8 ``pclk`` cycles, with
both clocks running.  Either reset can be applied alone at any time.

The port budgets are counted from the mean clock arrival at the port
registers: 400 ps for the DMA link, 440 ps for the drain link and 2.0 ns for
APB, in and out.

Power
-----

VDD and VSS are the engine's M9 straps.  Feed them from the NPU's bumps at a
50 um pitch per rail, with the feed points on the straps under each bump's
pad.  The layout assumes VDD and VSS bumps on two 50 um grids offset by 25 um
in y (``flow/scripts/bump_sources.py``); the straps lie at 8.334 um a net so
that every 16 um pad covers two straps of its rail.  The static-drop share is 2.4% for the engine and 0.5% for each tile,
at about 140 mW estimated at TT (macros at 3 mW for each buffer and 2.5 mW
for each accumulator macro).

Test
----

``test_mode`` holds the internal resets off and the SRAM macros disabled.
With ``test_mode`` and ``scan_en`` at 1 the seventeen chains shift from
``scan_in`` to ``scan_out``: chains 0 to 15 on ``clk``, each through one
tile chain, and chain 16 on ``pclk``.  The chains invert, because the kit's
scan flop has only an inverted output.

Programming
-----------

You run a layer like this:

#. Write ``BLOCKS``, ``IN_GROUPS``, ``OUT_GROUPS`` and ``CHUNK``.  For more
   than 31 groups, choose ``CHUNK`` so that the chunks are equal and of 16 to
   31 groups (16 at ``G = 64``).
#. Write ``CTRL`` with START and, if wanted, IRQ_EN.  A START written while
   a layer runs waits until that layer has drained.
#. Send the load stream on the DMA link in the order of the interface
   document (Load stream), and take the drain stream.
#. Wait for ``irq`` or for DONE in ``STATUS``.

The configuration of a layer may be written while the previous layer runs,
but not while a START is pending.
