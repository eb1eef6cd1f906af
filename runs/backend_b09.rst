Back end b09: the ECO keeps the clock wires, times removal and re-feeds a late leaf
===================================================================================

Pass b09 ran after release 1.0, stage by stage, in copies of the release
run's build folder (pass b08, commit ``a51584c``); it was not a run from a
clean checkout. Every stage before the ECO stood at both levels (inputs
unchanged). It has three parts:

- **b09a**, the top's ECO, swap, final and sign-off stages on the b08 slice's
  views, flow of commit ``8ec379d``, 10 threads for the back end and
  ``TOP_SIGNOFF_JOBS=5``;
- **b09s**, the slice's ECO (two rounds), swap, final and view stages, flow of
  commit ``c3cd523``, 6 threads, then the slice's sign-off;
- **b09c**, the top's ECO again with a second round (``TOP_ECO_ROUNDS=2``)
  in a copy of b09a's build folder, flow of commit ``8ec379d`` with the
  ``signoff/pending`` of commit ``99539a6``, 8 threads.

The top of b09a and b09c is built on the b08 slice's views, not on b09s's:
a top built again from its clock tree on the b09s views takes about three
hours at 10 threads, and did not fit the session after the slice's ECO.

In b09a and b09c the slice's stages were held with ``make -o`` (``-o
slice-eco -o slice-eco-swap -o slice-final -o slice-views-routed``), since
the ECO script that both levels read had changed; b09s ran ``make
slice-views-routed`` unheld. Every part ran with its copy of the build
folder at the release run's own path (b09a in a copy moved there, b09s and
b09c in private mount namespaces with their copies bound there): the stage
stamps of these commits hash each input together with its absolute path,
and a first start of b09a from a copy at another path began to run every
stage from synthesis (stopped after two minutes; the slice's front-end
results and stamps were copied back from the release build, and the stamp
check then kept every stage before the ECO). Commit ``99baaa4`` makes the
stamps count paths inside the checkout relative to it; b09 ran before it.

Changes for this pass
---------------------

**Clock wires kept through the top's ECO route** (``QRE_ECO_FIRST_ROUTE =
data`` in ``flow/qre_top/eco.cfg``, commits ``7c0de57`` and ``8ec379d``). The
release run's top ECO repaired hold to +10.0 ps and then took every signal
wire off, clock nets included, and routed the top again; a probe of the b08
databases found the capture clock of ``u_dev_ingress/u_rsp/out_data[33]``
13.1 ps later after that route with its data path unchanged, and sign-off
read -16.8 ps on 131 endpoints. In the new mode the ECO's first round routes
every data net again inside its standing global-route guide and keeps the
wire of every clock-network net that the round did not change. The clock
network is every net of signal type CLOCK and every net found from a
register's clock pin up through buffers, inverters and clock gates. On the
b08 top the round kept 981 clock nets and routed 37,198 data nets again.

**Registers on upper tree nets** (commit ``250d688``, which restores
``0bf6fb2``). A register whose clock pin reads over the slew limit on a net
that also feeds clock buffers moves with the other registers of that net to
a copy of the net's driver, fed from the driver's input and placed at their
centre. On the b08 top this moved ``u_containment/dev_open_seen[1]`` (117.8
ps at SS behind ``wire17428``) and ``u_egress/u_req/out_valid`` (77.9 ps
behind ``wire17432``).

**Removal from the reset pins in the top's ECO** (same commit). The ECO
session times ``core_rst_n`` and ``reg_rst_n`` with the shift mode's minimum
input delay (50 ps after the registers' mean arrival) and gives them back
their hold check, so that the repair sees the removal check that sign-off
makes in shift mode (b08: -14.4 ps, untimed by every stage of the flow).

**A late leaf gets a driver of its own** (``QRE_ECO_LATE_LEAF_PS = 40`` in
``flow/qre_slice/eco.cfg``, commit ``c3cd523``). Registers clocked more than
40 ps after the registers' mean arrival at SS are traced up through clock
gates to the first buffer whose input slew is over the clock slew limit,
and that buffer is fed by a copy of its driver placed halfway between the
two. On the slice's pre-ECO database the stage found 42 such registers, all
behind ``clkbuf_leaf_81_core_clk`` (118.9 ps of input slew at SS at the far
end of ``clkbuf_3_4_0_core_clk``'s net of 13 loads), and re-fed that one
buffer.

Trials before and beside the pass
---------------------------------

All trials ran in scratch folders outside the build folder, on copies of or
links to the b08 databases; their logs are not kept in the repository.

#. **The top's ECO through its repair** (the ECO script of commit
   ``8ec379d`` stopped before pin access, on the b08 top's pre-ECO database
   and extraction, 4 threads). 349 cells added and 20 moved (23 clock leaves
   split, the two registers above moved); the repair ended at setup +47.3
   ps and hold +10.0 ps on the old nets' extraction, and the removal check
   from ``core_rst_n`` to ``u_core_reset/stage[0]`` read +13.0 ps in the
   ECO's session (b08 sign-off: -14.4 ps). 981 clock nets kept their wires.

#. **The late-leaf step on the final b08 slice** (its ``6_final.odb`` and
   SPEF, threshold 40 ps, stopped after the clock changes). 110 registers
   over the threshold and 4 buffers behind them: ``clkbuf_leaf_81_core_clk``
   (143.4 ps of input slew), ``clkbuf_leaf_50_core_clk``,
   ``clkbuf_3_6_0_core_clk`` and ``clkbuf_leaf_49_core_clk``. On the pre-ECO
   database that the pass starts from, only the first was over.

#. **Three forms of the top's clock tree stage** (the tree stage alone, on
   the b08 placement and the b08 slice's views, 2 threads each). Figures on
   placement parasitics after the stage's own repair, from a measuring
   script that reads every register's clock arrival at SS:

   .. list-table::
      :header-rows: 1

      * - form
        - mean (ps)
        - earliest, latest (ps)
        - registers over mean + 58.8 ps
        - under mean - 58.8 ps
        - hold buffers
        - clock-buffer input slew, 90th percentile and worst (ps)
      * - as built (b08 settings)
        - 474.6
        - 373.6, 636.6
        - 158
        - 1
        - 11,624
        - 66.6, 257.0
      * - ``-no_obstruction_aware``
        - 470.3
        - 369.1, 586.4
        - 305
        - 2
        - 11,453
        - 72.1, 239.6
      * - upper buffers moved to their loads' centre, then
          ``repair_clock_nets`` (217 buffers, 6,253 um in all)
        - 558.8
        - 486.0, 654.5
        - 435
        - 111
        - 11,037
        - 57.0, 191.7

   None is kept: each spreads the registers as widely or more, and every
   form leaves about 11,000 hold buffers after the stage's repair. The
   cause read from the b08 top: the tree builder's branch buffers of levels
   1 to 3 of the register tree stand at x = 14.7 to 127.7 um, most at the
   slices' west edge (x = 67.8 um), also for branches whose registers lie in
   the east strip (x = 228 to 297 um). ``clkbuf_3_2_0_core_clk_regs`` at
   (47.5, 141.1) feeds ``clkbuf_leaf_67_core_clk_regs`` at (232.0, 154.4)
   through two repeaters 166 and 83 um apart; ``wire17428`` alone takes
   117.1 ps at SS, and the 12 registers of that leaf are the latest of the
   top, among them b08's worst port-skew register
   (``u_egress/g_lane[1].u_lane/out_valid``, 585.3 ps against a mean of
   420.6 ps). The gated branches' tree is clocked
   about 165 ps at FF before that register tree on the worst scan hop of
   b08, which is where the hold buffers go. The designed trunk of
   the design review (P1, P3) is the fix, and it was not built.

#. **Estimated parasitics for the nets that the ECO changes.** The ECO
   reads the extraction, and a net that the repair adds or changes has no
   estimate of its own in that session, so a clock net that a step moves
   is timed without its new wire. Calling ``estimate_parasitics
   -placement`` before reading the SPEF stopped ``repair_design`` with
   EST-0104 (inconsistent parasitics state). Not usable as it stands.

#. **A second ECO round at the top** (round 2 of the ECO script on b09a's
   ECO result and its extraction, 4 threads). The repair added 110 cells
   and brought hold to +10.0 ps; 207 nets changed and 3,951 wires were
   taken off. The incremental detailed route held 19 GB and covered the
   whole block: 10% of its first iteration in 3.7 minutes, then no report
   for 20 minutes beside the slice's route and b09a's sign-off. It was stopped so that b09c could run the same round as
   a stage at 8 threads.

Results
-------

**b09s, the slice** (``make slice-views-routed``, then ``make
signoff-slice``; excerpt in runs/slice_b09s_signoff.txt). The ECO's first
round (full route) re-fed ``clkbuf_leaf_81_core_clk`` from
``eco_late_leaf_0``, swapped clock-gate copies over the slew limit for
``ICGx5``, split one leaf, and added 160 cells (96 hold buffers) and resized
112; its route took 39.6 minutes at 6 threads and left setup +2.5 ps and
hold +3.5 ps on its own extraction. The second round (incremental) added 51
cells (26 hold buffers); its route took 51.9 minutes and 27 iterations: the
markers fell to one M2 short between ``u_filter/read_data[208]`` and
``u_filter/net7482`` by the 25th iteration's report, and the route then
ended with no marker. The round left setup +23.0 ps and hold -2.0 ps, and the swap stage
found no swap.

.. list-table:: qre_slice at sign-off, b08 (release) and b09s
   :header-rows: 1

   * - figure
     - b08
     - b09s
   * - setup at SS
     - +13.9 ps
     - +23.0 ps
   * - hold at FF
     - +1.1 ps
     - -2.0 ps on 1 of 10,425 endpoints
       (``u_issue/read_hdr[6]`` to ``u_issue/check_hdr[6]``)
   * - port skew at SS (limit 58.8 ps)
     - 67.8 ps on 2 registers
     - 34.4 ps, passes
   * - clock slew at TT (limit 60 ps)
     - 47.4 ps
     - 40.3 ps
   * - static IR drop (limit 1.0%)
     - 0.614%
     - 0.634%
   * - cells
     - 35,134
     - 35,169
   * - DRC, LVS, routing
     - pass
     - pass

The verdict is SIGNOFF FAIL: the check ``clocks`` fails only because the
pending row for the slice's port skew now covers nothing (after the pass
the row gives way to one for the hold miss), and ``slack`` fails on the one hold endpoint. 26
checks pass.

**b09a, the top on the b08 slice's views** (``make top-final`` and ``make
signoff-top``; excerpt in runs/top_b09a_signoff.txt). The ECO's round
repaired from setup +28.0 ps and hold -20.0 ps to +47.3 ps and +10.0 ps
(349 cells added, among them 297 hold buffers and 30 repair buffers; 20
cells moved), kept 981 clock nets' wires, and routed 37,198 data nets again
in 59.4 minutes at 10 threads, ending with no marker after 6 iterations.
On its own extraction it then read setup +43.1 ps and hold -23.1 ps; the
swap stage made 2 swaps.

.. list-table:: qre_top at sign-off, b08 (release) and b09a
   :header-rows: 1

   * - figure
     - b08
     - b09a
   * - setup at SS
     - +20.3 ps
     - +43.1 ps
   * - hold at FF
     - -16.8 ps on 131 endpoints (-453.6 ps in all)
     - -24.1 ps on 11 endpoints (-63.9 ps in all)
   * - hold at TT, SS
     - -1.8 ps on 1; passes
     - -13.3 ps on 1; -5.1 ps on 1
   * - removal in shift at SS
     - -14.4 ps on 2 endpoints
     - passes
   * - clock slew at TT (limit 60 ps)
     - 104.7 ps on 2 pins
     - 59.7 ps, passes
   * - port skew at SS (limit 58.8 ps)
     - 164.7 ps on 25 registers
     - 152.1 ps on 20 registers
   * - static IR drop (limit 1.5%)
     - 1.105%
     - 1.116%
   * - cells
     - 45,598
     - 45,605
   * - DRC, LVS, routing, equivalence, RTL check
     - pass
     - pass

The worst hold endpoint, ``u_egress/u_req/out_valid``, is the register
that the ECO moved off ``wire17432``'s net: its copy of the driver stands
at the register, at the end of a long new input wire that the repair timed
as no wire at all, and after the route it took 107.9 ps at FF. That wire
also hangs on ``wire17433``'s net (57.8 fF after the route), whose other
loads are leaves of ``u_csr``, ``u_rsp_synth`` lane 2 and ``u_park_queue``
lane 2: ``clkbuf_leaf_61_core_clk_regs`` took 94.2 ps at FF before
``u_csr/set_seen[9]`` (-9.5 ps) and ``clkbuf_leaf_60_core_clk_regs`` 87.8
ps before ``u_rsp_synth/g_lane[2].u_lane/skid_valid`` (-7.9 ps) (read on
b09a's ECO database and its extraction, three endpoints traced). The verdict is SIGNOFF FAIL: the pending row for
removal covers nothing any more (removed after the pass), and hold, port
skew and ``levels`` are open.

**b09c, the top with a second ECO round** (``make top-final
TOP_ECO_ROUNDS=2``, then ``signoff run`` directly; excerpt in
runs/top_b09c_signoff.txt). Its first round gave the same figures as
b09a's (repair to +47.3 ps and +10.0 ps, 349 cells; after the route setup
+43.1 ps and hold -23.1 ps on its extraction); that route took 68.1
minutes at 8 threads. The second round repaired from hold -24.4 ps to
+10.0 ps (110 cells added, 207 nets changed, 3,951 wires taken off) and
routed incrementally: the detailed route covered the whole block (8,152
markers after its first iteration) and ended with no marker after 60.0
minutes. On its own extraction it then read setup +21.8 ps and hold +8.1
ps, and the swap stage found nothing to swap.

A mistake after the stage: ``make signoff-top`` was started without
``TOP_ECO_ROUNDS=2``, so the ECO stage's settings no longer matched its
stamp and the stage began again with one round. It was stopped after 13
minutes, in its detailed route. By then it had written
``5_route.odb`` and ``5_route_pre_eco.odb`` (copies of the routed
database before the ECO) and ``5_eco_before.spef`` again; it had not
touched ``5_route_eco.odb``, ``6_final.*`` or the views, and sign-off and
the own checks read only those. The sign-off was then run by ``signoff run
signoff/qre_top.toml -j 8 --out build/signoff/qre_top``, the command of
``make signoff-top``. In that build folder the ECO stage has no stamp now,
so a later make would run it again.

.. list-table:: qre_top at sign-off, b09a and b09c
   :header-rows: 1

   * - figure
     - b09a (one round)
     - b09c (two rounds)
   * - setup at SS
     - +43.1 ps
     - +22.0 ps
   * - hold at FF, TT, SS
     - -24.1 ps on 11, -13.3 ps on 1, -5.1 ps on 1
     - passes at every corner (+8.1 ps)
   * - removal in shift
     - passes
     - passes
   * - clock slew at TT (limit 60 ps)
     - 59.7 ps, passes
     - 64.0 ps on 10 of 7,420 pins (``u_park_queue/write_word[4]``)
   * - port skew at SS (limit 58.8 ps)
     - 152.1 ps on 20 registers
     - 153.1 ps on 20 registers
   * - static IR drop (limit 1.5%)
     - 1.116%
     - 1.117%
   * - cells, hold buffers (own check)
     - 45,605, 13,596 (29.81%)
     - 45,715, 13,700 (29.97%)
   * - DRC, LVS, routing, equivalence, RTL check
     - pass
     - pass

The verdict is SIGNOFF FAIL: ``slack`` fails only because the pending row
for the top's hold covers nothing any more (removed after the pass), and
``clocks`` and ``levels`` are open; 27 checks pass. The second round mends
hold at the top for the first time since the ECO was written. Its incremental route also takes the wires of the nets on every
pin within 1 um of a changed cell, clock nets among them, and routes them
again; the 10 clock pins over 60 ps at TT after it (b09a: none) are the
likely result of that, not traced further. Keeping clock nets out of that
rip-up, as the first round now keeps them, is the next change to try.

Pictures of the final databases: runs/qre_slice_b09s_routed.png and
runs/qre_top_b09c_routed.png (``make slice-picture`` and ``make
top-picture`` with ``CHECK_DB`` set to each part's ``6_final.odb``).

Own checks
----------

Run in each part's build folder after its sign-off:

- slice-b09s: ``make check-phys-slice`` fails on utilization only (51.25%
  against the band's 51.63% to 54%); ``make check-stage-margins-slice``
  passes; ``make check-rc-correlation-slice`` fails, 51 of 500 paths over
  5% (worst +16.19%, median 1.28%; b08: 183); ``make scan-shift-slice``
  passes, 8 of 8 chains.
- top-b09a: ``make check-phys-top`` passes (utilization 54.77%, SLVT 0.81%);
  ``make check-clock-tree`` fails at both levels (the top's registers up to
  584.4 ps at SS, 13,596 hold buffers, 29.81% of the top's cells; the
  slice's part is the b08 slice); ``make check-flat-timing`` fails on hold,
  -27.5 ps at FF (-1,278.2 ps in all in func; b08 -3,194.0 ps) and -11.3 ps
  at SS in shift, with setup +13.9 ps and SS in func passing (+2.4 ps); the
  flat netlists are top-b09a's and the b08 slice's; ``make
  check-stage-margins-top`` passes; ``make check-rc-correlation-top`` fails,
  95 of 500 paths over 5% (worst +22.93%, median 3.49%; b08: 115).
  ``make scan-shift-top`` passes, 9 of 9 chains (the top's netlist of b09a
  with the b08 slice's).

- top-b09c: ``make check-phys-top`` passes (utilization 54.78%, SLVT
  0.81%); ``make check-clock-tree`` fails at both levels (the top's
  registers up to 585.3 ps at SS, 13,700 hold buffers, 29.97% of the top's
  cells); ``make check-flat-timing`` fails on hold at FF only, -11.1 ps
  (-762.2 ps in all), with SS passing in both modes (+15.1 ps in func,
  +11.5 ps in shift) and setup +13.9 ps, on top-b09c's netlist and the b08
  slice's; ``make check-stage-margins-top`` passes; ``make
  check-rc-correlation-top`` fails, 100 of 500 paths over 5% (worst
  -20.41%, median 1.94%). ``make scan-shift-top`` was not run on b09c (the
  second round adds hold buffers on data and scan paths only; b09a passed).

What failed or went unchecked
-----------------------------

- Neither level passes. The slice misses hold by 2.0 ps on one endpoint;
  the top (b09c) misses port skew, clock slew on 10 pins and ``levels``.
- The top of b09 was built on the b08 slice's views, not on b09s's, and no
  make signoff from a clean checkout has run the b09 flow.
- The register moved off ``wire17432``'s net in the top's ECO took a copy of
  the driver at the register, whose long new input wire loads that net: the
  ECO times every new or changed net without a wire of its own. Placing the
  copy beside the driver, or a second round, are the remedies; b09c ran
  the second, which mended hold, and ``TOP_ECO_ROUNDS`` is 2 by default
  after the pass.
- The second round's incremental route takes the wires of clock nets
  within 1 um of a changed cell, and b09c's clock slew rose to 64.0 ps on
  10 pins; keeping clock nets out of that rip-up was not tried.
- The clock-tree stage was not rebuilt (design review P1, P3); the three
  forms tried are probes on placement parasitics only.
- The RC table was not fitted again; ``runs/signoff.csv`` was not renewed
  (``record`` passes at both levels).
- The b09 views were written (``make slice-views-routed`` for b09s) and not
  read back; ``make views`` of the top was not run for b09.
- The own clock-tree and flat-timing checks were not run on b09s, since no
  top was built on its views.
- b09a (10 threads) and b09c (8 threads) gave the same first round in
  every figure that the ECO's log prints (repair, cells, markers, setup and
  hold after the route); the databases were not compared.
- b09c's sign-off ran by ``signoff run`` directly after a ``make
  signoff-top`` without ``TOP_ECO_ROUNDS=2`` had started the ECO stage
  again and was stopped (above).
