Microarchitecture
=================

This note fixes the cycle behaviour of each unit and the ports between the
top and the partitions. The top-level ports and the registers are in
``interface.rst``. Cycle ``n`` ends at rising edge ``E(n+1)`` of ``core_clk``,
and a flop written at that edge shows its new value in cycle ``n+1``.

Partition crossings
-------------------

Every signal between the top and a partition leaves a flop and enters a
flop, with only buffers and wire between them. The exceptions are the
cluster and writeback ports, which pass from the top-level pins to the
partitions through one port buffer each.

Clusters and numbering
----------------------

Cluster ``c`` (0 to 15) is served by queue ``q = c % 4`` of tile
``t = c / 4`` (``u_queue_tile0`` to ``u_queue_tile3``). Cluster ``c`` uses
bits ``[128c+127:128c]`` of ``cl_disp_desc`` and ``[72c+71:72c]`` of
``cl_cmpl_data``. In a tile the local queue number ``q`` selects bits
``[128q+127:128q]`` of ``disp_desc``.

The weight of a descriptor is the sum of its eight counts in bits
``[63:0]`` (11 bits, 0 to 2040).

Queue tile ports (``queue_tile``)
---------------------------------

All ports are on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - clock
   * - ``core_rst_n``
     - in
     - 1
     - reset, active low, already synchronous (from the top's distribution flop)
   * - ``wake``
     - in
     - 1
     - the top will send work or a steal request; opens the root clock gate
   * - ``enq_valid``
     - in
     - 1
     - issued descriptor for local queue ``enq_queue``; always accepted
   * - ``enq_queue``
     - in
     - 2
     - local queue number
   * - ``enq_desc``
     - in
     - 128
     - descriptor with its sequence in ``[127:120]``
   * - ``steal_req_valid``
     - in
     - 1
     - steal request for the tail of local queue ``steal_req_queue``
   * - ``steal_req_queue``
     - in
     - 2
     - victim queue
   * - ``steal_req_threshold``
     - in
     - 8
     - refuse if the queue holds fewer than ``max(threshold, 2)`` entries
   * - ``steal_resp_valid``
     - out
     - 1
     - answer to a steal request, a fixed three cycles after it arrives
   * - ``steal_resp_ok``
     - out
     - 1
     - 1: ``steal_resp_desc`` was removed from the tail; 0: refused
   * - ``steal_resp_queue``
     - out
     - 2
     - victim queue of the answer
   * - ``steal_resp_desc``
     - out
     - 128
     - the stolen descriptor (0 when refused)
   * - ``steal_resp_weight``
     - out
     - 11
     - weight of ``steal_resp_desc`` (0 when refused), from a flop
   * - ``steal_in_valid``
     - in
     - 1
     - stolen descriptor for local thief queue ``steal_in_queue``
   * - ``steal_in_queue``
     - in
     - 2
     - thief queue
   * - ``steal_in_desc``
     - in
     - 128
     - stolen descriptor, written straight into the thief's dispatch buffer
   * - ``stat_take``
     - out
     - 4
     - per queue: a descriptor was taken at the dispatch port one cycle earlier
   * - ``stat_take_weight``
     - out
     - 44
     - per queue, 11 bits each: weight of that descriptor
   * - ``stat_head_read``
     - out
     - 4
     - per queue: an SRAM head read was issued one cycle earlier
   * - ``disp_valid``
     - out
     - 4
     - dispatch port valid, per local queue
   * - ``disp_ready``
     - in
     - 4
     - dispatch port ready
   * - ``disp_desc``
     - out
     - 512
     - dispatch port data, 128 bits per local queue
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs (tied low in the RTL)

Queue pipeline
~~~~~~~~~~~~~~

Each queue is a ring of 128 entries in two ``sram_128x64_1r1w`` (low word
``[63:0]``, high word ``[127:64]``) with a head pointer, a tail pointer and
an entry count held in the tile. Each queue has its own SRAM pair, so the
queues never share a read or write port.

* Enqueue. ``enq_*`` is registered at the tile's input in cycle ``n`` and
  written to the tail entry in cycle ``n+1``. The count rises in cycle
  ``n+2``, so an entry is read no earlier than the cycle after its write.
* Head read. In a cycle in which the count is nonzero, no steal read is
  issued on that queue, and the dispatch buffer has a free slot after
  counting the head reads in flight, the head entry is read. The data is
  registered into the dispatch buffer two cycles later (SRAM edge, then the
  buffer write). ``stat_head_read`` reports the read.
* Steal read. A request registered at the tile's input in cycle ``n`` is
  decided in cycle ``n+1``: if the count is below ``max(threshold, 2)`` it
  is refused, else the tail entry is read and the tail and count fall by one.
  The steal read has priority over the head read, which waits one cycle.
  The answer leaves the tile's output flops in cycle ``n+3``. The tile also sums
  the counts of the answer before its output flops, so the top applies the
  weight at the edge after its capture without an adder tree of its own.
* Enqueue meeting a steal. If an enqueue write and a granted steal read fall
  on the same queue in the same cycle, the steal takes the descriptor being
  enqueued. Neither SRAM is written or read, and the tail and count are
  unchanged. The refusal test uses the count before the enqueue.
* Dispatch buffer. Four flop entries per queue, filled from head reads and
  from ``steal_in``. ``disp_valid`` is high while the buffer holds an entry,
  and a transfer takes the oldest. A stolen descriptor arrives only when the
  top knows the thief queue, its buffer and its path from the top to be
  empty, so it never meets a full buffer (asserted in the tile).

Root clock gate
~~~~~~~~~~~~~~~

The tile's root gate is enabled while ``core_rst_n`` is low, while ``wake``
(registered) is high, and while any queue holds an entry, any dispatch
buffer holds an entry, any SRAM read or steal answer is in flight, or any
``stat_*`` report is pending. ``wake`` and the flops that report status are
on the free-running branch.

Retire unit ports (``retire_unit``)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - clock
   * - ``core_rst_n``
     - in
     - 1
     - reset, active low, already synchronous
   * - ``iss_valid``
     - in
     - 1
     - one descriptor was issued; the issued window's tail moves by one
   * - ``cmpl_valid``
     - in
     - 16
     - completion port valid, per cluster (from the top-level pins)
   * - ``cmpl_ready``
     - out
     - 16
     - completion port ready, from a flop
   * - ``cmpl_data``
     - in
     - 1152
     - completion port data, 72 bits per cluster
   * - ``wb_valid``
     - out
     - 4
     - writeback lanes valid, contiguous from lane 0
   * - ``wb_ready``
     - in
     - 1
     - writeback ready; the valid lanes transfer in a cycle with it high
   * - ``wb_data``
     - out
     - 256
     - 64-bit result per lane
   * - ``wb_seq``
     - out
     - 32
     - 8-bit sequence per lane
   * - ``ret_count``
     - out
     - 3
     - sequences that left the reorder buffer one cycle earlier (0 to 4)
   * - ``drop_error``
     - out
     - 1
     - one-cycle pulse: a completion was dropped
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and clock gate test enable
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs (tied low in the RTL)

Retire pipeline
~~~~~~~~~~~~~~~

* Completion buffers. Two flop entries per cluster. ``cmpl_ready[c]`` is a
  flop that is high while the buffer has a free entry after counting the
  write and the removal of this cycle, and while the unit is awake (any
  sequence issued and not retired, or any entry valid anywhere in the unit).
  The flop is behind the unit's root gate, so from idle it rises one cycle
  after the unit wakes. A free entry loads the port's data in every cycle
  and holds it from the cycle after its completion is pushed, so the entry
  enables come from flops. The completion ports leave only about 190 ps of
  the cycle inside the unit (``port_budgets.rst``), too little for an
  enable formed from ``cmpl_valid`` to reach 72 flops. The entries have no
  clock gates of their own for the same reason. The bank of the next oldest
  entry is registered for the first step, and ``cmpl_valid`` and the port's
  bank bits enter it only at its last gates.
* Window check. Head and tail are 9-bit counters (the ninth bit tells full
  from empty). A buffered completion with sequence ``s`` is in the window if
  ``(s - head) mod 256 < tail - head``. One that is outside the window, or
  whose valid flag is already set or whose sequence is in the bank's write
  register, is dropped when it reaches the bank select, and ``drop_error``
  pulses.
* Bank write select. Bank ``b = s[1:0]`` holds sequence ``s`` at index
  ``s[7:2]``. In the first step each half (clusters 0 to 7, clusters 8 to
  15) picks one candidate per bank round-robin, in a registered stage. In
  the second step each bank takes the west or the east candidate, with
  one turn per bank that changes at each tie only, checks it against the
  window and the valid flags,
  and registers it in the bank's write register. In the next cycle the
  write register writes the result to the bank's ``sram_64x64_1r1w`` and
  sets the valid flag. A candidate that loses stays in its half. The write
  register keeps the choice off the SRAM address and flag paths, at the
  cost of one cycle of latency.
* Candidate slots. Only the oldest entry of a completion buffer is offered
  to the first step, and a buffer whose oldest entry sits in a slot offers
  nothing until the bank takes that entry. A slot is loaded only while it
  is empty, so a slot that the bank takes in cycle ``n`` holds its next
  candidate from cycle ``n+2``. A half therefore passes at most one completion per bank every two cycles,
  and a cluster at most one every two cycles.
* Latency. A completion transferred at the port in cycle 0 is in its
  buffer in cycle 1, in its half's candidate slot in cycle 2, in the write
  register in cycle 3 and has its flag set in cycle 4. If it is the oldest
  sequence and the output has space it retires in cycle 4, its result is
  in the output queue in cycle 5 and on ``wb_*`` in cycle 6 at the
  earliest. Contention for a bank or the output adds cycles.
* Head advance. In each cycle the unit looks at the valid flags of
  ``head`` to ``head+3``, which lie in four banks, and retires the leading
  run of set flags (0 to 4) in the same cycle, limited by free space in the
  output stage. It clears those flags, reads the four banks at the retiring
  indices and moves ``head``. This is the one-cycle head advance: a
  sequence whose flag is set at the start of a cycle leaves the reorder
  buffer in that cycle if all older sequences have left and output space is
  free.
* Output stage. Retired results arrive from the SRAMs one cycle later and
  enter a group queue of three entries. The oldest group drives
  ``wb_valid``, ``wb_data`` and ``wb_seq`` (lane 0 oldest). ``wb_ready``
  drives only the queue's read pointer, so the head loop never sees a port
  input. Space is counted with the groups in flight from the SRAMs.
* ``ret_count`` reports the retired count one cycle later, so that the top
  returns the credits.

The retire root gate is enabled in reset, while any sequence is issued and
not retired, and while any completion buffer, output group or pipeline
stage is valid. ``iss_valid``'s input flop, the tail counter and the valid
summary that drives the gate are on the free-running branch.

Top logic (``scheduler_top``)
-----------------------------

Top to partition and back
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``enq_*``
     - top issue flops
     - tile
     - one issue per cycle at most, to one tile
   * - ``steal_req_*``
     - top grant flops
     - victim tile
     - one grant per cycle at most, over all tiles
   * - ``steal_resp_*``
     - victim tile
     - top capture flops
     - answer; a tile's capture flops load only with its ``steal_resp_valid``,
       so synthesis gates their clock
   * - ``steal_in_*``
     - top forward flops
     - thief tile
     - stolen descriptor, one cycle after it was captured at the top
   * - ``stat_*``
     - tile
     - top capture flops
     - reports that update the top's counters
   * - ``wake``
     - top
     - tile
     - opens the tile's root gate
   * - ``iss_valid``
     - top issue flop
     - retire
     - copy of every issue
   * - ``ret_count``, ``drop_error``
     - retire
     - top capture flops
     - credits and errors
   * - ``core_rst_n``
     - top distribution flop, one near each partition
     - partition
     - synchronous core reset

Counters per cluster
~~~~~~~~~~~~~~~~~~~~

The top keeps three counters for each cluster ``c``. Each is updated at the
edge after the event is seen at the top.

.. list-table::
   :header-rows: 1

   * - counter
     - width
     - rises on
     - falls on
   * - ``entries[c]``
     - 8
     - issue to ``c``
     - head read report of ``c``; steal answer with ``ok`` from victim ``c``
   * - ``pending[c]``
     - 8
     - issue to ``c``; stolen descriptor forwarded to thief ``c``
     - take report of ``c``; steal answer with ``ok`` from victim ``c``
   * - ``work[c]``
     - 19
     - the same events as ``pending``, by the descriptor's weight
     - the same events as ``pending``, by the descriptor's weight

``pending[c]`` counts every descriptor that has been issued to the cluster
and not yet taken at its port, including those in the SRAM, in the dispatch
buffer and on the way to the tile.

Window
~~~~~~

The ingress skid holds two entries, so ``ing_ready`` comes from a flop. Its
head passes through a register that adds the weight, and then enters the
window, which keeps ``WINDOW_DEPTH`` entries sorted by
weight, heaviest first and oldest first among equals. An entry carries its
descriptor, its weight and an age count, the number of times another entry
issued ahead of it. In each cycle in which an issue is possible, the entry
that issues is the oldest entry whose age count has reached
``2*WINDOW_DEPTH``, if any, else the first in the sorted order. The insert
of a new entry and the removal of the issued entry are done in the same
cycle, so the window can accept and issue one descriptor per cycle.

Cluster select
~~~~~~~~~~~~~~

The select runs every cycle in two stages, S1 and S2. In cycle ``n`` the
pick in S2 is paired with the entry that the window chooses, and both are
written to the issue flops at the end of cycle ``n`` if an issue is possible
(a pick, a window entry and fewer than 256 outstanding sequences). The
counters include that issue from cycle ``n+1``.

* A cluster is a candidate in S1 in cycle ``n`` if its mask bit is set, it
  is not a thief with a steal in flight, and
  ``entries[c] + (S2 holds a pick of c) < 128`` with the counter values of
  cycle ``n``.
* The key of cluster ``c`` is ``work[c]``, then ``pending[c]``, then the
  rotated index ``(c - rotation) mod 16``; the least key wins. ``rotation``
  advances by one at every issue. All-zero descriptors therefore spread
  over the clusters instead of piling onto the lowest index.
* S1 reduces the 16 keys to four, S2 reduces the four to one. A pick that
  no issue uses is dropped.

Sequence and credits
~~~~~~~~~~~~~~~~~~~~

An 8-bit counter tags each issue in descriptor bits ``[127:120]``. A 9-bit
outstanding count rises with each issue and falls by ``ret_count``; an
issue needs it below 256.

Steal arbiter
~~~~~~~~~~~~~

* A cluster is a thief if its mask bit is set, ``pending[c]`` is 0, it
  has no steal in flight, and the pick in S2 is not for it while an issue
  uses that pick in the same cycle. The S1 pick of the cycle does not
  stop a grant: the S2 stage drops a tile's pick whose cluster has a steal
  in flight, so no issue follows a grant to its thief. Without that
  reading an idle cluster that is the least loaded would be the pick in
  every cycle and could never steal. When the dropped pick is the only
  one, as with the clusters of one tile, the cycle after the grant issues
  nothing, and the thief takes no issue until the answer returns. A
  stolen descriptor makes up for that, but a refusal does not, so the
  victim is chosen only where its tile will give up the entry.
* The victim is the cluster with the most ``entries`` (lowest index among
  equals) that has no steal in flight as a victim and whose queue cannot
  fall below ``max(threshold, 2)``, the victim tile's own rule, before the
  tile decides, and the threshold is nonzero. Masked clusters can be
  victims, which helps drain them.
* The tile decides two edges after the grant flops, and by then it may
  have made up to four head reads that ``entries`` does not count yet, one
  per cycle, each needing a free slot in the cluster's buffer. The
  arbiter takes the least count that the tile can find, whatever the
  cluster's port does. One flag per cluster is formed a cycle ahead and
  registered: ``entries`` less the read in the counters' capture flop and
  less a steal answered in that cycle, against the floor plus the reads
  that the buffer allows. The buffer two cycles before the grant is
  ``pending`` less ``entries``, corrected by the captured reports. The port
  can take in that cycle, the next and the grant's, and each take frees one
  more slot, so the tile can make four reads, or three from a full buffer.
  A grant waits one cycle after a threshold change. A cluster with a full
  buffer that takes nothing gives up its entries down to the floor plus
  two.
* At most one grant per cycle, given to the lowest-numbered thief after a
  rotating start. The thief takes no issue from the grant until its stolen
  descriptor has been forwarded or the refusal has arrived.

Steal round trip
~~~~~~~~~~~~~~~~

Counted from the cycle in which the thief's last descriptor is taken at
its port (cycle 0), without contention:

.. list-table::
   :header-rows: 1

   * - cycle
     - where
   * - 1
     - ``stat_take`` flop in the thief's tile
   * - 2
     - top capture flop
   * - 3
     - ``pending`` of the thief is 0; the grant is computed
   * - 4
     - grant flops drive ``steal_req_*``
   * - 5
     - victim tile's input flops; refusal test and tail read
   * - 6
     - SRAM output
   * - 7
     - victim tile's output flops, ``steal_resp_*``
   * - 8
     - top capture flops; counters updated
   * - 9
     - top forward flops drive ``steal_in_*``
   * - 10
     - thief tile's input flops
   * - 11
     - dispatch buffer, ``disp_valid`` high at the thief's port

The limit is 12 cycles, and the testbench asserts it.

Management
~~~~~~~~~~

The registers live on ``mgmt_clk``. Their values reach ``core_clk`` by a
four-phase request and acknowledge handshake with two-flop synchronizers on
both signals; the transfer holding register on the management side has no
reset, so its value stays stable while the core samples it. The core copy
of the mask resets to 0 and the core holds a ``config_needed`` flag, set by
core reset and cleared when a transfer lands; the management side starts a
transfer whenever it sees that flag (synchronized), after its own reset,
and after every register write. The core-side drained flags and the error
flag reach the management side through two-flop synchronizers.

Registers
~~~~~~~~~

The register map and the port's handshake are in ``interface.rst``.

Resets
~~~~~~

Both reset pins are sampled by two-flop reset synchronizers in their own
domain. The synchronized core reset reaches each partition through one
distribution flop placed near it, and the top's own logic through another.
The minimum pulse at the pin is 8 ``core_clk`` cycles for ``core_rst_n``
and 4 ``mgmt_clk`` cycles for ``mgmt_rst_n``, with the clock running.

Scan
~~~~

``scan_in`` and ``scan_out`` are 49 bits at the top: bits 7 to 0 for the
top's ``core_clk`` chains, bit 8 for its ``mgmt_clk`` chain, bits
``16+8t`` to ``9+8t`` for tile ``t`` and bits 48 to 41 for the retire unit.
The RTL ties every ``scan_out`` low; chains are stitched after placement.
