# Turnstone-QRE

Turnstone-QRE is the quiesce and rejoin engine of one coherent root port of a server processor. It sits between the host coherent fabric (west) and the CXL.cache link of a cache-holding accelerator (east). It keeps a snoop filter of the lines that the device may hold, answers host snoops that miss it, recalls lines from the device, sweeps every device-held line out during quiesce, parks requests that must not reach the device yet and replays them later, and answers for a failed device with invalid or poisoned responses. A 32-bit register port on its own clock controls it.

The block is built in ASAP7 at 850 MHz as `qre_top` with four copies of one hardened partition, `qre_slice` (`u_slice0` to `u_slice3`), and 18 SRAMs: four `fakeram_256x64` ways in each slice, and a `fakeram_256x128` park-and-replay queue and a `fakeram7_64x256` recall data staging memory at the top. The specification is in `doc/` (start with `doc/interface.rst` for the ports and registers and `doc/plan.rst` for the structure).

![qre_top after detailed placement, slices in the centre column, the two SRAMs in the west strip](runs/qre_top_placed.png)

## Status

Every figure below was measured on the RTL of commit `c05d13a`, which is unchanged since. The design is **not signed off**. Both levels are placed with their clock at 1.176 ns. The top reaches global routing with no overflow (runs/top_b01_clock_tree.rst); the slice's first detailed route is cut short (runs/slice_b01_backend.rst). The slice's first sign-off run on that database is in `build/signoff/qre_slice`; its misses so far (setup -292 ps at SS, hold -132 ps at FF, 2,827 router markers and the DRC and LVS faults at them, slew, clock slew and port skew, port buffers, and a gate-level failure of every bench run at cycle 8, where the register port's outputs are not yet low from a random start while reg_rst_n is asserted) stand in `signoff/pending`. The top has no sign-off run beyond the early checks.

| target | limit | measured | run |
|---|---|---|---|
| host requests per 1,000 cycles, sustained | at least 1000 | 1000 | `signoff run --only bench`, qre_top, run test=workload |
| west port to east port, no contention | at most 10 cycles | 9 | same, run test=latency |
| quiesce sweep at half host load | at most 512 cycles | 392 | same, run test=sweep |
| slice setup at SS after placement (135 ps margin) | WNS at least 0 | +92.0 ps | runs.csv slice-r06 |
| top setup at SS after placement | WNS at least 0 | +65.6 ps | runs.csv top-r04 |
| SLVT share | at most 32% | 0.4% slice, 0.0% top | slice-r06, top-r04 (`make slice-check`, `make top-check`) |
| slice outline | 1.6:1, 54% final | 157.68 x 99.36 um (1.587:1), 49.2% placed | slice-r06 |
| top outline | 1:1.5, channels at most 10 um | 298.51 x 447.36 um (1:1.499), 9.984 um channels | top-r04 |
| slice cells (planned 26,000) | size check 1.5 x 52,000 | 32,289 synthesized | slice-r06 |
| top cells of its own (planned 16,000) | size check 1.5 x 32,000 | 23,888 synthesized | top-r04 |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | top 27 / 17, slice 27 / 15 | `signoff run --only mutants` of each level |
| coverage, lines and branches | 90% | passes at both levels | `signoff run --only coverage` |
| sign-off setup and hold, SS and FF, both modes | no negative slack | slice: setup -292 ps (SS, func), hold -132 ps (FF); top not measured | slice sign-off run on its first routed database |
| static IR drop | 1.0% slice, 1.5% top | not measured yet | |
| RC correlation, 500 worst paths | within 5% | not measured yet | |
| stage margins | no miss over 25 ps | not measured yet | |

## Closed and open

Closed: the specification, the design-review table and integration notes in `doc/`; two Murphi models (`make model` passes six runs, `make model-counterexamples` shows each of 18 rules failing when it is switched off); the full RTL of both levels; the self-checking testbench with its twelve runs, which pass at both levels; the constraints of both levels and modes; the flow library with its floorplans, power grids, scan insertion and stitching; both levels through detailed placement with positive setup slack at SS.

Open, each listed in `signoff/pending` or below:

- Clock trees, routing, GDS, hand-off views and a full sign-off run at both levels. The back-end stages exist (`flow/backend.mk`). The slice has a clock tree (setup +60.9 ps, hold +0.3 ps with CTS parasitics) and global routing without overflow, but its hold at global-route parasitics was -183.7 ps before repair and its detailed route left 13,684 markers after the first iteration. The top's tree reaches the slices' clock pins about 520 ps early against its latest registers, with hold at -127.3 ps after repair, and stops at global routing.
- The RC table is not yet fitted to this block's extraction, and the views of the slice used by the top come from its clock-tree database, so boundary timing at the top is an estimate.
- The project's own checks for flat timing, RC correlation, stage margins and the scan shift simulation are not written yet. The four-state reset check (`make xcheck`) and the floorplan and scan check (`make slice-check`) exist.
- The size estimates of the plan are exceeded (slice 32,289 cells against 26,000, top 23,888 against 16,000), within the size check's bound.
- `make model-full`, the uncut failure configurations of the models, needs about 20 GB; its pipeline run was stopped by the memory limit in its last run (`doc/models.rst`).
- The gate-level bench failure at the start of reset is not traced yet: either the register block's outputs need an asynchronous path to their reset value, or the bench judges them before a reg_clk edge has passed in reset.
- RTL freeze is not declared: it follows the first full pass.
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
