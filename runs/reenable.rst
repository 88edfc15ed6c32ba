.. ----------------------------------------------------------------------------
.. reenable.rst : lost mark mended for a lane enabled again, revision B and 1100
.. ----------------------------------------------------------------------------

Run reenable: Lost Mark of a Lane Enabled Again
===============================================

1. Fault
--------

With the lock loss cut and its mend for missed markers (run relock), a fall
of a lane's lock flag marked the lane lost, and the mark was cleared only
in a cycle in which the 6-cycle delay had run out and the lane's head was
empty. The mend for missed markers masked the cut while the lane's marker
miss flag was set, but a disable clears that flag with the lock flag. A
lane that is disabled and enabled again, and takes a marker before its head
is first seen empty, writes its new row_first and rows behind its old ones
without a gap. The mark then outlived every row that the lane wrote before
the fall, and the lane's next empty head in WRITE, in whatever frame, cut a
set that every lane wrote whole.

Case E1 of the testbench shows it. In F2 all four lanes send frames 0 and 1
in step with full beats. At the end of frame 2 lane 2 sends rows 252 to 255
at once and then 40 idle beats, while the others pause 43 beats before
their rows 252 to 255, so lane 2 is 4 rows ahead. After lane 2's last data
beat LANE2_CTRL is written with enable 0 and then with enable 1 and the same
fields. Lane 2 takes frame 3's marker in HUNT three beats ahead of the
others, and from frame 3 on every beat carries 1 to 32 LLRs. On the sources
of run relock frame 3 was cut although every lane wrote it whole, and
INCOMPLETE_FRAMES read 1 (frame 6 at the other phase that clk_cfg's edges
take in clk_lb).

2. Mend
-------

``eco/lane_reenable.patch``, applied after ``eco/missed_markers.patch``,
takes the lanes' enables from the register file into ``ilv_frame_ctrl``.
From the end of the 6-cycle delay on, a lost lane's mark also ends, while
the lane's LANEn_CTRL.enable is 1, in a cycle in which row 255 of a set is
written, or in which a row_first at the lane's head cuts the set. A lane's
rows of the set that was open at its fall have then left its head, and any
row behind them is new. A lane still disabled keeps its mark until its head
is seen empty, since no row can follow the ones that it holds. The patch
adds one input port of 4 bits and a few gates a lane, and no register. The
behaviour is specified in the Jepara-ILV Specification, section 5.3, and in
the Jepara-ILV Interface, section 9.

The frame controller sees only each lane's head, so it cannot tell where a
lane's rows from before the fall end in its FIFO. A lane that leads, is
disabled after it has written up to 3 rows of a new frame while the
previous frame's set is still open when the delay runs out, and is enabled
again before that set is completed, loses its mark with that set, and its
partial frame then holds the next set until its next row_first cuts it.
This follows from the design and was not simulated. The specification and
the README list it with its bounds.

3. Testbench
------------

Case E was added to ``tests/frame_pairing_bench.patch``, after case D at the
end of the markers run, whose limit rose from 75 us to 120 us. A lane's
demapper can now pause a chosen number of beats ahead of a chosen beat of
a frame, and its lag grows by as many beats. Every delivered frame is
checked against the frames that the lanes sent, and the counters must read
as listed. E1 starts at a clk_cfg edge in the later half of a clk_lb period,
so that it does not depend on where in the run it starts: at revision B's
clocks clk_cfg's edges take two phases of clk_lb, and on the sources of run
relock E1 lost a frame at both. E2 holds its lane disabled after frame 3's
first row, while every lane pauses 30 beats, until frame 3's row 100, so
that frame 2's set is completed with the lane still disabled and marked.
Frame 3 must be cut at the lane's empty head with no FIFO overflow. E2 passes
on the sources of run relock as well, and fails when the mend's enable term
is taken out (frame 4 lost, every lane's overflow flag set, one alignment
error), which shows that the term is needed. The model ends a lost mark as
the frame controller does.

=========  ==============  ===========================  ===========================
Part       Mode, lane,     Mended: frames               Sources of run relock
           lead
=========  ==============  ===========================  ===========================
E1         F2, 2, 0        0 to 8 (0, 0)                frame 3 lost (0, 1), fails
E2         F2, 1, 4        0 to 6 but 3 (0, 1)          the same, passes
trial 0    F1, 0, 0        0 to 7 (0, 0)                frame 6 lost, fails
trial 1    F2, 0, 1        0 to 7 (0, 0)                frame 6 lost, fails
trial 2    F1, 1, 0        0 to 7 (0, 0)                frame 3 lost, fails
trial 3    F2, 1, 2        0 to 7 (0, 0)                frame 6 lost, fails
trial 4    F1, 2, 2        0 to 7 (0, 0)                frame 6 lost, fails
trial 5    F2, 2, 0        0 to 7 (0, 0)                frame 3 lost, fails
trial 6    F1, 3, 1        0 to 7 (0, 0)                passes
trial 7    F2, 3, 2        0 to 7 (0, 0)                frame 3 lost, fails
=========  ==============  ===========================  ===========================

The lead is that of frames 0 to 2 in beats, and the counters in parentheses
are ALIGN_ERRORS and INCOMPLETE_FRAMES. The trials start where the run
leaves them. ``make check-reenable`` builds revision B's sources with the
mend for missed markers but without this one, keeps the markers run, and
requires E1 to fail there. It gives:

.. code-block:: text

   BENCH FAIL 65306.500 ns: case E E1: frame 3 not delivered whole in all four lanes
   PASS re-enable case E E1: fails on the lock loss cut without the mend for a lane enabled again, as it must

With the mend applied the check itself fails, as ``tests/check_bad_inputs.sh``
requires (run by hand with the same patch list, ``FAIL re-enable cases:
every run passed``). On the mended sources all 12 of revision B's runs
passed at -O0 (104 s before E2 was added), and cases A to D gave the same
lines, frames and counters as on the sources of run relock in the runs
reset_lanes, reset_core_cfg, enables and markers. At the grade's clocks
(clk_core 0.9091 ns) the enables and markers runs passed with E2. The
markers run now ends at 106 us and takes 45.5 s at -O0.

4. Layouts
----------

Both tops were laid out again from synthesis with the mend, on the flows,
outlines, pins and limits of run relock. The synthesized netlists grew by
34 cells on revision B and shrank by 1 on the grade top (9,304 and 9,267).

Revision B's first layout (reenable_first) ended SIGNOFF OPEN on its cell
area goal alone, but ``make check-lane-window`` failed at every corner: lane
0's clk_core led its lane clocks by only 20.6 ps at SS and 23.4 ps at FF,
against the lane's windows of 40 and 25 ps. At the tree stage the shift
balance had put a BUFx12f on lane 0's own clk_hb and clk_lb pins, because
its late end at FF stood 0.2 ps past its 110 ps aim, and that left its
early end at 47.5 ps at SS, 1.5 ps above the floor. Once routed every lane
came 19 to 35 ps earlier, against 7 ps on run relock and 15 to 23 ps on run
frame_pairing. Revision B's balance (``flow/ilv_top_revb/shift_balance.tcl``)
now aims 27 ps above the windows' early ends and 7 ps above their late ends,
which covers that whole range, and the layout was made again from the tree
stage. Lanes 0, 1 and 3 now take a BUFx12f on their lane clock pins, the
tree stage ends at 54.8 to 116.0 ps at FF, and routed every lane keeps
32.7 to 91.1 ps at FF and 41.8 to 147.2 ps at SS, inside the lane's windows
and the tightened routed targets. The tree stage misses the tightened late
targets (``signoff/pending``), which the balance no longer aims at. The
grade top has its own balance script and was not laid out again.

Their sign-off runs (``signoff run --record``) end SIGNOFF OPEN on revision
B's cell area goal alone and SIGNOFF PASS on the grade top. The mutant
checks of both leave the survivors 19, 25 and 99 that the README lists, and
draw no mutant in the mend's terms.

==========================  ================  ================  ================  ================
Figure                      revb, relock      revb, reenable    1100, relock      1100, reenable
==========================  ================  ================  ================  ================
Setup, SS, F1 / F2          +189.2 ps         +171.3 ps         +102.6 ps         +53.8 ps
Setup, SS, shift            +578.9 ps         +534.5 ps         +635.2 ps         +664.9 ps
Hold, FF, F1 / F2 / shift   +6.6 / +5.3 ps    +6.7 ps           +7.8 / +6.8 ps    +8.0 / +7.4 ps
Hold buffers                105               215               225               60
Cell area                   2,142.3 um²       2,144.7 um²       2,152.5 um²       2,133.4 um²
Power (est.)                90.808 mW         90.839 mW         99.762 mW         99.696 mW
==========================  ================  ================  ================  ================

The grade's setup at SS is that of the path from lane 2's scan_out[0] to the
scan_out[8] port under its one-period bound, through eight buffers across
the die; its worst clk_core path keeps +107.7 ps. Revision B's first layout
had +171.6 ps, +6.9 ps, 222 hold buffers and 2,144.4 um². Of revision B's
215 hold buffers 146 were placed at the tree stage, 89 on ports and 47 on D
pins between clk_cfg and clk_core, and 76 of all are needed by no mode's
routed slack (``make check-hold``). Neither that count nor the grade's fall
to 60 was traced.

.. image:: reenable.png
   :width: 480
   :alt: routed revision B with the mend for a lane enabled again

The picture was drawn from revision B's final DEF by
``flow/common/picture.tcl`` (IMAGE_RESOLUTION 0.4 um).

5. Project checks
-----------------

The project's own checks were run one by one on both layouts, not by
``make checks`` as a whole. Their results are listed below; revision B's
are those of its second layout.

=================================  ===========================  ===========================
Check                              Revision B                   Grade 1100 top
=================================  ===========================  ===========================
scan shift, utilization            pass                         pass
lane windows, lane's own, FF       pass (32.7 to 91.1 ps)       pass (43.0 to 88.6 ps)
lane windows, routed, tightened    pass                         pass
lane windows, tree stage,          FF 116.0 ps, TT 139.9 ps,    pass (FF 47.0 to 94.8 ps)
tightened                          miss (pending)
clock join, hold census            pass, 215 buffers            pass, 60 buffers
flat timing, boundary terms        pass, worst +4.8 ps          pass, worst +4.8 ps
flat hold by class                 pass, worst +8.13 ps         pass, worst +8.83 ps
spares, reach by kind              pass, 17.36 um               pass, 17.30 um
band clusters' placed spacing      30.02 um, miss (listed)      30.02 um, miss (listed)
dry mappings of (a) to (d)         (d) misses (pending)         (d) misses (pending)
congestion, global route           pass, 0 over                 pass, 0 over
congestion, routes and repair      pass, 0 violations           pass, 0 violations
netlist runs, zero delay, fec      pass                         not among its checks
timed netlist runs                 SS runs BENCH FAIL (listed)  not among its checks
four-state, RTL, synth, final      pass                         synth and final pass
pin checks                         pass                         not among its checks
pairing, lock loss, relock,        pass                         not among its checks
re-enable
lane clock arrival, socket         not applicable               162.8 to 363.0 ps, pass,
                                                                1.0 GHz flat +162.2 ps
grade mux, workload, counters      not applicable               pass
=================================  ===========================  ===========================

The boundary terms of both tops were sized again on these layouts by
``scripts/boundary_terms.py``, with the spare base's terms as a second
source. The grade now carries the spare base's row_in hold term (11 ps,
views pessimistic) and revision B its shift scan_out setup term (6 ps,
views optimistic), whose causes were traced there and not again here;
terms that no row needs any more were left out. The timed netlist runs
found one timing check outside the rules of
``tests/netlist_violation_causes.txt``: a hold check at 624.5 ns in F2 at SS
on lane 2's FIFO entry flop ``u_fifo.g_entry[3].data[117]``, whose pin the
SDF names SE/SI because it gives both the same limit. Its SI is driven
through three hold buffers by the lane's scan lockup latch
``scan_lockup_0_0`` and scan_en is held at 0, so it is the scan-in rule's
cause, and that rule now also matches the SE/SI name.
``runs/netlist_violations.rst`` was written again. ``make handoff
check-handoff`` and ``make handoff-1100`` were made again from these
layouts, 18 sessions each with 0 misses.

Sign-off's reports, in short (``build/signoff/*.log``):

.. code-block:: text

   ilv_top_revb: OPEN  goals  6 of 7 items passed
         fail cell_area_um2: 2144.7 (at most 2130)
   SIGNOFF OPEN ilv_top_revb (not signed off): 29 passed; open: goals
   ilv_top_1100: setup_slack_ns=0.053751 hold_slack_ns=0.007382 cell_area_um2=2133.4
   SIGNOFF PASS ilv_top_1100: 30 passed
   survivors (both): 19 frame_counted, 25 u_bank_if4.sram_we, 99 bank_write[4]
   note (both): the runs took 50 s in all; over 40 s makes gatesim and mutants slow

6. Not done and weaknesses
--------------------------

CI ran from a fresh clone of commit be45236 with an empty HOME and ended
with exit 0 in 42 minutes (2,521 s), the first 15 minutes beside a rerun
of ``make check-netlist-sdf``, ``make check-reenable`` included. That
rerun, after the scan-in rule took the SE/SI name, fails only on the two
listed runs at SS, and its violation table matches
``runs/netlist_violations.rst``. The commit that adds this paragraph
changes only this record.

* Revision B's cells take 2,144.7 um² against 2,130 um²
  (``signoff/pending``). Nothing aimed at area was tried.
* Revision B's 215 hold buffers (146 at the tree stage, 76 that no mode's
  routed slack needs) and the grade's fall from 225 to 60 were not traced.
* The grade's setup at SS fell from +102.6 to +53.8 ps on a scan_out path
  across the die; not traced.
* The drop of the lane windows from the tree stage to the routed top
  ranged from 7 ps (run relock) to 35 ps (revision B's first layout here),
  and its cause was not traced. The new aims hold over that range only.
* Both tops' dry mappings of change (d) miss, by 5.1 to 13.4 um; not
  traced.
* A lane that leads, is disabled after writing up to 3 rows of a new frame
  while the previous frame's set is still open 6 cycles after the fall,
  and is enabled again before that set is completed, loses its mark with
  the completed set, because the frame controller cannot see where its
  rows from before the fall end in its FIFO. Its partial frame then holds
  the next set until its next row_first cuts it, the other lanes overflow,
  and the frame after can be lost. This needs the other lanes' rows to
  take more than about 2.3 ns each. It was found by reasoning and is not
  simulated; E2 covers the same case with the lane still disabled, which
  the mend handles.
* Trial 6 of case E passes without the mend, since whether a trial fails
  depends on where the lane's head first empties. ``make check-reenable``
  requires E1 alone.
* The bench's runs now take 50 s in sign-off, past the 40 s that the
  command advises, because the markers run grew from 60 to 106 us.
* ``make checks`` was not run as a whole, and ``tests/check_bad_inputs.sh``
  was not run as a whole; its new entry was run by hand.
