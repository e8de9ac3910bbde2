Stand-alone hand-off constraints and view checks
================================================

The hand-off of ``pce_tile`` and ``pce_engine`` used to carry the sign-off
SDC, ``flow/sdc/pce_LEVEL.sdc``.  That file sources the sign-off helper
``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which an integrator does
not have.  The hand-off now carries an SDC for each mode and corner instead,
``LEVEL_MODE_CORNER.sdc`` (func and shift at SS, TT and FF), whose port
delays are plain numbers.  The sign-off SDC is unchanged and still drives
layout and sign-off.  This run checked the new files against the sign-off
SDC, checked the engine's Liberty against the flat engine, and showed the
hand-off check failing on bad input.  It ran on copies of the layouts and
sign-off runs of commit ``c4e0c1e`` in ``build/handoffdev``.

Generated constraints
---------------------

``flow/scripts/handoff_sdc.tcl`` runs in the router's timer, one session for
each level and corner.  It reads the final DEF and the SPEF of the
hand-off, reads the sign-off SDC in func mode behind the built tree, and
takes the mean clock arrival at the rising-edge registers (macros left out)
as the midpoint of each register's early and late arrival.  Both modes
share the tree, and a shift session gave the same arrival.  The session
then evaluates the sign-off SDC in a child interpreter that records each
SDC command instead of applying it, so modes, loops and budgets come out
exactly as in sign-off.  A port delay that counted from ``at_mean_arrival``
is moved by the measured arrival.  An input delay adds it.  An output delay
subtracts it, because the outside capture edge comes that much later at
the registers.  The comments of the sign-off SDC are carried over with
their commands, and the file ends with ``set_propagated_clock``.  Its title
line names the generator, and its header gives each clock's mean, early
and late arrival.

The measured means agree with the sign-off runs' own figures
(``clock_arrival_*`` in ``report.json``) and with the helper in the same
session to 0.05 ps:

==========  ======  ============  ==================
level       clock   corner        mean arrival, ps
                                  (sign-off figure)
==========  ======  ============  ==================
pce_tile    clk     SS / TT / FF  235.68 / 173.25 / 137.63
                                  (235.66 / 173.26 / 137.64)
pce_engine  clk     SS / TT / FF  387.53 / 295.93 / 244.14
                                  (387.53 / 295.88 / 244.10)
pce_engine  pclk    SS / TT / FF  76.48 / 57.24 / 46.22
                                  (76.50 / 57.27 / 46.24)
==========  ======  ============  ==================

``make handoff``, after ``make signoff``, writes the twelve files into
``build/handoff/LEVEL/``, times them as below and runs the folder check.  It
starts no layout stage and no sign-off run.  For this run the make
variables pointed at the copies::

    make handoff HANDOFF=build/handoffdev/out HANDOFF_WORK=build/handoffdev/work \
      SIGNOFF_RUNS=build/handoffdev/signoff TILE_FINAL=build/handoffdev/tile_final \
      ENGINE_FINAL=build/handoffdev/engine_final ENGINE_RESULTS=build/handoffdev/engine_results \
      TILE_VIEWS_5_route=build/handoffdev/tile_views_routed STAMPS=build/handoffdev/stamps LAYOUT_THREADS=2

The whole target took 44 s, and 39 s more where the engine views had to be written.

SDC against SDC
---------------

``make handoff-sdc-check`` times the final layout of each level at SS and FF
in both modes, once with the sign-off SDC and once with the generated one,
one corner a session (``flow/scripts/handoff_ports.tcl``).  It lists the
worst setup and hold slack of every port bus and fails on a difference over
35 ps or a bus that one session does not time.  The same sessions were run
once more in OpenROAD, the timer of the sign-off runs, with
``LAYOUT_EXE=openroad`` and ``HANDOFF_MODES=func`` (the generated files
held with ``-o``).  Largest difference, generated minus sign-off slack, in
ps:

==========  ======  ===============  ===============  ===============  ===============
level       corner  inputs, router   outputs, router  inputs,          outputs,
                    timer            timer            OpenROAD         OpenROAD
==========  ======  ===============  ===============  ===============  ===============
pce_tile    SS      +20.05           +4.08            +20.05           -20.05
pce_tile    FF      +11.11           +2.61            +10.84           -10.83
pce_engine  SS      +29.79           +19.11           +27.86           -27.86
pce_engine  FF      +17.52           +10.82           +17.19           -17.19
==========  ======  ===============  ===============  ===============  ===============

The shift mode gave the same differences.  OpenROAD reproduced the sign-off
run's worst port path exactly (``drn_ready`` to ``u_drain.count[3]``,
16.64 ps at SS).  Every port slack stays positive with both files in both
timers (the least is 15.2 ps, ``pwdata`` hold at FF, with the generated
file).

The differences are not rounding.  The sign-off SDC counts a budget from
the derated arrival of one register, the one nearest the mean
(``u_core_ctrl.cfg_in_groups[2]`` in the engine), and a plain number cannot
be derated.  For an input both timers take that register's late arrival
for ``-max`` and its early one for ``-min``, so the generated file is looser
by half the early-to-late spread (20 ps for the tile and 30 ps for the
engine's ``clk`` at SS).  For an output the timers differ.  The router's
timer captures at the early arrival and credits the clock path that the
register shares with the launch, while OpenROAD captures at the late
arrival without credit.  The capture side of the tile's worst ``psum_data``
setup path shows it, first in the router's timer and then in OpenROAD::

  1104.64 ^ g_bank[1].g_entry[8].entry_q[63]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    15.96   clock reconvergence pessimism
   200.63   slack (MET)

  1144.70 ^ g_bank[1].g_entry[8].entry_q[63]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.00   clock reconvergence pessimism
   224.73   slack (MET)

The register's early arrival is 215.64 ps and its late one 255.70 ps, where
the mean is 235.68 ps.

So the sign-off run credits each output budget with half the spread more
than the mean gives.  The generated files keep to the mean, which is the
budget as the specification and ``signoff help timing`` define it, and
their header gives the early and late means for an integrator who wants
the derated reading.

Liberty against flat timing
---------------------------

``make handoff-liberty-check`` times the engine's hand-off Liberty
(``pce_engine_SS.lib`` and ``_FF.lib``) as the one cell of a wrapper
written from its pins, and the flat engine (final netlist, each tile from
its final netlist with ``read_spef -path`` for every instance), both under
the generated SDC of the mode.  From the slack differences it gives, per
port bus, how much the view's setup and hold constraints and its late and
early clock-to-output arcs differ from the flat paths.  It fails over
20 ps.  Largest difference, view minus flat, in ps:

======  ==========  ==========  ===============  ===============
corner  setup       hold        clock to         clock to
        constraint  constraint  output, late     output, early
======  ==========  ==========  ===============  ===============
SS      +15.49      -4.78       +8.30            +4.62
        (paddr)     (scan_in)   (drn_data)       (dma_ready)
FF      +6.92       -4.23       +2.88            -1.96
        (paddr)     (scan_in)   (irq)            (drn_data)
======  ==========  ==========  ===============  ===============

The shift mode gave the same figures but for the early arcs at SS
(-4.11 ps).  The view asks up to 15 ps more setup than the flat paths need,
and up to 6 ps less on ``drn_ready``, and its output arcs are within 8 ps.  Its delay arcs are nominal and take the
SDC's 5% derates like any cell, while its constraints were written with the
derates in them.  A first run that lifted the derates from the view's cell
put the output arcs 23 to 35 ps off, so the derates must stay on the macro.

The asynchronous resets are listed and not held to the bound.  The SDC
bounds ``rst_n`` and ``presetn`` with ``set_max_delay
-ignore_clock_latency``, which the view cannot carry, so its constraint
counts the capture latency and is looser: ``rst_n`` by 354.9 ps at SS and
220.0 ps at FF, ``presetn`` by 57.5 and 36.5 ps.  An integrator must keep
the reset bounds of the SDC.

Hand-off check on bad input
---------------------------

``flow/scripts/check_handoff.py`` already failed on a missing view and on a
port missing from a view, but it passed an SDC that sources a file.  It now
checks every SDC of the folder: the title line must name its generator, no
command may source a file, no text may name ``/opt`` or an installed tool
(the list is ``HANDOFF_TOOL_NAMES`` in ``tools/handoff.mk``), every
``get_ports`` pattern must match a netlist port, and an SDC outside the list
of views fails.  ``make handoff`` removes the single SDC of earlier
hand-offs before the check.  The check now looks for the final layouts that
the sign-off run read in the final folders that the make variables name
(``--finals``), where it took the paths of ``report.json`` before.

Each case ran on a scratch copy of the tile's folder with the arguments of
``make handoff-tile``, and each exited 1:

=================================================  =====================
bad input                                          file that failed
=================================================  =====================
the FF Liberty deleted                             ``pce_tile_FF.lib``
pin ``idx_word[0]`` deleted from the SS Liberty    ``pce_tile_SS.lib``
``source /opt/signoff/sdc.tcl`` added              ``pce_tile_func_SS.sdc``
``source constraints/board_delays.sdc`` added      ``pce_tile_func_TT.sdc``
a comment naming the router's tool, and a          ``pce_tile_shift_FF.sdc``
misspelt port (``stal``)
the sign-off SDC left in the folder                ``pce_tile.sdc``
=================================================  =====================

The check printed these lines (the tool's name left out here)::

  handoff: pce_tile_FF.lib: FAIL, missing or empty
  handoff: pce_tile_SS.lib: FAIL, lacks 1 of the netlist's ports (idx_word[0])
  handoff: pce_tile_func_SS.sdc: FAIL, sources a file; names /opt; names installed tools (signoff)
  handoff: pce_tile_func_TT.sdc: FAIL, sources a file
  handoff: pce_tile_shift_FF.sdc: FAIL, names installed tools (...); names 1 port that the netlist lacks (stal)
  handoff: pce_tile.sdc: FAIL, no view of this hand-off; the title line does not say what generated
    the file; sources a file; names /opt; names installed tools (signoff)

Unchecked
---------

The TT files are generated but not timed.  The Liberty check covers the
engine's views only, and only their port paths, not pulse widths, slews or
capacitances.  The views were read by the router's timer alone, and another
timer may read their early groups (``sdf_cond``) otherwise.  The
generated files were not read by any tool outside this machine.
``doc/integration.rst`` still names ``flow/sdc/pce_engine.sdc`` as the
hand-off SDC and asks you to replace the helper yourself, which is now out
of date.  The engine's sign-off report of the frozen layouts has the verdict
FAIL (one DRC marker), which the check prints and does not judge.
