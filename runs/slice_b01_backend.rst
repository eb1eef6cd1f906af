Slice b01: clock tree, routing and first sign-off
=================================================

The slice's back end ran in variant ``signoff`` on a copy of the global
placement of slice main (synthesis of 19:15, RTL of 18:59), placed again with
the front end's settings (``make slice-backend-place``). Placement ended at
+103 ps of setup slack with the placement margin, 7,443 um2, 49%
utilization. The clock tree and later stages run from
``flow/qre_slice/backend.cfg`` (``make slice-cts slice-route slice-final``).

Clock tree
----------

The tree uses BUFx4, BUFx8, BUFx12f and BUFx16f (LVT), with clock wires
estimated on M5. The four filter ways are taken off the tree builder's macro
tree before it runs. The first hookup put two ways on one leaf
(``clknet_leaf_42``), whose flops then saw 194 ps of clock slew and 150 ps of
hold miss, and an earlier one used a gated leaf. Each way now has a BUFx4
clock buffer of its own, fed from the net above its nearest ungated leaf.

==============================  ==================  ==================
figure (CTS parasitics)         before repair       after repair
==============================  ==================  ==================
setup WNS, SS (ps)              -33.3               +60.9 (60 ps margin)
hold WNS (ps)                   -94.0               +0.3 (5 ps margin)
hold endpoints failing          2,463               0
hold buffers                    0                   2,957 (+3.0% area)
==============================  ==================  ==================

Most hold misses were scan shift paths (QN to SI) between the gated and the
free branches, which the builder balanced only to within 127 ps:

.. code-block:: text

   249.0 ^ u_response/response_tag[32]/CLK   (behind u_response/u_held_gate)
   376.6 ^ u_filter/read_done/CLK            (clknet_leaf_42_core_clk_regs)

Routing
-------

Global routing with the stock repair found hold at -183.7 ps on 1,374
endpoints once the clock wires were on their routed layers, and repaired it at
about 10 iterations a minute. That run was stopped and global routing was
repeated without repair: no overflow on M2 to M5, 374,877 um.

Detailed routing (8 threads) took 13.9 minutes for its first iteration and
left 13,684 markers. The second iteration was at 40% after 8 minutes on a
machine at load 16, so the route was cut to two iterations
(``DETAILED_ROUTE_END_ITERATION = 1``) to reach a first sign-off figure. The
ECO stage (``flow/eco.tcl``) was written but not run.
