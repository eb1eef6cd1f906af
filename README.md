# Turnstone-QRE

Turnstone-QRE is the quiesce and rejoin engine of one coherent root port of a server processor. It sits between the host coherent fabric (west) and the CXL.cache link of a cache-holding accelerator (east). It keeps a snoop filter of the lines that the device may hold, answers host snoops that miss it, recalls lines from the device, sweeps every device-held line out during quiesce, parks requests that must not reach the device yet and replays them later, and answers for a failed device with invalid or poisoned responses. A 32-bit register port on its own clock controls it.

The block is built in ASAP7 at 850 MHz as `qre_top` with four copies of one hardened partition, `qre_slice` (`u_slice0` to `u_slice3`), and 18 SRAMs: four `fakeram_256x64` ways in each slice, and a `fakeram_256x128` park-and-replay queue and a `fakeram7_64x256` recall data staging memory at the top. The specification is in `doc/` (start with `doc/interface.rst` for the ports and registers and `doc/plan.rst` for the structure).

![qre_top after detailed routing and the ECO (run top-b11t, stage by stage): the four slices in the centre column with the top's routes over them, the park queue and staging SRAMs in the west strip](runs/qre_top_b11t_routed.png)

## Status

**Release 1.0 is commit `a51584c`. The design is not signed off:** no single `make signoff` from a clean checkout has given SIGNOFF PASS at both levels. Each level has passed: the slice in run c12, a clean-checkout `make signoff` of `7607575` whose top was still running when this was written, and in b12s, b10s and c11; the top only stage by stage, in pass b11 (b11t, on b10s's slice). The release's figures come from pass b08 (runs/release_1_0.rst, runs/runs.csv rows slice-b08 and top-b08), which ran `make signoff` in a fresh clone of `a51584c` with an empty build folder and an empty `HOME`, on 12 threads, from synthesis of both levels to GDS, sign-off, views and the own checks; it exited 0 in 4 hours 53 minutes, with both levels SIGNOFF OPEN. The RTL is frozen at commit `c05d13a`, with one later change that leads the slices' scan chains in the top's RTL and changes no function (runs/rtl_freeze.rst). `signoff run --release` was not run. Every check that fails is listed in `signoff/pending` with its cause and the attempts made.

Pass b12 (runs/backend_b12.rst, rows slice-b12, top-b12 and slice-b12s):

- `make signoff` in a fresh clone of `0a81a1e` with an empty build folder and an empty `HOME` (8 threads for the slice, 7 for the top), the first full run of the flow changes made after pass b11. The slice reached sign-off in 2 hours 33 minutes: **SIGNOFF FAIL** on `electrical` alone (slew on 51 pins of one `u_response` net, 0.366 ns at SS against 0.32 ns; runs/slice_b12_signoff.txt), with setup +2.5 ps and hold +3.5 ps. Its ECO's first round met setup and hold with those pins over the limit, and the rule of `ee160b6`, which looked at setup and hold only, skipped the second round that had mended them in c11. The top reached its first ECO round (hold -33.3 ps before it, +10.0 ps after its repair, on the ECO's extraction, with the slices' new early derate) and was stopped by hand in that round's detailed route, since the pair could not end signed off; no top figure of b12 is a sign-off figure.
- The rule is mended (`7607575`: a later round skips only with setup and hold met and no pin over its slew or capacitance limit). b12s ran `make signoff-slice` in a fresh clone of `7607575` on a copy of b12's slice build folder, whose stamps kept synthesis to detailed route: round 2 repaired the 51 pins (51 cells), round 3 skipped, and **SIGNOFF PASS**, 28 checks passing (runs/slice_b12s_signoff.txt): setup +25.0 ps, hold +2.5 ps at FF, port skew 35.4 ps, clock slew 40.3 ps at TT, IR 0.634%, DRC and LVS pass. Own checks: stage margins pass; utilization 51.25% and RC correlation (71 of 500) fail, as in c11; scan shift in runs/backend_b12.rst.
- Run c12: `make signoff` in a fresh clone of `7607575` with an empty build folder and an empty `HOME` (same threads), started at 13:11. Within it the slice passed sign-off with no stage run by hand: **SIGNOFF PASS**, 28 checks, setup +25.0 ps, hold +2.5 ps (row slice-c12, runs/slice_c12_signoff.txt), the first clean-checkout pass of a level in one run. The top had finished its detailed route and was in its first ECO round when this README was written. From b12's stage times the whole run takes about seven and a half hours (the top's detailed route 95 minutes, its two ECO rounds about three hours), more than one working session; its build folder is kept, so that the run can be resumed from a fresh clone of the same commit, whose stamps keep every stage whose inputs' content is unchanged.

Pass b11 (runs/backend_b11.rst, rows top-b11t and slice-c11):

- `qre_top` (b11t, flow of `c0f0e26`): one more ECO round, run by hand with the stage's own commands on top-b10t's two-round ECO result, feeds the 12 leaves of late ungated port registers from nearby ungated clock nets through chains of buffers (`flow/eco_port_clocks.tcl`); then the swap and final stages and `signoff run`: **SIGNOFF PASS**, 30 checks passing (runs/top_b11t_signoff.txt): port skew 56.9 ps at SS against 58.8 ps (b10t 166.5 ps on 20 registers), setup +17.2 ps, hold +0.75 ps at FF, removal +33.1 ps in shift at FF, clock slew 58.8 ps at TT against 60 ps, IR 1.105%, DRC, LVS, equivalence, RTL check and `levels` pass. The margins on hold, port skew and clock slew are thin. Own checks: scan shift 9 of 9, physical and stage margins pass; clock tree, flat timing (-12.1 ps at FF) and RC correlation fail (below). `lock` reads N/A in that build folder, which has no locked limits beside it.
- `qre_slice` (c11): `make signoff-slice` in a fresh clone of `ec253a3` with an empty build folder and an empty `HOME`, 6 threads, beside b11t. Its first two ECO rounds met setup and hold (+25.0 ps, +2.5 ps, no marker); its third round kept one M2 spacing marker through 45 detailed-route iterations and was stopped. The second round's database was then taken as the ECO's result, as the flow now leaves it when setup and hold are met (commit `ee160b6`), and the swap, final and view stages and `signoff run` were run after it: **SIGNOFF PASS**, 28 checks passing (runs/slice_c11_signoff.txt): setup +25.0 ps, hold +2.5 ps at FF, port skew 35.4 ps, clock slew 40.3 ps, IR 0.634%, DRC and LVS pass. Own checks: scan shift 8 of 8 and stage margins pass; utilization 51.25% and RC correlation (71 of 500) fail. So c11 is a clean-checkout run up to the slice's second ECO round and stage by stage after it.

After the pass the flow runs the port-clock step in the top's second and last ECO round of two (commit `160432b`; a probe, b11u, ran it in the first round, where that round's register splits stood on unrouted nets and two port registers were misjudged), reads the slice's pre-ECO views for the top's tree and routes so that they run beside the slice's ECO (`3b661b5`), derates the slices' cells 0.89 early in the top's constraints, since the slice's Liberty arcs come from its latest paths (`715b748`, doc/integration.rst), feeds port registers from routed nets only (`3e959f1`), and skips an ECO round after the first that finds setup and hold met (`ee160b6`). Run b12 used all of them: the top's tree and routes on the pre-ECO views, and the derate in its first ECO round; its second round, with the port-clock step, has not run; the skip rule failed the slice and is mended in `7607575`.

Pass b10 (runs/backend_b10.rst, rows slice-b10s and top-b10t) ran stage by stage: the slice signed off (SIGNOFF PASS, 28 checks; runs/slice_b10s_signoff.txt) after a third ECO round run by hand, now the default (`SLICE_ECO_ROUNDS`, commit `77d1730`); the top read SIGNOFF OPEN on port skew alone.

Fresh clones of `cec292a` and `83d7a75` passed `.ci/run` with an empty `HOME` in 25 and 20 minutes; the commits after `83d7a75` change records and documents only.

| target | limit | release run b08 | latest passes (slice b10s, b12s; top b11t, stage by stage) | run |
|---|---|---|---|---|
| host requests per 1,000 cycles, sustained | at least 1000 | 1000 | 1000 | sign-off bench (test=workload) |
| west port to east port, no contention | at most 10 cycles | 9 | 9 | same, test=latency |
| quiesce sweep at half host load | at most 512 cycles | 392 | 392 | same, test=sweep |
| slice setup at SS / hold at FF | WNS at least 0 | +13.9 ps / +1.1 ps | +27.3 ps / +9.4 ps (c11 and b12s: +25.0 / +2.5 ps) | slice-b08, slice-b10s, slice-c11, slice-b12s sign-off |
| slice clock slew at TT / port skew at SS | 60 ps / 58.8 ps | 47.4 ps / 67.8 ps on 2 registers | 39.8 ps / 35.2 ps (both pass) | same |
| slice DRC / LVS | clean | both pass | both pass | same |
| slice static IR drop | 1.0% | 0.614% | 0.636% | same |
| slice verdict | SIGNOFF PASS | OPEN | PASS (b10s stage by stage; b12s from its ECO stage on a clean-checkout run's build folder, setup +25.0 ps, hold +2.5 ps) | same |
| top setup at SS / hold at FF | WNS at least 0 | +20.3 ps / -16.8 ps (131 endpoints) | +17.2 ps / +0.75 ps (both pass) | top-b08, top-b11t sign-off |
| top removal in shift at SS | at least 0 | -14.4 ps (2 endpoints) | +41.3 ps | same |
| top clock slew at TT / port skew at SS | 60 ps / 58.8 ps | 104.7 ps on 2 pins / 164.7 ps (25 of 2,238 port registers) | 58.8 ps / 56.9 ps (both pass; b10t 166.5 ps on 20 registers) | same |
| top static IR drop | 1.5% | 1.105% | 1.105% | same |
| top verdict | SIGNOFF PASS | OPEN | PASS (stage by stage, not from a clean checkout) | top-b08, top-b11t sign-off |
| top DRC / LVS | clean | both pass (LVS traces metal and vias to the cells' pins, the kit has no device deck) | both pass | same |
| pins over 0.32 ns slew | none | none at either level | none at either level | b08; b10s, b11t sign-off |
| clock insertion, hold buffers | slice 200 ps, block 350 ps, hold buffers 5% of cells | slice 196.4 to 315.5 ps, block 377.7 to 595.5 ps at SS; hold buffers 1,127 in the slice (3.21%, passes), 13,591 = 29.81% of the top's cells | slice up to 272.2 ps from its pin, block up to 610.6 ps at SS; top hold buffers 4,435 = 12.06% of its cells | `make check-clock-tree` (top-b11t) |
| SLVT share | at most 32% | slice 0.83%, top 0.81% | slice 0.84%, top 1.08% | `make check-phys-slice`, `check-phys-top` |
| slice outline | 1.6:1, 54% | core 155.52 x 97.20 um (1.6000:1), utilization 51.23%, under the band's 51.63% | utilization 51.25%, under the band | `make check-phys-slice` |
| top outline | 1:1.5, channels at most 10 um | die 298.512 x 447.36 um, channels 9.984 um, utilization 54.77% | the same, 54.29% | `make check-phys-top` |
| RC correlation, 500 worst setup paths | within 5% | slice 183 over (worst +14.22%), top 115 over (worst -17.78%) | slice 78 over (worst +16.83%), top 94 over (worst -17.45%) | `make check-rc-correlation-slice`, `-top` |
| stage margins | no endpoint over 25 ps | both pass | both pass | `make check-stage-margins-slice`, `-top` |
| flat timing across the hierarchy | met | setup passes (+13.9 ps at SS); hold fails, -24.8 ps at FF, -23.5 ps at SS in shift | SS passes in both modes; hold fails at FF, -12.1 ps (-1,055.9 ps in all) | `make check-flat-timing` (top-b11t with slice-b10s) |
| scan shift through every chain | every bit right | slice 8 of 8 chains; top 9 of 9 chains | slice 8 of 8; top 9 of 9 (the top's chains restitched leaf by leaf) | `make scan-shift-slice`, `-top` (b10s, b11t) |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | 27 of 30 / 17 of 20 at both levels | the same | sign-off |
| coverage, lines and branches | 90% | slice 100% / 100%, top 100% / 99.6% | the same | sign-off (and in CI) |

## Closed and open

Closed: the specification, design review and integration notes in `doc/`, with the flow library for the next block in `doc/flow.rst`, followed from a fresh clone through `make slice-place` (runs/flow_walkthrough.rst); two Murphi models (`make model-full` cut to fit 16 GB, `doc/models.rst`); the full RTL of both levels, frozen; the self-checking testbench, with a run for every reset item of the specification, at both levels and on both final netlists; the constraints of both levels and modes; the slice's floorplan with mirrored way pairs; both levels routed to GDS from a clean checkout in one `make signoff` and signed off in full, every miss listed in `signoff/pending`; setup at both levels, slew in the slice, slew at the top; the top's RTL check on registers, and the slices' chains led in the top's RTL, so that the layout rewires no slice pin; the slice's hold buffers under 5% of its cells, with its chains restitched leaf by leaf; the ECO stage at both levels, timed on the level's own constraints over an extraction made in a session of its own, in rounds whose later ones route only the changed nets and their surroundings, with a swap stage for the last hold misses; wide tie-cell nets split in the ECO; the top's `test_mode` and `scan_en` as buffer trees; the project's own checks, each seen to fail on a bad input (runs/*_bad_input.rst); release 1.0 (runs/release_1_0.rst). In passes b09 to b12, not yet in one clean-checkout run of both levels: the slice signed off (SIGNOFF PASS, b10s stage by stage; b12s from its ECO stage on a clean-checkout run's build folder) and the top signed off (SIGNOFF PASS, b11t stage by stage, port skew met by the ECO's port-clock step).

Open, each listed in `signoff/pending` or below:

- A clean-checkout `make signoff` of the current flow giving SIGNOFF PASS at both levels, which is what signing the design off takes here. Run b12 (commit `0a81a1e`) failed the slice on slew through the ECO's skip rule and was stopped in the top's first ECO round; run c12 (commit `7607575`) was started from an empty build folder and takes about seven and a half hours, longer than one working session, so it is to be resumed from a fresh clone of `7607575` on its kept build folder. The top's two-round ECO with the port-clock step in its second round has not run; the top's margins in b11t, its only sign-off pass, are thin (hold +0.75 ps at FF, port skew 56.9 of 58.8 ps, clock slew 58.8 of 60 ps).
- The clock trees. The top's registers arrive up to 610.6 ps after `core_clk` at SS in b11t (budget 350 ps) and the slices' up to 272.2 ps after their pins (budget 200 ps); the top's hold buffers are 12.06% of its cells (budget 5%; b09c 29.97%). Two designed trunks tried at the tree stage in b10 (runs/backend_b10.rst) put the registers later than the stock tree, since most of the top's registers stand behind 85 clock gates whose trees set the insertion; the designed trunk of the design review (P1, P3) is still to build.
- Flat timing: hold -12.1 ps at FF across both levels on top-b11t with slice-b10s (SS passes), on slice-to-top paths that the top's sign-off on the slice's Liberty view passes. Cause found in b11: each arc of the slice's Liberty view holds the latest path's delay (OpenSTA's `write_timing_model`), 204 ps at FF on `dreq_hdr[75]` where the earliest path takes 189.5 ps; the top's constraints now derate the slices' cells 0.89 early (not yet run).
- The slice's utilization (51.25%, under its band's 51.63%, since the hold buffers fell in a frozen outline).
- RC correlation: slice 71 of 500 paths over 5% (b12s, c11; b10s 78), top-b11t 94 of 500 (b10t 64). The check compares the global route with the final extraction, and the ECO's route comes between. A fit again on c11 in pass b12 gave non-physical layer factors and 171 of 500 over 5%, so the table fitted to b04 stays (runs/backend_b12.rst).
- The RTL check of the top rests 6 of 24,688 compare points on random cycles, and that of the slice 17 of 15,211 (b08 sign-off); not traced (doc/design_review.rst).
- Hand-off views: the b08 views were read back (runs/release_1_0.rst) and doc/integration.rst carries b08's figures, each naming its run; b10s's slice views were written but not read back, and the top's views were not written in b09, b10 or b11. The three SPEF files of a level are one RC corner, and the top's GDS draws most standard cells that it shares with the slice's GDS twice (on three layers the count is between one and two times, not traced).
- `runs/signoff.csv` holds the figures of pass b07, with the top's placement figures (cell, core and die area) renewed from top-b10t by `signoff run --only placement --record`; the other figures lie within its 2%.
- In shift mode OpenSTA passes no rising edge through an ICG whose test enable is held at 1; the flat-timing check therefore holds the scan enable on the flops' SE pins instead (the sign-off command times these flops itself).
- Known weaknesses of the design are listed in `doc/design_review.rst`.

## Use

Tools the project needs: the sign-off command `signoff` (only its SIGNOFF PASS signs the design off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout and, for `make model` only, Debian's `rumur`. `build/` may be a link to a cache folder.

| command | what it does |
|---|---|
| `make test` | the CI test: function checks at both levels, the reset check, the slice through global placement with its checks, early sign-off of both levels |
| `make sim` | the testbench's twelve runs in Verilator |
| `make model` | the Murphi models (outside CI) |
| `make slice-place`, `make top-place` | either level through detailed placement |
| `make slice-check`, `make slice-check-sdc` | floorplan, scan and constraint checks of the placed slice |
| `make slice-backend`, `make top-backend` | clock tree, global and detailed routing, the ECO on the routed database in rounds with its swap stage (on at both levels; `ECO=0` passes the routed database through) and GDS of either level |
| `make views` | hand-off views of both routed levels: GDS, LEF, Liberty per corner, SPEF (written per corner from the kit's one RC corner), netlist, and the constraints of each mode written flat (`build/views/`, `build/views/top/`) |
| `make signoff` | both levels from the checkout to GDS, `signoff run` at each level (the slice's beside the top's back end), the views and `make signoff-checks`, under `make -k -j4`; fails if any part fails (outside CI; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make signoff-checks` | the project's own checks under their keys in `signoff/pending` |
| `make views-readback` | reads the views back once: the top timed at SS and FF on the slice's Liberty view, both GDS files in KLayout (logs in `build/views/readback/`) |
| `make slice-picture PICTURE_STAGE=routed` | the layout picture of the final database in runs/ |

`runs/signoff.csv` is written by `signoff run --record` and holds the figures that the check `record` compares against.
