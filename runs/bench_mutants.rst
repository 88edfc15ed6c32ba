.. ----------------------------------------------------------------------------
.. bench_mutants.rst : testbench against the sign-off mutant survivors
.. ----------------------------------------------------------------------------

Testbench and Mutant Survivors
==============================

1. Cause
--------

The sign-off command's mutant check passed on both levels, but left seven
survivors over the two levels: the lane clock mux interlock, the marker
distance sum, the packer's overflow reset and the clk_hb branch reset of the
mux on the lane, and bank 4's write enable, the arbiter's ``bank_write[4]``,
the packer's fill clear and a lane's clk_hb branch reset on the top. The
testbench drives and reads only the ports, and the sign-off command's design
check refuses a bench that reaches inside the design. A first attempt to bind
monitors to the SRAM macros and the mux OR in the sign-off bench failed that
check:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 4 s
           fail bench/inside: 2 places where the bench reaches inside the design:
             tb/ilv_pin_monitors.sv:87 bind fakeram_256x128, tb/ilv_pin_monitors.sv:93 bind OR2x2_ASAP7_75t_R

2. Fix
------

Three survivors show at the ports, and the testbench now has a run for each
(commit 0698fc7). reset_lanes releases every lane four beats ahead of a
marker, which a lane whose clock ran on through its reset takes.
marker_sweep sends a far decoy with tolerance + 8 sign flips in its lowest
LLRs while the lanes hunt. formats disables all lanes while lane 2 holds
part of a row and checks that the lane's next frame reaches fec_* as the
model gives it.

The SRAM and mux faults change only SRAM pins or the lane clock. Their
monitors now run beside the testbench in ``make check-pins`` (commit
ed1dbab), on the RTL. The packer's fill clear and overflow reset change
nothing at any port or SRAM pin. Section 13.3 of the specification gives the
argument for all five, and the README lists them as known weaknesses.

3. Results
----------

Both levels were run with ``signoff run signoff/ilv_lane.toml`` and
``signoff/ilv_top.toml``, ``--only bench,mutants`` before the change and
``--only bench,mutants,coverage`` after it. The caught share of each draw is
listed below.

=====  =======  ================  ================  ===================================================
Level  Draw     Before            After             Survivors after
=====  =======  ================  ================  ===================================================
lane   all      27 of 30, 90%     28 of 30, 93.3%   interlock (2), overflow reset (27)
lane   control  19 of 20, 95%     20 of 20, 100%    none
top    all      27 of 30, 90%     28 of 30, 93.3%   packer fill clear (8), bank 4 write enable (25)
top    control  19 of 20, 95%     19 of 20, 95%     arbiter ``bank_write[4]`` (98)
=====  =======  ================  ================  ===================================================

Before, the lane also left the distance sum (3) and the mux reset (99), and
the top lane 3's mux reset (5). After, mutant 3 fails in marker_sweep and
mutants 5 and 99 in reset_lanes. Lines of the runs after the change:

.. code-block:: text

   ilv_lane: PASS  bench        16 of 16 items passed, 44 s
             PASS  coverage     3 of 3 items passed, 47 s
             PASS  mutants      2 of 2 items passed, 60 s
               all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
               control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   ilv_top:  PASS  bench        17 of 17 items passed, 48 s
             PASS  coverage     3 of 3 items passed, 52 s
             PASS  mutants      2 of 2 items passed, 188 s
               all 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
               control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Coverage after the change was 99.2% of lines and 98.6% of branches on the
lane, and 99.3% and 98.9% on the top. Every run of the testbench took under
0.3 s, and the eleven together 2.4 s (lane) and 2.1 s (top) of simulation.
``--only bench,gatesim`` then passed 22 of 22 items on each level, on the
synthesized and final netlists of the main build folder (lane final DEF of
18:57, top final DEF of 20:57), copied unchanged. ``make bench-sim`` passed
every run in the simulator, and ``make check-pins`` every run with the pin
checks.

4. Faulty inputs
----------------

Each new check was seen to fail on a hand-made fault in a copy of the RTL
under ``build/``. The two port runs failed as follows, with the clk_hb
branch reset tied released in ``ilv_clock_mux.sv`` and bit 3 of the distance
cleared after the tenth LLR in ``ilv_marker_detect.sv``:

.. code-block:: text

   reset_lanes   BENCH FAIL 2229.000 ns: frame on fec_* that the model does not expect
   marker_sweep  BENCH FAIL 526.000 ns: frame on fec_* that the model does not expect

The pin checks' faults are part of ``tests/check_bad_inputs.sh``, and all
eight failed as they must:

.. code-block:: text

   pins_sram_we4         set 1 banks 4 to 7 write 0001 and read 1110 (bank 0 on the right)
   pins_bank_write4      set 1 banks 4 to 7 write 0001 and read 0000 (bank 0 on the right)
   pins_set_idle_writes  bank 4 took 1075 writes and 512 reads, the model 522 writes and 512 reads
   pins_interlock        lane 0 new clock appeared 1 cycles after the last old pulse, before its
                         select flops saw the old branch stop
   pins_hb_reset         lane 0 clock gave 13 edges in lane reset
   pins_lb_gate_open     lane 0 clock mux passes clk_hb and clk_lb together
   pins_or_renamed       0 monitors on the clock mux OR of lane 0, expected 1
   pins_pulse_limit      lane 0 clock low for 0.556 ns (limit raised to 0.6 ns)

5. Not run
----------

The pin checks ran on the RTL only. With the lane's synthesized netlist and
the kit's cell models in Verilator the bench built in 6.5 minutes, but no run
printed a line within its 120 s limit, so there is no netlist figure. The
mutant check's set-aside mutant of the lane (a FIFO entry gate's test enable)
was not looked at. The whole ``make checks`` was not run, only its pin
checks and their faulty inputs.
