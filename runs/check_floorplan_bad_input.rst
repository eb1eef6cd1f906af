Floorplan check on a damaged database
=====================================

``flow/check_floorplan.tcl`` holds a placed design to the floorplan and scan
targets. It was run once on a copy of the placed slice of run r02 that had
been damaged on purpose in a scratch session (the copy was not kept):

.. code-block:: tcl

   read_db build/flow/qre_slice/results/asap7/qre_slice/main/3_place.odb
   set block [ord::get_db_block]
   set way [$block findInst {u_filter/g_way\[1\].u_sram/u_macro}]
   $way setPlacementStatus PLACED
   $way setOrient MX
   place_pin -pin_name core_clk -layer M5 -location {80.0 105.84} -pin_size {0.024 0.24} -force_to_die_boundary
   [[$block findInst {u_tracker/valid\[3\]$_SDFFE_PN0P_}] findITerm SI] disconnect
   write_db /tmp/t/slice_bad.odb

``make slice-check CHECK_DB=/tmp/t/slice_bad.odb`` then failed with exit 2:

.. code-block:: text

   FAIL orientation u_filter/g_way\[1\].u_sram/u_macro: MX, planned R0
   FAIL fixed u_filter/g_way\[1\].u_sram/u_macro: PLACED
   FAIL inside u_filter/g_way\[1\].u_sram/u_macro: (30.240 -39.840) (46.960 2.160)
   FAIL row fakeram_256x64: 2 row(s), -40.92 um above the south core edge
   FAIL pin sides: 2 misplaced, 0 without a pin
   FAIL clock pin core_clk: at 0.999 of the west edge, planned 0.500
   FAIL chain 6: 569 flops, ends at '' 0 scan inputs and 0 scan outputs after 569 flops
   FAIL scan flops chained: 740 of 5922 outside every chain
   FAIL chains on core_clk: 7 chains, planned 8
   FAIL chain count: 7 complete chains, planned 8
   check_floorplan qre_slice: 10 failed

The undamaged database passes all of these items. The check's keep-out,
utilization, routing-layer, clock-cell and SLVT items were not damaged in
this run and so were not seen to fail here.

Way pairs on the old floorplan
------------------------------

The slice's floorplan targets now name the mirrored way pairs (way 0 and
way 2 MY, ways 1 and 3 R0), a pair channel of at least 15 um and a keep-out
over the way row and 1 um north of it in which no row and no standard cell
may stand. ``make slice-check CHECK_DB=<b04 3_place.odb>`` on the placed
slice of pass b04, which has every way R0 in a 6 um channel of its own,
failed with exit 2:

.. code-block:: text

   FAIL orientation u_filter/g_way\[0\].u_sram/u_macro: R0, planned MY
   FAIL orientation u_filter/g_way\[2\].u_sram/u_macro: R0, planned MY
   FAIL pair channel u_filter/g_way\[0\].u_sram/u_macro: 6.18 um to u_filter/g_way\[1\].u_sram/u_macro, at least 15.0
   FAIL pair channel u_filter/g_way\[2\].u_sram/u_macro: 6.18 um to u_filter/g_way\[3\].u_sram/u_macro, at least 15.0
   FAIL row keep-out fakeram_256x64: 480 rows within (7.34 2.16) (92.75 45.16)
   FAIL cell keep-out fakeram_256x64: 1304 standard cells inside
   FAIL keep-outs: 4023 cells inside a macro keep-out (8.1 by 1.0 um)
   check_floorplan qre_slice: 7 failed

On the placement of pass b05 the same check passes (``0 rows within
(7.34 2.16) (107.66 45.16)``, ``0 standard cells inside``, pair channels of
16.11 um). On a global placement, as in CI, the cell keep-out is written as a
note, since legalization still moves the cells (29 inside on b05's).
