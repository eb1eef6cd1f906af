# Turnstone-QRE

Turnstone-QRE is the quiesce and rejoin engine of one coherent root port of a server processor. It sits between the host coherent fabric (west) and the CXL.cache link of a cache-holding accelerator (east). It keeps a snoop filter of the lines that the device may hold, answers host snoops that miss it, recalls lines from the device, sweeps every device-held line out during quiesce, parks requests that must not reach the device yet and replays them later, and answers for a failed device with invalid or poisoned responses. A 32-bit register port on its own clock controls it.

The block is built in ASAP7 at 850 MHz as `qre_top` with four copies of one hardened partition, `qre_slice` (`u_slice0` to `u_slice3`), and 18 SRAMs: four `fakeram_256x64` ways in each slice, and a `fakeram_256x128` park-and-replay queue and a `fakeram7_64x256` recall data staging memory at the top. The specification is in `doc/` (start with `doc/interface.rst` for the ports and registers and `doc/plan.rst` for the structure).

![qre_top after detailed routing (run top-b07): the four slices in the centre column with the top's routes over them, the park queue and staging SRAMs in the west strip](runs/qre_top_routed.png)

## Status

The design is **not signed off**: both levels end SIGNOFF OPEN. The RTL is frozen at commit `c05d13a`, with one later change that leads the slices' scan chains in the top's RTL and changes no function (runs/rtl_freeze.rst). Every figure below comes from pass b07 (runs/backend_b07.rst, runs/runs.csv, runs/signoff.csv) with the flow of commit `5ecbd32` (commit `23eb1a4` later changed the swap stage, whose new form ran only on a scratch copy of the top), unless a row names another pass; the ECO stages of b07 ran with earlier forms of `flow/eco.tcl` and `flow/eco_swap.tcl`, as the run record tells. Pass b07 ran the slice from its ECO stage and the top's ECO stage, stage by stage in the build folder of pass b06, and then `signoff run` on each level with `--record` and the project's own checks one by one. The top's stages up to its detailed route are those of pass b06, built on the b06 slice's views; its ECO read those views, and its final stage, sign-off and own checks the b07 slice's. The next `make` therefore rebuilds the top from its clock tree. It was not a run from a clean checkout, and `make signoff` was not run in this pass.

`qre_slice` ends SIGNOFF OPEN with 27 checks passing (runs/slice_b07_signoff.txt), among them setup (+17.4 ps at SS) and hold (+8.4 ps at FF) for the first time, slew on every pin, clock slew (40.8 ps), DRC, LVS, routing, IR drop, equivalence, the RTL check, gate-level simulation, bench, coverage and mutants. Open: port skew 64.3 ps against 58.8 ps on one register, `u_issue/check_hdr[56]`, behind a clock gate copy on a slow branch of the slice's tree.

`qre_top` ends SIGNOFF OPEN with 27 checks passing (runs/top_b07_signoff.txt), among them setup (+28.5 ps at SS), slew on every pin, equivalence, the RTL check, DRC, LVS, routing, IR drop, power, structure, crossings, gate-level simulation, bench, coverage and mutants. Open: hold -4.0 ps at FF on 4 endpoints (-35.9 ps on 483 in b06), removal -2.6 ps in shift, port skew 144.5 ps, clock slew 116.0 ps on 11 pins, and `levels`, open while the slice is open.

| target | limit | measured | run |
|---|---|---|---|
| host requests per 1,000 cycles, sustained | at least 1000 | 1000 | top-b07 sign-off, bench (test=workload) |
| west port to east port, no contention | at most 10 cycles | 9 | same, test=latency |
| quiesce sweep at half host load | at most 512 cycles | 392 | same, test=sweep |
| slice setup at SS / hold at FF | WNS at least 0 | +17.4 ps / +8.4 ps (passes) | slice-b07 sign-off |
| slice clock slew at TT / port skew at SS | 60 ps / 59 ps | passes (40.8 ps) / 64.3 ps on 1 register | slice-b07 sign-off |
| slice DRC / LVS | clean | both pass | slice-b07 sign-off |
| slice static IR drop | 1.0% | 0.662% | slice-b07 sign-off |
| top setup at SS / hold at FF | WNS at least 0 | +28.5 ps / -4.0 ps (4 endpoints) | top-b07 sign-off |
| top clock slew at TT / port skew at SS | 60 ps / 59 ps | 116.0 ps on 11 pins / 144.5 ps (20 of 2,238 port registers) | top-b07 sign-off |
| top static IR drop | 1.5% | 1.093% | top-b07 sign-off |
| top DRC / LVS | clean | both pass (LVS traces metal and vias to the cells' pins, the kit has no device deck) | top-b07 sign-off |
| pins over 0.32 ns slew | none | none at either level (b06: slice 22 at SS, top 1) | b07 sign-off |
| clock insertion, hold buffers | slice 200 ps, block 350 ps, hold buffers 5% of cells | slice 197 to 305 ps, block 379 to 580 ps at SS; hold buffers 861 in the slice (passes), 14,645 = 31.39% of the top's cells | `make check-clock-tree` on b07 |
| SLVT share | at most 32% | slice 0.78%, top 0.76% | `make check-phys-slice`, `check-phys-top` on b07 |
| slice outline | 1.6:1, 54% | core 155.52 x 97.20 um (1.6000:1), utilization 51.08%, under the band's 51.63% | `make check-phys-slice` on b07 |
| top outline | 1:1.5, channels at most 10 um | die 298.512 x 447.36 um, channels 9.984 um, utilization 54.83% | `make check-phys-top` on b07 |
| RC correlation, 500 worst setup paths | within 5% | slice 39 over (worst +21.65%), top 279 over (worst -21.77%) | `make check-rc-correlation-slice`, `-top` on b07 |
| stage margins | no endpoint over 25 ps | both pass | `make check-stage-margins-slice`, `-top` on b07 |
| flat timing across the hierarchy | met | setup passes (+22.3 ps at SS); hold fails at FF, -6.9 ps (b06: -53.2 ps) | `make check-flat-timing` on b07 |
| scan shift through every chain | every bit right | slice 8 of 8 chains; top 9 of 9 chains | `make scan-shift-slice`, `-top` on b07 |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | slice 27 of 30 / 17 of 20; top 27 of 30 / 17 of 20 | b07 sign-off |
| coverage, lines and branches | 90% | passes at both levels | b07 sign-off (and in CI) |

## Closed and open

Closed: the specification, design review and integration notes in `doc/`, with the flow library for the next block in `doc/flow.rst`; two Murphi models (`make model-full` cut to fit 16 GB, `doc/models.rst`); the full RTL of both levels, frozen; the self-checking testbench, with a run for every reset item of the specification, at both levels and on both final netlists; the constraints of both levels and modes; the slice's floorplan with mirrored way pairs; both levels routed to GDS and signed off in full, every miss listed in `signoff/pending`; setup at both levels, hold and slew in the slice, slew at the top; the top's RTL check on registers, and the slices' chains led in the top's RTL, so that the layout rewires no slice pin; the slice's hold buffers under 5% of its cells, with its chains restitched leaf by leaf; the ECO stage at both levels, timed on the level's own constraints over an extraction made in a session of its own, in rounds whose later ones route only the changed nets and their surroundings, with a swap stage for the last hold misses on the slice; wide tie-cell nets split in the ECO; the top's `test_mode` and `scan_en` as buffer trees; the project's own checks, each seen to fail on a bad input (runs/*_bad_input.rst).

Open, each listed in `signoff/pending` or below:

- The clock trees. The top's registers arrive 379 to 580 ps after `core_clk` at SS (budget 350 ps), the slices' 197 to 305 ps after their pins (budget 200 ps), the register tree's late branches east of the slices give its port skew (144.5 ps on 20 registers) and its hold buffers (14,645, 31.39% of its cells, 1,297 of them from the b07 ECO), and 11 of its register pins read up to 116.0 ps of clock slew at TT. A designed top trunk with a tap at each slice's pin was tried on the b04 placement and not kept (doc/design_review.rst, P1 and P3). In the slice, one register's clock gate copy hangs from a leaf whose input net is slow, which leaves port skew at 64.3 ps; eleven upper nets of the slice's tree read over 60 ps of slew at SS (a probe of the b06 slice). The tree stages were not run again in b07.
- Hold at the top: 4 endpoints at FF, worst -4.0 ps, after the ECO's full route. The swap stage stopped twice at the top with an assertion in OpenSTA while it read the failing path ends; its pin-by-pin form, tried afterwards on a copy of the top, runs but finds no threshold-voltage swap for these scan hops, which need a second ECO round with hold buffers (not run).
- Removal in shift at the top: -2.6 ps from `core_rst_n` to its synchronizer's first stage; the functional constraints cut hold from `core_rst_n`, so neither the flow nor its ECO times this check.
- The slice's utilization (51.08%, under its band's 51.63%, since the hold buffers fell in a frozen outline).
- RC correlation: 39 and 279 of 500 paths over 5%. The check compares the global route with the final extraction, and the ECO's full route comes between; the table fitted to b04 has not been fitted again.
- The RTL check of the top rests 6 of 24,688 compare points on random cycles (b07 sign-off), and that of the slice 15 of 15,211; not traced (doc/design_review.rst).
- Hand-off views: `make views-readback` read the b07 views back (runs/backend_b07.rst): the top timed on the slice's Liberty view gives the sign-off's figures, and both GDS files open in KLayout. The three SPEF files of a level are one RC corner, and the top's GDS draws most standard cells that it shares with the slice's GDS twice (on three layers the count is between one and two times, not traced). Release 1.0 is not made.
- `make signoff` has not been run from a clean checkout, and the build folder's stamps of the b07 ECO stages are not written (runs/backend_b07.rst), so the next `make` runs them again and rebuilds the top from its clock tree.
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
