Back end b05: way pairs, clock gates at their sinks, the fitted RC table
========================================================================

Pass b05 rebuilt both levels from synthesis with the per-layer RC table
fitted to pass b04's extraction, a new slice floorplan and clock tree, hold
repair on global-route parasitics at the slice, and buffer trees on the
top's constant nets. It ran by ``make signoff`` in the build folder of pass
b04 with the flow of commit ``53fa83f``; the front-end stages reran because
the platform changed, so every stage of both levels is new. It was not a
run from a clean checkout. The RTL is the frozen one (commit ``c05d13a``).

Changes for this pass
---------------------

**RC table.** ``make rc-fit`` fitted the kit's per-layer R and C to both
levels' b04 extraction, least squares over the nets of the 500 worst setup
paths of each level (3,042 nets). It changed M2 most (R x 0.70, C x 0.88)
and raised C by 5 to 20% on M3 to M7; the aggregate C error of the
global-route estimate went from -1.32% to +1.91% and the R error from
+16.95% to +3.80%. Re-timed on the b04 slice, its 500-path correlation moved
from 0 paths over 5% (worst -4.97%) to 2 (worst -5.08%). The table is in
``flow/rc_fit.tcl`` with its generator's header.

**Slice floorplan.** The ways are mirrored in pairs (way 0 and 2 MY, ways 1
and 3 R0) so that each pair faces its pins into one 16 um channel, and the
tap step cuts the rows 8.1 um either side of each way and 1 um north of the
row. A hard placement blockage over the row was tried first: the global
placer still let 100 cells into it, and the legalizer then failed on the tap
step's end cells inside it (DPL-0033, 656 cells "not in rows"). With the
rows cut, the read registers and hold buffers stand north of the row. The
floorplan check now holds the pairs, channels and keep-out, and failed on
the b04 floorplan seven ways (runs/check_floorplan_bad_input.rst).

**Slice clock tree.** Every clock gate is copied once for each group of at
most 16 of its registers within 30 um, and each copy (ICGx3) is placed at
its group's centre (54 gates, 347 copies). The tree is built on ``core_clk``
alone (``-clk_nets core_clk``), down to the free registers and the gates'
clock pins. In b04 the tree builder had padded the free branches with six
delay buffers (130 ps) to match the gated subtrees; in b05 it inserted one.
Each way's clock pin has a BUFx12f of its own just north of its pin, fed from
the free tree net that brings it nearest 40 ps before its read registers::

    cts gates: 54 gates, 347 copies, ICGx3_ASAP7_75t_R at most 16 sinks over 30 um
    cts: u_filter/g_way\[0\].u_sram/u_macro/clk by sram_clkbuf_0 from clknet_3_1_0_core_clk at 232.9 ps, read registers at 273.8 ps (64), target 233.8 ps
    cts: u_filter/g_way\[1\].u_sram/u_macro/clk by sram_clkbuf_1 from clknet_1_1_0_core_clk at 192.1 ps, read registers at 269.3 ps (64), target 229.3 ps

Two variants of the tree builder's clustering (sinks 30 a cluster within
60 um, and the same for the gates with ``-balance_levels``) were tried on
the b04 placement and moved the median register by less than 10 ps; they
were not kept.

**Hold repair at global route.** Hold is repaired on global-route
parasitics with a 10 ps margin at the slice. The repair took 17 minutes for
1,476 endpoints on 8 threads. Writing the global-route parasitics to SPEF
and repairing against them annotated was tried on the b04 placement and was
no faster (still in its first iteration after 7 minutes); it was stopped.
The top keeps placement parasitics and a 40 ps margin, since at that rate
its repair would take about an hour.

**Static nets.** ``flow/static_nets.tcl`` rebuilds ``scan_en`` and
``test_mode`` of the top as buffer trees by position (groups of at most 16
loads within 50 um, repeaters every 100 um), joined through the timing
engine's commands and with every new net's loads counted::

    static nets: scan_en, 7505 loads, 184 removed, 11 levels, 840 buffers
    static nets: test_mode, 8 loads, 0 removed, 5 levels, 7 buffers
    static nets: 14 repeaters
    static nets: loads checked on 865 nets

The slice does not run it in this pass; its ``scan_en`` is as repair left it.

**The top's RTL check.** The top's synthesis reads unpacked arrays as
flops (``--no-implicit-memories``). As a memory, ``u_staging``'s
``line_state`` (32 x 2 bits) had been widened to 2 x 32 bits, whose flops
took names that the RTL check paired with other registers; that was the
whole of b04's 1,801 register differences. The top has 23,839 cells after
synthesis against 23,888.

Slice
-----

Placement met its margin (setup +100.0 ps at placement parasitics,
utilization 49.2% before the tree). At the tree the registers arrive at 192
to 300 ps at SS on placement parasitics (median 275 ps; b04's tree, read the
same way, had a root chain of six delay buffers and its gated registers
near 300 ps), and its repair inserted 1,096 hold buffers. Global routing
left no overflow (b04: 50 gcells one track over): setup -93.5 ps before
repair and +23.3 ps after, hold -56.6 ps before the hold repair and +1.2 ps
after it on its own parasitics; the fresh global route of the repaired
design read setup -22.8 ps and hold -31.2 ps. The detailed route ended with
no marker in about 35 minutes on 8 threads.

The routed slice holds 3,183 hold buffers, 9.06% of its 35,116 logic cells
(b04: 16,656, 33.9%). Of the 2,450 cells that the buffer chains feed, 1,952
are scan inputs: most of what is left is scan hops between leaves, which
stitching the chains leaf by leaf would take away. The routed slice's
Liberty view gives a clock tree path of 171 to 294 ps at SS (b04: 266 to
476 ps) and 111 to 200 ps at FF.

Sign-off of the slice (make signoff, rerun after the pending rows were
brought in line, excerpt in ``slice_b05_signoff.txt``):

.. list-table::
   :header-rows: 1

   * - figure
     - b04
     - b05
   * - setup at SS
     - -107.1 ps (56 endpoints)
     - -14.5 ps (8 endpoints)
   * - hold at FF
     - -62.7 ps (3 endpoints)
     - -31.4 ps (132 endpoints)
   * - clock slew at TT
     - 268.6 ps (13 pins)
     - 62.6 ps (1 pin)
   * - port skew at SS
     - 170.8 ps
     - 57.5 ps (passes)
   * - pins over 0.32 ns at SS
     - 104, worst 0.879 ns
     - 49, worst 0.383 ns
   * - static drop, VDD
     - 1.058%
     - 0.679% (passes)
   * - routing and LVS
     - one M4 short at way 3
     - pass
   * - utilization
     - 59.59%
     - 51.99%

The first slice sign-off inside ``make signoff`` ended SIGNOFF FAIL with the
same figures, because the pending rows for routing, LVS and IR drop, written
for b04's short and drop, now had nothing under them. The rows were brought
in line and the slice's sign-off was run again on its own (``make
signoff-slice``, nothing rebuilt): SIGNOFF OPEN, 25 checks passing, open
slack, clocks and electrical.

Top
---

The top was synthesized again (the platform changed, and the top now reads
unpacked arrays as flops), placed with its constant nets as buffer trees and
clocked by the b04 method against the b05 slice's views::

    cts balance: blocks' pins now 254.3 ps, top registers 465.7 ps
    cts gates: core_clk registers now at 469.3 ps, gates from -29.3 to +45.0 ps

The tree's repair inserted 12,851 hold buffers and stopped at -117.3 ps
(RSZ-0064, ``u_rsp_synth`` lane 0 ``out_valid`` SI). Global routing left no
overflow; hold repair on placement parasitics brought the total of hold
buffers to 28,050 (47% of the top's cells), and the fresh global route read
setup +18.5 ps and hold -67.7 ps (b04: -6.6 ps and -98.3 ps). The detailed
route ended with no marker in about 70 minutes on 8 threads (23 GB).

Two top trees were tried on the side and not kept, both at the tree stage
on placement parasitics. A designed trunk (root at the pin, a repeater in
the middle channel, a spine in each strip tapped at the five channel
heights, a spine feeding the slice pins, and the registers beside each
slice on a tap at its pin), on the b04 placement with the b04 slice views,
put the top's registers at a mean of 554.6 ps (b04: 544.4 ps) and left hold
at -91.3 ps after the tree's repair (b04: -116.4 ps), because the slice's own
tree then took 371 ps. The slice's gate copies applied to the top, on the
b05 placement with the b04 slice views, put the top's registers at 610.6 ps
and left 9,444 hold endpoints before repair; the tree builder inserted 110
delay buffers to balance the copies.

Sign-off of the top (``make signoff``, excerpt in ``top_b05_signoff.txt``):
SIGNOFF OPEN, 24 checks passing, among them DRC, LVS, routing, IR drop,
power, structure, crossings, gatesim, bench, coverage and mutants.

.. list-table::
   :header-rows: 1

   * - figure
     - b04
     - b05
   * - setup at SS
     - -13.7 ps (5 endpoints)
     - -16.0 ps (6 endpoints)
   * - hold at FF
     - -110.9 ps (127 endpoints)
     - -75.8 ps (30 endpoints)
   * - removal in shift at SS
     - -42.9 ps
     - -13.6 ps
   * - port skew at SS
     - 184 ps (14 port registers)
     - 188.6 ps (104 port registers)
   * - clock slew at TT
     - 78.4 ps (1 pin)
     - 87.8 ps (19 pins)
   * - pins over 0.32 ns at SS
     - 54, worst 1.096 ns (test_mode)
     - 17, worst 0.462 ns (a repair buffer's net)
   * - rtl
     - 1,801 registers differ or unmatched
     - 6 registers undecided, and the slices' scan_in pins
   * - static drop
     - 0.63% (README) / 0.727% (report)
     - 0.758%

The port skew and the worst hold endpoints sit on the late gated branches of
``u_egress`` and ``u_rsp_synth`` (registers up to 618.9 ps against the top's
mean of 430.4 ps at SS). The latest of them, ``u_egress`` lane 1
``in_ready``, is clocked at 649.9 ps at SS on the routed parasitics (a
session of its own on ``6_final.odb`` and ``6_final.spef``): four delay
buffers at the root that meet the slices (120 ps), the tree's five levels to
326.9 ps, and then two repeaters that the tree builder's net repair put on a
long branch (``wire17548``, ``max_length17547``) and the leaf
``clkbuf_leaf_66``, 74, 79 and 74 ps each. That long branch east of the
slices is the fault that finding P3 describes. The removal miss shrank with
the shorter tree; no constraint was changed for it.

ECO on the routed database (trials, not kept)
---------------------------------------------

``flow/eco.tcl`` was rewritten to route only what the ECO touches. The
first trial of b04 had failed for four reasons, each seen in a run of its
own: the extraction rewrote every net's stored wire in place, which the
detailed router then read as broken; the router's first pass loads every
routed net into each tile (over 12 GB on three threads); the incremental
global route saved guides for every net again; and the router crashed at
the end on new cells without pin-access data. The script now copies every
wire before extracting, keeps guides only on the touched nets, hands the
router the other nets' wires as fixed shapes, rebuilds pin access, and gives
each standing net its wire back, stopping if any standing wire differs.

On the b04 slice (three threads): 50 BUFx2 for 38 hold endpoints, 98 nets
routed, 0 of 51,155 standing wires changed, hold from -62.7 to +5.2 ps,
7.6 minutes, 7.4 GB, and 10 shorts left by the router (9 on M2, 1 on M3,
between touched nets and standing wires). On the b05 slice its extraction
read -14.5 and -31.4 ps, the figures of sign-off; the repair changed 245
cells (2 new hold buffers) for 158 endpoints with RSZ-0064, and the run then
crashed in ``dbWire::destroy`` while giving the standing nets their wires
back. The stage stays off (``ECO=0``), and both levels' last misses stand.

Scan chains leaf by leaf (after the pass)
-----------------------------------------

After the pass, ``flow/scan_restitch.tcl`` reorders each slice chain once
the tree stands and before the tree's hold repair: the chain keeps its
members and its two ends, and the flops of one clock leaf follow one
another. Run on the b05 slice's placement with the b05 settings otherwise
unchanged (the tree stage alone, in a folder of its own)::

    restitch: 3264 scan inputs moved, hops between leaves 3303 before and 612 after
    [INFO RSZ-0046] Found 102 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 124 hold buffers.

against 969 endpoints and 1,096 hold buffers at the same stage of the pass.
The netlist written after that tree shifts every chain correctly with the
rewritten chain list (``tests/scan/scan_shift.py``, one load: ``SCAN SHIFT
PASS: 8 of 8 chains pass``). The slice sets ``QRE_RESTITCH = 1``; the top
does not, since its chains run through the slices.

The same folder was then taken through the global-route stage (8 threads).
The repair on global-route parasitics found 486 hold endpoints and stopped
at -23.7 ps against its 10 ps margin (RSZ-0064); the fresh global route read
setup -1.6 ps and hold -29.1 ps (pass b05: -22.8 ps and -31.2 ps). The
slice then holds 1,017 hold buffers, 3.09% of its 32,960 logic cells (pass
b05: 3,183, 9.06%). No detailed route or sign-off has run with it yet.

Own checks
----------

Run on b05 in three calls of ``flow/signoff_checks.sh`` side by side (the
one started by ``make signoff``, one for the slice's checks after its
sign-off, one for the top's), with these results. The summary that the call started by ``make signoff``
wrote::

    qre_slice.scan_shift             scan-shift-slice             PASS
    qre_top.scan_shift               scan-shift-top               PASS
    qre_slice.physical               check-phys-slice             PASS
    qre_top.physical                 check-phys-top               PASS
    qre_top.flat_timing              check-flat-timing            OPEN
    qre_slice.rc_correlation         check-rc-correlation-slice   OPEN
    qre_top.rc_correlation           check-rc-correlation-top     OPEN
    qre_slice.stage_margins          check-stage-margins-slice    PASS
    qre_top.stage_margins            check-stage-margins-top      PASS
    qre_top.reset_xcheck             xcheck                       PASS
    qre_top.clock_tree               check-clock-tree             OPEN
    own checks: every check passed or is listed as open

In detail:

- physical targets: both pass (slice utilization 51.99%, SLVT 0.87%);
- stage margins: both pass;
- RC correlation: slice 7 of 500 paths over 5% (worst -5.97%, median
  1.01%), top 51 of 500 (worst +23.40% at a clock gate's enable in
  ``u_host_ingress``, median 1.67%); fitted again to the b05 slice (a trial
  table outside the checkout) the slice would have 4 over (worst -5.39%);
- clock tree: fails at both levels (table in the Status of the README);
- flat timing: setup -16.0 ps at SS, hold -75.8 ps at FF in both modes;
- four-state reset check: passes; scan shift: slice 8 of 8 chains, top 9 of
  9 chains.

What failed or went unchecked
-----------------------------

- Neither level is signed off; the misses are rows of ``signoff/pending``.
- The slice's insertion (190 to 301 ps) and the block's (369 to 619 ps) miss
  their budgets, and the top's hold buffers are 47% of its cells. The top's
  designed trunk (P1, P3) is not built.
- Scan chains were not stitched leaf by leaf in the pass, so most of the
  slice's hold buffers sit on scan hops; the restitching step is in the flow
  now, tried at the tree only.
- ``flow/static_nets.tcl`` does not run in the slice, whose ``scan_en``
  meets the slew limit since the way row was cleared.
- The ECO stage is off.
- ``make signoff`` itself exited with a failure, from the slice's first
  sign-off (stale rows); the own checks it started ended with every check
  passing or open.
- The RTL change that chains the slices in the top's RTL (and takes away the
  ``tool:`` rows) is not in the checkout.
- ``make signoff`` did not run from a clean checkout.
