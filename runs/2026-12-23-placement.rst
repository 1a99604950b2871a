Placement of every level at commit a4e66f2
==========================================

Run: ``make queue_tile-place queue_tile-views scheduler_top-place`` after
``make retire_unit-place retire_unit-views``, at commit ``a4e66f2`` (RTL of
``a34f78e``, ``WINDOW_DEPTH`` 4). The stamps left the partitions' placed
databases from their earlier runs of the same content and rebuilt the views
and the whole top. This is the first top run with the partitions' bus pins
linked to their Liberty arcs: the floorplan and placement logs have no
ORD-2001 warning, and the unconstrained endpoints in ``check_setup`` are
the scan-enable pins, which the flow's constraints leave to the shift mode.

Results
-------

From ``build/NAME/reports/7_place_summary.txt``:

.. list-table::
   :header-rows: 1

   * - level
     - setup WNS / TNS at SS (ps)
     - setup WNS at FF (ps)
     - hold WNS / TNS at FF (ps)
     - placed cells
     - LVT / SLVT
     - utilization
   * - ``queue_tile``
     - +2.3 / 0
     - +242.4
     - -8.0 / -44.6
     - 16,961
     - 0.7% / 0%
     - 58.2%
   * - ``retire_unit``
     - -0.5 / -0.5
     - +101.0
     - -2.0 / -15.7
     - 20,374
     - 1.6% / 0%
     - 59.4%
   * - ``scheduler_top``
     - -2.8 / -2.8
     - +212.3
     - +7.5 / 0
     - 27,945
     - 12.4% / 0%
     - 67.1%

Every level is within the target of -56 ps (5% of the period) at
placement. The worst top path is still the steal answer into the work
counters, now with 2.8 ps to find::

    0.0 ^ u_steal_forward.resp_valid[1]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_R)
   84.4 ^ u_steal_forward.resp_valid[1]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_R)
   ...
   -2.8   slack (VIOLATED)

The tile's worst path is the new SRAM read into ``steal_resp_weight``; the
retire unit's is ``cmpl_valid`` into the completion buffer's bank field,
against the 860 ps input budget.

What this run does not show
---------------------------

* Clocks are ideal. Insertion, skew and hold after the tree come with the
  clock-tree stage.
* Hold at FF is negative in both partitions by a few ps before any hold
  repair.
* The partitions' views are taken from placed databases with estimated
  wires. A tile output showed a large negative arrival at the top in an
  earlier run; the views will be written again from routed databases.
* Utilization after placement is 58 to 59% in the partitions (54% at the
  floorplan, the difference being repair buffers and scan flops) and 67% at
  the top.
