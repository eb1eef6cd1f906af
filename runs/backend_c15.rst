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
extraction and wrote 0 swaps (20:32); the final stage ended at 20:42.

Resumed sign-off
----------------

The top's ``signoff run`` began at 20:42 and was cut off, with the session,
after its check grid had passed (``make_signoff`` log part 1); no verdict
was written. The same command was started again at 21:27 in the same clone
(``5caf2b3``, stamps unchanged, ``SLICE_SIGNOFF_JOBS=8 TOP_SIGNOFF_JOBS=12``,
which set only how many checks run side by side). Every stage up to the
final one was kept by its stamp; both levels' ``signoff run`` and the own
checks ran again. The slice's second run gave the same verdict and figures
as its first (27 checks passing, record not applicable).

The top
~~~~~~~

``signoff run signoff/qre_top.toml -j 12 --record`` on the top's final
database (runs/top_c15_signoff.txt, ended 22:12): **SIGNOFF PASS**, 29
checks passing; record not applicable (16 figures written to
runs/signoff.csv); lock, frozen, antenna and rebuilt not applicable (the
clone's folder has no locked limits beside it). From its report:

- setup +50.3 ps at SS (``dev_h2d_req_ready`` to a clock gate's enable in
  ``u_egress``), hold +3.6 ps at FF (within ``u_park_queue``), removal
  +31.8 ps at FF in shift mode, recovery +509.4 ps at SS;
- port skew at SS 39.3 ps against 58.8 ps, 0 of 2,268 port registers over
  (c14 60.955 ps at ``u_dev_ingress/answered``); clock slew 45.8 ps at TT
  against 60 ps;
- data-pin slew worst 0.2651 ns at SS against 0.32 ns, 0 pins over;
- IR drop 0.759% (VDD) and 0.704% (VSS) against 1.5%; DRC and LVS pass;
- 28,275 cells without buffers and ties (at most 48,000), power 119.9 mW on
  ``test=workload`` at TT;
- mutants 27 of 30 over all modules and 17 of 20 in control; coverage 100%
  of lines and 99.655% of branches;
- rtl: 11 of 27,490 compare points rest on 20,000 random cycles
  (``u_csr_cdc.hold_rdata`` bits and others; not a full proof).

runs/signoff.csv is committed as this run's ``--record`` wrote it at both
levels, so a later ``signoff run`` without ``--record`` compares its figures
with c15's.

Own checks
~~~~~~~~~~

``make signoff``'s own-check runner on c15's databases (resumed run, ended
23:04; ``own checks: every check passed or is listed as open``; make exit 0
at 23:04):

- scan shift: slice 8 of 8 chains, top 9 of 9 chains pass;
- physical: top passes (die 298.512 x 447.36 um, channels 9.984 um,
  utilization 55.00%, SLVT 0.77%); slice fails on utilization 51.06%
  against 51.63% to 54% (as c14; listed);
- flat timing passes: SS func setup +21.0 ps, hold +4.4 ps; FF func hold
  +2.3 ps; both shift runs pass;
- stage margins pass at both levels; reset X-check passes;
- RC correlation fails: slice 98 of 500 paths over 5% (worst +10.74%, as
  c14), top 58 of 500 (worst +25.93% at a clock-gate enable in
  ``u_egress``); listed;
- clock tree fails: top registers up to 561.1 ps after ``core_clk`` at SS
  (``u_rsp_synth/g_lane[0].u_lane/skid_valid``) against 350 ps, 370.2 ps at
  FF; top hold buffers 5,659 of 43,877 cells (12.90%) against 5%; inside a
  slice up to 274.0 ps from its pin at SS against 200 ps; listed.

The top's hold buffers rose from c14's 3,715 (9.08%) to 5,659: round 1
of the ECO began at hold -70.7 ps (c14 -32.3 ps) and added 1,390 cells.
