Functional ECO of the routed engine
===================================

Release 1.1 is a functional ECO on release 1.0's final engine.  ``make
engine-eco`` copies the release's ``6_final.odb``, takes the synthesized
netlist of the patched RTL (eco/0001 to eco/0003) and writes
``build/pce_engine_eco/final/``.  The tiles, the memories, the pins, the
outline, the power grid and every cell outside the changed logic keep their
places, which sign-off's ``frozen`` check confirms against release 1.0's
final DEF.

Steps
-----

The router's netlist update compares the inputs of every register, block
and output port with the new netlist, keeps the cells that still serve and
removes the rest.  Given the plain synthesized netlist, it would have turned
every scan flop back into a plain flop and removed the scan enable tree, so
the stage first writes a target netlist with every flop on its scan twin and
the release's 17 chains stitched in their order, closed over the removed
flops.  The ECO session then:

* takes the fillers out and fixes every start cell,
* updates the netlist inside an incremental global route, and places only
  the new cells, near their drivers and loads,
* moves a new flop's clock and scan enable pins onto leaves of their trees,
  hangs each new clock gate beside the start gate of its kind and builds its
  own tree, and splices each new flop into the nearest chain link,
* repairs design rules, setup and hold on the changed nets alone, with
  everything else held, in up to three rounds of repair, incremental route
  and extraction,
* fills the gaps again, which puts every filler of an untouched gap back as
  it was.

The flow's own final stage then merges the tile's GDS, and the release's
final script writes the DEF and the netlist.  The whole stage took under
five minutes on eight threads.

Stand-ins before the real netlist
---------------------------------

With release 1.0's own synthesized netlist the stage changed nothing and
gave a DEF and a netlist byte-identical to the release's.  Five changes of
the RTL made for the trial (new, removed and renamed registers, a changed
pass counter and a new clock gate) each passed ``equiv``, ``frozen``,
``slack`` and ``clocks``.

Result
------

The figures are those of the sign-off run of the ECO on the layout of commit
``cc22411`` (``build/signoff/pce_engine_eco``), against the release's.

===============================  =============  =============
figure                           release 1.0    release 1.1
===============================  =============  =============
setup slack at SS                +28.2 ps       +25.0 ps
hold slack at FF                 +6.0 ps        +4.2 ps
synthesized cells of the engine  27,458         28,469
placed cells of the engine       48,876         50,731
cells added, removed, resized    (start)        2,467, 612, 11
cells moved                      (start)        11
nets rerouted                    (start)        6,059
clock slew at TT                 30.3 ps        35.1 ps
port skew at the registers       7.5 ps         32.5 ps
power at TT on the workload      189.8 mW       190.3 mW
static IR drop                   1.860%         1.861%
wire length                      545,775 um     576,114 um
DRC markers                      none           none
===============================  =============  =============

The worst setup paths at SS are port paths, as in release 1.0: ``drn_ready``
into the drain FIFO's count (+25.0 ps, unchanged logic) and ``dma_valid``
into the new count of the activation holding buffer (+28.5 ps) and into
``dma_ready`` (+28.9 ps), whose rule now looks at the kind of the next beat.
The worst hold path at FF runs from ``dma_data[112]`` into a flop of the activation
holding buffer entry (``u_abuf_hold.g_entry[1].beat[112]``, +4.2 ps).  The
picture of release 1.1 in the README marks the added cells: they sit at the
left end of the upper spine, beside the loader and the DMA pins, and near
the buffer memories.

The 556 new flops are the two new entries of the activation holding buffer
(512 flops) and the segment counters.  They took 721 hold buffers, most on
the DMA input paths into the new entries, the same cause as the release's
DMA hold buffers.  The two new clock gates got 21 clock buffers, and their
flops are clocked 7.0 and 18.4 ps after those of the start gate of their
kind, inside the port skew bound of 44 ps.  The moved and resized start
cells are the 11 that the netlist update rewrote with a new function in
place; it also handed the cells of 10 removed registers to new registers.

All 17 chains still shift (``make scan-shift-eco``), but the new flops went
to the nearest links, so chain 1 now holds 2,407 flops and chain 0 2,347,
against about 2,150 before, and a full shift takes 2,707 cycles instead of
2,458.

Open
----

* The stage needs the router's netlist update.  OpenROAD has no command for
  it, so without that router the stage stops (tools guide, Functional ECO).
* The ``[frozen]`` exceptions are some 1,200 exact names, most of them
  anonymous gates and buffers, so the ECO stage writes them again with every
  run (``signoff/pce_engine_eco.frozen.toml``).  A pattern would exempt cells
  all over the engine.
* The new gates' trees are balanced within themselves, not against the rest
  of the tree.
