Implementation flow
===================

Turnstone-QRE is implemented in two levels. ``qre_slice`` is hardened once
and ``qre_top`` places four copies of it as a hard macro. Both levels are
built by the same flow library, which wraps OpenROAD-flow-scripts on the
ASAP7 kit: a run-time platform derived from the installed kit, make targets
for every stage of both levels, hook scripts that the flow scripts call,
and a set of checks that measure the results. This document describes that
library for the next block to use it. Sizes, margins and budgets of this
design are derived in *Design plan*, and the hand-off views are described in
*Integration notes*.

Figures come from pass b04 (run slice-b04 for the slice, top-b04 for the top,
the own checks of that pass, and the platform that pass was built with),
unless a line names another run.

Tools and setup
---------------

The flow needs the sign-off command ``signoff`` (only its SIGNOFF PASS signs
a design off), OpenROAD with OpenSTA (``openroad``, ``sta``),
OpenROAD-flow-scripts, Yosys with its built-in ``read_slang`` front end,
Verilator, Icarus Verilog, KLayout, ``tclsh`` for the platform script, and a
Python with the ``klayout`` module for the GDS views. ``$PYTHON_EXE`` names
that Python on the build machine. The back end reads it as
``KLAYOUT_PYTHON`` and falls back to ``python3`` when it is not set.

``FLOW_HOME`` names the ``flow`` folder of OpenROAD-flow-scripts.
``flow/flow.mk`` takes ``/opt/orfs/flow`` when the environment does not set
it, and passes the value to the platform script.

Every result is written under ``build/``, which may be a link to a cache
folder. A fresh checkout is prepared as follows:

.. code-block:: sh

   git clone <repository> qre && cd qre
   mkdir -p <cache>/qre-build && ln -s <cache>/qre-build build
   make slice-place NUM_CORES=3

The placed slice is then checked with ``make slice-check`` (floorplan and
scan targets), ``make slice-check-sdc`` (both modes' constraints) and
``make slice-report`` (worst paths at SS and FF). In a clean clone of commit
``f86074e``, ``make slice-place`` took 7 min 26 s on three threads. The
synthesized netlist (32,285 cells), the floorplan, the global
and the detailed placement and the chain list came out identical, file for
file, to those of pass b04, both checks passed, and the report read setup
+97.6 ps and hold +30.5 ps at SS. A second ``make slice-place`` kept every
stage.

In a clean clone of commit ``a51584c`` (run record *Flow walkthrough*),
``make slice-place NUM_CORES=2`` took 6 min 40 s with an empty ``HOME``, and
a second call kept every stage in under a second. Its netlist has 32,285
standard cells and the four SRAMs, which Yosys's ``synth_stat.txt`` counts
as 32,289 cells. The slice's floorplan settings and RC table changed in pass
b05, so its floorplan and placement were not compared with those of pass
b04. The checks and the report were not run on it.

``NUM_CORES`` sets the threads of every front-end step (default 12), and
``BACKEND_CORES`` (default 8) and ``TOP_CORES`` (default 12) those of the
back end; ``TOP_ECO_CORES`` (default 14) those of the top's ECO, clock-slew,
swap and final stages, which start after the slice's ECO, so that they may
take the threads the slice held. The back-end stages run on
``BACKEND_CORES`` whatever ``NUM_CORES`` says, and the view steps on 4
threads. The defaults are pinned to the counts at which the recorded
sign-off figures (runs/signoff.csv) were made: the placer and the router
divide their work by thread count, and whether their results stay equal at
other counts has not been tested, so a run at other counts may end on
figures other than the recorded ones. The steps of one
stage always run in order, because each target calls the flow scripts with
``-j1``. Under ``make -j`` the copy into ``2_floorplan.odb`` once ran ahead
of the grid step and kept the previous floorplan (run b03). Whole levels and
checks may run side by side, as ``make signoff`` does.

A whole ``make signoff`` of this design takes most of a working session.
In run c13 (15 threads, ``BACKEND_CORES=8 TOP_CORES=7 TOP_ECO_CORES=11
SLICE_SIGNOFF_JOBS=4 TOP_SIGNOFF_JOBS=10``; runs/backend_c13.rst) the
slice's sign-off ended 2 hours 24 minutes after the start, the top's
4 hours 43 minutes after it, and the whole run with its own checks after
5 hours 24 minutes. The top's tree waits for the slice's routed,
pre-ECO views (49 minutes in), its detailed route took 64 minutes on 7
threads at 26.9 GB, and its two ECO rounds 52 and 62 minutes on 11 threads.
The own checks run one after another after the top's final stage, and the
top's scan-shift simulation alone runs for more than 40 minutes. The stamps
hold no thread count, so a run cut off can be resumed on its build folder
from a checkout of the same commit, with the same thread counts: finished
stages are kept, and the cut-off stage runs again from its start.
The top's detailed route beside the slice's ECO route needs about 42 GB.

Platform
--------

``make flow-platform`` builds the run-time platform in
``build/platform/asap7`` with ``flow/platform.tcl``. Every file of
``$FLOW_HOME/platforms/asap7`` is linked, except two that are written anew:

``config.mk``
   includes the kit's own ``config.mk`` and adds the project's settings.

``setRC.tcl``
   holds the per-layer RC table (section RC table).

Every stage target depends on the platform, and both written files are
inputs of every stage that runs a tool, so a change of ``flow/platform.tcl`` or
``flow/rc_fit.tcl`` rebuilds the platform and reruns every stage of both
levels.

The cell settings only narrow the kit's lists, and nothing that the kit
bars is freed. The other settings choose among what the kit offers.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Setting
     - Value
   * - ``ASAP7_USE_VT``
     - ``LVT RVT SLVT``. LVT, the first, is the kit's primary threshold
       voltage, which gives the ties, tap cells and hold buffer.
   * - ``CORNER``, ``CORNERS``
     - synthesis at the slow corner (``WC``), repair at ``slow`` and
       ``fast``
   * - ``DONT_USE_CELLS``
     - the kit's list and the project's additions (section Barred cells)
   * - ``QRE_SLVT_MAX_PCT``
     - 32, the SLVT share that ``check-phys`` allows
   * - ``QRE_CLOCK_CELLS``, ``CTS_BUF_LIST``
     - cells allowed on clock nets and the tree builder's buffers (section
       Clock cells)
   * - ``QRE_DELAY_CELLS``
     - ``HB*_ASAP7_75t_*``, for the checks that no step placed one
   * - ``QRE_MARGIN_*``
     - stage setup margins (section Stage margins)
   * - ``QRE_SCAN_MAP``
     - ``DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3``, the scan flop
       that replaces each synthesized flop
   * - ``YOSYS_FLAGS``
     - empty, so that the full synthesis log is kept

Barred cells
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Cells
     - Barred by
     - Reason
   * - ``*x1p*``, ``*xp*`` (64 cells a threshold voltage, among them
       ``HB1xp67`` to ``HB4xp67``)
     - kit
     - weak drives below x1. The delay cells stay barred as well
       (subsection Delay cells).
   * - ``SDF*``, ``ICG*``
     - kit
     - The flow places these itself. Scan flops are swapped in after the
       floorplan (``flow/scan_insert.tcl``), and every clock gate is an
       ``ICGx1_ASAP7_75t_R`` instantiated by the RTL wrapper
       ``qre_clock_gate``. The slice's clock stage copies each gate as an
       ``ICGx3`` per group of its registers, and the ECO swaps a copy whose
       registers read over the ECO's clock slew limit for the ``ICGx5`` of
       the same threshold voltage.
   * - ``DFFHQx4``
     - project
     - has no scan twin, so a flop mapped to it could not be put on a chain
   * - ``DFFLQN*``, ``DFFLQx4``
     - project
     - negative-edge flops, which the design does not use
   * - every ``*_ASAP7_75t_SL`` cell, in synthesis only
     - project
     - SLVT is left to timing repair. The platform bars it while
       ``QRE_STAGE`` is ``synth``.

The reset synchronizers' flops (``DFFASRHQNx1``) have an asynchronous reset
and no scan twin. ``flow/scan_insert.tcl`` lists them and leaves them off the
chains.

Delay cells
~~~~~~~~~~~

Hold repair strings ``BUFx2`` cells, because the kit's ``*xp*`` entry bars
the delay cells. In pass b04 they were freed for the repair at global route
on the slice and not kept. The repair needed 5,070 new cells instead of
13,194, but the fresh global route read setup -432.1 ps against -82.9 ps
with ``BUFx2`` alone. An ``HB4xp67`` in front of a way's write-data pin drove
40.9 fF once routed, with 997 ps of slew (run record *Back end b04*, section
Delay cells for hold repair). ``check-phys`` fails on any delay cell, and on
one that sits on a clock net or has no hold endpoint.

Clock cells
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Use
     - Cells
   * - allowed on clock nets (``QRE_CLOCK_CELLS``)
     - ``BUF*``, ``CKINVDC*``, ``INVx*`` and ``ICG*``, all threshold
       voltages
   * - tree buffers (``CTS_BUF_LIST``)
     - ``BUFx4``, ``BUFx8``, ``BUFx12f``, ``BUFx16f``, LVT
   * - clock gates
     - ``ICGx1_ASAP7_75t_R`` in ``qre_clock_gate``, test enable on
       ``scan_en``
   * - leaf repair (``flow/clock_fixes.tcl``)
     - copies of the leaf buffer for split leaves, ``BUFx24_ASAP7_75t_L``
       for a leaf over the slew limit that stays whole
   * - SRAM clock pins (``flow/cts.tcl``, ``QRE_SRAM_CLOCK_BUFFER``)
     - ``BUFx12f_ASAP7_75t_L``, one a macro
   * - top: slice clock pins, root delay (``QRE_BALANCE_BUFFER``)
     - ``BUFx16f_ASAP7_75t_L``
   * - top: early clock gates (``QRE_GATE_BUFFER``)
     - ``BUFx4_ASAP7_75t_L``, at most three a gate

.. list-table:: Clock network as built
   :header-rows: 1
   :widths: 16 14 14 56

   * - Level
     - Nets
     - Cells
     - Mix
   * - slice
     - 612
     - 981
     - 653 BUF, 218 INV, 56 CKINVDC, 54 ICG on 4,871 clock pins
       (slice-b04)
   * - top
     - 935
     - 1,441
     - 953 BUF, 327 INV, 76 CKINVDC, 85 ICG on 7,428 clock pins (top-b04)

Both levels have no other cell on a clock net and no delay cell
(``make check-phys-slice``, ``check-phys-top`` on b04).

RC table
--------

The flow's wire estimates before extraction come from ``setRC.tcl``. The
platform writes it from the kit's correlated table, with each routing
layer's R and C and the average signal wire scaled by the factors in
``flow/rc_fit.tcl``. The kit gives M8 and M9 no values, so the platform sets
their resistance (8.4 and 8.9 ohm/um) and takes M7's capacitance. Clock wires
are estimated on M5, where the tree is routed, instead of the kit's clock
wire. Via resistances are the kit's and are never scaled.

Pass b05 is built with the factors that ``make rc-fit`` fitted to both
levels' b04 extraction (the kit's values are before scaling; passes up to b04
used every factor at 1.0):

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 22 22

   * - Layer
     - Kit R, ohm/um
     - Kit C, fF/um
     - R factor
     - C factor
   * - M1
     - 70.4
     - 1e-10 (kit placeholder)
     - 1.0000
     - 1.0000
   * - M2
     - 46.2
     - 0.185
     - 0.7044
     - 0.8776
   * - M3
     - 36.3
     - 0.154
     - 0.9910
     - 1.1560
   * - M4
     - 20.3
     - 0.189
     - 0.9716
     - 1.0473
   * - M5
     - 19.3
     - 0.172
     - 0.9814
     - 1.1371
   * - M6
     - 11.9
     - 0.176
     - 0.9716
     - 1.2000
   * - M7
     - 12.5
     - 0.147
     - 0.9878
     - 1.1809
   * - signal wire
     - 32.3
     - 0.173
     - 1.1677
     - 1.1993

Correlation
~~~~~~~~~~~

``make check-rc-correlation-slice`` and ``check-rc-correlation-top`` take the
500 worst setup endpoints of the routed level on its extracted parasitics at
SS in ``func``, time the same start and end points on a global route with
the platform's table, and compare the path delays. The error is (global
route - sign-off) / sign-off, and the target is at most 5% on every path
(*Design plan*, section Stage setup margins).

The global route is made again on the sign-off database
(``flow/checks/timing_grt_final.tcl``): the detailed wires of the signal
and clock nets are taken off, and the global router routes them with the
layer settings stored at the floorplan. Both sides then time one netlist
and one placement. Up to pass b12 the check read the flow's own global
route (``5_1_grt.odb``), before the ECO, which resizes and adds cells on
the worst paths and routes every data net again. On the slice the old form
read 71 of 500 paths over 5% (b12s and c11) and the new one 17 on run c13's
same layout (worst +7.19%, median 1.50%, mean +0.13%); at the top the new
form reads 113 of 500 (c13, worst +24.21% at a clock gate's enable). The stage margin check still compares the flow's own
global route, since it measures the margin that each stage must hold.

.. list-table::
   :header-rows: 1
   :widths: 14 16 18 16 16 20

   * - Level
     - Over 5%
     - Worst
     - Median
     - Mean
     - Result
   * - slice, kit table
     - 0 of 500
     - -4.97%
     - 1.27%
     - -1.32%
     - pass (slice-b04)
   * - top, kit table
     - 109 of 500
     - +16.07%
     - 4.01%
     - -1.67%
     - open (top-b04)
   * - slice, fitted table
     - 7 of 500
     - -5.97%
     - 1.01%
     - -0.39%
     - open (slice-b05)
   * - top, fitted table
     - 51 of 500
     - +23.40%, at the enable of a clock gate in ``u_host_ingress``
     - 1.67%
     - -0.29%
     - open (top-b05)

Both misses are listed rows of ``signoff/pending``. The fitted table halved
the median error at the top and moved the mean to within 0.4% at both
levels, but left a tail: at the top the worst paths end on clock-gate
enables, whose nets read slower at global route than after extraction, as
in b04. Fitted again to the slice's b05 extraction (a trial with
``RC_FIT_OUT`` pointing outside the checkout, not applied), the table would
take the slice to 4 paths over 5% (worst -5.39%, median 0.71%), so a
per-layer scale alone does not close the tail.

Fitting the table
~~~~~~~~~~~~~~~~~

``make rc-fit`` fits the factors to a routed layout. It needs the final
database, its extracted SPEF and the global route of the final database
that ``check-rc-correlation`` writes (``6_final_grt.odb`` in the timing
reports) of each level in ``RC_FIT_LEVELS`` (default ``qre_slice``), and
works as follows:

#. It lists the nets of each level's 500 worst sign-off setup paths.
#. ``flow/checks/timing_rc_layers.tcl`` writes the global-route parasitics
   once with the platform's table and once per layer with unit R and C on
   that layer alone, which gives each net's length per layer.
#. ``flow/checks/timing_rc_fit.py`` solves, by least squares over those nets,
   for the factor on each layer's R and C that best reproduces each net's
   extracted total capacitance and summed resistance. A layer with under
   0.5% of the wire length, and M1's capacitance (a kit placeholder), keep
   their factor, and a layer whose solution is not positive is dropped from
   the solve. Vias are taken off the resistance first. The signal wire's two
   factors are fitted to the placement estimate the same way. The script
   fails when the platform's table is not the kit's table times the factors
   in ``flow/rc_fit.tcl``, so the estimates always come from the table that
   is being refitted.
#. The first level's worst paths are timed again on its global route in a
   copy of the platform built with the new factors, and the 500-path
   correlation is printed with the table before and after.
#. The result is copied to ``flow/rc_fit.tcl`` (or ``RC_FIT_OUT``), with a
   header that names its generator and its source databases.

.. code-block:: sh

   make rc-fit RC_FIT_LEVELS="qre_slice qre_top" TIMING_THREADS=2
   less build/checks/timing/rc_fit/rc_fit.rpt

``RC_FIT_NETS`` set to anything but ``paths`` fits over every net instead of
the worst paths' nets. Because ``flow/rc_fit.tcl`` is an input of the
platform, the next stage target rebuilds the platform and reruns every
stage. The correlation must then be measured again on the new routes,
because the before-and-after figures of the fit are measured on routes made
with the old table. No fitted table had been applied up to pass b04.

Stage margins
-------------

Each stage repairs setup against a margin that covers what its view of the
design cannot yet see. The margins are platform settings and hold for both
levels.

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 58

   * - Stage
     - Margin
     - Repaired to
     - Applied by
   * - synthesis
     - 185 ps
     - 991 ps period
     - ``ABC_CLOCK_PERIOD_IN_PS`` of the block's ``config.mk``, the period
       less the margin
   * - floorplan
     - 185 ps
     - 150 ps
     - the flow's own repair, with the synthesis margin, before any wire is
       known
   * - placement
     - 135 ps
     - 100 ps
     - ``flow/place_repair.tcl``, before legalization
   * - clock tree
     - 95 ps
     - 60 ps
     - ``flow/cts.tcl`` against the built tree on placement parasitics
   * - global route
     - 60 ps
     - 25 ps
     - ``flow/global_route.tcl`` on global-route parasitics
   * - sign-off
     - 35 ps
     - 
     - the clock uncertainty of every SDC

A stage's repair target is its margin less the 35 ps that the SDC already
holds as setup uncertainty, so a stage that meets its target leaves the full
margin in hand. The platform passes the target to the flow as ``SETUP_SLACK_MARGIN``
according to ``QRE_STAGE``, which each make target sets.

The steps between the margins are derived in *Design plan*, section Stage
setup margins. The step from global route to sign-off is the one that the
flow measures. It is 25 ps because the global-route RC is held within 5% of
extraction on the 500 worst paths, and 5% of a wire-dominated path of about
500 ps is 25 ps. ``make check-stage-margins-slice`` and ``-top`` hold that
step. Every endpoint with at least 25 ps of global-route slack on
``5_1_grt.odb`` (the 60 ps margin less the uncertainty) must miss sign-off
setup by no more than 25 ps on the extracted parasitics. The earlier steps
(50, 40 and 35 ps) are not measured by any check.

.. list-table::
   :header-rows: 1
   :widths: 12 22 18 48

   * - Level
     - Meeting the margin
     - Missing by over 25 ps
     - Slack lost, global route to sign-off
   * - slice
     - 10,302 of 10,369
     - 1, -30.5 ps at ``u_response/response_tag[17]`` (+29.1 ps at global
       route)
     - worst 61.3 ps, median -2.9 ps, 335 endpoints over 25 ps (slice-b04)
   * - top
     - 17,251 of 17,270
     - 0
     - worst 93.3 ps, median -3.7 ps, 811 endpoints over 25 ps (top-b04)

The slice's one endpoint is a listed miss. At the worst endpoint the fresh
global route read -82.9 ps on the slice and -6.6 ps on the top, against
-107.1 ps and -13.7 ps at sign-off (slice-b04, top-b04).

Hold is repaired in three places. Clock-tree repair keeps the hold margin
of the level's ``backend.cfg`` (5 ps at both levels; 20 ps at the top up to
pass b09); global-route repair keeps 10 ps on global-route parasitics in
the slice and 10 ps on placement parasitics at the top (20 ps up to pass
b09, 40 ps up to pass b05), which count wires short; and the ECO keeps 10
ps on the level's own extraction. On the b08 top placement, the tree
stage's repair with 20 ps inserted 11,624 hold buffers, with the chains
restitched 9,798, and with the chains restitched and 5 ps 2,129 (probes of
pass b10; the repair took 8,253 endpoints with 20 ps and 1,104 with 5 ps). The SDC
holds 10 ps of hold uncertainty.

Levels and stages
-----------------

Each level runs its stages in ``build/flow/<block>/results/asap7/<block>/<variant>``,
and writes each step's log and reports in the ``logs`` and ``reports``
folders beside ``results`` (for example
``build/flow/qre_slice/logs/asap7/qre_slice/main/3_5_place_dp.log``).
The front end uses the variant ``main`` and the back end the variant
``signoff``. The back end starts from a copy of the front end's global
placement (slice) or placement (top), so that a rerun of the front end never
shares a folder with the back end.

.. list-table:: Front end, per level (``slice-`` or ``top-``)
   :header-rows: 1
   :widths: 18 40 42

   * - Target
     - Flow steps
     - Hashed inputs besides the level's ``config.mk``, ``layout.mk``, the
       platform and, for the top, the placed slice's views
   * - ``-synth``
     - ``do-yosys-canonicalize do-yosys do-1_synth``
     - RTL, ``func`` SDC (``layout.mk`` is not hashed here)
   * - ``-floorplan``
     - ``do-2_1_floorplan``, a copy in place of the macro placer's step,
       then tap cells, grid and ``do-2_floorplan``
     - ``1_synth.odb`` and ``.sdc``, the level's ``floorplan.tcl`` and
       ``pdn.tcl``, ``flow/lib.tcl``, ``scan_insert.tcl``,
       ``size_outline.tcl``, and the top's ``outline.tcl``
   * - ``-global-place``
     - ``do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp``
     - ``2_floorplan.odb`` and ``.sdc``, ``flow/lib.tcl``,
       ``scan_stitch.tcl``
   * - ``-place``
     - ``do-3_4_place_resized do-3_5_place_dp do-3_place``
     - ``3_3_place_gp.odb``, ``2_floorplan.sdc``, ``flow/place_repair.tcl``,
       ``slow_nets.tcl``, ``static_nets.tcl``, ``lib.tcl``,
       ``place_finish.tcl`` and the level's own ``place_repair.tcl``

.. list-table:: Back end
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Work
   * - ``slice-backend-seed``, ``top-backend-seed``
     - copy the front end's results into the ``signoff`` variant
   * - ``slice-backend-place``
     - the placement steps again on the copied global placement
   * - ``slice-cts``, ``top-cts``
     - clock tree with ``flow/cts_pre.tcl`` and ``flow/cts.tcl`` (SRAM clock
       pins, leaf splits, the top's slice balance and gate buffers, repair)
   * - ``slice-route``, ``top-route``
     - ``flow/global_route.tcl`` (global route, repair of slew and setup,
       hold repair, then slew, setup and hold again),
       ``flow/global_route_final.tcl`` (a fresh global route of the repaired
       design), then detailed route and fill cells
   * - ``slice-eco``, ``top-eco``
     - keeps the routed database as ``5_route_pre_eco.odb`` and runs
       ``flow/eco.tcl`` with the level's ``eco.cfg`` (``ECO=0`` passes the
       database through)
   * - ``slice-eco-swap``, ``top-eco-swap``
     - threshold-voltage swaps for the last hold misses of the ECO's route
       (``flow/eco_swap.tcl``, ``flow/eco_swap_apply.tcl``), no routing
   * - ``slice-final``, ``top-final``
     - fill, final reports and GDS
   * - ``slice-backend``, ``top-backend``
     - the whole back end of the level
   * - ``slice-views-pre-eco``
     - timing views and LEF of the routed slice before its ECO
       (``5_3_fillcell.odb``), in ``build/views/pre_eco``, for the top's
       clock tree and routes
   * - ``slice-views-routed``, ``top-views``, ``views``
     - the hand-off views (*Integration notes*, section Views)

The top's ``outline.tcl`` is among the floorplan's hashed inputs, so a
change to it reruns the top from its floorplan.

The top's synthesis and placement read the views of the placed slice
(``make slice-views``, in ``build/views/placed``). Its clock tree and routes
read the views of the routed slice before the slice's ECO
(``make slice-views-pre-eco``, in ``build/views/pre_eco``), so that under
``make signoff`` they run beside the slice's ECO rounds; the top's ECO and
the stages after it read the slice's final views in ``build/views``. The
database carries the slice's LEF from the placed views either way; what the
later views change is the slice's Liberty timing (its clock latency and
port arcs), which the slice's ECO moves by a few picoseconds and the top's
ECO repairs against. Pass b10t ran its tree and routes on an earlier pass's
final slice views and its ECO on the newer ones and passed setup and hold
at sign-off; no run of ``make signoff`` has yet used the split. A change of
the routed slice reruns the top from its clock tree; a change of the
slice's ECO alone reruns the top from its ECO.

The top's synthesis reads unpacked arrays as flops (``SYNTH_SLANG_ARGS`` set
to ``--no-implicit-memories``). Read as memories, they pass through Yosys's
``memory`` pass, which in b04 widened ``u_staging``'s ``line_state`` from 32
words of 2 bits to 2 words of 32 bits. The flops then took names that the
RTL check paired with other registers of the RTL, and in b04 it failed on
1,801 registers. The top's RAMs are macros, so nothing else is inferred
there. The setting came after pass b04, and the slice keeps the front end's
default.

The ECO stage repairs on the block's own extraction, in rounds
(``SLICE_ECO_ROUNDS``, 3 by default from pass b10, and ``TOP_ECO_ROUNDS``,
2, whose second also feeds the late port registers; the top ran one up to
pass b09a, and b11t a third on b10t's two; in pass b10s the slice's third round,
run by hand, took its last hold miss from -2.0 ps to +9.4 ps), and routes
again the nets that a round changed. Each
round is two sessions. The first (``flow/eco_extract.tcl``) extracts the
routed database with the kit's rules and writes ``5_eco_before.spef`` and
no database, since the extraction rewrites every stored wire of its
session's database in its own order: a database written after it lost more
than half of its wire entries (pass b06), and a route that starts from such
wires reads them as broken, which is why the ECOs of passes b04 to b06
routed the whole block again. The second (``flow/eco.tcl``) reads the
database as routed, reads that SPEF for each corner, and then the level's
own constraints with the clock tree built (``flow/eco_load.tcl``), as
sign-off reads them; the flow's saved SDC is not read, because its port
budgets count from the clock-tree stage's mean arrival (b06 slice: +4.2 ps
of hold on the saved file where sign-off read -4.6 ps). It mends clock
leaves and wide constant nets (below), repairs slew and capacitance (25%
margin), hold (10 ps), setup without taking buffers out (10 ps) and hold
again. Each hold repair may insert hold buffers up to
``QRE_ECO_HOLD_BUFFER_PERCENT`` of the instances (slice 5%, top 10%), since
the resizer stops the stage when it reaches its cap (run c16's top: 2,615
buffers at 5% with hold still at -18.6 ps). The round then places the new
and resized cells with every other cell locked, and
takes the wire off every net whose pins changed and every net of a cell that
was added, moved or given another outline; a threshold-voltage twin with the
same outline and pin shapes keeps its nets' wires. The nets on every cell
and macro pin within ``QRE_ECO_RIPUP_UM`` (1 um) of a changed cell lose
their wires too, so that the router can reach the new pins (pass b07: a
round that kept them left a short with an SRAM of the slice on M4), except
the clock network's nets, which keep their wires unless the round changed
them (from pass b10: the top's second round of b09c took the wires of 3,854
nets around 111 changed cells, and the leaf of its worst sign-off clock pin
went from 61.2 ps to 65.4 ps at SS), and
the pin access of every instance is computed afresh (pass b07: the stored
access points stopped the top's detailed route with DRT-1231 after an
hour). The incremental global router (started before the repair) gives
those nets new guides, and the detailed router routes them among the
standing wires. The first round may instead take every signal wire off and
route the block again in full (``QRE_ECO_FIRST_ROUTE`` in ``eco.cfg``):
``full`` for the slice since pass b07, because the detailed router's first
iteration covers the whole block either way (28 minutes on 7 threads at
the top), and only the first round changes the clock tree, whose new
wires the repair can only estimate. A full route takes the clock wires off
too and moves the capture clocks after the hold repair (b08 top: 13.1 ps
later on ``u_dev_ingress/u_rsp/out_data[33]`` with its data path
unchanged, and -16.8 ps of hold at sign-off). The top therefore uses
``data`` since pass b09: every data net loses its wire and is routed again
inside its standing guide, and every clock-network net that the round did
not change keeps its wire (the nets of signal type CLOCK and the nets found
from each register's clock pin up through buffers, inverters and clock
gates; 981 nets on the b08 top). The round ends with
fill cells and a second extraction for the slack after. The first round's
repair can only estimate the wires of the nets that it changes, so the
second round repairs them on their extraction and changes far fewer nets.
A round after the first that finds setup and hold met, and no pin over its
slew or capacitance limit, on the last extraction changes nothing and
leaves the database as it stands, unless it is the round that feeds port
registers (from pass b11: the clean-checkout slice c11 met both after its
second round, +25.0 and +2.5 ps, and its third round, adding 13 cells for
the 10 ps margin, kept one M2 spacing marker through more than 45
detailed-route iterations). The slew and capacitance counts joined the rule
in pass b12, whose slice met setup and hold after its first round with 51
pins of one net over the slew limit; the skipped second round would have
mended them, and the slice's sign-off failed ``electrical``
(runs/backend_b12.rst).
The margins are in the level's ``eco.cfg``, which includes ``backend.cfg``,
so that they change without rerunning the stages before the ECO. The ECO
keeps its result as ``5_route_eco.odb``. A swap stage (``slice-eco-swap``,
``top-eco-swap``) then mends the few hold misses that the last route
leaves: ``flow/eco_swap.tcl`` extracts the ECO's database and, for each
endpoint under 3 ps of hold slack, swaps the cell that drives it for a
slower twin of another threshold voltage (SL to L to R) whose outline and
pin shapes it checks to be identical, while the cell keeps 10 ps of setup
slack; setup misses are only reported. The chosen swaps go to
``5_eco_swaps.txt``, and ``flow/eco_swap_apply.tcl`` applies them to the
ECO's database in a session without extraction and writes ``5_route.odb``.
The margins are in the level's ``eco_swap.cfg``. The stage reads the
registers' data pins one by one: reading the failing path ends of
``find_timing_paths`` stopped OpenSTA at the top twice (an assertion in
``Properties::getProperty`` on a path end, then one on a graph edge table,
pass b07); the pin-by-pin form ran on a copy of the b07 top and found no
swap for its scan-hop misses, whose drivers have no slower twin that keeps
setup. The stage runs at both levels
by default (``ECO=1``; ``SLICE_ECO`` and ``TOP_ECO`` set each level apart). Before the repairs, a clock leaf whose worst register reads
over 60 ps at the slow corner on the extraction, or whose registers spread
over more than 40 um, is mended: a clock gate copy takes ``ICGx5``, a spread
buffer leaf is split in two, and any other takes ``BUFx24``. The
clock-tree stage judges leaves on placement parasitics, which read a routed
leaf's wire short, and it passes over leaves that carry one of the tree
builder's dummy loads (b06 slice: a BUFx16f leaf over 60 um with a dummy
INVx8 read 81.3 ps at TT after the route). A tie cell with more than
``QRE_ECO_TIE_FANOUT`` (8) loads keeps its first 8 loads along x, and each
further group of 8 gets a copy of the tie cell at its centre: the front
end's global placement can merge the buffered copies of a constant into one
tie cell (b06 slice: one TIELOx1 drove 100 inputs and read 0.380 ns of slew
at FF), and ``repair_design`` leaves tie nets alone.

These clock and tie repairs belong to the first round. At the top
(``QRE_ECO_LATE_CLOCK_SWAP``) a later round also gives a leaf whose worst
register reads over 60 ps at SS the stronger master in place, ``ICGx5`` or
``BUFx24``, and splits nothing. In run c13 five register clock pins of
``u_rsp_synth/u_merge`` read 60.893 ps at TT after the second round, whose
port-clock step had changed their stage's clock net.

At the top, a clock-slew stage (``top-eco-clock``, ``flow/eco_clock.tcl``,
settings in ``flow/qre_top/eco_clock.cfg``) runs between the ECO's rounds
and the swap stage, since each round judges clock pins at SS before its
own route, and that route moves the slews of clock nets that it does not
change (coupling to new wires beside them, loads of moved cells). The
stage reads the rounds' result, ``5_route_eco_rounds.odb``, on its own
extraction (``flow/eco_extract.tcl``), timed with the typical Liberty alone
(the kit's cells, the SRAMs and the slice's typical view), as sign-off
reads clock slew, and holds the clock pins of every register, clock gate,
macro and block on the clock network (not the inputs of the upper tree's
buffers, which sign-off does not judge and which read up to 159 ps at TT on
the routed slice of c17 before its ECO) to
``QRE_ECO_CLOCK_TT_SLEW_PS``, 57 ps, 3 ps under the specification's 60 ps
as an allowance for the difference between this extraction and sign-off's,
which has not been measured. A net with a
pin over it has its driver made stronger in place (``BUFx24``, or the
``ICGx5`` of its threshold voltage) or, where the driver is the strongest
already, split: a copy fed from the same input nets (``A``, or ``CLK``,
``ENA`` and ``SE``) takes the half of the net's register, macro and block
loads that lies farther from the driver along the longer side of their
spread, at that half's centre. Any other driver is reported and left. Only
the changed cells move; the nets whose pins changed, the nets of the
changed cells and the data nets within ``QRE_ECO_RIPUP_UM`` of them are
routed again, as in the ECO's later rounds. The stage runs
``TOP_ECO_CLOCK_ROUNDS`` (2) rounds of an extraction and a mend; a round
that finds no pin over the limit writes nothing. Its result,
``5_route_eco.odb``, goes to the swap stage, which mends the hold misses
that the moved clock arrivals leave. The slice has no such stage.

A register that sits on an upper tree net (one that also feeds clock
buffers) and reads over the clock slew limit at SS moves, with the other
registers of that net, to a copy of the net's driver placed beside the
driver (at the registers' centre up to pass b09, where the copy's long new
input wire was timed as no wire by the repair); the clock buffers on the
net stay where they are. On the b07 top
two registers sat on such nets behind repair buffers of the register tree
(``u_containment/dev_open_seen[1]`` at 116.6 ps). A first form that split
every upper tree net over the limit moved the arrivals so far that hold
repair ran out of buffers (RSZ-0060): 23 nets of the top's register tree
read 67 to 221 ps at SS on the b07 extraction, which only a rebuilt tree
stage can mend. At the top the ECO also times removal from ``core_rst_n``
and ``reg_rst_n`` with the shift mode's minimum input delay of 50 ps
(``QRE_ECO_SHIFT_RESETS``). The functional constraints cut hold from both
pins, since they leave reset through synchronizers, so no other stage
repairs the removal check that sign-off makes in shift mode. On a copy of
the b07 top, through the repair only (no route), both registers moved, hold
repair inserted 1,046 buffers, and the removal slack at
``u_core_reset/stage[0]`` read +17.4 ps after it (the flow's session read
-1.0 ps on the final b07 top, where sign-off's shift mode reads -2.6 ps).
Both changes ran in pass b09 (runs/backend_b09.rst).

Where ``QRE_ECO_LATE_LEAF_PS`` is set (the slice: 40 ps), each register
clocked more than that after the registers' mean arrival at SS is traced up
through clock gates to the first buffer whose input slew is over the clock
slew limit, and that buffer is fed by a copy of its driver placed halfway
between them (b08 slice: ``clkbuf_leaf_81_core_clk`` at the far end of a
13-load net, 118.9 ps of input slew at SS on the pre-ECO extraction, and
port skew 67.8 ps at sign-off).

Port registers near the mean (``flow/eco_port_clocks.tcl``, from pass
b11t). Sign-off holds every register on a port path within 5% of the period
(58.8 ps) of those registers' mean clock arrival at each corner. At the top
of b10t, 20 of 2,238 such registers stood 113 to 167 ps after the mean at
SS: the ungated valid, ready and skid-valid registers of the port stages
beside their gated data registers, on leaves at the end of the register
tree's repeater chain to the east strip (``wire17429``, ``wire17428``: 448.7
and 568.7 ps at the repeater outputs on the ECO's extraction, 634.2 ps at
the leaf), where the clock gates' tree arrives at 300 to 390 ps. The
tree-stage step (``flow/port_clocks.tcl``) feeds a late register only from
nets above its own leaf on its own branch, which were all late or out of
reach there. In the round ``QRE_ECO_PORT_CLOCK_ROUND`` (the top's second and last, on a
database whose every net is routed and extracted; pass b11t ran the step as
a third round on top-b10t's two, and the probe b11u in the first round,
where that round's register splits stood on nets without wires, read early
and were misjudged: ``u_egress/u_data/out_valid`` ended 192.5 ps and
``u_egress/u_req/out_valid`` 140.4 ps after the mean) the ECO reads the port registers as sign-off counts them (any register that
an input port reaches, or that reaches an output port, through any logic;
clock gates, clock, reset and scan ports left out), groups those more than
``QRE_ECO_PORT_CLOCK_TOLERANCE_PS`` (50 ps) after the mean by their leaf,
leaves those behind a clock gate, and feeds each group from a net of the
clock's tree above every clock gate (reached from the clock port through
buffers only, not a net that clocks a macro or a slice, and routed, so that
the extraction gives its delay) whose pins come
within ``QRE_ECO_PORT_CLOCK_REACH_UM`` (40 um) of the group, through a chain
of ``QRE_ECO_PORT_CLOCK_BUFFER`` (``BUFx2_ASAP7_75t_R``) cells, up to
``QRE_ECO_PORT_CLOCK_CHAIN_MAX`` (8). Each feed and length is timed in turn;
the one that brings the group's latest register nearest the mean plus
``QRE_ECO_PORT_CLOCK_TARGET_PS`` (20 ps) is kept, if the chain's input slew
stays within 60 ps and the worst setup slack at the group's data inputs
stays at or over ``QRE_ECO_PORT_CLOCK_SETUP_FLOOR_PS`` (-45 ps): a register
moved earlier, fed from another branch, also shares less of its launch
clock's path (the lane-1 registers moved 168.7 ps earlier lost 206.8 ps of
setup in a trial on the b10t database). The repair that follows mends the
setup and hold that the move changes. In b11t the step fed 12 leaves
through 59 chain cells, and the top's sign-off read port skew 56.9 ps at SS
(b10t 166.5 ps), the latest register a gated one that the step leaves
(runs/backend_b11.rst).

With ``QRE_ECO_PORT_CLOCK_GATES`` (set for the top from run c15) a late
register behind a clock gate is grouped by its gate, and the chain feeds the
gate's clock input, so the gate's leaf moves with it. The gate's enable
counts in the setup floor. In run c14 the second round left 71 gated data
registers of ``u_dev_ingress/u_rsp`` 50 to 58.6 ps after the mean on its
estimate, and sign-off allows 58.8 ps. The step alone on c14's final
database (nothing written) fed the two gates of ``u_dev_ingress/u_rsp``
through 7 and 5 cells and moved their registers from 518.8 ps to about
480 ps, the farthest port register from +58.6 ps to +45.3 ps.

The chains are timed with their new nets as pins only, and a chain can
land well off its estimate once routed: c14's round 2 put
``u_dev_ingress/answered`` at 477.7 ps, its routed database read 535.5 ps
against a mean of 459.2 ps, and sign-off failed on it (60.955 ps). A round
after the port-clock round therefore reads the port registers on its own
extraction first and feeds them again when one stands more than
``QRE_ECO_PORT_CLOCK_TOLERANCE_PS`` after the mean.

Every clock change of the first round is timed in the repair without the
new wire that it brings: the session reads the extraction, a changed or
new net gets no estimate of its own there, and an estimate made before
reading the SPEF stops ``repair_design`` with EST-0104. On the b09 top the
copy that took ``u_egress/u_req/out_valid`` off ``wire17432``'s net sat at
the end of a long new input wire and took 107.9 ps at FF after the route,
and that register's hold fell to -24.4 ps after a repair to +10 ps. A
second round repairs such misses on the first round's extraction: in pass
b09c the top's second round (110 cells) took hold from -24.4 ps to +8.1 ps
on its own extraction, so both levels run two.

The setting
``QRE_ECO_ROUTE_ITERATIONS`` that remains in each ``backend.cfg`` belonged
to an earlier method and is no longer read; it stays until those files
change for another reason, since any change to them reruns every back-end
stage.

Stage reruns
~~~~~~~~~~~~

Every stage runs through ``flow/stage.sh``:

.. code-block:: sh

   flow/stage.sh STAMP SETTINGS INPUT... -- COMMAND...

The script hashes the content of every input (every file of an input that
is a folder, and the words ``missing <path>`` for one that does not exist)
together with the settings string, and runs the command only when the hash
differs from the one in the stamp. The stamp is removed before the command
and written only after it succeeds, so a failed stage always runs again. The
stamps are in ``build/flow/<block>/stamps/<variant>/``. Removing one forces
its stage to run. The settings string holds the make variables that change a
stage's result without changing a file, such as ``ECO=1`` for the ECO stages
and the view folder for the top's front end, and never the thread count.

Each input is hashed together with its path as make names it, and the RTL
and build paths are absolute, so the stamps of one checkout or build folder
do not match another's, and a build folder that is moved or shared reruns
every stage. The hash covers the listed inputs only. The flow scripts under
``$FLOW_HOME``, the tools themselves, the kit's linked files and any script
that a hook sources without being listed are not part of it, so a new tool
or flow release reruns nothing. A change that only moves code between
listed files reruns every stage that lists them.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Target
     - Measures
   * - ``slice-check``, ``top-check``
     - floorplan and scan targets of the level's ``targets.tcl`` on the
       placed design, or on ``CHECK_DB``
   * - ``slice-check-sdc``, ``top-check-sdc``
     - both modes' constraints on the placed design: names that match
       nothing, unconstrained endpoints, illegal macros, supply pins off the
       grid
   * - ``slice-report``, ``top-report``
     - worst slack and paths of the placed design at SS and FF
   * - ``check-phys-slice``, ``check-phys-top``
     - outline, utilization, channels, SLVT share, clock cells and delay
       cells on the final layout
   * - ``check-rc-correlation-slice``, ``-top``
     - section Correlation
   * - ``check-stage-margins-slice``, ``-top``
     - section Stage margins
   * - ``check-flat-timing``
     - the top with its four slices expanded, SS and FF, both modes
   * - ``scan-shift-slice``, ``scan-shift-top``
     - a shift through every chain of the final netlist
   * - ``xcheck``
     - four-state check of the reset values of every control output
   * - ``signoff-checks``
     - every check above that sign-off needs, under its key in
       ``signoff/pending``

A check passes only on its own closing ``PASS`` line, so a missing file, a
crash or a cut report fails it. ``signoff-checks`` counts a failing check as
open when ``signoff/pending`` lists its key, and fails on a listed check
that passes. ``make signoff`` builds both levels, runs ``signoff run`` at
each level and the own checks, and fails if any part fails.

The flow's stock ``make lvs`` fails as installed and is not used. LVS is the
sign-off command's, which traces metal and vias to the cells' pins because
the kit has no device deck.

Files of a block
----------------

Each level has a folder ``flow/<block>/`` with the files below, its
constraints ``constraints/<block>.func.sdc`` and ``.shift.sdc``, and its
sign-off configuration ``signoff/<block>.toml`` with its limits.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - File
     - Contents
   * - ``config.mk``
     - design name, RTL (``QRE_RTL_FILES``), ``func`` SDC, macro LEF and
       Liberty, synthesis settings with ``ABC_CLOCK_PERIOD_IN_PS``, and an
       include of ``layout.mk``
   * - ``layout.mk``
     - outline (``DIE_AREA``, ``CORE_AREA`` once frozen, or the sizing rule
       of ``flow/size_outline.tcl``), the floorplan, grid and placement
       hooks, routing layers, placement density and the scan chains
       (``QRE_SCAN_CHAINS`` as ``clock:first_port:count``)
   * - ``backend.cfg``
     - an include of ``config.mk``, the back end's SDC, the clock-tree hooks
       and hold margin, the global route's hold margin, slew margin and
       buffer cap, and the clock slew limit
   * - ``eco.cfg``
     - an include of ``backend.cfg`` and the ECO's margins
   * - ``eco_swap.cfg``
     - an include of ``eco.cfg`` and the swap stage's margins
   * - ``eco_clock.cfg``
     - top only, an include of ``eco.cfg`` and the clock-slew stage's
       limit at typical
   * - ``floorplan.tcl``
     - macro placement, keep-outs and pins, ending with
       ``source flow/scan_insert.tcl``
   * - ``pdn.tcl``
     - the power grid, and for a block that is hardened, its supply pin
       layer
   * - ``targets.tcl``
     - the floorplan and scan targets that ``<level>-check`` holds
   * - ``place_repair.tcl``
     - optional, replaces the shared placement repair hook (the top's adds
       the ``test_mode`` buffer)
   * - ``outline.tcl``
     - top only, sizes the die from the slice and its channels
   * - ``cts_pre.tcl``
     - top only, the clock-tree stage's first hook: the shared
       ``flow/cts_pre.tcl`` and the procedures that choose the nets for the
       slices' clock pins (``flow/cts_balance.tcl``)

Pins are placed with the procedures of ``flow/lib.tcl``
(``place_edge_pins``, ``place_one_pin``), which put each pin on a routing
track of its layer, minimum width and 0.24 um deep.

Settings by stage
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Setting
     - Slice
     - Top
     - File
   * - die
     - 157.68 x 99.36 um, frozen
     - 298.512 x 447.36 um, from ``outline.tcl``
     - ``layout.mk``
   * - signal layers
     - M2 to M5
     - M2 to M7
     - ``layout.mk``
   * - clock routing from
     - M4
     - M4
     - ``layout.mk``
   * - placement density
     - 0.62
     - 0.60
     - ``layout.mk``
   * - scan chains
     - ``core_clk:0:8``
     - ``core_clk:0:8 reg_clk:8:1``, through the four slices
     - ``layout.mk``
   * - hold margin at clock tree
     - 5 ps
     - 5 ps (20 ps up to pass b09)
     - ``backend.cfg``
   * - hold margin at global route
     - 10 ps on global-route parasitics
     - 10 ps on placement parasitics (20 ps up to pass b09, 40 ps up to pass b05)
     - ``backend.cfg``
   * - hold buffers at global route, at most
     - 40% of the instances
     - 40%
     - ``backend.cfg``
   * - clock gates copied to their registers
     - at most 16 registers within 30 um, ICGx3
     - no
     - ``backend.cfg``
   * - scan chains restitched leaf by leaf after the tree
     - yes
     - yes (from pass b10; the top's chain list holds its own flops only)
     - ``backend.cfg``
   * - port registers more than this off their mean arrival get a clock buffer of their own (``flow/port_clocks.tcl``)
     - no
     - 50 ps, BUFx4 (from pass b10)
     - ``backend.cfg``
   * - SRAM clock buffer ahead of the read registers
     - 40 ps, BUFx12f
     - 40 ps, BUFx12f
     - ``backend.cfg``
   * - clock pin slew at SS, placement parasitics
     - 60 ps (70 ps up to pass b05, one routed pin at 62.6 ps at TT)
     - 60 ps (70 ps up to pass b05, 19 routed pins up to 87.8 ps at TT)
     - ``backend.cfg``
   * - slew margin of the repairs at global route
     - 25% (10% up to pass b05)
     - 25%
     - ``backend.cfg``
   * - ECO on extracted parasitics: hold, setup and slew margins, clock
       sink slew at SS, clock leaf spread
     - 10 ps, 10 ps, 25%, 60 ps, 40 um
     - the same
     - ``eco.cfg``
   * - later ECO rounds make leaves over the clock sink slew stronger in place
     - no
     - yes
     - ``eco.cfg``
   * - ECO round that feeds late ungated port registers from nearby
       ungated clock nets (``flow/eco_port_clocks.tcl``): tolerance, target,
       reach, chain cell and length, setup floor
     - no
     - the second, and a later round that finds a register over the
       tolerance: 50 ps, mean + 20 ps, 40 um, BUFx2 (RVT), up to 8, -45 ps
       (from pass b11t, which ran it as a third round); gated registers
       through their gate (from run c15)
     - ``eco.cfg``
   * - clock-slew stage after the ECO's rounds (``flow/eco_clock.tcl``):
       every clock load pin at TT on the extraction, rounds
     - no
     - 57 ps, 2 rounds
     - ``eco_clock.cfg``, ``TOP_ECO_CLOCK_ROUNDS``
   * - slice clock pins fed after the tree
     - 
     - ``QRE_BALANCE_*``, ``QRE_GATE_*``
     - ``backend.cfg``

The 60% cap on the top changed nothing against 40%: the repair stopped at
17,077 buffers with -51.0 ps left either way, for a reason not traced
(run record *Back end b04*, section Changes for this pass).

A new block
-----------

A new block reuses ``flow/platform.tcl``, ``flow/lib.tcl``,
``flow/stage.sh``, the hook scripts and the checks, and writes for itself:

* its RTL and the sign-off design file ``designs/<block>.json``
* ``flow/<block>/config.mk``, ``layout.mk``, ``backend.cfg``,
  ``eco.cfg``, ``eco_swap.cfg``, ``floorplan.tcl``, ``pdn.tcl`` and ``targets.tcl``, and a
  ``place_repair.tcl`` where it needs one
* one SDC per mode in ``constraints/``, each sourcing the sign-off
  command's ``sdc.tcl`` and counting its port budgets from
  ``at_mean_arrival``
* ``signoff/<block>.toml`` with its limits file
* a line ``$(eval $(call block_flow,<block>,<prefix>,<VARIABLE>))`` in
  ``flow/flow.mk`` with its macro Liberty and LEF variables
  (``<VARIABLE>_MACRO_LIBS``, ``_MACRO_LIBS_SS``, ``_MACRO_LIBS_FF`` and
  ``_MACRO_LEFS``), which gives it
  the front-end targets, and its own ``<VARIABLE>_RTL`` where it reads
  fewer files than all of ``rtl/``, so that a change elsewhere leaves its
  stages standing
* its back-end targets in ``flow/backend.mk``. These are written out for
  each level and are not generated, so the slice's rules from
  ``slice-backend-seed`` to ``slice-final`` and its views are the pattern
  to copy
* its own checks in ``flow/checks/checks.mk`` (a ``timing_level`` and a
  ``phys_checks`` call) and their keys in ``OWN_CHECKS``

A block with a different clock period must set its own
``ABC_CLOCK_PERIOD_IN_PS``, and the stage margins then need deriving anew,
since they are absolute times derived for 1,176 ps. A block whose routing
differs much from this design's should fit the RC table to its own first
routed layout before its margins are trusted.
