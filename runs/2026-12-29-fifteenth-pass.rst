Fifteenth pass: the top's clock balanced against the partitions in the ECO stage
================================================================================

Release 1.0 listed the flat setup at SS in func as missed at -42.1 ps,
66 endpoints, all at the tiles' dispatch-ready inputs. The fourteenth
pass made it -65.7 ps at 94 endpoints (``cl_disp_ready[4]`` into tile 1;
tiles 3, 2 and 0 at -40.7, -29.8 and -26.1 ps), a regression of a listed
miss, while the top's own sign-off met setup by +0.06 ps. This pass
mends it in one new layout of the top: the flow's ECO stage now balances
the top's registers against the partitions' flops before its first
round (``bbb8593``, ``f9f7e20``), and the top was built again through
that stage, with nothing else changed.

The build
---------

This machine's build folder started empty, so every level was built
again from the committed files, in a fresh clone, with ``make`` (tile and
retire unit at 6 threads side by side, the top at 12). The partitions and
the top's stages up to detailed routing took the flow inputs of
``76cc03e`` (the ECO change reaches the partitions' ECO stamp, but its
step runs only at a level with hardened partitions): the partitions'
sign-off figures and the top's stage figures up to routing are those of
the twelfth and fourteenth passes, line for line (top: placement -8.9
ps, clock tree -40.3 ps, global route +0.8 / +10.1 ps, 0 overflow). The
partitions' full sign-off runs at ``f9f7e20``:

- ``queue_tile``: SIGNOFF PASS, 27 checks (setup +8.4 ps, hold +9.9 ps,
  57.7 mW); mutant survivors 22, 93 and 97 as before.
- ``retire_unit``: SIGNOFF PASS, 27 checks (setup +0.01 ps, hold +9.5
  ps, 33.7 mW).

Cause
-----

The figures of this part come from this build's routed top before its
ECO stage, which is the fourteenth pass's (same stage figures), read in
an OpenROAD session on the ECO stage's own extraction
(``10_eco_before.spef``) and in a flat sta session over the same top and
the partitions' final netlists and parasitics, each register taken
midway between its early and late arrival as the port budgets take it.
The register means that earlier records give (476.7 ps for the
fourteenth pass's top) were measured otherwise and are not compared
with these.

1. The port budgets of the top count from the register nearest the mean
   arrival of the top's own 2,895 registers; the flat run counts from
   the mean over all 18,550 registers of the die. Before the ECO, at SS:

   ==================  =========  ==================
   registers           count      mean arrival (ps)
   ==================  =========  ==================
   top                 2,895      441.3
   tile 0              2,861      484.7
   tile 1              2,861      487.3
   tile 2              2,861      486.4
   tile 3              2,861      480.5
   retire unit         4,211      478.1
   whole die           18,550     476.4
   ==================  =========  ==================

   The top's registers ran 43 ps ahead of the partitions' flops. The
   clock tree stage balances them on placement estimates, and no later
   stage corrected it. Within the top, the 1,759 registers behind the 16
   clock gates arrive at 435.9 ps and the 1,136 free ones at 449.7 ps;
   two of the four gates of the steal answer capture flops that
   ``be2f541`` added (141 flops each) arrive at 418.6 and 419.8 ps, so
   the new gates moved the top's mean earlier.

2. Each level pads hold at the dispatch-ready inputs against its own
   reference. Before the ECO, the top's view of the dispatch-ready paths
   read, at SS (setup) and FF (hold):

   ===========  ==========================  ==============  ==============
   tile         delay cell at the port      setup (ps)      hold (ps)
   ===========  ==========================  ==============  ==============
   0            HB4 on 1, 2, 3; HB1 on 0    32.5 to 91.6    4.7 to 35.6
   1            none                        123.6 to 158.2  -21.8 to -16.9
   2            HB4 on 10, 11; HB1 on 8, 9  43.7 to 94.9    3.2 to 33.9
   3            none                        116.2 to 151.6  -15.7 to -11.9
   ===========  ==========================  ==============  ==============

   The upper tiles' delay cells were put in by the global routing stage
   against the unbalanced clock. The ECO stage then padded tiles 1 and 3
   against the same reference, sized by their hold miss plus the 10 ps
   margin. Tile 1's miss was the largest (-21.8 ps at ``cl_disp_ready[4]``,
   whose tile clock pin arrives 6.6 ps after tile 3's), so its inputs
   got the largest cell, where tile 3's got a smaller one; at SS such a
   cell costs about 2.7 times the delay that it gives hold at FF, and
   the top's view of a tile's pins reads setup better than the flat run
   does (on this pass's final top, +31.4 ps at ``cl_disp_ready[4]``
   against -13.9 ps flat, both on flow parasitics). That is tile 1's
   extra 25 ps. The flat run, whose reference is 35 ps later than the
   top's, then finds both the port cells and the ECO cells too large.

Repair
------

A new step of the ECO stage, at a level with hardened partitions only
(``flow/scripts/eco_balance.tcl``, run by ``eco.tcl`` before the first
round's repairs):

- The partitions' flops are estimated from each instance's clock pin,
  its routed arrival and slew, plus its master's mean register arrival
  behind the pin at that slew, measured by ``flow/scripts/flop_insertion.tcl``
  in an sta session on the partition's routed netlist and parasitics,
  with the same measure that the port budgets take.
- Delay buffers (BUFx12f) go at the root of the top's register branch,
  one for each routed step of the branch's own delay buffers, up to the
  partitions' mean and never past it.
- Each delay cell between an input port and its first buffer on a path
  with under 100 ps of setup slack comes down to the smallest delay cell
  that keeps the 10 ps hold margin through it.

The estimate came within 2.0 ps of the flat session for every
partition (flat in brackets): tile 0 486.5 (484.7), tile 1 488.5
(487.3), tile 2 488.3 (486.4), tile 3 481.9 (480.5), retire unit 478.8
(478.1) ps.

``build/scheduler_top/reports/10_eco_clock_balance.txt``, this build::

    partitions' registers: 15655, mean 484.3
    top's registers: 2895, mean 441.3
    register branch root: clock_delay_2118805, 2 loads; routed step of one delay buffer 16.2
    gap 43.0: 2 delay buffers
    cl_disp_ready[3]   hold18959 HB4 -> HB1  hold 64.4 -> 38.7, setup -13.6 -> 40.6
    cl_disp_ready[2]   hold18960 HB4 -> HB1  hold 69.6 -> 39.8, setup -13.6 -> 65.6
    cl_disp_ready[11]  hold18961 HB4 -> HB1  hold 64.7 -> 38.7, setup -15.7 -> 38.9
    cl_disp_ready[10]  hold18962 HB4 -> HB1  hold 67.8 -> 38.1, setup -10.9 -> 68.5
    cl_disp_ready[1]   hold18963 HB4 -> HB1  hold 61.0 -> 38.2, setup -26.9 -> 49.1
    124 delay cells at input ports with 100 ps or more of setup slack left as routed
    After the ECO rounds, routed:
    partitions' registers: mean 484.2; top's registers: mean 473.0; gap 11.3

The port delay cells' figures are read right after the balance, on
placement estimates of the new clock nets, which put the top's registers
at 494.3 ps; routed, the two buffers gave 31.7 ps and left the top 11.3
ps short of the partitions, as the rule intends.

ECO stage
---------

=====================  ==============  ==============  ==============
figure                 before          round 1         round 2
=====================  ==============  ==============  ==============
setup at SS            -15.9 ps (18)   -4.1 ps (2)     +17.0 ps
hold at FF             -21.8 ps (65)   -3.7 ps (3)     +5.0 ps
slew                   2               0               0
cells changed          -               57              20
=====================  ==============  ==============  ==============

Round 1 put no delay cell at the dispatch-ready inputs; routed, the
balance buffers gave less than their placement estimate, and round 2's
hold repair padded tiles 1 and 3: HB2 on ``cl_disp_ready`` 4, 6 and 7,
HB1 on 5 and 12 to 15. Every dispatch-ready input now carries one HB1 or
HB2 at the top, where the fourteenth pass had HB3 and HB4 cells. The
final top has 33,936 cells (34,094 on the fourteenth pass), setup +17.0
ps and hold +5.0 ps in the flow, 0 router violations.

.. image:: pictures/scheduler_top_fifteenth_pass.png

Sign-off
--------

The partitions' runs are given above. The top's full run at ``f9f7e20``
(``signoff run signoff/scheduler_top.toml -j 12 --record``), after both
partitions' runs had passed under ``build/signoff``::

    PASS  slack        30 of 30 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 8.8867 % (at most 2), 62.2 mV at u_queue_tile2
            fail drop/VSS: 4.697 % (at most 2), 32.9 mV at u_queue_tile0
    PASS  mutants      2 of 2 items passed   (29 of 30, 19 of 20; survivors 15 and 109)
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=4734.1 wire_length_um=5.5628e+05 power_mw=274.44
             setup_slack_ns=0.017044 hold_slack_ns=0.004958 ...
    SIGNOFF OPEN scheduler_top (not signed off): 27 passed; open: ir

The IR drop is the fourteenth pass's to the digit, with its pending row.
The run renewed the top's figures in ``runs/signoff.csv`` (setup, hold,
cell area, power and wire length moved). A second full run on the same build without
``--record`` (``-j 8``, its own ``--out``) gave the same figures and::

    PASS  record       23 of 23 items passed
    SIGNOFF OPEN scheduler_top (not signed off): 28 passed; open: ir

Flat checks
-----------

A first flat timing session in func at SS on the flow's own final
netlists and parasitics (``make check-flat-timing FLAT_INPUT=build``,
before sign-off) read -13.9 ps at 11 endpoints, all at tile 1's
dispatch-ready inputs; tiles 0, 2 and 3 +11.9, +14.3 and +1.4 ps; the
retire unit's completion inputs +27.2 ps. The worst path runs through
the top's HB2 (64.6 ps at SS) and then the tile's own HB4 hold cell
inside the partition (130.1 ps), which the tile's flow put against its
own reference.

``make check-flat-timing`` and ``make check-clock-arrival`` on the
sign-off runs' netlists and parasitics (``build/signoff``)::

    run          setup_wns   setup_tns   fail  hold_wns   hold_tns   fail  unann  uncon
    func.SS          -13.9       -94.1     11      31.5        0.0      0      0      0
    func.FF          181.1         0.0      0       5.0        0.0      0      0      0
    shift.SS         857.5         0.0      0      31.5        0.0      0      0      0
    shift.FF         989.2         0.0      0       5.0        0.0      0      0      0

    crossing u_queue_tile0 setup 11.9 cl_disp_ready[0] -> u_queue_tile0/stat_take_weight[5]$_SDFF_PN0_/D
    crossing u_queue_tile1 setup -13.9 cl_disp_ready[4] -> u_queue_tile1/g_queue[0].u_queue.u_buffer.level[0]$_SDFF_PN0_/D
    crossing u_queue_tile2 setup 14.3 cl_disp_ready[8] -> u_queue_tile2/stat_take_weight[5]$_SDFF_PN0_/D
    crossing u_queue_tile3 setup 1.4 cl_disp_ready[12] -> u_queue_tile3/stat_take_weight[5]$_SDFF_PN0_/D
    crossing u_retire setup 27.2 cl_cmpl_data[110] -> u_retire/u_west.g_cluster[1].u_buffer.entry[0][38]$_DFF_P_/D

          run  core_max core_skew  mgmt_max mgmt_skew
           SS     544.2      61.6     200.5      12.4
           FF     358.8      71.1     111.6       9.1
           TT     425.1      66.9     141.9       9.2
    verdict PASS

=========================  =====================  =====================
flat setup, func SS         fourteenth pass        fifteenth pass
=========================  =====================  =====================
worst                       -65.7 ps (94)          -13.9 ps (11)
tile 0                      -26.1 ps               +11.9 ps
tile 1                      -65.7 ps               -13.9 ps
tile 2                      -29.8 ps               +14.3 ps
tile 3                      -40.7 ps               +1.4 ps
retire unit                 +5.7 ps                +27.2 ps
flat skew at SS             95.6 ps                61.6 ps
=========================  =====================  =====================

The flat setup is no worse than the -42.1 ps listed at release 1.0 at
any tile, and the retire unit's completion inputs, which the same
reference reaches, gained. It still misses 0 ps at tile 1 (and tile 3
has 1.4 ps), so ``flat_timing`` stays in ``signoff/pending`` with the
new figure. The path left crosses two hold cells, one of each level,
and flat hold at FF at the tiles' dispatch-ready inputs reads +20.7 to
+27.2 ps (the die's worst flat hold, +5.0 ps at FF, is elsewhere): the
two levels' cells together give these inputs more hold than the flat
run needs. Sharing that margin between the levels, rather than each
level padding for its own reference, is what would close the last
13.9 ps; it is not done here.

Other own checks on this build, all on the final databases and netlists
of every level (``make -k check-scan check-four-state-gates
check-slvt-share check-hold-buffer-area check-utilization
check-idle-power-ratio check-scan-enable``, then ``check-ir-sum`` and
``check-scan-enable-flat`` on the sign-off runs):

==========================  =============================================
check                       result
==========================  =============================================
scan shift                  PASS at every level (top 49 chains, 18,648
                            flops)
four-state, netlists        PASS at every level (top: control outputs
                            known 388 cycles after reset)
SLVT share                  PASS, 1.14% of the design (top 3.46%)
hold-buffer area            PASS, 2.86% of the design (top 1.46%)
utilization, channels       PASS, 8.91 to 11.07 um
idle-power ratio            PASS, 13.43% (top 37.22%)
scan enable, each level     PASS (top 3,045 SE pins, worst hold 34.5 ps)
scan enable, flat           PASS (18,749 SE pins, worst hold 34.9 ps)
IR sum                      FAIL, 9.50% VDD and 5.27% VSS (pending row)
==========================  =============================================

What was not run
----------------

- The four-state simulation of the RTL (``make check-four-state``): the
  RTL did not change.
- ``make check-floorplan-top``: the top's placed database is the
  fourteenth pass's (same stage figures), whose 21 misses stand.
- ``make check-flat-cases`` and the own checks' other bad-input cases:
  the checks did not change.
- The hand-off documents' tables (views, port slack, clock arrival by
  pin) were not written again; they give release 1.0's figures.
- The other ways to close the last 13.9 ps (one hold cell shared by the
  two levels on each dispatch-ready input, or the tile's input budget
  taken from the balanced top) were not tried.

No ECO script or metal patch of an earlier pass exists outside the
build: the balance that the tenth-pass and release 1.0 records describe
was run only on copies of routed databases and never committed.
