Twelfth pass: steal victim floor, scan enable timing, synchronizer pattern
==========================================================================

Three faults, one in the RTL and two in checks that claimed more than they
did, went into one new layout of every level, built from a clean clone of
``4bc381b`` with an empty ``build/``. The bench files of ``9b6ed72`` were
pulled into the clone before the top's sign-off run. No separate ECO
script or metal patch exists: every change of earlier passes is in the
flow's stages, so nothing of them is left outside the build.

Steal victim floor
------------------

At ``THRESHOLD`` 1 the top's steal arbiter chose a victim whose queue held
one entry, because it compared the queue's ``entries`` with the threshold,
while the victim tile grants only from ``max(THRESHOLD, 2)``. The tile
refused, the refusal freed the thief, the arbiter granted it again in the
same cycle, and the select drops every pick of a thief with a steal in
flight. An idle cluster beside a masked, stalled victim with one queued
entry therefore took no issue, and ingress stalled behind it.

The arbiter now compares with ``max(THRESHOLD, 2)`` (``71a4ada``,
``rtl/top/sched_steal_arbiter.sv``), and the microarchitecture note says
so. The Python reference model and both Murphi models had the same rule
and were mended with it (``9b6ed72``). The bench's ``mask`` run gained the
floor cases, and the DRAINED check of ``steal_case``, which skipped
``THRESHOLD`` 1, now runs at every threshold:

=====================================  ===================================  ==========
case                                    arbiter before ``71a4ada``           now
=====================================  ===================================  ==========
idle thief beside a victim held on      ``floor case: DRAINED reads eff7,    pass
one queued entry, ``THRESHOLD`` 1       cluster 3 busy with nothing issued
                                        to it``; 0 of 8 issues reach it
100 descriptors, victim masked and      not all issued after 401 cycles      issued by
held, 1 other cluster                                                        107 cycles
the same, 2 or 4 other clusters         last issue 127 cycles after the      by 107
                                        first transfer
the same, 15 other clusters, and        by 107 cycles                        by 107
every case at ``THRESHOLD`` 2
=====================================  ===================================  ==========

The reference model's unit test of the idle thief fails on the old rule
(16 grants and 15 refusals instead of 1 and 0). ``make model`` and ``make
model-faults`` pass with every fault caught; the counts are in the models
note. The mutant check of the top with the new bench read 29 of 30 and 19
of 20.

Scan enable timing
------------------

The shift constraints of every level held ``scan_en`` at 1 by case
analysis, so the port was a constant there, the functional mode holds it
at 0, and the flow constraints cut it with a false path whose reason said
that the shift mode timed it. No path from ``scan_en`` to an SE pin was
timed at any level or flat. ``checks.tcl`` left every SE pin out of its
unconstrained-endpoint rule for the same reason.

Now (``71a4ada``) the shift mode leaves the port free and times its tree
with the port budget (3.5 ns at the partitions, 3 ns at the top, where the
management chain takes it against ``mgmt_clk`` and neither clock times it
at the other's flops). The flow constraints give it a maximum input delay
of 1.111 - 10 + budget ns, so the flow times the tree with the setup
margin of the shift mode and repairs hold on it from 0 ns. ``checks.tcl``
judges every SE pin. The flat check's work-round for the constant port
(the constant moved to the SE pins, the clock gates' test enables cut) is
gone. The new own check ``check-scan-enable`` fails when an SE pin has no
timed path from ``scan_en`` in any mode; on the old shift constraints it
reports 2,870 of the tile's 2,870 SE pins.

======================  ==================  ================  ===============
level                    SE pins timed in    worst setup (ps)  worst hold (ps)
                         shift
======================  ==================  ================  ===============
``queue_tile``           2,870 of 2,870      4,610.8           56.8
``retire_unit``          4,224 of 4,224      4,823.7           12.1
``scheduler_top``        3,017 of 3,017      5,192.6           54.0
flat, SS                 18,721 of 18,721    4,015.3           155.4
flat, FF                 18,721 of 18,721    5,347.6           90.6
======================  ==================  ================  ===============

Sign-off now counts these pins: the tile's timed endpoints rose from
14,164 to 17,034 and the retire unit's from 18,126 to 22,350, so the
record check missed in the first full runs and the runs were repeated
with ``--record``.

Synchronizer pattern
--------------------

Synthesis names each flop after its register with the cell's suffix
(``u_core_reset_sync.meta$_DFF_P_``). The pattern ``{\.meta\$}`` matched
those names only through the literal dollar sign of the suffix. Changed
to ``{\.meta$}`` in ``71a4ada``, it matched no flop of the flow, which the
reworked scan check showed before the layout reached the stitch; that
build was stopped and started again at ``4bc381b`` with
``{\.meta(\$_DFF_P_)?$}``. The scan check now reads the setting as Tcl
does, misses when it matches none of a level's ``meta`` flops, counts the
first stages on chains against the netlist, and has two cases on the top
(``sync_last``, ``sync_off_chain``), both caught.

In this pass the top holds 22 first stages, all on chains, none last.
``check-floorplan-top``, the floorplan check's chain rule run on the top
for the first time, finds no chain that ends on a first stage, and misses
21 times on its rule that a first stage is followed on its chain by the
flop that it feeds: the stitch orders each chain by placement and never
aimed at that order. This stays as a listed miss.

Layout
------

.. image:: pictures/scheduler_top_twelfth_pass.png
   :width: 400

All three levels from a clean clone, partitions side by side at 6 threads
(1 h 28 min to their views), the top at 12 threads (2 h 9 min from
floorplan to views):

==================  ===============  ===============  ====================
figure               ``queue_tile``   ``retire_unit``  ``scheduler_top``
==================  ===============  ===============  ====================
global route         0 overflow       0 overflow       0 overflow, +4.7 /
                                                       +10.0 ps
detailed route       0 violations     0 violations     0 violations
before ECO, setup    +1.8 ps          -39.2 ps         -19.6 ps (28)
before ECO, hold     +7.9 ps          +6.2 ps          -18.6 ps (103)
after ECO, setup     +8.4 ps          +0.0 ps          +2.3 ps (two rounds)
after ECO, hold      +9.9 ps          +9.5 ps          +9.4 ps
slew misses          0                0                2
cells                18,656           26,798           32,382
==================  ===============  ===============  ====================

The two slew misses are the retire unit's ``scan_in[5]`` and
``scan_in[3]`` (322.8 and 322.6 ps against 320 ps). Each net runs from a
BUFx6f port buffer at the die's lower edge, at about (137, 8) um, to the
retire unit's pin on its upper edge at y = 60.2 um, round the block.
``repair_design`` in the ECO stage repaired 17 and then 9 other nets and
left these two in both rounds. Each net carries 38.4 fF of routed wire
(the BUFx6f's own output slew is 41 ps). On ``10_eco.odb`` both pins miss
with its SPEF and neither with ``estimate_parasitics -placement``, which
takes the straight route of about 85 um, so ``repair_design`` most likely
judged them on the placement estimate that the ECO stage gives the
resizer; that was not shown. The release 1.0 layout had no slew miss.

Sign-off
--------

Each level's full ``signoff run`` in the clone, the partitions' before
the top's. The partitions' first runs read SIGNOFF FAIL on ``record``
alone, because their timed endpoints rose with the SE pins (tile 14,164
to 17,034, retire unit 18,126 to 22,350); run again with ``--record``:

==================  ===============  ===============  ===========================
figure               ``queue_tile``   ``retire_unit``  ``scheduler_top``
==================  ===============  ===============  ===========================
verdict              SIGNOFF PASS     SIGNOFF PASS     SIGNOFF OPEN
checks passed        26               26               27
setup, SS            +8.40 ps         +0.01 ps         +2.29 ps
hold, FF             +9.87 ps         +9.46 ps         +9.45 ps
IR drop VDD / VSS    0.42 / 0.57%     0.62 / 0.57%     8.89 / 4.70%
power                57.7 mW          33.7 mW          275.4 mW (all levels)
mutants              29/30, 18/20     29/30, 19/20     29/30, 19/20
coverage, branches   100%             93.3%            97.2%
==================  ===============  ===============  ===========================

The top's first full run on the new constraints failed on ``crossings``,
``constrained`` and ``exceptions`` besides the slew and the IR drop::

    fail unlisted/shift: 2 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to
      u_core_reset_sync.meta (core_clk), mgmt_rst_n (asynchronous) to u_mgmt_reset_sync.meta (mgmt_clk)
    fail paths: 2 of 9 exceptions match no path in any mode: set_false_path at
      flow/sdc/scheduler_top.shift.sdc:43, set_false_path at flow/sdc/scheduler_top.shift.sdc:44
    fail crossings/shift: core_clk to mgmt_clk: no bound on the paths to _32713_/SE, hold_clear$_DFF_P_/SE
      and 133 more; mgmt_clk to core_clk: no bound on the paths to _32704_/SE, _32705_/SE and 2885 more

With ``scan_en`` free in shift the reset pins reach their synchronizers'
D inputs in that mode too, so the reset crossing entry now covers both
modes. The two false paths between the clocks through the port were
replaced by ``set_max_delay 10 ns -ignore_clock_latency`` from the port
into each clock (``5603ed3``), which bounds the cross-clock paths and
leaves the tree 7 ns after the 3 ns budget; hold stays timed against each
flop's own clock. Only the shift constraints and the sign-off
configuration changed, so the top's views were written again and its
sign-off run repeated on the same databases, with ``--record``. It read
SIGNOFF FAIL with 26 checks passed: ``electrical`` failed on the two slew
pins above, whose pending row was written after the run had read the
list, and ``ir`` was open. Run once more with the row in place and
without ``--record`` (8 jobs)::

    fail slew/func/SS: 2 pins over; worst u_retire/scan_in[5] 0.3228 ns (at most 0.32),
      u_retire/scan_in[3] 0.3226 ns (at most 0.32)
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF OPEN scheduler_top (not signed off): 27 passed; open: ir, electrical

Own checks
----------

Run in the clone on this build's results, the flat ones on sign-off's
netlists and parasitics:

================================  ==========================================  =========
check                              twelfth pass                                verdict
================================  ==========================================  =========
scan shift                         every chain at every level (49 at the       pass
                                   top, 18,624 flops); 22 first stages on
                                   chains, 22 in the netlist, none last
scan cases                         five, the two synchronizer cases included   caught
four-state reset                   RTL and final netlists, every level         pass
scan enable timing                 every SE pin timed in shift at every        pass
                                   level and flat
floorplan chain rule, top          21 first stages not followed by the flop    fail
                                   that they feed; none ends a chain
SLVT share                         1.09% of standard cells (top 3.34%)         pass
hold-buffer area                   2.86% of standard-cell area (top 1.40%)     pass
flat clock arrival, SS             545.1 ps insertion, 79.0 ps skew            pass
flat clock arrival, FF             356.8 ps insertion, 73.3 ps skew            pass
flat clock arrival, TT             422.9 ps insertion, 72.3 ps skew            measured
flat timing, func SS               setup -41.8 ps (91 endpoints)               fail
flat timing, func FF               setup +181.7, hold +9.4 ps                  pass
flat timing, shift SS              setup +860.7, hold +29.7 ps                 pass
flat timing, shift FF              setup +986.2, hold +9.4 ps                  pass
idle-power ratio                   14.90% (top 42.73%, tiles 5.16 to 5.19%,    pass
                                   retire 1.58%)
utilization and channels           tile 54.42%, retire 54.33% at floorplan;    pass
                                   channels 8.91 to 11.07 um
IR sum (check-ir-sum)              9.50% VDD, 5.27% VSS                        fail
================================  ==========================================  =========

The flat setup misses are the class of the release 1.0 record, at the
tiles' dispatch-ready inputs (``cl_disp_ready[12]`` into tile 3, -41.8
ps). The top's registers arrive at a mean of 482.8 ps at SS and the
tiles' flops at 518.4 to 526.0 ps.

Unchecked
---------

* The scan enable figures come from the run on the final constraints
  (``5603ed3``), the flat ones on sign-off's netlists and parasitics; an
  earlier trial on the flow's parasitics and the shift constraints of
  ``71a4ada`` read the same pin counts.
* The sustained rate with random weights and few clusters of one tile,
  which a probe of the bench found lower than one per cycle (see the
  README), was not judged against the specification.
* The hand-off documents and tables were not written again from this
  pass.
