.. ----------------------------------------------------------------------------
.. top_004_final_die.rst : the top on its final die, signed off
.. ----------------------------------------------------------------------------

Top 004 Final die, signed off
=============================

1. Run
------

The top was laid out on the views of lane run 005 four times, each from
synthesis or the floorplan to GDS with ``make final gds views``, which took
1 to 3 minutes on 6 threads. Each layout was judged by a whole sign-off run
and the project's own checks. The last one was signed off with
``--record``, and the flat check passed on it.

.. image:: top_004_final_die.png
   :width: 320
   :alt: routed top on its final die

2. Causes and fixes
-------------------

**Utilization.** The first layout, on the 206.172 x 190.35 um die that
followed the wider lane, was signed off (30 checks), but the utilization
check read 54.5% at the floorplan, under the 56% of the requirements. The
eight dm buffer rows held port buffers in three rows only, so two were
taken out, and the routing band went from 20 to 18.9 um. A south strip of
6.4 um left one track of global route overflow at (97.5, 4.0) um on M4,
where the read crossing meets the strip, so the strip keeps 6.98 um. The
die is now 206.172 x 187.65 um, at 55.8%.

**Lane configuration in capture.** Flat timing of the first layout missed
shift hold at 62 endpoints, all lane configuration and clock-select
registers fed from the register file:

.. code-block:: text

   shift  FF     hold      -30.8      -832.4       62     35999        8.3        -39.1
   FAIL flat timing: 18 results, worst slack -30.8 ps, 3 misses

The lanes time cfg_* as crossings, and the lane tree reaches these
registers about 100 ps after the register file's clock when every register
runs on scan_clk. The top's shift constraints now hold the nets into
``u_lane*/cfg_*`` 100 ps long from the register file's clock pin, and the
shift hold repair after the tree met that with 493 buffers.

**Hold repair on the routed database.** The third layout failed sign-off on
one scan input:

.. code-block:: text

   FAIL  slack        62 of 63 items passed, 49 s
           fail hold/shift/FF: -0.000127 ns (at least 0), scan_in[17] to u_output_reg.fec_data[286]$_DFF_P_/SI

The hold ECO had read that path at +11.9 ps. It loaded the slow and the
fast corner together, and the port budgets then took another reference
register than sign-off, which loads one corner. With the fast corner alone
the ECO read the path at +6.8 ps and mended it.

**Flat timing references.** The flat check counted the top's port budgets
from the mean clock arrival over all registers, the lanes' included, and
read two scan inputs 4.1 ps short of hold where sign-off read them met. It
now takes each clock's reference from the top's sign-off run, and passes.

3. Sign-off
-----------

The last lines of the recorded run were:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 46 s
   PASS  drc          3 of 3 items passed, 402 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS ilv_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The flat check and the congestion check on the same layout gave:

.. code-block:: text

   shift  FF     hold        3.9         0.0        0     35999        3.5          0.4
   PASS flat timing: 18 results, worst slack 3.9 ps, 0 misses
   PASS congestion: overflow 0 tracks on 0 gcells, fullest gcell 100% (M2 at (0.6, 8.6) um)
   PASS utilization floorplan  55.8%  (12910.8 um2 of 23156.6 um2, target 55.0 to 57.0% at the floorplan)

The figures against run top_003 are listed below. Slack is timed on the
lanes' views and the SRAM's typical view, and is an estimate.

=========================  ============  ============
Figure                     top_003       top_004
=========================  ============  ============
Die                        38,313 um²    38,688 um²
Utilization, floorplan     55.4%         55.8%
Cell area                  2,106 um²     2,102 um²
Setup slack, F1 SS         +173.6 ps     +161.4 ps
Hold slack, worst          +10.9 ps      +3.5 ps
Static IR drop             0.62%         0.59%
Timing exceptions          44            45
Global route overflow      0             0
=========================  ============  ============

Hold is worst in shift at FF. The congestion map of this layout is in
``top_004_congestion.png``. The drawn rules that stock cells break (34,988
markers) are not judged by the sign-off deck, and the SRAMs are checked as
their LEF pins only.
