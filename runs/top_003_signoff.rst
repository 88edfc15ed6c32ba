.. ----------------------------------------------------------------------------
.. top_003_signoff.rst : port buffers, scan order and hold on extracted wires
.. ----------------------------------------------------------------------------

Top 003 Sign-off of the routed top
==================================

1. Run
------

The misses of run 002 were mended in the flow, and the top was built again
from synthesis to GDS with ``make route final gds``, on the RTL of 8d90d10
and the lane views of about 06:00. Two whole sign-off runs followed. The
second of them read 28 checks passed, wrote the figures of
``runs/signoff.csv`` (``--record``) and took 6 min 57 s. Only the check of
levels failed, on the lane's own run.

2. Causes and fixes
-------------------

**Port buffer.** Timed global placement takes out port buffers that gain no
time, and s_axi_wdata[1] was left on an AO32 gate. The pin script now sets
``set_opt_config -keep_port_buffers 1``, which is stored in the database
before global placement, and every switching port keeps its buffer.

**Hold on extracted wires.** The repairs after the tree work on placement
estimates with a 5 ps margin, and sign-off found hold in shift at FF 3.7 ps
short, from scan_in[18] into the first flop of its chain, which lies late
on the output register's gated branch. The margin is now 15 ps. A hold ECO
(``eco_hold.tcl``) then reads the filled route under the shift constraints
with extracted wires, repairs only the ends under 8 ps, routes the nets of
every new, resized or moved cell again and fills the rows once more.
Without ``-hold_missed_only`` the repair padded 738 narrow ends against
coupling and added 565 buffers where no end missed, so only misses are
repaired. On the signed-off route no end was under the margin and the ECO
changed nothing.

**Scan order.** With the new placement a chain of the top left clk_cfg on
``u_status_sync.stage1[8]`` into its lock-up latch, and the crossing check
failed it:

.. code-block:: text

   FAIL  crossings    10 of 11 items passed, 34 s
           fail synchroniser/u_lane*.sts_locked: u_lane0.sts_marker_miss to u_status_sync.stage1[8]:
             stage 1 of 2 (u_status_sync.stage1[8]) must feed one flip-flop of its own clock and
             nothing else, and feeds scan_lockup_16_0, u_status_sync.stage2[8]

The stitch and the floorplan check looked for first stages by a name
pattern that missed escaped bus names, so neither saw it. Both now read
them, the stitch also keeps first stages away from every change of domain,
and the floorplan check reports such a chain. The check failed the placed
database of that run and passes the new one. The lane's placed database
comes out byte for byte as before.

**Crossing.** The RTL of 8d90d10 holds each lane's clock select at clk_hb
while the configuration domain is in reset, which is a new path from
``u_cfg_reset_sync`` into ``u_lane*.cfg_clk_sel``. It is listed as a
crossing of scheme other, since the lane's clock mux synchronizes the
select into both of its clocks.

**Overflow.** The kept port buffers and the new scan order moved the draw of
global placement, and the global route kept up to 7 tracks of overflow. At a placement density of 0.50
and with 10% of every horizontal layer held back it keeps none.

3. Sign-off
-----------

The last lines of the recorded run were:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 44 s
   PASS  clocks       21 of 21 items passed, 212 s
   PASS  drc          3 of 3 items passed, 365 s
           note: 32555 markers lie in 15 rules that stock blocks break too, and are not judged
   FAIL  levels       0 of 1 items passed, 0 s
           fail ilv_lane: build/signoff/ilv_lane/report.json says FAIL, but changed since: rtl/ilv_top.sv
   SIGNOFF FAIL ilv_top (not signed off): 28 passed; failed: levels

The lane's last whole run (06:04) failed its gate-level runs and its
crossings, and the top's RTL changed after it. That item stands in
``signoff/pending`` until the lane passes a whole run again. Two more whole
runs on the same layout, built again after a comment in the flow settings
and an unused argument in ``cts_post.tcl`` changed, read the same figures.
The last of them, at dc81526, ended as follows in about 11 minutes:

.. code-block:: text

   OPEN  levels       0 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN ilv_top (not signed off): 29 passed; open: levels

The table gives the sign-off figures of the three runs.

===================================  ===========  ===========  ===========
Figure                               Run 002      First fix    Recorded
===================================  ===========  ===========  ===========
Setup slack F1, F2 (SS)              +138.4 ps    +165.4 ps    +173.6 ps
Hold slack, every mode (FF)          -3.7 ps      +5.3 ps      +10.9 ps
Hold slack F1, F2 (FF)               +3.3 ps      not read     +11.7 ps
Ports without a buffer               1            0            0
clk_core mean arrival (SS)           283.7 ps     not read     295.4 ps
clk_cfg mean arrival (SS)            299.4 ps     not read     296.9 ps
Port register skew, clk_core (SS)    9.0 ps       not read     10.4 ps
Clock pin slew (TT)                  25.9 ps      not read     26.6 ps
Static IR drop                       0.52%        not read     0.62%
Global route overflow (tracks)       2            0            0
Cell area                            2,027 um2    2,100 um2    2,106 um2
Checks passed                        26           27           28
===================================  ===========  ===========  ===========

The middle column is the whole run on the layout of 3837938, which failed
on the scan order above.

4. Figures of the flow
----------------------

The flow of the recorded layout reported the following (its log lines are
kept in tools/logs). Hold repair after the tree added 1,082 buffers with
the 15 ps margin, the shift step 35 and the ECO none. The SRAMs were
clocked 25 to 98 ps ahead of their bank interfaces at SS, since the tree
offers only whole levels. The top's own registers were reached as follows, by ``make check-clocks``
with the top's clock targets (derates off, lanes by their views).

=========  ======  =============  ==========  ==========
Clock      Corner  Arrival (ps)   Skew (ps)   Target
=========  ======  =============  ==========  ==========
clk_core   SS      283 to 326     42.8        350, 80
clk_core   FF      160 to 192     31.6        350, 80
clk_cfg    SS      299 to 305     6.0         420, 80
clk_cfg    FF      164 to 168     3.9         420, 80
=========  ======  =============  ==========  ==========

clk_hb and clk_lb have no register at the top. On the extracted layout at
SS (derates off) clk_hb reached the four lanes' pins in 134 to 140 ps and
clk_lb in 129 to 134 ps. With the 217 to 251 ps that the lane's slow view
gives for its rising edge inside, the lane clocks reach the lanes'
registers within about 390 ps. clk_core reached the lanes' pins in 181 to
193 ps, and with the view's 90 to 123 ps inside, the lanes' row registers
sit at about 270 to 316 ps, beside the top's 283 to 326 ps. These figures
rest on the views, not on flat timing. The top still skips repair on global routes: the
routed top's worst slew is 103 ps against Liberty's 301 ps at SS and its
worst load 5.1 fF against 23 fF, so no limit calls for it.

The demapper inputs meet the falling lane clock
edge with 284 ps (clk_hb) and 293 ps (clk_lb) of setup slack at SS, and
hold at FF with 395 ps and 510 ps, from ``make timing-route``.

5. Not checked
--------------

Flat timing over the lanes (``make check-flat``) did not run, because the
lane's routed netlist and parasitics were no longer in its build folder.
So the insertion delay into the lanes, the skew across the hierarchy and
the row interface timed through the lanes' own trees are not measured
here. The top is timed on the lanes' views, and the SRAM has a typical view
only, so every figure is an estimate.

.. image:: top_003_routed.png
