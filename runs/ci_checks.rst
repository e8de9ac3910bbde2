Own checks seen failing on bad inputs
=====================================

Every check that the project writes was run once on an input made wrong on
purpose, to see that it fails.  The bad inputs were scratch copies under
``build/`` unless the table names a committed file.

============================  ==================================  =====================================
check                         bad input                           result
============================  ==================================  =====================================
placed-tile checks            the tile's constraints with         gp checks: FAIL, constraints that
(``gp_checks.tcl``)           ``set_input_delay`` on a port       match nothing: [WARNING STA-0366]
                              that does not exist                 port 'no_such_port' not found,
                                                                  exit 2
placed-tile checks            global placement read without       ``PSM-0069`` on VDD and VSS: the
                              legalization (the first version     check then legalizes in its own
                              of the script)                      session
floorplan and scan check      ``tests/cases/tile_pin_off_edge``   FAIL signal pins: 4 of 5 ...
(``check_floorplan.py``)      (one pin off the bottom edge)       scan_out[1], exit 1
floorplan and scan check      a DEF with one scan-in pin cut;     each fails its check, exit 1
                              M7 as top routing layer
equivalence job               the tile's netlist with one gate    the checker exits 1, the job fails
                              changed
C model check                 one drain byte, one activation      ``MISMATCH drain value ...``, 64
                              byte, one padding byte changed      mismatches, ``MISMATCH padding``;
                                                                  exit 1 each
engine testbench              one flipped drain bit; a dropped    fails 10, 5 and 4 of 11 runs with
                              ``drn_last``; ``irq`` stuck at 0    the first mismatch named
tile testbench                seven wrong copies of the tile      every copy fails the directed run,
                              (root enable without                five fail the random runs too
                              ``idx_valid``, entry gate ignoring
                              its entry, reset register stuck,
                              and others)
router M1 beside a V0         the final GDS of both levels        ``m1 access: FAIL``, 201 (tile) and
(``check_m1_access.py``)      routed from M1 (commit              1,928 (engine) sides beside a V0,
                              ``c4e0c1e``)                        exit 1
floorplan routing layers      the tile's settings with            ``FAIL routing layers: M2..M6``,
                              ``MAX_ROUTING_LAYER = M6``          exit 1
LEF drop-in                   the grade's engine LEF with         ``pin shapes: 1 difference``,
``check_lef_dropin.py``       ``dma_data[0]`` moved up 0.432 um;  ``FAIL, 1 difference``, exit 1;
                              one pin renamed, a changed SIZE,    each fails naming the difference,
                              one M9 and one M8 strap moved, a    exit 1; the cut file exits 2
                              LEF cut inside a PORT
grade's module proofs         the drain with one wrong enable     ``NOT-EQUIVALENT (exit 1)``; the
(``make grade-equivalence``)  term, or one copy of ``reading``    script fails
                              fed from ``direct``
grade's bound checks          the five mutant copies of           each named run fails on its first
(``make grade-checks``)       ``tests/grade_1250/probes``         ``$error`` (gate closed in the
                              (``make grade-checks-probe``)       reset, macro enabled in test mode,
                                                                  stage flags changed in a stall)
grade's bench logs            a copy of the grade's RTL with a    ``logs differ`` for ``workload``
against release 1.1           three-flop ``pce_sync``             and ``apb_reset``, exit 2
release 1.4's bench logs      a copy of release 1.4's RTL with a  every run passes, 21 of 21 logs
against release 1.1           three-flop ``pce_sync``             differ, exit 2
release 1.4's gate checks     the two probes of                   17 and 21 of 21 runs fail with the
(``gate-check-probe-1-4``)    ``tests/release_1_4/probes``; a     wrapper's message; the target fails
                              probe paired with the other port's  on both bad pairings, exit 2
                              message, and a patch of a comment
                              alone
release 1.4's register file   ``mutant_12`` of                    ``write_in_test_mode`` fails at its
bench                         ``tests/release_1_4/probes``; a     first window; the first version
                              first version of the bench's        failed on the RTL itself
                              windows, from 16 cycles on
release 1.4's sweep and       the read-gate probe; ``pce_drain``  ``BENCH FAIL`` with 20 errors;
reset check                   without the reset of ``reading``    ``drn_valid is unknown``, exit 2
                                                                  each
macro clock window            release 1.0 against release 1.2,    ``FAIL``, 48 and 44 violations,
(``macro_clocks.py``)         and release 1.2 against itself      exit 1 each
                              with a slew bound of 20 ps
idle power in total           release 1.2's database with         ``FAIL``, idle power of standard
(``idle_power.py``)           ``--max-total-mw 8``                cells and memories 81.655 mW,
                                                                  exit 1
gates' power                  release 1.2's change list, which    ``FAIL``, 0 register file clock
(``gate_power.py``)           holds no gate                       gates, exit 1
clock gate models             the buffer macro's model given as   ``FAIL``, the ports ``ce_in``,
(``icg_models.py``)           the gate's                          ``clk``, ``we_in``, exit 1
macro clock branches          release 1.4's database against      ``FAIL``, 21 violations: pin slew
(``macro_clocks.py``,         release 1.2, by the target's probe  63.0 ps, gate clock pin slew
``--changed-nets``)           (``-probe-1-5``)                    107.0 ps at SS; exit 1
register file ends            release 1.2's ends against release  ``FAIL``, write hold and read setup
(``macro_ends_check.py``)     1.4's, by the target's probe        worse, no gating lines; exit 1
macro clock branches of a     release 1.4's database against      ``FAIL``, 45 violations: 21 slews
rebuilt release               release 1.2, by the target's probe  (63.0 ps at a pin, 107.0 ps at a
(``macro_clocks.py``,         (``-probe-1-6``); a first version   gate), 7 gates or buffers up to 36 um
``--rebuilt``)                read only the LVT cell LEF          from their pins, 15 gates above port
                                                                  registers, 2 pins behind a buffer;
                                                                  exit 1; the first version failed on
                                                                  an unknown SLVT gate size instead,
                                                                  and was mended
release 1.6's branch buffers  the flow's hook, first written      six gates above port registers in
(``engine_cts_budgets_``      with the database's names, whose    the macro clock check, five in the
``gates.tcl``)                brackets are escaped                hook; the names are now unescaped
register file ends of         release 1.3's ends against release  ``FAIL``, write hold and read setup
release 1.6                   1.6's, by the target's probe        worse, no gating lines; exit 1
gate bench                    three probes of                     each caught by the wrapper's
(``pce_gate_tb.sv``)          ``tests/release_1_6/probes``        message in every run named for it
============================  ==================================  =====================================

The first placed-tile failure was a fault of the check, not of the layout:
after global placement the cells are not yet in rows, so no cell reaches
the rails.  The check now legalizes a copy of the placement in its own
session before it traces the grid.
