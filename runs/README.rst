.. ----------------------------------------------------------------------------
.. README.rst : layout and sign-off runs of the partitions
.. ----------------------------------------------------------------------------

Runs
====

1. Lane runs
------------

Each row is a layout of the lane that decided the next step, with its record
beside this file. Slack is the sign-off command's, worst over F1, F2 and
shift at every corner, unless the row says otherwise. Overflow is that of
global routing, the DRC count that of the sign-off deck outside the rules
that stock blocks break, and the area that of the placed cells without fill
and taps.

====================  ==========  ==============  =========  =========  ==========  ========  =====  ============
Run                   Date        Stage reached   WNS (ps)   TNS (ps)   Hold WNS    Overflow  DRC    Area (um2)
====================  ==========  ==============  =========  =========  ==========  ========  =====  ============
001_first_route       2026-12-22  sign-off        +27.9      0          -52.0       0         0      2,288
002_flow_scan_clk     2026-12-22  clock tree      -3,198     -25,617    -142        not read  0      71.6% util.
003_shift_hold        2026-12-22  sign-off        +38.8      0          +3.9        0         0      2,353
004_bench_macro       2026-12-22  sign-off        +38.8      0          +3.9        0         0      2,353
005_wide_die          2026-12-22  sign-off        +34.5      0          +5.2        0         0      2,407
spare_base            2026-12-23  sign-off        +37.0      0          +3.5        0         0      2,355
grade_1100            2026-12-24  sign-off        +16.7      0          +3.8        0         0      2,352
====================  ==========  ==============  =========  =========  ==========  ========  =====  ============

Run 002 never reached sign-off. Its figures are those of the flow at the end
of the clock tree stage, as the run record explains. Run spare_base is the
lane of release 1.3, laid out again with spare cells on the floorplan and
pins of run 005. Run grade_1100 is the lane of speed grade 1100 on the
spare lane's outline and pins, timed at 1.1 GHz.

2. Top runs
-----------

Each row is a layout of the top that decided the next step, with its record
beside this file, in the same terms as the lane's table. The lanes enter by
their views, so slack leaves out the paths inside them.

====================  ==========  ==============  =========  =========  ==========  ========  =======  ============
Run                   Date        Stage reached   WNS (ps)   TNS (ps)   Hold WNS    Overflow  DRC      Area (um2)
====================  ==========  ==============  =========  =========  ==========  ========  =======  ============
top_001_global_route  2026-12-22  global route    -130.0     -11,485    not read    640       not run  57.1% util.
top_002_first_route   2026-12-22  sign-off        +138.4     0          -3.7        2         0        2,027
top_003_signoff       2026-12-22  sign-off        +173.6     0          +10.9       0         0        2,106
top_004_final_die     2026-12-22  sign-off        +161.4     0          +3.5        0         0        2,102
top_005_outline       2026-12-22  sign-off        +167.5     0          +10.9       0         0        2,150
eco1_counter_clear    2026-12-23  sign-off        +167.5     0          +10.9       0         0        2,157
v2_hold_recovery      2026-12-23  sign-off        +173.0     0          +2.3        0         0        2,051
spare_base            2026-12-23  sign-off        +175.7     0          +3.1        1         0        2,097
meco1_version3        2026-12-23  sign-off        +130.2     0          +3.1        0         0        2,097
revb                  2026-12-24  sign-off        +169.0     0          +7.2        0         0        2,112
grade_1100            2026-12-24  sign-off        +107.0     0          +7.4        0         0        2,114
m64                   2026-12-24  sign-off        +172.6     0          +5.4        0         0        2,191
frame_pairing         2026-12-25  sign-off        +188.4     0          +5.0        0         0        2,153
frame_pairing_1100    2026-12-25  sign-off        +122.9     0          +7.0        1         0        2,112
lock_loss             2026-12-25  sign-off        +187.7     0          +6.6        2         0        2,149
lock_loss_1100        2026-12-25  sign-off        +71.5      0          +6.3        1         0        2,121
relock_nearest        2026-12-25  sign-off        +181.8     0          +3.4        0         0        2,177
relock                2026-12-25  sign-off        +187.1     0          +5.3        1         0        2,142
relock_1100           2026-12-25  sign-off        +102.6     0          +6.8        1         0        2,153
reenable_first        2026-12-25  sign-off        +171.6     0          +6.9        1         0        2,144
reenable              2026-12-25  sign-off        +171.3     0          +6.7        0         0        2,145
reenable_1100         2026-12-25  sign-off        +53.8      0          +7.4        0         0        2,133
====================  ==========  ==============  =========  =========  ==========  ========  =======  ============

Run top_001 never reached sign-off. Its slack is that of F1 at the slow
corner on placement parasitics with ideal clocks, as its record explains.
Run eco1_counter_clear is the functional ECO of release 1.1 on the routed
database of top_005_outline. Its overflow is that of the ECO's incremental
global route. Run v2_hold_recovery is the version 2 top of release 1.2, laid
out again from synthesis on the die and pins of release 1.1. Run spare_base
is the version 2 top of release 1.3, laid out again with spare cells on the
die and pins of release 1.2 and on the spare lane's views. Run meco1_version3
is version 3 of release 1.4, a metal-only change on the routed database of
spare_base. Its overflow is that of the changed nets' own global route. Run
revb is revision B of release 2.0, version 3 laid out again in every layer
on the die and pins of spare_base, with clusters in the routing band. Run
grade_1100 is the top of speed grade 1100 on revision B's die and pins,
timed at 1.1 GHz. Run m64 is the memory derivative M64 of release 2.2,
revision B on sixteen 256x64 SRAMs on revision B's die and pins, which ended
SIGNOFF OPEN with its cell area goal open. Runs frame_pairing and frame_pairing_1100
are revision B and the grade top laid out again with the frame pairing
repair, on their own dies and pins, in one record. Revision B ended SIGNOFF
OPEN with its cell area goal open, and the grade top SIGNOFF PASS. The
grade's overflow is that of its global route, which detailed routing
cleared. Runs lock_loss and lock_loss_1100 are the same two tops laid out
again with the frame pairing repair's lock loss cut, on the same flows, in
one record. They end as frame_pairing did, and both overflows are those of
the global route, which detailed routing cleared. Runs relock_nearest,
relock and relock_1100 are the two tops laid out again with the lock loss
cut's mend, in one record: relock_nearest is revision B's first layout,
whose SRAM clocks at the tree level nearest 90 ps ahead took 618 hold
buffers, and relock and relock_1100 the layouts with each SRAM at least
90 ps ahead. They end as lock_loss did, and their overflows are those of
the global route, which detailed routing cleared. Runs reenable_first, reenable and
reenable_1100 are the two tops laid out again with the mend for a lane
enabled again, in one record: reenable_first is revision B's first layout,
whose lane 0 fell under the lane's clock window once routed, and reenable
the layout with the shift balance's aims moved by the drop from the tree
stage to the routed top. Revision B ends SIGNOFF OPEN on its cell area
goal and the grade top SIGNOFF PASS. The overflow of reenable_first is that
of its global route, which detailed routing cleared.

3. Recorded figures
-------------------

``signoff.csv`` holds the figures that the sign-off command compares each
run with. The lane's rows were written by ``signoff run
signoff/ilv_lane.toml --record`` on the layout of run 005, and the top's by
``signoff run signoff/ilv_top.toml --record`` on the layout of run
top_005_outline. The ECO's rows (``ilv_top_eco1``) were written by ``signoff
run signoff/ilv_top_eco1.toml --record`` on the layout of run
eco1_counter_clear, and the version 2 top's (``ilv_top_v2``) by ``signoff
run signoff/ilv_top_v2.toml --record`` on the layout of run
v2_hold_recovery. The spare levels' rows (``ilv_lane_spare`` and
``ilv_top_spare``) were written by ``signoff run ... --record`` on the
layouts of run spare_base, and the metal-only change's (``ilv_top_meco1``)
on the layout of run meco1_version3, and revision B's (``ilv_top_revb``) on
the layout of run revb, and those of speed grade 1100 (``ilv_lane_1100`` and
``ilv_top_1100``) on the layouts of run grade_1100. All ten runs ended
SIGNOFF PASS. The derivative's rows (``ilv_top_m64``) were written on the
layout of run m64, whose run ended SIGNOFF OPEN. Revision B's and the
grade top's rows were written again on the layouts of run reenable (and of
reenable_1100), whose runs ended SIGNOFF OPEN on revision B's cell area goal
and SIGNOFF PASS.

4. Testbench runs
-----------------

Each row is a change of the testbench that was measured against the sign-off
command's mutant check, with its record beside this file. The caught share
is that of the draw over all modules, then of the control draw.

====================  ==========  ==================  ==================  =========================
Run                   Date        Lane, after         Top, after          Survivors after
====================  ==========  ==================  ==================  =========================
bench_mutants         2026-12-22  93.3%, 100%         93.3%, 95%          2 lane, 3 top
====================  ==========  ==================  ==================  =========================

5. Releases
-----------

``release_1_0.rst`` records release 1.0: the ``--release`` runs of both
levels, ``make signoff`` from a fresh clone and the hand-off, with the
manifest that ``make handoff`` wrote (``release_1_0_manifest.txt``).
``release_1_1.rst`` records release 1.1 in the same way, with the ECO's
configuration as a third, and ``release_1_1_manifest.txt``.
``release_1_2.rst`` records release 1.2, with the version 2 top as a
fourth configuration, and ``release_1_2_manifest.txt``.
``release_1_3.rst`` records release 1.3, the tape-out base, with both spare
levels as a fifth and sixth configuration, and ``release_1_3_manifest.txt``.
``release_1_4.rst`` records release 1.4, version 3 as a metal-only change,
with ``ilv_top_meco1`` as a seventh configuration, and
``release_1_4_manifest.txt``. ``release_2_0.rst`` records release 2.0,
revision B of the top, with ``ilv_top_revb`` as an eighth configuration, and
``release_2_0_manifest.txt``. ``release_2_1.rst`` records release 2.1,
speed grade 1100, with ``ilv_lane_1100`` and ``ilv_top_1100`` as a ninth
and tenth configuration, and its two manifests.
