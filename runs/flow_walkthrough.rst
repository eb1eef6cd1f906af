Flow walkthrough
================

The slice was taken from a fresh clone through ``make slice-place``
following *Implementation flow* (sections Tools and setup, and Platform) and
the README's section Use, in their order, as a new user of the flow library
would. Every point where the document was silent or wrong, and the answer
had to come from a Makefile or a script, was written down and then fixed in
*Implementation flow*. No stage after placement was run.

Setup
-----

The clone was of commit ``a51584c`` (``git log --oneline -1`` in the clone:
``a51584c ECO on at both levels by default: the top's ECO of pass b07 took
hold from -35.9 ps on 483 endpoints to -4.0 ps on 4, and make signoff from a
clean checkout now runs it``). ``<cache>`` below is a cache folder outside
the checkout. ``build`` was a link to an empty folder, every make call ran
with an empty ``HOME`` and on 2 threads (``NUM_CORES=2``), and
``FLOW_HOME`` (``/opt/orfs/flow``) and ``PYTHON_EXE`` came from the
environment. The two make calls ran one after the other, never side by
side.

.. code-block:: sh

   git clone -q <repository> <cache>/src
   mkdir <cache>/build <cache>/home
   cd <cache>/src && ln -s <cache>/build build
   env HOME=<cache>/home make slice-place NUM_CORES=2
   env HOME=<cache>/home make slice-place NUM_CORES=2

Every tool that *Implementation flow* lists was found on the path, and
``$PYTHON_EXE`` imports ``klayout.db``.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - Command
     - Wall time
     - Result
   * - ``make slice-place NUM_CORES=2``, first call
     - 6 min 39.5 s
     - exit 0, platform built, four stages run
   * - ``make slice-place NUM_CORES=2``, second call
     - 0.4 s
     - exit 0, ``inputs unchanged, kept`` for all four stages

The stages of the first call, timed from their result files:

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Stage
     - Wall time
     - Output
   * - platform and ``-synth``
     - 62 s
     - clock period 991 ps, 32,289 cells in Yosys's count (32,285 standard
       cells and four ``fakeram_256x64``), cell area 6,991.5 um^2, 20.30%
       sequential
   * - ``-floorplan``
     - 61 s
     - ``No setup violations found`` at the 150 ps margin, 4,867 flops
       replaced by scan flops
   * - ``-global-place``
     - 2 min 15 s
     - eight chains on ``core_clk`` of 608 and 609 flops, global placement
       finished at iteration 815
   * - ``-place``
     - 2 min 21 s
     - placement repair from +25.6 ps to +100.0 ps against its 100 ps
       target, no placement violations, 49% utilization

The last lines of the detailed placement::

   Original HPWL           196572.4 u (  125453.2,    71119.2)
   Final HPWL              190679.1 u (  122167.7,    68511.4)
   Delta HPWL                  -3.0 % (      -2.6,       -3.7)
   [INFO DPL-0020] Mirrored 2206 instances
   [INFO FLW-0012] Placement violations .
   Design area 7439 um^2 49% utilization.

The log holds no error. Its warnings are 252 of STA-1111 (timing arcs of a
fast-corner Liberty cell missing from its slow-corner twin), 9 of STA-1140
(a library read twice), one EST-0027 (the floorplan's repair before any
wire) and 15 of PDN-0110 (no via from M5 to M6 at y = 46.232 um, on VDD).
The PDN-0110 warnings were not traced, and the grid was not checked beyond
the flow's own steps. Yosys wrote an empty command history under
``HOME/.local/state/yosys``, which is the only file written under
``HOME``.

*Implementation flow* gives for a clean clone of commit ``f86074e`` 7 min
26 s on three threads and 32,285 cells. The same count results here. The
slice's RTL has not changed since then, but its floorplan settings, the RC
table and the static-net trees changed in pass b05, so the floorplan and
placement were not compared with those of pass b04. No earlier result of
this commit was read, since the production build folder was left alone.

Where the document fell short
-----------------------------

The steps themselves ran as written. The commands needed nothing beyond
them, and the link for ``build`` and the variable ``NUM_CORES`` worked as
described. The points below needed a look at ``Makefile``,
``flow/flow.mk``, ``flow/backend.mk``, ``flow/platform.tcl`` or a block's
settings, or were found wrong there.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Section
     - Before
     - After
   * - Tools and setup
     - ``tclsh`` not listed, though the platform is built by
       ``tclsh flow/platform.tcl``
     - listed
   * - Tools and setup
     - ``$PYTHON_EXE`` named, but not how the flow reads it
     - read as ``KLAYOUT_PYTHON``, ``python3`` when unset
   * - Tools and setup
     - "the Makefile's default is ``/opt/orfs/flow``", which is not in
       ``Makefile``
     - set in ``flow/flow.mk``, and only when the environment does not set
       ``FLOW_HOME``
   * - Tools and setup
     - only the f86074e figures, which compare with pass b04
     - a paragraph on this run, naming this record, with Yosys's count of
       32,289 cells explained
   * - Tools and setup
     - ``BACKEND_CORES`` and ``TOP_CORES`` named without defaults
     - defaults given (8, and ``BACKEND_CORES``), and the back end runs on
       ``BACKEND_CORES`` whatever ``NUM_CORES`` says, the views on 4
       threads
   * - Levels and stages
     - results folder only
     - the ``logs`` and ``reports`` folders beside it, with an example
   * - Levels and stages, front-end table
     - ``-synth`` implied to hash ``layout.mk``; ``-floorplan`` without
       ``outline.tcl``; ``-place`` without ``static_nets.tcl``, ``lib.tcl``
       and ``2_floorplan.sdc``
     - as ``flow/flow.mk`` lists them
   * - Levels and stages
     - "the top's ``outline.tcl`` is not among the floorplan's hashed
       inputs"
     - it is (``$(wildcard flow/$(1)/outline.tcl)``, seen in
       ``make -pn``), so a change to it reruns the top from its floorplan
   * - Clock cells
     - SRAM clock pins: ``BUFx4_ASAP7_75t_L``
     - ``BUFx12f_ASAP7_75t_L`` (``QRE_SRAM_CLOCK_BUFFER`` of both
       ``backend.cfg`` files since pass b05)
   * - Levels and stages, ECO
     - ``QRE_ECO_RIPUP_UM`` (3 um)
     - 1 um, as both ``eco.cfg`` files set it (3 um took the wires off
       about 40% of the slice's nets in a dry run, run record *Back end
       b07*, section Trials before the pass)
   * - Settings by stage
     - top ECO: "the same (stage off)"
     - "the same", since the ECO runs at both levels by default
   * - Files of a block
     - the top's ``cts_pre.tcl`` not listed
     - listed
   * - A new block
     - "its macro Liberty and LEF variables"
     - named: ``<VARIABLE>_MACRO_LIBS``, ``_MACRO_LIBS_SS``,
       ``_MACRO_LIBS_FF``, ``_MACRO_LEFS``

Only ``doc/flow.rst`` was edited, and docutils reads it without a warning.
The rest of the document (barred cells, the RC table against the kit's
``setRC.tcl`` and ``flow/rc_fit.tcl``, the stage margins against the
platform's ``config.mk`` and the repair commands in the log, the slice's
settings table against both levels' ``layout.mk`` and ``backend.cfg``
(the top's die, which ``outline.tcl`` computes, was not checked), and
the 64 barred weak cells a threshold voltage against the kit's LEF) was read
against the generated platform and the block files and matched. The
figures of passes b04 to b07 in it were not checked against their runs.

Not run
-------

``make slice-check``, ``slice-check-sdc`` and ``slice-report``, which the
document gives next, were not run, so the placed slice's floorplan, scan and
constraint checks and its slack are not known for this run. Nothing after
placement was run: no back-end stage (``slice-backend`` and the rest), no
view, no top-level stage, no own check and no ``signoff run``. No step
failed and no step was stopped.
