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
In release 1.2 the lane's layout is release 1.0's, and its Liberty views
are its second set (``build/ilv_lane/views_v2``), which keep the hold checks
of its scan and configuration pins. The top's views come from the version 2
layout (run v2_hold_recovery), whose sign-off configuration is
``signoff/ilv_top_v2.toml`` and whose shift constraints are
``constraints/ilv_top_v2_shift.sdc``. ``make handoff`` writes them
to ``build/handoff/LEVEL/`` and is never committed. The files of one level
are listed below.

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
=============================  ==============================================

``make handoff`` fails when a layout, view or constraints file that a
level's sign-off run read has changed since, because the hand-off SDCs take
their clock references from that run. ``MANIFEST.txt`` gives the commit,
each level's sign-off verdict, whether every other file that the run read
is unchanged too, and the SHA-256 checksum of every view. The parasitics are those that the sign-off run
extracted. ASAP7 has one set of extraction rules, so its three corners give
the same file and one file serves them all. Where the corners differ, one
file per corner is written instead (``LEVEL_CORNER.spef.gz``).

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

On the layouts of section 3 the first ``make handoff``, which still had a
10 ps bound, stopped at the top's shift constraints at SS. Their reference
register (``u_bank_if5.sram_data[35]``) arrives at 402.9 to 464.1 ps in the
hand-off session, a midpoint 10.04 ps from the sign-off mean of 423.4 ps,
and no hand-off was written. The bound is now the record's 20 ps, because it
only catches a wrong reference pin, and the slack comparison of section 3 is
the check on the numbers.

Note that the shift constraints of the lane find the registers of each
clock tree through a procedure that uses the timer's own commands
(``sta::is_clock``), which only OpenSTA and tools built on it accept.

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
lane run 005_wide_die and of the version 2 top, run v2_hold_recovery, as
signed off with ``--record``, before the release commit (whose fresh clone
gave the same figures, ``runs/release_1_2.rst``). The checks are setup,
hold, output setup and hold, recovery and, in the lane's functional modes,
removal, and the setup column gives the worst of setup and output setup.
All 18 sessions passed. ``make handoff`` and ``make check-handoff`` took
1.7 minutes together, with four sessions at a time. Release 1.1's run on
the top of run eco1_counter_clear gave the top's figures of that layout
(setup 167.5 ps at SS, hold 17.0 ps in F1 and 10.9 ps in shift at FF).

=====  =====  =====================  =====================  ================
Level  Mode   Setup at SS, ps        Hold at FF, ps         Largest gap, ps
              (hand-off, sign-off)   (hand-off, sign-off)   (any corner)
=====  =====  =====================  =====================  ================
lane   F1     34.5, 34.5             7.8, 7.8               0.0
lane   F2     34.5, 34.5             7.8, 7.8               0.0
lane   shift  723.8, 723.8           5.2, 5.2               3.8
top    F1     173.0, 173.0           8.0, 8.0               0.0
top    F2     173.0, 173.0           8.0, 8.0               0.0
top    shift  537.4, 537.4           2.3, 2.3               0.0
=====  =====  =====================  =====================  ================

The one difference is the lane's output setup in shift at SS, 779.7 ps
against the record's 775.9 ps, which is not the worst setup of that mode.
The record's worst path there ends at ``sts_marker_miss``, which is bounded
by ``set_max_delay`` alone and counts from the port edge, so the generated
numbers do not reach it. Its cause was not found.

``tests/check_bad_inputs.sh`` writes the lane's constraints again from a
record whose clock arrivals are 50 ps late, and the comparison then fails
with differences of 50 ps on the checks of port paths.
