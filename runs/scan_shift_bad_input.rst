Scan shift on damaged netlists
==============================

``make scan-shift-slice`` shifts a pseudo-random pattern through every chain
of a slice netlist in shift mode (``scan_en`` = 1, ``test_mode`` = 1, see
*Design plan*, section *Clocks, resets and modes*) with the kit's cell models
under Icarus Verilog. It compares every bit that reaches ``scan_out`` with the
bit shifted in one chain length earlier, inverted once per SDFH stage, and
measures the length at which ``scan_out`` repeats ``scan_in``. After each
longest chain length of shifting (four times on the slice, once on the top),
it also reads the state of every flop and compares it with the bit that the
order in ``scan_chains.txt`` puts there. The check was seen to fail on two
damaged copies of the first routed slice (variant signoff, b01,
``6_final.v``) and on one of the top. The copies are made by
``tests/scan/scan_fault.py``:

.. code-block:: text

   python3 tests/scan/scan_fault.py build/scan/b01/6_final.v build/scan/b01/scan_chains.txt \
       build/scan/bad/bypass.v --chain 5 --bypass 300
   chain 5: u_tracker/open[0]$_SDFF_PN0_ (position 300) takes SI \u_tracker/_00128_ of u_tracker/open[5]$_SDFF_PN0_

   python3 tests/scan/scan_fault.py build/scan/b01/6_final.v build/scan/b01/scan_chains.txt \
       build/scan/bad/swap.v --chain 3 --swap 100 400
   chain 3: u_response/response_tag[5]$_DFF_P_ (position 100) and u_response/hmsg_line[6]$_DFF_P_ (position 400) swapped

The first copy connects the scan input of flop 300 of chain 5 to the net
that fed flop 299, so flop 299 drops out and the chain is one flop short. The
second copy exchanges the names of two flops of chain 3, which is what a
chain file written in a different order from the netlist looks like. The
chain length and the bits at ``scan_out`` do not change in that case.

Broken scan input
-----------------

.. code-block:: text

   make scan-shift-slice SCAN_SLICE_NETLIST=build/scan/bad/bypass.v \
       SCAN_SLICE_CHAINS=build/scan/b01/scan_chains.txt SCAN_SLICE_OUT=build/scan/bad/bypass

   chain clock     length blocks measured scan_out  bits loaded shift us  result
       4 core_clk     608      0      608 straight  2453   2432    30.61  PASS
       5 core_clk     609      0      608 straight  2452   2436    30.61  FAIL  1186 wrong bits from cycle 611; 588 flops hold a wrong bit, first at position 303 (\u_tracker/g_entry[1].state_q[0]$_DFFE_PP_); measured length 608 against 609 in the chain files
       6 core_clk     608      0      608 straight  2453   2432    30.61  PASS

   SCAN SHIFT FAIL: 7 of 8 chains pass
   make: *** [tests/scan/scan.mk:25: scan-shift-slice] Error 1

The measured length is 608 and ``scan_out`` is no longer inverted, because
one SDFH stage is missing. About half the compared bits are wrong, as
expected for a random pattern one cycle out of step. The first wrong read is
at position 303 because positions 300 to 302 happened to load the right
values at the first check.

Swapped flops
-------------

.. code-block:: text

   make scan-shift-slice SCAN_SLICE_NETLIST=build/scan/bad/swap.v \
       SCAN_SLICE_CHAINS=build/scan/b01/scan_chains.txt SCAN_SLICE_OUT=build/scan/bad/swap

   chain clock     length blocks measured scan_out  bits loaded shift us  result
       3 core_clk     608      0      608 straight  2453   2432    30.61  FAIL  6 flops hold a wrong bit, first at position 100 (\u_response/response_tag[5]$_DFF_P_)

   SCAN SHIFT FAIL: 7 of 8 chains pass
   make: *** [tests/scan/scan.mk:25: scan-shift-slice] Error 1

Only the loaded-state check sees this damage. Of the four loads, three put
different values on the two flops, which gives the 6 wrong reads (two flops,
three loads). The fourth load put equal values on them and would have let
the swap through on its own.

Broken scan input at the top
----------------------------

``make scan-shift-top`` threads the slice chains ahead of the top's own
flops, as the stitch does (``u_slice0`` to ``u_slice3`` from the pin), so a
top chain is four slice chains and the top's chain from its file. The same
damage was made on the top's global-route netlist (b01 ``5_1_grt.odb``
written out with ``write_verilog``) at position 500 of the top's own part of
chain 2, with the b01 slice netlist in the four slice instances:

.. code-block:: text

   python3 tests/scan/scan_fault.py build/scan/top_b01/5_1_grt.v build/scan/top_b01/scan_chains.txt \
       build/scan/bad/top_bypass.v --chain 2 --bypass 500
   chain 2: u_dev_ingress/u_data/out_data[136]$_DFF_P_ (position 500) takes SI net19196 of u_staging/write_payload[127]$_DFF_P_

   make scan-shift-top SCAN_TOP_NETLIST=build/scan/bad/top_bypass.v \
       SCAN_TOP_CHAINS=build/scan/top_b01/scan_chains.txt \
       SCAN_TOP_SLICE_NETLIST=build/scan/top_b01/qre_slice.v \
       SCAN_TOP_SLICE_CHAINS=build/scan/b01/scan_chains.txt SCAN_TOP_OUT=build/scan/bad/top_bypass

   compile 29 s  simulation 2882 s  total 2912 s  (every chain shifts in the same simulation)

   chain clock     length blocks measured scan_out  bits loaded shift us  result
       1 core_clk    3350   2432     3350 straight  3376   3350    67.26  PASS
       2 core_clk    3354   2436     3353 inverted  3372   3354    67.26  FAIL  1710 wrong bits from cycle 3356; 214 flops hold a wrong bit, first at position 2936 (\u_dev_ingress/u_data/out_data[136]$_DFF_P_); measured length 3353 against 3354 in the chain files
       8 reg_clk       72      0       72 straight  6654     72    67.26  PASS

   SCAN SHIFT FAIL: 8 of 9 chains pass
   make: *** [tests/scan/scan.mk:29: scan-shift-top] Error 1

The first wrong read is at position 2936, which is 2436 slice flops plus 500,
the damaged flop itself. The undamaged top netlist passed all nine chains in
the same setup (lengths 3350 to 3355 on ``core_clk``, 72 on ``reg_clk``).

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Netlist
     - Chain, length in file
     - Measured length, ``scan_out``
     - Wrong bits, wrong flop reads
   * - b01 ``6_final.v``
     - 5, 609 and 3, 608
     - 609 inverted and 608 straight
     - 0 of 2452, 0 of 2436 and 0 of 2453, 0 of 2432
   * - ``bypass.v``
     - 5, 609
     - 608 straight
     - 1186 of 2452, 588 of 2436
   * - ``swap.v``
     - 3, 608
     - 608 straight
     - 0 of 2453, 6 of 2432
   * - top b01 ``5_1_grt.v``
     - 2, 3354
     - 3354 straight
     - 0 of 3372, 0 of 3354
   * - ``top_bypass.v``
     - 2, 3354
     - 3353 inverted
     - 1710 of 3372, 214 of 3354

A missing netlist and a chain line whose length does not match its flop list
(the first line of the b01 chain file with 609 in place of 608) stop the
check before simulation:

.. code-block:: text

   SCAN SHIFT FAIL: [Errno 2] No such file or directory: 'build/scan/none.v'
   SCAN SHIFT FAIL: build/scan/bad/long_count.txt:1: chain 0 gives length 609 but lists 608 flops

Not checked
-----------

A swap of two flops escapes a single load with a probability of one half,
so the slice runs four loads (one in 16 escapes) and the top, whose run takes
close to an hour, runs one. No swap was made on the top. The order of the
chains is not traced through the netlist connections. The top was run on its
global-route netlist, since it has no final netlist yet. The "flops hold a
wrong bit" count in the messages is a count of wrong reads over all loads.
