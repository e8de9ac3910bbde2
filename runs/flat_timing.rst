Flat timing across the hierarchy
================================

The engine was timed flat, with each of its eight tiles linked as the tile's
final netlist in place of the tile's Liberty view.  This closes finding R6 of
the design review, which asked whether paths into a tile keep their hold once
the tile clock pins are clocked early, and checks the paths of the
specification's Boundary budgets at the registers on both sides.  Every
slack is positive at SS and FF in both modes, and the check passes on the
engine's current layout and on the layout of its first sign-off.

Running the check
-----------------

You run the check from the project root::

    make flat-timing

which runs ``python3 scripts/flat_timing.py`` with two settings that
``tools/checks.mk`` exports (tools guide, Linking from Liberty alone).  The
timer is taken from ``FLAT_TIMING_EXE``; without it the script runs
``sta``, which gives the same verdict in about 25 times the run time.
``LINK_HOOKS`` names the file of ``link_level``, with which a session links
the engine from Liberty alone; without it the script stops before the first
session.  The script copies its inputs into the output folder before the
first session, so that a level rebuilt meanwhile cannot mix into the run.

================  =========================================================
option            meaning
================  =========================================================
``--engine``      sign-off output of the engine, ``build/signoff/pce_engine``
                  by default, with ``layout/final.v`` and
                  ``parasitics/CORNER.spef``
``--tile``        sign-off output of the tile, ``build/signoff/pce_tile``
``--sdc``         the engine's constraints, ``flow/sdc/pce_engine.sdc``
``--corners``     ``SS FF`` by default
``--modes``       ``func shift`` by default
``--out``         ``build/flat_timing/run`` by default
``--threads``     threads of each session, 4 by default
``--paths``       paths of each search in ``paths.rpt``, 3 by default, one
                  for each end and clock group
================  =========================================================

Each corner and mode is timed in a session of its own by
``scripts/flat_timing.tcl``.  A session reads the kit's Liberty of the corner
(LVT and SLVT, with the typical macro views that the SDC derates by 10%),
reads both final netlists and links ``pce_engine`` with no black box.  It
then reads the engine's SPEF and the tile's SPEF once for each instance with
``read_spef -path u_tileN``, and the SDC with ``SIGNOFF_MODE`` set and the
tree marked as built, with propagated clocks.  The sequential libraries are
read from copies in which each clock gate's open-gate clock arc has lost its
``when`` condition, as sign-off does, because OpenSTA otherwise passes no
rising edge through a gate whose test input is held at 1 and leaves every
register behind a gate untimed in shift.

Each session writes ``figures.tsv``, the worst paths of every search
(``paths.rpt``) and the untimed endpoints (``unconstrained.txt``) into
``CORNER_MODE/``, and the script writes ``summary.json``.  The run ends with
``flat timing: PASS``, or with a ``FAIL`` line and exit 1 in these cases:

===============================  ===============================================
fault                            rule
===============================  ===============================================
input                            each netlist, SPEF, the SDC and the file of
                                 ``link_level`` must exist and not be empty,
                                 and exactly one Liberty file of each cell
                                 group and flavour must match
reading                          no warning or error while Liberty, netlists,
                                 SPEF and SDC are read
link                             every cell in a library, and 8 tile instances
parasitics                       no driver with loads left without parasitics,
                                 wholly or in part
clocks                           every register clock pin clocked, and a rising
                                 clock arrival at every register on ``clk``
untimed endpoints                none inside a tile or at its pins, except D
                                 pins in shift, where the scan enable deselects
                                 them
paths                            a setup and a hold path for every crossing,
                                 except the reset in shift, which
                                 ``test_mode`` holds off
slack                            every reported setup and hold slack >= 0
===============================  ===============================================

The crossings are searched through the tile pins: the broadcast through
``idx_*``, ``ref_*`` and ``act_*``, the stall through ``stall``, the reset
through ``rst_n``, the partial-sum return through ``psum_data``, and the scan
chains through ``scan_in`` and ``scan_out``.  Paths inside the tiles run from
tile registers to tile registers.  The clock arrival of a register is the
midpoint of its early and late rising edge, and the mean is taken over the
registers on ``clk`` without the macros.

Results
-------

The run read the current engine, as signed off in Engine second full
sign-off, and the tile of Tile sign-off pass.  Worst slack in ps,
setup / hold:

=========  ==============  ==============  ==============  ==============  ==============  ==============  ==============
session    whole engine    inside tiles    broadcast       stall           reset           return          scan
=========  ==============  ==============  ==============  ==============  ==============  ==============  ==============
SS func    13.9 / 25.1     53.2 / 27.1     128.2 / 129.3   196.6 / 193.1   121.6 / 325.8   542.8 / 55.2    151.6 / 50.1
SS shift   7349.6 / 25.1   9164.2 / 27.1   9239.2 / 129.3  9307.6 / 189.3  none            9653.8 / 55.2   7440.4 / 50.1
FF func    188.3 / 7.5     406.1 / 9.3     440.8 / 66.5    505.7 / 98.5    451.0 / 169.5   699.7 / 16.9    392.0 / 22.3
FF shift   7639.3 / 7.5    9517.1 / 9.3    9551.8 / 66.5   9616.7 / 96.5   none            9810.7 / 16.9   7680.8 / 22.3
=========  ==============  ==============  ==============  ==============  ==============  ==============  ==============

The worst boundary paths of the func mode are these:

===========  ======================================  ====================================  =========  ========
crossing     launch                                  capture                               setup SS   hold FF
===========  ======================================  ====================================  =========  ========
broadcast    ``u_feed.u_issue.bc_idx_valid`` (e2)    ``u_tile4/u_root_gate`` enable        128.2
broadcast    ``u_feed.u_issue.bc_act_load[1]`` (e2)  ``u_tile1/v3_act``                               66.5
stall        ``u_feed.u_issue.stall_q``              ``u_tile3/u_e4_gate`` enable          196.6
stall        ``u_feed.u_issue.stall_q``              ``u_tile1/v4`` (stage valid)                     98.5
return       ``u_tile0/psum_q[53]`` (e5)             ``u_accum.u_slice0.psum_q[2][17]``    542.8
return       ``u_tile2/psum_q[1]`` (e5)              ``u_accum.u_slice2.psum_q[0][1]``                16.9
===========  ======================================  ====================================  =========  ========

The return path is the tightest hold across the boundary at FF, because the
tile registers are clocked before the accumulator's.  Its report at FF reads::

                 227.16  227.16   clock network delay (propagated)
          13.33    0.00  227.16 ^ u_tile2/psum_q[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   6.75   20.41   18.10  286.21 v u_tile2/output159/Y (BUFx2_ASAP7_75t_L)
          23.35    3.83  290.04 v u_accum.u_slice2.psum_q[0][1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                 269.85  269.85   clock network delay (propagated)
                 -10.04  267.81   clock reconvergence pessimism
                          16.93   slack (MET)

The clock reaches the tile registers with the top's at SS and a little
earlier at FF, which is what R6 asked of the tree.  The spread between the
tiles comes from the top's tree, because every tile is the same layout.

======  ==============  ==============  ===========  ================================
corner  top, 13,773     tiles, 20,632   tiles        tile means
        registers       registers       against top
======  ==============  ==============  ===========  ================================
SS      387.5 ps        387.8 ps        +0.2 ps      382.0 (``u_tile4``) to 391.7 ps
                                                     (``u_tile6``)
FF      244.1 ps        238.0 ps        -6.2 ps      232.9 (``u_tile4``) to 240.9 ps
                                                     (``u_tile3``)
======  ==============  ==============  ===========  ================================

Hold inside the tiles is not worse flat than alone.  The worst path, a scan
link from ``g_entry[8].entry_q[9]`` to ``g_entry[9].entry_q[0]``, has 9.31 ps
at FF flat against 9.33 ps in the tile's own sign-off (27.12 ps against
27.06 ps at SS).  Its launch and capture clocks part below the tile's root
gate, so the top's tree lies on the common path and the reconvergence credit
takes its derate off.  Only the slew at the tile's clock pin differs from the
tile alone.  The 4 to 6 ps of loss that is known from flat runs of
other blocks did not appear here, so the tile needs no hold reserve for it.

The engine's own sign-off of the same netlist and SPEF, with the tile as
its view, gave 16.6 ps of setup at SS and 7.5 ps of hold at FF, and the same mean
clock arrival at the top registers (387.5 and 244.1 ps).  The worst setup
path of both is the port path from ``drn_ready`` to ``u_drain.count[3]``.
Its input delay counts from the register nearest the mean clock arrival,
which flat is chosen among the tile registers too.  That register's late
arrival is 418.1 ps against 415.4 ps in sign-off, so the flat setup is
2.7 ps smaller.

The run took 24.0 s, of which each session took 5.5 to 6.2 s.  Each session
found 129 drivers without parasitics, none with a load: 113 unused ``CON``
outputs of full adders and the unread ``pwdata[31:16]``.  The 18 untimed
endpoints are those 16 ports and the D pins of the two reset synchronizers'
first stages, which are tied.

Earlier layout and the second timer
-----------------------------------

The check was also run on the layout of the engine's first sign-off
(commit ``7ff4001``, Engine first full sign-off), and each layout was timed
once more in ``sta``.  Slack in ps:

==========================  ===========  ===========  ===========  ===========
figure                      first        first,       current      current,
                            layout       ``sta``      layout       ``sta``
==========================  ===========  ===========  ===========  ===========
setup at SS, whole engine   22.4         23.6         13.9         14.9
hold at FF, whole engine    7.9          7.9          7.5          7.5
hold at FF, inside tiles    9.3          9.3          9.3          9.3
hold at FF, broadcast       71.2         71.2         66.5         66.5
hold at FF, stall           101.1        101.1        98.5         98.5
hold at FF, return          21.9         16.3         16.9         12.4
hold at FF, scan            32.0         32.0         22.3         22.2
tiles against top, SS       -4.9         -4.9         +0.2         +0.2
tiles against top, FF       -8.8         -8.8         -6.2         -6.2
run time                    20 s         611 s        24 s         602 s
==========================  ===========  ===========  ===========  ===========

On the first layout the engine's own sign-off gave 20.9 ps of setup at SS
and 7.9 ps of hold at FF.  There the choice of the reference register gave
the same port path 1.5 ps more flat.

In the func mode the two timers agree within 1.2 ps except on the return
path.  Its nets cross a tile's edge, and there ``sta`` keeps only part of the
wire capacitance of the two SPEF files.  For ``u_tile1/psum_data[8]`` it
reads 2.85 fF, where the tile's SPEF holds 5.69 fF and the engine's 0.82 fF
for that net.  The driver then looks faster, and the hold 4.6 to 9.4 ps
smaller.  The router's timer, which the check uses, reads the sum of
6.51 fF, so its figures are the ones recorded.  In shift the timers differ by up to 7.4 ps on setup
paths with over 7 ns of slack and by 5.1 ps on the stall's hold at SS,
which was not followed further.

Failing inputs
--------------

Each bad input below was made in ``build/flat_timing/bad`` and run with the
other inputs unchanged.  The SDC copies were made from the engine's SDC with
``sed``: one raises the setup uncertainty of ``clk`` from 27 to 127 ps, the
other gives ``set_load`` a port that does not exist.  The short SPEF is the
tile's without its last 200 ``*D_NET`` sections.  Each run ended with exit 1.

===============================  ===============================================
input                            result
===============================  ===============================================
no ``FF.spef`` of the tile       ``FAIL input ... FF.spef is missing or empty``
setup uncertainty of 127 ps      ``FAIL 2 negative slacks``, the whole engine at
                                 -77.60 ps and the tiles inside at -46.78 ps,
                                 both at SS func
tile SPEF short of 200 nets      ``FAIL 1600 drivers with loads have no
                                 parasitics``
``set_load`` on a missing port   ``FAIL read_sdc printed 1 warnings or errors``,
                                 on the port ``drain_valid`` that was not found
===============================  ===============================================

Not checked
-----------

* TT, which the specification does not ask for between the levels.
* Slew, capacitance, fanout and pulse width limits, and crosstalk, because
  the check reads setup and hold only.
* The reset crossing in shift, where ``test_mode`` holds it off.
* The engine's port paths as sign-off times them, because the flat run
  chooses the reference register of the port budgets among the tile
  registers too.
