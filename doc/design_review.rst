.. ---------------------------------------------------------------------------
.. design_review.rst : findings of the plan reviews and their cover
.. ---------------------------------------------------------------------------

========================
Jepara-ILV Design Review
========================

1. Findings
===========

The plan was reviewed before design work by working concrete cases through
it and recomputing its budgets. DR1 to DR9 are the faults found in the first
review, and R2-1 to R2-5 are the cases of a second review of the revised
plan. Each is listed below with its severity, the fix now in the Jepara-ILV
Specification and the test or run that covers it. Testbench runs are named
by their ``+test`` argument of ``tb/ilv_tb.sv``.

+------+----------------------------------------+----------+----------------------------------+--------------------------+
| ID   | Failing case                           | Severity | Fix or outcome                   | Covered by               |
+======+========================================+==========+==================================+==========================+
| DR1  | Lanes enabled one beat apart across a  | high     | A set opens only when all four   | +test=align,             |
|      | marker wrote frames n and n + 1 into   |          | lanes show row_first within the  | +test=clock_switch       |
|      | one set, and a lane stopped in mid-    |          | alignment window. Early frames   |                          |
|      | frame let the others overwrite its     |          | are discarded and counted.       |                          |
|      | set.                                   |          |                                  |                          |
+------+----------------------------------------+----------+----------------------------------+--------------------------+
| DR2  | Under steady skew the bank rotation    | high     | Depth of at least 10, later 12   | +test=skew_f1,           |
|      | left backlogs of 0 to 3 rows on a 6.3  |          | with lockstep popping (R2-2).    | +test=skew_f2            |
|      | ns pointer round trip, and depths 6    |          |                                  |                          |
|      | and 8 dropped rows.                    |          |                                  |                          |
+------+----------------------------------------+----------+----------------------------------+--------------------------+
| DR3  | core_rst_n alone cleared the read      | high     | Each FIFO is reset as a whole by | +test=resets             |
|      | pointer (9 to 0) but not the write     |          | core_rst_n or its lane_rst_n.    |                          |
|      | pointer (11), and at least six stale   |          |                                  |                          |
|      | rows reached the banks.                |          |                                  |                          |
+------+----------------------------------------+----------+----------------------------------+--------------------------+
| DR4  | The mux flops were reset through a     | high     | Select straight from the         | four-state reset         |
|      | synchronizer on the stopped mux        |          | register file, mux flops reset   | simulation,              |
|      | output, so the lane never left reset,  |          | by synchronizers on clk_hb and   | tb/ilv_clock_mux_tb.sv   |
|      | and its select powered up unknown.     |          | clk_lb.                          | on RTL and netlist       |
+------+----------------------------------------+----------+----------------------------------+--------------------------+
| DR5  | About 1,190 horizontal nets had about  | high     | 13 um routing band, 2 um lane    | global route of the top  |
|      | 1,300 tracks, with M1 to M6 blocked    |          | channels, read register under    | at the first netlist,    |
|      | over the lanes and M1 to M4 over the   |          | its fec pins, top of about 246 x | with its congestion map  |
|      | SRAMs. The outline gave 52%            |          | 192 um.                          |                          |
|      | utilization, not 56%.                  |          |                                  |                          |
+------+----------------------------------------+----------+----------------------------------+--------------------------+
| DR6  | The rotation select, registered with   | medium   | Selects and beat flags           | +test=workload (word j   |
|      | the read address, was overwritten by   |          | registered at the SRAM clock     | holds lane j in every    |
|      | the next beat's, so word j held lane j |          | edge.                            | beat)                    |
|      | + 1.                                   |          |                                  |                          |
+------+----------------------------------------+----------+----------------------------------+--------------------------+
| DR7  | At a scale of 0.25 an LLR of -1 rounds | medium   | Marker matched on the raw signs  | +test=marker             |
|      | to 0, so a marker with correct raw     |          | at L2.                           |                          |
|      | signs was rejected.                    |          |                                  |                          |
+------+----------------------------------------+----------+----------------------------------+--------------------------+
| DR8  | cfg_rst_n stopped clk_cfg, so RVALID,  | medium   | Divider reset only while both    | +test=resets, +test=axi  |
|      | BVALID and cfg_irq stayed up through   |          | core_rst_n and cfg_rst_n are     |                          |
|      | the reset.                             |          | asserted.                        |                          |
+------+----------------------------------------+----------+----------------------------------+--------------------------+
| DR9  | A divider at a balanced clk_core leaf  | medium   | Divider on an early branch of    | insertion-delay script   |
|      | put clk_cfg at 371 to 537 ps against   |          | clk_core at the east edge.       | after the first clock    |
|      | 420 ps.                                |          |                                  | tree                     |
+------+----------------------------------------+----------+----------------------------------+--------------------------+
| R2-1 | A lane reset released the FIFO read    | high     | The read side's reset            | +test=resets (lane_rst_n |
|      | side before the stopped lane clock had |          | synchronizer takes the write     | alone in mid-traffic, no |
|      | cleared the write pointer.             |          | side's synchronized reset.       | stale row)               |
+------+----------------------------------------+----------+----------------------------------+--------------------------+
| R2-2 | Under round-robin bank arbitration the | high     | Lockstep popping of all four     | +test=skew_f1,           |
|      | skew wait and the bank-conflict        |          | lanes removes bank conflicts.    | +test=skew_f2            |
|      | backlog added up to 13 entries, above  |          | Depth fixed at 12.               |                          |
|      | the largest accepted depth of 12.      |          |                                  |                          |
+------+----------------------------------------+----------+----------------------------------+--------------------------+
| R2-3 | The outcome of a missed marker while   | medium   | The beat at the expected         | +test=marker             |
|      | locked was not defined.                |          | position is taken as the marker  |                          |
|      |                                        |          | and counted as a miss. Four      |                          |
|      |                                        |          | consecutive misses return to     |                          |
|      |                                        |          | HUNT.                            |                          |
+------+----------------------------------------+----------+----------------------------------+--------------------------+
| R2-4 | Chains stitched by location across the | medium   | Chains ordered by domain, with a | scan stitching script,   |
|      | lane's clock domains gave shift hold   |          | lock-up latch at every change of | flat timing in shift     |
|      | paths that depend on the clock         |          | domain.                          | (later run)              |
|      | arrivals at each lane position.        |          |                                  |                          |
+------+----------------------------------------+----------+----------------------------------+--------------------------+
| R2-5 | The demapper inputs were said to need  | none     | Not a fault of this design. The  | sign-off hold at the dm  |
|      | about 560 ps of hold padding per bit.  |          | case assumed an ideal clock at   | ports in F1 and F2 at    |
|      |                                        |          | the demapper, but the port       | the fast corner          |
|      |                                        |          | budgets count from the mean      |                          |
|      |                                        |          | clock arrival at the port        |                          |
|      |                                        |          | registers, so L0 needs only      |                          |
|      |                                        |          | ordinary hold repair.            |                          |
+------+----------------------------------------+----------+----------------------------------+--------------------------+

None of these tests or runs has been made yet, so every entry is still open.

2. Notes
========

The row handshake (row register, frame controller, row_pop and reload) was
estimated at about 870 ps of the 1,000 ps cycle at the slow corner. It is not
a fault, but it is the first path to pipeline if placement shows it long.
