# Turnstone-QRE

Turnstone-QRE is the quiesce and rejoin engine of one coherent root port of a server processor. It sits between the host coherent fabric (west) and the CXL.cache link of a cache-holding accelerator (east). It keeps a snoop filter of the lines that the device may hold, answers host snoops that miss it, recalls lines from the device, sweeps every device-held line out during quiesce, parks requests that must not reach the device yet and replays them later, and answers for a failed device with invalid or poisoned responses. A 32-bit register port on its own clock controls it.

The block is built in ASAP7 at 850 MHz as `qre_top` with four copies of one hardened partition, `qre_slice` (`u_slice0` to `u_slice3`), and 18 SRAMs: four `fakeram_256x64` ways in each slice, and a `fakeram_256x128` park-and-replay queue and a `fakeram7_64x256` recall data staging memory at the top. The specification is in `doc/` (start with `doc/interface.rst` for the ports and registers and `doc/plan.rst` for the structure).

![qre_top after detailed routing (run top-b08, release 1.0): the four slices in the centre column with the top's routes over them, the park queue and staging SRAMs in the west strip](runs/qre_top_routed.png)

## Status

**Release 1.0 is commit `a51584c`. The design is not signed off:** both levels end SIGNOFF OPEN in the release run, and neither passes in the later pass b09; every check that fails is listed in `signoff/pending` with its cause and the attempts made. The release's figures come from pass b08 (runs/release_1_0.rst, runs/runs.csv rows slice-b08 and top-b08), which ran `make signoff` in a fresh clone of `a51584c` with an empty build folder and an empty `HOME`, on 12 threads, from synthesis of both levels to GDS, sign-off, views and the own checks; it exited 0 in 4 hours 53 minutes. The RTL is frozen at commit `c05d13a`, with one later change that leads the slices' scan chains in the top's RTL and changes no function (runs/rtl_freeze.rst). `signoff run --release` was not run, since neither level passes.

Pass b09 (runs/backend_b09.rst, rows slice-b09s, top-b09a and top-b09c) ran after the release, stage by stage in copies of the release run's build folder, from the ECO stages on; it is not a run from a clean checkout, and its top was built on the b08 slice's views. It changed the ECO: the top's route keeps the clock wires and routes the data nets again, registers on upper clock-tree nets move to a copy of their driver, the top's ECO times removal from the reset pins as shift mode does, and in the slice a late leaf gets a driver of its own. Results:

- `qre_slice` (b09s, flow of `c3cd523`): port skew passes (34.4 ps against 58.8 ps; b08 67.8 ps), setup +23.0 ps, clock slew 40.3 ps, IR 0.634%, DRC and LVS pass; open: hold -2.0 ps at FF on one endpoint (`u_issue/read_hdr[6]` to `u_issue/check_hdr[6]`), which the ECO's second round left and the swap stage could not mend (runs/slice_b09s_signoff.txt). Its verdict is SIGNOFF FAIL, also because the pending row for the slice's port skew then covered nothing (replaced after the run); 26 checks pass.
- `qre_top` (b09a, flow of `8ec379d`, one ECO round): removal in shift and clock slew pass (59.7 ps; b08 104.7 ps), setup +43.1 ps, IR 1.116%, DRC, LVS, equivalence and the RTL check pass; open: hold -24.1 ps at FF on 11 endpoints (b08: -16.8 ps on 131), port skew 152.1 ps on 20 registers (b08: 164.7 ps on 25), `levels` (runs/top_b09a_signoff.txt). The worst hold misses come from the one register that the ECO moved off an upper tree net: its new wires were timed as no wire in the repair. Verdict SIGNOFF FAIL, also because the removal row then covered nothing (removed after the run).
- `qre_top` (b09c, the same flow with the ECO's second round, `TOP_ECO_ROUNDS=2`, now the default): hold passes at every corner (worst +8.1 ps at FF; b08 -16.8 ps), removal passes, setup +22.0 ps, IR 1.117%, DRC, LVS, equivalence and the RTL check pass; open: port skew 153.1 ps on 20 registers, clock slew 64.0 ps at TT on 10 pins (b09a: 59.7 ps, passing), and `levels` (runs/top_b09c_signoff.txt). Its verdict is SIGNOFF FAIL because the pending row for the top's hold then covered nothing (removed after the run); 27 checks pass.

The commits after `a51584c` change the ECO (`flow/eco.tcl`, `flow/eco_load.tcl`, both levels' `eco.cfg`, and `TOP_ECO_ROUNDS`, now 2, in `flow/backend.mk`), the stage stamps (`flow/stage.sh`: paths inside the checkout now count relative to it, so every stage of an existing build folder runs once more) and the records. `make signoff` has not been run from a clean checkout of them.

| target | limit | release run b08 | pass b09 | run |
|---|---|---|---|---|
| host requests per 1,000 cycles, sustained | at least 1000 | 1000 | 1000 | sign-off bench (test=workload) |
| west port to east port, no contention | at most 10 cycles | 9 | 9 | same, test=latency |
| quiesce sweep at half host load | at most 512 cycles | 392 | 392 | same, test=sweep |
| slice setup at SS / hold at FF | WNS at least 0 | +13.9 ps / +1.1 ps | +23.0 ps / -2.0 ps (1 endpoint) | slice-b08, slice-b09s sign-off |
| slice clock slew at TT / port skew at SS | 60 ps / 58.8 ps | 47.4 ps / 67.8 ps on 2 registers | 40.3 ps / 34.4 ps (both pass) | same |
| slice DRC / LVS | clean | both pass | both pass | same |
| slice static IR drop | 1.0% | 0.614% | 0.634% | same |
| top setup at SS / hold at FF | WNS at least 0 | +20.3 ps / -16.8 ps (131 endpoints) | +22.0 ps / +8.1 ps (passes) | top-b08, top-b09c sign-off |
| top removal in shift at SS | at least 0 | -14.4 ps (2 endpoints) | passes | same |
| top clock slew at TT / port skew at SS | 60 ps / 58.8 ps | 104.7 ps on 2 pins / 164.7 ps (25 of 2,238 port registers) | 64.0 ps on 10 pins (b09a: 59.7 ps, passes) / 153.1 ps (20 of 2,238 port registers) | same |
| top static IR drop | 1.5% | 1.105% | 1.117% | same |
| top DRC / LVS | clean | both pass (LVS traces metal and vias to the cells' pins, the kit has no device deck) | both pass | same |
| pins over 0.32 ns slew | none | none at either level | none at either level | b08, b09 sign-off |
| clock insertion, hold buffers | slice 200 ps, block 350 ps, hold buffers 5% of cells | slice 196.4 to 315.5 ps, block 377.7 to 595.5 ps at SS; hold buffers 1,127 in the slice (3.21%, passes), 13,591 = 29.81% of the top's cells | top-b09c: block up to 585.3 ps at SS, 13,700 hold buffers (29.97%) | `make check-clock-tree` |
| SLVT share | at most 32% | slice 0.83%, top 0.81% | top-b09c 0.81% | `make check-phys-slice`, `check-phys-top` |
| slice outline | 1.6:1, 54% | core 155.52 x 97.20 um (1.6000:1), utilization 51.23%, under the band's 51.63% | utilization 51.25%, under the band | `make check-phys-slice` |
| top outline | 1:1.5, channels at most 10 um | die 298.512 x 447.36 um, channels 9.984 um, utilization 54.77% | top-b09c: the same, 54.78% | `make check-phys-top` |
| RC correlation, 500 worst setup paths | within 5% | slice 183 over (worst +14.22%), top 115 over (worst -17.78%) | slice-b09s 51 over (worst +16.19%); top-b09c 100 over (worst -20.41%) | `make check-rc-correlation-slice`, `-top` |
| stage margins | no endpoint over 25 ps | both pass | both pass (slice-b09s, top-b09c) | `make check-stage-margins-slice`, `-top` |
| flat timing across the hierarchy | met | setup passes (+13.9 ps at SS); hold fails, -24.8 ps at FF, -23.5 ps at SS in shift | top-b09c on the b08 slice: setup passes (+13.9 ps), SS passes in both modes; hold fails at FF, -11.1 ps (-762 ps in all; b08 -3,194 ps) | `make check-flat-timing` |
| scan shift through every chain | every bit right | slice 8 of 8 chains; top 9 of 9 chains | slice-b09s 8 of 8; top-b09a 9 of 9 (not run on b09c) | `make scan-shift-slice`, `-top` |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | 27 of 30 / 17 of 20 at both levels | the same | sign-off |
| coverage, lines and branches | 90% | slice 100% / 100%, top 100% / 99.6% | the same | sign-off (and in CI) |

## Closed and open

Closed: the specification, design review and integration notes in `doc/`, with the flow library for the next block in `doc/flow.rst`, followed from a fresh clone through `make slice-place` (runs/flow_walkthrough.rst); two Murphi models (`make model-full` cut to fit 16 GB, `doc/models.rst`); the full RTL of both levels, frozen; the self-checking testbench, with a run for every reset item of the specification, at both levels and on both final netlists; the constraints of both levels and modes; the slice's floorplan with mirrored way pairs; both levels routed to GDS from a clean checkout in one `make signoff` and signed off in full, every miss listed in `signoff/pending`; setup at both levels, slew in the slice, slew at the top; the top's RTL check on registers, and the slices' chains led in the top's RTL, so that the layout rewires no slice pin; the slice's hold buffers under 5% of its cells, with its chains restitched leaf by leaf; the ECO stage at both levels, timed on the level's own constraints over an extraction made in a session of its own, in rounds whose later ones route only the changed nets and their surroundings, with a swap stage for the last hold misses; wide tie-cell nets split in the ECO; the top's `test_mode` and `scan_en` as buffer trees; the project's own checks, each seen to fail on a bad input (runs/*_bad_input.rst); release 1.0 (runs/release_1_0.rst). In pass b09, not yet from a clean checkout: the slice's port skew, the top's hold (with the ECO's second round) and removal in shift.

Open, each listed in `signoff/pending` or below:

- The clock trees. The top's registers arrive up to 585.3 ps after `core_clk` at SS in b09c (budget 350 ps) and the slices' up to 315.5 ps after their pins (budget 200 ps). The tree builder puts the top register tree's branch buffers at the slices' west edge, also for branches whose registers stand in the east strip, so those registers hang from long wires; they give the top's port skew and most of its hold buffers (13,700, 29.97% of its cells). Three forms of the tree stage were tried on the b08 placement in b09 (as built, without obstruction awareness, upper buffers moved to their loads' centre); none narrowed the spread or cut the hold buffers, so the designed trunk of the design review (P1, P3) is still to build.
- Hold in the slice: -2.0 ps at FF on one endpoint in b09s. The ECO's repair times every net that it adds or changes without a wire of its own, since it works on the extraction; a clock change then moves the capture clock after the route (b09a: 107.9 ps on the moved register's new wire at FF), which the second round mends at the top (b09c) and left 2 ps short in the slice.
- Clock slew at the top: 64.0 ps on 10 pins after the ECO's second round, whose incremental route takes the wires of nearby clock nets too (b09a, one round: 59.7 ps).
- Flat timing: hold -11.1 ps at FF across both levels on top-b09c with the b08 slice (SS passes); the slice's Liberty view reads some hold paths optimistically (not traced).
- The slice's utilization (51.25%, under its band's 51.63%, since the hold buffers fell in a frozen outline).
- RC correlation: slice-b09s 51 of 500 paths over 5%, top-b09c 100 of 500. The check compares the global route with the final extraction, and the ECO's route comes between; the table fitted to b04 has not been fitted again.
- The RTL check of the top rests 6 of 24,688 compare points on random cycles, and that of the slice 17 of 15,211 (b08 sign-off); not traced (doc/design_review.rst).
- Hand-off views: the b08 views were read back (runs/release_1_0.rst) and doc/integration.rst carries b08's figures, each naming its run; b09s's slice views were written but not read back, and the top's views were not written in b09. The three SPEF files of a level are one RC corner, and the top's GDS draws most standard cells that it shares with the slice's GDS twice (on three layers the count is between one and two times, not traced).
- `runs/signoff.csv` holds the figures of pass b07; the release's figures lie within its 2% (`record` passes at both levels in b08 and b09), and it was not renewed.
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
