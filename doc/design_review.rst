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
       ``test=quiesce`` (hold flag set and cleared; in slices 0 and 2 a snoop
       to the line of the last parked grant, whose entry was lost, waits at
       issue while the flag is set in ONLINE, so that it issues in the cycle
       in which the flag clears, and must reach the device after the grant)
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
     - ``test=quiesce`` (rejoin under full load; hold flag set in ONLINE in
       slices 0 and 2 by five parked lines against four parked-line entries,
       a new request to the slice not decided while it is set and one to the
       next slice answered), ``test=random``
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
       ``model_response_overtakes_writeback.txt``, ``test=collide`` (in
       slices 0 and 2 a dirty eviction crosses a forwarded snoop while the
       host takes no data, and the snoop must stay unanswered)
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

Floorplan and clock review
--------------------------

After pass b04 the way pairs, the read-data band and the top's clock were
checked against the budgets once more. Three faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - ID
     - Failing case
     - Severity
     - Fix as built
     - Covered by
   * - P1
     - The top's boundary registers beside a slice hang from the west
       strip's branch and the slice's input registers from its own pin, so
       the two share only the root. About 208 ps of unshared path at FF
       gives 21 ps of OCV, and a 20 ps arrival difference then fails hold on
       about 1,200 input bits.
     - medium
     - Not built. Pass b05 still feeds each slice's pin from the nearest
       ungated leaf's ancestors and balances the top's registers to the
       slices' registers by a chain at the root (top registers at 469 ps,
       slice pins at 254 ps, at the tree's placement parasitics). A trunk
       with a tap at each slice's pin for the registers beside it was tried
       on the b04 placement and not kept: the top's registers came out at a
       mean of 554.6 ps against 544.4 ps, with hold after the tree's repair
       at -91.3 ps against -116.4 ps, because the slice's own tree then
       took 371 ps. Pass b06 keeps the b05 method: top registers 375.2 to
       597.0 ps at SS, hold -35.9 ps at FF at sign-off on 483 endpoints,
       the worst a slice output into a register of the top (runs/backend_b06.rst).
       Pass b07 ran the ECO on that top (1,297 hold buffers on its own
       extraction, a full route): hold -4.0 ps at FF on 4 endpoints at
       sign-off, port skew 144.5 ps at SS on 20 of 2,238 port registers
       (runs/backend_b07.rst). The release run b08 built the same tree
       again from a clean checkout: top registers 379.5 to 595.5 ps at SS,
       hold -16.8 ps at FF on 131 endpoints and port skew 164.7 ps on 25
       registers at sign-off, after an ECO whose full route moved the
       capture clocks (runs/release_1_0.rst). The tree itself is
       unchanged, so the cause stands. Pass b09 kept the clock wires
       through the top's ECO route (runs/backend_b09.rst) and tried three
       forms of the tree stage on the b08 placement (as built,
       ``-no_obstruction_aware``, upper buffers moved to their loads'
       centre): each left about 11,000 hold buffers after the stage's
       repair and spread the registers as widely or more, so none was
       kept. Pass b10 tried two designed trunks at the tree stage on the
       b08 placement (``flow/qre_top/cts_trunk.tcl``, a probe, off by
       default): a buffer at the pin, a repeater on the centre line in the
       middle channel and a tap in each strip, with the tree builder given
       only the taps, the gates' nets and ``reg_clk`` (registers at a mean
       of 533.9 ps, 398.8 to 652.0 ps) or given no net list (685.6 ps,
       510.8 to 831.0 ps), against 474.6 ps (373.6 to 636.6 ps) as the stock
       tree builds it; neither is kept. Most of the top's registers stand
       behind 85 clock gates, whose trees set the insertion (runs/backend_b10.rst).
       The same pass restitched the top's chains leaf by leaf and cut the
       tree stage's hold margin to 5 ps, which took the hold buffers after
       the tree from about 11,600 to about 2,200; the tree is the stock one.
     - ``make check-clock-tree`` (slice boundary table), ``make
       check-flat-timing`` (hold at FF across the boundary)
   * - P2
     - A way's clock pin (25 fF) on a leaf with read registers gives 67 to
       82 ps of slew at SS, and the SRAM's 50 ps input hold at FF with
       uncertainty and OCV needs 64 to 69 ps more than flops at the channel
       mouth give.
     - medium
     - Each way's clock pin has a BUFx12f of its own just north of its pin,
       fed from the free tree net that brings it nearest 40 ps before its
       read registers (pass b05, at the tree: 41, 77, 32 and 33 ps early).
     - sign-off clocks and timing of the slice (clock slew at the way pins,
       hold on the SRAM inputs at FF, setup on the address path), ``make
       check-clock-tree`` (SRAM table)
   * - P3
     - Behind one branch point per strip, the east strip's far registers lie
       about 520 um from the pin, and a leaf tree of about 260 um exceeds the
       350 ps budget. One stage over the 158 um middle channel gives about
       70 ps of slew.
     - medium
     - Not built; as P1. A read of the b08 top (pass b09) shows the cause
       as built: the tree builder's branch buffers of levels 1 to 3 of the
       register tree stand at x = 14.7 to 127.7 um, most at the slices' west
       edge (x = 67.8 um), also for branches whose registers lie in the
       east strip, so that ``clkbuf_3_2_0_core_clk_regs`` at (47.5, 141.1)
       feeds a leaf at (232.0, 154.4) through repeaters 166 and 83 um apart
       (117.1 ps at SS in one of them). Moving those buffers to their loads'
       centre after the tree builder did not narrow the registers' spread
       (runs/backend_b09.rst), and neither did the two trunks of pass b10
       (P1 above). Pass b11t answers the port skew that these far
       registers caused, not the insertion: the ECO feeds the late ungated
       port registers from nearby nets of the clock gates' tree through
       buffer chains (``flow/eco_port_clocks.tcl``), and the top's
       sign-off passed port skew at 56.9 ps at SS (b10t 166.5 ps) with the
       registers still up to 610.6 ps after the pin (runs/backend_b11.rst).
     - ``make check-clock-tree`` (insertion from ``core_clk`` to every
       register)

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
     - A staging read is not started while the previous read is still in
       flight and the west port register holds a beat, because the read
       cannot see whether the host takes that beat. A prefetch buffer of a
       few entries behind the SRAM read would remove the bubble without a
       path from ``host_d2h_data_ready`` to the SRAM pins. It is a functional
       change, left for after the release because the RTL is frozen. Only
       long writeback bursts slow down.
     - ``test=collide`` prints the rate from a full staging memory with the
       host always ready and no device data arriving: 48 beats, the first to
       the last in 71 cycles, which is two beats in every three cycles
       (``make sim``)
   * - W4
     - A duplicate device response, arriving while the first is still acted
       on, is answered twice.
     - low
     - The device must answer each transaction exactly once.
     - none
   * - W5
     - Mutants of the sign-off draw that no testbench run catches: in
       ``qre_slice`` 3 of 30 over all modules and 3 of 20 in control logic,
       in ``qre_top`` 3 of 30 and 3 of 20, one more set aside by the sign-off
       command. Both levels meet the bars of 26 and 14.
     - low
     - Each survivor is listed under Surviving mutants, with what was tried.
     - sign-off mutants check of both levels, run as ``make test-function``
       runs it on this checkout
   * - W6
     - Eight survivors were judged unobservable at the ports by reasoning
       alone: the park arbiter's reset value, the crossing's capture enable,
       two terms of the walker's start, the walker's abort, the park queue's
       port turn, a cleared way's tag bit and a held tracker tag bit.
     - low
     - Two are now proved to change no output. Two others change the ports
       only in choices that the specification leaves free, and four remain
       unproven. See Surviving mutants.
     - ``make mutant-proofs``, and the steps listed under Surviving mutants

Reset tests
-----------

The specification's section on resets is covered by the testbench runs below.
Every reset in them is asserted for exactly 100 ns, the minimum length of both
resets, except the first of each run, which is 103.3 ns. After each core reset
the bench checks that no port is ready before 256 cycles or later than 300,
and that every ready and valid output stays low while ``core_rst_n`` is
asserted. Every register access that no register reset cuts must be answered
within the bound of the handshake. During each register reset it checks that ``csr_ack``,
``csr_error`` and ``csr_rdata`` are low from the first ``reg_clk`` edge. A
``reg_clk`` edge in the same time step as the fall of ``reg_rst_n`` is not
counted as that edge, because the order of the two events within a step is not
defined. A random-state round hit this case and failed before the check was
corrected.

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - Case
     - Steps and checks
     - Runs
   * - Core reset alone in mid-traffic
     - Under random host traffic, with a register read during the reset
       that must be refused, a dirty eviction and a snoop offered from the
       first cycle after the release. From QUIESCING and from FAILED.
       ``CSR_STATE``, ``CSR_TIMEOUT`` and ``CSR_FAIL_CAUSE`` read their reset
       values afterwards.
     - ``test=reset``
   * - Register reset alone in mid-traffic
     - Under random host traffic. The containment state and ``CSR_TIMEOUT``
       are unchanged and every host request is answered. Also in each
       ``core_clk`` cycle of a register write, after which ``CSR_TIMEOUT``
       holds the old or the new value.
     - ``test=reset``, ``test=csr``
   * - Access in the first cycle after each reset
     - ``csr_req`` rises in the first ``reg_clk`` cycle after the release and
       1, 2 and 3 cycles later, after a register reset (served, acknowledged
       within the bound plus 3 cycles), a core reset (refused or served,
       within the bound) and both (refused or served, within the bound plus
       3 cycles). A write that is refused must not change ``CSR_TIMEOUT``,
       and one that is served must. A host snoop and a dirty eviction,
       offered from the first cycle after a core reset, must be taken in the
       first cycle in which their ports are ready.
     - ``test=reset``
   * - Each reset at its minimum length, alone and together
     - Register reset, core reset, and both asserted together, each of
       100 ns, in every step of this table. Both resets are also asserted up
       to 60 ns apart.
     - ``test=reset``, ``test=csr``
   * - Resets from a random start state
     - Eight rounds, each from ONLINE under traffic, QUIESCING held open by
       a recall, FAILED, or QUIESCED with parked grants, chosen at random,
       with random ``CSR_TIMEOUT`` and ``CSR_ECC_INJECT`` fields, random
       back-pressure and, in half of them, a register read in flight. The
       reset is a core reset, a register reset, both together or both apart.
       After a core reset every register but ``CSR_ID`` and ``CSR_COMMAND``
       reads its reset value, and no line held before the reset is
       forwarded. After a register reset alone
       the state and ``CSR_TIMEOUT`` are unchanged. Power-up from all ones
       and from random values (seeds 1 to 3) is run by
       ``make sim-random-start``.
     - ``test=reset``; ``test=reset`` and ``test=csr`` under
       ``make sim-random-start``
   * - Resets in each cycle of a transfer between the clocks
     - The reset is asserted 0.3 ns after each ``core_clk`` edge from the rise
       of ``csr_req`` to two cycles after the fall of ``csr_ack`` (29 to 33
       offsets, measured in each run on an undisturbed read). A core reset
       cuts a read, whose answer must be the refusal when the reset came more
       than four ``reg_clk`` cycles before the capture, the register's value
       when it came after, and exactly one of the two inside that window (20
       of the 33 resets in ``test=reset``). A register reset or both cut a
       write. The older step in ``test=reset`` cuts a write at 14 ``reg_clk``
       offsets with a random phase for each kind of reset.
     - ``test=reset`` (core reset), ``test=csr`` (register reset, both)
   * - Resets against the crossing's wires
     - The crossing alone in a bench of its own models what a zero-delay run
       of the engine cannot show. A register reset alone whose level reaches
       the core side 300 ps after the register side falls 20 to 5,000 ps
       before a ``reg_clk`` edge after a completed write of 1 to
       ``CSR_ECC_INJECT`` (250 trials), and 50 to 250 ps before each of the
       first eight ``reg_clk`` edges of a write in progress (24 trials). No
       access may reach the core side that ``csr_req`` did not request. A
       core reset alone falls 0.1 to 10 ns before the ``reg_clk`` edge that
       captures a completed read (100 trials), and the answer must be the
       read's result or the refusal, also as a capture would take it whose
       held error bit arrives 1 ns after the read data.
     - ``make cdc-check`` (tests/cdc)

Every run passed on the RTL with the mended register crossing (``make sim``,
``make sim-random-start`` and ``make cdc-check``). The crossing's own bench
runs on the RTL only, and the new steps of ``test=reset`` have not been run
on the gate-level netlists.

Surviving mutants
-----------------

The sign-off command draws its mutants from the RTL text, so the draw below
holds for the RTL of commit ``a062dbd`` (the numbers of the top's draw moved
with each change of the completion timer). A mutant is named by its level, its draw
(all modules or control logic) and its number in the command's
``mutants.csv``. ``make mutant-proofs`` runs the proofs in ``tests/formal``:
each builds a copy of one module with the mutant's change and proves with
abc pdr, from a start of zeros and with the resets free, that the copy and the
original drive the same outputs in every cycle. Each harness is also run on a
change that must be told apart, and fails as required.

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 42

   * - Mutant
     - Change
     - Status
     - Evidence
   * - top, all, 16 (W6)
     - Capture enable of the crossing's request fields inverted
       (``qre_csr_cdc``).
     - proved
     - ``cdc_capture_all`` and ``cdc_capture_addr``, for the change on all
       three fields and on ``access_addr`` alone: the crossing and the
       register block behind it give equal ``csr_ack``, ``csr_rdata``,
       ``csr_error``, ``access_valid``, command, timeout and injection
       outputs. The proof assumes that the register port's inputs change only
       at ``reg_clk`` edges and that at least four ``core_clk`` edges fall
       between two ``reg_clk`` edges, as the specified 850 and 200 MHz give.
       By reasoning, a register clock faster than half the core clock could
       let the mutant capture a request one edge early. No proof was run
       without the assumption.
   * - top, control, 109 (W6)
     - ``init_busy`` stuck at 0 in the walker's start.
     - proved
     - ``walker_start_init``: with the containment controller, whose inputs
       are free except ``init_busy``, every output of the mutant walker
       equals the original's. The controller changes no state until the
       reset-time invalidation has ended, so the term never decides.
   * - top, all, 13 (W6)
     - Reset value of the park arbiter's last grant, 2 instead of 3
       (``qre_rr_arb``).
     - unproven
     - Observable: when several slices park in the first arbitration after a
       core reset, another slice's park enters the queue first, and the
       answers of different slices leave in another order. That order is
       free (Where requests meet, merge), so no check written from the
       specification can catch it.
   * - top, control, 92 (W6)
     - Port turn of the park queue toggled by reads alone
       (``qre_park_queue``).
     - unproven
     - Observable: it changes when parks and replays take the queue's single
       SRAM port, and so the timing of parks while replays flow. The
       specification sets no bound on parks during replays, so no check
       written from it can catch the change.
   * - top, control, 98 (W6)
     - Walker's abort stuck at 0.
     - unproven
     - By reasoning: an abort always leads to FAILED, where no tracker entry
       is allocated and the walker is idle, and the next start clears the
       revisit flags and the reread queue as the abort would have. A recall
       decided just after the abort may take another free entry, which
       changes only an entry index and generation in device tags. Not
       proved. The steps that fail the engine in QUIESCING and RECOVERING
       (``test=ecc``, ``test=csr``, ``test=random``) do not catch it.
   * - slice, control, 108 (W6)
     - ``walk_state_on`` stuck at 1 in the walker's start.
     - unproven
     - The walker's outputs differ outside QUIESCING and RECOVERING, where
       the mutant holds ``revisit_clear_all`` high and the reread queue in
       reset. By reasoning no revisit flag or reread entry is in use there,
       so the slice's outputs do not change. A proof needs the tracker and
       decide logic and was not attempted.
   * - slice, all, 0 (W6)
     - Bit 13 of the tag written by a way's clear set to 1.
     - unproven
     - By reasoning: only the tag of an invalid way changes. Every use of a
       way's tag is qualified by its state, and SEC-DED is computed over the
       changed word, so an injected error has the same syndrome. A proof needs the
       filter contents and was not attempted.
   * - slice, all, 22 (W6)
     - Held host tag bit 9 of tracker entry 6 inverted when the entry loads a
       way and nothing else.
     - unproven
     - By reasoning: that load happens only when a replayed grant sets the
       way of a parked-line entry, which has no open transaction, and the
       entry's host tag is reloaded before it is read again. Not proved.
       The victim step of ``test=collide`` makes this load, but in entry 4
       of slice 0.
   * - top, all, 9
     - Bit 1 of the walker's count of reads in flight stuck at 0.
     - unproven
     - The step of ``test=quiesce`` with device-held lines only in sets 253
       and 255 does not catch it.
   * - slice, all, 29, and slice, control, 90
     - Way select of the recall's reuse check stuck for ways 2 and 3; a
       replayed grant no longer sets the way of its parked-line entry.
     - unproven
     - ``test=collide`` now recalls a victim in way 2 through a parked-line
       entry whose way a replayed grant set (slices 0 and 2), and the
       mutants, built by hand, still pass it. With either change the recall
       takes a new entry beside the parked one, which shows at no port in
       that step.
   * - slice, control, 109
     - One line compare of the replay-open check stuck at 1.
     - unproven
     - Not examined.

Top, all, 2 of the draw of ``a062dbd`` (the completion timer's expiry of
entry 6 of slice 0 stuck at 0) is caught by the step of ``test=fail`` that
times out each tracker entry of every slice alone; a copy of the RTL with
the mutant fails it at that entry.

Two earlier survivors are now caught. Slice control 106 (an entry whose
last parked request is decided is never freed) fails the check that eight
snoops of a slice all reach the device once every entry is free, added to
``test=quiesce`` and ``test=collide``. Slice control 107 (device messages no
longer wait for staged data of their line) fails the F2 step of
``test=collide``. Mutant 106 was also run by hand on a mutated copy of the
RTL.
