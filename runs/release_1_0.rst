Release 1.0: pass b08 from a clean checkout
===========================================

Release 1.0 of Turnstone-QRE is commit ``a51584c``. Pass b08 ran
``make signoff`` in a fresh clone of that commit, with an empty build
folder and an empty ``HOME``, from synthesis of both levels to GDS, the
sign-off of each level, the hand-off views and the project's own checks::

    git clone <repository> src && cd src && ln -s <empty cache folder> build
    env HOME=<empty folder> make signoff NUM_CORES=12 BACKEND_CORES=12 SLICE_SIGNOFF_JOBS=4

Every flow step ran on 12 threads, and the slice's sign-off ran with 4 jobs
beside the top's back end. The RTL is the frozen RTL of commit ``c05d13a``
with the top's scan-chain amendment (digest ``c019c4a9``, *RTL freeze*).
The flow is that of pass b07 with the ECO on at both levels by default.
Nothing was run by hand and no stage was taken from an earlier build. The
call started at 09:39 and exited 0 at 14:32 (4 hours 53 minutes); the
slice reached its views in 1 hour 30 minutes, and both sign-off runs had
ended by 14:05. The later commits leave the RTL,
constraints and flow of ``a51584c`` as they were (commit ``0bf6fb2``
changed the ECO and ``f64fb93`` reverted it) and change records, documents
and the reasons in the pending list (``git diff --stat a51584c`` lists
them).

Neither level is signed off. Both end SIGNOFF OPEN: every check that fails
is listed in the pending list with its cause and the attempts made. The
check ``lock`` reads N/A in this run, since no locked limits were found
beside the clone. ``record`` passes at both levels: the release's main
figures lie within 2% of ``runs/signoff.csv``, which still holds those of
pass b07 and was not renewed. ``signoff run --release`` was not run,
because neither level passes.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Level
     - Verdict
     - Open
   * - qre_slice
     - SIGNOFF OPEN, 27 checks pass
     - ``clocks``: port skew 67.8 ps at SS on 2 of 2,778 port registers
       (59.3 ps at TT on 1; limit 58.8 ps)
   * - qre_top
     - SIGNOFF OPEN, 27 checks pass
     - ``slack``: hold -16.8 ps at FF on 131 endpoints and -1.8 ps at TT
       on 1, removal -14.4 ps at SS in shift on 2; ``clocks``: port skew
       164.7 ps on 25 registers, clock slew 104.7 ps at TT on 2 pins;
       ``levels``, open while the slice is open

Excerpts of both reports are in ``runs/slice_b08_signoff.txt`` and
``runs/top_b08_signoff.txt``, written by ``flow/signoff_excerpt.py``,
which names a path outside the checkout in a note as ``<outside the
checkout>``. Their bracketed notes are the reasons of the
pending list as committed in ``a51584c``, with b07's figures; the list now
carries b08's.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 34 18 30 18

   * - Target
     - Limit
     - Release (b08)
     - b07
   * - host requests per 1,000 cycles
     - at least 1000
     - 1000
     - 1000
   * - west port to east port
     - at most 10 cycles
     - 9
     - 9
   * - quiesce sweep at half load
     - at most 512 cycles
     - 392
     - 392
   * - slice setup at SS, hold at FF
     - at least 0
     - +13.9 ps, +1.1 ps
     - +17.4 ps, +8.4 ps
   * - slice clock slew at TT, port skew at SS
     - 60 ps, 58.8 ps
     - 47.4 ps, 67.8 ps (2 registers)
     - 40.8 ps, 64.3 ps (1)
   * - slice IR drop (VDD, VSS)
     - 1.0%
     - 0.614%, 0.489%
     - 0.662%
   * - slice DRC, LVS, routing
     - clean
     - pass, 0 router markers
     - pass
   * - top setup at SS, hold at FF
     - at least 0
     - +20.3 ps, -16.8 ps (131 endpoints)
     - +28.5 ps, -4.0 ps (4)
   * - top removal in shift at SS
     - at least 0
     - -14.4 ps (2 endpoints)
     - -2.6 ps (2)
   * - top clock slew at TT, port skew at SS
     - 60 ps, 58.8 ps
     - 104.7 ps (2 pins), 164.7 ps (25 registers)
     - 116.0 ps (11), 144.5 ps (20)
   * - top IR drop (VSS, VDD)
     - 1.5%
     - 1.105%, 0.758%
     - 1.093%, 0.758%
   * - top DRC, LVS, routing
     - clean
     - pass, 0 router markers
     - pass
   * - pins over 0.32 ns of slew
     - none
     - none at either level
     - none
   * - power
     -
     - slice 24.0 mW, top 117.9 mW
     - 24.0 mW, 117.9 mW
   * - cells, cell area, utilization
     -
     - slice 35,134, 4,895 um2, 51.23%; top 45,598, 6,278 um2, 54.77%
     - 34,855, 51.08%; 46,651, 54.83%
   * - mutants caught, all and control
     - 26 of 30, 14 of 20
     - 27 of 30, 17 of 20 at both levels
     - the same
   * - line and branch coverage
     - 90%
     - slice 100% and 100%, top 100% and 99.6%
     - pass

The slice's figures are from its sign-off report, the top's from its own;
the cell counts are the reports' placed cells, with fillers and taps.

Own checks
----------

``make signoff`` ran the own checks after the top's final stage, under
their keys in the pending list (``build/checks/summary.txt``)::

    own checks: every check passed or is listed as open

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Check
     - Result
     - Figures (b08)
   * - scan shift, slice and top
     - pass
     - 8 of 8 chains, 9 of 9 chains
   * - physical, slice
     - open
     - utilization 51.23% against 51.63% to 54%; core 155.52 x 97.20 um
       (1.6000:1), SLVT 0.83%, clock cells and delay cells pass
   * - physical, top
     - pass
     - die 298.512 x 447.36 um (0.6673), channels 9.984 um, utilization
       54.77%, SLVT 0.81%
   * - flat timing
     - open
     - setup +13.9 ps at SS; hold -24.8 ps at FF, -23.5 ps at SS in
       shift, -0.1 ps at SS in func (b07 -6.9 ps at FF)
   * - RC correlation, slice
     - open
     - 183 of 500 paths over 5%, worst +14.22% (b07 39)
   * - RC correlation, top
     - open
     - 115 of 500 paths over 5%, worst -17.78% (b07 279)
   * - stage margins, slice and top
     - pass
     - no endpoint over 25 ps
   * - four-state reset
     - pass
     -
   * - clock tree
     - open
     - top registers 379.5 to 595.5 ps at SS (budget 350 ps), every
       register of the block 377.7 to 595.5 ps, inside a
       slice 196.4 to 315.5 ps (budget 200 ps), top hold buffers 13,591 =
       29.81% of its cells, the slice's 1,127 = 3.21%

Stages
------

The slice's back end ran from its global placement to GDS; its ECO stage
ran two rounds, as in b07, but from a route that read 24 ps worse::

    eco before: setup -79.6 ps, hold -15.1 ps, setup tns -3068.2 ps, hold tns -48.0 ps
    eco repaired, on the routed parasitics of the old nets: setup 10.7 ps, hold 10.0 ps
    eco: 118 cells added, 112 resized, 1 moved
    eco: 35471 signal wires removed, the block is routed again in full
    eco after: setup -20.0 ps, hold -4.5 ps
    eco: round 2, data nets only, incremental route
    eco: 129 nets changed, 4257 more around the 64 changed cells, 4328 wires removed, the other wires stand
    eco: 0 markers left by the detailed route
    eco after: setup 13.9 ps, hold 1.1 ps, setup tns 0.0 ps, hold tns 0.0 ps
    eco swap: 0 hold swaps, 1 hold endpoints under the margin left: {u_issue/check_hdr[6]$_DFF_P_/D (1.1 ps)}

The first round swapped 100 clock gate copies to ICGx5, split one leaf and
split three tie cells (one of them drove 100 loads). The detailed route
took 18.0 minutes (16.1 GB), the first round's full route 15 minutes and
the second round's incremental route 19.6 minutes.

The top's back end ran from its clock tree on the b08 slice views. Its
detailed route took 56.6 minutes (29.6 GB at its peak), and the ECO's full
route 48.0 minutes (30.3 GB)::

    eco before: setup 28.0 ps, hold -20.0 ps, setup tns 0.0 ps, hold tns -229.4 ps
    eco repaired, on the routed parasitics of the old nets: setup 47.3 ps, hold 10.0 ps
    eco: 342 cells added, 0 resized, 20 moved
    eco: 46995 signal wires removed, the block is routed again in full
    eco: 0 markers left by the detailed route
    eco after: setup 20.3 ps, hold -16.8 ps, setup tns 0.0 ps, hold tns -385.8 ps
    eco swap: 3 hold swaps, 180 hold endpoints under the margin left

The ECO split 20 clock leaves and added 30 slew and 292 hold buffers. The
full route then took hold from +10.0 ps back to -16.8 ps. A probe of the
pre-ECO and ECO databases on the worst input path into
``u_dev_ingress/u_rsp`` (``dev_d2h_rsp_hdr[33]`` to ``out_data[33]``) read
the same launch and data path (251.8 ps and 45 ps) and a capture clock 13.1
ps later after the ECO (336.0 ps against 322.9 ps), from +10.4 ps to
-3.5 ps. The full route takes the clock nets' wires off too, so every
capture clock moves after the repair that set its margin. In b07 the same
stage, on the b06 slice views, moved hold from +10.0 ps to -4.0 ps.

What b08 shows
--------------

The clean-checkout run reproduces b07's picture but not its figures. The
slice's open item is the same register, behind the same slow leaf
(``clkbuf_leaf_81_core_clk`` takes 76.4 ps at SS behind a long wire from
``clkbuf_3_4_0_core_clk``, a probe of the b08 final database). The top is
worse on hold and removal than in b07, because its tree was built again on
the b08 slice's views and its ECO's full route moves the clock wires after
the hold repair. Two changes, written and tried on a copy of the b07 top
after commit ``a51584c`` and backed out of the release, address the top's
clock slew and removal (registers on upper tree nets moved to a copy of
their driver, removal timed from the reset pins in the ECO). Keeping the
clock nets' wires through the ECO's route, and rebuilding the top's
register tree (design review P1, P3) and the slice's upper tree, have not
been tried.

Views read back
---------------

After the run, ``make views-readback`` (8 threads) read the b08 views in
the same build folder. The top, timed with the slice's LEF and Liberty
views in place of its netlist, gives the sign-off's figures::

    readback slow: setup wns 20.3 ps tns 0.0 ps
    readback slow: hold wns 0.8 ps tns 0.0 ps
    readback fast: setup wns 260.6 ps tns 0.0 ps
    readback fast: hold wns -16.8 ps tns -453.6 ps
    readback fast: 0 setup endpoints and 132 hold endpoints below 0

The sign-off counts 131 endpoints with the same total (-453.6 ps); the
difference of one endpoint was not traced. Both GDS files open in KLayout:
the slice's with 216 cells and 34 layers, the top's with 267 cells, four
slice placements and all 11 renamed via cells. As in b05 and b07, the top's
GDS draws the standard cells that it shares with the slice twice (21 of 34
layers differ in their flattened counts against the slice's GDS).

Not run or not checked
----------------------

* ``signoff run --release`` at either level, since neither passes.
* No flow step was repeated at another thread count, so whether b08
  repeats exactly at 12 threads was not checked.
* The own checks ran once, inside ``make signoff``.
* A fresh clone of commit ``f64fb93`` (the release's flow with later
  documents) ran ``.ci/run`` to exit 0 with an empty ``HOME`` in 17.5
  minutes, beside the end of this run.
