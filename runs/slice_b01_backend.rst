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

After two iterations the router left 2,827 markers, with 308,342 um of
wire and 413,315 vias. Fill, the final report and the GDS followed. The flow's
own drop figures were 17.3 mV on VDD and 10.9 mV on VSS.

First sign-off
--------------

``signoff run signoff/qre_slice.toml -j 8`` was started at 21:41 on
``6_final.odb`` and ``6_final.gds``, with ``1_2_yosys.v`` of the same
synthesis. The checks that had reported by 21:52:

================  ======  ==================================================
check             result  figure
================  ======  ==================================================
placement         pass    4 of 4
grid, macros      pass    7 of 7 each
size, design      pass
structure         fail    hmsg_line[1:0] constant, dmsg_line[1:0] and
                          test_mode unread (now listed under [[allow]])
electrical        fail    2,989 pins over the slew limit at SS, worst
                          1.376 ns; 12 scan ports without a buffer
slack             fail    setup -292 ps at SS (112 endpoints), hold
                          -132 ps at FF (349 endpoints)
clocks            fail    clock slew 224 ps at TT, port skew 155 ps at SS
lvs               fail    156 shorts
equiv, coverage   pass
crossings, sdc    pass
================  ======  ==================================================

The slew and setup misses follow from global routing without repair_design
and repair_timing, and the shorts from the cut detailed route. The drc,
routing, gatesim, power and ir checks had not reported when this record was
written, and no verdict had been printed.

Views for the top (``make views``, one corner a session, extracted) give the
slice's clock pin a tree path of 261 to 282 ps (minimum) and 498 to 515 ps
(maximum) at SS. The early views from ``4_cts.odb`` gave 219 to 354 ps, so the
top's tree was built against a slice insertion delay about 160 ps short of
the routed one. The routed LEF differs from the placed one only in the
extent of two obstruction rectangles.

By 21:52 these had also reported: power, ir (static, fed over the M6 pins)
and bench passed; routing failed on the router's markers (807
Lef58EolKeepOut on M2 among them), drc on seven rules (M4.AUX.3 53, M4.S.2
50, M4.S.1 38 and others, on 36 of 160 windows), and gatesim on every test
with ``csr_ack, csr_error or csr_rdata not low while reg_rst_n is asserted``
at cycle 8, whose cause was not traced.
