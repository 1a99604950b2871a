First placement of every level
==============================

Run: ``make scheduler_top-place scheduler_top-views`` (which builds both
partitions first), flow of commit ``fd555bf``, RTL as in ``119c04e`` with
the top before its timing fixes. Ideal clocks, SS for setup and FF for
hold, 5% derates, 30 ps setup uncertainty, scan flops in.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - setup WNS / TNS at SS (ps)
     - hold WNS at FF (ps)
     - placed cells
     - LVT / SLVT
     - utilization
   * - ``queue_tile``
     - +18.0 / 0
     - -7.0
     - 16,217
     - 0.0% / 0%
     - 58.0%
   * - ``retire_unit``
     - -0.5 / -0.5
     - -2.0
     - 20,374
     - 1.6% / 0%
     - 59.4%
   * - ``scheduler_top``
     - -446.1 / -138,559
     - +5.6
     - 26,818
     - 18.9% / 0.1%
     - 66.4%

Hold is repaired after the clock tree, so the FF figures are informative
only. The partitions met the target of -56 ps; the top did not.

The top's first attempt
-----------------------

An earlier top run read -709.3 ps. Its worst paths all started at
``scan_en``::

    450.0  450.0 v input external delay
    ...
   1010.3 v wire1027/Y (BUFx16f_ASAP7_75t_L)
   1014.2 v u_queue_tile1/scan_en (queue_tile)
   -776.1  304.9   library setup time
   -709.3   slack (VIOLATED)

The flow's constraints timed the scan enable against ``core_clk`` like a
functional input, and the tile's view carried its whole SE tree as a 776 ps
setup arc. The scan enable changes only while the clocks are stopped, and
the shift mode times it at 10 ns, so the flow's constraints now leave it
out of ``core_clk`` timing (the sign-off modes are unchanged).

Diagnosis of the top miss
-------------------------

The worst path after that fix::

   0.0 ^ u_steal_forward.resp_valid[0]$_SDFF_PN0_/CLK
   ... 22 XOR, XNOR and MAJ cells
   1484.9 ^ u_counters.work[227]$_SDFF_PN0_/D
   -446.1   slack (VIOLATED)

The top summed the stolen descriptor's eight counts and applied the weight
to the 19-bit work counters in the cycle after it captured the answer. The
fix moved the sum into the victim tile, which now sends
``steal_resp_weight`` from a flop beside the descriptor, and rebuilt the
counters in carry-save form (commit ``a34f78e``). The next paths were the
steal grant, the S1 to S2 key, the pending and entry counters and the
window; each was restructured (thief picks and S1 winners found early, with
the late signal choosing between two candidates; tree comparators; a
registered rotation mask). The steal round trip and every cycle of the
contract stayed as they were.

.. list-table::
   :header-rows: 1

   * - top run
     - WNS (ps)
     - TNS (ps)
     - worst path
   * - first placement
     - -446.1
     - -138,559
     - steal weight into ``work``
   * - after the steal weight move
     - -44.8
     - -917
     - ``grant_start`` to ``steal_req_valid``
   * - after the other fixes
     - -1.6
     - -3.6
     - ``pending`` to ``s2_key``

A fault in the views
--------------------

These top runs did not time the bus pins of the partitions. The abstracts
wrote bus bits with escaped brackets (``disp_desc\[0\]``), which the top
read as scalar pins that no Liberty bus matched::

    [WARNING ORD-2001] LEF macro queue_tile pin steal_resp_weight\[1\] missing from liberty cell.

``check_setup`` at the top then found 6,456 unconstrained endpoints, which
the flow's own check did not catch because it ran only on the tile. The
abstract script now writes plain brackets, and the partitions also get a
typical Liberty view, which ``signoff run --early`` at the top needs. The
figures above for the top are therefore optimistic on the partition
crossings; the placement record of the next day repeats the run with the
corrected views.

Not checked here: a tile output (``steal_resp_valid``) showed an arrival of
-5,652 ps at the top, which points at the clock latency in the tile's
placed view. It is open until the views come from databases with a built
clock tree.
