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

Detailed route ended with 0 violations at 00:46. The ECO's first round
began at setup +59.0 ps and hold -58.0 ps (hold TNS -17,559.9 ps; c15
-70.7 ps and -2,832.2 ps), worst at ``u_core_reset/stage[0]``'s reset pin
as in c15. Its first hold repair stopped the stage at 01:00::

    [INFO RSZ-0046] Found 1334 endpoints with hold violations.
            0 |       0 |       0 |  0 | +0.0% | -57.968 | -17491.752 | u_core_reset/stage[0]$_DFF_PN0_/RESETN
        final |       0 |    2615 |  0 | +0.3% | -18.644 |   -989.121 | u_egress/g_lane[1].u_lane/skid_data[25]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 2615 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

``make signoff`` exited 2 (the slice's sign-off had passed, and the top's
sign-off, views and own checks were not run). The ECO's hold repairs were
capped at 5% of the instances at both levels; c15's first round had needed
1,216 hold buffers for 1,222 endpoints, and this round needed more than
2,615 for 1,334, so the hold misses at the top's registers are larger in
this layout. Their cause was not traced in this run: the slice here is the
layout built from synthesis (as in c12 and c13), whose final view's latest
clock path at FF is 178.6 ps against 195.6 ps in its pre-ECO view, which
the top's tree was balanced on.

Change ``4cbf4f9`` makes the cap a level setting
(``QRE_ECO_HOLD_BUFFER_PERCENT``: slice 5% as before, top 10%). The run was
resumed at 02:03 with the same command in the same clone, moved to
``4cbf4f9``: every stage up to detailed route kept by its stamp, and the ECO
stages of both levels, which read the changed files, run again. The slice's
ECO runs with the same settings as before, and its rounds 1 and 2 made the
same changes as in part 1 (160 and 51 cells). The top's ECO reads the
slice's final views, so it waits for the slice's ECO, swap, final and views
stages (about 1 h 45 min in part 1). At 02:45, when this record was written,
the slice was in its ECO and the top's ECO had not started, so c16 has no
top verdict. The top's three ECO rounds took about 3 h in c15.
