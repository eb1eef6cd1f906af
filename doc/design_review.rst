Design review
=============

Before design work the plan was read against the requirements alone, and
each fault was reported with a concrete case that fails. The plan was then
fixed. A second reading of the fixed plan found six more cases, and writing
the specification and the protocol models found the rest. Each row gives the
failing case, its severity, the fix or the reason for none, and the model,
testbench run or sign-off check that must cover it. Results are recorded with
the runs.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A grant parked in QUIESCING opens a parked-line entry for a
       device-held line. The walker waits for that entry to close, which
       needs a replay, which needs REJOINING, which needs the sweep to end.
       The engine deadlocks.
     - high
     - The walker waits only for entries with a device transaction open. It
       recalls a line with parked requests, and the entry becomes that
       transaction and keeps its parked count.
     - message and pipeline models, ``test=quiesce``
   * - R2
     - One slice runs out of parked-line entries. The next request to park
       waits at issue, fills the input queue and stops the west port, and at
       rejoin the queue head's replay is stuck behind it.
     - high
     - No request waits at issue for a parked-line entry. One that finds
       none parks without one and sets the slice's hold flag. Replays enter
       through their own register.
     - pipeline model with a tracker of two, ``test=quiesce``, 40 parked
       lines in one slice
   * - R3
     - After a timeout, recovery and rejoin, a tracker entry is reused for
       another line. The old snoop's late response closes the new entry and
       writes invalid for a line that the device holds modified.
     - high
     - A 4-bit generation in the device tag advances when the fail handling
       frees an entry, and a response with another generation is discarded.
       A core reset alone is allowed only with the device link in reset.
     - ``test=fail``
   * - R4
     - A snoop response with data is accepted just before FAILED and its
       beats are discarded after it. The host answer waits for a staging
       line that never fills. In the other order a partial line leaks.
     - high
     - A message with data passes to its slice only when both beats are in
       staging. At FAILED staging frees its lines and the fail handling
       answers the open entry.
     - ``test=fail``, with ``dev_fatal`` in each cycle between a response
       and its second beat
   * - R5
     - A double-bit error leaves a way's tag unknown. A recall of that way
       names a wrong line and clears the way, and the device keeps the real
       line modified after QUIESCED.
     - high
     - The way is pinned, its set is listed as poisoned, and the engine
       enters FAILED, where every snoop to a poisoned set is answered
       poisoned.
     - ``test=ecc``, in QUIESCING and in ONLINE
   * - R6
     - A filter write from a response lands while a read of the same set is
       in flight. The read decides on a stale tracker match, parks on an
       entry that is then given to another line, and a later request
       overtakes it.
     - high
     - The set interlock also holds a queued write, and the tracker close
       that it carries, while any access to its set is in read, check or
       decide.
     - pipeline model, ``test=collide``
   * - R7
     - A response writes a stored way after a grant has given that way to
       another line, and the filter loses a line that the device holds.
     - high
     - Entries keep set and way, busy ways are masked from victim choice, a
       grant with all four ways busy waits, and a recall clears its way when
       issued.
     - message model with one way a set and two entries, ``test=collide``
   * - R8
     - A replay finds its own line's parked count and parks again, so the
       queue head never moves.
     - high
     - A replay ignores the parked count and the hold flag, decrements the
       count when decided, and issues only when it can be decided without
       parking.
     - message model, ``test=quiesce``, five requests parked behind one
       snoop
   * - R9
     - With one replay in flight at a time the queue drains about one
       request in 10 cycles, so a steady trickle of collisions fills it and
       throttles the west port.
     - medium
     - Replays leave the queue in order and back to back, one waiting per
       slice, and the queue pops at launch.
     - ``test=quiesce``, drain after a full queue
   * - R10
     - The drawn path took 10 cycles transfer to transfer, exactly the cap.
     - medium
     - The capture register at each slice's east edge is removed, and the
       merge register takes the slice output registers directly, giving 9
       cycles.
     - ``test=latency``, sign-off timing of the slice-to-merge paths
   * - R11
     - At half host load aimed at one slice, lookups take every other SRAM
       cycle and the walker's 256 reads span 511 cycles, over the 512-cycle
       target once the broadcast and report are added.
     - medium
     - In QUIESCING the walker takes the port in two of every three cycles
       in which lookups also wait, which bounds the sweep near 400 cycles.
     - ``test=sweep``, spread stream and single-slice stream
   * - R12
     - With 0.5% of the drop for the slice, M5 straps at a stock 12 um pitch
       drop 4 to 8 mV feeding the way row, against 3.5 mV allowed.
     - medium
     - The slice takes 1.0% and the top 1.5%, and the slice places M5
       straps at about 3 um over the way row.
     - sign-off IR drop at both levels
   * - R13
     - A stream of grants cannot reach one request per cycle, because each
       grant needs two data beats.
     - low
     - None needed. The throughput figure is defined on snoops.
     - ``test=workload``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A snoop that parks behind a recall during QUIESCING is never answered
       once the engine reaches QUIESCED, because the queue did not replay
       there.
     - high
     - The queue also replays in QUIESCED. A replayed snoop is answered
       invalid and a replayed grant is refused. New grants in QUIESCED park
       so that they keep their order, and the replay refuses them.
     - message model, ``test=quiesce``
   * - S2
     - A snoop is answered invalid while the dirty data of its line, from a
       recall or eviction, is still in staging on its way to the host.
     - high
     - A line with data in staging counts as open. Each slice keeps a table
       of 8 such lines, and a request or replay to one waits until the host
       has taken both beats. QUIESCED needs an empty staging memory.
     - message model, ``test=collide``
   * - S3
     - The hold flag clears when the queue holds no request of the slice,
       before the last replay is decided. A new snoop then overtakes a
       parked grant to the same line.
     - high
     - The slice counts its parked requests not yet decided, and the flag
       clears only when that count is zero.
     - pipeline model, ``test=quiesce``, hold flag set and cleared
   * - S4
     - After an uncorrectable filter error the engine answers a snoop to the
       lost line invalid, although the device may hold it modified.
     - high
     - The poisoned-set list is checked at decide in every state, starting
       with the access that found the error, and survives recovery. A snoop
       to a listed set is answered poisoned and a grant is refused.
     - ``test=ecc``
   * - S5
     - At full host load REJOINING never ends, because the queue is never
       empty, and every quiesce command is refused.
     - medium
     - With the hold flag set outside QUIESCED and QUIESCING, new requests
       wait at issue instead of parking, and REJOINING ends once every entry
       that was in the queue at the rejoin command has been replayed.
     - ``test=quiesce``, rejoin under full load
   * - S6
     - Each device failure can leave complete lines in staging whose message
       has not passed to a slice, and nothing frees them. Staging fills over
       repeated failures and the device data channel stops.
     - high
     - At FAILED staging frees every line whose message has not passed to
       its slice, complete or partial.
     - ``test=fail``, repeated failures

Specification
-------------

These cases were found while the specification was written, and P4 also by
a random test of the slice. Their fixes are written into *Ports and
registers*.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A recall of an exclusive line is open at FAILED. The fail handling
       frees its entry, and since the recall cleared its way nothing records
       the line any more. A later snoop is answered invalid and the recovery
       walk does not report the line.
     - high
     - The fail handling reports such a recall to the host as a poisoned
       writeback.
     - ``test=fail``, ``dev_fatal`` with a recall open
   * - P2
     - The recovery walk reads a pinned way again, finds the double-bit
       error, and moves the engine back to FAILED, so recovery never ends.
       Every later lookup of that set would do the same.
     - high
     - An uncorrectable error found again in a pinned way is not logged
       again and does not move the engine to FAILED. The recovery walk skips
       pinned ways.
     - ``test=ecc``, recovery after a double-bit error
   * - P3
     - The host's data for a grant pulled in ONLINE arrives after QUIESCED,
       when nothing may go to the device.
     - medium
     - The device answers a snoop or recall of a granted line only after it
       has the grant's data, so QUIESCED, which needs every recall answered,
       follows the data.
     - ``test=quiesce``, grant data delayed across a quiesce
   * - P4
     - A grant reaches the decide stage before an older eviction of the same
       line. The eviction then clears the way, and the filter loses a line
       that the device holds.
     - high
     - An eviction no longer changes the filter. The filter stays a superset
       of the device's lines, and a stale way is answered by the device or
       recalled by the walker.
     - message model, ``test=collide``
   * - P5
     - A dirty eviction crosses a forwarded snoop of the same line. Its
       writeback is sent to the host, and the device's response to the snoop
       (invalid, no data) is answered while the writeback's data is still in
       staging, so the host may read memory before the modified data lands.
       The staging rule holds back new requests and replays only.
     - high
     - Not decided. A device response to a line with data in staging would
       have to wait until the host has taken it.
     - message model, ``test=collide``

Known weaknesses
----------------

These were found by reasoning about the implementation. None breaks a
requirement, and each is kept with its reason.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Case
     - Severity
     - Reason for no fix
     - Covered by
   * - W1
     - The west port stops accepting when 176 requests are parked, although
       the queue holds 256, because steering cannot see when a slice has
       decided a request and reserves room for 80 that may still park.
     - low
     - 176 parked requests are far more than any quiesce collects at the
       rated load, and the port resumes as replays drain.
     - ``test=quiesce``, queue filled until the west port stops
   * - W2
     - Data to the host leaves staging at two beats in three cycles, because
       a read is issued only when the port register will have room, to avoid
       a path from ``host_d2h_data_ready`` to the SRAM pins.
     - low
     - Only long bursts of writebacks are slowed, and no figure depends on
       them.
     - ``test=random``
   * - W3
     - A core reset that arrives within about two ``reg_clk`` cycles of a
       completed register access can change the answer while the register
       side captures it, so that access may return mixed read data.
     - low
     - The access is still acknowledged, and a core reset discards the core
       state that the read data would describe.
     - ``test=reset``
