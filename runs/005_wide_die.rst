.. ----------------------------------------------------------------------------
.. 005_wide_die.rst : the lane on its final die, signed off
.. ----------------------------------------------------------------------------

Lane 005 Final die, signed off
==============================

1. Run
------

The lane was laid out on its 49.356 x 73.98 um die, with the demapper
inputs captured on the falling lane clock edge (RTL of 8d90d10) and the
shift bound of 100 ps between its lane-clock and clk_core registers. It was
built from synthesis to GDS and views with ``make final gds views`` on a
clean build folder, which took 1 min 15 s on 6 threads. Two whole sign-off
runs followed. The first compared its figures with those recorded on an
earlier build of the same tree and passed every check, record included. The
second wrote ``runs/signoff.csv`` (``--record``) and ended SIGNOFF PASS.

.. image:: 005_wide_die.png
   :width: 240
   :alt: routed lane on its final die

2. Causes and fixes
-------------------

**Die.** The falling-edge capture flops and the status gating took the
lane's starting utilization to 64.8%, above the band of 61 to 63%. The die
was widened at the same 1:1.5 aspect to 49.356 x 73.98 um, which gives
62.5% at the floorplan.

**Shift hold across the hierarchy.** The lane's shift constraints now hold
the paths between its lane-clock and clk_core registers 100 ps apart in both
directions, so that the flow's hold repair and the lane's sign-off cover the
difference between the top's trees at each lane position.

3. Sign-off
-----------

The last lines of the recorded run were:

.. code-block:: text

   PASS  slack        60 of 60 items passed, 47 s
   PASS  drc          3 of 3 items passed, 207 s
           note: 15705 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 213 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ilv_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The figures against run 004 are listed below.

=========================  ============  ============
Figure                     004           005
=========================  ============  ============
Die                        3,522 um²     3,651 um²
Cell area                  2,353 um²     2,407 um²
Setup slack, worst         +38.8 ps      +34.5 ps
Hold slack, worst          +3.9 ps       +5.2 ps
Power, workload            5.08 mW       5.20 mW
Timing exceptions          42            44
Global route overflow      0             0 (2 tracks interim)
=========================  ============  ============

Setup is worst at SS in F1 and F2, and hold at FF in shift.

The 2 tracks of overflow were the global router's count after its first
rip-up pass (43 tracks on 35 gcell edges before it). Its extra iterations
then removed them: the final congestion report of the global route gives no
overflow on any layer, and a read of every gcell of the saved global route
finds none over capacity. The router's log does not place the 2 tracks, and
they were not located. Its tightest area was (10.3, 9.1) to (12.5, 11.4) um,
at 73% of what detailed routing can fill. Detailed routing went from 182
violations to none in five passes, and the antenna checks after global and
detailed routing found no violation, so no diode was inserted and no repair
ran that this record does not list. The drawn rules that stock cells break are not judged by the
sign-off deck, as before.
