Run c15: the top from synthesis on the second RTL change
=========================================================

Run c15 lays out the second change of the top's RTL (runs/rtl_freeze.rst:
the completion timer's response line and the engine's own backpressure,
commit ``a062dbd``) with ``make signoff NUM_CORES=12 BACKEND_CORES=8
TOP_CORES=12 TOP_ECO_CORES=14 SLICE_SIGNOFF_JOBS=3 TOP_SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--record`` in a fresh clone of ``0e09df1``, with an empty
``HOME`` (``env -i`` with the tools' ``PATH``, ``FLOW_HOME`` and
``PYTHON_EXE`` only), started at 15:28 on 2026-12-28. The build folder is a
copy of run c14's (``/var/cache/r16/build``). The slice's RTL and constraints
are those of c14, so its content stamps kept its stages from synthesis to
detailed route. Its ECO stage and those after it ran again, since
``flow/eco.tcl``, which both levels' ECO stages read, changed in
``f850a23``; the slice sets no port-clock round, so neither new step runs
in it. The top's RTL changed, so the top ran from synthesis.

``0e09df1`` also carries the ECO's port-clock changes made after c14
(``f850a23``: late port registers behind a clock gate fed through their
gate, and a later round that feeds again when a port register is late on its
own extraction). ``SIGNOFF_FLAGS=--record`` writes the run's figures to
runs/signoff.csv in place of the release's, since the change moved them
(c14 failed the check record on synthesis cells, cell area, timed endpoints
and wire length); the check record is then not applicable in this run.

A first start of the same command from ``a062dbd`` at 15:15 was stopped at
15:27, in the top's placement, to add ``SIGNOFF_FLAGS=--record``; its
synthesis and floorplan stamps were kept.

Stage times
-----------

From the logs (2026-12-28):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Stage
     - qre_slice
     - qre_top
   * - synthesis to placement
     - kept (c14)
     - 15:15 to 15:30
   * - clock tree
     - kept (c14)
     - to 15:46
   * - global route
     - kept (c14)
     - to 16:09: setup +6.5 ps, hold -37.8 ps at SS on its estimate
   * - detailed route
     - kept (c14)
     - from 16:09 (12 threads; first iteration 24 minutes, 9,627 violations)
   * - ECO
     - from 15:28 (8 threads), beside the top's route
     -
