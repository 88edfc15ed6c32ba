.. ----------------------------------------------------------------------------
.. 002_flow_scan_clk.rst : shift clock in the flow constraints
.. ----------------------------------------------------------------------------

002 Shift clock in the flow constraints
=======================================

1. Run
------

The flow constraints at c78654b added scan_clk on the three clock pins once
the tree was built, with a generated clock through each branch gate of the
clock mux, so that the flow's repair would see the shift paths of run 001.
The lane was built again to the final database with them. The run went no
further than the flow's own reports, since the tree stage already showed the
faults below. Its log lines are kept in tools/logs.

2. Faults
---------

At the clock tree stage, hold repair found 2,783 endpoints under the hold
margin, the worst at -142 ps from scan_in into a FIFO word. It added 2,618
hold buffers (9% of the cell area, utilization 71.6%) and stopped at its
buffer limit with misses left. Setup read -3,198 ps.

The constraints caused all three figures:

* scan_in kept an input delay on clk_core at 0 ps with no hold exception,
  against a propagated capture clock, so its hold requirement was the whole
  tree latency.
* The scan_clk input delay counted from the mean arrival of the registers
  on scan_clk itself. The lane registers sit on its generated clocks, so the
  mean was that of the clk_core tree, about 110 ps early for the lane.
* The 1 ns bound on scan_in and scan_out was applied to the scan_clk paths
  too, whose input and output delays are 4 ns, which read as -3.2 ns.

The two generated clocks of scan_clk also count every shift path between
the branches as a path between two clocks, with no common path credit.

3. Fix
------

scan_clk was taken out of the flow constraints again (4e3bf3f), and shift
hold is now repaired after the tree under the shift mode's own constraints,
in a session of its own (b9e88ac). Run 003 is the result.

4. Figures
----------

The table compares the tree stage of run 001 with this one.

==============================  ==========  ==========
Tree stage                      Run 001     Run 002
==============================  ==========  ==========
Hold buffers added              934         2,618
Utilization after repair        67.7%       71.6%
Worst setup slack after repair  +25 ps      -3,198 ps
Worst hold slack after repair   +7 ps       -142 ps
==============================  ==========  ==========
