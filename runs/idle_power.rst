Idle power check
================

The engine spends most of its time configured and idle between frames, with
both clocks running.  The check compares the standard-cell power of that
state with the standard-cell power of the sustained workload, both at TT in
the functional mode.  It passes when the idle power is at most 15% of the
workload's.  Standard-cell power is the internal, switching and leakage power
of every standard cell of the engine and of its eight tiles, clock tree
included.  The register files and buffer SRAMs are left out.

Running the check
-----------------

The check runs from make, because the make include ``tools/checks.mk``
exports the commands that the script fills in and builds the simulator's cell
models (target ``idle-power-models``).  The recipe, from the project root,
is::

    python3 scripts/idle_power.py

By default it reads the final netlist (``layout/final.v``) and the TT parasitics
(``parasitics/TT.spef``) of the sign-off runs in ``build/signoff/pce_engine``
and ``build/signoff/pce_tile``, and copies them to
``build/idle_power/run/inputs`` first.  ``--signoff`` and ``--tile-signoff``
name other runs, and ``--netlist``, ``--spef``, ``--tile-netlist`` and
``--tile-spef`` replace single files.  A run takes about a minute.

For each window the gate-level testbench runs twice on the netlists of the
engine and the tile.  The first run must end with ``BENCH PASS`` and gives
the window (``workload_start_ns`` to ``workload_end_ns`` of
``+test=workload``, ``idle_start_ns`` to ``idle_end_ns`` of ``+test=idle``).
The second run stops at the window's end and writes the SAIF of ``dut`` over
the window alone.  The netlists run in two states from a random start,
because a four-state run leaves 79% of the net time of the idle window
unknown, because many data registers have no reset and no data has reached
them yet.

The power run reads the engine's netlist with the tile's, the engine's SPEF,
and the tile's SPEF once for every tile instance (``read_spef -path``), then
the SAIF, and reports power by group.  The script fails when any of these
is not met:

* the window of the SAIF equals the bench's window, within 1 ps,
* at most 1% of the net time is unknown,
* ``clk`` and ``pclk`` toggle at their periods of the design description,
  within 1% and two toggles,
* every driven net with loads has parasitics,
* the SAIF gives the activity of at least 95% of the pins,
* the instances add up to the groups within 0.5%.

The clock network is the clock group of the power report: the clock tree
buffers and clock gates, with the switching of the nets that they drive.
The clock-pin power of the registers counts as sequential.

Results
-------

The default run (first sign-off of the engine) ended::

    [idle] standard cells 5.332 mW (sequential 1.094, combinational 2.183, clock 2.055; top 4.829, tiles 0.503), macros 76.310 mW left out
    FIGURE workload_power_mw 66.411
    FIGURE idle_power_mw 5.332
    FIGURE idle_clock_power_mw 2.055
    FIGURE idle_clock_share_pct 38.5
    FIGURE workload_clock_share_pct 12.9
    FIGURE idle_ratio_pct 8.03
    PASS: idle power is 8.03% of the workload's (at most 15.0%)

The engine's layout has been rebuilt since that sign-off, and the later
sign-off run of the new layout (``build/signoff/pce_engine_layout``) was
checked as well.

==================================  =====================  =====================
figure                              first sign-off layout  rebuilt layout
==================================  =====================  =====================
workload, standard cells            66.41 mW               66.17 mW
workload, top and tiles             28.70 and 37.71 mW     28.46 and 37.71 mW
workload, clock network             8.59 mW (12.9%)        8.72 mW (13.2%)
idle, standard cells                5.33 mW                5.61 mW
idle, top and tiles                 4.83 and 0.50 mW       5.10 and 0.50 mW
idle, clock network                 2.06 mW (38.5%)        2.20 mW (39.2%)
idle against workload (limit 15%)   8.03%                  8.47%
macros left out, workload and idle  86.0 and 76.3 mW       86.0 and 76.3 mW
==================================  =====================  =====================

The idle power report of the first sign-off layout (watts)::

    Group                  Internal  Switching    Leakage      Total
    Sequential             9.85e-04   0.00e+00   1.09e-04   1.09e-03   1.3%
    Combinational          1.12e-03   7.98e-04   2.64e-04   2.18e-03   2.7%
    Clock                  1.06e-03   9.78e-04   1.84e-05   2.05e-03   2.5%
    Macro                  7.26e-02   1.63e-03   2.06e-03   7.63e-02  93.5%

The workload figures agree with the sign-off's power check, which counts
27.95 mW of standard cells at the top over the whole workload run and
4.551 mW for each tile from the tile's own run (36.41 mW for eight).  This
check gives 28.70 and 37.71 mW over the workload window.  A second random
start (seed 2) gave 8.00%.

Failing runs
------------

Taking the workload's window for the idle one (the same call from make with
two more options) fails as it must::

    python3 scripts/idle_power.py --idle-run +test=workload --idle-window workload_start_ns,workload_end_ns
    FIGURE idle_ratio_pct 100.00
    FAIL: idle power is 100.00% of the workload's (at most 15.0%)

The script exited with 1.  The first sign-off's netlist read with the
rebuilt layout's SPEF failed with ``2881 loaded nets of workload have no
parasitics``, and a run without the variables of ``tools/checks.mk`` or
without the cell models fails before it simulates.

Notes
-----

The idle figure is pessimistic.  The testbench's register-file model inverts
its read data on every read clock without a read, and the read clocks of the
twelve accumulator register files run in idle, so 768 bits toggle in every
cycle and drive the accumulator logic.  On the rebuilt layout, with a
scratch copy of the model that holds its data instead, the idle
standard-cell power was 3.25 mW (4.9% of the workload), of which the clock
network was 2.20 mW (68%).  The committed
check keeps the project's model.

The register files and SRAMs draw 76.3 mW in idle against 86.0 mW in the
workload, because their clocks are not gated.  This limit leaves them out,
but they dominate the engine's idle power.

These were not checked: glitch power (the activity comes from a run without
cell delays, as in the sign-off), corners other than TT, an idle period that
follows a frame (the bench's idle window begins 55 ns after the resets are
released), and any seed of the random start beyond two.
