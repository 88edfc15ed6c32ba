.. ----------------------------------------------------------------------------
.. release_1_2.rst : release 1.2, the version 2 top laid out again
.. ----------------------------------------------------------------------------

Release 1.2
===========

1. Release
----------

Release 1.2 is version 2 of the block, laid out again from synthesis as the
top ``ilv_top_v2`` (run v2_hold_recovery) on the lanes of run 005, with the
outline, ports and pins of release 1.1. Its function is that of release 1.1
(CTRL.clear_counters, ID 0x494C5602). The release holds the layouts of lane
run 005, top run top_005_outline (release 1.0), the ECO of release 1.1 and
the version 2 top, all built from commit 01ec027. The commit that adds
this record is the release. The commits between them change the power
target's activity runs and the documents only, which no layout or sign-off
run reads.

2. Runs
-------

The runs below were made for the release. Their times were taken on the
project's machine with other runs sharing it, so they are upper bounds.

=====================================================  ============  ==========================================
Run                                                    Time          Outcome
=====================================================  ============  ==========================================
``signoff run signoff/ilv_lane.toml --release``        3.8 min       SIGNOFF PASS, 28 checks, record compared
``signoff run signoff/ilv_top.toml --release``         6.6 min       SIGNOFF PASS, 30 checks, record compared
``signoff run signoff/ilv_top_eco1.toml --release``    7.6 min       SIGNOFF PASS, 31 checks, frozen, equiv,
                                                                     rtl and record judged
``signoff run signoff/ilv_top_v2.toml --release``      7.6 min       SIGNOFF PASS, 31 checks, frozen, goals,
                                                                     equiv, rtl and record judged
``make signoff`` from a fresh clone of commit 01ec027  51.2 min      all four SIGNOFF PASS against the
                                                                     record, ``checks: 0 failing`` with the
                                                                     30 faulty inputs failing as they must,
                                                                     hand-off timing 18 sessions with 0 misses
``make ci`` from a fresh clone of commit 01ec027,      10.1 min      exit 0
empty HOME
=====================================================  ============  ==========================================

The release runs read the layouts that the fresh clone's ``make signoff``
built, with the files of the same commit. Each sign-off run compared its
figures with ``runs/signoff.csv`` (the record check), and all four matched.
The layouts on which the record was made were not kept, so their DEFs were
not compared byte for byte. The hand-off files were
compared with release 1.1's manifest instead: the lane's netlist, parasitics
and LEF and the 1.1 top's netlist and parasitics, with the same time stamps
taken out, have the same checksums as in release 1.1. The lane's Liberty
views differ, since release 1.2 hands off the second views, and the GDS
files carry their creation time.

The last lines of the version 2 top's release run were:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 53 s
   PASS  equiv        6 of 6 items passed, 90 s
   PASS  rtl          6 of 6 items passed, 163 s
   PASS  drc          3 of 3 items passed, 426 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: cell_area_um2=2051.5 power_mw=91.006 setup_slack_ns=0.17296 hold_slack_ns=0.002314
   SIGNOFF PASS ilv_top_v2: 31 passed; not applicable: antenna, rebuilt, faults

3. Hand-off
-----------

``make handoff`` writes the views of release 1.2 under ``build/handoff/``:
the lane's from run 005 with its second views, and the top's from the
version 2 top. ``release_1_2_manifest.txt`` beside this record is the
manifest that it wrote in the fresh clone, with the checksum of every file.
It was made by ``make handoff`` and is not edited. The views themselves are
build products and are not committed.

4. Power
--------

``make power`` ran on the layouts of the fresh clone, with the activity runs
of commit f64c737 (the functional runs start every flop at 0). It passed on
the version 2 top and on the 1.1 top, and its figures are in section 4.2 of
``runs/v2_hold_recovery.rst``.

5. Open items
-------------

``signoff/pending`` is empty. The weaknesses that stay are listed in section
5 of the README, in section 6 of the version 2 top's run record and in
section 9 of the Jepara-ILV Integration Notes.
