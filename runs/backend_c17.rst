Run c17: the top's clock slew at TT and repeatable clean builds
===============================================================

What failed
-----------

``make signoff`` of ``6a9e4b1`` from a clean checkout, run on two other
machines, ended with SIGNOFF FAIL at the top on two items that
``signoff/pending`` did not cover::

    qre_top:clocks:slew/func/TT: 60.306 ps (at most 60), u_park_queue/write_word[3]$_DFF_P_/CLK; 3 of 8354 pins over
    qre_top:clocks:slew/shift/TT: 60.306 ps (at most 60), u_park_queue/write_word[3]$_DFF_P_/CLK; 3 of 8354 pins over
    qre_top:record:setup_slack_ns: 0.02414, recorded as 0.050256 (within 0.0235)

The recorded 50.3 ps came from run c15, which ran on a copy of c14's build
folder and was never a clean-checkout run. Neither item has been met since:
this record says what was changed for each and what was run on it.

Clock slew at TT
----------------

The ECO's rounds (``flow/eco.tcl``) judge clock leaves at the slow corner
on their extraction before their own route, and no step judged a clock pin
after the last round's route. ``59cd79b`` adds the top's clock-slew stage
(``top-eco-clock``, ``flow/eco_clock.tcl``, ``flow/qre_top/eco_clock.cfg``;
doc/flow.rst, section Levels and stages) between the ECO's rounds and the
swap stage: on its own extraction of the rounds' result, timed with the
typical Liberty alone, every clock pin over 57 ps has its net's driver made
stronger in place or, where that is the strongest already, split, and only
the nets around the changed cells are routed again. ``1f98f8b`` narrows the
pins it judges to the clock pins of registers, clock gates, macros and
blocks, after the first form's trial below.

Trial on a copy of the slice (scratch folder, limit 60 ps then 57 ps,
4 threads, typical Liberty of the kit and the slice's SRAM): the routed
slice of this run's part 1 before its ECO (``5_route_pre_eco.odb``), with
its own extraction.

- First form, every load pin of the clock network: 158.9 ps at TT at
  ``sram_clkbuf_1/A``, and the inputs of eight more upper-tree buffers over
  88 ps; it made nine upper-tree buffers ``BUFx24``, which would move every
  arrival below them. Sign-off judges the sinks' clock pins (this layout's
  slice passed at 40.3 ps of clock slew in c14 and c15), so the session was
  stopped and the stage changed (``1f98f8b``).
- Second form: 5,272 clock pins, the worst 61.4 ps at
  ``u_tracker/g_entry[6].line_q[4]$_DFFE_PP_/CLK``; nine pins over 57 ps on
  one net, whose driver, the clock-gate copy
  ``u_tracker/g_entry[6].u_gate/u_cell_copy4``, went from ICGx3 to ICGx5;
  4 nets changed, 93 more around the changed cell lost their wires. The
  incremental global route and the detailed route's first iterations ran
  (0th iteration 13,299 violations, as the ECO's incremental rounds show
  before the router clears them); the detailed route had not ended at
  06:15, under three other runs on 15 cores, so the stage's write and its
  second round's reading are not yet seen.

The stage has not yet run inside ``make signoff`` on the top, and its split
of a driver that is already the strongest has not run on any database.

Repeatable builds
-----------------

Clean checkouts of the same flow have given two slice layouts: the slice's
ECO round 1 began at setup -79.6 ps and hold -15.1 ps in c12, c13 and c16,
and at +26.3 ps and +2.3 ps in c14 and in this run's part 1. A second
clone of ``1f98f8b`` with its own build folder
(``make slice-route NUM_CORES=12 BACKEND_CORES=8``, beside part 1 on the
same machine) was compared stage by stage with part 1: synthesis
(``1_2_yosys.v``), floorplan and global placement were equal byte for byte,
as were the back end's placement databases (``3_4_place_resized.odb``,
``3_place.odb``), but the clock-tree stage's databases differed. The first
difference in its log is the feed of the SRAM clock buffer of
``u_filter/g_way[0]``::

    part 1: cts: u_filter/g_way\[0\].u_sram/u_macro/clk by sram_clkbuf_0 from clknet_3_2_0_core_clk at 237.7 ps
    clone:  cts: u_filter/g_way\[0\].u_sram/u_macro/clk by sram_clkbuf_0 from clknet_3_1_0_core_clk at 232.9 ps

and the hold repair after it left 126 hold buffers in one and 122 in the
other. ``flow/cts.tcl`` took the candidate feeds above the first of the
SRAM's read registers after ``lsort -unique`` on their database handles,
which sort by memory address, so the first register changed from run to
run; ``flow/port_clocks.tcl`` ordered the top's port registers the same
way. ``43a56fe`` sorts both by instance name. After it, the same pair of
builds (part 2 of this run and the clone) wrote clock-tree databases equal
byte for byte (``4_cts.odb``, 04:42 and 04:43). Their route stages ended
with logs equal line for line except for run times (global route, its
repairs, and every detailed-route iteration with its violation count and
wire lengths), and the instances and their places in ``5_1_grt.odb`` equal,
but the databases of global and detailed route differ byte for byte
(``5_3_fillcell.odb``: 8d3e0f6f and 123e899b in their first digits); what
differs in them (wires, guides or stored data) was not traced.

This is a likely cause of the two slice layouts and of the top's setup
figure moving between clean runs by more than the record's 2% of the
period. It has not been shown that no other step of the back end varies
from run to run: the ECO stages and the top's stages have not been
compared between two builds.

The run
-------

c17 is ``make signoff NUM_CORES=12 BACKEND_CORES=8 TOP_CORES=12
TOP_ECO_CORES=14 SLICE_SIGNOFF_JOBS=8 TOP_SIGNOFF_JOBS=12`` in a fresh clone
with an empty build folder and an empty ``HOME`` (``env -i`` with the
tools' ``PATH``, ``FLOW_HOME`` and ``PYTHON_EXE`` only), the locked limits
beside the clone, in three parts on one build folder:

- part 0, ``6a9e4b1``, 01:01 to 01:05: stopped in the slice's floorplan
  (synthesis kept) to add the clock-slew stage and ``--record``;
- part 1, ``59cd79b`` (moved to ``1f98f8b`` at 04:10, which changes only
  ``flow/eco_clock.tcl`` and documents), ``SIGNOFF_FLAGS=--record``, 01:05 to
  04:36: stopped in the slice's ECO round 2 and the top's detailed route
  once the clock-tree stage was found to vary;
- part 2, ``43a56fe``, from 04:36: every stage before the clock-tree stages
  kept by its stamp, the clock tree of both levels and every later stage
  run again.

At 07:15 part 2 was in the slice's ECO, and the top's clock tree ran on the
slice's routed views (the slice's detailed route took from 04:42 to about
07:00 beside the second build and the trial). Part 2 has no verdict at either level, and
runs/signoff.csv still holds c15's figures. c17's build folder was lost
with its machine before a verdict, and c17 has none; run c18
(runs/backend_c18.rst) took its place from an empty build folder.

CI
--

A fresh clone of ``b1ea847`` ran ``.ci/run`` with an empty ``HOME`` to exit 0
in 2,779 s (46 minutes, beside run c17, the second build and the trial).
