.. ----------------------------------------------------------------------------
.. 003_shift_hold.rst : shift hold repaired in a step of its own
.. ----------------------------------------------------------------------------

003 Shift hold step
===================

1. Run
------

The flow constraints time the functional clocks again, and a step after the
clock tree reads the tree stage's database with the shift constraints,
repairs hold at the slow and the fast corner and writes the stage's database
(b9e88ac, 4e3bf3f). The RTL by then captured the demapper inputs on the
falling lane clock edge. The lane was rebuilt from committed files and the
whole sign-off run was read.

In the functional modes the tree stage found 408 endpoints under the hold
margin and added 511 hold buffers. The shift step found 9 and added 135, and
global routing added 154. Global routing ended with no overflow (24.3% of the
tracks), and detailed routing with no violation.

2. Sign-off
-----------

Every timing and layout check passed. The report lines were:

.. code-block:: text

   PASS  slack        60 of 60 items passed, 42 s
   PASS  clocks       21 of 21 items passed, 114 s
   PASS  drc          3 of 3 items passed, 159 s
   ERROR bench        0 of 1 items passed, 33 s
           error run: the bench does not build: %Error-MODMISSING: rtl/ilv_sram_256x128.sv:13:3:
             Cannot find file containing module: 'fakeram_256x128'
   SIGNOFF FAIL ilv_lane (not signed off): 20 passed; failed: bench, coverage, mutants,
     gatesim, power, ir, record

The lane is tested through the top's bench, and the lane's configuration did
not name the kit's SRAM that the top's wrapper holds. Run 004 adds it.

3. Figures
----------

The table compares the sign-off figures with those of run 001.

=======================  ============  ============
Figure                   Run 001       Run 003
=======================  ============  ============
Setup slack, worst       +27.9 ps      +38.8 ps
Hold slack, worst        -52.0 ps      +3.9 ps
Hold slack, shift SS     -52.0 ps      +31.2 ps
Cell area                2,288.4 um2   2,353.2 um2
Wire length              57,632 um     56,866 um
Whole sign-off run       4 min 5 s     2 min 42 s
=======================  ============  ============

The picture (003_shift_hold.png) was drawn from build/ilv_lane/final.def by
flow/common/picture.tcl at 0.25 um a pixel.
