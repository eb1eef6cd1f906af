RTL freeze
==========

The RTL in ``rtl/`` is frozen as of commit ``c05d13a``. No file under
``rtl/`` has changed since, and the second back-end pass (b02) and every
figure in the README come from that RTL. The first full pass called for no
RTL change: the gate-level failure at the start of reset came from the
testbench, which started with both resets already asserted, so that the
asynchronous assertion in each reset synchronizer never saw an edge from a
random start (fixed in ``tb/qre_tb.sv``; ``signoff run --only gatesim`` on
the slice then passed 24 of 25 items, the 25th being the stale pending row).

The slice outline is frozen with the RTL (``flow/qre_slice/layout.mk``):
die 157.68 x 99.36 um (15,667 um\ :sup:`2`), core 155.52 x 97.20 um
(15,117 um\ :sup:`2`). The top's outline follows from the slices and the
channels (``flow/qre_top/outline.tcl``): die 298.512 x 447.36 um
(133,542 um\ :sup:`2`), core 296.352 x 444.96 um (131,865 um\ :sup:`2`).

From here a change of function is an ECO: a patch in ``eco/`` applied by
make to a copy, with its own sign-off configuration and a ``[frozen]``
table.

Digest of the frozen sources (``sha256sum rtl/*.sv | sha256sum``)::

    bfed81a20ddf7855f85d13334fa031d0ecaf735134ee197ad0eeebefe099f234

Change after the freeze: the slices' scan chains in the top's RTL
------------------------------------------------------------------

One change was made to ``rtl/qre_top.sv`` after the freeze, for the top's
``equiv`` and ``rtl`` checks of pass b05: the layout's scan stitching
rewired the four slices' ``scan_in`` pins, which the RTL tied to zero, and
the sign-off command's ``[[inserted]]`` table takes ports only, so those 32
macro inputs could not be declared (pending rows ``qre_top:equiv:macros`` and
``qre_top:rtl:macros`` of run top-b05). The RTL now leads chains 0 to 7 from
``scan_in[7:0]`` into ``u_slice0`` and from each slice's ``scan_out`` into
the next slice's ``scan_in``, the order that the layout already used.
``scan_out`` stays tied to zero in the RTL, and the layout stitches only the
top's own flops, from ``u_slice3``'s scan outputs to the ports. No function
changes: every changed connection is a scan input, which only ``scan_en``
selects, and ``scan_en`` is 0 in the ``func`` mode.

The change was first built to global placement in a build folder of its own:
``rtl`` and ``equiv`` passed there on the synthesized netlist and on the
netlist after global placement, the bench, coverage, gate-level runs (24 of
24) and mutants (27 of 30, 17 of 20, as in b04) passed, and the scan shift
passed 9 of 9 chains on the netlist after global placement. Pass b06 is the
first to take it through the back end: the top's equiv and rtl checks pass
on its final netlist (run top-b06, runs/top_b06_signoff.txt), and the scan
shift passes 9 of 9 chains on it.

Digest of the sources after this change (``sha256sum rtl/*.sv | sha256sum``)::

    c019c4a98f7da191f8160a7efb6a43fb4cd2620a0f58e86705a939c3e0967ef2

Change after the freeze: completion timeout, CSR_QUEUE and the register crossing
--------------------------------------------------------------------------------

Five faults of the top's RTL, each shown by a test that failed on the frozen
RTL, were mended in one change (commits ``1e2ae47``, ``05549ac`` and
``67c2d2f``). The slice's RTL did not change.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Fault
     - Cause
     - Mend
   * - An unanswered snoop was not timed out while other device messages
       arrived.
     - One count for the whole engine, restarted by every accepted device
       message.
     - ``qre_completion_timer`` in ``qre_containment``: one count for each
       tracker entry, from the transfer on ``dev_h2d_req`` to the transfer
       of its response.
   * - A healthy device was failed while the host stalled its data port.
     - The count ran while an entry was open, also after its response had
       been taken and waited inside the engine.
     - The count stops at the response's transfer and stands still while
       ``dev_d2h_rsp_ready`` is low.
   * - ``CSR_QUEUE`` read an occupancy above its highest value.
     - The registered highest value trailed the occupancy by a cycle.
     - The read takes the larger of the two.
   * - A register reset alone could perform an access that nobody issued.
     - The reset level and the request toggle that it cleared crossed side
       by side with no order.
     - The toggle is cleared only from the reset's third ``reg_clk`` edge,
       and the request fields reload only while no request is outstanding.
   * - A core reset alone could return a mix of two answers.
     - Every core reset cleared the held answer, also while the register
       side captured a completed one.
     - The held answer becomes the refusal only for a request that the core
       side takes as seen without answering it.

The project's rule for a change after the freeze is an ECO patch in ``eco/``
on the routed databases. No routed database of the frozen RTL was left to
patch: run c13's build folder did not survive a change of machine. The
change is therefore laid out in a new run from synthesis (run c14,
runs/backend_c14.rst), with ``eco/`` left empty.

Digest of the sources after this change (``sha256sum rtl/*.sv | sha256sum``)::

    97133b8987cfe95bf6d5ca1a761058987adfd5b936ee425b15b550b2093d82b6

Change after the freeze: the completion timer's line and the engine's own backpressure
---------------------------------------------------------------------------------------

Two cases that the completion timer of the change above still failed, each
shown by a test of the bench that fails on that RTL (``test=fail``, steps
``timeout_line_withheld`` and ``timeout_line_first_host_stall``), were
mended in one change of the top's RTL (commit ``a062dbd``). A third test
(``timeout_line_withheld_host_stall``) guards the mend against a device
that withholds a line while staging is full; it fails on that RTL as well.
The slice's RTL did not change.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Fault
     - Cause
     - Mend
   * - A host request hung with the timeout enabled when the device sent a
       response with data and never its line.
     - The count stopped at the response's transfer, also for a response
       whose line was still owed.
     - Each entry notes its response (and whether it carries data) and the
       line's second beat, in either order, and is timed until both are in.
   * - A device that sends each line before its message was failed while
       the host stalled its data port.
     - Only the cycles with ``dev_d2h_rsp_ready`` low were left out; the
       engine's own ``dev_d2h_data_ready`` low, with staging full of lines
       for the host, was counted.
     - A cycle is not counted while the engine holds off a channel that the
       device may need, and the device's own debt (a message waiting for its
       line, a line waiting for its message) does not count as holding off.

The registers that report the port transfers to the timer were changed in
the same commit: each now loads from the port alone and feeds one register
beside the counts. In run c14 the register that reported responses sampled
the port through logic and drove 32 comparators, and sign-off found it
61 ps after the port registers' mean.

The top is laid out from synthesis again in run c15 (runs/backend_c15.rst),
with ``eco/`` left empty: c14's top had not passed sign-off, so there was
no signed-off database to patch.

Digest of the sources after this change (``sha256sum rtl/*.sv | sha256sum``)::

    dd12fc8c8005ae3a9d8ea8e2a285a4b4bddbcf2fe879ca47bea3a8540bc1863c
