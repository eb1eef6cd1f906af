Ports and registers
===================

Turnstone-QRE (``qre_top``) sits in one coherent root port between the host
coherent fabric on its west edge and the link to a cache-holding accelerator on
its east edge. It keeps a snoop filter of the lines that the device may hold,
answers host snoops that miss the filter without disturbing the device, recalls
lines from the device, sweeps every device-held line out during quiesce, parks
requests that must not reach the device yet and replays them later, and answers
for a failed device so that the host never waits on it.

This document defines everything that is seen at the ports and registers of
``qre_top``. Unless a clock is named, a cycle is one period of ``core_clk``
(1.176 ns) and every signal is sampled at the rising edge.

Line addresses and slices
-------------------------

A line is 64 bytes and is moved as two 256-bit beats, beat 0 first. A line
address is 46 bits wide and holds physical address bits 51 to 6. The engine
contains four slices, and slice *i* owns the lines whose line address bits
[1:0] equal *i*. Inside a slice, line address bits [9:2] select one of 256
sets and bits [45:10] are the 36-bit tag that the filter keeps. Each set has
four ways.

Ports
-----

Every output is driven from a flop, and every input is registered at the
port.

.. list-table::
   :header-rows: 1
   :widths: 26 8 9 10 10 37

   * - Port
     - Width
     - Direction
     - Clock
     - Edge
     - Use
   * - ``core_clk``
     - 1
     - in
     - 
     - west
     - Core clock, 850 MHz.
   * - ``reg_clk``
     - 1
     - in
     - 
     - north
     - Register clock, 200 MHz, asynchronous to ``core_clk``.
   * - ``core_rst_n``
     - 1
     - in
     - async
     - west
     - Core reset, active low.
   * - ``reg_rst_n``
     - 1
     - in
     - async
     - north
     - Register port reset, active low.
   * - ``host_h2d_req_valid``
     - 1
     - in
     - ``core_clk``
     - west
     - Host request channel.
   * - ``host_h2d_req_ready``
     - 1
     - out
     - ``core_clk``
     - west
     - 
   * - ``host_h2d_req_hdr``
     - 96
     - in
     - ``core_clk``
     - west
     - Request header.
   * - ``host_d2h_rsp_valid``
     - 1
     - out
     - ``core_clk``
     - west
     - Host response channel.
   * - ``host_d2h_rsp_ready``
     - 1
     - in
     - ``core_clk``
     - west
     - 
   * - ``host_d2h_rsp_hdr``
     - 64
     - out
     - ``core_clk``
     - west
     - Response header.
   * - ``host_h2d_data_valid``
     - 1
     - in
     - ``core_clk``
     - west
     - Grant data from the host.
   * - ``host_h2d_data_ready``
     - 1
     - out
     - ``core_clk``
     - west
     - 
   * - ``host_h2d_data_tag``
     - 12
     - in
     - ``core_clk``
     - west
     - Host tag of the grant.
   * - ``host_h2d_data_beat``
     - 1
     - in
     - ``core_clk``
     - west
     - Beat index.
   * - ``host_h2d_data_poison``
     - 1
     - in
     - ``core_clk``
     - west
     - Poison bit of the beat.
   * - ``host_h2d_data_payload``
     - 256
     - in
     - ``core_clk``
     - west
     - Beat data.
   * - ``host_d2h_data_valid``
     - 1
     - out
     - ``core_clk``
     - west
     - Data to the host (answers and writebacks).
   * - ``host_d2h_data_ready``
     - 1
     - in
     - ``core_clk``
     - west
     - 
   * - ``host_d2h_data_tag``
     - 12
     - out
     - ``core_clk``
     - west
     - Tag of the host message that the data belongs to.
   * - ``host_d2h_data_beat``
     - 1
     - out
     - ``core_clk``
     - west
     - 
   * - ``host_d2h_data_poison``
     - 1
     - out
     - ``core_clk``
     - west
     - 
   * - ``host_d2h_data_payload``
     - 256
     - out
     - ``core_clk``
     - west
     - 
   * - ``dev_h2d_req_valid``
     - 1
     - out
     - ``core_clk``
     - east
     - Requests to the device.
   * - ``dev_h2d_req_ready``
     - 1
     - in
     - ``core_clk``
     - east
     - 
   * - ``dev_h2d_req_hdr``
     - 96
     - out
     - ``core_clk``
     - east
     - Request header.
   * - ``dev_d2h_rsp_valid``
     - 1
     - in
     - ``core_clk``
     - east
     - Device responses and evictions.
   * - ``dev_d2h_rsp_ready``
     - 1
     - out
     - ``core_clk``
     - east
     - 
   * - ``dev_d2h_rsp_hdr``
     - 64
     - in
     - ``core_clk``
     - east
     - Response header.
   * - ``dev_h2d_data_valid``
     - 1
     - out
     - ``core_clk``
     - east
     - Grant data to the device.
   * - ``dev_h2d_data_ready``
     - 1
     - in
     - ``core_clk``
     - east
     - 
   * - ``dev_h2d_data_tag``
     - 12
     - out
     - ``core_clk``
     - east
     - 
   * - ``dev_h2d_data_beat``
     - 1
     - out
     - ``core_clk``
     - east
     - 
   * - ``dev_h2d_data_poison``
     - 1
     - out
     - ``core_clk``
     - east
     - 
   * - ``dev_h2d_data_payload``
     - 256
     - out
     - ``core_clk``
     - east
     - 
   * - ``dev_d2h_data_valid``
     - 1
     - in
     - ``core_clk``
     - east
     - Data from the device.
   * - ``dev_d2h_data_ready``
     - 1
     - out
     - ``core_clk``
     - east
     - 
   * - ``dev_d2h_data_tag``
     - 12
     - in
     - ``core_clk``
     - east
     - Tag of the device message that the data belongs to.
   * - ``dev_d2h_data_beat``
     - 1
     - in
     - ``core_clk``
     - east
     - 
   * - ``dev_d2h_data_poison``
     - 1
     - in
     - ``core_clk``
     - east
     - 
   * - ``dev_d2h_data_payload``
     - 256
     - in
     - ``core_clk``
     - east
     - 
   * - ``dev_fatal``
     - 1
     - in
     - ``core_clk``
     - east
     - Fatal error of the device link, a level.
   * - ``csr_req``
     - 1
     - in
     - ``reg_clk``
     - north
     - Register request.
   * - ``csr_write``
     - 1
     - in
     - ``reg_clk``
     - north
     - 1 for a write, 0 for a read.
   * - ``csr_addr``
     - 8
     - in
     - ``reg_clk``
     - north
     - Byte address of a 32-bit register.
   * - ``csr_wdata``
     - 32
     - in
     - ``reg_clk``
     - north
     - 
   * - ``csr_ack``
     - 1
     - out
     - ``reg_clk``
     - north
     - Register acknowledge.
   * - ``csr_rdata``
     - 32
     - out
     - ``reg_clk``
     - north
     - 
   * - ``csr_error``
     - 1
     - out
     - ``reg_clk``
     - north
     - Access refused.
   * - ``scan_en``
     - 1
     - in
     - static
     - south
     - Scan shift enable.
   * - ``test_mode``
     - 1
     - in
     - static
     - south
     - Test mode.
   * - ``scan_in``
     - 9
     - in
     - chain clock
     - south
     - Chains 0 to 7 on ``core_clk``, chain 8 on ``reg_clk``.
   * - ``scan_out``
     - 9
     - out
     - chain clock
     - south
     - 

In functional mode ``scan_en`` and ``test_mode`` are held at 0, and
``scan_out`` carries no defined value. Scan is described in the integration
notes.

Channels
--------

Every channel on the host and device edges follows one rule.

* A transfer takes place at a rising edge of ``core_clk`` at which valid and
  ready are both high. One transfer is made per cycle at most.
* Ready is driven from a flop. A receiver raises ready at an edge only when it
  can store one more transfer beyond everything it holds after that edge, so a
  transfer that is made is never lost. The engine's ready outputs follow this
  rule, and the engine expects the host and the device to drive their ready
  from a flop as well.
* The engine drives valid and payload from flops. Once it raises valid, it
  keeps valid and payload unchanged until the transfer. The only exception is
  ``dev_h2d_req`` and ``dev_h2d_data``, whose valid falls without a transfer
  when the engine enters FAILED, QUIESCED or RECOVERING (see `Failure
  handling`_).
* The engine does not require a sender to keep valid high until the transfer,
  and it accepts a valid that is raised while its ready is low. A sender may
  also change its payload before the transfer. The engine takes the payload
  of the transfer edge.
* Ready may fall in any cycle. The engine must tolerate its ready inputs being
  low for any number of cycles.

The top and the slices use the same rule between them, so that both sides of
every partition boundary are registered.

Messages
--------

Request and response headers share their low 62 bits.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Header
     - Bits
     - Field
   * - request (96 bits)
     - [3:0]
     - opcode
   * -
     - [15:4]
     - tag
   * -
     - [61:16]
     - line address
   * -
     - [95:62]
     - attributes (34 bits), passed unchanged on a forwarded request and zero
       on a recall
   * - response (64 bits)
     - [3:0]
     - opcode
   * -
     - [15:4]
     - tag
   * -
     - [61:16]
     - line address
   * -
     - [63:62]
     - zero

A data beat carries a 12-bit tag, a beat index (0 or 1), a poison bit and 256
bits of data. The poison bit is carried unchanged through the engine, and the
engine never sets it.

.. list-table:: Host requests (``host_h2d_req``), also sent on ``dev_h2d_req``
   :header-rows: 1
   :widths: 18 10 72

   * - Opcode
     - Value
     - Meaning
   * - ``OP_SNP_INV``
     - 0x1
     - Snoop, the device must invalidate the line. Also used for recalls.
   * - ``OP_SNP_DATA``
     - 0x2
     - Snoop for data, the device may keep the line shared.
   * - ``OP_SNP_CUR``
     - 0x3
     - Snoop for the current value, the device keeps its state.
   * - ``OP_GNT_S``
     - 0x4
     - Grant of the line to the device in shared state. No data in the header.
   * - ``OP_GNT_E``
     - 0x5
     - Grant of the line to the device in exclusive state. No data in the
       header.

.. list-table:: Device messages (``dev_d2h_rsp``)
   :header-rows: 1
   :widths: 18 10 72

   * - Opcode
     - Value
     - Meaning
   * - ``OP_DRSP_I``
     - 0x1
     - Snoop response, final state invalid, no data.
   * - ``OP_DRSP_S``
     - 0x2
     - Snoop response, final state shared, no data.
   * - ``OP_DRSP_I_D``
     - 0x3
     - Snoop response, final state invalid, the modified line follows on
       ``dev_d2h_data``.
   * - ``OP_DRSP_S_D``
     - 0x4
     - Snoop response, final state shared, the modified line follows.
   * - ``OP_EVICT_CLEAN``
     - 0x8
     - The device dropped a clean line. Tag chosen by the device.
   * - ``OP_EVICT_DIRTY``
     - 0x9
     - The device dropped a modified line, which follows. Tag chosen by the
       device.

.. list-table:: Engine to host (``host_d2h_rsp``)
   :header-rows: 1
   :widths: 18 10 72

   * - Opcode
     - Value
     - Meaning
   * - ``OP_HRSP_I``
     - 0x1
     - Snoop answer, the device does not hold the line.
   * - ``OP_HRSP_S``
     - 0x2
     - Snoop answer, the device keeps the line shared.
   * - ``OP_HRSP_I_D``
     - 0x3
     - As ``OP_HRSP_I``, with the modified line on ``host_d2h_data``.
   * - ``OP_HRSP_S_D``
     - 0x4
     - As ``OP_HRSP_S``, with the modified line on ``host_d2h_data``.
   * - ``OP_HRSP_POISON``
     - 0x5
     - Snoop answer, the device may have modified the line and the data is
       lost. No data.
   * - ``OP_HRSP_PULL``
     - 0x6
     - The grant was forwarded. The host now sends the line's two beats on
       ``host_h2d_data``.
   * - ``OP_HRSP_ERROR``
     - 0x7
     - The grant was refused, or the opcode is not a host request.
   * - ``OP_HWB_DIRTY``
     - 0x8
     - Writeback of a recalled or evicted modified line. Two beats follow.
   * - ``OP_HWB_POISON``
     - 0x9
     - The recovery walk found a line that the device may have modified, and
       its data is lost. No data. Tag 0.

Tags
~~~~

An answer to a host request (``OP_HRSP_*``) carries the request's host tag and
line address. The engine relies on the host to keep each host tag unique among
its outstanding requests, where a grant stays outstanding until its two data
beats have been sent.

A snoop that the engine forwards, and every recall, carries a device tag in
place of the host tag. A forwarded grant keeps its host tag, because it expects
no response from the device.

.. list-table:: Device tag
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [11]
     - zero
   * - [10:9]
     - slice
   * - [8:5]
     - generation of the tracker entry
   * - [4:0]
     - tracker entry, 0 to ``RECALL_DEPTH`` - 1

``RECALL_DEPTH`` is the number of tracker entries in each slice. It is 8 in
this build, and the tag has room for 32.
The device returns the device tag on its response. A tracker entry is given a
new transaction only after the response to its last one has been accepted, so
no two open transactions share a device tag. An entry's generation advances
only when the fail handling frees the entry. A response whose generation
differs from its entry's, or whose entry has no open transaction, is discarded
together with its data. The generation has 4 bits, so a response that arrives
after its entry has been freed by the fail handling 16 times is not recognized
as late. A second response to one transaction (same tag and generation) that
arrives while the first is still being acted on is answered a second time. A
correct device never sends it.

An ``OP_HWB_DIRTY`` carries the tag of the device message that brought the
data: the device tag of a recall, or the device's own tag of an eviction.
Data on ``host_d2h_data`` carries the tag of its host message.

Normal operation
----------------

The engine answers every host request with exactly one message on
``host_d2h_rsp``: an answer for a snoop, and a pull or an error for a grant.
Any other opcode on ``host_h2d_req`` is answered ``OP_HRSP_ERROR`` in every
state. Such a request keeps its place among the requests to its line and is
never sent to the device.

Snoops
~~~~~~

In ONLINE a snoop that misses the filter is answered ``OP_HRSP_I`` at once. A
snoop that hits is forwarded to the device with its opcode, line address and
attributes and a device tag. The device's response is mapped to the host
answer as below, and its final state is written into the filter way.

.. list-table::
   :header-rows: 1

   * - Device response
     - Host answer
     - Filter way afterwards
   * - ``OP_DRSP_I``
     - ``OP_HRSP_I``
     - invalid
   * - ``OP_DRSP_S``
     - ``OP_HRSP_S``
     - shared
   * - ``OP_DRSP_I_D``
     - ``OP_HRSP_I_D`` and the line
     - invalid
   * - ``OP_DRSP_S_D``
     - ``OP_HRSP_S_D`` and the line
     - shared

Grants
~~~~~~

A grant carries no data. In ONLINE the engine forwards the grant header
unchanged to the device, records the line in the filter (shared for
``OP_GNT_S``, exclusive for ``OP_GNT_E``) and sends the host ``OP_HRSP_PULL``.
The host then sends the line's two beats on ``host_h2d_data`` with the grant's
host tag, and they pass unchanged to ``dev_h2d_data``. The beats of different
grants may interleave. The device matches the data to the grant by tag, and
the order between ``dev_h2d_req`` and ``dev_h2d_data`` is free.

A grant to a line that the filter already holds updates that way. Otherwise it
takes an invalid way of the set, and the choice among them is free. When all
four ways are valid, it takes a victim way and the engine recalls the victim
line, sending the recall ahead of the grant on ``dev_h2d_req``. Only a way with
no open device transaction, and not pinned by an uncorrectable error, can be
chosen.
The choice among the eligible ways is free. A grant whose set has no eligible
way waits until a device response frees one.

Recalls and evictions
~~~~~~~~~~~~~~~~~~~~~

A recall is an ``OP_SNP_INV`` with a device tag and zero attributes. It clears
the line's way in the filter when it is sent, and its response writes nothing
to the filter. ``OP_DRSP_I`` to a recall sends nothing to the host, and
``OP_DRSP_I_D`` sends the host ``OP_HWB_DIRTY`` and the line. A response with
a final state of shared is taken as invalid for a recall.

An eviction carries the line address and leaves the filter as it is.
``OP_EVICT_CLEAN`` sends nothing to the host, and ``OP_EVICT_DIRTY`` sends the
host ``OP_HWB_DIRTY`` and the line. The engine sends nothing to the device for
an eviction. An eviction never changes the filter, because it can cross a
later grant of the same line on the link, and clearing the way would then lose
a line that the device holds again. The filter stays a superset of the
device's lines, and a later snoop to an evicted line is forwarded and answered
by the device, or the walker recalls it.

Device data
~~~~~~~~~~~

The device sends the lines on ``dev_d2h_data`` in the order of the messages
with data on ``dev_d2h_rsp``, beat 0 first, each beat with its message's tag.
The order between a message and its line is free. The engine holds device data
in a staging memory of 32 lines, and ``dev_d2h_data_ready`` is high only while
the staging memory has room for every beat that may still arrive. A message
with data is acted on only when both beats of its line are in staging. A line
whose tag differs from its message's tag is a protocol error (see
`Containment states`_).

A device message that changes state (a snoop or recall response, or a dirty
eviction) waits in its slice while an earlier writeback or answer of the same
line still has data in staging, and is acted on once the host has taken both
beats of that data. The answer to a snoop therefore never reaches the host
ahead of the modified data of a crossing eviction. The answers of the fail
handling do not wait. Such messages are acted on at most one every two cycles
in each slice.

On ``host_d2h_data`` a line's two beats are sent in order, and the lines are
sent in the order of their messages on ``host_d2h_rsp``. The order between a
message and its line is free.

Containment states
------------------

The containment state decides what happens to each host request. It is read
from ``CSR_STATE`` and is QUIESCED after a core reset.

.. list-table:: Host requests by state
   :header-rows: 1
   :widths: 14 30 28 28

   * - State
     - New snoop
     - New grant
     - Replay (parked request)
   * - QUIESCED
     - ``OP_HRSP_I``. Nothing is sent to the device.
     - Parked.
     - Snoop ``OP_HRSP_I``, grant ``OP_HRSP_ERROR``.
   * - ONLINE
     - Filtered: a miss is answered ``OP_HRSP_I``, a hit is forwarded.
     - Forwarded, filter updated, ``OP_HRSP_PULL``.
     - As a new request.
   * - QUIESCING
     - As ONLINE.
     - Parked.
     - No replays.
   * - REJOINING
     - As ONLINE.
     - As ONLINE.
     - As a new request.
   * - FAILED
     - ``OP_HRSP_POISON`` when the filter holds the line exclusive, else
       ``OP_HRSP_I``.
     - ``OP_HRSP_ERROR``.
     - As a new request.
   * - RECOVERING
     - As FAILED.
     - ``OP_HRSP_ERROR``.
     - No replays.

Three rules come before the table in every state.

* A snoop to a poisoned set (see `SEC-DED`_) is answered ``OP_HRSP_POISON``,
  and a grant to it ``OP_HRSP_ERROR``.
* A request to a line that has a device transaction open (a forwarded snoop or
  a recall) or has parked requests is parked. So is every new request to a
  slice whose hold flag is set, in QUIESCED, QUIESCING and RECOVERING. In
  ONLINE, REJOINING and FAILED such a request waits in the slice until the
  flag clears, and replays keep flowing.
* A request to a line whose writeback or answer data is still in staging waits
  in the slice until the host has taken both beats of that line.

A parked request is replayed in the state of the moment of its replay, and it
is never parked again. Requests are replayed in the order in which they were
parked.

The walker of each slice sweeps every set in QUIESCING and recalls each valid
way, and in RECOVERING it reports each exclusive way to the host as
``OP_HWB_POISON`` and clears every way. Its reports wait for
``host_d2h_rsp`` like the answers to requests, so the walk lasts as long as
the host takes to accept them. In every other state it is idle.

Device messages by state
~~~~~~~~~~~~~~~~~~~~~~~~

In ONLINE, QUIESCING and REJOINING every device message is acted on as
`Normal operation`_ says. In QUIESCED, FAILED and RECOVERING every device
message and data beat is accepted and discarded, and ``dev_h2d_req`` and
``dev_h2d_data`` stay idle. Grant data from the host that arrives in those
states is accepted and discarded.

Transitions
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - From
     - Event
     - To
   * - QUIESCED
     - Rejoin command.
     - REJOINING
   * - REJOINING
     - Every request that was in the park queue at the rejoin command has
       left it for replay.
     - ONLINE
   * - ONLINE
     - Quiesce command.
     - QUIESCING
   * - QUIESCING
     - All four walkers are done, no device transaction is open and staging
       is empty.
     - QUIESCED
   * - any state
     - Fail command, ``dev_fatal`` high, completion timeout, uncorrectable
       filter error, or protocol error.
     - FAILED
   * - FAILED
     - Recover command.
     - RECOVERING
   * - RECOVERING
     - All four walkers are done.
     - QUIESCED

A command that the table does not allow in the current state is refused
with ``csr_error`` and changes nothing. Every command is refused while the
reset-time invalidation runs. A fail command in FAILED is accepted and
changes nothing but the fail cause. The events that lead to FAILED take
effect from the first cycle after the reset-time invalidation. ``dev_fatal``
is a level, so while it stays high the engine returns to FAILED from
RECOVERING, and recovery can complete only after the device has lowered it.

The completion timeout times every forwarded snoop and recall on its own,
from its transfer on ``dev_h2d_req`` for as long as the device owes it its
response or, for a response with data, the response's line. A transaction is
no longer timed once its response without data has been transferred on
``dev_d2h_rsp``, or once its response with data and both beats of its line
have been transferred, in either order. Messages for other transactions do not
change its count.

A cycle is not counted while the engine holds off a channel that the device
may need for the transaction. The engine holds off ``dev_d2h_rsp`` when
``dev_d2h_rsp_ready`` is low, except while the oldest device message waits for
a line that is not yet complete in staging. It holds off ``dev_d2h_data`` when
``dev_d2h_data_ready`` is low, except while staging holds a complete line
whose message has not arrived. In both exceptions the device owes what would
free the channel. Because the order between a message and its line is free, a
transaction that is owed its response counts only when neither channel is
held off, unless its line has already been transferred, in which case only
``dev_d2h_rsp`` matters. A transaction that is owed only its line counts when
``dev_d2h_data`` is not held off.

The engine moves to FAILED when a count reaches ``CSR_TIMEOUT`` in ONLINE,
QUIESCING or REJOINING. A value of 0 disables the timeout. The counts run
whatever ``CSR_TIMEOUT`` holds, so a transaction that is already older than a
newly written value fails at once. Every count is dropped in QUIESCED, FAILED
and RECOVERING. At the ports, FAILED is entered ``CSR_TIMEOUT`` + 4 cycles
after the ``dev_h2d_req`` transfer of a transaction that is still owed its
response or line, plus one cycle for every cycle from the first after that
transfer that is not counted.

In ONLINE, QUIESCING and REJOINING, a protocol error is any of the following:
an opcode on ``dev_d2h_rsp`` that is not a device message, a snoop response
whose tag has bit 11 set, a message with data whose line in staging carries
another tag, a beat 1 on ``dev_d2h_data`` that does not follow a beat 0, or a
beat 1 whose tag differs from its beat 0.

Failure handling
~~~~~~~~~~~~~~~~

From the cycle in which the engine enters FAILED, ``dev_h2d_req_valid`` and
``dev_h2d_data_valid`` are low, even when a transfer was offered and not yet
taken. When ``dev_fatal`` is first sampled high at edge *k*, no transfer
takes place on ``dev_h2d_req`` or ``dev_h2d_data`` at edge *k* + 2 or later,
while transfers at edges *k* and *k* + 1 may still take place. A fail command
enters FAILED before its ``csr_ack`` rises. The engine then finishes
every host request without the device.

* A snoop that was forwarded, or that was decided for forwarding but dropped at
  the east port, is answered by the engine: ``OP_HRSP_POISON`` when the filter
  held the line exclusive at the decision, else ``OP_HRSP_I``.
* A device response accepted before FAILED is answered normally when it, and
  for a response with data both beats of its line, reached the slice before
  the fail handling. Otherwise its snoop is answered as in the item above.
  Each snoop gets exactly one of the two answers.
* A recall that is open at FAILED is reported to the host as
  ``OP_HWB_POISON`` (line address of the recall, tag 0) when the filter held
  the line exclusive at the decision, and is dropped silently otherwise.
* A grant that was decided before FAILED keeps its ``OP_HRSP_PULL``. Its data
  from the host is discarded. The filter keeps the line, so a later snoop to a
  line granted exclusive is answered ``OP_HRSP_POISON``.
* Parked requests are replayed and answered as the FAILED row says.
* Host data for answers and writebacks that were decided before FAILED is still
  sent to the host.

The containment controller sends a fail marker down each slice's
device-message path, behind the last device message that passed to the slice
before FAILED. A slice answers its open entries only after the marker has
arrived, so a response that passed before the marker is answered normally and
every other open entry is answered by the fail handling, never both. A device
message accepted after FAILED is discarded. Each tracker entry freed
by the fail handling advances its generation, so a late response to it is
discarded after recovery too.

The recover command starts RECOVERING. The walkers report each exclusive way
as ``OP_HWB_POISON`` (line address of the way, tag 0), clear every way, and the
engine then enters QUIESCED. A pinned way is neither reported nor cleared. The
device must be reset and back in service before a rejoin command.

SEC-DED
-------

Each filter way is a 64-bit word: bits [35:0] hold the tag, [37:36] the state
(0 invalid, 1 shared, 2 exclusive), [55:38] are zero, and [63:56] hold an
8-bit SEC-DED code over bits [55:0]. Every request and replay looks up its set
in every state, QUIESCED included. Every lookup reads the four ways of the set
and checks each word.

* A single-bit error is corrected and the corrected word is written back.
  ``CSR_ECC_COUNT`` increments once for each lookup that corrects one or more
  words.
* A double-bit error in any way of the set, valid or not, is uncorrectable.
  The first one since the core reset is logged in ``CSR_ECC_LOG``. The set is
  added to the slice's list of poisoned sets, which holds four sets and then
  covers every set of the slice. The way is pinned: it is never chosen as a
  victim. The engine moves to FAILED, and the access that found the error is
  answered as a poisoned set. The list is cleared only by a core reset.
* A pinned way is one recorded with its set in the list. An uncorrectable
  error found again in a pinned way is not logged again, does not change the
  list and does not move the engine to FAILED, and the snoop that finds it is
  still answered ``OP_HRSP_POISON``.
* The error that overflows the list moves the engine to FAILED like any
  other. After that no way is recorded, so the slice cannot tell a new
  double-bit error from an old one found again, and no further uncorrectable
  error in that slice is logged or moves the engine to FAILED. Every set of
  the slice is answered poisoned by then.

``CSR_ECC_INJECT`` makes the next filter write in the chosen slice flip one or
two chosen bits of the 64-bit word, after the code has been computed. Any
write counts, including a grant's, a response's, a recall's clear, a walker's
clear and a write of the reset-time invalidation. A write that covers several
ways of a set (the invalidation writes all four) flips the bits in the
lowest-numbered way that it writes. The arm bit clears when the flip has been
applied. The flipped word is seen at the next lookup of its set,
and a word that is written again before it is read loses the error without a
count.

Registers
---------

Handshake
~~~~~~~~~

The register port uses a four-phase handshake on ``reg_clk``.

#. The requester raises ``csr_req`` with ``csr_write``, ``csr_addr`` and
   ``csr_wdata`` valid, and holds them unchanged while ``csr_req`` is high.
#. The engine raises ``csr_ack`` with ``csr_rdata`` and ``csr_error`` valid,
   and holds them unchanged while ``csr_ack`` is high.
#. The requester lowers ``csr_req``.
#. The engine lowers ``csr_ack``. The requester raises ``csr_req`` again only
   after it has seen ``csr_ack`` low.

``csr_ack`` rises at most 10 ``reg_clk`` cycles after the edge at which
``csr_req`` is first sampled high, and falls at most 4 ``reg_clk`` cycles
after the edge at which ``csr_req`` is first sampled low. A write takes effect
before its ``csr_ack`` rises. ``csr_rdata`` is 0 for every write and for
every refused access.

An access is refused with ``csr_error`` when its address is not in the map, or
not a multiple of 4, when it writes a read-only register, when it carries a
command that the current state does not allow, and when the core domain is in
reset. A refused access changes nothing. A read of ``CSR_COMMAND`` returns 0
without an error.

Register map
~~~~~~~~~~~~

Bits that the table does not name read as 0 and are ignored on a write.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 52 14

   * - Address
     - Name
     - Access
     - Fields
     - Reset value
   * - 0x00
     - ``CSR_ID``
     - RO
     - [31:0] identifier
     - 0x51524501
   * - 0x04
     - ``CSR_STATE``
     - RO
     - [2:0] containment state, [3] reset-time invalidation running, [7:4]
       walker busy (one bit per slice), [11:8] hold flag (per slice), [12]
       staging empty, [24:16] park queue occupancy (see below)
     - 0x00001008
   * - 0x08
     - ``CSR_COMMAND``
     - WO
     - [2:0] command: 1 quiesce, 2 rejoin, 3 fail, 4 recover. Other values are
       refused.
     - 
   * - 0x0c
     - ``CSR_TIMEOUT``
     - RW
     - [19:0] completion timeout in cycles, 0 disables
     - 0x00001000
   * - 0x10
     - ``CSR_FAIL_CAUSE``
     - RO
     - [0] ``dev_fatal``, [1] completion timeout, [2] uncorrectable filter
       error, [3] fail command, [4] protocol error. Each bit is set when its
       event happens and is cleared by the recover command.
     - 0x00000000
   * - 0x14
     - ``CSR_ECC_INJECT``
     - RW
     - [0] arm, [2:1] slice, [8:3] first bit, [14:9] second bit, [15] flip the
       second bit too (a second bit equal to the first flips it once)
     - 0x00000000
   * - 0x18
     - ``CSR_ECC_LOG``
     - RO
     - [0] uncorrectable error seen, [2:1] slice, [4:3] way, [12:5] set, of the
       first uncorrectable error
     - 0x00000000
   * - 0x1c
     - ``CSR_ECC_COUNT``
     - RO
     - [15:0] corrected single-bit errors, saturating
     - 0x00000000
   * - 0x20
     - ``CSR_QUEUE``
     - RO
     - [8:0] park queue occupancy, [24:16] its highest value since the core
       reset
     - 0x00000000

Containment state values in ``CSR_STATE``: 0 QUIESCED, 1 ONLINE, 2 QUIESCING,
3 REJOINING, 4 FAILED, 5 RECOVERING. The reset value of ``CSR_STATE`` is
the value read while the reset-time invalidation runs, after which it reads
0x00001000.

The park queue occupancy in ``CSR_STATE`` and ``CSR_QUEUE`` counts the
entries still in the queue. A request is counted from its park until its
replay is launched towards its slice, so a replay that waits in the slice's
replay register for its line is no longer counted.

Where requests meet
-------------------

Requests to one line are decided in the order in which they arrived on
``host_h2d_req``, replays included. The order holds on each output channel:
on ``host_d2h_rsp`` the messages for two requests to one line appear in the
order of the requests, and so do those on ``dev_h2d_req``. Between the two
channels the order is free, so the answer to one request and the device
request of a later request to the same line can leave in either order when
``host_d2h_rsp_ready`` and ``dev_h2d_req_ready`` stall independently. The
table gives the outcome wherever two requests or messages can meet.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Resource
     - Case
     - Outcome
   * - line
     - A request arrives while an earlier request to the line has a device
       transaction open.
     - The request is parked and replayed after the response. Its message
       follows the earlier request's answer.
   * - line
     - A request arrives while the line has parked requests.
     - It parks behind them.
   * - line
     - A request or replay meets writeback or answer data for its line that is
       still in staging.
     - It waits until the host has taken both beats. Its answer follows the
       data.
   * - line
     - The walker or a victim recall recalls a line that a host request then
       reaches.
     - The request parks behind the recall. In QUIESCING it stays parked, and
       it is answered in QUIESCED.
   * - line
     - An eviction crosses a forwarded snoop, a recall or a grant of its line.
     - Both are acted on, in the order in which they reach the slice. The
       writeback header of a dirty eviction leaves on ``host_d2h_rsp`` ahead
       of the snoop's answer, and the answer waits until the host has taken
       the writeback's data. The eviction never changes the filter, so the
       filter state is that of the snoop response or the grant.
   * - line
     - A snoop to a line follows a forwarded grant of it.
     - The snoop is forwarded after the grant on ``dev_h2d_req``, possibly
       before the grant's data reaches the device.
   * - set
     - Accesses to different lines of one set.
     - Their order is free. Each decision sees every earlier filter write of
       the set.
   * - way
     - A grant needs a victim while ways of its set have open transactions.
     - Busy and pinned ways are never chosen. With none eligible, the grant
       waits.
   * - tracker entry
     - Every entry holds a device transaction.
     - Requests and walker reads that need one wait until a response frees
       an entry.
   * - tracker entry
     - A line with parked requests needs an entry.
     - At most ``RECALL_DEPTH`` - 4 entries without an open device
       transaction mark parked lines. A request that finds none free parks
       without one and sets the slice's hold flag. The flag clears when none
       of the slice's parked requests is left undecided.
   * - park queue
     - Requests from all slices park.
     - One queue of 256 entries, replayed in the order of parking.
       ``host_h2d_req_ready`` falls when 184 entries are used, which leaves
       a fixed reservation of 72 for requests that may still park. Each
       slice takes one replay per cycle. While no request parks and every
       replay can be decided at once, the queue replays at least one request
       every two cycles on average.
   * - staging line
     - Device data arrives for more lines than staging holds.
     - ``dev_d2h_data_ready`` falls. Each message with data takes the oldest
       complete line.
   * - staging line
     - A slice has 8 lines in staging on their way to the host.
     - The slice stops taking device messages with data, and
       ``dev_d2h_rsp_ready`` may fall.
   * - merge
     - Messages from different slices, recalls and replays meet at the east
       or west port.
     - Their order is free. Messages of one slice keep the slice's order.
   * - register
     - A command meets a state change caused by an event.
     - The command is decided in the state of the cycle in which it reaches
       the core domain. When an event moves the engine to FAILED in that
       cycle, FAILED wins, and a quiesce or rejoin command is acknowledged
       without an error but has no effect.

The engine never loses a host request that it has accepted. Provided the host
takes its responses and data and the device answers every forwarded snoop and
recall or the timeout is enabled, every host request is answered.

Performance
-----------

.. list-table::
   :header-rows: 1
   :widths: 24 48 28

   * - Figure
     - Definition
     - Target
   * - ``requests_per_kcycle``
     - Host requests accepted per 1,000 cycles in a sustained run in ONLINE:
       snoops offered every cycle to distinct lines spread evenly over the
       four slices, a share of them hitting device-held lines, with the host
       and device always ready and the device answering without data.
     - at least 1,000
   * - ``west_east_cycles``
     - Cycles from the ``host_h2d_req`` transfer of a forwarded request (a
       snoop that hits, or a grant that needs no victim) to its
       ``dev_h2d_req`` transfer, with the engine in ONLINE, nothing else in the
       request's slice or at the east port, and ``dev_h2d_req_ready`` high.
     - 9, at most 10
   * - ``sweep_cycles``
     - Cycles from the quiesce command to QUIESCED, with no device-held line
       and snoops offered every other cycle, the longer of a stream spread
       over the slices and a stream to one slice. At the ports it is measured
       from the ``csr_ack`` of the quiesce command to the ``csr_ack`` of the
       first read of ``CSR_STATE`` that returns QUIESCED, with reads back to
       back.
     - at most 512

A stream of grants can reach at most one grant every two cycles, because each
grant needs two data beats. ``host_d2h_data`` carries at most two beats in
every three cycles.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low. Each is asserted
asynchronously at its pin and released through a two-flop synchronizer in its
own clock, and the logic behind it is reset synchronously, so its clock must
run while the reset is asserted. In test mode the synchronizers are bypassed
and the pins drive the resets directly.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Reset
     - Minimum length
     - What it must clear
   * - ``core_rst_n``
     - 100 ns (85 ``core_clk`` and 20 ``reg_clk`` cycles)
     - The core synchronizer (3 cycles), the core pipelines (1 cycle, 2 in
       the register crossing), and the register side's synchronized view of
       the core reset (3 ``reg_clk`` cycles), which must see the reset before
       the core domain leaves it so that a register access in flight is
       refused and not lost.
   * - ``reg_rst_n``
     - 100 ns (20 ``reg_clk`` cycles)
     - The register side synchronizer (3 ``reg_clk`` cycles), the request
       toggle, which is cleared only at the third ``reg_clk`` edge of the
       reset, once the core side has seen the reset (3 ``reg_clk`` cycles),
       the core side's synchronized view of the toggle (3 cycles), and the
       acknowledge toggle's return to the register side (3 ``reg_clk``
       cycles).

A core reset alone resets all ``core_clk`` logic: the state becomes QUIESCED,
the filter, tracker, park queue and staging are emptied, the poisoned sets are
forgotten, and every register returns to its reset value. Host requests and
device messages in flight are lost. A core reset alone is allowed only with the
device link held in reset, because the device's open responses would meet
reused device tags. Every ready and valid output on the host and device
edges is low from the first ``core_clk`` edge after ``core_rst_n`` falls until
the reset-time invalidation ends, and a transfer at that first edge is lost
with the rest of the traffic in flight. While the core domain is in reset, the
register port answers every access with ``csr_error`` within the bound of the
handshake. A register access that the core domain has not completed when
``core_rst_n`` is asserted is acknowledged with ``csr_error``, and one that it
has completed is acknowledged with its result, also when the reset arrives
while the register side captures the answer. Every access is therefore
answered with either its result or ``csr_error`` and ``csr_rdata`` 0. An
access whose ``csr_ack`` rises more than 4 ``reg_clk`` cycles after
``core_rst_n`` is asserted is refused.

After ``core_rst_n`` is released, every slice writes all 256 sets invalid,
one set a cycle. No host or device port is ready until this is done, no
earlier than 256 and no later than 300 cycles after the release at the pin,
and ``CSR_STATE`` bit 3 is high meanwhile. The first
transfer on each port therefore meets an empty filter in QUIESCED. An access to
the register port in the first ``reg_clk`` cycle after the release is either
refused with ``csr_error`` or served, and it is acknowledged within the bound of
the handshake.

A register reset alone resets only the register side: ``csr_ack``,
``csr_rdata`` and ``csr_error`` fall to 0 at the first ``reg_clk`` edge after
``reg_rst_n`` falls and stay there while it is asserted.
The core domain, its registers and all traffic on the host and device edges are
not affected, and the reset itself starts no access in the core domain,
whatever ``csr_write``, ``csr_addr`` and ``csr_wdata`` hold. An access in
progress when the register reset is asserted may or may not take effect, and a
write takes effect at most once. An access that starts in the first cycle
after the release is served normally, and its ``csr_ack`` may be delayed by up
to 3 ``reg_clk`` cycles beyond the bound of the handshake while the
synchronizer releases.

Both resets together act as a core reset and a register reset.

Rules for the host and the device
---------------------------------

The engine relies on the following.

* The host keeps each host tag unique among its outstanding requests, sends a
  grant's data only after its ``OP_HRSP_PULL``, and sends it with the grant's
  tag, beat 0 first.
* The host takes an ``OP_HWB_DIRTY`` header as the line's newest value from
  the header on, even when its data beats arrive after a later answer for
  that line, as they can after FAILED.
* The device answers each forwarded snoop and each recall exactly once, with
  its device tag, and sends data lines in the order of its messages with data.
* The device answers ``OP_SNP_INV`` with a final state of invalid.
* The device answers a snoop or recall of a line that was granted to it only
  after it has received the grant's data. A grant's data therefore reaches the
  device before the line can be recalled, and before QUIESCED.
* After FAILED the device and its link are reset before the rejoin command,
  and the link reset discards every device message sent before it. A late
  response is discarded by its generation, but an eviction carries none.
* Software resets the device and writes the rejoin command only after the
  engine is QUIESCED with an empty park queue (``CSR_STATE`` [24:16] = 0),
  so that no grant held from before the failure reaches the reset device.
* The host sends a grant only for an outstanding request of the device, one
  grant per request. A grant answered ``OP_HRSP_ERROR`` is finished.
* ``dev_fatal`` is synchronous to ``core_clk``.
