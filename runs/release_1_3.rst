.. ----------------------------------------------------------------------------
.. release_1_3.rst : release 1.3, the tape-out base
.. ----------------------------------------------------------------------------

Release 1.3
===========

1. Release
----------

Release 1.3 is the tape-out base: the lane and the version 2 top laid out
again with spare cells (run spare_base), as ``ilv_lane_spare`` on the
floorplan and pins of lane run 005 and ``ilv_top_spare`` on the outline and
pins of the version 2 top. Its function is that of release 1.2
(CTRL.clear_counters, ID 0x494C5602). The release holds the layouts of lane
run 005, top run top_005_outline (release 1.0), the ECO of release 1.1, the
version 2 top of release 1.2 and both spare levels, all built from commit
6bdf7d4. The commit that adds this record is the release. The commits
between them change the documents, the run records and the faulty inputs
of the hand-off constraints only, which no layout or sign-off run reads.

2. Runs
-------

The runs below were made for the release. Their times were taken on the
project's machine with other runs sharing it, so they are upper bounds.

=========================================================  ========  ==========================================
Run                                                        Time      Outcome
=========================================================  ========  ==========================================
``signoff run signoff/ilv_lane.toml --release``            4.0 min   SIGNOFF PASS, 28 checks, record compared
``signoff run signoff/ilv_top.toml --release``             7.4 min   SIGNOFF PASS, 30 checks, record compared
``signoff run signoff/ilv_top_eco1.toml --release``        7.7 min   SIGNOFF PASS, 31 checks, frozen, equiv,
                                                                     rtl and record judged
``signoff run signoff/ilv_top_v2.toml --release``          6.9 min   SIGNOFF PASS, 31 checks, frozen, goals
                                                                     and record judged
``signoff run signoff/ilv_lane_spare.toml --release``      3.5 min   SIGNOFF PASS, 29 checks, frozen, goals
                                                                     and record judged
``signoff run signoff/ilv_top_spare.toml --release``       6.4 min   SIGNOFF PASS, 31 checks, frozen, goals,
                                                                     levels and record judged
``make signoff`` from a fresh clone of commit 6bdf7d4      65.6 min  all six SIGNOFF PASS against the record,
                                                                     ``checks: 2 failing`` (see below), hand-off
                                                                     timing 18 sessions with 0 misses
``sh tests/check_bad_inputs.sh`` in that clone at 3acfb1e  2.9 min   34 faulty inputs fail as they must
``make ci`` from a fresh clone of commit be5e1b9,          10.2 min  exit 0
empty HOME
=========================================================  ========  ==========================================

The release runs read the layouts that the fresh clone's ``make signoff``
built, and wrote to folders of their own (``--out``), so that the own
checks kept the sign-off runs that they read. Each compared its figures with
``runs/signoff.csv`` (the record check). The spare levels' rows were written
by ``signoff run --record`` on the working build before the release, and
the fresh clone's layouts of both spare levels have the same DEF checksums
as those on which the rows were written.

``make signoff`` ended with ``checks: 2 failing``. One is the spare top's
congestion check, a listed miss (``runs/spare_base.rst``, section 8). The
other was the faulty-input suite: its four cases of the hand-off
constraints still built their faulty records from lane run 005, while the
hand-off now takes the spare lane, so the offset case passed and the
sourcing case failed with another message. They were moved to the spare
lane (commit 3acfb1e), and the suite was run again in the same clone.

The suite then ended with ``faulty inputs: 0 checks passed that must fail,
or could not run``, its 34 cases among them the seven of the spare base
(spare_removed, spare_floating, spare_resized, scan_spare_unchained,
boundary_terms_unexplained, lane_window_late, spare_mapping_no_pool_and).
CI was last run at commit be5e1b9; the later commits change documents, run
records and the faulty-input suite only.

The last lines of the spare top's release run were:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 40 s
   PASS  equiv        6 of 6 items passed, 100 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: cell_area_um2=2096.9 power_mw=90.704 setup_slack_ns=0.17571 hold_slack_ns=0.003127
   SIGNOFF PASS ilv_top_spare: 31 passed; not applicable: antenna, rebuilt, faults

3. Hand-off
-----------

``make handoff`` writes the views of release 1.3 under ``build/handoff/``:
the spare lane's with its second views and the spare top's, each with its
spare list. ``release_1_3_manifest.txt`` beside this record is the manifest
that it wrote in the fresh clone, with the checksum of every file. It was
made by ``make handoff`` and is not edited. The views themselves are build
products and are not committed. ``make check-handoff`` timed all 18 level,
mode and corner sessions from the views alone with 0 misses.

4. Power
--------

``make power`` ran on the working build's spare top, whose layout equals the
release's, and its figures are in section 5 of ``runs/spare_base.rst``.

5. Open items
-------------

``signoff/pending`` is empty. The spare top's congestion check stays a
listed miss. The weaknesses that stay are listed in section 5 of the
README, in section 9 of the spare base's run record and in section 9 of
the Jepara-ILV Integration Notes.
