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

``make views`` builds the views of both levels from a clean checkout into
``build/views/``. The slice views are used inside the top and are handed over
for reference, and the top views are the ones that chip integration uses.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - View
     - Content
     - Notes
   * - GDS
     - final layout of each level
     - the top contains the slice layout
   * - LEF
     - abstract: outline, pins, obstructions and supply pins
     - the top's LEF blocks M1 to M7 over the die and shows M9 supply
   * - Liberty
     - timing model of each level at the SS corner (0.63 V, 100 C) and the
       FF corner, plus the typical corner for power
     - written from the final layout with extracted parasitics, one corner
       a session
   * - netlist
     - final Verilog netlist with scan inserted
     - the top's netlist instantiates the slice four times
   * - SPEF
     - extracted parasitics, one file per corner
     - 
   * - SDC
     - one file per mode, ``func`` and ``shift``
     - the constraints that each level was closed with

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

The two clocks are asynchronous and meet only in the register crossing, which
carries its own synchronizers, so the chip's constraints must treat them as
asynchronous. A core reset alone may be applied only while the device link is held
in reset.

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
   * - west
     - ``core_clk``, ``core_rst_n`` and every ``host_*`` port (about 710
       pins)
   * - east
     - every ``dev_*`` port and ``dev_fatal`` (about 710 pins)
   * - north
     - ``reg_clk``, ``reg_rst_n`` and every ``csr_*`` port, in the west half
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``

Pins on the west and east edges are on horizontal layers and those on the
north and south edges on vertical layers, and the LEF gives each pin's layer.
The block routes signals up to M7, and M8 and M9 carry power only.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. Its grid has M1
and M2 followpins, M5 and M6 straps in the strips and channels, and M7, M8
and M9 over the whole die. The slices' M6 supply straps are joined by the
top's M7. The package feeds each rail through bumps on a 50 um pitch, 16 um
square, landing on the block's M9, so the chip's bump plan must place
``VDD`` and ``VSS`` bumps over the block on that pitch. The 288 by 432 um
outline holds about 5 by 8 bump sites. The static drop allowed is shared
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
     - ``scan_in[k]`` to ``scan_out[k]``, through the top's core flops and
       chain *k* of each slice
   * - 8
     - ``reg_clk``
     - ``scan_in[8]`` to ``scan_out[8]``, through the register-side flops

Each slice has eight chains of its own on ``core_clk``, from ``scan_in[i]``
to ``scan_out[i]``. Scan flops are inserted after the floorplan and the chains
are stitched by location after global placement, so the chain order and
length are given by the delivered netlist and the chain list written with it.
The scan flops have only an inverted output, so the data inverts at every
flop along a chain, and a pattern must be prepared for that. The flops of the reset synchronizers have an
asynchronous reset, have no scan version and are on no chain. Only shift is a
timed mode. Capture runs at the shift
clock with the ``func`` paths, and no at-speed capture mode is constrained.

Open items
----------

