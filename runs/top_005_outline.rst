.. ----------------------------------------------------------------------------
.. top_005_outline.rst : the top on the specification's outline
.. ----------------------------------------------------------------------------

Top 005 Outline at 56%, signed off
==================================

1. Run
------

The specification's outline goal holds the top's die to at most 38,590 um²,
which is the outline at its starting utilization of 56%. Run top_004 was
38,688 um² at 55.8%. At the 206.172 um width that the lane row sets, the
core had to lose two rows (0.54 um). The top was laid out six times from the
floorplan, on the unchanged views of lane run 005, each in 1.5 to 3 minutes
on 8 threads, and each idea was judged at global route. The last layout was
signed off with ``--record``, and every own check passed on it. The lane was
signed off again with ``--record`` on its unchanged layout.

.. image:: top_005_outline.png
   :width: 320
   :alt: routed top on the 56% outline

2. Causes and fixes
-------------------

**Where the two rows came from.** The global route of top_004 used about
45% of the horizontal tracks in the lower half of the routing band and
about 60% next to the lanes, and 60 to 65% in the south strip, whose last
row had already shown overflow at 6.4 um. The rows were taken from the band,
which is now 18.37 um. The global route had no overflow. The other places
were judged at global route as follows:

* Five dm buffer rows instead of six left no row above the lanes at all.
  Every dm buffer was then placed below the lanes, the route needed 48% more
  wire, and it kept 475 tracks of overflow.
* One row from the band and one from the strip (18.6 and 6.74 um) left one
  track, and 18.5 and 6.87 um left four.
* A placement density of 0.46 or 0.42 in place of 0.50 left three and two
  tracks.

**clk_core insertion.** The first layout on the new die was signed off
(setup +94.1 ps, hold +7.6 ps), but its flat check read the top's clk_core
registers at 314.9 to 354.7 ps at SS, over the 350 ps limit. The tree
builder had put a root buffer on the 90 um wire from the clk_core pin to the
clock's test mux in the routing band, and the tree was two levels deeper:

.. code-block:: text

   [INFO CTS-0901]  Latency 246.4 - 349.3 ps, skew 102.9 ps, largest slew at a register 39.2 ps, wire 5067 um
   F1     SS    clk_core   ilv_top       2318     314.9     354.7      39.9  FAIL: limits 350 ps and 80 ps

Moving the pin to face the band took the insertion to 282 to 312 ps, but the
route then kept two tracks of overflow where the read crossing meets the
south strip, and flat timing missed shift hold by 4.0 ps at FF from
``scan_in[0]`` to the head of lane 0's chain. The clock's root nets, which
are routed at double spacing, took M4 tracks there. The top's clock nets now
route on M5 to M7, the layer that the tree is priced on, and the hold repair
on the routed top now keeps 20 ps in shift, because flat timing read the
top's paths into the lanes' scan inputs 12.8 ps worse than the lane views
do. The cause of that gap was not found. With the pin back beside the SRAM
row, the tree builder put no buffer on the pin's wire, and the tree came out
at 226 to 340 ps at its own estimate and 306.5 to 326.0 ps in the flat
check.

**Utilization check.** The check now holds the top to 56 to 57% and the lane
to 62 to 63% at the floorplan. On the floorplan of run top_004 it fails, as
it must:

.. code-block:: text

   FAIL utilization floorplan  55.8%  (12910.8 um2 of 23156.6 um2, target 56.0 to 57.0% at the floorplan)

3. Sign-off
-----------

The last lines of the recorded runs were:

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS ilv_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ilv_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The own checks on the same layouts gave:

.. code-block:: text

   PASS utilization floorplan  56.0%  (12910.4 um2 of 23046.7 um2, target 56.0 to 57.0% at the floorplan)
   PASS flat timing: 18 results, worst slack 7.6 ps, 0 misses
   PASS congestion: overflow 0 tracks on 0 gcells, fullest gcell 100% (M2 at (0.6, 8.6) um)

The figures against run top_004 are listed below. Slack is timed on the
lanes' views and the SRAM's typical view, and is an estimate.

=============================  ====================  ====================
Figure                         top_004               top_005
=============================  ====================  ====================
Die                            206.172 x 187.65 um   206.172 x 187.11 um
Die area (goal 38,590 um²)     38,688 um²            38,577 um²
Utilization, floorplan         55.8%                 56.0%
Routing band / south strip     18.91 / 6.98 um       18.37 / 6.98 um
Global route overflow          0                     0
Setup, SS, F1 / F2 / shift     +161.4 / +161.4 /     +167.5 / +167.5 /
                               +534.0 ps             +529.8 ps
Hold, FF, F1 / F2 / shift      +10.3 / +10.3 /       +17.0 / +17.0 /
                               +3.5 ps               +10.9 ps
Hold buffers, all repairs      1,191                 1,963
Cell area                      2,102 um²             2,150 um²
clk_core insertion, top, SS    288 to 323 ps         306.5 to 326.0 ps
Flat timing, worst             +3.9 ps               +7.6 ps
Static IR drop                 0.59%                 0.51%
=============================  ====================  ====================

The hold buffers are those that placement, the tree, the shift repair and
the routed repair each inserted (33, 524, 499 and 907 in top_005). The drawn
rules that stock cells break (35,404 markers) are not judged by the sign-off
deck, and the SRAMs are checked as their LEF pins only. The congestion map of
the global route is in ``top_005_congestion.png`` and the placed floorplan in
``top_005_floorplan.png``.
