.. ----------------------------------------------------------------------------
.. lock_loss.rst : lock loss cut on revision B and grade 1100
.. ----------------------------------------------------------------------------

Run lock_loss: Lock Loss Cut
============================

1. Fault
--------

The frame pairing repair of run frame_pairing cut a set in WRITE 6 clk_core
cycles after the fall of a lane's lock flag reached the frame controller.
That delay let the stopped lane's own rows reach its head, but not the
other lanes' rows of the same frame, which may follow up to 4 rows later.
When the lane that lost its lock led the others, a frame that every lane
had written whole was cut a few rows before its end.

Case C1 of the testbench shows it. In F2 at the peak rate, lane 1 launches
every beat 4 lane cycles ahead of the others and misses the markers of
frames 2 to 5 by more than the tolerance. It takes the first three misses as
markers, writes frames 2 to 4 whole and returns to HUNT at frame 5's marker.
With the repair alone the set of frame 4 was cut at row 253, while only
lane 1's head was valid, and frame 4 was lost with frame 5.

2. Mend
-------

``eco/lock_loss.patch``, applied after ``eco/frame_pairing.patch``, changes
only ``ilv_frame_ctrl``. A lane whose lock flag falls is marked lost. From
6 cycles after the fall on, the set in WRITE is cut in the first cycle in
which a lost lane's head is empty, and the mark is cleared when that head is
first seen empty, in any state. A lane writes no row after its fall until a
new row_first, so while its head holds rows the set waits for the other
lanes, whatever the rate. The behaviour is specified in the Jepara-ILV
Specification, section 5.3, and in the Jepara-ILV Interface, section 9.
The mend adds 4 registers, the lost marks. The delay counter, the settle
count and the previous flags are the repair's.

3. Testbench
------------

Case C was added to the enables run in ``tests/frame_pairing_bench.patch``,
and the model follows the mend. Every delivered frame is checked against
the frames that the lanes sent, and ALIGN_ERRORS and INCOMPLETE_FRAMES
against the case's expectation. The results on revision B's sources with
and without the mend are listed below.

=========  ==============  ===========================  ===========================
Part       Mode, lane,     Mended: frames (align,       Repair alone
           lead            incomplete)
=========  ==============  ===========================  ===========================
C1         F2, 1, 4        0 1 2 3 4 6 7 8 (1, 0)       0 1 2 3 6 7 8 (1, 1), fails
C2         F1, 2, 4        0 1 2 3 4 6 7 8 (1, 0)       as mended, passes
trial 0    F1, 3, 4        0 1 2 3 4 6 (1, 0)           0 1 2 3 6 (1, 1), fails
trial 1    F2, 0, 3        0 1 2 3 4 6 (1, 0)           0 1 2 3 6 (1, 1), fails
trial 2    F1, 2, 2        0 1 2 3 4 6 (1, 0)           passes
trial 3    F2, 2, 1        0 1 2 3 4 6 (1, 0)           passes
C3         F1, 3, 4        0 1 3 4 (0, 1)               as mended, passes
C4         F1, 0, 4        0 1 4 5 (0, 1)               as mended, passes
=========  ==============  ===========================  ===========================

C3 disables the leading lane by LANEn_CTRL at row 60 of frame 2 and enables
it again at row 160. Its rows drain, its empty head cuts the set, and frame
3 is the first delivered after frame 1. In F1 with a lead of 4 the repair
alone loses frame 4 or not by the phase of the lock flag's synchronizer, so
C2 passed there. ``make check-lock-loss`` therefore requires C1 alone to
fail without the mend. On that source it gives:

.. code-block:: text

   BENCH FAIL 61415.500 ns: case C C1: frame 4 not delivered whole in all four lanes
   BENCH FAIL 61429.800 ns: case C C1: ALIGN_ERRORS 1 and INCOMPLETE_FRAMES 1 since the case began, expected 1 and 0

With the mend applied the check itself fails, as ``tests/check_bad_inputs.sh``
requires, and ``make check-pairing`` still sees cases A, B1, B2 and B3 fail
without the repair.

The first sign-off run of the mended tops left one new survivor of the
mutant check, the delay counter loading 4 in place of 5, which cuts one
cycle earlier. It cannot be seen through a marker loss. In 400 trials
(lost lane lagging by 0 to 4 lane cycles, both modes, peak rate, ten clock
phases) the lane's last row reached its head 1 to 3 cycles after the fall
reached the frame controller, and that row completes the set, so only loads
of 1 and 0 lost a frame. It can be seen through the flush: after a disable
the other lanes are flushed only if their heads waited 2 cycles when the set
is cut. C4 disables a leading lane at a chosen phase, the first clk_cfg edge
0.5 to 0.7 of a clk_hb period after a clk_hb edge from row 238 of frame 2,
so that its last row is popped 3 cycles after the fall arrives. With the
delay of 6 the cut flushes the others through frame 3's row_first. One cycle
earlier they are not flushed and frame 3 expires as an alignment error,
which C4 reports:

.. code-block:: text

   BENCH FAIL 87487.800 ns: case C C4: ALIGN_ERRORS 1 and INCOMPLETE_FRAMES 1 since the case began, expected 0 and 1

That mutant failed C4 over 24 start offsets at revision B's and at the
grade's clocks, and the mended sources passed every time. C4 rests on the
design's exact latencies, so a retimed synchronizer or enable path moves
the phase that it needs. The enables run now ends at 87.5 us against its
90 us limit, and the whole bench took 46.9 s at -O0 on a loaded machine.

4. Layouts
----------

Revision B and the grade top were laid out again from synthesis with the
mend, on the flows, outlines, pins and limits of run frame_pairing, with no
setting changed. Their sign-off runs (``signoff run --record``) end SIGNOFF
OPEN with only revision B's cell area goal open, and SIGNOFF PASS on the
grade top. Both were run again after C4 was added. Their mutant checks
leave the survivors 19, 25 and 99 that the README lists, and catch the
loss delay's mutant in C4. They also report the packer fill mutant (8),
listed as a survivor since release 1.0, caught by the enables run. A copy
of that mutant made by hand in all four lanes passed all twelve runs at
-O0, so the catch was not reproduced and was not traced. The figures
against run frame_pairing are listed below.

==========================  ================  ================  ================  ================
Figure                      revb, before      revb, lock_loss   1100, before      1100, lock_loss
==========================  ================  ================  ================  ================
Setup, SS, F1 / F2          +188.8 ps         +187.7 ps         +122.9 ps         +71.5 ps
Setup, SS, shift            +554.0 ps         +550.9 ps         +691.9 ps         +622.0 ps
Hold, FF, views             +5.0 ps           +6.6 ps           +7.0 ps           +6.3 ps
Hold buffers                370               268               123               87
Cell area                   2,152.8 um²       2,148.9 um²       2,112.0 um²       2,120.9 um²
Power (est.)                90.861 mW         90.775 mW         99.595 mW         99.553 mW
==========================  ================  ================  ================  ================

The grade top's worst setup path now ends at an output. fec_data[86]
leaves its output register through an inverter and two buffers, 310 ps in
all at SS, and keeps +71.5 ps, where run frame_pairing's worst output kept
+141.4 ps. Revision B's tree stage placed 148 hold buffers, against 276 in
run frame_pairing, so its count is back under the limit of 300.

.. image:: lock_loss.png
   :width: 480
   :alt: routed revision B with the lock loss cut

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
lane windows, routed SS, TT, FF    pass (FF 39.1 to 87.9 ps)    pass (FF 36.7 to 88.3 ps)
lane windows, tree stage           FF 108.1 ps, miss (pending)  pass (FF 42.2 to 94.8 ps)
clock join, hold census            pass, 268 buffers            pass, 87 buffers
flat timing, boundary terms        pass, worst +4.8 ps          pass, worst +4.8 ps
flat hold by class                 pass, worst +7.99 ps         pass, worst +8.18 ps
spares, reach by kind              pass, 17.18 um               pass, 17.39 um
band clusters' placed spacing      30.02 um, miss (listed)      30.02 um, miss (listed)
congestion, global route           2 tracks over, miss          1 track over, miss
                                   (pending)                    (pending)
congestion, routes and repair      pass, 0 violations           pass, 0 violations
netlist runs, zero delay, fec      pass                         not among its checks
timed netlist runs                 SS runs BENCH FAIL (listed)  not among its checks
four-state, RTL, synth, final      pass                         synth and final pass
pin checks                         pass                         not among its checks
lane clock arrival, socket         not applicable               166.3 to 366.2 ps, pass,
                                                                1.0 GHz flat +153.4 ps
grade mux, workload, counters      not applicable               pass
=================================  ===========================  ===========================

The grade top's boundary terms were sized again on this layout by
``scripts/boundary_terms.py``. Its shift status setup term grew from 65 to
102 ps, and shift cfg setup, a term that the spare base already carries,
now needs 9 ps. The timed netlist runs of revision B gave one timing check
at lane 0's scale copy whose pin reads D/SE, because the SDF gives D and SE
the same limit. The config-copy rule of
``tests/netlist_violation_causes.txt`` now takes that pin name, and
``runs/netlist_violations.rst`` was written again.

6. Not done and weaknesses
--------------------------

CI ran from a fresh clone of commit 327dbab with an empty HOME and ended
with exit 0 in 22 minutes (1,329 s), ``make check-pairing`` and ``make
check-lock-loss`` included. The commit that adds this paragraph changes
only this record.

* Revision B's cells take 2,148.9 um² against 2,130 um², and its lane
  windows at the tree stage reach 108.1 ps at FF against the tightened
  100 ps, as in run frame_pairing (``signoff/pending``). No new attempt was
  made on either.
* The global route of revision B now leaves 2 tracks over on two M4 gcells
  in the routing band (fullest 108% at 106.0, 109.4 um), where run
  frame_pairing left none, and the grade top 1 track on one gcell.
  Detailed routing was clean on both, and the cause was not traced.
* Revision B's dry mappings of changes (c) and (d) now miss by 0.2 to
  5.2 um around the register file's read data, while the grade top maps
  all four. The two layouts share one spare plan, so which changes map
  varies with small changes of the netlist.
* The grade top's worst setup path at SS is now a fec output at +71.5 ps,
  against +141.4 ps on run frame_pairing's worst output. It passes, and the
  placement of that output register was not traced.
* The lost mark clears only when the lane's head is seen empty, so a lane
  whose new rows follow its last rows without a gap keeps it into the next
  frame. This was found by reasoning and not simulated.
* A second lane's fall restarts the shared delay, which delays the first
  lane's cut. One trial saw it 8 cycles later, with no frame lost.
* C2 and two of the four trials pass on the repair without the cut, since
  whether F1 loses the frame there depends on the synchronizer's phase.
  ``make check-lock-loss`` requires C1 alone.
* C4 rests on the design's exact latencies, and the enables run has 2.5 us
  of its 90 us limit left.
* The derivative M64 carries neither the repair nor the cut.
* ``make checks`` was not run as a whole.
