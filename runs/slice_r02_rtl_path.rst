Slice r02: a 45-level path after an RTL change
==============================================

The slice RTL changed between r01 and r02 (5,102 um2 of cells against
5,025). The same flow then closed placement at -99.7 ps with five failing
endpoints:

.. code-block:: text

   worst slack max -99.7
   tns max -398.4
   u_tracker/valid[15] -> u_response/request_staged_q   -99.74
   u_tracker/valid[15] -> u_tracker/request_full_q      -94.74
   u_tracker/valid[15] -> u_tracker/replay_open_q       -84.78
   u_tracker/valid[15] -> u_response/replay_staged_q    -63.69
   u_tracker/valid[15] -> u_tracker/replay_full_q       -55.44

The path runs through the tracker's free-entry search (a chain of eight
OA22 cells), the walker, the issue grant, the pop of the request queue and the
compare against the lines in staging, 45 cells in one cycle, nearly all of
them SLVT after repair. Repair cannot remove logic depth, so the path was
reported for an RTL change: register the tracker's full flag, or compare the
queue head against staging one cycle earlier.

Not run here: anything after detailed placement.
