Eleventh pass: lane blockages, and the release build of 6755f3e
================================================================

The release build at ``d7bf4d4`` (its own record) left the top's stage
with one kept completion input short (-4.9 ps on a copy with the ECO
change of ``90ef7c9``). This pass found the cause in the routed wires over
the tiles, tried the cure on copies of that build's global route, and
built release 1.0 from a clean checkout of the commit that carries it.

Cause: the lane wires were packed
---------------------------------

Read on the copy's final database (12 threads, ``90ef7c9``), the path
into ``u_retire/cmpl_data[713]`` spent 65 to 66 ps of wire on each of its
two 153 um M7 segments over the upper and lower tile, against 47 ps on
the first segment of its neighbour ``cmpl_data[712]``. Its segments
carried 40.6 and 40.3 fF. From that build's SPEF, ``bus_data_713_2``
coupled 18.6 fF to ``bus_data_714_2`` and about as much to its other
neighbour, and only 3.4 fF to ground.

The bus plan gives each of the 296 wires per tile column a free M7 track,
two to three tracks from its neighbours, but guides the wire only to the
gcell column that holds its track. Inside that column the detailed router
put most wires on neighbouring tracks: in that build's routed top, 414 of
the 888 lane nets lay on a lane track at all (114 on their own), and a
lane net carried 27.7 fF at the median and up to 42.0 fF. The kit's
extraction rules give an M7 wire 0.123 fF/um of coupling to a neighbour at
minimum spacing and 0.051 fF/um at two tracks (0.096 um apart).

Fix (``6755f3e``)
-----------------

``block_lane_neighbours`` (``flow/scheduler_top/config.tcl``, called with
the lanes' route guides after global routing) puts a one-track routing
blockage on M7 over each tile on every free track that is not a lane:
1,536 blockages, (690 - 296 + 670 - 296) tracks over two tiles each. Each
blockage is one track wide, so that two never merge into a wide shape
whose spacing rule would take the lane beside it. Nothing else crosses the
tiles on M7, and the blockages stay in the database. A non-default rule
with three times the M7 spacing on the lane nets was tried first: the
detailed router took 6 minutes 48 seconds for the first 10% of its first
pass, against 49 seconds with the blockages at the same 8 threads, and was
stopped.

Trial on a copy of the release build's global route (``d7bf4d4`` with the
blockages added, 8 threads, so not at the top's pinned count): detailed
routing ended with 0 violations, 879 of the 888 lane nets lay on a lane
track, and a lane net carried 17.9 fF at the median and 20.2 fF at most.

=====================================  ======================  ======================
figure before the ECO stage             release build           with the blockages
=====================================  ======================  ======================
lane net capacitance, median / max      27.7 / 42.0 fF          17.9 / 20.2 fF
worst upper completion input at SS      -33.5 ps                +73.3 ps
                                        (``cmpl_data[700]``)    (``cmpl_data[648]``)
setup WNS at SS (all paths)             -33.5 ps (43)           -23.7 ps (40)
hold WNS at FF                          -15.4 ps (21)           -15.3 ps (21)
=====================================  ======================  ======================

The worst setup path left before the ECO stage is the top's own
``u_steal_forward.resp_valid[2]`` into ``u_counters.work``. On the copy,
the ECO stage's first round (182 cells changed, 361 of 532 nets routed
again, 0 router violations) met every target and the stage stopped there:
setup +0.5 ps at SS (``u_counters.work[283]``), hold +10.1 ps at FF, 0
slew violations.

The flat timing check was run on that copy with the flow's final
databases (``FLAT_INPUT=build``: the top's final netlist and one SPEF for
both corners, the release build's partitions), so its figures are an
estimate beside the check's real inputs, which are sign-off's::

    run          setup_wns   setup_tns   fail  hold_wns   hold_tns   fail
    func.SS          -38.1      -780.2     53      31.9        0.0      0
    func.FF          178.9         0.0      0       9.1        0.0      0
    shift.SS         870.0         0.0      0      23.0        0.0      0
    shift.FF         990.1         0.0      0       0.5        0.0      0

The completion inputs of the retire unit no longer miss flat
(``cl_cmpl_data[714]``, +17.3 ps, against -34.1 ps in the tenth pass);
the misses left are the tiles' dispatch-ready inputs (``cl_disp_ready[12]``
into tile 3, -38.1 ps), whose cause is in the tenth-pass record.

Clock balance in the ECO stage, tried again
-------------------------------------------

With the completion paths 70 ps inside their budget, the tenth pass's
clock-balance hook (one BUFx12f after the last delay buffer of the top's
register branch, before the first ECO round) was run again, on a second
copy of the same routed database (8 threads). It moved the top's flops
from 481.3 to 511.7 ps at SS, against 502.0 ps estimated for the
partitions' flops. The ECO round then met every target (setup +0.3 ps,
hold +5.4 ps, 166 cells changed), and the flat estimate read::

    func.SS          -16.0       -53.5      5      31.9        0.0      0
    func.FF          177.4         0.0      0       5.4        0.0      0
    shift.SS         870.0         0.0      0      31.9        0.0      0
    shift.FF         990.0         0.0      0       3.8        0.0      0

The dispatch-ready misses fall from 53 endpoints to 5 (``cl_disp_ready[3]``
into tile 0, -16.0 ps), but do not close: the delay cells that the global
routing stage put at the top's dispatch-ready ports against the earlier,
unbalanced clock stay in the database. The hook is not committed; the
release build does not have it.

Release build
-------------

``make -j2 signoff JOBS=4`` ran in a fresh clone of ``6755f3e`` with an
empty ``build/``. The partitions were built first, from 03:34 in the
same clone at ``90ef7c9``; the commits between it and ``6755f3e`` change
only the top's configuration and documents, and ``make signoff`` at
``6755f3e`` found both partitions current and did not build them again.
The tile's final database was written again once, because its SPEF had
been cut short by the end of the previous session.

Partitions
~~~~~~~~~~

The tile's and the retire unit's ECO figures are identical, line for
line, to those of the release build at ``d7bf4d4`` (tile setup +9.0 ps,
hold +10.0 ps; retire unit +10.3 ps and +9.1 ps in the flow's report).
``signoff run signoff/LEVEL.toml --release`` was run in the clone on both,
while the top was built::

    SIGNOFF PASS queue_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS retire_unit: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

The lock check is "not applicable" in a clone, since no locked limits lie
beside its folder; in the repository it passes.

Top
~~~

At 12 threads the top took 12 minutes from floorplan to placement, 8 to
the clock trees, 25 for global routing (0 overflow; setup -3.5 ps, hold
+10.1 ps after its repairs) and 33 for detailed routing, which ended with
0 violations. The bus plan made the same lanes as before and 1,536 lane
blockages; 879 of the 888 lane nets lay on a lane track, and a lane net
carried 17.9 fF at the median and 20.2 fF at most, as on the trial copy.

=============================  ==================  ==================
figure                          before ECO          after ECO
=============================  ==================  ==================
setup WNS at SS                 -25.2 ps (41)       +0.9 ps
hold WNS at FF                  -15.2 ps (40)       +9.8 ps
slew violations                 2                   0
=============================  ==================  ==================

The ECO stage's first round changed 193 cells and routed 365 of 553 nets
again with 0 router violations, met every target and ended the stage
(24 minutes). The worst setup path is the top's own
``u_steal_forward.resp_valid[2]`` into ``u_counters.work[283]``; the
worst upper completion input is now ``cl_cmpl_data[714]``, +68.5 ps in
sign-off.

.. image:: pictures/scheduler_top_eleventh_pass.png

The completion buses alone (``make scheduler_top-buses``):

.. image:: pictures/scheduler_top_buses_eleventh_pass.png

The tile and the retire unit of this build (``LEVEL-final-picture``):

.. image:: pictures/queue_tile_eleventh_pass.png

.. image:: pictures/retire_unit_eleventh_pass.png

Sign-off
~~~~~~~~

Slack read from the top's sign-off timing tables (``timing/MODE/CORNER``):

=====================  ==============  ==============
mode, corner            setup WNS       hold WNS
=====================  ==============  ==============
func, SS                +0.9 ps         +15.4 ps
func, FF                +187.3 ps       +6.7 ps
shift, SS               +872.4 ps       +15.4 ps
shift, FF               +991.2 ps       +6.7 ps
=====================  ==============  ==============

The three levels' full runs went side by side inside ``make signoff``
(``-j 3``, 4 jobs each, from 08:47). The partitions' runs passed::

    SIGNOFF PASS queue_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS retire_unit: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

The top's run failed on three checks, all from running beside them::

    FAIL  ir           2 of 3 items passed, 1712 s
            fail pending/*: nothing fails under the pending row scheduler_top:ir: remove the row
    FAIL  levels       0 of 2 items passed, 0 s
            fail queue_tile: no run of its own has judged this GDS; see 'signoff help levels'
            fail retire_unit: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       22 of 23 items passed, 0 s
            fail power_mw: 10.73, recorded as 275.6 (within 5.51)
    SIGNOFF FAIL scheduler_top (not signed off): 26 passed; failed: ir, levels, record; not applicable: lock, frozen, antenna, rebuilt, faults

A top counts each partition with the power of that partition's own run,
which must have ended with PASS (``signoff help levels``); when the top's
run started, neither partition's run had. Its power and IR analysis
therefore drew 10.7 mW for the whole design, the drop read 0.84% VDD and
0.69% VSS, and the IR row in ``signoff/pending`` had no miss under it.
``make signoff`` now runs the top after its partitions (``ed26285``).
Every other check of the top passed, among them slack, electrical,
corners, DRC (on 145 of 722 windows, as the command draws them), LVS,
routing, grid, gate-level simulation, bench, coverage and mutants.

Run after the partitions' runs had passed, on the same databases::

    signoff run signoff/scheduler_top.toml --only levels,power,ir
    PASS  power        4 of 4 items passed, 270 s
    OPEN  ir           0 of 2 items passed, 693 s
            fail drop/VDD: 8.8879 % (at most 2), 62.2 mV at u_queue_tile2 (148.257, 291.957)
            fail drop/VSS: 4.6956 % (at most 2), 32.9 mV at u_queue_tile0 (40.743, 291.573)
    PASS  levels       2 of 2 items passed, 0 s
    figures: power_mw=275.42

The static drop is that of the ninth and tenth pass, with its cause in
``signoff/pending``.

``signoff run signoff/scheduler_top.toml --release`` was started at 09:50,
after the partitions' runs had passed, and ended at 12:05::

    FAIL  ir           0 of 2 items passed, 2272 s
            fail drop/VDD: 8.8879 % (at most 2), 62.2 mV at u_queue_tile2 (148.257, 291.957) [open: ...]
            fail drop/VSS: 4.6956 % (at most 2), 32.9 mV at u_queue_tile0 (40.743, 291.573) [open: ...]
    PASS  drc          3 of 3 items passed, 7638 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    figures: ... power_mw=275.42 period_ns=1.111 setup_slack_ns=0.000899 hold_slack_ns=0.006692 ...
    SIGNOFF FAIL scheduler_top (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults

A release run does not take pending rows as open, so the static drop
fails it; every other check passes, among them slack, electrical, DRC,
LVS, levels, mutants (29 of 30, 19 of 20 in control) and record. This is
the top's sign-off state in release 1.0: not signed off, with the static
IR drop as its only miss.



Own checks
~~~~~~~~~~

Run by the same ``make signoff`` after the three levels' runs, on their
results:

================================  ==========================================  =========
check                              release 1.0                                 verdict
================================  ==========================================  =========
scan shift                         every chain at every level (49 at the       pass
                                   top, 18,624 flops)
four-state reset                   RTL and final netlists, every level         pass
SLVT share                         1.08% of standard cells (top 3.32%)         pass
hold-buffer area                   2.96% of standard-cell area (top 1.32%)     pass
flat clock arrival, SS             547.7 ps insertion, 78.9 ps skew            pass
flat clock arrival, FF             357.2 ps insertion, 72.8 ps skew            pass
flat clock arrival, TT             426.7 ps insertion, 71.7 ps skew            measured
flat timing, func SS               setup -42.1 ps (66 endpoints)               fail
flat timing, func FF               setup +176.4, hold +9.1 ps                  pass
flat timing, shift SS              setup +872.4, hold +20.3 ps                 pass
flat timing, shift FF              setup +991.2, hold +1.3 ps                  pass
idle-power ratio                   14.80% (top 42.64%, tiles 5.07 to 5.10%,    pass
                                   retire 1.59%)
utilization and channels           tile 54.42%, retire 54.33% at floorplan;    pass
                                   channels 8.91 to 11.07 um
IR sum (check-ir-sum)              1.46% VDD, 1.26% VSS from the full run's    not valid
                                   report, which left out the partitions
================================  ==========================================  =========

The flat clock skew fell from 99.6 to 72.8 ps at FF with the tile's SRAM
clock guides (``45e31f5``, first built here): a tile's SRAM clock pins now
arrive 19.3 ps apart at SS, before its flops (tile 0: SRAM pins 510.5 to
529.8 ps, flops 516.3 to 546.9 ps). The flat setup misses are all at the
tiles' dispatch-ready inputs (``cl_disp_ready[12]`` into tile 3, -42.1
ps; tiles 0 to 2 -41.8, -32.9 and -37.1 ps); the retire unit's inputs,
which missed by 34.1 ps in the tenth pass, read +14.1 ps
(``cl_cmpl_valid[9]``). The top's registers arrive at a mean of 481.7 ps
at SS and the tiles' flops at 521.9 to 527.9 ps: the cause is that of the
tenth-pass record, and the clock-balance trial above shows how far moving
the top's registers alone goes.

``make check-ir-sum`` passed on the top's full-run report, whose drop
(0.84% VDD) left out the partitions' power; that pass does not stand. From
the ``--only levels,power,ir`` run's report the sum is 9.50% VDD and 5.27%
VSS against 3%, a miss, as the top's own drop already is. The check now
fails on a top report whose check ``levels`` did not pass (``ee12358``,
with a bad input of its own), and reads the figures above on the two
reports.

The port slack table (``make port-slack``), the clock arrival table
(``make clock-arrival-table``) and the views table (``make views-collect``
and ``make views-table``) were written again from this build.

Unchecked
---------

* The trials on copies ran at 8 threads, not at the top's pinned 12, and
  their flat figures come from the flow's databases, not sign-off's.
* No ``make signoff`` with the top's run after its partitions'
  (``ed26285``) has run; the top's verdicts above come from the full run
  inside this build's ``make signoff``, the ``--only levels,power,ir`` run
  and the release run, the last two run by hand in the clone after the
  partitions' runs.
