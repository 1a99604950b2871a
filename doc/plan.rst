Frascati-SCHED plan
===================

Frascati-SCHED is the work scheduler and reorder unit of one quadrant of
the sparse inference accelerator. It takes one 128-bit tile descriptor per
cycle from the prefetcher, issues the heaviest descriptor of a small
window to the least-loaded of 16 MAC clusters, lets idle clusters take
work from the fullest queue, and returns the clusters' results to the
writeback engine in issue order. It runs at 900 MHz in ASAP7.

The ports and registers are specified in the Interface note, the cycle
behaviour in the Microarchitecture note, the port budgets of the
partitions in Port budgets and the formal models in Protocol models.
What the quadrant needs to place the block is in Chip integration.

Partitions
----------

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - contents
     - planned cells
     - macros
   * - ``scheduler_top``
     - 1
     - ingress skid, window, cluster select, counters, credits, steal
       arbiter, register file and crossing, reset synchronizers
     - 18,268 of its own (first estimate 15,000)
     - none
   * - ``queue_tile``
     - 4 (``u_queue_tile0`` to ``u_queue_tile3``)
     - four queues of 128 entries, four dispatch buffers of four entries,
       steal victim and thief paths, status reports, root clock gate
     - 20,000
     - 8 x ``fakeregfile_128x64``
   * - ``retire_unit``
     - 1 (``u_retire``)
     - 16 two-entry completion buffers, bank write select, 256-entry
       reorder buffer, head advance, output stage, root clock gate
     - 18,000
     - 4 x ``fakeregfile_64x64``

The window depth sets the top's area and not its rate. We planned 8
entries and accept 4 to 16. At the first synthesis the top's own logic
came to 18,268 cells at a depth of 4, 20,148 at 8 and 23,937 at 16, so the
depth is 4, the nearest to the statement's estimate of 15,000. The rest
of the difference is in the per-cluster counters, the 16-way comparators
and the steal arbiter, which the timing fixes made wider. The top's
estimate is therefore corrected to 18,268 cells of its own at depth 4. No
function was cut to reach a size. The tile (13,678 cells at first
synthesis) and the retire unit (16,822) came in under their estimates of
20,000 and 18,000, because the dispatch buffers and completion buffers
are plain flop arrays with little logic around them.

The whole block is on its estimate. At the first placement the tile
placed 16,217 standard cells, the retire unit 20,374 and the top 27,462
after its timing fixes, so all levels together, with the tile counted
four times, placed about 112,700 cells against the statement's 113,000.
The routed levels hold more (about 134,800 in the fourth and fifth
passes), with the completion wires' repeaters, the clock trees and the
hold buffers.

Sustained rate
--------------

The block must accept and issue one descriptor per cycle. Three loops
decide that rate, and each closes in one cycle:

* The window inserts the new descriptor and removes the issued one in the
  same cycle, so it accepts and issues one per cycle.
* The cluster select is a two-stage pipeline that produces a pick every
  cycle. The space rule counts the pick in the second stage, so a queue
  is never over-filled (review finding R1).
* The retire head advances over up to four sequences per cycle, and the
  writeback port takes up to four per cycle.

Credits bound the loop from issue to retire. A descriptor spends about 15
cycles in the block on its way (issue, SRAM write and read, dispatch
buffer, completion buffer, bank select, head advance, credit return), so
256 credits sustain one issue per cycle as long as a cluster answers in
under about 240 cycles on average. Queue space (16 x 128 entries) is much
larger than the 256 outstanding sequences, so a queue fills only when few
clusters are enabled or a cluster stops taking work.

Floorplan
---------

The die is twice as tall as wide and sits in the quadrant's center
column. The ingress, register and scan pins and ``core_clk`` are on the
north edge, clusters 0 to 7 on the west edge and 8 to 15 on the east edge
(cluster 0 and cluster 8 at the north end, each cluster's dispatch and
completion pins together in its own slot), and the writeback port on the
south edge.

.. list-table::
   :header-rows: 1

   * - item
     - size or rule
   * - die
     - 190.67 x 379.35 um, height set by two tile rows,
       the retire unit and the channels, width by half the height
   * - ``u_queue_tile0``, ``u_queue_tile1``
     - west column, north and south, R0
   * - ``u_queue_tile2``, ``u_queue_tile3``
     - east column, north and south, MY of the same abstract
   * - ``u_retire``
     - across the south, under both tile columns
   * - top logic
     - the center column between the tile columns: ingress and window at
       the north end, select and steal logic in the middle
   * - channels
     - 10 um to the die edge (port buffers) and 10 um between
       partitions, within the specification's 12 um. At 8 um the rows
       left between the halos were too short for an M6 strap, and the
       power grid could not reach them
   * - queue tile
     - 59.5 x 142.3 um at 54% starting utilization (cells, taps and SRAMs
       over the core), eight SRAMs in two columns of four on the inner
       half, queue q's pair in row q beside cluster q's dispatch pins. The
       6 um gap between the columns keeps no rows, because the east
       column's pins face into it and must reach the logic over M5 and M6
   * - retire unit
     - about 165.6 x 49.4 um at 54%, 47 um core height, the four SRAMs upright
       (R0) in one row across the middle, pins facing west

The die measured 72,332 um2 in the fifth pass. The top's limits hold it
to at most 72,400 um2, which leaves 68 um2, about one 0.27 um row across
the die's width.

The tile's core width follows from its first synthesis at 54%. A tile is
the same abstract in all four places, so its pins are on the outer edge for
the dispatch ports (queue q in row q) and on the inner edge for the
``enq_*``, ``steal_*``, ``stat_*`` and ``wake`` ports that face the top's
center column. The east tiles are its mirror image, so their inner edge
faces the center too.

The retire unit was first sized at 40 um tall, which made it 175 um wide
and too wide for a 2:1 die. At 44 um it was 161 um wide. The completion
buffer entries then lost their clock gates (see the microarchitecture),
and their enable multiplexers added about 15% of cell area, so the core
became 50 um tall and 155 um wide. That left channels of 16.2 and 15.9 um
beside the unit, since the die's width follows from its height. At 48 um
the unit came out 162.8 um wide and would still leave 12.3 um, so the core
is now 47 um tall (eighth pass). With the tiles and channels unchanged the
die is 189.16 x 376.38 um, and the channels beside the unit are 10.58 um
(west) and 10.21 um (east), as built in the ninth pass.

The completion pins of the clusters beside the upper tiles (0 to 3 and 8
to 11) are on the north edge, under the lower tile of their column. Their
buses turn in the channel between the two tiles and come straight down
over the lower tile on M7. The pins of the clusters beside the lower tiles
(4 to 7 and 12 to 15) are on the west and east edges, so those buses stay
in the edge channel and enter from the side. With every completion pin on
the north edge, all 592 buses of a column had to turn in the 10 um
channel above the unit, and the router took many of them far around it.

Routing capacity
~~~~~~~~~~~~~~~~

The retire unit's worst vertical cut runs through a bank and its halos.
With the banks upright, a bank and its halos block 32 um of the 47.25 um
core height, which leaves 423 M2 tracks, 317 M4 tracks and 633 M6 tracks
(after the straps), or 1,373 horizontal tracks at the worst cut. About 1,200
completion and read-data wires cross the middle of the unit, where no bank
stands and the cut has about 3,100 tracks. A cut through bank 1 or bank 2
carries only the wires of the clusters beyond it (review finding R8).

The banks were first turned (R270), which left 2,497 tracks at the worst
cut. That placed the banks' pins, small M4 squares 0.096 um apart, in a row
along their north edge, where each could be reached only by a via whose M4
landing broke the end-of-line and spacing rules against its neighbours.
Detailed routing stalled at 3,904 M4 violations, so the banks now stand
upright, with each pin on an M4 track of its own.

At the top, M7 runs north-south with a 64 nm pitch, which gives 929 tracks
over a 59.5 um tile. The top's M7 straps (0.54 um every 10.8 um) and the
M7 landings of the via stacks down to the tiles' M6 pins (0.63 um wide,
two columns every 10.8 um) take the rest, so that 690 tracks over the west
column and 670 over the east column are free for the whole height of both
tiles (ninth pass, counted with twice the M7 spacing around each shape).
They carry the 296 completion wires of the upper tiles' clusters on each
side. Over a tile a wire cannot leave its track, since the tiles block M6
and the top does not route on M8, so the bus plan gives each wire a free
track of its own, two to three tracks from its neighbours. M8 and M9 land
on the tiles' M6 pins only through the via stacks where M9 crosses them
(review finding R10).

The global router treats a partition's whole area as blocked on every
layer, whatever its abstract leaves free, so it cannot place these wires
over the tiles. It sent them round through the edge channels and the
centre column instead (eighth pass). The wires that cross a tile therefore
get route guides from the bus plan (the lane's gcell column on M7), which
the detailed router follows. Inside a gcell column the router packed the
wires onto neighbouring tracks, where each coupled to two neighbours along
its whole length; a one-track routing blockage on M7 over each tile, on
every free track that is not a lane, now keeps a free track beside each
wire (see the port budgets for the figures).

Clocking
--------

``core_clk`` enters at the middle of the north edge. The top's tree runs
down the center column to each partition's clock pin, and the
partition's own tree takes it from there, so that every flop and SRAM
clock pin lands near 500 ps (see the insertion budget below). The
specification allows 595 ps of insertion and 100 ps of skew, flat across
the levels.

Each partition has one clock gate at its root. The gated branch holds
nearly all flops and the SRAM clock pins, and the free-running branch
holds only the wake and status logic. The gate is open while its
partition is in reset (review finding R2), so a partition from any start
state is cleared by a reset of the minimum length. A tile's gate opens
when it holds work or the top raises its ``wake`` signal, which leads any
transfer into the tile by at least two cycles. The retire unit's gate is
open while any sequence is outstanding and while any completion buffer,
output entry or pipeline stage holds data (review finding R3). Register
enables get clock gates from synthesis, and every clock gate takes
``scan_en`` as its test enable. The retire unit's completion buffer
entries are the exception: they load from the cluster ports, and a gate
of their own would clock them about 50 ps after the port's reference
register, so each of their 1,152 data inputs would need hold delay.

The SRAM clock pins hang on the register tree. The tree builder would
give them a macro tree of their own, clocked before the flops, so their
clock pins are taken off while the tree is built. Each SRAM then gets a
buffer beside the nearest leaf buffer of its clock net, driven from the
same parent, because its two clock pins (25 fF each) would make a shared
leaf late. A net from such a buffer reaches clock pins only, so the router
takes it for a signal net and may route it on M2 and M3 round the SRAM
column; the tile therefore gives these nets route guides of their own,
straight over the column on M6 to the pins in the gap between the columns
(``guide_sram_clocks`` in the tile's configuration).

``mgmt_clk`` clocks only the register file, its side of the transfer
handshake and the synchronizers of the status flags, all at the north end
of the top.

Scan shift runs both clocks at 100 MHz. Each partition has 8 chains and
the top 9 (8 on ``core_clk`` and 1 on ``mgmt_clk``), each on its own pair of
top-level pins, so no chain crosses a level or a clock domain.

Insertion budget
~~~~~~~~~~~~~~~~

The flat limits are split into a budget for each part of the path, so that
every level can build its tree to a number of its own and the sum lands
near 500 ps. The budgets are late arrivals at SS with the 5% derate, as
the flat clock-arrival check reads them.

.. list-table::
   :header-rows: 1

   * - part of the path
     - budget (ps)
     - trees as built (ps)
   * - ``core_clk`` pin to each partition's clock pin (the top's chains)
     - 210 to 230
     - 236.5 to 253.3 (third pass)
   * - partition clock pin to every flop and SRAM clock pin
     - 250 to 300
     - tile up to 383 (sign-off's latency, fourth pass), retire 366.5 to
       414.0 (global-route estimate, fourth pass)
   * - ``core_clk`` pin to the top's own registers
     - 460 to 530
     - 525.2 to 555.0 (fourth pass)
   * - every sink, flat
     - 460 to 530, skew at most 70
     - up to 642.2, skew 112.5 (fifth pass)

The sums put every sink between 460 and 530 ps, about 495 ps on average.
That leaves 65 ps of the 595 ps limit and 30 ps of the 100 ps skew for
the difference between a level's own extraction and the flat run. Each
level is held to its part as follows:

* The top's chains are balanced to a fixed 220 ps at the partitions' clock
  pins, and no longer to each partition's own insertion. The top's
  registers are balanced into the same 460 to 530 ps.
* Inside a partition, every flop and SRAM clock pin arrives between 250
  and 300 ps after the partition's clock pin, read in its own run.
* The SRAM clock pins are on the same leaf level as the flops. Each SRAM
  buffer is driven from the parent of its nearest leaf buffer and sized to
  land inside the partition's window, not after it.

The last column shows the trees as they were when the budget was
written. Flat, in the tenth pass, every ``core_clk`` sink arrived between
469.8 and 562.0 ps at SS (skew 92.1 ps), the top's registers at 487.7 ps
on average and the partitions' flops at 510.1 to 527.2 ps; the top's
registers came out 23.8 ps earlier routed than the clock balance had
estimated at placement. In release 1.0 (``6755f3e``) every sink arrived
between 468.8 and 547.7 ps at SS (skew 78.9 ps), the top's registers at
481.7 ps on average and the partitions' flops at 518.8 to 527.9 ps, and a
tile's SRAM clock pins, guided since ``45e31f5``, arrive before its flops
(tile 0: 510.5 to 529.8 ps against 516.3 to 546.9 ps). The rest of this
paragraph is the first
sizing. The tile's SRAM clock pins arrive about 40 ps
after its flops, and its latest pin is 83 ps over the partition budget.
The retire unit's spread (47.5 ps) fits the window but sits 66 to 114 ps
above it, and the top's chains are 6 to 23 ps over theirs. ``mgmt_clk``
is outside this budget, since it reaches only the top's registers (197.8
ps with 21.0 ps of skew at SS, fifth pass).

Resets
------

Both resets are synchronized in their own domain by two flops and used
synchronously, because the ASAP7 scan flops have no asynchronous reset.
The synchronized core reset reaches each partition through one
distribution flop placed near it.

The minimum core reset covers the path from the pin to the last flop that
it must clear, with the clock gates open:

.. list-table::
   :header-rows: 1

   * - step
     - ``core_clk`` cycles
   * - sampling uncertainty at the pin
     - 1
   * - reset synchronizer
     - 2
   * - distribution flop near the partition
     - 1
   * - root clock gate opens (enable registered in the partition)
     - 1
   * - reset edge at the gated flops
     - 1
   * - margin
     - 2
   * - total
     - 8

The management reset needs 1 cycle of sampling uncertainty, 2 of
synchronizer and 1 reset edge, or 4 ``mgmt_clk`` cycles. Neither minimum
depends on the other domain. A core reset sets a ``config_needed`` flag in
the core, and the management side starts a register transfer whenever it
sees that flag, so a core reset too short for ``mgmt_clk`` to sample is
still followed by a transfer. Without that flag, a core reset of 4.4 ns
could fall between two ``mgmt_clk`` edges, leaving the core mask at 0 and
the block hung.

Power
-----

The supplies are VDD and VSS. Partitions use M1 and M2 rails and M5 and M6
straps, with their supply pins on M6. The top adds an M8 and M9 mesh over
its own lower grid and lands on the partitions' M6 pins only through via
stacks where M9 straps cross them, so that M7 keeps its tracks over the
tiles (review finding R10).

The specification allows 3% static IR drop per rail, summed over the
levels, because a partition's drop adds to that of the top's mesh above
it. We first split it into 2.5% for the top and 0.5% for each partition.
The top's mesh carries the current of every partition, and by the kit's
notes a top fed at points spread over each bump pad drops about 2.1%,
while a partition's own drop from its M6 pins was put at about 0.2%.

The routed design showed both estimates off. In the fifth pass the top
dropped 0.71% on VDD and 0.57% on VSS, less than a third of its 2.5%,
and the retire unit 0.615% and 0.563%, over its 0.5%, at the centre of
bank 2. The locked limits now give 2.0% to the top and 1.0% to each
partition, so the partitions take part of what the top does not use. The
3% per rail is unchanged and is checked on its own by ``make
check-ir-sum``, which adds the top's drop to the worse partition's on each
rail.

.. list-table::
   :header-rows: 1

   * - level
     - limit (%)
     - VDD (%)
     - VSS (%)
     - run
   * - ``scheduler_top``
     - 2.0
     - 0.71
     - 0.57
     - fifth pass
   * - ``queue_tile``
     - 1.0
     - 0.42
     - 0.46
     - fourth pass
   * - ``retire_unit``
     - 1.0
     - 0.615
     - 0.563
     - fifth pass
   * - top plus the worse partition
     - 3.0
     - 1.32
     - 1.13
     - fifth pass

The top's row is wrong. Its analysis gave every partition 0 W, because
sign-off takes a macro whose entry names a netlist as a black box with
Liberty power only. Counted with each partition's own run's power (57.81
mW a tile, 33.83 mW the retire unit), the seventh pass's top dropped
9.25% on VDD at ``u_queue_tile3`` and 5.38% on VSS at ``u_queue_tile0``,
far over its 2.0%, and the sum is over 3% on both rails.

Sign-off's solver takes a partition's whole current in at the middle of
each of its pin shapes, as it does an SRAM's at its centre. A tile's 26
VDD stripes then carry 3.2 mA each from the top's via stacks, the nearest
3.5 um away along a 0.288 um M6 stripe (about 12 mV), through a stack of
twelve, twelve and eight cuts (2.2 ohm, about 7 mV), since M7.W.2 allows
no wider landing than four cuts. Those two alone take 2.7% of the supply
before any drop in the mesh, so no choice of straps brings the top within
2.0% under this model. The M8 and M9 straps are 2.0 um wide, the kit's
limit (the M9 straps over the SRAM columns had been 3.2 um), which took
the seventh pass's database from 9.25% to 8.62% on VDD and from 5.38% to
5.10% on VSS in a regridded copy. The eighth pass's run records what
else was tried. The SRAMs are taken at 1.5 mW for each
128x64 and 1.0 mW for each 64x64, so the 32 tile SRAMs draw 48 mW and the
4 retire SRAMs 4 mW. The top's analysis must load its grid at each
partition's M6 supply pins with that partition's full power, SRAMs and
standard cells included; otherwise the top's check would see little more
than its own 18,000 cells. Signoff is fed at bumps on a 50 um pitch for
each rail, given as several source points spread over each bump's pad.

Sign-off's static analysis feeds each SRAM's whole current at the
macro's centre, and its power run gave each tile SRAM 6.5 mW. With only
the regular 5.4 um straps, that point lay 1.1 to 2.4 um from the nearest
M5 strap, and the tile dropped 0.83% on VDD. Each tile SRAM column
therefore has an extra M5 pair over its centre line, and its drop fell
to 0.41%. The retire unit's M5 pairs stand 2.7 um apart with no extra
pair over the banks' centres (fifth pass), which gives the drop above at
bank 2's centre, 1.09 um from the nearest VDD strap.

Verification
------------

The steal protocol and the tile's queue pipeline are model-checked in
Murphi (see Protocol models). A Python reference model of the whole
block, from this specification, is compared with traces of the testbench
for cluster choices, sequences, steals and retire order. The
self-checking top-level testbench tests each partition where it stands.
