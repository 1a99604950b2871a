Scan shift and four-state checks
================================

Every flop of the block is a scan flop. The flow swaps each DFFHQN for the
SDFH of the same drive after the power grid, and stitches the chains by
location after global placement. The ASAP7 SDFH has only an inverted
output, so each flop inverts the bit it shifts. Each partition has 8 chains
on ``core_clk``. The top has 8 chains on ``core_clk`` and one on
``mgmt_clk`` of its own, and it passes each partition's chains to its own
pins (tile ``t`` on ``scan_in[16+8t:9+8t]``, the retire unit on
``scan_in[48:41]``), so a flat top carries all 49 chains. Every clock gate
takes ``scan_en`` as its test enable.

The resets are synchronous. Both are synchronized in their own domain, and
each root clock gate is open while its partition is in reset, so that a
reset of the minimum length clears every control flop from any start.

We check both properties in simulation, because neither is covered by
sign-off: the scan chains must shift, and no control output may be unknown
after a reset from an unknown start.

Scan shift
----------

``tests/scan_shift/scan_check.py LEVEL`` reads the level's netlist (by
default the flow's final netlist, ``build/LEVEL/final.v``), and at the top
the partitions' netlists as well, since the top's netlist holds them as
cells. It also reads the level's flow settings (``scan_chains``,
``sync_first_stage``), the chain lengths that the stitch step printed in
its log, the kit's Verilog cell models and the SRAM models in
``rtl/models``.

The chains are first traced in the netlist. From each ``scan_out`` bit the
trace walks back through buffers and inverters, then from each flop's
``QN`` to its ``SI``, until it meets an input port. The trace must hold
these rules:

* chain ``i`` starts at ``scan_in[i]``, and contains at least one flop
* every SDFH is on exactly one chain, and no other flop type is left
* the ``SE`` pin of every scan flop comes from ``scan_en`` through
  buffers and an even number of inverters
* all flops of a chain share one clock port, traced through buffers and
  clock gates, and it is the clock that the flow settings give the chain
* all flops of a chain belong to one level
* the length equals the one in the stitch log of the level that owns the
  chain
* no synchronizer first stage is the last flop of a chain

The flow leaves no flop off the chains on purpose. A synchronizer first
stage is a flop whose name in the flow's database matches the level's
``sync_first_stage`` as Tcl's ``regexp`` reads it, and the check lists
where each one sits. The setting must be readable and match every flop of
a ``meta`` register (the first stage of ``sync_2ff`` and ``reset_sync``),
and the number of first stages on chains must equal the number in the
netlist.

The netlist is then shifted in Icarus. A generated wrapper drives both
clocks from one clock, holds ``scan_en`` high and sets every other input,
the resets included, to unknown. A partition's reset comes from a
distribution flop of the top that is itself on a chain, so no clock gate
or chain may depend on a functional value. Each chain gets a walking one
in zeros, then a walking zero in ones, together longer than the longest
chain, then 32 pseudo-random bits. The walking bit sits at a different
place for each chain. The output of each chain is sampled once per cycle,
and exactly one delay and one polarity must carry the whole stream from
``scan_in`` to ``scan_out``. They must equal the traced length and its
parity (one inversion per flop and per inverter).

The simulation uses the kit's models with two changes in a copy. Flops
and latches get a clock-to-output delay of 20 ps, because every model has
zero delay and a flop whose clock passes more buffers than its neighbour's
otherwise takes the neighbour's new value. Without it, the netlist of
``queue_tile`` after clock tree synthesis shifted 349 to 356 cycles
instead of 356 or 357. The gates that only feed timing-check conditions
are left out, since Icarus does not evaluate those checks, and they
doubled the run time. Cells of other threshold flavours use the RVT
models, the only ones that the kit ships.

Four-state reset
----------------

``tests/four_state/four_state.py LEVEL`` builds the level's RTL from its
design description with one testbench of ``tests/four_state`` in Icarus
(``-g2012``). Icarus starts every variable and memory at X and has no
option that initializes registers, and each bench fails unless the control
outputs are unknown before the first clock edge. The clock gate cell comes
from the kit's model.

The resets are applied as the Interface note, section Clocks and resets,
states their minimum, less the one cycle that it gives to sampling at the
pin:

.. list-table::
   :header-rows: 1

   * - level
     - reset
     - applied
   * - top
     - ``core_rst_n``
     - low from time 0 over 7 rising edges of ``core_clk``, released
       0.3 period after the edge
   * - top
     - ``mgmt_rst_n``
     - low from time 0 over 3 rising edges of ``mgmt_clk``, released
       0.3 period after the edge
   * - partitions
     - ``core_rst_n``
     - low from time 0 over 7 rising edges, released just after an edge,
       as the top's distribution flop drives it

Clocks run throughout. Inputs are idle: every valid low, every cluster and
the writeback engine ready, data at zero, scan off. After the reset the
bench checks the outputs at every falling edge of ``core_clk`` for 200
cycles in a partition and 300 at the top. The top then reads ``MASK``,
``THRESHOLD``, ``STATUS`` and ``DRAINED`` with the four-phase handshake,
and the checks go on during the reads. The queue tile's root clock gate
is shut in idle, so flops behind it that reset left unknown would not
show. Its bench raises ``wake`` for 4 cycles at cycle 100, which opens the
gate with no transfer behind it.

Control outputs must be 0 or 1 in every cycle. They are the outputs that
a receiver acts on without a qualifier: handshakes, strobes, counts and
status flags. Data outputs may be unknown while their qualifier is low,
and must be known while it is high.

.. list-table::
   :header-rows: 1

   * - level
     - control outputs
     - data outputs and their qualifier
   * - ``queue_tile``
     - ``disp_valid``, ``steal_resp_valid``, ``steal_resp_ok``,
       ``stat_take``, ``stat_head_read``
     - ``disp_desc`` by ``disp_valid``, ``steal_resp_queue``,
       ``steal_resp_desc`` and ``steal_resp_weight`` by
       ``steal_resp_valid``, ``stat_take_weight`` by ``stat_take``
   * - ``retire_unit``
     - ``cmpl_ready``, ``wb_valid``, ``ret_count``, ``drop_error``
     - ``wb_data`` and ``wb_seq`` by ``wb_valid`` lane
   * - ``scheduler_top``
     - ``ing_ready``, ``cl_disp_valid``, ``cl_cmpl_ready``, ``wb_valid``,
       ``reg_ack``
     - ``cl_disp_desc`` by ``cl_disp_valid``, ``wb_data`` and ``wb_seq``
       by ``wb_valid`` lane, ``reg_rdata`` by ``reg_ack``

``steal_resp_ok`` is counted as control because it is a reset flag of its
own. ``scan_out`` is left out.

Icarus 13 aborts on the member selects of the unpacked tag array in
``sched_window``. That one module is therefore read by Yosys
(``read_slang``, ``proc``) and written back as plain Verilog for the run,
with a guard that stops the run if the top instantiates it with another
``WINDOW_DEPTH``. Its if-else statements become multiplexers, which pass
an unknown select on as unknown, where the RTL takes the else branch.

With ``--netlist`` the same benches run on a netlist, with the kit's
models as in the scan shift and a wrapper that gives the netlist's
escaped bus bits vector ports. At the top the partitions' netlists are
read too.

Results
-------

The scan shift ran on netlists written from the placed databases of the
partitions, because no final netlist exists yet. For the top, no placed
database existed, so a placement was built in a scratch folder with the
committed flow scripts, from the partitions' placed databases and views
written from them. That netlist is not the flow's, but it has the flow's
chains. The partitions' netlists after clock tree synthesis also passed.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - lengths
     - scan flops
     - off chains
     - shift
     - run
   * - ``queue_tile``
     - 8
     - 356 (3), 357 (5)
     - 2,853
     - 0
     - pass, 781 cycles
     - 13 to 15 s
   * - ``retire_unit``
     - 8
     - 525 (1), 526 (7)
     - 4,207
     - 0
     - pass, 1,120 cycles
     - 20 to 25 s
   * - ``scheduler_top``
     - 49
     - own: 358, 359 (7), 134 on ``mgmt_clk``; tiles and retire unit as
       above
     - 18,624 (3,005 own)
     - 0
     - pass, 1,120 cycles
     - 2 to 2.5 min

At the top 22 synchronizer first stages are on chains, as many as the
netlist holds: the core reset synchronizer and the core side of the
transfer request on ``core_clk`` chains, and the management reset, the 16
``DRAINED`` flags, the error flag, the acknowledge and the configuration
flag on the ``mgmt_clk`` chain. None is last on its chain (twelfth pass).
The partitions have none.

The four-state run passed on the RTL of every level, in under 3 s in all.
The top read ``MASK`` 0xFFFF, ``THRESHOLD`` 8, ``STATUS`` 0 and
``DRAINED`` 0xFFFF. Both partitions passed on their placed and final
netlists. The top failed on its synthesized netlist, on the scratch
placement and on its final netlist alike, in the ``DRAINED`` read:

::

    read register 3: 0000xxxx
    FOUR-STATE FAIL scheduler_top: 9 unknown values in 388 cycles after reset

The cause is the order in which the two domains leave reset. The
management reset reaches ``xfer_req`` on the third rising edge of
``mgmt_clk`` (12.5 ns), but the core leaves reset at 11.7 ns, and the
core side of the request synchronizer has no reset. In the final netlist
``request & ~landed`` is therefore unknown at the core edge of 12.8 ns,
and ``core_mask``, ``core_threshold``, ``config_needed`` and the
acknowledge delay load unknowns. The transfer that the management side
starts after its reset lands at 30.6 ns and makes them known again. By
then ``thief_busy`` and ``victim_busy`` are unknown (from 13.9 ns). They
are cleared only by a steal answer, and its valid is unknown too, so
``drained_now`` stays unknown and ``DRAINED`` reads ``0000xxxx`` until
the end of the run. The RTL run hides all of this because an unknown
``if`` condition takes the else branch, which leaves the mask at 0.

Nothing else is behind the failure. On the same final netlist the run
passed, with ``DRAINED`` 0xFFFF, in each of these cases:

* the core side of the crossing forced to 0 until the first management
  reset edge,
* the same forced to 1,
* ``core_rst_n`` held for 20 cycles, so that the management domain is
  reset first,
* the crossing driven as ``xfer_req & mgmt_rst_sync_n``, which is 0 from
  the second ``mgmt_clk`` edge of the reset.

With either forced value the core mask stayed 0 until the management
side's transfer landed. A request that holds its value gives
``request & ~landed`` = 0 on silicon, so at this reset timing the failure
is the netlist's pessimism about a flop that has not yet been reset.
Silicon can land the unreset ``hold_mask`` only if the management side
raises ``xfer_req`` before its reset takes effect and late enough that
the core's first synchronizer stage samples the rise at or after the
edge before its first active edge.

The request into ``u_core_config`` is now ``xfer_req & mgmt_rst_sync_n``,
so it is 0 from the second ``mgmt_clk`` edge of a management reset, one
cycle before ``xfer_req`` itself clears. The bench's ``reset_both`` runs
end with a case for it: both resets go low, the core leaves reset first,
and the management reset is released for exactly one ``mgmt_clk`` edge and
then held for 24 more. A register write that is pending at that edge
starts a transfer as the reset synchronizer falls again. With the plain
connection the core lands the mask and offers work while the management
side is still in reset, and both runs fail::

    BENCH FAIL dispatch offer 0001 before the management reset was released,
    after a reset of both domains (core cycle 10192, 11323.867 ns)

With the gate the bench passes all 16 runs. On the synthesized top
netlist, with the partitions' final netlists, the four-state run fails
without the gate (the same nine unknown values) and passes with it. The
top's final netlist has not yet been rebuilt with the gate. One weakness
is left. In that
case ``mgmt_rst_sync_n`` falls on the same ``mgmt_clk`` edge on which
``xfer_req`` rises, so the AND can pass a pulse as short as the
difference of the two flops' clock-to-output delays, which the first
synchronizer stage may catch. The bench runs without delays and cannot
show it. Taking the gate from a flop of its own would remove it.

Faults
------

Each check was seen to fail on a copy with one fault. The scan cases are
made by the script from the netlist at run time (``--case``), on the
level's own chain 0, and the four-state cases are patches of the RTL
under ``tests/cases/four_state``.

.. list-table::
   :header-rows: 1

   * - case
     - fault
     - first miss reported
   * - ``broken_chain``
     - ``SI`` of flop 179 of the tile's chain 0 tied low
     - ``MISS broken: chain 0: tied to 0 after 178 flops``, and the shift
       finds no delay
   * - ``swapped_flops``
     - ``SI`` of flops 179 and 180 of chain 0 exchanged
     - ``MISS off-chain``: flop 179 loops on itself, and chain 0 is 355
       flops against 356 stitched
   * - ``gate_test_low``
     - test enable of the tile's root clock gate tied low
     - ``MISS shift``: no delay fits on any of the 8 chains, while the
       trace passes
   * - ``sync_last``
     - the top's first stage ``u_core_config.u_request_sync.meta`` moved
       to the end of its chain
     - ``MISS sync-last``: it is the last flop of chain 5
   * - ``sync_off_chain``
     - the same first stage taken off its chain
     - ``MISS sync-count``: 21 first stages on chains, 22 in the netlist
   * - ``queue_tile_level_no_reset``
     - no reset of ``level`` in the dispatch buffer
     - ``disp_valid`` unknown from cycle 102, after the wake; without the
       wake this case passed
   * - ``retire_unit_read_pointer_no_reset``
     - no reset of the output queue's ``read_pointer``
     - ``wb_valid`` unknown from cycle 0
   * - ``scheduler_top_reg_ack_no_reset``
     - no reset of ``reg_ack``
     - ``reg_ack`` unknown from cycle 0

Make targets
------------

.. list-table::
   :header-rows: 1

   * - target
     - runs
   * - ``check-scan``
     - the scan shift of all three levels on their final netlists
   * - ``check-four-state``
     - the four-state run of all three levels on the RTL
   * - ``check-four-state-gates``
     - the four-state run of all three levels on their final netlists
   * - ``check-scan-cases``
     - the three scan cases on the tile and the two synchronizer cases on
       the top; each must be reported
   * - ``check-four-state-cases``
     - the three RTL cases; each must be reported

Each target fails on any miss. A missing netlist, log or tool, a crash and
a time-out fail too, with exit code 2 from the script. The netlists can be
named with ``SIM_NETLIST_LEVEL``, the folder of the stitch logs with
``SIM_BUILD``, and the scratch folder with ``SIM_DIR`` (default
``build/own_checks``). Each simulation runs on one thread.

Not covered
-----------

* Capture cycles are not simulated, and the shift at 100 MHz is a matter
  of the ``shift`` constraints, not of this zero-delay run.
* The four-state runs see idle inputs only, so an unknown that needs
  traffic to reach an output is not seen. At the top no partition's root
  gate opens in idle.
* The RTL run takes an unknown ``if`` condition as false, and the
  gate-level run is pessimistic wherever logic would mask an unknown.
  The top's finding above shows both.
* ``check-scan`` and ``check-four-state-gates`` fail until the flow writes
  the final netlists.

Scan enable timing
------------------

Every SE pin of a scan flop (SDFH) and the test enable of every clock gate
(ICG, pin ``SE``) is driven from ``scan_en``. Sign-off must time each of
these pins from the port, setup and hold, in at least one of its modes,
and every such path must meet timing. ``func`` holds ``scan_en`` at 0 by
case analysis, so at present only ``shift`` times them, with the port
budget of that mode (3.5 ns at the partitions, 3 ns at the top, where the
management chain's flops take it against ``mgmt_clk``).

``tests/scan_enable/scan_enable_timing.tcl`` runs one OpenROAD session
for each level and mode, because constraints cannot be unloaded. It loads
the level's database with the flow's ``load_stage``, with the mode's SDC
in place of the flow's, and reads the stage's parasitics for SS and FF
(``final.spef``), or estimates them from the placement at a stage without
them. For every SE pin it takes the worst setup and hold path from the
port ``scan_en`` (``find_timing_paths``, one path per pin and path group,
over both corners). A path that is unconstrained, has no capture clock
or has no finite slack does not count as timed. Each session writes
``pins.txt`` (every SE pin with its setup and hold slack, or ``-``),
``summary.txt`` and the five worst paths of each check (``setup.rpt``,
``hold.rpt``).

``tests/scan_enable/collect.py`` joins the sessions of a level. The level
misses, with exit code 1 and one ``MISS`` line for each miss, when:

* an SE pin has no timed setup path in any mode, or no timed hold path in
  any mode (the pins are listed in ``untimed.txt``)
* a setup or hold slack from ``scan_en`` is negative in some mode (the
  worst pin and the count are given)

It fails with exit code 2 (``CANNOT RUN``) on a session that ended with
an error or a time-out, an error line in a session's log, a missing or
unparsed summary or pin list, a pin list that disagrees with its summary,
and on modes that list different SE pins. The output is in
``build/scan_enable``, under ``levels/LEVEL``, ``flat`` and ``cases``.

At the top the partitions are macros with Liberty views, so the SE pins
inside them are judged at their own level. They are judged once more in
the flat design: ``check-scan-enable-flat`` loads the top flat as the
flat timing check does (Flat timing and clock arrival, section How the
design is read), with the top's ``func`` and ``shift`` constraints at SS
and FF, and the collector judges the four runs together. A miss of the
flat loading itself, such as a cell without Liberty or a driver without
parasitics, stops the session.

Bad input
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - input
     - expected
   * - ``shift_held``
     - the tile with its ``func`` constraints and the shift constraints
       that hold the scan enable high
       (``set_case_analysis 1 [get_ports scan_en]``), kept in
       ``tests/cases/scan_enable/queue_tile.shift_held.sdc``
     - exit 1 and ``MISS queue_tile: N of N SE pins have no timed setup
       path from scan_en in any run``

The case file is a copy, so it sources the tile's common SDC from
``flow/sdc`` by its path in the repository.

Make targets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - runs
   * - ``check-scan-enable``
     - all three levels on ``SCAN_ENABLE_BUILD/LEVEL/SCAN_ENABLE_STAGE.odb``
   * - ``check-scan-enable-cases``
     - the ``shift_held`` case on the tile's database; the target fails
       unless the case is caught
   * - ``check-scan-enable-flat``
     - the flat top from ``SCAN_ENABLE_FLAT_INPUT`` (by default
       ``FLAT_INPUT``), runs ``func.SS func.FF shift.SS shift.FF``
   * - ``check-scan-enable-ci``
     - the tile and its case on ``6_scan_stitch``, the stage that CI builds

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - use
   * - ``SCAN_ENABLE_BUILD``
     - ``build``
     - the folder of the levels' databases, views and parasitics
   * - ``SCAN_ENABLE_STAGE``
     - ``final``
     - the stage read at every level
   * - ``SCAN_ENABLE_LEVELS``
     - all three
     - the levels of ``check-scan-enable``
   * - ``SCAN_ENABLE_OUT``
     - ``build/scan_enable``
     - sessions, reports and summaries
   * - ``SCAN_ENABLE_THREADS``
     - 3
     - threads of each level session
   * - ``SCAN_ENABLE_TIMEOUT``
     - 3600
     - seconds for each level session

The flat sessions take ``FLAT_THREADS`` and ``FLAT_TIMEOUT``. ``load.tcl``
reads the level's settings and the partitions' views under ``flow`` and
``build`` of the working folder, so the level sessions run in
``SCAN_ENABLE_OUT/root``, where both are links, to this repository's
``flow`` and to ``SCAN_ENABLE_BUILD``.

Results
~~~~~~~

We ran the check on the twelfth pass (the flow built at ``4bc381b``,
constraints of ``5603ed3``), on the final databases with their extracted
parasitics, and flat on sign-off's netlists and parasitics. ``func`` times no SE pin at
any level, and ``shift`` times every one, setup and hold. At the top
both ``core_clk`` and ``mgmt_clk`` appear as path groups.

.. list-table::
   :header-rows: 1

   * - level
     - SE pins (scan flops, clock gates)
     - worst setup slack (ps)
     - worst hold slack (ps)
   * - ``queue_tile``
     - 2,870 (2,853, 17)
     - 4,610.8
     - 56.8
   * - ``retire_unit``
     - 4,224 (4,207, 17)
     - 4,823.7
     - 12.1
   * - ``scheduler_top``
     - 3,017 (3,005, 12)
     - 5,192.6
     - 54.0
   * - flat, ``shift.SS``
     - 18,721 (18,624, 97)
     - 4,015.3
     - 155.4
   * - flat, ``shift.FF``
     - 18,721 (18,624, 97)
     - 5,347.6
     - 90.6

The ``shift_held`` case was caught on the tile's final database and on
``6_scan_stitch`` (2,870 of 2,870 SE pins without a timed setup path, and
the same for hold). The same file without its ``set_case_analysis`` line
passed. With 3 threads the three levels took 4.5 minutes, the four flat
runs 8.5 minutes and ``check-scan-enable-ci`` about 80 seconds.

Limits
~~~~~~

* Only the paths from ``scan_en`` to SE pins are judged. The scan data
  paths and the slew of the enable tree are left to sign-off.
* One path per pin and path group is kept, the worse of the rising and
  falling enable.
* The modes are listed in ``mk/checks_scan_enable.mk``, not read from the
  sign-off configuration, so a new mode must be added there.
* The flat runs have no bad input of their own. They share the judging
  code with the level runs, whose case covers it.
