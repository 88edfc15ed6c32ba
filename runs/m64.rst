.. ----------------------------------------------------------------------------
.. m64.rst : memory derivative M64 of revision B
.. ----------------------------------------------------------------------------

Run m64: Memory Derivative M64
==============================

1. Layout
---------

The derivative ``ilv_top_m64`` is revision B on sixteen 256x64 SRAMs, two a
bank, with the bank wrapper of ``eco/m64_memory.patch`` (Jepara-ILV
Specification, section 18). It was laid out by ``make synth final gds views
spare-picture DESIGN_CONFIG=flow/ilv_top_m64/config.mk`` on the spare lane's
views and is shown below.

.. image:: m64.png
   :width: 480
   :alt: routed derivative M64 with its lanes, sixteen SRAM halves and routing band

The picture was drawn from the final DEF by ``flow/common/picture.tcl``
(IMAGE_RESOLUTION 0.4 um).

2. Floorplan
------------

The outline, the lanes and each bank's x are revision B's, read from its
macro placement file. Each bank's halves stand one above the other in the
256x128's slot, mirrored as the bank was so that all pins face the pair's
pin channel. The high half's top edge is the slot's (92.064 um). The halves'
M4 obstructions cover them whole and count as wide metal, which the kit's
spacing table keeps 0.072 um from other metal. The first layout left one
M4 track (0.048 um) between the halves, and the router reported 8 spacing
faults on M4 between the two obstructions of each bank, which it does not
count. The gap is two tracks (0.096 um), so the low half stands at
7.968 um, in the south strip's row halo. The placed floorplan is shown
below.

.. image:: m64_floorplan.png
   :width: 400
   :alt: placed derivative with the lanes and the sixteen halves named

The picture was drawn from the placed DEF by ``make floorplan-picture``
(``flow/ilv_top/floorplan_picture.tcl``). The south strip keeps every row:
its top full-width row ends at 7.29 um and the halo's edge stands at
7.428 um. The floorplan utilization is 56.1% (``make check-util``), as on
revision B.

Two halves stack to the 256x128's height, but not to its pin order. The
256x128 has all its write data pins in its upper half and its read data
pins in its lower half, so write data comes from the band and read data
goes to the south strip by the short way. In the stack the low half's write
data pins stand 27 to 45 um above the south edge and the high half's read
data pins 50 to 69 um, each about 40 um further from its logic. These wires
are longer than revision B's, and section 7 gives what that costs in area.

3. Grid and static drop
-----------------------

The top's grid is revision B's, with the macro grid on the 256x64. Every
half's M4 supply bars meet the M5 straps. Sign-off takes each half at the
specification's 5 mW, 80 mW for the sixteen, besides their Liberty power.
The first layout took its pins from revision B's pin placement file, which
also places one point of VDD and of VSS. That point took the place of the
grid's M7 strap pins, and sign-off read a static drop of 2,655% over one
pin shape. The pins are now placed from revision B's routed DEF, signal pins
only, and the supplies keep 20 and 19 strap pins. The results are listed
below.

==========  ==============================  ==============================
Rail        Revision B (8 SRAMs at 5 mW)    M64 (16 halves at 5 mW)
==========  ==============================  ==============================
VDD         0.51% (3.58 mV)                 1.01% (7.09 mV)
VSS         0.51% (3.56 mV)                 1.01% (7.09 mV)
==========  ==============================  ==============================

Both stay within the top's 2% share.

4. Clock tree
-------------

The halves are held off the tree while it is built. Both halves of a bank
are then hung on one BUFx12 placed midway between their clock pins, fed
from the level of the tree that puts the low half nearest 90 ps ahead of
its bank interface. The leads came out at 69.0 to 111.5 ps (revision B:
62.3 to 88.2 ps). The divider hangs on the clk_core root as in revision B.
On the routed top clk_cfg reaches the register file 18.0 ps (SS) and
23.5 ps (FF) ahead of the event counters' clk_core (``make
check-clock-join``).

The lane windows in shift were balanced at SS, TT and FF together. On this
layout's tree lanes 0 and 1 stood 9 to 12 ps later against their lane
clocks than lanes 2 and 3 and past the late end at FF, while lanes 2 and 3
were inside every window, so no delay went on the test muxes. Lanes 0 and
1 each took a buffer on both of their own lane-clock pins. A BUFx12f or a
BUFx6f left lane 0 1.6 or 2.3 ps and lane 1 5.9 or 6.1 ps past 100 ps at
FF, and a BUFx4 brought them to 96.2 and 99.9 ps. The register file's scan_clk input then took 3 delay
buffers, after which no lane configuration input missed hold at any
corner. The figures are listed below (``make check-lane-window-tree
check-lane-window-routed``), with the largest distance between the clk_hb
and clk_lb branches.

======  ================  =====================  =====================
Corner  Window            Tree stage             Routed
======  ================  =====================  =====================
FF      25 to 100.0 ps    48.7 to 99.8, 20.4     40.1 to 91.9, 20.3
TT      30 to 136.4 ps    52.6 to 122.7, 27.1    42.5 to 114.4, 26.8
SS      40 to 181.8 ps    61.4 to 164.1, 37.3    48.3 to 152.6, 37.1
======  ================  =====================  =====================

From the tree stage to the routed top the early end fell by 8.6 to 13.1 ps,
against 1.4 to 3.9 ps on revision B. The flow's floors (31, 36 and 46 ps)
were set from revision B's drift and leave 8.3 ps at SS once routed.

Every lane clock reaches the lane registers within the 150 to 450 ps that
the Interface's dm budgets assume, flat at every corner (``make
check-lane-arrival``). The earliest and latest arrivals are listed below,
with revision B's from the same check.

======  ======  ======================  ======================
Mode    Corner  M64                     Revision B
======  ======  ======================  ======================
F1      SS      286.2 to 403.9 ps       289.9 to 369.9 ps
F1      TT      208.5 to 288.8 ps       210.8 to 266.9 ps
F1      FF      162.4 to 225.8 ps       164.0 to 209.9 ps
F2      SS      291.8 to 406.9 ps       292.8 to 370.6 ps
F2      TT      212.4 to 291.8 ps       213.0 to 267.3 ps
F2      FF      165.6 to 228.1 ps       165.9 to 210.6 ps
======  ======  ======================  ======================

The early ends match revision B's within 3.7 ps. The late ends stand up to
36.3 ps later, at lanes 0 and 1, whose lane-clock pins carry the BUFx4 of
the shift balance, which F1 and F2 pass too.

5. Setup and hold
-----------------

Revision B repairs setup to 170 ps inside the detailed route step. On the
derivative the router took that repair back whole for its cost in hold
slack, and the first sign-off run read +5.0 ps at SS on one lane scan_out
crossing (a chain of 14 buffers on a detour through the south strip) and
+145.4 ps on the fec outputs. The filled route now gets a setup repair of
its own at SS on the F1 and then the F2 constraints
(``flow/ilv_top_m64/eco_setup.tcl``), ahead of the routed hold repair. The
worst slack of each mode and corner is listed below in ps, against revision
B (setup, hold).

======  ==========================  ==========================
Mode    Revision B, SS / TT / FF    M64, SS / TT / FF
======  ==========================  ==========================
F1      +169.0 / +213.0 / +189.6    +172.6 / +210.5 / +187.6
        +36.3 / +20.0 / +7.2        +25.7 / +13.8 / +5.4
F2      +169.0 / +227.2 / +203.4    +172.6 / +226.3 / +202.7
        +36.3 / +20.0 / +7.2        +25.7 / +13.8 / +5.4
shift   +560.8 / +694.6 / +769.2    +452.6 / +622.7 / +718.3
        +36.3 / +20.0 / +7.2        +25.7 / +13.8 / +5.4
======  ==========================  ==========================

The worst port slack of each group is listed below (``scripts/port_slack.py``).

===========================  ==================  ==================
Ports                        Setup               Hold
===========================  ==================  ==================
dmN_*, F1                    +187.6 (FF)         +214.7 (SS)
dmN_*, F2                    +202.7 (FF)         +323.2 (SS)
fec_*                        +189.9 (SS)         +18.7 (FF)
s_axi_* inputs               +512.2 (SS)         +41.1 (FF)
s_axi_* outputs, cfg_irq     +375.3 (SS)         +48.3 (FF)
reset inputs                 +659.8 (SS)         none
scan_in (shift)              +5,453.7 (SS)       +10.5 (FF)
scan_out (shift)             +452.6 (SS)         +79.8 (FF)
===========================  ==================  ==================

The hold census (``make check-hold``) counts 153 hold buffers against the
limit of 300: 57 from the tree stage and 96 from the routed repair, 89 of
them on scan inputs between two leaves of one domain and 47 at ports.
Flat hold at FF keeps +8.13 ps or more on every class of path with a
segment in the top (F1, top to top), against the target of +5 ps (``make
check-flat-hold``). Flat timing of both netlists passes in every mode and
corner (``make check-flat``). Its worst slack, +4.8 ps of hold in shift at
FF, lies inside a lane, and its worst setup at SS in F1 is +158.4 ps, 14.2
ps under the views'. The comparison with the views takes the derivative's
own boundary terms, measured on this layout by ``scripts/boundary_terms.py``
(``tests/boundary_terms_m64.txt``). Revision B's terms fit every class but
three: the lanes' cfg and scan_in setup, whose lane clock insertion grew
with the delay on lanes 0 and 1, and a new 3.07 ps in shift on the
scan_out setup at SS, whose cause was taken from the scan_out hold term
and not traced path by path.

6. Spares and congestion
------------------------

The spare plan is revision B's with the band clusters b3, b4 and b5 moved
to 89, 118 and 147 um, since revision B's 30 um spacing left b3 and b4
30.02 um apart once placed. The results are listed below (``make
check-spares-revb check-spare-mapping-revb`` on the derivative).

==============================================  ==========================
Check                                           Result
==============================================  ==========================
spares in the DEF                               748 of 748, 45 clusters
largest reach outside the band                  16.41 um (limit 21.2)
largest reach by kind                           16.85 um (limit 30)
band placed spacing                             29.00 um (limit 30)
mapping (a), every cell                         20.1 um
frame controller fix (b)                        9.2 um
new control bit (c)                             21.5 um
changed ID (d)                                  21.8 um
==============================================  ==========================

No gcell is over capacity on the global route or after the routed repairs,
the router's overflow is 0 in every table (global route, the route step's
setup repair, the routed setup repair and the hold repair), and every
detailed route ends with 0 violations (``make check-congestion
check-congestion-revb``). The global route's map is shown below.

.. image:: m64_congestion.png
   :width: 400
   :alt: global route congestion map of the derivative

7. Area and power
-----------------

The cell area is 2,190.6 um², against the goal of 2,150 um² and revision
B's 2,111.5 um². The goal allowed for the buffering of eight more macros'
address, control and clock pins, and not for the longer data wires of
section 2. Three attempts are listed below.

======================================================  ==============
Layout                                                  Cell area
======================================================  ==============
timing-driven global placement, as revision B           2,500.6 um²
placement without the timing-driven repair (trial)      2,262.5 um²
and cells sized down where setup keeps 170 ps           2,190.6 um²
======================================================  ==============

The timing-driven placement repaired slew and wire length on a half-spread
placement and buffered 407 of the 1,024 write data pins (599 um² of
repair, against revision B's 247 um²). On the final placement the repair
buffered 2 of them. A recovery to 155 ps on the final layout sized nothing
more. Against revision B the final layout has 32 um² more buffers, 29 um²
more inverters and 16 um² more AO32. The goal is an open item in
``signoff/pending``.

Power is 153.64 mW, against the cap of 156.64 mW. The split by group from
the sign-off run is listed below.

==========================  ============  ============
Group                       Revision B    M64
==========================  ============  ============
top's own cells             7.59 mW       7.94 mW
SRAMs, Liberty              22.77 mW      45.26 mW
SRAMs, 5 mW each assumed    40.00 mW      80.00 mW
four lanes at 5.11 mW       20.44 mW      20.44 mW
total                       90.80 mW      153.64 mW
==========================  ============  ============

The second memory costs 62.84 mW: 22.49 mW of Liberty power, since each
half's view has the 256x128's clock energy and leakage, 40 mW assumed, and
0.35 mW in the top's own cells.

8. Function
-----------

The three function checks and the netlist runs are listed below.

==================================  ==================================================
Run                                 Result
==================================  ==================================================
``make check-wrapper-m64``          256 addresses, 83,857 writes, 84,369 reads, 4,891
                                    idle cycles, 173,117 compares, 0 mismatches; 9
                                    faulty wrappers fail
``make equiv-m64``                  netlist equals the derivative's RTL, 2,860 points
``make equiv-m64-revb``             RTL equals revision B's outside the bank wrappers,
                                    2,772 points in each of two proofs
``make check-pins-m64``             every run passes on the derivative and on revision
                                    B; 3 faulty inputs fail
``make check-mutants-m64``          16 mutants on the halves killed, the four enables
                                    stuck at 1 by the pin checks alone
``make check-netlist-m64``          workload BENCH PASS on the routed netlist at zero
                                    delay (start 0, 1, random), skew_f2 PASS
four-state checks                   RTL, synthesized and final netlists pass
sign-off bench, rtl, equiv          PASS
==================================  ==================================================

The mutant run of ``check-mutants-m64`` on the flow's copy took 1,866 s:
16 caught, 12 by the testbench and 4 by the pin checks alone, with the
unmutated copy passing all 12 runs.

9. Sign-off
-----------

``signoff run signoff/ilv_top_m64.toml --record`` on the layout above ended
SIGNOFF OPEN, with every check passed but the cell area goal, which stands
in ``signoff/pending``, and wrote the derivative's 14 figures to
``runs/signoff.csv``. Frozen (ports, pins, pin order and outline against
revision B's routed top), goals, equiv, rtl and levels were judged. Its
last lines were:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 116 s
   PASS  equiv        6 of 6 items passed, 260 s
   PASS  rtl          6 of 6 items passed, 274 s
   PASS  ir           2 of 2 items passed, 493 s
   PASS  drc          3 of 3 items passed, 996 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        6 of 7 items passed, 0 s
           fail cell_area_um2: 2190.6 (at most 2150) [open: ...]
   figures: ... cell_area_um2=2190.6 ... power_mw=153.64 period_ns=1
            setup_slack_ns=0.17261 hold_slack_ns=0.005412 ...
   SIGNOFF OPEN ilv_top_m64 (not signed off): 29 passed; open: goals

The sign-off's frozen check reads revision B's routed DEF with the
derivative's views, which need the 256x128's LEF to read it, so the
configuration and the design description also name ``fakeram_256x128``,
which the derivative's sources keep in the released wrapper and do not
place.

10. Not done or left open
-------------------------

* The cell area goal (section 7) is open.
* The lane windows' early ends fell more from the tree stage to the routed
  top than on revision B (section 4), so the flow's floors leave less than
  planned once routed (8.3 ps at SS).
* Why the router took back the setup repair of the route step was not
  traced. The repair was moved to a session of its own.
* The derivative's release runs (``make signoff`` from a fresh clone with
  ``--release``, ``make handoff``, CI) have not been made.
