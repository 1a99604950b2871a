Tenth pass: lower completion chains free, SRAM clock routes in the tile
=======================================================================

The top was rebuilt from synthesis at ``8a8d337`` on the ninth pass's
partitions (their views unchanged), with the bus plan keeping only the
upper clusters' completion chains from the repairs. Beside it, the tile's
SRAM clock routes were mended in a copy of the repository (``45e31f5``).
A clean-checkout ``make signoff`` of ``d7bf4d4`` was started in a clone;
its verdicts are not part of this record.

Top, routed
-----------

The top's flow ran at 8 threads, as pinned at ``8a8d337`` (die 189.16 x
376.38 um, 71,197 um2, as in the ninth pass). The bus plan printed the
same lanes as in the ninth pass (296 wires on 690 and 670 free M7 tracks,
888 lane nets guided). After global routing and its repairs the top read
setup +0.5 ps and hold +10.1 ps. Detailed routing ended with 0
violations (46.5 minutes). Extracted, before and after the ECO stage:

=============================  ==================  ==================  ==================
figure                          ninth, before ECO   tenth, before ECO   tenth, after ECO
=============================  ==================  ==================  ==================
setup WNS at SS                 -24.6 ps (4)        -8.2 ps (12)        +8.1 ps
hold WNS at FF                  -8.5 ps (14)        -12.0 ps (44)       +10.0 ps
slew violations                 4                   0                   0
ECO rounds                      2                   1
cells changed                   112, 4              217
=============================  ==================  ==================  ==================

The ECO stage's one round changed 217 cells and routed 330 of 540 nets
again, with 0 router violations; the round's own figures met every
target, so it stopped there (32 minutes). The hold misses before it
(``cl_cmpl_data[544]`` into the retire unit, -12.0 ps) were now on free
chains, and the repair put 177 delay cells on them; in the ninth pass the
same inputs were kept, and their misses stayed to sign-off.

.. image:: pictures/scheduler_top_tenth_pass.png

The completion buses alone (``make scheduler_top-buses``):

.. image:: pictures/scheduler_top_buses_tenth_pass.png

Sign-off of the top
-------------------

``signoff run signoff/scheduler_top.toml -j 6 --record`` at ``8aa045a``
(the database above, 79 minutes)::

    SIGNOFF FAIL scheduler_top (not signed off): 26 passed; failed: slack, electrical; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row scheduler_top:electrical: remove the row
    FAIL  slack        30 of 31 items passed
            fail pending/*: nothing fails under the pending row scheduler_top:slack: remove the row
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 8.8874 % (at most 2), 62.2 mV at u_queue_tile2 (148.257, 291.957)
            fail drop/VSS: 4.697 % (at most 2), 32.9 mV at u_queue_tile0 (40.743, 291.573)
    PASS  drc          3 of 3 items passed

Setup, hold and slew are met in every mode and corner; the only failures
were the two pending rows, which no longer had a miss under them and were
removed. Slack read from the run's timing tables:

=====================  ==============  ==============
mode, corner            setup WNS       hold WNS
=====================  ==============  ==============
func, SS                +8.1 ps         +29.1 ps
func, FF                +159.6 ps       +7.1 ps
shift, SS               +850.9 ps       +29.1 ps
shift, FF               +986.2 ps       +7.1 ps
=====================  ==============  ==============

The worst hold is ``cl_cmpl_data[443]`` into the retire unit. Power on
the bench workload is 275.6 mW, and the static drop is that of the
ninth pass: the grid and the bumps are the same, and its cause is in
that record and in ``signoff/pending``. DRC, LVS, the bench, gate-level
simulation, coverage and mutants passed. With the two rows removed,
``signoff run --only slack,electrical`` was run again on the same
database::

    SIGNOFF PARTIAL scheduler_top (not signed off): 2 passed; not run: lock, design, bench, ...

so the full run's verdict with the current ``signoff/pending`` would be
SIGNOFF OPEN on ``ir`` alone; the full run has not been repeated.

Own checks
----------

================================  ==========================================  =========
check                              tenth pass                                  verdict
================================  ==========================================  =========
channels (check-utilization)       9.72 to 11.07 um against 12 um              pass
SLVT share                         1.20% of standard cells (top 3.82%)         pass
hold-buffer area                   2.91% of standard-cell area (top 1.11%)     pass
idle-power ratio                   14.76% (top 42.09%, tiles 5.07 to 5.10%,    pass
                                   retire 1.59%)
flat clock arrival, SS             562.0 ps insertion, 92.1 ps skew            pass
flat clock arrival, FF             389.3 ps insertion, 99.6 ps skew            pass
flat clock arrival, TT             452.4 ps insertion, 96.3 ps skew            measured
flat timing, func SS               setup -36.4 ps (131 endpoints)              fail
flat timing, func FF               setup +120.4, hold +9.1 ps                  pass
flat timing, shift SS              setup +850.9, hold +28.0 ps                 pass
flat timing, shift FF              setup +986.2, hold +0.7 ps                  pass
================================  ==========================================  =========

The clock-arrival check now also writes the arrival where the clock
enters each partition, and ``make clock-arrival-table`` writes
``doc/clock_arrival_table.rst`` (every partition clock pin and both clock
pins of all 36 SRAMs at SS and FF); the check was run again for it, with
the same figures. At SS the clock reaches the partitions' first buffers
at 237.1 to 253.9 ps.

Flat hold in shift at FF, -15.3 ps in the ninth pass on the lower
chains, passes now that those chains take delay cells. The FF skew
passes by 0.4 ps only: its latest sink is still the SRAM clock pin of
tile 1 (389.3 ps), the cause of which is mended below, in a tile that
this top was not built on.

Flat setup at SS
~~~~~~~~~~~~~~~~

The flat misses are at the tiles' dispatch-ready inputs
(``cl_disp_ready[8]`` into tile 2, -36.4 ps; tiles 1 and 3 -32.3 and
-34.5 ps) and the retire unit's completion inputs (``cl_cmpl_data[700]``,
-34.1 ps); the top's own sign-off meets the same paths. Read from the
flat path to ``u_queue_tile2/g_queue[0].u_queue.u_buffer.level[0]``:

* The input's budget counts from the register nearest the mean clock
  arrival. Flat, over all registers, that is
  ``u_retire/u_west.after_last[24]`` at 515.7 ps; in the top's sign-off,
  which sees the top's registers only, the mean is 487.7 ps. The input
  therefore starts 28 ps later in the flat run.
* The top's registers arrive 23.8 ps earlier routed (487.7 ps at SS) than
  the clock balance estimated from placement (511.5 ps, with the
  partitions' flops at 509.1 to 520.8 ps); routed, the partitions' flops
  read 510.1 to 527.2 ps. The balance is made before routing, and no
  later stage corrects it.
* Both levels pad hold on the same input: a 102.4 ps delay cell
  (``hold18547``, HB4) at the top's port, against the top's earlier
  reference, and a 132.6 ps one inside the tile (``hold6110``), against
  the tile's own. Of the 415.6 ps from the port to the flop, 235 ps are
  these two cells.

The fix that follows from this is to balance the top's registers against
the partitions' flops on parasitics that hold after routing, so that both
runs count from the same mean and the top's port needs no padding of its
own. The global route's estimate is not enough for that: the stage's own
skew report (``report_clock_skew``, worst pair) put the clock of the top's
register ``enq_queue[0]`` at 520.7 ps, where the same report on the final,
extracted database reads 502.2 ps, while the partition clock pin at the
other end of the pair moved the other way (190.0 ps at tile 3, 196.3 ps at
tile 0 in the final report). The balance would have to be read on the extracted database,
in the ECO stage, before its repairs.

That was tried on a copy of this pass's routed database (3 threads, so
not at the pinned count). A hook before the first ECO round compared the
mean of the top's flops with the partitions' flops as estimated from
their pins and their slow views' clock tree paths (487.6 against 505.6
ps) and put one BUFx12f after the last delay buffer of the register
branch, which moved the top's flops to 518.9 ps (the new net is estimated
from placement until routed). Routed and extracted after the round::

    ECO figures round1:
    setup_wns_ss_ps      -16.3
    setup_endpoints_miss 1
    hold_wns_ff_ps       10.0

The one miss is ``cl_cmpl_data[713]`` into the retire unit, now counted
from a register at 508.8 ps instead of about 488 ps: its input budget
starts 21 ps later, and its chain (four repeaters, two 124 and 108 ps
segments on M7 over the upper tile) is kept by the bus plan, so the
repairs may only size it. The second round's setup repair left it at
-16.264 ps and the resizer then stopped on ``RSZ-0074`` (no tree from
the global routes for one net). With the top's registers balanced, the
top's own run therefore reads the miss that the flat run reads: the
upper clusters' completion paths are short by about 16 to 35 ps of their
860 ps budget once both count from the same mean, and the remaining cure
is on those paths (faster over-tile segments, or the relay stage for the
far clusters that the plan names as the next step, an RTL change). The
hook was not committed; the flow's clock balance is as before.

SRAM clock routes in the tile
-----------------------------

The ninth pass's FF skew (100.0 ps) ended at the high-word SRAM of tile
1's queue 1 (388.8 ps), 33 ps after the tile's latest flop. Read on the
tile's own final database at FF:

======================================  ==============
stage on the path                        FF, ninth pass
======================================  ==============
``sram_clkbuf_2`` output                 142.8 ps
wire to ``u_sram_high/rclk``             62.3 ps (slew 156.3 ps)
``sram_clkbuf_0`` output (queue 0)       146.9 ps
wire to queue 0's ``rclk``               34.4 ps
======================================  ==============

Each SRAM buffer drives two clock pins (25 fF each) and nothing else. The
router therefore took that net for a signal net, not a clock net, and
routed it on M2 and M3: round the top of the SRAM column at y = 140 um for
queue 0, and 15 um north and back over the column for queue 1, about 50
um in all. The east column's clock pins face into the 6 um gap between
the columns, which keeps no rows, so the buffer cannot stand beside them.

``guide_sram_clocks`` (``flow/queue_tile/config.tcl``, ``45e31f5``)
replaces these nets' route guides after global routing and after the ECO
stage's incremental route: up at the buffer, M6 west to east over the
SRAM column (whose obstructions end at M4), and down to the M4 pins in
the gap. The stage hook is now ``level_route_guides``, which the top
defines as its lane guides. The tile was run from the ninth pass's
clock-tree database in a copy (6 threads, global route to final):

=======================================  ==============  ==============
tile alone, at FF                         ninth pass      with guides
=======================================  ==============  ==============
SRAM clock pins (rclk), earliest          325.7 ps        326.6 ps
SRAM clock pins (rclk), latest            376.0 ps        345.3 ps
queue 1 high word                         376.0 ps        329.9 ps
flops, latest                             360.2 ps        362.4 ps
setup WNS at SS (final)                   +10.7 ps        +9.0 ps
hold WNS at FF (final)                    +10.0 ps        +10.0 ps
router violations after ECO               0               0
=======================================  ==============  ==============

Before its ECO stage the copy read setup -51.2 ps at one endpoint, the
read address of the same SRAM, which now clocks earlier and which still
had a 241 ps hold cell that global routing's repairs had put there
against the old, late clock. The ECO stage brought it to +9.0 ps. The
copy was not signed off; the clean-checkout build below builds the tile
with this change.

Release build
-------------

``make -j2 signoff JOBS=4`` was started at 23:11 in a fresh clone of
``d7bf4d4`` (the SRAM clock guides, and the top's thread count raised
from 8 to 12, since the top is built alone after both partitions), with
an empty ``build/``. Its verdicts go in the next record.

Unchecked
---------

* The tenth-pass top stands on the ninth pass's partitions. The SRAM
  clock change has been run on the tile only, in a copy; its effect on
  the flat skew is estimated above, not measured flat.
* The build folder's stamps predate ``45e31f5`` and ``d7bf4d4``, so a
  ``make`` in it would build the tile and the top again from synthesis
  (their configurations changed) and the retire unit from global routing;
  the figures above are from the databases as they stand.
* The port slack table was read on this database
  (``doc/port_slack_table.rst``).
