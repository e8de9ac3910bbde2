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

The stage runs on the engine's settings, those of the ECO (the tree
buffers and cluster size of new clock gates, the repair rounds and the
setup margin) and eight threads, in a work folder of its own,
``build/pce_engine_eco``:

=======================  ===================================================
file                     content
=======================  ===================================================
``eco_start.*``          copy of the release's ``6_final.odb`` and its
                         ``.sdc``
``eco_scan.tcl``         the start layout's scan chains and the master of
                         each of its flops
``eco_target.v``         the new netlist on scan flops, stitched in the
                         start's chain order
``5_route.*``            the ECO itself (``.odb`` and ``.sdc``), with its
                         report (``eco_report.txt``), the start cells that it
                         removed, resized or moved (``eco_changes.tsv``) and
                         a draft of sign-off's ``[frozen]`` table
                         (``eco_frozen.toml``)
``6_final.*``            the flow's final stage, as the release's engine
                         runs it
``final/``               ``pce_engine.def``, ``.v`` and ``.gds``, with the
                         report, the changes and the draft table
=======================  ===================================================

The router's netlist update compares the inputs of every register, block
and output port with the new netlist, keeps the cells that still serve and
removes the rest.  Given the plain synthesized netlist, it would have turned
every scan flop back into a plain flop and removed the scan enable tree, so
the stage first writes a target netlist with every flop on its scan twin and
the release's 17 chains stitched in their order, closed over the removed
flops.  The chains are traced from each ``scan_out`` port back to the tile
pin or ``scan_in`` port that enters them, through the scan-out buffer and
any repair or hold buffers of the links.  A register pairs between the
netlists by its name up to the ``$`` that synthesis appends, because a
register whose enable changes gets another suffix (``$_DFF_P_`` against
``$_DFFE_PP_``).  A kept flop keeps its master in the start layout (size and
flavour), so that no kept flop is resized; a new flop gets its twin and the
scan enable in the target, and its chain link only once it is placed.  The
ECO session then:

* takes the fillers out and fixes every start cell (``FIRM``), so that each
  legalization moves only new cells,
* updates the netlist inside an incremental global route, reads the start
  constraints again, whose cells the update may have made anew, and places
  only the new cells, near their drivers and loads,
* moves a new flop's clock pin onto the nearest leaf of its own gate's tree
  and its scan enable onto the nearest leaf of the enable tree.  A clock
  leaf is a net that reaches a start sink, or that drives sinks and no
  buffer, so that a new flop hung on a branch or on a gate's root net is not
  taken for one on a leaf; an enable leaf is a net that feeds start flops,
  not a branch or the port,
* hangs each new clock gate where its kin is clocked, the start gate whose
  name shares the longest start with its own (such as another entry of the
  same array), so that it sits at the same depth of the tree, and once its
  flops are placed builds its own tree of the engine's clock buffers, a root
  buffer and leaves of about 32 flops, as its kin has; the start's trees
  stay as they are,
* splices each new flop into the link of its clock's chains whose two ends
  lie nearest it, by the sum of both distances, between two flops and never
  ahead of the first or behind the last, so that no chain starts or ends
  anew.  The sum, not the detour, decides, because a serpentine chain has
  long links between its bands, inside whose box a flop lengthens the chain
  by nothing but would drive a long wire to the next flop.  A flop that
  synthesis only renamed keeps the link that the target netlist gave it,
* routes the changed nets globally and in detail and extracts them.
  Estimates from global routes read the start's setup some 45 ps worse than
  extraction does, so the repair works on extracted wires, routed once
  before it and again after each round,
* moves a new gate up its kin's branch where the new tree is slower than
  the kin's, to the net whose driver's arrival best makes up the
  difference, because the sinks of a new gate must arrive with those of its
  kin or the port registers among them leave the bound of sign-off's port
  skew.  The arrivals are compared within the session, so their common part
  (edge, source) drops,
* repairs design rules, setup and hold on the changed nets alone, with
  everything else held, in up to three rounds of repair, incremental route
  and extraction.  Every start cell and every net that the ECO did not touch
  is marked ``dont_touch`` for the repair, so that it sizes only new cells
  and buffers only the changed nets, except that start cells that drive a
  changed net may be resized (``ECO_RESIZE_START``, 1 by default), because
  the new logic loads them, and then moved where the new size needs room.
  Rounds follow while the ends on changed nets miss setup, or hold by more
  than the start does.  Setup repair aims 20 ps above 0 on the changed nets,
  because the session reads setup some 5 ps worse than sign-off, and hold
  repair at the flow's margin,
* checks the routed layout for DRC and fills the gaps again.  The filler
  placer fills a gap the same way each time, which puts every filler of an
  untouched gap back as it was,
* counts the changes.  A register only took another name where its base
  name stays or where the netlist update paired it with a new register of
  another name, which keeps its master and place,
* writes the draft ``[frozen]`` table: the start cells that the ECO removed,
  resized or moved, the new flops, which are new sinks of the clock tree,
  and the new clock gates with their buffers, which are new cells of it, by
  the names that sign-off prints, without the escapes of the database.
  Fillers are not judged by placement.

The netlist update and the extraction for the timer are the router's own
(tools guide, Functional ECO); the rest of the session keeps to OpenROAD's
commands.  The flow's own final stage then merges the tile's GDS, and the
release's final script writes the DEF and the netlist.  The whole stage took
under five minutes on eight threads.

Stand-ins before the real netlist
---------------------------------

``make engine-eco ECO_NETLIST=FILE ECO_WORK=FOLDER`` takes another netlist,
such as a stand-in, into another work folder; by default the netlist is
``build/synth/pce_engine_eco/pce_engine.v``, the synthesized patched RTL.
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

Rebuild after the clean-up
--------------------------

The ECO's settings then moved into a file of their own, its scripts lost
their long headers, its general procedures moved into a file of their own,
and the router's own extraction and Liberty-only link went into the tool
files.  The stage was rebuilt from commit ``d88c31c`` on a copy of the
release's build.  Only the ECO's own steps ran again (scan chains, target
netlist, the ECO and the final stage), in about a minute, and their
databases came out byte-equal to the release's, so no final file was due
again; with the final files and timing reports taken away, a second run
wrote them from the rebuilt database in 23 s.  The final DEF (md5
``ef946a82``) and netlist (``b075fcb0``) are byte-equal to the release's,
as are the changes, the draft ``[frozen]`` table and the six timing
reports; the GDS differs only in the dates of its library and structure
headers, and the ECO's report in its run times.  The hand-off's port checks
and the flat timing of release 1.1, which now link through the tool files,
gave the same reports as before.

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
