Run c14: both levels from an empty build folder after the RTL change
=====================================================================

Run c14 lays out the change of the top's RTL described in
runs/rtl_freeze.rst (completion timeout per device transaction, the
``CSR_QUEUE`` highest value, and the register crossing's two resets) from
synthesis, in an empty build folder (``/var/cache/r15/build``) under a fresh
clone of the project, with an empty ``HOME`` (``env -i`` with the tools'
``PATH``, ``FLOW_HOME`` and ``PYTHON_EXE`` only). The machine had been
replaced since run c13 and held no build folder. It has 15 threads and 47 GB,
with a 12 GB swap file switched on at the start as a guard (not in the
repository).

It is not one uninterrupted ``make signoff`` of one commit. The slice's
stages started first, at 05:55, from commit ``23be50c``, and the clone was
moved forward to later commits while they ran. Every later commit leaves the
slice's inputs as they were (its RTL files, constraints and flow scripts;
``flow/eco.tcl`` changed in ``4a67f4c`` before the slice's ECO stage began),
and ``23be50c`` makes the slice's stages read only the files of the slice's
own design file, so the content stamps of the last commit's ``make signoff``
keep them. The top's stages ran from ``67c2d2f``: ``make top-place``, then
``make top-route`` once the slice's route had its stamp, then ``make signoff
BACKEND_CORES=8 TOP_CORES=7 TOP_ECO_CORES=13 SLICE_SIGNOFF_JOBS=4
TOP_SIGNOFF_JOBS=10``, which kept every stage whose stamp matched and ran the
rest.

A first top placement, of ``9261c7e``, read -95.3 ps at SS on placement
parasitics (TNS -553.7 ps), worst from
``u_park_queue/g_lane[0].u_lane/out_valid`` through the park arbiter's
``grant_valid`` and ``take`` to ``g_lane[1]``'s ``in_ready``. The fix of
``1e2ae47`` had loaded ``high_water`` from ``occupancy + take - launch``,
which put ``take`` in front of a 9-bit compare as well. The top's stages
were stopped before the clock tree, and ``67c2d2f`` merges the present
occupancy at the queue's output instead. Its placement reads +55.8 ps (TNS
0).

Stage times
-----------

From the logs (2026-12-28):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Stage
     - qre_slice
     - qre_top (``67c2d2f``)
   * - synthesis to placement
     - 05:55 to 06:03
     - 07:07 to 07:24
   * - clock tree
     - to 06:06
     - to 07:32
   * - global and detailed route
     - to 06:57 (detailed route 39 minutes)
     - to 09:27 (detailed route 100 minutes on 7 threads, 0 violations)
   * - ECO
     - 06:57 to 08:18 (3 rounds, the third skipped)
     - from 09:28, under ``make signoff`` (3 rounds, 13 threads)
   * - swap, final, views
     - to 08:33
     - ECO to 11:34, then to 11:49
   * - ``signoff run``
     - 08:34 to 09:05, SIGNOFF PASS
     - 11:49 to 12:22, SIGNOFF FAIL (clocks, record)

The top's detailed route took 100 minutes against c13's 64 on the same
thread count. The machine was oversubscribed for much of it: the slice's
sign-off (4 jobs), a CI run of ``aaa28aa`` (4 threads) and the function
checks of both levels (3 jobs) ran beside it.

The slice
---------

The slice's ECO (runs/slice_c14_signoff.txt)::

    round 1  eco before: setup +26.3 ps, hold +2.3 ps   148 cells added, 102 resized, full route
    round 2  eco before: setup +23.4 ps, hold -3.6 ps   5 pins over the slew limit, 66 cells added, 3 resized
    round 3  eco before: setup +21.0 ps, hold +8.6 ps   changes nothing

The figures differ from c13 (whose round 1 began at -79.6 ps and -15.1 ps)
although the slice's RTL is the same: ``23be50c`` passes the slice's files
to synthesis in its design file's order instead of sorted, and the netlist
and placement change with it. The new round-2 message ("0 clock leaves
made stronger") shows that the later-round leaf swap of ``4a67f4c`` stays
off in the slice, which does not set ``QRE_ECO_LATE_CLOCK_SWAP``.

``signoff run signoff/qre_slice.toml -j 4`` on the slice's final database,
into ``build/signoff/qre_slice_early`` while the top routed: **SIGNOFF
PASS**, 28 checks passing, lock N/A (the clone has no locked limits beside
it), frozen, antenna, rebuilt, levels and faults N/A.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - c13
     - c14
   * - setup at SS, hold at FF
     - +25.0 ps, +2.5 ps
     - +21.0 ps, +8.6 ps
   * - port skew at SS, clock slew at TT
     - 35.4 ps, 40.3 ps
     - 34.6 ps, 46.7 ps
   * - IR drop
     - 0.634%
     - 0.636%
   * - cells, cell area, utilization
     - 35,169, 4,897.6 um\ :sup:`2`, 51.25%
     - 34,790, 4,868.9 um\ :sup:`2`, 51.06%
   * - mutants (all, control), coverage
     - 27 of 30, 17 of 20, 100% and 100%
     - the same

The slice's bench runs through the top's RTL, so these checks ran on the
changed top RTL. ``make signoff`` of ``67c2d2f`` ran the slice's ``signoff
run`` once more into ``build/signoff/qre_slice``, from 09:28, beside the
top's ECO: SIGNOFF PASS with the same 28 checks and figures
(runs/slice_c14_signoff.txt is its excerpt).

Own checks on c14's slice, run by hand from ``67c2d2f`` into a scratch
folder: ``make scan-shift-slice`` passes 8 of 8 chains on the final netlist;
``make check-phys-slice`` fails on utilization alone (51.06% against 51.63%
to 54%, under its pending row), with SLVT 0.83% (290 of 34,790 cells) and
the clock and delay cells passing. The slice's RC correlation and stage
margins were not run.

The top
-------

Placement of ``67c2d2f``: +55.8 ps at SS on placement parasitics, TNS 0.
Detailed route: 0 violations. The ECO's rounds on their extractions::

    round 1  eco before: setup +30.7 ps, hold -32.3 ps (TNS -1,127.8 ps)   835 cells added, 5 resized, 29 moved
    round 2  eco before: setup +24.9 ps, hold -9.9 ps (TNS -17.9 ps)       port clocks fed anew, 189 cells added
    round 3  not reached

c13's first round began at hold -33.5 ps. Round 2's port-clock step left
the port registers of ``u_dev_ingress/u_rsp`` (up to 517.7 ps) alone,
since they stand behind a clock gate, and fed the leaf of
``u_dev_ingress/answered`` from 547.9 ps to 477.7 ps on its estimate. Round
2 ended at setup +28.5 ps and hold +5.7 ps with 0 route markers. Round 3
found setup and hold met and no pin over its limit and changed nothing; the
swap stage wrote 0 swaps. ``make signoff`` ended at 13:31 with exit 2.

``signoff run signoff/qre_top.toml -j 10`` on the final database
(runs/top_c14_signoff.txt): **SIGNOFF FAIL**, 28 checks passing, failed:

* clocks: port skew at SS 60.955 ps against 58.8 ps, worst
  ``u_dev_ingress/answered`` at 501.1 ps against a mean of 440.1 ps, 3 of
  2,250 port registers over. That register was new in the change: it
  sampled the port through logic and drove 32 comparators of the completion
  timer, so it was placed away from the east port's registers. Its TT and
  FF skews pass (43.7 ps, 37.6 ps).
* record: the change's netlist is larger than the figures of
  runs/signoff.csv (release run b08): synthesis cells 29,096 against
  23,833, cell area 6,278.2 against 5,634.2 um\ :sup:`2`, timed endpoints
  37,754 against 34,530, wire length 791,730 against 773,320 um.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - c13 (frozen RTL)
     - c14 (changed RTL)
   * - setup at SS, hold at FF
     - +37.0 ps, +2.8 ps
     - +24.8 ps, +5.7 ps
   * - clock-pin slew at TT
     - 60.893 ps on 5 pins, fails
     - 57.601 ps, passes
   * - slew on data pins at SS
     - 0.3864 ns on 1 pin, fails
     - passes (worst 0.2671 ns)
   * - port skew at SS
     - 58.799 ps
     - 60.955 ps, fails
   * - IR drop
     - 1.116%
     - 0.759%
   * - mutants (all, control)
     - 27 of 30, 18 of 20
     - the same

The clock-pin slew that failed c13 passes with the later-round leaf swap
of ``4a67f4c``, and c13's slow data pin did not recur. Own checks run by
``make signoff`` on c14's databases: scan shift 8 of 8 (slice) and 9 of 9
(top), top physical, flat timing, stage margins at both levels and the
reset X-check pass; clock tree fails (top insertion 540.6 ps at SS against
350 ps, hold buffers 3,715 of 40,916 cells, 9.08%), RC correlation fails
(slice 98, top 68 of 500 paths over 5%), slice utilization 51.06%, each
under its pending row.

The timer's port registers were restructured after this run (each loads
only from the port and feeds one register beside the counts) together with
the next change of the timer, and run c15 lays that RTL out.

Picture of c14's top after the final stage: runs/qre_top_c14_routed.png
(``make top-picture PICTURE_STAGE=routed`` on c14's build folder).
