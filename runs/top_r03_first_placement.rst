Top r02 and r03: first placements of the top
============================================

With only ``scan_en`` free in the flow (see the record "Top r01"), the top
was placed twice with ``make top-place`` (variant ``main``, 8 threads):
r02 on the views of the slice of run r02 (166.1 x 105.8 um), r03 on the
views of slice r05 (161.4 x 101.5 um) and with the top RTL of 19:13, whose
own logic had fallen from 39,034 to 23,932 cells.

The outline follows the slice: four slices and five 9.984 um channels make
the height, and the width is two thirds of it. The channels sit on the 48 nm
grid of M4, so the slices' pins meet the top's tracks.

.. code-block:: text

   outline: die 0 0 304.128 456.000, core 1.080 1.080 303.048 454.920, slice height 101.52
   scan: 7418 flops replaced by scan flops
   scan: chain 0 on core_clk, 918 flops, through 4 blocks
   scan: chain 8 on reg_clk, 72 flops, through 0 blocks
   worst slack max 71.01     (before placement repair)
   worst slack max 101.86    (after repair, margin 100 ps)

``make top-report`` (functional SDC, SS for setup, FF for hold, placement
parasitics, ideal clocks, slice timing from its placed views):

=========================  ==========  ==========
figure                     r02         r03
=========================  ==========  ==========
die (um)                   315.8 x 473.3  304.1 x 456.0
top's own cells placed     42,058      28,397
setup WNS core_clk (ps)    +99.8       +73.2
setup TNS (ps)             0           0
hold WNS FF, ideal (ps)    -2.6        +4.5
SLVT share                 0.0%        0.0%
utilization of the core    54.1%       53.6%
=========================  ==========  ==========

The worst core_clk path of r03 runs from a park-queue lane's ``out_valid``
to the queue's ``occupancy`` counter (+73.2 ps). The crossing bound to the
register-side synchronizer (``u_core_reset/stage[1]`` to
``u_csr_cdc/u_sync_reg/stage[0]``) holds with 398.8 ps to spare.

``make top-check`` and ``make top-check-sdc`` passed: slices in the column
from ``u_slice0`` at the south, widest channel 9.98 um, column 0.11 um off
the centre line, both SRAMs west of the column, pins on their edges, eight
core chains of 918 or 919 top flops each threading ``u_slice0`` to
``u_slice3``, one reg_clk chain of 72 flops, and only buffers, inverters and
clock gates on clock nets. The top has no supply pins, so its grid was
checked for connectivity alone. The four flops of the reset synchronizers
have an asynchronous reset and no scan twin, and stay out of the chains.

``signoff run signoff/qre_top.toml --early`` on the r03 database passed lock,
placement, constrained and exceptions, and failed sdc only where the
configuration has no port entry for the functional-mode scan ports, clocks
and resets.

Global placement of the top reports most of its tiles overflowed, because
the tiles over the slices have no horizontal track below M7. Global routing,
which would judge the channels, was not run. Clock tree, hold repair,
routing and extraction were not run either.
