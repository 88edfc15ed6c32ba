.. ----------------------------------------------------------------------------
.. top_002_first_route.rst : top clock tree, routing and first sign-off
.. ----------------------------------------------------------------------------

Top 002 First route and sign-off
================================

1. Run
------

The top of run 001 was taken on from its placed database through the clock
tree, global and detailed routing, fill, final DEF and GDS with
``make route final gds DESIGN_CONFIG=flow/ilv_top/config.mk``, on the lane
views of about 06:00. The layout that was signed off is that of c36a194
with the constraints of 324773f. The whole sign-off run took 8 min 31 s and
ended SIGNOFF FAIL with 26 checks passed.

2. Causes and fixes
-------------------

**Constraints.** The flow SDC bounded scan_in, scan_out, the lane chain pins,
test_mode and scan_en to 1 ns as the functional modes do, beside the
tester's 4 ns port delays. Synthesis and repair read that as -3 ns required
times (setup -3,836 ps from scan_in[17] at the tree stage). These paths now
keep the tester's budgets alone in the flow, and the 1 ns bound stays in F1
and F2. The east ports were timed from the mean clk_cfg arrival, and
cfg_clk_o carried an output delay as if it were data. Since the AXI master
runs on cfg_clk_o, every east budget now counts from that forwarded clock at
its own pin, and cfg_clk_o has no output delay. In shift it is a forwarded
scan_clk, which removed a clock-as-data hold miss of -188 ps that had cost
952 hold buffers in the shift step.

**SRAM clocks.** The tree builder left the SRAMs on nets far from their clock
pins, so they were clocked up to 80 ps after their bank interface registers,
and hold repair after the tree added 3,571 buffers, most of them on the
1,088 SRAM data inputs. The SRAM clock pins and the divider now leave the
tree before it is built (``cts_pre.tcl``). Afterwards each SRAM gets a tree
buffer beside its clock pin, fed from the level above its bank interface
that brings it nearest 60 ps ahead at SS (``cts_post.tcl``). Hold repair
after the tree then added 96 buffers.

**Divider.** The divider sat by the east edge, the clk_cfg test mux in the
middle of the die, and placement repair had put two buffers on the wire
between them, so clk_cfg reached its registers at about 470 ps at SS. The
buffers are removed, the divider, its output inverter and the clk_cfg test
mux move beside the clk_core test mux and are sized up, and the divider is
hung on the clk_core root. clk_cfg then reached its registers at 304 to
312 ps, within 10 ps of clk_core.

**Routing.** Back-to-back SRAMs stood 20 nm apart, and detailed routing
left three M4 spacing markers along their common edge. The macro placement
now keeps them 0.1 um apart. The horizontal layers kept a quarter of their
tracks back, and the global route overflowed by 466 and 789 tracks in two
runs while every crowded edge still had tracks free. With 20% on M2 and 10% on M4 and M6 it
overflowed by 2 tracks, and detailed routing ended with no violation.

**Floorplan check.** ``make check-floorplan`` failed the top's chains: it
followed a flop's output through the inverter that gives its Q into lane
pins and took them for branches of the chain, and it counted the lanes'
scan_en pins as loads outside the enable tree. It now follows only a
partition's scan_in pins and accepts its scan_en pin. The top's chains 16
to 19 pass (664, 664, 663 and 663 flops, one lock-up latch from clk_cfg to
clk_core), and a copy of the placed database with one SI pin cut and a
lane's scan_en behind an inverter fails four of the targets.

3. Sign-off
-----------

The report lines of the failing checks were:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 40 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axi_wdata[1]
   FAIL  slack        62 of 63 items passed, 40 s
           fail hold/shift/FF: -0.003682 ns (at least 0), scan_in[18] to u_output_reg.fec_data[127]$_DFF_P_/SI
   FAIL  levels       0 of 1 items passed, 0 s
           fail ilv_lane: build/signoff/ilv_lane/report.json says FAIL
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ilv_top: run once with --record, and commit it
   SIGNOFF FAIL ilv_top (not signed off): 26 passed; failed: slack, electrical, levels, record

Timing met in F1 and F2 at every corner (setup +138.4 ps, hold +3.3 ps).
Routing, DRC, LVS, IR drop (0.52%), clocks, constraints and exceptions
passed. The port buffer had been taken out by timed global placement, and
the hold miss is a chain input whose first flop sits late on the tree. Both
are mended in run 003. The lane's own last run failed on its gate-level
simulation and crossings, which are the lane's.

4. Figures
----------

The table gives the figures before the changes above (the flow of run 001
with the new constraints, routed once) and on the signed-off layout. The
clk_cfg arrival before is a placement estimate.

==================================  ===============  ===============
Figure                              Before           Run 002
==================================  ===============  ===============
Hold buffers after the tree         3,571            96
Hold buffers in the shift step      952              102
clk_cfg arrival at SS               about 470 ps     304 to 312 ps
Global route overflow (tracks)      466              2
Router violations                   3                0
Worst setup, sign-off               not signed off   +138.4 ps
Worst hold, sign-off                not signed off   -3.7 ps (shift)
==================================  ===============  ===============

The tool log lines behind these figures are kept in tools/logs. All
figures rest on the lanes' abstract views and on the SRAM's typical-only
model, so they are estimates.
