.. ---------------------------------------------------------------------------
.. specification.rst : block specification of the LLR deinterleaver
.. ---------------------------------------------------------------------------

========================
Jepara-ILV Specification
========================

1. Design overview
==================

Jepara-ILV is the receive-side cross-carrier LLR deinterleaver of a
four-carrier superchannel transponder DSP. Codewords are spread over all four
carriers and both polarizations to share the SNR loss of an edge carrier
among all codewords. The DSP contains two instances, one per superchannel.

Four lane partitions (``ilv_lane``, instances ``u_lane0`` to ``u_lane3``)
each take one carrier's demapper beats on that carrier's lane clock. A lane
normalizes the LLRs to 4 bits, packs them into 128-bit rows, finds the
frame's alignment marker and passes the rows to the core clock through an
asynchronous FIFO. The top (``ilv_top``) writes the rows of all four lanes
into two ping-pong frame sets held in eight 256 x 128 single-port SRAMs, and
reads each completed frame out to the FEC decoder as 256 consecutive 512-bit
beats. Each beat holds one row of each carrier.

A lane frame is one marker beat of 32 LLRs followed by 8,192 LLRs, which
make 256 rows of 32 LLRs. The marker beat is not written. A frame set holds
one frame of each lane, 32,768 LLRs in all.

The design has two levels, which are listed below. The synthesized cell
counts are those of the recorded sign-off runs 005_wide_die (lane) and
top_005_outline (top).

=========  =========  ==========  ===========  ===================  ==============
Level      Instances  Planned     Synthesized  Macros               Routing layers
                      cells       cells
=========  =========  ==========  ===========  ===================  ==============
ilv_lane   4          20,000      11,775       none                 M1 to M6
ilv_top    1          17,000      8,955        8 x fakeram_256x128  M1 to M7
=========  =========  ==========  ===========  ===================  ==============

Neither level reaches its planned count, and no logic was added to make up
the difference. The lane FIFO depth is the parameter ``FIFO_DEPTH`` of
``ilv_lane``, fixed at 12 (section 4). It moves the cell count more than any
other choice and leaves the throughput unchanged, but 12 is already the
largest accepted depth.

The ports, data formats, port timing and register map are given in the
Jepara-ILV Interface document, which this specification does not repeat.

2. Clocks, modes and resets
===========================

2.1 Clocks
----------

The design has five clocks, listed below by their SDC names, which are also
the names of their top ports.

==========  ==================  ========  ===================  =========  ===========================
Clock       Source              Period    Uncertainty          Modes      Registers
                                          (setup / hold)
==========  ==================  ========  ===================  =========  ===========================
clk_core    main PLL            1.000 ns  30 / 10 ps           F1, F2     top datapath, FIFO read
                                                                          sides, row registers
clk_cfg     clk_core / 2        2.000 ns  30 / 10 ps           F1, F2     register file, AXI4-Lite
clk_hb      front-end PLL       1.111 ns  30 / 10 ps           F1         lane front ends, FIFO
                                                                          write sides
clk_lb      front-end PLL       1.333 ns  40 / 10 ps           F2         lane front ends, FIFO
                                                                          write sides
scan_clk    tester              10.0 ns   30 / 10 ps           shift      all registers
==========  ==================  ========  ===================  =========  ===========================

clk_hb and clk_lb are asynchronous to clk_core and to each other. clk_cfg is
synchronous with clk_core, and paths between the two are timed as ordinary
synchronous paths.

2.2 Modes
---------

The three modes F1, F2 and shift are timed on one layout. In F1 all lanes
run on clk_hb and in F2 on clk_lb. Each lane has a separate clock mux, and
the lanes can therefore run at mixed rates in operation. Because lanes meet
the core only through their FIFOs, mixed rates need no separate mode.

In shift, ``test_mode`` and ``scan_en`` are 1. A test clock mux
(``ilv_clock_test_mux``) ahead of each clock root selects scan_clk. There are
four of them in the top, ahead of clk_core (``u_core_test_mux``), the divider
output (``u_cfg_test_mux``), clk_hb (``u_hb_test_mux``) and clk_lb
(``u_lb_test_mux``). All registers, including the clock mux and
synchronizer flops, are then clocked by scan_clk undivided. The lane has no
scan_clk pin and receives scan_clk through its clk_core, clk_hb and clk_lb
pins.

2.3 Clock divider
-----------------

clk_cfg is made by one divider flop (``ilv_clock_div``) in the clk_core
domain, clocked from the clk_core tree near its root (section 8). It drives
the register file and is forwarded at ``cfg_clk_o`` to the AXI master. The
constraints define clk_cfg as a clock generated by division by 2 at the
output of its test mux (``u_cfg_test_mux``), because a clock defined on the
flop output stopped clock tree synthesis. cfg_clk_o is a clock
generated at its port.

The divider is held in reset only while both core_rst_n and cfg_rst_n are
asserted, through a clk_core reset synchronizer whose input is core_rst_n OR
cfg_rst_n. Neither reset alone stops clk_cfg, so the register file sees
clk_cfg edges throughout its reset.

2.4 Lane clock mux
------------------

Each lane selects its clock with a glitch-free mux (``ilv_clock_mux``). Its
select is ``cfg_clk_sel``, which comes from LANEn_CTRL.clk_sel in the
register file (0 selects clk_hb, 1 selects clk_lb). The top forces the
select to 0 while the configuration domain is in reset, that is while the
output of the cfg_rst_n synchronizer is low. The register file is reset only
on clk_cfg edges, and clk_cfg is stopped while core_rst_n is also asserted
(section 2.3), so the muxes would otherwise sample the register's power-up
value. Each branch has the following parts:

* a reset synchronizer on the branch clock, whose input is the raw
  lane_rst_n;
* two select flops on the branch's clock, reset asynchronously by that
  synchronizer, whose input is "this branch selected and the other branch's
  enable low";
* a clock gate (``ilv_clock_gate``) enabled by the second select flop.

The mux output is the OR of the two gated clocks. After reset both branches
are off, and the selected branch starts once its synchronizer and select flops
have released. A switch in either direction completes within 3 cycles of the
old clock plus 3 cycles of the new one, with no output pulse shorter than half
the faster period. The branch flops are reset on the branch clocks because the
lane's front-end reset synchronizer runs on the mux output, which the reset
has stopped. In shift, ``scan_en`` on the gates' test enable opens both
branches, which then carry the same scan_clk.

2.5 Resets
----------

Each domain has an active-low reset input. It is asserted
asynchronously and released through a two-flop reset synchronizer
(``ilv_reset_sync``) in that domain. Functional registers use the
synchronized reset synchronously, so that each maps to a plain
flop with a scan twin. The synchronizers and the clock mux select flops are
asynchronous-reset flops and are left out of the scan chains. A synchronizer
output is held released while ``test_mode`` is 1, so that shift and capture
do not reset the design.

The logic that each reset clears is listed below.

===============  ============  ====================================================
Reset            Domain        Logic cleared
===============  ============  ====================================================
core_rst_n       clk_core      frame controller, set states, read sequencer,
                               bank interfaces, read and output registers, frame
                               and error counters, both sides of all lane FIFOs
                               and the row registers, and the divider together
                               with cfg_rst_n
cfg_rst_n        clk_cfg       register file, AXI4-Lite slave and interrupt, and
                               the divider together with core_rst_n. It also
                               holds the clock selects of all lanes at clk_hb.
lane_rst_n[n]    lane n clock  lane n front end (L0 to L5, lock machine, status
                               flags), both sides of lane n FIFO and its row
                               register, lane n clock mux. It also holds the
                               sts_* outputs of lane n at 0.
===============  ============  ====================================================

2.6 Reset of one domain alone
-----------------------------

**core_rst_n alone.** The frame controller returns to alignment, both sets
become free, and a frame being read is cut off (fec_valid falls without
fec_last). The counters clear. All lane FIFOs are emptied and row_valid stays
low. The lane front ends keep running and keep their lock, but rows that they
produce while their FIFO write side is in reset are discarded without an
overflow flag. After release the first rows of each lane are the rest of a
frame, which alignment discards until the next row_first. clk_cfg and the
register file keep running.

**cfg_rst_n alone.** The register file returns to its reset values within one
clk_cfg cycle. RVALID, BVALID and cfg_irq fall, and the ready outputs stay low
until the synchronizer releases. Every lane's clock select goes to clk_hb at
the assertion, so a lane on clk_lb switches to clk_hb before its disable has
taken effect. The reset values then disable all lanes, and each lane returns
to hunting and clears its sticky flags. With clk_hb stopped, a lane on clk_lb
loses its clock at the assertion instead, and keeps its state and status bits
until software selects clk_lb again. The lock flags of the disabled lanes
fall, so a set being filled is cut as incomplete at the first empty head of
a disabled lane, unless the rows already written complete it, and the lanes
held behind it are flushed (section 5.3). Rows left in the FIFOs after that
are discarded by alignment. The core logic and its counters are not reset. A write of CTRL.clear_counters accepted in the clk_cfg cycle before
the assertion still clears the counters, and its write response is lost.

**lane_rst_n[n] alone.** The clock mux of lane n turns both branches off, so
the lane clock stops. The front end, the lock machine, the status flags and
both sides of the FIFO are held in reset. The sts_* outputs of lane n go to
0 at the assertion, because the stopped lane clock cannot clear the flags
and they would keep their power-up value. row_valid of lane n falls within
three clk_core cycles (section 2.7) and stays low. If a set is open, it is
cut as incomplete 6 clk_core cycles after the fall of lane n's lock flag
reaches the frame controller, since lane n's head is empty by then, and the
other lanes are flushed if they were held (section 5.3).
A lane reset during its first frame after the marker, while its lock flag is
still low, leaves the set open until a row_first reaches the top. After
release the mux restarts the selected branch, the lane hunts for the marker,
and its first row carries row_first.

**core_rst_n and cfg_rst_n together.** The divider is held in reset and
clk_cfg stops, so the register file keeps its contents, or its power-up value
after power-on, until clk_cfg runs again. The lanes' clock selects are held
at clk_hb throughout. clk_cfg restarts when either reset is released.

No port accepts a transfer while the logic behind it is in reset, as listed
below.

+------------------------------+------------------------------------------------------+
| Port                         | Held off while                                       |
+==============================+======================================================+
| s_axi_awready, s_axi_wready, | the register file is in reset (cfg_rst_n)            |
| s_axi_arready                |                                                      |
+------------------------------+------------------------------------------------------+
| row_valid of lane n          | the read side of lane n FIFO is in reset (core_rst_n |
|                              | or lane_rst_n[n])                                    |
+------------------------------+------------------------------------------------------+
| dm beats of lane n           | the lane n front end is in reset (lane_rst_n[n]),    |
|                              | and beats are ignored                                |
+------------------------------+------------------------------------------------------+
| fec_valid                    | the core logic is in reset (core_rst_n)              |
+------------------------------+------------------------------------------------------+

2.7 FIFO reset order
--------------------

Each lane FIFO is reset as a whole when either core_rst_n or its lane_rst_n
is asserted, so that its two pointers cannot disagree. The resets of the two
sides are made as listed below.

==========  =========  ==========================================================
Side        Clock      Reset
==========  =========  ==========================================================
write       lane       reset synchronizer whose input is core_rst_n AND
                       lane_rst_n
read        clk_core   AND of a reset synchronizer of core_rst_n and the write
                       side's reset passed through a plain two-flop synchronizer
                       (``ilv_sync``) on clk_core
==========  =========  ==========================================================

The read side (read pointer and row register) is asserted at once by
core_rst_n and two clk_core edges after the write side by lane_rst_n alone. It
is released two clk_core edges after the write side in both cases. The plain
synchronizer is used because a lane reset arrives at any time while the top
keeps popping the other lanes. Its assertion then lands on a clk_core edge,
and R0 cannot turn metastable.

The order matters because lane_rst_n stops the lane clock. The write pointer
has a synchronous reset and is cleared only on lane clock edges after the
clock restarts. A read side released earlier would compare its cleared
read pointer with a stale write pointer and deliver stale rows. The write
pointer's synchronizer on clk_core has no reset, and it carries the cleared
pointer before the read side is released. The front end uses a separate
synchronizer on the lane clock whose input is lane_rst_n alone.

3. Lane partition
=================

3.1 Pipeline
------------

The lane pipeline runs on the muxed lane clock up to the FIFO write port and
on clk_core after it. Its stages are listed below.

=========  ==================================================================
Stage      Function
=========  ==================================================================
L0         dm_valid, dm_count and dm_data captured on the falling edge
           (section 7), then registered with the lane enable on the next
           rising edge
L1         unpack of each LLR at the format's width, sign-extended to 6 bits
L2         marker compare on the raw signs of a full beat
L3         lock machine decision, and scale
L4         round and saturate to 4 bits
L5         pack into a 63-LLR accumulator, which emits a row when it holds
           32 LLRs or more
FIFO       12 entries of 128 data bits and the row_first flag
R0         row register on clk_core (row_valid, row_first, row_data)
=========  ==================================================================

A beat carries at most 32 LLRs, so L5 emits at most one row per lane cycle.

3.2 Normalization
-----------------

Each LLR is sign-extended to 6 bits (``llr6``) and multiplied by the unsigned
lane scale, which has 3 integer and 5 fraction bits (0x20 is 1.0). The
product ``p`` is a 14-bit signed value with 5 fraction bits. It is rounded
half up as ``q = (p + 16) >>> 5`` and saturated to the symmetric range
``-L`` to ``+L``, where ``L`` is the lane's saturation level (0 gives 0).
The result is a 4-bit two's complement LLR.

The marker is matched on the raw signs at L2, before scaling, because
scaling can round a small negative LLR to 0. At a scale of 0.25 (0x08) an LLR
of -1 gives ``p = -8`` and ``q = 0``, whose sign bit reads as positive.

3.3 Marker and lock machine
---------------------------

A beat matches the marker when it is full (32 LLRs) and no more than
``tolerance`` of its 32 LLR sign bits differ from the lane's marker pattern.
Bit i of the pattern is compared with the sign of LLR i. The lock machine has
the states HUNT, VERIFY and LOCKED. In VERIFY and LOCKED it counts the LLRs
packed since the last marker, and the first valid beat after the count has
reached 8,192 is at the expected marker position. Its transitions are listed
below.

=======  ================================  =======  ===========================
State    Beat                              Next     Action
=======  ================================  =======  ===========================
HUNT     full beat that matches            VERIFY   taken as the marker
HUNT     any other beat                    HUNT     dropped
VERIFY   not at the expected position      VERIFY   packed
VERIFY   expected position, matches        LOCKED   taken as the marker
VERIFY   expected position, no match       HUNT     dropped, marker miss set
LOCKED   not at the expected position      LOCKED   packed
LOCKED   expected position, matches        LOCKED   taken as the marker,
                                                    miss count cleared
LOCKED   expected position, no match,      LOCKED   taken as the marker,
         fewer than 3 consecutive misses            marker miss set, miss
         before                                     count incremented
LOCKED   expected position, no match,      HUNT     dropped, marker miss set
         after 3 consecutive misses
=======  ================================  =======  ===========================

A beat that matches the marker anywhere other than the expected position is
data. A beat taken as the marker is not packed. It restarts the packer, which
discards any partial row, restarts the LLR count at 0 and marks the next row
it emits with row_first. The first LLR of a frame therefore lands in bits 3:0
of the frame's first row. A beat at the expected position that is not full
cannot match and counts as a miss.

Taking a missed marker at the expected position keeps the lane aligned
through short marker corruption. After four consecutive misses the lane is
taken to have lost the frame and hunts again.

While the lane's synchronized enable is 0 the lock machine is held in HUNT
with its count cleared, and the packer is cleared. ``sts_locked`` is 1 in
LOCKED.

3.4 Configuration and status
----------------------------

The configuration inputs (cfg_format, cfg_scale, cfg_sat, cfg_marker and
cfg_tolerance) come from the register file on clk_cfg. ``cfg_enable`` is
synchronized into the lane clock by a two-flop synchronizer (``ilv_sync``).
While the synchronized enable is 0, the lane loads the configuration inputs
into lane-clock copy registers at each edge. While it is 1, the lane
holds them and runs with the copies. Software changes the configuration only
while the lane is disabled. A change while enabled takes effect at the next
enable.

The copies load until the registered, synchronized enable rises, at least
two lane periods (2.222 ns) after the enable register changes. Each level
bounds its part of the crossing at 1.0 ns (section 7), 2.0 ns in all, so
fields written in the same access that sets enable reach the copies before
their last load.

``cfg_clk_sel`` goes to the clock mux and is not held by the enable. It must
change only while the lane is disabled. The top holds it at 0 while the
configuration domain is in reset (section 2.4).

The status flags are registered on the lane clock. ``sts_overflow`` and
``sts_marker_miss`` are sticky and are cleared while the synchronized enable
is 0. Each sts_* output is the flag ANDed with the front end's synchronized
reset, so all three read 0 while the front end is in reset. The top
synchronizes all three into clk_cfg.

3.5 FIFO and row register
-------------------------

The FIFO holds 12 entries of 129 bits. Each entry is written through a
separate clock gate. The pointers count modulo 24 in a Gray sequence that
changes one bit per step, including across the wrap. Each pointer is
synchronized into the other domain by a two-flop synchronizer. A write into a
full FIFO is dropped and sets ``sts_overflow``.

The row register R0 on clk_core holds the row at the head of the lane. It
loads the FIFO head when it is empty or when row_pop is asserted, and the
next head is prefetched so that row_pop drives only load enables.

4. FIFO depth
=============

The FIFO must hold the rows that the writer sees as occupied while the
reader keeps up, plus the rows that the leading lane accumulates while the
top waits for the others. The depth is derived below for the peak write rate
of one row per lane cycle.

An entry is occupied, as the writer sees it, from its write until the read
pointer that frees it has been synchronized back. That time is the sum of the
steps listed below.

=================================================  ===========  ========  ========
Step                                               Cycles       F1        F2
=================================================  ===========  ========  ========
write pointer synchronized into clk_core           2 core       2.000 ns  2.000 ns
head loaded into R0 and popped                     1 core       1.000 ns  1.000 ns
read pointer synchronized into the lane clock      2 lane       2.222 ns  2.667 ns
next write                                         1 lane       1.111 ns  1.333 ns
pointer round trip                                              6.333 ns  7.000 ns
peak write rate                                    1 row/lane   0.900     0.750
                                                   cycle        rows/ns   rows/ns
rows in flight (rounded up)                                     6         6
=================================================  ===========  ========  ========

The depth then follows in four steps:

1. The pointer round trip holds 6 rows in both modes (5.7 in F1 and 5.25 in
   F2, rounded up).
2. The top pops all four lanes together, and only when all four present a
   valid head. The leading lane therefore holds the residual carrier skew,
   up to 4 rows, for the whole frame. This gives 6 + 4 = 10 rows.
3. Lockstep popping writes row r of the four lanes into four different banks
   in one cycle (section 5.2), and bank conflicts cannot stall a lane or add
   backlog.
4. One more entry allows the write side's full flag to be registered if
   timing needs it, which gives 11.

The depth is 12, which leaves one entry in hand above the 11 needed and is
the largest of the accepted depths (6 to 12). The 12 entries of 129 bits take
1,548 flops, about 560 um² at the 0.36 um² of a scan flop (estimate). The
``skew_f1`` and ``skew_f2`` runs of the testbench must show that no overflow
occurs at any lane skew from 0 to 4 rows in both modes, and both passed at
the RTL freeze. ``skew_f2`` then moves the lanes 10 rows apart, beyond the
alignment window, where the waiting lane's FIFO overflows (section 5.3).

5. Top
======

5.1 Units
---------

The top contains the units listed below, one module each.

=====================  ==============================================================
Unit                   Function
=====================  ==============================================================
ilv_frame_ctrl         aligns the lanes on row_first, pops them in lockstep, counts
                       rows, keeps the set states, and cuts a set that a stopped
                       lane leaves open
ilv_bank_arbiter       steers the four lane rows to the eight bank write ports by
                       (L + r) mod 4, and asserts at most one write per bank
ilv_bank_if            one per bank, registered address, write data, write enable
                       and chip enable, selecting the write or read request
ilv_sram_256x128       wrapper of the fakeram_256x128 macro
ilv_read_seq           beat counter, read addresses, and the rotation and set
                       selects with valid, first and last, registered at the SRAM
                       clock edge
ilv_read_rotate        4:1 rotation and set select into the 512-bit read register
ilv_column_shuffle     column permutation into the output register
ilv_output_reg         fec_valid, fec_first, fec_last and fec_data
ilv_event_counters     frame and error counters and interrupt events, on clk_core
ilv_regfile            AXI4-Lite slave and registers, on clk_cfg
ilv_clock_div          clk_cfg divider
=====================  ==============================================================

5.2 Bank mapping
----------------

Banks 0 to 3 form set 0 and banks 4 to 7 form set 1. Row r of lane L goes to
bank ``4s + ((L + r) mod 4)`` of set s, at address ``4 (r div 4) + L``, so
each bank holds 64 rows of each lane. The first four rows of a frame map to
the banks of its set as shown below, and the pattern repeats every four rows.

=====  ======  ======  ======  ======
Row    Lane 0  Lane 1  Lane 2  Lane 3
=====  ======  ======  ======  ======
0      bank 0  bank 1  bank 2  bank 3
1      bank 1  bank 2  bank 3  bank 0
2      bank 2  bank 3  bank 0  bank 1
3      bank 3  bank 0  bank 1  bank 2
=====  ======  ======  ======  ======

Because all four lanes are popped together, one row number is written in a
cycle, and its four rows go to four different banks. A set is written only
while it is filling and read only while it is being read, and reads and writes
do not meet on a bank.

5.3 Frame alignment
-------------------

Frames are paired across lanes by row_first, never by row count. The frame
controller has two states, ALIGN and WRITE, and each set is FREE, FILLING or
READING.

In ALIGN, a lane whose head is valid and is not row_first is popped and
discarded, which drops the tail of a frame that cannot be paired. A lane
whose head is row_first waits. When all four lanes wait and the target set is
FREE, the four rows are popped and written as row 0, the set becomes FILLING,
and the controller enters WRITE.

The alignment window runs while some but not all lanes wait at row_first. It
is 11 clk_core cycles, which is 8 rows at the F2 row period of 1.333 ns (10.7
ns) rounded up. If it expires, the row_first of each waiting lane is popped
and discarded, ALIGN_ERRORS is incremented and alignment continues. Those
lanes then drop rows until their next row_first. While all four lanes wait for
a set that is still READING, the window does not run, because the hold is not
an alignment error. During that hold the FIFOs absorb the wait, or overflow
with the sticky flag set.

An alignment error at the peak write rate also overflows the FIFO of each
waiting lane. No entry of that lane is freed during the window, and the
11 ns of the window bring 9.9 rows in F1 and 8.25 rows in F2. Together with
the 6 rows of the pointer round trip (section 4) this exceeds the 12 entries.
The rows dropped belong to the frame that the error discards, but the lane's
sticky overflow flag is set.

In WRITE, each cycle in which all four heads are valid and none is
row_first writes the next row, from row 1 to row 255. When row 255 has been
popped the set becomes READING, its read starts, the write set toggles and
the controller returns to ALIGN.

A set in WRITE is cut as incomplete in two cases, listed below. A cut set is
freed, INCOMPLETE_FRAMES is incremented and the controller returns to ALIGN
without a pop.

==========================  ==================================================
Cause                       Cut
==========================  ==================================================
row_first at a valid head   in the same cycle, whatever the other heads hold.
                            The row_first starts the next pairing.
lock flag of a lane falls   while the lane's marker miss flag is clear, as
                            after a reset or a disable: in the first cycle of
                            WRITE in which the lane's head is empty, from 6
                            clk_core cycles after the fall reaches the frame
                            controller until the lane's mark ends (below). A
                            lane that left LOCKED through missed markers cuts
                            no set for its fall.
==========================  ==================================================

The lock flags are taken from the clk_cfg synchronizers of the status
registers, so a fall reaches the frame controller two to three clk_cfg
cycles after the lane's flag falls. A lane stops making rows when it is
reset, disabled (by LANEn_CTRL or by cfg_rst_n) or loses its lock, and each
of these drops its lock flag. A lane writes no row after the fall until a
new row_first, and 6 cycles after the fall has reached the frame controller
every row that it wrote before the fall has reached its head. The flags hold
unknown values until clk_cfg has run two cycles after a joint reset, so a
fall in the first 7 clk_core cycles after core_rst_n is ignored.

From 6 cycles after the fall on, the lane is marked lost until the rows that
it wrote before the fall have left its head. The frame controller takes them
to have left when the lane's head is seen empty, in any state, or, while the
lane's LANEn_CTRL.enable is 1, when a set is completed or a row_first reaches
the lane's head in WRITE. While that head holds rows the set waits, because
the other lanes' rows of the same frame follow within the 4 rows of skew. A
frame that the lane wrote whole before the fall, and the other lanes within
the skew after it, is therefore delivered at any rate.

A lane that is disabled and enabled again may take a marker before its head
has been seen empty, and its new rows then follow its old ones without a
gap. Its old rows of the open set leave when the set is completed, or, if it
stopped before the set's last row, when its first new row_first cuts the
set. Either ends the mark, so a frame that every lane writes whole after the
enable is delivered, however soon the marker follows. While the lane is
still disabled no row can follow the ones that it holds, so its mark ends
only with an empty head.

The frame controller cannot see where a lane's old rows end in its FIFO. A
lane that leads the others and is disabled after it has written the first
rows of a new frame, while the set of the previous frame is still open 6
cycles after the fall, holds rows of both frames. If it is enabled again
before that set is completed, the completed set ends the mark while its rows
of the new frame are still in the FIFO. The new frame's set then waits for
the lane until its next row_first cuts it, the other lanes' FIFOs overflow
meanwhile, and the frame after can be lost as well. Within the 4 rows of
skew the lane can hold at most 3 rows of the new frame, and the previous set
is still open 6 cycles after the fall only when the other lanes' rows take
more than about 2.3 ns each. This case follows from the design and has not
been simulated.

A lane loses its lock through missed markers only at an expected marker
position, after the last row of a frame that it wrote whole (section 3.3),
and its sticky marker miss flag is set by then. It therefore completes its
set with the rows that it wrote before the fall, and a marker that it takes
again, however soon, starts a frame behind those rows, whose set may already
be open when the lane's head is first seen empty. A reset or a disable
clears the marker miss flag together with the lock flag, and the two flags
pass the same synchronizer, so 6 cycles after the fall the frame controller
tells the causes apart by the miss flag. A lane marked lost cuts only while
its miss flag is clear: its empty head in WRITE then shows that it cannot
complete the set. In VERIFY, during the first frame after the marker is
found, the flag is still low, and a lane stopped then cuts the set only with
a later row_first, unless it is still marked lost from an earlier fall.

While a set waits for a lane that has stopped, the other lanes keep writing.
Their FIFOs can fill and drop rows behind rows already held, a row_first
among them, which would later pair as a whole frame. So each lane whose
valid head has waited at least two cycles in WRITE when the set is cut is
flushed. Its rows, row_first included, are popped and discarded until a cycle
in which its head is empty, and it then aligns as above. Every row written
after that cycle found the FIFO below full, so no delivered frame holds rows
from both sides of a drop. A flushing lane does not wait at row_first, and the
alignment window counts it as not waiting. A lane flushed at peak rate
empties within about 120 clk_core cycles in F1 and 50 in F2, since the
reader gains 0.1 and 0.25 rows a cycle on the writer.

5.4 Read sequence and pipeline
------------------------------

Beat k (0 to 255) of a set reads bank b of the set (b = 0 to 3) at address
``4 (k div 4) + ((b - k) mod 4)``. The read has the fixed pipeline listed
below, counted in clk_core edges.

=====  ================================================================
Edge   Event
=====  ================================================================
0      row 255 of the four lanes is popped into the bank interfaces, the
       set becomes READING and the read sequencer starts
1      beat 0's read address is registered in the bank interfaces
2      the SRAMs read beat 0; the rotation and set selects and valid,
       first and last are registered
3      the read register loads beat 0
4      the output register loads the shuffled beat 0; fec_valid and
       fec_first rise
=====  ================================================================

The swap from the last write of a set to its first output beat takes 4
cycles, inside the budget of 6. The selects are registered at the SRAM clock
edge so that they travel with the data that they steer. A set returns to
FREE when its read has issued its last address, at edge 256.

Writing a set takes at least 256 cycles, so a set cannot complete before the
other set's read has issued its last address, and two reads cannot overlap.
Because a lane frame lasts longer than 256 core cycles at either lane rate
(section 5.6), fec_valid is high for 256 consecutive beats per frame with
idle cycles between frames.

The read path has one clk_core cycle from the SRAM clock edge through the
set select and the 4:1 rotation into the read register. The SRAM model gives
a clock-to-data delay of 218 ps at its single, typical corner, and sign-off
adds 10% for a typical-only view, which makes 240 ps. With the 30 ps setup
uncertainty and the SRAM clocked 60 ps early, 790 ps remain for the set
select, the rotation, the wire across the SRAM row and the register setup.
The SRAMs of run top_003_signoff were clocked 25 to 98 ps early (section 8),
which leaves 755 to 828 ps. These figures rest on the typical-only SRAM
model and are estimates.

5.5 Rotation and shuffle
------------------------

Word j of the 512-bit read register (bits 128j + 127 to 128j) takes the data
of bank ``4s + ((j + k) mod 4)`` in beat k, which holds row k of lane j. Word
j therefore always carries lane j. The column shuffle permutes the 4-bit
columns of the read register into the output register. CTRL.shuffle selects
the carrier-interleaved order or the identity, as the Jepara-ILV Interface
document defines. The setting is sampled when a frame's read starts and
applies to the whole frame.

5.6 Set turnaround
------------------

A set must be FREE before the frame that follows the next one asks for it.
At the peak rate a lane frame (marker beat and 256 rows) takes 257 lane
cycles. Counted from edge 0 of set s, row 0 of the frame after next is
complete in all four lanes 259 lane cycles later, less up to 4 rows if the
skew changes in between. Set s is FREE 256 core cycles after edge 0. The
margins are listed below.

==========================================  ==========  ==========
Quantity                                    F1          F2
==========================================  ==========  ==========
next request for the set (255 lane cycles)  283.3 ns    340.0 ns
set FREE (256 core cycles)                  256.0 ns    256.0 ns
margin                                      27.3 ns     84.0 ns
==========================================  ==========  ==========

6. Register file
================

The register file (``ilv_regfile``) is an AXI4-Lite slave on clk_cfg with a
12-bit byte address and 32-bit data. It holds the lane configuration, the
shuffle select and the interrupt enables, and it reads the status, set
states and counters. The register map and the outcome of concurrent accesses
are given in the Jepara-ILV Interface document.

Lane configuration goes to the lanes as plain register outputs. The lanes'
status flags are synchronized on clk_cfg in the top. The counters and the
interrupt events are made in the clk_core domain, which is synchronous with
clk_cfg. Each event pulse is held for two core cycles, so that one clk_cfg
edge samples it whatever the divider phase. The overflow event is the rise
of a lane's synchronized overflow flag while that lane's LANEn_CTRL.enable is
1. The disable clears a lane's flags, so flags left from power-up raise no
interrupt. ``cfg_irq`` is the registered OR of the enabled interrupt status
bits.

7. Port budgets
===============

Port budgets count from the mean clock arrival at the port registers, not
from the clock port. The top's budgets are the specification's limits, given
in the Jepara-ILV Interface document, section 4. The lane's budgets are
derived from them below, following the margin equation of Generalized I/O
timing analysis (section Generalized Timing Equation). The demapper's window
is the exception, since it counts from the lane clock's edge at the top's
pin, and the lane's dm budgets move it to the lane's registers.

**Demapper inputs.** The demapper launches each beat at a rising edge of
its lane clock, and the data changes between 50 ps and 40% of the lane period
after that edge at the top's clk_hb or clk_lb pin. The lane clock reaches the
lane's registers 300 to 550 ps after that pin, through the top's tree, the
clock mux and the lane's tree. The top passes dm* from its north pins to the
lane's north pins, which lie right below them, through an input buffer and a
short wire, budgeted at 50 ps. Counted from the lane clock's mean arrival at
the lane's registers, the data therefore changes within the input delays
derived below.

=====================  ===================  ==========  ==========
Input delay            Derivation           F1          F2
=====================  ===================  ==========  ==========
maximum                0.4 T + 50 - 300     194.4 ps    283.3 ps
minimum                50 + 0 - 550         -500.0 ps   -500.0 ps
=====================  ===================  ==========  ==========

T is the lane period (1,111.1 ps in F1 and 1,333.3 ps in F2). The maximum
takes the shortest insertion delay with the top's wire, and the minimum the
longest insertion delay without it.

A capture on the rising edge would have to hold against -500 ps, which needs
about 500 ps of delay on each of the 199 dm inputs of each lane. L0 captures
on the falling edge instead. The inverted clock acts as a delay of half a
period on the reference path (Generalized I/O timing analysis, section
Complete System Timing Graphs), and the margins before the capture path's
own delay and the flop's setup or hold are computed below.

=========  ==============================  ================================  ================================
Margin     Derivation                      F1                                F2
=========  ==============================  ================================  ================================
setup      T/2 - maximum - uncertainty     555.6 - 194.4 - 30 = 331.2 ps     666.7 - 283.3 - 40 = 343.4 ps
hold       minimum + T/2 - uncertainty     -500.0 + 555.6 - 10 = 45.6 ps     -500.0 + 666.7 - 10 = 156.7 ps
=========  ==============================  ================================  ================================

The top's constraints give dm* the specification's limits (0.050 / 0.444 ns in
F1, 0.050 / 0.533 ns in F2) through at_mean_arrival, as they give the fec
ports theirs. The top has no register of its own on a lane clock, so these
delays count from the lane clock's edge at the top's pin. The top's sign-off
therefore checks the window from the pin, through the lanes' timing views,
whose dm arcs hold the lane's clock mux and tree. The flat timing check counts
them from the same edge. In run top_003_signoff the lane clocks reached the
lanes' registers about 346 to 391 ps after the top's pins at the slow corner
(the top's 129 to 140 ps plus the 217 to 251 ps of the lane's view), inside
the 300 to 550 ps assumed above. This figure rests on the lane's views and is
an estimate.

**Row outputs.** row_valid, row_first and row_data leave the R0 flops. They
are given 0.2 ns from the lane clock to the pin, including the 30 ps setup
uncertainty, which makes the lane's output delay 1.0 - 0.2 = 0.8 ns. The top
then has 0.8 ns, less the setup and uncertainty, to carry row_data across the
routing band to the bank interfaces.

**row_pop.** The frame controller decides the pop from the four lanes'
row_valid and row_first in the same cycle. Of the 1.0 ns, 0.2 ns is spent in
R0 (above) and 0.4 ns is given to the top's decision and its wire back, so
row_pop reaches the lane pin 0.6 ns after the clock (input delay 0.6 ns). The
remaining 0.4 ns, less 30 ps of uncertainty, must bring row_pop to the R0
load enables and the read pointer, which is why row_pop drives only enables.

**Minimum delays at the clk_core boundary.** The row outputs and row_pop get
a minimum delay of 0 ns. Each side then closes hold against the mean
clock arrival on its side, and hold across the boundary is checked in flat
timing.

**Crossings.** Each signal that crosses a clock domain at the lane boundary
is bounded at 1.0 ns (section 12) at each level. The top bounds the path from
its register or port through the lane pin, and the lane bounds the path from
the pin to its first register or from its last register to the pin. This
applies to the configuration inputs, cfg_enable and cfg_clk_sel
(quasi-static, from clk_cfg), to the status outputs (into clk_cfg
synchronizers in the top) and to the raw resets lane_rst_n and core_rst_n.
The lane has no clk_cfg pin. Its constraints start or end these bounds on
clk_core with an input or output delay of 0, because clk_cfg edges fall on
clk_core edges.

The lane's budgets are summarized below.

+------------------------+----------+--------------------------+---------------------+
| Lane port              | Clock    | Setup budget             | Hold budget         |
+========================+==========+==========================+=====================+
| dm_valid, dm_count,    | lane,    | input 0.194 ns (F1),     | input -0.500 ns     |
| dm_data                | falling  | 0.283 ns (F2)            |                     |
|                        | edge     |                          |                     |
+------------------------+----------+--------------------------+---------------------+
| row_valid, row_first,  | clk_core | output 0.8 ns            | output 0 ns         |
| row_data               |          |                          |                     |
+------------------------+----------+--------------------------+---------------------+
| row_pop                | clk_core | input 0.6 ns             | input 0 ns          |
+------------------------+----------+--------------------------+---------------------+
| cfg_*                  | none     | 1.0 ns from the pin      | none (crossing)     |
+------------------------+----------+--------------------------+---------------------+
| sts_*                  | none     | 1.0 ns to the pin        | none (crossing)     |
+------------------------+----------+--------------------------+---------------------+
| lane_rst_n, core_rst_n | none     | 1.0 ns from the pin      | none (asynchronous) |
+------------------------+----------+--------------------------+---------------------+

8. Clock trees
==============

The insertion delay and skew targets are listed below. Insertion delay is
counted from the top's clock port.

=======================================  ================
Target                                   Value
=======================================  ================
clk_core at the top's registers          350 ps at most
clk_core at the registers in the lanes   600 ps at most
clk_cfg at the register file             420 ps at most
clk_hb and clk_lb through the lane mux   600 ps at most
skew within a level, per domain          80 ps
skew across the hierarchy                100 ps
=======================================  ================

The skew targets hold for each lane clock in both modes.

Each lane's tree starts at its clock mux output. clk_hb and clk_lb enter the
top at the north edge in the middle channel, pass their test muxes, and are
distributed to the four lanes' south pins by balanced trees in the routing
band. clk_core enters each lane at one pin and drives only the FIFO read side
and the row register there. The top's clk_core tree is balanced to the
latency inside the lanes, so that the row interface is timed without planned
skew.

Two groups of clk_core sinks are taken off the tree before it is built and
connected to chosen nets of the built tree afterwards. The tree builder would
otherwise put the SRAMs on a separate macro tree and balance the divider
with the registers.

**Divider.** clk_core enters the top on the east edge. The divider, its output
inverter and the clk_cfg test mux are placed beside the clk_core test mux and
sized up, and any buffers that placement put on the divider's output are
removed. After the tree is built, the divider is connected to the level of
the clk_core tree, from its root down, that brings the clk_cfg registers
closest to the clk_core counters that they read. In run top_002_first_route
this was the root. The divider's clock-to-output delay, its test mux and the
clk_cfg tree then fit within 420 ps. A divider at a leaf balanced with the
top's clk_core registers would start clk_cfg 350 ps late and miss the target.

**SRAMs.** The SRAM clock pins are aimed to receive the clock about 60 ps
earlier than their bank interface registers. This closes the SRAMs' 50 ps
input hold with few buffers and gives the read path the same lead. Each SRAM
gets a separate tree buffer beside its clock pin, fed from the level of
the tree above its bank interface registers whose lead at the slow corner is
closest to 60 ps. Because the tree offers only whole levels, the leads in run
top_003_signoff were 25 to 98 ps.

The insertion delays of run top_003_signoff at the slow corner are listed
below. They come from the clock check on the routed top with the derates
taken off, and the paths inside the lanes come from the lanes' views, so they
are estimates.

=======================================  ================  ===============
Clock and sinks                          Arrival           Skew
=======================================  ================  ===============
clk_core at the top's registers          283 to 326 ps     42.8 ps
clk_cfg at the register file             299 to 305 ps     6.0 ps
clk_hb at the lanes' pins                134 to 140 ps     not measured
clk_lb at the lanes' pins                129 to 134 ps     not measured
clk_core at the lanes' row registers     about 270 to      not measured
                                         316 ps
=======================================  ================  ===============

9. Power grid
=============

The lane's grid runs on M1 to M6, with its pins on its M6 straps. The top's
M7 straps cross the lanes and join those pins, and the top feeds the SRAMs'
M4 supply pins from its straps. The top's pins are its M7 straps.

The static drop at a lane register adds the lane's drop to the top's
drop at the lane pins. The 3% limit per rail is therefore shared as 1% in
the lane and 2% at the top. Each SRAM is taken to draw 5 mW, as the
specification's limits assume, which makes 40 mW for the eight.

10. Floorplan
=============

10.1 Lane
---------

The lane is 1 wide by 1.5 high and is sized so that its scan netlist and
taps fill 62% of the core at the start of placement. The die is 49.356 x
73.98 um, and the core is inset by 0.54 um (two rows) on each side. The
outline follows in three steps:

1. Core: 48.276 x 72.9 um = 3,519 um², which is 894 sites by 270 rows.
2. Cells at the start: the netlist with the falling-edge capture flops and
   the status gating filled 64.8% of the earlier 3,392 um² core in the
   floorplan check, which is 2,198 um².
3. Utilization: 2,198 / 3,519 = 62.5%, inside the check's band of 62 to 63%,
   with a height to width of 73.98 / 49.356 = 1.499.

The upper bound of 63% is the project's own choice. The lane's global route
is 24% used and its tightest area 73% (run 005), so routability allows more,
but a netlist that grows past 63% gets a new outline rather than a denser
one.

The dm pins lie on the north edge. The scan pins and test_mode lie on the
west fifth of the south edge, towards the top's scan ports, and the row,
configuration, status, clock and reset pins on the rest of the south edge.
The lane routes on M1 to M6, and its abstract blocks all six layers.

10.2 Top
--------

The four lanes sit in one row along the top's north edge, each below its dm
ports, with channels of 2.052 um between them. Rows above the lanes hold the
input buffers of the dm ports. Below the lanes, a routing band carries the
horizontal part of the four lane row buses and the lane configuration. The
eight SRAMs stand below the band. A 16 um strip east of them, beside the AXI
pins, is left for the register file and the divider, and a strip along the
south edge lies beside the fec pins. The outline is built up as listed
below.

================================  ===================================  ==========
Part                              Derivation                           Size
================================  ===================================  ==========
lane pitch                        49.356 + 2.0, rounded up to the      51.408 um
                                  0.432 um lane grid
core width                        3 x 51.408 + 49.356                  203.58 um
die width                         203.58 + 2 x 1.296                   206.172 um
dm buffer rows                    six rows of 0.27 um                  1.62 um
lane row                          lane height                          73.98 um
routing band                      see below                            18.37 um
SRAM row                          SRAM height, upright                 84.0 um
south strip                       see below                            6.98 um
core height                       1.62 + 73.98 + 18.37 + 84 + 6.98     184.95 um
die height                        184.95 + 2 x 1.08                    187.11 um
================================  ===================================  ==========

The lane grid of 0.432 um is a multiple of both the M5 pitch and the site
width, so the lanes' pins line up with the top's vertical tracks. The band
and the south strip take their sizes from the SRAM row's origin, which is
placed on the M4 track grid so that each SRAM pin lies on a track.

The dm buffer rows are needed because the lanes abstract the whole lane row.
With the lanes against the north edge each dm port got its input buffer
below the lanes, and each of the 796 demapper nets ran down a lane channel
and back up. After global placement each buffer of a dm or fec port is moved
into one of the three rows next to its pin's edge, below its pin.

The routing band is needed because the lane abstracts block M1 to M6 over
the whole lane row and the SRAMs block M1 to M4. The horizontal layers M2,
M4 and M6 have pitches of 36, 48 and 64 nm, which give 64 tracks per um of
height, so an 18.37 um band holds about 1,175 tracks. The widest cut through
the band carries all four row buses (4 x 131 = 524 nets), which fill 45% of
them. The band and the south strip were raised from 13 and 4.8 um to 20 and
8.0 um because the global route of run top_001_global_route overflowed where
the write crossing meets the band and the read crossing meets the south
strip. They were then brought to 18.37 and 6.98 um to reach the utilization
target, as derived below. The global route keeps 10% of the tracks of each
horizontal layer back and 25% of each vertical one.

The SRAMs have all their pins on one edge, on M4. They stand upright (R0 or
MY only) in four pairs, with the mirrored bank c on the west of pair c and
bank c + 4 on the east, so that both pin edges face the channel between
them. The channels share out the width that the SRAMs and the 16 um east
strip leave, (203.58 - 16 - 8 x 16.72) / 4 = 13.46 um each. Neighbouring
pairs stand back to back 0.1 um apart, which keeps the M4 obstructions of
the two SRAMs farther apart than the M4 spacing. Standard cell rows stop
1.2 um short of the sides of each macro, which clears the SRAM pin edges
for M4 access.

The read register, the shuffle and the output register are left to the
placer. In run top_001_global_route the read register was first held bit by
bit over the fec pins that it feeds. Without that guide the route needed 20%
less wire and overflowed by 778 tracks instead of 1,788, and no clk_core
endpoint failed at placement.

Utilization at a level is the area of the cells and macros that the level
places itself, over its core area less the area of its lane partitions. At
the top it is computed as follows:

1. Core area: 203.58 x 184.95 um = 37,652 um².
2. Less the lanes: 37,652 - 4 x 3,651.4 = 23,047 um².
3. At 56%: 0.56 x 23,047 = 12,906 um² of the top's cells and macros.
4. The SRAMs take 8 x 16.72 x 84 = 11,236 um², which leaves 1,670 um² for
   the top's cells and taps.

On the final die the top's cells and taps take 1,674 um² at the floorplan,
which is 56.0% (utilization check of run top_005_outline). The die was
first derived with a 20 um band, eight dm buffer rows and an 8 um south
strip, which gave 54.5%. Two dm buffer rows, 1.63 um of the band and
1.02 um of the strip were then taken out. The global route decided each cut:

* A strip of 6.4 um left one track of overflow where the read crossing meets
  it (run top_004_final_die), so the strip keeps 6.98 um.
* In the band, the horizontal layers of the lower half are about 45% used
  and those next to the lanes about 60% (global route of run
  top_004_final_die), so two rows could leave the band without overflow.
  One row from the band and one from the strip left one to four tracks
  (run top_005_outline).
* The six dm buffer rows cannot lose one. With five, the floorplan kept no
  row above the lanes, every dm buffer was placed below them, and the global
  route needed 48% more wire and kept 475 tracks of overflow (run
  top_005_outline).

The utilization check holds the top between 56% and 57% at the floorplan.
The upper bound is the project's own choice: the one further row that the
strip could give (56.3%) left overflow.

The top routes on M1 to M7, and its clock nets on M5 to M7, which keeps the
root nets of the trees, at double spacing, off the M4 tracks of the
crossings. Its pins lie on the sides listed below.

=======  ===============================================================
Side     Ports
=======  ===============================================================
North    dm0_* to dm3_* straight above their lane pins, and clk_hb,
         clk_lb and lane_rst_n in the middle channel
South    fec_data in bit order, with fec_valid, fec_first and fec_last in
         the middle
East     s_axi_*, cfg_rst_n, core_rst_n, clk_core, cfg_clk_o and cfg_irq,
         along the SRAM row
West     scan_clk, scan_en, test_mode, scan_in and scan_out
=======  ===============================================================

11. Test
========

The design has 20 scan chains. Each lane has 4 (its scan_in[3:0] and
scan_out[3:0]), which are top chains 4n to 4n + 3 for lane n. The top's
logic has chains 16 to 19. Scan flops replace the functional flops after the
floorplan, and the chains are stitched by location after the first global
placement. The spare flops (section 14) are on no chain, and the scan checks
count them apart from the chained flops by their instance prefix
``spare_``.

Chains are ordered by clock domain. A lock-up latch (DLLx1_ASAP7_75t_R,
clocked by the launching domain's clock) is inserted at every change of
domain, in the lanes and at the top. In shift all domains are clocked by
scan_clk, but through trees of different latency, and the latch gives the
capturing flop half a scan_clk period of hold margin. The stitch keeps each
synchronizer's first stage away from a change of domain, so that it feeds
only its second stage.

The kit's scan flop has only an inverted output, so each flop inverts the bit
that it shifts, and a chain with an odd number of flops returns its input
inverted. The shift simulation must check each chain with that in mind. Clock
gates take scan_en on their test enable. The reset synchronizers and clock mux
select flops are asynchronous-reset flops and are not in the chains.

12. Timing exceptions
=====================

The constraints contain only the classes of exception listed below. Each
exception in the SDC carries its reason next to it.

==========================  =======================================  =================================
Class                       Paths                                    Reason
==========================  =======================================  =================================
Clock domain crossings      FIFO Gray pointers and entry words,      The two-flop synchronizers
                            the FIFO write-side reset into           resolve the crossing. The
                            clk_core, lane status into clk_cfg,      set_max_delay of 1.0 ns
                            cfg_enable and cfg_clk_sel into the      (-ignore_clock_latency), one
                            lane clocks, the configuration reset     clk_core period, keeps the bits
                            into the lanes' clock select, each       of a Gray pointer within one
                            mux branch enable into the other         capture period of each other.
                            branch, resets into their                Hold between asynchronous
                            synchronizers                            clocks has no meaning and is
                                                                     set false.
Quasi-static configuration  cfg_format, cfg_scale, cfg_sat,          The lane loads these only while
                            cfg_marker, cfg_tolerance into the       it is disabled. Each level
                            lane copies                              bounds its part at 1.0 ns
                                                                     (section 3.4), with hold set
                                                                     false.
Ports of the other mode     scan_in and scan_out in F1 and F2,       The tester holds scan_in steady
                            the lane's functional ports in shift     outside shift and reads
                                                                     scan_out only in shift, and
                                                                     scan_en deselects every
                                                                     functional input in shift.
                                                                     These ports are bounded at
                                                                     1.0 ns, with hold set false.
Test mode case analysis     test_mode and scan_en                    test_mode is 0 and scan_en is 0
                                                                     in F1 and F2, and both are 1 in
                                                                     shift. This selects the clock
                                                                     at each test mux and keeps the
                                                                     reset synchronizers active only
                                                                     in the functional modes.
Clock mux mode definitions  the lane clock muxes                     In F1 only clk_hb and in F2 only
                                                                     clk_lb reaches the lane trees.
                                                                     Case analysis cannot carry the
                                                                     select through the mux's
                                                                     synchronizers, so the other
                                                                     input of the mux's output OR is
                                                                     disabled in the lane, and the
                                                                     other clock's arcs of the lane
                                                                     views at the top. The other
                                                                     clock stays defined, because it
                                                                     clocks the flops of its branch.
Shift hold across the       between the lane's registers on its      In shift the top drives these
lane's clock pins           clk_hb and clk_lb pins and those on      pins from different trees, up
                            its clk_core pin, both ways              to 100 ps apart (the skew
                                                                     target across the hierarchy),
                                                                     while the lane's shift mode
                                                                     clocks them together. A
                                                                     set_min_delay of 100 ps keeps
                                                                     that hold margin.
Lane configuration in       from the register file into every        The lanes time cfg_* as
shift                       lane's cfg_* pin, at the top             crossings, but in test mode
                                                                     every register runs on
                                                                     scan_clk, and the lane tree
                                                                     reaches the configuration
                                                                     registers about 100 ps after
                                                                     the register file. A
                                                                     set_min_delay of 100 ps from
                                                                     the register file's clock pin
                                                                     (-ignore_clock_latency) keeps a
                                                                     capture cycle from racing.
==========================  =======================================  =================================

Paths between clk_core and clk_cfg are synchronous and carry no exception.

13. Test plan
=============

13.1 Testbench
--------------

The testbench (``tb/ilv_tb.sv``) drives the design at its ports only and
compares every output frame, status register and counter with the reference
model (``tb/ilv_model_pkg.sv``). It is the sign-off testbench of both levels,
with the lane under test in place of ``u_lane0`` at the lane level, and it
runs unchanged on the synthesized and final netlists. Its runs are listed
below.

==============  ==============================================================
Run             Cases
==============  ==============================================================
workload        sustained F1 traffic on all lanes, set states, interrupts
formats         F2 traffic in every format with partial and idle beats, new
                settings while disabled, all lanes disabled while lane 2 holds
                part of a row, a shuffle change in mid-frame
skew_f1         lane skew of 0 to 4 rows in F1
skew_f2         lane skew up to 24 rows in F2, lanes that no longer pair
reset_core_cfg  core_rst_n alone, cfg_rst_n alone with accesses outstanding,
                both together
reset_lanes     each lane reset alone in mid-traffic, then every lane released
                four beats ahead of a marker
enables         lanes enabled across a marker, stopped for over a frame and
                re-enabled in mid-traffic
mode_switch     F1 to F2 and back, one lane at a time, with traffic
markers         tolerance at low scale, false markers, misses in VERIFY and
                LOCKED
axi             every register, strobes, clear-on-write, joint read and write,
                unmapped addresses
marker_sweep    decoys one sign beyond the tolerance and a far decoy with
                tolerance + 8 flips while hunting, markers at the tolerance,
                consecutive misses
==============  ==============================================================

Release 1.1 (version 2 of the block) adds CTRL.clear_counters and ID
0x494C5602 (Jepara-ILV Interface, section 6.4) as an ECO on the routed top
of release 1.0. Its RTL and testbench changes stand in the patch
``eco/counter_clear.patch``, which the build applies to a copy of ``rtl/`` and
``tb/``. The patched testbench checks ID 0x494C5602 in the runs axi and
reset_core_cfg and adds the run listed below.

==============  ==============================================================
Run             Cases
==============  ==============================================================
clear           counter clear while idle, in mid-frame, and in the clk_core
                cycles around fec_last (the cycle before the write's edge, both
                cycles of the clear and the one after), against an incomplete
                set and an alignment error inside and just outside the clear,
                reads accepted one clk_cfg cycle before and at the write's
                edge, a clear of ALIGN_ERRORS and INCOMPLETE_FRAMES at a count
                of 1 with the period's second event 2 and 3 cycles later,
                IRQ_STATUS still set by an event that is not counted,
                writes that must not clear (bit 1 at 0, WSTRB bit 0 at 0, the
                ten addresses one bit away from CTRL), CTRL.shuffle written by
                the same access, and bit 1 reading 0
==============  ==============================================================

The alignment error and the incomplete set are not visible at the ports, so
the run repeats one period of traffic from reset every 1,111 clk_core
cycles, which is 1,000 clk_hb cycles. Every event of a period then falls on
the same clk_core edge. The count is odd, so clk_cfg alternates its phase
from one period to the next, and the cfg_irq edges of two periods place each
event on its exact clk_core edge. Each period checks that its first frame
and cfg_irq repeat at the edges found. In the last eight periods lane 3 is
reset a second time, in frame 3, which gives a second alignment error and
incomplete set, so that a clear meets counts of 1. The run fails on the RTL of release
1.0 (``make check-eco-bench``), and so do the runs axi and reset_core_cfg on
its ID.

Release 1.4 (version 3 of the block) adds CTRL.freeze_counters and ID
0x494C5603 (Jepara-ILV Interface, section 6.5) in a second patch,
``eco/freeze_counters.patch``, applied after the counter clear patch. The
patched testbench expects ID 0x494C5603 and CTRL bit 2 in the runs axi and
reset_core_cfg. The sign-off testbench holds at most twelve runs, so the run
counters takes the place of clear in the version 3 list. It runs the clear
cases, resets every domain and then runs the freeze cases listed below. The
runs clear and freeze can still be run alone.

==============  ==============================================================
Run             Cases
==============  ==============================================================
counters        the clear cases above, then ID 0x494C5603, CTRL bit 2 reset
                and read back with and without bit 0, writes with WSTRB bit 0
                clear in both directions, bit 2 written to addresses next to
                CTRL, a CTRL read held by RREADY low across a write of the
                bit in both directions, cfg_rst_n while frozen and during an
                ID read held or accepted one cycle earlier (RDATA 0
                throughout), fec_last at H + 2 and H + 3 after a write of 1
                and of 0, every counter held through an alignment error, an
                incomplete set and frame ends while frozen with IRQ_STATUS
                still set, counting resumed exactly, a clear while frozen,
                and a clear and freeze in one write
==============  ==============================================================

The run counters fails on the version 2 RTL, and so do the runs freeze,
clear, axi and reset_core_cfg of the version 3 testbench. FRAME_COUNT at its
low-half carry and the saturated error counts cannot be reached at the ports
within the run's time. The event counters' own testbench
(``tests/ilv_event_counters_tb.sv``, ``make check-counters``) counts to them
at the counters' ports and checks the freeze and the clear against a cycle
model. ``make check-freeze-mutants`` runs the 37 mutants of
``tests/freeze_mutants.txt``, of the version 3 freeze and the version 2
clear, through the runs freeze, clear, axi and reset_core_cfg and that
testbench, and each is caught.

A lane that is disabled while its packer holds part of a row loses that part
(section 3.3), so its first row after the enable holds only LLRs that came
after it. A lane released from reset drops a marker captured within four
branch clock edges of the release, because its clock mux has not yet started
the lane clock (section 2.4).

13.2 Pin checks
---------------

The sign-off testbench may not reach inside the design. Monitors bound to
the SRAM macros and to the lane clock muxes' output OR (``u_clock_mux.u_or``)
therefore run beside it in ``make check-pins`` (``tests/run_pin_checks.sh``),
on the RTL, in every run. They check the following:

* the four banks of a set write together and read together, and a bank of
  the set being read never writes;
* each bank takes exactly the writes and reads that the model's rows and
  frame reads give it, 256 writes per bank for every complete frame set;
* each clock switch completes within 3 cycles of the old clock and 3 of the
  new, and the new clock starts no earlier than its two select flops allow;
* no lane clock pulse is shorter than half the clk_hb period, the two gated
  branch clocks are never high together, and the lane clock stays stopped
  in lane reset.

13.3 Mutants that the testbench cannot catch
--------------------------------------------

The sign-off command's mutant check runs the testbench on single faults of
the RTL. The faults below survive because they change nothing at any port.

**Bank 4 write enable stuck at 1** (``u_bank_if4.sram_we`` at ``we_in`` of
``u_bank4.u_ram``). Each read of bank 4 becomes a write of the held write
data to the read address. The SRAM returns the old word on a write, so the
read is correct, and every word of a set is written again before the set is
read next (section 5.2). The fault changes only SRAM pins, and
``make check-pins`` catches it.

**Arbiter bank_write[4] stuck at 1** (``u_bank_arbiter``). Bank 4 then writes
in every cycle, at the read address while set 1 is read and at bank 0's write
address otherwise. Set 1 is read as soon as it completes, and it is written
in full before its next read, so no stray word is ever read. The fault
changes only SRAM pins, and ``make check-pins`` catches it.

**Lane clock mux interlock lost** (``!hb_select_stage2`` stuck at 1 in the
clk_lb branch). The clk_lb branch can then start while the clk_hb branch is
still running. Switches take place only while the lane is disabled and its
beats are held off, so in a zero-delay simulation no register of the lane
takes a different value at a port. The fault changes only the lane clock, and
``make check-pins`` catches it.

**Packer fill kept while disabled** (``u_packer.fill``, enable stuck at 1).
The fill level then goes on counting the one or two beats still in the
pipeline when the enable falls. After the enable rises the lock machine is in
HUNT, and its first packing beat follows a marker, whose restart clears the
fill level. A disable through the register file lasts at least two clk_cfg
cycles (4 ns), longer than the two lane cycles of that pipeline, so no beat
is packed on the kept fill level. The fault changes no port and no SRAM pin.

**Overflow flag without its reset** (``u_packer.overflow``, ``!rst_n`` stuck
at 0). The flag is then cleared only by the disable. The lane enable register
is itself reset by the front-end reset, whose synchronizer holds it for two
lane clock edges after the lane clock restarts, so the flag is cleared on the
second of them, while ``sts_overflow`` is still held at 0 by the same reset.
The fault changes no port and no SRAM pin.

**High half counted without the freeze** (``frame_counted`` stuck at 1 in
``frame_counted && frame_low_full``, version 3). FRAME_COUNT's high half
would then count a frame that arrives while frozen at a low half of 0xFFFF.
No run of the sign-off testbench reaches that count in its time, so the
fault survives there. The event counters' own testbench
(``make check-counters``) and the scripted mutant frame_high_stuck of
``make check-freeze-mutants`` catch it.

14. Change provisions
=====================

Release 1.3 lays out both levels again, as ``ilv_lane_spare`` and
``ilv_top_spare``, to be the base from which later metal-only changes start.
The lane keeps the outline, ports and pins of lane run 005, and the top those
of the version 2 top of release 1.2. Each level carries spare cells, which
are made in clusters after global placement and fixed there. A change
connects them with new wires and leaves the cells and their placement as
they are.

14.1 Likely changes
-------------------

The spares are sized from the late changes listed below.

=====  ==========================================  ==================  ============================================
Item   Change                                      Unit                Placed near
=====  ==========================================  ==================  ============================================
\(a)   repeat of the version 2 change (counter     ilv_event_counters  the 64 counter registers
       clear and ID)                               ilv_regfile         the write address, strobe and data
                                                                       registers, and the read address registers
\(b)   polarity or decode fix                      ilv_frame_ctrl      the state, window and set state registers
\(c)   new control bit (for example CTRL bit 2)    ilv_regfile         the write address and data registers, and
                                                                       the s_axi_rdata registers
\(d)   changed ID value                            ilv_regfile         the read address registers and the
                                                                       s_axi_rdata registers
=====  ==========================================  ==================  ============================================

**(a) Version 2 repeat.** The version 2 change (``eco/counter_clear.patch``,
built in release 1.1 as an ECO of 82 cells) added no register. Six gates
beside the write registers of the register file decode the clear (AND5,
AND4, NOR3, NOR2, AND3 and NAND2). A root buffer and four leaf buffers carry
it to the event counters, where an AND2 in front of the D of each of the 64
counter registers clears that register. Seven gates beside the read address
registers give ID bits 1:0 their new values (two AND5, two INV, AND3, AND2 and
AO21). The spare buffers are BUFx2, where release 1.1 used BUFx4 for the
clear, so each leaf of 16 gates must be timed with the weaker buffer and
split over two buffers if it fails.

**(b) Frame controller fix.** The spare top does not provide for this change,
since one of its gates finds no spare in reach (section 14.9). A polarity fix
puts an inverter into one path, or an XOR2 where the polarity depends on a
second signal. A decode fix changes one term of a compare or of a state
decode, such as the compare of window_count with WINDOW_LAST. It takes an
inverter on each compare input that changes, and a NAND2 or NOR2 for a
qualifier that is added. row_valid and row_first arrive late in the cycle
(section 7), so a fix must be made on the registered side of the pop decision,
never in the final AND-OR terms of row_pop.

**(c) New control bit.** A new read-write bit takes one flop of the register
file's own kind, SDFHx1. That flop has no reset pin and only an inverted
output (QN), so the bit is built as follows:

* an AO22 used as a 2:1 multiplexer, with an inverter on its select, loads
  the write data when the write enable is high and holds the bit otherwise;
* an AND2 with rst_n after the multiplexer gives the synchronous reset, and
  its output is the D of the flop;
* an AND2 forms the write enable from the register's write decode and the
  data bit's strobe;
* an inverter on QN gives the bit's value to the hold input, the new output
  and the read;
* an AO22 with one input tied high ORs the bit, ANDed with the register's
  read select, into the D of its s_axi_rdata register.

These counts assume that nets for the register's write decode and read
select can be found in the netlist. Where they cannot, both are built from
the address registers as in (a), at up to 14 two-input gates for the write
decode (as the clear decode) and 11 for the read select (as the ID select).

**(d) Changed ID value.** A changed ID bit whose constant reaches a gate
input in the netlist is a rewire to the tie cell of the other value, or
through an inverter. Where synthesis has folded the constant into the read
logic, as it had for version 2, the bit is set or cleared at the D of its
s_axi_rdata register by the select of a read at address 0. A bit that goes
to 1 takes an AO22 with one input tied high, and a bit that goes to 0 an
AND2 with the select's inverse. The select is the ID select of (a). For
example, a version 3 (0x494C5603) changes bit 0 alone.

14.2 Gates by spare kind
------------------------

The spares offer two-input gates only, so each cell of a change is counted
in the spare kinds that make it. The rules are listed below.

==========  ===================================  =====
Cell        Spare gates                          Gates
==========  ===================================  =====
AND2        AND2, or AO22 with a pair tied low   1
AND3        AND2, AND2                           2
AND4        NAND2, NAND2, NOR2                   3
AND5        NAND2, NAND2, NOR2, AND2             4
NOR3        NOR2, INV, AND2                      3
AO21        AO22 with one input tied high        1
INV         INV                                  1
BUFx4       BUFx2, or AND2 with inputs joined    1
==========  ===================================  =====

The gates of the version 2 repeat then follow as listed below. AND-capable
gates are those that an AND2 or an AO22 can serve, and all others are
counted apart.

=============  ===========================================  =====  ===========  ======
Group          Cells of version 2                           Gates  AND-capable  Others
=============  ===========================================  =====  ===========  ======
counter gates  64 AND2                                      64     64           0
clear buffers  5 BUFx4                                      5      0            5
clear decode   AND5, AND4, NOR3, NOR2, AND3, NAND2          14     4            10
ID bits        two AND5, two INV, AND3, AND2, AO21          14     6            8
total          82                                           97     74           23
=============  ===========================================  =====  ===========  ======

Beyond the 64 counter gates the repeat takes 33 gates, of which 10 are
AND-capable and 23 are others. The cells of every change by spare kind are
listed below. Row (b) holds both a polarity and a decode fix, and row (d)
changes two bits, one in each direction.

=========  ===  ===  =====  ====  ====  =====  =====  ====  ====  ====  =====
Change     inv  buf  nand2  nor2  and2  aoi22  oai22  ao22  xor2  flop  Total
=========  ===  ===  =====  ====  ====  =====  =====  ====  ====  ====  =====
\(a)       3    5    9      6     73    0      0      1     0     0     97
\(b)       2    0    1      1     0     0      0      0     1     0     5
\(c)       2    0    0      0     2     0      0      2     0     1     7
\(d)       2    0    4      2     5     0      0      1     0     0     14
=========  ===  ===  =====  ====  ====  =====  =====  ====  ====  ====  =====

Row (d) is part of row (a) and is not added to it.

14.3 Spare kinds
----------------

Each spare kind has one master, of the kit's RVT flavour. The flop is the
register file's kind, the kit's scan flop, which has no asynchronous reset,
so reset is built as synchronous logic in front of it. The masters are
listed below. Every cell is 0.27 um high.

======  ===================  ==========  ===========
Kind    Master               Width (um)  Inputs tied
======  ===================  ==========  ===========
inv     INVx1_ASAP7_75t_R    0.162       high
buf     BUFx2_ASAP7_75t_R    0.270       high
nand2   NAND2x1_ASAP7_75t_R  0.324       low
nor2    NOR2x1_ASAP7_75t_R   0.324       low
and2    AND2x2_ASAP7_75t_R   0.324       low
aoi22   AOI22x1_ASAP7_75t_R  0.540       low
oai22   OAI22x1_ASAP7_75t_R  0.540       low
ao22    AO22x1_ASAP7_75t_R   0.486       low
xor2    XOR2x2_ASAP7_75t_R   0.594       low
flop    SDFHx1_ASAP7_75t_R   1.350       low
tielo   TIELOx1_ASAP7_75t_R  0.162
tiehi   TIEHIx1_ASAP7_75t_R  0.162
======  ===================  ==========  ===========

The AO22 also serves as a 2:1 multiplexer with an inverter on its select.
A cluster has as many tie cells as keep every tie cell at 36 inputs or fewer.
The mixes of the lane, top grid, top pool and top decode clusters are listed
below, and their widths and areas include the tie cells.

=================  ======  ========  ========  ==========
Kind               Lane    Top grid  Top pool  Top decode
=================  ======  ========  ========  ==========
inv                5       1         2         3
buf                5       1         3         2
nand2              5       1         3         6
nor2               5       1         3         6
and2               4       2         16        4
aoi22              2       1         1         2
oai22              2       1         1         2
ao22               4       1         4         2
xor2               2       1         1         1
flop               2       1         1         1
spares             36      11        35        29
inputs tied low    72      26        74        62
tielo              2       1         3         2
inputs tied high   10      2         5         5
tiehi              1       1         1         1
total width (um)   15.174  5.562     13.878    11.772
area (um²)         4.097   1.502     3.747     3.178
=================  ======  ========  ========  ==========

14.4 Lane clusters
------------------

The lane has 6 clusters on a grid of 2 columns by 3 rows over its 48.3 x 72.9
um core. Their centres lie 24.2 um apart in x and 24.3 um in y, each in the
middle of one sixth of the core, as listed below.

=======  ==========  ==========
Cluster  Centre x    Centre y
=======  ==========  ==========
g0       12.60 um    12.69 um
g1       36.76 um    12.69 um
g2       12.60 um    36.99 um
g3       36.76 um    36.99 um
g4       12.60 um    61.29 um
g5       36.76 um    61.29 um
=======  ==========  ==========

The points of the core farthest from every centre lie 12.1 um from the
nearest one in x and 12.15 um in y, which is sqrt(12.1² + 12.15²) = 17.1 um.
No standard cell of the lane may lie more than 20 um from a cluster centre.
The 6 clusters hold 216 spares, where 1.5% of the lane's about 13,100 placed
standard cells would be 197. They take 6 x 4.097 = 24.6 um².

No change of the lane is foreseen. Its mix is general, for small fixes of
the kind of (b) in the front end or the FIFO.

14.5 Top grid and pool
----------------------

The top has a grid of 32 clusters over its standard-cell area outside the
routing band, which is left without clusters. Along each strip of that area
the clusters are at most 30 um apart, as listed below.

==================  ======================  ==================================  ========
Strip               Clusters                Centres                             Count
==================  ======================  ==================================  ========
SRAM channels       c0 to c11               x 24.67, 71.57, 118.47 and 165.37   12
                                            um, each at y 22, 50 and 78 um
east strip          c12 to c14              x 196.82 um, y 22, 50 and 78 um     3
south strip         s0 to s8                y 6.7 um, x 14 to 196 um, under     9
                                            the SRAMs, 16 to 30 um apart
north port strip    n0 to n7                y 185.4 um, x 14 to 196 um, 26 um   8
                                            apart
==================  ======================  ==================================  ========

The south clusters stand in the strip's upper rows, clear of the fec pin
edge, and under the SRAMs, clear of the channel mouths. Clusters at the
strip's middle and at the mouths left two and seven gcells of the global
route over capacity in earlier layouts.

A square grid of pitch 30 um puts every point within 15 x sqrt(2) = 21.2 um
of a centre, and every standard cell of the top outside the routing band
must lie within that distance of a cluster centre. No strip is wider than
16 um, so with clusters at most 30 um apart along it the farthest point of
a strip lies about sqrt(15² + 8²) = 17.0 um from a centre. The 32 clusters
hold 352 grid spares, where 1.5% of the top's about 14,500 placed standard
cells would be 218.

The pool adds five clusters, sized to the version 2 repeat of section 14.2.
Two (p0 and p1) are centred on the event counters' cells, two (p2 and p3)
on the cells of the counters and the register file together, and one
decode cluster (p4) on the register file's write and read address
registers, which the clear and ID decode of a repeat reads. These lie at
the east edge, beyond reach of the other four. A pool spare counts when it
lies within 15 um of a cell of the counters or of the register file. The
pool holds 169 spares, and its kinds are set against the repeat below.

================  ====  ==================  =======
Kind              Pool  Version 2 repeat    In hand
================  ====  ==================  =======
and2 and ao22     86    74                  12
inv               11    3                   8
buf               14    5                   9
nand2             18    9                   9
nor2              18    6                   12
aoi22             6     0                   6
oai22             6     0                   6
xor2              5     0                   5
flop              5     0                   5
others            83    23                  60
================  ====  ==================  =======

The pool must hold at least 64 AND-capable gates and 25 others. The repeat
takes 74 and 23, because its decode and ID gates need 10 AND-capable gates
besides the 64 counter gates, and the pool's 86 and 83 cover both. A new
control bit counted as in row (c) still fits in the pool after a repeat.
The top's spares take 32 x 1.502 + 4 x 3.747 + 3.178 = 66.2 um². The top's
cell-area goal of 2,117.7 um² is the 2,051.5 um² of release 1.2 plus
exactly this.

14.6 Ties, keeping and the spare list
-------------------------------------

Every spare input is tied low through its cluster's tie cells, except the
inputs of inverters and buffers, which are tied high, so that both tie cells
have loads. Every output is left open. A spare is named
``spare_<cluster>_<kind>_<n>`` (for example ``spare_p2_and2_15``), and its
tie cells ``spare_<cluster>_tielo_<n>`` and ``spare_<cluster>_tiehi_<n>``.

The flow makes the spares after global placement. Each cluster is a compact
block of rows nearest its centre, with at most 5 um of each row, on the site
grid, and it is fixed (FIXED in the DEF), so that detailed placement moves
the logic around it. The combinational spares, the tie cells and their nets
are dont_touch. The spare flops are not, because a dont_touch flop stops the
clock tree builder. A spare flop has CLK, D, SE and SI tied low. It is on no
scan chain and is no clock tree sink.

The flow lists every spare (instance, master, location, orientation,
placement status and dont_touch) when it makes them. It lists them again
after every later stage and stops on any difference, which is a spare that
was sized, moved or removed. The list is handed off beside the views.

14.7 Metal-only changes
-----------------------

A metal-only change on the base is made in the following steps:

1. The nearest free spares of the kinds needed are taken, from the pool first
   for the event counters and the register file. A spare must lie within
   30 um (Manhattan) of the registers that it serves.
2. Their inputs are disconnected from the tie nets and connected to the new
   nets.
3. The base layers are left untouched. The cells, their placement and the
   wells do not change, and only the routing and via layers do.

The spare mapping run checks the base for this. It maps the version 2 change
of section 14.2 onto the top's spares as a dry run. Each gate goes to a
distinct free spare of a usable kind within 30 um (Manhattan) of the
registers that its cell serves, and the run fails if a gate finds none.

14.8 Lane clock window in shift
-------------------------------

In shift the top puts scan_clk on a lane's clk_core pin through its clk_core
tree and on the clk_hb and clk_lb pins through the lane clock trees, while
the lane's shift constraints clock all three pins at once. The lane's
clk_core tree is the shorter one, so the top's tree reaches clk_core later,
and hold from a lane-clock register to a clk_core register inside the lane
must keep that difference in hand. The lane of run 005 kept 100 ps both
ways. The spare lane keeps a stated window instead: clk_core reaches the
lane pin between the early and the late end listed below after clk_hb and
clk_lb (rising edges, early arrival against late and late against early).
Hold from a lane-clock register to a clk_core register keeps the late end
in hand, and hold the other way takes the early end as credit. The top's
trees scale with the corner, so each corner has its own window.

======  ===========================  ==========================  ============
Corner  Version 2 top (release 1.2)  Spare tops, four layouts    Window
======  ===========================  ==========================  ============
SS      54.4 to 136.2 ps             55.1 to 173.1 ps            40 to 200 ps
TT      42.4 to 104.1 ps             42.6 to 129.6 ps            30 to 150 ps
FF      36.5 to 84.8 ps              36.0 to 104.9 ps            25 to 110 ps
======  ===========================  ==========================  ============

A first window, 10 ps wider than the version 2 top's figures, was broken by
lane 2 of the first layout of the spare top (96.2 ps at FF against 95), and
a second (SS 170 ps, TT 135 ps) by a later layout at SS (173.1 ps). The top
rebalances its clk_core tree to the lane views of each layout, and over the
layouts its latest arrival at the lane pins moved by up to 37 ps at SS and
20 ps at FF. The late end at FF, where hold binds and each picosecond costs
lane hold buffers, keeps 5 ps above the largest figure. At SS and TT the
lane's hold paths keep 33 and 8.5 ps of slack even at the wider late ends
listed, which stand 27 and 20 ps above the largest figures.

The lane clock mux's select synchronizers of each branch are clocked from
that branch's own pin, ahead of the mux, so they see the top's clk_hb and
clk_lb trees apart as well. Hold between the two branches keeps a second
window in hand, either way round: clk_hb and clk_lb reach the lane's pins
at most the branch window apart, late against early.

======  ===========================  =================  =============
Corner  Version 2 top (release 1.2)  Final spare top    Branch window
======  ===========================  =================  =============
SS      32.8 ps                      34.3 ps            50 ps
TT      24.0 ps                      25.6 ps            38 ps
FF      18.9 ps                      19.8 ps            30 ps
======  ===========================  =================  =============

Without the branch window, flat timing of the spare top in shift at FF
missed hold by 2.2 ps on these synchronizers, which the lane had repaired
to its 5 ps margin alone. The top's own clock check holds every lane inside
both windows at SS, TT and FF.

14.9 Reach of the routing band
------------------------------

The routing band (y 92.06 to 110.43 um) holds 4,608 of the top's 14,028
placed standard cells. No grid cluster stands in it, and only the pool
clusters p0 to p3 lie at its east end. The distance from each band cell to
the nearest spare of each kind on the spare top is listed below, measured
between cell centres (``make check-band-distance``).

======  ======  ============  ================
Kind    Spares  Largest (um)  Beyond 30 um (%)
======  ======  ============  ================
inv     43      55.2          40.5
buf     46      54.9          40.7
nand2   50      54.9          41.0
nor2    50      55.2          41.7
and2    132     54.9          40.8
aoi22   38      55.1          43.0
oai22   38      55.1          43.1
ao22    50      55.0          40.8
xor2    37      55.2          41.8
flop    37      54.9          41.8
======  ======  ============  ================

The frame controller's registers are placed beside the channel 2 column,
21 to 35 um from cluster c8 and at least 44 um from any other spare. The
dry run of change (b) maps its gates onto the spares beside the state, set
state, window count and window_expired registers
(``make check-spare-mapping-b``). The polarity inverter, the XOR2, the NAND2
and the NOR2 take the spares of c8 at 21.6 to 24.6 um. The inverter on a
compare input finds none within 30 um, because c8 holds one inverter, and
its nearest free inverter lies 46.4 um away. This base therefore does not
provide for change (b), and section 14.1 lists it only as a change that a
later base must provide for.

15. Version 3 as a metal-only change
====================================

Release 1.4 makes version 3 of the block (CTRL.freeze_counters and ID
0x494C5603, Jepara-ILV Interface, section 6.5) on the routed spare top of
release 1.3, as the configuration ``ilv_top_meco1``. Every cell, fill and
tie cell of the base stays where it is and as it is, and the change takes
only spares. Its RTL and testbench changes stand in ``eco/freeze_counters.patch``,
which the build applies after ``eco/counter_clear.patch``.

15.1 Logic
----------

The freeze bit is a register-file flop in clk_cfg. It is loaded at the
clk_cfg edge after the write's handshake, so the counters in clk_core stop
counting from the third clk_core edge after the handshake edge and count
again from the third clk_core edge after a write of 0 (Jepara-ILV
Interface, section 6.5). The path from the flop to the counters is an
ordinary clk_cfg to clk_core path of one clk_core cycle, as the clear's is.

In the resynthesized version 3 netlist the new register's D cone holds 16
cells, most of them shared with CTRL bit 0's write decode, and its QN feeds
the counter enables and the read multiplexer. Synthesis restructured the rest
of the netlist as well (9,161 cells against the spare top's 9,103), so the
change is not copied gate by gate. It is built from the base's registers and
nets by name, and equivalence with the resynthesized netlist proves every
changed register's next state. The gates of the change are listed below by
spare kind.

==================  ===========================================  =====
Group               Gates                                        Count
==================  ===========================================  =====
CTRL bit 2          flop, AND2 and NAND2 and INV for the write   6
                    enable, AOI22 as the multiplexer, AND2 for
                    the reset
Counter enables     AND2 on the frame event into its OR with     7
                    the reset-or-clear term, AND2 on the frame
                    event's AND, NAND2 for its inverse, AO22 on
                    the alignment and incomplete-set updates,
                    AND2 on the alignment bit that takes the
                    event directly, BUF for hold
Read data           NOR2 for the read accept, three NOR2, INV    10
                    and two AND2 for the CTRL select with the
                    bit, BUF on the ID select, two AO22 into
                    the D of s_axi_rdata[2] and [0]
==================  ===========================================  =====

The 23 spares are 1 flop, 7 AND2, 4 AO22, 2 NAND2, 4 NOR2, 2 INV, 2 BUF and
1 AOI22, that is 11 AND-capable gates and 11 others beside the flop. All
but two AO22 beside the s_axi_rdata registers lie in the pool clusters p0
to p3. Every AO22 that serves as an OR takes its data net on both inputs of
a pair, so that no used spare keeps an input on a tie net.

Each counter event is gated where its fan-out to the counter registers
leaves the fan-out to the interrupt pulses, and the pulses keep the
ungated event. The alignment and incomplete-set events reach the counters
over M6 and M7 from the frame controller, so they are gated after their OR
with the reset-or-clear term, at the counters, where the nets are local.
The new inputs to the s_axi_rdata registers stand behind the read accept
(ar_held) and the register file's reset, as in the resynthesized cone, so
that a read stalled across a CTRL write and a reset during an ID read load
what version 3 loads.

15.2 Wiring and masks
---------------------

The edit names the nets whose pins change, 58 in all: the new nets, the
tie nets that the used spares leave, and the base nets that gain or lose a
pin, none of which has wiring on V5 or above. Only these nets are routed,
on M2 to M5, in a session in which every other net stands as special
wiring, which the router never moves. Their routes are then spliced into
the edited base. No filler is removed, no fill is added, and no cell is
added or sized. The masks of M1 to M5 and V1 to V4 change, and V5 and every
layer above stay as they were, which the sign-off configuration holds.

15.3 Hold and scan
------------------

In shift both trees run on scan_clk, and the clk_cfg branch of the new
flop leads the counters' clk_core branch. A spare buffer carries the
freeze's inverse to the counter gates, so that these paths keep at least
11.6 ps of hold at FF, where they kept 2.0 ps without it. Hold on the other
new paths is met by the spares' own delay and wire.

The new flop is clocked from the clk_cfg leaf net of u_regfile.shuffle_identity
and is stitched into that register's top scan chain between
u_regfile.write_data[2] and u_regfile.shuffle_identity, so scan controls and
observes it like every other register and the counter enables stay
testable. That chain becomes one flop longer, and its inversion flips.

16. Revision B of the top
=========================

Release 2.0 lays the top out again as revision B, the configuration
``ilv_top_revb`` of ``ilv_top``, with version 3 of the block in every layer.
Its sources are rtl/ with ``eco/counter_clear.patch`` and
``eco/freeze_counters.patch`` applied in that order, synthesized afresh
(9,161 cells by the sign-off's count) on the spare lane's second views. The lane is the spare lane
of release 1.3, unchanged, so its hold of +4.2 ps (F1, F2) and +3.5 ps
(shift) at FF stays the hold inside the lanes. Revision B becomes the top of
the hand-off. The spare top of release 1.3 (revision A) and its metal-only
change stay built and signed off.

16.1 Frozen items
-----------------

Revision B takes the place of revision A wherever a part was planned with
it. The sign-off configuration holds the items below against the routed
spare top.

==========  ===============================================================
Item        Held
==========  ===============================================================
ports       every port's name, direction and width
pins        every pin's layer, shape and position
pin_order   the order of the pins along each edge
outline     the die and core areas (206.172 x 187.11 um)
==========  ===============================================================

The SRAM rows, the lanes' row and the data flow stay as in revision A, and
so does the floorplan script.

16.2 Spares
-----------

Every placed standard cell of the top, band included, must lie within
30 um of a free spare of every kind, measured between cell centres. The
grid and the pool of release 1.3 (section 14.5) stay, with two changes. The
south strip clusters s3 and s4 stand at the edges of the span under banks 5
and 2 (section 16.4), and the routing band gets eight clusters of its own
on its centre line. A frame controller fix takes an inverter on each
compare input that changes, so each band cluster holds three. The clusters
are listed below.

==================  ============  ==============================================  =====
Strip               Clusters      Centres (um)                                    Cells
==================  ============  ==============================================  =====
SRAM channels       c0 to c11     x 24.67, 71.57, 118.47, 165.37; y 22, 50, 78     13
east strip          c12 to c14    x 196.82; y 22, 50 and 78                        13
south strip         s0 to s8      y 6.7 at x 14, 40, 58, 134, 150, 180 and 196;   13
                                  y 7.8 at x 80 (s3) and 111 (s4)
north port strip    n0 to n7      y 185.4; x 14 to 196, 26 apart                  13
routing band        b0 to b7      y 101; x 8, 34, 60, 90, 120, 148, 176 and 202   18
pool                p0 to p4      at the event counters and the register file     32, 39
==================  ============  ==============================================  =====

A band cluster holds 3 INV, 1 BUF, 2 NAND2, 2 NOR2, 2 AND2, 1 AOI22, 1
OAI22, 1 AO22, 2 XOR2 and 1 flop with its tie cells. The band's centres
stand in the gaps of a first global route of revision B, made with the band
clusters spread evenly: the band's horizontal layers were used most at x 90
to 120 um (80%) and least towards both ends, so b3 and
b4 stand at that span's edges, 30 um apart, and no cluster stands inside
it. The counters and the register file were placed at the band's east end
(x 165 to 185 um), so the pool stands there too and still holds 86
AND-capable gates and 83 others within 15 um of them. Revision B carries
748 spare cells, 649 of them gates and flops, and its 480 grid and band
gates are 3.41% of its 14,086 placed standard cells. The farthest placed
logic cell lies 17.25 um from its nearest free spare of any kind
(``make check-spares-revb``).

16.3 Likely changes on revision B
---------------------------------

A base that already holds versions 2 and 3 expects the changes below. Each
is mapped onto the routed revision B as a dry run before release, gate by
gate onto distinct free spares within 30 um (Manhattan) of the centroid of
the registers that the gate serves (``make check-spare-mapping-revb``).
Each later change is mapped without the spares of the earlier ones, so
the table shows the pool's reserve after all four.

=====  ===========================================  =====  ============  ======
Item   Change                                       Gates  Largest (um)  Result
=====  ===========================================  =====  ============  ======
\(a)   a change of the counters of version 2's      97     24.1          pass
       size (the version 2 change again)
\(b)   a frame controller fix (section 14.1)        5      3.8           pass
\(c)   a new control bit, CTRL bit 3                7      24.0          pass
\(d)   a changed ID, 0x494C5603 to 0x494C5604       5      29.2          pass
=====  ===========================================  =====  ============  ======

After all four the pool keeps 14 AND-capable gates and 62 others.

16.4 Congestion in the south strip
----------------------------------

Revision A's global route left one gcell over capacity, M4 at (97.5,
4.0) um, in the south strip under banks 5 and 2. There the strip is 7 um
high between the core's edge and the SRAMs, which block M2 to M4, and
M2, M4 and M6 run at 92 to 100% of their tracks from x 80 to 112 um. The
nets across the gcell are the read rotate's and the output register's,
several of which run 50 um or more along the strip. With s3 and s4 taken
out of the same placement, the global route still left 2 tracks over at x
97.5 um, so the clusters were not the cause (``make congestion-trace``).
The cause is the density of that logic in the strip, whose wiring must
cross the span.

Revision B caps the placement density over x 80 to 112 um of the strip at
35% during global placement. The cap is taken off before the spares are
made, since the detailed placer treats it as a hard blockage. It brings the
span from 26 to 32% of its rows to 11 to 19%. With s3 and s4 at x 80 and
111 um in the row against the SRAMs, every strip cell stays within 17 um of
a cluster. Trial layouts with the same cap and the clusters in the strip's
middle row, or at x 83 and 108 um, left one gcell over at the corner of
bank 5 (M2 at 77.5, 8.0 um), where the cells that the cap moves out meet
channel 1's mouth. The trials are listed in the run record of revision B.

16.5 Clock trees
----------------

The lane's shift windows (section 14.8) bind the top's trees. At the tree
stage, on placement estimates, every lane's clk_core pin must arrive at
most 100 ps after its clk_hb and clk_lb pins at FF (window 110 ps), and the
two lane-clock pins at most 25 ps apart (window 30 ps). SS and TT are held
in the same proportion to their windows, as listed below.

======  ================  ==============  ================  ===============
Corner  Window            Late target     Branch window     Branch target
======  ================  ==============  ================  ===============
FF      25 to 110 ps      100.0 ps        30 ps             25.0 ps
TT      30 to 150 ps      136.4 ps        38 ps             31.7 ps
SS      40 to 200 ps      181.8 ps        50 ps             41.7 ps
======  ================  ==============  ================  ===============

After the tree stage the flow measures each lane at SS, TT and FF. While
every lane is past its aim at some corner, delay is added on scan_clk ahead
of the clk_hb and clk_lb test muxes, which the functional clocks never
pass, and a lane still past it takes delay on its own lane-clock pins, as
long as clk_core stays at least 31, 36 and 46 ps after them at FF, TT and
SS. The aims are the windows' late ends, not the targets above, because
both ends of every lane came 15 to 23 ps earlier from the tree stage to the
routed top on this layout, and delay against the targets took the routed
early ends under the windows. The register file's scan_clk then takes delay
while a lane configuration input misses hold in shift. On revision B's
tree no lane took delay and the register file's scan_clk took 3 buffers.
The tree stage leaves three lanes past the 100 ps target at FF, which
stands as a miss of the tree stage check, and every routed window holds.
The figures are listed below (``make check-lane-window-tree
check-lane-window-routed``).

======  ==================  ==========  ==================  ==========
Corner  Tree stage          Branches    Routed              Branches
======  ==================  ==========  ==================  ==========
FF      51.4 to 107.3 ps    18.8 ps     35.3 to 87.5 ps     20.6 ps
TT      60.1 to 129.6 ps    24.6 ps     42.5 to 108.1 ps    26.6 ps
SS      76.2 to 166.8 ps    33.5 ps     56.7 to 143.0 ps    35.7 ps
======  ==================  ==========  ==================  ==========

The divider hangs on the clk_core root net, below the clk_core test mux, as
in revision A. On the routed top, clk_cfg reaches the register file 22.7 ps
after the event counters' clk_core at SS and 6.8 ps before it at FF
(``make check-clock-join``).

16.6 Hold
---------

Hold at FF must keep at least +5 ps in every mode on every path with a
segment in the top. It is judged on flat timing of the top's and the
lanes' routed netlists and parasitics, class by class, because the lane
views overstate hold at the scan_out and status outputs by about 11 ps and
understate it at row_in by 11.3 ps. Sign-off on the views must keep hold at
or above 0.

The routed repair keeps 8 ps on the flow's own parasitics, where revision
A's 5 ps left +3.1 ps on sign-off's. In shift it keeps the spare lane's
boundary terms more at the lane pins whose views overstate hold: 13 ps at
the scan_out ports and at the status synchronizers' first stage, and 6 ps at
the lane clock pins, which capture the cfg and dm inputs. The hold buffers
stay at most 300. On the layout with the frame pairing repair the census
counts 370, 186 of them from the tree stage on the SRAM write data of two
banks, which stands as a miss. Flat hold keeps +8.12 ps. The figures are
listed in the run records of revision B and of the frame pairing repair.

16.7 Setup, area and power
--------------------------

Setup at SS must keep at least +150 ps in F1 and F2, the cell area at most
2,130 um² and the power at most 90.9 mW. The area is revision A's
2,096.9 um² plus the band's 144 spare cells, version 3's logic, the hold
buffers and the setup repair. The tree stage repairs setup to the flow's
10 ps, and a wider margin there moved the tree's cells and the lane clock
windows, which then took 355 hold buffers. Setup is therefore repaired to
170 ps once more on the extracted wires of the detailed route, with the
tree as built, and the nets of each changed cell are routed again. With
the frame pairing repair the setup keeps +188.8 ps and the power is
90.861 mW, but the cell area is 2,152.8 um², past the limit, for the hold
buffers of section 16.6. That goal stands open, with the attempts listed in
the run record of the frame pairing repair.

17. Speed grade 1100
====================

Speed grade 1100 is a faster bin of the block, for a transponder that runs
its front end and its decoder 10% faster. Every functional clock is 10%
above the specification's, and the clock, mode and port names are
unchanged. The grade is laid out as the configurations
``ilv_lane_1100`` and ``ilv_top_1100`` of the modules ``ilv_lane`` and
``ilv_top``. Its sources are those of revision B, rtl/ with
``eco/counter_clear.patch`` and ``eco/freeze_counters.patch`` applied in
that order (version 3, ID 0x494C5603). The released configurations stay
buildable and signed off, and the hand-off delivers the grade's views and
per-mode constraints beside revision B's.

17.1 Clocks
-----------

The grade's clocks are listed below against the specification's. Its mode
constraints are ``constraints/ilv_lane_1100_{f1,f2,shift}.sdc`` and
``constraints/ilv_top_1100_{f1,f2,shift}.sdc``.

==========  ===================  ==========================  ===========
Clock       Specification        Grade 1100                  Modes
==========  ===================  ==========================  ===========
clk_core    1.0 GHz, 1,000 ps    1.1 GHz, 909.1 ps           F1, F2
clk_cfg     500 MHz, 2,000 ps    550 MHz, 1,818.2 ps         F1, F2
clk_hb      900 MHz, 1,111.1 ps  990 MHz, 1,010.1 ps         F1
clk_lb      750 MHz, 1,333.3 ps  825 MHz, 1,212.1 ps         F2
scan_clk    100 MHz, 10.0 ns     100 MHz, 10.0 ns            shift
==========  ===================  ==========================  ===========

clk_cfg is still clk_core divided by two in the on-block divider (section
2.3). The uncertainty stays 30 ps for setup (40 ps on clk_lb) and 10 ps for
hold.

The lane clocks keep their ratio to clk_core, 0.9 in F1 and 0.75 in F2, so
every figure that the design counts in cycles holds unchanged. The pointer
round trip of section 4 takes 5.76 ns in F1 and 6.36 ns in F2, which at
0.99 and 0.825 rows per ns is again 5.7 and 5.25 rows. The FIFO depth of 12
and the 4 rows of residual skew that it absorbs therefore stand as derived
in section 4. The figures below also stay in cycles and shrink in time.

=====================================  =====================  ===========  ==========
Figure                                 Cycles                 1.0 GHz      Grade 1100
=====================================  =====================  ===========  ==========
alignment window                       11 clk_core            11.0 ns      10.0 ns
frame read out                         256 clk_core, one      256.0 ns     232.7 ns
                                       beat each
swap to the first output beat          at most 6 clk_core     6.0 ns       5.45 ns
lane clock mux switch, F1 to F2        3 old and 3 new lane   7.33 ns      6.67 ns
                                       clock cycles
=====================================  =====================  ===========  ==========

17.2 Limits at the ports
------------------------

The neighbours' figures at the ports are given in time, not in cycles.
The demapper's data is valid from 50 ps to 40% of the lane period after its
edge, which is 404.0 ps in F1 and 484.8 ps in F2. Its stable part, 0.6 of
the period plus 50 ps, shrinks from 716.7 to 656.1 ps in F1 and from 850.0
to 777.3 ps in F2. The decoder still needs 500 ps of setup and 30 ps of
hold at the fec pins, and the AXI master still takes 1.1 ns of input and
output delay. The fec and AXI paths therefore lose the whole 10% of their
period, as listed below. The Jepara-ILV Interface, section 10, gives the
grade's port timing.

===========================  ========================  ===========  ==========
Ports                        Time left to the block    1.0 GHz      Grade 1100
===========================  ========================  ===========  ==========
fec outputs                  clk_core period less      500.0 ps     409.1 ps
                             500 ps
AXI inputs and outputs       clk_cfg period less       900.0 ps     718.2 ps
                             1.1 ns
===========================  ========================  ===========  ==========

Every bound that section 12 sets at one clk_core period (crossings,
quasi-static configuration, ports of the other mode and resets) is 909.1 ps
at both levels. For
static IR drop each SRAM is taken to draw 5.5 mW, the specification's
5 mW scaled with the clock, which makes 44 mW for the eight. The drop is
still shared as 1% in the lane and 2% at the top (section 9).

The read path of section 5.4 keeps one clk_core cycle. With the SRAM's
240 ps, the 30 ps uncertainty and the SRAM clocked 60 ps early, 699.1 ps
remain for the set select, the rotation, the wire and the register setup,
where the specification's period left 790 ps (estimate, typical-only SRAM
model).

17.3 Lane port budgets
----------------------

The lane's budgets are derived again at the grade's periods, in the same
way as in section 7. The dm minimum cannot keep the assumed insertion of
300 to 550 ps. L0 captures on the falling edge, so the hold margin before
the path's own delay is the minimum input delay plus T/2 less 10 ps. With
-500 ps that is -4.95 ps in F1 at 1,010.1 ps, where it was +45.6 ps at
1,111.1 ps. The spare lane's worst F1 hold at SS, +11.4 ps at dm_data[91]
in its sign-off on run spare_base, would fall to about -39 ps. In that
sign-off every one of the 199 dm inputs holds by less than the 50.5 ps
lost, at SS, TT and FF alike, so each would need repair, and with the
spare lane's 569 hold buffers that passes the lane's cap of 755.

The grade therefore assumes that the lane clock reaches the lane's
registers 150 to 450 ps after the top's clk_hb or clk_lb pin. Revision B
measured 184.0 to 200.6 ps at FF and 326.4 to 353.0 ps at SS (Jepara-ILV
Integration Notes, section 3.4), which keeps 34.0 ps above the early end
and 97.0 ps below the late end. The input delays follow below.

=====================  ===================  ==========  ==========
Input delay            Derivation           F1          F2
=====================  ===================  ==========  ==========
maximum                0.4 T + 50 - 150     304.0 ps    384.8 ps
minimum                50 + 0 - 450         -400.0 ps   -400.0 ps
=====================  ===================  ==========  ==========

T is the lane period (1,010.1 ps in F1 and 1,212.1 ps in F2). The margins
of the falling-edge capture before the path's own delay are computed below.

=========  ==============================  ================================  ================================
Margin     Derivation                      F1                                F2
=========  ==============================  ================================  ================================
setup      T/2 - maximum - uncertainty     505.1 - 304.0 - 30 = 171.0 ps     606.1 - 384.8 - 40 = 181.2 ps
hold       minimum + T/2 - uncertainty     -400.0 + 505.1 - 10 = 95.1 ps     -400.0 + 606.1 - 10 = 196.1 ps
=========  ==============================  ================================  ================================

The figures are computed from unrounded periods. On the same path the
spare lane's F1 hold at SS becomes about +60.9 ps (estimate), which is
+11.4 ps plus the 100 ps of the higher minimum, less the 50.5 ps of the
shorter half period.

The top's clock check must hold the arrival of every lane clock at the
lane's registers inside 150 to 450 ps at SS, TT and FF. This is tighter
than the 600 ps insertion target of section 8, which stays.

The row and row_pop budgets keep the specification's shares of the
clk_core period. R0 keeps 0.2 of the period (181.8 ps) to the pin, so the
row outputs get an output delay of 0.8 x 909.1 = 727.3 ps. row_pop reaches
the lane pin at 0.6 of the period, an input delay of 545.5 ps, and leaves
363.6 ps less 30 ps of uncertainty to reach the R0 load enables and the
read pointer. The lane's grade budgets are summarized below.

+------------------------+----------+--------------------------+---------------------+
| Lane port              | Clock    | Setup budget             | Hold budget         |
+========================+==========+==========================+=====================+
| dm_valid, dm_count,    | lane,    | input 304.0 ps (F1),     | input -400.0 ps     |
| dm_data                | falling  | 384.8 ps (F2)            |                     |
|                        | edge     |                          |                     |
+------------------------+----------+--------------------------+---------------------+
| row_valid, row_first,  | clk_core | output 727.3 ps          | output 0 ps         |
| row_data               |          |                          |                     |
+------------------------+----------+--------------------------+---------------------+
| row_pop                | clk_core | input 545.5 ps           | input 0 ps          |
+------------------------+----------+--------------------------+---------------------+
| cfg_*                  | none     | 909.1 ps from the pin    | none (crossing)     |
+------------------------+----------+--------------------------+---------------------+
| sts_*                  | none     | 909.1 ps to the pin      | none (crossing)     |
+------------------------+----------+--------------------------+---------------------+
| lane_rst_n, core_rst_n | none     | 909.1 ps from the pin    | none (asynchronous) |
+------------------------+----------+--------------------------+---------------------+

17.4 Footprint and spares
-------------------------

A grade 1100 part must fit wherever revision B was placed, and its lanes
must fit the same slots. The sign-off configurations hold the items below
against the routed databases that the grade replaces.

=========  ========================  ==============================================
Level      Held against              Items
=========  ========================  ==============================================
lane       the spare lane            ports, pins, pin order and outline (die
                                     49.356 x 73.98 um)
top        revision B                ports, pins, pin order and outline (die
                                     206.172 x 187.11 um)
=========  ========================  ==============================================

The spare plan of both levels is kept with the kit's RVT spares: the lane's
six clusters (section 14.4), the top's grid and pool (section 14.5), the
band clusters and positions of revision B (section 16.2), and every reach
rule. The dry mappings of the likely changes (section 16.3) are run again
on the grade's routed top. The south strip keeps its 35% density cap and
the positions of s3 and s4 (section 16.4). The fec output registers are
moved into the strip only if the grade's own timing shows a fec miss,
because about 81 fec flops there would take the strip back to revision A's
density, which overflowed.

17.5 Timing closure
-------------------

The work starts from the released layouts. The spare lane and revision B
are timed as they stand at the grade's constraints, in every mode at SS and
FF, and the gap is listed by clock and path class with the worst paths
read. The worst setup slack at SS of the main classes is listed below,
from the sign-off of run spare_base (lane) and run revb (top), with a
linear estimate at the grade that subtracts the time each class loses
(sections 17.2 and 17.3), and the figure measured on the unchanged layouts
at the grade's constraints (``make gap-1100``).

=====  ================================  ==========  ============  ================
Level  Path class                        Released    Grade (est.)  Grade (measured)
=====  ================================  ==========  ============  ================
lane   row outputs, R0 to the pin        +37.0 ps    +18.8 ps      +18.8 ps
lane   row_pop into the read pointer     +70.3 ps    +33.9 ps      +33.9 ps
lane   dm inputs, F1                     +201.9 ps   +41.7 ps      +41.8 ps
lane   lane clock registers, F1          +173.4 ps   +72.4 ps      +72.5 ps
top    read path, set select to the      +169.0 ps   +78.1 ps      +78.1 ps
       read rotate's data registers
top    fec outputs                       +189.0 ps   +98.1 ps      +98.1 ps
top    AXI outputs and cfg_irq           +487.5 ps   +305.7 ps     +305.7 ps
=====  ================================  ==========  ============  ================

The row paths lose only 18.2 and 36.4 ps, because their budgets scale with
the period. At the top the one-cycle read path binds, and the remedies
below are judged on it first.

Each failing path is closed by the first remedy of the list below that
closes it, and a later remedy is taken only where the earlier ones have
been tried on that path.

1. Placement that shortens the long wires of the path.
2. A smaller fan-out on the read sequencer's set select.
3. Lower latency of the clock tree at the path's capture registers, as far
   as the skew limits of 80 ps per domain and 100 ps across the hierarchy
   and the SRAMs' input hold allow.
4. Sizing and the kit's low-threshold flavours. SLVT cells must stay at
   most 35% of each level's cells by count, and the LVT and SLVT shares of
   each level are measured and listed in its run record.
5. An RTL change. Its reason must be a failing path that the
   implementation cannot close. It is written as a third patch, applied to
   a copy after the two version patches, and rtl/ and the released patches
   stay as they are. The cycle behaviour at the ports (Jepara-ILV
   Interface) is kept, so any added latency lies inside a lane ahead of its
   FIFO or is recovered inside the top.

The lane is laid out first, since its shift windows bind the top's tree.
Its windows are measured again on its routed layout as in section 14.8, and
the top's tree holds them at the tree stage and routed, with the tree-stage
targets of section 16.5 taken in the same proportion to the new windows.

17.6 Targets
------------

The grade's targets are listed below. Setup, flat timing and the lane clock
arrival are judged at the grade's clocks.

==========================================  ========================  ========================
Target                                      Lane                      Top
==========================================  ========================  ========================
setup at SS, every mode                     0 ps or more              0 ps or more
flat setup, every mode and corner           0 ps or more              0 ps or more
hold on the views, every mode and corner    0 ps or more              0 ps or more
flat hold at FF, paths with a top segment   not applicable            +5 ps or more, by class
hold inside the lane at FF                  +4.2 ps or more (F1,      not applicable
                                            F2), +3.5 ps or more
                                            (shift)
hold buffers                                755 at most               300 at most
gcells over capacity                        0                         0
cell area                                   2,473 um² at most         2,217 um² at most
power                                       5.73 mW at most           101.72 mW at most
SLVT share by count                         35% at most               35% at most
lane clock arrival at the lane registers    not applicable            150 to 450 ps, every
                                                                      corner
==========================================  ========================  ========================

Congestion is read on the global route before detailed routing and again
after the routed repairs, by the project's check and by the router's own
overflow tables. It matters most in the top's south strip,
where half of revision B's placement trials left one gcell over. Cell area
may grow by at most 5%, from the spare lane's 2,355.4 um² (1.05 x 2,355.4 =
2,473.2 um²) and revision B's 2,111.5 um² (1.05 x 2,111.5 = 2,217.1 um²).

Power grows with the clock, and a cap of 1.1 times the released figure
would leave nothing for the remedies. For the spare lane it would be
1.1 x 5.1095 = 5.6205 mW, which the clock alone uses up before any
low-threshold cell, hold buffer or added area. The unchanged spare lane and
revision B are therefore measured first at the grade's clocks and activity,
and each level's cap is 1.02 times its own figure, rounded up to 0.01 mW.
The 2% pays for the low-threshold leakage, the added area and the hold
buffers. The figures are listed below.

=====  ========================  ===================  ===========
Level  Unchanged layout          Power at the grade   Cap
=====  ========================  ===================  ===========
lane   spare lane                5.615 mW             5.73 mW
top    revision B                99.718 mW            101.72 mW
=====  ========================  ===================  ===========

Both figures come from ``make gap-1100``, on the workload at 990 MHz with
clk_core at 1.1 GHz at TT. The top's figure counts each lane at the spare
lane's 5.615 mW and each SRAM at 5.5 mW.

17.7 Testbench at the grade's clocks
------------------------------------

The released testbench and the clock mux testbench hold the lane clocks'
half-periods as constants (555 / 556 ps and 666 / 667 ps), and only
clk_core's period is a run argument (``+period_ns``). The grade's bench is
the released testbench with ``tests/grade_1100_bench.patch`` applied to the
copy after the two version patches. It makes the half-periods run arguments
(``+hb_high_ns``, ``+hb_low_ns``, ``+lb_high_ns`` and ``+lb_low_ns``) with
the released values as defaults, and it must change nothing else. The
grade's runs use the arguments below.

===========  ===================  ===========================================
Clock        Half-periods         Arguments
===========  ===================  ===========================================
clk_core     period 909.1 ps      ``+period_ns=0.9091``
clk_hb       505.0 / 505.1 ps     ``+hb_high_ns=0.505 +hb_low_ns=0.5051``
clk_lb       606.0 / 606.1 ps     ``+lb_high_ns=0.606 +lb_low_ns=0.6061``
===========  ===================  ===========================================

The workload runs at these clocks for the grade's throughput, which must
again be 256 beats per frame in consecutive clk_core cycles, and for the
activity that the power figures use. The mux switch is simulated at the
grade's clocks on the RTL and on the netlist. Each switch must complete
within 3 old and 3 new clock cycles with no pulse shorter than half the
faster period, which the clock mux testbench takes as 505.05 ps less its
1 ps clock resolution.

The counter clear and freeze are simulated at the grade's clocks as the
testbench steps them in 1 ps: clk_core at 910 ps, clk_hb at 1,010 ps and
clk_lb at 1,212 ps. The clear replays traffic every 1,111 clk_core cycles,
which must be a whole number of clk_hb periods. In 1 ps steps 1,000 periods
are met only at a whole-ns clk_core, so the released testbench fails these
clocks at that check alone. At the stepped clocks the replay is exactly
1,001 clk_hb periods, and ``make check-counters-1100`` runs the testbench
with ``tests/grade_1100_counters.patch``, which accepts any whole number.
The run passes with 83 frames checked, covering the clear 0 to 3 cycles
ahead of a counted frame end, an incomplete set and an alignment error in
both clk_cfg phases, and the freeze written 2 and 3 cycles ahead of a frame
end. A run at clk_core 912 ps must fail on the replay check. The nominal
909.1 ps cannot be stepped, because the testbench's edge arithmetic would
drift from the simulated clock, so it is not run. The sign-off's own bench
runs the counters at 1.0 ns with the released lane clocks.

17.8 Grade 1100 parts at 1.0 GHz
--------------------------------

The grade's routed top, with its lanes, is also timed at the
specification's constraints in every mode at SS and FF, so that the
Jepara-ILV Integration Notes can state whether a grade 1100 part may stand
in a 1.0 GHz socket. Every period is then longer and every figure at the
ports is the specification's. The lane's dm margins grow with the half
period, to +145.6 ps for hold and +181.2 ps for setup in F1 with the
grade's assumed insertion, against +95.1 and +171.0 ps at the grade. The
result of that run (``make check-socket``) is a pass: every mode at SS and
FF keeps setup and hold at or above 0, at worst +162.2 ps of setup and
+4.8 ps of hold flat, so a grade 1100 part may stand in a 1.0 GHz socket
(Jepara-ILV Integration Notes, section 11.3).

18. Memory derivative M64
=========================

The derivative M64 builds revision B (version 3, 1.0 GHz, modes F1, F2 and
shift) on a second memory cut, so that the block does not depend on the
256x128 macro alone. It is the configuration ``ilv_top_m64`` of the module
``ilv_top``, on the spare lane's views, with the names of clocks, modes and
ports of revision B. A derivative part drops into revision B's place.

18.1 Memory
-----------

Each bank's 256x128 SRAM is replaced by two of the kit's 256x64 SRAMs
(``fakeram_256x64``). The 256x64 has the 256x128's pin kinds and timing
arcs, at half the word and half the height, as listed below.

================  ==================  ==================
Item              fakeram_256x128     fakeram_256x64
================  ==================  ==================
Words x bits      256 x 128           256 x 64
Size              16.72 x 84.0 um     16.72 x 42.0 um
Pins              left edge, M4       left edge, M4
Supply pins       M4 bars             M4 bars
Instances         8                   16
================  ==================  ==================

The bank wrapper ``ilv_sram_2x256x64`` holds the two halves. The low half
(``u_ram_low``) stores bits 63:0 and the high half (``u_ram_high``) bits
127:64, and both take the bank's clock, address, chip enable and write
enable. The wrapper has the ports of ``ilv_sram_256x128``. The change is
``eco/m64_memory.patch``, applied to the copy of rtl/ and tb/ after the two
version patches. It adds the wrapper and instantiates it in place of the
256x128 wrapper, and changes nothing else, so the bank assignment, the
arbiter, the read sequencer, the read rotate, the column shuffle, the
register file and version 3 (ID 0x494C5603) are revision B's.

18.2 Floorplan
--------------

The outline, the ports, the pins and the pin order are revision B's, held
by the sign-off configuration against revision B's routed top, as in
section 16.1. The lane row, the routing band, the pin channels and the east
strip keep revision B's sizes. The south strip keeps its rows, its 35%
density cap over the hot span and the spare clusters s3 and s4.

Each bank's two halves stand one above the other where its 256x128 stood,
mirrored as the bank was, so that both face the pair's pin channel. The
high half's top edge is the 256x128's top edge (92.064 um). Two halves are
exactly as tall as the 256x128 (2 x 42.0 um), so any gap between them makes
the stack taller than the slot. The halves' M4 obstructions cover them
whole and count as wide metal, which the kit's spacing table keeps 0.072 um
from other metal, and the gap is kept on the 0.048 um M4 track grid so
that the high half's pins stay on tracks. The gap is therefore two tracks,
0.096 um, and the low half stands 0.096 um lower than the 256x128 did, at
7.968 um, inside the south strip's 0.54 um row halo. The strip's top
full-width row (7.02 to 7.29 um) stays clear of the halo's new edge at
7.428 um, so the strip keeps every row. A gap of one track (0.048 um) left
the router eight M4 spacing faults, one between the halves of each bank.

The halves' origins are listed below, in um. Each x is revision B's.

======  =============  =========  =========  =========
Bank    Orientation    x          Low half   High half
======  =============  =========  =========  =========
0       MY             1.296      7.968      50.064
1       MY             48.168     7.968      50.064
2       MY             95.094     7.968      50.064
3       MY             141.966    7.968      50.064
4       R0             31.320     7.968      50.064
5       R0             78.246     7.968      50.064
6       R0             125.118    7.968      50.064
7       R0             172.044    7.968      50.064
======  =============  =========  =========  =========

18.3 Power grid and IR drop
---------------------------

The top's grid of section 16 is kept. Its M5 straps (4.32 um pitch) cross
the M4 supply bars of every half, and a macro grid connects them. Each half
is an SRAM of its own and is taken at the specification's 5 mW for power
and IR drop, as the 256x128 is, so the sixteen halves add 80 mW of assumed
power and the static drop at the top must stay within its 2%.

18.4 Clock tree
---------------

The tree reaches sixteen SRAM clock pins in place of eight. The halves are
held off the tree while it is built, and both halves of a bank are then
hung on one clock buffer, placed midway between their clock pins and fed
from the level of the tree that puts the low half nearest 90 ps ahead of
the bank interface, as for revision B's SRAMs (section 16.5). The divider
hangs on the clk_core root as in revision B.

The lane windows in shift are those of section 16.5. The flow balances them
at SS, TT and FF together, since release 2.1 found that a balance judged at
FF alone can leave the routed early end short at SS. The aims per corner,
inside the windows, are listed below. Each early aim stands 6 to 8 ps
above the window's early end, about twice the drift from the tree stage to
the routed top that revision B showed (1.4, 2.3 and 3.9 ps at FF, TT and
SS). The late aims are the windows' own, since revision B's late ends came
4 to 10 ps earlier once routed. Where every lane is late, delay goes on
scan_clk ahead of the clk_hb and clk_lb test muxes. A lane that is still
late then gets a buffer on its own lane-clock pins, the strongest that
keeps it within its aims at every corner. The register file's scan_clk
input then gets delay, as on the grade's top (section 17.5), until every
lane configuration input meets hold at every corner. Every lane clock's arrival at the lane
registers must stay within revision B's.

======  ================  ==================
Corner  Window            Aims of the flow
======  ================  ==================
FF      25 to 100.0 ps    31 to 100.0 ps
TT      30 to 136.4 ps    36 to 136.4 ps
SS      40 to 181.8 ps    46 to 181.8 ps
======  ================  ==================

18.5 Spares
-----------

The spare plan is revision B's: the grid, the pool, the band clusters and
RVT spares, with every placed standard cell within 30 um of a free spare of
each kind. Revision B's band clusters b2 to b4 stand 30 um apart, which
left b3 and b4 30.02 um apart once placed, past the band's 30 um spacing.
On the derivative b3, b4 and b5 move to 89, 118 and 147 um, so that
neighbouring band clusters stand at most 29 um apart. The dry mappings of
the likely changes (a) to (d) of section 16.3 run again on the derivative.

18.6 Targets
------------

The derivative's targets are listed below. Hold follows revision B
(section 16.6).

=========================  ============================================
Item                       Target
=========================  ============================================
Setup at SS, F1 and F2     at least +150 ps
Hold on the views          at least 0 in every mode and corner
Flat hold at FF            at least +5 ps on every path with a top segment, per class
Hold buffers               at most 300
Cell area                  at most 2,150 um²
Power                      at most 156.64 mW
Static drop at the top     at most 2% per rail
Congestion                 no gcell over capacity before detailed routing and after the routed repairs
Route violations           0
=========================  ============================================

The cell area is revision B's 2,111.5 um² plus the buffering of eight more
macros' address, control and clock pins. The stacked halves move half of
each bank's write data pins 40 um further from the lanes (the low half's,
27 to 45 um above the south edge) and half of its read data pins 40 um
further from the south strip (the high half's), so the derivative's data
wires are longer than revision B's. Timing-driven global placement repaired
slew and wire length on a half-spread placement and buffered 407 of the
1,024 write data pins. The derivative is therefore placed without it, and
the repair on the final placement buffered 2 of them.

Setup is repaired to 170 ps on the filled route, with the tree as built, in
a session of its own at the slow corner on the F1 and then the F2
constraints, ahead of the routed hold repair. Revision B repairs it inside
the detailed route step, where on the derivative the router took the whole
repair back for its cost in hold slack. The same session then sizes down the
cells on paths that keep 170 ps, since the placement repair, on ideal
clocks, sized up about 7,000 cells for dm paths that the tree then met. The power cap is derived from
revision B's sign-off report. Each 256x64 view has the 256x128's clock pin
energy (1.345 pJ) and leakage, and the SRAM clock runs every cycle, so
each half draws about a 256x128's Liberty power, and every half is taken at
5 mW besides. The cap is 1.02 times revision B's power with a second set of
its eight SRAMs at their Liberty power and the assumed 5 mW each:
1.02 x (90.80 + 22.77 + 40.0) = 156.64 mW. This counts every half at a
256x128's clock, leakage and control power, and so slightly over-counts the
data pins.

18.7 Function
-------------

The function is shown unchanged in three ways. A directed testbench drives
the 256x128 wrapper and the two-half wrapper side by side with the
testbench's models and compares the read data every cycle. The workload,
the mux switch, the throughput of 256 beats a frame and the mutants run on
the patched sources, with mutants on the halves. The testbench takes the
256x64 model and the pin checks of the halves from
``tests/m64_bench.patch``, applied to the copy after the memory patch. The
SRAM monitors are bound to both macro kinds with a slot for each half, both
halves of a bank must show the same chip enable, write enable and address
at every clock edge, a bank's writes are counted once, and the start check
expects one monitor a bank on the released tops and two on the derivative.
A half's chip enable or write enable stuck at 1 changes nothing at the
ports, because every address is written again before it is next read, so
the pin checks alone must kill those mutants. The workload must also end
BENCH PASS on the derivative's routed netlist.
