Protocol models
===============

The steal protocol between the top and the queue tiles, and the queue
pipeline of one tile, whose head and tail use one SRAM read port, are
model-checked in Murphi with rumur. Both models follow the Microarchitecture
note (sections Queue pipeline, Counters per cluster, Cluster select, Steal
arbiter and Steal round trip). They are run by ``make -f mk/model.mk
model``, outside CI, and every model must finish in 5 minutes. ``make -f
mk/model.mk model-faults`` rebuilds each model with one fault switched on
and fails unless every fault is caught.

Steal protocol
--------------

``model/murphi/steal_protocol.m`` holds 3 clusters over 2 tiles (clusters 0
and 1 on tile 0, cluster 2 on tile 1) and 4 descriptors with identities.
Every step is atomic and the steps interleave freely, so link delays are
arbitrary. Each direction between the top and a tile is one in-order link,
because every crossing is one flop to one flop and the order of sending is
kept.

* Top. One rule is one core cycle of the select pipeline and the arbiter.
  S1 may pick any candidate (the least-key rule is left free), S2 issues its
  pick or drops it, and in the same cycle one steal may be granted to any
  thief and any victim that meet the contract's conditions. The top holds
  ``entries``, ``pending``, the thief and victim in-flight flags and the
  thief of each victim.
* Messages. Down: ``ENQ``, ``STEAL_REQ``, ``STEAL_IN``. Up: ``TAKE``,
  ``HEAD_READ``, ``ANSWER`` (ok with the descriptor, or refused). A message
  that the receiving state does not expect is an error, for example an
  answer for a victim with no steal in flight.
* Tile. Enqueue, head read into the dispatch buffer, refusal below
  ``max(threshold, 2)`` entries, tail steal, stolen arrival, and the
  cluster's take.

Checks:

* every descriptor has exactly one owner at all times (window, link, ring,
  dispatch buffer, answer, or dispatched), and none is dispatched twice
* per queue, descriptors are dispatched in issue order, except those stolen
  away, and a steal takes the newest entry
* a stolen descriptor never meets a full dispatch buffer, and it finds the
  thief's buffer and queue empty
* ``entries`` at the top never falls below the queue's count
* every descriptor is eventually dispatched (rumur liveness: from every
  reachable state a state with all descriptors dispatched can be reached)

Queue pipeline
--------------

``model/murphi/tile_pipeline.m`` is one queue, cycle by cycle, with the
top's counters and select stages for that queue at their stated delays. One
rule is one cycle, and its parameters are the inputs of that cycle: S1
picks the queue, an issue is possible, the cluster is ready, the top grants
a steal with this queue as victim or as thief, and the other victim answers
ok or refuses.

The model holds the SRAM ring with head and count, the enqueue input flop
(the write cycle), the head read at the SRAM output, the four-entry dispatch
buffer, the steal stages, and the report flops to the top. Free ring entries
are undefined, so a read of a free entry is an error.

.. list-table::
   :header-rows: 1

   * - event, grant computed in cycle 0
     - victim
     - thief
   * - grant flops drive ``steal_req_*``
     - 1
     - 1
   * - tile input flops, refusal test and tail read
     - 2
     -
   * - answer in the top's capture flops, counters updated at the end
     - 5
     - 5
   * - stolen descriptor in the thief tile's input flops
     -
     - 7
   * - stolen descriptor in the dispatch buffer
     -
     - 8

An issue decided by S2 in cycle ``k`` is in the issue flops in ``k+1``, is
written to the ring in ``k+2`` and can be read from ``k+3``. A head read in
cycle ``m`` enters the buffer at the end of ``m+1``, and its report and the
take report change the top's counters at the end of ``m+2``.

Checks, in addition to the ones above: the read port serves one read per
cycle, no read hits the entry being written, no enqueue finds a full ring or
overwrites a live entry, and no head read meets a full buffer.

Sizes and results
-----------------

Run with rumur 2025.02.02, the generated C compiled with ``cc -O2 -mcx16``,
2 threads.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - rules fired
     - time
   * - steal protocol
     - 3 clusters, 2 tiles, 4 descriptors, ring 2, buffer 2, 2 messages per
       link, victim floor 2
     - 770,876
     - 4,625,910
     - 59 s
   * - queue pipeline
     - 10 descriptors, ring 4, buffer 4, victim floor 2
     - 400,706
     - 1,952,783
     - 32 s

Neither model finds an error in the contract as written, with the readings
listed under Decisions. With 3 messages per link the protocol model reaches
1,171,628 states in 96 s without error. It is kept at 2 so that a loaded
machine stays inside the limit.

What the models leave out:

* the weights, the least-key order and the rotation, which the protocol
  model replaces by any legal pick
* the window, credits, the retire unit, the mask and the register transfer
  (every cluster is enabled, and the arbiter and the victim use the floor
  of 2 that ``THRESHOLD`` 1 or 2 gives)
* the ring depth of 128 and the 8-bit counters; the protocol model holds 4
  descriptors, so it cannot fill a ring plus a buffer and does not reach
  the full-ring case, which the pipeline model covers with 10
* the queue pipeline sees the other queues only through the grants and the
  answer, and holds at most one steal as victim and one as thief
* the root clock gate, ``wake`` and reset
* liveness is checked as reachability, without fairness, so a refused thief
  that is granted again forever is not reported (the bench's floor cases
  cover that loop)

Faults
------

Each fault is a constant in the model. ``model-faults`` sets it, rebuilds and
expects an error trace. It takes about 2 minutes. The state count at the
error changes slightly from run to run, because the two threads share the
search.

.. list-table::
   :header-rows: 1

   * - model
     - fault
     - caught by
     - states
   * - protocol
     - thief keeps taking issues while its steal is in flight
     - stolen descriptor meets a busy thief
     - 58,720
   * - protocol
     - the same, with only the full-buffer check
     - stolen descriptor meets a full dispatch buffer
     - 392,031
   * - protocol
     - thief test ignores the pick that S1 makes in the same cycle
     - stolen descriptor meets a busy thief
     - 38,138
   * - pipeline
     - no bypass: the steal reads the old tail while the enqueue writes
     - every descriptor has exactly one owner
     - 13,498
   * - pipeline
     - head read not held off by a steal read
     - two reads on one SRAM port
     - 6,945
   * - pipeline
     - count rises in the write cycle
     - head read of the entry being written
     - 12
   * - pipeline
     - S1 space test ignores the pick held in S2
     - enqueue into a full queue
     - 21,442
   * - pipeline
     - thief keeps taking issues
     - stolen descriptor meets a busy thief
     - 940
   * - pipeline
     - the same, with a buffer of 2 and only the full-buffer check
     - stolen descriptor meets a full dispatch buffer
     - 1,246
   * - pipeline
     - thief test ignores the pick that S1 makes in the same cycle
     - stolen descriptor meets a busy thief
     - 1,760
   * - pipeline
     - a refusal does not free the thief
     - liveness, every descriptor is dispatched or stolen
     - 400,881

Findings
--------

The protocol holds at these sizes. The runs show where the RTL and the
testbench must be careful:

* The thief test must see the pick that S1 makes in the same cycle, not
  only the S2 register. Otherwise one issue reaches the thief behind the
  stolen descriptor. With the four-entry buffer this does not overflow (the
  protocol model with that fault and only the full-buffer check passes at
  1,028,708 states), but the tile's assertion that a stolen descriptor finds
  an empty buffer and path fails. The RTL should compute the grant from
  S1's pick of the cycle.
* Without the thief's issue block, the cycle-exact pipeline does not
  overflow the four-entry buffer at the nominal round trip. An issue picked
  by S1 in the cycle after the grant is in the thief's buffer 7 cycles
  after the grant and the stolen descriptor 8 cycles after, so at most two
  issues get ahead of it. The buffer overflows with 2 entries or with free
  link delays. A bench test that only watches for overflow will
  therefore miss a missing block. The tile asserts instead, at every
  stolen arrival, that the thief's buffer, ring, enqueue input and head
  read are empty.
* The bypass is required. Without it, an issue to a queue in the cycle that
  grants a steal on it collides two cycles later with the steal decision,
  and the enqueued descriptor is lost outside the ring.
* The floor of 2 in the refusal test is not needed for correctness. With a
  victim that refuses only an empty queue in the protocol model, and a
  floor of 1 in the pipeline model, both pass (results in the table below).
  It is a policy that keeps a victim's last descriptor at home. The arbiter
  must use the same floor as the victim, because a victim that it chooses
  below the floor is refused, and can be chosen again in the next cycle.
* A victim whose steal answer is still in flight may be granted as a
  thief once its ``pending`` is 0. This can only happen when the answer
  will be a refusal, and the models pass with it.

.. list-table::
   :header-rows: 1

   * - run with the floor removed
     - states
     - time
     - result
   * - protocol, refuse only an empty queue
     - 768,818
     - 60 s
     - no error
   * - pipeline, ``MIN_COUNT`` 1
     - 1,464,989
     - 124 s
     - no error

Decisions
---------

The contract leaves these points open. The models take the reading below,
and the RTL should do the same.

* "No selection for it is in S1 or S2" includes S1's pick of the current
  cycle. S1 excludes a thief only while its steal is in flight, from the
  grant until the answer is captured.
* "No steal read is issued" means a tail read of the SRAM. In a refusal
  cycle and in a bypass cycle the head read may go ahead.
* The head read's free-slot test counts head reads in flight and not the
  stolen arrival, which is safe only because the thief's ring and buffer
  are empty at the grant.
* The thief's in-flight flag clears when the stolen descriptor is loaded
  into the forward flops or the refusal is captured, and ``pending`` of the
  thief rises at the same edge.
* The top's counters change at the edge after the report is in its capture
  flop.

Bench tests
-----------

Each counterexample is a directed case in a run of ``tb/scheduler_tb.sv``.
The bench sees only the block's ports, so a check on the tile's internals
becomes a check on what the clusters receive. Every case also runs under the
scoreboard, which fails a descriptor that is lost, dispatched twice or
written back out of order.

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - check
     - run
   * - thief pick
     - the thief takes its last descriptor in cycle t, so that its
       ``pending`` reaches 0 in t+3, the cycle in which S1 picks it and the
       grant is computed
     - the thief's next descriptor is the stolen one, in t+11, so it found
       the buffer and the path empty
     - ``steal`` (enqueue meeting the steal, 12 cases)
   * - thief block
     - a steal granted while ingress streams zero-weight descriptors, with
       the thief's ready low from the cycle after its take
     - what the thief's buffer holds at the release leaves in issue order,
       so no issue got ahead of the stolen descriptor
     - ``steal`` (thief block); also the burst meeting a grant at ten
       offsets
   * - bypass
     - one descriptor issued to the victim one cycle before, in and one
       cycle after the grant, on each of the four local queues
     - at or before the grant the thief gets that descriptor, after it the
       backlog's newest; the victim keeps the rest in issue order
     - ``steal`` (enqueue meeting the steal)
   * - read priority
     - a victim dispatching its backlog at full rate while a thief steals
       from it
     - the victim's port shows no gap over its first 12 descriptors;
       ``stat_head_read`` is internal, so its timing is left to the
       reference model, which follows every counter
     - ``steal`` (refusal sweep)
   * - write to read
     - single descriptors into an idle block with every ready high
     - the dispatch offer comes 8 cycles after the ingress transfer (issue
       plus 5), and in every run the completion ports open in the cycle of
       the first offer from idle
     - ``retire``; the opening check in all runs
   * - full ring
     - one enabled cluster with ready held low until ingress backs off, for
       clusters 0, 5, 10 and 15 (each local queue, each tile)
     - each holds exactly 128 + 4 and then takes all of them in order
     - ``fill``
   * - refusal
     - a victim that drains at full rate while the thief's take is swept
       over 8 offsets
     - no steal is refused (a refused thief's next descriptor would be a new
       issue 13 or more cycles after its take), and the thief takes issues
       again; the tile's refusal itself is tested in the queue tile's own
       bench
     - ``steal`` (refusal sweep)

The tile's own assertion at a stolen arrival checks only that the dispatch
buffer is not full. The finding above asks for an empty buffer, ring,
enqueue input and head read, and the thief pick and thief block checks cover
that difference at the ports.

Reference model
---------------

The Python model in ``model/ref`` follows the whole block cycle by cycle.
``make model-check`` runs six bench tests with ``+trace``, replays the port
inputs of each trace into the model and compares every dispatch, sequence,
ready and writeback with it. ``model/ref/test_compare.py`` checks the
comparison itself on generated traces and on damaged copies of them.

The model's steal arbiter follows the RTL. A cluster is not chosen as the
victim when a grant could find its queue below the floor,
``max(THRESHOLD, 2)``, at the victim tile's decision:

* The queue is counted as ``entries`` less the head read and the granted
  steal answer that the counters take in at the end of the cycle. The
  model finds both among its own pending counter updates.
* The tile can read up to four heads before its decision, one per buffer
  slot free two cycles before the grant and one per take since then.
  Every cluster is counted as taking in that cycle, the next and the
  grant's, whatever its ``cl_disp_ready``.
* The flag is formed a cycle ahead, and no steal is granted in the cycle
  after a threshold change.

Among the clusters left, the one with the most ``entries`` is the victim,
and the lowest index wins a tie. The tile's refusal is still modelled, so a
grant that breaks the rule shows as a refusal and as a wrong cluster choice.
The table gives ``make model-check`` on the bench of the commit that added
the ``retire`` run's completions at the tail, the commit that last changed
this table; only the ``retire`` row moved (1,712 descriptors before).

.. list-table::
   :header-rows: 1

   * - run
     - descriptors
     - steals granted
     - refused
     - mismatches
   * - ``workload``
     - 3,603
     - 0
     - 0
     - 0
   * - ``steal``
     - 47,913
     - 482
     - 0
     - 0
   * - ``fill``
     - 1,316
     - 39
     - 0
     - 0
   * - ``retire``
     - 1,856
     - 0
     - 0
     - 0
   * - ``random``
     - 3,997
     - 0
     - 0
     - 0
   * - ``mask``
     - 10,668
     - 44
     - 0
     - 0

The unit tests hold the model to the same rule. The ``steal_low`` scenario
must grant steals with no refusal, and four clusters of one tile at full
rate (mask ``000F``, ``THRESHOLD`` 1, 2 and 3) must take a 200-descriptor
burst with no grant, the last dispatch 207 cycles after the first ingress
transfer. With the victim chosen on ``entries`` against the floor alone,
both tests fail, and so do the ``steal``, ``random`` and ``mask`` traces.

The traces do not pin every part of the rule. On the traces of
``05a749c``, whose ``steal`` run did not yet end with the ready-rise
sweep, the model with the captured head read left out gives mismatches in
``steal`` only (3), and the model that counted a cluster not ready two
cycles before the grant as taking nothing gives them in ``steal`` (46) and
``mask`` (8, and 8 again on the traces of ``14b127c``). Left without the
wait after a threshold change it gives none on the six traces of
``05a749c`` or on the ``steal`` and ``mask`` traces of ``14b127c``, so that
part rests on the RTL as read.
