Tile sign-off with the figures recorded
=======================================

The layout of the first sign-off run was signed off again, unchanged, with
``--record``, so that the check ``record`` has figures to compare later runs
with. A repeat of the flow from the clock tree to fill at the same four
threads gave databases identical to the byte, and this run gave the same
figures as the first (setup 53.3 ps, hold 9.3 ps, 78,057 um of wire,
1,871.8 um2 of cells).

The verdict stays FAIL on two checks whose causes lie outside the layout::

   FAIL  sdc          12 of 20 items passed
           fail input_delay/func: act_data[0] ... no [[timing.port]] gives input_ns
   FAIL  gatesim      0 of 22 items passed
           fail synth/test=workload: fails from seed3, ones: %Error:
           pce_issue.sv:450: Assertion failed in pce_engine_tb.dut.u_feed.u_issue
   N/A   record       19 figures were written to runs/signoff.csv, not compared

=========  ============================  ============================
check      first run                     this run
=========  ============================  ============================
sdc        FAIL, no port entries         FAIL, no port entries
gatesim    FAIL, seed 3 and all ones     FAIL, seed 3 and all ones
record     ERROR, no row                 N/A, 19 figures written
others     24 passed                     24 passed
=========  ============================  ============================

A configuration with port entries for the budgets of the constraints passed
``sdc`` (20 of 20) in a run of that check alone. The gatesim failure appears
with the synthesized netlist too, so it cannot be mended in the layout.
