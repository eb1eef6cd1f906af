# Turnstone-QRE

Turnstone-QRE is the quiesce and rejoin engine of one coherent root port of a server processor. It sits between the host coherent fabric (west) and the CXL.cache link of a cache-holding accelerator (east). It keeps a snoop filter of the lines that the device may hold, answers host snoops that miss it, recalls lines from the device, sweeps every device-held line out during quiesce, parks requests that must not reach the device yet and replays them later, and answers for a failed device with invalid or poisoned responses. A 32-bit register port on its own clock controls it.

The block is built in ASAP7 at 850 MHz as `qre_top` with four copies of one hardened partition, `qre_slice` (`u_slice0` to `u_slice3`), and 18 SRAMs: four `fakeram_256x64` ways in each slice, and a `fakeram_256x128` park-and-replay queue and a `fakeram7_64x256` recall data staging memory at the top. The specification is in `doc/` (start with `doc/interface.rst` for the ports and registers and `doc/plan.rst` for the structure).

![qre_top after detailed routing (run top-b02): the four slices in the centre column under the M7 straps, the park queue and staging SRAMs in the west strip](runs/qre_top_routed.png)

## Status

The RTL is frozen at commit `c05d13a` (runs/rtl_freeze.rst), and every figure below was measured on it, in the second back-end pass b02 (runs/backend_b02.rst, runs/runs.csv), with the flow of commit `3745b2a`; the scan-port buffer fix of commit `99c5df4` came after both levels were built. The design is **not signed off**.

`qre_slice` is routed to GDS with no router marker, and its full `signoff run` ends SIGNOFF OPEN (every failing item is a pending row; excerpt in runs/slice_b02_signoff.txt, figures recorded in runs/signoff.csv). It passes the deck's DRC, LVS, equivalence, the RTL check, gate-level simulation, IR drop, power, constraints and coverage. It misses setup and hold on the snoop filter's read path, clock slew and port skew on the same read-clock leaves, and slew on one unbuffered 96-load net; each miss is a row in `signoff/pending`. The ECO stage exists as a script (`flow/eco.tcl`) but is off: its hold repair ran, and the reroute of the touched nets on the routed database began from over a million router markers and was stopped.

`qre_top` is routed to GDS as well, with no router marker, and its full `signoff run` (excerpt in runs/top_b02_signoff.txt, figures in runs/signoff.csv) ends SIGNOFF FAIL with 17 checks passed, among them bench, coverage, mutants, routing, power, grid, constraints and the physical goals. Most of its misses come from one fault of the flow: the buffer that the clock-tree stage put on the output port `scan_out[4]` left the port's old net, which carries the name of the port, on chain 4's last flop and a functional load, so the written netlist joins that functional net to the port's buffer. That breaks the structure, equivalence and RTL checks and three gate-level runs. The script is fixed, but the top was not rebuilt with the fix in this pass. Further misses: hold at FF in func (-105.6 ps) and in shift (-317.7 ps), setup -35.8 ps, port skew and clock slew, slew on 88 pins, IR drop (1.75% against 1.5%), 70 crossings without a `[[crossing]]` entry, 12 DRC markers of M6.AUX.3 (M6 may not bend) in the channel between `u_slice2` and `u_slice3`, and a slice abstract in the top's database that differs from the routed slice's LEF. Each miss is a row in `signoff/pending`.

| target | limit | measured | run |
|---|---|---|---|
| host requests per 1,000 cycles, sustained | at least 1000 | 1000 | `signoff run` of qre_slice b02, bench (test=workload) |
| west port to east port, no contention | at most 10 cycles | 9 | same, test=latency |
| quiesce sweep at half host load | at most 512 cycles | 392 | same, test=sweep |
| slice setup at SS, sign-off | WNS at least 0 | -127.0 ps (13 endpoints, `u_filter/check_hit`) | slice b02 sign-off |
| slice hold at FF, sign-off | WNS at least 0 | -169.8 ps (111 endpoints, `u_filter/read_q` SI) | slice b02 sign-off |
| slice clock slew at TT / port skew at SS | 60 ps / 59 ps | 233 ps / 186 ps | slice b02 sign-off |
| slice DRC and LVS | clean | pass (DRC on the windows that signoff drew) | slice b02 sign-off |
| slice static IR drop | 1.0% | pass | slice b02 sign-off |
| top setup at SS / hold at FF, sign-off | WNS at least 0 | -35.8 ps / -105.6 ps (func); hold -317.7 ps at SS in shift | top-b02 sign-off |
| top static IR drop | 1.5% | 1.75% VSS, 1.63% VDD | top-b02 sign-off |
| SLVT share | at most 32% | slice 1.18%, top 0.63% | `make check-phys-slice`, `check-phys-top` |
| slice outline | 1.6:1, 54% | core 155.52 x 97.20 um (1.6000:1), die 157.68 x 99.36 um; utilization 59.52% | `make check-phys-slice` on slice-b02 |
| top outline | 1:1.5, channels at most 10 um | die 298.512 x 447.36 um (1:1.4986), core 296.352 x 444.96 um, channels 9.984 um, 55.70% utilization | `make check-phys-top` on top-b02 |
| RC correlation, 500 worst setup paths | within 5% | slice: 16 over 5%, worst +9.02%, median 0.61%; top: 211 over 5%, worst +15.81%, median 4.51% | `make check-rc-correlation-slice`, `-top` on b02 |
| stage margins | no endpoint over 25 ps | slice: 0 of 10,329 endpoints; top: 4 endpoints, worst -35.8 ps | `make check-stage-margins-slice`, `-top` on b02 |
| scan shift through every chain | every bit right | slice 8 of 8 chains (608 and 609 flops); top 8 of 9 (chain 4 fails at the `scan_out[4]` fault) | `make scan-shift-slice`, `-top` on b02 |
| slice cells (planned 26,000) | size check 1.5 x 52,000 | 32,285 synthesized, 50,992 placed with repair and hold buffers | slice b02 sign-off, `check-phys-slice` |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | top 27 / 17, slice pass | `signoff run --only mutants`, slice b02 sign-off |
| coverage, lines and branches | 90% | passes at both levels | `signoff run --only coverage` (in CI) |

## Closed and open

Closed: the specification, design review and integration notes in `doc/`; two Murphi models; the full RTL of both levels, frozen; the self-checking testbench with its twelve runs, at both levels and on the slice's synthesized and final netlists; the constraints of both levels and modes; the flow library (set-up, floorplans, power grids, scan insertion and stitching, clock-tree fixes, the top's clock balance, the global-route stage, the ECO script, views); the slice routed to GDS with clean DRC and LVS; the top routed to GDS with no router marker; the project's own checks (`make signoff-checks`: scan shift, physical targets, flat timing, RC correlation and fit, stage margins, the four-state reset check), each seen to fail on a bad input (runs/*_bad_input.rst); `make signoff`, which rebuilds both levels from the checkout and runs `signoff` and the own checks (written, with every stage stamped by its inputs' content, but not yet run end to end from a clean checkout: this pass ran the same stages one by one); coverage in CI.

Open, each listed in `signoff/pending` or below:

- The slice's timing on its snoop-filter read path (setup -127 ps, hold -170 ps, clock slew 233 ps, port skew 186 ps). The read data registers' clock leaves stand in the crowded pin channels of the way row, where global routing kept 14 one-track overflows, and take 180 to 200 ps. The fix is in the floorplan: wider pin channels between the ways, or the read registers kept out of them.
- Slew on `u_input/u_req_queue/u_backing/_3054_`, a NAND3x1 driving 96 loads that repair_design left unbuffered (2,573 pins over 0.32 ns at SS); not traced.
- The slice's utilization is 59.52% against the 54% band: hold repair at global route added 13,318 buffers on placement parasitics with a 40 ps margin.
- The slice's RC correlation misses 5% on 16 of 500 paths. `make rc-fit` fits the per-layer table (flow/rc_fit.tcl) to this block's extraction, but the fitted table is not applied yet: it changes the platform and so reruns every stage.
- The ECO stage is off (`ECO=1` turns it on) because its reroute on the routed database did not converge; setup repair on the routed slice also stopped with RSZ-0074.
- The top: a rebuild from the clock tree with the fixed scan-port buffer, its crossings listed with reasons, its database laid out with the routed slice's LEF, its hold (scan paths into `u_egress/u_data` and `u_staging`, whose gated branches arrive up to 330 ps after the egress lanes' branches, and the register block's paths in shift), IR drop, RC correlation, stage margins, flat timing on clean final files, the scan shift on the final netlist, and the top's own hand-off views (LEF, Liberty, SPEF). No target writes the top's views yet.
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
| `make views` | hand-off views of the routed slice: GDS, LEF, Liberty and SPEF per corner, netlist, SDC |
| `make signoff` | both levels from the checkout to GDS, `signoff run` at each level and `make signoff-checks` (outside CI, about three hours on eight cores) |
| `make signoff-checks` | the project's own checks under their keys in `signoff/pending` |

`runs/signoff.csv` is written by `signoff run --record` and holds the figures that the check `record` compares against.
