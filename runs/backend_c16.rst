Run c16: both levels from a clean checkout on the RTL as it now stands
=====================================================================

Run c16 is ``make signoff NUM_CORES=12 BACKEND_CORES=8 TOP_CORES=12
TOP_ECO_CORES=14 SLICE_SIGNOFF_JOBS=8 TOP_SIGNOFF_JOBS=12`` of ``caaf963`` in
a fresh clone with an empty build folder and an empty ``HOME`` (``env -i``
with the tools' ``PATH``, ``FLOW_HOME`` and ``PYTHON_EXE`` only), started at
22:24 on 2026-12-28. It carries the RTL of run c15 (the second change,
``a062dbd``) and runs/signoff.csv as c15's ``--record`` wrote it, and runs
without ``--record``, so the check record compares its figures with c15's.
The locked limits stood beside the clone, so the check lock compared them.

Stage times
-----------

From the stamps and the log (2026-12-28/29):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Stage
     - qre_slice
     - qre_top
   * - synthesis to placement
     - 22:24 to 22:31
     - 22:24 to 22:41
   * - clock tree
     - to 22:33
     - to 23:26, on the slice's pre-ECO views (23:14)
   * - global and detailed route
     - to 23:11
     - to 00:46, 0 violations
   * - ECO, swap and final
     - to 00:45 (8 threads)
     - from 00:46 (14 threads)
   * - views and sign-off
     - to 01:00
     -

The slice's ECO rounds on their extractions::

    round 1  eco before: setup -79.6 ps, hold -15.1 ps   160 cells added, 112 resized, full route
    round 2  eco before: setup +2.5 ps, hold +3.5 ps     51 pins over the slew limit, 51 cells added, 3 resized
    round 3  eco before: setup +25.0 ps, hold +2.5 ps    changes nothing

These are the rounds of runs c12 and c13, which also built the slice from
synthesis; c14 and c15 kept a slice placed from a different file order.

The slice
---------

``signoff run signoff/qre_slice.toml -j 8`` (runs/slice_c16_signoff.txt,
ended 01:00): **SIGNOFF PASS**, 29 checks passing, with lock (2 of 2) and
record (17 of 17 figures within their tolerance of runs/signoff.csv)
among them; frozen, antenna, rebuilt, levels and faults not applicable.
Setup +25.0 ps at SS, hold +2.5 ps at FF, port skew 35.4 ps at SS (0 of
2,778 port registers over), clock slew 40.3 ps at TT, IR 0.634%. Against the
recorded figures of c15: setup 25.0 ps against 21.0 ps, hold 2.5 ps against
8.6 ps, cell area 4,897.6 um2 against 4,868.9 um2.

This is the first SIGNOFF PASS of the slice from a clean checkout with the
locked limits and the recorded figures compared.

The top
-------

Global route read setup -86.2 ps and hold -22.3 ps at SS on its final
estimate (c15: +6.5 ps and -37.8 ps); detailed route ended with 0
violations at 00:46. ECO round 1 began at setup +59.0 ps and hold -58.0 ps
(hold TNS -17,559.9 ps, c15 -2,832.2 ps). The first round was running at
01:35, when this record was written; the top has no c16 verdict yet.
