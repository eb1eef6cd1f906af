Protocol models
===============

The engine's coherence, ordering and replay rules are checked in two Murphi models before and while
the RTL is written. The message model follows one slice at the level of whole messages between the
host, the engine and the device. The pipeline model follows one slice cycle by cycle through issue,
read, check and decide, with its write queue. Both models are explicit-state: every reachable state
of the configured size is visited, so a rule that holds in a run holds for every interleaving at that
size, and a rule that fails yields the shortest event sequence that breaks it.

The models are in ``model/qre_messages.m`` and ``model/qre_pipeline.m``. ``make model`` generates a
verifier for each run with rumur, compiles it with ``cc -O2 -mcx16`` and runs it on 4 threads for at
most 300 seconds. A run fails on any error, on a deadlock, on a time-out and on a log without a
result line. ``make model-counterexamples`` switches off one rule at a time and passes only if the
model then stops on the error that the rule prevents, so every check is seen to fail on a bad input.
Neither target is part of CI.

Message model
-------------

The model contains the host, the containment controller, one slice, the park queue with its replay
register, recall data staging, the egress gate and the device.

* The host sends snoops to any line at any time, and a grant only for the device's outstanding
  request. It takes staged data at any time.
* The controller moves between QUIESCED, ONLINE, QUIESCING, REJOINING, FAILED and RECOVERING on
  register writes and on one fault per run (register write, ``dev_fatal`` or timeout, which are the
  same transition, or an uncorrectable filter error). Its state reaches the slice through a queue of
  two, so the slice may act on the previous state.
* The slice keeps the filter, the tracker with parked counts and generations, the hold flag and the
  count of parked requests not yet decided. Its issue and decide are one step per request.
* The device holds each line invalid, shared, exclusive or modified, writes exclusive lines, evicts
  clean and dirty lines and answers snoops and recalls. At a failure it stops. A device reset later
  drops its lines.

Lines A and B share one set. The tracker has two entries, one of which may hold a parked line, and
the queue has two entries. The device wires and the slice's device-message path hold one message
each, the slice output two. Staging holds one line.

Pipeline model
--------------

One rule is one clock edge of the slice and of the top's queue, broadcast and status registers. The
host, the device, the containment controller's register writes and its device-message gate are
separate rules that fire between edges.

* Issue is the cycle in which an access holds the SRAM port. It captures the way and the tracker
  compare, and reserves a tracker entry when the access may need one. Read, check and decide are
  registers.
* The write queue holds two writes. Each carries a way update, a tracker close with the entry's
  generation, and the host answer of a snoop response.
* The port goes to the queued write first. After that the order is the replay register, an eviction
  lookup, a new request and the walker.
* The containment state reaches the slice through two registers. Walk status, open-transaction
  status and the slice's own copy of the state return through one register.

Line A is the only line of set 0 and line C the only line of set 1, each set with one way. The
tracker has two entries and the queue two. The output path to the device holds two messages.

Properties
----------

Both models check the same properties.

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - Ownership
     - In every state in which the device is not failed, every line that the device holds, or that a
       grant on its way will give it, has a valid way or an open device transaction.
   * - Data
     - An answer without data (invalid or shared) is sent only while the host's memory holds the
       newest data of the line. Data written to the host must be the newest.
   * - Same-line order
     - Requests to one line leave the engine, to the device or as answers, in the order in which the
       engine accepted them, replays included.
   * - One answer
     - Every answer finds its request open. A request that can never be answered is a deadlock.
   * - No message to a failed device
     - No message passes the egress while the controller is in QUIESCED, FAILED or RECOVERING, or
       while the device is failed.
   * - Quiesce
     - When QUIESCING ends, the device holds no line and no message to or from it is in flight,
       except responses whose generation is stale.
   * - Deadlock
     - From any state the model may stop all new work (host requests, device requests, register
       writes and faults). A state in which requests are still open and no rule can fire is a
       deadlock. The pipeline model also counts a state whose only step is an idle clock.
   * - Pipeline only
     - At decide, the captured way and tracker compare equal the current ones, and no write for
       the line was already queued at issue. Reservations never exceed free entries.

Runs
----

The table gives the figures of ``make model`` (logs in ``build/model/<run>.log``). Every run passes.

.. list-table::
   :header-rows: 1

   * - Run
     - Model and size
     - States
     - Time
   * - ``messages``
     - message, two ways, three host requests, no fault
     - 10,768,958
     - 65 s
   * - ``messages_fail``
     - message, two ways, two host requests, one fault by register, ``dev_fatal`` or timeout
     - 28,613,942
     - 121 s
   * - ``messages_filter_error``
     - message, two ways, two host requests, one uncorrectable filter error
     - 27,860,292
     - 118 s
   * - ``messages_one_way``
     - message, one way, three host requests, no fault
     - 3,343,446
     - 20 s
   * - ``pipeline``
     - pipeline, two host requests, no fault
     - 7,979,272
     - 34 s
   * - ``pipeline_fail``
     - pipeline, two host requests, one fault
     - 57,281,374
     - 232 s

Three cuts were made to keep every run under five minutes. Runs with a fault use two host requests
and exclusive grants only. After a fault they allow no second quiesce, although traffic after the
rejoin is still checked. The filter error has a run of its own.

``make model-full`` runs two larger configurations, each with a limit of 30 minutes and of 16 GB of
virtual memory, and fails on a run that reaches either limit. ``messages_full`` is the message model
with two host requests, one fault (also the filter error), both grant kinds and a second quiesce
after the fault, with no other cut. ``pipeline_full`` is the pipeline model with two host requests, one
fault and both grant kinds, but no second quiesce after the fault.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - ``messages_full``
     - 146,370,856
     - 1,243 s
     - no error found
   * - ``pipeline_full``
     - 114,810,348
     - 907 s
     - no error found

Both runs were made on this checkout, each by building its result file with the settings of
``make model-full``, on 2 threads and under the 16 GB limit, on a machine shared with other jobs. The pipeline run was made before the
limit was written into ``model/model.mk`` and had the same limit set from the shell, with a time
limit of 25 minutes. ``make model-full`` has not been run as one target since.

The pipeline model without the last cut, with a second quiesce after the fault, is not run by any
target. It visited 299,147,383 states in 1,372 s at a peak of 18.4 GB when it was run by hand before
the cut constants were added, and a later ``make model-full`` run of it was stopped by the operating
system for lack of memory at about 17.7 GB. A quiesce that follows a failure and its recovery is
therefore checked only in the message model, by ``messages_full``, and not cycle by cycle.

Findings
--------

Each finding is a counterexample to the specification as first written. Each is fixed by the rule
given, which the models now contain, and each has a testbench case in ``tests/cases``.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing sequence
     - Rule that fixes it
   * - ``model_evict_regrant``
     - The device evicts line A and asks for A again. The host's grant is decided before the old
       eviction arrives, and the eviction then clears the way that the grant has just set.
     - The device must not ask for a line while its eviction of that line may still be on its way
       to the engine. The engine gives no eviction completion, so the system must order the two.
   * - ``model_response_overtakes_writeback``
     - A dirty eviction crosses a forwarded snoop. The snoop's invalid answer reaches the host while
       the writeback's beats are still in staging.
     - A device response whose line has another message's data in staging waits in the slice's
       device-message path until the host has taken that data.
   * - ``model_sweep_recall_poison``
     - A recall is open when the engine fails. The recall has already cleared the way, and the fail
       sweep frees the entry silently, so a later snoop misses and gets an invalid answer for a line
       that may be modified.
     - The fail sweep sends a poisoned writeback for every open recall whose kept state is
       exclusive.
   * - ``model_quiesce_stale_status``, ``model_recover_stale_status``,
       ``model_quiesce_echo_of_previous``
     - The controller ends QUIESCING or RECOVERING on walker status from before the slice saw the
       new state, or from the previous walk.
     - Each slice echoes its registered copy of the containment state beside its walk status. The
       controller ends QUIESCING or RECOVERING only when every slice echoes that state with its walker
       idle. The controller makes no state change other than into FAILED until every slice echoes
       the current state, and a register write that arrives earlier is acknowledged later.
   * - ``model_sweep_close_in_flight``
     - The fail sweep frees an entry while a request to its line is between issue and decide. The
       request then parks counted on a free entry.
     - The sweep's closes are queued writes. They obey the set interlock and carry the entry's
       generation, and a close whose generation no longer matches does nothing.
   * - ``model_hold_clears_in_flight``
     - A request issued while the hold flag is set reserves no entry. The flag clears before decide,
       so the request forwards without a tracker entry.
     - Decide parks a new request if the hold flag was set at its issue or is set at decide.
   * - ``model_write_queue_full``
     - The queue's head write waits for the access in decide, which in turn needs a queue slot.
     - Decide queues at most one write, covering all ways of a set. Device-response writes and
       sweep closes enter only while the free slots exceed the accesses in read, check and decide.
   * - ``model_eviction_behind_full_output``
     - The output path is full. The device cannot answer until its response wire drains, and the
       eviction ahead on that wire needs a lookup, which cannot issue while decide waits for the
       output path.
     - An access that can send to the device takes an output credit at issue. Decide never waits,
       and eviction lookups always pass.

The hold-flag finding came from the pipeline model before the write-room and output-credit rules
were added. With all rules in place, the pipeline model at the size of ``pipeline_full`` reaches no
error with this rule switched off (284,484,898 states in 1,247 s, a run of that configuration by
hand). With the output-credit rule also off, the output deadlock is found first. So
``make model-counterexamples`` has no run for it. The window, in which a replay in decide clears the
flag while a request issued under it is in read or check, is not closed by any rule of the RTL's
timing, so the rule is kept. This last point rests on reasoning, not on a model run.

The models also show that the following rules of the plan are needed: with each one switched off,
the named error follows.

.. list-table::
   :header-rows: 1

   * - Rule
     - Error without it
     - Case
   * - The walker waits only on device transactions (design review R1)
     - deadlock
     - ``model_walker_skips_parked``
   * - Hold flag and a replay register of its own (R2)
     - deadlock
     - ``model_hold_flag``
   * - Generation in the device tag (R3)
     - response with no open transaction
     - ``model_generation``
   * - Set interlock for queued writes (R6)
     - filter read misses an earlier write
     - ``model_write_interlock``
   * - Busy ways masked from the grant's way choice (R7)
     - snoop response writes a way that holds another line
     - ``model_busy_way_victim``
   * - A replay ignores its line's parked count (R8)
     - replay parks again
     - ``model_replay_ignores_count``
   * - QUIESCED replays the queue
     - deadlock
     - ``model_quiesced_replay``
   * - A line with data in staging is open to new requests
     - stale answer to a snoop
     - ``model_staging_open``
   * - The hold flag clears on the count of parked requests not yet decided
     - same-line order
     - ``model_hold_counts_register``
   * - A recall response's tracker close is queued like a filter write
     - tracker compare misses an earlier change
     - ``model_recall_close_queued``

The pipeline model also confirms the plan's claim that a read always sees every earlier write. It
holds without a compare of queued writes at issue, given write priority on the port, the set
interlock and the write-room rule above.

Design review rows R4, R5 and R9 to R12 are not covered. A data response passes to the slice with
both beats at once (R4). A filter error is modelled as a pinned way in a poisoned set, not as a
recall of a wrong line (R5). Throughput, latency and IR drop are not protocol properties (R9 to
R12).

Assumptions
-----------

The models rely on the following. The interface specification must state each.

* The device asks for a line only when no eviction of that line is on its way to the engine.
* After a failure, the device is reset before the rejoin write. Responses sent before the reset may
  arrive later, and the generation discards them. Evictions sent before the reset must not arrive
  later, because they carry no generation (``model_late_eviction``).
* Software resets the device and writes rejoin only once the engine is QUIESCED and its park queue is
  empty. Otherwise a grant that the host sent before the failure can reach the reset device
  (``model_stale_grant_after_reset``).
* A device reset takes longer than the fail sweep.
* The host sends one grant for each device request, and a request refused with ``OP_HRSP_ERROR`` is
  dead.

Decisions in the models
-----------------------

The plan leaves the following open. The models decide them as stated.

* A tracker entry is reserved at issue only for an access whose compare shows no entry for its line
  and that may need one: a snoop or snoop replay with the way valid in ONLINE, QUIESCING or
  REJOINING, or a walker read of a valid way.
* A forwarded replay, a walker recall and a victim recall take over the line's parked-line entry,
  which keeps its parked count. One line never has two entries.
* The park-queue word carries a bit that says whether the park incremented an entry's count. Only
  such a replay decrements it. While the hold flag is set, no new parked-line entry is opened.
* The park rule is applied before the state's own answer, so in QUIESCED or FAILED a snoop to a line
  with parked requests parks behind them.
* The queue replays in every state except QUIESCING.
* The fail sweep advances an entry's generation whenever it closes the entry's device transaction,
  also when the entry stays open for a parked count.
* Recovery ends only with the egress empty, the sweep done, no transaction open and staging empty.
* A grant that hits its own line's way rewrites the state.

What the models leave out
-------------------------

* One slice is modelled, since the broadcast has equal depth to all four.
* The snoop kinds are one snoop whose device answer may keep the line shared or drop it. Recalls
  always invalidate.
* Grant data beats are not modelled.
* Staging and the filter error appear only in the message model.
* The walker's share of two SRAM cycles in three is not modelled, since it affects only the sweep
  time.
* One fault is allowed per run, so the model's one-bit generation never wraps. The RTL's four-bit
  generation wraps after sixteen fail sweeps with a response still in flight, which the device-reset
  assumption rules out.
* Core reset, the initial walk and the register crossing are not modelled.

Testbench cases
---------------

Each ``tests/cases/model_<name>.txt`` lists the events of one counterexample as the testbench should
replay them against the RTL, one event a line, with the expected outcome. The line ``lines`` names
the line addresses.

.. list-table::
   :header-rows: 1

   * - Event
     - Meaning
   * - ``csr quiesce``, ``csr rejoin``, ``csr recover``
     - register write of ``CSR_COMMAND``; ``at_once`` or ``same_cycle`` asks for it without waiting
   * - ``wait STATE``
     - wait until ``CSR_STATE[2:0]`` shows the state
   * - ``host OP LINE tag=N``
     - host request on ``host_h2d_req``
   * - ``host data_ready 0`` or ``1``
     - hold or release ``host_d2h_data`` ready
   * - ``dev take``, ``dev hold``, ``dev release``
     - the device takes the next ``dev_h2d_req`` (optionally a count), or holds or releases its
       ready
   * - ``dev write LINE``
     - the device model modifies a line it holds exclusive
   * - ``dev OP LINE``
     - a device message on ``dev_d2h_rsp``, with data when the opcode carries it; ``hold`` keeps it
       in the device until ``dev release``
   * - ``dev_fatal``, ``dev reset``
     - assert ``dev_fatal``; reset the device model
   * - ``cycles N``
     - wait N core cycles
   * - ``expect ...``, ``note ...``
     - the outcome the testbench must check; a remark for the testbench writer
