Eighth pass: chains kept as planned, top grid within the kit's widths, retire unit reshaped
==========================================================================================

The top was rebuilt from synthesis at commit ``41c3dae`` on the
partitions' sixth-pass views, with two changes: the completion chains stay
as the bus plan made them, and every M8 and M9 strap is 2.0 um wide. A
reshaped retire unit was built beside it in a copy of the repository, for
the next top build.

Static IR drop at the top
-------------------------

With each partition drawing its own run's power, the seventh pass's top
read 9.25% on VDD and 5.38% on VSS against its 2.0%. We read the solver's
current and voltage files from that run (``ir/VDD.current.csv`` and
``ir/VDD.voltage.csv`` of ``signoff run --only levels,power,ir``)::

    u_queue_tile3,VDD,M1,149.9850,142.9170,0.635219
    u_queue_tile2,VDD,M1,149.9850,296.2770,0.635222
    u_retire,VDD,M1,95.4720,37.0770,0.638542
    u_queue_tile0,VDD,M1,40.7430,296.2770,0.648425
    FILLER_822_2608,VDD,M1,141.9660,223.2900,0.673430

The solver takes a partition's current in at the middle of each of its
pin shapes. A tile's VDD pin is 26 M6 stripes across its width, so its
82.6 mA (57.81 mW) enters at 26 points on the tile's centre line
(x = 149.985 um for tiles 2 and 3), 3.2 mA each. The top reaches the
stripes only through the via stacks under its M9 straps, five per stripe
and rail, the nearest 3.5 um from the centre line. In ``u_queue_tile3``
2.6 to 2.9 mA of each stripe's current runs along that 0.288 um M6 stripe
from the stack at x = 153.45 um, about 12 mV on the way. The stacks under
the strap at x = 164.9 um, which a bump feeds directly, carry 56 of the
82.6 mA. A stack has four columns of cuts, because its M7 landing may be
at most 0.64 um wide (M7.W.2), and the 0.288 um stripe allows three rows
on V6 and V7 and two on V8 (``via6_7_1600_288_3_4``,
``via8_9_1600_288_2_4``). At 8.2, 8.2 and 6.3 ohm a cut that is 2.2 ohm,
or 7 mV at 3.2 mA, 1.0% of the supply before any drop in the mesh. The worst logic cell is 27 mV down, between the
tile rows, where the partitions' 394 mA crosses the mesh towards them.

We regridded copies of the seventh-pass database (the grid removed and
built again by ``pdngen`` with other straps, the same solver script and
source points placed by the bump rule) to find what moves the figure:

==================================================  ==========  ==========
Grid (copy of the seventh-pass database)              VDD drop    VSS drop
==================================================  ==========  ==========
seventh pass, built again unchanged                      9.25%       5.38%
M8 and M9 widened to 4.0 um (over the kit's limit)       7.50%        n/r
M8 and M9 2.0 um, M9 not widened over the tiles          8.62%       5.10%
M9 pairs centred on each partition's centre line         n/v         n/v
M8 at 5.4 um pitch                                       n/b         n/b
==================================================  ==========  ==========

n/r: not run. n/v: the solver gave tile 2 a voltage of -0.20 V while
reporting 6.23%, so the figure is not valid. n/b: ``pdngen`` did not
build the grid (PDN-0179, channels on M7 it could not repair).

The M9 straps over the tiles' inner halves had been 3.2 um wide, over the
kit's 2.0 um limit for M8 and M9 (M8.W.5, M9.W.5, which the deck checks
only beyond 4 um), so the third row is the grid of this pass. It gains
0.6% and is still far over 2.0%. Under the solver's model the stacks
alone take about 1.0% and the M6 stripes next to them about 1.7%, so the top cannot reach its share by straps; it
would need more cuts between the partitions' pins and the mesh than the
M7 width rule allows in one stack, or the partitions' current taken in
over their pins' length. That stays open (``scheduler_top:ir``).

Completion buses
----------------

The seventh pass lost its bus plan at the global-route stage, where the
chains' nets were freed and ``repair_design`` split the 152 um M7
segments with buffers beside the tile columns. The chains now stay as
planned through every repair (``route_kept_nets`` in the top's
configuration), and only their repeaters are sized. The repeaters are
BUFx12f instead of BUFx4f.

The first try (commit ``41c3dae``) also gave the over-tile segments a
rule with twice the M7 spacing, against the 0.37 fF/um that the seventh
pass extracted at minimum spacing. Its repeaters still stood straight
above the retire unit's pins, so a cluster's 73 wires shared 12.6 um of
M7. The first global route did not converge. After ten rounds of 30
extra iterations it had dropped the rule on 406 nets, all of them the
over-tile segments of clusters 0 and 1::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: bus_data_134_3

and a diagnostic global route on the same clock-stage database stopped
with ``[ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed.
(66, 398) usage=8851 limit=3400``. We stopped the run after about 90 minutes in
the global-route stage.

The second try (commit ``d68012c``) drops the rule and spreads the wires
instead. Each of the 300 completion wires of a tile column (clusters 0
to 3 or 8 to 11) gets a lane of its own across the column's 57.5 um, in
the order of its pin on the retire unit, and all of its repeaters stand
in that lane. Neighbours are then about 0.19 um apart, three M7 tracks,
and the segment from the last repeater to the pin turns in the channel
above the retire unit.

The global route had no overflow (M7 28.9% used) and read setup -55.7 ps
at SS (10 endpoints, all completion paths) and hold +10.0 ps. Detailed
routing ended with no violation. Extracted, before the ECO stage, the top
reads about what the seventh pass read::

    setup_wns_ss_ps      -121.4
    setup_tns_ss_ps      -9982.1
    setup_endpoints_miss 246
    hold_wns_ff_ps       -6.5
    slew_violations      159

against -127.7 ps, 288 endpoints and 218 slew pins in the seventh pass.
The BUFx12f repeaters drive each segment in about 30 ps, but the wires
are slow::

    bus_repeater_data_589_1/Y (BUFx12f_ASAP7_75t_R)   47.9 fF   53.7  1240.7
    bus_repeater_data_589_2/Y (BUFx12f_ASAP7_75t_R)   45.2 fF  195.9  1436.6
    bus_repeater_data_589_3/Y (BUFx12f_ASAP7_75t_R)    2.5 fF  182.2  1618.9

The routed database (written to DEF) shows why. ``bus_data_589_2`` leaves
its repeater in the lane at x = 167.0 um, runs 14 um east on M4 and then
147.6 um south on M5 at x = 181.1 um, in the east edge channel, and comes
back on M6. Of the 876 over-tile segments of the upper tiles'
clusters, 416 left M7 for the edge channels on lower, more resistive
layers (counts below). Keeping the chains as planned and spreading them worked as meant; the
layer assignment did not. The global route's own guides for
``bus_data_589_2`` already take it down M5 in the channel (x = 180.69 to
181.26 um, y = 225.7 to 373.9 um), so the choice is the global router's.
The tile's abstract obstructs M1 to M6 only. Its gcells are 0.57 um wide,
and the lane at x = 167.0 um lies beside the column of via stacks under
the M9 strap at x = 164.9 um, whose 0.63 um M7 landings recur every
5.4 um down the tile, and the top's M7 straps take 0.54 um of every
10.8 um. Those gcell columns may have no M7 capacity left, which would
push the lanes beside them sideways and into the channels. That has not
been checked, and it does not explain the whole pattern. Counted by the
lane of the segment's driving repeater (the over-tile segments of the
upper tiles' clusters, 876 in all, "on M7" meaning more than 100 um of
M7):

==================  =========  ======  =====================
lanes (x, um)        on M7      off     clusters
==================  =========  ======  =====================
10 to 25 (west)       37         99     0
25 to 40 (west)      145          9     1
40 to 70 (west)       68         80     2 and 3
120 to 150 (east)     39        112     10 and 11
150 to 165 (east)    138         14     9
165 to 180 (east)     33        102     8
==================  =========  ======  =====================

Since the lanes follow the order of the pins, a lane range is a cluster.
Clusters 1 and 9 kept M7 over both tiles (69 of 73 on each segment), and
the others lost it on half to three quarters of their wires, whether their
lanes lie over the SRAM halves or near the outer edges. Over all 2,072
chain nets of these clusters the router used 79.9 mm of M7, 47.0 mm of M5,
33.1 mm of M3 and 22.0 mm of M2. A first global route alone on the
same clock-stage database (``global_route`` with the stage's flags, before
any repair, guides counted with over 100 um of M7) shows the same split:
cluster 1 has 144 of 146 over-tile segments on M7 and cluster 9 all 146,
clusters 0 and 8 about half, and clusters 2, 3, 10 and 11 between 15 of
73 and 45 of 73. The repairs are therefore not the cause. The same route
with ``-critical_nets_percentage`` 0 or 30 gave the same split (573, 578
and 581 of 876 segments on M7). Clusters 1 and 9 have the lanes in the
middle of their columns, and the clusters that lose M7 have theirs near a
column's edge, next to an edge channel (0 and 8) or the centre column (2,
3, 10 and 11), so the router seems to leave M7 where a short step sideways
reaches lower layers outside the tiles. Taking 80% of M3 and M5 away in
the channels beside the tiles did not serve as a test: the route
overflowed there (the port buffers' own wires need them) and was stopped
after 16 extra iterations. The next step is to read the global router's M7 capacity
over the tiles, put the lanes only in the M7 stretches that stacks and
straps leave free, and hold these nets to M7 between their repeaters. The ECO stage was still running at the end of the session and
its figures are not recorded.

Partition clock trees
---------------------

The flat clock arrival read 642.0 ps at SS in the seventh pass, against
595 ps, and the latest pins were the tile's SRAM clock pins. In the tile's
clock stage (fourth-pass database, placement estimates) they arrive at
433.7 ps, and the earliest flop at 170.8 ps. We traced the path to the
latest SRAM pin on the tile's final database: two buffers from the clock
pin to the root gate, the root ICGx1 (61 ps), five delay buffers that the
tree builder added to balance the ungated register branch against the
enable gates' branches, and the SRAM buffer off the parent of its nearest
leaf. A flop behind an enable gate passes the root gate, three buffers,
its ICGx1 (38 ps) and two more buffers.

We ran the clock stage alone on the tile's placed database with other
settings (``cts.tcl`` with the gates resized before the tree is built):

============================================  ===========  ============================
Tile clock stage (placement estimates, SS)     latest (ps)  latest pin
============================================  ===========  ============================
as built (fourth pass)                            433.7    an SRAM's ``rclk``
root ICGx4, enable gates ICGx2                    354.6    an SRAM's ``rclk``
root ICGx8DC, enable gates ICGx4                  345.2    an SRAM's ``rclk``
root ICGx4, enable gates ICGx3                    354.6    an SRAM's ``rclk``
ICGx4 and ICGx2, SRAM buffer two levels up        336.7    a flop (``steal_in_desc``)
ICGx4 and ICGx2, SRAM buffer three levels up      352.5    a flop; the SRAMs at 149.5
============================================  ===========  ============================

The fifth row is now the partitions' setting (commit ``3e43bd6``,
``clock_gate_cells`` and ``sram_clock_levels`` in each partition's
configuration). Both partitions were rebuilt with it in a copy of the
repository, the retire unit also with its new shape (below).

Both partitions were then built from synthesis with these settings in a
copy of the repository at commit ``3e43bd6`` (the retire unit with its
new shape, below), and signed off there with a full ``signoff run``. The
copy has no locked limits beside it, so ``lock`` reads N/A; every other
check ran.

Extracted, the latest clock pin (late, SS) on the final databases, read
with ``report_clock_latency``:

==============  ===================================  ==============================
level           before (fourth and sixth passes)     eighth pass
==============  ===================================  ==============================
``queue_tile``  465.7 ps, an SRAM's ``rclk``          376.0 ps, an SRAM's ``rclk``
``retire_unit`` 411.1 ps, an SRAM's ``rclk``          336.6 ps, a bank's write flop
==============  ===================================  ==============================

The tile reads::

    SIGNOFF PASS queue_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

with setup +10.7 ps and hold +10.0 ps, 57.74 mW, IR 0.42% VDD and 0.51%
VSS, and mutants 29 of 30 and 18 of 20, as before. Its ECO stage started
from -6.4 ps at one endpoint. The tile's tree is still above the plan's
300 ps for a partition, and the flat arrival has not been measured on
these databases, since the top has not been built on them.

Retire unit reshaped
--------------------

The channels beside the retire unit were 16.2 um (west) and 15.9 um
(east) against 12 um. The die's width follows from its height, so the unit
has to be wider and shorter. At a 48 um core (from 50 um) it came out
162.81 x 50.22 um and signed off in the copy::

    pass drop/VDD: 0.56086 % (at most 1), 3.93 mV at g_bank[0].u_bank.u_sram.u_macro (21.028, 24.72)
    SIGNOFF PASS retire_unit: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

with setup +0.1 ps, hold +9.6 ps and 33.85 mW. Its routed database read
-29.1 ps at 35 endpoints before the ECO stage, which closed them in one
round. With the tiles and channels unchanged, the top's core would then be
374.8 um tall and 187.4 um wide, which leaves 24.6 um for both side
channels, 12.3 um each, still over 12 um. The core is therefore 47 um
(47.25 um in rows), which should leave about 10.7 um; its build is
described below.

At the 47 um core (commit ``2e313ff``) the unit is 166.21 x 49.41 um
(core 164.05 x 47.25 um). Its global route has no overflow (39.0% of all
layers) and reads setup +1.3 ps and hold +9.9 ps. Detailed routing
ended with no violation, and extracted before its ECO stage the unit read
-37.8 ps at 35 endpoints (-29.1 ps at the same count at 48 um). Its
first ECO round left -5.2 ps at 2 endpoints, and the second was running
at the end of the session, so the 47 um unit has no sign-off yet. The picture
``runs/pictures/retire_unit_eighth_pass.png`` shows the 48 um build.
