.. ----------------------------------------------------------------------------
.. release_2_0.rst : release 2.0, revision B of the top
.. ----------------------------------------------------------------------------

Release 2.0
===========

1. Release
----------

Release 2.0 is revision B of the top (run revb, configuration
``ilv_top_revb``), version 3 of the block (CTRL.freeze_counters, ID
0x494C5603) laid out again in every layer from its sources on the spare
lane of release 1.3. It takes the top's place in the hand-off. The release
holds the layouts of lane run 005, top run top_005_outline (release 1.0),
the ECO of release 1.1, the version 2 top of release 1.2, both spare levels
of release 1.3, the metal-only change of release 1.4 and revision B, built
from commit 6881988. The commit that adds this record is the release. The
commits between them change the documents and run records only, which no
layout or sign-off run reads.

2. Runs
-------

The runs below were made for the release. Their times were taken on the
project's machine with other runs sharing it, so they are upper bounds.

==========================================================  ========  ==========================================
Run                                                         Time      Outcome
==========================================================  ========  ==========================================
``signoff run signoff/ilv_top_revb.toml --record``          18 min    SIGNOFF PASS, 30 checks, frozen, goals,
(working build)                                                       equiv, rtl and levels judged, 14 figures
                                                                      written
``make signoff SIGNOFF_FLAGS=--release`` from a fresh       158 min   every layout built again, all eight
clone of commit 6881988                                               ``--release`` runs SIGNOFF PASS with the
                                                                      record compared, ``checks: 3 failing``
                                                                      (see below), hand-off timing 18
                                                                      sessions with 0 misses
``make ci`` from a fresh clone of commit 08014d2, empty     31.9 min  exit 0
HOME
==========================================================  ========  ==========================================

The rows of ``ilv_top_revb`` were written first by ``signoff run --record``
on the working build, since ``--release`` and ``--record`` cannot be
combined, and committed (08014d2). In the fresh clone ``make signoff``
passed ``--release`` to each of its eight sign-off runs, so these are the
release runs. The two lanes ran first, each in about 15 minutes, then the
six tops three at a time, about 35 minutes each. The outcomes are listed
below.

==================  =================================================================
Configuration       Outcome
==================  =================================================================
ilv_lane            SIGNOFF PASS, 28 checks
ilv_lane_spare      SIGNOFF PASS, 29 checks
ilv_top             SIGNOFF PASS, 30 checks
ilv_top_eco1        SIGNOFF PASS, 31 checks
ilv_top_v2          SIGNOFF PASS, 31 checks
ilv_top_spare       SIGNOFF PASS, 31 checks
ilv_top_meco1       SIGNOFF PASS, 31 checks
ilv_top_revb        SIGNOFF PASS, 31 checks: frozen, goals, equiv, rtl, levels and
                    record judged
==================  =================================================================

The DEF of each of the eight layouts equals the working build's, by SHA-256.
The own checks ended with ``checks: 3 failing``. Two are listed misses of
the spare top (its congestion check, one track over on one gcell, and the
dry mapping of change (b) on it). The third was the faulty-input suite:
the case pins_set_idle_writes still failed on its faulty design, but with
the SRAM write monitor's new message (``bank 4 took 768 writes of full sets
and 512 reads``), which the case's pattern did not yet name. Commit 1995b38
corrects the pattern, which matches that run's log. Every check of
revision B passed, among them the congestion check before and after the
hold repair, the spare reach by kind, the band clusters, the four mappings,
the lane windows at the tree stage and routed, flat hold by class (+7.29 ps
worst), the hold census (116), the boundary terms, the pin checks on its
sources and the three read-edge cases.

The last lines of revision B's release run were:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 174 s
   PASS  equiv        6 of 6 items passed, 176 s
   PASS  rtl          6 of 6 items passed, 282 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: cell_area_um2=2111.5 power_mw=90.801 setup_slack_ns=0.16901 hold_slack_ns=0.007242
   SIGNOFF PASS ilv_top_revb: 31 passed; not applicable: antenna, rebuilt, faults

CI ran at commit 08014d2. The later commits change revision B's boundary
terms and their selection in the flat check, one faulty-input pattern,
documents and run records, none of which ``make ci`` reads.

3. Hand-off
-----------

``make handoff`` in the fresh clone wrote the views of release 2.0 under
``build/handoff/``: the spare lane's with its second views and spare list,
and revision B's with its spare list. ``release_2_0_manifest.txt`` beside
this record is the manifest that it wrote, with the checksum of every file.
It names commit 6881988, the verdict PASS for configurations
``ilv_lane_spare`` and ``ilv_top_revb``, and 38 and 44 files read by the two
runs, all unchanged. It was made by ``make handoff`` and is not edited.
``make check-handoff`` timed all 18 level, mode and corner sessions from the
views alone with 0 misses.

4. Open items
-------------

``signoff/pending`` is empty. The spare top's congestion check and the dry
mapping of change (b) on the spare top stay listed misses of that base;
revision B has neither. The weaknesses that stay are listed in section 5 of
the README and in section 9 of the run record revb.
