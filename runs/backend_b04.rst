Back end b04: the top rebuilt with test_mode driven, run by make signoff
=======================================================================

Pass b04 is the first whose sign-off reports come from ``make signoff`` as a
whole: one call rebuilt every stage whose inputs had changed, signed off both
levels with ``signoff run``, ran the project's own checks and wrote the views
(log excerpts below). It ran in the build folder of pass b03, so stages whose
inputs were unchanged were kept (the front end of both levels); it was not a
run from a clean checkout. The RTL is the frozen one (commit ``c05d13a``).

Changes for this pass
---------------------

**The top's test_mode.** The placement step of the top that buffers
``test_mode`` now joins the loads under the net name that ``make_net``
returns (commit ``d612017``). On the b04 placement ``test_mode_buffer``
drives ``test_mode_buffered14022`` with its 8 loads: the two reset
synchronizers' bypass muxes (two pins each) and the four slices'
``test_mode`` pins.

**The slice's GDS view.** Sign-off of the b03 top found the slice "not drawn
as in its library" and traced no connection. The top's GDS merge joins cells
by name, and the flow writes vias as cells named after their shape, such as
``VIA_VIA56_3_2_66_58``. The top writes vias of the same names with other
enclosures, so the slice's copy inside the top's GDS drew its M5-M6 vias
0.248 um tall instead of 0.192 um, and every cell that both levels use drew
each shape twice. Comparing the slice cell of the b03 top's GDS with the
slice's own GDS (KLayout, cell by cell) showed 213 of 219 child cells with
doubled shapes and the via cells with other bounding boxes. The 12
M6.AUX.3 markers of the b03 top (M6 may not bend) stand at local y 2.35 um
inside ``u_slice3``, in pairs 0.104 um apart every 2.7 um, which fits the
wider via enclosure standing out of the slice's own M6; that was not traced
further, and this pass's sign-off shows whether they went with the fix. ``flow/view_gds.py`` now
writes the slice's GDS view with a ``qre_slice_`` prefix on every cell that
the kit's libraries don't hold (13 via cells), and ``make views`` uses it.

**make signoff.** The slice's sign-off now runs beside the top's back end,
the top's sign-off waits for it (its check ``levels`` reads the slice's
report), and the own checks and the views run beside the top's sign-off
(``make -k -j4``). A signoff run that ends FAIL is written down and fails
``make signoff`` at the end without stopping the other parts. The ``-k``
first reached the flow's own make too: a detailed route that was stopped went on to the fill step. Every call of the flow now carries
``--no-keep-going``.

**Hold buffer cap.** The cap on new hold buffers at global route is set for
each level: 40% on the slice as before, 60% on the top, on the reading that
the top's repair had stopped at the 40% cap in b03 (17,077 buffers, -51 ps
left, RSZ-0064). That reading was wrong: with 60% the repair inserted the
same 17,077 buffers and stopped at the same -51.0 ps
(``u_containment/hold_status[1]`` SI), so something other than the cap ends
it, and the comments in ``flow/global_route.tcl`` and the top's
``backend.cfg`` that name the cap as the cause are wrong too. They were left
as they are in this pass, since they are inputs of the stages that made its
figures; the cause is not traced.

Delay cells for hold repair (not kept)
--------------------------------------

The platform bars every ``*xp*`` cell, the kit's delay cells HB1xp67 to
HB4xp67 among them, so hold repair strings BUFx2 cells. Freed for the repair
at global route alone, on the slice's b03 tree (placement parasitics, three
threads): 5,070 new cells for +6.5% area instead of 13,194 for +12.1%, with
every endpoint at the 40 ps margin, and setup at +0.1 ps instead of +10.8 ps.

In the flow (with the stage's setup margin kept) the fresh global route then
read setup -432.1 ps and hold -188.1 ps, against -82.9 ps and -99.7 ps with
BUFx2 alone. Placement parasitics of the same database read +31.9 ps and
+6.4 ps. The worst setup path ran through an HB4xp67 in front of way 2's
``wd_in[9]``: routed, it drove 40.9 fF with 997 ps of slew (389 ps of delay),
and the BUFx2 behind it took 440 ps more. The weak delay cell meets the long
routes of the crowded way-row channels. The trial was stopped during its
detailed route and the flow went back to BUFx2; its databases were
overwritten by the rerun, which reproduced b03's slice global route exactly
(13,159 hold buffers, setup -82.9 ps, hold -99.7 ps).

ECO on the routed database (trial)
----------------------------------

A trial of ``flow/eco.tcl`` on the b03 slice's routed database, without the
old global-route guides and without taking every wire off: the ECO's own
extraction read setup -107.1 ps and hold -62.7 ps, the figures of the b03
sign-off exactly; hold repair added or resized 50 cells for 38 endpoints and
touched 98 nets. The incremental global route then wrote guides for all
469,237 net pieces, and the detailed router began a full route: no marker at
10% and 20% of its first pass, 797,934 at 30%, with 18 GB in use on three
threads. It was stopped. The stage stays off (``ECO=0``); the cause (the
router routing every guided net over the wires that stand) is not mended.

Slice
-----

The slice's clock tree was rebuilt, since its back-end settings file
changed (the new cap setting). Global routing with BUFx2 hold repair then
gave b03's figures exactly: 13,159 hold buffers, setup -82.9 ps
and hold -99.7 ps at the fresh global route. The detailed route took 45
minutes on 12 threads and ended with the same two M4 short markers at way 3.

Sign-off of the slice (the ``signoff-slice`` part of ``make signoff``; the
excerpt in ``slice_b04_signoff.txt``, written by
``flow/signoff_excerpt.py`` from the report, is of the rerun below, with the
same figures): SIGNOFF OPEN, 21 checks
pass and 6 are open, with every figure as in b03. Setup -107.1 ps at SS on 56 endpoints, hold -62.7 ps at FF
on 3 endpoints, clock slew 268.6 ps at TT and port skew 170.8 ps at SS on the
read-clock leaf, slew on 104 pins, static drop 1.058% on VDD, and the M4
short (routing, lvs); all are pending rows.

Top
---

The top's clock tree was rebuilt on the b04 placement (test_mode driven)
against the slice's new views::

    cts balance: blocks' pins now 181.1 ps, top registers 460.6 ps
    cts balance: root delay 4, top registers at 541.7 ps, blocks' registers at 544.9 ps
    cts gates: core_clk registers now at 542.0 ps, gates from -24.2 to +45.4 ps

Global routing: setup -211.2 ps before repair and +25.4 ps after; hold repair
on placement parasitics inserted 17,077 buffers and stopped at -51.0 ps
(RSZ-0064) with the cap at 60%, as it had at 40%; the fresh global route read
setup -6.6 ps and hold -98.3 ps with no overflow. The detailed route took 73
minutes on 10 threads and ended with no marker. Fill and GDS followed without
ECO (``ECO=0``).

Sign-off of the top (the ``signoff-top`` part of ``make signoff``), excerpt
in ``top_b04_first_signoff.txt``: SIGNOFF FAIL, 23 checks pass. The test_mode fault
of b03 is gone: structure and crossings pass, and equivalence proves every
register and output of the top against the synthesized netlist. DRC passes
(no M6.AUX.3 marker, the slice drawn as in its library) and LVS passes (the
GDS's metal and vias traced to the cells' pins; the kit has no device deck,
and the slice is not checked inside at this level). Routing, IR drop (0.63%
on VDD, 0.69% on VSS), power (21.9 mW on the workload at TT), gate-level
simulation (24 of 24 runs), bench, coverage and mutants pass.

Misses, each a pending row now:

- setup -13.7 ps at SS on 5 endpoints (``u_csr/fatal_seen[1]`` to ``u_egress``
  lane 1 ``skid_valid``), not listed when the run started;
- hold -110.9 ps at FF on 127 endpoints, -73.1 ps at TT, -16.6 ps at SS: the
  worst capture leaf (``clkbuf_leaf_62_core_clk_regs``) hangs behind two long
  wires of the register tree (``wire14041``, ``wire14040``), 238 ps after the
  launching gated branch at FF;
- removal -42.9 ps at SS in shift, core_rst_n straight into the reset
  synchronizer's first stage;
- port skew 184 ps on 14 of 2,239 port registers and clock slew 78.4 ps at TT
  on one pin;
- slew on 54 pins, worst 1.096 ns at the reset synchronizers' bypass muxes:
  test_mode, now driven, goes from one buffer to the muxes and the four
  slices with no repeater;
- equiv: the four slices' ``scan_in[0]`` to ``[7]`` (32 macro inputs) differ
  from the synthesized netlist, since the layout's scan stitching rewires
  them. ``[[inserted]]`` takes ports only: a trial run with
  ``u_slice*/scan_in*`` in its ``ports`` stopped with "matches no port of the
  final netlist". This is a ``tool:`` row; the scan shift check, which shifts
  every chain through the slices on the final netlist, stands in;
- rtl: ``u_staging.line_state[0]`` and ``[1]`` differ from the RTL,
  ``u_staging.alloc_line`` and 167 other registers are only in the netlist,
  and 1,799 registers are unmatched (``u_staging``, ``u_dev_ingress.u_data``,
  ``u_rsp_synth``); as equiv passes on every register, the difference lies
  between the RTL and synthesis. Not traced;
- levels: the slice's own run had judged the slice's flow GDS, not the view
  that the top merges. The slice's configuration now names the view;
- lvs: the pending row written before the run expected the slice's M4 short
  in each copy, but the slice is not checked inside at this level, so the row
  was stale and has gone.

After the pending rows and the slice's configuration were brought in line
(commit ``50d2a2a``), the sign-off parts of ``make signoff`` were run again
without rebuilding anything (``make signoff-top
TOP_SIGNOFF_AFTER=signoff-slice``, stamps unchanged): the slice's run, now on
its GDS view, ends SIGNOFF OPEN with 21 checks passing and the same figures;
the top's ends SIGNOFF OPEN with 24 checks passing, every figure as in the
first run, LVS passing with its row gone, and ``levels`` open since the slice
is open. Excerpts: ``slice_b04_signoff.txt`` and ``top_b04_signoff.txt``
(this run), ``top_b04_first_signoff.txt`` (the first).

Own checks
----------

``make signoff`` started the own checks (``flow/signoff_checks.sh``) after
the top's final stage. The first two, the scan shifts, ran there; to save time the script was then stopped while the top's shift was running (that make
target ran on to its end and its log says ``SCAN SHIFT PASS: 9 of 9 chains
pass``), and the other keys ran in two further calls of the same script, side
by side. Summary lines as the script wrote them::

    qre_slice.scan_shift             scan-shift-slice             PASS
    qre_top.flat_timing              check-flat-timing            OPEN
    qre_top.rc_correlation           check-rc-correlation-top     OPEN
    qre_top.stage_margins            check-stage-margins-top      PASS
    qre_slice.rc_correlation         check-rc-correlation-slice   PASS
    qre_slice.stage_margins          check-stage-margins-slice    OPEN
    qre_slice.physical               check-phys-slice             OPEN
    qre_top.physical                 check-phys-top               PASS
    qre_top.reset_xcheck             xcheck                       PASS

- Scan shift: slice 8 of 8 chains, top 9 of 9 chains.
- Physical targets: slice utilization 59.59% against 54% (open), aspect
  1.6000:1, SLVT 1.08%; top aspect 0.6673 (1:1.4986), channels 9.984 um,
  utilization 55.46%, SLVT 0.42% (254 of 60,047 cells); clock nets on
  buffers, inverters and clock gates only, and no delay cell, at both levels.
- RC correlation: slice 0 of 500 paths over 5% (worst -4.97%, median
  1.27%); top 109 of 500 over 5% (worst +16.07% at a clock gate's enable in
  ``u_egress``, median 4.01%), now with all 500 paths compared (b03: 243 not
  found at global route, the undriven test_mode paths).
- Stage margins: slice 1 endpoint, -30.5 ps at ``u_response/response_tag[17]``
  (+29.1 ps at global route); top passes (17,251 endpoints meet the
  global-route margin, none misses sign-off by more than 25 ps).
- Flat timing: setup -102.0 ps at SS in func inside ``u_slice3``
  (``u_response/failed_seen``, the slice's own miss), hold -110.9 ps at FF in
  both modes, -70.2 ps at SS in shift (core_rst_n into
  ``u_core_reset/stage[0]``).
- Four-state reset check: passes.
