.. ----------------------------------------------------------------------------
.. 004_bench_macro.rst : lane sign-off with the bench running
.. ----------------------------------------------------------------------------

004 Sign-off with the bench
===========================

1. Run
------

The layout of run 003 was signed off again after the lane's configuration
named fakeram_256x128 as a kit macro (ab31b25), so that the top's bench
builds. The last run was made with ``--record``.

2. Sign-off
-----------

The bench, coverage, mutants, power and IR checks now ran and passed, and
the gate-level simulation failed in two of its ten tests. The report lines
were:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 154 s
   PASS  ir           2 of 2 items passed, 225 s
   FAIL  gatesim      16 of 20 items passed, 194 s
           fail synth/test=workload: fails from seed1, ones: BENCH FAIL 2133.800 ns: read 0x00c
             IRQ_STATUS: 0x00000009, expected 0x00000001 (mask 0xffffffff)
           fail synth/test=axi: fails from seed1, ones: BENCH FAIL 93.800 ns: read 0x00c
             IRQ_STATUS: 0x00000008, expected 0x00000000 (mask 0xffffffff)
           fail final/test=workload: fails from seed1, seed2, seed3, ones: ...
           fail final/test=axi: fails from seed1, seed2, seed3, ones: ...
   SIGNOFF OPEN ilv_lane (not signed off): 25 passed; open: gatesim

Both tests read the overflow bit of IRQ_STATUS set with no overflow, on the
synthesized and on the routed netlist alike, while the RTL runs pass. The
fault is therefore not the layout's. The likely cause is that the lane's
status flags are reset synchronously on the lane clock, which the clock mux
holds stopped in reset, so a two-state run can start with sts_overflow high.
This was not traced further. Both items stand in signoff/pending.

The GDS was then streamed again from the same final database (c5f0b52), and
a last whole run on it ended SIGNOFF OPEN with 26 checks passed, the record
among them, in 4 min 9 s.

3. Figures
----------

The table gives the figures of the recorded run.

=======================  ==============
Figure                   Run 004
=======================  ==============
Setup slack F1, F2 (SS)  +38.8 ps
Hold slack F1, F2 (FF)   +7.0 ps
Hold slack shift (FF)    +3.9 ps
Clock skew, worst        119.6 ps
Static IR drop           0.31% (2.2 mV)
Power                    5.08 mW
DRC markers judged       0
Cell area                2,353.2 um2
Whole sign-off run       3 min 50 s
=======================  ==============

The sign-off command gives the worst clock skew over all modes and corners.
In F1 and F2, make check-clocks measured 12 ps on clk_core and 28 ps on the
lane clock at the slow corner, with the derates taken off.

4. Not checked
--------------

The equivalence and RTL checks compare with scan_en and test_mode at 0, and
the scan chains were not simulated. The DRC deck ran on 36 of the 40 windows
of the die.
