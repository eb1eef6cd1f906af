Slice r01: first placement of the slice
=======================================

The first complete slice RTL (``RECALL_DEPTH`` 16) was taken through
synthesis, floorplan, global and detailed placement with
``make slice-place`` (variant ``main``, 8 threads).

Synthesis gave 38,970 cells, 5,884 of them flops, against the 26,000 of the
plan. The outline script sized the slice for 54% final utilization from that
netlist, which gave 164.4 x 105.8 um instead of about 150 x 94 um.

.. code-block:: text

   outline: cells 5025 um2, scan swap 429 um2, macros 2809 um2, growth 1.15, final utilization 54%
   outline: die 0 0 164.376 105.840, core 1.080 1.080 163.296 104.760
   scan: 5884 flops replaced by scan flops
   worst slack max -118.80      (before placement repair)
   worst slack max 34.17        (after repair, margin 100 ps)

Placed timing met the period (``make slice-report``, functional SDC, SS,
placement parasitics, 5% OCV and 35 ps uncertainty). ``make slice-check``
passed every floorplan and scan target.

``make slice-check-sdc`` failed on the supplies:

.. code-block:: text

   place8996/VDD is not on a POWER net
   FAIL supply pins: 6400 supply pins off their net

The stock flow connects supplies only when the grid is built, so every buffer
that global placement and repair added after that was left floating. The
flow now runs ``global_connect`` after stitching and after detailed placement
(``flow/scan_stitch.tcl``, ``flow/place_finish.tcl``), and the check passes
from run r02 on.

=====================  ==========  =========
figure                 r01         r02
=====================  ==========  =========
supply pins off net    6400        0
setup WNS, SS (ps)     +41.4       -99.7
=====================  ==========  =========

The WNS of r02 comes from an RTL change between the runs, not from the fix
(see the record "Slice r02").

Not run here: clock tree, routing, extraction, hold repair. Hold was read with
ideal clocks only (+25.8 ps at SS, +8.7 ps at FF). The SRAM views are
typical only, so the figures through them are estimates.
