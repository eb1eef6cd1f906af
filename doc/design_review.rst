Design review
=============

The plan was read against the requirements before design work, and each fault
was reported with a concrete failing case. A second reading of the fixed plan
found six more cases, the protocol models found further ones, and the
implementation left the weaknesses listed at the end. Each row gives the case,
its severity, the fix as built or the reason for none, and what covers it.

Model runs are named by their ``make model-counterexamples`` entry, which
switches the rule off and passes only if the model then stops on the named
error. The plain runs of ``make model`` check every rule switched on. Event
lists for the testbench are in ``tests/cases/``. A testbench run is named only
where it contains a scenario aimed at the case.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - ID
     - Failing case
     - Severity
     - Fix as built
     - Covered by
   * - R1
     - A grant parked in QUIESCING opens a parked-line entry for a
       device-held line. The walker waits for that entry, which closes only
       at replay after the sweep. Deadlock.
     - high
     - The walker waits only for entries with a device transaction open. It
       recalls a line with parked requests, and the line's entry becomes the
       recall and keeps its parked count.
     - ``cex_walker_waits_parked``, ``model_walker_skips_parked.txt``,
       ``test=quiesce`` (grant parked behind an open snoop in slices 2 and 0)
   * - R2
     - One slice runs out of parked-line entries. The next parked line waits
       at issue, stops the west port, and at rejoin the head's replay is
       stuck behind it.
     - high
     - No request waits at issue for a parked-line entry. One that finds none
       parks without one and sets the slice's hold flag. Replays enter
       through their own register.
     - ``cex_no_hold_flag``, ``model_hold_flag.txt``, ``test=quiesce`` (40
       parked lines in one slice against 4 entries)
   * - R3
     - After a timeout, recovery and rejoin, a reused tracker entry is closed
       by the old snoop's late response, which writes invalid for a line held
       modified.
     - high
     - A 4-bit generation in the device tag advances when the fail handling
       frees an entry, and a response of another generation is discarded.
     - ``cex_no_generation``, ``model_generation.txt``, ``test=fail`` (entry
       reused after a timeout, old response discarded)
   * - R4
     - A response with data is accepted just before FAILED and its beats are
       discarded. The host answer waits for a line that never fills, or a
       partial line leaks.
     - high
     - A message with data passes to its slice only with both beats in
       staging. At FAILED staging frees every line whose message has not
       passed.
     - ``test=fail`` (``dev_fatal`` at each of 7 edges around a response with
       data, header first and beats first). Not modelled.
   * - R5
     - A double-bit error leaves a way's tag unknown. A recall names a wrong
       line, and the device keeps the real line after QUIESCED.
     - high
     - The way is pinned and never chosen, its set is listed as poisoned, and
       the engine enters FAILED. After the list overflows, every set of the
       slice is poisoned and no further error is reported.
     - message model filter-error run (``make model``), ``test=ecc`` (in
       QUIESCING, in ONLINE, list overflow)
   * - R6
     - A response's filter write lands while a read of the set is in flight.
       The read parks on an entry that is then given to another line, and a
       later request overtakes it.
     - high
     - The set interlock holds the response write, and the tracker close it
       carries, while any access to its set is in issue, read or check.
     - ``cex_no_write_interlock``, ``model_write_interlock.txt``,
       ``test=collide`` (14 offsets around the response, the exact cycle
       cannot be aimed at from the ports)
   * - R7
     - A response writes a way after a grant gave it to another line, and
       the filter loses a device-held line.
     - high
     - Entries keep set and way, busy and pinned ways are never victims, a
       grant with no eligible way waits, and a recall clears its way when
       issued.
     - ``cex_busy_way_victim``, ``model_busy_way_victim.txt``,
       ``test=collide`` (four busy ways)
   * - R8
     - A replay finds its own line's parked count and parks again, so the
       queue head never moves.
     - high
     - A replay ignores the parked count and the hold flag, and issues only
       when it can be decided without parking.
     - ``cex_replay_parks_again``, ``model_replay_ignores_count.txt``,
       ``test=quiesce`` (five requests behind one snoop)
   * - R9
     - One replay in flight at a time drains about one request in 10 cycles,
       and a trickle of collisions throttles the west port.
     - medium
     - Replays leave back to back, each slice takes one per cycle through its
       replay register, and the queue pops at launch.
     - ``test=quiesce`` (drain after a full queue: 214 replays in 255
       cycles, run of 18:33)
   * - R10
     - The drawn path took 10 cycles transfer to transfer, exactly the cap.
     - medium
     - The merge register takes the slice output registers directly, giving
       9 cycles.
     - ``test=latency`` (``west_east_cycles`` 9). Sign-off timing of the
       slice-to-merge paths is not yet run.
   * - R11
     - At half load on one slice the walker's 256 reads span 511 cycles, over
       the 512-cycle target with the broadcast and report.
     - medium
     - In QUIESCING and RECOVERING the walker takes two of every three port
       cycles in which lookups also wait.
     - ``test=sweep`` (``sweep_cycles`` 392, one-slice stream)
   * - R12
     - With 0.5% of the drop for the slice, M5 straps at 12 um drop 4 to 8 mV
       at the way row, against 3.5 mV.
     - medium
     - The slice takes 1.0% and the top 1.5%, with M5 straps at about 3 um
       over the way row.
     - sign-off IR drop at both levels, not yet run

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - ID
     - Failing case
     - Severity
     - Fix as built
     - Covered by
   * - S1
     - A snoop parked during QUIESCING gets no answer in QUIESCED, because
       the queue does not replay there.
     - high
     - The queue replays in QUIESCED. A replayed snoop is answered invalid,
       and a replayed grant is refused. New grants in QUIESCED park to keep
       their order.
     - ``cex_quiesced_no_replay``, ``model_quiesced_replay.txt``,
       ``test=quiesce`` (snoop parked behind a walker recall)
   * - S2
     - A snoop is answered invalid while its line's dirty data is still in
       staging.
     - high
     - Each slice lists up to 8 lines with data in staging, and a request or
       replay to one waits until the host has taken both beats. QUIESCED
       needs empty staging.
     - ``cex_staging_not_open``, ``model_staging_open.txt``,
       ``test=collide`` (1 to 8 writebacks held, then a snoop)
   * - S3
     - The hold flag clears before the last replay is decided, so a new snoop
       overtakes a parked grant to the same line.
     - high
     - The flag clears only when the slice's count of parked requests not
       yet decided is zero.
     - ``cex_hold_ignores_register``, ``model_hold_counts_register.txt``,
       ``test=quiesce`` (hold flag set and cleared). No run aims a snoop at
       the clearing cycle.
   * - S4
     - After an uncorrectable filter error, a snoop to the lost modified
       line is answered invalid.
     - high
     - The poisoned-set list is checked at decide in every state, from the
       access that found the error, and is cleared only by a core reset.
     - message model filter-error run, ``test=ecc`` (poisoned sets answered
       in FAILED, after recovery and in ONLINE)
   * - S5
     - At full host load REJOINING never ends and every quiesce is refused.
     - medium
     - REJOINING ends once the entries present at the rejoin command have
       launched. With the hold flag set in ONLINE, REJOINING and FAILED, new
       requests wait at issue.
     - ``test=quiesce`` (rejoin under full load), ``test=random``. No run
       sets the hold flag in ONLINE.
   * - S6
     - Each device failure can leave complete lines in staging that nothing
       frees, until the device data channel stops.
     - high
     - At FAILED staging frees every line whose message has not passed to
       its slice, complete or partial.
     - ``test=fail`` (staging empty after a fail under traffic),
       ``test=random`` (failures and recoveries in every third round)

Models and specification
------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - ID
     - Failing case
     - Severity
     - Rule, and fix as built
     - Covered by
   * - F1
     - An eviction crosses a new grant of its line, clears the way, and the
       device holds a line that the filter has lost.
     - high
     - An eviction never changes the filter. The message model instead
       assumes that the device asks again only after its eviction arrived,
       so the built rule is not modelled.
     - ``cex_evict_regrant``, ``model_evict_regrant.txt``. ``test=collide``
       regrants 32 cycles after the eviction, which does not cross.
   * - F2
     - A dirty eviction crosses a forwarded snoop, and the snoop's answer
       reaches the host while the writeback's data is still in staging.
     - high
     - A device message waits in its slice while an earlier writeback or
       answer of its line still has data in staging.
     - ``cex_response_overtakes_writeback``,
       ``model_response_overtakes_writeback.txt``. No testbench run aims at
       it yet.
   * - F3
     - A recall of an exclusive line is open at FAILED. Its way is already
       cleared, so the line is lost and later answered invalid.
     - high
     - The fail handling sends ``OP_HWB_POISON`` (tag 0) for an open recall
       kept exclusive, and nothing for a shared one.
     - ``cex_sweep_skips_recall``, ``model_sweep_recall_poison.txt``. The
       recovery check of ``test=fail`` and ``test=random`` applies, but no
       run aims a failure at an open recall.
   * - F4
     - The controller ends QUIESCING or RECOVERING on a ``walk_busy`` that
       predates the state change.
     - high
     - The model's rule is a state echo from each slice. As built, the
       controller reads ``walk_busy`` only after a 10-cycle settle, while the
       slices' ``walk_busy`` reaches it 4 cycles after the change. The settle
       is not modelled.
     - ``cex_no_state_echo``, ``model_quiesce_stale_status.txt``,
       ``model_recover_stale_status.txt``,
       ``model_quiesce_echo_of_previous.txt``. Every QUIESCED in the bench
       checks that the device holds no line.
   * - F5
     - The fail handling frees an entry while a request that matched it is
       in flight, and the request parks on a freed entry.
     - high
     - The fail handling starts four cycles after FAILED, closes entries
       through the response register under the set interlock, and advances
       the generation.
     - ``cex_sweep_bypasses_queue``, ``model_sweep_close_in_flight.txt``,
       ``test=fail`` (requests parked behind a timed-out snoop)
   * - F6
     - The hold flag clears while a request issued under it is in flight,
       and the request forwards without a tracker entry.
     - medium
     - Every new request reserves a tracker entry at issue.
     - ``model_hold_clears_in_flight.txt``. With the final rules the model
       reaches no error with this rule off, so there is no counterexample run.
   * - F7
     - A full write queue meets a decide that must queue a write. Deadlock.
     - high
     - The decide write register has the SRAM port first and never blocks,
       and a device response's write waits in the response register.
     - ``cex_write_queue_no_room``, ``model_write_queue_full.txt``
   * - F8
     - Device messages stall behind a full output path, and the device waits
       for them. Deadlock.
     - high
     - Every access reserves its output room at issue, so decide never waits,
       and device messages do not use the lookup pipeline.
     - ``cex_no_output_credit``, ``model_eviction_behind_full_output.txt``,
       ``test=backpressure``
   * - F9
     - An eviction sent before a device reset arrives after it and overwrites
       newer data.
     - high
     - System rule: the link reset discards every device message sent before
       it.
     - ``cex_late_eviction``, ``model_late_eviction.txt``
   * - F10
     - A grant held from before a failure reaches the reset device after the
       rejoin.
     - medium
     - System rule: rejoin only in QUIESCED with an empty park queue.
     - ``model_stale_grant_after_reset.txt``
   * - P1
     - The recovery walk finds a pinned way's error again and returns to
       FAILED, so recovery never ends.
     - high
     - An error found again in a pinned way, and every error after the list
       overflows, is not reported.
     - ``test=ecc`` (recovery with pinned ways, then the list overflow)
   * - P2
     - The host's data for a grant pulled in ONLINE arrives after QUIESCED.
     - medium
     - Device rule: a granted line is answered only after its data arrived.
       Late grant data is discarded.
     - none. No run delays grant data across a quiesce.

Known weaknesses
----------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - ID
     - Case
     - Severity
     - Reason for no fix
     - Covered by
   * - W1
     - The west port stops when 184 entries are used, because steering
       cannot see when a slice has decided a request and keeps a fixed
       reservation of 72.
     - low
     - 184 parked requests exceed what a quiesce collects at the rated load,
       and the port resumes as replays drain.
     - ``test=quiesce`` (216 accepted until the port stopped)
   * - W2
     - Data leaves staging for the host at most two beats in three cycles.
     - low
     - Removing it needs a path from ``host_d2h_data_ready`` to the SRAM
       pins. Only long writeback bursts slow down.
     - none. No run measures the rate.
   * - W3
     - A core reset in the two ``reg_clk`` cycles before a completed
       register access is captured leaves its answer undefined.
     - low
     - The core state that the answer describes is reset anyway.
     - ``test=reset`` cuts accesses at 14 offsets, but not in that window.
   * - W4
     - A duplicate device response, arriving while the first is still acted
       on, is answered twice.
     - low
     - The device must answer each transaction exactly once.
     - none
   * - W5
     - The slice's mutation run catches 23 of 30 mutants over all modules,
       against 26 needed.
     - medium
     - Better tests are owed. Survivors are in the walker's reads in flight,
       the poisoned-set list's way and set, and the replay-open compare.
     - sign-off mutants check of ``qre_slice``, failing
   * - W6
     - Eight survivors are judged unobservable at the ports: the park
       arbiter's reset value, the crossing's capture enable, two terms of
       the walker's start, the walker's abort, the park queue's port turn, a
       cleared way's tag bit and a held tracker tag bit.
     - low
     - Judged by reasoning from the RTL and this specification only. No
       proof was run.
     - none
