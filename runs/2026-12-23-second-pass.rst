Second routed pass of the partitions
====================================

Synthesis now keeps bus ports, so every level was rebuilt from its
netlist. Both partitions were routed with 0 violations. The tile went on to
GDS, views and a full ``signoff run``. The retire unit stopped after
detailed routing when the session ended, and the top ran only as a trial.

Retire unit routing
-------------------

The first pass turned the banks (R270). Detailed routing then stalled at
3,904 violations, all on M4 (774 end-of-line, 774 spacing, 2,322
end-of-line keep-out). The banks' pins are 24 nm M4 squares 0.096 um apart
along one edge, so turned they stood in a row, and each via landing on M4
broke the rules against its neighbours. The banks now stand upright (R0)
with their pins facing west.

Upright, global routing overflowed in 61 gcells on M2, M4 and M6 over and
beside the two inner banks, with M5 at 15%::

    M2   177865   94265   53.00%   2 / 0 / 20
    M4   193764   93043   48.02%   2 / 0 / 24
    M6   134112   58684   43.76%   2 / 0 / 16
    [ERROR GRT-0116] Global routing finished with congestion.

On the same placement, keeping 15% of M4 and 10% of M6 instead of 25% left
2 overflowed gcells after three congestion passes. A routability-driven
placement with 4 um side halos left 54, so it was not taken. With the new
reserve the flow's global route had no overflow (37.6% of resources), and
detailed routing went 13,074, 2,364, 1,839, 91, 6, 5, 5, 0 in 66 minutes
on 6 threads.

Completion ports
----------------

After the clock tree, 75 completion-port endpoints missed setup by up to
27.8 ps. The mapped bank select put ``cmpl_valid`` and the bank bits four
gates from ``head_bank`` (AND4, OR3, AND2 and the synchronous reset's
AND2), and repair could not close it. The select now takes only the port's
bits, with the pop multiplexer and the reset formed ahead of it, and the
register needs no reset gate. The bench passed unchanged, and the retire
unit's mutants (29 of 30, 19 of 20 in control) and coverage (100%) were run
again on the new RTL.

The entry flops took the port data with a 0 ps minimum input delay, and
the delay cells needed for hold (1,659) cost the same paths their setup
(-30.9 ps). The completion inputs now take 30 ps, which the top's port
buffer and repeaters give (see the port budgets).

Hold delay cells
----------------

A delay cell at the endpoint also delays the long paths into it. At the
tile's ``stat_take_weight`` registers this cost the adder paths their setup
and left -17.6 ps of hold. The cell now goes on the input pin of the
missing path with the most setup slack.

SRAM clock buffers
------------------

The SRAM clock buffers copied the leaf buffer (BUFx8), which clocked the
SRAMs 30 to 45 ps after the flops. They are BUFx16f now.

Top clock (trial)
-----------------

On a trial top with the routed tile's views and provisional retire views
(from its global route), the tree builder balanced the top's registers
against each partition's pin plus its whole insertion. Every top flop came
out near 760 ps at SS, against the 595 ps limit. The partitions' pins now
leave the clock net before the tree, and ``clock_balance.tcl`` drives
them by buffer chains from a buffer at the clock port, then adds delay
buffers until the mean arrivals meet::

    clock balance: 36 delay buffers, top registers at 571.5 ps
    clock balance: u_queue_tile0/core_clk at 253.7 ps, its flops near 576.1 ps
    clock balance: u_retire/core_clk at 267.4 ps, its flops near 578.3 ps

The 315 um chain to the retire unit sets the level, and a tile's latest
clock pins (365 ps behind its pin in its view) would then arrive near
620 ps, over the limit. The top has not been routed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - level, stage
     - setup WNS (ps)
     - hold WNS (ps)
     - overflow
     - router violations
   * - tile, global route, first pass
     - -8.2 (sign-off)
     - -17.1 (sign-off)
     - 0
     - 0
   * - tile, routed, this pass
     - -0.022 (sign-off, 1 endpoint)
     - met (sign-off)
     - 0
     - 0
   * - retire, global route, first pass
     - -29.4
     - -8.2
     - 0
     - 3,904 after 10 passes
   * - retire, global route, this pass
     - +4.9
     - +10.0
     - 0
     - 0

The tile's ``signoff run`` (22 checks passed) missed on slack (setup
-0.022 ps), electrical (4 pins up to 0.369 ns against 0.32 ns), IR (VDD
0.83% and VSS 0.58% against 0.5% at an SRAM column), gate-level simulation
(every test stops at the retire unit's ``read_pointer_in_range`` assertion
with the tile's netlists, not yet diagnosed) and the record. Power now
runs. The retire unit's final stages, views and sign-off, and the whole
top, did not run in this pass.
