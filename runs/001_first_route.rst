.. ----------------------------------------------------------------------------
.. 001_first_route.rst : first routed lane and its sign-off run
.. ----------------------------------------------------------------------------

001 First routed lane
=====================

1. Run
------

The lane was taken from its placed database through the clock tree, global
and detailed routing, fill and GDS with the flow at f9c210f, and the whole
sign-off run was read. The tree was built from BUFx12 cells on M5 wire
values, and setup and hold were repaired in the tree step's hook once the
flow constraints had been read again against the built tree.

Global routing ended with no overflow (24.6% of the tracks used), and
detailed routing with no violation and no antenna violation. The layout
checks (placement, grid, routing, DRC and LVS) passed.

2. Sign-off
-----------

The run failed on shift hold, on the bench and on the record. The report
lines were:

.. code-block:: text

   FAIL  slack        57 of 60 items passed, 66 s
           fail hold/shift/SS: -0.051969 ns (at least 0), u_fifo.read_gray[3]$_DFFE_PP_/QN
             to u_fifo.u_read_pointer_sync.stage1[3]$_DFF_P_/D; 8 of 6603 endpoints miss,
             by 0.3052 ns in all
   ERROR bench        0 of 1 items passed, 14 s
           error run: the bench does not build: %Error-MODMISSING: rtl/ilv_sram_256x128.sv:13:3:
             Cannot find file containing module: 'fakeram_256x128'
   FAIL  sdc          33 of 34 items passed, 207 s
           fail read/shift: constraints/ilv_lane_shift.sdc:64: set_output_delay not allowed on
             input port 'row_pop'
   SIGNOFF FAIL ilv_lane (not signed off): 18 passed; failed: bench, coverage, mutants,
     gatesim, power, ir, slack, sdc, record

The eight hold misses were the five bits of the FIFO read pointer into their
synchronizer and three scan_in paths. In shift one clock reaches the clk_core
tree (about 105 ps at SS) and the lane tree (about 210 ps), so the read
pointer is launched early and caught late. The flow constraints time the
functional clocks alone, in which these paths are crossings with no hold
check, so the flow never repaired them. Coverage, mutants, gatesim, power
and IR stopped at the same bench build. The sdc fault was in a working copy
of the shift constraints, which named row_pop among the outputs, and was
gone at the next run.

3. Fix
------

Shift hold had to be repaired under constraints that see it. Run 002 tried
it with scan_clk in the flow constraints, run 003 with a step of its own.

4. Figures
----------

The table gives the sign-off figures of this run.

=======================  ============
Figure                   Run 001
=======================  ============
Setup slack, worst       +27.9 ps
Hold slack, worst        -52.0 ps
Cell area                2,288.4 um2
Wire length              57,632 um
Whole sign-off run       4 min 5 s
=======================  ============
