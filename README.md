# Turnstone-QRE

Turnstone-QRE is the quiesce and rejoin engine of one coherent root port of a server processor. It sits between the host coherent fabric (west) and the CXL.cache link of a cache-holding accelerator (east). It keeps a snoop filter of the lines that the device may hold, answers host snoops that miss it, recalls lines from the device, sweeps every device-held line out during quiesce, parks requests that must not reach the device yet and replays them later, and answers for a failed device with invalid or poisoned responses. A 32-bit register port on its own clock controls it.

The block is built in ASAP7 at 850 MHz as `qre_top` with four copies of one hardened partition, `qre_slice` (`u_slice0` to `u_slice3`), and 18 SRAMs: four `fakeram_256x64` ways in each slice, and a `fakeram_256x128` park-and-replay queue and a `fakeram7_64x256` recall data staging memory at the top. The specification is in `doc/` (start with `doc/interface.rst` for the ports and registers and `doc/plan.rst` for the structure).

![qre_top after detailed routing (run top-b04): the four slices in the centre column with the top's M6 routes over them, the park queue and staging SRAMs in the west strip](runs/qre_top_routed.png)

## Status

The RTL is frozen at commit `c05d13a` (runs/rtl_freeze.rst). Every figure below was measured on it in the fourth back-end pass b04 (runs/backend_b04.rst, runs/runs.csv) with the flow of commit `bac1973` and the sign-off configuration of commit `50d2a2a`, unless a row names pass b03. Pass b04 is the first whose sign-off reports come from `make signoff`: one call rebuilt every stage whose inputs had changed (the slice from its clock tree, the top from its clock tree), ran `signoff run` on both levels, wrote the views and started the own checks. It ran in the build folder of pass b03, so the unchanged front-end stages were kept; it was not a run from a clean checkout. The design is **not signed off**.

`qre_slice` is routed to GDS, and its `signoff run` ends SIGNOFF OPEN (on its GDS view, excerpt in runs/slice_b04_signoff.txt, figures in runs/signoff.csv): 21 checks pass, among them DRC, equivalence, the RTL check, gate-level simulation, bench, coverage and mutants, and every miss is a row in `signoff/pending`. Its figures equal b03's: setup -107.1 ps at SS, hold -62.7 ps at FF on 3 endpoints, clock slew and port skew on the snoop filter's read-clock leaf at the way row, slew on 104 pins, static drop on VDD 1.058% against 1.0%, and one M4 short of VDD with a way's write-data input (routing and LVS).

`qre_top` is routed to GDS with no router marker. Its `signoff run` ends SIGNOFF OPEN (excerpt in runs/top_b04_signoff.txt): 24 checks pass, among them DRC and LVS (both failed in b03), structure, crossings, routing, IR drop (0.63%), power, gate-level simulation, bench, coverage and mutants, and every miss is a row in `signoff/pending`: setup -13.7 ps at SS on 5 endpoints; hold -110.9 ps at FF on 127 endpoints and removal -42.9 ps in shift; port skew 184 ps and one clock pin's slew at TT; slew on 54 pins of the `test_mode` net; the slices' stitched `scan_in` pins under equiv and rtl (a `tool:` row: `[[inserted]]` can't name a block's pins); register differences between the RTL and the netlist under rtl, not traced; and the check `levels`, open while the slice is open. The first `make signoff` of the pass ended FAIL on the same figures (runs/top_b04_first_signoff.txt), because some pending rows had been written before the run and the slice's own run had judged its flow GDS rather than the view that the top merges; after the rows and the slice's configuration were brought in line, the sign-off parts were run again (`make signoff-top TOP_SIGNOFF_AFTER=signoff-slice`), which gave the reports above.

| target | limit | measured | run |
|---|---|---|---|
| host requests per 1,000 cycles, sustained | at least 1000 | 1000 | top-b04 sign-off, bench (test=workload) |
| west port to east port, no contention | at most 10 cycles | 9 | same, test=latency |
| quiesce sweep at half host load | at most 512 cycles | 392 | same, test=sweep |
| slice setup at SS / hold at FF, sign-off | WNS at least 0 | -107.1 ps (56 endpoints) / -62.7 ps (3 endpoints) | slice-b04 sign-off |
| slice clock slew at TT / port skew at SS | 60 ps / 59 ps | 268.6 ps / 170.8 ps | slice-b04 sign-off |
| slice DRC / LVS | clean | DRC passes; one M4 short (routing and LVS fail) | slice-b04 sign-off |
| slice static IR drop | 1.0% | 1.058% on VDD | slice-b04 sign-off |
| top setup at SS / hold at FF, sign-off | WNS at least 0 | -13.7 ps (5 endpoints) / -110.9 ps (127 endpoints) | top-b04 sign-off |
| top clock slew at TT / port skew at SS | 60 ps / 59 ps | 78.4 ps on 1 pin / 184 ps (14 of 2,239 port registers) | top-b04 sign-off |
| top static IR drop | 1.5% | 0.63% VDD, 0.69% VSS | top-b04 sign-off |
| top DRC / LVS | clean | both pass (DRC on 270 of 1,350 windows; LVS traces metal and vias to the cells' pins, the kit has no device deck) | top-b04 sign-off |
| SLVT share | at most 32% | slice 1.08%, top 0.42% | `make check-phys-slice`, `check-phys-top` on b04 |
| slice outline | 1.6:1, 54% | core 155.52 x 97.20 um (1.6000:1), die 157.68 x 99.36 um; utilization 59.59% | `make check-phys-slice` on slice-b04 |
| top outline | 1:1.5, channels at most 10 um | die 298.512 x 447.36 um (1:1.4986), channels 9.984 um, utilization 55.46% | `make check-phys-top` on top-b04 |
| RC correlation, 500 worst setup paths | within 5% | slice: 0 of 500 over 5%, worst -4.97%; top: 109 of 500 over 5%, worst +16.07%, median 4.01% | `make check-rc-correlation-slice`, `-top` on b04 |
| stage margins | no endpoint over 25 ps | slice: 1 endpoint, -30.5 ps; top: passes | `make check-stage-margins-slice`, `-top` on b04 |
| flat timing across the hierarchy | met | fails: setup -102.0 ps at SS in func (inside `u_slice3`, the slice's own setup miss), hold -110.9 ps at FF in both modes, -70.2 ps at SS in shift (core_rst_n into the reset synchronizer) | `make check-flat-timing` on b04 |
| scan shift through every chain | every bit right | slice 8 of 8 chains; top 9 of 9 chains | `make scan-shift-slice`, `-top` on b04 |
| slice cells (planned 26,000) | size check 1.5 x 52,000 | 32,285 synthesized, 51,010 placed with repair and hold buffers | slice-b03 sign-off (the same netlist in b04) |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | slice passes; top 27 of 30 / 17 of 20 | b04 sign-off |
| coverage, lines and branches | 90% | passes at both levels (top: 100% lines, 99.64% branches) | b04 sign-off (and in CI) |

## Closed and open

Closed: the specification, design review and integration notes in `doc/`; two Murphi models; the full RTL of both levels, frozen; the self-checking testbench with its twelve runs, at both levels and on both final netlists; the constraints of both levels and modes; the flow library (set-up, floorplans, power grids, scan insertion and stitching, the clock-tree fixes and the top's clock balance, the global-route stage, the ECO script, views of both levels); both levels routed to GDS and signed off in full by `make signoff`, every miss listed in `signoff/pending`; the top's `test_mode` net, driven again (structure, crossings pass); the top's DRC and LVS, which pass now that the slice's GDS view keeps its own via cells (`flow/view_gds.py`); the project's own checks, each seen to fail on a bad input (runs/*_bad_input.rst); coverage in CI.

Open, each listed in `signoff/pending` or below:

- Hold at both levels: hold repair runs at global route on placement parasitics with a 40 ps margin. On the top it stops at -51.0 ps (RSZ-0064) for a reason not traced; it is not the buffer cap, which pass b04 raised from 40% to 60% with no change (the comments in `flow/global_route.tcl` and the top's `backend.cfg` still name the cap). The worst top endpoints hang on a leaf at the end of two long wires of the register tree east of the slices, 238 ps after the launching gated branch at FF.
- The ECO stage on the routed database is off. On the routed b03 slice its extraction gave sign-off's slack exactly and hold repair changed 50 cells, but the detailed router then routed every net again over the standing wires (797,934 markers at 30% of its first pass) and was stopped (runs/backend_b04.rst).
- The slice's read path: the read data registers' clock leaf stands in the crowded pin channels of the way row (clock slew, port skew, hold). Wider channels were tried in b03 and not kept.
- The slice's M4 short at way 3: a hold buffer legalized east of the way, and the router reached the pin on the way's west edge from inside the macro.
- The slice's utilization after 13,159 hold buffers, and its static drop (1.058%). Freeing the kit's delay cells for hold repair halved the new cells but broke setup at global route (-432 ps) and was not kept.
- The top's `test_mode` net: one buffer drives the reset synchronizers' bypass muxes and the four slices with no repeater (slew 1.096 ns). The top's port skew and one clock pin's slew at TT.
- `equiv` and `rtl` at the top: the slices' `scan_in` pins are rewired by the layout's scan stitching, and `[[inserted]]` takes ports only, so the signoff command can't be told (a `tool:` row; the scan shift check stands in). The RTL check also finds 1,801 registers that differ or are unmatched between the RTL and the netlist, starting at `u_staging.line_state`; equivalence of the final netlist with the synthesized one passes on every register, and gate-level runs pass; not traced.
- The fitted per-layer RC table (`make rc-fit`) is not applied, because it changes the platform and reruns every stage.
- `make signoff` has not been run from a clean checkout; pass b04 ran it in the build folder of b03 (above).
- In shift mode OpenSTA passes no rising edge through an ICG whose test enable is held at 1; the flat-timing check therefore holds the scan enable on the flops' SE pins instead (the sign-off command times these flops itself).
- `make model-full` needs about 20 GB; its pipeline run was stopped by the memory limit (`doc/models.rst`).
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
| `make slice-backend`, `make top-backend` | clock tree, global and detailed routing, ECO (off unless `ECO=1`) and GDS of either level |
| `make views` | hand-off views of both routed levels: GDS, LEF, Liberty and SPEF per corner, netlist, SDC (`build/views/`, `build/views/top/`) |
| `make signoff` | both levels from the checkout to GDS, `signoff run` at each level (the slice's beside the top's back end), the views and `make signoff-checks`, under `make -k -j4`; fails if any part fails (outside CI; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make signoff-checks` | the project's own checks under their keys in `signoff/pending` |
| `make slice-picture PICTURE_STAGE=routed` | the layout picture of the final database in runs/ |

`runs/signoff.csv` is written by `signoff run --record` and holds the figures that the check `record` compares against.
