Top b01: clock tree and global route
====================================

The top's back end started from the placement of top main (synthesis of
19:49, placed with the slice views of the placed slice r05) in variant
``signoff``. Its clock tree and later stages read the slice views in
``build/views`` at the time they ran (``make top-cts``, ``make top-route``,
4 threads).

The views of the placed slice gave the slice's ``core_clk`` pin 541 fF and a
``max_clock_tree_path`` of 768 ps, with a minimum of 0. The tree builder
balanced the top's registers to that figure with about 45 delay buffers in
series, so the first tree was stopped:

.. code-block:: text

   delaybuf_285_core_clk ... delaybuf_325_core_clk    1173.35 ^ (register branch)
   u_park_queue/g_buffer[1].word[91] hold            -927.56

The tree was rebuilt on early views of the slice's own tree (slice b01,
``4_cts.odb``, placement parasitics), which give a pin of 19.8 fF and a tree
path of 219 to 354 ps at SS. The top's SRAMs were taken off the tree builder's
macro tree and each given a BUFx4 clock buffer from the nearest ungated
buffer of ``core_clk``, since every register next to them is behind a clock
gate.

==============================  ==================  ==================
figure                          before repair       after repair
==============================  ==================  ==================
setup WNS, SS (ps)              -165.6              -7.8
setup TNS, SS (ps)              not read            -7.8
hold WNS (ps)                   -152.8              -127.3
hold buffers                    0                   12,415
==============================  ==================  ==================

.. code-block:: text

   763.64 source latency u_park_queue/g_lane[1].u_lane/in_ready/CLK ^
  -238.69 target latency u_slice1/core_clk ^
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Global route (no repair) ended with no overflow on M2 to M7, 843,794 um of
wire on 43,971 nets. Detailed routing at 4 threads had reached 30% of its
first iteration after 10 minutes and could not end before the session's
close, so it was stopped. The top has no routed database, GDS or sign-off
run of its own. An early sign-off run (constraints and taps only) was made on
``5_1_grt.odb``.

The slice pins are reached about 520 ps before the top's latest registers, and
the slice's own tree adds 219 to 354 ps, so the slice's flops are clocked
before the top's. Hold at the top is still 127 ps short. Neither figure was
read against the routed slice's views.
