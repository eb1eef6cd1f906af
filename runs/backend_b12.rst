Back end b12: make signoff from a clean checkout, and the slice's ECO rule
==========================================================================

Pass b12 has two parts:

- **b12**: ``make signoff BACKEND_CORES=8 TOP_CORES=7 SLICE_SIGNOFF_JOBS=4
  TOP_SIGNOFF_JOBS=8`` in a fresh clone of commit ``0a81a1e`` with an empty
  build folder and an empty ``HOME``, started at 09:07. This is the first
  full run of the flow changes made after pass b11: two ECO rounds at the
  top with the port-clock step in the second (``160432b``, ``3e959f1``),
  the slices' early derate of 0.89 in the top's constraints (``715b748``),
  the top's tree and routes on the slice's pre-ECO views (``3b661b5``), and
  the rule that an ECO round after the first changes nothing when it finds
  setup and hold met (``ee160b6``). Rows slice-b12 and top-b12 in
  runs/runs.csv.
- **b12s**: the slice again from its ECO stage, with that rule mended
  (commit ``7607575``), in a copy of b12's slice build folder: ``make
  signoff-slice BACKEND_CORES=8 SLICE_SIGNOFF_JOBS=4`` in a fresh clone of
  ``7607575``, whose stage stamps kept synthesis to detailed route (their
  inputs' content unchanged) and ran the ECO stage and everything after it.
  Row slice-b12s.

The machine has 15 threads and 47 GB and no swap. With the top's detailed
route (26.7 GB at its peak) beside the slice's ECO route (15 GB), 4 GB were
left free at 10:45, and a 12 GB swap file was switched on at 10:46 as a
guard against the kernel's out-of-memory stop; no run was stopped, and the
swap was not used while it was watched.

The slice in b12: its ECO's rule skipped the round that it needed
-----------------------------------------------------------------------

Stage times from the stamps and logs (8 threads): synthesis to 09:08,
floorplan and placement to 09:15, tree to 09:18, global and detailed route
to 10:04 (detailed route 32 minutes), ECO to 10:53, swap, final and views to
11:01, sign-off (``-j 4``, beside the top's detailed route) to about 11:40.

The ECO's rounds on their own extraction (``5_4_eco_*.log``)::

    round 1  eco before: setup -79.6 ps, hold -15.1 ps   (160 cells added, 112 resized, 1 moved; full route, 0 markers)
             eco after: setup 2.5 ps, hold 3.5 ps, setup tns 0.0 ps, hold tns 0.0 ps
             max slew: u_response/_3970_/C 320.00 390.32 -70.32 (VIOLATED) ... 51 pins
    round 2  eco: round 2 changes nothing: setup and hold are met on the last extraction
    round 3  eco: round 3 changes nothing: setup and hold are met on the last extraction

Round 1 is the same as c11's (the same figures, cells and slew report, at 8
threads where c11 ran 6). In c11 the second round repaired those 51 pins
(51 cells added, 3 resized), and its sign-off passed ``electrical``. The
rule of ``ee160b6``, written after c11 and tried only on c11's round-2
database, where no pin was over its limit, looked at setup and hold alone;
so b12's slice kept the 51 pins, and its sign-off read (runs/slice_b12_signoff.txt)::

    FAIL  electrical   7 of 13 items passed, 398 s
            fail slew/func/SS: 51 pins over; worst u_response/_3970_/C 0.3664 ns (at most 0.32), u_response/_4009_/C 0.3664 ns (at most 0.32)
            fail slew/func/FF: 45 pins over; worst u_response/_3970_/C 0.3903 ns (at most 0.32), ...
    SIGNOFF FAIL qre_slice (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every other check passed: setup +2.5 ps at SS, hold +3.5 ps at FF
(``figures: setup_slack_ns=0.002473 hold_slack_ns=0.003547``), DRC, LVS,
IR, equivalence and the RTL check. ``lock`` reads N/A in a clone with no
locked limits beside it.

Fix (commit ``7607575``, ``flow/eco.tcl``): a round after the first skips
only when setup and hold are met and ``sta::max_slew_violation_count`` and
``sta::max_capacitance_violation_count`` are both 0 on the last extraction;
otherwise it prints the counts and repairs as before.

The slice again from its ECO stage (b12s)
----------------------------------------

``make signoff-slice`` in the fresh clone of ``7607575`` started at 12:05
on the copied folder. The stamps of synthesis, floorplan, placement, tree
and route read "inputs unchanged, kept", and the ECO stage ran from the
routed database (``5_3_fillcell.odb``)::

    round 1  (the same as b12's and c11's)  eco after: setup 2.5 ps, hold 3.5 ps, 51 pins over the slew limit
    round 2  eco: round 2 repairs: 51 pins over the slew limit, 0 over the capacitance limit on the last extraction
             eco: 51 cells added, 3 resized, 0 moved
             eco: 107 nets changed, 3976 more around the 53 changed cells and the last route's markers, 4032 wires removed, the other wires stand
             eco: 0 markers left by the detailed route
             eco after: setup 25.0 ps, hold 2.5 ps, setup tns 0.0 ps, hold tns 0.0 ps
    round 3  eco: round 3 changes nothing: setup and hold are met and no pin is over its slew or capacitance limit on the last extraction
    swap     eco swap: 0 hold swaps, 1 hold endpoints under the margin left: {u_issue/check_hdr[6]$_DFF_P_/D (2.5 ps)}

The ECO stage ended at 13:29 (round 2's route 13:27), the swap, final and
view stages followed, and ``signoff run -j 4`` ended at 14:01 (exit 0),
beside run c12's first stages. Sign-off (runs/slice_b12s_signoff.txt,
picture runs/qre_slice_b12s_routed.png)::

    SIGNOFF PASS qre_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    setup/func/SS 0.025023 ns (at least 0), u_input/u_req_queue/head[2]$_DFF_P_/QN to u_filter/g_way[0].u_sram/u_macro/addr_in[7]
    hold/func/FF 0.002457 ns (at least 0), u_issue/read_hdr[6]$_DFF_P_/QN to u_issue/check_hdr[6]$_DFF_P_/D
    port_skew/func/SS/core_clk 0.035396 ns (at most 0.0588), u_decide/hold$_SDFF_PN0_/CLK at 0.2193, mean 0.2547; 0 of 2778 port registers over
    slew/func/TT 40.303 ps (at most 60), u_response/g_table[6].line_q[35]$_DFF_P_/CLK; 0 of 4867 pins over
    drop/VDD 0.63386 % (at most 1), 4.44 mV at u_input/hold6921 (19.521, 46.17)

These are c11's figures: from the same routed database the ECO's rounds
made the same changes, at 8 threads where c11 ran 6.

Own checks on b12s (``make check-phys-slice``, ``check-stage-margins-slice``,
``check-rc-correlation-slice``, ``scan-shift-slice``, 14:08 on):

- physical fails on utilization alone: 51.25% against 51.63% to 54%; SLVT
  294 of 35,169 cells (0.84%), clock cells and delay cells pass;
- stage margins pass;
- RC correlation fails: 71 of 500 paths over 5%, worst +15.59% at
  ``u_response/u_held_gate/u_cell_copy4/ENA``;
- scan shift: 8 of 8 chains pass ("SCAN SHIFT PASS: 8 of 8 chains pass").

The top in b12
--------------

Stage times: synthesis to 09:16, floorplan and placement to 09:26, the tree
from 10:07 (after the slice's pre-ECO views) to 10:16, global route and
detailed route (95 minutes at 7 threads, 26.7 GB at its peak) to 12:09,
ECO from 12:09.

The ECO's first round (``5_4_eco_1.log``), the first run of the top's
constraints with the slices' early derate of 0.89::

    eco before: setup 44.8 ps, hold -33.3 ps, setup tns 0.0 ps, hold tns -4195.8 ps
    eco: round 1, clock leaves and constant nets mended, data nets in full, clock wires kept route
    eco: clock leaf clkbuf_leaf_64_core_clk_regs at 29.1 ps, 6 registers over 42.0 um split in two (1 dummy loads stay)
    ... (22 leaves split or resized)
    eco: 1 registers on the upper tree net of wire17428 at 115.3 ps moved to eco_register_split_0
    eco: 1 registers on the upper tree net of wire17432 at 65.2 ps moved to eco_register_split_1
    eco repaired, on the routed parasitics of the old nets: setup 44.8 ps, hold 10.0 ps, setup tns 0.0 ps, hold tns 0.0 ps
    eco: 1674 cells added, 5 resized, 21 moved
    eco: 983 clock nets, 20509 more data nets routed again
    eco: 2984 nets changed, 13949 more around the 1699 changed cells and the last route's markers, 35588 wires removed, the other wires stand

Before the round the top's hold reads -33.3 ps with -4,195.8 ps in all;
the derate's share of it was not separated. The round's detailed
route had 12,430 markers after its first iteration and was in its second
at 13:11, when b12 was stopped by hand: with the slice failing on the ECO
rule, and the top's two ECO rounds, swap, final and sign-off still ahead
(about four hours at this pace), the run could not end in a signed-off
pair, and its threads went to run c12 below. The top's ECO result,
sign-off and own checks of b12 do not exist.

What failed, was skipped or stays unchecked
-------------------------------------------

- The slice of b12 failed sign-off on slew at 51 pins, because of the ECO
  rule of ``ee160b6``, which had been tried on one database only; it is
  mended in ``7607575``.
- The top of b12 was built on b12's slice views, the slice before the
  mended rule; b12s's slice differs from it by the second round's cells.
- The refit of the RC table (below) was a probe; the table is unchanged.
- b12s is the slice's ECO stage and all after it, run in a copy of a
  clean-checkout run's build folder at a later commit (``7607575``, which
  changes ``flow/eco.tcl`` only); it is not itself a clean-checkout run.
- The top's second ECO round, with the port-clock step, has still not run
  in the flow; the top's only sign-off pass remains b11t (stage by stage).
- Run c12 (below) had not ended when this record was written.

Run c12: make signoff from a clean checkout of 7607575
------------------------------------------------------

``make signoff BACKEND_CORES=8 TOP_CORES=7 SLICE_SIGNOFF_JOBS=4
TOP_SIGNOFF_JOBS=8`` in a fresh clone of ``7607575`` with an empty build
folder and an empty ``HOME``, started at 13:11 with the threads that b12
had used. By 14:20 the slice had reached its ECO (route stamp 14:14) and
the top its tree on the slice's pre-ECO views, each within a few minutes of
b12's times from its start.

b12's stage times give the length of a whole run at these thread counts:
the slice to its sign-off in about 3 hours (with the second ECO round that
c11 and b12s needed, about 40 minutes), the top to the end of its detailed
route in 3 hours, its two ECO rounds about 3 hours (round 1 routes every
data net again; b11t's hand round with the port-clock step took 87
minutes), its swap, final stage and sign-off about 1 hour: about seven and
a half hours, more than one working session. No stamp holds a thread count,
so the run can be resumed from a fresh clone of ``7607575`` on the kept
build folder: the stamps keep each finished stage whose inputs' content is
unchanged, and a stage cut off by the end of a session runs again from its
start. Such a resumed run is one ``make signoff`` of one commit from an
empty build folder, but not one uninterrupted run.

The slice within c12 (row slice-c12, runs/slice_c12_signoff.txt): route
stamp 14:14, ECO 15:34 (round 1 as in b12, round 2 repaired the 51 pins,
round 3 "changes nothing: setup and hold are met and no pin is over its
slew or capacitance limit"), swap 15:35, final 15:37, views 15:40, and its
``signoff run`` inside ``make signoff`` ended at 15:57::

    SIGNOFF PASS qre_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: ... setup_slack_ns=0.025023 hold_slack_ns=0.002457 ...

So the slice has now passed sign-off from a clean checkout in one run with
no stage run by hand, with b12s's figures. The top's detailed route ended
at 15:49 (68 minutes, 0 markers, 26.6 GB) and its first ECO round began
at 15:49::

    eco before: setup 44.8 ps, hold -33.5 ps, setup tns 0.0 ps, hold tns -3961.0 ps

(b12: -33.3 ps, on the slice views from before the second round.) The run
was still in that round when this record was last written; the own checks
of c12 had not run.

Probe: the RC table fitted again on c11
---------------------------------------

``make rc-fit`` on slice-c11's global-route database and final extraction
(into a scratch folder; the committed table is unchanged), 2 threads, 09:12
to 09:21::

    layer   length %  R factor  C factor
    M2         28.01    0.9101    1.1811
    M3         33.06    0.4236    0.4079
    M4         29.30    1.5087    1.2451
    M5          9.62    0.2074    0.2503
    C global route, table as it is            12.91     38.06   450.72   (aggregate %, median %, 95th %)
    C global route, fitted table              -3.33     44.49   466.37
    500-path correlation of qre_slice, table before: ... worst |error| 15.59% (+15.59%), median |error| 1.88%, mean error -0.60%, over 5%: 71
    500-path correlation of qre_slice, table after:  ... worst |error| 11.99% (-11.99%), median |error| 2.94%, mean error -3.28%, over 5%: 171

The fit brings the aggregate capacitance to within 3.3%, but the per-net
error has a median of 38 to 44% either way, and the factors it finds for M3
and M5 (0.41 and 0.25 of the kit's capacitance) are not physical: the nets
of the global route lie on other layers and other paths than those of the
final route, which the ECO's first round routes again in full. On the
fitted table 171 of 500 paths are over 5% (71 before). The table was not
changed; the cause stays the route that lies between the two figures.
