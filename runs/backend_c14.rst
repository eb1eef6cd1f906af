Run c14: both levels from an empty build folder after the RTL change
=====================================================================

Run c14 lays out the change of the top's RTL described in
runs/rtl_freeze.rst (completion timeout per device transaction, the
``CSR_QUEUE`` highest value, and the register crossing's two resets) from
synthesis, in an empty build folder (``/var/cache/r15/build``) under a fresh
clone of the project, with an empty ``HOME`` (``env -i`` with the tools'
``PATH``, ``FLOW_HOME`` and ``PYTHON_EXE`` only). The machine had been
replaced since run c13 and held no build folder. It has 15 threads and 47 GB,
with a 12 GB swap file switched on at the start as a guard (not in the
repository).

It is not one uninterrupted ``make signoff`` of one commit. The slice's
stages started first, at 05:55, from commit ``23be50c``, and the clone was
moved forward to later commits while they ran. Every later commit leaves the
slice's inputs as they were (its RTL files, constraints and flow scripts;
``flow/eco.tcl`` changed in ``4a67f4c`` before the slice's ECO stage began),
and ``23be50c`` makes the slice's stages read only the files of the slice's
own design file, so the content stamps of the last commit's ``make signoff``
keep them. The top's stages ran from ``67c2d2f``: ``make top-place``, then
``make top-route`` once the slice's route had its stamp, then ``make signoff
BACKEND_CORES=8 TOP_CORES=7 TOP_ECO_CORES=13 SLICE_SIGNOFF_JOBS=4
TOP_SIGNOFF_JOBS=10``, which kept every stage whose stamp matched and ran the
rest.

A first top placement, of ``9261c7e``, read -95.3 ps at SS on placement
parasitics (TNS -553.7 ps), worst from
``u_park_queue/g_lane[0].u_lane/out_valid`` through the park arbiter's
``grant_valid`` and ``take`` to ``g_lane[1]``'s ``in_ready``. The fix of
``1e2ae47`` had loaded ``high_water`` from ``occupancy + take - launch``,
which put ``take`` in front of a 9-bit compare as well. The top's stages
were stopped before the clock tree, and ``67c2d2f`` merges the present
occupancy at the queue's output instead. Its placement reads +55.8 ps (TNS
0).
