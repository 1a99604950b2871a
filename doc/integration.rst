Chip integration
================

Each quadrant of the accelerator places one copy of ``scheduler_top``, so
the chip holds four. A copy is a hard block with five hardened partitions
inside (four ``queue_tile`` and one ``retire_unit``), its own logic in the
center column, and an M8 and M9 power mesh over the whole die. These notes
give what the quadrant needs to place, clock, supply, constrain and test
it, with the latest recorded figure for each and the run that made it.

The pin places below are those of the committed floorplan, with each
partition's scan pins beside it. The figures are from release 1.0, the
clean-checkout ``make signoff`` of ``6755f3e``, unless a row names
another. The block is not signed off (its static IR drop is open), and
what the next closure run may move is listed at the end.

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 189.16 x 376.38 um (71,197 um2 in the ninth and tenth pass and release 1.0, goal at most
       72,400 um2), twice as tall as wide
   * - core
     - 1.08 um inside the die on every side
   * - abstract
     - ``CLASS BLOCK``, ``SYMMETRY X Y``, every layer that the block uses
       blocked over its whole area
   * - orientation
     - R0, MX, MY or R180. A copy mirrored about its vertical axis (MY)
       has clusters 0 to 7 on its east edge

The quadrant cannot route over a copy. The block routes signals on M1 to
M7 (M2 to M7 at the top, clocks on M4 to M7) and its power grid on M1,
M2 and M5 to M9, with the M8 and M9 mesh over the whole die, so no layer
is left free above it. Quadrant wires must go around the copies, in the
channels between them.

Pins
----

Signal pins are on M4 on the west and east edges and on M5 on the north
and south edges. Positions are fractions of the edge, from west to east
or from south to north. There are 3,861 signal pins.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - place on the edge
     - pins
   * - north
     - ``ing_valid``, ``ing_ready``, ``ing_desc``, ``core_rst_n``
     - 0.10 to 0.36
     - 131
   * - north
     - ``scan_in[16:9]``, ``scan_out[16:9]`` (chains of ``u_queue_tile0``)
     - 0.37 to 0.45
     - 16
   * - north
     - ``core_clk``
     - 0.49 to 0.51
     - 1
   * - north
     - ``scan_in[32:25]``, ``scan_out[32:25]`` (chains of ``u_queue_tile2``)
     - 0.55 to 0.63
     - 16
   * - north
     - ``reg_*``, ``mgmt_clk``, ``mgmt_rst_n``, ``scan_en``,
       ``scan_in[8:0]``, ``scan_out[8:0]``
     - 0.66 to 0.90
     - 76
   * - west
     - the ``cl_*`` ports of clusters 0 to 7
     - one slot per cluster
     - 1,632
   * - west
     - ``scan_in[24:17]``, ``scan_out[24:17]`` (chains of ``u_queue_tile1``)
     - beside the channel between the tile rows
     - 16
   * - east
     - the ``cl_*`` ports of clusters 8 to 15
     - one slot per cluster
     - 1,632
   * - east
     - ``scan_in[40:33]``, ``scan_out[40:33]`` (chains of ``u_queue_tile3``)
     - beside the channel between the tile rows
     - 16
   * - south
     - ``wb_valid``, ``wb_ready``, ``wb_data``, ``wb_seq``
     - 0.20 to 0.80
     - 293
   * - south
     - ``scan_in[48:41]``, ``scan_out[48:41]`` (chains of ``u_retire``)
     - 0.82 to 0.90
     - 16

A cluster slot is a quarter of a tile's height (35.6 um) and holds that
cluster's 204 dispatch and completion pins. The slots follow the tile rows
from the north end, so cluster 0 is northmost on the west edge and
cluster 8 on the east edge, and cluster c lies beside the tile that serves
it (tile ``c / 4``, queue ``c % 4``). The port list and the protocols are in
the Interface note.

Clocks
------

``core_clk`` (900 MHz) enters at the middle of the north edge, and
``mgmt_clk`` (200 MHz, asynchronous to it) among the north edge's other
pins. Insertion from the pin, with the 5% late derate, as the flat
clock-arrival check reads it (Flat timing and clock arrival):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - latest sink (ps)
     - skew (ps)
     - run
   * - ``core_clk``
     - SS
     - 547.7
     - 78.9
     - release 1.0
   * - ``core_clk``
     - TT
     - 426.7
     - 71.7
     - release 1.0
   * - ``core_clk``
     - FF
     - 357.2
     - 72.8
     - release 1.0
   * - ``mgmt_clk``
     - SS
     - 199.2
     - 13.6
     - release 1.0

Every port budget below counts from the mean ``core_clk`` arrival at the
top's own registers, not from the pin. The quadrant's tree must therefore
reach each copy's ``core_clk`` pin earlier than the clusters' and the
writeback engine's flops by that mean. In release 1.0 the top's
registers arrive between 468.8 and 504.9 ps at SS, 481.7 ps on average,
within the plan's insertion budget. The partitions' flops arrive later,
518.8 to 527.9 ps on average by partition, so the mean over every flop of
a copy is about 517.5 ps (weighted by count from the clock-arrival
check's table); the flat timing check counts from the register nearest the
mean over all registers (see Not final).

Scan shift runs both clocks at 100 MHz.

Power
-----

The supplies are VDD and VSS. Their pins are the M9 straps of the top's
mesh, which run north to south in VDD and VSS pairs about 10.8 um apart
(2.0 um wide, the kit's limit for M9, over the whole die). Sign-off feeds the block at bumps on a 25 um grid centred on the die,
VDD where both grid indices are even and VSS where both are odd, so each
rail has a bump every 50 um. Each 16 um pad is fed at three points on
every M9 strap of its net under it, 32 VDD and 21 VSS pads in all. The
quadrant's bump map must put its bumps on those sites over every copy, or
the drops below do not hold.

The statement allows 3% static IR drop per rail, summed over the levels.
The locked limits give 2.0% to the top and 1.0% to each partition. With
each partition counted with its own run's power, the top alone dropped
8.89% (VDD, at ``u_queue_tile2``) and 4.70% (VSS, at ``u_queue_tile0``)
in the ninth and tenth pass and in release 1.0, against its 2%. The earlier figures of the top's
drop (0.71% VDD, 0.57% VSS in the fifth pass) gave the partitions no
current at all. Until the top's grid is mended, the block leaves the chip
no share of the budget, and the quadrant's grid must not count on one.

Sign-off's power on the bench workload at 900 MHz is 57.7 mW for a tile
and 33.7 mW for the retire unit, and 275.4 mW for a copy with the top's
own logic (release 1.0; 275.6 mW in the tenth pass).

Port budgets
------------

The block's constraints give the time that the logic outside it takes at
each port, counted from the mean arrival of the port's clock at the top's
own registers. Every minimum delay is 0 ps.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input (ps)
     - output (ps)
     - load (fF)
   * - ``ing_valid``, ``ing_desc``, ``ing_ready``
     - ``core_clk``
     - 450
     - 450
     - 5
   * - ``cl_disp_ready``, ``cl_cmpl_valid``, ``cl_cmpl_data``,
       ``cl_disp_valid``, ``cl_disp_desc``, ``cl_cmpl_ready``
     - ``core_clk``
     - 600
     - 600
     - 10
   * - ``wb_ready``, ``wb_valid``, ``wb_data``, ``wb_seq``
     - ``core_clk``
     - 450
     - 450
     - 5
   * - ``reg_*``
     - ``mgmt_clk``
     - 2,500
     - 2,500
     - 5
   * - ``scan_en``, ``scan_in``, ``scan_out`` (bit 8 on ``mgmt_clk``)
     - ``core_clk``
     - 450
     - 450
     - 5
   * - every port in shift
     - both at 10 ns
     - 3,000
     - 3,000
     - 5 or 10

Inputs are taken as driven by a ``BUFx2_ASAP7_75t_R``, and every pin is
held to a 320 ps slew. Setup uncertainty is 30 ps and hold 8 ps, with 5%
derates. The two reset pins are asynchronous: each goes only to its
synchronizer, within one ``core_clk`` period, with no hold check. Every
crossing between the two clocks is bounded to one ``core_clk`` period.
The partitions' budgets are derived from these in Port budgets.

The block meets setup and hold on them in every mode and corner
(release 1.0 sign-off: +0.9 ps setup at SS, on a path inside the top,
and +6.7 ps hold at FF).

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length, clock running
     - note
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - the clusters must be reset with it
   * - ``mgmt_rst_n``
     - 4 ``mgmt_clk`` cycles
     -

Either reset may be asserted at any time, alone or with the other, and
each is synchronized in its own domain. After a core reset the core
issues nothing until a register transfer from the management side lands,
about 2 ``mgmt_clk`` and 3 ``core_clk`` cycles each way. ``scan_en`` must
be low in functional operation. What each reset does at the ports is in
the Interface note (Resets).

Since commit ``c991ccc`` (sixth pass) the transfer request is held low
while the management reset is asserted, so the core may leave reset
first. The top's final netlist predates that change. Its four-state run
read unknown register data after reset, and a bench case that releases
the management reset after the core's failed without the change. Views
from the next closure run will carry it.

Scan
----

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - chains
     - clock
     - flops (fourth pass)
   * - 0 to 7
     - the top's own
     - ``core_clk``
     - 3,005 with bit 8
   * - 8
     - the top's own
     - ``mgmt_clk``
     -
   * - ``9+8t`` to ``16+8t``
     - tile ``t`` (0 to 3)
     - ``core_clk``
     - 2,853 per tile
   * - 41 to 48
     - the retire unit
     - ``core_clk``
     - 4,207

The 49 chains shift with ``scan_en`` high, which is also the test enable
of every clock gate. Each scan flop inverts the bit that it shifts, so a
chain's output polarity follows its length. ``make check-scan`` shifted
every chain at every level in the fourth and fifth passes.

Estimates
---------

These figures rest on a model that is not final, so they are estimates:

* The two SRAMs (``fakeregfile_128x64`` in the tiles, ``fakeregfile_64x64``
  in the retire unit) have only a typical Liberty, which every corner
  reads. Sign-off derates them by 10% each way. Every SS and FF figure of
  a path into or out of an SRAM, the partitions' and the top's Liberty
  views, and the SRAM clock pins' arrivals rest on it.
* The SRAMs have no layout. Their cells in every stream are empty, and the
  chip's stream must supply them.
* The SRAMs' power is sign-off's own figure (6.5 mW for each tile SRAM),
  fed at each macro's centre in the IR analysis.
* The top is timed by sign-off on the partitions' Liberty views, which are
  abstracts. Paths across a partition's pins are seen whole only in the
  flat checks. The top's own Liberty view is written over those
  abstracts.
* One SPEF serves every corner, because the kit has one set of extraction
  rules.

Hand-off views
--------------

``make views`` runs each level's views stage and gathers the views of all
three levels into ``build/views``. Each Liberty view is written in a
session of its own with one corner loaded, on the routed and extracted
database. The top's netlist holds the partitions as cells, whose
netlists are their own files, and the top's stream holds the partitions'
streams. The constraints are the functional and shift files of each
level and the common file that both of them read. They take the mean
arrival from the sign-off kit's ``at_mean_arrival`` procedure, so a tool
without that procedure needs the mean latency entered in its place. The
target fails if any view is missing, empty or written for another design
or corner. ``make views-collect VIEWS_FROM=DIR`` gathers the views of
levels already built in ``DIR`` without building anything, and ``make
views-table`` writes the table below from the last complete folder.

The table was written by ``make views-collect`` and ``make views-table``
from the views of release 1.0, which the clean-checkout ``make signoff``
of ``6755f3e`` built for all three levels.

.. include:: views_table.rst

Not final
---------

The next closure run may change these:

* The flat setup at the tiles' dispatch-ready inputs, which the top's own
  sign-off meets: -42.1 ps at SS in release 1.0, whose views the table
  above gives, and -13.9 ps at tile 1 on the fifteenth pass. From the
  fifteenth pass the top's ECO stage balances its registers against the
  partitions' flops (11.3 ps short of their mean at SS), so the top's
  register arrival, and the mean that its port budgets count from, sit
  about 32 ps later than in release 1.0's views; the quadrant's tree
  balances against the views of the release it takes.
* The IR drops and the chip's share.
