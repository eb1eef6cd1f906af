Back end b02: clock trees, global routing and repair at both levels
===================================================================

Both levels were taken again from their placed databases (slice-r06 and
top-r04 netlists, variant ``signoff``) with the fixes that the first pass
(b01) called for. RTL unchanged since commit ``c05d13a``.

Slice clock tree
----------------

The b01 route showed 248 ps of clock slew at SS on ``clkbuf_leaf_42`` and
198 ps on ``clkbuf_leaf_0_u_filter/read_clk``. Neither leaf had many sinks
(16 and 17), but their sinks spread over 96 and 57 um, which placement
parasitics count short. ``flow/clock_fixes.tcl`` now splits every leaf with
more than 32 sinks or with sinks over more than 40 um (half the bounding box)
into buffers of at most 24 sinks and about 30 um each::

    clock fixes: clkbuf_leaf_42_core_clk_regs at 61.5 ps split into 4 buffers for 16 sinks over 95.5 um
    clock fixes: clkbuf_leaf_0_u_filter\/read_clk at 34.3 ps split into 2 buffers for 17 sinks over 56.7 um

It also puts a buffer at each of the twelve scan ports that met a chain end
directly (sign-off's port_buffers item). After the tree and its repair:
setup +60.1 ps, hold +4.4 ps (3,223 hold buffers), placement parasitics.

Top clock tree
--------------

With the stock tree (b01 and the first b02 try) the tree builder delays the
register tree by chains of delay buffers to meet the slices' insertion delay
from their Liberty views. It counts the register tree far too short, and puts
a chain in front of every gated branch: the top's registers arrived at a mean
of 841 ps against 663 ps wanted (slice pins plus the midpoint of the slice's
own tree), and the worst hold before repair was -304 ps. Taking buffers off
the main chain did not help (mean 792 ps, hold -540 ps), because the gated
branches keep their own chains and the main chain is strung along 70 um of
wire.

The tree is now built with ``-no_insertion_delay`` as one tree over every
sink, and ``flow/cts_balance.tcl`` feeds each slice's clock pin from the net
among its leaf's ancestors that brings the slice's registers nearest the
top's. Feeding from the port's own net loaded it with four long wires and
slowed every edge by about 100 ps (slew 242 ps at the port), so that net is
left out::

    cts balance: blocks' pins 337.4 ps, their own tree 379.7 ps, top registers 489.8 ps, pins wanted at 110.2 ps
    cts balance: blocks' pins now 207.7 ps, top registers 530.0 ps

The slices' registers then arrive at about 588 ps against 530 ps for the
top's. Splitting leaves was first applied to buffers that drive other clock
buffers as well; that unbalanced the tree and is now limited to leaves. After
repair: setup +13.9 ps, hold -165.4 ps (14,230 hold buffers, RSZ-0064). The
remaining hold misses are scan paths into ``u_egress/u_data`` and
``u_staging``, whose gated branches arrive up to 330 ps after the egress
lanes' branches.

Global routing
--------------

The stock step's incremental repair rerouted after every hold buffer (the
top's 4,270 endpoints had not passed the first iteration after four minutes),
and its reroute after power recovery stopped on the slice's one-track
overflows. ``flow/global_route.tcl`` replaces it: global routing, slew and
setup repair on global-route parasitics, hold repair on placement parasitics
with a 40 ps margin, legalisation, and a fresh global route of the repaired
design in a session of its own (``flow/global_route_final.tcl``), because the
incremental router crashed in legalisation after the hold repair
(``GlobalRouter::addDirtyNet``, signal 11).

The slice's global route keeps about 20 gcells one track over on M3 and M5
at the way row (x 70 to 77 um, y 37 to 44 um), where the ways' inputs and
their hold buffers meet. The stock adjustment of 0.25, 0.15 to 0.20 on every
layer, and full resources in that region alone all left 21 to 43 overflows,
so they are left to the detailed router.

.. list-table::
   :header-rows: 1

   * - stage
     - slice setup / hold (ps)
     - top setup / hold (ps)
   * - global route, before repair
     - -442.7 / -101.0
     - -141.8 / -172.2
   * - after slew and setup repair
     - +11.9 / -101.0
     - -121.2 / -172.2
   * - hold buffers on placement parasitics
     - 13,318
     - 20,034
   * - fresh global route
     - -166.8 / -166.3
     - -156.3 / -110.7
   * - overflow (M2 to M5 or M7)
     - 14
     - 0

The slice's remaining misses are on ``u_filter``: the read data registers'
clock leaves (``clkbuf_leaf_4`` and ``_5`` of ``u_filter/read_clk``) take
180 to 200 ps at global-route parasitics, and they stand at the crowded way
row. Setup misses by 166.8 ps on ``read_q`` to ``check_hit[3]``, hold by
166.3 ps on ``read_q[111]`` to ``read_q[171]`` SI. The 13,318 hold buffers
raise the slice's utilization well above the 54% of the plan.

Detailed routing, ECO and sign-off of the slice
-----------------------------------------------

The slice's detailed route ended with no marker after 50 minutes on ten
threads (16,232 markers after the first iteration, 3,501 after the second),
499,502 vias. The ECO (``flow/eco.tcl``) read the extraction at both corners::

    eco before: setup -127.0 ps, hold -169.8 ps, tns -457.2 ps
    eco: 364 cells added or resized
    eco: 2753 nets rerouted

Its setup repair stopped twice with RSZ-0074 (a global route of net4852 that
reached one pin of two), with and without buffering, so it now repairs hold
only. The detailed route of the touched nets then began from 1,179,527
markers at 70% of its first pass and was stopped. The final database is the
routed one without ECO (``ECO=0``).

Sign-off of that database (``signoff run signoff/qre_slice.toml``): 21
checks pass, among them drc, lvs, equiv, rtl, gatesim, ir, power, bench,
coverage and mutants. Open: setup -127.0 ps at SS (13 endpoints,
``u_filter/read_q[242]`` to ``check_hit[3]``), hold -169.8 ps at FF (111
endpoints, ``read_q[111]`` to ``read_q[171]`` SI), clock slew 233 ps at TT on
``read_q[171]``, port skew 186 ps at SS, and slew on 2,573 pins behind
``u_input/u_req_queue/u_backing/_3054_``, a NAND3x1 with 96 loads. The
read-clock leaves at the way row take 180 to 200 ps, and the way row's pin
channels are where global routing kept its overflow: the next floorplan must
give those channels more width or keep the read registers out of them.

Own checks on the slice: scan shift 8 of 8 chains; stage margins pass (0 of
10,329 endpoints that meet the global-route margin miss sign-off by more than
25 ps; 514 lose more than 25 ps of slack, worst 65.3 ps); RC correlation 16 of
500 paths over 5%, worst +9.02%; utilization 59.52% against the 54% band.

Top detailed routing and sign-off
---------------------------------

The top's detailed route on four threads took 55 minutes for its first
iteration (13,959 markers); two markers stayed from the fourth iteration to
about the thirtieth, and the route then ended with none. Fill, extraction and
GDS followed without ECO (``ECO=0``).

Sign-off of that database (``signoff run signoff/qre_top.toml --record``)
fails. The structure check found a loop and two drivers on ``scan_out[4]``::

    fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (scan_port_buf_8)
    fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[4]

``flow/clock_fixes.tcl`` had moved each output port onto a new net behind
its buffer. At the top the old net kept the port's name (``scan_out[4]``)
and still fed the chain's last flop's functional load
(``u_dev_ingress/g_lane[0].u_lane/load_slew14164``), so the written netlist
joins the functional net to the port's buffer. The same fault makes 33 slice
scan inputs differ in the equivalence check, 1,801 registers differ from the
RTL, and test=collide, backpressure and random seed=1 fail on the final
netlist while they pass on the synthesized one. The script now leaves every
port on its own net and moves the cells' pins instead. The slice's ports were
buffered by the earlier form of the script; its output nets had names of
their own (``u_response/_0073_`` and the like), and its structure,
equivalence, RTL and gate-level checks pass, but a rebuild of the slice with
the fixed script will differ from slice-b02 in those twelve buffers.

Further top misses, each a pending row: hold -105.6 ps at FF in func
(``u_egress`` lanes to ``u_egress/u_data`` SI) and -317.7 ps at SS in shift
(``u_csr_cdc/req_toggle`` to ``u_sync_core/stage[1]``, reg_clk and core_clk
timed together with trees about 300 ps apart), setup -35.8 ps, port skew
176 ps, clock slew 128 ps at TT, slew on 88 pins (worst in ``u_reg_reset``),
static IR drop 1.75% on VSS and 1.63% on VDD against 1.5%, 70 crossings with
no ``[[crossing]]`` entry, and a slice abstract in the top's database taken
from the placed slice's LEF, so the GDS and the database differ in the
slice's threshold-voltage obstructions and LVS traced no connection.

Own checks on the top: physical targets pass (die 1:1.4986, channels
9.984 um, SLVT 0.63%, utilization 55.70%); stage margins miss on 4 endpoints
(worst -35.8 ps at ``u_staging/job_word[0][14]``, +31.6 ps at global route);
RC correlation misses on 211 of 500 paths (worst +15.81%, median 4.51%); flat
timing fails at both corners and modes, with two drivers of the faulty
``scan_out[4]`` nets unannotated.
