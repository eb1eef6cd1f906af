# Turnstone-QRE

Turnstone-QRE is the quiesce and rejoin engine of one coherent root port of a server processor. It sits between the host coherent fabric (west) and the CXL.cache link of a cache-holding accelerator (east). It keeps a snoop filter of the lines that the device may hold, answers host snoops that miss it, recalls lines from the device, sweeps every device-held line out during quiesce, parks requests that must not reach the device yet and replays them later, and answers for a failed device with invalid or poisoned responses. A 32-bit register port on its own clock controls it.

The block is built in ASAP7 at 850 MHz as `qre_top` with four copies of one hardened partition, `qre_slice` (`u_slice0` to `u_slice3`), and 18 SRAMs: four `fakeram_256x64` ways in each slice, and a `fakeram_256x128` park-and-replay queue and a `fakeram7_64x256` recall data staging memory at the top. The specification is in `doc/` (start with `doc/interface.rst` for the ports and registers and `doc/plan.rst` for the structure).

![qre_top after detailed routing, the ECO and the final stage (run c15, RTL of `a062dbd`): the four slices in the centre column with the top's routes over them, the park queue and staging SRAMs in the west strip](runs/qre_top_c15_routed.png)

## Status

**The design is not signed off from a clean checkout.** `make signoff` of `6a9e4b1` in a clean checkout, run on two other machines, ended with SIGNOFF FAIL at the top on two items: `clocks` (clock-pin slew at TT 60.306 ps against 60 ps at `u_park_queue/write_word[3]$_DFF_P_/CLK`, 3 of 8,354 pins over, in both modes) and `record` (setup slack 24.14 ps against the 50.3 ps that runs/signoff.csv holds from run c15, outside the 23.5 ps tolerance). Both are now rows of `signoff/pending` with these figures, so a run that fails only on them ends SIGNOFF OPEN, which is not a sign-off. Changes since (runs/backend_c17.rst):

- `59cd79b`, `1f98f8b`: the top's clock-slew stage (`flow/eco_clock.tcl`, doc/flow.rst section Levels and stages) holds the clock pins of every register, clock gate, macro and block to 57 ps at TT on the routed top after the ECO's rounds, making drivers stronger or splitting them. It has run only on copies of routed slices (runs/backend_c18.rst): it made clock-gate copies and a leaf buffer stronger, and a copy of it cut before its route split one clock-gate net; its route has not ended on any trial, and it has not run on the top. The 3 ps between its 57 ps and the limit are an allowance, not a measured difference between its extraction and sign-off's.
- `43a56fe`: the clock-tree stage chose an SRAM clock buffer's feed, and the top its port registers, by name (it went by database handles, which sort by memory address, and two builds of one commit gave different clock trees). Two builds of the slice at one thread count are now equal byte for byte from synthesis to the routed database (runs/backend_c17.rst, runs/backend_c18.rst); the slice's ECO and the top's stages have not been compared between builds.
- `19b9b8b`: make's thread counts are pinned to those of the recorded runs (front end 12, slice 8, top 12, top ECO 14; a plain `make signoff` ran at 8 throughout, while c15's record was made at these). Whether results change with the thread count has not been tested.
- Run c18 (`make signoff ... SIGNOFF_FLAGS=--record` of `19b9b8b` at those counts, in a fresh clone with an empty build folder; runs/backend_c18.rst) started at 14:25; at this README's commit (20:12) the slice was in its sign-off after ECO rounds that ended at setup +25.0 ps and hold +2.5 ps on their own estimates, and the top in its detailed route; neither level had a verdict. A whole run takes over seven hours here (the top's three ECO rounds alone about three), so runs/signoff.csv still holds c15's figures. Run c17 had no verdict; its build folder was lost with its machine.

Earlier state: both levels passed sign-off on the RTL as it now stands in run c15 (SIGNOFF PASS for `qre_slice`, 27 checks, and `qre_top`, 29 checks), with record and lock not applicable; c15 is not a sign-off from a clean checkout: it ran in a fresh clone on a copy of run c14's build folder, and its sign-off step was cut off once and run again on the same databases. Release 1.0 is commit `a51584c`; no release has been made on the changed RTL. In run c16 (runs/backend_c16.rst; `make signoff` of `caaf963` in a fresh clone with an empty build folder) the slice reached **SIGNOFF PASS** with 29 checks passing, lock and record among them (runs/slice_c16_signoff.txt: setup +25.0 ps, hold +2.5 ps, port skew 35.4 ps); the top's ECO stopped at its first hold repair on the resizer's buffer cap, which is now a level setting, 10% at the top (`4cbf4f9`). c16's build folder did not survive, and c16 has no top verdict.

**RTL changes after the freeze** (runs/rtl_freeze.rst). Two changes of the top's RTL mend seven faults, each shown by a test that fails on the RTL before it. The first (`67c2d2f`) times each device transaction on its own, keeps `CSR_QUEUE`'s highest value at or above the occupancy, and orders the register crossing's resets. The second (`a062dbd`) times a transaction while the device owes its response or, for a response with data, its line, and leaves out the cycles in which the engine holds off a device channel for its own reasons. It also makes the timer's port registers load from the port alone. The slice's RTL is unchanged. The tests are in `test=fail`, `test=csr` and the crossing's own bench (`make cdc-check`). `eco/` is empty: neither change had a signed-off top database to patch, so each was laid out from synthesis (runs c14 and c15), and no ECO script or patch of either change remains.

**Run c15** (runs/backend_c15.rst; `make signoff NUM_CORES=12 BACKEND_CORES=8 TOP_CORES=12 TOP_ECO_CORES=14 SIGNOFF_FLAGS=--record` of `0e09df1`, moved to `5caf2b3` during the top's route with every stamp standing; the top from synthesis):

- `qre_slice`: **SIGNOFF PASS**, 27 checks passing (runs/slice_c15_signoff.txt): setup +21.0 ps at SS, hold +8.6 ps at FF, port skew 34.6 ps, clock slew 46.7 ps at TT, IR 0.636%; the layout and figures of c14.
- `qre_top`: **SIGNOFF PASS**, 29 checks passing (runs/top_c15_signoff.txt): setup +50.3 ps at SS, hold +3.6 ps at FF, port skew 39.3 ps at SS against 58.8 ps, clock slew 45.8 ps at TT, worst data-pin slew 0.2651 ns, IR 0.759%, DRC and LVS pass. Its ECO ran three rounds; the third fed a late port register again after its own extraction read it +54.0 ps after the mean.
- Own checks (`make signoff`'s runner, exit 0): scan shift, top physical, flat timing, stage margins and reset X-check pass; slice utilization, RC correlation and the clock trees fail and are listed in `signoff/pending`.

Run c14 (runs/backend_c14.rst, RTL of the first change) ended with the slice passing and the top failing on port skew (60.955 ps at `u_dev_ingress/answered`) and record. Earlier passes: the slice signed off in c14, c13, c12, b12s, c11 and b10s; the top in b11t (stage by stage). The release's figures come from pass b08 (runs/release_1_0.rst). Every own check that fails is listed in `signoff/pending` with its cause and the attempts made.

A fresh clone of `19b9b8b` (the pinned thread counts) passed `.ci/run` with an empty `HOME` in 3,244 s (54 minutes, beside run c18); the later commits change records and documents. The c15 column comes from run c15 (sign-off and own checks on c15's databases); the b08 column from the release run.

| target | limit | release run b08 | run c15, RTL as it now stands (`a062dbd`) | run |
|---|---|---|---|---|
| host requests per 1,000 cycles, sustained | at least 1000 | 1000 | 1000 | sign-off bench (test=workload) |
| west port to east port, no contention | at most 10 cycles | 9 | 9 | same, test=latency |
| quiesce sweep at half host load | at most 512 cycles | 392 | 392 | same, test=sweep |
| slice setup at SS / hold at FF | WNS at least 0 | +13.9 ps / +1.1 ps | +21.0 ps / +8.6 ps | slice sign-off |
| slice clock slew at TT / port skew at SS | 60 ps / 58.8 ps | 47.4 ps / 67.8 ps on 2 registers | 46.7 ps / 34.6 ps | same |
| slice DRC / LVS, IR drop | clean, 1.0% | both pass, 0.614% | both pass, 0.636% | same |
| slice verdict | SIGNOFF PASS | OPEN | **PASS** | same |
| top setup at SS / hold at FF | WNS at least 0 | +20.3 ps / -16.8 ps (131 endpoints) | +50.3 ps / +3.6 ps | top sign-off |
| top clock slew at TT / port skew at SS | 60 ps / 58.8 ps | 104.7 ps on 2 pins / 164.7 ps | 45.8 ps / 39.3 ps (0 of 2,268 port registers over) | same |
| top pins over 0.32 ns slew | none | none | none (worst 0.2651 ns at SS) | same |
| top DRC / LVS, IR drop | clean, 1.5% | both pass, 1.105% | both pass, 0.759% | same |
| top verdict | SIGNOFF PASS | OPEN | **PASS** (record written, not compared) | same |
| clock insertion, hold buffers | slice 200 ps, block 350 ps, hold buffers 5% of cells | slice up to 315.5 ps, block up to 595.5 ps at SS; top hold buffers 29.81% | slice up to 274.0 ps, top registers up to 561.1 ps at SS; top hold buffers 5,659 = 12.90% of 43,877 cells; fails | `make check-clock-tree` |
| slice outline | 1.6:1, 54% | utilization 51.23%, under the band's 51.63% | 51.06%, under the band | `make check-phys-slice` |
| top outline | 1:1.5, channels at most 10 um | die 298.512 x 447.36 um, utilization 54.77% | passes (channels 9.984 um, utilization 55.00%) | `make check-phys-top` |
| RC correlation, 500 worst setup paths | within 5% | slice 183, top 115 over | slice 98, top 58 over (worst +25.93%) | `make check-rc-correlation-slice`, `-top` |
| stage margins, flat timing, scan shift, reset X-check | pass | stage margins pass; flat hold fails at FF | all pass (flat SS setup +21.0 ps, FF hold +2.3 ps; scan shift 8 of 8 and 9 of 9 chains) | `make signoff-checks` |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | 27 of 30 / 17 of 20 at both levels | slice 27 / 17, top 27 / 17 | sign-off |
| coverage, lines and branches | 90% | slice 100% / 100%, top 100% / 99.6% | slice 100% / 100%, top 100% / 99.7% | sign-off (and in CI) |

## Closed and open

Closed: the specification, design review and integration notes in `doc/`, with the flow library for the next block in `doc/flow.rst`, followed from a fresh clone through `make slice-place` (runs/flow_walkthrough.rst); two Murphi models (`make model-full` cut to fit 16 GB, `doc/models.rst`); the full RTL of both levels, frozen, with two changes of function after the freeze that mend the completion timeout, `CSR_QUEUE` and the register crossing's resets, each fault with a test that fails before its change (runs/rtl_freeze.rst); the self-checking testbench, with a run for every reset item of the specification, at both levels and on both final netlists; the constraints of both levels and modes; the slice's floorplan with mirrored way pairs; both levels routed to GDS in one `make signoff`; SIGNOFF PASS at both levels on the RTL as it now stands on c14's build folder (c15); the slice signed off from a clean checkout (c12, c13, c16); the ECO stage at both levels with a swap stage for the last hold misses; the project's own checks, each seen to fail on a bad input (runs/*_bad_input.rst); flat timing across both levels (c13 to c15); the integration notes (doc/integration.rst) on the views and figures of run c15, read back once with `make views-readback` (top at SS setup +50.3 ps, hold +4.4 ps; at FF hold +3.6 ps); release 1.0 (runs/release_1_0.rst).

Open, each listed in `signoff/pending` or below:

- SIGNOFF PASS at both levels from one `make signoff` in a clean checkout with an empty build folder, with record and lock compared. `6a9e4b1` fails at the top on clock-pin slew at TT (60.306 ps, 3 pins) and on record (setup 24.14 ps against c15's 50.3 ps), both listed in `signoff/pending`; the slice passed so in c16 at `caaf963`. Run c18 of `19b9b8b`, with the top's clock-slew stage, the repeatable clock tree and the pinned thread counts, had no result at this README's commit; runs/signoff.csv is to be written anew from it. The slice has been compared between two builds from synthesis to its routed database; its ECO and the top's stages have not. The top's port skew met its limit by 19.5 ps in c15, after failing by 2.2 ps in c14; it depends on the ECO's port-clock rounds.
- The clock trees: the top's registers arrive up to 561.1 ps after `core_clk` at SS (budget 350 ps) and its hold buffers are 12.90% of its cells (budget 5%) in c15. The designed trunk of the design review (P1, P3) is still to build.
- The slice's utilization (51.06%, under its band's 51.63%, since the hold buffers fell in a frozen outline).
- RC correlation: slice 98 and top 58 of 500 paths over 5% in c15.
- The RTL check of the top rests 11 of 27,490 compare points on random cycles in c15 (`u_csr_cdc.hold_rdata` bits among them), and that of the slice 15 of 15,211 in c15; not traced (doc/design_review.rst).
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
