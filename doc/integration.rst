Integration notes
=================

``qre_top`` is delivered as a hard macro for one coherent root port of the
server processor. It holds four placed copies of the hardened partition
``qre_slice``, which is integrated by the top in the same way as the top is
integrated by the chip. This document gives, for each level, what the level
above needs to place, connect, power, time and test it, and which check
covered each view. Behaviour at the ports is specified in *Ports and
registers*, and the sizes, budgets and margins are derived in *Design plan*.
The flow that writes the views is described in *Implementation flow*.

Figures come from run c15, with run slice-c15 for the slice and top-c15 for
the top, their sign-off reports, their views and the own checks that
``make signoff`` ran on their databases, unless a line names another run.
Run c15 lays out the top's RTL as it now stands, after the changes of
commits ``67c2d2f`` and ``a062dbd``, and both levels end SIGNOFF PASS (run
record *Run c15: the top from synthesis on the second RTL change*). It is a
``make signoff`` of commit ``0e09df1``, moved to ``5caf2b3`` while the top
was routed, in a fresh clone on a copy of run c14's build folder, and not a
clean-checkout run. The slice's stages up to detailed route were kept from
c14 by their content stamps. Its ECO and swap stages ran again and wrote the
same database as in c14, so the slice's final stage and its views are c14's
files, kept by their stamps. The top ran every stage from synthesis. A
figure that run c15 did not measure names the run that did.

Outline and layers
------------------

The outline and routing layers are those of the sign-off reports of
top-c15 and slice-c15, and the pins those of the LEF views of c15.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - ``qre_top``
     - ``qre_slice``
   * - die
     - 298.512 x 447.36 um (1:1.4986)
     - 157.68 x 99.36 um, core 155.52 x 97.20 um (1.6:1)
   * - signal routing
     - M2 to M7
     - M2 to M5
   * - power only
     - M8, M9
     - M6
   * - signal pins
     - 1,517, on M4 (west, east) and M5 (north, south)
     - 603, all on M4
   * - supply pins
     - ``VDD``, ``VSS``
     - ``VDD``, ``VSS`` on M6

Pins
----

Every pin is placed on a routing track of its layer, at the layer's minimum
width and 0.24 um deep into the die. Positions are the pin centres along the
edge, from the south or west end. Every count, position and range below
was read from the LEF views of top-c15 and slice-c15.

.. list-table:: ``qre_top``
   :header-rows: 1
   :widths: 12 10 8 70

   * - Edge
     - Layer
     - Pins
     - Contents and position
   * - west
     - M4
     - 710
     - ``core_clk`` at 223.69 um, the middle of the edge, and ``core_rst_n``
       1 um below it. The host request and data inputs (``host_h2d_*``)
       from 226.0 to 438.5 um, the host response and data outputs
       (``host_d2h_*``) from 4.3 to 214.6 um.
   * - east
     - M4
     - 709
     - the device request and data outputs (``dev_h2d_*``) from 226.0 to
       438.5 um, the device response and data inputs (``dev_d2h_*``) and
       ``dev_fatal`` from 4.3 to 215.2 um
   * - north
     - M5
     - 78
     - the register port (``csr_*``), ``reg_clk`` at 139.88 um and
       ``reg_rst_n`` at 141.66 um, all in the west half (4.9 to 141.7 um)
   * - south
     - M5
     - 20
     - ``scan_en`` at 11.29 um, ``test_mode`` at 25.79 um, and each chain's
       ``scan_in`` and ``scan_out`` side by side from 40.3 to 286.7 um

.. list-table:: ``qre_slice``
   :header-rows: 1
   :widths: 12 10 8 70

   * - Edge
     - Layer
     - Pins
     - Contents and position
   * - west
     - M4
     - 311
     - ``core_clk`` at 49.69 um, the middle of the edge. Requests and
       replays (``req_*``, ``rpl_*``) above it, from 50.8 to 88.2 um.
       ``core_rst_n``, ``cstate``, device messages (``dmsg_*``), the ECC
       injection (``inject_*``), ``wb_done_*``, ``scan_en``, ``test_mode``
       and ``scan_in[0]`` to ``[7]`` below it, from 2.2 to 45.6 um. The
       ready outputs ``req_ready``, ``rpl_ready``, ``dmsg_ready`` and
       ``inject_taken`` stand with their channels.
   * - east
     - M4
     - 292
     - device requests (``dreq_*``), host messages (``hmsg_*``), parks
       (``park_*``), ECC reports (``ecc_*``), the status outputs and
       ``scan_out[0]`` to ``[7]``, from 2.2 to 86.0 um. The ready inputs
       ``dreq_ready``, ``hmsg_ready`` and ``park_ready`` stand with their
       channels.

Each slice's west pins face the top's steering registers in the west strip,
and its east pins the merge in the east strip.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 54

   * - Clock
     - Level
     - Period
     - Pin
   * - ``core_clk``
     - top, slice
     - 1,176 ps (850 MHz) in ``func``, 10 ns in ``shift``
     - middle of the west edge, M4
   * - ``reg_clk``
     - top
     - 5,000 ps (200 MHz) in ``func``, 10 ns in ``shift``
     - north edge, west half, M5

``reg_clk`` is asynchronous to ``core_clk``, and the two meet only in the
register crossing, where a toggle passes a two-flop synchronizer while the
fields it qualifies are held. The SDC bounds every path between the two
clocks to one ``core_clk`` period (1,176 ps, clock latency ignored) in each
direction with no hold check, and the chip's constraints must keep that
bound. In ``shift`` both clocks come from the tester in phase and are timed
as synchronous, with no hold check between them.

Each level balances its own tree, so the level above drives one clock pin
and sees the tree as the insertion delay of the Liberty view. The values
below are the views' ``min_clock_tree_path`` and ``max_clock_tree_path``
for a rising edge (views of top-c15 and slice-c15), together with the mean
arrival at the port registers that the sign-off clocks check reports
(top-c15 and slice-c15 sign-off).

.. list-table::
   :header-rows: 1
   :widths: 24 10 22 22 22

   * - Pin
     - Corner
     - Insertion delay, min
     - Insertion delay, max
     - Mean at port registers
   * - top ``core_clk``
     - SS
     - 304.2 ps
     - 532.8 ps
     - 443.4 ps
   * - 
     - TT
     - 242.2 ps
     - 420.9 ps
     - 339.5 ps
   * - 
     - FF
     - 208.1 ps
     - 360.1 ps
     - 284.0 ps
   * - top ``reg_clk``
     - SS
     - 69.1 ps
     - 80.4 ps
     - 102.5 ps
   * - 
     - TT
     - 56.6 ps
     - 66.1 ps
     - 75.7 ps
   * - 
     - FF
     - 49.1 ps
     - 58.0 ps
     - 62.3 ps
   * - slice ``core_clk``
     - SS
     - 177.2 ps
     - 266.1 ps
     - 258.5 ps
   * - 
     - TT
     - 137.8 ps
     - 210.4 ps
     - 192.7 ps
   * - 
     - FF
     - 116.0 ps
     - 179.2 ps
     - 158.3 ps

The two columns are not measured alike. The views are written without a
driving cell on the clock pin, while sign-off drives every pin with a
``BUFx4_ASAP7_75t_R`` and applies the SDC's 5% late derate. That is the
likely reason, not traced, why the ``reg_clk`` mean lies above the view's
maximum. The clock pins load their driver with 13.2 fF (top ``core_clk``),
13.7 fF (``reg_clk``) and 20.6 fF (slice ``core_clk``) at SS (SS views of
top-c15 and slice-c15).

The top feeds each slice's clock pin after its own tree is built, from the
tree net that brings the slice's registers (pin arrival plus the midpoint of
the slice's view) nearest the top's registers. In run c15 the top's tree was
built on the views of the routed slice before its ECO, and the top's ECO
and sign-off read the slice's final views. On the routed top at SS the
top's registers arrive 415.5 to 561.1 ps after the pin (mean 454.5 ps) and
the slices' 423.7 to 508.3 ps, of which each slice's own tree takes 195.7 to
274.0 ps from its pin (``make check-clock-tree`` in c15). Both levels
exceed the insertion budgets of *Design plan*, section Clocking (350 ps and
200 ps), a listed miss.

The sign-off port skew of ``core_clk`` at SS is 39.3 ps on the top (0 of
2,268 port registers over the 58.8 ps limit, top-c15) and 34.6 ps on the
slice (0 of 2,778 over, slice-c15), and both levels pass at TT and FF as
well. The top's ``reg_clk`` port registers are within 2.9 ps of their mean
(top-c15). The clock slew at the registers is 45.8 ps at TT on the top (0 of
8,354 pins over the 60 ps limit, top-c15) and 46.7 ps on the slice
(slice-c15), and both pass. The slew table of ``make check-clock-tree`` in
c15 reads 56.0 ps on the top and 62.6 ps on 51 pins of each slice in its SS
session, which the check prints against the TT limit without judging them.
They were not compared with the sign-off's.

Port timing
-----------

Every port is registered inside its level, so each port path is one wire and
one register. Input and output delays count from the mean clock arrival at
the level's port registers (``at_mean_arrival`` in the SDC), not from the
clock pin, so the register at the other end of a port is taken to be
clocked at that same moment. At SS that arrival is 443.4 ps for
``core_clk`` and 102.5 ps for ``reg_clk`` on the top (top-c15) and 258.5 ps
on the slice (slice-c15), and section Clocks gives the other corners. The
level above must deliver its side of each path within the outside budget,
counted from its own register's clock edge. The inside budget is the period
less the outside budget and the 35 ps setup uncertainty. The budgets are
those of the project's SDC, and the flat ``func`` SDC files of the c15
views carry the same values.

.. list-table:: ``qre_top``, ``func``
   :header-rows: 1
   :widths: 30 16 14 18 22

   * - Ports
     - Clock
     - Outside, max
     - Input min, output min
     - Inside
   * - ``host_*`` (west)
     - ``core_clk``
     - 530 ps
     - 50 ps, 0 ps
     - 611 ps
   * - ``dev_*``, ``dev_fatal`` (east)
     - ``core_clk``
     - 470 ps
     - 50 ps, 0 ps
     - 671 ps
   * - ``csr_*`` (north)
     - ``reg_clk``
     - 2,500 ps
     - 50 ps, 0 ps
     - 2,465 ps
   * - ``scan_en``, ``test_mode``, chains 0 to 7
     - ``core_clk``
     - 470.4 ps (40%)
     - 50 ps, 0 ps
     - 
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``reg_clk``
     - 2,000 ps
     - 50 ps, 0 ps
     - 

.. list-table:: ``qre_slice``
   :header-rows: 1
   :widths: 30 16 14 18 22

   * - Ports
     - Mode
     - Outside, max
     - Input min, output min
     - Inside
   * - every port
     - ``func``
     - 470.4 ps (40%)
     - 50 ps, 0 ps
     - 670.6 ps
   * - every port
     - ``shift``
     - 4,000 ps (40%)
     - 50 ps, 0 ps
     - 

In ``shift`` every port of the top has 3,000 ps outside against its own
clock. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output
loads 5 fF, at both levels. ``scan_en`` and ``test_mode`` are held by case
analysis in each mode, and ``dev_fatal`` must be synchronous to
``core_clk``.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Reset
     - Minimum length
     - Timing at the pin
   * - ``core_rst_n``
     - 100 ns (85 ``core_clk`` and 20 ``reg_clk`` cycles)
     - asserted asynchronously, released through ``u_core_reset``. In
       ``func`` the wire to the synchronizer is bounded to 1,176 ps with no
       hold check. ``core_clk`` must run while it is asserted.
   * - ``reg_rst_n``
     - 100 ns (20 ``reg_clk`` cycles)
     - as ``core_rst_n``, through ``u_reg_reset``, bounded to 5,000 ps.
       ``reg_clk`` must run while it is asserted.

The minimum lengths and what each reset clears are specified in *Ports and
registers*, section Resets. The register crossing relies on the bound of
``reg_rst_n``: a register reset clears the request toggle only at its third
``reg_clk`` edge, more than 10 ns after the pin falls, and the reset level
must reach the core side's synchronizer before then. The 5,000 ps bound to
``u_reg_reset`` and the 1,176 ps bound from there to the core side give
about 6.2 ns, and the chip's constraints must keep both. A core reset alone is allowed only while the
device link is held in reset. In ``shift`` the synchronizers are bypassed
and each pin drives its domain's reset directly. The ``func`` constraints
cut hold from both reset pins, so the top's ECO times removal from them as
``shift`` does, with the 50 ps minimum input delay of ``shift``. The removal
check in ``shift`` passes at every corner, worst +31.8 ps at FF from
``core_rst_n`` into the synchronizer's first stage (top-c15 sign-off),
where top-b08, whose ECO did not time it, missed by 14.4 ps at SS. The
slice's ``core_rst_n`` pin is driven by the top's synchronized reset and is
timed as a data input.

Power
-----

Each level has one supply, ``VDD``, and one ground, ``VSS``, at 0.7 V
typical. The static drop allowed per rail is 2.5% of the supply, shared
between the levels because their drops add. The top takes 1.5% (10.5 mV)
over its own grid from the bumps, and the slice 1.0% (7.0 mV) over its grid
from its pins (*Design plan*, section IR drop). The chip's own drop above
the bumps is not part of either share.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Item
     - ``qre_top``
     - ``qre_slice``
   * - grid
     - M1 and M2 followpins, M5 and M6 straps in the strips and channels,
       M7 (0.544 um every 10.8 um), M8 and M9 over the whole die
     - M1 and M2 followpins, M5 straps every 5.4 um (2.7 um over the
       ways), M6 straps
   * - supply pins
     - the grid's shapes on M1 to M3 and M5 to M9 under ``VDD`` and
       ``VSS``
     - the M6 straps, 0.544 um wide on a 4.32 um pitch, 23 shapes a rail
   * - connection from above
     - bumps on M9
     - the top's M7 straps, with vias onto the slice's M6 pins
   * - sources of the drop analysis
     - 486 feed points on ``VDD`` and 240 on ``VSS``, three points on each
       M9 strap under each bump (top-c15 sign-off)
     - the 23 M6 pin shapes of each rail (slice-c15 sign-off)
   * - drop at sign-off
     - ``VDD`` 0.759% (5.31 mV at ``u_slice2``), ``VSS`` 0.704% (4.93 mV
       at ``u_slice0``), both pass (top-c15)
     - ``VDD`` 0.636% (4.45 mV at the clock buffer
       ``clkbuf_leaf_42_core_clk_regs``), ``VSS`` 0.526% (3.68 mV at way
       1's clock buffer ``sram_clkbuf_1``), both pass (slice-c15)
   * - power on the workload at TT
     - 119.9 mW, each slice counted at its own 24.0 mW (top-c15)
     - 24.0 mW (slice-c15)

M8 and M9 carry power only, each with a 2 um strap of each rail every
6.25 um. The package feeds each rail through 16 um square bumps on a 50 um
pitch, landing on M9, so every bump covers two or three straps of its rail.
The ``VDD`` bumps stand at x and y of 25 um plus multiples of 50 um, and the
``VSS`` array is offset by 25 um in x and y, which gives 54 ``VDD`` and 40
``VSS`` bumps over the die. The chip's bump plan must place bumps of each
rail over the block at those points. ``make top-bumps`` writes the feed
points from the top's floorplan, and ``make top-bumps-power`` turns them
into the generated power section of the top's sign-off configuration.

The drop figures are static, with ideal supplies at the sources, the
activity of the gate-level workload run without cell delays, and the SRAMs
at the power that the sign-off configuration states (2.5 mW for each
``fakeram_256x64``, 5 mW for each top SRAM). They are estimates for that
reason, and the dynamic drop has not been analysed. The top's ``VSS`` drop
peaks at ``u_slice0`` at 0.704% in top-c15, as in top-b05. Its rise in
between to 1.093% (top-b07) and 1.105% (top-b08) at a clock buffer of the
west strip was not traced.

Abstracts
---------

Each LEF abstract blocks every layer that its level occupies over the whole
outline, so the placed and the routed abstract of a level are the same and
the level above is laid out with the abstract it is signed off with. The
table was read from the LEF views of c15.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Item
     - ``qre_top``
     - ``qre_slice``
   * - obstructions over the whole outline
     - M1 to M9, and the threshold-voltage layers ``LVTN``, ``LVTP``,
       ``RVTN``, ``RVTP``, ``SLVTN``, ``SLVTP``
     - M1 to M5, and the same threshold-voltage layers
   * - open to the level above
     - nothing
     - M6 between the supply straps (about 3 um free in every 4.32 um),
       and M7 and above
   * - supply shapes
     - pins on M1 to M3 and M5 to M9, among them the 47 M9 straps of each
       rail
     - pins on M6

The top routes its own east-west signals over the slices on M6 between the
slices' straps, and its M7 straps and routes cross the slices. With M6
blocked as well, the top's first global route did not converge (run b03). At
the chip level nothing may be routed over ``qre_top``.

Scan and test modes
-------------------

The block has full scan and two timed modes.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 52

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Use
   * - ``func``
     - 0
     - 0
     - normal operation, clocks at 850 MHz and 200 MHz
   * - ``shift``
     - 1
     - 1
     - every clock at 100 MHz, every scan flop on its scan input, every
       clock gate open through its test enable, the reset synchronizers
       bypassed so that the pins drive the resets

Capture runs at the shift clock with the ``func`` paths, and no at-speed
capture mode is constrained. Every flop of the functional D type is swapped
for its scan version of the same threshold voltage after the floorplan, and
the chains are stitched by location after global placement. At the top,
the RTL already leads chains 0 to 7 from ``scan_in`` through ``u_slice0`` to
``u_slice3``, and the layout stitches only the top's own flops, from
``u_slice3``'s scan outputs to the ``scan_out`` ports. No input pin of a
slice is rewired by the layout. The reset
synchronizers' flops have an asynchronous reset, have no scan version and
are on no chain. The scan flops have an inverted output only, so the data
inverts at every flop along a chain, and a pattern must be prepared for that.

.. list-table:: Chains
   :header-rows: 1
   :widths: 14 14 14 58

   * - Level
     - Chain
     - Clock
     - Route and length
   * - top
     - 0 to 7
     - ``core_clk``
     - ``scan_in[k]``, chain *k* of ``u_slice0`` to ``u_slice3`` in turn
       (2,432 or 2,436 flops), then the top's own 1,034 or 1,035 flops of
       band *k*, to ``scan_out[k]``: 3,466 to 3,471 flops
   * - top
     - 8
     - ``reg_clk``
     - ``scan_in[8]`` to ``scan_out[8]`` through the 74 register-side flops
   * - slice
     - 0 to 7
     - ``core_clk``
     - ``scan_in[k]`` on the west edge to ``scan_out[k]`` on the east edge,
       608 or 609 flops

The top's chains run in vertical bands from its south edge, and the slice's
in horizontal bands from west to east, each band served in serpentine
columns of 2 um. The order of each chain is in ``scan_chains.txt``, written
with the netlist of its level. A shift through every chain of the final
netlists passed at both levels (``make scan-shift-slice``, 8 of 8 chains,
and ``scan-shift-top``, 9 of 9 chains, in c15), and the chain lengths above
are from their reports. Chains 2, 5 and 7 of the slice hold 609 flops and
deliver their pattern inverted at ``scan_out``, and so do chains 1, 3, 5
and 7 of the top, which hold an odd number of flops. Every other chain
delivers it straight.

Views
-----

``make views`` writes the views of both routed levels, the slice's into
``build/views/`` (``make slice-views-routed``) and the top's into
``build/views/top/`` (``make top-views``). A routed level is its final
database, after the ECO stage, which runs at both levels. ``make views-only``
writes the slice's views from its database as it stands, and with
``SLICE_VIEW_DB`` pointed at the clock-tree database it gives early views on
placement parasitics, without SPEF, GDS or netlist. The top's own synthesis
and placement read the views of the placed slice in ``build/views/placed/``
(``make slice-views``), which are estimates. In run c15 the top's views
were written inside ``make signoff``, the slice's were kept from c14 by
their stamps with its final database, and ``make views-readback`` read both
back once after it.

Each Liberty view is written by ``write_timing_model`` in a session of its
own corner, because with several corners loaded every view gets the slow
clock-to-output. The session reads the level's ``func`` SDC with every
``set_driving_cell`` line removed, because the timing model would otherwise
count the clock port's driver into every arc. It lifts the case analysis on
``scan_en`` and ``test_mode``, so the view holds the shift paths too, and it
times the built tree with propagated clocks on the extracted parasitics.
The slow session also writes the LEF abstract.

Each arc of a Liberty view holds one table, taken from the slice's latest
path; the constraints' derates do not change it (views of slice-b10s
written with and without them were the same). A hold check that reads the
view therefore sees the slice's outputs late: at FF the view gives
``dreq_hdr[75]`` 204 ps from the clock pin, where the slice's earliest path
takes 189.5 ps and its latest 202.2 ps without derates, and flat timing of
top-b10t read that path 10.5 ps under the hold slack that the top's
sign-off gave on the views. The top's constraints derate the slice's cell
delays by 0.89 early (0.95 x 189.5 / 202.2) instead of 0.95; a level that
integrates the slice's views should do the same or time the slice flat.
The derate entered the top's constraints after pass b11t, whose sign-off
ran without it. Run c13, the first to carry it through sign-off, passes
flat timing at SS and FF in both modes (hold +1.4 ps at FF, setup +25.0 ps
at SS, run record *Run c13: make signoff from a clean checkout, both levels
in one run*), and so does run c15 (hold +2.3 ps at FF, setup +21.0 ps at
SS).

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - View
     - Files
     - Covered by (c15)
     - Not checked
   * - GDS
     - ``qre_slice.gds`` is the flow's GDS with its via cells (11 in
       slice-c15) renamed with the prefix ``qre_slice_``, so that the top's
       merge joins no cell of the top in their place. ``qre_top.gds`` is
       the flow's GDS with the slices merged by name.
     - On the slice, ``drc`` and ``lvs`` pass, both run on this file
       (slice-c15 sign-off). On the top, ``drc`` and ``lvs`` pass on the
       flow's GDS (top-c15 sign-off), and ``qre_top.gds`` is byte for byte
       that file. Read back in KLayout (``make views-readback`` on c15), the
       top holds the four slice placements at x 70.416 um, all R0, and all
       11 prefixed via cells, and the slice cell's own shapes match the
       slice's GDS by XOR on every layer that the read-back lists.
     - DRC ran on 36 of 160 windows (slice) and 270 of 1,350 (top), and
       markers of 13 and 18 rules that stock blocks also break were not
       judged (c15). LVS traces metal and vias to the cells' pins only, as
       the kit has no device deck, and at the top it does not look inside
       the slices. The SRAMs have no layout and were taken as their LEF
       pins. ``qre_top.gds`` draws the kit cells that it shares with the
       slice's GDS twice, because the merge appends the slice's copy of each
       cell to the top's. The read-back of b05 found every shape of each of
       the 202 shared cells twice, with the same drawn geometry. In the
       read-backs of b07, b08 and c15 the slice cell of ``qre_top.gds``
       holds exactly twice the slice GDS's flattened shapes on 18 layers
       and between one and two times on 19/0, 20/0 and 21/0, which was not
       traced.
   * - LEF abstract
     - ``qre_slice.lef``, ``qre_top.lef``
     - For the slice, the top's ``macros`` check finds no difference from
       the LEF that the top was laid out with and none between its pins and
       the Liberty view (top-c15 sign-off). The top's routing, DRC and LVS
       pass over it, and ``make views-readback`` on c15 read it as
       157.68 x 99.36 um with 605 terminals.
     - The top's LEF is read by no check. Its pins, supply shapes and
       obstructions were read as text for sections Pins and Abstracts
       (LEF view of c15).
   * - Liberty SS, TT, FF
     - ``qre_<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - For the slice, the top's sign-off times the slices through these
       views at all three corners, and ``check-flat-timing`` times the top
       with the slices' netlists and SPEF expanded at SS and FF. In c15 the
       flat check passes at both corners in both modes, with setup
       +21.0 ps at SS and hold +4.4 ps at SS and +2.3 ps at FF. The top's
       netlist and SPEF timed against the slice's SS and FF views (``make
       views-readback`` on c15) gave the top-c15 sign-off's slacks (setup
       +50.3 ps at SS, hold +4.4 ps at SS and +3.6 ps at FF), with no
       endpoint below zero.
     - No check compares the views' arcs with flat timing path by path. In
       b07 the flat check's worst hold miss at FF, -6.9 ps from
       ``u_slice2``'s ``u_decide/ecc_way[1]`` into ``u_csr/way_seen[5]``,
       passed on the views, where no hold path through a slice pin was
       under +4.5 ps (b07, not traced). The flat check's worst hold path
       in c15, +2.3 ps at FF from ``u_steer`` lane 0 ``out_data[72]`` into
       ``u_slice0``'s request queue, passes a slice pin and was not
       compared with the views. The view sessions time the ``func``
       constraints with the scan pins free, and report a worst setup slack
       of -1,772.4 ps (slice-c15) and -3,203.9 ps (top-c15) at SS
       (subsection Scan enable in the views). The top's Liberty is read by
       no check. The SRAM views inside are typical only.
   * - netlist
     - ``qre_slice.v``, ``qre_top.v``, the flow's final netlists
     - ``scan-shift-top``, ``check-flat-timing`` and ``check-clock-tree``
       read ``qre_slice.v``, and ``qre_top.v`` is byte for byte the final
       netlist that they read (c15). The sign-off ``gatesim``, ``equiv`` and
       ``rtl`` checks ran on the final databases of both levels. Gate-level
       simulation, equivalence with the synthesized netlist and the RTL
       check pass at both levels (slice-c15 and top-c15 sign-off).
     - ``equiv`` and ``rtl`` compare with ``scan_en`` and ``test_mode`` at 0
       only and leave the scan outputs out, which the scan shifts cover. The
       RTL check rests 11 of 27,490 compare points of the top and 15 of
       15,211 of the slice on 20,000 random cycles instead of a proof, not
       traced (c15).
   * - SPEF per corner
     - ``qre_<level>_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - For the slice, ``check-flat-timing`` reads the slow and fast files
       and ``check-clock-tree`` the typical one, with every loaded driver
       annotated (``check-flat-timing`` in c15). ``make views-readback`` on
       c15 read the top's slow and fast files with the slice's Liberty
       views. It reports 646 unannotated drivers. In b07, where it reported
       583, a second SS session of the same script, which sorts them by
       net, found none with a load (497 cell outputs with no net, 30 unused
       outputs of the park queue SRAM, 28 unused slice outputs, 14 buffer
       outputs and 14 ports). That session was not run on b08 or c15, so
       the 646 drivers of c15 were not sorted.
     - The three files of a level come from one extraction corner and are
       the same apart from their date line (c15, both levels), so no RC
       spread between corners is modelled. The top's typical file is read
       by no check.
   * - SDC per mode
     - ``constraints/qre_<level>.func.sdc``, ``.shift.sdc``, and written
       flat by ``make views`` as ``qre_<level>.func.sdc`` and
       ``qre_<level>.shift.sdc`` beside the Liberty views
       (``flow/view_sdc.tcl``)
     - The sign-off ``sdc``, ``constrained``, ``exceptions`` and
       ``crossings`` checks pass in both modes at both levels (slice-c15 and
       top-c15 sign-off). ``make slice-check-sdc`` and ``top-check-sdc``
       pass in both modes on placed databases of earlier front-end runs.
       The records of passes b04 to b08 and of run c15 do not show them
       run on those runs' databases.
     - The project's files source the sign-off command's ``sdc.tcl`` for
       ``at_mean_arrival``, so a tool without it cannot read them as they
       stand. The flat files hold what those procedures make (each port
       budget as a delay from one register's clock pin, measured on the
       view's slow-corner extraction) and call no procedure of the sign-off
       command. The views of c15 hold flat files of both modes at both
       levels, and no check reads them (``make views-readback`` reads the
       top's ``func`` file from ``constraints/``). OpenSTA passes no rising
       edge through a clock gate whose test enable is held at 1, so the
       project's own checks time the gated flops in ``shift`` only with a
       workaround (the constraint check releases the gates' test enable,
       the flat-timing check holds the scan enable on the flops instead).
       The sign-off command times them itself.

Scan enable in the views
~~~~~~~~~~~~~~~~~~~~~~~~

The Liberty views keep ``scan_en`` and ``test_mode`` free, so their arcs are
timed at the ``func`` period. In run c15 the slow view sessions report a
worst setup slack of -1,772.4 ps (slice-c15) and -3,203.9 ps (top-c15), and
their paths were not traced. The trace that follows is of pass b04, before
the top's ``scan_en`` became a buffer tree. The worst path of the slice's
slow view session (b04 database and SPEF, traced again in a session of its
own) runs from ``scan_en`` to the SE pin of ``u_decide/u_hmsg/out_data[7]``
through a chain of 19 buffers, most of them ``BUFx5`` with about 50 loads
each, the next buffer among them. It reaches the pin 2,405.9 ps after the
input delay and misses the 1,176 ps period by 1,853.1 ps. The top's slow
view session, traced the same way, misses by 5,033.7 ps at
``u_slice3/scan_en``. The top's own distribution brings ``scan_en`` there
4,239.7 ps after the clock edge, and the slice view's ``scan_en`` arc
requires it 794.0 ps before the edge. The next worst endpoints of the top
are again SE pins of scan flops.

The flow cuts setup from ``scan_en`` while it builds the layout, and
sign-off holds ``scan_en`` by case analysis in ``func`` and times it at
10 ns in ``shift``, where both levels pass. The level above must therefore
keep ``scan_en`` and ``test_mode`` constant in ``func`` and must not time the
``scan_en`` arcs of these views at the ``func`` period.

The ``qre_<level>_<corner>.sdc`` files beside the Liberty views are the
``func`` SDC without its ``set_driving_cell`` line, kept as written for the
timing model. They are not a hand-off view.

The SRAM views inside the block are the kit's abstract fakeram views, which
are characterized at the typical corner only. The SRAM cells are timed with
an extra derate of 10% each way, so timing through the SRAMs at SS and FF,
and the block's power, are estimates.

Open items
----------

Both levels end run c15 SIGNOFF PASS. The items below are open in the
project's own checks, which ``make signoff`` ran on the databases of c15.
Each is kept in the sign-off's pending list under the key shown, and the
README lists them with the project's other open work. Port skew and clock
slew at both levels, the top's hold and removal, its ``levels`` check and
flat timing, which pass b08 left open, pass on c15 and have left the list.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Key
     - Item
   * - ``qre_top.clock_tree``
     - Fails at the top at every corner and at the slice at SS and TT. At
       SS the top's registers arrive 415.5 to 561.1 ps after ``core_clk``
       (mean 454.5 ps, latest ``u_rsp_synth`` lane 0 ``skid_valid``)
       against 350 ps, and a slice's 195.7 to 274.0 ps after its pin
       against 200 ps. At TT the figures are 436.7 ps and 216.3 ps, and at
       FF 370.2 ps and 184.0 ps, where the slice passes. Hold buffers are
       5,659 of the top's 43,877 cells (12.90%) against 5%, after the ECO's
       first round began at hold -70.7 ps, and the slice's 795 (2.29%)
       pass (``make check-clock-tree`` in c15).
   * - ``qre_top.rc_correlation``
     - 58 of 500 paths over 5%, worst +25.93% at the ENA pin of
       ``u_egress/u_data/g_gated.u_gate/u_cell``, median 2.94%. The check
       compares the extraction of the sign-off database with a global route
       of that same database, so the ECO's changes no longer enter the
       figure. The worst paths end on clock-gate enables, and the RC table
       fitted to b04 was not fitted again (``make
       check-rc-correlation-top`` in c15).
   * - ``qre_slice.rc_correlation``
     - 98 of 500 paths over 5%, worst +10.74% at ``u_response/hmsg_tag[2]``
       D, median 1.75%, on the table fitted to b04, the same figures as c14
       on the same slice layout (``make check-rc-correlation-slice`` in
       c15).
   * - ``qre_slice.physical``
     - Utilization 51.06% against the band of 51.63% to 54% of the frozen
       core, because the hold buffers fell from 3,183 in b05 to 795 (2.29%
       of the cells), and the outline is fixed at RTL freeze (``make
       check-phys-slice`` in c15).

Run c15 is not a clean-checkout run. It ran ``make signoff`` with
``SIGNOFF_FLAGS=--record`` in a fresh clone on a copy of run c14's build
folder. The slice's stages up to detailed route, its final stage and its
views were kept from c14 by their stamps, while its ECO and swap stages ran
again. ``signoff run --release`` was not run,
and release 1.0 stays commit ``a51584c`` with its run b08. The figures here
belong to the views that run c15 holds, and a rebuild writes new ones.
