.. ----------------------------------------------------------------------------
.. grade_1100.rst : speed grade 1100, lane and top
.. ----------------------------------------------------------------------------

Run grade_1100: Speed Grade 1100
================================

1. Layouts
----------

Speed grade 1100 closes the block with clk_core at 1.1 GHz, clk_cfg at
550 MHz, clk_hb at 990 MHz and clk_lb at 825 MHz (Jepara-ILV Specification,
section 17). The lane ``ilv_lane_1100`` is the spare lane's flow on the
grade's constraints, synthesized afresh, and the top ``ilv_top_1100`` is
revision B's flow and sources on the grade lane's views. Both were laid out
by ``make signoff-1100``. They are shown below, the lane first.

.. image:: grade_1100_lane.png
   :width: 240
   :alt: routed grade 1100 lane

.. image:: grade_1100_top.png
   :width: 480
   :alt: routed grade 1100 top with its four lanes and eight SRAMs

The pictures were drawn from each level's final DEF by
``flow/common/picture.tcl`` (IMAGE_RESOLUTION 0.15 um for the lane, 0.4 um
for the top).

2. The gap
----------

Before any layout change the spare lane and revision B were timed as they
stand on the grade's constraints and measured on its clocks and bench, by
``make gap-1100`` (timing and power runs of the sign-off, no sign-off). The
worst slack of each path class at SS (setup) and FF (hold) is listed below.
The full tables, by clock as well, are ``build/signoff/gap_1100/ilv_lane.txt``
and ``ilv_top.txt``.

=====  =====================================  ===========  ===========  ==========
Level  Class                                  F1 setup SS  F2 setup SS  hold FF
=====  =====================================  ===========  ===========  ==========
lane   row outputs (R0 to row_data)           +18.8 ps     +18.8 ps     +39.9 ps
lane   row_pop into the read pointer          +33.9 ps     +33.9 ps     +20.8 ps
lane   dm inputs (falling-edge capture)       +41.8 ps     +52.8 ps     +74.0 ps
lane   lane clock registers                   +72.5 ps     +264.6 ps    +4.2 ps
lane   clk_core registers                     +108.1 ps    +108.1 ps    +6.7 ps
lane   scan shift (shift mode)                n/a          n/a          +3.5 ps
top    read path, set select to read rotate   +78.1 ps     +78.1 ps     n/a
top    clk_core registers (scan inputs)       n/a          n/a          +7.2 ps
top    fec outputs                            +98.1 ps     +98.1 ps     +29.3 ps
top    AXI outputs (s_axi_awready)            +305.7 ps    +305.7 ps    n/a
top    SRAM inputs                            +374.2 ps    +374.2 ps    +8.6 ps
=====  =====================================  ===========  ===========  ==========

No path failed, and no TNS was left. The plan expected the lane 54 ps short
on its clk_core path at +37.0 ps, but that path is the row output, whose
budget scales with the period (800 to 727.3 ps), so it loses only 18.2 ps.
The lane's F1 hold at SS on the dm inputs reads +61.0 ps with the grade's
-400 ps minimum, where the specification's -500 ps would have left about
-39 ps (design review GR1). At the top the one-cycle read path binds, as
design review GR3 says, and the fec outputs keep +98.1 ps, so the south
strip keeps its 35% cap and s3 and s4.

The power of the unchanged layouts on the workload at 990 MHz with clk_core
at 1.1 GHz (TT) sets the caps (design review GR2):

::

   ilv_lane_1100_gap  figures: power_mw=5.6148 ... workload_ns=1964.2
   ilv_top_1100_gap   figures: power_mw=99.718 ... macro_power_mw=91.379

The top's figure counts each lane at the spare lane's 5.6148 mW (given in
the gap configuration, since a partial run writes no report) and each SRAM
at 5.5 mW. The caps are 1.02 times these, rounded up: 5.73 and 101.72 mW.

3. Remedies
-----------

**Lane.** Synthesis and the tree stage's repair at the grade's period, on
the spare lane's flow, closed the lane with +21.1 ps at placement and
+16.7 ps at sign-off. The repair swapped cells to LVT (26.3% of the final
cells, against 6.0% in the spare lane) and sized others, which is remedy 4
of the plan. No SLVT cell and no RTL change were needed. The grade's
synthesis gave the pin placer another netlist, which moved 398 pins, so the
lane now places its pins from the spare lane's own pin placement file
(``flow/ilv_lane_1100/pins.tcl``), and the frozen check passes.

**Top.** Setup needed no remedy: the first layout read +80.1 ps at SS on the
flow's parasitics. Hold did. On the grade's tree the register file, which
launches the lanes' configuration on scan_clk through its own test mux in
shift, clocked up to 44 ps ahead of the lanes' hold on about 290 lane
inputs, and the shift repair inserted 318 buffers (433 in all, against the
limit of 300). ``flow/ilv_top_1100/shift_balance.tcl`` now puts delay
buffers on that mux's scan_clk input, one at a time while a lane
configuration input misses, ahead of the repair. The functional clocks never
pass that input, and the AXI ports count from the mean scan_clk arrival. On
the final layout 2 buffers sufficed, and the top carries 82 hold buffers.

**Spare mapping.** On the grade's placement the register file's data
registers stand about 35 um east of the event counters, by the decode pool
p4 alone. Change (a) takes p4's AND gates, and changes (c) and (d) then find
no AND-capable spare within 30 um of write_data[3] and s_axi_rdata[2]
(33.2 and 33.3 um). Three changes of the pool were tried and dropped. Each
moved the placement, and the clock tree then reached the lanes differently.

==============================================  ==================================================
Trial                                           Outcome
==============================================  ==================================================
p2 and p3 centred on the register file          (c) and (d) still fail; lane windows routed fail
                                                at SS and TT; 459 hold buffers
p4: one inverter, a NAND and a NOR for an       every mapping passes; lane windows routed fail
AND2 and an AO22                                at SS and TT (early end 19.4 ps against 40 ps)
the same mix in an order that keeps revision    (a) fails one piece; tree stage at FF 101.7 ps
B's row widths                                  against 100 ps; 347 hold buffers
==============================================  ==================================================

The layout keeps revision B's spare plan, and the two mappings stay a
listed miss (``signoff/pending``, own row grade_spare_mapping).

4. Results
----------

Both levels end SIGNOFF PASS with frozen and goals judged, and the top with
equiv and rtl. The figures are those of the recorded sign-off runs.

Slack per mode and corner of the four layouts is listed below in ps, from
their recorded sign-off runs: the grade's at the grade's clocks and the
released ones at the specification's. The top's figures rest on the lanes'
views and on the SRAM's typical-only view, so they are estimates.

==================  =============  =============  =============  =============
Figure              spare lane     grade lane     revision B     grade top
==================  =============  =============  =============  =============
setup F1, F2, SS    +37.0          +16.7          +169.0         +107.0
setup F1, FF        +103.6         +84.7          +189.6         +198.9
setup shift, SS     +726.1         +680.9         +560.8         +638.3
hold F1, F2, FF     +4.2           +4.2           +7.2           +7.4
hold F1, SS         +11.4          +24.1          +36.3          +38.8
hold shift, FF      +3.5           +3.8           +7.2           +7.4
cell area (um²)     2,355.4        2,351.7        2,111.5        2,113.6
power (mW)          5.1095         5.6031         90.801         99.635
power cap (mW)      5.1995         5.73           90.9           101.72
==================  =============  =============  =============  =============

The grade lane's hold of +4.2 ps (F1, F2) and +3.8 ps (shift) at FF keeps
the spare lane's +4.2 and +3.5 ps, its goals. Its cells hold no SLVT and
26.3% LVT (3,521 of 13,383, ``make check-util``), the top's no SLVT. The
top's worst setup path at SS now runs to the fec outputs (+107.0 ps), with
the read path behind it. Excerpts of the two sign-off runs:

::

   SIGNOFF PASS ilv_lane_1100: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=2351.7 ... power_mw=5.6031 period_ns=0.9091 setup_slack_ns=0.016668 hold_slack_ns=0.003806
   PASS  frozen       4 of 4 items passed
   PASS  goals        6 of 6 items passed

   SIGNOFF PASS ilv_top_1100: 30 passed; not applicable: antenna, rebuilt, faults, record
   figures: ... cell_area_um2=2113.6 ... power_mw=99.635 period_ns=0.9091 setup_slack_ns=0.10705 hold_slack_ns=0.00739
   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed

The top's port slack, read by ``scripts/port_slack.py`` from its sign-off
run, is listed below in ps.

===========================  ===================  ==================
Ports                        Setup                Hold
===========================  ===================  ==================
dmN_*, F1 (est.)             +198.9 (FF)          +194.0 (SS)
dmN_*, F2 (est.)             +210.7 (FF)          +293.1 (SS)
fec_*                        +107.0 (SS)          +24.5 (FF)
s_axi_* inputs               +371.4 (SS)          +29.3 (FF)
s_axi_* outputs, cfg_irq     +389.9 (SS)          +47.9 (FF)
reset inputs                 +638.3 (SS)          none
scan_in                      +5,514.7 (SS)        +17.3 (FF)
scan_out                     +5,495.1 (SS)        +44.1 (FF)
===========================  ===================  ==================

5. Own checks
-------------

The project's own checks on the two layouts are listed below, each by the
target that ran it on the working build (the lane's with
``DESIGN_CONFIG=flow/ilv_lane_1100/config.mk``, the top's with the top's).

=============================  ===========================================  ================
Target                         Figure                                       Result
=============================  ===========================================  ================
check-scan, lane               4 chains, 3,609 flops, 0 misses              pass
check-mux, lane                13 switches, at most 3 old and 3 new cycles  pass
check-spares, lane             234 spares, reach 16.9 um (limit 20 um)      pass
check-hold, lane               440 hold buffers (limit 755)                 pass
check-congestion-lane          0 gcells over before and after the repair,   pass
                               router overflow 0 in 4 tables, 0 violations
check-lane-windows-lane        worst margin 5.2 ps at FF, lane clock to     pass
                               clk_core at the late end of 110 ps
check-scan, top                20 chains, 17,091 flops, 0 misses            pass
check-hold, top                82 hold buffers (limit 300)                  pass
check-congestion-revb          0 gcells over before and after the repair,   pass
                               router overflow 0 in every table
check-spares-revb              every cell within 17.43 um of each kind;     miss
                               band placed spacing b3 to b4 30.02 um
                               (limit 30 um)
check-spare-mapping-revb       (a) 28.3 um, (b) 9.0 um; (c) and (d) one     miss
                               gate each at 33.2 and 33.3 um
check-lane-window-tree         FF clk_core 37.6 to 96.3 ps, branches        pass
                               18.8 ps (targets 25 to 100, 25 ps)
check-lane-window-routed       FF clk_core 35.3 to 90.7 ps, branches        pass
                               17.4 ps (window 25 to 110, 30 ps)
check-lane-arrival             164.3 to 365.9 ps over SS, TT and FF in F1   pass
                               and F2 (limit 150 to 450 ps)
check-clock-join               clk_cfg 0.8 ps (SS) and 15.0 ps (FF) ahead   pass
                               of the event counters, routed
check-flat                     18 results, worst +4.8 ps (hold, FF, inside  pass
                               a lane); flat and views within 3 ps or a
                               measured term
check-flat-hold                worst +8.33 ps (F1, top to top), 0 paths     pass
                               under +5 ps
check-xstate, synth and final  every watched output known after reset       pass
check-mux-1100                 RTL and the grade lane's netlist at 505 ps   pass
                               pulses; a 504 ps pulse fails
check-workload-1100            5 frames of 256 beats in 256 cycles,         pass
                               563.2 Gb/s
check-socket                   views +197.9 / +7.4 ps, flat +162.2 / +4.8      pass
=============================  ===========================================  ================

The lane's congestion check reads the router's own overflow tables of the
routed hold repair, which the grade lane prints since its repair session
asks the router for them (revision B's ``eco_hold.tcl``). The flat check of
the grade top compares flat and view slack against terms measured on its
own comparison (``tests/boundary_terms_1100.txt``, from
``scripts/boundary_terms.py``). They are revision B's terms sized again,
with one more in shift (scan_in setup, 13 ps, views optimistic).

The lane's shift windows keep these margins on the grade lane, against the
spare lane, on the flow's parasitics:

======================================  =====================  =====================
Class (window SS / TT / FF)             grade lane SS/TT/FF    spare lane SS/TT/FF
======================================  =====================  =====================
lane clock to clk_core (200/150/110)    +37.3 / +9.8 / +5.2    +37.2 / +10.0 / +5.1
clk_core to lane clock (40/30/25)       +59.6 / +27.7 / +10.9  +39.6 / +19.4 / +6.0
clk_hb to clk_lb (50/38/30)             +52.1 / +26.5 / +10.3  +61.8 / +32.6 / +14.8
clk_lb to clk_hb (50/38/30)             +46.5 / +21.9 / +7.2   +52.9 / +25.5 / +9.3
======================================  =====================  =====================

Each new check was seen to fail once on a bad input, as listed below.

===============================  ==================================================================
Check                            Bad input and outcome
===============================  ==================================================================
``scripts/gap_table.py``         a run folder without timing folders, and a slack row cut short:
                                 ``FAIL gap table`` and exit 1 on each
check-lane-arrival               window 200 to 450 ps on revision B at FF: ``FAIL lane clock
                                 arrival F1 FF: 4 lanes outside 200 to 450 ps``
check-socket                     the top's F1 constraints with clk_core at 700 ps: F1 SS setup
                                 -141.9 ps, ``FAIL socket``
check-lane-windows-lane          the grade lane's shift constraints with the FF late end at 120
                                 ps: -4.9 ps, ``FAIL lane shift windows FF``
check-congestion-lane            the grade lane's first layout, whose hold repair printed no
                                 router table: ``FAIL lane router overflow, hold repair``
check-flat (grade terms)         the grade top compared against the spare lane's terms: ``FAIL
                                 boundary timing: 3 rows over 3.0 ps``
check-mux-1100                   a 504 ps high phase on clk_hb, run in every call: fails on the
                                 pulse limit, as it must
check-workload-1100              clk_core at 1.05 ns under the grade's lane clocks, run in every
                                 call: fails, as it must
band placed spacing              revision B and the grade top as built (30.02 um), listed above
===============================  ==================================================================

6. Not checked or left open
---------------------------

* The dry mappings (c) and (d) of the grade top miss by 3.2 and 3.3 um, and
  the three trials above each broke another target. The top's clock tree
  reaches the lanes differently after any change of placement, and the lane
  window balancing judges the FF corner alone.
* The band clusters' placed spacing (30.02 um) is inherited from revision
  B's plan.
* The grade lane's hold at FF keeps its goals with 0.0 to 0.3 ps to spare
  (+4.2 ps against +4.2 ps in F1 and F2).
* The testbench's counters run cannot run at the grade's clk_core (its
  replay of the clear needs a whole-ns period), so the grade's sign-off
  bench runs it at 1.0 ns, and the counter clear and freeze are not
  exercised at the grade's clocks.
  Release 2.2 runs them at 910, 1,010 and 1,212 ps with a patch of the
  replay check (``make check-counters-1100``, specification section 17.7).
* Power was measured on the workload at 990 MHz in F1 only, as the sign-off
  takes it. No F2 power at 825 MHz and no ``make power`` split were run on
  the grade.
* The lane's shift windows were measured on the flow's parasitics, which
  on the spare lane read about 2 ps more margin at FF than sign-off's.
* The lane's dm inputs hold by +61.0 ps at SS in the gap run; the GR1
  estimate of -39 ps with the specification's budget was not run.
