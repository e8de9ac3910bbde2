Work list of the 1.25 GHz grade
===============================

The grade closes release 1.1's function at 800 ps.  Before any timing patch
was written, every setup end of release 1.2's routed database with less than
89 ps of slack at 889 ps was listed, since each of them fails at 800 ps
unless something changes.  The list comes from flat timing across the
hierarchy (release 1.2's engine with release 1.0's tile in each of the eight
slots), at SS in the functional mode, with the link budgets of 400 ps (DMA)
and 440 ps (drain) that the grade keeps::

    python3 scripts/flat_timing.py --engine build/signoff/pce_engine_1_2 \
      --out build/flat_timing/work_list_1_2 --corners SS --modes func --ends-under 89
    python3 scripts/work_list.py build/flat_timing/work_list_1_2/SS_func/ends.tsv \
      --period 889 --target 800

The run read the sign-off outputs of the clean build of release 1.2
(commit ``5c5ca14``).  1,714 ends came out, in 23 cones.  A cone is every
end that shares a start register group and an end register group; the
tile's own ends are counted once for the eight tiles.  The last column is
the slack less 89 ps, a first estimate at 800 ps.

=====  ========  ========  ===============================================================
ends   889 ps    800 ps    cone (start -> end)
=====  ========  ========  ===============================================================
3      24.33     -64.67    ``drn_ready`` -> ``u_drain.count``
2      26.48     -62.52    ``dma_valid`` -> ``u_abuf_hold.count``
1      26.82     -62.18    ``dma_valid`` -> ``u_loader.dma_ready``
1      29.12     -59.88    ``drn_ready`` -> ``u_drain.u_port_gate`` (clock gate enable)
6      31.59     -57.41    ``dma_valid`` -> ``u_abuf_hold.g_entry[*].u_gate``
143    41.16     -47.84    accumulator macro read -> ``u_accum.u_slice*.sum_data``
23     45.40     -43.60    ``u_loader.abuf_word`` -> ``u_loader.abuf_write_data``
1      46.32     -42.68    ``dma_kind`` -> ``u_ibuf_hold.count``
6      67.01     -21.99    tile ``product_q`` -> tile ``psum_q`` (adder tree)
1      67.37     -21.63    ``u_abuf_pass.block_last`` -> ``u_issue.stall_q``
12     67.92     -21.08    ``dma_kind`` -> ``u_link_pass.blocks_left``
149    69.79     -19.21    tile ``ref_entry_q`` -> tile table entries (refresh multiply)
32     70.70     -18.30    tile ``ref_data_q`` -> tile table entries (refresh multiply)
2      72.93     -16.07    ``dma_data`` -> ``u_abuf_hold.g_entry[*].beat``
5      73.80     -15.20    ``u_drain.beat_select`` -> ``u_drain.drn_data`` (read multiplexer)
4      74.28     -14.72    ``u_loader.ibuf_word`` -> ``u_loader.ibuf_begun``
1      75.59     -13.41    ``u_abuf_pass.block_last`` -> ``u_loader.abuf_bank``
4      82.47     -6.53     ``dma_kind`` -> ``u_ibuf_hold.g_entry[*].u_gate``
1      83.52     -5.48     ``u_issue.operation`` -> ``u_issue.u_ahead.blocks_left``
9      84.32     -4.68     ``u_core_ctrl.cfg_out_groups`` -> ``u_drain.g_entry[*].block_last_q``
1      87.42     -1.58     ``u_drain.read_select`` -> ``u_drain.drn_data``
1      88.17     -0.83     ``u_abuf_pass.block_last`` -> ``u_loader.abuf_address``
1      88.96     -0.04     ``u_drain.drn_data`` -> ``drn_data`` (output)
=====  ========  ========  ===============================================================

The same release 1.2 database timed at 800 ps (``PCE_GRADE=1250``) confirms
the head of the list: ``drn_ready`` into ``u_drain.count[3]`` at -64.67 ps
and into the port gate at -59.88 ps, ``dma_valid`` into the holding
buffer's count at -62.52 ps, the accumulator at -47.84 ps and the tile's
adder tree at -21.99 ps.  The port gate's clock pin is at 245.6 ps against
the 441.1 ps of the register that the budgets count from, because the gate
drives the 256 flops of ``drn_data`` through a deep tree of its own.

The tile's own run adds the crossing that G5 of the design review names.
With the budgets of 889 ps (450 ps of broadcast) ``act_load`` into the root
gate would fail by about 18 ps at 800 ps in the tile's run.

Budgets of the tile
-------------------

The same flat run at 800 ps gave the crossings' worst setup slack, and the
path reports the engine's side of each: the arrival at the tile pin after
the mean clock arrival of the engine's registers (406 ps at SS).

================  ==============  =============  ==================  ===================
crossing          engine's side   flat slack     budget at 889 ps    budget at 800 ps
================  ==============  =============  ==================  ===================
broadcast         415 ps          +32.1 ps       450 ps              430 ps
stall, reset      416 ps          +67.4 ps       400 ps              450 ps
return (output)   about 275 ps    +425.3 ps      450 ps              450 ps
================  ==============  =============  ==================  ===================

Each budget at 800 ps is the engine's side plus about half of the flat
slack, so that the tile and the engine each keep half of the margin that
release 1.2's wires leave.  The return keeps 450 ps, which leaves the tile
350 ps from its register to the pin.

First layouts at 800 ps
-----------------------

Both levels were then laid out from release 1.1's RTL with no timing patch,
with the grade's settings (``make tile-1250-final engine-1250-final``), to
see which cones the layout closes by itself.  Flow figures of the final
stage, one corner a session:

=====================  ================  ================
figure                 tile              engine
=====================  ================  ================
setup at SS            +18.9 ps          -41.1 ps
hold at FF             +9.9 ps           +8.2 ps
failing ends at SS     0                 1
=====================  ================  ================

The tile closes as it is: synthesis at 800 ps raised its SLVT share from
3.0% to 6.4% for 0.3% more area, and the final utilization stays at 60%,
as in release 1.0.  In the engine only the port gate fails
(``drn_ready`` into ``u_drain.u_port_gate``, -41.1 ps).  The next worst ends
are the holding buffers' entry gates (+5.0 ps) and the accumulator
(+12.3 ps), both on the list above.  The link cones were patched at their
cause rather than left to the layout's margin (run record Timing patches of
the 1.25 GHz grade).  The accumulator closes in the layout without a patch.
