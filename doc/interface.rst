Interface
=========

Frascati-SCHED receives tile descriptors from the prefetcher, issues each
one to one of 16 MAC clusters, and returns the clusters' results to the
writeback engine in issue order. This note gives what is seen at the
ports and registers. The cycle behaviour behind the ports is in
``microarchitecture.rst``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``core_clk``
     - in
     - 900 MHz (1.111 ns); every port except the register port is on it
   * - ``mgmt_clk``
     - in
     - 200 MHz (5.0 ns), asynchronous to ``core_clk``; the register port
   * - ``core_rst_n``
     - in
     - core reset, active low, may be asserted at any time
   * - ``mgmt_rst_n``
     - in
     - management reset, active low, may be asserted at any time

Each reset is synchronized in its own domain and must be held low for at
least the minimum length below, with its clock running. The clusters must
be reset with ``core_rst_n``, so that no completion from before a core
reset arrives after it.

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
     - description
   * - ``ing_valid``
     - in
     - 1
     - descriptor valid
   * - ``ing_ready``
     - out
     - 1
     - ready, from a flop
   * - ``ing_desc``
     - in
     - 128
     - descriptor

A descriptor transfers in a cycle in which ``ing_valid`` and ``ing_ready``
are both high. The block accepts one descriptor per cycle while it has
credits and queue space. Descriptors are issued heaviest first from a
window of ``WINDOW_DEPTH`` entries (4), oldest first among equal weights,
and an entry passed over ``2*WINDOW_DEPTH`` times issues next. The
sequence counts issues, not arrivals.

Cluster ports (west and east edges)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``cl_disp_valid``
     - out
     - 16
     - dispatch valid, bit c for cluster c
   * - ``cl_disp_ready``
     - in
     - 16
     - dispatch ready
   * - ``cl_disp_desc``
     - out
     - 2048
     - descriptor for cluster c in ``[128c+127:128c]``, sequence included
   * - ``cl_cmpl_valid``
     - in
     - 16
     - completion valid
   * - ``cl_cmpl_ready``
     - out
     - 16
     - completion ready, from a flop
   * - ``cl_cmpl_data``
     - in
     - 1152
     - completion of cluster c in ``[72c+71:72c]``

Clusters 0 to 7 are on the west edge and 8 to 15 on the east edge, cluster
0 and cluster 8 at the north end. Both ports are valid/ready: a transfer
happens in a cycle with valid and ready high. A cluster takes its
descriptors in issue order of its own queue, except that a descriptor
stolen from another cluster's queue can arrive between them.

A cluster is chosen for each descriptor by least queued work: the sum of
the weights of the descriptors issued to it (or stolen by it) and not yet
taken at its port. Equal work goes to the cluster with fewer such
descriptors, then by a rotating order. A cluster is left out while its
``MASK`` bit is 0 or its queue of 128 entries is full.

A cluster whose queue and dispatch buffer are empty can take work from the
tail of the fullest queue if that queue holds at least ``THRESHOLD``
entries. Without contention the stolen descriptor is valid at the idle
cluster's port at most 12 cycles after its last descriptor was taken.

``cl_cmpl_ready`` is low while no sequence is outstanding and the retire
unit is empty.

Writeback port (south edge)
---------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``wb_valid``
     - out
     - 4
     - lanes valid, always contiguous from lane 0
   * - ``wb_ready``
     - in
     - 1
     - the writeback engine takes every valid lane
   * - ``wb_data``
     - out
     - 256
     - result of lane l in ``[64l+63:64l]``
   * - ``wb_seq``
     - out
     - 32
     - sequence of lane l in ``[8l+7:8l]``

Results leave in sequence order, lane 0 the oldest, up to four per cycle.
The valid lanes transfer together in a cycle in which ``wb_ready`` is high,
and are held unchanged until then. A completion of the oldest outstanding
sequence that arrives with space at the output leaves the reorder buffer
in the cycle after it is written.

Register port (north edge, ``mgmt_clk``)
----------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``reg_req``
     - in
     - 1
     - request, held until ``reg_ack`` is high
   * - ``reg_ack``
     - out
     - 1
     - acknowledge
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 4
     - register address
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high

The port uses a four-phase handshake. The host raises ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them until
``reg_ack`` rises. It then drops ``reg_req``, and ``reg_ack`` falls in the
next cycle. A new request may start once ``reg_ack`` is low. A read is
acknowledged in the cycle after the request is seen. A write to ``MASK``,
``THRESHOLD`` or ``STATUS`` is acknowledged only when the core holds the
new value, which takes a register transfer across the clock domains
(about 2 ``mgmt_clk`` and 3 ``core_clk`` cycles each way).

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
     - least entries of a queue that can be stolen from; 0 disables
       stealing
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
     - 
     - bit c: nothing is issued to cluster c and not yet taken, no
       selection of it is in progress and no steal to it is in flight
   * - 4 to 15
     - 
     - 
     - 
     - 
     - read as 0, writes ignored

Unused bits read as 0. ``DROP_ERROR`` and ``DRAINED`` reach the register
port through two-flop synchronizers. A ``DRAINED`` read that starts after
the ``reg_ack`` of the ``MASK`` write that disabled a cluster reflects every
issue made before the new mask took effect.

Disabling a cluster
~~~~~~~~~~~~~~~~~~~

Clearing a ``MASK`` bit stops new issues to that cluster and stops it from
stealing. Work that is already queued, buffered or in flight for it is
still dispatched, and its queue can still be stolen from. The cluster must
keep taking descriptors and returning completions until ``DRAINED`` shows
it empty; only then may software stop it.

Scan ports (north edge)
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``scan_en``
     - in
     - 1
     - shift enable; also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 49
     - chain inputs
   * - ``scan_out``
     - out
     - 49
     - chain outputs

Chains 7 to 0 are the top's ``core_clk`` chains, chain 8 its ``mgmt_clk``
chain, chains ``16+8t`` to ``9+8t`` those of queue tile ``t``, and chains
48 to 41 those of the retire unit. Shift runs both clocks at 100 MHz with
``scan_en`` high. ``scan_en`` must be low in functional operation.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - A queue's SRAM read port is wanted by the head refill and a steal in
       the same cycle
     - The steal reads; the head refill waits one cycle. The dispatch
       buffer still has its remaining entries, so the port sees no gap
       while the buffer holds two or more.
   * - An enqueue and a steal fall on one queue in the same cycle
     - The steal takes the descriptor being enqueued, which is the newest.
       The SRAM is neither written nor read.
   * - A steal reaches a victim whose queue has fallen below
       ``max(THRESHOLD, 2)``
     - The steal is refused and the thief is free to take issues again.
   * - Two clusters become thieves in the same cycle, one victim
     - One grant per cycle, to the lowest thief after a rotating start. A
       victim has at most one steal in flight, so the second thief waits
       for that steal to finish or turns to another victim.
   * - A completion whose sequence is not outstanding (outside the issued
       window) or already completed and not yet retired
     - It is dropped, ``STATUS.DROP_ERROR`` is set, and the writeback
       stream is unchanged. Its cluster buffer entry is freed.
   * - Two clusters complete sequences of the same bank in one cycle
     - The bank takes one per cycle; the other waits in its cluster's
       buffer, and that cluster's ``cl_cmpl_ready`` may fall. Each half
       (clusters 0 to 7, 8 to 15) offers a bank a new completion at most
       every other cycle, so one cluster alone completes at most one
       descriptor every two cycles.
   * - A register write during ``mgmt_rst_n``
     - Not taken: ``reg_ack`` stays low until the management domain leaves
       reset, after which the host must repeat the request.
   * - A register write during ``core_rst_n`` only
     - Taken; ``reg_ack`` rises only after the core leaves reset and the
       transfer that carries the value lands.
   * - A register write while another transfer is in flight
     - The write is held; its own transfer starts when the previous one
       ends, and ``reg_ack`` follows it.
   * - ``MASK`` changes while selections are in progress
     - A selection made before the new mask lands can still issue one
       descriptor to a cluster that the new mask disables. ``DRAINED`` of
       that cluster stays 0 until it is taken.
   * - ``THRESHOLD`` is lowered to 1
     - A victim still refuses below 2 entries, so a queue's last entry is
       never stolen.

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
seeing ``config_needed``, carries the values that a read returns.

The first access after a reset ends may come in the first cycle: an
ingress descriptor is held by ``ing_ready`` until the block can take it,
and a register request is answered when the management domain is ready.
