Third pass: ECO stage, partition sign-off, first top run
========================================================

Both partitions went through the new ECO stage to GDS, views and a full
``signoff run``. The tile was rebuilt once more for its IR drop. The top
ran on the flow with the final views for the first time.

Retire completion ports
-----------------------

With a 0 ps minimum at the completion inputs, the entry flops' hold and
setup could not both be met (setup -30.9 ps, 2,072 hold misses at global
route). The minimum at these inputs is a budget between the top and the
retire unit, not one of the top's port limits, so the retire unit's
configuration now allows up to 30 ps there and its SDC takes 30 ps. The
early run passes with it. In its first full sign-off the unit then missed
hold in shift mode only::

    fail hold/shift/FF: -0.021089 ns (at least 0), cmpl_data[211] to
         u_west.g_cluster[2].u_buffer.entry[1][67]$_DFF_P_/D; 1991 of 8743 endpoints miss

The shift constraints took 0 ps at every input, although the same top wires
drive the completion inputs in both modes. The shift SDC now takes 30 ps
there too, and the shift entry for ``cmpl_*`` stands ahead of the default
one (signoff applies the first matching entry). The second run passed
slack on 36 of 36 items.

ECO stage
---------

``flow/scripts/eco.tcl`` is now a make stage between detailed routing and
the final stage. It repairs against the routed database's own extraction
and routes only the changed nets. On the retire unit one round left
-25.9 ps: the resizer estimates the nets that it changes from placement,
and one long net (an AND4 driving 15.8 fF) read about 35 ps better than
once routed. The stage now repeats the round, at most three times, while
a miss is left.

.. list-table::
   :header-rows: 1

   * - level
     - before the ECO (setup / hold / slew pins)
     - after round 1
     - after round 2
   * - retire unit
     - -44.0 / +4.6 / 0
     - -25.9 / +9.6 / 0
     - +9.9 / +10.0 / 0
   * - tile (third build)
     - -1.9 / +4.0 / 11
     - +4.9 / +9.9 / 0
     - not needed

Setup is at SS and hold at FF in ps, from the ECO's own extraction. Both
routes ended with 0 router violations.

Tile IR drop
------------

Sign-off's power run gave each tile SRAM 6.5 mW, and its static analysis
feeds an SRAM's whole current at the macro's centre. With only the 5.4 um
straps that point lay 1.1 to 2.4 um from the nearest M5 strap, and the
tile dropped 0.83% on VDD and 0.58% on VSS. The tile's
``grid_extra_stripes`` rule now adds an M5 pair over each SRAM column's
centre line. The tile was rebuilt from synthesis with it (detailed routing
67 minutes on 6 threads, 0 violations), and sign-off read::

    ir_drop_pct 0.41, ir_drop_mv 2.873

The retire unit drops 1.23% (VDD) and 1.07% (VSS) at bank 2 for the same
reason. Its banks need the same pair, which takes a rebuild that did not
fit in this pass.

Gate-level simulation
---------------------

Every gate-level test stopped at the first or second core clock edge. Our
own runs of the bench, built from sign-off's saved command lines, showed
that the cause is not in the netlists. The assertions of the modules that
stay RTL in the bench (the retire unit's, and the tile's own) are written
``disable iff (!rst_n)``, and sign-off starts every flop at random. Until
the reset has passed the two synchronizer flops and the distribution
flop, ``rst_n`` holds a random value, and a random 1 turns the checks on
over random state. The all-RTL bench fails the same way from a random
start. After reset the tile's ports matched the RTL bit for bit (4,462
cycles per tile in the workload test from a zero start). The fix is in the
RTL: each module's checks start only after a real reset. With that change
on copies, all 12 tests passed from the zero start, three random seeds and
all ones, on RTL and on the synthesized netlist (60 of 60 each). The final
netlist was not run with it. The change is not applied, because it
rebuilds every level.

Views
-----

With bus ports kept, ``write_timing_model`` writes bus groups itself, and
the views' regrouping nested a second bus inside each one. The top's early
run then found 2,804 partition outputs without arcs (``constrained``). A
model that already has its bus groups is now left as written.

Top
---

The partitions' views put no slew limit on their pins, so the completion
wires from the top's port buffers to the retire unit, about 300 um each,
were left unrepaired and reached its pins at 0.98 ns (setup -105 ps at
global route in a trial). The top's SDC now sets the kit's 320 ps on every
pin. Placement then buffered 1,293 nets, and in the trial the clock stage's
worst setup went from -51.1 to -31.7 ps. With the final views and the
balance below, the clock stage read -9.8 ps (TNS -49.4 ps) and hold
+4.9 ps.

With the final views, ``clock_balance.tcl`` ratcheted. It took the target
anew each round as the latest arrival, so every delay buffer that
overshot raised it, and all arrivals climbed to about 710 ps in 40 rounds
(88 delay buffers)::

    clock balance round 8: ... u_queue_tile3/core_clk 561.9, u_retire/core_clk 573.2
    clock balance round 39: top registers 710.0 ps, u_queue_tile0/core_clk 702.4, ...

The target is now the latest chain that has no delay buffer yet, and a
buffer goes in only where it leaves the arrival nearer the target.

The clock stage then brought the top's registers and the partitions' flop
means together::

    clock balance: 33 delay buffers, top registers at 558.8 ps
    clock balance: u_queue_tile0/core_clk at 236.5 ps, its flops near 552.9 ps
    clock balance: u_retire/core_clk at 253.3 ps, its flops near 559.2 ps

Global routing then failed::

    M2   834736   191003   22.88%   4 / 0 / 1798
    M3  1057947   451001   42.63%   0 / 3 / 1045
    M4   804563   161339   20.05%   3 / 0 / 635
    Total 4493406 1110242  24.71%  10 / 7 / 3943
    [ERROR GRT-0116] Global routing finished with congestion.

Of the 3,783 gcells in the congestion report, 2,314 lie over the tiles
and 834 over the retire unit, where M2 to M6 have no capacity, and most
lie within 20 um of the die's west and east edges. The nets there run
from the cluster port buffers in the edge channels (11 um wide) to the
retire unit. The first trial, without the slew limit, routed with no
overflow, so the channels held the completion wires but not their
repeaters (3,787 buffers on 1,293 nets) as well. The top was not routed
in this pass.

On the same clock-stage database, global routing alone (30 congestion
iterations) ended with no overflow when a tenth of each layer was kept
back instead of a quarter (19.8% of resources used), and also with 5% and
15% on M2 (19.1%). The top's configuration now keeps a tenth. A top run
from synthesis with it (partition views as above) repeated the clock
stage exactly (setup -9.8 ps, hold +4.9 ps), and its global route ended
with no overflow (19.8% of resources). Timing on the global-routing
estimates then read::

    0* | ... | -175.961 | -67329.2 | -17081.9 | 491 | u_retire/cmpl_data[737]

so the completion wires from the edge ports to the retire unit miss by
up to 176 ps once routed around the tiles. Repair was still running at the
end of this pass, and detailed routing, GDS and sign-off of the top did not
run. The completion ports' 600 ps budget (the plan's review notes that it
closes only with large repeaters in the gaps between tiles) is the next
problem at the top.

Not run or not met
------------------

- The retire unit's IR drop (above), and gate-level simulation at every
  level (above).
- Flat timing, flat clock arrival and the IR sum over the whole design did
  not run.
- The retire unit's own clock tree spreads over 235 ps at SS (159.8 to
  395.3 ps), with a chain of 17 delay buffers that the tree builder put on
  the free-running branch. Its sign-off passed clocks, but the flat 100 ps
  skew target cannot hold with it.
