Fourth pass: checks after a real reset, partition sign-off, top routing
=======================================================================

Every level was rebuilt from synthesis on a new machine (an empty
``build/``), after the RTL change below. The partitions ran side by side on
6 threads each, the top on 12.

Checks after a real reset (RTL)
-------------------------------

The third pass found why every gate-level test stopped in its first core
cycles: sign-off starts every flop at random, and the assertions of the
modules that stay RTL in the bench were enabled by ``rst_n`` alone, which
is random until the reset has passed the two synchronizer flops and the
distribution flop. Commit ``a15bac2`` makes each module with checks count
consecutive low reset edges and check only once it has seen four (from a
random start the reset path can show at most three random values before
the held reset arrives). ``make test`` passed at every level (15, 15 and 16
bench runs), ``make test-mutants`` passed its bars at every level and
``make coverage`` passed (3 of 3 items each).

Partitions
----------

Both partitions took the same flow as in the third pass; the retire unit
now has the M5 pair over each bank's centre line. Figures at SS for setup
and FF for hold, in ps, from the flow's reports::

    queue_tile   place +22.7 / +8.3   clock stage -5.1 / -20.8   global route +2.7 / +10.0   final +10.1 / +7.8
    retire_unit  place +20.3 / -6.1   clock stage -0.6 / +9.3    global route -30.7 / +10.0  final +4.9 / +10.0

Detailed routing ended with 0 violations at both (31 and 35 minutes on 6
threads). The ECO stage took the tile from +7.0 to +10.1 ps setup in one
round (103 cells changed) and the retire unit from -39.7 to -8.2 and then
+4.9 ps in two rounds.

Sign-off, full ``signoff run`` of each (``--out build/signoff/LEVEL``):

- ``queue_tile``: ``SIGNOFF PASS queue_tile: 28 passed; not applicable:
  frozen, antenna, rebuilt, levels, goals, faults``. Setup +8.6 ps, hold
  +9.4 ps, IR drop 0.46% (3.24 mV), clock skew 42.9 ps, clock latency
  383 ps at SS. Gate-level simulation passes (24 of 24 items in the second
  run) with the checks above. The first run of this pass failed only because the pending
  row for gate-level simulation still stood ("nothing fails under the
  pending row queue_tile:gatesim: remove the row"); the row was removed and
  the second run passed.
- ``retire_unit``: the first run read ``SIGNOFF FAIL retire_unit (not
  signed off): 26 passed; failed: gatesim; open: ir``, where every
  gate-level test passed and only the stale pending row for them failed
  ("nothing fails under the pending row retire_unit:gatesim"). With the row
  removed, the second run read ``SIGNOFF OPEN retire_unit (not signed off):
  27 passed; open: ir``. IR drop stays open::

      fail drop/VDD: 0.55014 % (at most 0.5), 3.85 mV at g_bank[2].u_bank.u_sram.u_macro (97.492, 26.88)
      fail drop/VSS: 0.58071 % (at most 0.5), 4.07 mV at clkbuf_leaf_141_g_bank[0].u_bank.clk_regs (90.828, 39.96)

  The M5 pair over each bank's centre took the drop from 1.23% (VDD) and
  1.07% (VSS) to these figures. Setup +9.2 ps, hold +9.2 ps, clock skew
  37.3 ps, clock latency 338 ps at SS.

Retire clock tree
-----------------

The third pass read 159.8 to 395.3 ps from ``report_clock_latency``. Read
over the register and SRAM clock pins alone (``is_register_clock``) on
this pass's global-route database, with global-route estimates at SS, the
4,211 pins arrive between 366.5 and 414.0 ps (median 391.9 ps): the early
figure came from pins that clock no register. The unit's own spread is
about 48 ps.

Top: the completion wires
-------------------------

A trial of the top on views written from the partitions' global-route
databases (scratch, not kept) showed why the completion wires missed. Its
global route used M3 for them in the edge channels::

    M3   1257286   410736   32.67%
    M7    668731    49097    7.34%

and timing on the global route read -354 ps before repair (-57.9 ps after
it, at ``cl_cmpl_ready[0]``: five repeaters of 40 to 70 ps each over about
320 um). M7 has a third of M3's resistance (12.5 against 36.3 ohm/um in
the kit's estimates), and over the tiles only M7 is free. The same
clock-stage database routed with ``global_route -resistance_aware`` read
-66 ps before repair, with M7 at 16.5%, and +10.0 ps setup and +10.0 ps
hold after the stage's repairs, with no overflow. The top's configuration
now sets ``route_flags {-resistance_aware}`` for its first global route.

With the real views the top's global-route stage then stopped twice in
repair_design::

    [ERROR GRT-0183] Net net22638: heap underflow during 3D maze routing.

A debugging session on the same clock-stage database showed the net's two
pins: a BUFx16f at (77.22, 152.28) in the centre column and a BUFx12f at
(10.04, 204.66), which straddles the west tile's edge at x = 11.0 um with
its output pin inside the tile's obstruction. The resizer routes each net
that it makes before the new cells are legal. The top now sets
``route_repair_after_legalizing``: the repairs keep the global route's
parasitics on the nets that they leave alone, estimate the changed ones
from placement, and the changed nets are routed after detailed placement,
as in the ECO stage. Its first run then stopped at the end of the timing
repair::

    [ERROR GRT-0267] Net net2192 has disconnected segments.

a wire in the east edge channel whose buffer repair_timing had removed,
joining two routed nets. Buffer removal is now left out of those repairs,
as in the ECO stage.

Top: routed result
------------------

With both fixes the stage ran through. Its own repair read::

    repair_timing:  0* ... -412.507 ... 537 | u_retire/cmpl_data[521]
                    final ... +3.189 ... 2 | u_counters.work[93]
    hold:           final ... +10.050

but the stage's report, on the global routes of the changed nets, read
-347.1 ps setup at SS: the repairs had estimated the nets that they changed
from placement, and the routes of the completion wires detour. Global
routing ended with no overflow (M7 22.46%, M3 29.16% of resources) and
detailed routing with 0 violations in 17.5 minutes on 12 threads. The
routed database read (flow report, SS setup and FF hold)::

    setup_wns_ss_ps  -361.4   setup_tns_ss_ps  -31178.7
    hold_wns_ff_ps   -16.9    slew_violations  291

An extraction session on the routed database showed the worst input
path: a BUFx12f at (7.9, 126.6) in the west edge channel drives 78.5 fF
to ``u_retire/cmpl_data[112]``, whose pin lies about 85 um away, with
473.8 ps of wire delay and 1.42 ns of slew at the pin. The completion
wires of clusters 0 to 7 must all turn east in the 10 um gap between the
lower tile and the retire unit to reach the unit's north-edge pins, and
the router took them far around it. The ECO stage's first round left
-282.7 ps (89 endpoints) after its LVT pass, and its SLVT pass had not
ended after 20 minutes; the stage was stopped, and the top now sets
``eco_rounds 0``.

Top sign-off
------------

Full ``signoff run signoff/scheduler_top.toml -j 8`` on the routed GDS
(``make signoff-scheduler_top``). Passed: lock, size, design, equiv,
placement, bench (16 of 16), grid, parasitics, corners, gatesim (24 of
24), coverage, rtl, macros, power, ir, clocks, exceptions, constrained, sdc
and mutants. Failed::

    fail slew/func/SS: 291 pins over; worst u_retire/cmpl_data[112] 1.424 ns (at most 0.32)
    fail setup/func/SS: -0.30857 ns (at least 0), cl_cmpl_data[112] to u_retire/cmpl_data[112]; 283 of 8349 endpoints miss
    fail output_setup/func/SS: -0.352 ns (at least 0), u_retire/cmpl_ready[11] to cl_cmpl_ready[11]; 11 of 2439 endpoints miss
    fail hold/func/FF: -0.005187 ns (at least 0), cl_disp_ready[14] to u_queue_tile3/disp_ready[2]; 3 of 8327 endpoints miss

and structure (16 constant outputs ``reg_rdata[31:16]`` and 24 unread
inputs ``ing_desc[127:120]``, ``reg_wdata[31:16]``, all by design) and
crossings (the netlist names the management flop ``xfer_req`` by its
output net ``u_core_config.u_request_sync.d`` and the acknowledge by
``u_core_config.xfer_ack``; the shift-mode entry for the reset pins
matched nothing, since sign-off does not search shift). The configuration
now lists the first under ``[[allow]]`` with their reasons, names the
crossings as the netlist does and drops the shift entry; a run with
``--only structure,crossings`` then passed both (7 of 7 items each).

Detailed routing passed, LVS passed (traced to the partitions' pins) and
DRC failed one rule::

    fail rule/M7.W.2: 92 of 'Max. horizontal width of M7 : 640nm' at (68.92, 210.03) in scheduler_top, ...
    note: the deck ran on 152 of the die's 760 windows; --seed draws others

The database holds 2,724 via stacks from the M9 straps down to the
partitions' M6 pins whose via6_7 and via7_8 arrays (12 to 14 cuts across
a strap) leave M7 boxes 0.83 to 1.54 um wide on that vertical layer. The
verdict of this run::

    SIGNOFF FAIL scheduler_top (not signed off): 23 passed; failed: structure, crossings, drc, slack, electrical, record

A second full run with ``--record`` followed, with the configuration
changes above and the misses in ``signoff/pending``::

    SIGNOFF OPEN scheduler_top (not signed off): 25 passed; open: drc, slack, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Its IR drop is 0.80% on VDD and 0.88% on VSS, against 2.5%, with the
sources at the bump points. ``make check-ir-sum`` adds the worse
partition on each rail::

    VDD ir_sum_pct 1.3527 = scheduler_top 0.8026 + retire_unit 0.5501 (at most 3) pass
    VSS ir_sum_pct 1.4636 = scheduler_top 0.8829 + retire_unit 0.5807 (at most 3) pass

Own checks on the routed design
-------------------------------

- ``make check-scan``: the harness and the netlist adapter connected bus
  ports bit by bit by escaped names, which the netlists no longer have
  since synthesis keeps bus ports; every compile failed (999 errors). Both
  now connect a port that the netlist declares as a vector whole. Then::

      SCAN SHIFT PASS queue_tile: 8 chains, 2853 flops
      SCAN SHIFT PASS retire_unit: 8 chains, 4207 flops
      SCAN SHIFT PASS scheduler_top: 49 chains, 18624 flops

  ``make check-scan-cases`` still catches its three bad inputs (a broken
  chain, a flop off its chain, a clock gate's test enable held low).
- ``make check-four-state`` (RTL) passes at every level.
  ``make check-four-state-gates`` passes at both partitions and fails at
  the top: ``reg_rdata is 0000xxxx`` in cycles 376 to 384, during the
  register reads, where the RTL run reads known values. Not diagnosed.
- ``make check-slvt-share`` and ``make check-hold-buffer-area`` pass (hold
  buffers 3.97% of the standard-cell area). ``make check-utilization``
  fails on two channels: 16.20 um west and 15.93 um east of the retire
  unit, against 12 um; every other channel is 9.2 to 11.1 um.
- ``make check-idle-power-ratio`` fails without a measurement: its
  simulated activity annotated 0 of the top's 66,714 and 0 of the retire
  unit's 71,710 standard-cell inputs (the check wants 95%); the four tiles
  annotated and read 5.60 to 5.64%.
- ``make check-flat-timing``::

      run          setup_wns   setup_tns   fail  hold_wns   hold_tns   fail
      func.SS         -558.0   -184122.3   1040      19.9        0.0      0
      func.FF         -320.7    -42433.4    442      -5.2      -28.9      7
      shift.SS         881.2         0.0      0      17.3        0.0      0
      shift.FF         998.8         0.0      0     -10.0      -80.8     16

- ``make check-clock-arrival``::

      run  core_max core_skew  mgmt_max mgmt_skew
       SS     628.9     103.8     197.3      22.0
       FF     409.6      96.2     108.2      14.0
       TT     488.7      98.5     136.9      14.1

  At SS the top's registers arrive at 525.2 to 555.0 ps, the partitions'
  flops at 540.3 to 608.3 ps, and the tiles' SRAM clock pins at 580.6 to
  628.9 ps, about 40 ps after their own flops; the south-east tile
  (``u_queue_tile3``) is latest.
