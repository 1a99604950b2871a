First routed pass of the partitions
===================================

This pass took both partitions from their placed databases through the
clock tree, global and detailed routing, fill, GDS and the hand-off views,
on the flow stages added in ``flow/scripts`` (``cts.tcl``,
``global_route.tcl``, ``route.tcl``, ``final.tcl``). Four faults were found
on the way, each fixed before the run that is recorded here.

Completion port timing in the retire unit
-----------------------------------------

After the clock tree the retire unit missed setup by 128 ps and hold by
46 ps at its completion ports. The worst setup path ran from ``cmpl_valid``
into the enable of a clock gate that Yosys had inferred for a completion
buffer entry::

    860.0 1266.1 ^ input external delay
    ...   1380.5   _28292_/ENA (ICGx1_ASAP7_75t_R)
    -70.7 1252.9   library setup time
               -127.7   slack (VIOLATED)

The gate is clocked about 160 ps before the flops behind it, and its setup
time is 70 ps, which the 860 ps port budget cannot carry. The same gates
clocked the 2,304 entry flops about 50 ps after the port's reference
register, so every data input missed hold. We first kept the gates off the
entries (enable multiplexers), which moved the miss to the enable fan-out
(-69.6 ps at placement, ``cmpl_valid`` to 72 multiplexers).

The fix is in the RTL. A free entry now loads the port data in every cycle
and holds it once its completion is pushed, so the entry enables come from
flops. The bank of the next head, which takes ``cmpl_valid`` and the bank
bits, is a module of its own (``retire_bank_select``) that synthesis maps
apart and then flattens, so that the late inputs stay at its last gates.
The entry flops keep enable multiplexers, and the added area made the
unit's core 50 um tall instead of 44 um. Placement then met setup
(+0.1 ps at SS).

SRAM pins off the track grid
----------------------------

The first detailed route of the queue tile stopped with::

    [ERROR DRT-0255] Maze Route cannot find path of net net4065 in worker of
    routeBox ( 43890 127680 ) ( 47880 131670 ).

All 14 failures were on pins of the east SRAM column, whose pins face the
6 um gap between the columns. The log also had 420 warnings of the kind
``DRT-0419 No routing tracks pass through the center of Term``. The macros
were snapped to rows (0.27 um) but the pins of ``fakeregfile_128x64`` lie
on a 0.048 um grid, so three of the four SRAM rows had every pin between
two M4 tracks. Facing the open logic area, the router reached them off the
grid; facing the gap, it did not. Keeping the gap free of rows (a 3 um
sideways halo) did not change that. The floorplan now moves each macro by
whole sites and rows until its pins are on the M4 and M5 tracks
(``align_pins_to_tracks`` in ``floorplan.tcl``). The retire unit's turned
SRAMs can only reach the M5 tracks, which serves their north-facing pins.

SRAM clock pins
---------------

The tree builder puts the SRAMs on a macro tree of its own, clocked before
the flops. We take their clock pins off before the tree is built. Hung on
the nearest leaf afterwards, each SRAM's two clock pins (25 fF each) made
that leaf 20 ps late, and its flops missed hold. Each SRAM now gets a
buffer of its own beside the nearest leaf buffer, driven from the same
parent net.

Hold at the input ports
-----------------------

``repair_timing -hold`` reported 2,228 hold misses in the retire unit and
inserted nothing::

    [INFO RSZ-0046] Found 2228 endpoints with hold violations.
        final |       0 |       0 |            0 |    +0.0% | -28.967 | -22038.643 |
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Every miss starts at a ``cmpl_data`` port, whose minimum delay of 0 counts
from the mean clock arrival, and ends at a flop clocked up to 50 ps after
it. The global route stage now puts a delay cell (``HB1xp67`` to
``HB4xp67``) in front of each such data pin, as large as its setup slack
allows (``repair_hold_endpoints`` in ``load.tcl``).

Queue tile
----------

The tile routed clean: detailed routing reached 0 violations in its fifth
pass, about 50 minutes on 6 threads, and the GDS, LEF, Liberty views,
netlist and SPEF were written. Figures from the flow's own reports at
commit ``ecafb3c`` (``reports/*_summary.txt``), at SS for setup and FF for
hold:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow or DRC
   * - placement (ideal clocks)
     - +0.2
     - 0
     - -3.6
     -
   * - clock tree
     - -6.0
     - -12.3
     - -17.6
     -
   * - global route (estimated RC)
     - +0.2
     - 0
     - -17.6
     - 0 overflow, 40.3% of resources
   * - routed and extracted
     - -8.2
     - -16.6
     - -16.3
     - 0 router violations

The full ``signoff run`` of the tile (see ``signoff/pending``) passed every
group but two at the time of writing::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 10 pins over; worst output5289/A 0.3353 ns (at most 0.32)
    FAIL  slack        31 of 36 items passed
            fail setup/func/SS: -0.008196 ns, g_queue[2].u_queue.u_sram_low.u_macro/rdata_out[0]
                 to steal_resp_weight[9]$_SDFF_PN0_/D; 3 of 6363 endpoints miss
            fail hold/func/FF: -0.017116 ns, disp_ready[0] to stat_take_weight[9]$_SDFF_PN0_/D;
                 1 of 6363 endpoints miss

The hold miss is the one endpoint that the delay-cell step left for lack of
setup slack. The slew misses are port buffers driving long nets. These are
the last violations for a scripted ECO on the routed database, which this
pass did not reach.

Retire unit
-----------

Global routing had no overflow (39.7% of resources), which is the run that
review finding R8 asked for: with the banks turned, the worst cut keeps
2,497 horizontal tracks for about 1,200 wires. Timing after global routing
was -29.4 ps of setup (TNS -1.5 ns) on the ``cmpl_valid`` to ``head_bank``
paths and -8.2 ps of hold (TNS -0.66 ns) after 1,773 delay cells. Detailed
routing did not converge in this pass: 14,706 violations after the first
pass, about 6,100 after the second and third, and 3,903 after the tenth,
when it was stopped after 2 hours 15 minutes on 6 threads. The cause (most
likely the completion pins on the north edge and the entry flops beside
them) is not yet read from the router's report.

Top
---

The top was not run on the flow this pass, because its floorplan reads the
partitions' views from their routed databases. A trial in a scratch
folder, on the routed tile's views and views of the retire unit written
from its global-route database, went through floorplan, power grid and
placement. It showed that 8 um channels between partitions leave short
rows that pdngen cannot reach::

    [WARNING PDN-0178] Remaining channel (2.8080, 66.0620) - (79.9760, 69.2080) on M7 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

The channels are now 10 um, and the die is 190.67 x 379.35 um
(72,331 um2). The trial's placement met setup (+0.1 ps at SS with ideal
clocks). It is not a result of the flow and is recorded only for what it
found.
