.. ----------------------------------------------------------------------------
.. release_2_1.rst : release 2.1, speed grade 1100
.. ----------------------------------------------------------------------------

Release 2.1
===========

1. Release
----------

Release 2.1 adds speed grade 1100 (run grade_1100, configurations
``ilv_lane_1100`` and ``ilv_top_1100``), the block closed with clk_core at
1.1 GHz on revision B's footprint, beside release 2.0. The release holds the
layouts of lane runs 005, spare_base and grade_1100 and of the tops of
releases 1.0 to 2.0 and the grade, built from commit f55d771. The commit
that adds this record is the release. The commits between them change the
documents and run records only, which no layout or sign-off run reads.

2. Runs
-------

The release's runs were made on the project's machine with other runs
sharing it, so their times are upper bounds. The runs and their outcomes are listed below.

* ``signoff run signoff/ilv_lane_1100.toml --record`` and
  ``signoff/ilv_top_1100.toml --record`` on the working build (20 and 18
  minutes): SIGNOFF PASS each, 14 figures written (commits 43f9fd4 and
  d002cbc).
* ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of commit
  f55d771 (244 minutes): every layout built again, all ten ``--release``
  runs SIGNOFF PASS with the record compared, ``checks: 6 failing`` (listed
  misses), release 2.0's hand-off timing 18 sessions with 0 misses, the
  grade's with 3 misses (section 3).
* ``make ci`` from a fresh clone of commit f55d771 with an empty HOME (76.3
  minutes): exit 0.

In the fresh clone the first line of layouts and the spare lane were laid
out side by side, then the spare tops beside the grade. Each of the ten
layouts' DEF equals the working build's by SHA-256. The three lanes were
signed off first, then the seven tops three at a time. The outcomes are
listed below.

==================  =================================================================
Configuration       Outcome
==================  =================================================================
ilv_lane            SIGNOFF PASS, 28 checks
ilv_lane_spare      SIGNOFF PASS, 29 checks
ilv_lane_1100       SIGNOFF PASS, 29 checks: frozen, goals and record judged
ilv_top             SIGNOFF PASS, 30 checks
ilv_top_eco1        SIGNOFF PASS, 31 checks
ilv_top_v2          SIGNOFF PASS, 31 checks
ilv_top_spare       SIGNOFF PASS, 31 checks
ilv_top_meco1       SIGNOFF PASS, 31 checks
ilv_top_revb        SIGNOFF PASS, 31 checks
ilv_top_1100        SIGNOFF PASS, 31 checks: frozen, goals, equiv, rtl, levels and
                    record judged
==================  =================================================================

The last lines of the grade top's release run were:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 94 s
   PASS  rtl          6 of 6 items passed, 169 s
   PASS  equiv        6 of 6 items passed, 181 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... cell_area_um2=2113.6 ... power_mw=99.635 period_ns=0.9091 setup_slack_ns=0.10705 ...
   SIGNOFF PASS ilv_top_1100: 31 passed; not applicable: antenna, rebuilt, faults

The own checks ended with ``checks: 6 failing``, each a listed miss: the
spare top's congestion check and its mapping of change (b), the band
clusters' placed spacing (30.02 um) of revision B and of the grade top, the
grade top's mappings (c) and (d), and the timed netlist runs at SS. Every
faulty input failed as it must (``faulty inputs: 0 checks passed that must
fail``). Every other check of the grade passed, flat timing, flat hold,
lane clock arrival and the 1.0 GHz socket among them, and the workload
ended BENCH PASS on revision B's routed netlists.

A first CI run at commit a16349f was stopped, together with a first release
run, to add the grade's boundary terms. Its processes kept writing into its
build folder after the shell had stopped, so the CI run of record was made
again from a clean clone of f55d771.

3. Hand-off
-----------

``make handoff`` wrote release 2.0's views under ``build/handoff/``
(``release_2_1_manifest.txt``), and ``make check-handoff`` timed its 18
sessions with 0 misses. ``make handoff-1100`` wrote the grade's views under
``build/handoff_1100/`` (``release_2_1_1100_manifest.txt``: commit f55d771,
PASS for ``ilv_lane_1100`` and ``ilv_top_1100``, 38 and 44 files read, all
unchanged). Its timing from the views alone missed in 3 of 18 sessions: the
grade lane in shift at SS, TT and FF reads up to 5,095.6 ps apart from its
sign-off run, about half a scan_clk period, while F1, F2 and the grade top
agree within 0.0 ps. The cause in the grade lane's stand-alone shift
constraints was not traced, so those three views are a listed miss and the
make signoff target ended with status 2 for that reason alone. Both
manifests were made by ``make handoff`` and are not edited.

4. Open items
-------------

``signoff/pending`` holds one row of the project's own, grade_spare_mapping:
the grade top's dry mappings of changes (c) and (d) each leave one gate 33.2
and 33.3 um from an AND-capable spare, after three trials (run grade_1100,
section 3). The weaknesses that stay are listed in section 5 of the README
and in section 6 of the run record grade_1100.
