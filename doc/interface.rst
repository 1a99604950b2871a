Interface
=========

Frascati-SCHED receives tile descriptors from the prefetcher, issues each
one to one of 16 MAC clusters, and returns the clusters' results to the
writeback engine in issue order. This note gives what is seen at the
ports and registers, and what happens wherever two requests can meet on one
queue, bank or register. The cycle behaviour behind the ports is in the
Microarchitecture note.

In the tables, the reset column gives an output's value while the logic
behind it is in reset, and an input's timing rule. Every input of a
``core_clk`` or ``mgmt_clk`` interface is sampled at the rising edge of its
clock. A transfer on a valid/ready port happens in a cycle in which both
are high.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - reset / rule
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - 900 MHz (1.111 ns)
     - clock of every port except the register and scan ports
   * - ``mgmt_clk``
     - in
     - 1
     -
     - 200 MHz (5.0 ns), asynchronous to ``core_clk``
     - clock of the register port and the register file
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - low for at least 8 ``core_clk`` cycles
     - core reset, active low, synchronized on ``core_clk``
   * - ``mgmt_rst_n``
     - in
     - 1
     - asynchronous
     - low for at least 4 ``mgmt_clk`` cycles
     - management reset, active low, synchronized on ``mgmt_clk``

Either reset may be asserted at any time, alone or with the other, with its
clock running. The clusters must be reset with ``core_rst_n``, so that no
completion from before a core reset arrives after it. The minimum lengths
are made up as follows.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - made of
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - 2 synchronizer, 1 distribution flop, 1 clock gate enable, 1 reset
       edge, 1 for sampling at the pin, 2 of margin
   * - ``mgmt_rst_n``
     - 4 ``mgmt_clk`` cycles
     - 2 synchronizer, 1 reset edge, 1 for sampling at the pin

Descriptor and completion
-------------------------

.. list-table::
   :header-rows: 1

   * - bits
     - descriptor field
   * - ``[8k+7:8k]``, k = 0 to 7
     - nonzero count of K-block k
   * - ``[119:64]``
     - payload, passed through unchanged
   * - ``[127:120]``
     - retire sequence; ignored at ingress and written by the block at issue

The weight of a descriptor is the sum of its eight counts (0 to 2040). A
completion holds the result in ``[63:0]`` and the descriptor's sequence in
``[71:64]``. Each dispatched descriptor must produce exactly one
completion.

Ingress (north edge)
--------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - reset / rule
     - description
   * - ``ing_valid``
     - in
     - 1
     - ``core_clk``
     - may rise in any cycle
     - descriptor valid
   * - ``ing_ready``
     - out
     - 1
     - ``core_clk``
     - 0
     - ready, from a flop
   * - ``ing_desc``
     - in
     - 128
     - ``core_clk``
     - sampled in the transfer cycle
     - descriptor

The block accepts one descriptor per cycle while it has credits and queue
space. Descriptors are issued heaviest first from a window of
``WINDOW_DEPTH`` entries (4), oldest first among equal weights, and an entry
passed over ``2*WINDOW_DEPTH`` times issues next. The sequence counts
issues, not arrivals. From an idle block, a descriptor transferred at
ingress in cycle 0 is offered at its cluster's port in cycle 8.

Cluster ports (west and east edges)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - reset / rule
     - description
   * - ``cl_disp_valid``
     - out
     - 16
     - ``core_clk``
     - 0
     - dispatch valid, bit c for cluster c; once high it stays high, with
       the same descriptor, until the transfer
   * - ``cl_disp_ready``
     - in
     - 16
     - ``core_clk``
     - may change in any cycle
     - dispatch ready
   * - ``cl_disp_desc``
     - out
     - 2048
     - ``core_clk``
     - not reset, meaningful only with its valid bit
     - descriptor for cluster c in ``[128c+127:128c]``, sequence included
   * - ``cl_cmpl_valid``
     - in
     - 16
     - ``core_clk``
     - may rise in any cycle
     - completion valid
   * - ``cl_cmpl_ready``
     - out
     - 16
     - ``core_clk``
     - 0
     - completion ready, from a flop
   * - ``cl_cmpl_data``
     - in
     - 1152
     - ``core_clk``
     - sampled in the transfer cycle
     - completion of cluster c in ``[72c+71:72c]``

Clusters 0 to 7 are on the west edge and 8 to 15 on the east edge, cluster
0 and cluster 8 at the north end. A cluster takes its descriptors in issue
order of its own queue, except that a descriptor stolen from another
cluster's queue can arrive between them.

A cluster is chosen for each descriptor by least queued work: the sum of
the weights of the descriptors issued to it (or stolen by it) and not yet
taken at its port. Equal work goes to the cluster with fewer such
descriptors, then by a rotating order. A cluster is left out while its
``MASK`` bit is 0 or its queue of 128 entries is full. Behind each port are
the queue and a dispatch buffer of four entries, so a cluster with its
ready held low holds at most 132 descriptors.

A cluster whose queue and dispatch buffer are empty can take work from the
tail of another cluster's queue, the one with the most descriptors issued
and not yet read into its buffer among those that can give one up. The
victim's tile gives up its newest entry only while the queue still holds
``max(THRESHOLD, 2)`` entries when it decides, and the victim's cluster may
take a descriptor in every cycle until then, each take letting the tile
read one more entry into the buffer. A steal is therefore granted only
from a queue of at least ``max(THRESHOLD, 2) + 3`` entries while the
victim's dispatch buffer is full, and ``max(THRESHOLD, 2) + 4`` while it has
a free entry, whatever the victim's ready does; no steal is granted that
the tile refuses. A victim that takes nothing up to the decision is left
with at least ``max(THRESHOLD, 2) + 2`` entries, and one that takes in
every cycle with at least ``max(THRESHOLD, 2) - 1``. Without contention the stolen descriptor is valid at the idle
cluster's port at most 12 cycles after its last descriptor was taken (11
by design).

``cl_cmpl_ready`` is low while no sequence is outstanding and the retire
unit is empty. From idle it rises in the cycle in which the first dispatch
offer appears. It does not depend on ``MASK``.

Writeback port (south edge)
---------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - reset / rule
     - description
   * - ``wb_valid``
     - out
     - 4
     - ``core_clk``
     - 0
     - lanes valid, always contiguous from lane 0
   * - ``wb_ready``
     - in
     - 1
     - ``core_clk``
     - may change in any cycle
     - the writeback engine takes every valid lane
   * - ``wb_data``
     - out
     - 256
     - ``core_clk``
     - not reset, meaningful only in valid lanes
     - result of lane l in ``[64l+63:64l]``
   * - ``wb_seq``
     - out
     - 32
     - ``core_clk``
     - not reset, meaningful only in valid lanes
     - sequence of lane l in ``[8l+7:8l]``

Results leave in sequence order, lane 0 the oldest, up to four per cycle.
The valid lanes transfer together in a cycle in which ``wb_ready`` is high,
and are held unchanged until then. A completion of the oldest outstanding
sequence that is transferred in cycle 0 and finds the retire path empty is
on ``wb_*`` in cycle 6.

Register port (north edge)
--------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - reset / rule
     - description
   * - ``reg_req``
     - in
     - 1
     - ``mgmt_clk``
     - raised only while ``reg_ack`` is low, held until ``reg_ack`` is high
     - request
   * - ``reg_ack``
     - out
     - 1
     - ``mgmt_clk``
     - 0
     - acknowledge
   * - ``reg_write``
     - in
     - 1
     - ``mgmt_clk``
     - stable from the rise of ``reg_req`` to ``reg_ack``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 4
     - ``mgmt_clk``
     - stable from the rise of ``reg_req`` to ``reg_ack``
     - register address
   * - ``reg_wdata``
     - in
     - 32
     - ``mgmt_clk``
     - stable from the rise of ``reg_req`` to ``reg_ack``
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - ``mgmt_clk``
     - 0, and 0 whenever ``reg_ack`` is low or acknowledges a write
     - read data

The port uses a four-phase handshake and takes one access at a time.
``reg_req`` is sampled into a flop, so a read is acknowledged at the edge
after the one that first samples ``reg_req`` high, and ``reg_ack`` falls at
the edge after the one that first samples it low. ``reg_rdata`` holds the
value of the acknowledging edge. A new request may start once ``reg_ack``
is low.

Every write, whatever its address, is acknowledged only after a register
transfer to the core has completed. A transfer is a four-phase handshake
across the clock domains with two-flop synchronizers each way, and the core
raises its acknowledge 8 ``core_clk`` cycles after the value lands. A
write that finds no transfer in flight is acknowledged at most 10
``mgmt_clk`` cycles after ``reg_req`` rises (8 in every run of the
testbench). The management side also starts a transfer after its own
reset and whenever the core asks for one after a core reset, and a write
that meets such a transfer waits for it (see Where requests meet).

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - description
   * - 0
     - ``MASK``
     - 15:0
     - read/write
     - 0xFFFF
     - bit c enables cluster c for new issues and as a thief
   * - 1
     - ``THRESHOLD``
     - 7:0
     - read/write
     - 8
     - 0 disables stealing; otherwise a queue is stolen from only while it
       holds ``max(THRESHOLD, 2) + 3`` entries with a full dispatch buffer,
       or ``+ 4`` with a free buffer entry (see Cluster ports)
   * - 2
     - ``STATUS``
     - 0
     - read, write 1 to clear
     - 0
     - ``DROP_ERROR``: a completion was dropped since the last clear
   * - 3
     - ``DRAINED``
     - 15:0
     - read only
     - 0 while the core is in reset
     - bit c: nothing is issued to cluster c and not yet taken, no
       selection of it is in progress and no steal to it is in flight
   * - 4 to 15
     -
     -
     -
     - 0
     - read as 0, writes ignored

The register file is on ``mgmt_clk``. A read of ``MASK`` or ``THRESHOLD``
returns the last value written. The core holds that value from the write's
``reg_ack`` on, except when a core reset cuts the write's transfer (see
Where requests meet). Unused bits read as 0 and ignore writes.
``DROP_ERROR`` and ``DRAINED`` are core flags that reach the register port
through two-flop synchronizers. ``STATUS`` reads 0 from a management reset
until the first transfer after it has completed, and that transfer clears
the core's error flag. Writing 0 to ``STATUS`` clears nothing but still
waits for a transfer.

A ``DRAINED`` read that starts after the ``reg_ack`` of the ``MASK`` write
that disabled a cluster reflects every issue made before the new mask took
effect.

Disabling a cluster
~~~~~~~~~~~~~~~~~~~

Clearing a ``MASK`` bit stops new issues to that cluster and stops it from
stealing. Work that is already queued, buffered or on its way to the tile
is still dispatched to it in issue order, and its queue can still be stolen
from. Its completion port is not affected, and the writeback stream waits
for the completions of every descriptor it has taken.

``DRAINED`` covers issues only. A cluster reads as drained once everything
issued to it has been taken at its port, while it may still owe
completions. Software must therefore keep the cluster taking descriptors
until ``DRAINED`` shows it empty and returning completions until every
descriptor it took has been written back, and only then stop it.

Scan ports (north edge)
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - reset / rule
     - description
   * - ``scan_en``
     - in
     - 1
     - both, in shift
     - low in functional operation
     - shift enable; also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 49
     - both, in shift
     - not read by the RTL
     - chain inputs
   * - ``scan_out``
     - out
     - 49
     - both, in shift
     - 0 in the RTL
     - chain outputs

Chains 7 to 0 are the top's ``core_clk`` chains, chain 8 its ``mgmt_clk``
chain, chains ``16+8t`` to ``9+8t`` those of queue tile ``t``, and chains
48 to 41 those of the retire unit. The chains are stitched after placement,
so only the netlist connects them. Shift runs both clocks at 100 MHz with
``scan_en`` high.

Where requests meet
-------------------

Each row gives the outcome, or states that the order is free, and names
the testbench case that drives the meeting from the ports and checks it.
The tests are the runs of the top's testbench (``+test=NAME``), and the
case is a task of that test. ``X`` is a sequence and ``c0`` the cycle of
its completion transfer.

Queues and stealing
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - checked by
   * - A queue's SRAM read port is wanted by the head refill and a steal in
       the same cycle
     - The steal reads and the head refill waits one cycle. The dispatch
       buffer still has its remaining entries, so the victim's port shows
       no gap while the buffer holds two or more. With one entry in the
       buffer, as in a cluster that takes every cycle, each steal read
       leaves one empty cycle at the victim's port.
     - ``steal``, ``steal_refused``: a victim released with a backlog
       sends its first 12 descriptors in 12 consecutive cycles while the
       thief's steals read its queue
   * - An issue to a queue and a steal from it reach the queue in the same
       cycle (the issue was made in the grant's cycle)
     - The steal takes the descriptor being enqueued, which is the newest,
       and the queue's SRAM is neither written nor read. The refusal test
       uses the count before the enqueue. The victim keeps the rest in
       issue order.
     - ``steal``, ``steal_meets_issue`` on the four queues of tile 0 with
       the issue one cycle before, in and after the grant's cycle, and on
       every other queue in the grant's cycle
   * - A victim's queue could fall below ``max(THRESHOLD, 2)`` before its
       tile decides, because its cluster takes, or starts to take, in the
       cycles up to the decision
     - No steal is granted from it, so no issue cycle is lost to a refusal:
       the arbiter counts every cluster as taking in each of those cycles.
       The tile still refuses such a steal, and the thief is then free to
       take issues again.
     - ``steal``, ``steal_refused`` sweep with no refusal; ``mask``, four
       clusters of one tile taking in every cycle at thresholds 1, 2 and 3
       with zero and random counts issue a burst of 100 by 107 cycles after
       the first transfer and accept a stream in every cycle;
       ``steal``, ``victim_ready_rise``: a held victim 0 to 3 entries above the floor whose
       ready rises 1 to 5 cycles after the thief's first take, with a burst
       of 100 from 1 to 7 cycles after it, at thresholds 1 to 3, gives up
       exactly the entries that the rule allows and the burst's last is
       offered by 107 cycles after its first transfer; the tile's refusal
       in the queue tile's own bench
   * - Two clusters become thieves in the same cycle, one victim
     - One grant per cycle, to the lowest thief after a rotating start. A
       victim has at most one steal in flight, so the second thief waits
       for that steal to finish or turns to another victim.
     - ``steal``, ``steal_case`` with two and three thieves
   * - ``THRESHOLD`` is lowered to 1
     - A victim still refuses below 2 entries, so a queue's last entry is
       never stolen. Such a queue is never chosen as a victim, so an idle
       cluster takes issues beside it.
     - ``mask``, ``steal_case`` at thresholds 0, 1, 2 and 255, and the
       floor cases: an idle cluster beside a victim held on one queued
       entry takes 8 issues, each offered as from an idle block, and bursts of
       100 descriptors with 1, 2, 4 (two sets) and 15 other clusters enabled, at
       thresholds 1 and 2, issue their last descriptor by 107 cycles after
       the first transfer

Reorder banks
~~~~~~~~~~~~~

A completion of sequence ``X`` goes to bank ``X mod 4``, row ``X[7:2]``. The
bank writes it and sets its valid flag at one edge, and the head reads a
row only while its flag is set.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - checked by
   * - The completion of the head's own sequence ``X`` is written to the
       row that the head is waiting to read
     - The head never reads a row in the cycle in which it is written. It
       reads ``X`` in the cycle after the write, and ``X`` is on ``wb_*``
       at ``c0+6``.
     - ``retire``, head advance of every completion that meets an empty
       path, and ``paced_completions``
   * - The head reads row ``X`` of a bank in the cycle in which ``X+4`` is
       written to another row of the same bank
     - Both proceed. ``X`` leaves at ``c0+6`` and ``X+4`` six cycles after
       its own transfer.
     - ``retire``, ``head_read_meets_write`` on every bank, with the write
       in the read's cycle and one cycle later
   * - Two clusters complete sequences of the same bank in one cycle
     - The bank takes one per cycle, and the other waits in its half's
       slot and its cluster's buffer, whose ``cl_cmpl_ready`` may fall.
       Each bank alternates between the halves from one tie to the next.
       A grant without a tie keeps the turn. Within a half the pick is
       round-robin from the cluster after the last one granted. The
       second is written one cycle later from the other half and two
       cycles later from the same half. A cluster alone completes at most
       one descriptor every two cycles.
     - ``retire``, ``bank_race``, ``tie_run`` and ``round_robin`` on every
       bank
   * - A second completion of sequence ``X`` arrives while the first is in
       the bank select, in the bank's write register, has its flag set
       (also in the cycle in which the head reads ``X``), or has retired
       while ``X+256`` is not yet issued
     - The second is dropped, ``STATUS.DROP_ERROR`` is set and ``X`` leaves
       once, at ``c0+6``. When both are transferred in one cycle, the bank
       keeps the one that the pick above takes first, so which copy's
       result is written is free.
     - ``retire``, ``duplicate_meets_head`` with the copy 0 to 3 cycles
       after ``X``, and the injection of a copy of a sequence behind the
       head
   * - A completion whose sequence is not outstanding (outside ``head`` to
       ``tail``)
     - It is dropped, ``STATUS.DROP_ERROR`` is set, and the writeback
       stream is unchanged. Its cluster buffer entry is freed.
     - ``retire``, injection of sequences beyond the issued window on
       every bank of both halves, of retired sequences, and of the tail's
       own sequence (the next to be issued), in an empty window from both
       halves and behind a held head on every bank of both halves, in a
       window that wraps and one that does not

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - checked by
   * - A register request during ``mgmt_rst_n``
     - Not taken. ``reg_ack`` stays low until the management domain leaves
       reset. A request still high when the management domain leaves reset
       is taken then.
     - ``reset_mgmt`` and ``reset_both``, a ``MASK`` write swept over the
       reset
   * - A write right after the previous write's handshake, or a write
       taken in the cycle in which a transfer starts
     - A write cannot overlap its predecessor's transfer, because that
       transfer has returned by the time ``reg_ack`` has fallen and the new
       request is sampled. It is acknowledged as a lone write. A write
       taken in the cycle in which another transfer starts goes with the
       next transfer.
     - ``mask``, ``write_after_write``: the second write within the lone
       write's limit, and every descriptor after it at the second cluster.
       ``reset_core``, ``write_across_core_reset`` takes writes in the
       cycle in which the core's transfer starts
   * - A write while the transfer that a management reset starts is in
       flight
     - The write is held, and its own transfer starts when the one with
       the reset values has ended. ``reg_ack`` rises after its value has
       landed.
     - ``reset_mgmt``, ``write_after_mgmt_reset``: a ``MASK`` write 0 to 7
       cycles after the pin rises, and a descriptor offered at ``reg_ack``
       reaches the new cluster after 8 cycles, as from idle
   * - A write while the transfer that a core reset starts is in flight
     - The same. The core resets its copy of the registers to mask 0 and
       asks for a transfer, and the write follows that transfer.
     - ``reset_core``, ``write_across_core_reset`` with the write
       requested after the core left reset
   * - A write whose own transfer is in flight when the core leaves reset
     - The transfer is acknowledged without landing, so ``reg_ack`` rises
       within 4 ``mgmt_clk`` cycles after ``core_rst_n`` rises, before the
       value has landed. The core still asks for a transfer, which starts
       after ``reg_ack`` and lands the value within 4 ``mgmt_clk`` cycles
       of it. Until then the core holds mask 0 and issues nothing. This
       holds for a write whose ``reg_req`` rises between 5 ``mgmt_clk``
       cycles before ``core_rst_n`` falls and 3 cycles before it rises.
       Nearer the rise the order is free, and the write is either cut or
       landed as a lone write.
     - ``reset_core``, ``write_across_core_reset``: writes from 12 cycles
       before the pin falls, a descriptor offered at ``reg_ack`` reaches
       the new cluster at most 18 cycles late, and some write in the sweep
       must show the early ``reg_ack``
   * - ``MASK`` changes while selections are in progress
     - A selection made before the new mask lands can still issue one
       descriptor to a cluster that the new mask disables. ``DRAINED`` of
       that cluster stays 0 until it is taken.
     - ``mask`` and ``random``, every dispatch checked against the masks
       in force since its ingress
   * - A cluster is disabled while descriptors for it are queued and others
       it has taken are still owed
     - Queued descriptors are still dispatched to it in issue order and
       its completions are still taken. ``DRAINED`` shows it empty once
       its queue is taken, although completions are owed, and the
       writeback stream waits for them.
     - ``mask``, ``disable_meets_work`` and the masked-cluster step
   * - A ``STATUS`` read meets the drop that sets ``DROP_ERROR``
     - A dropped completion sets the core's error flag at ``core_clk``
       edge ``E``, 4 cycles after the edge of its transfer. A read whose
       ``reg_ack`` rises at the first or second ``mgmt_clk`` edge after
       ``E`` does not see the drop, and one whose ``reg_ack`` rises at the
       third or a later edge does. A ``mgmt_clk`` edge that falls within
       the synchronizer's setup window around ``E`` may count either way,
       so for such an edge the order is free.
     - ``mask``, ``read_meets_drop``: 24 reads, from 0 to 23 cycles after
       the drop
   * - A ``STATUS`` clear meets a drop
     - A drop whose completion is transferred before ``reg_req`` of the
       clear rises is cleared, and one transferred after its ``reg_ack`` is
       kept. In between the order is free. A drop in the cycle in which the
       clear lands is kept.
     - ``mask``, ``clear_meets_drop``: 15 drops from 8 cycles before the
       write starts to 48 cycles after

Resets
------

No port accepts a transfer while the logic behind it is in reset:
``ing_ready``, ``cl_disp_valid``, ``cl_cmpl_ready`` and ``wb_valid`` are low
during core reset, and ``reg_ack`` is low during management reset.

* ``core_rst_n`` alone. Every queue, dispatch buffer, window, counter,
  reorder buffer and output entry is emptied, the sequence counter restarts
  at 0 and all credits return. The core copy of the registers is cleared
  (mask 0), and a ``config_needed`` flag is set. The management side sees
  the flag and transfers every register again, so issue restarts with the
  values that a read returns. ``STATUS`` reads 0 after the transfer.
  Descriptors and results in flight are lost, so the clusters must be reset
  with it.
* ``mgmt_rst_n`` alone. The registers return to their reset values
  (``MASK`` 0xFFFF, ``THRESHOLD`` 8, ``STATUS`` 0) and a transfer to the
  core starts when the reset ends. Until the transfer lands, the core keeps
  working with the previous values.
* Both together. The block starts as after power-up: the core issues
  nothing until the first transfer lands, with the reset values.

A transfer request that is already high when the core reset ends is
acknowledged without landing, and ``config_needed`` stays set. The
management reset takes effect up to three ``mgmt_clk`` cycles after its pin,
so at the minimum lengths the core can leave reset while a request from
before both resets is still high. Its values are never landed, and the
transfer that the management side starts after its own reset, or on
seeing ``config_needed``, carries the values that a read returns. The
transfer request is held low while the management side is in reset.

The first access after a reset ends may come in the first cycle: an
ingress descriptor is held by ``ing_ready`` until the block can take it,
and a register request is answered when the management domain is ready.
