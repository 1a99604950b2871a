Fifth pass: clean-checkout sign-off, completion pins on the side edges
======================================================================

This pass ran ``make signoff`` from a clean checkout, moved the retire
unit's completion pins and changed its grid, and rebuilt the retire unit
and the top. The queue tile was not rebuilt: its flow changed only in a
global-route option that it leaves off.

Clean-checkout ``make signoff``
-------------------------------

``make -j2 signoff FLOW_THREADS=4 FLOW_THREADS_scheduler_top=8 JOBS=4`` ran
from a fresh clone of commit ``398d93d`` with an empty ``build/``, from
05:02 to 09:20. It built every level to GDS and views, ran the command on
each level and then the own checks. It ended with make's error status,
because checks missed, as listed in ``signoff/pending`` at that commit:

- ``SIGNOFF PASS queue_tile: 27 passed``
- ``SIGNOFF OPEN retire_unit (not signed off): 26 passed; open: ir``
- ``SIGNOFF OPEN scheduler_top (not signed off): 25 passed; open: drc,
  slack, electrical``
- scan shift PASS at every level, four-state RTL PASS at every level,
  four-state gates FAIL at the top, flat timing FAIL, clock arrival FAIL,
  SLVT share and hold-buffer area PASS, idle-power ratio FAIL,
  utilization FAIL (channels), IR sum PASS.

Every figure equals the fourth pass's, which ran at 6 and 12 threads:
tile setup +8.6 ps and hold +9.4 ps, retire +9.2 and +9.2 ps and IR 0.55%
and 0.58%, top setup -308.6 ps, -352 ps at the outputs, hold -5.2 ps, 291
slew pins, 92 M7.W.2 markers, flat setup -558.0 ps and clock insertion
628.9 ps. In the clone the lock check reads "not applicable", because no
locked limits lie beside the clone's folder; in the working copy it
passes.

Retire unit
-----------

The routed top of the fourth pass showed why its completion wires missed.
Its repeaters drove up to 57.8 fF into the retire unit's north-edge pins
(229 ps on one wire, 117 um from its pin): all 592 completion wires of a
tile column had to turn east in the 10 um channel above the unit, and the
router took many of them far around it. The completion pins of clusters 4
to 7 and 12 to 15, beside the lower tiles, are now on the unit's west and
east edges, and those of clusters 0 to 3 and 8 to 11 on the north edge
under the lower tiles. The M5 pairs now stand 2.7 um apart, with no extra
pair over the banks' centres.

Flow figures (SS setup, FF hold, in ps)::

    place +19.6 / -5.6   clock stage -7.0 / -10.1   global route +4.6 / +10.0   final +0.2 / +9.0

Global routing had no overflow (M2 50.1%, M4 41.4%, M6 40.1%). Detailed
routing ended with 0 violations in 35 minutes on 6 threads. The ECO stage
took setup from -44.2 ps (44 endpoints) to +0.2 ps in one round.

``signoff run`` read ``SIGNOFF OPEN retire_unit (not signed off): 27
passed; open: ir``, with setup +0.2 ps and hold +2.2 ps. IR drop::

    fail drop/VDD: 0.615 % (at most 0.5), 4.31 mV at g_bank[2].u_bank.u_sram.u_macro (97.492, 26.88)
    fail drop/VSS: 0.563 % (at most 0.5), 3.94 mV at g_bank[2].u_bank.u_sram.u_macro (97.492, 26.88)

The logic's hot spots beside the banks' halos are gone (VSS read 0.58%
there before), but the nearest M5 pair now stands 1.09 um from bank 2's
centre, where sign-off feeds the bank's current, and VDD rose from 0.55%.
The next grid keeps the 2.7 um pitch and adds a pair over each bank's
centre where no regular pair overlaps it.

.. image:: pictures/retire_unit_fifth_pass.png

Top: whole routes after the repairs
-----------------------------------

A trial on the fourth pass's clock-stage database (scratch, not kept)
routed the repaired design once more as a whole, with the resistance-aware
layer assignment, and read -74 ps where the stage's own report had read
-347 ps: the nets that the repairs change are routed incrementally without
that option. ``route_fresh_rounds`` in ``flow/scripts/global_route.tcl``
now routes the whole design again, repairs what that route shows, and
routes it once more before the last slew and hold repair. On the old pins
the trial still read -127.5 ps, with 169 slew pins, at the same completion
wires. A trial of resistance-aware incremental routing had not ended its
first incremental route after 30 minutes and was stopped.

The partitions' macro-grid connect now takes at most four cuts across an
M9 strap. The via stacks' M7 landings were 1.51 to 1.54 um wide at 1,310
stacks and 0.83 to 0.86 um at 52 others; now all 1,372 are 0.63 um (the
deck allows 0.64 um). The supply sources for sign-off, generated again from
the new grid, are unchanged.

Top: results
------------

The top ran on 8 threads on the new retire views. Flow figures (SS setup
and TNS, FF hold, in ps)::

    place          -72.2   -2063.3   -31.9
    clock stage    -53.7   -2142.5    -8.5
    global route   -14.0     -87.1    +8.1
    final          -61.3    -472.1   -22.7

The stage's three whole routes read -30.3, then -18.9 ps. Global routing
had no overflow, with M7 at 10.6% of its resources after the first route
(22.5% in the fourth pass). Detailed routing ended with 0 violations in 24
minutes.

``signoff run`` (first run)::

    PASS  ir           2 of 2 items passed
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row scheduler_top:drc: remove the row
    OPEN  slack        22 of 30 items passed
            fail setup/func/SS: -0.044109 ns (at least 0), cl_cmpl_data[649] to u_retire/cmpl_data[649]; 26 of 8349 endpoints miss
            fail output_setup/func/SS: -0.066173 ns (at least 0), u_queue_tile3/scan_out[7] to scan_out[40]; 8 of 2439 endpoints miss
            fail hold/func/FF: -0.029895 ns (at least 0), cl_cmpl_data[1101] to u_retire/cmpl_data[1101]; 234 of 8327 endpoints miss
            fail hold/func/SS: -0.023675 ns (at least 0), scan_in[7] to u_window.store[2][74]$_DFF_P_/SI; 12 of 8327 endpoints miss
    OPEN  electrical
            fail slew/func/SS: 90 pins over; worst u_retire/cmpl_data[649] 0.4838 ns (at most 0.32)

DRC passes: the M7.W.2 markers are gone. The row was removed, and the run
was repeated with ``--record``, which read ``SIGNOFF OPEN scheduler_top
(not signed off): 26 passed; open: slack, electrical`` with the same
figures. IR drop is 0.71% (VDD) and 0.57% (VSS) against 2.5%, and summed
per rail with the retire unit 1.32% and 1.13% against 3% (``make
check-ir-sum``). Setup improved from -308.6 to -44.1 ps at
the completion inputs and the slew pins from 291 to 90. Hold at the
completion inputs got worse: the global route read +8.1 ps, and the
extracted route moved the retire unit's clock chain later against the
top's registers by about 30 ps at FF. The ECO stage, which repairs slew,
setup and hold on the extracted route, is still off for the top.

.. image:: pictures/scheduler_top_fifth_pass.png

An ECO trial ran on a copy of the routed top with two rounds allowed
(scratch, not kept). Its repairs, on the extracted route with placement
estimates for the changed nets, inserted 207 buffers for slew, resized 77
cells for setup (-31.5 to +10.0 ps on those estimates) and inserted 220 hold
buffers. Its detailed route of the changed nets came down from 40 to 13
violations in eight iterations and rose again to 35 in the ninth, about
70 minutes in, so the trial was stopped. It gave no routed database, and
the top's ECO stays off.

Own checks on the fifth pass
----------------------------

``make -k check-flat-timing check-clock-arrival check-scan
check-four-state-gates`` on the rebuilt retire unit and top::

    run          setup_wns   setup_tns   fail  hold_wns   hold_tns   fail
    func.SS         -174.6    -37603.4    923      -5.8       -7.5      3
    func.FF           82.6         0.0      0     -21.3    -1014.9    174
    shift.SS         868.9         0.0      0     -22.6     -171.6     22
    shift.FF         994.9         0.0      0     -28.8    -2769.9    295

    run  core_max core_skew  mgmt_max mgmt_skew
     SS     642.2     112.5     197.8      21.0

Flat setup moved from -558.0 to -174.6 ps. Its worst path ends in the
retire unit's completion entries, through a 60.3 fF last repeater net with
484 ps of slew at the unit's input buffer. Clock insertion rose from 628.9
to 642.2 ps. Scan shift passed at every level (8, 8 and 49 chains), and the
four-state run of the gate netlists failed at the top as before (9 unknown
values). On this pass's databases the IR sum passed (above), SLVT share passed
(1.05% of the design's standard cells, the top 2.58%), hold-buffer area
passed (4.08% of the standard-cell area) and utilization failed only on
the channels beside the retire unit, as before (16.20 um west against
12 um; the partitions sized at 54.4%). The idle-power check was not run
on them.

Not run in this pass
--------------------

- The queue tile's flow and sign-off (unchanged from the fourth pass).
- The flat clock tree: the tiles' SRAM buffer and the top's target were
  not changed, so clock arrival stays at its fourth-pass figure.
