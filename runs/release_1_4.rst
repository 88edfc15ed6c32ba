.. ----------------------------------------------------------------------------
.. release_1_4.rst : release 1.4, version 3 on the spare top's metal
.. ----------------------------------------------------------------------------

Release 1.4
===========

1. Release
----------

Release 1.4 is version 3 of the block (CTRL.freeze_counters, ID 0x494C5603),
made as a metal-only change on the routed spare top of release 1.3 (run
meco1_version3, configuration ``ilv_top_meco1``). The lane is that of
release 1.3. The release holds the layouts of lane run 005, top run
top_005_outline (release 1.0), the ECO of release 1.1, the version 2 top of
release 1.2, both spare levels of release 1.3 and the metal-only change,
built from commit ad1a4dc. The commit that adds this record is the
release. The commits between them change the documents and run records
only, which no layout or sign-off run reads.

2. Runs
-------

The runs below were made for the release. Their times were taken on the
project's machine with other runs sharing it, so they are upper bounds.

=========================================================  ========  ==========================================
Run                                                        Time      Outcome
=========================================================  ========  ==========================================
``signoff run signoff/ilv_lane.toml --release``            6.1 min   SIGNOFF PASS, 28 checks, record compared
``signoff run signoff/ilv_top.toml --release``             6.8 min   SIGNOFF PASS, 30 checks, record compared
``signoff run signoff/ilv_top_eco1.toml --release``        7.7 min   SIGNOFF PASS, 31 checks, frozen, equiv,
                                                                     rtl and record judged
``signoff run signoff/ilv_top_v2.toml --release``          7.8 min   SIGNOFF PASS, 31 checks, frozen, goals
                                                                     and record judged
``signoff run signoff/ilv_lane_spare.toml --release``      6.0 min   SIGNOFF PASS, 29 checks, frozen, goals
                                                                     and record judged
``signoff run signoff/ilv_top_spare.toml --release``       7.4 min   SIGNOFF PASS, 31 checks, frozen, goals,
                                                                     levels and record judged
``signoff run signoff/ilv_top_meco1.toml --release``       20.3 min  SIGNOFF PASS, 31 checks, frozen, goals,
                                                                     equiv, rtl, levels and record judged
``make signoff`` from a fresh clone of commit ad1a4dc      128 min   all seven SIGNOFF PASS, ``checks: 3 failing``
                                                                     (see below), hand-off timing 18 sessions
                                                                     with 0 misses
``make ci`` from a fresh clone of commit ad1a4dc,          27.4 min  exit 0
empty HOME
=========================================================  ========  ==========================================

The six earlier configurations ran on the working build, whose layouts were
built at commit 6bdf7d4 for release 1.3 and are unchanged. The rows of
``ilv_top_meco1`` were written first by ``signoff run --record`` on the
working build, since ``--release`` and ``--record`` cannot be combined, and
its release run then compared them.

In the fresh clone, ``make signoff`` built every layout again, and the DEF of
each of the seven equals the working build's, by SHA-256. Each of its seven
sign-off runs ended SIGNOFF PASS. Its own checks ended with
``checks: 3 failing``. Two are listed misses: the spare top's congestion
check (one track over on one gcell, ``runs/spare_base.rst``) and the dry
mapping of change (b) on the base (``runs/meco1_version3.rst``). The third
is new. The pin checks on the version 3 RTL fail one of their twelve runs,
counters, on the SRAM write count of banks 4 to 7 (3,565 writes against the
model's 3,566); the run itself ends BENCH PASS, and the other eleven runs
pass. The run counters resets every domain in mid-run, and the monitors'
count around that reset was not examined in this release. The faulty-input
suite ended with ``faulty inputs: 0 checks passed that must fail, or could
not run``.

The last lines of the metal-only change's release run were:

.. code-block:: text

   PASS  frozen       17 of 17 items passed, 107 s
   PASS  equiv        6 of 6 items passed, 160 s
   PASS  rtl          6 of 6 items passed, 192 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: cell_area_um2=2096.9 power_mw=90.706 setup_slack_ns=0.13024 hold_slack_ns=0.003127
   SIGNOFF PASS ilv_top_meco1: 31 passed; not applicable: antenna, rebuilt, faults

3. Hand-off
-----------

``make handoff`` in the fresh clone wrote the views of release 1.4 under
``build/handoff/``: the spare lane's with its second views and spare list,
the version 3 top's with a spare list that marks each spare used or free,
and beside them the spare top's GDS, netlist and spare list.
``release_1_4_manifest.txt`` beside this record is the manifest that it
wrote, with the checksum of every file. It names commit ad1a4dc, the verdict
PASS for configurations ``ilv_lane_spare`` and ``ilv_top_meco1``, and 38 and
44 files read by the two runs, all unchanged. It was made by ``make handoff``
and is not edited. ``make check-handoff`` timed all 18 level, mode and corner
sessions from the views alone with 0 misses. ``make signoff`` took 128
minutes, as the lane's layout for it ran beside a CI run and the release
runs.

4. Open items
-------------

``signoff/pending`` is empty. The spare top's congestion check and the dry
mapping of change (b) stay listed misses. The weaknesses that stay are
listed in section 5 of the README and in section 6 of the run record
meco1_version3.
