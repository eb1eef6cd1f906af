Clock tree check on bad inputs
==============================

``make check-clock-tree`` measures the clock tree of ``qre_top`` with the four
slice copies expanded, loaded as the flat timing check loads them: the top's
final netlist and SPEF, and the slice's netlist and SPEF read once per copy.
Each of SS, FF and TT runs in its own ``sta`` session
(``flow/checks/clock_tree.tcl``), with the functional constraints, propagated
clocks and no OCV derate. A session reports:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Table
     - Contents
   * - insertion from core_clk
     - rising arrival at every flop clock pin on ``core_clk``, in the top, in
       each slice and in the whole block: minimum, mean, maximum and skew
       (maximum less minimum)
   * - insertion inside each slice
     - the same, less the arrival at the output of the top buffer that drives
       the slice's clock pin (``qre_u_slice<n>_clkbuf``)
   * - slice boundaries
     - west: the top flops that launch into a slice's data inputs against the
       slice flops that capture them; east: the slice flops behind its data
       outputs against the top flops that capture them. Spread over both
       sides, and the slice side's mean less the top side's
   * - SRAM clock pins
     - arrival at the ``clk`` pin of each of the 18 SRAMs against every flop
       that ``rd_out`` reaches
   * - clock slew
     - worst rise or fall slew at every flop, clock gate and SRAM clock pin,
       per region, and the pins over the limit
   * - hold buffers
     - ``hold<n>`` instances, the names that hold repair gives its buffers,
       as a share of the level's standard cells (macros, taps, fill and decap
       left out)

The limits and the corners at which they are judged:

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Item
     - Limit
     - Judged at
   * - insertion inside a slice, from its clock pin
     - 200 ps
     - SS, FF and TT
   * - insertion from ``core_clk`` to any flop of the block
     - 350 ps
     - SS, FF and TT
   * - hold buffers of a level
     - 5% of its cells
     - every session
   * - clock slew at a clock pin
     - 60 ps
     - TT (SS and FF reported)

A level passes only when each of the three sessions prints its ``PASS
clock_tree <level> <corner>`` line. A missing input, a driver without
parasitics, a clock pin without an arrival, a slice copy that differs from
the others or a session that stops early fails the check.

Pass b04
--------

All runs below read copies of the b04 databases in ``/var/cache/qre-h2/b04``:
the top's ``6_final.v`` (as copied to the top's views) and the per-corner SPEF
of both levels' views (``qre_top_slow.spef`` and ``qre_slice_slow.spef`` at SS,
``_fast`` at FF, ``_typical`` at TT), with the platform rebuilt in
``/var/cache/qre-h2/build`` by ``make flow-platform``:

.. code-block:: text

   make check-clock-tree BUILD=/var/cache/qre-h2/build CLOCK_TREE_REPORTS=/var/cache/qre-h2/b04_run \
       CLOCK_TREE_TOP_V=.../b04/top/qre_top.v CLOCK_TREE_SLICE_V=.../b04/slice/qre_slice.v \
       CLOCK_TREE_TOP_SPEF_SS=.../b04/top/qre_top_slow.spef CLOCK_TREE_SLICE_SPEF_SS=.../b04/slice/qre_slice_slow.spef \
       (and the same for FF and TT)

.. code-block:: text

   FAIL clock_tree qre_slice SS: insertion 486.9 ps from the slice clock pin at u_slice3/u_filter/read_done$_SDFF_PN0_/CLK,
        at most 200; hold buffers 16656 of 51010 cells, 32.65%, at most 5%
   FAIL clock_tree qre_top SS: insertion 712.9 ps from core_clk at u_csr/fatal_seen[1]$_SDFF_PN0_/CLK, at most 350;
        hold buffers 30090 of 60047 cells, 50.11%, at most 5%
   FAIL clock_tree qre_slice TT: ... clock slew 268.6 ps at u_slice0/u_filter/read_done$_SDFF_PN0_/CLK,
        52 of 19484 clock pins over 60 ps
   FAIL clock_tree qre_top TT: ... clock slew 78.4 ps at u_staging/wb_done_valid[1]$_SDFF_PN0_/CLK,
        1 of 7424 clock pins over 60 ps
   FAIL clock_tree qre_slice: not passed at SS FF TT
   FAIL clock_tree qre_top: not passed at SS FF TT

.. list-table:: b04, arrivals in ps
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - SS
     - FF
     - TT
   * - top flops from core_clk, min / mean / max (skew)
     - 464.3 / 515.1 / 712.9 (248.6)
     - 294.0 / 328.4 / 508.4 (214.4)
     - 353.4 / 393.5 / 579.4 (226.0)
   * - slice flops from the slice clock pin, min / mean / max (skew)
     - 291.8 / 318.0 / 486.9 (194.5)
     - 187.0 / 209.8 / 363.3 (175.9)
     - 224.7 / 248.4 / 407.8 (182.7)
   * - every flop of the block, min / max (skew)
     - 425.3 / 712.9 (287.6)
     - 275.8 / 508.4 (232.6)
     - 328.6 / 579.4 (250.8)
   * - clock slew, top / slice
     - 83.3 (8 pins) / 273.7 (17 per copy)
     - 77.5 (1) / 266.7 (13)
     - 78.4 (1) / 268.6 (13)

The slice figures are the extremes over the four copies, whose trees inside
differ by less than 1 ps. The slice's clock pin drivers arrive between
133.5 ps (``u_slice2``) and 165.0 ps (``u_slice0``) at SS. The TT slews equal
the sign-off figures of b04 (268.6 ps in the slice, 78.4 ps on one top pin).
The latest flop of every slice is ``u_filter/read_done``, on the read-clock
leaf at the way row, which also carries the worst slew.

Hold buffers are 30,090 of the top's 60,047 cells (50.11%, all
``BUFx2_ASAP7_75t_R``) and 16,656 of the slice's 51,010 (32.65%). The top's
count equals the buffers that its b04 logs report (13,013 at the clock tree
and 17,077 at global route).

At the slice boundaries the slice side arrives earlier than the top side at
every corner. At SS the offset is -31.3 to -67.5 ps on the west side and
-47.6 to -94.9 ps on the east side, and the spread over both sides reaches
283.2 ps (``u_slice1`` east). Every slice way's clock pin arrives after its
read flops (offset -33.6 to -75.4 ps at SS), as does the park queue's
(-53.6 ps). The staging SRAM's clock pin arrives 144.8 ps before its
read flops at SS.

Limits moved above b04
----------------------

To show that each level can pass, a copy of the script with the limits set
just above the b04 figures (slice insertion 500 ps, block insertion 720 ps,
hold buffers 55%, slew 270 ps) was run on the same inputs with
``CLOCK_TREE_SCRIPT`` pointing at the copy. Every session and both levels
passed:

.. code-block:: text

   PASS clock_tree qre_slice SS
   PASS clock_tree qre_top SS
   ...
   PASS clock_tree qre_slice
   PASS clock_tree qre_top

Slow clock buffers
------------------

With the same copy of the limits, two clock buffers were swapped for the
kit's smallest delay cell, ``HB1xp67_ASAP7_75t_R``, in copies of the
netlists: the top's ``qre_u_slice1_clkbuf`` (``BUFx16f``, the driver of
``u_slice1``'s clock pin) and the slice's root buffer ``clkbuf_0_core_clk``
(``BUFx16f``, in every copy). Net names are unchanged, so the SPEF still
annotates every driver.

.. code-block:: text

   u_slice1   qre_u_slice1_clkbuf/Y       352.6    567.0    335.8    504.6    611.1    275.3
   FAIL clock_tree qre_slice SS: insertion 611.1 ps from the slice clock pin at u_slice1/u_filter/read_q[230]$_DFF_P_/CLK, at most 500
   FAIL clock_tree qre_top SS: insertion 963.7 ps from core_clk at u_slice1/u_filter/read_q[230]$_DFF_P_/CLK, at most 720
   PASS clock_tree qre_slice FF
   PASS clock_tree qre_top FF
   PASS clock_tree qre_slice TT
   PASS clock_tree qre_top TT
   FAIL clock_tree qre_slice: not passed at SS
   FAIL clock_tree qre_top: not passed at SS
   check-clock-tree: FAILED, reports in /var/cache/qre-h2/bad/loose_slow_clock

.. list-table:: Before and after, with the limits above b04
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (ps)
     - b04
     - slow clock buffers
     - limit of the copy
   * - slice insertion from the pin, SS
     - 486.9
     - 611.1
     - 500
   * - block insertion, SS
     - 712.9
     - 963.7
     - 720
   * - block insertion, FF / TT
     - 508.4 / 579.4
     - 541.3 / 669.2
     - 720
   * - slew at ``u_slice1``'s clock pin driver, SS
     - 21.3
     - 567.0
     - not judged
   * - verdict, both levels
     - PASS
     - FAIL at SS

The damaged copy fails only at SS because the copy's limits sit just above
the b04 figures at SS and the FF and TT figures stay below them.

A crash and a missing file
--------------------------

The first version of the script stopped in its hold buffer table at every
corner (a ``dict incr`` with two keys), after its other tables were printed.
The target failed on the missing closing lines:

.. code-block:: text

   Error: clock_tree.tcl, 264 expected integer but got "BUFx2_ASAP7_75t_R"
   FAIL clock_tree SS: the session did not finish, see /var/cache/qre-h2/b04_run/clock_tree_SS.rpt
   FAIL clock_tree qre_slice: not passed at SS FF TT
   FAIL clock_tree qre_top: not passed at SS FF TT

A top netlist that does not exist stops the target before any session:

.. code-block:: text

   FAIL clock_tree: missing /var/cache/qre-h2/bad/none.v

Not checked
-----------

Skew has no limit in the check: the spreads and offsets above are reported
only. The limits of 200 ps, 350 ps and 5% are not yet stated in the
Design plan. The slice's clock pin is taken at its top driver, so the top
wire from that buffer to the pin counts as part of the slice's tree. In a
trial session at SS with the constraints' derates, the nearest load inside
``u_slice0`` arrived 11.2 ps after that buffer's output, which bounds the
error. Insertion is taken at the rising edge of flops on ``core_clk``
only; the 74 ``reg_clk`` flops appear only in the slew table. Hold buffers
are found by name alone, so a buffer that hold repair placed under another
name, or a delay cell it used, would not be counted; the slice's count was
not matched against its b04 logs, which the next pass had already
rewritten. A SPEF that fails to parse, a driver without parasitics and a
clock pin without an arrival were not made as bad inputs. The sign-off's own
extraction of each level was not used; the figures come from the flow's
extraction in the views.
