Port budgets
============

Each partition is hardened against the time that the logic outside it takes
at each port. We derive those budgets from the top's own budgets, the
crossing rule between the levels and the floorplan. They count from the mean
``core_clk`` arrival at the partition's registers, as the top's budgets do,
and the minimum delays are 0 ps at every port.

Crossing rule
-------------

Every signal between the top and a partition leaves a flop and enters a
flop, with only repeaters and wire between them. The cluster ports of the
queue tiles and the completion and writeback ports of the retire unit are
the exceptions. They pass between a top-level pin and the partition through
one port buffer in the top, so the budget at the partition is the top's
budget plus that buffer and the wire.

Delays used
-----------

All figures are for the slow corner (SS, RVT), read from the kit's Liberty
with an input slew of 60 ps, and are raised by the 5% late derate where they
enter a budget. Wires are taken on M7 at the platform's 12.5 ohm/um and
0.147 fF/um.

.. list-table::
   :header-rows: 1

   * - element
     - delay (ps)
   * - DFFHQNx1 clock to output, 3.5 fF
     - 92
   * - DFFHQNx1 setup
     - 29
   * - BUFx4 port buffer into 5 fF
     - 63
   * - BUFx4 port buffer into 10 fF
     - 71
   * - BUFx12f repeater and 200 um of M7 (54 ps cell, 37 ps Elmore wire)
     - 91

We allow 50 ps, half the flat skew limit of 100 ps, for a top flop clocked
away from the partition's mean arrival.

Wire lengths
------------

The lengths rest on the first floorplan sizing: a die of about 190 x 380 um,
tiles of about 65 x 140 um, a retire unit of about 168 x 40 um along the
south edge, and channels of at most 12 um. The first queue tile floorplan
(58.6 x 142.3 um) is narrower than this sizing, so the lengths below are
upper bounds. They must be checked again when the top's floorplan is drawn.

* A top flop in the center column reaches any pin on a tile's inner edge,
  or on the retire unit's north edge, within 200 um (one repeater).
* A cluster slot is 47 um tall, so a tile's dispatch pins lie within 50 um
  of their port buffer in the edge channel.
* The completion bus of cluster 0, at the north end of the west edge, runs
  about 320 um south and 60 um across to the retire unit, which takes two
  repeated 200 um segments. This is the longest path between a pin and a
  partition.
* The retire unit's south edge lies within 12 um of the writeback pins, so
  its wire adds about 1 ps.

The drawn floorplan (190.67 x 379.35 um, tiles of 59.45 x 142.29 um,
the retire unit 156.38 x 52.38 um, channels of 10 um) and the planned
completion buses give these lengths, measured between the planned cells:

.. list-table::
   :header-rows: 1

   * - completion path
     - segments
   * - clusters 0, 1, 8 and 9
     - port buffer to the north channel (up to 40 um along the edge and
       60 um across), 152 um over the upper tile, 152 um over the lower
       tile, then 5 um to the pin
   * - clusters 2, 3, 10 and 11
     - port buffer to the channel between the tile rows (up to 76 um along
       the edge and 60 um across), 152 um over the lower tile, then 5 um
   * - clusters 4 to 7 and 12 to 15
     - port buffer down the edge channel to a repeater beside the retire
       unit's side pin (20 to 165 um)

Extracted in the seventh pass, a 152 um segment over a tile carried
56.6 fF, or 0.37 fF/um, because the router packed the wires at minimum
spacing and each couples to its neighbours. From the ninth pass the bus
plan chose a free M7 track for each over-tile wire, two to three tracks
from its neighbours, but guided the wire only to that track's gcell
column, and the detailed router again put most wires next to each other
inside it: in the release build at ``d7bf4d4`` 414 of the 888 lane nets
lay on a lane track, and a lane net carried 27.7 fF at the median and up
to 42.0 fF (the segments into ``cmpl_data[713]``: 18.5 fF of coupling to
each neighbour and 3.5 fF to ground). A segment with its BUFx12f repeater
then took 130 to 140 ps at SS, against the 91 ps of the table below, which
takes M7's 0.147 fF/um alone, and the top met setup on these paths only
after its ECO stage (+8.4 ps in the ninth pass, +8.1 ps in the tenth) or
missed it (-4.9 ps on a copy of the release build).

Since ``6755f3e`` every free M7 track over the tiles that is not a lane
carries a one-track routing blockage, so that each wire keeps a free track
on either side. On a copy of the release build's global route (8
threads), 879 of the 888 lane nets then lay on a lane track, a lane net
carried 17.9 fF at the median and 20.2 fF at most, and the worst upper
completion input read +73.3 ps before the ECO stage, against -33.5 ps
without the blockages on the same global route. The figures of the
release build itself are in its run record.

Derivation
----------

.. list-table::
   :header-rows: 1

   * - ports
     - outside the partition
     - sum (ps)
     - budget (ps)
   * - inputs from top flops
     - clock to output 92, one segment 91, derate, skew 50
     - 242
     - 250
   * - outputs to top flops
     - one segment 91, setup 29, derate, skew 50
     - 176
     - 200
   * - tile dispatch ports
     - top budget 600, port buffer into 10 fF 71, derate, wire 3
     - 678
     - 680
   * - retire completion ports
     - top budget 600, port buffer 63, two segments 182, derate
     - 857
     - 860
   * - retire writeback ports
     - top budget 450, port buffer 63, derate, wire 1
     - 517
     - 520
   * - every port in shift mode
     - top budget 3000, port buffer 63, two segments 182, derate
     - 3257
     - 3500

The scan ports take the flop budgets (250 ps in, 200 ps out) in functional
mode, since their paths are not functional there.

Budgets by partition
--------------------

.. list-table::
   :header-rows: 1

   * - partition
     - ports
     - input (ps)
     - output (ps)
     - load (fF)
   * - ``queue_tile``
     - ``core_rst_n``, ``wake``, ``enq_*``, ``steal_req_*``, ``steal_in_*``
     - 250
     -
     -
   * - ``queue_tile``
     - ``steal_resp_*``, ``stat_*``
     -
     - 200
     - 5
   * - ``queue_tile``
     - ``disp_ready``, ``disp_valid``, ``disp_desc``
     - 680
     - 680
     - 10
   * - ``retire_unit``
     - ``core_rst_n``, ``iss_valid``
     - 250
     -
     -
   * - ``retire_unit``
     - ``ret_count``, ``drop_error``
     -
     - 200
     - 5
   * - ``retire_unit``
     - ``cmpl_valid``, ``cmpl_data``, ``cmpl_ready``
     - 860
     - 860
     - 10
   * - ``retire_unit``
     - ``wb_ready``, ``wb_valid``, ``wb_data``, ``wb_seq``
     - 520
     - 520
     - 5
   * - both
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 250
     - 200
     - 5

Every input is driven by a BUFx2_ASAP7_75t_R. The 10 fF loads cover the
wire to the port buffer or the first repeater. The same figures stand in
each partition's sign-off configuration.

What is left inside
-------------------

After the 30 ps setup uncertainty, the budgets leave the partitions the
following time for their own part of each path.

.. list-table::
   :header-rows: 1

   * - ports
     - pin to flop input (ps)
     - flop clock to pin (ps)
   * - flop crossings
     - 802
     - 881
   * - tile dispatch ports
     - 372
     - 401
   * - retire completion ports
     - 192
     - 221
   * - retire writeback ports
     - 532
     - 561

The completion ports are the tight case. The completion buffer flops must be
placed beside their pins, and ``cmpl_ready`` must leave a flop with no logic
after it. At the top, a dispatch output then takes 401 ps inside the tile
and 75 ps in the port buffer, within the 481 ps that the top's 600 ps budget
leaves.

Hold
----

The minimum delays are 0 ps at both levels, except at the retire unit's
completion inputs. Hold on the crossings between the levels is repaired in
the top, which sees the clock arrival inside each partition through its
timing view. The flat timing run over both levels is what proves it.

The completion inputs take a minimum delay of 30 ps. Their data pass the
top's port buffer and two repeaters, which take at least that at FF, and
each bit goes straight to the two entry flops of its completion buffer.
With 0 ps, the global-routed retire unit needed a delay cell at each of its
2,304 entry flops, and those cells took the setup budget of the same paths
(setup -30.9 ps, with 2,072 hold misses left).

The clusters beside the lower tiles reach the retire unit through the port
buffer and one repeater only, and at FF six of their completion inputs
missed hold by up to 2.9 ps in the ninth pass, since the bus plan kept
their chains from the repairs and no delay cell could go on them. From
the tenth pass those chains, which never cross a tile, are free: the ECO
stage put delay cells on them and the top's sign-off read +7.1 ps hold at
FF.

The flat run over both levels missed setup at SS at the tiles'
dispatch-ready inputs and the retire unit's completion inputs (-36.4 ps,
tenth pass), where the top meets them. With the lane blockages the retire
unit's inputs pass flat (+14.1 ps, release 1.0), and the misses left are
at the tiles' dispatch-ready inputs (-42.1 ps). The flat run counts the
budget from the mean arrival of all registers, the top's run from its own
registers', which arrived earlier; each level also pads hold at these
inputs for its own reference (see the tenth-pass and release 1.0
records). From the fifteenth pass the top's ECO stage brings its
registers to within 11.3 ps of the partitions' flops before it repairs,
and the delay cells at the ports down to what hold still needs; the
flat run then reads -13.9 ps at tile 1's dispatch-ready inputs, where
the top's hold cell and the tile's own hold cell lie on the same path,
and +27.2 ps at the retire unit's completion inputs (see the
fifteenth-pass record).

The 30 ps minimum holds in shift mode as well, since the same top wires
drive the completion inputs there. The retire unit's configuration lists
the completion inputs ahead of the default port entry in both modes, with a
minimum of up to 30 ps.

Slack at the partitions' pins
-----------------------------

The slack that the routed and extracted top reads at the partitions' pins,
beside each partition's own budget for the port. Each figure is the worst
over the port's bits, over every placement of the partition and over the
SS and FF corners.

.. include:: port_slack_table.rst
