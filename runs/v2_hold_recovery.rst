.. ----------------------------------------------------------------------------
.. v2_hold_recovery.rst : hold and power recovery of the version 2 top
.. ----------------------------------------------------------------------------

Top v2, Hold and Power Recovery, signed off
===========================================

1. Run
------

Release 1.2 lays the version 2 top out again from synthesis. Its RTL is the
release's RTL with ``eco/counter_clear.patch``, as the ECO of release 1.1
synthesizes it, and the die, ports, pins and lanes (run 005) are those of
1.1. The routed top of 1.0 and 1.1 carried 1,963 hold buffers among 15,677
placed cells. The causes were read on the 1.1 database first (section 2),
and the fixes went into ``flow/ilv_top_v2`` and the version 2 constraints
(section 3). The scripts of 1.0 and 1.1 are unchanged, so both still rebuild
with the DEFs that they were signed off on.

The version 2 top has 546 hold buffers among 14,304 placed cells.
``signoff run signoff/ilv_top_v2.toml --record`` ended SIGNOFF PASS with 30
checks, among them frozen and goals. A layout from synthesis to GDS took
about two minutes on 8 threads, so each idea was judged on the hold census
of a complete layout.

.. image:: v2_hold_recovery.png
   :width: 320
   :alt: routed version 2 top

2. Diagnosis of release 1.1
---------------------------

2.1 Hold buffers by stage and class
...................................

``make check-hold`` (``scripts/hold_census.tcl`` and ``hold_census.py``)
names each hold buffer's stage by the first stage database that holds it,
and times the worst hold path through it in each mode at FF on the final
parasitics. Its class follows from the path's ends, and the modes that need
it are those whose slack, less the delay of the hold buffers on the path,
falls under the margin that its stage repaired to (15 ps in placement, tree
and shift, 20 ps on the route). The 1.1 census is listed below.

=====================================================  =========  =====  =====  ======  =====
Class                                                  Placement  Tree   Shift  Route   All
=====================================================  =========  =====  =====  ======  =====
Scan input, launch and capture on one clock leaf       0          0      0      139     139
Scan input, two leaves of one domain                   0          212    0      190     402
Functional D pin, between clk_cfg and clk_core         0          8      1      0       9
Functional D pin, within one domain                    0          2      0      37      39
Into a lane configuration pin                          0          0      451    2       453
SRAM pins                                              33         163    17     538     751
Ports                                                  0          139    30     1       170
All                                                    33         524    499    907     1,963
=====================================================  =========  =====  =====  ======  =====

No buffer lies on a path into a lane scan input, a lock-up latch or a lane
output. The modes that need them are listed below.

=====================================================  ===========  =====  ======
Class                                                  All modes    Shift  F1, F2
=====================================================  ===========  =====  ======
Scan input, one leaf and two leaves                    539          0      0
Functional D pin, both                                 38           6      1
Into a lane configuration pin                          0            447    0
SRAM pins                                              734          0      0
Ports                                                  0            164    6
=====================================================  ===========  =====  ======

Another 28 buffers are needed by no mode at the final timing. The medians of
each class at its binding mode are listed below, at FF. Skew is the capture
clock less the launch clock, derates included, and the requirement is the
library hold, the uncertainty and the clock reconvergence credit together.

=====================================  ==========  ==============  =================
Class                                  Skew (ps)   Requirement     Slack without
                                                   (ps)            buffers (ps)
=====================================  ==========  ==============  =================
Scan input, one leaf                   +25.4       -5.9            +17.3
Scan input, two leaves                 +25.2       +7.7            +10.3
Functional D pin, crossing             +120.4      +5.7            -26.1
Functional D pin, one domain           +27.6       +6.1            +18.4
Into a lane configuration pin          0 (bound)   +100.0 (bound)  -34.0
SRAM pins                              -5.1        +51.0           +3.1
Ports                                  +114.0      -1.1            -38.5
=====================================  ==========  ==============  =================

Three things stand out. The 20 ps routed margin put 907 buffers on paths
that met hold by 3 to 18 ps (scan inputs, SRAM pins). The 100 ps bound into
the lanes' configuration pins took 453 buffers. The SRAMs, clocked about
60 ps ahead of their bank interface at SS, still needed 751 buffers against
their 50 ps input hold.

The lane of run 005 (not laid out again) carries 1,511 hold buffers: 864
from its tree stage, 515 from its shift repair and 132 from global routing.
By class they are 1,161 on scan inputs between leaves, 12 on a lock-up
latch, 134 on functional D pins and 204 at ports. 619 are needed in every
mode, 102 in shift alone, and 790 by no mode at its final timing, since the
lane repaired on placement estimates with a 5 ps margin.

2.2 The 12.8 ps gap
...................

The lane views had no hold check at all on ``scan_in``. The views are
written from the lane's flow constraints, whose ``set_false_path -hold
-from`` on ``lane_rst_n``, ``core_rst_n`` and ``scan_in*`` the model writer
honours, so each scan input carried setup arcs only, at every corner. The
same held for ``cfg_*`` and, on the output side, for ``scan_out`` and
``sts_*``. Neither the shift repair nor the top's sign-off could therefore
see a path into a lane chain, whatever the margin, and the 12.8 ps compared
the flat slack at a lane chain head with the view slack of another endpoint.
The 20 ps margin covered it by padding every other path.

Timed term by term on a view written with the scan inputs' hold check, the
worst flat path (``scan_in[0]`` to ``u_lane0/u_row_out.row_data[30]/SI``,
shift, FF) agrees within 0.25 ps, as listed below.

==================================================  ===============  ===============
Term (ps)                                           Flat             View
==================================================  ===============  ===============
Launch, reference pin of the top's scan_clk tree    231.292          231.292
Data arrival at the lane boundary                   281.895          281.854
Capture clock at the lane boundary                  212.597          211.682
Internal clock + library hold - internal data       49.899           51.026 (arc)
Clock uncertainty / reconvergence credit            10.000 / 0       10.000 / 0
Slack                                               9.399            9.146
==================================================  ===============  ===============

The arc carries the lane's derated internal clock latency (x1.05) and data
delay (x0.95) and leaves the uncertainty to the top, so nothing is counted
twice or lost. The 0.25 ps is the lane's 1.1 ps clock wire, counted inside
the arc on one side and up to the first gate on the other.

2.3 Shift timing and the stand-in bounds
........................................

Shift timing with scan_en held at 1 still checks the functional D pins of
the scan flops. The kit's SDFHx1 has hold checks on D conditioned on SE and
SI, and also one without a condition, which case analysis cannot turn off.
F1 and F2 check the SI pins in the same way. The shift mode therefore times
the capture cycle as well, which is why 1.1's shift bounds stood in for it.

Of the 1,406 buffers of the shift and routed repairs, 1,077 sit on
functional paths (453 into lane configuration pins, 555 on SRAM pins, 31 at
ports, 38 on D pins) and 329 on scan inputs. The 100 ps minimum delay into
the lanes' configuration pins cost the 453 buffers of its class. The lane's
100 ps between its lane-clock and clk_core registers cost 146 of the lane's
buffers (134 on the FIFO pointer and row data D pins, 12 on one lock-up
latch).

2.4 The clk_cfg insertion rise
..............................

The clk_cfg tree itself did not grow. Between top_004 (rebuilt from its
commit for this purpose) and top_005 the divider's clock pin moved one level
down the clk_core tree, as the segment table below shows at SS (mean of early
and late arrival, routed parasitics).

==============================================  ========  ========  =======
Segment (ps)                                    top_004   top_005   Change
==============================================  ========  ========  =======
clk_core port to the core test mux               19.9      24.7     +4.8
Core test mux, root buffer                       56.8      58.3     +1.5
Root buffer output to the divider's clock pin     0.2      46.2     +46.0
Divider, inverter, cfg test mux                 108.9     111.7     +2.8
clk_cfg tree to the registers                   108.0     109.2     +1.1
Total                                           293.9     350.2     +56.3
==============================================  ========  ========  =======

The tree stage hangs the divider on the level whose lead of clk_cfg over the
counters' clk_core lies nearest 0 ps. The root net and the level below lay
about 63 ps apart, and in top_005 the counters' clk_core arrival was 5 to
8 ps later, which put both about 31 ps from the aim (+31.3 and -31.7 ps).
The deeper level won by a fraction of a picosecond and added a BUFx12 and a
146 um detour. The smaller die, the clock routing layers from M5 and the
pin move changed the delay by no more than 5 ps each, and only tipped the
tie. At FF clk_cfg went from 8.0 ps ahead of clk_core to 20.0 ps behind it,
which took the hold slack of the 35 counter reads into the register file
from +36 to about +5 ps before repair, and three buffers.

2.5 Power per mode
..................

The 1.1 top's power at TT (the sign-off power corner) is listed below in mW,
from zero-delay simulations of the routed top with the lanes as their routed
netlist (``make power``): the workload run for F1, the skew_f2 run for F2
(the testbench's sustained F2 run) and scan shift through every chain for
shift. Every pin was annotated from the dumps. The figures are those of the
release's run, in which the functional runs start every flop at 0 (runs
``release_1_2``). A first run from X gave F1 and F2 totals 0.05 and 0.03 mW
lower.

==================  ========  ========  ========
Group (mW)          F1        F2        Shift
==================  ========  ========  ========
SRAMs (Liberty)     22.810    22.837    3.198
Lanes (4, flat)     20.637    20.252    4.498
Clock network       1.340     1.260     0.231
Registers           2.461     2.219     0.467
Hold buffers        0.177     0.152     0.078
Other logic         3.978     3.573     0.542
Total               51.402    50.292    9.014
==================  ========  ========  ========

Sign-off's 91.165 mW for F1 counts the top's cells and SRAMs from the same
workload (30.367 mW), each SRAM's 5 mW of the specification on top of its
Liberty power, and each lane's 5.2 mW from the lane's own run. Counted that
way this split gives 91.565 mW, 0.4 mW above sign-off, whose activity run
differs. The hold buffers draw 0.3% of F1 power, so their removal is mostly
an area figure.

3. Fixes
--------

Each fix below goes to the cause of a class in section 2. The lane was not
laid out again.

* **Lane views with the boundary's hold checks** (``make views-v2`` on the
  lane, ``build/ilv_lane/views_v2``). The views are written from the lane's
  flow constraints without the three hold exceptions on ``scan_in*``,
  ``scan_out*`` and ``cfg_*``, which stay in the lane's own layout. The
  top's F1 and F2 constraints already waive hold through those pins, so only
  shift reads the new checks. This removes the 12.8 ps gap where it arose.
* **Capture timed on the views.** The version 2 shift constraints
  (``constraints/ilv_top_v2_shift.sdc``) drop the 100 ps minimum delay into
  the lanes' configuration pins. The race that it stood for is now timed by
  the views' hold check against the lane clock that captures each pin, and
  the flat check times the same paths on the lane netlist. No bound was
  loosened without its path being timed in its place.
* **Margins of 5 ps in every stage and mode.** The views now time every
  path that crosses a lane pin, so the routed repair keeps the 5 ps that the
  flow's extraction needs against sign-off's, as F1 and F2 do. The routed
  repair now runs in F1, F2 and shift in turn, one session a mode
  (``ECO_HOLD_SDCS``), so that the lower margin before routing is settled
  on extracted wires in every mode.
* **SRAM clocks 90 ps ahead.** The SRAMs' inputs had 545 ps of setup slack
  and need 50 ps of hold. Their clock buffers now hang on the tree level
  that puts them nearest 90 ps ahead of their bank interface at SS (90.4 to
  101.0 ps in the log), in place of 60 ps.
* **Divider on the deepest level that keeps clk_cfg ahead.** The tree
  stage now takes the level nearest 0 ps whose lead is not negative, so a
  near tie can no longer put clk_cfg behind clk_core. It chose the root net
  at +13.4 ps.

Two further ideas were judged on the census of a complete layout and
dropped. Both aimed to bring the clk_cfg registers, which in test mode take
scan_clk straight through their test mux and clock about 115 ps ahead of the
rest at FF, to the mean scan_clk arrival. Hanging the mux's scan input on
the clk_core tree let clk_core reach the clk_cfg tree through it while
test_mode is free in the flow constraints, and with that path stopped the
port budgets still rose. Eleven buffers on the scan input instead gave 741
hold buffers in place of 546, because the AXI inputs, which outnumber the
outputs, then needed hold against the port reference (390 buffers at ports
against 141). The released layout keeps the early clk_cfg in test mode.

4. Results
----------

4.1 Hold buffers
................

The census of the version 2 top (``make check-hold`` with a limit of 981) is
listed below, in the classes of section 2.1, with 1.1's totals beside it.
Every stage repaired to 5 ps.

=====================================================  =========  =====  =====  ======  =====  =====
Class                                                  Placement  Tree   Shift  Route   All    1.1
=====================================================  =========  =====  =====  ======  =====  =====
Scan input, one leaf                                   0          0      0      0       0      139
Scan input, two leaves of one domain                   0          102    4      6       112    402
Scan input, across a lock-up latch                     0          1      0      0       1      0
Functional D pin, between clk_cfg and clk_core         0          3      3      0       6      9
Functional D pin, within one domain                    0          25     5      0       30     39
Into a lane configuration pin                          0          0      215    0       215    453
SRAM pins                                              41         0      0      0       41     751
Ports                                                  0          63     78     0       141    170
All                                                    41         194    305    6       546    1,963
=====================================================  =========  =====  =====  ======  =====  =====

::

   PASS hold census: 546 hold buffers against a limit of 981

336 buffers serve shift alone (196 on the real capture race into the
lanes' configuration pins, 134 on the AXI ports' shift budgets and 6 on
crossings), 76 serve every mode, and 134 are needed by no mode at the final
timing. Those were added on placement estimates before routing. The SRAM
pins keep 41 buffers in place of 751, all from placement and none needed at
the final timing, and the scan inputs 113 in place of 541.

4.2 Before and after
....................

The figures of the two sign-off runs and of the project's checks are listed
below. The sign-off runs are ``runs/signoff.csv``'s, and the checks ran in
``make checks`` on the same layouts.

=========================================  ====================  ====================
Figure                                     1.1 (eco1)            1.2 (v2)
=========================================  ====================  ====================
Hold buffers, all stages                   1,963                 546 (goal <= 981)
Placed cells                               15,677                14,304
Cell area                                  2,157.0 um2           2,051.5 um2
F1 power, sign-off                         91.165 mW             91.006 mW
Setup, SS, F1 / F2 / shift                 +167.5 / +167.5 /     +173.0 / +173.0 /
                                           +529.9 ps             +537.4 ps
Hold, FF, F1 / F2 / shift                  +17.0 / +17.0 /       +8.0 / +8.0 /
                                           +10.9 ps              +2.3 ps
clk_cfg insertion, SS (flat check)         353.2 to 361.1 ps     328.0 to 335.6 ps
clk_core insertion, top, SS (flat check)   306.5 to 326.0 ps     307.5 to 334.4 ps
Flat timing, worst                         +7.6 ps               +5.1 ps
Wire length                                267,840 um            260,860 um
Static IR drop                             0.51%                 0.51%
=========================================  ====================  ====================

The setup and hold slack of every mode and corner is listed below, in ps,
from the two sign-off runs.

======  ======  ==========  ==========  =========  =========
Mode    Corner  Setup, 1.1  Setup, 1.2  Hold, 1.1  Hold, 1.2
======  ======  ==========  ==========  =========  =========
F1      SS      +167.5      +173.0      +47.0      +38.6
F1      TT      +205.6      +205.2      +28.7      +19.7
F1      FF      +186.6      +186.4      +17.0      +8.0
F2      SS      +167.5      +173.0      +47.0      +38.6
F2      TT      +219.6      +220.3      +28.7      +19.7
F2      FF      +200.3      +200.9      +17.0      +8.0
shift   SS      +529.9      +537.4      +55.8      +35.2
shift   TT      +673.5      +680.2      +27.9      +15.6
shift   FF      +753.2      +760.3      +10.9      +2.3
======  ======  ==========  ==========  =========  =========

Hold now closes with the 5 ps margin in every mode, so its slack is lower
by design. The worst, +2.3 ps in shift at FF, runs from ``scan_in[17]`` to
``u_read_rotate.read_data[27]/SI``. The flow's routed repair read that path
at +8.6 ps, because it takes the port budget's reference pin from the fast
corner alone, while sign-off chose another register of equal mean arrival.

The power of each mode and group at TT is listed below in mW, from ``make
power`` on both tops in the release's runs. The hold buffers' group holds 544
of the version 2 top's 546. The other two drive clock pins and count with
the clock network.

==================  ================  ================  ================
Group (mW)          F1, 1.1 / 1.2     F2, 1.1 / 1.2     Shift, 1.1 / 1.2
==================  ================  ================  ================
SRAMs (Liberty)     22.810 / 22.773   22.837 / 22.798   3.198 / 3.197
Lanes (4, flat)     20.637 / 20.639   20.252 / 20.254   4.498 / 4.498
Clock network       1.340 / 1.344     1.260 / 1.269     0.231 / 0.228
Registers           2.461 / 2.466     2.219 / 2.223     0.467 / 0.467
Hold buffers        0.177 / 0.030     0.152 / 0.025     0.078 / 0.027
Other logic         3.978 / 3.985     3.573 / 3.580     0.542 / 0.552
Total               51.402 / 51.237   50.292 / 50.150   9.014 / 8.969
==================  ================  ================  ================

F1 falls by 0.165 mW and F2 by 0.142 mW, of which the hold buffers give
0.147 and 0.127 mW and the SRAMs, with fewer buffers on their pins, 0.037
and 0.039 mW. Shift falls by 0.045 mW. Sign-off's F1 figure fell by 0.159 mW
(91.165 to 91.006 mW).

4.3 Flat timing against the lane views
......................................

The flat check now also times the worst path through each class of lane
pins on the lane netlists and on the views, in every mode and corner, and
fails where the two differ by more than 3 ps unless a term that Liberty
cannot express accounts for the row (``tests/boundary_terms.txt``, each
term with its side and size). The worst difference of each class over the
nine modes and corners is listed below, view less flat, in ps.

==============  =====  =========================  =======================  ===========================================
Class           Check  1.1 (views of 1.0)         1.2 (second views)       Term beyond 3 ps
==============  =====  =========================  =======================  ===========================================
scan_in         hold   no view check (16 pins)    -0.2                     none
cfg_*           hold   +54.1 (100 ps bound)       +1.3                     none
dm_*            hold   +3.2 (shift, SS)           +3.3 (shift, SS)         lane clock OR in shift, 4 ps
row_pop         hold   -12.0                      -11.8                    lane clk_core reconvergence credit, 12 ps
row_*           hold   +0.1                       +0.2                     none
scan_out        hold   +10.8                      +11.0                    lane clock OR in shift, 11 ps
sts_*           hold   +10.5                      +10.5                    lane clock OR in shift, 11 ps
scan_in, cfg_*  setup  +188.2, +194.7             +188.3, +176.9           bounds that ignore clock latency (F1, F2)
scan_out,       setup  -226.6, -213.5             -223.3, -213.6           bounds that ignore clock latency (F1, F2),
sts_*                                                                      status paths off in shift (87 ps)
dm_*, row_*     setup  -0.8, -6.2                 -0.8, -0.4               none
==============  =====  =========================  =======================  ===========================================

::

   PASS flat timing: 18 results, worst slack 5.1 ps, 0 misses
   PASS boundary timing: flat and view slack within 3.0 ps in every class, 49 rows beyond it covered by a listed term

Three terms stay that a Liberty view cannot express.

* In shift both inputs of each lane's clock mux OR carry scan_clk and switch
  together. Flat timing speeds the OR's rising output up by that, and the
  view, with two separate clock pins, cannot. The views read paths from the
  lane's lane-clock outputs up to 11 ps optimistic in hold at SS (6.4 ps at
  FF). The cover is the flat check, which times these paths on the netlist,
  and their flat slack is +67.9 ps (scan_out) and +95.4 ps (sts_*) at
  FF. With the OR's joint switching turned off, flat timing came within
  0.35 ps of the views.
* The row_valid launch and the row_pop capture share the lane's clk_core
  tree, whose reconvergence credit separate view arcs cannot take. The view
  is pessimistic by up to 12 ps, which costs at most margin.
* The top's F1 and F2 constraints bound the crossings through the
  configuration, scan and status pins at 1 ns with clock latency ignored.
  Flat timing measures the bound to the lane register, and the view's pin
  arc carries the lane's clock insertion, so the view differs by that
  insertion (up to 224 ps, both sides). The lane's own constraints bound
  each segment at 1 ns, and only flat timing bounds the whole path, with
  500 ps or more of slack. In shift, the views also keep lane status paths
  that shift's case analysis turns off, which makes them 87 ps pessimistic
  in setup.

4.4 Other own checks
....................

The project's checks on the version 2 layout gave the lines below.

::

   PASS scan shift: 20 chains, 17090 flops, 0 misses
   PASS utilization floorplan  56.1%  (12932.7 um2 of 23046.7 um2, target 56.0 to 57.0% at the floorplan)
   PASS congestion: overflow 0 tracks on 0 gcells, fullest gcell 100% (M2 at (0.6, 8.6) um)

The 20 chains have the same lengths, lock-up latches and inversions as
1.1's. Their flop order was not compared. The four-state reset check (RTL
and synthesized netlist) and the pin checks passed in the fresh clone's
``make checks`` of commit 01ec027 (``runs/release_1_2.rst``), which gave the
same lines as above.

5. Sign-off
-----------

The goals were set from the diagnosis and committed before the sign-off
run: cell area at most 2,100 um2 (1.1's 2,157.0 um2 less at least half of
its 150.7 um2 of hold buffers, with room for repair), F1 power at most
91.1 mW, and setup at SS of at least +100 ps in F1 and F2. The frozen check
starts from the routed 1.1 top and keeps its ports, pins, pin order and
outline. The last lines of the recorded run were:

::

   PASS  frozen       4 of 4 items passed, 66 s
   PASS  equiv        6 of 6 items passed, 147 s
   PASS  power        6 of 6 items passed, 191 s
   PASS  drc          3 of 3 items passed, 504 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: cell_area_um2=2051.5 power_mw=91.006 setup_slack_ns=0.17296 hold_slack_ns=0.002314
   SIGNOFF PASS ilv_top_v2: 30 passed; not applicable: antenna, rebuilt, faults, record

The lane and the tops of 1.0 and 1.1 were not laid out again, and their
sign-off runs are recorded in ``runs/release_1_2.rst``.

6. Not checked and weak
-----------------------

* The census classes paths by their worst hold path through each buffer in
  each mode, and calls a buffer needed where that slack less the delay of
  every hold buffer on the path falls under the stage's margin. Removing a
  buffer also changes its neighbours' loads, which this leaves out.
* Hold at FF is +2.3 ps in shift and +8.0 ps in F1 and F2, lower than 1.1's
  by design. The flow's repair and sign-off choose different reference pins
  for the port budgets, which put the worst scan_in path 6.3 ps apart.
* 134 of the 546 buffers are needed by no mode at the final timing. They
  came from the repairs on placement estimates, which a repair on the
  route alone would avoid. That was not tried.
* The clk_cfg registers still clock about 115 ps ahead of the others in test
  mode, which costs the 215 buffers of the capture race into the lanes and
  most of the 141 at ports. The two remedies tried cost more (section 3).
* The lanes keep their 1,511 hold buffers, 790 of them needed by no mode at
  their final timing, since the lane was not laid out again.
* The OR term leaves the lane-clock output paths up to 11 ps optimistic on
  the views in shift. The flat check covers them, and the hand-off's users
  read them from the views.
* The power runs of the version 2 top start every flop at 0. From X, its
  event counters stay unknown after reset in four states, because
  CTRL.clear_counters is unknown for one clk_core edge after the core reset
  lets go, and the F2 run then read ALIGN_ERRORS as 0. Either value of clear
  leaves the counters at 0, and 1.1's ECO gate masks the X.
* The 1.1 census was run with the margins of 1.0's stages (15 ps, and 20 ps
  on the route) by hand, since the ECO's configuration gives 5 ps.
