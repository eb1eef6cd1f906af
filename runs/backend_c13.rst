Run c13: make signoff from a clean checkout, both levels in one run
=================================================================

Run c13 is one ``make signoff BACKEND_CORES=8 TOP_CORES=7 TOP_ECO_CORES=11
SLICE_SIGNOFF_JOBS=4 TOP_SIGNOFF_JOBS=10`` in a fresh clone of commit
``986c05e`` with an empty build folder and an empty ``HOME`` (``env -i``
with the tools' ``PATH``, ``FLOW_HOME`` and ``PYTHON_EXE`` only), started at
16:45 on 2026-12-27 and not interrupted. Rows slice-c13 and top-c13 in
runs/runs.csv.

Run c12 (commit ``7607575``, runs/backend_b12.rst) could not be resumed:
the machine was replaced between sessions and its build folder was not
kept, so the top of c12 never reached sign-off. ``986c05e`` has the flow
of ``7607575`` and one new setting, ``TOP_ECO_CORES``, which gives the top's
ECO, swap and final stages the threads that the slice held until its
ECO ended. The machine has 15 threads and 47 GB, with a 12 GB swap file
switched on at the start as a guard (not in the repository).

Stage times
-----------

From the stamps and logs:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Stage
     - qre_slice
     - qre_top
   * - synthesis to placement
     - 16:45 to 16:52
     - 16:52 to 17:02
   * - clock tree
     - to 16:54
     - 17:34 to 17:40 (waits for the slice's pre-ECO views)
   * - global and detailed route
     - to 17:32 (detailed route 23 minutes)
     - to 18:57 (detailed route 64 minutes, 26.9 GB)
   * - ECO
     - to 18:44 (3 rounds, the third skipped)
     - 18:58 to 20:52 (2 rounds, 52 and 62 minutes)
   * - swap, final, views
     - to 18:50
     - to 21:05
   * - ``signoff run``
     - ended 19:09, SIGNOFF PASS
     - ended 21:28, SIGNOFF FAIL

The slice's sign-off came 2 hours 24 minutes after the start and the top's
4 hours 43 minutes after it, and ``make signoff`` ended with its own checks
at 22:09, after 5 hours 24 minutes; b12's estimate of seven and a half hours
assumed 7 threads for the top's ECO rounds.

The slice
---------

The slice repeated c12 exactly (runs/slice_c13_signoff.txt)::

    round 1  eco before: setup -79.6 ps, hold -15.1 ps     160 cells added, 112 resized, full route, 0 markers
             eco after: setup 2.5 ps, hold 3.5 ps
    round 2  eco: round 2 repairs: 51 pins over the slew limit, 0 over the capacitance limit on the last extraction
             eco after: setup 25.0 ps, hold 2.5 ps           51 cells added, 0 markers
    round 3  eco: round 3 changes nothing: setup and hold are met and no pin is over its slew or capacitance limit
    SIGNOFF PASS qre_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: ... cell_area_um2=4897.6 ... setup_slack_ns=0.025023 hold_slack_ns=0.002457 ...

The top
-------

The top ran its two ECO rounds in the flow for the first time, with the
port-clock step in the second (``5_4_eco_*.log``)::

    round 1  eco before: setup 45.9 ps, hold -33.3 ps, setup tns 0.0 ps, hold tns -3956.2 ps
             eco: 1574 cells added, 9 resized, 21 moved
             eco: 983 clock nets, 20635 more data nets routed again
             eco after: setup 38.6 ps, hold -6.5 ps, setup tns 0.0 ps, hold tns -43.0 ps
    round 2  port clocks: 2233 port registers of core_clk, mean 434.2 ps, 160 more than 50.0 ps after it (125 behind clock gates), 9 ungated leaves to feed from 212 ungated nets; target 454.2 ps
             port clocks: mean now 433.0 ps, farthest +80.5 ps from it (u_dev_ingress/u_rsp/out_data\[1\]$_DFF_P_)
             eco: 219 cells added, 5 resized, 0 moved
             eco after: setup 37.0 ps, hold -6.0 ps, setup tns 0.0 ps, hold tns -6.0 ps
    swap     eco swap: u_staging/read_meta\[19\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R
             eco swap after: setup 37.0 ps, hold 2.8 ps

Its sign-off (runs/top_c13_signoff.txt) failed on two checks, each by a
narrow margin, and passed the other 28::

    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 60.893 ps (at most 60), u_rsp_synth/u_merge/skid_data[43]$_DFF_P_/CLK; 5 of 7420 pins over
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 1 pins over; worst u_dev_ingress/u_rsp_west/wire19356/A 0.3864 ns (at most 0.32)
    SIGNOFF FAIL qre_top (not signed off): 28 passed; failed: clocks, electrical; not applicable: lock, frozen, antenna, rebuilt

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - qre_top
     - b11t (stage by stage)
     - c13 (clean checkout)
     - limit
   * - setup at SS
     - +17.2 ps
     - +37.0 ps
     - at least 0
   * - hold at FF
     - +0.75 ps
     - +2.8 ps
     - at least 0
   * - port skew at SS
     - 56.9 ps
     - 58.799 ps (u_host_ingress/u_data/skid_data[100], early)
     - 58.8 ps
   * - clock-pin slew at TT
     - 58.8 ps
     - 60.893 ps on 5 pins
     - 60 ps
   * - pins over the slew limit
     - none
     - 1 (0.3864 ns at SS)
     - none
   * - static IR drop
     - 1.105%
     - 1.116% (VSS)
     - 1.5%
   * - DRC, LVS, equiv, rtl, levels
     - pass
     - pass
     - pass

Both misses are of kinds that a later ECO round measures. The slew pin is
the input of a repeater on a data net, and the ECO's rule repairs slew in
any round after the first; but the top runs two rounds and the second is
the last, so the pin that its route left over the limit stayed (in the
slice, c11 and b12 showed the same, and the slice runs three). Of the
five clock pins over 60 ps at TT the sign-off names the worst,
u_rsp_synth/u_merge/skid_data[43]. The second round's port-clock step fed
the valid and ready registers of that stage anew
(clknet_leaf_63_core_clk_regs, through 7 buffers), and the ECO mends clock
leaves over the slew limit in its first round only. Whether the two are
linked, and which leaves the other four pins hang from, was not traced.
Port skew passed with 0.001 ps to spare at SS, with the earliest port
register as the bound; at TT and FF it was 47.1 and 42.8 ps.

Own checks
----------

``make signoff`` runs the own checks one after another once the top's final
stage ends (``flow/signoff_checks.sh``). By 22:02 its runner had passed the
scan shift of both levels (slice 8 of 8 chains; top 9 of 9, a simulation of
about 55 minutes), read the slice's physical check as open under its row,
passed the top's, and failed flat timing because it passes while the
pending list of ``986c05e`` still lists it. It ended at 22:09 with
the RC correlation in its old form open at both levels (slice 71 of 500
over 5%, worst +15.59%; top 100 of 500, worst +13.62%), stage margins and
the xcheck passing and the clock tree open, and ``make signoff`` exited 1
(the top's ``signoff run`` and the own checks failed). So that the figures could land, the other
targets were run beside it on c13's databases from commit ``86cc66e``
(which differs from ``986c05e`` in the RC correlation check and ``make
rc-fit`` only) into a scratch folder, ``TIMING_THREADS=2``:

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Target
     - Result
     - Figures
   * - ``check-phys-slice``
     - fail
     - utilization 51.25% (band 51.63% to 54%); aspect, SLVT 0.84%, clock and delay cells pass
   * - ``check-phys-top``
     - pass
     - utilization 54.29%, channels 9.984 um, SLVT 1.09%
   * - ``check-flat-timing``
     - pass
     - SS func setup +25.0 ps, hold +4.5 ps; FF func setup +248.9 ps, hold +1.4 ps; shift passes at both corners (b11t: hold -12.1 ps at FF)
   * - ``check-stage-margins-slice``, ``-top``
     - pass
     - both
   * - ``check-rc-correlation-slice``
     - fail
     - 17 of 500 over 5%, worst +7.19%, median 1.50% (new form)
   * - ``check-rc-correlation-top``
     - fail
     - 113 of 500 over 5%, worst +24.21% at a clock gate's enable, median 2.32% (new form)
   * - ``check-clock-tree``
     - fail
     - top registers up to 603.9 ps at SS (350 ps), slice 272.7 ps from its pin at SS (200 ps), top hold buffers 4,316 = 11.77% (5%), clock slew 60.9 ps at TT on 5 pins
   * - ``views-readback``
     - pass
     - the top on the views at SS: setup +37.0 ps, hold +4.5 ps; at FF: setup +265.4 ps, hold +2.8 ps; both GDS files read, 4 slice placements

Flat timing passes for the first time: the top's constraints derate the
slices' cells 0.89 early (``715b748``), which covers the slice Liberty
arcs' latest-path delays, and its row is taken out of ``signoff/pending``.
The runner in c13 reads ``signoff/pending`` of ``986c05e``, which still
lists that row, so it will report the check as passing while listed.

The RC correlation check in ``86cc66e`` routes the sign-off database again
at global route and compares with that (doc/flow.rst, section
Correlation). On the slice the old form, which compared the global route
from before the ECO, read 71 of 500 over 5% on the same layout (b12s and
c11, and c13's runner); the new form reads 17. At the top the new form
reads 113 of 500 against 100 in the old form on the same run, with its
worst paths on clock-gate enables as since b04, so at the top the ECO's
changes were not what held the figure up. A probe, ``make rc-fit`` on
the slice's new-form data into a scratch folder, gave 2 of 500 over 5%
(worst -5.24%) on the paths that it was fitted to, with layer factors that
are not physical (M5: R 0.45, C 0.58; M3 R 0.72); it was not applied,
since a new table reruns every stage::

    500-path correlation of qre_slice, table before: paths 500, worst |error| 7.19% (+7.19%), median |error| 1.50%, mean error +0.13%, over 5%: 17
    500-path correlation of qre_slice, table after: paths 500, worst |error| 5.24% (-5.24%), median |error| 1.30%, mean error -0.07%, over 5%: 2

Not done in this run
--------------------

- A third ECO round on the top, run by hand with the stage's own commands
  on a copy of c13's ECO result (8 threads, 21:46)::

      eco before: setup 37.0 ps, hold -6.0 ps, setup tns 0.0 ps, hold tns -6.0 ps
      eco: round 3 repairs: 1 pins over the slew limit, 0 over the capacitance limit on the last extraction
      eco repaired, on the routed parasitics of the old nets: setup 37.0 ps, hold 10.0 ps, setup tns 0.0 ps, hold tns 0.0 ps
      eco: 64 cells added, 0 resized, 0 moved

  Its incremental detailed route had not ended at landing, and the round's
  result after routing, its swap and sign-off are not known. The top's
  default is now three rounds (``TOP_ECO_ROUNDS``); the clock-pin slew at
  TT is not addressed by it, since later rounds leave the clock tree as it
  is.
- No ECO round was run by hand after the run; the top's two misses stand as
  the run left them.
