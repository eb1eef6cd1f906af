Back end b07: the ECO on the level's own constraints, in rounds, at both levels
==============================================================================

Pass b07 ran the slice from its ECO stage and the top's ECO stage for the
first time, in the build folder of pass b06, stage by stage. Every stage
before the slice's ECO stood (its inputs unchanged). The top's stages up to
its detailed route are those of pass b06: they were built on the views of
the b06 slice, and the top's ECO ran on the views of the b07 slice (below).
It was not a run from a clean checkout. The threads were 8 for the slice's
back end and 8 for the top's ECO.

Changes for this pass
---------------------

**The level's own constraints in the ECO.** The ECO and its swap stage read
the level's SDC (``constraints/qre_slice.func.sdc``,
``constraints/qre_top.func.sdc``) over the extraction, with the clock tree
marked as built (``flow/eco_load.tcl``), in place of the flow's saved
``5_route.sdc``, whose port budgets count from the clock-tree stage's mean
arrival on placement parasitics. On the b06 slice the level's own
constraints read -4.6 ps of hold on the 8 input paths into
``u_input/inject_arm_q``, the sign-off's figure, where the saved file read
+4.2 ps (a probe on the b06 final database, run before this pass).

**Extraction in a session of its own.** ``flow/eco_extract.tcl`` extracts
the routed database and writes ``5_eco_before.spef`` and no database; the
ECO reads that SPEF over the database as routed. ``extract_parasitics``
rewrites every stored wire of its own session's database (pass b06), so an
ECO that extracted in the session that routed started from wires that the
router read as broken, which is why the ECOs of passes b04 to b06 routed
the whole block again.

**Rounds and an incremental route.** The ECO stage runs in rounds
(``ECO_ROUNDS``, 2). Only the first mends clock leaves and wide constant
nets; its route is the level's ``QRE_ECO_FIRST_ROUTE`` (``full`` for the
slice, ``incremental`` for the top). Every later round repairs data nets
only and routes incrementally: the nets that it changed lose their wires
and get new global routes from the incremental global router, and the
detailed router routes them among the standing wires. The second round
repairs on the extraction of the first round's route what that route moved.

**Wide tie-cell nets.** A tie cell with more than 8 loads keeps its first 8
along x, and each further group of 8 gets a copy of the tie cell at its
centre (``QRE_ECO_TIE_FANOUT``). In the b06 slice one TIELOx1 drove 100
inputs of the replay queue's backing store (0.380 ns of slew at FF at
sign-off); ``repair_design`` leaves tie nets alone.

**The top's ECO is on** for this pass (``TOP_ECO=1`` on the command line);
the default stays ``TOP_ECO=0`` until a pass from a clean checkout has run it.

Trials before the pass
----------------------

Both trials ran on copies of the b06 databases in scratch folders outside
the build folder; their logs are not kept in the repository.

#. Incremental route in the first round, on the b06 slice (8 threads): the
   repair added 180 cells and resized 106; 560 nets changed, 380 wires were
   taken off, and the detailed route took 15.7 minutes and ended with no
   marker. The wires of untouched nets stood: ``head_dmsg_tag[7]`` read
   0.184 ns before and after (0.376 ns after b06's full route). The changed
   nets came out worse than the repair had estimated them::

       eco after: setup -47.5 ps, hold -10.8 ps, setup tns -204.4 ps, hold tns -13.2 ps

   The worst setup path ran through ``u_tracker/_12014_`` (OR3x1, SLVT),
   whose five clock-gate loads had become ICGx5: it drove 38.3 fF at
   425 ps of slew. Thirteen clock-gate enables read over 0.32 ns.
#. A second round on that result, still changing clock leaves: it split
   ``clkbuf_leaf_4_core_clk_regs`` again (its half spread over 46.9 um)
   and swapped three more clock gates, and hold fell to -39.3 ps on 58
   endpoints. The worst path's capture clock passed a BUFx16f with 121.6 ps
   of delay, the split copy hung on an upper tree net
   (``clknet_2_1_0_core_clk_regs``) whose new wire the repair could only
   estimate. Hence only the first round changes the clock tree.
#. The incremental first round on a copy of the b06 top (6 threads) was
   stopped in its detailed route, to start the top's ECO in the build
   folder with the same settings.
#. That ECO of the top (``make top-final TOP_ECO=1``, 7 threads, on the b06
   slice views, incremental first round): 1,297 hold buffers and 31 slew
   buffers, hold +10.0 ps on the routed parasitics of the old nets, 2,257
   nets changed and 910 wires taken off. Its detailed router covered the
   whole top in every iteration (first 22.3 minutes, 4,179 markers;
   second 23.3 minutes, 706) and stopped in the third with::

       [ERROR DRT-1231] Pin u_rsp_synth/g_lane\[2\].u_lane/skid_data\[39\]$_DFF_P_/D does not have access point

   on a register that the ECO had not changed. The incremental route of the
   top therefore saves no time, and the top's ECO runs one round with a
   full route (``TOP_ECO_ROUNDS`` 1, ``QRE_ECO_FIRST_ROUTE`` full). Every
   incremental route now computes the pin access of all instances afresh.
#. The slice's ECO in the build folder, first form (two rounds, the second
   incremental without rip-up around the changed cells). The first round
   (full route, 8 threads)::

       eco before: setup -55.5 ps, hold -26.4 ps, setup tns -429.6 ps, hold tns -96.6 ps
       eco repaired, on the routed parasitics of the old nets: setup 10.6 ps, hold 10.1 ps
       eco: 180 cells added, 106 resized, 1 moved
       eco after: setup 6.9 ps, hold 0.7 ps, setup tns 0.0 ps, hold tns 0.0 ps

   with 15 pins over 0.32 ns after the route (worst 0.348 ns at
   ``u_response/_4029_/A1``). The second round added 32 slew and 31 hold
   buffers (63 cells, 136 nets changed, 73 wires taken off); its detailed
   route came down to 2 markers by the fifth iteration and kept them for
   12 more: a metal spacing of ``u_filter/read_data[162]`` and a short of a
   new net on M4, both against way 3's SRAM. It was stopped. The nets on
   cells and macro pins within ``QRE_ECO_RIPUP_UM`` of a changed cell now
   lose their wires too. A dry run of that second round on the saved
   first-round database, stopped before its detailed route, took 14,014
   wires off with 3 um (136 nets changed, 13,941 around the 67 changed
   cells), about 40% of the slice's nets; the slice runs with 1 um.

Slice
-----

The slice's ECO stage ran in the build folder (``make slice-final
BACKEND_CORES=8``, after the fourth trial above), with the first round's
full route. Its first round gave a database byte for byte identical to the
one of the fourth trial, and then the session crashed: ``flow/eco.tcl`` was
edited in place (the marker rip-up below) while that session ran, and
OpenROAD, which reads a sourced script as it goes, carried on into the
edited text after writing ``5_route.odb`` and stopped with a segmentation
fault in ``grt::GlobalRouter::endIncremental``. The database had been
written before. The second round then ran by hand, with the commands that
the stage runs (``flow/eco_extract.tcl``, then ``flow/eco.tcl`` with
``QRE_ECO_ROUND=2``, 8 threads), its result was copied to
``5_route_eco.odb`` as the stage does, and ``make -o slice-eco
slice-final`` ran the swap and final stages. The ECO stage's stamp is
therefore not written, and the next ``make`` runs the stage again. Every
line below is from the logs in
``build/flow/qre_slice/logs/asap7/qre_slice/signoff/`` (``5_4_eco_1.log``,
``5_4_eco_2.log``, ``5_5_eco_swap.log``).

First round (clock leaves, tie cells, full route)::

    eco load: 5_route.odb, constraints .../constraints/qre_slice.func.sdc read over the extraction
    eco before: setup -55.5 ps, hold -26.4 ps, setup tns -429.6 ps, hold tns -96.6 ps
    eco: round 1, clock leaves and constant nets mended, full route
    eco: clock leaf clkbuf_leaf_4_core_clk_regs at 63.3 ps, 10 registers over 60.3 um split in two (1 dummy loads stay)
    eco: tie cell u_input/u_req_queue/u_backing/_4760__1144 drove 10 loads, 1 copies added
    eco: tie cell u_walker/u_reread/_280__1838 drove 27 loads, 3 copies added
    eco: tie cell u_input/u_replay_queue/u_backing/_394__1047 drove 100 loads, 12 copies added
    eco repaired, on the routed parasitics of the old nets: setup 10.6 ps, hold 10.1 ps, setup tns 0.0 ps, hold tns 0.0 ps
    eco: 180 cells added, 106 resized, 1 moved
    eco: 35125 signal wires removed, the block is routed again in full
    eco after: setup 6.9 ps, hold 0.7 ps, setup tns 0.0 ps, hold tns 0.0 ps

The repair inserted 124 hold buffers and 39 slew buffers, and the clock
gate copies over 60 ps took ICGx5 as in b06. The detailed route took 25.3
minutes over 49 iterations and left one marker, a metal spacing on M2
between ``u_filter/g_way[3].write_word[2]`` and way 3's SRAM; the ECO did
not count markers yet. After it, 15 pins read over 0.32 ns (worst 0.348 ns
at ``u_response/_4029_/A1``).

Second round (data nets, incremental route with rip-up of 1 um)::

    eco before: setup 6.9 ps, hold 0.6 ps, setup tns 0.0 ps, hold tns 0.0 ps
    eco: round 2, data nets only, incremental route
    [INFO RSZ-0034] Found 47 slew violations.
    [INFO RSZ-0038] Inserted 32 buffers in 46 nets.
    [INFO RSZ-0032] Inserted 31 hold buffers.
    eco repaired, on the routed parasitics of the old nets: setup 10.6 ps, hold 10.0 ps, setup tns 0.0 ps, hold tns 0.0 ps
    eco: 63 cells added, 5 resized, 0 moved
    eco: 1 nets of the last route's markers
    eco: 136 nets changed, 4000 more around the 67 changed cells, 4073 wires removed, the other wires stand
    eco: 0 markers left by the detailed route
    eco after: setup 17.2 ps, hold 8.2 ps, setup tns 0.0 ps, hold tns 0.0 ps

No pin read over the slew limit after it. Its detailed route took 26.2
minutes (9 iterations, 13,854 markers after the first): the rip-up around
the changed cells made it as long as a full route. The swap stage found
nothing to mend::

    eco swap after: setup 16.8 ps, hold 8.4 ps, setup tns 0.0 ps, hold tns 0.0 ps
    eco swap: 0 swaps written

Top
---

The top's ECO stage ran in the build folder (``make -o slice-views-routed
top-final TOP_ECO=1 TOP_CORES=7``) on the top's routed database of pass
b06, with the b06 slice's views, one round and a full route. Its session
wrote ``5_route.odb`` and then crashed in the same way as the slice's first
round (the in-place edit of ``flow/eco.tcl``, above), so the stage's stamp
is not written. The result was copied to ``5_route_eco.odb`` as the stage
does, the slice's b07 views were written (``make views-only``), and ``make
-o slice-views-routed -o top-eco top-final TOP_ECO=1 TOP_CORES=7`` ran the
swap and final stages on them, so the top's GDS holds the b07 slice. The
top's clock-tree stage, whose inputs include the slice's views, is
therefore out of date, and the next ``make`` builds the top again from its
tree. From ``build/flow/qre_top/logs/asap7/qre_top/signoff/5_4_eco_1.log``::

    eco load: 5_route.odb, constraints .../constraints/qre_top.func.sdc read over the extraction
    eco before: setup 32.9 ps, hold -35.9 ps, setup tns 0.0 ps, hold tns -5247.7 ps
    eco: round 1, clock leaves and constant nets mended, full route
    [INFO RSZ-0034] Found 45 slew violations.
    [INFO RSZ-0038] Inserted 31 buffers in 44 nets.
    [INFO RSZ-0046] Found 797 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1297 hold buffers.
    eco repaired, on the routed parasitics of the old nets: setup 32.9 ps, hold 10.0 ps, setup tns 0.0 ps, hold tns 0.0 ps
    eco: 1347 cells added, 3 resized, 19 moved
    eco: 47043 signal wires removed, the block is routed again in full
    eco after: setup 28.5 ps, hold -4.0 ps, setup tns 0.0 ps, hold tns -11.3 ps

The "before" figures are the top's b06 sign-off figures to the tenth of a
picosecond. Nineteen clock leaves spread over more than 40 um were split
(none was over 60 ps at SS on the extraction, and no clock gate was
swapped). The detailed route took 67.0 minutes on 7 threads (28.3 GB at
its peak) and ended with no marker, and no pin read over the slew limit
after it.

Sign-off of the slice (``signoff run signoff/qre_slice.toml -j 4 --record
--out build/signoff/qre_slice``, run twice: the first, without
``--record``, failed only on the pending rows of hold and slew, under which
nothing failed any more; they were removed and the second run is the
record, runs/slice_b07_signoff.txt):

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-b06
     - slice-b07
   * - verdict
     - SIGNOFF OPEN, 25 pass
     - SIGNOFF OPEN, 27 pass, open: clocks
   * - setup at SS
     - +11.8 ps
     - +17.4 ps
   * - hold at FF (and SS)
     - -4.6 ps on 8 input paths
     - +8.4 ps (+17.6 ps)
   * - pins over 0.32 ns slew
     - 22 at SS, 27 at TT, 41 at FF
     - none (electrical 13 of 13)
   * - clock slew at the registers
     - 45.2 ps at TT
     - 40.8 ps
   * - port skew at SS
     - 63.7 ps on ``u_issue/check_hdr[56]``
     - 64.3 ps on the same register (325.9 ps against a mean of 261.7 ps)
   * - static IR drop
     - 0.663%
     - 0.662%
   * - DRC, LVS, routing
     - pass
     - pass (0 router markers)
   * - mutants, all / control
     - 27 of 30 / 17 of 20
     - 27 of 30 / 17 of 20
   * - placed cells, utilization
     - 34,774, 51.04%
     - 34,855, 51.08%

The one open item is port skew on one register. Its clock gate copy
``u_issue/u_check_gate/u_cell_copy4`` (ICGx5) hangs from
``clkbuf_leaf_81_core_clk``, whose input net from ``clkbuf_3_4_0_core_clk``
(a BUFx16f with 14 loads) read 138 ps of slew at SS in a probe of the b06
slice; eleven upper nets of the slice's tree read over 60 ps there, up to
179 ps at ``sram_clkbuf_1``. The ECO leaves the upper tree alone (see the
second trial above), and the tree stage was not run again in this pass.

The swap stage then stopped twice in OpenSTA while it read the failing path
ends of the top, first with an assertion in ``Properties::getProperty`` on
a path end's ``endpoint`` property (the crash that a trial of pass b06 had
met), then, with the endpoint read through the path end's vertex, with an
assertion on a graph edge table; which path end it was is not known.
After the sign-off the stage was changed to read the registers' data pins
one by one instead of path ends, and that form ran once on a copy of the
top's ECO database in a scratch variant (7 threads, 7 minutes): it did not
stop, and it found no swap for the 7 endpoints under its 3 ps margin, all
scan inputs of a chain hop (worst ``u_rsp_synth`` lane 1 ``skid_valid`` SI,
-4.0 ps), because no slower twin of their drivers mended hold with 10 ps of
setup kept. Those misses need hold buffers, that is a second ECO round at
the top, which was not run.
The top's final stage ran on the ECO's database without swaps (``make -o
slice-views-routed -o top-eco-swap top-final TOP_ECO=1 TOP_CORES=7``).

Sign-off of the top (``signoff run signoff/qre_top.toml -j 6 --record --out
build/signoff/qre_top``, once, after the pending rows had been set from the
ECO's own figures: the slew row removed, the hold row kept; runs/top_b07_signoff.txt):

.. list-table::
   :header-rows: 1

   * - Figure
     - top-b06
     - top-b07
   * - verdict
     - SIGNOFF OPEN, 26 pass
     - SIGNOFF OPEN, 27 pass, open: slack, clocks, levels
   * - setup at SS
     - +32.9 ps
     - +28.5 ps
   * - hold at FF
     - -35.9 ps on 483 endpoints
     - -4.0 ps on 4 endpoints, -8.5 ps in all (``u_rsp_synth`` lane 1
       ``skid_data[59]`` QN to ``skid_valid`` SI, a scan hop); +15.7 ps at
       SS, +10.9 ps at TT
   * - removal in shift at SS
     - -3.5 ps
     - -2.6 ps on 2 of 4 endpoints (``core_rst_n`` to
       ``u_core_reset/stage[0]``)
   * - pins over 0.32 ns slew
     - 1
     - none
   * - clock slew at TT
     - 113.3 ps on 2 pins
     - 116.0 ps on 11 of 7,420 pins (``u_containment/dev_open_seen[1]``)
   * - port skew at SS
     - 160.2 ps, 91 of 2,238 registers
     - 144.5 ps, 20 of 2,238 (``u_egress/u_data/out_valid`` at 569.1 ps
       against a mean of 424.6 ps)
   * - static IR drop
     - 1.091%
     - 1.093%
   * - DRC, LVS, routing
     - pass
     - pass (0 router markers)
   * - mutants, all / control
     - 27 of 30 / 17 of 20
     - 27 of 30 / 17 of 20
   * - placed cells, utilization
     - 45,304, 54.75%
     - 46,651, 54.83%

The top's sign-off times the slices through their b07 Liberty views. The
nineteen leaf splits of the ECO moved registers of the late branches east
of the slices: port skew fell to 20 registers, while the clock slew at TT
rose from 2 to 11 pins. The clock leaf of ``u_containment/dev_open_seen[1]``
was not changed by the ECO's leaf repair, and why was not traced.

Own checks
----------

Each ran as ``flow/signoff_checks.sh`` runs it, one key at a time, in
three batches (``build/checks/summary_slice_b07.txt``,
``summary_top_b07.txt``, ``summary_rest_b07.txt``) against the pending rows
of this pass; every one passed or is listed as open:

.. list-table::
   :header-rows: 1

   * - Key
     - b06
     - b07
   * - ``qre_slice.scan_shift``, ``qre_top.scan_shift``
     - 8 of 8, 9 of 9 chains
     - PASS, 8 of 8 and 9 of 9 chains
   * - ``qre_slice.physical``
     - open, utilization 51.04%
     - open, utilization 51.08%; SLVT 0.78%
   * - ``qre_top.physical``
     - pass, 54.75%
     - PASS, 54.83%; SLVT 0.76%
   * - ``qre_slice.stage_margins``, ``qre_top.stage_margins``
     - pass
     - PASS
   * - ``qre_slice.rc_correlation``
     - 71 of 500 over 5%
     - open, 39 of 500, worst +21.65%, median 1.59%
   * - ``qre_top.rc_correlation``
     - 112 of 500 over 5%
     - open, 279 of 500, worst -21.77%, median 6.65%: the ECO's full route
       with 1,297 hold buffers comes between the global route that the
       check reads and the final extraction
   * - ``qre_top.flat_timing``
     - hold -53.2 ps at FF, -36.4 ps at SS
     - open, hold -6.9 ps at FF in both modes (-21.9 ps in all); SS passes
       (setup +22.3 ps, hold +21.0 ps func, +0.6 ps shift)
   * - ``qre_top.reset_xcheck``
     - pass
     - PASS
   * - ``qre_top.clock_tree``
     - top 375-597 ps, slice 193-298 ps, top hold buffers 29.46%
     - open, top 379.3-580.0 ps, slice 196.5-305.2 ps from its pin at SS;
       hold buffers 14,645 of the top's 46,651 cells (31.39%), 861 in the
       slice (2.47%)

Not run, and open
-----------------

* ``make signoff`` was not run, neither from a clean checkout nor in the
  build folder; the sign-off runs and own checks above are the pass's
  record. The ECO stamps of both levels are not written (above), so the
  next ``make`` runs both ECO stages again and builds the top again from its
  clock tree on the b07 slice views.
* The swap stage's pin-by-pin form ran at the top only on a scratch copy and
  found no swap; the top's four hold misses (-4.0 ps) are left, and a
  second ECO round at the top was not run.
* The tree stages were not run again: the slice's port skew (one register)
  and the top's clock insertion, port skew, clock slew and hold-buffer
  share come from the trees of pass b06.
* The RC table was not fitted again.

Views read back
---------------

``make -o slice-views-routed -o top-final top-views`` wrote the top's views
of b07, and ``make views-readback`` read them back
(``build/views/readback/``). The top, linked from its netlist with the four
slices as the b07 slice's Liberty macro and its own SPEF, reproduces the
top's sign-off::

    readback: 4 qre_slice instances, 46657 top cells
    readback: qre_slice LEF 157.68 x 99.36 um, 605 terminals
    readback slow: setup wns 28.5 ps tns 0.0 ps
    readback slow: hold wns 15.7 ps tns 0.0 ps
    readback fast: setup wns 249.7 ps tns 0.0 ps
    readback fast: hold wns -4.0 ps tns -8.5 ps
    readback fast: 0 setup endpoints and 4 hold endpoints below 0

Both GDS files open in KLayout; the slice cell in the top's GDS has the
slice GDS's own shapes on every layer (XOR empty), its 11 prefixed via cells
and four R0 placements at x 70.416 um. The flattened shape counts differ on
21 of 34 layers: on most of them the top holds exactly twice the slice's,
the doubled standard cells found on the b05 views, and on 19/0, 20/0 and
21/0 it holds between one and two times as many. That difference was not
traced.
