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
     - 16:09 to 17:21 (12 threads), 0 violations
   * - ECO
     - 15:28 to 16:59 (8 threads), beside the top's route
     - from 17:21 (14 threads)

The slice's ECO made exactly c14's changes, round for round (8 threads in
both runs)::

    round 1  eco before: setup +26.3 ps, hold +2.3 ps   148 cells added, 102 resized, full route
    round 2  eco before: setup +23.4 ps, hold -3.6 ps   5 pins over the slew limit, 66 cells added, 3 resized
    round 3  eco before: setup +21.0 ps, hold +8.6 ps   changes nothing

The top's first round began at setup +36.8 ps and hold -70.7 ps (TNS
-2,832.2 ps; c14 -32.3 ps), worst at ``u_core_reset/stage[0]``'s reset
pin, and its repair added 1,337 hold buffers (c14 835).

The slice
---------

``signoff run signoff/qre_slice.toml -j 3 --record`` on the slice's final
database, within ``make signoff`` (runs/slice_c15_signoff.txt): **SIGNOFF
PASS**, 27 checks passing, record not applicable (15 figures written to
runs/signoff.csv), lock, frozen, antenna, rebuilt, levels and faults not
applicable. Its figures equal c14's: setup +21.0 ps at SS, hold +8.6 ps at
FF, port skew 34.6 ps at SS (0 of 2,778 port registers over), clock slew
46.7 ps at TT, IR 0.636%, 34,790 cells, utilization 51.06%, mutants 27 of
30 and 17 of 20, coverage 100% and 100%.

The top
-------

Placement: the new port registers of ``u_dev_ingress`` (``rsp_taken_hdr``,
``line_taken_tag``) sat on leaves 62 to 68 ps after the port registers'
mean after the tree (``port clocks: ... at 551.6 ps ... left``; mean
485.9 ps). Global route read setup +6.5 ps and hold -37.8 ps; detailed
route ended with 0 violations. The ECO's rounds on their extractions::

    round 1  eco before: setup +36.8 ps, hold -70.7 ps (TNS -2,832.2 ps)   1,390 cells added, 0 markers
    round 2  eco before: setup +45.8 ps, hold -3.8 ps                      port clocks: 8 groups fed, 476 cells added, 0 markers
    round 3  eco before: setup +51.7 ps, hold -18.6 ps                     latest port register +54.0 ps: fed again, 128 cells added

Round 2's port-clock step found 41 port registers more than 50 ps after the
mean, none behind a clock gate this time, so the gate feed of ``f850a23``
did not act. It fed 8 leaves, among them the three leaves of the new
``u_dev_ingress`` registers, and read the farthest register +41.5 ps from
the mean on its estimate. On round 3's own extraction the latest port
register stood +54.0 ps after the mean, and the new check of ``f850a23``
ran the step again: one group (the ``rsp_taken_hdr`` leaf, fed through a
chain of round 2) was fed anew, and the farthest register read +47.6 ps on
the estimate.

Round 3's detailed route ended with 0 violations, and the ECO stage at
20:29. The swap stage found setup +50.5 ps and hold +3.6 ps on its
extraction and wrote 0 swaps (20:32); the final stage ended at 20:42. The
top's ``signoff run`` and the project's own checks on c15's databases were
running at landing, so the top has no sign-off figure from c15. The build
folder stays on the machine (``/var/cache/r16``); ``make signoff`` of
``0e09df1`` or of a later commit that leaves the stages' inputs as they are
keeps every finished stage and runs the sign-off again. The clone there
holds runs/signoff.csv as the slice's ``--record`` wrote it.
