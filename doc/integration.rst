.. ---------------------------------------------------------------------------
.. integration.rst : placing the deinterleaver in the DSP
.. ---------------------------------------------------------------------------

============================
Jepara-ILV Integration Notes
============================

1. Design
=========

Jepara-ILV (``ilv_top``) deinterleaves the LLRs of one four-carrier
superchannel, and the DSP places two instances, one per superchannel. Each
instance contains four hardened lane partitions (``ilv_lane``, instances
``u_lane0`` to ``u_lane3``), eight fakeram_256x128 SRAMs and the top's own
logic. The chip sees ``ilv_top`` only. Its function, ports and registers are
defined in the Jepara-ILV Specification and the Jepara-ILV Interface
document.

Release 1.3 is the tape-out base, from which later metal-only changes
start. Both levels were laid out again with spare cells (section 2.6), the
lane as ``ilv_lane_spare`` and the top as ``ilv_top_spare``. The lane keeps
the floorplan, ports, pins, pin order and outline of lane run 005_wide_die.
The top is built from the version 2 RTL on the new lane's second views and
keeps the outline, ports, pins and pin order of the version 2 top of release
1.2. The sign-off's frozen check found no change to any of these at either
level, so the spare base takes release 1.2's place in the same slots.
Function, registers, clocks, modes, port budgets and the number of scan
chains do not change. The spare lane carries 569 hold buffers in place of
1,511 and 2,355.4 um² of cells in place of 2,407.0 um². The spare top
carries 211 hold buffers in place of 546 and 2,096.9 um² of cells in place
of 2,051.5 um², of which the spares take 66.2 um².

Release 1.4 delivers version 3 of the block, which adds
CTRL.freeze_counters and reads ID 0x494C5603 (Jepara-ILV Interface, section
6.5), as a metal-only change on the routed spare top (``ilv_top_meco1``, run
meco1_version3). It uses 23 spares of the pool and changes the wiring of 58
nets on M1 to M5 and V1 to V4. No cell was added, moved or sized, and the
outline, ports, pins, pin order, power grid, clock tree (but for one new
clk_cfg sink), V5 and every layer above are those of the spare top, which
the sign-off's frozen check confirmed. The lane is unchanged. The hand-off
holds the version 3 top, with a spare list that marks each spare used or
free, and beside it the GDS, netlist and spare list of the spare top that
the change started from. Top chain 16 holds the new flop, between
``u_regfile.write_data[2]`` and ``u_regfile.shuffle_identity``, so it is 665
flops long in place of 664, and its output is inverted against its input.

Release 2.0 delivers revision B of the top (``ilv_top_revb``, run revb),
version 3 laid out again in every layer from its sources on the spare lane,
with the outline, ports, pins and pin order of the spare top, which the
sign-off's frozen check confirmed. Function, registers and ID are those of
version 3, and the lane is unchanged. Revision B carries its own spares: the
spare top's grid and pool and eight clusters in the routing band, so that
every placed cell lies within 30 um of a free spare of every kind. It holds
116 hold buffers and 2,111.5 um² of cells and draws 90.801 mW (est.). The
hand-off holds revision B with its spare list. The spare top and its
metal-only change stay built and signed off, for parts already made on
them, and are not in the hand-off. Top chain 16 holds 664 flops again, with
CTRL bit 2 an ordinary scan flop of the register file.

The figures in these notes come from run spare_base (``runs/spare_base.rst``)
unless a table names another run. ``signoff run --record`` ended SIGNOFF
PASS on both levels, and ``runs/signoff.csv`` holds their figures. The top's
die of 38,577 um² is within the specification's limit of 38,590 um². A
figure that rests on the lanes' abstract views or on the SRAM's typical-only
timing view is marked (est.).

The releases are listed below.

=======  ========================  ==============================  ====================================
Release  Lane                      Top                             Change
=======  ========================  ==============================  ====================================
1.0      run 005_wide_die          run top_005_outline             first release, signed off at commit
                                                                   8d3d405
1.1      as 1.0                    run top_005_outline with the    version 2 (CTRL.clear_counters, ID
                                   ECO of run eco1_counter_clear   0x494C5602)
1.2      as 1.0, second views      run v2_hold_recovery            version 2 top laid out again from
                                                                   synthesis
1.3      ``ilv_lane_spare``,       ``ilv_top_spare``, run          both levels laid out again with
         second views, run         spare_base                      spare cells
         spare_base
1.4      as 1.3                    ``ilv_top_meco1``, run          version 3 (CTRL.freeze_counters, ID
                                   meco1_version3                  0x494C5603) on the spare top's metal
2.0      as 1.3                    ``ilv_top_revb``, run revb      version 3 in every layer, revision B
                                                                   of the top
=======  ========================  ==============================  ====================================

Release 1.1 adds CTRL.clear_counters and reads ID 0x494C5602 (Jepara-ILV
Interface, section 6.4). Its ECO adds 82 gates in free sites, moves no cell
and leaves the outline, pins, power grid, clock tree and scan chains as they
were, and its worst setup and hold slack of every mode and corner were
within 0.1 ps of release 1.0's. Release 1.2 laid the version 2 top out
again with the pins of release 1.1, on lane views that also carry the hold
checks of the lanes' scan and configuration pins (section 10). Its top
carried 546 hold buffers in place of 1,963 and 2,051.5 um² of cells in
place of 2,157.0 um².

2. Physical view
================

The spare base keeps the outlines and pins of releases 1.0 to 1.2, which
the sign-off's frozen check holds. The figures of sections 2.1 to 2.5 were
read on runs 005_wide_die and top_005_outline, and the final DEFs of the spare
base give the same dies, lane origins, and layers and counts of supply pin
shapes.

2.1 Outlines
------------

The outlines below are read from the final DEF of each level.

=========  ================  ================  ==========  ===============  ====================
Level      Die (um)          Core (um)         Die area    Signal layers    Run
=========  ================  ================  ==========  ===============  ====================
ilv_lane   49.356 x 73.98    48.276 x 72.90    3,651 um²   M2 to M6         005_wide_die
ilv_top    206.172 x 187.11  203.58 x 184.95   38,577 um²  M2 to M7         top_005_outline
=========  ================  ================  ==========  ===============  ====================

The four lanes sit in one row along the top's north edge, all in orientation
N, at the origins listed below (run top_005_outline). The channels between
them are 2.052 um wide.

=========  ===================
Instance   Origin (um)
=========  ===================
u_lane0    (1.296, 110.430)
u_lane1    (52.704, 110.430)
u_lane2    (104.112, 110.430)
u_lane3    (155.520, 110.430)
=========  ===================

The eight SRAMs stand in one row from y = 8.064 um to 92.064 um, banks 0 to
3 mirrored (FN) and banks 4 to 7 in N. The routing band between the SRAM row
and the lanes is 18.37 um high, and the south strip below the SRAMs is
6.98 um. The floorplan is derived in the Jepara-ILV Specification, section
10.

2.2 Top pins
------------

Every signal pin of the top is a 0.024 x 0.4 um shape on the die edge, on
the 48 nm track grid of its layer. The sides are listed below, with the
span of each group in top coordinates, as placed in run top_005_outline.

=====  =====  =====  ===================================  =======================================
Side   Layer  Pins   Ports                                Span (um)
=====  =====  =====  ===================================  =======================================
North  M5     796    dm0_* to dm3_*, each lane's bus      x 2.076 to 49.788 (dm0), 53.484 to
                     straight above its lane              101.196 (dm1), 104.892 to 152.604
                                                          (dm2), 156.300 to 204.012 (dm3)
North  M5     6      clk_hb, clk_lb, lane_rst_n[3:0], in  x 102.252 to 103.932
                     the channel between u_lane1 and
                     u_lane2
South  M5     515    fec_data[0] to fec_data[511] in bit  x 1.692 to 204.492, flags at x 102.684
                     order, fec_valid, fec_first and      to 103.500
                     fec_last between bits 255 and 256
East   M4     111    s_axi_*, cfg_rst_n, core_rst_n,      y 12.396 to 87.708 (clk_core at 52.140,
                     clk_core, cfg_clk_o, cfg_irq         cfg_clk_o at 52.812)
West   M4     43     scan_clk, scan_en, test_mode,        y 28.572 to 71.532
                     scan_in[19:0], scan_out[19:0]
=====  =====  =====  ===================================  =======================================

The dm pins are placed from the lanes' dm pins by
``flow/ilv_top/pin_place.tcl``, so they move with the lanes.

2.3 Lane pins
-------------

Each signal pin of the lane is a 0.024 x 0.084 um shape on M5. The sides
are listed below in lane coordinates.

=====  =====  ====================================================  ==================
Side   Pins   Ports                                                 Span (um)
=====  =====  ====================================================  ==================
North  199    dm_valid, dm_count, dm_data                           x 0.780 to 48.492
South  10     scan_in, scan_out, scan_en, test_mode                 x 0.780 to 9.804
South  191    cfg_*, clk_hb, clk_lb, clk_core, lane_rst_n,          x 9.900 to 48.492
              core_rst_n, row_*, sts_*
=====  =====  ====================================================  ==================

2.4 Obstructions and layers
---------------------------

The top's abstract (``ilv_top.lef``) obstructs M1 to M7 and the four
threshold-voltage layers over the whole die, so chip wires can cross the
block only on M8 and M9. The lane's abstract obstructs M1 to M6 and the
threshold-voltage layers over the whole lane, and the top routes over the
lanes on M7 only. The SRAM's abstract has its pins on one edge on M4 and
obstructs M1 to M4.

The lane's GDS is merged into the top's GDS. The SRAM has no layout in the
kit, and its cell in the top's GDS is empty. The chip's GDS merge must
supply the SRAM layout.

2.5 Supply pins
---------------

The block has one supply pair, VDD and VSS, with no switched or second
domain. The supply pins of both levels are listed below.

=========  =====  ======================================================================
Level      Layer  Shapes
=========  =====  ======================================================================
ilv_top    M7     19 vertical straps per rail, 0.544 um wide on a 10.8 um pitch, from
                  y = 1.071 um to 186.039 um, and one further narrow VDD shape (20 VDD
                  and 19 VSS pin shapes in all), run top_005_outline
ilv_lane   M6     14 horizontal straps per rail, 0.288 um wide on a 5.4 um pitch,
                  run 005_wide_die
=========  =====  ======================================================================

The top's M7 straps join the lanes' M6 pins and feed the SRAMs' M4 supply
pins. The chip's grid must land on the top's M7 straps from M8.

2.6 Spare cells
---------------

Both levels carry spare cells for metal-only changes. The flow makes them in
clusters after global placement, on a grid over each level's standard-cell
area, and the top adds a pool of five clusters at the event counters and the
register file, sized for a repeat of the version 2 change (Jepara-ILV
Specification, section 14). The spare top's routing band has no clusters.
Revision B adds eight clusters on the band's centre line, so that every
placed cell of the top lies within 30 um of a free spare of every kind
(Jepara-ILV Specification, section 16.2). The spares of each level are
listed below.

============  ========  ======  =====  =========  ===============
Level         Clusters  Spares  Flops  Tie cells  Listed cells
============  ========  ======  =====  =========  ===============
ilv_lane      6         216     12     18         234
ilv_top       37        521     37     83         604
(spare top)
ilv_top       45        649     45     99         748
(revision B)
============  ========  ======  =====  =========  ===============

The kinds are INVx1, BUFx2, NAND2x1, NOR2x1, AND2x2, AOI22x1, OAI22x1,
AO22x1, XOR2x2 and the register file's scan flop SDFHx1, all of the RVT
flavour. A spare is named ``spare_<cluster>_<kind>_<n>`` (for example
``spare_p2_and2_15``), and the tie cells of its cluster
``spare_<cluster>_tielo_<n>`` and ``spare_<cluster>_tiehi_<n>``. Every spare
input is tied through the tie cells of its own cluster, high on inverters
and buffers and low on all other kinds, and every output is left open.
Spares and tie cells are fixed. The combinational spares, the tie cells and
their nets are dont_touch. The spare flops are not, because a dont_touch flop
stops the clock tree builder. Their clock, data, scan enable and scan input
are tied low, and they are on no scan chain and no clock tree. The flow
lists the spares again after every stage from placement on, and at both
levels no spare was sized, moved or removed.

Each level's spare list (``LEVEL_spares.tsv``) is handed off beside the
views. It holds one line per spare and tie cell of the final layout, in the
columns listed below.

==============  ===============================================================
Column          Content
==============  ===============================================================
instance        instance name
master          cell master (for example AND2x2_ASAP7_75t_R)
x_um, y_um      lower-left corner in the level's own coordinates, in um
orient          R0 or MX, which are N and FS in the DEF
status          FIRM, which is FIXED in the DEF
dont_touch      1 for combinational spares and tie cells, 0 for spare flops
==============  ===============================================================

A metal-only change starts from this base. It takes the nearest free spares
of the kinds needed, from the pool first for the event counters and the
register file, each within 30 um (Manhattan) of the registers that it
serves. Their inputs are taken off the tie nets and connected to the new
nets. The cells, their placement and the wells do not change, and only
routing and via layers do (Jepara-ILV Specification, section 14.7). The dry
mapping of the version 2 change onto the spare top placed its 82 cells, as
97 two-input gates, on distinct spares at most 26.7 um from their registers,
and left 1 AND2 and 17 AO22 gates free in the pool. On revision B the
version 2 change again, a frame controller fix, a new control bit and a
changed ID each map within 30 um, one after the other on the spares that the
earlier ones leave (Jepara-ILV Specification, section 16.3).

3. Clocks
=========

3.1 Sources
-----------

The block has five clocks, listed below. Setup uncertainty is 30 ps (40 ps
on clk_lb) and hold uncertainty 10 ps.

==========  ===========  =================  ========  =====  ==========================================
Clock       Pin          Source             Period    Modes  Relation
==========  ===========  =================  ========  =====  ==========================================
clk_core    clk_core, E  main PLL           1.000 ns  F1,    reference of the core
                                                      F2
clk_cfg     cfg_clk_o,   divider on         2.000 ns  F1,    synchronous with clk_core
            E (output)   clk_core                     F2
clk_hb      clk_hb, N    front-end PLL      1.111 ns  F1     asynchronous to clk_core, clk_cfg and
                                                             clk_lb
clk_lb      clk_lb, N    front-end PLL      1.333 ns  F2     asynchronous to clk_core, clk_cfg and
                                                             clk_hb
scan_clk    scan_clk, W  tester             10.0 ns   shift  clocks every register in shift
==========  ===========  =================  ========  =====  ==========================================

clk_hb and clk_lb both enter each lane. In F1 the lanes run on clk_hb and
in F2 on clk_lb, and lanes can also run at mixed rates because they meet the
core only through their FIFOs.

3.2 Divider and cfg_clk_o
-------------------------

clk_cfg is made by one divider flop on an early branch of the clk_core tree
near the east edge, and it is forwarded at ``cfg_clk_o``. The AXI master must
be clocked from cfg_clk_o, because the AXI port budgets count from the edge
of cfg_clk_o at its pin. In the top's sign-off at 8d3d405 on the layout of
run top_005_outline, cfg_clk_o leaves its pin the time listed below after
the clk_core edge at the clk_core pin, with the derates on.

=======  ========================
Corner   clk_core pin to cfg_clk_o
=======  ========================
SS       392.9 ps
TT       283.8 ps
FF       222.0 ps
=======  ========================

The divider is held in reset only while core_rst_n and cfg_rst_n are both
asserted, so cfg_clk_o runs through either reset alone and stops while both
are asserted. In shift, cfg_clk_o carries scan_clk.

3.3 Lane clock mux and rate change
----------------------------------

Each lane selects its clock with a glitch-free mux controlled by
LANEn_CTRL.clk_sel (0 selects clk_hb, 1 selects clk_lb). cfg_rst_n forces
every select to clk_hb, and the reset value of the field is also clk_hb. A
switch completes within 3 cycles of the old clock and 3 of the new one, so
both clocks must run while a select changes. A lane can run, and leave its
reset, with its unselected clock stopped low (the ``reset_lanes`` testbench
run and the clock mux bench). A clock held high from power-up can keep its
branch's gate open and the lane clock high.

The select must change only while the lane is disabled (Jepara-ILV
Interface, section 6.3). The ``mode_switch`` testbench run moves each lane
from F1 to F2 and back in traffic with the sequence below, and it passes on
the RTL and on the synthesized and routed netlists.

1. Write LANEn_CTRL with enable 0 and the other fields unchanged.
2. Wait at least 6 cycles of the lane clock, so that the synchronized
   enable has fallen.
3. Write LANEn_CTRL with enable 0 and the new clk_sel.
4. Wait at least 24 clk_core cycles for the switch, and move the lane's
   demapper to the new clock.
5. Write LANEn_CTRL with enable 1, the new clk_sel and the configuration.

3.4 Insertion delay and skew
----------------------------

The insertion delays below are counted from the top's clock pin to the
registers, with the derates taken off. They come from the flat clock check
(``make check-flat``) on the routed netlists and parasitics of run revb.
F1 and F2 give the same figures for clk_core and clk_cfg. The skew is the
spread within one lane, or within the top's registers.

===========================  ======  ================  ============  ==============
Clock and registers          Corner  Arrival (ps)      Skew (ps)     Target (ps)
===========================  ======  ================  ============  ==============
clk_core, top                SS      290.7 to 319.2    28.5          350, skew 80
clk_core, in the lanes       SS      277.5 to 323.3    22.7 to 25.2  600, skew 80
clk_cfg, register file       SS      308.9 to 315.8    7.0           420, skew 80
clk_hb in F1, in the lanes   SS      326.4 to 352.3    24.9          600, skew 80
clk_lb in F2, in the lanes   SS      327.4 to 353.0    24.9          600, skew 80
clk_core, top                FF      164.3 to 182.1    17.8          350, skew 80
clk_core, in the lanes       FF      162.6 to 181.3    4.7 to 5.8    600, skew 80
clk_cfg, register file       FF      168.6 to 172.5    3.9           420, skew 80
clk_hb in F1, in the lanes   FF      184.0 to 199.9    15.1          600, skew 80
clk_lb in F2, in the lanes   FF      184.8 to 200.6    15.3          600, skew 80
===========================  ======  ================  ============  ==============

Across all four lanes the lane clock spreads over 25.8 ps in F1 and 25.6 ps
in F2 at SS, and 15.9 ps and 15.8 ps at FF, against the 100 ps target across
the hierarchy. clk_core over both levels spreads over 45.8 ps at SS, for
which there is no target. The SRAM clock pins and the divider are clocked
early on purpose and are left out of the skew. The spare top of run
spare_base gave 290.4 to 319.7 ps for clk_core at the top and at most 352.6
ps for the lane clocks at SS.

The port budgets of section 4 count from the mean clock arrival at the top's
port registers. The means that revision B's sign-off took on run revb are
listed below, from the clock pin with the derates on, beside those of the
spare top's sign-off on run spare_base. F1 and F2 give the same figures.
The sign-off writes each budget against the register whose arrival lies
nearest the mean, which on run revb stands at most 0.3 ps off it. The
clk_cfg mean is given for the register file alone. No budget counts from it,
because the AXI budgets count from the edge of cfg_clk_o at its pin
(section 4.1).

==========  ==========  ========  ========  ========
Clock       Run         SS (ps)   TT (ps)   FF (ps)
==========  ==========  ========  ========  ========
clk_core    revb        298.0     217.1     172.0
clk_core    spare_base  307.5     220.3     172.2
clk_cfg     revb        310.0     219.4     168.9
clk_cfg     spare_base  351.3     243.8     183.3
scan_clk    revb        421.7     310.7     247.5
scan_clk    spare_base  430.6     317.9     254.4
==========  ==========  ========  ========  ========

The decoder's clk_core must reach its capture registers at the
same time as the top's port registers for the fec budget to hold as stated.
The insertion delay and skew of scan_clk in shift, and of every clock at
TT, were not measured by the project's clock check.

3.5 Lane clock windows in shift
-------------------------------

In shift the top puts scan_clk on each lane's clk_core pin through its
clk_core tree, and on the clk_hb and clk_lb pins through the lane clock
trees. The lane's own shift constraints clock all three pins at the same
instant, so hold inside the lane between lane-clock and clk_core registers
depends on how far apart the top's trees reach the pins. The spare lane is
timed for the windows listed below (Jepara-ILV Specification, section
14.8). At every lane, clk_core must reach its pin between the early and the
late end after clk_hb and clk_lb (rising edges, early against late and late
against early), and clk_hb and clk_lb must reach theirs at most the branch
window apart, either way round.

======  ===============  =============
Corner  clk_core window  Branch window
======  ===============  =============
SS      40 to 200 ps     50 ps
TT      30 to 150 ps     38 ps
FF      25 to 110 ps     30 ps
======  ===============  =============

The top's own clock check (``make check-lane-window``) holds every lane
inside both windows. Its figures on the routed spare top, over the four
lanes, are listed below.

======  ==============================  ========================  ======
Corner  clk_core after the lane clocks  clk_hb against clk_lb     Result
======  ==============================  ========================  ======
SS      66.9 to 161.2 ps                at most 34.3 ps           pass
TT      46.1 to 120.8 ps                at most 25.6 ps           pass
FF      36.4 to 97.8 ps                 at most 19.8 ps           pass
======  ==============================  ========================  ======

A top that uses these lanes, a changed one included, must keep its trees
inside both windows. The lane's worst hold in shift at FF (+3.5 ps, section
8.1) is on a path from a FIFO entry on the lane clock to the row output
register on clk_core, which keeps the late end of the window in hand. The
lanes of releases 1.0 to 1.2 kept 100 ps both ways instead.

4. Port timing
==============

4.1 Budgets
-----------

The port budgets are the specification's limits, in the mode constraints
``constraints/ilv_top_f1.sdc``, ``ilv_top_f2.sdc`` and ``ilv_top_shift.sdc``.
They are listed below as minimum and maximum delay.

======================  ======  ============  ==================  ==============================
Ports                   Mode    Clock         Delay (ns)          Counted from
======================  ======  ============  ==================  ==============================
dmN_*                   F1      clk_hb        input 0.050 /       clk_hb edge at the top's pin
                                              0.444
dmN_*                   F2      clk_lb        input 0.050 /       clk_lb edge at the top's pin
                                              0.533
fec_*                   F1, F2  clk_core      output -0.030 /     clk_core mean arrival at the
                                              0.500               top's port registers
s_axi_* inputs          F1, F2  cfg_clk_o     input 0 / 1.1       cfg_clk_o edge at its pin
s_axi_* outputs         F1, F2  cfg_clk_o     output 0 / 1.1      cfg_clk_o edge at its pin
cfg_irq                 F1, F2  cfg_clk_o     output 0 / 1.1      cfg_clk_o edge at its pin
reset inputs            F1, F2  none          asynchronous        bounded at 1.0 ns to the
                                                                  synchronizers inside
scan_in, scan_out       F1, F2  none          static              bounded at 1.0 ns, no hold
every port              shift   scan_clk      input and output    scan_clk mean arrival at the
                                              0 / 4.0             top's port registers
======================  ======  ============  ==================  ==============================

The fec output delays are the decoder's 500 ps setup and 30 ps hold at the
pins. The dm window is the demapper's, so clk_hb and clk_lb must reach the
top's pins with the demapper's launch edge. The lanes capture the beats on
the falling edge, as derived in the Jepara-ILV Specification, section 7.

Each input, clock inputs included, is driven by a BUFx4_ASAP7_75t_R cell
with an ideal input edge, and each output drives 10 fF. Timing is signed off
with 5% OCV derates on cells and nets, and 10% on the SRAM, whose view is
typical only.

4.2 Slack at the pins
---------------------

The worst slack of each port group is listed below, over the SS, TT and FF
corners, with the corner at which it occurs. It comes from the sign-off of
revision B on run revb, read by ``scripts/port_slack.py``, which takes every
path that starts or ends at a port of the group. The dm paths end inside the
lanes and are timed through the lanes' views.

===========================  ======  ==================  ==================
Ports                        Mode    Setup (ps)          Hold (ps)
===========================  ======  ==================  ==================
dmN_* (est.)                 F1      +189.6 (FF)         +252.9 (SS)
dmN_* (est.)                 F2      +203.4 (FF)         +363.0 (SS)
fec_*                        F1, F2  +189.0 (SS)         +29.3 (FF)
s_axi_* inputs               F1, F2  +514.6 (SS)         +34.7 (FF)
s_axi_* outputs, cfg_irq     F1, F2  +487.5 (SS)         +44.8 (FF)
reset inputs (1.0 ns bound)  F1, F2  +696.9 (SS)         none (asynchronous)
scan_in                      shift   +5,517.5 (SS)       +10.3 (FF)
scan_out                     shift   +560.8 (SS)         +44.8 (FF)
===========================  ======  ==================  ==================

Revision B's worst setup slack, +169.0 ps at SS, lies inside the top, from
the read sequencer's set select to the read rotate's data registers, and
the fec outputs follow at +189.0 ps. Before revision B's routed setup
repair the fec outputs read +122.5 ps (Jepara-ILV Specification, section
16.7). Its worst hold slack on the views, +7.2 ps at FF, is not at a port.
The version 3 top of release 1.4 (run meco1_version3) gave +175.6 ps at the
fec outputs, +130.2 ps inside, and +8.1 ps of hold at scan_in; the spare top's
figures differed from those by at most 4.2 ps.

5. Resets
=========

Each reset is active low, asserted asynchronously and released through a
two-flop synchronizer in its domain. A reset must be held low for at least
two cycles of the slowest clock of its domain. What each reset does alone is
listed below. The Jepara-ILV Specification, section 2.6, gives the logic
behind each.

+-----------------+-----------------------------------+-------------------------------------+
| Reset           | Alone                             | After release                       |
+=================+===================================+=====================================+
| core_rst_n      | Frame controller, read path,      | AXI accesses are taken throughout.  |
|                 | counters and all lane FIFOs are   | fec_valid stays 0 until a frame has |
|                 | reset, and a frame being read is  | been paired and written from its    |
|                 | cut off. cfg_clk_o and the        | first row, at least one frame time. |
|                 | register file keep running.       |                                     |
+-----------------+-----------------------------------+-------------------------------------+
| cfg_rst_n       | Register file, AXI slave and      | A request held by the master is     |
|                 | cfg_irq are reset. The ready      | accepted within 4 clk_cfg cycles.   |
|                 | outputs are 0, and RVALID and     | All lanes are disabled and select   |
|                 | BVALID fall within one clk_cfg    | clk_hb.                             |
|                 | cycle. All lane selects go to     |                                     |
|                 | clk_hb.                           |                                     |
+-----------------+-----------------------------------+-------------------------------------+
| lane_rst_n[n]   | Lane n's clock stops, and its     | A beat launched at the eighth       |
|                 | front end, FIFO and clock mux are | rising edge of the selected clock   |
|                 | reset. Its status bits read 0.    | after the release, or later, is     |
|                 |                                   | accepted, one launched at the       |
|                 |                                   | seventh may be, and earlier beats   |
|                 |                                   | are ignored. The lane hunts for the |
|                 |                                   | marker.                             |
+-----------------+-----------------------------------+-------------------------------------+

At power-up all resets are asserted together, which holds the divider and
stops clk_cfg, so the register file is reset only once clk_cfg runs. The
four-state simulation releases core_rst_n and lane_rst_n first and
cfg_rst_n 8 clk_core cycles later, and finds no control output unknown after
that sequence, on the RTL and on the synthesized netlist. That order is the
one to use at power-up. The ``reset_core_cfg`` and ``reset_lanes``
testbench runs apply each reset alone in traffic and make an AXI access
right after each release.

6. Test
=======

6.1 Test pins
-------------

``test_mode`` is 1 for all of scan test and 0 in operation. It makes the test
muxes ahead of clk_core, the divider output, clk_hb and clk_lb select
scan_clk, and holds every reset synchronizer released. ``scan_en`` set to 1
shifts the chains and opens every clock gate. ``scan_clk`` is timed at
100 MHz. Only shift is a timed mode (section 4).

6.2 Chains
----------

The design has 20 chains, from ``scan_in[k]`` to ``scan_out[k]``. Lane n
holds top chains 4n to 4n + 3, which are its own chains 0 to 3, and the top's
logic holds chains 16 to 19. The chains are listed below from
``build/checks/scan_top/chains.txt`` of ``make checks`` at 8d3d405. Shift cycles
is the number of scan_clk cycles from scan_in to scan_out, which is less than
the flop count where a falling-edge flop follows a rising-edge one. Inverted
says whether the chain returns its input inverted.

============  ============  =====  =================  =======  ======  ========
Top chains    Lane chain    Flops  Of them falling    Lock-up  Shift   Inverted
                                   edge               latches  cycles
============  ============  =====  =================  =======  ======  ========
0, 4, 8, 12   0             903    0                  1        903     yes
1, 5, 9, 13   1             902    0                  0        902     no
2, 6, 10, 14  2             902    56                 0        893     no
3, 7, 11, 15  3             902    143                0        855     no
16            top           664    0                  1        664     no
17            top           664    0                  0        664     no
18            top           663    0                  0        663     yes
19            top           663    0                  0        663     yes
============  ============  =====  =================  =======  ======  ========

The netlist holds 17,090 scan flops. The scan shift simulation passed all 20
chains on the routed netlists of both runs (``make checks`` at 8d3d405).

6.3 Lock-up latches and the inverting scan flop
-----------------------------------------------

Chains are ordered by clock domain, and a lock-up latch (DLLx1_ASAP7_75t_R,
clocked by the launching domain's clock) sits at every change of domain.
There is one in each lane, in its chain 0, and one in top chain 16. The
latch gives the capturing flop half a scan_clk period of hold margin across
trees of different latency.

The kit's scan flop (SDFHx1_ASAP7_75t_R) has only an inverted output, so each
flop inverts the bit that it shifts. The test program must take the polarity
of each chain from the table above. The reset synchronizers and the clock
mux select flops have asynchronous resets and are not in the chains.

7. Power
========

7.1 Supplies
------------

The block runs from one supply, 0.70 V at the typical corner (TT, 25 C).
Timing is signed off at SS (0.63 V, 100 C) and FF (0.77 V, 0 C).

7.2 Power from the workload
---------------------------

The sign-off command computes power at TT from the activity of the
testbench's ``workload`` run on the routed netlist, in F1, without glitches.
The results are listed below.

=========  ======  ===============  ====================  ==========================
Level      Mode    Power            Run                   Note
=========  ======  ===============  ====================  ==========================
ilv_lane   F1      5.11 mW          spare_base
ilv_top    F1      90.80 mW (est.)  revb                  lanes and SRAMs included
=========  ======  ===============  ====================  ==========================

The top's figure is made up as listed below, from its sign-off power
report. Each lane counts with the 5.11 mW of its own run. The spare top of
release 1.3 drew 90.70 mW, with 7.43 mW in its own cells.

=========================================  ==========
Part                                       Power
=========================================  ==========
top's own cells                            7.59 mW
SRAMs, from their typical Liberty view     22.77 mW
SRAMs, 5 mW each as the limits assume      40.00 mW
four lanes at 5.11 mW                      20.44 mW
total                                      90.80 mW
=========================================  ==========

The sign-off command adds the assumed 5 mW of each SRAM to the power that
its Liberty view already gives (about 2.85 mW), so each SRAM counts as about
7.85 mW. The SRAM's power thus rests on its typical-only view and the
assumption, and the top's power and IR drop are estimates.

``make power`` gives the power of each mode, split by group, from
zero-delay simulations of the routed top with the lanes as their routed
netlists, at TT. F1 takes the workload run, F2 the testbench's sustained F2
run (skew_f2), and shift a shift through every chain. The SRAMs count at
their Liberty power alone, without the assumed 5 mW. The figures of runs
spare_base and revb are listed below in mW.

==================  ==================  ==================  ==================
Group               F1 (spare / revb)   F2 (spare / revb)   Shift (spare / revb)
==================  ==================  ==================  ==================
SRAMs (Liberty)     22.829 / 22.768     22.855 / 22.793     3.197 / 3.196
Lanes (4, flat)     20.279 / 20.273     19.890 / 19.883     4.430 / 4.429
Clock network       1.303 / 1.430       1.225 / 1.346       0.220 / 0.238
Registers           2.451 / 2.473       2.211 / 2.230       0.465 / 0.469
Hold buffers        0.011 / 0.002       0.010 / 0.002       0.012 / 0.009
Other logic         4.071 / 4.093       3.657 / 3.674       0.569 / 0.569
Total               50.944 / 51.039     49.847 / 49.928     8.893 / 8.910
==================  ==================  ==================  ==================

On revision B each lane draws 4.889 to 5.164 mW in F1 and 4.949 to 4.988
mW in F2 (spare_base 4.875 to 5.175 and 4.936 to 4.999 mW).
Release 1.2's top gave 51.237 mW in F1, 50.150 mW in F2 and 8.969 mW in
shift. The functional runs start every flop at 0 (section 9).

7.3 Static IR drop
------------------

The 3% static drop per rail is split into 1% in the lane and 2% at the top,
because a lane register sees both. Each level is fed at its own supply pins
with ideal supplies at the power of section 7.2. The results are listed
below.

=========  ====  ==============================  =====  ======================
Level      Rail  Drop                            Share  Run
=========  ====  ==============================  =====  ======================
ilv_lane   VDD   0.403% (2.82 mV)                1%     spare_base
ilv_lane   VSS   0.268% (1.87 mV)                1%     spare_base
ilv_top    VDD   0.510% (3.57 mV) (est.)         2%     spare_base
ilv_top    VSS   0.508% (3.56 mV) (est.)         2%     spare_base
=========  ====  ==============================  =====  ======================

The two levels add to at most 0.91% of the 3%. The lane's VDD drop of
release 1.2 was 0.247%. The drop of the chip's grid down to the top's M7
straps is not part of these figures.

8. Results
==========

8.1 Slack by level, mode and corner
-----------------------------------

The worst setup and hold slack of each level is listed below from the
recorded sign-off runs of run spare_base. The top is timed on the spare
lane's second views and the SRAM's typical view, so its figures are
estimates.

=====  ======  ==================  ==================  ==================  ==================
Mode   Corner  Lane setup (ps)     Lane hold (ps)      Top setup (ps,      Top hold (ps,
                                                       est.)               est.)
=====  ======  ==================  ==================  ==================  ==================
F1     SS      +37.0               +11.4               +175.7              +35.4
F1     TT      +79.3               +11.5               +208.6              +16.0
F1     FF      +103.6              +4.2                +186.3              +3.1
F2     SS      +37.0               +22.7               +175.7              +35.4
F2     TT      +79.3               +11.5               +223.5              +16.0
F2     FF      +103.6              +4.2                +200.3              +3.1
shift  SS      +726.1              +22.7               +542.5              +35.4
shift  TT      +820.7              +8.5                +679.7              +16.0
shift  FF      +870.1              +3.5                +757.0              +3.1
=====  ======  ==================  ==================  ==================  ==================

The worst figures of each level (lane +37.0 ps setup and +3.5 ps hold, top
+175.7 ps and +3.1 ps) equal those recorded for the two levels in
``runs/signoff.csv``. Release 1.2 gave the lane +34.5 ps and +5.2 ps and the
top +173.0 ps and +2.3 ps. The lane's hold at FF in F1 and F2 is lower than
release 1.2's (section 9).

8.2 Flat timing across the hierarchy
------------------------------------

The flat check (``make check-flat``) times the routed top and four copies of
the routed lane with their parasitics, under the sign-off constraints of each
mode. Its results on run spare_base are listed below. Paths through the
SRAMs still rest on the SRAM's typical view.

=====  ======  ==========  =========  ========
Mode   Corner  Setup (ps)  Hold (ps)  Failing
=====  ======  ==========  =========  ========
F1     SS      +166.3      +23.9      0
F1     TT      +209.1      +12.2      0
F1     FF      +187.0      +5.1       0
F2     SS      +170.6      +23.9      0
F2     TT      +223.7      +12.2      0
F2     FF      +200.8      +5.1       0
shift  SS      +482.4      +23.2      0
shift  TT      +637.1      +11.9      0
shift  FF      +723.8      +3.3       0
=====  ======  ==========  =========  ========

Flat setup at SS reads 9.4 ps below the top's sign-off in F1, 5.1 ps below
it in F2 and 60.1 ps below it in shift, where the top times the lanes by
their views. Flat hold at FF reads 2.0 ps above it in F1 and F2 and 0.2 ps
above it in shift. The worst flat slack, +3.3 ps of hold in shift at FF, is
on a lane's configuration input, where the views read +5.5 ps. The same
check also times the worst path through each class of lane pins both flat
and on the views, in every mode and corner. The two agree within 3 ps
except in 52 rows, each covered by a term that a Liberty view cannot
express, measured again on the spare base and listed in
``tests/boundary_terms_spare.txt``. The largest hold term on the optimistic
side is 10.8 ps, on the lanes' scan outputs in shift at SS, whose flat
slack there is +160.9 ps. Optimistic hold terms apply only to classes whose
flat slack is +15.7 ps or more. Release 1.2's flat check gave +148.4 ps
setup at SS and +5.1 ps hold at FF.

8.3 Clock mux switch
--------------------

The clock mux bench (``make check-mux``) switches a lane's mux 13 times in
both directions, on the RTL and on the routed lane netlist of run
005_wide_die, in ``make checks`` at 8d3d405. The results are listed below.

=====================  =========  =================  ===================  =====================
Model                  Switches   Cycles per switch  Select to first new  Shortest pulse
                                  (old, new)         pulse
=====================  =========  =================  ===================  =====================
RTL                    13         3, 3               4.245 to 5.467 ns    0.555 ns (limit
                                                                          0.5545 ns)
routed lane netlist    13         3, 3               4.245 to 5.467 ns    0.555 ns (limit
                                                                          0.5545 ns)
=====================  =========  =================  ===================  =====================

Both runs also bring the lane out of reset on clk_lb with clk_hb stopped, and
a netlist run with a limit of 2 old cycles fails as it must. The netlist runs
without cell delays, and its log equals the RTL's line for line, so the
pulse widths are those of the bench's clocks and not of the routed tree.

9. Not checked and known weaknesses
===================================

The following items were not checked, or are weak, on the layouts of these
notes:

* **Frame pairing in releases 1.0 to 2.1 and in M64.** The tops of releases
  1.0 to 2.1, and the derivative M64 (section 12), can deliver a frame that
  splices rows of different frames after one lane stops in traffic (a
  lane_rst_n, cfg_rst_n or LANEn_CTRL disable of one lane, or lanes released
  apart). Their frame controller ends an open set only on a row_first with
  all four heads valid, so the other lanes fill their FIFOs, drop rows, and
  a stale row_first later pairs with a new frame. Revision B and the grade
  1100 top as now built carry the repair of the Jepara-ILV Specification,
  section 5.3, and the testbench runs reset_lanes, reset_core_cfg and
  enables hold the cases.
* **Lane views.** The lane views of release 1.0 carry no hold check at the
  lanes' scan, configuration and status pins, so the tops of releases 1.0
  and 1.1 were timed and repaired without them. The second views of
  release 1.2 and of the spare lane carry those of the scan and
  configuration pins. Three terms stay that no Liberty view can express,
  each measured again on the spare base and listed in
  ``tests/boundary_terms_spare.txt``: the lane clock mux OR, whose two
  inputs switch together in shift (up to 10.8 ps optimistic in hold on the
  lane-clock outputs), the lane's own clock reconvergence credit (up to
  11.3 ps pessimistic), and the F1 and F2 bounds that ignore clock latency
  through the lane pins.
* **Lane clock windows.** The windows of section 3.5 rest on the version 2
  top and four layouts of the spare top. The lane's constraints take them
  as given, so a top whose trees reach the lane pins outside them leaves
  lane hold in shift optimistic, and only the top's own clock check and
  flat timing show it.
* **Lane hold at FF.** The lane's hold at FF in F1 and F2 is +4.2 ps, against
  release 1.2's +7.8 ps, since hold is now settled to the 5 ps margin only
  on extracted wires and nothing is added on placement estimates.
* **Top congestion.** The top's global route left 1 track of overflow on
  1 gcell (M4 at (97.5, 4.0) um, in the central south strip), which the
  project's own congestion check reports as a miss. The router's own count
  was 1 track, and detailed routing ended with 0 violations. On the same
  strip, release 1.2's router counted 2 tracks, which the check read as 0.
* **Counters from X.** In four states from X, the version 2 event counters
  stay unknown after reset on the synthesized and routed netlists, because
  the register file's write registers behind CTRL.clear_counters take their
  reset one clk_core edge after the core reset lets go. Either value of
  clear leaves the counters at 0, so the RTL and two-state runs pass, and
  ``make power`` starts its functional activity runs with every flop at 0.
  Logic that uses clear for more than zeroing must allow for that edge.
* **SRAM.** The SRAM has no layout, so DRC and LVS take it as a black box of
  its LEF pins. Its timing view is typical only, with a 10% derate, and its
  power comes from that view plus the assumed 5 mW.
* **LVS.** The kit has no LVS deck. The sign-off command traces the GDS's
  metal and vias to the cells' pins and extracts no device, and at the top it
  traces the lanes to their pins without looking inside them.
* **DRC.** Rules that the kit's stock blocks also break are not judged, which
  leaves 15,639 markers in 13 rules in the lane and 35,453 markers in 15
  rules in the top. The deck ran on 36 of the lane's 40 windows and on 80 of
  the top's 399 windows.
* **Equivalence.** The project's equivalence check proves the netlist after
  global placement equal to the RTL in the settled mode only, with scan_en
  held at 0 and the scan outputs removed. The sign-off command's equivalence
  also compares with scan_en and test_mode at 0 only. In the lane, 1 of
  11,005 compare points (``u_marker_detect.out_match``) rests on 20,000
  random cycles instead of a proof.
* **Mutants.** Both levels catch 28 of 30 mutants (93.3%, bar 85%). The
  lane catches 20 of 20 control mutants (100%) and the top 19 of 20 (95%,
  bar 70%). The testbench reads only the ports. Of the survivors in the table
  below, lane mutant 2 and top mutants 25 and 98 change only the lane clock
  or SRAM pins, which ``make check-pins`` catches on the RTL only. Lane mutant
  27 and top mutant 8 change nothing at any port or SRAM pin, as argued in the
  Jepara-ILV Specification, section 13.3.
* **Crossings.** Crossings listed with scheme other are taken on their
  reason and not verified. The top does not see the crossings inside the
  lanes, shift is not searched, and Gray coding and data stability are left
  to the testbench.
* **Power.** Glitch power is left out, and F2 takes the sustained F2 run
  of the testbench, whose traffic differs from the workload's.
* **Scan.** Only shift is simulated. Shift timing also checks every scan
  flop's D pin, since the kit's hold check on D has an unconditional arc,
  so a capture cycle on scan_clk is timed with it, the capture race into the
  lanes' configuration pins included (run v2_hold_recovery, section 2.3).
  Capture is not simulated, and no ATPG pattern set or fault coverage
  exists.
* **Clocks.** The insertion delay and skew of scan_clk in shift, and of
  every clock at TT, were not measured by the project's clock check.
* **Open items.** ``signoff/pending`` is empty.

The surviving mutants of the two sign-off runs at 8d3d405 are listed below.

=====  ============  =====================================================================
Level  Mutant        Change that no testbench run detects
=====  ============  =====================================================================
lane   2             ``ilv_clock_mux.sv`` line 64, ``!hb_select_stage2`` stuck at 1 in the
                     logic of ``u_clock_mux.lb_select_stage1``
lane   27            ``ilv_row_packer.sv`` line 95, ``!rst_n`` stuck at 0 in the logic of
                     ``u_packer.overflow``
top    8             ``u_lane0.u_input.enable`` stuck at 1 in the logic of
                     ``u_lane0.u_packer.fill``
top    25            ``u_bank_if4.sram_we`` stuck at 1 at the write enable of bank 4
top    98 (control)  ``u_bank_arbiter.bank_write[4]`` stuck at 1
=====  ============  =====================================================================

The lane's mutant run also set aside 6 mutants by rule, without proof, each of
which changes only a RAM's idle pins, unused reads, the order of words or
scan mode.

10. Hand-off views
==================

``make handoff`` writes the views listed below under ``build/handoff/``,
from the routed layouts of both levels.

======================  ==============================================================
View                    Content
======================  ==============================================================
GDS                     lane and top, the top with the lane merged in
LEF                     lane and top abstracts (section 2)
Liberty                 lane and top, at SS, TT and FF
netlist                 routed netlist of the lane and of the top
SPEF                    extracted parasitics of the lane and of the top
SDC                     one per mode (F1, F2 and shift), with the clock reference of
                        each port budget written as numbers
spare list              every spare and tie cell of the lane and of the top (section 2.6)
======================  ==============================================================

In release 1.3 both levels come from run spare_base. The lane's LEF and
Liberty views are its second set (``build/ilv_lane_spare/views_v2``),
written from the routed spare lane with the hold checks of its scan and
configuration pins kept, and its GDS, netlist and parasitics are those of
the same layout. The top's views come from ``ilv_top_spare``. The cells keep
the names ``ilv_lane`` and ``ilv_top``. The lane's shift constraints carry
the windows of section 3.5 and take them from the corner of the cell
libraries loaded (Jepara-ILV Hand-off, section 2). In release 1.2 the
lane's LEF, GDS, netlist and parasitics were those of release 1.0, and the
top's those of run v2_hold_recovery.


11. Speed grade 1100
====================

A grade 1100 part is the same block closed at clk_core 1.1 GHz, clk_cfg
550 MHz, clk_hb 990 MHz and clk_lb 825 MHz (Jepara-ILV Interface, section
10, and Specification, section 17). Its lane ``ilv_lane_1100`` has the spare
lane's outline, pins and pin order, and its top ``ilv_top_1100`` has revision
B's, so it is placed as revision B is (section 2), with the same supply
pins, obstructions and layers. Its views come from ``make handoff-1100``
(Jepara-ILV Hand-off, section 1), and the chip integrates it on its own
mode constraints, ``constraints/ilv_top_1100_f1.sdc``, ``_f2.sdc`` and
``_shift.sdc``.

11.1 Clocks
-----------

The lane clocks must reach the lanes' registers 150 to 450 ps after the
top's clk_hb and clk_lb pins, which the lane's dm budgets assume. Flat
timing of the grade's routed top with its lanes (``make
check-lane-arrival``) gives the arrivals below, with the mode's 5% derates
(early to late) and without them (insertion).

======  ======================  ======================  ======================
Mode    SS (early to late)      TT                      FF
======  ======================  ======================  ======================
F1      292.1 to 363.3 ps       211.1 to 263.6 ps       164.3 to 209.0 ps
F2      296.0 to 365.9 ps       214.0 to 265.2 ps       166.6 to 210.2 ps
======  ======================  ======================  ======================

Without derates the insertion is 184.4 to 200.2 ps at FF and 327.5 to
348.5 ps at SS. In shift the register file's clock takes 2 delay buffers on
its test mux's scan_clk input, which the functional clocks never pass. The
divider's output joins the clk_core tree one level below the core test
mux, and clk_cfg arrives 0.8 ps (SS) and 15.0 ps (FF) ahead of
the event counters on the routed top (``make check-clock-join``).

11.2 Port timing
----------------

The grade's budgets are those of the Interface, section 10, counted from
the same references as in section 4. The worst slack of each port group in
the grade top's sign-off run is listed below.

===========================  ======  ==================  ==================
Ports                        Mode    Setup (ps)          Hold (ps)
===========================  ======  ==================  ==================
dmN_* (est.)                 F1      +198.9 (FF)         +194.0 (SS)
dmN_* (est.)                 F2      +210.7 (FF)         +293.1 (SS)
fec_*                        F1, F2  +107.0 (SS)         +24.5 (FF)
s_axi_* inputs               F1, F2  +371.4 (SS)         +29.3 (FF)
s_axi_* outputs, cfg_irq     F1, F2  +389.9 (SS)         +47.9 (FF)
reset inputs (0.909 ns)      F1, F2  +638.3 (SS)         none (asynchronous)
scan_in                      shift   +5,514.7 (SS)       +17.3 (FF)
scan_out                     shift   +5,495.1 (SS)       +44.1 (FF)
===========================  ======  ==================  ==================

The grade's worst setup slack, +107.0 ps at SS, lies at the fec outputs.

11.3 In a 1.0 GHz socket
------------------------

A grade 1100 part may stand in a 1.0 GHz socket. Its routed top with its
lanes was timed at the specification's constraints (section 4) in every
mode, on the lanes' views by the sign-off's timing checks
(``signoff/gap/ilv_top_1100_socket.toml``) and flat with the lanes' own
1.0 GHz constraints (``make check-socket``). Every figure is at or above 0,
as listed below in ps (setup / hold).

======  ===============================  ===============================
Mode    Views, SS / TT / FF              Flat, SS / FF
======  ===============================  ===============================
F1      +197.9 / +38.8, +239.0 / +19.8,  +162.2 / +22.8, +207.2 / +5.1
        +209.0 / +7.4
F2      +197.9 / +38.8, +253.2 / +19.8,  +171.1 / +22.8, +220.9 / +5.1
        +222.6 / +7.4
shift   +729.2 / +38.8, +824.8 / +19.8,  +601.3 / +22.1, +806.3 / +4.8
        +878.6 / +7.4
======  ===============================  ===============================

The flat hold of +4.8 ps in shift at FF lies inside a lane (a row packer
path), where the lane's own sign-off keeps +3.8 ps. The dm margins grow
with the longer half period, and the lanes' clock arrival stays inside the
150 to 450 ps that the grade assumes, so the grade's lane budgets also hold
at 1.0 GHz.

11.4 Power
----------

The grade lane draws 5.6031 mW and the grade top 99.635 mW (est.) on the
workload at 990 MHz with clk_core at 1.1 GHz at TT, from their sign-off
runs, with each SRAM counted at 5.5 mW. The static IR drop stays inside the
1% and 2% shares of section 7.3 in both sign-off runs.

11.5 Spares
-----------

Both levels keep the spare plan of section 2.6, and the grade's spare lists
are handed off beside its views. On the grade's placement the dry mappings
of the likely changes (c) and (d) each leave one gate 33.2 and 33.3 um from
the nearest free AND-capable spare, against the 30 um rule, so those two
changes would need a longer wire there (``runs/grade_1100.rst``).

12. Memory derivative M64
=========================

A derivative M64 part is revision B (version 3, ID 0x494C5603) built on
sixteen of the kit's 256x64 SRAMs in place of eight 256x128 (Jepara-ILV
Specification, section 18). It is placed as revision B is (section 2), with
the same outline, pins, pin order, supply pins and layers, so it drops into
revision B's place, and its lanes are the spare lane. Its views come from
``make handoff-m64`` (Jepara-ILV Hand-off, section 1), and the chip
integrates it on its own mode constraints, ``constraints/ilv_top_m64_f1.sdc``,
``_f2.sdc`` and ``_shift.sdc``, which differ from revision B's only in the
SRAM view that they derate.

12.1 What stays
---------------

Every port, its direction, width, pin shape and position, every clock,
mode, reset and port budget of sections 3 to 6, and the register map
(Jepara-ILV Interface, sections 2 to 9) are revision B's. The derivative's
frozen table holds its ports, pins, pin order and outline against revision
B's routed top.

12.2 What differs
-----------------

The macros are the table below. The sixteen halves take the places of
revision B's eight SRAMs inside the top, which an integrator sees only in
the GDS and in the top's power and drop.

=============================  ==================  ===============================
Instances                      Master              Placed
=============================  ==================  ===============================
``u_bankN.u_ram_low`` (N 0-7)  ``fakeram_256x64``  bits 63:0, lower half of slot N
``u_bankN.u_ram_high``         ``fakeram_256x64``  bits 127:64, upper half of slot N
``u_lane0`` to ``u_lane3``     ``ilv_lane``        as in revision B
=============================  ==================  ===============================

12.3 Power and IR drop
----------------------

The derivative draws 153.64 mW (est.) on the workload at TT in F1, from its
sign-off run, against revision B's 90.80 mW, with each half counted at the
specification's 5 mW besides its Liberty power. Each half's Liberty view has
the 256x128's clock pin energy and leakage, and the SRAM clock runs every
cycle, so the sixteen halves draw 45.26 mW from their views where revision
B's eight drew 22.77 mW. The second memory thus costs 62.84 mW, listed below
by group.

==========================  ============  ============  ============
Group                       Revision B    M64           Difference
==========================  ============  ============  ============
top's own cells             7.59 mW       7.94 mW       +0.35 mW
SRAMs, Liberty              22.77 mW      45.26 mW      +22.49 mW
SRAMs, 5 mW each assumed    40.00 mW      80.00 mW      +40.00 mW
four lanes                  20.44 mW      20.44 mW      0
total                       90.80 mW      153.64 mW     +62.84 mW
==========================  ============  ============  ============

The static drop at the top rises from 0.51% to 1.01% (7.09 mV) at that
power, within the top's 2% of section 7.3, so with the lane's 0.40% the
two levels take at most 1.41% of the 3%.

12.4 Port timing
----------------

The port budgets are revision B's (section 4), and the worst slack of each
port group in the derivative's sign-off run is listed below, with revision
B's.

===========================  ======  =====================  =====================
Ports                        Mode    Setup, M64 / rev. B    Hold, M64 / rev. B
===========================  ======  =====================  =====================
dmN_* (est.)                 F1      +187.6 / +189.6 (FF)   +214.7 / +252.9 (SS)
dmN_* (est.)                 F2      +202.7 / +203.4 (FF)   +323.2 / +363.0 (SS)
fec_*                        F1, F2  +189.9 / +189.0 (SS)   +18.7 / +29.3 (FF)
s_axi_* inputs               F1, F2  +512.2 / +514.6 (SS)   +41.1 / +34.7 (FF)
s_axi_* outputs, cfg_irq     F1, F2  +375.3 / +487.5 (SS)   +48.3 / +44.8 (FF)
reset inputs                 F1, F2  +659.8 / +696.9 (SS)   none
scan_in                      shift   +5,453.7 / +5,517.5    +10.5 / +10.3 (FF)
scan_out                     shift   +452.6 / +560.8        +79.8 / +44.8 (FF)
===========================  ======  =====================  =====================

Every lane clock reaches the lanes' registers 162.4 to 406.9 ps after the
top's clk_hb and clk_lb pins at SS, TT and FF (``make
check-lane-arrival``), inside the 150 to 450 ps that the dm budgets assume.

12.5 Spares
-----------

The derivative keeps revision B's spare plan, with three band clusters moved
by 1 to 2 um (Jepara-ILV Specification, section 18.5). Every placed cell
stands within 30 um of a free spare of each kind, and the likely changes
(a) to (d) map within 30 um. The spare list is handed off beside the views.
