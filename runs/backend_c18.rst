Run c18: a clean-checkout run with pinned thread counts, and two builds compared
================================================================================

Why
---

Two items of the top's sign-off failed in a clean-checkout ``make signoff``
of ``6a9e4b1`` on two other machines and are listed in ``signoff/pending``
(runs/backend_c17.rst): clock-pin slew at TT (60.306 ps against 60 ps, 3 of
8,354 pins, both modes) and record (setup 24.14 ps against the 50.3 ps of
runs/signoff.csv, outside the 23.5 ps tolerance). Run c17, which was to
renew the record, did not survive: its build folder was on a machine that
was replaced before it had a verdict.

Thread counts
-------------

The record's figures (run c15) were made at ``NUM_CORES=12
BACKEND_CORES=8 TOP_CORES=12 TOP_ECO_CORES=14``; a plain ``make signoff``
ran at 8 threads throughout. Whether placement and routing give the same
result at other thread counts has not been tested. ``19b9b8b`` makes those
counts make's defaults (Makefile, flow/backend.mk; doc/flow.rst, section
Tools and setup), so that a plain ``make signoff`` runs at the counts of
the recorded run. Stamps hold no thread count, so no stage reran for it.

The run
-------

c18 is ``make signoff NUM_CORES=12 BACKEND_CORES=8 TOP_CORES=12
TOP_ECO_CORES=14 SLICE_SIGNOFF_JOBS=8 TOP_SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record`` (the thread counts equal to the new defaults) in
a fresh clone with an empty build folder and an empty ``HOME`` (``env -i``
with the tools' ``PATH``, ``FLOW_HOME``, ``PYTHON_EXE`` and ``PDK_ROOT``
only), the locked limits beside the clone. It started at 14:25 on
``957190d``; the clone was moved to ``19b9b8b`` at 14:27 (make's defaults
only), during the slice's synthesis. Stage ends, from the databases' times:

- slice: placement 14:36, clock tree 14:40, global route 15:04, detailed
  route 16:03 (beside the second build below), ECO round 1 written 17:36
  (it began at setup -79.6 ps and hold -15.1 ps on its extraction, as c12,
  c13 and c16 did; 160 cells added, 112 resized, and after its repair
  setup +2.5 ps, hold +3.5 ps on its estimates), round 2 (51 cells added,
  3 resized; 0 markers after its route; setup +25.0 ps, hold +2.5 ps on
  its estimates) written at 19:46, round 3 skipped (setup and hold met, no
  pin over its slew or capacitance limit), then the swap, final and view
  stages; the slice's sign-off was running at 20:12;
- top: placement 14:52, clock tree 16:41 (it waits for the slice's routed,
  pre-ECO views), global route 17:16, detailed route from 17:16, in its
  first optimization iteration at 18:23 (9,949 violations after the 0th)
  and still running at 20:12.

The top's detailed route ran beside the slice's ECO and the trial below;
at 18:17 the three held 47 GB of the 48 GB and 7 GB of swap, and the trial
was stopped to keep the run alive. Neither level had a verdict when this
record was last written (20:12), and runs/signoff.csv still holds c15's figures. The
top's three ECO rounds take about three hours after its detailed route and
the slice's final views, so the run cannot end within the session that
started it; on the same build folder, ``make signoff`` of ``19b9b8b`` or a
later commit that leaves the stages' inputs unchanged keeps every finished
stage.

Two builds compared
-------------------

A second clone of ``19b9b8b`` with its own build folder took a copy of
c18's slice build folder after the clock-tree stage (``4_cts.odb``) and ran
the slice's route stage again (``make slice-route`` targets: global route
with its repairs, the global route afresh, detailed route, fill) at the
same thread count (8), from 14:57, under another path. SHA-256 of the two
builds' results, first digits:

.. list-table::
   :header-rows: 1

   * - result
     - c18
     - second build
   * - ``5_1_grt_repaired.odb`` (the repairs' database)
     - 5f3b0fb4
     - e07611b8
   * - ``5_1_grt.odb`` (the global route afresh from it)
     - 0959089e
     - 0959089e
   * - ``5_2_route.odb``
     - c3d03009
     - c3d03009
   * - ``5_3_fillcell.odb``
     - e83906b4
     - e83906b4
   * - ``5_route.sdc``
     - 2fe1aa87
     - 2fe1aa87

The logs of the global-route sessions are equal line for line once the
checkout paths and run times are left out. So at one thread count the
slice's back end through detailed route repeats byte for byte, under
another checkout path; with the placement and clock-tree databases that
c17's pair of builds found equal after ``43a56fe``, the slice is now shown
to repeat from synthesis to its routed database. The repairs' database
differs in storage but gives the same global route; what differs in it was
not traced. The ECO rounds, the swap stage and every stage of the top have
not been compared between two builds.

The clock-slew stage on the routed slice
----------------------------------------

Scratch folder of the second build, c18's routed slice before its ECO
(``5_3_fillcell.odb``), its own extraction, the typical Liberty of the kit
and the slice's SRAM. The stage is the top's; the slice was the only
routed database at hand.

- Limit 45 ps (below the stage's 57, to give it more to do): 5,272 clock
  pins, the worst 64.1 ps at ``u_tracker/g_entry[5].line_q[15]$_DFFE_PP_/CLK``,
  521 pins on 38 nets over 45 ps; 38 drivers made stronger (37 clock-gate
  copies ICGx3 to ICGx5, one leaf buffer BUFx16f to BUFx24), none split,
  none left; 100 nets changed and 2,673 more around the changed cells lost
  their wires. Its detailed route ran from 16:51 at 4 threads beside c18
  (0th iteration 10,192 violations, 1st 2,362, the 2nd at 2,530 at 30%
  when it was stopped at 18:17 for memory, as above); the stage's write
  and its second round were not reached.
- Limit 30 ps, a copy of the stage cut before its route (nothing written):
  2,990 pins on 246 nets over; every driver could be made stronger, so the
  split still did not run.
- A copy of the stage that never makes a driver stronger, cut before its
  route, limit 57 ps: one net over (15 pins of
  ``u_tracker/entry_clk[5]_copy1``, 64.1 ps), split: a copy of its ICGx3
  fed from the same CLK, ENA and SE nets took 7 of the 15 register loads;
  the legalization and its placement check passed, and 5 nets changed
  (163 would lose their wires). This is the split's first run on a
  database; the route of a split net has not run.

On this slice every clock pin over 30 ps had a driver that could be made
stronger, so the split is not expected to run there. Which drivers feed
the top's three failing pins (``u_park_queue/write_word[3]$_DFF_P_/CLK``
and two more), and whether the stage finds them over 57 ps on its own
extraction, is not known until it runs on the top. How far the stage's
extraction lies from sign-off's at TT has not been measured: the 3 ps
between its 57 ps and the limit are an allowance, not a measured figure.

CI
--

A fresh clone of ``19b9b8b``, with make's new thread counts, ran ``.ci/run``
with an empty ``HOME`` to exit 0 in 3,244 s (from 18:33, beside c18's
slice ECO and top detailed route).
