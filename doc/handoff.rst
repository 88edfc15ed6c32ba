.. ---------------------------------------------------------------------------
.. handoff.rst : views delivered for chip integration
.. ---------------------------------------------------------------------------

===================
Jepara-ILV Hand-off
===================

1. Views
========

The hand-off holds the views of both hardened levels, the lane partition
``ilv_lane`` and the top ``ilv_top``, taken from their signed-off layouts.
In release 2.0 the lane comes from the spare base (run spare_base) and the
top from revision B (run revb). The lane's
views are those of the layout ``ilv_lane_spare``, signed off with
``signoff/ilv_lane_spare.toml``, and its LEF and Liberty views are its
second set (``build/ilv_lane_spare/views_v2``), which keep the hold checks
of its scan and configuration pins. The top's views are those of the layout
``ilv_top_revb``, signed off with ``signoff/ilv_top_revb.toml``, whose
shift constraints are ``constraints/ilv_top_v2_shift.sdc``. ``make handoff``
finds each level's layout and sign-off run through the pairs in
``HANDOFF_FROM`` (``ilv_lane:ilv_lane_spare ilv_top:ilv_top_revb``), writes
them to ``build/handoff/LEVEL/`` under the level's own name, and is never
committed. The files of one level are listed below.

=============================  ==============================================
File                           Contents
=============================  ==============================================
``LEVEL.gds.gz``               layout, the top's with the lanes merged in
``LEVEL.lef``                  abstract
``LEVEL_SS.lib.gz``            timing view at SS, 0.63 V, 100 C
``LEVEL_TT.lib.gz``            timing view at TT
``LEVEL_FF.lib.gz``            timing view at FF
``LEVEL.v``                    routed netlist
``LEVEL.spef.gz``              parasitics of the sign-off run, for every corner
``LEVEL_MODE_CORNER.sdc``      stand-alone constraints of mode F1, F2 or shift
                               at corner SS, TT or FF
``LEVEL_spares.tsv``           spare list, one line per spare and tie cell
                               (instance, master, x_um, y_um, orient, status,
                               dont_touch)
=============================  ==============================================

The spare list is the one that the flow wrote from the final database of
the level, copied unchanged. Its columns are described in the Jepara-ILV
Integration Notes, section 2.6. Release 1.4 handed off the version 3 top
as a metal-only change, with a last column ``use`` in its list and the
spare top beside it (``HANDOFF_FROM`` with ``ilv_top:ilv_top_meco1`` and
``HANDOFF_BASE=ilv_top_spare``), and both stay buildable.

``make handoff`` fails when a layout, view or constraints file that a
level's sign-off run read has changed since, because the hand-off SDCs take
their clock references from that run. ``MANIFEST.txt`` gives the commit,
each level's sign-off verdict, whether every other file that the run read
is unchanged too, and the SHA-256 checksum of every file, the spare lists
included. For release 2.0 it names commit 6881988, the verdict PASS for
both levels with configurations ``ilv_lane_spare`` and ``ilv_top_revb``,
and 38 and 44 files read by the two runs, all unchanged. The parasitics are
those that the sign-off run extracted. ASAP7 has one set of extraction
rules, so its three corners give the same file and one file serves them all.
Where the corners differ, one file per corner is written instead
(``LEVEL_CORNER.spef.gz``).


Release 2.1 hands off speed grade 1100 beside release 2.0. ``make
handoff-1100`` writes the grade's lane (``ilv_lane_1100``, signed off with
``signoff/ilv_lane_1100.toml``, its second views) and top
(``ilv_top_1100``, ``signoff/ilv_top_1100.toml``) to
``build/handoff_1100/LEVEL/`` in the same files and under the same cell
names, with ``MANIFEST.txt`` of its own, and times them in
``build/handoff_check_1100/``. The grade's mode constraints are
``constraints/ilv_lane_1100_*.sdc`` and ``constraints/ilv_top_1100_*.sdc``,
and its shift constraints ``ilv_lane_1100_shift.sdc`` and
``ilv_top_1100_shift.sdc``. The grade's integration notes are the
Jepara-ILV Integration Notes, section 11.

Release 2.2 hands off the memory derivative M64 beside them. ``make
handoff-m64`` writes the spare lane (as in release 2.0) and the derivative's
top (``ilv_top_m64``, signed off with ``signoff/ilv_top_m64.toml``) to
``build/handoff_m64/LEVEL/`` in the same files and under the same cell
names, with ``MANIFEST.txt`` of its own, and times them in
``build/handoff_check_m64/``. The top's sessions read the 256x64 SRAM's
Liberty (``HANDOFF_SRAM``) in place of the 256x128's. The derivative's mode
constraints are ``constraints/ilv_top_m64_f1.sdc``, ``_f2.sdc`` and
``_shift.sdc``, and its integration notes are the Jepara-ILV Integration
Notes, section 12.

2. Constraints
==============

The mode constraints in ``constraints/`` count the port budgets from the
mean clock arrival at the level's own registers. The sign-off run times
them against the register whose arrival is nearest that mean (the
reference pin), with the early arrival for ``-min`` and the late arrival for
``-max`` budgets. The hand-off SDC writes both arrivals out as numbers, per
corner, and shifts each input budget later and each output budget earlier
by them, so it needs none of the sign-off command's procedures and sources
no file. A clock that reaches no register of the level counts from its
port edge.

``scripts/handoff_sdc.py`` writes each file. It takes the reference pin from
the sign-off run's effective constraints and the two arrivals from a timing
session on the hand-off views. It fails, writing nothing, when the
reference pin or the run's mean arrival is missing, when the midpoint of
the two arrivals lies more than 20 ps from that mean, or when a ``source``,
a call of those procedures or an environment variable would remain. Every
other line, exceptions and their reasons included, is copied through. The
derates of the sign-off (5% early and late on cells and nets, and 10% on
the SRAM, whose view is typical only) stand in the constraints already, and
``set_propagated_clock`` is added for the routed clock trees.

The sources are ``constraints/LEVEL_MODE.sdc``, except in shift. The lane's
shift constraints come from ``constraints/ilv_lane_spare_shift.sdc`` and the
top's from ``constraints/ilv_top_v2_shift.sdc``. The lane's shift file holds
the lane clock windows of all three corners (Jepara-ILV Integration Notes,
section 3.5) and takes the window of the session's corner from the names of
the cell libraries loaded (``get_libs``). A session that loads the kit's
libraries of one corner, whose names contain ``_SS_``, ``_TT_`` or
``_FF_``, gets that corner's window. A session that loads several corners
gets the widest (the smallest early end and the largest late end), and a
session that loads none stops with an error. The window lines are copied
through unchanged, so the corner in a file's name sets only its clock
arrivals, and the libraries decide the window.

Note that the lane's shift constraints also find the registers of each clock
tree through a procedure that uses the timer's own commands
(``sta::is_clock``). Only OpenSTA and tools built on it accept them.

In release 1.2 the first ``make handoff``, which still had a 10 ps bound,
stopped at the top's shift constraints at SS. Their reference register
(``u_bank_if5.sram_data[35]``) arrived at 402.9 to 464.1 ps in the
hand-off session, a midpoint 10.04 ps from the sign-off mean of 423.4 ps,
and no hand-off was written. The bound is now the record's 20 ps, because it
only catches a wrong reference pin, and the slack comparison of section 3 is
the check on the numbers.

3. Timing from the views alone
==============================

``make check-handoff`` times every level, mode and corner in a plain
OpenSTA session that reads only the kit's standard-cell Liberty, the SRAM's
Liberty, at the top the lane's hand-off Liberty, and the level's hand-off
netlist, parasitics and SDC. It compares the worst slack of each check with
the recorded sign-off run. The tolerance is that of the sign-off record,
2% of the level's period (20 ps). Any miss, missing log or unreadable line
fails.

The kit's clock gate views make the CLK to GCLK fall arc conditional on
``(ENA) + (!ENA * SE)``. With scan_en held at 1 in shift, OpenSTA then found
no rising clock arrival at the lane's shift reference register, which is
clocked through clock gates, so the lane's shift constraints could not be
written. The sessions therefore read a copy of the kit's sequential views
without that one condition, as the sign-off run does. An integrator who
times shift with the kit's views as they stand must expect the same loss.

The comparison below was made by ``make check-handoff`` on the layouts of
run spare_base, as signed off with ``--record``, and is read from the end
lines of each session's log. The checks are setup, hold, output setup and
hold, recovery and, in the lane's functional modes, removal, and the setup
column gives the worst of setup and output setup. All 18 sessions passed,
with 0 misses. Release 1.2's run, on lane run 005_wide_die and run
v2_hold_recovery, gave the lane 34.5 ps of setup at SS and 7.8 ps of hold in
F1 and 5.2 ps in shift at FF, and the top 173.0 ps, 8.0 ps and 2.3 ps.

=====  =====  =====================  =====================  ================
Level  Mode   Setup at SS, ps        Hold at FF, ps         Largest gap, ps
              (hand-off, sign-off)   (hand-off, sign-off)   (any corner)
=====  =====  =====================  =====================  ================
lane   F1     37.0, 37.0             4.2, 4.2               0.0
lane   F2     37.0, 37.0             4.2, 4.2               0.0
lane   shift  726.1, 726.1           3.5, 3.5               13.9 (0.0 now)
top    F1     175.7, 175.7           3.1, 3.1               0.0
top    F2     175.7, 175.7           3.1, 3.1               0.0
top    shift  542.5, 542.5           3.1, 3.1               0.0
=====  =====  =====================  =====================  ================

In that run the one difference was the lane's output setup in shift at SS,
785.4 ps against the record's 771.4 ps. The record counts a path that ends
at an output port with the output checks, also where ``set_max_delay``
alone bounds it (``sts_marker_miss``), while the session named each item by
the timer's check role, which is setup for such a path. On speed grade
1100's lane that path is the worst of shift, and the grade's hand-off missed
by up to 5,095.6 ps (release 2.1). The views were right. The session now
names every item whose path ends at an output port output setup or output
hold, as the record does. Timed again that way on release 2.0's and the
grade's hand-offs, every one of the 36 sessions agrees with its sign-off
run within 0.0 ps, the lane's shift sessions included.

``tests/check_bad_inputs.sh`` writes the lane's constraints again from a
record whose clock arrivals are 50 ps late, and the comparison then fails
with differences of 50 ps on the checks of port paths.
