Back end b10: the slice signed off; the top's hold buffers cut at the tree stage
==================================================================================

Pass b10 ran stage by stage in copies of pass b09's build folders; it was
not a run from a clean checkout. It has two parts:

- **b10s**, the slice: a third round of the ECO, run by hand on b09s's
  database after its second round (the stage's own two commands, extraction
  and ``flow/eco.tcl`` with ``QRE_ECO_ROUND=3``, at 6 threads, flow of
  commit ``c3cd523``, the flow that b09s ran), then ``make
  slice-views-routed`` with the swap, final and view stages' stamps removed
  (6 threads), ``signoff run signoff/qre_slice.toml -j 4`` and the slice's
  own checks. It ran in a copy of b09s's build folder bound at the path of
  the release run's build folder (the stamps of ``c3cd523`` hash absolute
  paths). The ECO stage's stamp there still says two rounds. After the
  pass ``SLICE_ECO_ROUNDS`` is 3 by default (commit ``77d1730``), so that
  the flow runs the round that b10s ran by hand; no clean-checkout run has
  run it, and a third round from the same start at another thread count
  may not end the same way.
- **b10t**, the top: the clock-tree, global-route and detailed-route stages
  again (``make top-route``, 8 threads, flow of commit ``50bd7b0``), then
  the ECO (two rounds), swap and final stages (``make top-final`` with
  ``-o top-route``, 12 threads, the same flow with commit ``27fb01f``'s
  records), in a copy of b09c's build folder with a fresh clone of the
  checkout (whose stamps count paths relative to it), the slice's stages
  and the top's seed held with ``make -o top-backend-seed -o
  slice-views-routed``; then ``signoff run signoff/qre_top.toml -j 8``,
  the top's own checks, and a second ``signoff run`` at ``-j 12`` after
  the record's renewal. The slice's sign-off folder, final netlist,
  extraction and chain list of b10s were copied into that build folder, so
  that ``levels`` and the own checks read b10s. The tree, global-route and detailed-route stages
  read b09s's slice views; b10s's views (the same LEF, byte for byte; 7
  more cells inside ``u_issue``) were copied in during the detailed route,
  so that the ECO, final stage and sign-off read b10s's Liberty and GDS.
  The top's placement is b08's, as in b09.

Changes for this pass
---------------------

**The top's scan chains restitched leaf by leaf** (``QRE_RESTITCH = 1`` in
``flow/qre_top/backend.cfg``, commit ``a8dfe78``). The slice has done this
since pass b05; the top did not, because its chains once ran through the
slices. Since pass b06 the top's RTL leads the slices' chains, and the
top's chain list holds its own flops only, so the same step applies. A
probe of the tree stage on the b08 placement (below) counted the hold
misses at FF before any repair by kind: with the chains as stitched at
placement, 1,169 of 1,759 endpoints under 0 were shift hops (register QN to
the next register's SI); restitched, 219 of 794.

**Hold margins at the top** (same commit): 5 ps after the tree (20 ps up
to b09) and 10 ps at global route on placement parasitics (20 ps up to
b09), as the slice has had. On the b08 placement the tree stage's repair
inserted 11,624 hold buffers as built, 9,798 with the chains restitched,
and 2,129 with the chains restitched and the 5 ps margin: the repair took
8,253 endpoints with 20 ps and 1,104 with 5 ps. The endpoints between 0 and
20 ps were not sorted by kind.

**Port registers' clock buffers at the tree stage**
(``flow/port_clocks.tcl``, sourced by ``flow/cts.tcl``; commits ``a8dfe78``
and ``50bd7b0``). A register on a port path more than 50 ps from the port
registers' mean arrival gets a clock buffer of its own beside it, fed from
the net above its leaf that brings it nearest the mean. Its first form
took any net up the tree; in b10t's first start it hung four late port
registers from the register tree's root net through wires of 100 um or
more, a clock buffer's input there read 440 ps at SS, and 819 registers
came more than 58.8 ps after the mean (158 as the tree was built), so the
start was stopped in its detailed route. The second form takes a feed only
if its driver stands within 40 um of the register and the buffer's input
stays under 60 ps; in b10t it re-fed one register
(``u_staging/u_out/out_valid``, 529.4 ps to 430.2 ps) and left the other 11
over 50 ps, among them ``u_egress/u_data/out_valid`` at 638.4 ps against a
mean of 467.4 ps, whose lateness lies in the repeaters of an upper tree
net (``wire17432``, ``wire17433``), not in a leaf.

**The ECO's register split places the copy beside the driver** (commit
``a8dfe78``); at the registers' centre (b09) its long new input wire was
timed as no wire by the repair.

**Clock nets keep their wires around changed cells** (commit ``fc947fc``).
The ECO's later rounds take the wires of every net on a pin within 1 um of
a changed cell; the clock network's nets are now left out unless the round
changed them. In b09c's second round 3,854 nets lost their wires that way,
and the leaf ``clknet_3_5__leaf_u_park_queue/write_clk``, which drives the
worst clock pin of b09c's sign-off (``u_park_queue/write_word[4]``), read
61.2 ps at SS on b09a's extraction (one round) and 65.4 ps on b09c's (two
rounds).

Trials beside the pass
----------------------

All trials ran in scratch folders, on copies of the b08 top's placement
(the b09c build folder) with the b08 slice views, 2 threads; their logs are
not kept in the repository.

#. **Hold misses by kind** (the tree stage stopped before its repair, a
   script that sorts the fast corner's hold endpoints under 0 by the kinds
   of start and end pin). As built: 1,759 endpoints, of which 1,169 shift
   hops (worst -154.8 ps), 255 register to register (-45.9 ps), 271
   register to slice input (-40.4 ps), 37 slice output to register
   (-108.5 ps), 20 port to register, 7 register to SRAM. With the chains
   restitched: 794, of which 219 shift hops (worst -149.0 ps).

#. **The tree stage with the chains restitched** (margin 20 ps): 8,253
   endpoints repaired, 9,798 hold buffers. **Restitched with 5 ps**: 1,104
   endpoints, 2,129 hold buffers.

#. **Port registers after the b08 tree**, on b09c's final database and
   extraction (a script that finds the registers on port paths through up
   to three buffers and reads their clock arrival at SS): 1,136 port
   registers of ``core_clk``, mean 434.6 ps, 18 over 58.8 ps; the latest
   are ``u_egress/u_data/out_valid`` (+179.9 ps, behind the ECO's
   ``eco_clock_split_net_2``), ``u_dev_ingress/u_rsp/in_ready`` (+134.7 ps)
   and ``u_egress/u_req/out_valid`` (+133.4 ps, behind the register split's
   copy). On b09c's tree-stage database, on placement parasitics, 7 were
   over: the same three, ``u_egress/u_data/out_data[257]`` and three
   ``in_ready``/``out_valid`` registers of the west ports. Sign-off counts
   2,238 port registers (it counts both clocks and all port paths); the
   script's count is its own.

#. **A designed trunk** (``flow/qre_top/cts_trunk.tcl`` with ``QRE_TRUNK =
   1``, commit ``ef719f5``; off by default). A buffer at the ``core_clk``
   pin drives the trunk through the middle channel to a repeater at the
   die's centre line, which drives two branches of equal length to taps in
   the middle of the west and east strips; every ungated sink moves to the
   tap of its side (779 west, 138 east: most of the top's registers sit
   behind 85 clock gates), and the tree builder builds trees under the two
   taps, the gates' nets and ``reg_clk`` only (``-clk_nets``). Figures after
   the stage, on placement parasitics, from the measuring script of pass
   b09:

   .. list-table::
      :header-rows: 1

      * - form
        - mean (ps)
        - earliest, latest (ps)
        - over mean + 58.8 ps
        - under mean - 58.8 ps
        - hold buffers
      * - as built (b08 settings, b09 probe)
        - 474.6
        - 373.6, 636.6
        - 158
        - 1
        - 11,624
      * - trunk
        - 533.9
        - 398.8, 652.0
        - 270
        - 240
        - 2,173 (the repair stopped at -23.2 ps, RSZ-0064)
      * - trunk without the net list (``QRE_TRUNK_CLK_NETS = 0``, commit
          ``4680f0a``): the tree builder builds from the port through the
          trunk and balances the gated branches with delay buffers
        - 685.6
        - 510.8, 831.0
        - 338
        - 96
        - 2,804 (the repair stopped at -16.6 ps, RSZ-0064)
      * - b10t's first start (restitched, 5 ps, port-register buffers on
          any net above the leaf)
        - 484.0
        - 373.6, 728.9
        - 819
        - 2
        - 1,753

   The last row is b10t's first start, the one with the port buffers on the
   root net (stopped). With the net list the trunk spreads the registers
   wider, because the gated trees are built each on its own below the taps
   and are not balanced against the ungated registers (the port registers
   came at a mean of 567.8 ps); without it the tree builder balances them,
   but with delay buffers that put the registers 211 ps later than the
   stock tree. These are the second and third designed trunks after b05's,
   and neither is kept; the design review's P1 and P3 remain open. What
   the trials show is that the gated branches set the top's insertion: most
   of the top's registers stand behind 85 clock gates, so a trunk has to
   carry the gates' trees, not only the ungated registers.

Results
-------

**b10s, the slice.** The third round started from b09s's second round
(setup +23.0 ps, hold -2.0 ps on its extraction), repaired 9 slew nets (1
buffer) and 5 hold endpoints (6 hold buffers) to hold +10.1 ps, took the
wires of 14 changed nets and 519 nets around the 7 changed cells, and
routed incrementally in 31.1 minutes at 6 threads (10 iterations; the
markers stood at one from the 7th until the last, which ended with none).
On its own extraction it read setup +27.3 ps and hold +9.4 ps; the swap
stage found nothing to swap. Sign-off (excerpt in
runs/slice_b10s_signoff.txt) is **SIGNOFF PASS**, 28 checks passing, with
``lock`` N/A in that folder (no locked limits beside a checkout at that
path; the project's copies are unchanged).

.. list-table:: qre_slice at sign-off, b09s and b10s
   :header-rows: 1

   * - figure
     - b09s
     - b10s
   * - setup at SS
     - +23.0 ps
     - +27.3 ps
   * - hold at FF
     - -2.0 ps on 1 endpoint
     - +9.4 ps
   * - port skew at SS (limit 58.8 ps)
     - 34.4 ps
     - 35.2 ps
   * - clock slew at TT (limit 60 ps)
     - 40.3 ps
     - 39.8 ps
   * - static IR drop (limit 1.0%)
     - 0.634%
     - 0.636%
   * - cells
     - 35,169
     - 35,176
   * - DRC, LVS, routing
     - pass
     - pass
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF PASS

Own checks of b10s: ``make check-phys-slice`` fails on utilization only
(51.25% against the band's 51.63% to 54%); ``make
check-stage-margins-slice`` passes; ``make check-rc-correlation-slice``
fails, 78 of 500 paths over 5% (worst +16.83%; b09s 51); ``make
scan-shift-slice`` passes, 8 of 8 chains.

**b10t, the top.** The tree stage (6.4 minutes at 8 threads) restitched
the chains (4,022 scan inputs moved; the chain list in the build folder
had already been restitched by the stopped first start, so the step
counted 956 hops between leaves before and after), re-fed one port
register and repaired hold on 1,146 endpoints with 2,186 hold buffers.
Global route: setup -19.9 ps and hold -23.9 ps before its repairs, +30.3
ps and +10.0 ps after them (253 hold buffers on placement parasitics), no
overflow; on the fresh global route setup +17.0 ps and hold -40.8 ps. The
detailed route took 58.8 minutes at 8 threads and left no marker.

The ECO's first round read setup +26.9 ps and hold -38.3 ps (-3,179.4 ps
in all) on its extraction, split 22 clock leaves, moved the registers off
the nets of ``wire17428`` and ``wire17432`` to copies beside those
drivers, and repaired to hold +10.0 ps (1,159 cells added, 1,111 of them
hold buffers, 21 moved); it kept 983 clock nets' wires and routed 23,428
data nets again, and its route took 47.6 minutes at 12 threads (7
iterations, no marker). On its own extraction it then read setup +33.9 ps
and hold -35.1 ps (-239.4 ps in all). The second round repaired 103
endpoints (136 hold buffers, 6 slew buffers) to hold +10.0 ps, took the
wires of 280 changed nets and 5,202 nets around the 142 changed cells
(clock nets kept), and routed in 55.2 minutes (7 iterations; one marker
from the 4th to the 6th, none at the end). It then read setup +12.2 ps and
hold +7.4 ps; the swap stage found nothing to swap.

Sign-off (``signoff run signoff/qre_top.toml -j 8``; excerpt in
runs/top_b10t_signoff_first.txt) read **SIGNOFF FAIL**: 28 checks pass, among
them ``slack`` at every corner and mode (setup +11.6 ps at SS, hold +7.4
ps at FF), ``levels`` for the first time (the slice's own run, b10s, says
PASS on the same GDS and RTL), DRC, LVS, routing, equivalence and the RTL
check; ``clocks`` is open on port skew only (166.5 ps at SS on 20 of 2,238
port registers; clock slew passes at 56.8 ps at TT, b09c 64.0 ps); and
``record`` fails on one figure, the cell area (5,634.2 um2 against 6,355.2
um2 recorded in pass b07, over its 2%), since the hold buffers fell. The
record was renewed after the run for that check's figures (``signoff run
--only placement --record``, which writes the placement check's three
figures to runs/signoff.csv), and a second full run with the renewed
file (``-j 12``) followed on the same final files: **SIGNOFF OPEN**, 29
checks passing, ``record`` among them, and ``clocks`` open on port skew
alone, with every figure as in the first run (excerpt of the second run in
runs/top_b10t_signoff.txt, of the first in
runs/top_b10t_signoff_first.txt). Both runs read the pending rows of
commit ``27fb01f``, whose reason for ``qre_top:clocks:*`` still gave b09c's
figures; the rows were brought to b10t afterwards.

.. list-table:: qre_top at sign-off, b09c and b10t
   :header-rows: 1

   * - figure
     - b09c
     - b10t
   * - setup at SS
     - +22.0 ps
     - +11.6 ps
   * - hold at FF
     - +8.1 ps
     - +7.4 ps
   * - clock slew at TT (limit 60 ps)
     - 64.0 ps on 10 pins
     - 56.8 ps, passes
   * - port skew at SS (limit 58.8 ps)
     - 153.1 ps on 20 registers
     - 166.5 ps on 20 registers
   * - static IR drop (limit 1.5%)
     - 1.117%
     - 1.103%
   * - cells, hold buffers (own check)
     - 45,715, 13,700 (29.97%)
     - 36,544, 4,260 (11.66%)
   * - ``levels``
     - open (the b08 slice's run said OPEN)
     - passes
   * - verdict
     - SIGNOFF FAIL (a pending row that covered nothing)
     - SIGNOFF FAIL (``record``: cell area), then SIGNOFF OPEN with the
       record renewed (port skew)

Pictures of the final databases: runs/qre_slice_b10s_routed.png and
runs/qre_top_b10t_routed.png (``make slice-picture`` and ``make
top-picture`` with ``PICTURE_STAGE=routed`` in each build folder).

Own checks of b10t, run in its build folder after ``make top-final``:
``make check-phys-top`` passes (SLVT 393 of 36,544 cells, 1.08%); ``make
check-stage-margins-top`` passes; ``make check-rc-correlation-top`` fails,
64 of 500 paths over 5% (worst -21.47%; b09c 100); ``make
check-clock-tree`` fails at both levels: the top's registers up to 604.9
ps after ``core_clk`` at SS (``u_csr/fatal_seen[1]``; b09c 585.3 ps), the
slice's up to 272.2 ps from its pin at SS and 214.8 ps at TT (FF passes),
and 4,260 hold buffers of the top's 36,544 cells, 11.66% (b09c 13,700,
29.97%); ``make check-flat-timing`` passes at SS in both modes and fails at
FF in both, hold -10.5 ps (-1,452.0 ps in all; b09c -11.1 ps and -762.2
ps), the worst endpoints top registers that take slice outputs
(``u_egress/g_lane[3].u_lane/out_data[75]``). ``make scan-shift-top`` passes, 9 of 9 chains, on the restitched chain list (one load).

What failed or went unchecked
-----------------------------

- The top does not pass: port skew is 166.5 ps at SS on 20 of 2,238 port
  registers (b09c 153.1 ps). The port-register buffers of the tree stage
  re-fed one register; the late ones hang from leaves at the end of the
  register tree's repeater chains, which only a rebuilt tree shortens, and
  neither trunk tried here did.
- The slice's third ECO round ran by hand, and the default of three rounds
  was set after the pass; no clean-checkout ``make signoff`` has run the
  flow of this pass.
- The top's tree, global route and detailed route read b09s's slice views
  and its later stages b10s's; the two differ by 7 cells inside
  ``u_issue`` and have the same LEF.
- The top's clock tree still misses its insertion budget (604.9 ps), and
  its hold buffers (11.66%) are over 5%; the designed trunk of P1 and P3
  is not built.
- Flat timing fails at FF by 10.5 ps on slice-to-top paths that the
  top's sign-off on the slice's Liberty view passes; the view's optimism
  there is not traced.
- The RC table was not fitted again; ``runs/signoff.csv`` was not renewed;
  the b10 views of the top were not written (``make top-views``) and none
  were read back; doc/integration.rst keeps b08's figures.
- The first round of the top's ECO still leaves hold at -35.1 ps after its
  route (the new nets are timed without their wires during its repair);
  the second round mends it.
