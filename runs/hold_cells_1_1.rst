Hold buffers of release 1.1
===========================

Release 1.1's final engine carries 3,063 hold buffers, against 2,263 in
release 1.0. The ECO added 805 and removed 5. This run classed every hold
buffer of both final engines, read the buffer tree of every DMA input bit,
and read the 20 worst hold ends of release 1.1's flat timing at FF. The
netlists are the release 1.0 and release 1.1 final netlists of the clean
build of commit ``96b179c``, and the power figures come from the sign-off
power runs of that build (TT, on the workload).

Classes
-------

``scripts/hold_cells.py`` reads the netlist, the Liberty of every cell and
the sign-off run's power table. A hold buffer is an instance whose name
starts with ``hold``. Any other instance of an ASAP7 delay cell (``HB*``) is
counted apart as an other delay cell. Each one is traced upstream and
downstream through every cell whose Liberty has the one input ``A``, the one
output ``Y`` and the function ``A`` (the ``BUF*`` and ``HB*`` cells, whatever
the router named them), to the pin that drives its chain and to every pin
that ends it. The first class that matches is taken:

=====================================  ==================================  ===========================
class                                  chain starts at                     chain ends at
=====================================  ==================================  ===========================
scan shift links (Q to SI)             a flop output or a tile output      SI pins only
memory input pins                      any pin                             memory input pins only
tile outputs into the accumulator      a ``pce_tile`` output pin           any pin
input ports (DMA into the loader)      an input port                       any pin
other register and logic paths         a flop or gate output               any pin
=====================================  ==================================  ===========================

With these rules the script gives exactly the counts, area and power of
release 1.0's final engine in the run record Engine hold buffers and worst
paths (section Where the hold buffers sit). Two rules are needed for that.
The record's DMA class holds 1,116 buffers on ``dma_data`` and 2 on
``scan_en`` into scan enable pins, so the class takes every input port. The
14 buffers whose chain feeds both a register file's ``wdata_in`` and a logic
gate are counted as other, not as memory inputs. The 18 buffers between a
tile's ``scan_out`` and the next SI are scan links.

=====================================  =======  =======  =======  =======  =======  =======  =====
class                                  1.0      1.0      1.0      1.1      1.1      1.1      1.1
                                       count    um2      mW       count    um2      mW       new
=====================================  =======  =======  =======  =======  =======  =======  =====
scan shift links (Q to SI)             609      45.8     0.033    1,162    84.5     0.045    558
memory input pins                      222      17.5     0.178    222      17.5     0.178    0
tile outputs into the accumulator      203      16.9     0.094    203      16.9     0.094    0
input ports (DMA into the loader)      1,118    84.4     0.215    1,365    101.5    0.249    247
other register and logic paths         111      10.0     0.050    111      10.0     0.050    0
total                                  2,263    174.5    0.570    3,063    230.4    0.616    805
=====================================  =======  =======  =======  =======  =======  =======  =====

A buffer is new when its instance name is not in release 1.0's netlist. The
ECO's change list (``eco_changes.tsv``) adds exactly 805 hold cells and
removes 5, and the 5 were scan links (1,162 less 558 new leaves 604 of
release 1.0's 609). The input port class splits by port as follows:

===============  ===========  ===========  ================
port             1.0          1.1          new in 1.1
===============  ===========  ===========  ================
``dma_data``     1,116        1,332        216
``dma_valid``    0            0            0
``dma_kind``     0            0            0
``scan_en``      2            33           31
===============  ===========  ===========  ================

Release 1.1's DMA class therefore holds 1,365 buffers, of which the ECO
added 247 (18%). On the DMA pins alone it is 1,332, of which 216 (16%) are
the ECO's. Release 1.1 also has 66 other delay cells (64 ``load_slew*`` and
2 ``eco*``, 3.8 um2, 0.001 mW), all added by the ECO, 65 of them on logic
paths and one on a scan link. Release 1.0 has none.

The ECO's repair used delay cells where release 1.0's used buffers. Of the
805 new hold buffers, 794 are ``HB1xp67`` to ``HB4xp67`` and 11 are
``BUFx2``. Together they take 56.2 um2 and 0.038 mW. The 558 new scan link
buffers sit on the links that the ECO made when it spliced its 556 new flops
into the nearest chain links: 345 from an old flop into a new one, 155 from a
new flop into an old one, 55 between new flops and 3 on old links. The 31
new ``scan_en`` buffers end at scan enable pins. Note that the run record
Functional ECO of the routed engine (section Result) gives 721 hold buffers
for the new flops and puts most of them on the DMA inputs, while this trace
finds 805, most of them on scan links.

DMA input bits
--------------

Each ``dma_data`` bit drives one input buffer (``input*``) and, below it,
the ``beat`` register of every entry of the loader's activation and index
holding buffers. Release 1.0 has eight such registers a bit and release 1.1
ten, because the ECO added entries 4 and 5 of ``u_abuf_hold``. ``dma_valid``
and ``dma_kind`` have no hold buffer in either release.

==============================================  ==========  ==========
figure (``dma_data``)                           1.0         1.1
==============================================  ==========  ==========
bits with hold buffers                          256 of 256  256 of 256
hold buffers                                    1,116       1,332
capture registers per bit                       8           10
hold buffers per bit, median                    5           5
shared by every load of their bit               1,033       925
of them between the pin and its input buffer    804         794
on a branch to some of the loads                48          204
on a branch to one load                         35          203
bits whose loads all pass the same count        230         115
sum over bits of the longest chain to a load    1,097       1,197
==============================================  ==========  ==========

======================  ====  ====  ====  ====  =====  ====  ====  ====  ====  ====
hold buffers on a bit   1     2     3     4     5      6     7     8     9     11
======================  ====  ====  ====  ====  =====  ====  ====  ====  ====  ====
bits in 1.0             2     31    31    24    157    7     0     0     4     0
bits in 1.1             0     12    19    33    94     61    22    10    3     2
======================  ====  ====  ====  ====  =====  ====  ====  ====  ====  ====

In release 1.0 the repair has already put one shared delay at each pin. Of
the 1,116 buffers, 804 sit in a chain between the pin and its input buffer
and feed all eight registers, and on 230 of the 256 bits every register
passes the same number of buffers. A typical bit reads::

    dma_data[113] -> hold14761 .. hold14765 -> input794 -> load_slew17006 -> 8 beat registers

The ECO kept that chain, because it repairs only the changed nets, and hung
the new entries below it, on most bits after the input buffer. Of its 216
buffers on ``dma_data``, 189 feed entries 4 and 5 alone (86 entry 5, 71
entry 4, 32 both) and 8 sit on the shared part. The new entries are clocked
by the ECO's two new gates, whose flops the ECO's record gives as clocked
7.0 and 18.4 ps after those of the start gate of their kind, so they need
more delay than the shared chain gives. Counted in
buffers, one chain a bit with each load tapped at its own depth would take
1,197 instead of 1,332, at most 135 fewer. That count treats a ``BUFx2`` and
an ``HB4xp67`` alike, and a shared delay sized for the latest entry would add
its delay to the other eight loads. Clocking the new entries' gates with
those of entries 0 to 3 would let the existing shared chain serve them, and
was not tried.

Worst flat hold ends
--------------------

The flat timing of release 1.1 in ``build/flat_timing/eco`` reports three
paths of each search, so it was run again at FF with 20 (``--paths 20``),
into its own folder and on the same inputs. It passed, with the same worst
slacks as the recorded run. The 20 worst hold ends of the whole engine in
func mode are these (loader registers are named below ``u_feed.u_loader``,
and the register suffixes are left out):

====  =====================================================  =================================  ========  ==================  =========  ==========  =======================================================
rank  endpoint                                               startpoint                         slack ps  class               launch ps  capture ps  cause
====  =====================================================  =================================  ========  ==================  =========  ==========  =======================================================
1     u_abuf_hold.g_entry[1].beat[112]/D                     dma_data[112]                      1.37      DMA port            234.7      282.7       captured 48.0 ps after the port reference, entry 1 gate
2     u_abuf_hold.g_entry[1].beat[35]/D                      dma_data[35]                       2.23      DMA port            234.7      281.8       captured 47.1 ps after the port reference, entry 1 gate
3     u_abuf_hold.g_entry[1].beat[163]/D                     dma_data[163]                      3.30      DMA port            234.7      281.9       captured 47.2 ps after the port reference, entry 1 gate
4     u_abuf_hold.g_entry[1].beat[227]/D                     dma_data[227]                      4.20      DMA port            234.7      281.7       captured 47.0 ps after the port reference, entry 1 gate
5     u_abuf_hold.g_entry[1].beat[3]/D                       dma_data[3]                        4.49      DMA port            234.7      280.4       captured 45.7 ps after the port reference, entry 1 gate
6     u_abuf_hold.g_entry[1].beat[88]/D                      dma_data[88]                       4.73      DMA port            234.7      280.7       captured 46.0 ps after the port reference, entry 1 gate
7     u_abuf_hold.g_entry[1].beat[67]/D                      dma_data[67]                       4.92      DMA port            234.7      280.3       captured 45.5 ps after the port reference, entry 1 gate
8     u_abuf_hold.g_entry[2].beat[102]/D                     dma_data[102]                      5.56      DMA port            234.7      278.7       captured 44.0 ps after the port reference, entry 2 gate
9     u_abuf_hold.g_entry[1].beat[15]/D                      dma_data[15]                       5.65      DMA port            234.7      279.9       captured 45.2 ps after the port reference, entry 1 gate
10    u_abuf_hold.g_entry[1].beat[116]/D                     dma_data[116]                      5.73      DMA port            234.7      280.4       captured 45.7 ps after the port reference, entry 1 gate
11    u_abuf_hold.g_entry[2].beat[35]/D                      dma_data[35]                       5.95      DMA port            234.7      278.3       captured 43.6 ps after the port reference, entry 2 gate
12    u_abuf_hold.g_entry[1].beat[99]/D                      dma_data[99]                       6.03      DMA port            234.7      281.7       captured 47.0 ps after the port reference, entry 1 gate
13    u_accum.u_slice1.g_macros.u_acc4.u_macro/wdata_in[37]  u_accum.u_slice1.sum_data[101]/QN  6.20      memory input        236.6      242.7       50 ps write hold, write clock 6.2 ps after launch
14    u_abuf_hold.g_entry[1].beat[230]/D                     dma_data[230]                      6.25      DMA port            234.7      280.6       captured 45.9 ps after the port reference, entry 1 gate
15    u_abuf_hold.g_entry[1].beat[5]/D                       dma_data[5]                        6.44      DMA port            234.7      279.8       captured 45.1 ps after the port reference, entry 1 gate
16    u_abuf_hold.g_entry[2].beat[180]/D                     dma_data[180]                      6.53      DMA port            234.7      277.6       captured 42.9 ps after the port reference, entry 2 gate
17    u_abuf_hold.g_entry[2].beat[131]/D                     dma_data[131]                      6.59      DMA port            234.7      278.4       captured 43.7 ps after the port reference, entry 2 gate
18    u_abuf_hold.g_entry[3].beat[35]/D                      dma_data[35]                       6.60      DMA port            234.7      278.0       captured 43.3 ps after the port reference, entry 3 gate
19    u_drain.beat_select[2]/D                               drn_ready                          6.66      other (drain port)  234.7      268.9       captured 34.2 ps after the port reference
20    u_abuf_hold.g_entry[1].beat[195]/D                     dma_data[195]                      6.80      DMA port            234.7      280.2       captured 45.5 ps after the port reference, entry 1 gate
====  =====================================================  =================================  ========  ==================  =========  ==========  =======================================================

In func mode 18 of the 20 are DMA ports into the loader, one is a memory
input and one is the drain's ``drn_ready``. No scan link and no tile output
is among them. In shift mode the list is the same, except that rank 19 is
``dma_data[112]`` into ``u_ibuf_hold.g_entry[1].beat[112]`` (+6.80 ps,
captured at 277.6 ps) in place of ``drn_ready``, so shift mode has 19 DMA
ports and one memory input.

The launch time of a port path is the early clock arrival of the register
that the SDC takes as the ports' reference, and the minimum input delay of
0 counts from it. The DMA ends sit in the old entries 1 to 3 of the
activation holding buffer, whose gates' trees clock them up to 27 ps after
the top's mean arrival of 255.7 ps. The worst end needs its data 62.2 ps
after the reference's early edge (48.0 ps of clock, 8 ps of hold
uncertainty and 6.2 ps of library hold). The port, the five shared buffers
and the input buffer give 63.5 ps, which leaves 1.37 ps::

                 234.71  234.71   clock network delay (propagated)
   1.43    7.05    1.03  235.74 v dma_data[112] (in)
   0.50    4.33    9.50  284.21 v hold15215/Y (BUFx2_ASAP7_75t_L)
   4.07   13.06   13.26  297.47 v input793/Y (BUFx2_ASAP7_75t_L)
                 282.69  282.69   clock network delay (propagated)
                   8.00  290.69   clock uncertainty
                   6.18  296.86   library hold time
                           1.37   slack (MET)

The engine's own sign-off gives the same path +4.2 ps. The capture arrival
is the same (282.6 ps), and the difference is the reference, whose early
arrival is 237.4 ps in sign-off (``u_drain.g_entry[11].word_q[621]``)
against 234.7 ps flat. The flat run takes the mean over the tile registers
too, which are clocked 4.9 ps before the top's, and that moves the mean by
about 2.9 ps and with it the reference. The memory input end is the
register files' write data from slice 1, the same kind of end that led
release 1.0's hold at FF. Its write clock arrives only 6.2 ps after the
launch register's, against 50 ps of hold.

Commands
--------

The class tables and the DMA figures were made in the checkout with
these commands (``B`` is the build folder of the clean run of ``96b179c``,
``C`` its checkout and ``OUT`` a folder outside both)::

    K=$FLOW_HOME/platforms/asap7/lib/NLDM
    LIBS="$(ls $K/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_TT_nldm_2*.lib*) \
      $K/fakeram_256x64.lib $K/fakeregfile_128x64.lib $B/pce_tile/views_routed/pce_tile_TT.lib"
    python3 scripts/hold_cells.py --netlist $B/pce_engine/final/pce_engine.v --liberty $LIBS \
      --power $B/signoff/pce_engine/power/instances.tsv --out $OUT/hold_cells_1_0.json
    python3 scripts/hold_cells.py --netlist $B/pce_engine_eco/final/pce_engine.v --liberty $LIBS \
      --power $B/signoff/pce_engine_eco/power/instances.tsv \
      --baseline $B/pce_engine/final/pce_engine.v --out $OUT/hold_cells_1_1.json

The libraries are the LVT and SLVT views that the engine's configuration
uses, at TT because the power is at TT (the areas are the same at every
corner), with the memories' views and the tile's TT view for the pins of
``pce_tile``. Each run takes under 10 s.

The flat timing ran on the ECO's and the tile's sign-off outputs of the same
build, with ``FLAT_TIMING_EXE`` set as the project's checks include sets it
and the SDC of the build's checkout::

    python3 scripts/flat_timing.py --engine $B/signoff/pce_engine_eco --tile $B/signoff/pce_tile \
      --sdc $C/flow/sdc/pce_engine.sdc \
      --out $OUT/flat_timing_eco --corners FF --paths 20 --threads 4

The table of ends is the first block of hold paths in
``FF_func/paths.rpt`` and ``FF_shift/paths.rpt``, which holds 20 paths of
each clock group, sorted by slack. The class and cause of each end were read
from its path.

Failures and open points
------------------------

The script stops with exit 1 on input it cannot read. It was run once on
each of three bad inputs:

=================  ================================================================
bad input          what was run and the message
=================  ================================================================
cut line           release 1.0's netlist with line 126187 cut to ``.Y(net147``:
                   ``truncated.v:126188: expected ), found 'BUFx2_ASAP7_75t_L'
                   (in the statement from line 126186)``
missing cells      release 1.0's netlist with the Liberty set less its SLVT files:
                   ``56 cells of the netlist have no Liberty area:
                   AND2x2_ASAP7_75t_SL (12), ...``
missing power row  release 1.0's power table without the row of ``hold14763``:
                   ``hold14763 has no row in instances_without_hold14763.tsv``
=================  ================================================================

* The reference register of the flat session was not printed. The 2.7 ps
  between flat and sign-off hold of the DMA ports is read from the two
  reports and the two means, not from the reference pin itself.
* The clock arrivals of the new entries 4 and 5 were not read in this run.
  The reason given for their own branches rests on the ECO's record.
* The saving from a single tapped chain a bit is a buffer count, not a
  delay, and no layout was run with it.

``make hold-cells`` now runs the same measurement on releases 1.0, 1.1 and
1.2 of one build.
