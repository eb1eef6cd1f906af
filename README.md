# Turnstone-QRE

Turnstone-QRE is the quiesce and rejoin engine of one coherent root port of a server processor. It sits between the host coherent fabric (west) and the CXL.cache link of a cache-holding accelerator (east). It keeps a snoop filter of the lines that the device may hold, answers host snoops that miss it, recalls lines from the device, sweeps every device-held line out during quiesce, parks requests that must not reach the device yet and replays them later, and answers for a failed device with invalid or poisoned responses. A 32-bit register port on its own clock controls it.

The block is built in ASAP7 at 850 MHz as `qre_top` with four copies of one hardened partition, `qre_slice` (`u_slice0` to `u_slice3`), and 18 SRAMs: four `fakeram_256x64` ways in each slice, and a `fakeram_256x128` park-and-replay queue and a `fakeram7_64x256` recall data staging memory at the top. The specification is in `doc/` (start with `doc/interface.rst` for the ports and registers and `doc/plan.rst` for the structure).

![qre_top after detailed routing (run top-b08, release 1.0): the four slices in the centre column with the top's routes over them, the park queue and staging SRAMs in the west strip](runs/qre_top_routed.png)

## Status

**Release 1.0 is commit `a51584c`. The design is not signed off:** both levels end SIGNOFF OPEN, and every check that fails is listed in `signoff/pending` with its cause and the attempts made. Every figure below comes from pass b08 (runs/release_1_0.rst, runs/runs.csv rows slice-b08 and top-b08), which ran `make signoff` in a fresh clone of `a51584c` with an empty build folder and an empty `HOME`, on 12 threads, from synthesis of both levels to GDS, sign-off, views and the own checks; it exited 0 in 4 hours 53 minutes. The RTL is frozen at commit `c05d13a`, with one later change that leads the slices' scan chains in the top's RTL and changes no function (runs/rtl_freeze.rst). The commits after `a51584c` leave its RTL, constraints and flow as they were (commit `0bf6fb2` changed the ECO and `f64fb93` reverted it) and change records, documents and the reasons in `signoff/pending`. `signoff run --release` was not run, since neither level passes.

`qre_slice` ends SIGNOFF OPEN with 27 checks passing (runs/slice_b08_signoff.txt), among them setup (+13.9 ps at SS), hold (+1.1 ps at FF), slew on every pin, clock slew (47.4 ps), DRC, LVS, routing, IR drop, equivalence, the RTL check, gate-level simulation, bench, coverage, mutants and record. Open: port skew 67.8 ps against 58.8 ps at SS on two registers (`u_issue/check_hdr[56]` the worst), behind a leaf buffer at the end of a long wire of the slice's upper tree.

`qre_top` ends SIGNOFF OPEN with 27 checks passing (runs/top_b08_signoff.txt), among them setup (+20.3 ps at SS), slew on every pin, equivalence, the RTL check, DRC, LVS, routing, IR drop, power, structure, crossings, gate-level simulation, bench, coverage, mutants and record. Open: hold -16.8 ps at FF on 131 endpoints and -1.8 ps at TT on one, removal -14.4 ps in shift, port skew 164.7 ps, clock slew 104.7 ps on 2 pins, and `levels`, open while the slice is open. Pass b07, run stage by stage in an older build folder, read hold -4.0 ps and removal -2.6 ps; b08's top was built again on the b08 slice's views, and its ECO's full route moved the capture clocks after the hold repair.

| target | limit | measured (b08) | run |
|---|---|---|---|
| host requests per 1,000 cycles, sustained | at least 1000 | 1000 | top-b08 sign-off, bench (test=workload) |
| west port to east port, no contention | at most 10 cycles | 9 | same, test=latency |
| quiesce sweep at half host load | at most 512 cycles | 392 | same, test=sweep |
| slice setup at SS / hold at FF | WNS at least 0 | +13.9 ps / +1.1 ps (both pass) | slice-b08 sign-off |
| slice clock slew at TT / port skew at SS | 60 ps / 58.8 ps | passes (47.4 ps) / 67.8 ps on 2 registers | slice-b08 sign-off |
| slice DRC / LVS | clean | both pass | slice-b08 sign-off |
| slice static IR drop | 1.0% | 0.614% | slice-b08 sign-off |
| top setup at SS / hold at FF | WNS at least 0 | +20.3 ps / -16.8 ps (131 endpoints) | top-b08 sign-off |
| top removal in shift at SS | at least 0 | -14.4 ps (2 endpoints) | top-b08 sign-off |
| top clock slew at TT / port skew at SS | 60 ps / 58.8 ps | 104.7 ps on 2 pins / 164.7 ps (25 of 2,238 port registers) | top-b08 sign-off |
| top static IR drop | 1.5% | 1.105% | top-b08 sign-off |
| top DRC / LVS | clean | both pass (LVS traces metal and vias to the cells' pins, the kit has no device deck) | top-b08 sign-off |
| pins over 0.32 ns slew | none | none at either level | b08 sign-off |
| clock insertion, hold buffers | slice 200 ps, block 350 ps, hold buffers 5% of cells | slice 196.4 to 315.5 ps, block 377.7 to 595.5 ps at SS (top registers 379.5 to 595.5 ps); hold buffers 1,127 in the slice (3.21%, passes), 13,591 = 29.81% of the top's cells | `make check-clock-tree` in b08 |
| SLVT share | at most 32% | slice 0.83%, top 0.81% | `make check-phys-slice`, `check-phys-top` in b08 |
| slice outline | 1.6:1, 54% | core 155.52 x 97.20 um (1.6000:1), utilization 51.23%, under the band's 51.63% | `make check-phys-slice` in b08 |
| top outline | 1:1.5, channels at most 10 um | die 298.512 x 447.36 um, channels 9.984 um, utilization 54.77% | `make check-phys-top` in b08 |
| RC correlation, 500 worst setup paths | within 5% | slice 183 over (worst +14.22%), top 115 over (worst -17.78%) | `make check-rc-correlation-slice`, `-top` in b08 |
| stage margins | no endpoint over 25 ps | both pass | `make check-stage-margins-slice`, `-top` in b08 |
| flat timing across the hierarchy | met | setup passes (+13.9 ps at SS); hold fails, -24.8 ps at FF, -23.5 ps at SS in shift | `make check-flat-timing` in b08 |
| scan shift through every chain | every bit right | slice 8 of 8 chains; top 9 of 9 chains | `make scan-shift-slice`, `-top` in b08 |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | 27 of 30 / 17 of 20 at both levels | b08 sign-off |
| coverage, lines and branches | 90% | slice 100% / 100%, top 100% / 99.6% | b08 sign-off (and in CI) |

## Closed and open

Closed: the specification, design review and integration notes in `doc/`, with the flow library for the next block in `doc/flow.rst`, followed from a fresh clone through `make slice-place` (runs/flow_walkthrough.rst); two Murphi models (`make model-full` cut to fit 16 GB, `doc/models.rst`); the full RTL of both levels, frozen; the self-checking testbench, with a run for every reset item of the specification, at both levels and on both final netlists; the constraints of both levels and modes; the slice's floorplan with mirrored way pairs; both levels routed to GDS from a clean checkout in one `make signoff` and signed off in full, every miss listed in `signoff/pending`; setup at both levels, hold and slew in the slice, slew at the top; the top's RTL check on registers, and the slices' chains led in the top's RTL, so that the layout rewires no slice pin; the slice's hold buffers under 5% of its cells, with its chains restitched leaf by leaf; the ECO stage at both levels, timed on the level's own constraints over an extraction made in a session of its own, in rounds whose later ones route only the changed nets and their surroundings, with a swap stage for the last hold misses; wide tie-cell nets split in the ECO; the top's `test_mode` and `scan_en` as buffer trees; the project's own checks, each seen to fail on a bad input (runs/*_bad_input.rst); release 1.0 (runs/release_1_0.rst).

Open, each listed in `signoff/pending` or below:

- The clock trees. The top's registers arrive 379.5 to 595.5 ps after `core_clk` at SS (budget 350 ps) and the slices' 196.4 to 315.5 ps after their pins (budget 200 ps). The top's register tree has late branches east of the slices, which give its port skew (164.7 ps on 25 registers) and its hold buffers (13,591, 29.81% of its cells). On the b07 top, 23 upper nets of that tree read 67 to 221 ps of slew at SS, and the two registers over the clock slew limit sat on such nets behind repair buffers (probes after commit `a51584c`). A designed top trunk with a tap at each slice's pin was tried on the b04 placement and not kept (doc/design_review.rst, P1 and P3). In the slice, `clkbuf_leaf_81_core_clk` sits at the end of a long wire from its parent and takes 76.4 ps at SS, which leaves port skew at 67.8 ps. The tree stages have not been rebuilt since b05.
- Hold at the top: 131 endpoints at FF, worst -16.8 ps. The ECO repairs hold to +10 ps and then routes the top again in full, clock nets included, which moves the capture clocks (13.1 ps later on the worst input path into `u_dev_ingress/u_rsp`). Keeping the clock wires through the ECO's route, or a second ECO round after it, has not been tried.
- Removal in shift at the top: -14.4 ps from `core_rst_n` to its synchronizer's first stage. The functional constraints cut hold from `core_rst_n`, so no stage of the flow times this check. An ECO that times it with the shift mode's input delay was tried on a copy of the b07 top (+17.4 ps after its repair, not routed) and backed out of the release; so was a repair that moves registers off upper tree nets (commit `0bf6fb2`, reverted in `f64fb93`).
- Flat timing: hold -24.8 ps at FF and -23.5 ps at SS in shift across both levels, where the top's sign-off on the slice's Liberty view reads -16.8 ps at FF; on b07 one path into `u_csr/way_seen[5]` read -6.9 ps flat and at least +4.5 ps on the views, so the slice's Liberty view reads some hold paths optimistically (not traced).
- The slice's utilization (51.23%, under its band's 51.63%, since the hold buffers fell in a frozen outline).
- RC correlation: 183 and 115 of 500 paths over 5%. The check compares the global route with the final extraction, and the ECO's full route comes between; the table fitted to b04 has not been fitted again.
- The RTL check of the top rests 6 of 24,688 compare points on random cycles, and that of the slice 17 of 15,211 (b08 sign-off); not traced (doc/design_review.rst).
- Hand-off views: `make views-readback` read the b08 views back (runs/release_1_0.rst): the top timed on the slice's Liberty view gives the sign-off's figures (hold -16.8 ps at FF), and both GDS files open in KLayout. doc/integration.rst carries b08's figures, each naming its run. The three SPEF files of a level are one RC corner, and the top's GDS draws most standard cells that it shares with the slice's GDS twice (on three layers the count is between one and two times, not traced).
- `runs/signoff.csv` holds the figures of pass b07; the release's figures lie within its 2% (`record` passes at both levels), and it was not renewed.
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
