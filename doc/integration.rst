Bluefin-PCE integration guide
=============================

``pce_engine`` is the palette-indexed INT8 convolution engine of the camera
NPU, delivered as an ASAP7 hard macro that closes ``clk`` at 889 ps at the
slow corner.  The NPU carries four of them.  Inside, eight hardened
``pce_tile`` blocks sit in two rows around a spine that holds four
``fakeram_256x64`` buffers, twelve ``fakeregfile_128x64`` accumulator
memories and the top-level logic.  The ports, streams and registers are
described in the Bluefin-PCE interface document, and the function and the
timing budgets in the Bluefin-PCE specification.

The current products are release 1.7 at 1.125 GHz and release 1.8 at
1.25 GHz.  Each is release 1.5 or 1.6 with the status hold of the interface
document (Registers), made as an ECO that adds one register and eight cells
beside the APB block, so its outline, pins, straps and timing budgets are
its predecessor's, and its clock tree too but for one more sink on a
``pclk`` leaf.  ``make handoff-1-7`` and ``make
handoff-1250-1-8`` write their views in the same form as those below, into
``build/handoff_1_7/`` and ``build/handoff_1250_1_8/``.

The layout figures that you need are generated from the final layouts and
the sign-off runs into ``doc/integration_figures.rst``, which is included at
the end of this guide (Measured figures), for release 1.5.  Each of its
tables names the run and the commit it came from.  ``make
integration-figures`` writes it again after ``make signoff``, ``make
handoff`` and ``make idle-power-1-5``.

Views
-----

``make handoff`` writes the views of release 1.5 into
``build/handoff_1_5/pce_engine/`` (and those of releases 1.2 and 1.4 into
``build/handoff/pce_engine/`` and ``build/handoff_1_4/pce_engine/``) and
checks each of them against the netlist's ports.  Release 1.5's outline,
pins and supply straps are release 1.2's, which ``make check-lef-dropin-1-5``
confirms on the two LEFs.

============  ================================  ==============================================
view          file                              content
============  ================================  ==============================================
GDS           ``pce_engine.gds``                the engine with the tile's GDS merged
LEF           ``pce_engine.lef``                outline, signal pins, M9 supply straps and
                                                the obstructions
Liberty       ``pce_engine_SS.lib``, ``_TT``,   port timing of the routed engine at each
              ``_FF``                           corner
netlist       ``pce_engine.v``                  final netlist with the scan chains stitched
SPEF          ``pce_engine_SS.spef``, ``_TT``,  parasitics extracted at each corner
              ``_FF``
SDC           ``pce_engine_MODE_CORNER.sdc``    modes ``func`` and ``shift`` at each corner,
                                                with the port delays as plain numbers
============  ================================  ==============================================

The netlist and the SPEF contain the tiles as instances of ``pce_tile``.
For flat timing or a gate-level simulation you also need the tile's views
from ``build/handoff/pce_tile/``.

Placing the macro
-----------------

The die and core of the macro are given in the Outline table.  The LEF
blocks every layer from M1 to M9 over the whole outline, so none of your
wires may cross the macro, and only the supply straps are meant to be
reached from above (see Power).  All signal pins lie on the left and right
edges between the two tile rows, on M4 and M6 at the track pitch of each
layer (Pin map).  The DMA link, the APB port, the clocks, the resets
and the test ports are on the left edge, and the drain link is on the right
edge.  Leave routing space on M4 and M6 outside both edges for the pin
counts of the Pin map.

The supply analysis assumed the upright orientation (R0).  If you place the
macro in another orientation, the feed points move against your bumps, and
the IR drop must be checked again.

The halos and blockages inside the macro (Keep-outs and halos) are given
for information.  They belong to the macro's own layout and need nothing
from you.

Connecting
----------

Each link is timed against a budget: the share of the cycle that your logic
outside the macro may take, in and out, counted from the mean clock arrival
at the macro's own registers.  The minimum delay is 0 at every port.  The
hand-off SDCs already add the mean arrival of each corner to the budgets.

=======================  ===================================================  =====  =====  =====================
interface                ports                                                edge   clock  budget, in and out
=======================  ===================================================  =====  =====  =====================
DMA load link            ``dma_valid``, ``dma_ready``, ``dma_kind``,          left   clk    400 ps
                         ``dma_data[255:0]``
drain link               ``drn_valid``, ``drn_ready``, ``drn_last``,          right  clk    440 ps
                         ``drn_data[255:0]``
APB port and interrupt   ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``,  left   pclk   2.0 ns
                         ``pwdata[31:0]``, ``prdata[31:0]``, ``pready``,
                         ``pslverr``, ``irq``
test and chains 0 to 15  ``test_mode``, ``scan_en``, ``scan_in[15:0]``,       left   clk    a fifth of the period
                         ``scan_out[15:0]``
chain 16                 ``scan_in[16]``, ``scan_out[16]``                    left   pclk   a fifth of the period
=======================  ===================================================  =====  =====  =====================

Both links follow the valid/ready rule of the interface document.
``dma_ready``, ``drn_valid`` and ``drn_data`` come from registers.  The
upper half of ``pwdata`` is read by no register, because no register has
bits above 15.

``rst_n`` and ``presetn`` are bounded from the pin to their first
synchronizer stage by one period of their own clock, without a hold check.
The Liberty views cannot carry that bound and give a looser one, so you must
keep the reset bounds of the SDC in your own constraints.

Clocking
--------

Drive ``clk`` at 889 ps and ``pclk`` at 5 ns in function, and both at 10 ns
in scan shift.  ``clk`` runs at its grade's period (the 1.25 GHz grade also
at 889 ps) and ``pclk`` at 5 ns.  Other periods are not supported, because
the crossings count cycles of the other clock.  ``pclk`` may stop between
APB transfers.  A running layer goes on, and STATUS and ``irq`` follow once
``pclk`` runs again.  The two clocks are asynchronous, and every crossing inside
the macro is synchronized.  The macro was signed off with 27 ps of setup
uncertainty on ``clk``, 150 ps on ``pclk`` and 8 ps of hold uncertainty on
both, which must cover the jitter of your clocks at the pins.

The insertion delay from each clock pin to the registers is given for SS,
TT and FF in the Clock insertion delay table.  You must clock the registers
of your links at the mean arrival of the engine's rows, because the budgets
and the zero minimum delays count from it.  The tile clock pins inside the
macro are clocked earlier by the tile's own insertion delay, so the tile
registers are clocked together with the top's registers.  Flat timing
across the hierarchy confirmed this (``runs/flat_timing.rst``).

Resets
------

``rst_n`` resets the core and ``presetn`` the APB registers.  Both are
active low and asynchronous at the pin.  You can assert either alone at any
time, and each is synchronized by two flops in its own domain.

=============  =======================  ============================
reset          held low for at least    condition
=============  =======================  ============================
``rst_n``      64 ``clk`` cycles        both clocks running
``presetn``    8 ``pclk`` cycles        both clocks running
=============  =======================  ============================

The internal resets end two cycles of their own clock after the pin rises.
No port accepts a transfer while the logic behind it is in reset.  A START
written in the first cycles after ``rst_n`` rises is refused with
``pslverr`` until ``STATUS`` shows CORE_RESET at 0.  The interface document
(Resets) gives what each reset clears.

Power
-----

``VDD`` and ``VSS`` are the M9 straps of the supply pins (Pin map), 1.6 um
wide, repeating every 8.334 um for each net.  The layout assumes the
following bump pattern, and you must give the macro exactly these bumps:

* VDD bumps on a 50 um grid, and VSS bumps on a second 50 um grid offset
  from it by 25 um in y, so that every bump column holds both rails, one
  bump every 25 um,
* the columns centred on the die, the VDD rows 12.5 um below the die centre
  and the VSS rows 12.5 um above it (and every 50 um from there),
* 16 um pads, of which only those wholly over the die feed the macro,
* each pad connected to the M9 straps of its own rail under it.  Every pad
  covers two straps of its rail.

For the die of the Outline table this gives 25 bumps for each rail, at
these centres:

====  ==================================================
rail  bump centres (um), i and j from 0 to 4
====  ==================================================
VDD   x = 13.076 + 50i, y = 10.890 + 50j
VSS   x = 13.076 + 50i, y = 35.890 + 50j
====  ==================================================

The pattern is an assumption of ``flow/scripts/bump_sources.py``, which
writes the feed points of the sign-off's IR drop check (``make
engine-sources``).  The NPU's package drawing was not available.  If your
bumps differ, the drop must be checked again with feed points at your bumps.

The engine's sign-off run of release 1.5 measured 186.6 mW at TT on the
workload (``test=workload``, mode ``func``), of which 160.4 mW are in
macros, the eight tiles and the sixteen memories.  The Power at TT table
splits these figures.  Configured and idle, with both clocks running, the
engine draws 5.1 mW at TT in standard cells and memories together, because
from release 1.4 the register files' clocks run only while a layer is in
progress (release 1.2: 81.6 mW, of which 76.2 mW in the memories; release
1.4: 4.8 mW).  The
static drop at the workload's power is in the IR drop table, within the
engine's share of 2.4% and the tile's of 0.5%.

Figures that are estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~

The memories are the kit's ``fakeram_256x64`` and ``fakeregfile_128x64``,
whose views are typical only and not characterized from a layout.  These
figures rest on them and are estimates:

* the power of the sixteen memories, which is what their Liberty states
  plus 3.0 mW for each buffer and 2.5 mW for each accumulator memory added
  by ``signoff/pce_engine.limits.toml``, and with it the engine's total and
  the IR drop,
* the timing of every path through a memory, where the SDC derates the
  typical views by 10% either way at every corner,
* the memory power in idle, which is what the register files' and buffers'
  Liberty views give for clock pins that no longer toggle (the idle ratio
  leaves the memories out).

Power activity comes from simulation without cell delays, so glitch power is
not counted.

Test
----

``test_mode`` and ``scan_en`` select the mode.  ``test_mode`` is static: set
it before a test starts and hold it until the test ends.  It holds the
internal resets off and disables the memories.  ``scan_en`` is the shift
enable of every chain in both clock domains, and it also opens every clock
gate through the gate's test input.

==========  =============  ===========  =========================
mode        ``test_mode``  ``scan_en``  clocks
==========  =============  ===========  =========================
function    0              0            ``clk`` 889 ps, ``pclk`` 5 ns
scan shift  1              1            both 10 ns
==========  =============  ===========  =========================

The seventeen chains run from ``scan_in[k]`` to ``scan_out[k]``.  Chains 0
to 15 shift on ``clk``, and each passes through one chain of one tile.
Chain 16 holds the ``pclk`` registers and shifts on ``pclk``.  The length
of every chain and whether it returns its input inverted are in the Scan
chains table.  A chain inverts when it holds an odd number of flops, because
the kit's scan flop has only an inverted output.

Only shift is timed and simulated.  Capture, with ``test_mode`` at 1 and
``scan_en`` at 0, is not constrained by the SDC and was not simulated, so
capture patterns must be checked by your own test flow.

Programming
-----------

You run a layer like this:

#. Write ``BLOCKS``, ``IN_GROUPS``, ``OUT_GROUPS`` and ``CHUNK``.  For more
   than 31 groups, set ``CHUNK`` to ``ceil(G/K)`` with ``K = ceil(G/31)``
   (17 at ``G = 33``, 22 at ``G = 64``).
#. Write ``CTRL`` with START and, if wanted, IRQ_EN.  A START written while
   a layer runs waits until that layer has drained.
#. Send the load stream on the DMA link in the order of the interface
   document (Load stream), and take the drain stream.
#. Wait for ``irq`` or for DONE in ``STATUS``.

The configuration of a layer may be written while the previous layer runs,
but not while a START is pending.

With ``CHUNK`` by this rule, 16 or more groups and at least 3
input-channel groups, the engine issues 128 MACs a cycle.  Other chunkings
can lose cycles (Bluefin-PCE specification, Throughput).

The 1.25 GHz grade
------------------

The engine also comes as a 1.25 GHz grade, which closes ``clk`` at 800 ps at
the slow corner with release 1.1's function.  It drops into the same place
in the NPU: the outline, the pin names, layers and rectangles and the M8 and
M9 supply straps are those of the 1.125 GHz engine, and ``make
check-lef-dropin-1250`` compares the two LEFs and supply straps.  The links
keep their budgets (400 ps for the DMA, 440 ps for the drain, 2.0 ns for
APB), so your side of each link has the same time as at 889 ps, and the
engine's side takes the whole 89 ps.  Drive ``clk`` at 800
ps in function, or at 889 ps in a slot clocked for the 1.125 GHz engine,
and at 10 ns in scan shift.  Everything else in this guide
holds for the grade.

The grade's product is release 1.6, which gates the register files'
clocks as release 1.5 does and draws 5.9 mW configured and idle at TT,
against release 1.3's 92.2 mW.  Its interface is release 1.3's.  ``make
handoff-1250-1-6`` collects its views in ``build/handoff_1250_1_6/`` under
the same names (``make handoff-1250`` does so for release 1.3 in
``build/handoff_1250/``), ``make check-lef-dropin-1-6`` compares its LEF
and straps with the 1.125 GHz engine's, and ``make integration-figures-1250``
writes release 1.6's figures into ``doc/integration_figures_1250.rst``
(Measured figures of the 1.25 GHz grade).

Measured figures
----------------

.. include:: integration_figures.rst

Measured figures of the 1.25 GHz grade
--------------------------------------

.. include:: integration_figures_1250.rst
