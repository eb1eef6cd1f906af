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
