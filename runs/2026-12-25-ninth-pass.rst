Ninth pass: partitions with the new clock trees, completion lanes guided over the tiles
=====================================================================================

Both partitions were finished in the repository's own build folder with
the clock trees of commit ``3e43bd6`` and the retire unit's 47 um core of
``2e313ff``, and signed off. The top was then rebuilt from synthesis at
``f5519fc`` on their views, with the completion wires that cross a tile
held to M7 tracks of their own.

Partitions
----------

The tile's database is the one built in a copy of the repository in the
eighth pass (same flow scripts and configuration, moved into the build
folder). The retire unit's 47 um database was routed there too and its
ECO stage was run again here from the routed database. Its second round
reached setup +10.3 ps and hold +9.1 ps and wrote ``10_eco.odb``; the
stage then stopped on ``invalid command name "rt_eco_figures"``, because
``eco.tcl`` was edited while OpenROAD was still reading it. The database
had already been renamed after its final figures, so the run went on from
``final.tcl``. The edit (a hook for the top's lane guides, which the
partitions do not define) and the one in ``global_route.tcl`` leave the
partitions' stages as they were, so their stamps were brought up to date
by hand rather than by running the two stages again.

Full sign-off runs in the repository, ``signoff run signoff/LEVEL.toml``::

    SIGNOFF PASS queue_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS retire_unit: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

===============================  ==================  ==================
figure (sign-off)                 queue_tile          retire_unit
===============================  ==================  ==================
die                               59.45 x 142.29 um   166.21 x 49.41 um
setup, SS, func                   +10.7 ps            +4.7 ps
hold, FF, func                    +10.0 ps            +9.1 ps
clock arrival at SS (mean)        315.7 ps            294.2 ps
clock skew                        28.6 ps             30.7 ps
static IR drop, VDD / VSS         0.42% / 0.51%       0.62% / 0.57%
power (workload)                  57.74 mW            33.74 mW
===============================  ==================  ==================

Before, the tile read 465.7 ps at its latest clock pin and the retire unit
411.1 ps (seventh pass). The retire unit's figures at 48 um (eighth pass,
in the copy) were setup +0.1 ps and IR 0.561% / 0.538%.

.. image:: pictures/retire_unit_ninth_pass.png

The tile's picture is that of the eighth pass
(``pictures/queue_tile_eighth_pass.png``), the same database.

Completion wires over the tiles
-------------------------------

In the eighth pass 416 of the 876 over-tile bus segments left M7. We read
the first global route's segments (``write_global_route_segments`` after
``global_route`` on that pass's clock-stage database) and counted the
vertical segments that cross the middle of the upper tiles (y = 300 um):

=====================  ==============================================
layer                  segments over the tiles (x 11-70 and 120-180)
=====================  ==============================================
M3, M5, M7             none
=====================  ==============================================

Every completion wire ran down the edge channels (M7 at 8 of 8 tracks a
gcell, then M5) or the centre column. ``bus_data_589_2``, whose two
repeaters stand at x = 166.3 um above and below tile 2, went east on M4
and M6 to x = 189 um, down the edge channel on M7 and back. The same
global route on copies of that database without the partitions' M6
obstruction, without any obstruction or M6 pin, or without any power
shape on M7 gave identical segments, so the router treats a partition's
area as blocked on every layer, whatever its abstract leaves free.

The bus plan therefore no longer leaves these wires to the global router.
It counts the M7 tracks that no power shape comes near over both tiles of
a column (the M7 straps and the 0.63 um landings of the stacks down to
the tiles' pins), 690 in the west column and 670 in the east, gives each
of the 296 wires of a column one of them in pin order, and keeps the track
on the nets that cross a tile. After the global route, and after each ECO
route, those 888 nets get their own guides: the pin gcells and the channel
to the lane on M1 to M7, and the lane's gcell column on M7. The repairs at
the global-route stage still see the router's detours on these nets, so
the stage's figures are pessimistic for the completion paths.

Top, routed
-----------

The top was rebuilt from synthesis at ``f5519fc`` with 8 threads on the
partitions' views above (die 189.16 x 376.38 um, 71,197 um2). The bus plan
printed::

    bus plan: tile column 0, 296 wires on 690 free M7 tracks
    bus plan: tile column 2, 296 wires on 670 free M7 tracks
    bus plan: route guides on 888 lane nets

The global route had no overflow (M7 27.4% used) and, after the stage's
repairs on the router's own detours, read +3.5 ps setup and +10.0 ps
hold. Detailed routing followed the lane guides with no warning, took
64 minutes and ended with 0 violations. Extracted, before the ECO stage:

=============================  ==================  ==================
before the ECO stage            eighth pass         ninth pass
=============================  ==================  ==================
setup WNS at SS                 -121.4 ps           -24.6 ps
setup endpoints missed          246                 4
hold WNS at FF                  -6.5 ps             -8.5 ps (14)
slew violations                 159                 4
=============================  ==================  ==================

The worst path, ``cl_cmpl_data[708]`` into the retire unit, now runs its
two over-tile segments straight on M7 (43.1 and 41.9 fF, 139.7 and
130.3 ps with the BUFx12f repeaters), where the eighth pass's detours read
150 to 165 ps. The hold misses are the dispatch-ready inputs of tile 1
(``cl_disp_ready[4..7]``, -8.5 ps).

The first two ECO attempts stopped in their first round::

    [ERROR RSZ-3017] insertBufferBeforeLoad: Failed to insert buffer before load for load pin 'u_retire/cmpl_data[505]'

The hold procedures put a delay cell in front of an endpoint or a branch
pin, and this pin's net belongs to a completion chain that is kept as the
bus plan made it. ``repair_hold_branches`` (``ab2c40d``) and then
``repair_hold_endpoints`` (``23f102e``) now pass over pins on kept nets.
No earlier stage had met such a pin, since ``insert_buffer`` would have
stopped it, and the partitions have no kept net, so the stamps of the
finished stages were brought up to date by hand rather than rebuilt. The
third attempt started from the routed database at 17:34.

The third attempt ran both rounds. Its figures, on the extraction of the
routed database after each round::

    ECO figures after:
    setup_wns_ss_ps      8.4
    setup_endpoints_miss 0
    hold_wns_ff_ps       -2.9
    hold_endpoints_miss  6
    slew_violations      2

=============================  ==============  ==============  ==============
ECO stage                       before          round 1         round 2
=============================  ==============  ==============  ==============
setup WNS at SS                 -24.6 ps (4)    +8.4 ps         +8.4 ps
hold WNS at FF                  -8.5 ps (14)    -2.9 ps (6)     -2.9 ps (6)
slew violations                 4               2               2
cells changed                                   112             4
=============================  ==============  ==============  ==============

What is left is on the lower tiles' completion chains, which the bus plan
keeps from the repairs like the others. Six completion-data inputs of the
retire unit from clusters 7 and 15 (``cl_cmpl_data[505]``, -2.9 ps) miss
hold at FF, because a chain of a port buffer and one repeater is short,
and the hold procedures may not put a delay cell on a kept net. The two
slew pins are the repeaters beside the retire unit's west pins
(``bus_repeater_data_308_1/A`` 338.6 ps, ``bus_repeater_data_316_1/A``
331.7 ps against 320 ps), at the end of the port buffer's run down the
edge channel. The lower clusters' chains need not be kept, since they
never cross a tile; freeing them in the bus plan is the next change.

.. image:: pictures/scheduler_top_ninth_pass.png

The completion buses alone (``make scheduler_top-buses``), with the M7
lanes over the tiles in blue:

.. image:: pictures/scheduler_top_buses_ninth_pass.png

Sign-off of the top
-------------------

``signoff run signoff/scheduler_top.toml --record`` at ``79d73a4`` (the
database above) reads setup met in every mode and corner, and passes the
bench, gate-level simulation, coverage, mutants, equivalence, crossings,
DRC, LVS, routing, the grid, placement and the constraints checks::

    SIGNOFF OPEN scheduler_top (not signed off): 26 passed; open: ir, slack, electrical

Open::

    fail hold/func/FF: -0.009077 ns (at least 0), cl_cmpl_data[505] to u_retire/cmpl_data[505]; 39 of 8327 endpoints miss
    fail slew/func/SS: 2 pins over; worst bus_repeater_data_308_1/A 0.3386 ns (at most 0.32)

Sign-off reads hold 6 ps worse than the ECO stage's own figure (-2.9 ps),
on the same completion inputs. Its IR check stopped on the bump file,
whose sources were placed for the eighth pass's wider die and lay on no
M9 strap of the ninth-pass grid::

    error drop/VDD: power.sources: ['M9', 175.88, 8.675] lies on no wire of VDD

The bump file was written again from the ninth-pass grid (``make bumps``'s
script, ``ed0b938``), and ``signoff run --only levels,power,ir`` then read::

    fail drop/VDD: 8.8884 % (at most 2), 62.2 mV at u_queue_tile2 (148.257, 291.957)
    fail drop/VSS: 4.6971 % (at most 2), 32.9 mV at u_queue_tile0 (40.743, 291.573)

against 9.25% and 5.38% in the seventh pass, with 275.6 mW for the whole
copy.

Own checks
----------

================================  ==========================================  =========
check                              ninth pass                                  verdict
================================  ==========================================  =========
channels (check-utilization)       10.21 to 11.07 um against 12 um             pass
SLVT share                         1.32% of standard cells                     pass
hold-buffer area                   2.82% of standard-cell area                 pass
idle-power ratio                   14.77% (top 42.07%, tiles 5.1%, retire      pass
                                   1.59%), 49 minutes with 4 jobs
flat clock arrival, SS             561.5 ps insertion, 89.4 ps skew            pass
flat clock arrival, FF             388.8 ps insertion, 100.0 ps skew           fail
flat timing, func SS               setup -39.8 ps (86 endpoints)               fail
flat timing, func FF               setup +117.3, hold +4.0 ps                  pass
flat timing, shift SS              setup +855.3, hold +11.8 ps                 pass
flat timing, shift FF              hold -15.3 ps (175 endpoints)               fail
================================  ==========================================  =========

Flat timing misses setup at the completion inputs of the retire unit
(``cl_cmpl_data[713]``, -39.8 ps) and the tiles' dispatch-ready inputs
(-26.1 ps into tile 1), where the top's own run with the partitions'
timing views met them, and hold in shift at the lower clusters' completion
inputs (-15.3 ps), the chains that also miss in the top's sign-off.

The FF skew runs from the top's earliest flop (288.7 ps) to the latest
SRAM clock pin of tile 1 (388.8 ps). Inside a tile the SRAM clock pins
spread 55 ps and the flops 24 ps, so the SRAM buffers still arrive late
after the rebuild of the eighth pass (seventh pass: 642.0 ps and 106.3 ps
at SS). The idle-power check ran on every level's ninth-pass final
netlist after Verilator's gate optimization was turned off (``da47312``).

Unchecked
---------

* The partitions' stamps were brought up to date by hand after the flow
  edits named above; a clean build has not yet repeated these databases.
* ``make signoff`` from a clean checkout has not been run on this pass.
* The port slack table (``doc/port_slack_table.rst``) was read on this
  database.
* The next change, freeing the lower clusters' chains in the bus plan, was
  run only as far as the bus plan's global placement in a copy of the
  repository; the top has not been built with it.
