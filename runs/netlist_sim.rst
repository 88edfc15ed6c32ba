.. ----------------------------------------------------------------------------
.. netlist_sim.rst : revision B's routed netlists in the simulator
.. ----------------------------------------------------------------------------

Netlist Simulation of Revision B
================================

1. Runs
-------

Revision B's routed top (``build/ilv_top_revb/results/6_final.v``) stands on
the spare lane's routed netlist (``build/ilv_lane_spare/results/6_final.v``)
and runs revision B's released testbench (version 3, in
``build/ilv_top_revb/src/tb``) in the project's own simulator. Run workload
holds every lane on clk_hb, so it is the F1 run. Workload has no F2 form, and
run skew_f2 is taken for F2. It writes LANEn_CTRL to switch every lane to
clk_lb, turns the column shuffle on and moves the lane skews over 7 frames.
The targets in ``tests/netlist.mk`` are listed below. check-netlist and
check-netlist-sdf stand in the revision B list of ``make checks``.

=============================  ==============================================
Target                         Runs
=============================  ==============================================
check-netlist                  zero delay: workload and skew_f2, workload at
                               other power-up values, two faulty harnesses
check-netlist-sdf-MODE-CORNER  one run with cell and wire delays, MODE f1 or
                               f2, CORNER ss or ff
check-netlist-sdf              the four runs above, the violation table and
                               three faulty inputs of its checks
netlist-violation-table        ``runs/netlist_violations.rst`` from the four
                               runs' folders
=============================  ==============================================

Every run binds ``tests/ilv_netlist_monitor.sv`` to the testbench. The
testbench compares fec_data and RDATA through two-state variables, in which
an unknown bit reads as 0, so the monitor reports unknown bits of fec_data
(at the testbench's falling clk_core edge, with fec_valid high) and of RDATA
(at each read handshake). It also records how late fec_* change after the
clk_core edge at the pin.

2. Unknown fec_data
-------------------

The causes were traced by hand, with probe modules that are not kept, on
the zero-delay workload run.

**SRAM model.** The netlist runs took the kit's SRAM model, which ORs each
written word into the stored one. Its array starts unknown, so every bit
written as 0 stays unknown. Banks 0 to 3 returned unknown bits from their
first read at 512.5 ns, and banks 4 to 7 from 797.5 ns, although the words
written into them had none. The testbench reads those bits as 0 and a bit
written as 1 as 1, so frames 0 and 1 compared equal, and its first failure
came at frame 2 (1,086 ns), which holds the OR of frames 0 and 2. The runs
now take the testbench's own model (``tb/models/fakeram_256x128.sv``), as
the RTL runs do, in which a write replaces the word. The spare top's netlist
fails in the same way with the kit's model and passes with the testbench's
(run by hand, not kept as a target).

**Register file at the counters' first edge.** With the SRAM model
replaced, workload still failed once, on FRAME_COUNT (read 0, expected 5 at
2,061.8 ns), because RDATA carried unknown bits. The divider holds clk_cfg
low while both resets are asserted, so the 316 register file flops, whose
reset is synchronous, stay unknown until the first clk_cfg edge after the
release (23.51 ns). The core reset synchronizer lets go at 22.51 ns, and at
the clk_core edge of 23.5 ns each frame count flop loads an AO32 of its next
value, its own value and the clear decode of the register file's write
registers, which is then unknown. The count turns unknown and holds, since
the run neither clears nor resets it again. The RTL treats the unknown clear
as false, and silicon keeps 0 either way (a clear of a zero count, or a
hold). The design is not at fault. The harness now gives the register
file's flops a power-up value at 10 ns, inside the reset, with
``scripts/netlist_start_state.py``. Values 0, 1 and a random draw all pass,
so the outcome does not depend on it. A start value for every flop at time
0 passed at zero delay as well, but in a timed run the first clock
transitions from unknown make every flop unknown again, so the deposit is
used in both.

The simulator was not at fault in either case.

3. Zero-delay result
--------------------

``make check-netlist`` runs at zero delay but for the 10 ps that the check
models give flop outputs. Its runs are listed below, each in about 5 s on 4
threads.

===========================  ===========================  =====  =========
Run                          Testbench                    Beats  Unknown
===========================  ===========================  =====  =========
workload, start 0            BENCH PASS, 5 frames         1,280  0
workload, start 1            BENCH PASS, 5 frames         1,280  0
workload, start random:1     BENCH PASS, 5 frames         1,280  0
skew_f2, start 0             BENCH PASS, 7 frames         1,792  0
workload, unknown start      BENCH FAIL 1 error           1,280  RDATA
                             (FRAME_COUNT)
workload, kit's SRAM model   BENCH FAIL 3,072 errors      1,280  fec_data
===========================  ===========================  =====  =========

The last two must fail for the target to pass. With the unknown start the
monitor saw unknown RDATA bits at 4 reads before the first frame and at 2
after the last, the FRAME_COUNT read among them. With the kit's model
fec_data held unknown bits in all 1,280 beats from 515 ns, 190 to 214 of
them in each of the 8 beats reported.

4. Timed runs
-------------

4.1 Delays
~~~~~~~~~~

For each mode and corner the router's timer writes the SDF of both levels
(``scripts/netlist_sdf.tcl``) under the mode's constraints
(``constraints/ilv_top_f1.sdc``, ``ilv_top_f2.sdc``, ``ilv_lane_f1.sdc``,
``ilv_lane_f2.sdc``) with the parasitics of the routed layouts. SS is
annotated at its max values and FF at its min values. The top's SDF loses
its four lane cells, whose netlists carry the lane's SDF. The cells are the
kit's models with their specify blocks and without the 10 ps above.

The simulator annotates a wire only where it ends on a cell pin or on the
annotated scope's own port. The top's 1,052 wires that end on lane pins
(263 per lane) are therefore added by ``scripts/netlist_sdf_lanes.py`` to
the lane's own wires from those pins, 266 per lane, in a copy of the lane's
SDF for each lane. No lane pin lacked such a wire. The wires that end on
the scopes' own output ports are annotated too. The simulator leaves them
out without a warning unless asked, as the read-edge run of release 2.0 did
(578 in the top and 137 in each lane, counted in a run by hand on the f1-ff
files). Every run annotated all 14,734 cells and 40,297 wires of the top
and all 13,528 cells and 39,286 wires of each lane.

The table lists what the SDF still holds at zero or leaves out, from the
timer's logs of ``make check-netlist-sdf``. F1 and F2 give the same counts.

===============================================  ============  ============
Arcs                                             Top (SS/FF)   Lane (SS/FF)
===============================================  ============  ============
set and reset arcs written as 0                  90            210
arcs from constant pins written as 0             3,667/3,773   1,211/1,235
disabled or cut arcs written as 0                56            1
cell arcs from an output pin, not written        0             7,651
===============================================  ============  ============

The set and reset arcs time the assertion of the asynchronous resets only.
The constant pins (test_mode, scan_en and tie cells) never switch in these
runs. The lane's cut arc is the unused leg of its clock mux OR, which
carries a clock only while the mux switches, and the arcs from output pins
are the adder cells' internal carry arcs, for which the cell models have no
path.

4.2 Results
~~~~~~~~~~~

The four runs of ``make check-netlist-sdf`` are listed below. Each took 50 to
90 s on 4 threads. No run showed an unknown bit of fec_data or RDATA.

========  ========  =========================  =====  =========  ======  ==========
Run       Test      Testbench                  Beats  Latest     Late    Violations
                                                      (ps)       cycles  (instances)
========  ========  =========================  =====  =========  ======  ==========
f1-ss     workload  BENCH FAIL 5,100 errors    1,280  568        1,284   528 (46)
f1-ff     workload  BENCH PASS                 1,280  301        0       175 (35)
f2-ss     skew_f2   BENCH FAIL 7,142 errors    1,792  568        1,798   722 (47)
f2-ff     skew_f2   BENCH PASS                 1,792  301        0       335 (41)
========  ========  =========================  =====  =========  ======  ==========

Latest is the latest change of fec_* after the clk_core edge at the pin, and
late cycles are those with a change after the falling edge.

The SS runs are listed misses, and their targets fail. The testbench samples
fec_* at the falling edge of its own clk_core, 500 ps after the edge at the
pin. The port budget of fec_* counts 500 ps from the mean clock arrival at
the port registers (Jepara-ILV Integration Notes, section 4.1), which is
298.0 ps at SS (section 3.4), so the outputs may change until 798 ps. At SS
the clock reaches the output registers 296 ps after the pin (test mux 50
ps, core tree and clock gate 139 ps, gated tree 107 ps), and the flop and
the output buffers add up to 272 ps more. fec_* changed after the sample
in 1,284 cycles, more than the 1,280 beats, and 5,100 of the 5,120 words
compared in f1-ss failed. At FF the latest change is 301 ps and both runs
pass. The testbench cannot sample later without a change of its own.

4.3 Timing check violations
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every violation is listed by instance, check and pin in
``runs/netlist_violations.rst``, written by ``scripts/netlist_violations.py``
from the four runs' reports. The pin is the one whose SDF limit of that check
matches the limit reported. Each takes the first rule in
``tests/netlist_violation_causes.txt`` that matches it, and one that matches
none fails the target. ``make check-netlist-sdf`` also fails when the table in
``runs/`` differs from the run's. The counts by rule are listed below.

==============  =====  =====  =====  =====
Rule            f1-ss  f1-ff  f2-ss  f2-ff
==============  =====  =====  =====  =====
synchronizer    517    167    708    330
start           9      3      9      4
reset-release   1      0      1      0
scan-in         1      5      4      1
==============  =====  =====  =====  =====

The synchronizer violations are all on the first stages of the lane FIFOs'
read and write pointer synchronizers, in all four lanes, but one on lane 2's
clk_lb select synchronizer at 0.646 ns in f2-ss, which also falls in the
start window. The status, reset and lane enable synchronizers' first stages
showed none. Start violations come before 1 ns, while the nets settle from
unknown and the first clock edges meet the reset assertion at 0.2 ns. The
reset release is the core reset synchronizer's second stage at 20.827 ns,
whose RESETN rises 23 ps after its clock edge and holds its first stage's 0.
The scan-in violations are on the SI pin of one FIFO entry flop
(``u_fifo.g_entry[3].data[117]``) in lanes 0, 2 and 3, whose SI follows a
scan lockup latch on another clock. scan_en is 0, so SI is not sampled, but
the kit's model checks it without that condition. Apart from the start
window, no violation came from the harness, from a path that the constraints
declare false or from a switch of a lane clock mux.

Two passes of ``make check-netlist-sdf`` wrote the same table, an earlier
pass gave the same counts, and f1-ff run twice gave the same list of
violations line for line. The checks on faulty inputs passed:

* a count of 6 SDF files for a run that annotated 5 fails,
* a lane SDF without its wires from clk_hb leaves 4 lane pins without a
  wire and fails,
* the causes without the scan-in rule leave 11 violations untraced and
  fail.

4.3 fec outputs against the Interface's reference
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench samples fec_* 500 ps after the clk_core edge at the top's pin,
while the Jepara-ILV Interface, section 4, counts the decoder's 500 ps setup
and 30 ps hold from the mean clk_core arrival that the sign-off run states.
``make check-netlist-fec`` runs the same SDF runs with a monitor of every
change of every fec_* bit against that reference
(``tests/ilv_fec_monitor.sv``). ``scripts/netlist_fec_reference.py`` takes
the reference register of the fec_* delays from revision B's sign-off
constraints and its clk_core arrival from the run's timing tables: 297.957 ps
at SS and 171.959 ps at FF, placed at 298 and 172 ps on the simulator's
1 ps grid. The monitor requires each change at least 500 ps before the next
reference edge and no change within 30 ps after one. The results are listed
below.

======  ===========  ==============  ============  ===========  =================
Run     Edges        Cycles with a   Setup margin  Hold margin  Testbench
        checked      change
======  ===========  ==============  ============  ===========  =================
f1-ss   2,121        1,285           +230 ps       +129 ps      BENCH FAIL (4.2)
f1-ff   2,119        1,285           +371 ps       +37 ps       BENCH PASS
f2-ss   3,466        1,799           +230 ps       +129 ps      BENCH FAIL (4.2)
f2-ff   3,466        1,799           +371 ps       +37 ps       BENCH PASS
======  ===========  ==============  ============  ===========  =================

Every run has no violation and no unknown fec_data or RDATA. The sign-off
run's own fec_* slack is +189.0 ps of setup at SS and +29.3 ps of hold at
FF (``scripts/port_slack.py``), with derates and clock uncertainty that the
simulation does not have. A reference moved by 200 ps on f1-ss fails with
1,280 setup and 1,280 hold violations, and a copy of the sign-off tables
without the arrival line stops the reference script. Both are run by the
target. The pin-edge runs of section 4.2 stay in ``make checks`` as listed
misses.

5. Not done or left open
------------------------

* The SS runs fail in the testbench, as section 4.2 gives, so their data is
  checked only for unknown bits at SS. Section 4.3 times them against the
  Interface's reference instead, where they pass.
* The fec monitor judges timing only, every change of every fec_* bit
  (fec_data while fec_valid is low too), and nothing before the reset is
  released.
* The timed runs start every flop but the register file's from unknown, and
  the zero-delay runs try three power-up values of the register file only.
* The lane wires are added to the top's wires into lane pins, which takes the
  lane pin as a point with no delay of its own.
* The arcs in the table of section 4.1 are at zero or left out.
* Only workload (F1) and skew_f2 (F2) were run with delays, at SS and FF
  only. Shift, the other runs of the testbench and TT were not run.
* The violation rules match limits rounded to 1 ps, and a limit that
  matches two pins shows both (D/SI, D/SE). The start rule covers every
  violation before 1 ns by time alone.
* The testbench's two-state compares were not changed. The monitor covers
  fec_data and RDATA, and other outputs keep the testbench's own checks.
* The read-edge netlist cases in ``tests/directed.mk`` and the final-netlist
  four-state check still take the kit's SRAM model and the unknown start,
  and were not run again.
* The spare top was run by hand at zero delay only, not as a target.
