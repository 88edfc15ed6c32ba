.. ----------------------------------------------------------------------------
.. top_001_global_route.rst : top floorplan, placement and global route
.. ----------------------------------------------------------------------------

Top 001 Floorplan, placement and global route
=============================================

1. Run
------

The top was synthesized with the lanes and the SRAMs as black boxes (8,957
cells, 2,660 of them registers, at the top RTL of a4d90f3). It was taken
through floorplan, placement, the clock tree of the common hooks and global
routing with ``make place``, ``make timing-place`` and ``make groute`` at
``DESIGN_CONFIG=flow/ilv_top/config.mk``, the lanes entering by their views
in ``build/ilv_lane/views``. Nine runs led to the layout scripts of 242b50f,
and the last of them is described here.

The floorplan has the following sizes, from the north edge down.

==============================  ==================  ==================
Part                            Height (um)         Width (um)
==============================  ==================  ==================
dm port buffer rows             2.16                200.124
Lanes (4 x 48.492 x 72.63)      72.63               200.124, 2.05 channels
Routing band                    20.0                200.124
SRAM row (4 facing pairs)       84.0                12.55 pin channels, 16 east strip
South strip                     8.04                200.124
Core                            186.84              200.124
Die                             189.0               202.716
==============================  ==================  ==================

The starting utilization by the plan's measure (cells, taps and SRAMs over
the core less the lanes) is 55.4%. After placement it is 57.1% with 13,126
cells.

2. Causes and fixes
-------------------

The first floorplan had the lanes against the north edge, as the plan
draws them. Every dm port then got its input buffer below the lanes, and
each of the 796 demapper nets ran from its port down a lane channel and
back up to its lane pin. The global route overflowed by 7,494 tracks, 533%
of capacity at the worst place, in the channel between lanes 2 and 3. Eight
rows (2.16 um) above the lanes now hold these buffers. After global
placement each buffer of a north or south port is moved under its pin,
because the placer had left them 8 um off on average and their jogs crowded
the die edge.

With the buffers in place the first route overflowed by 949 tracks, but the
repair on global routes then buffered 12,205 nets into and over the lanes
and SRAMs for edge rates that no limit asks for, and the route that followed
overflowed by 47,185. The top now skips that repair (``SKIP_INCREMENTAL_REPAIR``)
and keeps its placed netlist through global routing.

Most of the remaining overflow was horizontal, where the write crossing
(four lane rows to four channels) meets the band and the read crossing
(four channels to the read register and the shuffle) meets the south strip.
The band was raised from 13 to 20 um and the south strip from 4.8 to 8.0 um,
which brought the outline to the plan's 56%. The read register was at
first held over the fec pin that it feeds through the interleaving shuffle
during global placement, as the plan asks. Left to the placer, the route
needed 20% less wire and overflowed by 778 tracks instead of 1,788, and no
clk_core endpoint failed at placement, so the guide was dropped. The soft
1 um halos that the macro placement step laid around each macro were taken
out last: the row halos already keep cells 1.2 um off the SRAM pin edges.

Setup is repaired once after placement with ideal clocks
(``place_repair.tcl``). Without it the set select of the read path, which
fans out to 512 muxes across the die, missed by 52.6 ps.

3. Report lines
---------------

The global route of the last run ended as follows.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              333876         65690           19.67%             2 /  0 / 162
   M4              327475         99418           30.36%             3 /  0 / 255
   M6              401631        116705           29.06%             2 /  0 / 221
   Total          2694503        439808           16.32%             7 /  1 / 640
   [INFO GRT-9010] 612 gcell edges exceed the adjusted capacity by 640 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (95.8, 112.9) (98.0, 115.1) um: 111% of what detailed routing
     can fill; 0.7% of the die is above 100%.

The first route with the lanes against the edge, and the repair on global
routes, reported these lines.

.. code-block:: text

   [WARNING GRT-1285] 1612 nets must cross the edge of the area from (0.0, 0.0) to
     (102.6, 176.6) um, but at these settings the router counts 1543 tracks across it
   [INFO RSZ-0038] Inserted 13561 buffers in 12205 nets.
   Total          2601135        942710           36.24%            20 / 13 / 47185
   [ERROR GRT-0232] Routing congestion too high.

4. Figures
----------

The table gives each run's change and result. Overflow is in tracks over
the router's adjusted capacity (25% kept back on M2 to M7), WNS is clk_core
setup at the slow corner on placement parasitics in F2.

====  =============================================  ===========  =============  =========
Run   Change                                         Die height   Overflow       WNS (ps)
====  =============================================  ===========  =============  =========
1     lanes at the north edge, 13 um band            176.58       not routed     -215.4
2     setup repair after placement                   176.58       7,494          -15.7
3     dm buffer rows, 20 um band                     185.76       47,185         not read
4     port buffers under their pins, no repair       185.76       1,923          not read
5     south strip 8.0 um                             189.0        1,788          not read
6     read register left to the placer               189.0        778            no miss
7     band 22 um (starting utilization 54.5%)        191.16       596            +209.5
8     band 20 um, no soft macro halos                189.0        509            +220.4
9     committed top RTL, new lane views              189.0        640            +234.8
====  =============================================  ===========  =============  =========

The lanes' views were rewritten between runs 3 and 4 and before run 9, and
the netlist was synthesized again each time (8,882 cells in runs 1 and 2,
9,043 in runs 3 to 8, 8,957 in run 9). Run 3 overflowed by 949 tracks before
the repair on global routes.

The overflow moves with the draw of global placement. On the netlist just
before run 9, seeds 1, 2 and 3 gave 1,153, 607 and 513 tracks at a placement
density of 0.55, and 420, 643 and 1,218 at 0.65, so the density was kept.
No draw left an edge short of raw tracks.

The map below is that of run 9, all layers, with signal use over the tracks
that blockages, supply straps and the router's adjustment leave free. It was
made by ``congestion_grid.tcl`` in the flow, ``blockage_grid.tcl`` and
``congestion_picture.tcl`` (``openroad -gui``, resolution 0.4 um a pixel).
The band's middle and the south strip under banks 5 and 2 carry the
crossings.

.. image:: top_001_congestion.png

The placed layout of run 9:

.. image:: top_001_placed.png

5. Placed timing
----------------

The table gives setup at the slow corner on placement parasitics, ideal
clocks, from ``make timing-place``.

======  ==========  =========  ==========  ========
Mode    Clock       WNS (ps)   TNS (ps)    Failing
======  ==========  =========  ==========  ========
F1      clk_core    +234.8     0           0
F1      clk_cfg     -130.0     -130.0      1
F1      clk_hb      -23.2      -11,355.2   796
F2      clk_core    +234.8     0           0
F2      clk_cfg     -130.0     -130.0      1
F2      clk_lb      -11.2      -2,522.7    306
======  ==========  =========  ==========  ========

The worst clk_core path is ``fec_first`` from the output register to its
pin (235 ps against the decoder's 500 ps). The read path from an SRAM clock
through the set select and the rotation into the read register arrives at
557 ps (372.8 ps of slack), of which 240 ps is the SRAM's own clock to
output. The row handshake, from ``u_lane0/row_valid`` through the frame
controller to ``u_lane3/row_pop``, has 248.7 ps of slack against the lane
view's setup of 208 ps. In run 8 the shuffle select
(``u_read_rotate.read_identity``, 512 loads through eleven buffers) was the
worst path, with 220.4 ps of slack.

The clk_hb and clk_lb misses are the dm inputs at the lane pins. The top
adds a port buffer (21 ps) to the budget, and the rest of the path is the
lane view's capture on the falling lane clock edge. The clk_cfg miss is
``cfg_clk_o``, whose own clock edge is timed against the east output budget.

6. Not checked
--------------

Detailed routing was not run, so the overflow says only that every
crowded gcell edge still has raw tracks free. Hold was not read. The clock
tree is that of the common hooks, without the early SRAM clock pins or the
early clk_cfg branch that the plan asks for. The scan chains of the top
fail the floorplan check (``make check-floorplan``): the check follows a
flop's output through an inverter into a lane pin and takes it for a branch
of the chain, and it counts the lanes' scan_en pins as loads outside the
tree. All figures rest on the lanes' abstract views and on the SRAM's
typical-only model, so they are estimates.
