Sixth pass: reset order at the top, bank-centre straps, whole-route ECO
=====================================================================

This pass ran on a new machine with an empty ``build/``. It rebuilt the
queue tile and the retire unit, fixed the order in which the top's two
reset domains reach the register transfer, and tried two flow changes on a
scratch copy: an M5 pair over the retire banks' centres, and an ECO stage
for the top that routes the whole design again in each round.

Queue tile
----------

The tile was rebuilt from synthesis with an unchanged flow (6 threads).
Its ECO stage went from +7.0 / +2.7 ps to +10.1 / +7.8 ps (SS setup, FF
hold) in one round, and ``signoff run`` repeated the fourth pass exactly::

    SIGNOFF PASS queue_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    figures: ... setup_slack_ns=0.008592 hold_slack_ns=0.0094 ...

Transfer request in the management reset
----------------------------------------

The four-state run of the top's final netlist had read ``reg_rdata`` as
``0000xxxx`` in nine cycles, because the core leaves reset before the
management reset reaches ``xfer_req`` and the core side of its
synchronizer has no reset. The request into ``u_core_config`` is now
``xfer_req & mgmt_rst_sync_n`` (commit ``c991ccc``). The bench's
``reset_both`` runs end with a case that releases the management reset for
one ``mgmt_clk`` edge after the core's and holds it for 24 more. On the
plain connection both runs fail::

    fail run/test=reset_both,seed=11: BENCH FAIL dispatch offer 0001 before the management reset
         was released, after a reset of both domains (core cycle 10192, 11323.867 ns)
    fail run/test=reset_both,seed=12: BENCH FAIL dispatch offer 0001 before the management reset
         was released, after a reset of both domains (core cycle 10187, 11318.312 ns)

With the gate ``bench`` passes 16 of 16, ``mutants`` and ``coverage`` pass
(``signoff run signoff/scheduler_top.toml --only mutants,coverage``), the
early sign-off passes, and the four-state RTL run passes. The four-state
run on the synthesized top netlist, with the tile's and a retire unit's
final netlists, fails without the gate and passes with it::

    plain:  FOUR-STATE FAIL scheduler_top: 9 unknown values in 388 cycles after reset
    gated:  FOUR-STATE PASS scheduler_top: control outputs known in 388 cycles after reset and four register reads

The top's final netlist was not rebuilt in this pass, so the check on it
(``make check-four-state-gates``) has not run with the fix. The crossing
entry now names ``mgmt_rst_sync_n`` under ``gated_by``; sign-off's
crossings check, which reads the final netlist, has not run on it either.

Retire unit: M5 pairs over the banks' centres
---------------------------------------------

The fifth pass dropped 0.615% (VDD) at bank 2's centre, 1.09 um from the
nearest VDD strap. The grid got an M5 pair over the centres of banks 1 to
3; bank 0's centre lies 0.06 um from a regular VSS strap and got none (commit
``59157a9``). The unit routed without a violation, in 93 minutes on 6
threads against 35 before. Its ECO stage then failed. The incremental
detailed route stopped on a pin without an access point (DRT-1231) about
five minutes in, and the route that the stage started again after
destroying that net's wires went from 943 to 336 violations and stayed
there to the 64th iteration::

    eco: 56 cells changed, wires destroyed on 60 of 115 nets
    [ERROR DRT-1231] Pin u_west.g_cluster\[3\].u_buffer.write_pointer$_SDFFE_PN0P_/SE does not have access point
    route: DRT-1231, wires of net2086 destroyed for attempt 2
    eco: 336 router violations, 0 unrouted nets

The violations (189 shorts, 96 end-of-line keep-outs, and spacing) lie on
M2 to M4 all over the unit, on nets that the ECO had not changed: the
first, stopped route had already rerouted part of the design. The grid was
reverted (commit ``6345428``) and the unit rebuilt with the fifth pass's
grid.

A scratch copy then took the routed database of the failed run to GDS
without an ECO, to read its drop::

    OPEN  ir           1 of 2 items passed, 768 s
          fail drop/VDD: 0.517 % (at most 0.5), 3.62 mV at g_bank[0].u_bank.u_sram.u_macro (20.164, 26.88)

VSS passed and bank 2 no longer binds. Bank 0, whose centre lies 0.06 um
from a regular VSS strap and 0.25 um from the nearest VDD strap, is now the
worst.
A single VDD strap beside that VSS strap would serve it. The ECO's retry
after DRT-1231 needs a fix before such a grid can go in.

The retire unit was then rebuilt from synthesis with the fifth pass's grid
(6 threads). Its ECO stage repeated the fifth pass (setup +0.2 ps, hold
+9.0 ps, one round), and ``signoff run`` read the same drop::

    fail drop/VDD: 0.615 % (at most 0.5), 4.31 mV at g_bank[2].u_bank.u_sram.u_macro (97.492, 26.88)
    fail drop/VSS: 0.563 % (at most 0.5), 3.94 mV at g_bank[2].u_bank.u_sram.u_macro (97.492, 26.88)

Idle-power check on the top
---------------------------

Verilator traces nothing of a module that is placed from an untraced file,
and the top's netlist is placed from the bench, which the check had left
untraced because tracing it stopped Verilator 5.046 in its localize pass.
The check now traces the bench and turns that pass off (``-fno-localize``).
A scratch run on the synthesized top netlist, with the partitions on RTL
and placement estimates, built and ran the workload and annotated every
input of the top's cells::

    scheduler_top scheduler_top load annotated 47263 of 47263 standard-cell inputs, parasitics estimated from placement
    scheduler_top scheduler_top idle_power_ratio_pct 34.11
    idle_power_ratio: FAIL: no power of queue_tile, retire_unit, so the whole design is not measured

The 34.11% is the top's own logic alone (4.25 mW under load, 1.45 mW
idle), on a netlist before placement repairs and the clock tree; the
check judges only the whole design, which has not run on final netlists.

Top: trial of the whole-route ECO
---------------------------------

The top's ECO stage is now on, with two rounds that each destroy every
signal wire and route the whole design again (``eco_route whole``, commit
``b1713f9``). The top has not been rebuilt with it in the committed flow.
A scratch copy ran it on 8 threads, on the tile's views and on views of
the retire unit made from the centre-pair grid's routed database without
an ECO (so its figures are not the design's). Its clock stage balanced the
top's registers at 575.2 ps and the partitions' flop means at 567.3 to
573.3 ps, its global route read -34.3 ps setup and +8.0 ps hold, and its
detailed route ended with 0 violations. The ECO stage then read, on the
extracted route::

    setup_wns_ss_ps      -65.9
    setup_tns_ss_ps      -572.2
    hold_wns_ff_ps       -24.7
    hold_endpoints_miss  190
    slew_violations      89

Its first round inserted 205 buffers for slew, resized for setup, and
inserted 227 hold buffers and 118 delay cells. The whole global route that
followed needed 18 extra congestion iterations and ended with no overflow
(M3 34.4%, M5 21.7%, M7 7.7%). The whole detailed route went from 8,825
violations to 0 in 57 minutes on 8 threads, with the machine shared. On
the round's extraction::

    setup_wns_ss_ps      -58.9     (was -65.9)
    setup_endpoints_miss 30        (41)
    hold_wns_ff_ps       -3.6      (-24.7)
    hold_endpoints_miss  6         (190)
    slew_violations      21        (89)

Hold and slew mostly cleared, setup barely moved. The worst paths::

    u_queue_tile3 -> scan_out[34] (output port)   -58.9
    cl_cmpl_data[190] -> u_retire                 -31.2
    u_retire -> cl_cmpl_ready[0] (output port)    -20.4

and the worst slew is 524 ps at ``u_retire/cmpl_data[150]``. The scan
outputs in the func mode and the completion wires' last nets are what the
repairs on the old route did not reach: the new whole route places the
repaired nets anew, so a round's repairs miss by what the route moves.
The second round had started when the session ended.
