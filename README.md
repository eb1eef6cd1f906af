# Turnstone-QRE

Turnstone-QRE is the quiesce and rejoin engine of one coherent root port of a server processor. It sits between the host coherent fabric (west) and the CXL.cache link of a cache-holding accelerator (east). It keeps a snoop filter of the lines that the device may hold, answers host snoops that miss it, recalls lines from the device, sweeps every device-held line out during quiesce, parks requests that must not reach the device yet and replays them later, and answers for a failed device with invalid or poisoned responses. A 32-bit register port on its own clock controls it.

The block is built in ASAP7 at 850 MHz as `qre_top` with four copies of one hardened partition, `qre_slice` (`u_slice0` to `u_slice3`), and 18 SRAMs: four `fakeram_256x64` ways in each slice, and a `fakeram_256x128` park-and-replay queue and a `fakeram7_64x256` recall data staging memory at the top. The specification is in `doc/` (start with `doc/interface.rst` for the ports and registers and `doc/plan.rst` for the structure).

![qre_top after detailed routing (run top-b03): the four slices in the centre column with the top's M6 routes over them, the park queue and staging SRAMs in the west strip](runs/qre_top_routed.png)

## Status

The RTL is frozen at commit `c05d13a` (runs/rtl_freeze.rst). Every figure below was measured on it in the third back-end pass b03 (runs/backend_b03.rst, runs/runs.csv), with the flow of commit `45cd6b7` (the slice's stages were built just before it, with the same scripts apart from the abstract procedure that it moved). The design is **not signed off**.

`qre_slice` is routed to GDS, and its full `signoff run` (make signoff-slice, excerpt in runs/slice_b03_signoff.txt, figures recorded in runs/signoff.csv) ends SIGNOFF OPEN: 22 checks pass, among them DRC, equivalence, the RTL check, gate-level simulation, bench, coverage, mutants and record, and every miss is a row in `signoff/pending`. It misses setup (-107.1 ps at SS) and hold (-62.7 ps at FF on 3 endpoints), clock slew and port skew on the snoop filter's read-clock leaf at the way row, slew on 104 pins, static drop on VDD (1.058% against 1.0%), and it has one M4 short of VDD with a way's write-data input, which the detailed router left at the end (routing and LVS).

`qre_top` is routed to GDS with no router marker, and its full `signoff run` (make signoff-top, excerpt in runs/top_b03_signoff.txt) ends SIGNOFF FAIL. Setup, clock slew, IR drop (0.73%), routing, macros, power, gate-level simulation, bench and coverage pass. One fault of this pass's flow breaks several checks: the placement step that buffers `test_mode` joined its loads to a net under a fixed name that the tool had changed, so in the routed top `test_mode` drives nothing. Structure, equivalence, the RTL check and crossings fail on it, and flat timing and a shift-mode removal check see paths that the undriven select leaves open. The step is fixed (commit `d612017`, checked on the b03 placement); the top was not rebuilt with the fix in this pass. Further misses: hold -98.2 ps at FF on 44 endpoints, port skew 178 ps on 14 of 2,239 port registers, slew on 28 pins, LVS not traced (the slice's cell differs between the GDS and the database), and 12 DRC markers of M6.AUX.3 (M6 may not bend) in the channel between `u_slice2` and `u_slice3`. Each miss is a row in `signoff/pending`.

| target | limit | measured | run |
|---|---|---|---|
| host requests per 1,000 cycles, sustained | at least 1000 | 1000 | slice-b03 sign-off, bench (test=workload) |
| west port to east port, no contention | at most 10 cycles | 9 | same, test=latency |
| quiesce sweep at half host load | at most 512 cycles | 392 | same, test=sweep |
| slice setup at SS / hold at FF, sign-off | WNS at least 0 | -107.1 ps (56 endpoints) / -62.7 ps (3 endpoints) | slice-b03 sign-off |
| slice clock slew at TT / port skew at SS | 60 ps / 59 ps | 269 ps / 171 ps | slice-b03 sign-off |
| slice DRC / LVS | clean | DRC passes; one M4 short (routing and LVS fail) | slice-b03 sign-off |
| slice static IR drop | 1.0% | 1.058% on VDD | slice-b03 sign-off |
| top setup at SS / hold at FF, sign-off | WNS at least 0 | +46.6 ps / -98.2 ps (44 endpoints) | top-b03 sign-off |
| top clock slew / port skew | 60 ps / 59 ps | passes / 178 ps (14 of 2,239 port registers) | top-b03 sign-off |
| top static IR drop | 1.5% | 0.73% VDD, 0.69% VSS | top-b03 sign-off |
| top DRC / LVS | clean | 12 markers of M6.AUX.3 / not traced (the slice's cell differs between GDS and database) | top-b03 sign-off |
| SLVT share | at most 32% | slice 1.08%, top 0.55% | `make check-phys-slice`, `check-phys-top` on b03 |
| slice outline | 1.6:1, 54% | core 155.52 x 97.20 um (1.6000:1), die 157.68 x 99.36 um; utilization 59.59% | `make check-phys-slice` on slice-b03 |
| top outline | 1:1.5, channels at most 10 um | die 298.512 x 447.36 um (1:1.4986), channels 9.984 um, utilization 55.45% | `make check-phys-top` on top-b03 |
| RC correlation, 500 worst setup paths | within 5% | slice: 0 over 5%, worst -4.97%; top: 46 of 257 compared over 5%, worst +18.81%, 243 not timed at global route | `make check-rc-correlation-slice`, `-top` on b03 |
| stage margins | no endpoint over 25 ps | slice: 1 endpoint, -30.5 ps; top: passes | `make check-stage-margins-slice`, `-top` on b03 |
| flat timing across the hierarchy | met | fails: setup -224.1 ps at SS (the undriven test_mode path), hold -98.2 ps at FF | `make check-flat-timing` on top-b03 |
| scan shift through every chain | every bit right | slice 8 of 8 chains; top 9 of 9 chains | `make scan-shift-slice`, `-top` on b03 |
| slice cells (planned 26,000) | size check 1.5 x 52,000 | 32,285 synthesized, 51,010 placed with repair and hold buffers | slice-b03 sign-off |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | slice passes; top passes | b03 sign-off |
| coverage, lines and branches | 90% | passes at both levels | b03 sign-off (and in CI) |

## Closed and open

Closed: the specification, design review and integration notes in `doc/`; two Murphi models; the full RTL of both levels, frozen; the self-checking testbench with its twelve runs, at both levels and on both final netlists; the constraints of both levels and modes; the flow library (set-up, floorplans, power grids, scan insertion and stitching, the clock-tree fixes and the top's clock balance, the global-route stage, the ECO script, views of both levels); both levels routed to GDS and signed off in full by `make signoff-slice` and `make signoff-top`, every miss listed; the project's own checks (`make signoff-checks`), each seen to fail on a bad input (runs/*_bad_input.rst); coverage in CI.

Open, each listed in `signoff/pending` or below:

- The top's `test_mode` net is undriven in the routed b03 top (above). The fix is committed and checked at placement; the top must be rebuilt from its placement with it.
- The slice's read path: the read data registers' clock leaf stands in the crowded pin channels of the way row. Widening those channels from 6.05 to 10 um made global routing worse (162 overflows instead of 21) and was not kept (runs/backend_b03.rst).
- The slice's M4 short at way 3: a hold buffer legalized east of the way, and the router reached the pin on the way's west edge from inside the macro.
- Hold at both levels after global routing: hold repair runs on placement parasitics with a 40 ps margin, and the ECO stage, which would mend hold on extracted parasitics, is off. Its reroute now takes every signal wire off and routes again from the guides, which ran like a fresh route on the b02 slice but was stopped; a full detailed route costs 43 minutes on the slice.
- The slice's utilization (59.59% against 54%) after 13,159 hold buffers, and its static drop (1.058%).
- Repeaters on the top's `test_mode` net (its slew) and the top's port skew.
- RC correlation at the top, where half of the 500 worst paths' endpoints are not found at global route, and the fitted per-layer RC table (`make rc-fit`), which is not applied because it changes the platform and reruns every stage.
- `make signoff` has not been run end to end from a clean checkout; the b03 figures come from its parts (`slice-route`, `top-route`, `signoff-slice`, `signoff-top`, `views`, `signoff-checks` by key), run in the same build folder with content-stamped stages. Some slice stamps were renewed by hand (runs/backend_b03.rst).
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
| `make signoff` | both levels from the checkout to GDS, `signoff run` at each level, the views and `make signoff-checks` (outside CI; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make signoff-checks` | the project's own checks under their keys in `signoff/pending` |
| `make slice-picture PICTURE_STAGE=routed` | the layout picture of the final database in runs/ |

`runs/signoff.csv` is written by `signoff run --record` and holds the figures that the check `record` compares against.
