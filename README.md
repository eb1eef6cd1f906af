# Turnstone-QRE

Turnstone-QRE is the quiesce and rejoin engine of one coherent root port of a server processor. It sits between the host coherent fabric (west) and the CXL.cache link of a cache-holding accelerator (east). It keeps a snoop filter of the lines that the device may hold, answers host snoops that miss it, recalls lines from the device, sweeps every device-held line out during quiesce, parks requests that must not reach the device yet and replays them later, and answers for a failed device with invalid or poisoned responses. A 32-bit register port on its own clock controls it.

The block is built in ASAP7 at 850 MHz as `qre_top` with four copies of one hardened partition, `qre_slice` (`u_slice0` to `u_slice3`), and 18 SRAMs: four `fakeram_256x64` ways in each slice, and a `fakeram_256x128` park-and-replay queue and a `fakeram7_64x256` recall data staging memory at the top. The specification is in `doc/` (start with `doc/interface.rst` for the ports and registers and `doc/plan.rst` for the structure).

![qre_top after detailed routing, the ECO and the final stage (run c13, clean checkout of `986c05e`): the four slices in the centre column with the top's routes over them, the park queue and staging SRAMs in the west strip](runs/qre_top_c13_routed.png)

## Status

**Release 1.0 is commit `a51584c`. The design is not signed off:** no single `make signoff` from a clean checkout has yet given SIGNOFF PASS at both levels, and the top has not passed sign-off on the RTL as it now stands.

**RTL changes after the freeze** (runs/rtl_freeze.rst). Two changes of the top's RTL mend seven faults, each shown by a test that fails on the RTL before it. The first (`67c2d2f`) times each device transaction on its own, keeps `CSR_QUEUE`'s highest value at or above the occupancy, and orders the register crossing's resets. The second (`a062dbd`) times a transaction while the device owes its response or, for a response with data, its line, and leaves out the cycles in which the engine holds off a device channel for its own reasons. It also makes the timer's port registers load from the port alone. The slice's RTL is unchanged. The tests are in `test=fail`, `test=csr` and the crossing's own bench (`make cdc-check`). On the RTL as it now stands `signoff run signoff/qre_top.toml --only mutants` catches 27 of 30 mutants over all modules and 17 of 20 in control logic (bars 26 and 14), and `--only lock,design,bench,coverage` passes with coverage 100% of lines and 99.7% of branches. `eco/` is empty: neither change had a signed-off top database to patch, so each is laid out from synthesis (runs c14 and c15).

**Run c14** (runs/backend_c14.rst; RTL of the first change, `67c2d2f`, from an empty build folder in a fresh clone):

- `qre_slice`: **SIGNOFF PASS**, 28 checks passing (runs/slice_c14_signoff.txt): setup +21.0 ps at SS, hold +8.6 ps at FF, port skew 34.6 ps, clock slew 46.7 ps at TT, IR 0.636%.
- `qre_top`: **SIGNOFF FAIL** on two checks, 28 passing (runs/top_c14_signoff.txt): port skew at SS 60.955 ps against 58.8 ps, at `u_dev_ingress/answered`, a register of the first change that sampled the port through logic and drove 32 comparators; and record, since the change's netlist is larger than the figures of runs/signoff.csv. The clock-pin slew and the data-pin slew that failed run c13 pass (57.601 ps at TT; 0.2671 ns at SS).

**Run c15** (runs/backend_c15.rst) is `make signoff SIGNOFF_FLAGS=--record` of `0e09df1` (RTL of the second change) in a fresh clone, started at 15:28 on a copy of c14's build folder, with the top from synthesis. `--record` renews runs/signoff.csv for the changed netlist, so the check record is not applicable in it. Its ECO runs two changes made after c14 (`f850a23`): late port registers behind a clock gate are fed through the gate, and a round after the port-clock round feeds them again when one is late on its own extraction. The clone was moved to `5caf2b3` during the top's route (bench and documents only, so every stage's stamp stands).

- `qre_slice`: **SIGNOFF PASS**, 27 checks passing, record not applicable (runs/slice_c15_signoff.txt). Its ECO ran again, since `flow/eco.tcl` changed, and made exactly c14's changes, so the figures are c14's.
- `qre_top`: detailed route with 0 violations, then three ECO rounds. Round 2 fed 8 leaves of late port registers (farthest +41.5 ps on its estimate); on round 3's own extraction the latest port register stood +54.0 ps after the mean, and round 3 fed it again. Round 3's route ended with 0 violations, the swap stage read setup +50.5 ps and hold +3.6 ps on its extraction, and the final stage ended at 20:42. The top's `signoff run` was running when this README was written, so the top has no sign-off figure on the RTL as it now stands.

Earlier passes: the slice signed off in c14, c13, c12, b12s, c11 and b10s; the top signed off only stage by stage, in pass b11 (b11t, a third ECO round run by hand; runs/backend_b11.rst). The release's figures come from pass b08 (runs/release_1_0.rst). Every own check that fails is listed in `signoff/pending` with its cause and the attempts made.

A fresh clone of `5caf2b3` passed `.ci/run` with an empty `HOME` in 27 minutes, beside run c15. The c14 column comes from run c14 (`67c2d2f`); the b08 column from the release run.

| target | limit | release run b08 | run c14, first RTL change (`67c2d2f`) | run |
|---|---|---|---|---|
| host requests per 1,000 cycles, sustained | at least 1000 | 1000 | 1000 | sign-off bench (test=workload) |
| west port to east port, no contention | at most 10 cycles | 9 | 9 | same, test=latency |
| quiesce sweep at half host load | at most 512 cycles | 392 | 392 | same, test=sweep |
| slice setup at SS / hold at FF | WNS at least 0 | +13.9 ps / +1.1 ps | +21.0 ps / +8.6 ps | slice sign-off |
| slice clock slew at TT / port skew at SS | 60 ps / 58.8 ps | 47.4 ps / 67.8 ps on 2 registers | 46.7 ps / 34.6 ps | same |
| slice DRC / LVS, IR drop | clean, 1.0% | both pass, 0.614% | both pass, 0.636% | same |
| slice verdict | SIGNOFF PASS | OPEN | **PASS** | same |
| top setup at SS / hold at FF | WNS at least 0 | +20.3 ps / -16.8 ps (131 endpoints) | +24.8 ps / +5.7 ps | top sign-off |
| top clock slew at TT / port skew at SS | 60 ps / 58.8 ps | 104.7 ps on 2 pins / 164.7 ps | 57.601 ps / **60.955 ps** (3 of 2,250 port registers) | same |
| top pins over 0.32 ns slew | none | none | none (worst 0.2671 ns at SS) | same |
| top DRC / LVS, IR drop | clean, 1.5% | both pass, 1.105% | both pass, 0.759% | same |
| top verdict | SIGNOFF PASS | OPEN | **FAIL** (clocks, record) | same |
| clock insertion, hold buffers | slice 200 ps, block 350 ps, hold buffers 5% of cells | slice up to 315.5 ps, block up to 595.5 ps at SS; top hold buffers 29.81% | top registers up to 540.6 ps at SS; top hold buffers 3,715 = 9.08% of 40,916 cells; fails | `make check-clock-tree` |
| slice outline | 1.6:1, 54% | utilization 51.23%, under the band's 51.63% | 51.06%, under the band | `make check-phys-slice` |
| top outline | 1:1.5, channels at most 10 um | die 298.512 x 447.36 um, utilization 54.77% | passes | `make check-phys-top` |
| RC correlation, 500 worst setup paths | within 5% | slice 183, top 115 over | slice 98, top 68 over (worst +17.86%) | `make check-rc-correlation-slice`, `-top` |
| stage margins, flat timing, scan shift, reset X-check | pass | stage margins pass; flat hold fails at FF | all pass (scan shift 8 of 8 and 9 of 9 chains) | `make signoff-checks` |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | 27 of 30 / 17 of 20 at both levels | slice 27 / 17, top 27 / 18 | sign-off |
| coverage, lines and branches | 90% | slice 100% / 100%, top 100% / 99.6% | the same | sign-off (and in CI) |

The own checks of the c14 column were run by `make signoff`'s own-check runner on c14's databases.

## Closed and open

Closed: the specification, design review and integration notes in `doc/`, with the flow library for the next block in `doc/flow.rst`, followed from a fresh clone through `make slice-place` (runs/flow_walkthrough.rst); two Murphi models (`make model-full` cut to fit 16 GB, `doc/models.rst`); the full RTL of both levels, frozen, with two changes of function after the freeze that mend the completion timeout, `CSR_QUEUE` and the register crossing's resets, each fault with a test that fails before its change (runs/rtl_freeze.rst); the self-checking testbench, with a run for every reset item of the specification, at both levels and on both final netlists; the constraints of both levels and modes; the slice's floorplan with mirrored way pairs; both levels routed to GDS from a clean checkout in one `make signoff`; the slice signed off from a clean checkout (c12, c13) and on the changed RTL (c14); setup, slew and clock-pin slew at both levels (c14); the ECO stage at both levels with a swap stage for the last hold misses; the project's own checks, each seen to fail on a bad input (runs/*_bad_input.rst); flat timing across both levels (c13, c14); release 1.0 (runs/release_1_0.rst).

Open, each listed in `signoff/pending` or below:

- The top's sign-off on the RTL as it now stands (run c15 in the top's `signoff run` at landing; its build folder stays in `/var/cache/r16`, and `make signoff` of the same commit there keeps every finished stage), and with it a clean-checkout `make signoff` giving SIGNOFF PASS at both levels. The top's port skew has been thin in every run (c13 58.799 ps, c14 60.955 ps against 58.8 ps).
- The clock trees: the top's registers arrive up to 540.6 ps after `core_clk` at SS (budget 350 ps) and its hold buffers are 9.08% of its cells (budget 5%) in c14. The designed trunk of the design review (P1, P3) is still to build.
- The slice's utilization (51.06% in c14, under its band's 51.63%, since the hold buffers fell in a frozen outline).
- RC correlation: slice 98 and top 68 of 500 paths over 5% in c14.
- The RTL check of the top rests 6 of 24,688 compare points on random cycles, and that of the slice 17 of 15,211 (b08 sign-off); not traced (doc/design_review.rst).
- Hand-off views: doc/integration.rst carries the figures of release run b08, each naming its run.
- In shift mode OpenSTA passes no rising edge through an ICG whose test enable is held at 1; the flat-timing check therefore holds the scan enable on the flops' SE pins instead (the sign-off command times these flops itself).
- Known weaknesses of the design are listed in `doc/design_review.rst`.

## Use

Tools the project needs: the sign-off command `signoff` (only its SIGNOFF PASS signs the design off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout and, for `make model` only, Debian's `rumur`. `build/` may be a link to a cache folder.

| command | what it does |
|---|---|
| `make test` | the CI test: function checks at both levels, the reset check, the register crossing's own bench, the slice through global placement with its checks, early sign-off of both levels |
| `make sim` | the testbench's twelve runs in Verilator |
| `make cdc-check` | the register crossing alone, with a wire delay modelled inside it: register and core resets alone around a completed access (tests/cdc) |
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
