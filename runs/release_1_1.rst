.. ----------------------------------------------------------------------------
.. release_1_1.rst : release 1.1, the counter clear ECO
.. ----------------------------------------------------------------------------

Release 1.1
===========

1. Release
----------

Release 1.1 is version 2 of the block. It adds CTRL.clear_counters and reads
ID 0x494C5602 (Jepara-ILV Interface, section 6.4), as a functional ECO on
the routed top of release 1.0 (run eco1_counter_clear). It holds the layouts
of lane run 005, top run top_005_outline and the ECO, all built from the
flow and patch of commit 601cbac. Commit f038ad3 adds this record and is the
release. The lane's and the 1.0 top's inputs are those of release 1.0
(commit 042d711), and ``make`` still builds and signs off that top.

2. Runs
-------

The runs below were made for the release. Their times were taken on the
project's machine with other runs sharing it, so they are upper bounds.

=====================================================  ============  ==========================================
Run                                                    Time          Outcome
=====================================================  ============  ==========================================
``signoff run signoff/ilv_lane.toml --release``        5.5 min       SIGNOFF PASS, 28 checks, record compared
``signoff run signoff/ilv_top.toml --release``         10.6 min      SIGNOFF PASS, 30 checks, record compared
``signoff run signoff/ilv_top_eco1.toml --release``    10.3 min      SIGNOFF PASS, 31 checks, frozen, equiv,
                                                                     rtl and record judged
``make signoff`` from a fresh clone of commit 601cbac  43.9 min      all three SIGNOFF PASS against the
                                                                     record, ``checks: 0 failing``, hand-off
                                                                     timing 18 sessions with 0 misses
``make ci`` from a fresh clone of commit 601cbac,      10.8 min      exit 0
empty HOME
=====================================================  ============  ==========================================

The lane and 1.0 top runs used the files of commit 1a326a5, whose inputs to
those two levels are the same as at 601cbac. The ECO's run used the patch of
commit 601cbac.

The fresh clone rebuilt all three layouts, the ECO's included, with the
same DEF, byte for byte, as the ones signed off here. Its sign-off runs
judged the lock too, and every own check passed on all three layouts, with
the 26 faulty inputs failing as they must. A first fresh clone, of commit
f104885 before the clear run's counts of 1 and the assertion's move, had
given the same DEFs and passed as well (53.3 min).

The last lines of the ECO's release run were:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 65 s
   PASS  equiv        6 of 6 items passed, 90 s
   PASS  rtl          6 of 6 items passed, 190 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ilv_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

3. Hand-off
-----------

``make handoff`` writes the views of release 1.1 under ``build/handoff/``:
the lane's from run 005 and the top's from the ECO. The manifest names the
ECO's sign-off configuration beside the top's verdict.
``release_1_1_manifest.txt`` beside this record is the manifest that it
wrote in the fresh clone, with the checksum of every file. It was made by
``make handoff`` and is not edited. The views themselves are build products
and are not committed.

4. Open items
-------------

``signoff/pending`` is empty. The weaknesses that stay are listed in section
5 of the README, in section 6 of the ECO's run record and in section 9 of the
Jepara-ILV Integration Notes.
