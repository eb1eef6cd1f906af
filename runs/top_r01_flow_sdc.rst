Top r01: scan pins left free in the flow
========================================

The first top run placed the four slices (views of the slice of run r02),
the two SRAMs and the top's own 39,034 cells. The flow then read the
functional SDC with the case analysis on ``scan_en`` and ``test_mode``
removed, so that shift paths would be timed. After global placement:

.. code-block:: text

   worst slack max -217.31
   tns max -362419.34
   test_mode (in) -> u_core_reset/_6_ -> u_slice0/core_rst_n        -217.31
   scan_en (in) -> 9 buffers -> u_csr_cdc/held_wdata[17]/SE          -90.20
   [INFO RSZ-0094] Found 7673 endpoints with setup violations.

Both paths exist only because the two pins were free. ``test_mode`` selects
the reset bypass, which no shift path needs, and ``scan_en`` is constant in
functional mode and timed at 10 ns in shift mode by sign-off. Repair would
have spent itself on the scan enable tree of 9,000 flops, so the run was
stopped in detailed placement.

The floorplan hook now keeps ``test_mode`` at its functional value and
leaves only ``scan_en`` free, with its setup paths false in the flow alone
(``flow/scan_insert.tcl``). The committed SDCs are unchanged. Top r02 runs
with that change.

Global placement reported 45% of its tiles overflowed. The slices' abstracts
block M1 to M6, so the router estimate counts every tile over a slice as
short of horizontal tracks. The figure says nothing about the channels until
global routing has been run, which it has not.
