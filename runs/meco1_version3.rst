.. ----------------------------------------------------------------------------
.. meco1_version3.rst : version 3 as a metal-only change on the spare top
.. ----------------------------------------------------------------------------

Run meco1_version3: Version 3 on the Spare Top's Metal
======================================================

1. Change
---------

Version 3 adds CTRL.freeze_counters and reads ID 0x494C5603 (Jepara-ILV
Interface, section 6.5). It was made on the routed spare top of release 1.3
(``build/ilv_top_spare``) as the configuration ``ilv_top_meco1``, by
``make synth final gds views meco-spares meco-picture
DESIGN_CONFIG=flow/ilv_top_meco1/config.mk``, in 37 s from the edit to the
GDS. The edit wires 23 spares, all from the pool, and names the 58 nets whose
pins change. Those nets alone are routed on M2 to M5 in a session where the
other 16,537 nets stand as special wiring, and their routes are spliced into
the edited base (Jepara-ILV Specification, section 15).

The spares used are listed below, with the distance from each to the centre
of the registers or gates that it serves and the net that it drives.

================  =====  =============  ===============================
Instance          Kind   Distance (um)  Output net
================  =====  =============  ===============================
spare_p3_flop_0   flop   12.7           meco1_freeze_n
spare_p3_and2_4   and2   11.2           meco1_ctrl_write_pair
spare_p3_nand2_2  nand2  13.7           meco1_ctrl_write_n
spare_p3_inv_1    inv    15.4           meco1_ctrl_write
spare_p2_aoi22_0  aoi22  12.2           meco1_freeze_next
spare_p3_and2_3   and2   11.5           meco1_freeze_d
spare_p0_buf_2    buf    3.4            meco1_counter_freeze_n
spare_p2_ao22_3   ao22   10.5           meco1_align_update
spare_p0_ao22_0   ao22   10.3           meco1_incomplete_update
spare_p2_and2_9   and2   10.1           meco1_frame_event
spare_p3_and2_12  and2   10.3           meco1_frame_and
spare_p2_nand2_1  nand2  10.0           meco1_frame_event_n
spare_p0_and2_3   and2   10.0           meco1_align_direct
spare_p1_nor2_2   nor2   21.9           meco1_read_accept
spare_p3_nor2_2   nor2   12.4           meco1_ctrl_address_high
spare_p3_inv_0    inv    15.1           meco1_read_address_1
spare_p3_nor2_1   nor2   12.7           meco1_ctrl_address_middle
spare_p2_nor2_2   nor2   12.9           meco1_ctrl_address_low
spare_p2_and2_4   and2   11.2           meco1_ctrl_address_upper
spare_p3_and2_2   and2   11.4           meco1_ctrl_address_lower
spare_p3_buf_2    buf    10.6           meco1_id_select
spare_p4_ao22_1   ao22   14.1           meco1_u_regfile_s_axi_rdata_2_d
spare_p4_ao22_0   ao22   14.0           meco1_u_regfile_s_axi_rdata_0_d
================  =====  =============  ===============================

The 23 new nets take 397 um of wire, the longest the read accept (59.0 um),
the ID select (58.7 um) and the two terms of the CTRL select (57.1 and
54.7 um) to the s_axi_rdata corner. The 35 base nets that were routed again
(tie nets, the clk_cfg leaf net of shuffle_identity, the scan enable and
data nets of the new flop's place in the chain, and the nets that gained or
lost a pin) went from 364 to 655 um. The router left no violation after
the fourth of its iterations (17, 1, 1, 0).

2. Cause and fixes
------------------

The first edit put the read decode gates beside the s_axi_rdata registers,
in pool cluster p4. Three weak inverters of the read decode (INVxp33) then
drove about 30 um each, and sign-off's slew check failed on 12 pins (worst
389 ps against 320). The decode gates were moved beside the decode, and the
address-0 select takes a spare buffer there.

The frame counter's gate was first an AO22 after the OR of the
reset-or-clear term with the frame event, which put a weak gate on the
clear's path to the 32 frame counter registers. Setup at SS fell to
+95.9 ps against the goal of +100. The event is now gated by an AND2 ahead
of that OR, and the clear's path is as before.

In shift the new flop's clk_cfg branch leads the counters' clk_core branch,
and four new paths into the counters kept only 2.0 to 5.6 ps of hold at FF.
A spare buffer now carries the freeze's inverse to the counter gates, and
the worst of those paths keeps 11.6 ps.

3. Slack and figures
--------------------

Slack of the spare top (run spare_base) and of the change (this run's
sign-off) is listed below by mode and corner, in ps.

======  ======  =============  =============  ============  ============
Mode    Corner  Setup, base    Setup, change  Hold, base    Hold, change
======  ======  =============  =============  ============  ============
F1      SS      +175.7         +130.2         +35.4         +35.4
F1      TT      +208.6         +208.6         +16.0         +16.0
F1      FF      +186.3         +186.3         +3.1          +3.1
F2      SS      +175.7         +130.2         +35.4         +35.4
F2      TT      +223.5         +223.5         +16.0         +16.0
F2      FF      +200.3         +200.3         +3.1          +3.1
shift   SS      +542.5         +542.5         +35.4         +35.4
shift   TT      +679.7         +679.7         +16.0         +16.0
shift   FF      +757.0         +757.0         +3.1          +3.1
======  ======  =============  =============  ============  ============

The worst setup path at SS now runs from the clear decode through the
incomplete-set OR gate and its spare AO22, which drives the 17 loads of the
update term with 114 ps, to INCOMPLETE_FRAMES. Timing takes the clear
through the OR gate into the AO22's data pair, although the AO22's other
pair already passes it. Hold on the new paths, measured from the sign-off
database with its extracted parasitics at FF, is listed below.

==========================================  =============  =============
Path                                        Shift, FF      F1, FF
==========================================  =============  =============
new flop to align_errors[6] (direct bit)    +11.6 ps       +85.6 ps
new flop to frame_count[12]                 +12.1 ps       not the worst
write_data[2] to the new flop's SI, and     +39.8 ps       +39.8 ps
new flop to shuffle_identity's SI
write data to the new flop's D              not the worst  +62.7 ps
==========================================  =============  =============

The sign-off figures against the goals are listed below.

==========================  ===========  ==========
Figure                      Goal         Change
==========================  ===========  ==========
Setup, F1 and F2, SS        >= +100 ps   +130.2 ps
Cell area                   <= 2,096.9   2,096.9 um²
Power                       <= 90.75 mW  90.706 mW
Cells added, moved, sized   0            0, 0, 0
Nets routed again           (none set)   58
==========================  ===========  ==========

4. Masks
--------

The sign-off frozen check compared the change with the base's final DEF
(excerpt below). Base layers, the clock tree but for the new sink, ports,
pins, pin order and outline are unchanged, and so are V5 and every layer
above it. The new and removed wiring lies on M1 to M5 and V1 to V4, nine
masks.

.. code-block:: text

   PASS  frozen       17 of 17 items passed, 78 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  equiv        6 of 6 items passed, 152 s
   PASS  rtl          6 of 6 items passed, 178 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS ilv_top_meco1: 30 passed; not applicable: antenna, rebuilt, faults, record

5. Own checks and mappings
--------------------------

The own checks on the changed layout gave the results below.

==========================  ==============================================================
Check                       Result
==========================  ==============================================================
Scan shift                  20 chains; chain 16 665 flops (base 664), now inverted, with
                            spare_p3_flop_0 on it; the other 19 as in the base
Four-state after reset      passes on the version 3 RTL, synth.v and the final netlist,
                            with FRAME_COUNT, ALIGN_ERRORS, INCOMPLETE_FRAMES and CTRL read
Flat timing                 18 results, worst +3.3 ps (hold, shift, FF), no miss
Hold census                 211 hold buffers, as in the base; 4,971 buffer cells, as in the
                            base
Congestion of the change    58 nets on M2 to M5 among the held wiring, overflow 0
Spare use                   23 used (inv 2, buf 2, nand2 2, nor2 4, and2 7, aoi22 1, ao22 4,
                            flop 1), 498 free, every free spare tied and open
Version 2 repeat            97 pieces of 82 cells mapped within 24.3 um without version 3's
                            spares; the pool keeps 9 AND-capable and 51 other gates, against
                            18 and 63 on the base, so version 3 spent 9 and 12
Change (b)                  FAIL: the compare-input inverter finds no free spare within
                            30 um (nearest 46.4 um); the other four gates map at 21.6 to
                            24.6 um
Band distances              4,608 band cells; largest distance 55.2 um, 40.6 to 43.2% of
                            them beyond 30 um for each kind
==========================  ==============================================================

The four-state check judges the counters from the first core_rst_n-alone
reset on. Just after the power-up reset the gate-level counters read X on
every netlist with the counter clear, because core_rst_n is released while
the register file's clear term is still unknown, and the counters' reset,
clear and enable logic passes the X although the count is 0 either way.

.. image:: meco1_version3.png
   :alt: Used spares and the change's wires on the top

The die, with the used spares (group 0), the new nets (group 1) and the
base nets routed again (group 2). The regions below are the register file
and event counters at the east end of the routing band, and the pool
clusters p0 to p4.

.. image:: meco1_version3_zoom.png
   :alt: The east end of the routing band with the change

6. Not done
-----------

The edit names the base nets that it reads in ``flow/ilv_top_meco1/nets.tsv``.
Their functions were found by simulating the base netlist and are proved
only by the equivalence check of the result, not by a check of the table
itself. Change (b) is not provided for by this base.
