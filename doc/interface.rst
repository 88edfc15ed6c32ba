.. ---------------------------------------------------------------------------
.. interface.rst : ports, timing and registers of the deinterleaver
.. ---------------------------------------------------------------------------

====================
Jepara-ILV Interface
====================

1. Interfaces
=============

Jepara-ILV takes demapper beats from four carriers on the north side and
delivers deinterleaved 512-bit beats to the FEC decoder on the south side.
It is configured through an AXI4-Lite slave on the east side, and its scan
and test pins are on the west side. The top level is ``ilv_top``. The lane
partition ``ilv_lane`` is placed four times inside it, and its ports are
given for the integration of the partition.

A port's clock is the clock at whose rising edge it is launched or captured,
except that the lanes capture the demapper beats on the falling edge
(section 4). All reset inputs are active low.

2. Top-level ports
==================

The ports of ``ilv_top`` are listed below. N is the lane number, 0 to 3.

==================  ===  =====  ===========  =============================================
Port                Dir  Width  Clock        Description
==================  ===  =====  ===========  =============================================
dmN_valid           in   1      lane N       beat valid
dmN_count           in   6      lane N       number of LLRs in the beat, 0 to 32
dmN_data            in   192    lane N       LLRs of the beat (section 3.1)
clk_hb              in   1                   lane clock in F1, 900 MHz
clk_lb              in   1                   lane clock in F2, 750 MHz
lane_rst_n          in   4      async        reset of lane N in bit N
fec_valid           out  1      clk_core     output beat valid
fec_first           out  1      clk_core     first beat of a frame
fec_last            out  1      clk_core     last beat of a frame
fec_data            out  512    clk_core     output beat (section 3.2)
s_axi_awaddr        in   12     clk_cfg      write address
s_axi_awvalid       in   1      clk_cfg      write address valid
s_axi_awready       out  1      clk_cfg      write address ready
s_axi_wdata         in   32     clk_cfg      write data
s_axi_wstrb         in   4      clk_cfg      write byte strobes
s_axi_wvalid        in   1      clk_cfg      write data valid
s_axi_wready        out  1      clk_cfg      write data ready
s_axi_bresp         out  2      clk_cfg      write response, always OKAY
s_axi_bvalid        out  1      clk_cfg      write response valid
s_axi_bready        in   1      clk_cfg      write response ready
s_axi_araddr        in   12     clk_cfg      read address
s_axi_arvalid       in   1      clk_cfg      read address valid
s_axi_arready       out  1      clk_cfg      read address ready
s_axi_rdata         out  32     clk_cfg      read data
s_axi_rresp         out  2      clk_cfg      read response, always OKAY
s_axi_rvalid        out  1      clk_cfg      read data valid
s_axi_rready        in   1      clk_cfg      read data ready
cfg_rst_n           in   1      async        register file reset
cfg_clk_o           out  1                   clk_cfg forwarded to the AXI master
cfg_irq             out  1      clk_cfg      interrupt, active high
clk_core            in   1                   core clock, 1.0 GHz
core_rst_n          in   1      async        core reset
scan_clk            in   1                   scan shift clock, 100 MHz
scan_en             in   1      scan_clk     scan shift enable
test_mode           in   1      static       1 in scan test, 0 in operation
scan_in             in   20     scan_clk     scan chain inputs
scan_out            out  20     scan_clk     scan chain outputs
==================  ===  =====  ===========  =============================================

The lane N clock is clk_hb or clk_lb, as LANEn_CTRL.clk_sel selects.
Chains 4N to 4N + 3 run through lane N, and chains 16 to 19 through the
top's own logic. Until the chains are stitched in the layout, scan_out is
tied to 0 in the RTL.

3. Data formats
===============

3.1 Demapper beat
-----------------

A beat is launched by the demapper at a rising edge of the lane clock at which
dmN_valid is 1, and the lane samples it at the falling edge that follows. It
carries dmN_count LLRs, and a count above 32 is taken as 32. LLR i (i = 0 to
count - 1) lies in ``dmN_data[i*W +: W]`` as a two's complement value, and its
sign bit is ``dmN_data[i*W + W - 1]``. Bits above the last LLR are ignored,
and so are beats while LANEn_CTRL.enable is 0. The width W is set by
LANEn_CTRL.format, as listed below.

======  =========  =======
format  LLR width  W
======  =========  =======
0       4 bits     4
1       5 bits     5
2       6 bits     6
3       6 bits     6 (reserved code)
======  =========  =======

A frame on each carrier is one marker beat of 32 LLRs followed by 8,192
LLRs. The marker beat is full, and the signs of its LLRs carry the marker
pattern of LANEn_MARKER, bit i in LLR i. The lane normalizes each LLR to 4
bits as the Jepara-ILV Specification (section 3.2) defines.

3.2 Output beat
---------------

A frame is delivered as 256 beats in consecutive clk_core cycles, with
fec_first on beat 0 and fec_last on beat 255. Beat k carries LLR 32k + i of
every lane's frame, for i = 0 to 31, as 4-bit two's complement values. Lane
j's LLR lies in the column given below. While fec_valid is 0, fec_data has
no meaning, and fec_first and fec_last are 0.

================  ==============================================
CTRL.shuffle      Bits of lane j's LLR 32k + i in fec_data
================  ==============================================
0 (interleaved)   ``fec_data[4*(4*i + j) +: 4]``
1 (identity)      ``fec_data[128*j + 4*i +: 4]``
================  ==============================================

With the interleaved order each group of four columns holds one LLR of every
carrier. CTRL.shuffle is sampled when a frame's read starts, so a change
applies from the next frame.

Frames leave in the order in which they were completed. fec_valid is 0
between frames, because a carrier frame lasts longer than 256 clk_core
cycles at either lane rate.

4. Port timing
==============

Port budgets count from the mean arrival of the port's clock at the
registers that launch or capture it, not from the clock pin. The AXI ports
count from the edge of cfg_clk_o at its pin, since the AXI master runs
on that clock. The top's port timing is listed below, with each delay given
as minimum / maximum.

+--------------------------+--------+-----------+-------------------+-------------------+
| Ports                    | Mode   | Clock     | Input delay       | Output delay      |
+==========================+========+===========+===================+===================+
| dmN_valid, dmN_count,    | F1     | clk_hb    | 0.050 / 0.444 ns  |                   |
| dmN_data                 |        |           |                   |                   |
+--------------------------+--------+-----------+-------------------+-------------------+
| dmN_valid, dmN_count,    | F2     | clk_lb    | 0.050 / 0.533 ns  |                   |
| dmN_data                 |        |           |                   |                   |
+--------------------------+--------+-----------+-------------------+-------------------+
| fec_valid, fec_first,    | F1, F2 | clk_core  |                   | -0.030 / 0.500 ns |
| fec_last, fec_data       |        |           |                   |                   |
+--------------------------+--------+-----------+-------------------+-------------------+
| s_axi_* inputs           | F1, F2 | cfg_clk_o | 0 / 1.1 ns        |                   |
+--------------------------+--------+-----------+-------------------+-------------------+
| s_axi_* outputs, cfg_irq | F1, F2 | cfg_clk_o |                   | 0 / 1.1 ns        |
+--------------------------+--------+-----------+-------------------+-------------------+
| core_rst_n, cfg_rst_n,   | F1, F2 | none      | asynchronous, 1.0 |                   |
| lane_rst_n               |        |           | ns to the         |                   |
|                          |        |           | synchronizers     |                   |
+--------------------------+--------+-----------+-------------------+-------------------+
| every port               | shift  | scan_clk  | 0 / 4.0 ns        | 0 / 4.0 ns        |
+--------------------------+--------+-----------+-------------------+-------------------+

The dm inputs change between 50 ps and 40% of the lane period after a rising
edge of the lane clock at the top's clk_hb or clk_lb pin. The lane samples
them at the falling edge of its clock at its input registers, which comes
300 to 550 ps of insertion delay plus half a period after that edge, inside
the window. The lane's dm budgets are derived from this in the
Jepara-ILV Specification, section 7. The top has no registers of its own
on clk_hb or clk_lb, so its constraints count the figures of the table above
from the lane clock's edge at the top's pin, and sign-off checks the window
from the pin.

The decoder needs 500 ps of setup and 30 ps of hold at the fec pins. The
AXI master sees 1.1 ns of input and output delay in each direction on
clk_cfg, which is forwarded at cfg_clk_o. Inputs are driven by a
BUFx4_ASAP7_75t_R cell and outputs drive 10 fF.

Each reset must be held low for at least two cycles of the slowest clock of
its domain. For lane_rst_n the slowest clock is the slower of clk_hb and
clk_lb among those that run. Assertion takes effect asynchronously, and
release is synchronized inside the block.

5. Lane ports
=============

The ports of ``ilv_lane`` are listed below. The lane's clocks are its
clk_hb, clk_lb and clk_core pins, and its lane clock is the output of its
clock mux.

===============  ===  =====  ==========  ==================================================
Port             Dir  Width  Clock       Description
===============  ===  =====  ==========  ==================================================
dm_valid         in   1      lane        beat valid
dm_count         in   6      lane        number of LLRs in the beat
dm_data          in   192    lane        LLRs of the beat
clk_hb           in   1                  F1 source of the lane clock
clk_lb           in   1                  F2 source of the lane clock
clk_core         in   1                  core clock for the FIFO read side and R0
lane_rst_n       in   1      async       lane reset, raw
core_rst_n       in   1      async       core reset, raw
cfg_enable       in   1      clk_cfg     lane enable, synchronized inside
cfg_clk_sel      in   1      clk_cfg     clock select to the mux, 0 = clk_hb, held 0 in
                                         configuration reset
cfg_format       in   2      clk_cfg     LLR format, quasi-static
cfg_scale        in   8      clk_cfg     scale, quasi-static
cfg_sat          in   3      clk_cfg     saturation level, quasi-static
cfg_marker       in   32     clk_cfg     marker sign pattern, quasi-static
cfg_tolerance    in   5      clk_cfg     marker tolerance, quasi-static
sts_locked       out  1      lane        1 while the lock machine is LOCKED
sts_overflow     out  1      lane        sticky, a row was dropped at a full FIFO
sts_marker_miss  out  1      lane        sticky, a marker was missed
row_valid        out  1      clk_core    a row is at the head (R0)
row_first        out  1      clk_core    the head row is the first of a frame
row_data         out  128    clk_core    the head row, LLR k in bits 4k + 3 to 4k
row_pop          in   1      clk_core    takes the head row
scan_en          in   1      scan_clk    scan shift enable
test_mode        in   1      static      1 in scan test
scan_in          in   4      scan_clk    scan chain inputs
scan_out         out  4      scan_clk    scan chain outputs, tied to 0 in the RTL
===============  ===  =====  ==========  ==================================================

The dm inputs are captured on the falling edge of the lane clock. The
sticky flags are cleared while the lane's synchronized enable is 0. All three
sts_* outputs are held at 0 while the lane's front end is in reset, because
the lane clock is stopped and cannot clear the flags. A row is transferred
at a rising edge of clk_core at which row_valid and row_pop are both 1. The
next row, if the FIFO holds one, is at the head after that edge, so a row
can be taken every cycle. row_pop while row_valid is 0 has no effect. The
lane's port budgets are derived in the Jepara-ILV Specification, section 7.

6. Registers
============

6.1 Register map
----------------

The registers are 32 bits wide at word-aligned byte addresses, and address
bits 1:0 are ignored. The map is listed below, with n the lane number.

=================  ===================  ======  =========================================
Offset             Name                 Access  Content
=================  ===================  ======  =========================================
0x000              ID                   RO      block identifier
0x004              CTRL                 RW      output column order, counter clear and freeze
0x008              STATUS               RO      lane status and set states
0x00C              IRQ_STATUS           W1C     interrupt events
0x010              IRQ_ENABLE           RW      interrupt enables
0x020              FRAME_COUNT          RO      frames delivered, wraps
0x024              ALIGN_ERRORS         RO      alignment errors, saturating
0x028              INCOMPLETE_FRAMES    RO      incomplete sets, saturating
0x100 + 0x10 n     LANEn_CTRL           RW      lane enable and configuration
0x104 + 0x10 n     LANEn_MARKER         RW      marker sign pattern
0x108 + 0x10 n     LANEn_STATUS         RO      lane status
=================  ===================  ======  =========================================

Every other address reads 0 and ignores writes. Bits that no field below
names are reserved, read 0 and ignore writes. RO registers ignore writes.
After reset LANEn_CTRL reads 0x00027208.

6.2 Fields
----------

The fields of each register are listed below.

=================  =====  ===============  ======  ==========  ===============================================
Register           Bits   Field            Access  Reset       Meaning
=================  =====  ===============  ======  ==========  ===============================================
ID                 31:0   id               RO      0x494C5603  "ILV" and version 3
CTRL               0      shuffle          RW      0           0 carrier-interleaved, 1 identity (section 3.2)
CTRL               1      clear_counters   WO      0           1 clears the three counters (section 6.4), reads 0
CTRL               2      freeze_counters  RW      0           1 holds the three counters (section 6.5)
STATUS             3:0    locked           RO      0           lane n LOCKED, in bit n
STATUS             7:4    overflow         RO      0           lane n overflow flag, in bit 4 + n
STATUS             11:8   marker_miss      RO      0           lane n marker miss flag, in bit 8 + n
STATUS             12     set0_reading     RO      0           set 0 is being read
STATUS             13     set1_reading     RO      0           set 1 is being read
IRQ_STATUS         0      frame_done       W1C     0           a frame's last beat was delivered
IRQ_STATUS         1      align_error      W1C     0           the alignment window expired
IRQ_STATUS         2      incomplete       W1C     0           a set was ended as incomplete
IRQ_STATUS         3      overflow         W1C     0           an enabled lane's overflow flag rose
IRQ_ENABLE         3:0    enable           RW      0           bit b passes IRQ_STATUS bit b to cfg_irq
FRAME_COUNT        31:0   frames           RO      0           frames delivered, incremented after fec_last
ALIGN_ERRORS       15:0   align_errors     RO      0           alignment errors, stops at 0xFFFF
INCOMPLETE_FRAMES  15:0   incomplete       RO      0           incomplete sets, stops at 0xFFFF
LANEn_CTRL         0      enable           RW      0           1 runs the lane
LANEn_CTRL         1      clk_sel          RW      0           0 clk_hb (F1), 1 clk_lb (F2)
LANEn_CTRL         3:2    format           RW      2           LLR width code (section 3.1)
LANEn_CTRL         11:4   scale            RW      0x20        unsigned, 3 integer and 5 fraction bits
LANEn_CTRL         14:12  sat              RW      7           saturation level L, output in -L to +L
LANEn_CTRL         20:16  tolerance        RW      2           sign bits that may differ in a marker match
LANEn_MARKER       31:0   marker           RW      0xB2E14D3C  sign of LLR i of the marker, in bit i
LANEn_STATUS       0      locked           RO      0           lane n is LOCKED
LANEn_STATUS       1      overflow         RO      0           lane n overflow flag
LANEn_STATUS       2      marker_miss      RO      0           lane n marker miss flag
=================  =====  ===============  ======  ==========  ===============================================

The lane status bits are the lane's flags synchronized into clk_cfg, so they
follow the lane by two to three clk_cfg cycles, and they read 0 while the
lane is in reset. After core_rst_n the first frame is written into set 0.
The counters are kept in the clk_core domain and are cleared by core_rst_n
and by CTRL.clear_counters.

An event sets its IRQ_STATUS bit at the first clk_cfg edge after the
clk_core edge at which it is counted, or would be counted, and a zero-delay
simulation sets it at that edge when it is also a clk_cfg edge.
IRQ_STATUS.overflow is set when a lane's synchronized overflow flag rises
while that lane's LANEn_CTRL.enable is 1, one clk_cfg edge after the lane's
overflow bit in STATUS rises. cfg_irq is the OR of the IRQ_STATUS bits whose
enable is set, registered on clk_cfg.

Version 1 of the block (release 1.0) reads ID 0x494C5601 and has no
CTRL.clear_counters. Bit 1 of CTRL is reserved there. Version 2 (releases
1.1 to 1.3) reads ID 0x494C5602 and has no CTRL.freeze_counters, and bit 2
of CTRL is reserved there.

6.3 Configuration use
---------------------

After a write of LANEn_CTRL.enable, beats launched from the fourth rising
edge of the lane clock after the clk_cfg edge at which BVALID of the write
rises follow the new enable, and earlier beats may follow either value.

The lane uses format, scale, sat, tolerance and marker from copies that it
loads only while its synchronized enable is 0. A write that sets enable may
carry new values of these fields in the same access, and the lane starts with
them. A change of these fields while the lane is enabled is not allowed. It
has no effect until the lane has been disabled, when the copies load the new
values.

clk_sel goes to the lane's clock mux without a copy, and it is held at 0
(clk_hb) while the register file is in reset. It must be changed only while
the lane is disabled. A change while enabled switches the lane clock without
a glitch (Jepara-ILV Specification, section 2.4), but the beats around the
switch are sampled on the wrong clock and the frame is lost.

6.4 Counter clear
-----------------

A write of 1 to CTRL.clear_counters, with WSTRB bit 0 set, clears FRAME_COUNT,
ALIGN_ERRORS and INCOMPLETE_FRAMES together. The bit is not stored and reads
0, and a write of 0 has no effect. CTRL.shuffle is written by the same access
as by any other write to CTRL.

The clear is decoded from the held write in clk_cfg, so it lasts the one
clk_cfg cycle that starts at the edge H at which the later of the write's two
channels is accepted. clk_cfg is clk_core divided by two, so H is also a
clk_core edge, and the clear covers the two clk_core edges after it. The
timing is listed below in cycles after H.

=================================================  =======  ========
Event                                              clk_cfg  clk_core
=================================================  =======  ========
Counters hold 0                                    0.5      1
Last edge at which the clear acts                  1        2
BVALID rises, other CTRL fields take the write     1        2
First edge at which an event is counted again      1.5      3
=================================================  =======  ========

An event that would be counted at either clk_core edge of the clear is not
counted, because the clear wins. FRAME_COUNT counts at the clk_core edge that
ends the cycle in which fec_last is 1, so a fec_last in either clk_core cycle
of the clk_cfg cycle that starts at H is not counted, one in the cycle before
H is counted and then cleared, and one in the cycle after is counted. The
clear leaves IRQ_STATUS alone, so an event that is not counted still sets its
bit. A read whose address is accepted at H or later returns the cleared count
and the events counted since. A read accepted one clk_cfg cycle before H
returns the count before the clear.

6.5 Counter freeze
------------------

While CTRL.freeze_counters is 1, FRAME_COUNT, ALIGN_ERRORS and
INCOMPLETE_FRAMES keep their values, so that software reads the three as
one snapshot. An event in that time is not counted, and it still sets its
IRQ_STATUS bit. CTRL.clear_counters still clears the counters while they
are frozen, since the clear wins. The bit is written with CTRL.shuffle under
WSTRB bit 0, and a write with WSTRB bit 0 clear leaves it unchanged.

The bit is stored in clk_cfg at the edge after H, the edge at which the
later of the write's two channels is accepted, and the counters in clk_core
see it from the clk_core edge after that. The timing is listed below in
cycles after H, for a write that sets the bit and for one that clears it.

====================================================  =======  ========
Event                                                 clk_cfg  clk_core
====================================================  =======  ========
Last edge at which an event is counted (write of 1)   1        2
First edge at which an event is not counted           1.5      3
Last edge at which an event is not counted (write 0)  1        2
First edge at which an event is counted again         1.5      3
BVALID rises, CTRL reads the new value                1        2
====================================================  =======  ========

A write that sets both clear_counters and freeze_counters clears the
counters at the two clk_core edges after H and holds them at 0 from the
third. cfg_rst_n clears the bit, so counting resumes after that reset.
core_rst_n clears the counters and leaves the bit, which lies in the
register file.

7. AXI4-Lite slave
==================

The slave runs on clk_cfg and follows the AXI4-Lite protocol. It holds one
write and one read at a time. The write address and write data are accepted
independently, in either order. The write takes effect at the clk_cfg edge
after the later of the two has been accepted, and BVALID rises at that edge.
AWREADY and WREADY stay low from the acceptance of their channel until the
write response has been accepted. The read data is returned with RVALID one
cycle after the read address is accepted, and ARREADY stays low until the
read response has been accepted. A write and a read can be in progress
together.

A byte of a register is written only where its WSTRB bit is 1. A write to
IRQ_STATUS clears each bit that is 1 in the written data, within the bytes
that WSTRB enables, and leaves the others. BRESP and RRESP are always OKAY.

8. Resets at the ports
======================

The ports' behaviour during and after each reset is listed below. The
effect inside the block is described in the Jepara-ILV Specification,
section 2.6.

+------------------+----------------------------------+--------------------------------------+
| Reset            | Ports during reset               | After release                        |
+==================+==================================+======================================+
| cfg_rst_n        | AWREADY, WREADY and ARREADY are  | A request held by the master is      |
|                  | 0. RVALID, BVALID and cfg_irq    | accepted within four clk_cfg cycles. |
|                  | fall within one clk_cfg cycle.   | The registers hold their reset       |
|                  | cfg_clk_o keeps running. The     | values, so all lanes are disabled    |
|                  | lanes' clock selects go to       | and select clk_hb.                   |
|                  | clk_hb at the assertion.         |                                      |
+------------------+----------------------------------+--------------------------------------+
| core_rst_n       | fec_valid, fec_first and         | No beat is delivered until a frame   |
|                  | fec_last are 0, and a frame      | has been paired and written from its |
|                  | being delivered is cut off.      | first row, so fec_valid stays 0 for  |
|                  | cfg_clk_o keeps running.         | at least one frame time.             |
+------------------+----------------------------------+--------------------------------------+
| lane_rst_n[n]    | Beats of lane n are ignored. The | A beat launched at the eighth rising |
|                  | lane clock of lane n stops. The  | edge of the selected clock after the |
|                  | status bits of lane n in STATUS  | release, or later, is accepted, one  |
|                  | and LANEn_STATUS read 0.         | launched at the seventh may be, and  |
|                  |                                  | earlier beats are ignored. The lane  |
|                  |                                  | hunts for the marker.                |
+------------------+----------------------------------+--------------------------------------+
| core_rst_n and   | clk_cfg and cfg_clk_o stop,      | clk_cfg restarts when either reset   |
| cfg_rst_n        | since the divider is held in     | is released.                         |
| together         | reset. The lanes' clock selects  |                                      |
|                  | are held at clk_hb.              |                                      |
+------------------+----------------------------------+--------------------------------------+

9. Concurrent requests
======================

The outcome of every case in which two requests meet on one address or
resource is listed below.

+--------------------------------+--------------------------------------------------------------+
| Case                           | Outcome                                                      |
+================================+==============================================================+
| two lanes write one bank in    | Cannot happen. The four lanes are popped together, so one    |
| one cycle                      | row number r is written per cycle, and its rows go to banks  |
|                                | (L + r) mod 4 of the set, which are four different banks. An |
|                                | assertion in the bank arbiter checks it.                     |
+--------------------------------+--------------------------------------------------------------+
| a write and a read on one bank | Cannot happen. A set is written only while it is filling and |
| in one cycle                   | read only while it is being read, and a bank belongs to one  |
|                                | set.                                                         |
+--------------------------------+--------------------------------------------------------------+
| AXI read and write of one      | The read returns the value before the write. A read whose    |
| register accepted at the same  | address is accepted one cycle after the later of the write's |
| edge                           | two channels returns the new value.                          |
+--------------------------------+--------------------------------------------------------------+
| W1C of an IRQ_STATUS bit in    | The bit stays set, and the event is not lost.                |
| the cycle in which its event   |                                                              |
| arrives                        |                                                              |
+--------------------------------+--------------------------------------------------------------+
| read of a counter in the cycle | The read returns the value before the increment in silicon,  |
| in which it increments         | where hold from the counter to the clk_cfg register that     |
|                                | loads RDATA is met. A zero-delay simulation, of the RTL or   |
|                                | of a netlist, returns the value after the increment, since   |
|                                | there the divided clock rises a delta cycle after the        |
|                                | clk_core registers have updated.                             |
+--------------------------------+--------------------------------------------------------------+
| counter event in a clk_core    | The clear wins (section 6.4).                                |
| cycle of a counter clear       |                                                              |
+--------------------------------+--------------------------------------------------------------+
| read of a counter accepted at  | The read returns the cleared count, although a read of CTRL  |
| the edge at which a write of   | accepted there returns CTRL's value before the write         |
| CTRL.clear_counters is         | (section 6.4).                                               |
| accepted                       |                                                              |
+--------------------------------+--------------------------------------------------------------+
| cfg_rst_n asserted in the      | The counters are cleared, since the clear has no reset term. |
| clk_cfg cycle after a write of | The write response is lost, and CTRL takes its reset value.  |
| CTRL.clear_counters is         |                                                              |
| accepted                       |                                                              |
+--------------------------------+--------------------------------------------------------------+
| counter event in a clk_core    | The event is not counted, and its IRQ_STATUS bit is set      |
| cycle while the counters are   | (section 6.5).                                               |
| frozen                         |                                                              |
+--------------------------------+--------------------------------------------------------------+
| write of CTRL.clear_counters   | The counters are cleared and stay at 0 until the freeze      |
| while the counters are frozen, | ends, since the clear wins (section 6.5).                    |
| or with freeze_counters set in |                                                              |
| the same write                 |                                                              |
+--------------------------------+--------------------------------------------------------------+
| read of CTRL stalled by RREADY | RDATA keeps the value loaded when the read was accepted. The |
| low while a write of           | write takes effect, and a later read returns the new bit.    |
| freeze_counters takes effect   |                                                              |
+--------------------------------+--------------------------------------------------------------+
| cfg_rst_n asserted while a     | RVALID falls within one clk_cfg cycle and RDATA loads 0. The |
| read of ID is in progress      | read response is lost.                                       |
+--------------------------------+--------------------------------------------------------------+
| cfg_rst_n asserted while the   | The bit is cleared, and counting resumes at the next event.  |
| counters are frozen            |                                                              |
+--------------------------------+--------------------------------------------------------------+
| lane reaches a set that is     | It waits at row_first with the other lanes, and the          |
| still being read               | alignment window does not run. Its FIFO absorbs the wait, or |
|                                | drops rows and sets the sticky overflow flag.                |
+--------------------------------+--------------------------------------------------------------+
| row_first arrives before row   | The set is incomplete, also while another lane has no row.   |
| 256 of a set                   | It is discarded, INCOMPLETE_FRAMES is incremented and        |
|                                | IRQ_STATUS.incomplete is set. The early row_first is kept    |
|                                | and starts the next pairing, unless its lane was held (the   |
|                                | case after next). If the other lanes do not show row_first   |
|                                | within the alignment window, the next case follows, with its |
|                                | overflow.                                                    |
+--------------------------------+--------------------------------------------------------------+
| a lane stops while a set is    | A lane stops when it is reset, disabled by LANEn_CTRL or by  |
| being filled                   | cfg_rst_n, or loses its lock. Its lock flag falls. If the    |
|                                | lane was reset or disabled, the set is cut as incomplete,    |
|                                | from 6 clk_core cycles after the fall reaches the frame      |
|                                | controller, in the first cycle in which the lane's head is   |
|                                | empty while its rows from before the fall have not all left  |
|                                | (Jepara-ILV Specification, section 5.3). A frame that the    |
|                                | lane wrote whole before the fall, and the other lanes within |
|                                | the 4 rows of skew after it, is delivered. A lane that loses |
|                                | its lock through missed markers does so after the last row   |
|                                | of a frame that it wrote whole, and cuts no set for its      |
|                                | fall. So a frame that every lane writes whole after the lane |
|                                | takes a marker again is delivered, however soon the marker   |
|                                | follows, when the lane lost its lock or was disabled and     |
|                                | enabled again. The exception is a leading lane disabled just |
|                                | after the first rows of a frame and enabled again before the |
|                                | previous frame's set is completed, whose partial frame holds |
|                                | the next set until its next marker, within the bounds that   |
|                                | the specification gives. A lane stopped in its first frame   |
|                                | after the marker, whose flag is still low, cuts the set with |
|                                | a later row_first (the case above).                          |
+--------------------------------+--------------------------------------------------------------+
| other lanes keep writing while | Their FIFOs can fill and drop rows. When the set is cut,     |
| a set waits for a stopped lane | each lane whose head waited two or more cycles is flushed:   |
|                                | its rows, row_first included, are discarded until its head   |
|                                | is empty. No delivered frame holds rows of two frames of a   |
|                                | lane, or frames of different times in different lanes. The   |
|                                | frames cut or flushed, and those whose rows a full FIFO      |
|                                | dropped, are lost, and delivery resumes with the first frame |
|                                | that every lane writes whole into its FIFO after the cut and |
|                                | after its own flush.                                         |
+--------------------------------+--------------------------------------------------------------+
| lanes do not all show          | When the window (Jepara-ILV Specification, section 5.3)      |
| row_first within the alignment | expires, the waiting lanes' first rows are discarded,        |
| window                         | ALIGN_ERRORS is incremented and IRQ_STATUS.align_error is    |
|                                | set. At the peak write rate the FIFO of each waiting lane    |
|                                | also overflows, because the 11 cycles of the window and the  |
|                                | pointer round trip take more than its 12 entries. Its sticky |
|                                | overflow flag is set, and so is IRQ_STATUS.overflow if the   |
|                                | lane is enabled. The rows dropped belong to the discarded    |
|                                | frame.                                                       |
+--------------------------------+--------------------------------------------------------------+
| row written into a full FIFO   | The row is dropped and the lane's sticky overflow flag is    |
|                                | set. IRQ_STATUS.overflow is set when the flag rises on a     |
|                                | lane whose LANEn_CTRL.enable is 1. The FIFOs of the waiting  |
|                                | lanes fill in this way at an alignment error, and those of   |
|                                | the held lanes while a set waits for a stopped lane (above). |
+--------------------------------+--------------------------------------------------------------+
| configuration change while the | Not allowed. The lane keeps its copies until it is disabled  |
| lane is enabled                | (section 6.3).                                               |
+--------------------------------+--------------------------------------------------------------+
| clock select change while the  | Not allowed. The clock switches at once and the frame is     |
| lane is enabled                | lost (section 6.3).                                          |
+--------------------------------+--------------------------------------------------------------+
| CTRL.shuffle change during a   | The frame keeps the order sampled at its start.              |
| frame                          |                                                              |
+--------------------------------+--------------------------------------------------------------+
| AXI request during cfg_rst_n   | Not accepted, since the ready outputs are 0. It completes    |
|                                | after release if the master holds it.                        |
+--------------------------------+--------------------------------------------------------------+
| row_pop while row_valid is 0   | No effect.                                                   |
+--------------------------------+--------------------------------------------------------------+
| a set completes while the      | Cannot happen before the other read has issued its last      |
| other is being read            | address, because writing a set takes at least 256 cycles.    |
|                                | Two reads cannot overlap.                                    |
+--------------------------------+--------------------------------------------------------------+

Where a case is not listed, the requests use different resources and their
order is free.

10. Speed grade 1100
====================

Speed grade 1100 is a faster bin of the same block. Its ports, registers,
resets and the cycle behaviour at its ports are those of sections 2 to 9,
and only its clocks and port timing differ. Its clocks are listed below.

==========  ===========  ==========  ======  =============================================
Clock       Frequency    Period      Modes   Relation
==========  ===========  ==========  ======  =============================================
clk_core    1.1 GHz      909.1 ps    F1, F2  reference of the core
clk_cfg     550 MHz      1,818.2 ps  F1, F2  clk_core / 2 from the on-block divider,
                                             forwarded at cfg_clk_o
clk_hb      990 MHz      1,010.1 ps  F1      asynchronous to clk_core, clk_cfg and clk_lb
clk_lb      825 MHz      1,212.1 ps  F2      asynchronous to clk_core, clk_cfg and clk_hb
scan_clk    100 MHz      10.0 ns     shift   clocks every register in shift
==========  ===========  ==========  ======  =============================================

Setup uncertainty is 30 ps (40 ps on clk_lb) and hold uncertainty 10 ps, as
at the specification's clocks. The grade's port timing is listed below, in
the form of section 4 and counted from the same references.

+--------------------------+--------+-----------+-------------------+-------------------+
| Ports                    | Mode   | Clock     | Input delay       | Output delay      |
+==========================+========+===========+===================+===================+
| dmN_valid, dmN_count,    | F1     | clk_hb    | 0.050 / 0.4040 ns |                   |
| dmN_data                 |        |           |                   |                   |
+--------------------------+--------+-----------+-------------------+-------------------+
| dmN_valid, dmN_count,    | F2     | clk_lb    | 0.050 / 0.4848 ns |                   |
| dmN_data                 |        |           |                   |                   |
+--------------------------+--------+-----------+-------------------+-------------------+
| fec_valid, fec_first,    | F1, F2 | clk_core  |                   | -0.030 / 0.500 ns |
| fec_last, fec_data       |        |           |                   |                   |
+--------------------------+--------+-----------+-------------------+-------------------+
| s_axi_* inputs           | F1, F2 | cfg_clk_o | 0 / 1.1 ns        |                   |
+--------------------------+--------+-----------+-------------------+-------------------+
| s_axi_* outputs, cfg_irq | F1, F2 | cfg_clk_o |                   | 0 / 1.1 ns        |
+--------------------------+--------+-----------+-------------------+-------------------+
| core_rst_n, cfg_rst_n,   | F1, F2 | none      | asynchronous,     |                   |
| lane_rst_n               |        |           | 0.909 ns to the   |                   |
|                          |        |           | synchronizers     |                   |
+--------------------------+--------+-----------+-------------------+-------------------+
| every port               | shift  | scan_clk  | 0 / 4.0 ns        | 0 / 4.0 ns        |
+--------------------------+--------+-----------+-------------------+-------------------+

The dm window still runs from 50 ps to 40% of the lane period after the
lane clock's rising edge at the top's pin. The decoder's 500 ps setup and
30 ps hold and the AXI master's 1.1 ns are the neighbours' own figures and
do not scale, so they take a larger share of the shorter periods. Drivers,
loads and the reset pulse width are as in section 4. The lane's budgets at
the grade are derived in the Jepara-ILV Specification, section 17.3.
