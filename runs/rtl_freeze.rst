.. ----------------------------------------------------------------------------
.. rtl_freeze.rst : RTL freeze of both levels
.. ----------------------------------------------------------------------------

RTL freeze
==========

The RTL of both levels is frozen at commit 8d90d10. From this commit on, a
change under ``rtl/`` needs a reason from a sign-off report, a review case or
a failing test, and its commit message gives that reason.

At the freeze the testbench passed all eleven runs in Verilator and in the
simulator (``tests/run_bench.sh``, ``make bench-sim``), with
``FIGURE frame_cycles 256`` in every run that outputs frames. The last RTL
changes before the freeze and the findings behind them are listed below.

========  ==============================================================  ===========================================
Commit    Change                                                          Found by
========  ==============================================================  ===========================================
e73deff   lane-only reset reaches the FIFO read side through a plain      reasoning on the reset scheme (R0 could go
          clk_core synchronizer                                           metastable while the top runs)
5548512   demapper inputs captured on the falling lane clock edge         second review case R2-5, and the top's
                                                                          view-based timing of the dm window
b4a5147   lane status ports held low while the front end is in reset      gate-level simulation in the lane's sign-off
                                                                          run (IRQ_STATUS overflow from power-up)
a4d90f3   overflow interrupt counted only on enabled lanes                testbench run ``axi`` in four states
8d90d10   lanes' clock select held at clk_hb during configuration reset   four-state run on the synthesized netlists
                                                                          (``make check-xstate NETLIST=synth``)
========  ==============================================================  ===========================================

Coverage joined CI with the freeze: the sign-off command's coverage check
runs on both levels in ``make ci`` (99.6% of lines and 99.4% of branches in
the testbench's last report; the lock machine's unused state code is the
only line missed).
