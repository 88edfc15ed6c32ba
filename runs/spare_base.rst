.. ----------------------------------------------------------------------------
.. spare_base.rst : both levels laid out again with spare cells
.. ----------------------------------------------------------------------------

Spare Base, Lane and Top with Spare Cells, signed off
=====================================================

1. Run
------

Release 1.3 lays both levels out again as the base that later metal-only
changes start from: the lane as ``ilv_lane_spare`` in ``flow/ilv_lane_spare``
and the version 2 top as ``ilv_top_spare`` in ``flow/ilv_top_spare``, on the
new lane's views. The spare clusters follow the Jepara-ILV Specification,
section 14. The lane keeps the floorplan and pin scripts of run 005 and the
top those of the version 2 top, and each sign-off configuration holds ports,
pins, pin order and outline frozen against that layout. The scripts of
releases 1.0 to 1.2 are unchanged and still rebuild their layouts.

Both levels take the hold methods of release 1.2. Before routing, the tree
and shift stages and the global route repair only ends whose estimate lies
more than 11 ps under zero, since placement estimates have missed extracted
hold by up to 16 ps either way, and the top's placement repair leaves the
SRAM inputs to the tree stage. Every mode is then settled to 5 ps on the
filled route in a session of its own at the fast corner, with the
constraints read after the extraction, as sign-off reads them. The lane's
100 ps between its lane-clock and clk_core registers in shift gives way to
the stated windows of section 14.8 of the specification.

A layout from synthesis to GDS took about two minutes for the lane and
three to four for the top on 8 threads. On the final layouts
``signoff run signoff/ilv_lane_spare.toml --record`` ended SIGNOFF PASS with
28 checks passed, and ``signoff run signoff/ilv_top_spare.toml --record``
with 30, frozen and goals among them on both (record is not applicable in a
run that writes the record).

.. image:: spare_base_lane.png
   :width: 240
   :alt: placed spare lane, its six spare clusters highlighted

.. image:: spare_base_top.png
   :width: 360
   :alt: placed spare top, grid clusters and the pool highlighted

The pictures (``make spare-picture``) show the lane's six clusters and the
top's grid clusters in green, with the top's pool at the event counters and
the register file's address registers in yellow.

2. Spares as built
------------------

``make check-spares`` reads each routed DEF against the spare list that the
flow wrote when it made the spares. The spares by kind and region are
listed below. Ties are the clusters' tie cells.

=========  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
Region     inv     buf     nand2   nor2    and2    aoi22   oai22   ao22    xor2    flop    ties    cells
=========  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
lane       30      30      30      30      24      12      12      24      12      12      18      234
channel0   3       3       3       3       6       3       3       3       3       3       6       39
channel1   3       3       3       3       6       3       3       3       3       3       6       39
channel2   3       3       3       3       6       3       3       3       3       3       6       39
channel3   3       3       3       3       6       3       3       3       3       3       6       39
east       3       3       3       3       6       3       3       3       3       3       6       39
south      9       9       9       9       18      9       9       9       9       9       18      117
north      8       8       8       8       16      8       8       8       8       8       16      104
pool       11      14      18      18      68      6       6       18      5       5       19      188
top        43      46      50      50      132     38      38      50      37      37      83      604
=========  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======

The check's lines on the two layouts follow.

::

   lane  PASS spare list: 234 of 234 listed spares in the DEF, in 6 clusters
   lane  PASS spare ties: 492 of 492 spare inputs on 18 tie nets of their own clusters, 216 of 216 outputs open
   lane  PASS spare reach: largest distance 17.01 um (_14671_ to cluster g2) over 13318 placed cells, limit 20.0 um
   lane  PASS spare share: 216 spares without ties, 1.622% of 13318 placed standard cells, limit 1.5%
   top   PASS spare list: 604 of 604 listed spares in the DEF, in 37 clusters
   top   PASS spare ties: 1279 of 1279 spare inputs on 83 tie nets of their own clusters, 521 of 521 outputs open
   top   PASS spare reach: largest distance 15.94 um (hold6996 to cluster c13) over 9420 cells outside the
         routing band (y 92.064 to 110.430 um), limit 21.2 um
   top   PASS spare share: 352 grid spares without ties, 2.509% of 14028 placed standard cells, limit 1.5%
   top   PASS spare pool: 86 AND-capable and 83 other of 169 pool spares within 15.0 um of
         u_event_counters.* or u_regfile.*, limits 64 and 25

After every stage from placement on, the flow wrote the spare list again
from the stage's database and compared it with the list made after global
placement: 234 lane spares and 604 top spares were unchanged at every stage,
through the routed hold repair to the final database.

3. Dry mapping of the version 2 change
--------------------------------------

``make check-spare-mapping`` (``scripts/spare_mapping.py``) takes the 82
cells of release 1.1's ECO in the spares' two-input kinds, 97 pieces, and
maps each onto a distinct free spare of a usable kind within 30 um
(Manhattan) of the centroid of the registers that its cell serves. It
writes no layout. Its result on the spare top follows.

::

   group          cells pieces mapped largest_um  link_um  spares used
   clear decode       6     14     14       19.2     49.9  and2 pool 4, inv pool 1, nand2 grid 1, nand2 pool 4,
                                                           nor2 grid 1, nor2 pool 3
   clear buffers      5      5      5       11.7     49.9  buf pool 5
   counter gates     64     64     64       18.4     20.4  and2 grid 2, and2 pool 62
   ID                 7     14     14       26.7     69.9  and2 grid 3, and2 pool 1, ao22 grid 1, ao22 pool 1,
                                                           inv grid 1, inv pool 1, nand2 pool 4, nor2 pool 2
   PASS spare mapping: 97 pieces of 82 cells on distinct spares, largest distance 26.7 um of 30.0

The longest new connection is 69.9 um, from an ID spare to a register that
it reads. Left over are, in the pool, 1 and2, 17 ao22, 9 buf, 9 inv, 10
nand2, 13 nor2, 6 aoi22, 6 oai22, 5 xor2 and 5 flops, and on the grid 30 to
59 of each kind. The counter gates took 62 of the pool's 64 AND2 and 2 from
the grid, so a second change of that size would take the pool's AO22.

4. Hold buffers
---------------

``make check-hold`` counts the hold buffers of each routed level by the
stage that inserted them and the path class that they serve, and times each
one's worst path at FF on the final parasitics in every mode. The lane's
census before and after is listed below. Run 005's figures are those of
release 1.2's census (``runs/v2_hold_recovery.rst``).

=====================================  ==================  ==================
Lane                                   Run 005             Spare lane
=====================================  ==================  ==================
Hold buffers                           1,511               569 (limit 755)
From the tree stage                    864                 7
From the shift repair                  515                 79
From global routing                    132                 0
From the routed repair                 0                   483
Scan inputs between leaves             1,161               416
Lock-up latches, across domains        12                  3
Functional D pins                      134                 143
Ports                                  204                 7
Needed in every mode                   619                 416
Needed in shift alone                  102                 153
Needed by no mode                      790                 0
=====================================  ==================  ==================

The spare top has 211 hold buffers (limit 546, version 2: 546): 48 from the
tree stage, 122 from the shift repair and 41 from the routed repair, of
which 111 serve ports, 47 paths into other lane pins, 39 scan inputs between
leaves and 14 other ends. One is needed by no mode at the final timing
(version 2: 134).

5. Before and after
-------------------

The sign-off figures of each level against its predecessor are listed
below. Power is the sign-off command's, over the workload in F1 at TT.

=======================  ============  ============  ============  ============
Figure                   Lane, 005     Spare lane    Top, v2       Spare top
=======================  ============  ============  ============  ============
Placed cells             14,260        13,552        14,304        14,632
Cell area                2,407.0 um²   2,355.4 um²   2,051.5 um²   2,096.9 um²
Power, F1                5.1996 mW     5.1095 mW     91.006 mW     90.704 mW
Hold buffers             1,511         569           546           211
Spares                   0             216           0             521
Static IR drop           0.25%         0.40%         0.51%         0.51%
DRC, router              0, 0          0, 0          0, 0          0, 0
=======================  ============  ============  ============  ============

The goals of both configurations were judged by the sign-off command: the
lane's cell area below 2,407.0 um², power below 5.1996 mW and setup at SS of
at least +34.5 ps in F1 and F2, and the top's cell area at most 2,117.7 um²
(2,051.5 um² and the 66.2 um² of spares that the specification plans), power
below 91.006 mW and setup at SS of at least +100 ps.

The power of each mode at TT from ``make power``, which runs the testbench's
workload on the routed netlists of the top with the lanes flat, is listed
below, in mW.

=====  ===========  ===========  ======================  ======================
Mode   Top, v2      Spare top    Lanes each, v2          Lanes each, spare
=====  ===========  ===========  ======================  ======================
F1     51.237       50.944       4.967 to 5.265          4.875 to 5.175
F2     50.150       49.847       5.031 to 5.088          4.936 to 4.999
shift  8.969        8.893        1.112 to 1.138          1.096 to 1.122
=====  ===========  ===========  ======================  ======================

The sign-off's setup and hold slack of every mode and corner are listed
below, in ps.

======  ======  =================  =================  =================  =================
Mode    Corner  Lane 005           Spare lane         Top v2             Spare top
                setup, hold        setup, hold        setup, hold        setup, hold
======  ======  =================  =================  =================  =================
F1      SS      +34.5, +20.9       +37.0, +11.4       +173.0, +38.6      +175.7, +35.4
F1      TT      +78.4, +14.5       +79.3, +11.5       +205.2, +19.7      +208.6, +16.0
F1      FF      +103.5, +7.8       +103.6, +4.2       +186.4, +8.0       +186.3, +3.1
F2      SS      +34.5, +23.7       +37.0, +22.7       +173.0, +38.6      +175.7, +35.4
F2      TT      +78.4, +14.5       +79.3, +11.5       +220.3, +19.7      +223.5, +16.0
F2      FF      +103.5, +7.8       +103.6, +4.2       +200.9, +8.0       +200.3, +3.1
shift   SS      +723.8, +23.6      +726.1, +22.7      +537.4, +35.2      +542.5, +35.4
shift   TT      +819.2, +14.5      +820.7, +8.5       +680.2, +15.6      +679.7, +16.0
shift   FF      +869.0, +5.2       +870.1, +3.5       +760.3, +2.3       +757.0, +3.1
======  ======  =================  =================  =================  =================

The lane's hold at FF fell from +7.8 to +4.2 ps, since its hold is now
settled to the 5 ps margin on extracted wires and nothing is added on
estimates.

6. Clocks at the lane pins and flat timing
------------------------------------------

``make check-lane-window`` reads the routed top in shift at each corner and
holds every lane's clk_core arrival against its clk_hb and clk_lb pins
inside the lane's window, and the two lane clock pins inside the branch
window (specification, section 14.8).

::

   PASS lane clock window SS: clk_core 66.9 to 161.2 ps after the lane clock pins, clk_hb and clk_lb up to 34.3 ps
        apart, window 40 to 200 ps, branches 50 ps
   PASS lane clock window TT: clk_core 46.1 to 120.8 ps after the lane clock pins, clk_hb and clk_lb up to 25.6 ps
        apart, window 30 to 150 ps, branches 38 ps
   PASS lane clock window FF: clk_core 36.4 to 97.8 ps after the lane clock pins, clk_hb and clk_lb up to 19.8 ps
        apart, window 25 to 110 ps, branches 30 ps

``make check-flat`` times the top's and the four lanes' routed netlists and
parasitics together in every mode and corner, against the top's own
sign-off slack. Its figures follow, in ps.

======  ======  ==============  ==============  =============
Mode    Corner  Setup, flat     Hold, flat      Hold, top's
                                                sign-off
======  ======  ==============  ==============  =============
F1      SS      +166.3          +23.9           +35.4
F1      TT      +209.1          +12.2           +16.0
F1      FF      +187.0          +5.1            +3.1
F2      SS      +170.6          +23.9           +35.4
F2      TT      +223.7          +12.2           +16.0
F2      FF      +200.8          +5.1            +3.1
shift   SS      +482.4          +23.2           +35.4
shift   TT      +637.1          +11.9           +16.0
shift   FF      +723.8          +3.3            +3.1
======  ======  ==============  ==============  =============

::

   PASS flat timing: 18 results, worst slack 3.3 ps, 0 misses
   PASS boundary timing: flat and view slack within 3.0 ps in every class, 52 rows beyond it covered by a
        listed term

Before the branch window of the specification's section 14.8, the flat check
of an earlier layout of the spare top missed hold by 2.2 ps in shift at FF,
from ``u_lane1/u_clock_mux.lb_select_stage2`` to
``u_lane1/u_clock_mux.hb_select_stage1`` and the like. The lane had repaired
those synchronizers to its 5 ps margin, and the top's clk_hb and clk_lb
trees reached the two pins up to 18 ps apart. The lane's shift constraints
now keep the branch window between the two branches, and the top's clock
check holds it.

7. Boundary terms on the new lane
---------------------------------

The boundary terms (``tests/boundary_terms_spare.txt``) were sized again
on the spare top, before its sign-off run with ``--record``, by
``scripts/boundary_terms.py`` from the flat check's comparison of every lane
pin class with release 1.2's terms: each term is the largest difference of
its mode, class, check and side over SS, TT and FF, with an allowance of 5%
and at least 2 ps, rounded up. Two classes that stood under 3 ps on the
version 2 top passed it here, and take the causes of
``tests/boundary_causes_spare.txt``. The largest difference of each class
and check over every mode and corner is listed below, in ps, view slack
less flat slack.

=========  ======  ==================  =============  ============  ==========
Class      Check   Spare top           Mode, corner   Version 2     Term
=========  ======  ==================  =============  ============  ==========
cfg        hold    +3.25               shift, SS      +1.30         6 ps
cfg        setup   +177.39             F2, SS         +176.95       187 ps
dm         hold    +3.15               shift, SS      +3.26         6 ps
dm         setup   -1.85               F1, SS         -0.82
row_in     hold    -11.29              F1, SS         -11.77        14 ps
row_in     setup   -0.30               F1, SS         -0.41
row_out    hold    +0.13               F1, SS         +0.17
row_out    setup   -0.30               F1, SS         -0.41
scan_in    hold    -0.25               shift, SS      -0.21
scan_in    setup   +188.69             F2, SS         +188.29       199 ps
scan_out   hold    +10.77              shift, SS      +10.97        13 ps
scan_out   setup   -217.52             F2, SS         -223.35       229 ps
status     hold    +10.62              shift, SS      +10.47        13 ps
status     setup   -206.46             F2, SS         -213.64       217 ps
=========  ======  ==================  =============  ============  ==========

The lane clock insertion terms moved by up to 7 ps with the new lane, as
the review of the plan expected, and the release 1.2 sizes (177, 224 and
214 ps) would have held only by 0.1 to 6.5 ps. The scan_out setup class
also has an optimistic side in shift (+3.03 ps at SS, 6 ps term). Every row
beyond 3 ps has positive flat slack, which the comparison requires.

8. Other own checks
-------------------

The other own checks of release 1.2 ran on both spare layouts, in the
``make signoff`` of a fresh clone of commit 6bdf7d4, whose layouts are those
of this record byte for byte (same DEF checksums). Their results are listed
below.

=====================================  ====================================================
Check                                  Result
=====================================  ====================================================
Scan shift, lane (``check-scan``)      4 chains, 3,609 flops, 12 spare flops on no chain,
                                       0 misses
Scan shift, top                        20 chains, 17,090 flops, 85 spare flops on no
                                       chain, 0 misses
Utilization at the floorplan           lane 62.5%, top 56.1%, SLVT 0%
Clock trees of the lane                skew 13.1 (clk_core), 24.9 ps (lane clocks) at SS
Clock mux switch, lane netlist         13 switches, at most 3 old and 3 new cycles
Four-state reset, both netlists        pass on the synthesized netlists of both spare
                                       levels
Pin checks, version 2 RTL              0 failing
Hold census                            lane 569 (limit 755), top 211 (limit 546)
Congestion of the top                  FAIL: 1 track over on 1 gcell (M4 at 97.5, 4.0 um)
Hand-off timing                        18 sessions, 0 misses, largest difference 13.9 ps
                                       (lane, shift, SS)
=====================================  ====================================================

The congestion check is a miss. The global route of the spare top left one
track over capacity at the middle of the south strip, where the fec output
wiring is densest (M2, M4 and M6 at 95% or more over x 80 to 112 um), and
the router's own count agrees. Release 1.2's global route there had 2
tracks over by the router's count, which the check read as 0 in its gcells.
Detailed routing ended with 0 violations, and sign-off's DRC found none.
Three other layouts of the spare top gave 0, 7 and 5 gcells over, with the
south clusters in the strip's middle rows and at the channel mouths, on
other lane views, and higher up in the strip. The figure moves with every
layout, and no layout was kept for its figure alone.

9. Not checked and weak
-----------------------

* The first layouts broke the checks written for them, and each cause was
  fixed in the flow: the spare script ordered rows by their distance across
  alone, so clusters where macros split the rows were strung over up to
  170 um and the top's pool missed the counters (spare check and dry
  mapping failed); the lane's spares were 1.466% of its cells against
  1.5%; the spare flops' clock pins were left floating and sign-off failed
  them as undriven; the small-clock-tree step of the tree stage tried to
  buffer their tie net; the divider's level choice found no tree level that
  kept clk_cfg ahead and stopped; and the first two lane windows were broken
  by later top layouts.
* In the final layout no level of the clk_core tree keeps clk_cfg ahead of
  the event counters, so the divider hangs at the root and clk_cfg trails
  them by 25.3 ps on the tree stage's estimate at SS (version 2: 13.4 ps
  ahead). The counter reads and the clear path are timed, and pass, with
  3 hold buffers between clk_cfg and clk_core.
* The top's placement changes with every change of the lane's views, and
  its hold buffers, lane clock arrivals and congestion moved with it. Once
  the clusters were compact, the top's hold buffers ranged from 98 to 388
  over its layouts; the first layout, with clusters strung along the SRAM
  channels' rows, took 867, 735 of them on SRAM pins. The windows rest on
  the version 2 top and four layouts of the spare top, two later layouts
  fell inside them, and a later top may need them wider at SS or TT, which
  costs the lane nothing, or at FF, which costs lane hold buffers.
* The lane's hold at FF is +4.2 ps in F1 and F2 and +3.5 ps in shift,
  against run 005's +7.8 and +5.2 ps, because nothing is repaired beyond
  the 5 ps margin. Flat timing at FF read +5.1 and +3.3 ps.
* The dry mapping measures reach from the centroid of a gate's registers
  and wire length between cell origins; it builds no netlist of the change
  and times nothing. The counter gates take 62 of the pool's 64 AND2.
* The faulty input of the dry mapping removes every pool AND2 and AO22; it
  was seen to fail against a base that passes.
* Power per mode comes from zero-delay runs with every flop started at 0,
  as in release 1.2.
* The lane's timing views are written from the flow constraints, as in
  release 1.2, so the windows are not part of them; the top times the lane
  pins by the views and the windows by its own clock check.
