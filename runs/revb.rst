.. ----------------------------------------------------------------------------
.. revb.rst : revision B of the top, version 3 in every layer
.. ----------------------------------------------------------------------------

Run revb: Revision B of the Top
===============================

1. Layout
---------

Revision B (``ilv_top_revb``) is version 3 of the block synthesized afresh
(9,161 cells by the sign-off's count) and laid out again on the spare lane's second views, with the
outline, ports, pins and pin order of the spare top of release 1.3, by
``make synth final gds views spare-picture
DESIGN_CONFIG=flow/ilv_top_revb/config.mk``. The Jepara-ILV Specification,
section 16, gives the plan. The layout is shown below.

.. image:: revb.png
   :width: 480
   :alt: routed revision B with its lanes, SRAMs and routing band

2. Two version 3 mismatches
---------------------------

**SRAM writes of banks 4 to 7.** The pin checks of run counters counted
3,565 writes to each of banks 4 to 7 against the model's 3,566. The write
that differs is row 54 of set 1 (bank 4 address 54, bank 5 address 55,
bank 6 address 52, bank 7 address 53), which the model stores at the
clk_core edge of 45,235.5 ns, 0.25 ns before lane_rst_n[3] falls. It is not
the mid-run core reset, which came 8,300 cycles earlier. The design had
popped row 51 then, and pops rows 52 and 53 before row_valid[3] falls, within
the three clk_core cycles of the specification's sections 2.6 and 2.7. Row
54 stays in lane 3's FIFO and is discarded with it. The model's crossings
are shorter than the design's, so in a set cut off by a lane reset it pops
one more row, and that set is never read. The monitor was at fault. It now
compares the writes of full sets per bank exactly and the number of cut
sets per bank exactly, and reports the rows of cut sets without comparing
them (run counters: 948 such writes against the model's 952). ``make
check-write-count`` shows the 54 and 55 rows and fails on a design that
drops the writes of rows 4 to 7.

**Counter read at its increment edge.** A directed case aims three reads
of FRAME_COUNT so that RDATA loads 6 clk_core cycles before, at and 6
cycles after the edge at which the count increments, in run workload. The
values returned are listed below.

==============================================  ====================  ========
Run                                             Values                Outcome
==============================================  ====================  ========
version 3 RTL                                   1,2,2 and 2,3,3       after
routed version 3 netlist, zero delay            1,2,2 and 2,3,3       after
routed version 3 netlist, SDF of FF (min)       0,0,1; 3,3,4; 4,4,5   before
==============================================  ====================  ========

In the timed run the counter's clock rose at 769.668 ns and the clock of the
register that loads RDATA 8 ps later, and the counter's output changed at
769.710 ns, so RDATA took the old count. Silicon therefore returns the
value before the increment, as the Interface's table of concurrent requests
stated, because hold from the counters to that register is met. Every
zero-delay simulation, the sign-off's gate-level run included, returns the
value after, since there the divided clock rises a delta cycle after the
clk_core registers have updated. A blocking divider in the RTL would have
turned the RTL to the value before while the zero-delay netlists stayed at
the value after, and the testbench's zero-delay calibrations would then fail
on the netlists. The design is not at fault: the table now states both
outcomes (Interface, section 9), and version 3 and its ID stay.
``make check-read-edge`` passes expecting the value after on the RTL and
fails expecting the value before, ``check-read-edge-netlist`` and
``check-read-edge-sdf`` give the two netlist rows above.

3. Congestion
-------------

Revision A's global route left one gcell over capacity, M4 at (97.5, 4.0)
um, in the 7 um high strip under banks 5 and 2. ``make congestion-trace``
routed revision A's tree stage again with and without s3 and s4. Along the
gcell's row the horizontal layers stand at or near their tracks from x 80
to 112 um either way, as listed below (use of tracks over capacity).

========  =========================  =========================
Layer     With s3 and s4             Without them
========  =========================  =========================
M2        13 to 15 of 15             13 to 15 of 15
M4        11 to 13 of 12             11 to 12 of 12
M6        7 to 8 of 8                7 to 8 of 8
Overflow  3 tracks (M2, M4, M6)      2 tracks (M2)
========  =========================  =========================

The 11 nets across the gcell are the read rotate's and the output
register's, several of them 50 um or more along the strip. The clusters
add a little and are not the cause. The cause is the density of that logic
in the strip. Revision B caps the placement density over x 80 to 112 um of
the strip at 35% during global placement, which takes the span from 26 to
32% of its rows to 11 to 19%, and puts s3 and s4 at x 80 and 111 um in the
row against the SRAMs. The trials judged at global route are listed below.

=================================================  ======  ===============
Trial                                              Router  Own check
=================================================  ======  ===============
cap 35%; s3, s4 at x 80, 111, middle row (1)       1       1 (77.5, 8.0)
cap 35%; s3, s4 at x 80, 111 against the SRAMs     0       0
cap 35%; s3, s4 at x 83, 109 low in the strip      1       1 (77.5, 8.0)
cap 35%; s3, s4 at x 83, 108 against the SRAMs     1       1 (77.5, 8.0)
the same with a 60% cap over the band's middle     1       1 (106.0, 7.4)
cap 50%; s3, s4 at x 83, 108 against the SRAMs     0       0
cap 35% over x 86 to 108; s3, s4 at x 83, 108      0       0
cap 45% over x 84 to 110; s3, s4 at x 82, 109      0       0
=================================================  ======  ===============

The first trial had the band clusters at x 14 to 196 um, the others at the
positions of section 16.2. The second is revision B's plan, the one that
the architecture named first. The router's figure is its final overflow
table, and the own check's is the gcell over with its place (um).

The congestion maps of revision A and revision B are shown below.

.. image:: revb_congestion_a.png
   :width: 360
   :alt: congestion map of revision A's global route

.. image:: revb_congestion_b.png
   :width: 360
   :alt: congestion map of revision B's global route

``make check-congestion-revb`` reads revision B's global route and, with
an empty incremental route, the top as routed after the hold repair, and
the router's own overflow tables of the global route and of the setup and
hold repairs' reroutes:

::

   PASS congestion: overflow 0 tracks on 0 gcells, fullest gcell 100% (M2 at (0.6, 8.6) um)
   PASS congestion after the hold repair: overflow 0 tracks on 0 gcells, fullest gcell 100% (M2 at (0.6, 8.6) um)
   PASS router overflow, global route: router's overflow 0 in 1 congestion tables
   PASS router overflow, setup repair: router's overflow 0 in 1 congestion tables
   PASS router overflow, hold repair: router's overflow 0 0 0 in 3 congestion tables
   PASS route violations, detailed route: final violation counts 0 0 in 2 detailed routes
   PASS route violations, hold repair: final violation counts 0 0 0 in 3 detailed routes

The gcell grid stored in a routed database is that of the last full global
route, so the reading after the repair routes every net again as it lies.
On revision A that reading gave 0 gcells over where the stored grid still
showed the one over.

4. Spares
---------

The clusters are shown below, the grid and band in green and the pool in
yellow.

.. image:: revb_spares.png
   :width: 480
   :alt: spare clusters of revision B

``make check-spares-revb`` measures the distance from every placed logic
cell (14,076, leaving out tap, fill, decap and tie cells and the spares) to
the nearest free spare of each kind, between cell centres. Revision A's
figures are given beside it.

======  ======  ================  ==============  ================
Kind    Free    Largest (um)      Beyond 30 um    Revision A
======  ======  ================  ==============  ================
inv     67      17.2              0               39.5 um, 5.5%
buf     54      17.0              0               39.3 um, 5.5%
nand2   66      16.9              0               39.3 um, 5.5%
nor2    66      16.7              0               39.5 um, 5.6%
and2    148     16.8              0               39.3 um, 5.3%
aoi22   46      17.2              0               39.4 um, 5.5%
oai22   46      17.3              0               39.4 um, 5.5%
ao22    58      17.0              0               39.4 um, 5.4%
xor2    53      16.2              0               39.5 um, 5.5%
flop    45      16.9              0               39.3 um, 5.3%
======  ======  ================  ==============  ================

The farthest cells stand at the band's edges between b3 and b4 (x 103 to
106 um). The band clusters' planned centres stand 26 to 30 um apart, and
their placed cells' centres within 0.05 um of them (30.02 um between b3 and
b4). The dry mappings of the specification's section 16.3 all pass: (a)
97 pieces within 24.1 um, (b) 5 gates within 3.8 um, (c) 7 gates within
24.0 um and (d) 5 gates within 29.2 um, the last one 0.8 um short of the
reach.

5. Clock trees
--------------

The lane windows are listed in the specification's section 16.5. The tree
stage's measurement found every lane at most 95.4 ps late at FF, so no
delay was added. Two other trials of the flow showed why the step exists:
with the band clusters at x 89 and 118 um the tree came out at 50.5 to
106.9 ps, and one buffer on two lanes' lane-clock pins brought it to 96.5
ps but took the routed early end at SS to 38.3 ps against 40; with a setup
margin of 170 ps at the tree stage the tree moved to 56.0 to 107.0 ps, a
buffer on both test muxes' scan_clk inputs brought it to 95.9 ps, and the
shift repair then took 189 hold buffers against 21, 355 in all against the
limit of 300.

6. Hold
-------

``make check-hold`` counts 116 hold buffers (limit 300, revision A 211):
9 from the tree stage, 21 from the shift repair and 86 from the routed
repair, 75 of them on paths into or out of lane pins.

The flat check times the top's and the lanes' routed netlists and
parasitics together. ``make check-flat-hold`` reads every path at FF with a
segment in the top, class by class, against +5 ps. Its worst figures of run
revb are listed below in ps (no path under the target).

======================  =========  =========  =========
Class                   F1         F2         shift
======================  =========  =========  =========
top to top              +8.18      +8.18      +8.18
top to lane             +121.86    +121.86    +9.76
top to port             +12.38     +12.38     +7.29
lane to top             +50.12     +50.12     +50.12
lane to lane (via top)  +98.96     +98.96     +98.96
lane to port            none       none       +76.06
port to top             +34.48     +34.48     +12.65
port to lane            +401.46    +512.73    +20.48
======================  =========  =========  =========

Revision A read +3.34 ps in shift from the register file's lane_marker
registers into lane 3's cfg_marker pins, which the same check fails. The
lanes' own hold inside them stays +4.2 ps (F1, F2) and +3.5 ps (shift), and
``make check-flat`` reads 4.8 ps as the worst of all paths, lane-internal
ones included. Sign-off on the views reads +7.2 ps at FF in every mode.

``make check-flat`` also compares flat and view slack class by class. On
revision B two classes passed the 3 ps rule that stood under it on the spare
top (row_in and row_out setup, view slack 8.7 ps below flat at SS): the
worst view path runs from a lane's row_first to its own row_pop, which the
views cannot credit with the lane's clock reconvergence, while the worst
flat path runs between two lanes. The terms were measured again on revision
B (``tests/boundary_terms_revb.txt``, from ``tests/boundary_causes_revb.txt``
and the spare base's), after which every row beyond 3 ps has a listed term.

7. Setup, area and power
------------------------

The tree stage repaired setup to the flow's 10 ps, which left +122.5 ps at
SS in F1 and F2 on a trial sign-off run, at the fec outputs
(``u_output_reg.fec_data[94]``, whose register stands 115 um from its pin)
and +151.3 ps from u_lane0/row_first to u_lane0/row_pop. A margin of 170 ps
at the tree stage gave +199.5 ps but moved the tree (section 5). The routed
repair of ``flow/ilv_top_revb/route_setup.tcl`` resized 286 cells (219 of
them to the low-threshold flavour) and routed 540 nets again, with no
violation left. The same repair without the threshold swaps gave +161.3 ps
for 9.4 um² more. The slack of run revb is listed below against revision A
and its metal-only change, in ps.

======  ======  =========  =========  =========  ========  ========  ========
Mode    Corner  Setup A    Setup 1.4  Setup B    Hold A    Hold 1.4  Hold B
======  ======  =========  =========  =========  ========  ========  ========
F1      SS      +175.7     +130.2     +169.0     +35.4     +35.4     +36.3
F1      TT      +208.6     +208.6     +213.0     +16.0     +16.0     +20.0
F1      FF      +186.3     +186.3     +189.6     +3.1      +3.1      +7.2
F2      SS      +175.7     +130.2     +169.0     +35.4     +35.4     +36.3
F2      TT      +223.5     +223.5     +227.2     +16.0     +16.0     +20.0
F2      FF      +200.3     +200.3     +203.4     +3.1      +3.1      +7.2
shift   SS      +542.5     +542.5     +560.8     +35.4     +35.4     +36.3
shift   TT      +679.7     +679.7     +694.6     +16.0     +16.0     +20.0
shift   FF      +757.0     +757.0     +769.2     +3.1      +3.1      +7.2
======  ======  =========  =========  =========  ========  ========  ========

The cells take 2,111.5 um² (revision A 2,096.9 um², limit 2,130): the band's
144 spare cells, version 3's logic, 116 hold buffers in place of 211 and the
setup repair. The top draws 90.801 mW (est.) in F1 against 90.704 mW and the
limit of 90.9 mW, with its own cells at 7.59 mW in place of 7.43 mW.

8. Sign-off
-----------

``signoff run signoff/ilv_top_revb.toml --record`` on run revb ended as
below, and wrote revision B's figures to ``runs/signoff.csv``. Excerpts:

::

   PASS  frozen       4 of 4 items passed      ports, pins, pin_order, outline: 0 changes
   PASS  equiv        6 of 6 items passed      2661 of 2661 registers' next states proved equal
   PASS  rtl          6 of 6 items passed      558 of 558 outputs proved equal to the RTL
   PASS  slack        63 of 63 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        7 of 7 items passed      cell_area_um2 2111.5 (at most 2130)
                                               power_mw 90.801 (at most 90.9)
                                               setup_slack_F1_SS_ns 0.16901 (at least 0.15)
                                               setup_slack_F2_SS_ns 0.16901 (at least 0.15)
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ilv_top_revb: 30 passed; not applicable: antenna, rebuilt, faults, record

The release runs of all eight configurations are recorded in
``runs/release_2_0.rst``.

9. Measured after the release
-----------------------------

``make power`` ran on the layout of run revb as built, with the routed spare
lane, and no stage was made again. Its activity runs passed (workload in F1
and skew_f2 in F2 with 256-cycle frames, and a shift through all 20 chains).
The power at TT is listed below in mW against run spare_base, with the SRAMs
at their Liberty power alone.

::

   PASS power activity F1 test=workload
   PASS power activity F2 test=skew_f2
   PASS power activity shift
   PASS scan shift: 20 chains, 17091 flops, 93 spare flops on no chain, 0 misses

==================  ================  ================  ================
Group               F1 (A / B)        F2 (A / B)        Shift (A / B)
==================  ================  ================  ================
SRAMs (Liberty)     22.829 / 22.768   22.855 / 22.793   3.197 / 3.196
Lanes (4, flat)     20.279 / 20.273   19.890 / 19.883   4.430 / 4.429
Clock network       1.303 / 1.430     1.225 / 1.346     0.220 / 0.238
Registers           2.451 / 2.473     2.211 / 2.230     0.465 / 0.469
Hold buffers        0.011 / 0.002     0.010 / 0.002     0.012 / 0.009
Other logic         4.071 / 4.093     3.657 / 3.674     0.569 / 0.569
Total               50.944 / 51.039   49.847 / 49.928   8.893 / 8.910
==================  ================  ================  ================

The top's own cells draw 7.998 mW in F1 against 7.836 mW. The hold buffer
group counts 114 cells, because hold6429 and hold6430 lie on clock nets and
count in the clock network. Each lane draws 4.889 to 5.164 mW in F1.

The port budget means were read again from the sign-off of run revb and
replace those of run spare_base in the Integration Notes, section 3.4. At SS
clk_core's mean fell from 307.5 to 298.0 ps, clk_cfg's from 351.3 to
310.0 ps and scan_clk's from 430.6 to 421.7 ps. The sign-off's reference
registers lie at most 0.3 ps off these means.

``make check-spares-revb`` now also judges the band clusters' spacing on
their placed cells' centres. The cells snap to sites, so b3 and b4, planned
30 um apart, stand 30.02 um apart as placed:

::

   PASS band clusters: 8 clusters of region band, centres within y 92.0 to 110.0 um, at most 30.0 um apart ...
   FAIL band placed spacing: clusters b3 and b4 have placed centres 30.02 um apart, more than 30.0 um

The layout and the limit stay, and this is a listed miss. The same rule
passes on a copy of the DEF and spare list with b4's cells moved 0.1 um
west (29.92 um), and fails on the spare top, which has no band clusters.

The netlist runs' BENCH FAIL and the SDF run's timing check violations
were traced after the release (run ``runs/netlist_sim.rst``). The unknown
fec_data bits came from the kit's SRAM model, which ORs each write into an
unknown array, and from the register file's synchronously reset flops
while clk_cfg is stopped in reset. With the testbench's SRAM model and a
known start for those flops, the workload ends BENCH PASS on revision B's
routed netlists (``make check-netlist``).

10. Not checked or left open
----------------------------

* The SRAM write monitor no longer compares the rows written into sets that
  a lane reset cuts off, so a wrong number of them would go unseen there.
* The timed netlist runs at SS end BENCH FAIL, because the testbench samples
  fec_* 500 ps after the clk_core edge at the pin while the outputs change
  up to 568 ps after it (run netlist_sim).
* Revision B's CTS result moved by up to 17 ps at the lane pins between
  trial layouts whose placements differed only in a few clusters. The tree
  of run revb needed no delay, and the balancing step was seen to act only
  in trials.
* The placed centres of band clusters b3 and b4 stand 30.02 um apart
  against the 30 um rule, so ``make check-spares-revb`` fails on revision B.
* Change (d) maps with 0.8 um to spare, and the mappings measure to the
  centroid of the registers served, so a gate may stand up to 53 um from
  one of them. (c) and (d) assume that the write decode and read select
  nets exist.
* The routed setup repair swapped 219 cells to the low-threshold flavour,
  which raised power by about 0.01 mW on the trial runs.
* Power was measured at the specification's clocks only.
