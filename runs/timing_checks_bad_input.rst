Timing checks on bad inputs
===========================

The project's own timing targets are measured by five make targets and one
generator in ``flow/checks/checks.mk``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Measures
   * - ``check-flat-timing``
     - setup and hold slack and TNS of the top with its four slice copies
       expanded, at SS and FF in the functional and shift modes, and the
       clock arrival at every flop, per clock, in the top and in each slice
       (``flow/checks/timing_flat.tcl`` under ``sta``)
   * - ``check-rc-correlation-slice``, ``-top``
     - delay of the 500 worst setup paths on global-route parasitics
       against extracted parasitics, at most 5% apart
       (``timing_endpoints.tcl``, ``timing_compare.py``)
   * - ``check-stage-margins-slice``, ``-top``
     - no endpoint that meets the global-route margin misses sign-off setup
       by more than 25 ps (Design plan, Stage setup margins)
   * - ``rc-fit``
     - per-layer R and C factors of ``flow/rc_fit.tcl`` fitted to the
       extraction (``timing_rc_layers.tcl``, ``timing_rc_fit.py``)

Each check passes only on its own closing ``PASS`` line, and a missing file,
a net without parasitics, a cut table or a crashed session fails it. The bad
inputs below are made by ``flow/checks/timing_bad_input.py``. All runs used
the first routed slice (variant signoff, b01: ``5_1_grt.odb``,
``6_final.odb`` and the ``6_final.spef`` of that run, kept in
``build/checks/timing/b01``) and, for the flat check, the top's global route
(b01, ``5_1_grt.odb``) written out by ``make flat-timing-dry-run`` as a
netlist with global-route parasitics, together with the slice views of the
same slice run (``build/views/qre_slice.v`` and the SPEF of each corner).

Flat timing
-----------

Thirty ``HB4xp67`` delay cells were put in front of the D pin of one top
register in the dry run's netlist:

.. code-block:: text

   flow/checks/timing_bad_input.py netlist-delay build/checks/timing/flat_dry_run/qre_top.v \
       build/checks/timing/bad/qre_top_delay.v 'u_csr/set_seen[12]$_DFF_P_' D
   make check-flat-timing FLAT_REPORTS=build/checks/timing/bad/flat_delay \
       FLAT_TOP_V=build/checks/timing/bad/qre_top_delay.v \
       FLAT_TOP_SPEF_SS=build/checks/timing/flat_dry_run/qre_top.spef \
       FLAT_TOP_SPEF_FF=build/checks/timing/flat_dry_run/qre_top.spef

.. code-block:: text

   max_delay/setup group core_clk
   u_csr/set_seen[12]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1808.36 4039.51 -2231.15 (VIOLATED)
   u_slice2/u_filter/check_hit[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1696.06 1985.42 -289.36 (VIOLATED)
   parasitics: 31 loaded drivers without parasitics, 1 partly annotated
     unannotated bad_delay_0/Y
   FAIL flat SS func: parasitics: 31 unannotated and 1 partly annotated drivers; setup slack -2231.1 ps,
        tns -60537.6 ps; hold slack -153.0 ps, tns -39839.0 ps
   FAIL flat FF func: parasitics: 31 unannotated and 1 partly annotated drivers; setup slack -358.1 ps,
        tns -358.1 ps; hold slack -130.7 ps, tns -72874.4 ps
   check-flat-timing: FAILED, reports in build/checks/timing/bad/flat_delay

The damaged register became the worst setup endpoint at both corners, and the
new nets, which the SPEF does not hold, were reported as unannotated. The
undamaged dry run fails as well (see the table), so this run shows that the
check follows the netlist, not that it turns a pass into a fail.

Correlation and stage margins
-----------------------------

Every R and C of the slice's extracted SPEF was multiplied by 1.3:

.. code-block:: text

   flow/checks/timing_bad_input.py spef-scale build/checks/timing/b01/6_final.spef \
       build/checks/timing/bad/qre_slice_scaled_1.3.spef 1.3
   make check-stage-margins-slice SLICE_GRT_ODB=.../b01/5_1_grt.odb SLICE_SIGNOFF_ODB=.../b01/6_final.odb \
       SLICE_SIGNOFF_SPEF=build/checks/timing/bad/qre_slice_scaled_1.3.spef TIMING_REPORTS=build/checks/timing/bad/margins_spef
   make check-rc-correlation-slice (same databases and SPEF) TIMING_REPORTS=build/checks/timing/bad/correlation_spef

.. code-block:: text

   endpoints 10369, meeting the global-route margin 10045, of those missing sign-off by more than 25 ps: 371, not found at global route: 0
   FAIL stage_margins qre_slice: 371 endpoints meet the global-route margin but miss sign-off setup by more than 25 ps,
        worst -243.1 ps at u_response/response_tag[29]$_DFF_P_/D (global route 55.2 ps)

   paths 500, worst |error| 23.94% (-23.94%), median |error| 15.92%, mean error -15.72%, over 5%: 500, not compared: 0
   FAIL rc_correlation qre_slice: 500 of 500 paths over 5%, worst -23.94% at u_response/response_tag[21]$_DFF_P_/D

The stage margins were also run on the true SPEF with the global-route
margin cut from 60 to 40 ps (``TIMING_MARGIN_GRT=40``), which leaves a step of
5 ps to sign-off:

.. code-block:: text

   endpoints 10369, meeting the global-route margin 10193, of those missing sign-off by more than 5 ps: 13, not found at global route: 0
   FAIL stage_margins qre_slice: 13 endpoints meet the global-route margin but miss sign-off setup by more than 5 ps,
        worst -48.5 ps at u_response/hmsg_line[20]$_DFF_P_/D (global route 10.9 ps)

RC fit and missing inputs
-------------------------

``make rc-fit`` was given the top's dry-run SPEF in place of the slice's
extraction (``SLICE_SIGNOFF_SPEF=build/checks/timing/flat_dry_run/qre_top.spef``).
It stopped in its first session:

.. code-block:: text

   FAIL timing_endpoints: parasitics incomplete on 6_final.odb
   FAIL qre_slice: the session on build/flow/qre_slice/results/asap7/qre_slice/signoff/b01/6_final.odb failed

The top's correlation and stage margins, run while the top has no routed
database, fail on the missing file:

.. code-block:: text

   FAIL rc_correlation qre_top: missing /work/main/build/flow/qre_top/results/asap7/qre_top/signoff/6_final.odb
   FAIL stage_margins qre_top: missing /work/main/build/flow/qre_top/results/asap7/qre_top/signoff/6_final.odb

Results on the true inputs
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - True input (b01)
     - Bad input
   * - stage margins, slice
     - PASS, 0 of 10,045 endpoints, worst loss 71.8 ps
     - FAIL, 371 endpoints (SPEF x1.3), 13 endpoints (margin 40 ps)
   * - RC correlation, slice
     - FAIL, 24 of 500 paths over 5%, worst -6.77%, median 1.40%
     - FAIL, 500 of 500 over 5%, worst -23.94%
   * - flat timing, SS func
     - FAIL, setup -289.4 ps (slice u_filter/check_hit[0]), hold -153.3 ps
     - FAIL, setup -2231.1 ps at u_csr/set_seen[12], 31 unannotated drivers
   * - flat timing, FF func
     - FAIL, setup +69.4 ps, hold -131.2 ps
     - FAIL, setup -358.1 ps at u_csr/set_seen[12]
   * - flat timing, SS and FF shift
     - FAIL, hold -571.8 and -415.0 ps, 23,126 flops without a rising clock
     - FAIL, as undamaged plus the unannotated drivers

In shift mode the flat check also fails on 23,126 of the 26,890 flops
(every flop behind a clock gate, in the top and in each slice), which receive
no rising edge of ``core_clk``. With ``scan_en`` and ``test_mode`` held at 1,
OpenSTA passes only the falling edge through ``ICGx1`` (for example
``u_decide/u_dreq/u_gate/u_cell``, GCLK rise -INF, fall 5307.9 ps at SS), so
the shift paths of those flops are not timed. The same is seen on the slice
alone with its own shift constraints. The cause inside OpenSTA was not
traced. The shift-mode hold miss of -571.8 ps is at
``u_csr_cdc/u_sync_core/stage[1]`` and ``u_csr_cdc/access_wdata[*]``, where
flops on ``reg_clk`` (about 122 ps of insertion delay) feed flops on
``core_clk`` (about 770 ps), which shift mode times as synchronous.

Not seen to fail here: a slice count other than four, a flop without any
clock, and the correlation's count of paths that could not be timed
on the global-route database. The top's correlation and stage margins have
only been seen to fail on the missing database, never run on a routed top.

Global route of the sign-off database
-------------------------------------

After run c13 the RC correlation check routes the sign-off
database again at global route (``flow/checks/timing_grt_final.tcl``) and
compares with that. Given a placed database without wires in place of the
sign-off database (run c13's slice ``3_place.odb``, 2026-12-27), the step
fails and so does the check::

    $ make check-rc-correlation-slice SLICE_SIGNOFF_ODB=.../signoff/3_place.odb ...
    timing_grt_final: took the detailed wires off 0 nets
    FAIL timing_grt_final: no routed net in .../signoff/3_place.odb
    FAIL qre_slice: the global route of .../signoff/3_place.odb failed, see .../qre_slice/6_final_grt.log
    make: *** [flow/checks/checks.mk:190: check-rc-correlation-slice] Error 1
