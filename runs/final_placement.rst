Slice r05 and r06, top r04: placement of the current RTL
========================================================

Both levels were rebuilt from the RTL of 19:42 with one command,
``make top-place``, which first brings the slice through placement and
writes its views (``make slice-views``), each stage kept where the content of
its inputs had not changed. Slice r05 is the same flow on the RTL of 18:20.

.. code-block:: text

   stage synth: running                  (slice, RTL changed)
   stage floorplan: inputs unchanged, kept
   stage global_place: inputs unchanged, kept
   stage place: running
   stage views: running
   outline: cells 4240 um2, scan swap 355 um2, macros 2809 um2, growth 1.15, final utilization 54%
   outline: die 0 0 157.680 99.360, core 1.080 1.080 156.600 98.280
   outline: die 0 0 298.512 447.360, core 1.080 1.080 297.432 446.040, slice height 99.36

The slice's synthesis came out equal to the one already used for its
global placement, so its floorplan and global placement were kept.

Figures from ``make slice-report``, ``make top-report`` (functional SDC,
setup at SS, hold at FF, 5% OCV, 35 and 10 ps uncertainty, placement
parasitics, ideal clocks), ``make slice-check`` and ``make top-check``:

============================  ==============  ==============  ==============
figure                        slice r05       slice r06       top r04
============================  ==============  ==============  ==============
cells after synthesis         34,399          32,289          23,888 (own)
flops                         5,383           4,867           7,418 scanned
cells placed                  34,927          32,743          28,361 (own)
die (um)                      161.4 x 101.5   157.7 x 99.4    298.5 x 447.4
utilization of the core       49.1%           49.2%           53.5%
setup WNS, SS (ps)            +94.5           +92.0           +65.6
setup TNS, SS (ps)            0               0               0
hold WNS, FF, ideal (ps)      -1.9            -0.4            +1.9
SLVT share                    0.2%            0.4%            0.0%
scan chains                   8 x 672/673     8 x 608/609     8 x 918/919, 1 x 72
============================  ==============  ==============  ==============

Cell counts include the SRAM and slice instances. The top's figures count
its own cells only. Each of the top's eight core chains threads the four
slices' chains of the same index first and then its own band of flops.

Worst setup paths of slice r06: ``u_response/drain[0]`` to
``u_response/hmsg_tag[5..8]`` (+92.0 to +100.2 ps), ``rpl_hdr`` to
``u_tracker/replay_open_q`` (+100.8 ps), the replay queue head to the
address of way 0 (+102.8 ps). Worst of top r04: ``u_dev_ingress/u_rsp_west``
to ``u_staging/order_head[3]`` (+65.6 ps), the staging order count
(+74.4 ps) and the park queue occupancy (+91.2 ps). The hold misses are the
SRAM address pins, which need 50 ps, read with ideal clocks.

Both checks passed on both levels. ``signoff run --early`` passed every item
on the slice (PARTIAL, as an early run always is), and on the top failed
only the sdc items of the scan ports in functional mode, for which the
configuration has no port entry yet.

Slice utilization at placement is 49.2%. The outline was sized for 54% after
the clock tree and repair, with 15% growth assumed; that growth is not yet
measured, since the clock tree was not run. The slice views that the top
reads are written from the placed slice with ideal clocks, so the top's
boundary timing is an estimate until a routed slice exists. The SRAM views
are typical only, so paths through them are estimates too.

Not run: clock tree, hold repair, global and detailed routing, extraction,
the RC correlation, IR drop.
