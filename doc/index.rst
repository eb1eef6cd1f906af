Turnstone-QRE
=============

Turnstone-QRE is the coherent-device quiesce and rejoin engine of a server
root port, built in ASAP7 for 850 MHz as the top ``qre_top`` with four copies
of the hardened partition ``qre_slice``.

* `Design plan <plan.rst>`_: levels, clocks, units, pipeline, memories,
  sizes, floorplan and clocking.
* `Ports and registers <interface.rst>`_: everything seen at the ports and
  registers, from which the testbench is written.
* `Protocol models <models.rst>`_: the Murphi models, what they check and
  what they leave out.
* `Design review <design_review.rst>`_: the failing cases found in the plan
  and by the models, their fixes as built, and the weaknesses still open.
* `Integration notes <integration.rst>`_: pins, clocks, port timing, resets,
  power, abstracts, scan and the views of both levels, with their checks.
* `Implementation flow <flow.rst>`_: the platform built from the kit, barred
  and clock cells, the RC table and its fit, stage margins, stages and their
  reruns, and the files that a new block writes.
