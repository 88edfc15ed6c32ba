.. ----------------------------------------------------------------------------
.. relock.rst : lock loss cut mended for missed markers, revision B and 1100
.. ----------------------------------------------------------------------------

Run relock: Lock Loss Cut After Missed Markers
==============================================

1. Fault
--------

The lock loss cut of run lock_loss marked a lane lost when its lock flag
fell, and cleared the mark only in a cycle in which the delay had run out
and the lane's head was empty. Every such cycle in WRITE cut the set. A lane
that leaves LOCKED through missed markers can take a marker again before
its head is first seen empty: it then writes its new row_first and rows
behind its old ones, the mark stays, and the lane's next empty head in
WRITE, in whatever frame, cuts a set that every lane wrote whole.

Case D1 of the testbench shows it. In F1 with every beat full, lane 2
launches each beat 4 lane cycles ahead of the others. After frame 1's last
data beat its demapper sends one more full data beat, so its frame phase
moves one beat later. By the Jepara-ILV Specification, section 3.3, the lane
takes the beats at the expected positions of frames 2, 3 and 4 as markers,
drops the beat at frame 5's and returns to HUNT, which drops its lock flag,
takes frame 5's marker one beat later in VERIFY and is LOCKED again at frame
6's. From frame 9 on each beat carries 1 to 32 LLRs. On the lock loss cut
alone frame 11 was cut although every lane wrote it whole, and
INCOMPLETE_FRAMES read 1. Case D2 has lane 0 two cycles ahead move two
beats, into step with the others; there frame 5 was cut.

2. Mend
-------

``eco/missed_markers.patch``, applied after ``eco/lock_loss.patch``, takes
the lanes' sticky marker miss flags from the status synchronizer into
``ilv_frame_ctrl`` and lets a lost lane cut only while its flag is clear.
A lane leaves LOCKED through missed markers only at an expected marker
position, after the last row of a frame that it wrote whole, and its flag
is set by then (three misses come before the fourth). It therefore
completes its set with the rows that it wrote before the fall, and a marker
that it takes again, however soon, starts a frame behind them. A reset or a
disable clears the miss flag together with the lock flag, and both pass the
same synchronizer, so when the 6-cycle delay has run out the flag tells the
two causes apart. The lost mark itself is unchanged, so a lane that missed
its markers and is then disabled before its head is seen empty cuts as a
stopped lane. The patch adds one input port of 4 bits and an AND term a
lane, and no register. The behaviour is specified in the Jepara-ILV
Specification, section 5.3, and in the Jepara-ILV Interface, section 9.

A first form of the mend also cleared a missed lane's mark when the delay
ran out, and kept the miss flag out of the cut. Trial 1 of case D (lane 3
in step, moved one beat, so one beat behind after the move) failed on it:
the lane's new frame opened its set before the delay ran out, and its empty
head in that set cut it in the cycle in which the delay ran out. The flag
is therefore in the cut itself.

3. Testbench
------------

Case D was added to ``tests/frame_pairing_bench.patch``, at the end of the
markers run, since sign-off allows at most 12 runs. A lane's demapper sends
extra full data beats ahead of a chosen frame's marker, and the lane's lag
grows by as many beats. Every delivered frame is checked against the frames
that the lanes sent, frames 2 to 4 with the moved lane's rows from its
missed markers, and ALIGN_ERRORS and INCOMPLETE_FRAMES must both stay 0.
D1 and D2 start at a clk_cfg edge 0 to 0.2 of a clk_hb period after a clk_hb
edge, so that they do not depend on where in the run they start: at
revision B's clocks clk_cfg's edges take five phases of clk_hb, and on the
lock loss cut alone D1 lost a frame at all five, D2 at this one only. The
model keeps the lost mark and takes the lanes' miss flags.

=========  ==============  ===========================  ===========================
Part       Mode, lane,     Mended: frames 0 to 13       Lock loss cut alone
           lead, move      (align, incomplete)
=========  ==============  ===========================  ===========================
D1         F1, 2, 4, 1     all (0, 0)                   frame 11 lost (0, 1), fails
D2         F1, 0, 2, 2     all (0, 0)                   frame 5 lost (0, 1), fails
trial 0    F1, 3, 4, 1     frames 0 to 11 (0, 0)        frame 11 lost, fails
trial 1    F1, 3, 0, 1     frames 0 to 11 (0, 0)        frame 5 lost, fails
trial 2    F2, 1, 4, 1     frames 0 to 11 (0, 0)        frame 10 lost, fails
trial 3    F2, 0, 3, 2     frames 0 to 11 (0, 0)        passes
trial 4    F1, 1, 4, 1     frames 0 to 11 (0, 0)        frame 11 lost, fails
trial 5    F1, 1, 3, 3     frames 0 to 11 (0, 0)        passes
trial 6    F2, 1, 4, 1     frames 0 to 11 (0, 0)        frame 10 lost, fails
trial 7    F2, 1, 3, 2     frames 0 to 11 (0, 0)        passes
=========  ==============  ===========================  ===========================

The trials start where the run leaves them, so their phase follows the
cases before them. ``make check-relock`` builds revision B's sources with the
lock loss cut but without the mend, keeps the markers run, and requires D1
and D2 to fail there. It gives:

.. code-block:: text

   BENCH FAIL 8933.500 ns: case D D1: frame 11 not delivered whole in all four lanes
   PASS relock case D D1: fails on the lock loss cut without its mend, as it must
   BENCH FAIL 14897.500 ns: case D D2: frame 5 not delivered whole in all four lanes
   PASS relock case D D2: fails on the lock loss cut without its mend, as it must

With the mend applied the check itself fails, as ``tests/check_bad_inputs.sh``
requires (run here by hand, with the same patch list). On the mended
sources every one of revision B's 12 runs passed at -O0 (62.8 s), cases A
to C gave the same frames and counters as before, and at the grade's clocks
(clk_core 0.9091 ns) the enables and markers runs passed. The markers run
now takes 13.6 s at -O0 and ends at 60 us against its 75 us limit.

The first sign-off runs of the mended tops counted 13 testbench runs where
12 are allowed, with case D in a run of its own; that run was folded into
the markers run. The netlist runs then ended their logs with the
simulator's count of repeated warnings, as two new variables of case D were
used ahead of their declarations, and ``make check-netlist`` failed until
they were moved.

4. Layouts
----------

Revision B and the grade top were laid out again from synthesis with the
mend, on the flows, outlines, pins and limits of run lock_loss. On that
first layout, with no flow setting changed, revision B took 618 hold
buffers (2,177.3 um², hold +3.4 ps) where run lock_loss took 268. The
routed hold repair found 275 endpoints under its 8 ps margin (worst
-5.3 ps, against -0.15 ps in run lock_loss) and added 435 buffers, and 416
of the layout's hold buffers sat on the inputs of SRAMs 0, 1 and 4. The SRAM
post-tree script feeds each SRAM's clock from the level of the tree nearest
90 ps ahead of its bank interface at SS, and those three came only 54 to
68 ps ahead, the other five 76 to 86 ps ahead with no hold buffer on their
inputs. The SRAM's inputs need 50 ps of hold, their setup keeps over
500 ps, and the SRAM's 218 ps clock to output covers its read side, so a
lead above the aim costs nothing there. ``SRAM_LEAD_RULE = floor`` in
revision B's flow (which the grade top includes) now takes the smallest
lead at or above 90 ps, and the largest where none reaches it; the
derivative M64 keeps the nearest rule, as laid out in run m64. Both tops
were laid out again with it, and their leads are 94.7 to 151.5 ps and 92.7
to 141.3 ps. Their sign-off runs (``signoff run --record``) end SIGNOFF
OPEN with only revision B's cell area goal open, and SIGNOFF PASS on the
grade top. Their mutant checks leave the survivors 19, 25 and 99 that the
README lists, and catch the packer fill mutant (8) in the enables run as in
run lock_loss.

==========================  ================  ================  ================  ================
Figure                      revb, lock_loss   revb, relock      1100, lock_loss   1100, relock
==========================  ================  ================  ================  ================
Setup, SS, F1 / F2          +187.7 ps         +189.2 ps         +71.5 ps          +102.6 ps
Setup, SS, shift            +550.9 ps         +578.9 ps         +622.0 ps         +635.2 ps
Setup, worst corner         +187.7 ps         +187.1 ps (FF)    +71.5 ps          +102.6 ps
Hold, FF, F1 / F2 / shift   +6.6 ps           +6.6 / +5.3 ps    +6.3 ps           +7.8 / +6.8 ps
Hold buffers                268               105               87                225
Cell area                   2,148.9 um²       2,142.3 um²       2,120.9 um²       2,152.5 um²
Power (est.)                90.775 mW         90.808 mW         99.553 mW         99.762 mW
==========================  ================  ================  ================  ================

The grade top took 225 hold buffers, 130 of them at the tree stage, and
its cell area rose by 31.6 um² while revision B's fell by 6.6 um²; its
setup at SS rose to +102.6 ps. How the grade's tree-stage count grew was
not traced. Its figures stay inside its own goals.

.. image:: relock.png
   :width: 480
   :alt: routed revision B with the lock loss cut's mend

The picture was drawn from revision B's final DEF by
``flow/common/picture.tcl`` (IMAGE_RESOLUTION 0.4 um).

5. Project checks
-----------------

The project's own checks were run one by one on both layouts, not by
``make checks`` as a whole. Their results are listed below.

=================================  ===========================  ===========================
Check                              Revision B                   Grade 1100 top
=================================  ===========================  ===========================
scan shift, utilization            pass                         pass
lane windows, 110 ps, FF           pass (52.6 to 102.1 ps)      pass (29.7 to 85.2 ps)
lane windows, routed, 100 ps       FF 102.1 ps, miss (pending)  pass
lane windows, tree stage, 100 ps   FF 109.7 ps, miss (pending)  FF 108.0 ps, miss (pending)
clock join, hold census            pass, 105 buffers            pass, 225 buffers
flat timing, boundary terms        pass, worst +4.8 ps          pass, worst +4.8 ps
flat hold by class                 pass, worst +8.08 ps         pass, worst +8.11 ps
spares, reach by kind              pass, 17.20 um               pass, 17.41 um
band clusters' placed spacing      30.02 um, miss (listed)      30.02 um, miss (listed)
dry mappings of (a) to (d)         (a), (c) miss (pending)      (d) misses (pending)
congestion, global route           1 track over, miss           1 track over, miss
                                   (pending)                    (pending)
congestion, routes and repair      pass, 0 violations           pass, 0 violations
netlist runs, zero delay, fec      pass                         not among its checks
timed netlist runs                 SS runs BENCH FAIL (listed)  not among its checks
four-state, RTL, synth, final      pass                         synth and final pass
pin checks                         pass                         not among its checks
pairing, lock loss, relock         pass                         not among its checks
lane clock arrival, socket         not applicable               165.2 to 369.2 ps, pass,
                                                                1.0 GHz flat +162.4 ps
grade mux, workload, counters      not applicable               pass
=================================  ===========================  ===========================

The boundary terms of both tops were sized again on these layouts by
``scripts/boundary_terms.py``, with the spare base's terms as a second
source. Shift cfg hold read 4.3 ps (revision B, SS) and 3.3 ps (grade, TT)
more slack on the views than flat, over the 3 ps limit, and both files now
carry the spare base's term for it, whose cause was traced there and not
again here; terms that no row needs any more were left out. The timed
netlist runs' timing checks all fall under the rules of
``tests/netlist_violation_causes.txt``, and ``runs/netlist_violations.rst``
was written again from them. Some checks ran twice: the first pass of the
grade's ran beside ``make handoff-1100``, which rewrote the flow's makefile
fragment under them, and the netlist fec check found the result of a run
that had been stopped; both were run again alone. ``make handoff
check-handoff`` and ``make handoff-1100`` were made again from these
layouts, 18 sessions each with 0 misses.

Sign-off's reports, in short (``build/signoff/*.log``):

.. code-block:: text

   ilv_top_revb: PASS equiv, lvs, slack, corners, bench (18 of 18), gatesim, drc, mutants (2 of 2)
   OPEN  goals  6 of 7 items passed
         fail cell_area_um2: 2142.3 (at most 2130)
   SIGNOFF OPEN ilv_top_revb (not signed off): 29 passed; open: goals
   ilv_top_1100: setup_slack_ns=0.10261 hold_slack_ns=0.00683 cell_area_um2=2152.5
   SIGNOFF PASS ilv_top_1100: 30 passed
   survivors (both): 19 frame_counted, 25 u_bank_if4.sram_we, 99 bank_write[4]

6. Not done and weaknesses
--------------------------

CI ran from a fresh clone of commit 62c1736 with an empty HOME and ended
with exit 0 in 24 minutes (1,429 s), ``make check-pairing``, ``make
check-lock-loss`` and ``make check-relock`` included. The commit that adds
this paragraph changes only this record.

* Revision B's cells take 2,142.3 um² against 2,130 um²
  (``signoff/pending``). No attempt aimed at area was made beyond the
  SRAM clock leads.
* The SRAM leads moved the clk_core tree: the lanes see clk_core about
  14 ps later at FF than in run lock_loss, so the tightened 100 ps lane
  windows now miss routed on revision B (102.1 ps) and at the tree stage on
  both tops. The lanes' own 110 ps window holds. The link was not traced.
* The grade top took 225 hold buffers, 130 at the tree stage, against 87,
  and 31.6 um² more cells; not traced.
* Revision B's dry mappings (a) and (c) and the grade's (d) miss by 1.4 to
  2.9 um, and both global routes leave 1 track over on one gcell; not
  traced.
* A lane that is disabled and enabled again, and takes a marker before its
  rows from before the disable have left its FIFO, keeps its lost mark with
  its miss flag clear, and an empty head in a later set would cut that set.
  This needs the enable written back before the other lanes have written
  the rows by which the lane led, so only at low rates. It was found by
  reasoning and not simulated.
* A lane whose FIFO overflowed before a loss by missed markers may hold a
  row_first of an old frame; the mend then leaves its set to the
  row_first cut. Found by reasoning, not simulated.
* C2 and two trials of case C, and trials 3, 5 and 7 of case D, pass
  without the fix that they cover, since whether they fail depends on the
  phase. ``make check-lock-loss`` and ``make check-relock`` require C1, D1
  and D2 alone.
* ``make checks`` was not run as a whole.
