Design review
=============

The plan was reviewed before design work by working concrete cases
through it: area and pin counts, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Each
fault below came with a failing case. The plan was fixed as stated, and
the last column names the test or run that shows the fix. A second
reading of the plan added S1 to S4. Bench runs are named by their
plusargs (``+test=NAME``) in ``tb/scheduler_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With one cluster enabled and its ready held low, the two-stage
       select still sees space at 127 entries and over-fills the queue; the
       tail overwrites an undispatched entry and the block hangs.
     - high
     - A queue has space only while its entry count plus the pick in the
       second select stage is below 128.
     - ``fill`` (clusters 0, 5, 10 and 15 each hold exactly 128 + 4,
       ingress backs off, every descriptor retires once); tile assertions
       on the count; the pipeline model's fault run without the rule
   * - R2
     - From a random start the root gates read idle and stay shut through
       reset, so gated flops keep random values and ports transfer
       during reset.
     - high
     - Every root gate is open in reset; the minimum reset covers the
       synchronizer, distribution flop, gate and reset edge.
     - ``reset_core``, ``reset_mgmt``, ``reset_both`` (no port transfers
       in reset); signoff gatesim from random starts and the four-state
       Icarus run come with the first full sign-off pass
   * - R3
     - Results wait on ``wb_*`` with ``wb_ready`` low after the credits
       have returned; the retire gate closes and the same results are
       taken again.
     - high
     - The retire gate also stays open while any buffer, output group or
       pipeline stage holds data, from flags on the free-running branch.
     - ``retire`` (writeback held across the end of a burst, each result
       leaves once); retire unit testbench with the gate fault planted
   * - R4
     - A reset of one domain after a mask write leaves the core and the
       register file with different masks, and an absent cluster gets work.
     - high
     - Leaving either reset transfers every register; the core mask resets
       to 0 until the transfer lands.
     - ``reset_core``, ``reset_mgmt``, ``reset_both`` (issue follows the
       value that a read returns)
   * - R5
     - A steal is granted while the thief still wins selections; the issues
       fill its dispatch buffer before the stolen descriptor arrives,
       which has no ready.
     - high
     - A thief has no issue in flight and takes none until its steal lands
       or is refused; the S2 stage drops a pick of a busy thief.
     - steal protocol and pipeline models (ownership, busy thief);
       ``steal`` (a burst meeting a grant at ten offsets, the thief block
       and thief pick cases); tile assertion
   * - R6
     - A stale or duplicate completion is written and retires as a newer
       sequence.
     - medium
     - Completions outside the issued window or already written are
       dropped and set a sticky error bit.
     - ``retire`` (duplicate, out-of-window and retired completions,
       completions at the tail, ``STATUS`` set and cleared, writeback
       clean)
   * - R7
     - A cluster with a heavy descriptor in its dispatch buffer showed no
       work and took every selection.
     - medium
     - Work counts from issue until the cluster takes the descriptor.
     - ``steal`` (heavy descriptor case); ``make model-check`` compares
       every cluster choice with the reference model
   * - R8
     - The retire unit's SRAM row leaves too few horizontal tracks for the
       completion heads.
     - medium
     - Two-step write select per half; SRAM placement chosen with a
       written track count at the worst cut.
     - the floorplan's cut count in ``flow/retire_unit/config.tcl``
       (1,545 tracks at the worst cut with the banks upright and a 50 um
       core, 1,373 with a 47 um core, about 3,100 at the middle); the
       turned banks of the first routed pass (2,497
       tracks) routed globally but stalled detailed routing at their pins.
       With the banks upright and less reserve on M4 and M6, the second
       pass had no overflow at 37.6% of resources and detailed routing
       ended at 0 violations (``runs/2026-12-23-second-pass.rst``). With the
       completion pins of half the clusters moved to the side edges, the
       fifth pass routed globally without overflow (M2 50.1%, M4 41.4%, M6
       40.1%) and detailed routing ended at 0 violations
       (``runs/2026-12-24-fifth-pass.rst``)
   * - R9
     - By the kit's notes the top alone drops 3 to 4.5% with each bump as
       one point and about 2.1% with points spread over the pads, so a
       split of 2% for the top and 1% per partition would not close over
       the SRAM columns.
     - medium
     - 2.5% for the top and 0.5% per partition at first, sources spread
       over each bump pad at a 50 um pitch, M9 widened over the SRAM
       columns. The routed top dropped far less than estimated and the
       retire unit more than 0.5%, so the locked limits are now 2.0% for
       the top and 1.0% per partition, with 3% per rail unchanged. The
       widened M9 straps (3.2 um) were over the kit's 2.0 um limit and
       are 2.0 um since the eighth pass.
     - signoff ir at every level, and ``make check-ir-sum`` for the
       per-rail sum of the top and the worse partition. Fourth pass: the
       top 0.80% VDD and 0.88% VSS, the tile 0.42% and 0.46%, the retire
       unit 0.55% and 0.58%, summed 1.35% and 1.46%. Fifth pass: the top
       0.71% and 0.57% (passes its 2.0%), the retire unit 0.615% and
       0.563% (passes its 1.0%, open against the 0.5% of that run),
       summed 1.32% VDD and 1.13% VSS against 3%. Those top figures gave
       the partitions no power (case S3). With each partition's own
       run's power the seventh pass's top read 9.25% VDD and 5.38% VSS,
       so the split does not close at the top, which stays open
       (``scheduler_top:ir``)
   * - R10
     - M8 straps landed along the tiles' M6 pins would cut every M7 track
       over a tile.
     - medium
     - The top lands on partition pins only by via stacks where M9 straps
       cross them.
     - top global route without overflow on M7 in the first routed pass;
       the M7 track count over a tile in ``plan.rst``. The fourth pass's
       top global route (``runs/2026-12-24-fourth-pass.rst``) ended with
       0 overflow on every layer, M7 at 22.46% of its 661,711 resources,
       and detailed routing ended with 0 violations. Over a tile (59.45 um
       wide) M7 has 928 tracks at its 0.064 um pitch, less the top's
       0.544 um M7 straps every 10.8 um (about 5% of them). In the fifth
       pass, with the retire unit's new completion pins, the first global
       route used 10.6% of M7's 659,563 resources, with 0 overflow on every
       layer, and detailed routing ended with 0 violations
   * - S1
     - A core reset of 4.4 ns can fall between two ``mgmt_clk`` edges, so
       the management side never starts a transfer and the core mask stays
       at 0.
     - high
     - Core reset sets a ``config_needed`` flag that only a completed
       transfer clears; the management side transfers whenever it sees
       the flag.
     - ``reset_core`` (minimum-length resets swept over every cycle of a
       transfer, traffic must resume with the read-back mask)
   * - S2
     - Software disables a cluster that still holds work and stops it; the
       work never completes and the reorder head stops the whole block.
     - high
     - A disabled cluster must still take and complete what is queued,
       buffered or in flight; ``DRAINED`` shows when it is empty.
     - ``mask`` (a masked cluster drains and ``DRAINED`` shows it)
   * - S3
     - The top's IR analysis has no load for the partitions, so the top's
       check measures little more than the top's own cells.
     - medium
     - The top's grid is loaded at each partition's M6 supply pins with
       that partition's full power, SRAMs included.
     - ``signoff run --only levels,power,ir`` on the seventh pass: "each
       queue_tile counts with the 57.81 mW of its own run", "each
       retire_unit counts with the 33.83 mW of its own run", 265.1 of the
       276.2 mW in the partitions. The drop is then far over the top's
       2.0% (``scheduler_top:ir``, see R9)
   * - S4
     - All-zero descriptors tie every work total; a fixed-order minimum
       piles them onto one or two clusters and the rate falls to about
       0.5 per cycle.
     - medium
     - Equal work is broken by fewest pending descriptors, then by a
       rotating order that advances at every issue.
     - ``workload`` (an all-zero stretch must keep 1.0 per cycle);
       ``make model-check``
