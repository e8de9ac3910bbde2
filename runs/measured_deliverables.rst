Measured deliverables on the final netlists
===========================================

The sustained throughput and the idle power ratio are measured on the final
netlists of both levels.  The figures of release 1.0 come from the clean
checkout's ``make signoff`` of commit ``3738125`` (run record Sign-off from a
clean checkout), followed by ``make netlist-throughput`` and ``make
integration-figures`` on the same build:

===========================  ===============  ==========================
figure                       final netlists   RTL bench of the sign-off
===========================  ===============  ==========================
MACs a cycle, ``workload``   128.000          128.0
MACs a cycle, ``g64``        128.000          128.0
MACs a cycle, ``unequal``    124.235          124.235
idle ratio at TT             8.39%            not measured there
===========================  ===============  ==========================

The idle ratio is 5.388 mW of standard-cell power idle against 64.252 mW on
the workload, with the clock network 2.183 mW of the idle figure (40.5%).
The netlists ran with zero delay, because the simulator reads no SDF.

The sections below describe the first measurement, made on copies of the
layouts and sign-off runs of commit ``c4e0c1e`` (signals routed from M1),
with the checkout at commit ``044cf74``, and the checks seen failing.

==================  ==============================================  ============
file                copy of the ``c4e0c1e`` layout                  sha256
==================  ==============================================  ============
engine DEF          ``engine_final/pce_engine.def``                 a6870dbf308d
engine netlist      ``engine_final/pce_engine.v``                   880e00775096
tile DEF            ``tile_final/pce_tile.def``                     6113ba2dd1fa
tile netlist        ``tile_final/pce_tile.v``                       1efa1929efd8
==================  ==============================================  ============

Both DEFs and the tile's LEF are the files that the copied sign-off runs
judged: the generator compares them with the hashes in
each ``report.json`` and stops on a difference.  The engine's sign-off
verdict at that commit was FAIL (the open DRC marker and the record row),
the tile's PASS.

Throughput
----------

``scripts/netlist_throughput.py`` runs the engine testbench on the final
netlist of the engine with the tile's final netlist in every tile instance,
the macro models of ``tb/macros`` and cell models without delays.  The
netlists run with zero delay, because the simulator reads no SDF.  They
start in two states from a random state (seed 1), as in the idle power
check.  The run was::

    make netlist-throughput ENGINE_FINAL=COPY/engine_final \
      TILE_FINAL=COPY/tile_final NETLIST_THROUGHPUT_WORK=build/integ_work/throughput

The script found the test ``unequal`` in the bench, which was being added
while this ran (``tb/pce_engine_tb.sv`` uncommitted, sha256
``216fcc765e21``), and ran it after ``workload`` and ``g64``.  It ended::

    netlist throughput: [unequal] BENCH PASS in 20 s
    FIGURE macs_per_cycle 128.000
    FIGURE macs_per_cycle_g64 128.000
    FIGURE macs_per_cycle_unequal 124.235
    netlist throughput: PASS, 3 tests on COPY/engine_final/pce_engine.v with COPY/tile_final/pce_tile.v

===========================  ===============  ===============  =========================
test                         layer            MACs a cycle,    MACs a cycle, RTL bench
                                              final netlist    of the sign-off
===========================  ===============  ===============  =========================
``workload``                 B=8 N=64 G=16    128.000          128.0
``g64``                      B=2 N=16 G=64    128.000          128.0
                             C=16
``unequal``                  B=6 N=15 G=33    124.235          not run
                             C=17
===========================  ===============  ===============  =========================

The unequal figure is the specification's cost exactly.  With chunks of 17
and 16 groups and ``S = 15``, a block loses ``15 * (17 - 16) = 15`` cycles
against its 495 operations, and 128 * 495 / 510 is 124.235.  The bench
checked the cycle count of every layer of the test::

    unequal_n15 (B=6 N=15 G=33 C=17): 2040 cycles for blocks 1 to 4, 2040 expected with 15 lost a block (S 15, chunks of 17 and 16)
    unequal_n64 (B=4 N=64 G=33 C=17): 4254 cycles for blocks 1 to 2, 4254 expected with 15 lost a block (S 15, chunks of 17 and 16)
    unequal_n64 (B=4 N=64 G=47 C=24): 6036 cycles for blocks 1 to 2, 6036 expected with 10 lost a block (S 10, chunks of 24 and 23)

The three tests took 13, 6 and 20 s on two threads.  A second run with the
bench as it stood later (sha256 ``e49cf1ab5be1``, whose two layers of
``N = 64`` have three blocks) gave the same three figures
(``build/integ_work/throughput2``).

Idle power
----------

``scripts/idle_power.py`` ran unchanged on the same netlists with the TT
parasitics of the copied sign-off runs, two threads instead of four, into
``build/integ_work/idle_power``::

    [workload] standard cells 65.695 mW (sequential 23.442, combinational 33.761, clock 8.492; top 27.989, tiles 37.706), macros 86.021 mW left out
    [idle] standard cells 5.347 mW (sequential 1.094, combinational 2.291, clock 1.962; top 4.844, tiles 0.503), macros 76.358 mW left out
    FIGURE idle_ratio_pct 8.14
    PASS: idle power is 8.14% of the workload's (at most 15.0%)

=================================  ==============  ==============  ==============
figure                             first sign-off  rebuilt layout  c4e0c1e
                                   layout                          (this run)
=================================  ==============  ==============  ==============
workload, standard cells           66.41 mW        66.17 mW        65.70 mW
idle, standard cells               5.33 mW         5.61 mW         5.35 mW
idle, clock network                2.06 mW         2.20 mW         1.96 mW
idle against workload (limit 15%)  8.03%           8.47%           8.14%
=================================  ==============  ==============  ==============

The first two columns are from ``runs/idle_power.rst``.

Integration figures
-------------------

``doc/integration_figures.rst`` was written by ``make integration-figures``
with the make variables pointed at the copy and at this run's idle power
folder, and its header gives the full command.  The engine's LEF was not
in the copy, so it was written from ``engine_results/6_final.odb`` in
one session of the router (``read_db``, then ``write_abstract_lef
-bloat_occupied_layers``, as ``flow/scripts/engine_lef.tcl`` does) into
``build/integ_work/handoff/pce_engine``.  It is identical to the LEF that
the hand-off run of the same layout wrote into ``build/handoffdev/out``.
The scan chains traced by the generator match ``runs/scan_shift.rst`` in
every length, tile segment and polarity, and its mean clock arrivals match
the sign-off figures to 0.01 ps.

``make model`` passed (24 layers and the 9 committed cases), and ``pce_case``
with the workload's dimensions and seed wrote the committed workload case
again, byte for byte.

Seen failing
------------

Each of these exited 1 from the script (2 from make).  The throughput runs
took their tests from ``NETLIST_THROUGHPUT_TESTS``, and the broken tile
netlist lay in ``build/integ_work/broken_tile``.  The generator ran with
its defaults while ``build/`` was being rebuilt, with the idle power folder
of an older layout (``build/idle_power/run``), and with an engine LEF that
does not exist.

==========================================  ==================================================================
input                                       result
==========================================  ==================================================================
tests ``workload nosuch``                   ``[nosuch] the bench did not end with BENCH PASS (exit 0)``,
                                            after ``ERROR: unknown test nosuch``
XNOR2x2 for XOR2x2 ``_08821_`` in the tile  ``[workload] the bench did not end with BENCH PASS``, after
                                            20 drain mismatches in the first block
test ``idle``                               ``[idle] the bench printed no FIGURE macs_per_cycle*``
defaults during the rebuild                 ``build/pce_engine/final/pce_engine.def is not the file that the``
                                            ``sign-off run build/signoff/pce_engine judged (sha256 differs)``
idle power run of an older layout           ``the idle power run build/idle_power/run did not simulate``
                                            ``.../engine_final/pce_engine.v``
engine LEF missing                          ``.../pce_engine.lef is missing``
==========================================  ==================================================================

The simulator exits 0 on a failing bench, because the bench reports its
errors as text.  The throughput script therefore judges the last line of
the log and not the exit code alone.  No output file is written by a
failing generator run.

Not checked
-----------

The throughput was not measured with delays (no SDF) or from a seed other
than 1.  The figures describe the frozen layout, not the layout being
rebuilt, whose memory clocks are now scheduled ahead of the registers, so
the clock, power and IR tables will change when they are regenerated.  The
arrival at the tile clock pins inside the engine is not tabulated; the
tile's rows start at the tile's own pin.  ``netlist-throughput`` and
``integration-figures`` are not in ``OWN_CHECKS``, and the README's table
and ``runs/runs.csv`` still name the RTL bench for the throughput figures.
