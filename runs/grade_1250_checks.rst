Checks of the 1.25 GHz grade
============================

Commit ``6ca50fd``, on the grade's patched sources (``make
grade-sources``), in the working build.

Why
---

The sign-off's mutant runs of release 1.3's clean build left five
survivors at the grade's levels: engine 13 (``pce_sram_1r1w``, the
register file's read enable stuck at 1), 30 (the tile root gate without its
``rst`` and ``idx_valid`` terms) and 98 (the issue gate without ``rst``),
and tile 10 (``v3_ref`` cleared instead of held in a stall) and 91 (the gate
of bank 1, entry 14 without ``rst``).  They are the survivors of releases
1.0 to 1.2 under the grade's numbering, and the Engine testbench guide
(section Survivors) argues each unobservable at the engine's and the
tile's ports.  Each breaks a rule that the specification states inside the
design, so the grade's own bench checks those rules where they act.

The checks
----------

``tests/grade_1250`` (its README gives the details) binds three checks
into the RTL:

* every functional clock gate is open while the core reset acts
  (specification, Clocks, resets and modes), judged at each falling edge
  of the gate's clock once the reset pin has been low for 6 edges (engine)
  or 3 (tile);
* a stall holds the tiles' stage valid flags (specification, Stall);
* ``test_mode`` holds every macro disabled (specification, Clocks, resets
  and modes).

``pce_grade_tb`` drives the engine through the two states that the locked
benches never reach: a core reset with random traffic on the pins
(``reset_gates``) and 400 cycles of test mode with random pins, scan enable
and reset pulses (``test_mode``).  Each run fails unless the checks judged
at least 1,000 items.

Runs on the grade's RTL
-----------------------

``make grade-checks``: all four runs pass.

=====================================  ==========  =========================
run                                    verdict     checks judged
=====================================  ==========  =========================
``pce_grade_tb`` ``reset_gates``       BENCH PASS  35,787
``pce_grade_tb`` ``test_mode``         BENCH PASS  61,666
``pce_engine_tb`` ``stall_points``     BENCH PASS  not counted
``pce_tile_tb`` ``random``             BENCH PASS  not counted
=====================================  ==========  =========================

The twelve runs of the locked engine bench and the nine directed runs of
release 1.1 were also run once by hand with both check files bound, in the
simulator: all 21 pass, so the checks raise nothing on the design as it is.

The first version of the tile's reset window closed one edge late, because
a tile's ``rst_n`` is driven by a register of the engine and rises just
after an edge; it reported the holding buffers' gates closed at the end of
the reset.  The window now closes as soon as the pin rises.

Probes
------

``make grade-checks-probe`` applies each mutant, written by hand as a patch
in ``tests/grade_1250/probes``, to a copy of the grade's RTL.  Every probe
is caught.

======  ==================================  =================================================
mutant  run that fails                      first failure
======  ==================================  =================================================
13      ``pce_grade_tb`` ``test_mode``      macro ``u_accum.u_slice0.g_macros.u_acc0``
                                            enabled in test mode (read 1, write 0)
30      ``pce_grade_tb`` ``reset_gates``    clock gate ``u_tile0.u_root_gate`` closed during
                                            the core reset
98      ``pce_grade_tb`` ``reset_gates``    clock gate ``u_feed.u_issue.u_issue_gate`` closed
                                            during the core reset
10      ``pce_engine_tb`` ``stall_points``  stage flags of ``u_tile0`` changed in a stall
                                            (0100 to 0000)
10      ``pce_tile_tb`` ``random``          stage flags of the tile changed in a stall
91      ``pce_grade_tb`` ``reset_gates``    clock gate ``u_tile0.g_bank[1].g_entry[14]
                                            .u_entry_gate`` closed during the core reset
91      ``pce_tile_tb`` ``random``          the same gate of the tile alone
======  ==================================  =================================================

In the sign-off's own runs
--------------------------

The checks were tried as extra benches of the grade's configurations in
scratch runs of ``bench``, ``coverage`` and ``mutants`` (the engine's nine
directed runs and ``pce_grade_tb``, and the tile bench, with the check
files added).  ``bench`` (16 and 15 items) and ``coverage`` passed at both
levels.  ``mutants`` failed at the engine: with no mutant on,
``pce_grade_tb`` judged 0 checks and stopped, because the mutant runs
simulate a flattened model of the RTL as Yosys reads it, in which the
modules that the checks bind to are not instantiated.  At the tile the
binds found no names either, and 10 and 91 survived again.  A check that
judges nothing would be a silent skip, so the configurations were left as
they were: the five mutants remain survivors in the sign-off's figures, and
``make grade-checks-probe`` is the evidence that they are caught.

Bench logs against release 1.1
------------------------------

``make grade-bench-compare`` runs the locked bench's twelve runs and
release 1.1's nine directed runs on the grade's final sources and on
release 1.1's, at 0.8 ns: all 21 pass on both, and every pair of logs is
equal line for line (11 to 408 lines).  This repeats, on the final patch
0001, the comparison that the record Timing patches of the 1.25 GHz grade
made on its previous version.  On a copy of the grade's RTL whose
``pce_sync`` had three flops, the target reported ``logs differ`` for
``workload`` and ``apb_reset`` and failed.
