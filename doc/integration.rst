Integration notes
=================

``qre_top`` is delivered as a hard macro for the root port of the server
processor, one instance per coherent root port. It contains four placed
copies of the hardened partition ``qre_slice``. The notes below cover what
chip integration needs to place, connect, time and test it. Behaviour at the
ports is specified in *Ports and registers*, and sizes and budgets are derived
in *Design plan*.

Views
-----

The views are built by the flow's make targets into ``build/views/``. The
slice views are used inside the top, and the top's own views are the ones
that chip integration uses.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Target
     - Writes
     - Notes
   * - ``make slice-views``
     - ``qre_slice.lef`` and ``qre_slice_{slow,fast,typical}.lib``
     - from the placed slice with ideal clocks, one corner a session, into
       ``build/views/placed/``. The top's synthesis and placement read
       these, so they are estimates.
   * - ``make slice-views-routed``
     - the same LEF and Liberty files, and ``qre_slice_<corner>.spef``, from
       the routed slice, and ``qre_slice.gds`` and ``qre_slice.v`` when read
       from the final database
     - needs ``make slice-backend``; ``make views-only`` writes them from
       the database as it stands. For early views ``SLICE_VIEW_DB`` can
       point at the clock-tree database (placement parasitics, no SPEF) or
       at the detailed route before the ECO, and then no GDS or netlist is
       written.
   * - ``make top-views``
     - ``qre_top.lef``, ``qre_top_{slow,fast,typical}.lib`` and ``.spef``,
       ``qre_top.gds`` and ``qre_top.v`` in ``build/views/top/``
     - from the routed top, one corner a session, each with the slices'
       Liberty of its own corner. ``make views`` writes both levels' views.

Both levels are constrained in two modes, ``func`` and ``shift``, with one
SDC file each in ``constraints/``. The Liberty views are written at SS
(slow, 0.63 V, 100 C), FF (fast) and typical (for power).

The stages in front of the views are run per level (``slice`` or ``top``):
``-synth``, ``-floorplan``, ``-global-place``, ``-place``, ``-check`` (floorplan
and scan targets), ``-check-sdc``, ``-report`` and ``-picture``. The back end
adds ``slice-backend-seed``, ``slice-backend-place``, ``slice-cts``,
``slice-route``, ``slice-eco`` and ``slice-final`` (together
``slice-backend``), and ``top-backend-seed``, ``top-cts``, ``top-route``,
``top-eco`` and ``top-final`` (together ``top-backend``). Each stage reruns
only when the content of its inputs changes. The ECO stages run
``flow/eco.tcl`` only with ``ECO=1``. ``make top-bumps`` writes the bump
feed points of the top's floorplan, and ``make top-bumps-power`` turns them
into the generated power section of the top's sign-off configuration.

The SRAM views inside the block are the kit's abstract fakeram views, which
are characterized at the typical corner only. The SRAM cells are timed with
an extra derate of 10% each way, and timing through the SRAMs at the SS and FF
corners, and the block's power, are estimates.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Pin
     - Edge
     - Requirement
   * - ``core_clk``
     - west, middle
     - 850 MHz (1.176 ns) in ``func``, 100 MHz in ``shift``. The block's
       tree balances every slice and top register to one arrival, and the
       Liberty model gives the insertion delay.
   * - ``reg_clk``
     - north, west half
     - 200 MHz (5.000 ns), asynchronous to ``core_clk``. 100 MHz in
       ``shift``.
   * - ``core_rst_n``
     - west
     - Asynchronous assertion, released inside through a synchronizer. The
       minimum length is given in *Ports and registers*, section Resets.
       ``core_clk`` must run while it is asserted.
   * - ``reg_rst_n``
     - north
     - As ``core_rst_n``, for ``reg_clk``.

The two clocks are asynchronous and meet only in the register crossing,
where a toggle passes a two-flop synchronizer while the fields it qualifies
are held. The SDC does not declare them as clock groups. It bounds every path
between them to one ``core_clk`` period (1,176 ps, clock latency ignored) in
each direction and removes their hold checks, and the chip's constraints must
keep that bound. Each reset pin is bounded to one period of its own clock up
to its synchronizer, with no hold check. A core reset alone may be applied
only while the device link is held in reset.

Port timing
-----------

Every port is registered inside the block, so each port path is one wire and
one register. The budgets, counted from the mean clock arrival at the port
registers, are derived in *Design plan*, section Port budgets. The SDC models
the outside of each port as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - Ports
     - Input delay (min, max)
     - Output delay (min, max)
     - Driver and load
   * - ``host_*``
     - 50 ps, 530 ps
     - 0 ps, 530 ps
     - ``BUFx4_ASAP7_75t_R``, 5 fF
   * - ``dev_*``
     - 50 ps, 470 ps
     - 0 ps, 470 ps
     - ``BUFx4_ASAP7_75t_R``, 5 fF
   * - ``csr_*``
     - 50 ps, 2,500 ps
     - 0 ps, 2,500 ps
     - ``BUFx4_ASAP7_75t_R``, 5 fF
   * - ``scan_*`` chains 0 to 7 and ``test_mode`` in ``func``
     - 50 ps, 470 ps
     - 0 ps, 470 ps
     - ``BUFx4_ASAP7_75t_R``, 5 fF
   * - ``scan_in[8]``, ``scan_out[8]`` in ``func``
     - 50 ps, 2,000 ps
     - 0 ps, 2,000 ps
     - ``BUFx4_ASAP7_75t_R``, 5 fF
   * - all ports in ``shift``
     - 50 ps, 3,000 ps
     - 0 ps, 3,000 ps
     - ``BUFx4_ASAP7_75t_R``, 5 fF

``dev_fatal`` is timed with the ``dev_*`` group and must be synchronous to
``core_clk``. ``scan_en`` and ``test_mode`` are static in ``func``.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Pins
   * - west, M4
     - ``core_clk`` at the middle of the edge with ``core_rst_n`` 1 um below
       it, and every ``host_*`` port spread above and below them (about 710
       pins)
   * - east, M4
     - every ``dev_*`` port and ``dev_fatal`` (about 710 pins)
   * - north, M5
     - ``reg_clk``, ``reg_rst_n`` and every ``csr_*`` port, in the west half
   * - south, M5
     - ``scan_en``, ``test_mode``, and ``scan_in`` and ``scan_out`` with each
       chain's input and output side by side

The block routes signals up to M7, and M8 and M9 carry power only. Inside,
every slice pin is on M4, with inputs on the slice's west edge and outputs on
its east edge.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. Its grid has M1
and M2 followpins, M5 and M6 straps in the strips and channels, and M7, M8
and M9 over the whole die, M8 and M9 with a 2 um strap of each rail every
6.25 um. The slices' M6 supply straps are joined by the top's M7. The
slice's LEF blocks M1 to M5 and the threshold-voltage layers over its whole
outline and carries its M6 straps as pins with no M6 obstruction, so the top
routes M6 between them. The package feeds each rail through bumps on a 50 um pitch, 16 um
square, landing on the block's M9, so the chip's bump plan must place
``VDD`` and ``VSS`` bumps over the block on that pitch, with the ``VSS``
array offset by 25 um in x and y. The outline is 298.51 by 447.36 um (run
top-r04) until it is frozen with the slice's. The static drop allowed is shared
between the levels as *Design plan*, section IR drop, gives, and the chip's
own drop above the bumps is not part of it.

Scan and test modes
-------------------

The block has full scan. In ``shift`` mode ``scan_en`` and ``test_mode`` are
1 and every clock runs at 100 MHz. ``test_mode`` bypasses the reset
synchronizers so that the reset pins control the resets directly, and
``scan_en`` opens every clock gate through its test enable, so that every
flop shifts.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Chain
     - Clock
     - Route
   * - 0 to 7
     - ``core_clk``
     - ``scan_in[k]``, then chain *k* of ``u_slice0``, ``u_slice1``,
       ``u_slice2`` and ``u_slice3`` in turn, then the top's own core flops
       of band *k*, to ``scan_out[k]``
   * - 8
     - ``reg_clk``
     - ``scan_in[8]`` to ``scan_out[8]``, through the register-side flops

Each slice has eight chains of its own on ``core_clk``, from ``scan_in[i]`` to
``scan_out[i]``. Every flop of the functional D type is swapped for its scan
version of the same threshold voltage after the floorplan, and the chains are
stitched by location after global placement, in horizontal bands served in
serpentine columns of 2 um. The chain order and length are given by the
delivered netlist and the chain list (``scan_chains.txt``) written with it. No
scan shift simulation has been run on a stitched netlist. The scan flops have
only an inverted output, so the data inverts at every flop along a chain, and
a pattern must be prepared for that. The flops of the reset synchronizers have
an asynchronous reset, have no scan version and are on no chain. Only shift is
a timed mode. Capture runs at the shift clock with the ``func`` paths, and no
at-speed capture mode is constrained.

Open items
----------

The open items are listed in the README and signoff/pending.
