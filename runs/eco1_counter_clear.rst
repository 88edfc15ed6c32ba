.. ----------------------------------------------------------------------------
.. eco1_counter_clear.rst : counter clear and ID version 2 as an ECO
.. ----------------------------------------------------------------------------

ECO 1, Counter Clear and ID Version 2, signed off
=================================================

1. Run
------

Release 1.1 adds CTRL.clear_counters and reads ID 0x494C5602 (Jepara-ILV
Interface, section 6.4). The change was made as a functional ECO on the
routed top of release 1.0 (run top_005_outline), whose RTL, scripts and
database stay as they were. The RTL and testbench changes are the patch
``eco/counter_clear.patch``, which make applies to a copy of ``rtl/`` and
``tb/`` in ``build/ilv_top_eco1/src``. The patched RTL was synthesized alone
for the equivalence check (9,148 cells in the synthesis report, 9,136 in
sign-off's count, against 8,955 in 1.0). The layout was made by
``flow/ilv_top_eco1/eco_edit.tcl`` on the routed 1.0 database, with a hold
check of each mode by ``flow/ilv_top_eco1/eco_hold.tcl``, then the flow's
final report and GDS steps. The edit, the three hold sessions, the report,
the GDS and the views took under a minute on 8 threads.

``signoff run signoff/ilv_top_eco1.toml --record`` ended SIGNOFF PASS with
30 checks, among them frozen, equiv and rtl. The lane and the 1.0 top were
not laid out again.

2. The edit
-----------

The edit finds every register by its RTL name in the database, and the
synthesis record of 1.0 gives each one's output pin and polarity. Every
register that it uses must be recorded as stored from D with its value
inverted at QN, or the edit stops (a faulty record is tried in ``make
checks``). No instance name was typed in from a listing.

* Clear decode: ``write_now & write_strobe[0] & (write_address == 1) &
  write_data[1]`` from the inverted outputs of the 14 register file flops,
  in six gates (AND5, AND4, NOR3, NOR2, AND3, NAND2) placed at their centre.
* The inverse of the clear goes through a root buffer to four leaf
  buffers, each at the centre of 16 counter registers, taken in bands along
  the counters' longer spread.
* Each of the 64 counter registers gets an AND2 between its old D net and
  its D pin, with the leaf buffer's output as the other input.
* ID: five gates decode ``ar_held & (read_address == 0)``. Bit 0 of
  s_axi_rdata is then forced to 0 (AND2), and bit 1 takes bit 0's old next
  value (AO21), which at that address is the reset term alone.

No register was added, so the clock tree and the scan chains are unchanged.
The existing write strobe is used, and the clear reaches the counters as a
timed clk_cfg to clk_core path with no exception. The new cells were placed
where their loads stand, with every 1.0 cell held FIRM, and legalized into
free sites. The root buffer moved 7.1 um from its place, the rest less. The
173 nets that gained or lost a pin lost their wires and were routed again
(global route incremental, then detailed route, 0 violations), and the fill
was placed again.

.. image:: eco1_cells.png
   :width: 320
   :alt: the ECO's cells and new nets on the top die

.. image:: eco1_cells_zoom.png
   :width: 320
   :alt: the ECO's cells in the region of the counters and the register file

The pictures (``make eco-picture DESIGN_CONFIG=flow/ilv_top_eco1/config.mk``)
show the ECO's cells and the nets that it created. The counter gates and
leaf buffers stand among the counters above bank 7, the ID gates beside the
read address registers to their right, and the clear decode by the write
registers at the east edge, from which the trunk crosses bank 7 on the upper
layers.

3. Frozen check and goals
-------------------------

The goals were set from the plan before the sign-off run: 82 cells with room
for 8 hold buffers, nothing removed, resized or moved, and the 173 planned
nets with as many again for neighbours that the router might take up. The
frozen check's lines are below.

::

   PASS  frozen       6 of 6 items passed, 50 s
         ports 0 changes, pins 0 changes, pin_order 0 changes,
         outline 0 changes, placement 0 changes, clock_tree 0 changes
   PASS  goals        8 of 8 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 112 s
         2660 of 2660 registers' next states proved equal to the synthesised netlist
   PASS  rtl          6 of 6 items passed, 136 s
         2660 of 2660 registers' next states proved equal to the RTL

The figures against the goals are listed below.

==============  ======  ======
Figure          Goal    Run
==============  ======  ======
cells_added     <= 90   82
cells_removed   0       0
cells_resized   0       0
cells_moved     0       0
nets_rerouted   <= 350  173
==============  ======  ======

The router rerouted no net beyond those the edit released. Fill cells are
not counted by the check. equiv and rtl compare with scan_en and test_mode at
0, as in 1.0.

4. Timing
---------

The setup and hold slack of the sign-off runs of 1.0 (top_005_outline) and
of the ECO are listed below, in ps, per mode and corner.

======  ======  ============  ============  ===========  ===========
Mode    Corner  Setup, 1.0    Setup, ECO    Hold, 1.0    Hold, ECO
======  ======  ============  ============  ===========  ===========
F1      SS      +167.5        +167.5        +47.0        +47.0
F1      TT      +205.6        +205.6        +28.7        +28.7
F1      FF      +186.6        +186.6        +17.0        +17.0
F2      SS      +167.5        +167.5        +47.0        +47.0
F2      TT      +219.6        +219.6        +28.7        +28.7
F2      FF      +200.3        +200.3        +17.0        +17.0
shift   SS      +529.8        +529.9        +55.7        +55.8
shift   TT      +673.4        +673.5        +27.9        +27.9
shift   FF      +753.1        +753.2        +10.9        +10.9
======  ======  ============  ============  ===========  ===========

The ECO's own paths are far from binding. The edit's session read the clear
path (write_strobe[0] to incomplete_frames[2]) at +377.1 ps in F1 at SS on
extracted wires, and the hold sessions read the worst hold at the 66 gated
registers as +37.1 ps in F1 and F2 and +30.0 ps in shift at FF, above the
5 ps margin, so no hold buffer was added. The clear path launches on
clk_cfg, whose registers are clocked about 42 ps after the counters at SS,
so its hold slack is large and its setup loses that much of the 1 ns.

Other figures of the two sign-off runs are listed below.

=====================  ===========  ===========
Figure                 1.0          ECO
=====================  ===========  ===========
Placed cells           15,595       15,677
Cell area              2,149.7 um²  2,157.0 um²
Wire length            267,175 um   267,840 um
Vias                   183,990      184,674
Power (workload)       91.165 mW    91.165 mW
Static IR drop         0.51%        0.51%
DRC, router            0, 0         0, 0
=====================  ===========  ===========

The workload run never writes CTRL.clear_counters, so the power figure does
not exercise the new gates.

5. Testbench and checks
-----------------------

The patched testbench passes every run on the patched RTL, on the
synthesized netlist and on the final netlist (bench, gatesim). The new run
clear and the ID checks in the runs axi and reset_core_cfg fail on the RTL
of release 1.0, as ``make check-eco-bench`` shows. Mutants: 28 of 30 caught
(93.3%) and 19 of 20 control mutants (95%), with the survivors of 1.0. None
of sign-off's 50 mutants fell in the new logic. Twenty-one mutants of the
new logic were also tried by hand on scratch copies of the RTL while the run
was written, and the testbench caught all of them. Two of them leave the
prepared increment of the error counters stale after a clear. They passed
the first version of the run, whose periods all start from counts of 0, and
the run now clears those counters at a count of 1 (read back two cycles
before the clear) with the period's second event 3 cycles later, where they
read 2 instead of 1. The mutants are not part of the repository, and the
first nineteen were run on an earlier version of the run.

``make checks`` runs every own check on the ECO layout as well: scan shift,
utilization, flat timing, congestion, four-state reset on the patched RTL and
netlist, the pin checks, and the ECO bench on the 1.0 RTL. Their results are
in ``runs/release_1_1.rst``.

6. Left open
------------

* The error counters are cleared at counts of 0 and 1 only, never at
  saturation (0xFFFF).
* The clear run's calibration assumes that a clk_cfg edge sees clk_core
  values updated at the same edge, as the simulators order them with zero
  delay. The run checks this against fec_last in every period.
