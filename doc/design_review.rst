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
by their ``+test`` argument of ``tb/ilv_tb.sv``, and layout runs by their
record in ``runs/``.

+--------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| ID     | Failing case                         | Severity   | Fix or outcome                       | Covered by                         |
+========+======================================+============+======================================+====================================+
| DR1    | Lanes enabled one beat apart across  | high       | A set opens only when all four lanes | enables (lanes enabled across a    |
|        | a marker wrote frames n and n + 1    |            | show row_first within the alignment  | marker, a lane stopped for more    |
|        | into one set, and a lane stopped in  |            | window. Early frames are discarded   | than a frame, a lane re-enabled in |
|        | mid-frame let the others overwrite   |            | and counted.                         | mid-traffic), mode_switch (F1 to   |
|        | its set.                             |            |                                      | F2 and back with traffic)          |
+--------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| DR2    | Under steady skew the bank rotation  | high       | Depth of at least 10, later 12 with  | skew_f1, skew_f2                   |
|        | left backlogs of 0 to 3 rows on a    |            | lockstep popping (R2-2).             |                                    |
|        | 6.3 ns pointer round trip, and       |            |                                      |                                    |
|        | depths 6 and 8 dropped rows.         |            |                                      |                                    |
+--------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| DR3    | core_rst_n alone cleared the read    | high       | Each FIFO is reset as a whole by     | reset_core_cfg (core_rst_n alone   |
|        | pointer (9 to 0) but not the write   |            | core_rst_n or its lane_rst_n.        | in mid-traffic), reset_lanes       |
|        | pointer (11), and at least six stale |            |                                      |                                    |
|        | rows reached the banks.              |            |                                      |                                    |
+--------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| DR4    | The mux flops were reset through a   | high       | Select from the register file, held  | reset_lanes (lane 0 reset with     |
|        | synchronizer on the stopped mux      |            | at clk_hb while the configuration    | clk_lb stopped, every lane         |
|        | output, so the lane never left       |            | domain is in reset. Mux flops reset  | released ahead of a marker it must |
|        | reset, and its select powered up     |            | by synchronizers on clk_hb and       | drop), clock mux bench             |
|        | unknown.                             |            | clk_lb.                              | tb/ilv_clock_mux_tb.sv on RTL and  |
|        |                                      |            |                                      | netlist, pin checks on RTL (lane   |
|        |                                      |            |                                      | clock stopped in reset, switches   |
|        |                                      |            |                                      | of mode_switch), four-state reset  |
|        |                                      |            |                                      | run on RTL and synthesized netlist |
+--------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| DR5    | About 1,190 horizontal nets had      | high       | dm buffer rows above the lanes,      | congestion check of runs           |
|        | about 1,300 tracks, with M1 to M6    |            | 2.052 um lane channels, an 18.37 um  | top_001_global_route and           |
|        | blocked over the lanes and M1 to M4  |            | routing band, a 7.0 um south strip,  | top_005_outline (no overflow at    |
|        | over the SRAMs. The outline gave 52% |            | read register left to the placer,    | 56.0% utilization), sign-off of    |
|        | utilization, not 56%.                |            | top of 206.172 x 187.11 um           | top_005_outline (no violation,     |
|        |                                      |            | (Specification section 10).          | outline goal met).                 |
+--------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| DR6    | The rotation select, registered with | medium     | Selects and beat flags registered at | workload (word j holds lane j in   |
|        | the read address, was overwritten by |            | the SRAM clock edge.                 | every beat), and every other run   |
|        | the next beat's, so word j held lane |            |                                      | that delivers frames               |
|        | j + 1.                               |            |                                      |                                    |
+--------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| DR7    | At a scale of 0.25 an LLR of -1      | medium     | Marker matched on the raw signs at   | markers (small negative LLRs at    |
|        | rounds to 0, so a marker with        |            | L2.                                  | scales 0x08 and 0x0C, within, at   |
|        | correct raw signs was rejected.      |            |                                      | and beyond the tolerance)          |
+--------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| DR8    | cfg_rst_n stopped clk_cfg, so        | medium     | Divider reset only while both        | reset_core_cfg (cfg_rst_n alone    |
|        | RVALID, BVALID and cfg_irq stayed up |            | core_rst_n and cfg_rst_n are         | with a read and a write            |
|        | through the reset.                   |            | asserted.                            | outstanding, the held read         |
|        |                                      |            |                                      | answered after release, both       |
|        |                                      |            |                                      | resets together)                   |
+--------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| DR9    | A divider at a balanced clk_core     | medium     | Divider taken off the tree before it | clock check of run top_003_signoff |
|        | leaf put clk_cfg at 371 to 537 ps    |            | is built, placed beside the clk_core | (clk_cfg 299 to 305 ps at the slow |
|        | against 420 ps.                      |            | test mux and hung on the clk_core    | corner)                            |
|        |                                      |            | tree near its root afterwards.       |                                    |
+--------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| R2-1   | A lane reset released the FIFO read  | high       | The read side is released only after | reset_lanes (each lane reset alone |
|        | side before the stopped lane clock   |            | the write side, through a plain      | in mid-traffic, every frame        |
|        | had cleared the write pointer.       |            | clk_core synchronizer of the write   | checked against the model)         |
|        |                                      |            | side's reset.                        |                                    |
+--------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| R2-2   | Under round-robin bank arbitration   | high       | Lockstep popping of all four lanes   | skew_f1, skew_f2                   |
|        | the skew wait and the bank-conflict  |            | removes bank conflicts. Depth fixed  |                                    |
|        | backlog added up to 13 entries,      |            | at 12.                               |                                    |
|        | above the largest accepted depth of  |            |                                      |                                    |
|        | 12.                                  |            |                                      |                                    |
+--------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| R2-3   | The outcome of a missed marker while | medium     | The beat at the expected position is | markers (four misses in a row      |
|        | locked was not defined.              |            | taken as the marker and counted as a | while locked, a miss in VERIFY),   |
|        |                                      |            | miss. Four consecutive misses return | marker_sweep (consecutive misses   |
|        |                                      |            | to HUNT.                             | on every lane)                     |
+--------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| R2-4   | Chains stitched by location across   | medium     | Chains ordered by domain, with a     | shift hold in runs 005_wide_die    |
|        | the lane's clock domains gave shift  |            | lock-up latch at every change of     | and top_005_outline, flat timing   |
|        | hold paths that depend on the clock  |            | domain. The lane's shift constraints | in shift (worst +7.6 ps at FF) and |
|        | arrivals at each lane position.      |            | hold its lane-clock and clk_core     | the scan shift simulation of every |
|        |                                      |            | registers 100 ps apart, and the      | chain on the final netlists.       |
|        |                                      |            | top's hold the lane configuration    |                                    |
|        |                                      |            | nets 100 ps long.                    |                                    |
+--------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| R2-5   | The demapper window counts from the  | medium     | L0 captures on the falling lane      | dm setup and hold in the sign-off  |
|        | lane clock edge at the top's pin,    |            | clock edge, and the lane's dm        | runs 005_wide_die and              |
|        | and the lane clock reaches L0 300 to |            | budgets move the window by the       | top_005_outline, the top's         |
|        | 550 ps later, so capture on the      |            | insertion delay (Specification       | counted from the lane clock's port |
|        | rising edge needed about 560 ps of   |            | section 7).                          | edge, and flat timing from the     |
|        | hold padding per bit.                |            |                                      | same edge.                         |
+--------+--------------------------------------+------------+--------------------------------------+------------------------------------+

R2-5 was first answered as no fault, on the grounds that the port budgets
count from the mean clock arrival at the port registers. The demapper's
window counts from its clock edge at the top's pin, however, so the case
stands, and the falling-edge capture is its fix.

1.1 Counter clear of version 2
------------------------------

The counter clear and ID of version 2 (release 1.1) were reviewed in the
same way before release, on the RTL change, the ECO's netlist edit and the
interface document. No functional fault was found. The window of section
6.4 of the Jepara-ILV Interface, the prepared increments around a clear,
the clear's length against both resets and the ECO's gates were worked
through against the RTL. The cases that stood are listed below.

+--------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| ID     | Failing case                         | Severity   | Fix or outcome                       | Covered by                         |
+========+======================================+============+======================================+====================================+
| E1-1   | Every replayed period of the clear   | medium     | Periods with a second lane 3 reset   | clear (Specification section       |
|        | run starts from counts of 0, so a    |            | clear each error counter at a count  | 13.1), which two mutants with a    |
|        | stale prepared increment of          |            | of 1, with its second event counted  | stale prepared increment fail      |
|        | ALIGN_ERRORS or INCOMPLETE_FRAMES    |            | 2 and 3 cycles after the clear.      |                                    |
|        | after a clear reads 1 either way.    |            |                                      |                                    |
+--------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| E1-2   | cfg_rst_n asserted in the clk_cfg    | low        | Documented, not gated: a reset term  | Interface section 9, Specification |
|        | cycle after a clear write is         |            | would cut the clear to one clk_core  | section 2.6                        |
|        | accepted still clears the counters,  |            | edge and leave a stale prepared      |                                    |
|        | and the write response is lost.      |            | increment.                           |                                    |
+--------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| E1-3   | In test mode both clocks are         | low        | The assertion stands in ilv_top and  | assertion in ``ilv_top``           |
|        | scan_clk, so the clear can last one  |            | is off in test mode.                 |                                    |
|        | cycle in capture, and an assertion   |            |                                      |                                    |
|        | that it lasts two would fail there.  |            |                                      |                                    |
+--------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| E1-4   | Interface sections 6.4 and 9 both    | low        | Section 9 refers to section 6.4.     | Interface document                 |
|        | stated the clear's timing.           |            |                                      |                                    |
+--------+--------------------------------------+------------+--------------------------------------+------------------------------------+

The spare-cell plan of release 1.3 was reviewed once against the
requirements, the locked limits and release 1.2. Its findings SR1 to SR5
are listed below in the same way.

+--------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| ID     | Failing case                         | Severity   | Fix or outcome                       | Covered by                         |
+========+======================================+============+======================================+====================================+
| SR1    | With the lane's 100 ps shift bound   | high       | The spare lane keeps a stated window | ``make check-lane-window`` on      |
|        | gone, the top's trees reach a lane's |            | for clk_core after the lane clock    | ilv_top_spare at SS, TT and FF;    |
|        | clk_core and lane-clock pins at      |            | pins, per corner (Specification,     | faulty input lane_window_late;     |
|        | different times that no view arc     |            | section 14.8), and the top's own     | flat timing in shift at FF         |
|        | carries, and flat hold in shift      |            | clock check holds every lane inside  | (``make check-flat``)              |
|        | fails.                               |            | it.                                  |                                    |
+--------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| SR2    | A dont_touch spare flop stops the    | high       | dont_touch on combinational spares,  | the flow's spare list comparison   |
|        | clock tree builder.                  |            | tie cells and tie nets only; the     | after every stage; faulty input    |
|        |                                      |            | flow lists the spares after every    | spare_resized                      |
|        |                                      |            | stage and stops on a difference.     |                                    |
+--------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| SR3    | A spare flop of another kind needs   | medium     | Spare flops are the register file's  | ``make check-scan`` on both spare  |
|        | extra gates in a change, and a spare |            | SDFHx1 with every input tied low, on | levels; faulty input               |
|        | scan flop fails the scan counts.     |            | no chain; the scan checks count      | scan_spare_unchained               |
|        |                                      |            | ``spare_*`` apart.                   |                                    |
+--------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| SR4    | The boundary terms sat within 1 ps   | medium     | The terms are measured again on the  | ``tests/boundary_terms_spare.txt`` |
|        | of the version 2 figures, so a new   |            | spare top by the same comparison,    | and ``make check-flat`` on         |
|        | lane breaks the boundary check.      |            | with an allowance of 5% and at least | ilv_top_spare; the per-class table |
|        |                                      |            | 2 ps, before its sign-off.           | in ``runs/spare_base.rst``         |
+--------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| SR5    | 1.5% of the top's cells on a grid    | medium     | A pool of five clusters at the event | ``make check-spares`` (pool) and   |
|        | gives about 50 AND-capable spares,   |            | counters and the register file with  | ``make check-spare-mapping``;      |
|        | few near the counters, against the   |            | 86 AND-capable gates and 83 others   | faulty input                       |
|        | 64 AND2 and 18 more gates of         |            | (Specification, section 14.5).       | spare_mapping_no_pool_and          |
|        | version 2.                           |            |                                      |                                    |
+--------+--------------------------------------+------------+--------------------------------------+------------------------------------+

The plan of release 1.4, version 3 as a metal-only change on the spare top,
was reviewed once against the requirements, the locked limits and release
1.3. Its findings MR1 to MR5 are listed below in the same way.

+--------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| ID     | Failing case                         | Severity   | Fix or outcome                       | Covered by                         |
+========+======================================+============+======================================+====================================+
| MR1    | The release 1.1 edit moves wires on  | high       | Only the changed nets are routed, on | sign-off of ilv_top_meco1 with     |
|        | every layer and adds cells, so the   |            | M2 to M5, with every other net held  | frozen (base layers, clock tree    |
|        | mask target has no route that meets  |            | as special wiring, and spliced into  | but the new sink, V5 and above)    |
|        | it.                                  |            | the base; no cell is added or sized, | and slack judged; the hold census  |
|        |                                      |            | and hold on the new paths is met by  | against the base; faulty input     |
|        |                                      |            | a spare buffer (Specification,       | hold_meco1_new_buffer              |
|        |                                      |            | section 15).                         |                                    |
+--------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| MR2    | Version 3 spends the pool's reserve  | medium     | The change's gates are counted by    | ``make check-spare-mapping-repeat``|
|        | for a repeat of version 2, and       |            | spare kind before the edit, and the  | on ilv_top_meco1; faulty input     |
|        | nothing measures it.                 |            | repeat is mapped again without them, | spare_mapping_repeat_used          |
|        |                                      |            | with the reserve spent stated.       |                                    |
+--------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| MR3    | Read-back and ID gates without the   | medium     | Every new input to an s_axi_rdata    | equiv of ilv_top_meco1; bench run  |
|        | read-accept qualifier and reset      |            | register's D stands behind ar_held   | of the stalled CTRL read and of    |
|        | break equivalence.                   |            | and the register file's reset.       | cfg_rst_n during an ID read        |
+--------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| MR4    | The frame controller change (b) has  | medium     | Mapped as a pass-or-fail dry run on  | ``make check-spare-mapping-b``     |
|        | no spare in reach in the routing     |            | the base. It fails, so this base     | (fails, a listed miss) and         |
|        | band.                                |            | does not provide for (b)             | ``make check-band-distance``       |
|        |                                      |            | (Specification, section 14.9).       |                                    |
+--------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| MR5    | An unchained new flop makes the 64   | medium     | The new flop is stitched into top    | ``make check-scan`` on             |
|        | counter registers' load paths        |            | chain 16 between write_data[2] and   | ilv_top_meco1 with chain 16 one    |
|        | untestable by scan.                  |            | shuffle_identity.                    | flop longer and inverted; faulty   |
|        |                                      |            |                                      | inputs scan_meco1_length and       |
|        |                                      |            |                                      | scan_meco1_si_tied                 |
+--------+--------------------------------------+------------+--------------------------------------+------------------------------------+

The plan of release 2.0, revision B of the top with version 3 in every
layer, was reviewed once against the requirements, the locked limits and
releases 1.3 and 1.4. Its findings RB1 to RB5 are listed below in the same
way.

+--------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| ID     | Failing case                         | Severity   | Fix or outcome                       | Covered by                         |
+========+======================================+============+======================================+====================================+
| RB1    | Revision A's one gcell over capacity | high       | Traced on revision A: taking s3 and  | ``make congestion-trace`` on       |
|        | lies where the south strip clusters  |            | s4 out left 2 tracks over, so the    | revision A; ``make                 |
|        | stand, so the reach rule and a clean |            | strip's own logic is the cause. A    | check-congestion-revb`` and the    |
|        | route can conflict.                  |            | 35% density cap over x 80 to 112 um  | spare check's reach on revision B; |
|        |                                      |            | and s3, s4 at x 80 and 111 um in the | faulty input revb_congestion       |
|        |                                      |            | row against the SRAMs (Specification,|                                    |
|        |                                      |            | section 16.4).                       |                                    |
+--------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| RB2    | A new top tree can break the lane's  | high       | Lane windows measured at FF after    | ``make check-lane-window-tree``    |
|        | shift window at FF.                  |            | the tree stage, with delay on the    | and ``check-lane-window-routed``   |
|        |                                      |            | lane clock branches where needed     | on revision B; faulty inputs       |
|        |                                      |            | (Specification, section 16.5).       | lane_target_tree_spare and         |
|        |                                      |            |                                      | lane_target_routed_late            |
+--------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| RB3    | A +5 ps hold target judged on the    | medium     | The routed repair keeps 8 ps and the | ``make check-flat-hold`` on        |
|        | lane views misses lane-output paths  |            | lane boundary terms at the lane pins | revision B; faulty input           |
|        | and buys buffers on row_in.          |            | in shift; the target is judged flat  | flat_hold_spare                    |
|        |                                      |            | by path class (section 16.6).        |                                    |
+--------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| RB4    | The congestion check never sees the  | medium     | The check also reads the routed top  | ``make check-congestion-revb``;    |
|        | routed hold repair.                  |            | as routed after the repair, and the  | faulty inputs revb_congestion,     |
|        |                                      |            | router's own overflow tables of the  | revb_congestion_as_is and          |
|        |                                      |            | global route and of every reroute.   | revb_router_hold_repair            |
+--------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| RB5    | Revision B would build in two        | medium     | The SRAM write monitor was at fault  | ``make check-write-count``,        |
|        | version 3 mismatches.                |            | (sets cut by a lane reset); the      | ``check-read-edge``,               |
|        |                                      |            | counter read at its increment edge   | ``check-read-edge-netlist`` and    |
|        |                                      |            | returns the value before in silicon  | ``check-read-edge-sdf``; the pin   |
|        |                                      |            | and after in zero-delay simulation,  | checks on revision B's sources     |
|        |                                      |            | which the Interface, section 9, now  |                                    |
|        |                                      |            | states. Version 3 and its ID stay.   |                                    |
+--------+--------------------------------------+------------+--------------------------------------+------------------------------------+

The plan of release 2.1, speed grade 1100, was reviewed once against the
requirements, the grade's locked limits and release 2.0. Its findings GR1
to GR4 are listed below in the same way.

+--------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| ID     | Failing case                         | Severity   | Fix or outcome                       | Covered by                         |
+========+======================================+============+======================================+====================================+
| GR1    | The lane's falling-edge dm capture   | high       | The grade assumes 150 to 450 ps:     | ``make check-lane-arrival`` on     |
|        | fails hold at 990 MHz with the       |            | dm -400 ps minimum and 304.0 / 384.8 | the grade top and revision B; the  |
|        | specification's assumed insertion    |            | ps maximum (Specification, section   | lane's sign-off at the grade; the  |
|        | of 300 to 550 ps.                    |            | 17.3); the top's check holds the     | window 200 to 450 ps fails on      |
|        |                                      |            | lane clock arrival inside it.        | revision B at FF                   |
+--------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| GR2    | Power caps of 1.1 times the base     | medium     | Both unchanged layouts measured at   | ``make gap-1100``; the goals of    |
|        | leave nothing for the remedies.      |            | the grade's clocks and bench first   | both grade sign-off runs           |
|        |                                      |            | (5.615 and 99.718 mW), caps 1.02     |                                    |
|        |                                      |            | times them (5.73 and 101.72 mW).     |                                    |
+--------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| GR3    | The top's binding path was named as  | medium     | At the grade revision B reads +78.1  | ``make gap-1100`` (gap table by    |
|        | the fec outputs.                     |            | ps on the read path and +98.1 ps on  | mode, corner, clock and class)     |
|        |                                      |            | the fec outputs; no fec miss, so     |                                    |
|        |                                      |            | the strip keeps its cap, s3 and s4.  |                                    |
+--------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| GR4    | The testbench fixes the lane clocks  | medium     | One bench patch makes the lane       | ``make check-mux-1100`` and        |
|        | at 900 and 750 MHz.                  |            | clocks' half-periods run arguments   | ``check-workload-1100``; the       |
|        |                                      |            | with the released defaults.          | grade's sign-off bench; a 504 ps   |
|        |                                      |            |                                      | pulse fails the mux check          |
+--------+--------------------------------------+------------+--------------------------------------+------------------------------------+

The plan of release 2.2, the memory derivative M64, was reviewed once
against the requirements, the derivative's locked limits and release 2.1.
Its findings MD1 to MD3 are listed below in the same way.

+--------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| ID     | Failing case                         | Severity   | Fix or outcome                       | Covered by                         |
+========+======================================+============+======================================+====================================+
| MD1    | The power cap counted each half at   | high       | Each half is taken at 5 mW (limits)  | The derivative's sign-off goal of  |
|        | 3.0 mW and took out only the 5 mW    |            | and the cap is 1.02 x (90.80 +       | 156.64 mW and its power split by   |
|        | assumed of each 256x128, while each  |            | 22.77 + 40.0) = 156.64 mW, revision  | group against revision B's         |
|        | half's view has the 256x128's clock  |            | B with a second set of its SRAMs.    | (``runs/m64.rst``)                 |
|        | energy and leakage.                  |            | Integration notes, section 12.3.     |                                    |
+--------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| MD2    | The SRAM pin checks bind to the      | high       | ``tests/m64_bench.patch`` binds the  | ``make check-pins-m64`` on the     |
|        | 256x128 alone with one slot a bank,  |            | monitors to both macro kinds with a  | derivative and revision B; the     |
|        | so the derivative fails at start and |            | slot a half, checks that both halves | four enable-stuck-at-1 mutants     |
|        | the halves' enable mutants survive.  |            | see the same enables and address,    | killed by the pin checks alone     |
|        |                                      |            | counts a bank's writes once and      | (``check-mutants-m64``); three     |
|        |                                      |            | expects one or two monitors a bank.  | faulty inputs fail                 |
+--------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| MD3    | Two halves are exactly 84.0 um       | low        | The low half moves down by the gap   | The derivative's floorplan         |
|        | tall, so any gap between them makes  |            | into the south strip's row halo.     | picture, the halves' origins       |
|        | the stack taller than the slot.      |            | The obstructions are wide metal, so  | (FLW-0975), the strip's rows and   |
|        |                                      |            | the gap is two M4 tracks (0.096 um); | the floorplan utilization check;   |
|        |                                      |            | one track left 8 spacing faults.     | sign-off drc                       |
+--------+--------------------------------------+------------+--------------------------------------+------------------------------------+

2. Status
=========

Every testbench run named above passed at the RTL freeze in both
simulators, and again in the sign-off runs of both levels. The RTL has not
changed since. The testbench later gained the runs and pin checks recorded
in ``runs/bench_mutants.rst``, after which every run passed again in both
simulators, and on both levels' synthesized and final netlists. On the final layouts (runs 005_wide_die
and top_005_outline) both levels end SIGNOFF PASS, and the project's own
checks pass: flat timing in every mode and corner, the scan shift through
every chain, the four-state reset runs, the clock mux switch, the clock
trees, utilization and congestion. No case above is open.

The closure of the block added the cases below, each with the run or test
that covers it.

====================================  ==========================================================
Case                                  Covered by
====================================  ==========================================================
Outline at the starting utilization   sign-off goals of runs 005_wide_die and top_005_outline,
                                      the utilization check (failing on the top_004 floorplan)
Mutants that the testbench missed     reset_lanes, marker_sweep and formats, ``make check-pins``
                                      and its eight faulty inputs (``runs/bench_mutants.rst``)
Flat check on a stale sign-off run    ``make checks`` renews the run; the faulty inputs
                                      flat_no_signoff, flat_old_signoff, flat_signoff_no_sdc
Equivalence in the settled mode       README section 1, beside the figures
Interim overflow of lane run 005      run record 005_wide_die, section 3
Stand-alone hand-off constraints      ``make check-handoff`` and the faulty inputs
                                      handoff_offset, handoff_source, handoff_no_reference
====================================  ==========================================================

3. Notes
========

The row handshake (row register, frame controller, row_pop and reload) was
estimated at about 870 ps of the 1,000 ps cycle at the slow corner. It is not
a fault, and it was not pipelined. On the placed top of run
top_001_global_route, from ``u_lane0/row_valid`` through the frame controller
to ``u_lane3/row_pop``, it had 248.7 ps of slack against the lane view's
setup of 208 ps, on the lanes' views and therefore as an estimate.
