Views of pass b05 read back
===========================

The hand-off views of pass b05 were loaded once each, the way the chip's
integration would load them, from copies of ``build/views/`` and
``build/views/top/`` in a scratch folder outside the checkout. Nothing was
rebuilt and no flow target was run. The top's netlist, GDS and SPEF in the
views are byte for byte the final files of the top's back end
(``6_final.v``, ``6_final.gds``, and ``6_final.spef`` apart from its date
line).

Timing of the top on the slice's Liberty view
---------------------------------------------

One OpenROAD session per corner (``openroad -no_init -threads 1 -exit``)
read the kit's technology LEF, the L, R and SL standard-cell LEFs, the LEFs
of ``fakeram_256x128`` and ``fakeram7_64x256`` and ``qre_slice.lef``, then
the kit's standard-cell Liberty of that corner for LVT, RVT and SLVT, the
two SRAM views and ``qre_slice_slow.lib`` (SS) or ``qre_slice_fast.lib``
(FF). It linked ``qre_top.v`` with the slice as a Liberty macro, read
``qre_top_slow.spef`` or ``qre_top_fast.spef``, sourced
``constraints/qre_top.func.sdc`` with the clock tree marked as built, and
set propagated clocks::

    read_lef ...; read_liberty ...; read_liberty qre_slice_slow.lib
    read_verilog qre_top.v; link_design qre_top
    read_spef qre_top_slow.spef
    set ::clock_tree_built 1; read_sdc constraints/qre_top.func.sdc
    set_propagated_clock [all_clocks]
    report_parasitic_annotation; worst_slack -max; worst_slack -min

Both sessions linked four ``qre_slice`` instances among 59,717 top cells and
read the slice abstract as 157.68 x 99.36 um with 605 terminals::

    readback slow: setup wns -16.0 ps tns -60.4 ps
    readback slow: hold wns -14.9 ps tns -14.9 ps
    readback slow: 6 setup endpoints and 1 hold endpoints below 0
    readback fast: setup wns 276.7 ps tns 0.0 ps
    readback fast: hold wns -75.8 ps tns -800.2 ps
    readback fast: 0 setup endpoints and 30 hold endpoints below 0

The annotation report found 572 unannotated drivers and none partly
annotated. A second SS session sorted them by their nets: 500 cell outputs
with no net, 30 unused outputs of the park queue SRAM, 28 unused slice
outputs and 14 ports, all without a load. No loaded driver is left
unannotated.

.. list-table:: ``func``, worst slack and failing endpoints
   :header-rows: 1

   * - Figure
     - Read back on the views
     - Top-b05 sign-off
     - Flat timing, b05
   * - setup at SS
     - -16.0 ps, 6 endpoints, -60.4 ps in all
     - -16.0 ps, 6 of 16,511 endpoints, -60.4 ps in all
     - -16.0 ps, -359.7 ps in all
   * - hold at FF
     - -75.8 ps, 30 endpoints, -800.2 ps in all
     - -75.8 ps, 30 of 16,505 endpoints, -800.2 ps in all
     - -75.8 ps, -6,507.2 ps in all
   * - hold at SS
     - -14.9 ps, 1 endpoint
     - -14.9 ps, 1 endpoint
     - -14.9 ps, -84.9 ps in all
   * - setup at FF
     - +276.7 ps
     - +276.7 ps
     - +252.9 ps

The worst endpoints are the sign-off's: ``u_staging/pair_tag[8]`` from
``u_dev_ingress/u_rsp_west/out_data[12]`` for setup at SS, and the scan
input of ``u_rsp_synth`` lane 0 ``out_valid`` for hold at FF and SS. The
views therefore reproduce the top's sign-off exactly. The flat check sums
more slack because it expands the slices and counts their own misses (the
slice's -14.5 ps setup and its hold endpoints). Its lower setup slack at FF
(+252.9 ps) was not traced. Paths through the slices' pins are worst at
+111.5 ps for setup at SS (into ``u_containment/rejoin_left[6]``) and at
-14.0 ps for hold at FF (into ``u_csr/set_seen[14]``), which is one of the
top's 30 hold misses.

The flat check's reports in ``build/checks/timing/flat/`` were rewritten by
a ``check-flat-timing`` run that was not started here while these sessions
ran. Their verdict lines give the figures of the pending row
``qre_top.flat_timing``.

GDS in KLayout
--------------

A Python session with the klayout module (0.30.12) read both files with
``klayout.db.Layout.read`` and walked their cells::

    qre_slice.gds: dbu 0.00025 um, 215 cells, top cells ['qre_slice'], 34 layers
    qre_top.gds: dbu 0.00025 um, 263 cells, top cells ['qre_top'], 42 layers
    slice GDS: qre_slice bbox 157.680 x 99.360 um at 0.000,0.000
    slice GDS: 11 cells prefixed qre_slice_: qre_slice_VIA_VIA12 ... qre_slice_VIA_via1_2_40824_18_1_1134_36_36
    top GDS: qre_slice present, bbox 157.680 x 99.360 um, 214 child cells
    top GDS: 11 of 11 qre_slice_ cells present, missing []
    top GDS: 4 qre_slice placements in qre_top

The slice GDS has one top cell and no via cell without the prefix. The four
placements stand at x 70.416 um and y 9.984, 119.328, 228.672 and
338.016 um, all R0. The top adds V6, M7 to M9 with their vias, and the M5
pin and label layers to the slice's 34. The ``qre_slice`` cell's own shapes (its routing, pins and
labels) are the same in both files by XOR on every layer.

The kit cells are not. Each of the 202 standard cells that both files
contain holds every shape exactly twice in ``qre_top.gds``: the merge that
joins the slices by name appended the slice GDS's copy of each cell to the
top's own. An XOR of each such cell against the slice GDS is empty on every
layer, so the drawn geometry is the same, and the sign-off's DRC and LVS
passed on this file. The doubled cells make the file larger than it needs
to be, and a tool at the chip level that counts shapes or that rejects
duplicate shapes will see them. The flow was not changed for this.

The LEF abstracts were also read as text. The slice has 603 signal pins
(311 west, 292 east, all M4) and 23 M6 shapes for each of ``VDD`` and
``VSS``, with obstructions on M1 to M5 and the threshold-voltage layers. The
top has 1,517 signal pins (710 west and 709 east on M4, 78 north and 20 south
on M5), with obstructions on M1 to M9 and the threshold-voltage layers. The
clock, reset and scan pins stand where *Integration notes*, section Pins,
places them.

Views present and missing
-------------------------

.. list-table::
   :header-rows: 1

   * - View
     - Slice
     - Top
     - Read here
   * - GDS
     - ``qre_slice.gds``
     - ``qre_top.gds``
     - both, in KLayout
   * - LEF abstract
     - ``qre_slice.lef``
     - ``qre_top.lef``
     - the slice's in OpenROAD, both as text
   * - Liberty SS, TT, FF
     - ``qre_slice_{slow,typical,fast}.lib``
     - ``qre_top_{slow,typical,fast}.lib``
     - the slice's SS and FF, and every view's clock tree path and clock
       pin capacitance as text
   * - SPEF per corner
     - three files
     - three files
     - the top's slow and fast
   * - netlist
     - ``qre_slice.v``
     - ``qre_top.v``
     - the top's
   * - SDC per mode
     - none in the views folder
     - none in the views folder
     - the top's ``func`` constraints from ``constraints/``

Every view that *Integration notes*, section Views, names is written except
SDC per mode in the views folder. The ``func`` and ``shift`` SDC of both
levels exist only in ``constraints/``, and both source the sign-off
command's ``sdc.tcl`` for ``at_mean_arrival``, so a tool without it cannot
read them. The ``qre_<level>_<corner>.sdc`` files beside the Liberty views
are the ``func`` SDC without its driving cell, written for the timing model.
The three SPEF files of each level are identical apart from their date line
(compared with ``diff`` after the header), so the set has one RC corner, not
three. No missing view was built.

What was not read or checked
----------------------------

- The TT Liberty views, the slice's SPEF, the slice's netlist and the top's
  Liberty and LEF were not loaded into a timing session. The top's LEF and
  Liberty are read by no check of the project either.
- The ``shift`` mode was not timed on the views, because OpenSTA passes no
  rising edge through a clock gate whose test enable is held at 1.
- No path of the slice's Liberty view was compared with the same path timed
  flat. The agreement above is of worst slack and endpoint counts.
- The GDS files were not run through DRC or LVS here. The XOR covered the
  slice cell's own shapes and each kit cell shared by both files, not the
  whole flattened layout.
- The sessions and the KLayout script are one-off reads kept outside the
  checkout. They are not project checks and were not run on a bad input.
