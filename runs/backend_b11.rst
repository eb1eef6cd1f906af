Back end b11: the top's port registers fed anew, and the top signed off
=========================================================================

Pass b11 has two parts, neither a run of ``make signoff`` from a clean
checkout of both levels:

- **b11t**, the top: one more ECO round, run by hand with the stage's own
  two commands (``flow/eco_extract.tcl``, then ``flow/eco.tcl`` with
  ``QRE_ECO_ROUND=3``, from a script outside the checkout, 8 threads), on top-b10t's
  ECO result after its two rounds (``5_route_eco.odb``, before the swaps),
  with the flow of commit ``c0f0e26``, in a copy of b10t's build folder;
  then the swap and final stages (``make top-final`` with the earlier
  stages held by ``-o`` and the swap and final stamps removed, 8 threads),
  ``signoff run signoff/qre_top.toml --only clocks``, the full ``signoff
  run signoff/qre_top.toml -j 8`` and the top's own checks. The top's
  stages before the ECO, and its first two ECO rounds, are b10t's
  (runs/backend_b10.rst); the slice's views and sign-off folder there are
  slice-b10s's. Up to the ECO, c0f0e26's top flow differs from b10t's only
  in probes that are off by default.
- **c11**, the slice: ``make signoff-slice`` in a fresh clone of commit
  ``ec253a3`` with an empty build folder and an empty ``HOME``, 6 threads
  (``BACKEND_CORES=6 SLICE_SIGNOFF_JOBS=3``), beside b11t. Its results are
  in runs/runs.csv (row slice-c11) and below.

Cause
-----

Sign-off holds every register on a port path within 5% of the period
(58.8 ps) of those registers' mean clock arrival, at each corner. Top-b10t
read 166.5 ps at SS: 20 of 2,238 port registers 113 to 167 ps after the
mean (runs/top_b10t_signoff.txt). A probe on b10t's final database and
extraction (the slow corner, the ECO's way of timing) named them and their
clock paths. They are the ungated valid, ready and skid-valid registers of
the port stages (the egress lanes 0 to 2, ``u_egress/u_req``,
``u_egress/u_data``, ``u_egress/u_arb/last``, ``u_rsp_synth/u_merge``,
``u_dev_ingress/u_rsp`` and ``u_dev_ingress/message_accept``), which stand
beside their stage's gated data registers in the east strip. The register
tree reaches them through two repeaters from the slices' west edge::

    clknet_leaf_67_core_clk_regs <- clkbuf_leaf_67_core_clk_regs (232.0,154.4) out at 634.2 ps
    net18267 <- wire17428 BUFx16f_ASAP7_75t_SL (186.1,116.9) out at 568.7 ps
    net18268 <- wire17429 BUFx16f_ASAP7_75t_SL (63.0,160.4) out at 448.7 ps
    clknet_3_2_0_core_clk_regs <- clkbuf_3_2_0_core_clk_regs (46.7,140.9) out at 409.4 ps

while the clock gates' tree arrives beside them at 300 to 390 ps (the gate
of lane 1 stands 3 um from its lane's registers, its clock pin at 353 ps).
The tree stage's port-register step (``flow/port_clocks.tcl``) feeds a late
register only from the nets above its own leaf on its own branch, which
here are all late or farther than its 40 um reach; in b10t it re-fed one
register.

Fix
---

``flow/eco_port_clocks.tcl``, called by ``flow/eco.tcl`` in the round
``QRE_ECO_PORT_CLOCK_ROUND`` (settings in ``flow/qre_top/eco.cfg``; the
method is in doc/flow.rst, ECO). It counts port registers as sign-off does
(2,233 of core_clk on the ECO's extraction against sign-off's 2,238), groups
those more than 50 ps after the mean by leaf, leaves those behind a clock
gate, and feeds each group from an ungated net of core_clk within 40 um
through a chain of ``BUFx2_ASAP7_75t_R`` cells, choosing by timing each
feed and length the one nearest the mean plus 20 ps whose chain input keeps
60 ps of slew and whose data inputs keep at least -45 ps of setup. A first
trial on b10t's final database, without the setup floor, moved lane 1's
registers 168.7 ps earlier and their setup fell 206.8 ps, to -54.4 ps: fed
from another branch, they also share less of the launch clock's path
(``u_csr/fatal_seen[1]``, at 634.5 ps on the register tree). The trial also
found that a longer chain must be tried past the target while the setup
floor is not met.

The round as run (``5_4_eco_3.log``)::

    eco before: setup 9.2 ps, hold 7.4 ps, setup tns 0.0 ps, hold tns 0.0 ps
    port clocks: 2233 port registers of core_clk, mean 442.6 ps, 217 more than 50.0 ps after it (125 behind clock gates), 12 ungated leaves ...
    port clocks: clknet_leaf_67_core_clk_regs (lane 1) from 634.7 ps to 478.8 ps, fed from clknet_leaf_17_core_clk through 5 BUFx2_ASAP7_75t_R, setup at their data inputs -43.7 ps
    port clocks: eco_clock_split_net_2 (u_egress/u_data/out_valid) from 610.9 ps to 459.8 ps, fed from clknet_leaf_14_core_clk through 8 BUFx2_ASAP7_75t_R, setup at their data inputs 17.5 ps
    port clocks: clknet_leaf_63_core_clk_regs (7 registers) from 596.9 ps to 461.5 ps, fed from delaynet_25_core_clk through 5 BUFx2_ASAP7_75t_R, setup at their data inputs 70.9 ps
    ... (12 groups, 59 chain cells)
    port clocks: mean now 440.6 ps, farthest +68.5 ps from it
    eco after the port clocks: setup -43.7 ps, hold -127.2 ps, setup tns -70.2 ps, hold tns -1169.0 ps
    eco repaired, on the routed parasitics of the old nets: setup 20.5 ps, hold 10.0 ps, setup tns 0.0 ps, hold tns 0.0 ps
    eco: 237 cells added, 6 resized, 0 moved
    eco: 368 nets changed, 4622 more around the 241 changed cells and the last route's markers, 4753 wires removed, the other wires stand
    eco: 0 markers left by the detailed route
    eco after: setup 11.0 ps, hold -15.6 ps, setup tns 0.0 ps, hold tns -36.5 ps

The "farthest" register after the step, ``u_egress/u_data/out_data[257]``
(+68.5 ps on the ECO's extraction), stands behind a clock gate and was
left. The round took 86 minutes 53 seconds on 8 threads beside the c11
slice run on 6 (the detailed route 78 minutes: 12,943 markers after its
first iteration, none after its seventh). The hold that its route left
(-15.6 ps on 3 endpoints, the repair having timed the new clock nets
without their wires) went to the swap stage::

    eco swap before: setup 16.2 ps, hold -15.6 ps, setup tns 0.0 ps, hold tns -36.5 ps
    eco swap: 3 hold swaps, 1 hold endpoints under the margin left: {u_egress/u_data/out_data[162]$_DFF_P_/SI (0.8 ps)}
    eco swap after: setup 16.2 ps, hold 0.8 ps, setup tns 0.0 ps, hold tns 0.0 ps

After the pass the top runs two ECO rounds, and the step runs in the
second and last (``QRE_ECO_PORT_CLOCK_ROUND = 2``, ``TOP_ECO_ROUNDS`` 2,
commit ``160432b``), whose repair mends the first round's misses and what the
step moves; the swap stage takes the last few. Three rounds at the top, as
b11t ran, would not fit a clean-checkout run in one working session. No run
has used the two-round form yet.

**Probe b11u: the step in the first round.** Commit ``282dc78`` first put
the step in the ECO's first round, with the other clock changes. A probe ran
that form by hand on a copy of b10t's database before its ECO (the top's
constraints with the slices' 0.89 early derate, below; 9 threads), through
the first round only::

    eco before: setup 26.9 ps, hold -50.9 ps, setup tns 0.0 ps, hold tns -8830.8 ps
    eco: round 1, clock leaves and constant nets mended, late port registers fed anew, data nets in full, clock wires kept route
    port clocks: 2233 port registers of core_clk, mean 440.0 ps, 188 more than 50.0 ps after it (118 behind clock gates), 12 ungated leaves ...
    port clocks: eco_clock_split_net_2 (u_egress/u_data/out_valid) from 551.8 ps to 502.4 ps, fed from eco_register_split_net_1 through 1 BUFx2_ASAP7_75t_R, ...
    eco repaired, on the routed parasitics of the old nets: setup 24.3 ps, hold 10.0 ps, setup tns 0.0 ps, hold tns 0.0 ps
    eco: 1948 cells added, 6 resized, 21 moved
    eco: 0 markers left by the detailed route
    eco after: setup 8.8 ps, hold -21.9 ps, setup tns 0.0 ps, hold tns -172.8 ps

The round's register splits and leaf splits stand on new nets without
wires, which the step reads early: it fed ``u_egress/u_data/out_valid``
from one of them and did not count ``u_egress/u_req/out_valid``, on
another, as late. The probe's port-register read-out on the round's
extraction (the slow corner, as above) put them 192.5 ps and 140.4 ps after
the mean, the others within 69.6 ps (gated registers). The second round,
which changes data nets only, would not have moved them, so the probe was
stopped after the first round and the step moved to the last round. Feeds
are also limited to routed nets since commit ``3e959f1``.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - sign-off of qre_top
     - top-b10t
     - top-b11t
   * - verdict
     - SIGNOFF OPEN (port skew), 29 checks pass
     - **SIGNOFF PASS**, 30 checks pass (lock, frozen, antenna, rebuilt N/A)
   * - port skew of core_clk, SS / TT / FF
     - 166.5 / 146.9 / 136.6 ps, 20 of 2,238 over
     - 56.9 / 50.2 / 46.7 ps, 0 over (worst ``u_egress/u_data/out_data[257]``, gated)
   * - setup at SS
     - +11.6 ps
     - +17.2 ps
   * - hold at FF (func and shift)
     - +7.4 ps
     - +0.75 ps (``u_egress/u_req/out_data[60]`` to ``u_egress/u_data/out_data[162]/SI``)
   * - removal in shift, SS / FF
     - pass
     - +41.3 / +33.1 ps
   * - clock slew at TT
     - 56.8 ps
     - 58.8 ps (limit 60)
   * - IR drop, VSS / VDD
     - 1.103%
     - 1.105% / 0.759%
   * - placed cells, cell area
     - 36,544, 5,634 um2
     - 36,781, 5,652 um2
   * - DRC, LVS, equivalence, RTL check, levels, record
     - pass
     - pass

The top's own checks on b11t (``make check-phys-top``,
``check-stage-margins-top``, ``check-rc-correlation-top``,
``check-clock-tree``, ``check-flat-timing``, ``scan-shift-top``):

- physical passes (utilization 54.29%, SLVT 1.08%, clock cells and delay
  cells clean); stage margins pass;
- RC correlation fails: 94 of 500 paths over 5%, worst -17.45% at
  ``u_egress/g_lane[0].u_lane/g_gated.u_out_gate/u_cell/ENA`` (b10t 64);
- clock tree fails: the top's registers up to 610.6 ps after ``core_clk``
  at SS (``u_csr/fatal_seen[1]``; b10t 604.9 ps), hold buffers 4,435 of
  36,781 cells (12.06%; b10t 11.66%); the slice's figures are b10s's;
- flat timing fails at FF only: hold -12.1 ps (-1,055.9 ps in all; b10t
  -10.5 ps and -1,452 ps), SS passes in both modes;
- scan shift: see the row top-b11t in runs/runs.csv.

Flat timing and the slice's views
---------------------------------

The flat check times both final netlists with both levels' parasitics; the
top's sign-off times the slices as the Liberty cell of their views. A probe
wrote the slice-b10s fast view twice, with and without the constraints'
derates, and the two files were the same; a timing report in the view's
session gave ``dreq_hdr[75]`` 189.5 ps from the clock pin on its earliest
path and 202.2 ps on its latest, without derates, where the view's table
holds 204 ps: ``write_timing_model`` keeps one table per arc, from the
latest path. The top's sign-off read the path to
``u_egress/g_lane[3].u_lane/out_data[75]`` +7.4 ps at FF, the flat check
-10.5 ps (top-b10t). After this pass the top's constraints derate the
slices' cell delays by 0.89 early, 0.95 x 189.5 / 202.2 (commit
``715b748``; doc/integration.rst, Views). A probe with that derate on
b10t's final database read hold -3.8 ps at FF on 59 endpoints, where the
views had read +7.4 ps; the top's repairs will mend those against the
margin. b11t ran without the derate, and no run has used it yet; the
early run of ``signoff run --early`` on the top's netlist passes ``sdc``,
``constrained`` and ``exceptions`` with it.

The slice from a clean checkout (c11)
-------------------------------------

``make signoff-slice NUM_CORES=6 BACKEND_CORES=6 SLICE_SIGNOFF_JOBS=3`` in a
fresh clone of ``ec253a3`` (the flow of b10s with three slice ECO rounds by
default), an empty build folder and an empty ``HOME``, started at 03:06
beside b11t (8 threads to 04:50) and the probe b11u (9 threads, 06:10 to
07:40). Stage times from the logs: synthesis to 03:13, floorplan and
placement to 03:19, tree to 03:22, global route to 03:38, detailed route to
04:23 (45 minutes), ECO round 1 (full route) to 05:20, round 2 to 06:31,
round 3 from 06:31. The rounds on their own extraction::

    round 1  eco before: setup -79.6 ps, hold -15.1 ps   (160 cells added, 112 resized)   eco after: setup 2.5 ps, hold 3.5 ps, 0 markers
    round 2  eco before: setup 2.5 ps, hold 3.5 ps       (51 cells added, 3 resized)      eco after: setup 25.0 ps, hold 2.5 ps, 0 markers
    round 3  eco before: setup 25.0 ps, hold 2.5 ps      (13 cells added; 25 nets changed, 990 around)

Round 3's detailed route kept one marker (Metal Spacing on M2) from its
fourth iteration on, through its 45th at 07:57, when the run was stopped:
at the default end of 64 iterations the sign-off could not have finished
within the working session. Since setup and hold were already met after
round 2, the flow now skips a later round that finds them met (commit
``ee160b6``; tried on c11's round-2 database: "round 3 changes nothing", 75
seconds). The pass then took c11's round-2 database as the ECO's result, as
that rule leaves it, and ran the swap, final and view stages (``make -o
slice-eco slice-views-routed BACKEND_CORES=12``) and ``signoff run
signoff/qre_slice.toml -j 12``; so c11 is a clean-checkout run up to the
ECO's second round and a stage-by-stage run after it.

Result (runs/slice_c11_signoff.txt, picture runs/qre_slice_c11_routed.png):
**SIGNOFF PASS**, 28 checks passing (lock, frozen, antenna, rebuilt, levels,
faults N/A): setup +25.0 ps at SS (into way 0's address), hold +2.5 ps at
FF (``u_issue/read_hdr[6]`` to ``u_issue/check_hdr[6]``), port skew 35.4 ps
at SS, clock slew 40.3 ps at TT, IR 0.634% (VDD), DRC and LVS pass; the
swap stage found no swap. Own checks: scan shift 8 of 8, stage margins
pass; physical fails on utilization (51.25%, band 51.63% to 54%); RC
correlation fails (71 of 500 over 5%, worst +15.59% at
``u_response/u_held_gate/u_cell_copy4/ENA``; b10s 78). The slice's views
of c11 were written; the top was not built on them.

The flow after the pass
-----------------------

- ``flow/eco_port_clocks.tcl`` and its settings (above), in the top's
  second and last ECO round of two, feeding from routed nets only.
- The top's clock tree and routes read views of the routed slice before its
  ECO (``make slice-views-pre-eco``, ``build/views/pre_eco``), so that under
  ``make signoff`` they run beside the slice's ECO rounds; the top's ECO
  and later stages read the final views (commit ``3b661b5``). Checked with
  ``make -n signoff`` in a fresh clone for the order of the stages; not run.
- The slices' early derate of 0.89 in the top's constraints (above).

What failed, was skipped or stays unchecked
-------------------------------------------

- b11t ran the port-clock step as a third ECO round on b10t's two, by hand;
  the flow now runs it in the second of two, which no run has used; nor
  have the pre-ECO views or the new derate run in a full pass (the derate
  ran in the probe b11u's first round only).
- The margins at the top's sign-off are thin: hold +0.75 ps at FF, port
  skew 56.9 ps against 58.8 ps (a gated register that the step leaves),
  clock slew 58.8 ps against 60 ps. A run that builds the top's tree again
  may not pass them.
- The ECO's extraction reads the port registers' mean 13.8 ps and the
  latest register 40.4 ps later than sign-off does (b10t); the step's
  tolerance and target allow for that and were set from that one database.
- The first sign-off run of b11t was stopped after the ``--only clocks`` run
  had shown every port-skew item passing: the script that ran the passes
  read the pending item ("nothing fails under the pending row
  qre_top:clocks:*: remove the row") as a failing item and left the row in.
  The row was taken out by hand and the whole sign-off run again from the
  start; both excerpts are kept (runs/top_b11t_signoff_clocks.txt,
  runs/top_b11t_signoff.txt).
- The top's clock trees themselves are unchanged: insertion up to 610.6 ps
  at SS against 350 ps, hold buffers 12.06% against 5% (design review P1,
  P3 not built).
- The b11t top views were not written and no view was read back.
- c11's third ECO round was stopped on a detailed-route marker that did not
  clear; the rule that now skips such a round was tried on c11's database
  only through the round's own decision (75 s), not through a whole ECO
  stage. A round that does need changes can still end on a stuck marker;
  the flow has no step that widens the rip-up around a marker within the
  same round.
- b11t's top was timed against slice-b10s's views, not c11's.
