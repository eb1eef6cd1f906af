Design plan
===========

Turnstone-QRE is the quiesce and rejoin engine of one coherent root port. The
server processor has eight such ports for cache-holding accelerators, each
with its own engine. The engine keeps a snoop filter of the lines that the
device may hold, answers host snoops that miss it without disturbing the
device, recalls lines from the device, sweeps every device-held line out
during quiesce, parks requests that must not reach the device yet and replays
them later, and answers for a failed device with invalid or poisoned
responses, so that the host never waits on it.

The block runs at 850 MHz in ASAP7. Its behaviour at the ports and registers
is specified in *Ports and registers*. This document fixes the structure that
produces it: levels, clocks, units, pipeline, memories, sizes, floorplan and
clocking.

Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Value
   * - top level
     - ``qre_top``, signal layers M1 to M7, M8 and M9 for power only
   * - partition
     - ``qre_slice``, hardened once and placed four times as ``u_slice0``
       to ``u_slice3``, signal layers M1 to M5
   * - slice ownership
     - slice *i* owns the lines whose line address bits [1:0] equal *i*
   * - set and tag
     - line address bits [9:2] select one of 256 sets, bits [45:10] are the
       36-bit tag
   * - ``RECALL_DEPTH``
     - tracker entries per slice, 8 to 32, planned 16 and set to 8 after the
       first synthesis to bring the slice nearest 26,000 cells

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Name
     - Definition
   * - ``core_clk``
     - 1.176 ns (850 MHz), a quarter of the DDR5-6800 I/O clock that the host
       fabric is locked to. Both levels.
   * - ``reg_clk``
     - 5.000 ns (200 MHz), asynchronous to ``core_clk``. Top level only.
   * - ``func`` mode
     - ``scan_en`` = 0 and ``test_mode`` = 0.
   * - ``shift`` mode
     - ``scan_en`` = 1 and ``test_mode`` = 1, every clock at 10.000 ns
       (100 MHz).
   * - resets
     - ``core_rst_n`` and ``reg_rst_n``, asserted asynchronously at the pin,
       released through ``qre_reset_sync`` (two flops with an asynchronous
       reset) and used as a synchronous reset everywhere else, because the
       ASAP7 scan flops have no reset pin. In test mode the synchronizer is
       bypassed by the pin.

``reg_clk`` and ``core_clk`` meet only in ``qre_csr_cdc``. A request toggle
crosses into the core domain through a two-flop synchronizer while the
address and write data are held stable, and an acknowledge toggle returns the
same way while the read data are held. The request fields reload only in the
idle phase while no request is outstanding, and the toggle flips only at an
edge that reloads them. While the core domain is in reset, the register side
acknowledges at once with ``csr_error``, and a core domain that leaves reset
takes the current request toggle as already seen.

Each side's reset level crosses beside the toggle that goes the same way, and
the crossing orders the two. The core side takes the request toggle as seen
while it sees either reset, so a register reset must not change the toggle
before the core side has seen the reset level. The register side therefore
holds the toggle through the first two ``reg_clk`` edges of a register reset
and clears it at the third, more than 10 ns after the pin falls. The level
reaches the core side's synchronizer within 5,000 ps of the pin (to
``u_reg_reset``) and 1,176 ps more (a ``reg_clk`` to ``core_clk`` path), both
bounds of the SDC, and three ``core_clk`` edges later the core side holds off.
That is about 9.7 ns after the pin, before the cleared toggle has even reached
the synchronizer. After the release the toggle first flips at the second
``reg_clk`` edge, because the registered ``csr_req`` is cleared in reset, and
the release has reached the core side within 1,176 ps and three ``core_clk``
edges, about 4.7 ns of the 10 ns.

The core side samples the core reset in one flop, so that ``served`` and the
held answer decide on the same reset at the same edge. Whenever it takes a
request as seen without answering it, in either reset, the held answer becomes
the refusal at that edge. A completed access keeps its answer through a core
reset, so the register side never captures an answer that is changing.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Level
     - Unit
     - Work
   * - top
     - ``qre_host_ingress``
     - west port registers
   * - top
     - ``qre_steer``
     - slice choice, replay launch, park queue reservation
   * - top
     - ``qre_park_queue``
     - park-and-replay queue
   * - top
     - ``qre_staging``
     - device data staging and pairing with device messages
   * - top
     - ``qre_containment``
     - containment state machine, completion timeout (``qre_completion_timer``),
       fail marker
   * - top
     - ``qre_rsp_synth``
     - host response merge and response synthesis
   * - top
     - ``qre_egress``
     - egress merge to the device and the containment gate
   * - top
     - ``qre_dev_ingress``
     - east port registers
   * - top
     - ``qre_csr``, ``qre_csr_cdc``
     - register block in the core domain, and the handshake from ``reg_clk``
   * - slice
     - ``qre_slice_input``
     - input queues for requests, replays and device messages
   * - slice
     - ``qre_snoop_filter``
     - four SRAM ways, port arbiter, SEC-DED
   * - slice
     - ``qre_recall_tracker``
     - open device transactions and parked lines
   * - slice
     - ``qre_set_walker``
     - reset-time invalidation, quiesce sweep and recovery walk
   * - slice
     - ``qre_slice_decide``
     - decision and output registers
   * - wrappers
     - ``qre_sram_256x64``, ``qre_sram_256x128``, ``qre_sram_64x256``,
       ``qre_clock_gate``, ``qre_sync``, ``qre_reset_sync``
     - every SRAM, clock gate and synchronizer stands behind a wrapper

Pipeline
--------

A forwarded host request takes the path below. Each row is the clock edge
that registers the stage, counted from the edge that samples the transfer at
the west port.

.. list-table::
   :header-rows: 1
   :widths: 8 8 12 72

   * - Edge
     - Level
     - Stage
     - Work
   * - 0
     - top
     - west port
     - ``host_h2d_req`` registered
   * - 1
     - top
     - steer
     - slice chosen and registered beside the slice's west edge
   * - 2
     - slice
     - input
     - input queue, bypassed when empty
   * - 3
     - slice
     - issue
     - set interlock, room reserved in the tracker and output queues, SRAM
       port granted, address captured by the SRAMs
   * - 4
     - slice
     - read
     - each way's read data registered beside its macro
   * - 5
     - slice
     - check
     - SEC-DED correction, tag compare, hit way and state, tracker compare
       of the line and set
   * - 6
     - slice
     - decide
     - park, forward or answer, tracker allocation, filter write queued,
       slice output queues
   * - 7
     - top
     - merge
     - egress arbitration among the four slices, recalls and replays
   * - 8
     - top
     - east port
     - ``dev_h2d_req`` valid from this edge

With the device ready, the east port samples the transfer at edge 9, so the
latency is 9 cycles transfer to transfer against the cap of 10. Both boundary
crossings are flop to flop with wire and buffers only. The merge register
sits in the middle of the east strip, and its longest input wire is about
230 um.

Slice pipeline rules
--------------------

Set interlock
   A request, replay or walker read enters issue only when no other access to
   the same set is in issue, read or check. A device response's filter
   write, with the tracker close that it carries, waits while its set is in
   issue, read or check, and lookups of that set wait while it is pending. A
   filter read therefore sees every earlier write, and the tracker compare,
   made from the read stage and registered with the check stage, sees every
   earlier allocation and close. There is no other bypass.

No stalls
   No stage stalls once an access has issued. Each access reserves at issue
   the room that its decision may need in the output queues (two device
   requests for a grant, one for a snoop or walker recall, one host message
   and one park) and one tracker entry, and it issues only when that room is
   there. The decision uses the containment state sampled at issue, so the
   issue checks and the decision always agree.

SRAM port
   In each cycle the port goes first to the decide stage's filter write, then
   to a response's filter write, then to lookups (a replay before a new
   request), then to the walker. In QUIESCING and RECOVERING the walker takes
   the port in two of every three cycles in which a lookup also waits, so,
   while the host takes every message at once, a sweep of 256 sets ends in
   about 400 cycles whatever the address mix.

Tracker
   Every message to the device that expects a response (a forwarded snoop or
   a recall) holds one entry from its decision until its response is in. The
   entry keeps the line, its set and way, the filter state at the decision and
   a 4-bit generation. The device returns the tag {slice, generation, entry},
   so a response needs no address compare, and one whose generation differs
   from its entry's is discarded. A compare of the set against all entries
   marks the ways with a forwarded snoop open as busy. A recall's way is
   already invalid, so a grant may take it at once. A grant's way is chosen
   among the ways that are not busy, and a grant whose set has all four ways
   busy waits at issue. Entries are taken lowest first, and there is one entry
   per line. A request or walker read that needs a device-transaction
   entry waits at issue until a response frees one.

Recalls
   A recall (capacity victim or walker) clears its way in the filter when it
   is issued. Until the device answers, its tracker entry covers the line, and
   the response writes nothing to the filter. A forwarded snoop's response
   writes the final state into the way kept in its entry. Every line that the
   device may hold therefore has a valid way or an open entry.

Parked lines and the hold flag
   An entry also marks a line that has parked requests, with their count.
   At most ``RECALL_DEPTH`` - 4 entries without an open device transaction
   may mark parked lines. A request that must park and finds no entry for its line parks without one and sets the
   slice's hold flag. A transaction that closes with parked requests keeps its
   entry as a parked-line entry only while that limit allows, and is otherwise
   freed with the hold flag set. The slice counts its parked requests that are
   not yet decided (one up at each park, one down at each replay decided), and
   the flag clears only when that count is zero. While the flag is set, every
   new request to the slice parks in QUIESCED, QUIESCING and RECOVERING, and
   waits at issue in ONLINE, REJOINING and FAILED while replays keep flowing.
   No request ever waits at issue for a parked-line entry.

Decision
   At decide a new request is parked when its line has an open entry, when
   the hold flag says so, or when the containment state holds it back.
   Otherwise a snoop that misses is answered invalid at once, a snoop that
   hits is forwarded, and a grant takes a way, with a recall of the victim
   when the set is full. The list of poisoned sets is checked at decide in
   every state.

Data on its way to the host
   A line whose writeback or answer data is still in staging counts as open.
   Each slice keeps a table of 8 such lines, keyed by staging line. A new
   request or replay to one of them waits at issue until the top reports that
   the host has taken both beats. A device message that changes state (a
   response or a dirty eviction) waits in the response register in the same
   way, except during the fail handling. When the table is full, the slice
   takes no more device messages with data.

Walker
   After a core reset the walker writes every set invalid. In QUIESCING it
   reads each set and, at decide, recalls each valid way that has no device
   transaction open, reusing the line's parked-line entry where it has one.
   Parked requests never hold it back. A set with a busy way is read again
   once that transaction closes. In RECOVERING it starts once the fail
   handling is done, reports each exclusive way as a poisoned writeback and
   clears every way except the pinned ones. The slice starts a sweep by
   itself when it sees the new state, and abandons it if the state changes.

Same-line order
   Requests to one line are decided in the order in which they arrived at the
   west port, replays included, and leave in that order on each output
   channel. The order between the device requests and the host answers of one
   line is free, because the two output queues stall independently.

Park and replay
---------------

The park-and-replay queue is one first-in first-out queue of 256 headers.
Parks from the four slices enter through a register each, and a round-robin
choice among them sets the queue order. A request may still park while it is
in a steering register (one a slice), in its slice (``SLICE_REQ_MAX``, 16) or
in a park register (one a slice), so up to 4 x (16 + 2) = 72 requests may
still arrive. Steering cannot see when a slice has decided a request, so the
72 entries stay reserved. It accepts a host request only while at most 183
entries are used, which is registered, so ready falls at 184 and a park never
finds the queue full. The slice holds at most 15 requests that may still park
(8 in its request queue, 3 in issue, read and check, 4 in its park output).
Replays leave the queue in order and back to back, and enter each slice
through a replay register of their own, one waiting per slice, which the
slice takes at one replay per cycle. The issue stage takes a replay only when it
can be decided without parking (no device transaction open on its line and,
for a grant, a state that lets grants pass or refuses them), and meanwhile
issues the walker and other requests. A replay ignores its line's parked
count and the hold flag, and decrements the count when it is decided. A
replay never parks again, so the queue pops at launch and the order holds.

The queue replays in every state except QUIESCING and RECOVERING, and each
replay is decided in the state of its moment. REJOINING ends once every entry
that was in the queue at the rejoin command has left it, so a steady host
load cannot hold it open.

Containment
-----------

The containment controller (``qre_containment``) sits in the east strip
beside ``qre_egress`` and ``qre_dev_ingress``. Its states, commands and
events are specified in *Ports and registers*, section Containment states.
The state reaches every slice's decide stage through registers of equal
depth.

QUIESCING ends no earlier than 10 cycles after the state change, once every
slice reports its walker idle, no device transaction open and no line in its
staging table, and staging is empty. RECOVERING ends after the same 10 cycles
once every walker is idle. The slices' ``walk_busy`` reaches the controller 4
cycles after the change, so the 10-cycle settle keeps a report from before the
change from ending the new sweep.

Whenever the next state is QUIESCED, FAILED or RECOVERING, the controller
clears the merge registers and the east port registers, so no message leaves
on ``dev_h2d_*`` from the first cycle of such a state, and every device
message or data beat that arrives is discarded. A device message that
carries data passes to its slice only when both beats are in staging, and at
FAILED staging frees every line whose message has not passed, complete or
partial. A snoop or recall that a slice forwarded before it saw FAILED is
dropped at the egress and is answered by the slice's fail handling, because
it holds a tracker entry. A grant dropped there needs no answer, because the
filter already records the line.

The controller sends a fail marker down each slice's device-message path,
behind the last message passed before FAILED. A slice answers its open
entries (invalid or poisoned, from the filter state kept in the entry) only
after both the marker and its own copy of FAILED have arrived, and advances
each entry's generation as it frees it. An open recall whose line was
exclusive is reported to the host as a poisoned writeback, since the recall
has already cleared its way. Every host request is answered
exactly once, and a late response to a freed entry is discarded.

The completion timer in the controller keeps one count for each tracker entry
of the four slices (32). Registers at the east port report the snoops and
recalls taken on ``dev_h2d_req``, the messages taken on ``dev_d2h_rsp`` and
the beats 1 taken on ``dev_d2h_data``, each with its tag, and whether the
engine held off either channel in that cycle. Each of these registers loads
only from the port and feeds one register beside the counts, so the port
registers stay at the port. An entry starts at its transaction's transfer.
It notes a snoop response with the same generation, and whether that response
carries data, and the line's second beat with the same tag, which may come
first. The count runs while the entry is owed its response or its line, in
the cycles that the rule of the timeout counts (see *Ports and registers*,
Containment states). All counts are dropped while the state is QUIESCED,
FAILED or RECOVERING.

Slice ports
-----------

``qre_slice`` has one parameter, ``RECALL_DEPTH``, and no port width depends
on it. Every port is synchronous to ``core_clk``. The request, replay,
device-message, device-request, host-message and park channels follow the
rule of *Ports and registers*, section Channels.

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 62

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``core_clk``
     - 1
     - in
     - Core clock.
   * - ``core_rst_n``
     - 1
     - in
     - Core reset from the top's synchronizer, active low and used
       synchronously.
   * - ``req_valid``
     - 1
     - in
     - New host request from steering.
   * - ``req_ready``
     - 1
     - out
     - Ready for ``req_valid``.
   * - ``req_hdr``
     - 96
     - in
     - Request header as taken at the west port. Its line address bits [1:0]
       name the slice.
   * - ``rpl_valid``
     - 1
     - in
     - Replay from the park queue.
   * - ``rpl_ready``
     - 1
     - out
     - Ready for ``rpl_valid``.
   * - ``rpl_hdr``
     - 96
     - in
     - Header of the parked request.
   * - ``dmsg_valid``
     - 1
     - in
     - Device message. A snoop or recall response comes to the slice named
       by its tag bits [10:9], and an eviction to the slice that owns its
       line. A message with data comes only once both beats of its line are
       in staging.
   * - ``dmsg_ready``
     - 1
     - out
     - Ready for ``dmsg_valid``.
   * - ``dmsg_marker``
     - 1
     - in
     - Marks the fail marker, which follows the last device message passed
       to the slice before FAILED. The marker's other fields are zero.
   * - ``dmsg_opcode``
     - 4
     - in
     - Device message opcode.
   * - ``dmsg_tag``
     - 9
     - in
     - Bits [8:0] of the device tag (generation and tracker entry), which
       select the tracker entry of a response.
   * - ``dmsg_dev_tag``
     - 12
     - in
     - The message's whole tag. It becomes the tag of a dirty eviction's
       writeback.
   * - ``dmsg_line``
     - 46
     - in
     - Line address of the message. The slice reads bits [45:2], and only
       for an eviction.
   * - ``dmsg_stage``
     - 5
     - in
     - Staging line that holds the message's data. It is read only for a
       message with data.
   * - ``cstate``
     - 3
     - in
     - Containment state, registered once for each slice in the controller:
       0 QUIESCED, 1 ONLINE, 2 QUIESCING, 3 REJOINING, 4 FAILED,
       5 RECOVERING, as in ``CSR_STATE``. Values 6 and 7 are not used.
   * - ``wb_done_valid``
     - 1
     - in
     - High for one cycle for each staging line of the slice that the host
       has finished taking or that opcode 0 on ``hmsg_opcode`` has released.
   * - ``wb_done_stage``
     - 5
     - in
     - The released staging line.
   * - ``inject_arm``
     - 1
     - in
     - ``CSR_ECC_INJECT`` is armed for this slice. The slice flips the chosen
       bits in its next filter write, once while the arm stays high.
   * - ``inject_bit0``
     - 6
     - in
     - First bit to flip, shared by the four slices.
   * - ``inject_bit1``
     - 6
     - in
     - Second bit to flip, shared.
   * - ``inject_double``
     - 1
     - in
     - Flip the second bit too, shared.
   * - ``inject_taken``
     - 1
     - out
     - High for one cycle once the flip has been applied.
   * - ``dreq_valid``
     - 1
     - out
     - Request to the device: a forwarded snoop, a recall or a forwarded
       grant.
   * - ``dreq_ready``
     - 1
     - in
     - Ready for ``dreq_valid``.
   * - ``dreq_hdr``
     - 96
     - out
     - Header in the format of ``dev_h2d_req``. Line address bits [1:0] are
       zero, and so are device tag bits [10:9] of a snoop or recall. The top
       fills in the slice number in both.
   * - ``hmsg_valid``
     - 1
     - out
     - Message to the host, or a staging line to release.
   * - ``hmsg_ready``
     - 1
     - in
     - Ready for ``hmsg_valid``.
   * - ``hmsg_opcode``
     - 4
     - out
     - Host message opcode (``OP_HRSP_*``, ``OP_HWB_*``). Opcode 0 releases
       staging line ``hmsg_stage`` and sends nothing to the host.
   * - ``hmsg_tag``
     - 12
     - out
     - Tag of the host message. In an ``OP_HWB_DIRTY`` the top replaces bits
       [11:9] with those of the device message whose data is in staging line
       ``hmsg_stage``.
   * - ``hmsg_line``
     - 46
     - out
     - Line address. Bits [1:0] are zero, and the top fills in the slice
       number.
   * - ``hmsg_data``
     - 1
     - out
     - Marks a message that carries data. The top sends staging line
       ``hmsg_stage`` to the host behind it.
   * - ``hmsg_stage``
     - 5
     - out
     - Staging line of the data, read with ``hmsg_data`` and with opcode 0.
   * - ``park_valid``
     - 1
     - out
     - Request to park.
   * - ``park_ready``
     - 1
     - in
     - Ready for ``park_valid``.
   * - ``park_hdr``
     - 96
     - out
     - The request's header as taken on ``req_hdr``.
   * - ``init_busy``
     - 1
     - out
     - The reset-time invalidation runs. High from the core reset until all
       256 sets have been written.
   * - ``walk_busy``
     - 1
     - out
     - The walker sweeps the sets, in QUIESCING or RECOVERING.
   * - ``dev_open``
     - 1
     - out
     - A tracker entry has a device transaction open.
   * - ``stage_open``
     - 1
     - out
     - A writeback or answer of the slice still has data in staging.
   * - ``parked_open``
     - 1
     - out
     - Parked requests of the slice are still undecided. Not used by the top.
   * - ``hold``
     - 1
     - out
     - The slice's hold flag.
   * - ``ecc_corrected``
     - 1
     - out
     - High for one cycle for each lookup that corrected one or more words.
   * - ``ecc_fatal``
     - 1
     - out
     - High for one cycle for each uncorrectable error, except one found
       again in a pinned way or after the list of poisoned sets has
       overflowed.
   * - ``ecc_set``
     - 8
     - out
     - Set of that error, held until the next.
   * - ``ecc_way``
     - 2
     - out
     - Its way, the lowest-numbered when one lookup finds several.
   * - ``scan_en``
     - 1
     - in
     - Scan shift enable, also the test enable of every clock gate.
   * - ``test_mode``
     - 1
     - in
     - Test mode, not used inside the slice.
   * - ``scan_in``
     - 8
     - in
     - Chains 0 to 7. The flow stitches them, so the RTL leaves ``scan_in``
       unused and drives ``scan_out`` with 0.
   * - ``scan_out``
     - 8
     - out
     - Chain outputs 0 to 7, driven with 0 in the RTL until the flow stitches the chains.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 10 22 46

   * - Macro
     - Count
     - Place
     - Contents
   * - ``fakeram_256x64``
     - 16
     - slice, four each, one a way
     - one filter way of 256 sets
   * - ``fakeram_256x128``
     - 1
     - top, west strip
     - park queue, one 96-bit header a word with its slice in bits [97:96]
   * - ``fakeram7_64x256``
     - 1
     - top, west strip
     - device data staging, 32 lines of two beats

.. list-table:: Filter word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [35:0]
     - tag
   * - [37:36]
     - state: 0 invalid, 1 shared, 2 exclusive
   * - [55:38]
     - zero
   * - [63:56]
     - SEC-DED check bits over [55:0]

The code is a Hsiao code. Each of the 56 data bits has its own check column
of weight three (there are exactly 56 such columns of eight bits), and each
check bit has a column of weight one, so a syndrome that matches a column is a
single-bit error, and any other nonzero syndrome, which every double-bit error
gives, is uncorrectable. An
all-zero word is a valid invalid way. A single-bit error is corrected on read
and written back. A double-bit error
leaves the tag unknown, so the line that the device may hold can no longer be
found. The slice logs the set and way, keeps the set in a list of four
poisoned sets (every set of the slice once the list overflows), never picks
that way as a victim, and the engine moves to FAILED. A snoop to a poisoned
set is answered poisoned in every state, and the list is cleared only by a
core reset. ``CSR_ECC_INJECT`` makes the next filter write flip chosen bits,
so both cases can be tested.

Every write replaces a whole word. The kit's fakeram models merge write data
into the word and drive unknown values while not selected, so the project
keeps its own behavioural model of each macro, and ``fakeram7_64x256`` ships
no model at all. The fakeram views are abstract and characterized at the
typical corner only (0.7 V, 25 C), and every figure below that rests on them
is marked as an estimate.

Sizes
-----

Cells
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Unit
     - Planned cells
   * - recall tracker, 16 entries
     - 9,000
   * - filter pipeline, SEC-DED and port arbiter
     - 7,000
   * - input queues, decision and output registers
     - 7,500
   * - set walker and counters
     - 2,500
   * - slice total
     - 26,000
   * - top: steering and ingress 2,000, park queue 1,500, staging and data
       pipeline 4,000, egress merge 3,000, response synthesis 2,000,
       containment 1,000, registers and crossing 2,500
     - 16,000

The tracker dominates, because every entry compares a full line address in
every cycle. The first synthesis counts cells, and ``RECALL_DEPTH`` is then
set within 8 to 32 to come nearest 26,000 a slice. The first synthesis of the
slice (flow run slice main r01) counted 38,970 cells at 16 entries, and the
same RTL at 8 entries (variant depth8, synthesis only) 32,791, so
``RECALL_DEPTH`` is 8. At most 32% of the cells may be SLVT.

.. list-table:: Cells as measured (flow variant main)
   :header-rows: 1
   :widths: 28 14 14 14 30

   * - Level
     - Planned
     - Synthesized
     - Placed
     - Run
   * - slice, first synthesis
     - 26,000
     - 32,791
     - 
     - slice main r01, variant depth8
   * - slice, latest
     - 26,000
     - 32,289
     - 32,743
     - slice-r06 (RTL of 19:42)
   * - top's own logic, first synthesis
     - 16,000
     - 39,034
     - 
     - top variant synthcount, before the top's register stages were halved
   * - top's own logic, latest
     - 16,000
     - 23,888
     - 28,361
     - top-r04 (slice views of slice-r06)

The slice stays above its plan mostly in the decide stage and the input
queues (9,144 and 6,859 cells in slice-r06, against 7,500 planned for both
together with the output registers), and the top mostly in the 256-bit data
registers of staging and the data paths. Both are within the size check's
bound of 1.5 times the locked limit.

Slice outline
~~~~~~~~~~~~~

The four ways take 4 x 16.72 x 42.0 = 2,809 um\ :sup:`2`. At an average of
about 0.185 um\ :sup:`2` a cell with taps, clock tree and repair buffers (a
scan flop is 0.36 um\ :sup:`2`, a two-input gate 0.09 um\ :sup:`2`), the
planned 26,000 cells take about 4,810 um\ :sup:`2`. At 54% final utilization
the core is (2,809 + 4,810) / 0.54 = 14,100 um\ :sup:`2`, and at 1.6:1 it is
150 um wide and 94 um tall.

The flow sizes the outline by the same rule from the netlist: the cell area
with the scan swap counted exactly, 15% growth for taps, clock tree and
repair, and 54% final utilization at 1.6:1. For the slice of slice-r06 this
gives a die of 157.68 by 99.36 um (1.587:1, about 158 x 99 um) at 49.2%
placed utilization. The outline is frozen at RTL freeze with a core of
155.52 x 97.20 um (1.6:1, 15,117 um\ :sup:`2`) in a die of 157.68 x 99.36 um
(15,667 um\ :sup:`2`).

Utilization is the area of the standard cells (taps, clock tree and repair
buffers included, fill and decap left out) and the macros over the core. The
sizing rule rounds the core height up to a whole row pair (2.16 um) and lets
the width follow at 1.6:1, so the core is never smaller than the rule asks.
For the frozen core the target of 54% therefore stands as a band from 51.63%
to 54.00%. The aspect holds when the core width lies within one 0.216 um
placement step of 1.6 times its height, and the top's die width within one
0.432 um step of its height over 1.5.

The way row is 4 x 16.72 um of macros, a 6 um gap to the west edge, two
pair channels of 16 um and a 1.08 um gap between the backs of ways 1 and 2,
so about 107 um from the core's west edge and 42 um tall. It leaves a band
52 um tall above it and a block 49 um wide east of it for the logic.

Top outline and channels
~~~~~~~~~~~~~~~~~~~~~~~~

The four slices and five channels of 9.984 um stack to
4 x 99.36 + 5 x 9.984 = 447.36 um, and at 1 wide by 1.5 tall the top is
298.51 um wide (run top-r04, 1:1.499). The 157.68 um column leaves about
141 um for the west and east strips together. The top's own 28,361 placed
cells and its two macros (1,404 and 1,556 um\ :sup:`2`) fill the strips at
53.5% placed utilization (top-r04).

Every east-west signal of the top crosses in the channels: the two 256-bit
data buses with their side fields, the parked headers, the merged host
responses and the device messages, about 170 wires a channel. A 9.984 um channel
holds 208 tracks of M4 (48 nm pitch) and 156 of M6 (64 nm pitch), 364 in all,
so the wires take under half of them and leave room for straps and repeater
access. Each channel has a register at each mouth and repeaters inside. The
slice's abstract blocks M1 to M5 over its whole outline and leaves M6 open
between its supply straps (about 3 um free in every 4.32 um), so the top's
horizontal routes also cross over the slices on M6. With M6 blocked as well,
the top's first global route did not converge (run b03).

Latency
~~~~~~~

The pipeline gives 9 cycles from the west transfer to the east transfer
against a cap of 10, one cycle in hand. The SRAM read fits in one cycle: the
macro's clock-to-output of 218 ps and setup of 50 ps (estimate, typical view)
leave about 850 ps for the address and data wires and the read register
beside the macro. Both boundary crossings are single wires of at most about
230 um between registers. Because the fakeram views are typical only, the
SRAM cells carry an extra derate of 10% each way in every timing mode, on top
of the 5% OCV, so SRAM paths at SS and FF remain estimates. After placement
with ideal clocks the worst setup slack at SS is +92.0 ps in the slice
(slice-r06) and +65.6 ps in the top (top-r04), both on top of the 135 ps
placement margin. Both are estimates for the same reason, and neither level
has been routed.

Stage setup margins
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Stage
     - Margin
     - Left out of that stage's view
   * - synthesis
     - 185 ps
     - placement wires, clock skew, repair buffers
   * - placement
     - 135 ps
     - clock skew and insertion delay, detailed wires
   * - clock tree
     - 95 ps
     - routed wires and coupling
   * - global route
     - 60 ps
     - the difference between global-route RC and sign-off extraction
   * - sign-off
     - 35 ps
     - the clock uncertainty

Each margin covers what its stage cannot yet see, so the margins taper as the
view improves. The last step is 25 ps because per-layer R and C are
correlated to sign-off extraction within 5% on the 500 worst paths, and 5% of
a path's wire-dominated delay of about 500 ps is 25 ps. No endpoint that
meets its global-route margin may miss sign-off setup by more than that.

IR drop
~~~~~~~

The static drop allowed per rail is 2.5% of the 0.7 V typical supply,
17.5 mV. The slice takes 1.0% (7.0 mV) and the top 1.5% (10.5 mV), because
the drops of the two levels add. The slice's share is the larger per unit of
area because its way row is its densest load: four macros at 2.5 mW draw
10 mW from 91 by 42 um. With M5 straps at the stock 12 um pitch that row alone
drops 4 to 8 mV, so the slice places M5 straps at about 3 um over the way
row (2.7 um on the grid), which divides the strap current by four and brings
the row to about 1 to 2 mV (estimate, from the stated macro power and not
from a characterized view). Elsewhere in the slice the M5 straps stand at
5.4 um. The top feeds each rail through bumps on a 50 um pitch, 16 um square,
landing on M9, which are the sources of its drop analysis. The top macros
are taken at 5 mW each.

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at the port registers. Every top
port is registered, so each budget covers one wire and one register.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Ports
     - Outside
     - Inside
     - Period
   * - west (``host_*``)
     - 530 ps
     - 611 ps
     - 1,176 ps
   * - east (``dev_*``)
     - 470 ps
     - 671 ps
     - 1,176 ps
   * - register port (``csr_*``)
     - 2,500 ps
     - 2,465 ps
     - 5,000 ps
   * - slice ports, both edges
     - 470 ps (40%)
     - 671 ps
     - 1,176 ps

The inside budget is the period less the outside budget and the 35 ps
uncertainty. The east budget is tighter outside because the device's link
layer sits closer. The slice's own budgets give the outside 40% of the period
in each direction and are not part of the locked limits. Input hold budgets
assume at least 50 ps outside.

Floorplan
---------

Slice
~~~~~

Requests, replays and device messages enter on the west edge, results leave
on the east edge, and the clock pin is at the middle of the west edge. The
four ways stand in a row along the south edge. Their pins are all on the
left edge (M4), so they are mirrored in pairs (way 0 MY with way 1 R0, way 2
MY with way 3 R0), and each pair faces its 278 signal pins into one shared
channel of 16 um. The channel width was set from the first global route of
the pairs (pass b05), which left no overflow there. The tap step cuts the
rows 8.1 um either side of each way and 1 um north of the row, so the gaps
and channels hold only routing. This cut takes the place of a placement
blockage, because a hard blockage over rows that hold the tap step's end
cells fails the legalizer's row check. The read-data registers, the hold
buffers of the ways' inputs and each way's clock buffer therefore stand in
the band just north of the row. The tracker fills the west
half of the band above the row, and the check and decide stages the east
half. The slice grid has M1 and M2 followpins and M5 straps, and its supply
pins are M6 straps on a 4.32 um pitch, which the top joins with M7. All slice
signal pins are on M4. The die is 157.68 by 99.36 um on the row and track
grid (slice-r06), with a 1.08 um core margin, until the outline is frozen at
RTL freeze.

Top
~~~

The four slices are stacked in the center column, ``u_slice0`` at the south,
with 9.984 um channels between them and at both ends of the column. The west
strip holds the host ports, steering, the park queue and the staging macro.
The east strip holds the device ports, the egress merge, the containment
controller and the response synthesis. Steering registers stand beside each
slice's west edge, and the merge register in the middle of the east strip
takes the slices' output registers directly. The register port is on the
north edge in its west half, and scan is on the south edge. The top grid has
M1 and M2 followpins, M5 and M6 straps in the strips and channels, and M7, M8
and M9 over the whole die. M8 and M9 carry power only, with a 2 um strap of
each rail every 6.25 um.

Clocking
--------

Insertion delay is kept short, because 5% OCV charges every picosecond of
clock path that two registers do not share. The budgets are about 200 ps
from a slice's clock pin to its registers and about 350 ps from ``core_clk``
to any register of the block. Hold repair that needs more than 5% of a
level's cells as buffers means the tree is at fault, not the paths. The
project's clock-tree check (``make check-clock-tree``) measures all three
flat across both levels.

In the slice, every clock gate is copied once for each group of at most 16
of its registers within 30 um, and each copy (ICGx3) is placed at its group's
centre, where it drives the registers directly. The tree is then built on
``core_clk`` alone, down to the free registers and the gates' clock pins. In
pass b04 the gates stood at their enable logic and drove their registers
through three levels of buffers, and the tree builder padded the free
branches with six delay buffers (130 ps) to match, so both came out near
300 ps at placement and 370 ps routed. Each way's clock pin has a buffer of
its own (BUFx12f) just north of its pin, fed from the free tree net that
brings it nearest 40 ps before the mean arrival of the way's read registers.
The SRAM's 50 ps input hold at FF needs that lead, and the read path, about
340 ps of the period, can spare it.

At the top, the slices' clock pins are taken off before the tree is built.
The tree builder then balances the top's gated branches against one
another, to within about 60 ps. Each slice's clock pin is fed afterwards by
a buffer of its own from the net among the nearest ungated leaf's ancestors
that brings the slice's registers (pin arrival plus the midpoint of the
slice's own tree in its Liberty view) nearest the top's registers. Even the
first net after the port reaches the slices about 100 ps too late, so the
rest of that net's loads are moved behind a chain of buffers at the root
until the top's registers meet the slices' registers. A clock gate whose
registers arrive more than 30 ps before the mean gets up to three buffers in
front of its clock pin. A clock leaf whose sinks spread over more than 40 um,
or that has more than 32 sinks, is split into buffers of at most 24 sinks and
about 30 um each, because placement parasitics count such a leaf's wire
short. ``reg_clk`` drives only the register side of ``qre_csr_cdc`` and the
register port, near the north-west corner. Clock nets carry only clock
buffers, inverters and clock gates, and delay cells appear only in hold
repair. Every clock gate is a ``qre_clock_gate`` whose test enable is driven
by ``scan_en``, so shift clocks every flop.

Sign-off is at SS, 0.63 V and 100 C with 5% OCV for setup, and at FF as well
for hold, with 35 ps setup and 10 ps hold uncertainty. SLVT cells are used
only where a path fails without them.
