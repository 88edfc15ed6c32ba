.. ----------------------------------------------------------------------------
.. release_1_0.rst : release 1.0 of both levels
.. ----------------------------------------------------------------------------

Release 1.0
===========

1. Release
----------

Release 1.0 holds the layouts of lane run 005 and top run top_005_outline,
built from the flow of commit d4cbf59. Commit 042d711 adds this record and
is the release. The commits after d4cbf59 change the testbench, the checks,
the hand-off scripts and the documents, and no input of either layout.

2. Runs
-------

The runs below were made for the release. Their times were taken on the
project's machine with other runs sharing it, so they are upper bounds.

==================================================  ============  ==========================================
Run                                                 Time          Outcome
==================================================  ============  ==========================================
``signoff run signoff/ilv_lane.toml --release``     6.9 min       SIGNOFF PASS, 28 checks, record compared
``signoff run signoff/ilv_top.toml --release``      10.4 min      SIGNOFF PASS, 30 checks, record compared
``make signoff`` from a fresh clone of              29.3 min      both levels SIGNOFF PASS against the
commit ebe2a81                                                    record, ``checks: 0 failing``, hand-off
                                                                  timing 18 sessions with 0 misses
``make handoff``, ``make check-handoff``            77 s, 52 s    every view of both levels, 18 sessions
                                                                  with 0 misses
``make ci`` from a fresh clone, empty HOME          9.6 min       exit 0
==================================================  ============  ==========================================

The fresh clone rebuilt both layouts with the same DEF, byte for byte, as
the ones signed off here. Its own runs of the sign-off command found no
``lock`` to judge, since a clone outside the project's folder has no locked
limits to compare with, and passed every other check.

The last lines of the release runs were:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ilv_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ilv_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

3. Hand-off
-----------

``make handoff`` writes the views of both levels under ``build/handoff/``,
and ``release_1_0_manifest.txt`` beside this record is the manifest that it
wrote in the fresh clone, with the checksum of every file. It was made by
``make handoff`` and is not edited. The views themselves are build products
and are not committed.

4. Open items
-------------

``signoff/pending`` is empty. The weaknesses that stay are listed in section
5 of the README and in section 9 of the Jepara-ILV Integration Notes.
