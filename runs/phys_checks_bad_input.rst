Physical target checks on damaged databases
===========================================

``make check-phys-slice`` and ``make check-phys-top`` hold a level's layout to
the SLVT share, the outline, the channels of the slice column, the cells on
clock nets and the placement of delay cells (``flow/checks/phys_outline.tcl``
and ``flow/checks/phys_cells.tcl``). Each item was seen to fail once on a
damaged copy of a database. The copies are made by
``flow/checks/phys_bad_input.tcl`` from the first routed slice (variant
signoff, b01, ``6_final.odb``) and from the top's global route (b01,
``5_1_grt.odb``), and the whole set is rebuilt and run by one target:

.. code-block:: text

   make check-phys-bad-inputs \
       SLICE_FINAL_ODB=build/flow/qre_slice/results/asap7/qre_slice/signoff/b01/6_final.odb \
       TOP_FINAL_ODB=build/flow/qre_top/results/asap7/qre_top/signoff/b01/5_1_grt.odb

The target passes only when every copy fails the items named for it, and it
passed with these lines:

.. code-block:: text

   slice slvt: fails as it must: FAIL slvt share: 12477 of 36869 cells, 33.84%, at most 32%
   slice core: fails as it must: FAIL aspect: core width to height 1.9706, target 1.6000, width 29.248 um from the target's, at most 0.216
   slice core: fails as it must: FAIL utilization: cells and macros over core 64.41%, target 54% (41.48% to 54%)
   slice sparse: fails as it must: FAIL utilization: cells and macros over core 47.44%, target 54% (51.74% to 54%)
   slice clock_gate: fails as it must: FAIL clock cells: 3 drivers or loads on clock nets other than buffers, inverters, clock gates and clock pins
   slice delay: fails as it must: FAIL delay cells: 3 delay cells (HB*_ASAP7_75t_* HB* *DLY*), 2 on a clock net or without a hold endpoint
   top channel: fails as it must: FAIL channel u_slice1 to u_slice2: 11.984 um, at most 10.0
   top outline: fails as it must: FAIL rectangle: die outline is a polygon of 6 corners
   top outline: fails as it must: FAIL aspect: die width to height 0.7120, target 0.6667, width 20.257 um from the target's, at most 0.432

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Copy
     - Damage
     - Item, undamaged and damaged
   * - slice slvt
     - the first 12,167 RVT and LVT cells swapped to SLVT
     - SLVT 0.84%, 33.84%
   * - slice core
     - core and rows cut at 80 um
     - aspect 1.6000, 1.9706; utilization 52.30%, 64.41%
   * - slice sparse
     - core and die grown 5% each way
     - utilization 52.30%, 47.44%
   * - slice clock_gate
     - clock buffer ``sram_clkbuf_3`` replaced by an AND2x2
     - 0, 3 offenders
   * - slice delay
     - clock buffer ``sram_clkbuf_2`` swapped to HB1xp67, one HB1xp67 on a
       data net driving nothing, one in front of a flop's D
     - 0, 2 misplaced of 3
   * - top channel
     - ``u_slice2`` moved 2 um north
     - 9.984 um, 11.984 um
   * - top outline
     - die widened by 20 um below its top 50 um, an L shape
     - rectangle, 6 corners; aspect 0.6673, 0.7120

The clock and delay items list their offenders. On the delay copy,
``make check-phys-slice SLICE_FINAL_ODB=build/checks/phys/bad/slice_delay.odb``
exited with 2 and printed:

.. code-block:: text

     clknet_2_0__leaf_core_clk_regs reaches sram_clkbuf_2/A (HB1xp67_ASAP7_75t_R)
     sram_clk_2 driven by sram_clkbuf_2/Y (HB1xp67_ASAP7_75t_R)
   FAIL clock cells: 2 drivers or loads on clock nets other than buffers, inverters, clock gates and clock pins
     sram_clkbuf_2 (HB1xp67_ASAP7_75t_R) on a clock net
     bad_dangling_delay (HB1xp67_ASAP7_75t_R) reaches no register, macro or output port
     good_hold_delay (HB1xp67_ASAP7_75t_R) reaches dev_open$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
   FAIL delay cells: 3 delay cells (HB*_ASAP7_75t_* HB* *DLY*), 2 on a clock net or without a hold endpoint

The delay cell in front of the flop passes, as it should. A missing database
fails both scripts (``[ERROR ORD-0007] ... does not exist``, exit 2), and a
constraint file without ``create_clock`` stops the cell script with
``no create_clock in /dev/null`` (run by hand, exit 1).

Not seen to fail: the column order, stacking and centring items of the top,
the SLVT item on the top, the clock walk's branches for a clock on a macro
data pin or on a clock gate's enable, and a clock net that leaves at an
output port (reported as a note, not judged).
