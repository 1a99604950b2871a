Fourteenth pass: no steal that the victim's tile can refuse; the idle-power ratio
=================================================================================

Two things stood after the thirteenth pass. The steal arbiter could still
grant a steal that the victim's tile then refused, when the victim's
cluster started to take in the two cycles before the tile's decision, and
the idle-power ratio, met on the twelfth pass, missed on the thirteenth.
Both change the top's RTL, so the top was laid out again from synthesis,
once, at ``be2f541``. The partitions did not change: their twelfth-pass
databases and views stand. No separate ECO script or metal patch exists,
so nothing of earlier passes is left outside the build.

Refusals when the victim starts to take
---------------------------------------

Cause
~~~~~

The floor flag of each cluster (``rtl/top/sched_steal_arbiter.sv``,
QUEUE AT THE DECISION) counted the head reads that the victim's tile can
make before its decision: one per buffer slot free two cycles before the
grant and one per take since then. Takes were counted only for a cluster
whose ready flop (``ready_last``) was high two cycles before the grant. A
cluster whose ready was low then and rose in either of the next two
cycles let its tile read one or two more heads than the flag allowed, the
queue fell below ``max(THRESHOLD, 2)`` by the decision, and the tile
refused. The thief then lost its issue cycles and brought nothing back.

Repair
~~~~~~

The flag now counts every cluster as taking in each cycle up to the
decision, whatever its ready: four reads, or three from a full buffer
(``05a749c``). The ready flop is gone, and ``cl_disp_ready`` no longer
reaches the arbiter. The cost is depth: a victim that takes nothing is
stolen from only while its queue holds ``max(THRESHOLD, 2) + 3`` entries
with a full buffer, and is left with at least ``max(THRESHOLD, 2) + 2``,
where the arbiter before the repair took it down to
``max(THRESHOLD, 2) - 1``. The Interface note states the rule at the pins
(Cluster ports, the ``THRESHOLD`` row and Where requests meet); the
microarchitecture note's exception and the README's open item are
removed.

Tests
~~~~~

The bench's ``steal`` run gained a sweep (``victim_ready_rise`` in
``test_steal_race``): cluster 13 alone enabled and held not ready, with a
full buffer and 0 to 3 entries above the floor in its queue; cluster 0
alone enabled beside it; T the cycle of cluster 0's first take (a stolen
descriptor), or 60 cycles after the mask write starts where no steal
comes; cluster 13's ready rising in T+1 to T+5; a burst of 100 from T+1 to
T+7; ``THRESHOLD`` 1 to 3; completions 2 to 40 cycles after each take. Each
of the 420 cases must give up exactly the entries that the rule allows and
offer the burst's last descriptor by 107 cycles after its first transfer.

========================================  ===========================  ===========================
ready-rise sweep                           arbiter at ``d6362ae``        arbiter at ``05a749c``
========================================  ===========================  ===========================
sweep                                      fails at its first case      passes, 420 cases
cases whose burst misses 107 cycles        189 of 420 (108 to 113)      0 (worst 107)
cases with other steals than the rule's    399 of 420                   0
descriptors stolen in all                  420                          105 (one in each case at
                                                                        3 above the floor)
========================================  ===========================  ===========================

The counts at ``d6362ae`` come from a probe copy of the bench that ran the
sweep alone, its checks printing instead of stopping the run. The sweep
alone fails there at its first case; the whole steal run fails earlier,
at the held-victim cases, which now expect the new depth. The steal cases
expect the new depth: the ten held-victim cases fill 11 so that three
steals are made, and the floor case makes its one queued entry without a
steal. All 12 runs of the top's bench pass on the RTL (Verilator, the
reference model's build); the steal run now takes 196,241 cycles, and its
watchdog allows 250,000. The sweep was first a run of its own, which the
sign-off's design check refused (13 runs, at most 12), so it was moved
into the steal run.

The reference model counts every cluster as taking and has no ready
input any more. ``make model-check`` passes: unit tests (one new, for the
held victim's depth; the synthetic steal trace case regenerated, since
the previous model made it, with its generator line) and the six traces
with 0 mismatches (steal 377 grants, fill 39, mask 44, none refused). The
model before the repair gives 46 mismatches in steal and 8 in mask on the
new traces.

The idle-power ratio
--------------------

Cause
~~~~~

The full-load power of the thirteenth pass was the true one; the twelfth
pass's was inflated by switching that did no work. Before ``26650b6`` the
arbiter's victim rounds ran over every cluster, and the index of the
fullest queue, which the grant flops load into ``steal_req_queue`` in
every cycle whether or not a request is valid, changed in 1,501 of the
2,001 cycles of the workload window (tile 0 in an RTL run of
``+test=workload +seed=1`` at ``71a4ada``, counted from a VCD of the
window). Each change made the tile's answer stage select another queue's
SRAM output (``read_desc``) and recompute its weight (``read_weight``) in
all four tiles. From ``d6362ae`` on, the floor flag leaves out every queue
of a cluster that takes, so in the workload the request fields stay still
(0 changes at ``d6362ae``), and each tile's power over the workload window
fell from about 4.36 to 3.84 mW while the idle power did not change. The
ratio rose from 14.90% to 15.95%.

Repair
~~~~~~

The idle power had to fall. The top's capture flops for the tiles' steal
answers (descriptor, queue and weight of each tile, 564 flops) loaded in
every cycle although they are read only while their tile's answer flop
marks them. They now load only with their tile's ``steal_resp_valid``
(``be2f541``), so synthesis gives each tile's group a clock gate (16 clock
gates in the top's netlist, 12 before). On the thirteenth-pass top a probe
power session with the check's VCDs read 0.628 mW in those flops in both
windows, and 0.085 mW more in the 12 leaf clock buffers that drive only
them.

``make check-idle-power-ratio`` on this pass's final netlists (the
workload window 432.7 to 2,655.8 ns and the idle window 4,190.1 to
4,856.7 ns, as before):

==============  ==========================  ==========================
level            thirteenth pass, mW          fourteenth pass, mW
                 (idle / load)                (idle / load)
==============  ==========================  ==========================
top              4.680 / 10.818 (43.26%)      3.614 / 9.745 (37.08%)
tiles, each      0.2255 / 3.84 (5.87%)        0.2255 / 3.84 (5.87%)
retire unit      0.155 / 9.782 (1.58%)        0.155 / 9.782 (1.58%)
design           5.737 / 35.967 (15.95%)      4.671 / 34.894 (13.39%)
==============  ==========================  ==========================

The top's idle power fell by 1.07 mW (sequential 2.04 to 1.41 mW,
combinational, which holds the clock tree's buffers, 2.64 to 2.21 mW),
more than the probe's 0.71 mW, since the tree below the new gates is idle
too. The check passes.

Layout
------

Only the top was built, from synthesis at ``be2f541``, 12 threads, with
the partitions' twelfth-pass views; 1 hour 33 minutes from synthesis to
views. Synthesis made 16 clock gates (12 before) and 3,029 flops (3,045
before: the 16 ready flops are gone).

==================  ====================  ====================
figure               thirteenth pass       fourteenth pass
==================  ====================  ====================
placement, setup     -22.7 ps              -8.9 ps
clock tree, setup    -44.1 ps              -40.3 ps
global route         0 overflow, -5.9 /    0 overflow, +0.8 /
                     +10.0 ps              +10.1 ps
detailed route       0 violations          0 violations
before ECO, setup    -26.3 ps (6)          -15.9 ps (18)
before ECO, hold     -18.6 ps (115)        -21.8 ps (65)
before ECO, slew     1 pin                 2 pins
after ECO, setup     +12.6 ps (two         +0.1 ps (one round)
                     rounds)
after ECO, hold      +1.5 ps               +7.0 ps
slew misses          0                     0
cells                34,761                34,094
==================  ====================  ====================

The clock tree stage's worst paths were the retire unit's completion
ports (``cl_cmpl_data`` into ``u_retire``, ``u_retire`` to
``cl_cmpl_ready[1]``), as on the thirteenth pass; global route met them.
Before the ECO stage the worst setup paths ran from the steal answer's
``resp_valid`` flops to the work counters (the stolen descriptor's weight
added to the thief's work), and the two slew misses were the input of a
placement buffer, ``place12245/A`` (325.1 ps against 320 ps), and
``u_queue_tile3/steal_in_desc[35]`` (323.5 ps). One round repaired all of
them: 9 buffers, 123 resized cells, 48 hold buffers and 11 delay cells.

.. image:: pictures/scheduler_top_fourteenth_pass.png
   :width: 320

Sign-off
--------

The retire unit's bench reads the top's RTL and the top's bench, so its
full run was repeated on this pass's tree, 3 jobs, twice: at ``be2f541``
(SIGNOFF PASS, 27 checks passed) and, after the bench change, at
``14b127c``: SIGNOFF PASS, 27 checks passed, mutants 29/30 and 19/20 with
the same two survivors as before (``u_east.claimed[7]`` stuck at 0 and a
buffer's ``rst_n`` stuck at 1 in ``retire_bank``), setup +0.01 ps, hold
+9.5 ps. The queue tile's twelfth-pass run stands: its bench reads
neither.

The top's full ``signoff run`` at ``14b127c`` in the build clone, 11
jobs, with ``--record``::

    PASS  slack        30 of 30 items passed, 257 s
    OPEN  ir           0 of 2 items passed, 838 s
            fail drop/VDD: 8.8867 % (at most 2), 62.2 mV at u_queue_tile2 (148.257, 291.957)
            fail drop/VSS: 4.6969 % (at most 2), 32.9 mV at u_queue_tile0 (40.743, 291.573)
    PASS  mutants      2 of 2 items passed, 1002 s
    PASS  drc          3 of 3 items passed, 1948 s
    PASS  levels       2 of 2 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN scheduler_top (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

Setup +0.06 ps at SS and hold +5.22 ps at FF, 24,730 timed endpoints,
274.4 mW for the whole design. The mutant check keeps the twelfth and
thirteenth passes' two survivors (``u_wake``'s term for a tile's stolen
descriptor stuck at 1, the tile's buffer space test beside a stolen
arrival stuck at 0). The setup margin is the ECO stage's: its one round
stopped at +0.1 ps with no endpoint missing.

The same run again, 12 jobs, without ``--record``, compared the figures
with the record::

    PASS  slack        30 of 30 items passed, 399 s
    OPEN  ir           0 of 2 items passed, 784 s
    PASS  mutants      2 of 2 items passed, 839 s
    PASS  drc          3 of 3 items passed, 1834 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF OPEN scheduler_top (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults

Mutants 29/30 and 19/20 at the top in both runs.

Own checks
----------

Run on the top's final netlist and database of this pass, with the
partitions' twelfth-pass ones where a check spans the design, and on the
sign-off runs above where a check reads them:

================================  ==========================================  =========
check                              fourteenth pass                             verdict
================================  ==========================================  =========
scan shift                         49 chains, 18,648 flops; 22 first stages    pass
                                   on chains, 22 in the netlist, none last
four-state reset                   RTL and final netlist                       pass
scan enable timing, top level      3,045 of 3,045 SE pins (3,029 flops, 16     pass
                                   clock gates) timed in shift, worst hold
                                   34.5 ps
SLVT share                         0.92% of standard cells (top 2.55%)         pass
hold-buffer area                   2.94% of standard-cell area (top 1.80%)     pass
utilization and channels           channels 8.91 to 11.07 um                   pass
idle-power ratio                   13.39% (top 37.08%, tiles 5.87%, retire     pass
                                   1.58%)
flat clock arrival, SS             544.2 ps insertion, 95.6 ps skew            pass
flat clock arrival, FF             358.8 ps insertion, 93.1 ps skew            pass
flat clock arrival, TT             425.1 ps insertion, 93.3 ps skew            measured
IR sum (check-ir-sum)              9.50% VDD, 5.27% VSS                        fail
floorplan chain rule, top          21 first stages not followed by the flop    fail
                                   that they feed; none ends a chain
flat timing, func SS               setup -65.7 ps (94 endpoints)               fail
flat timing, func FF               setup +185.0, hold +7.0 ps                  pass
flat timing, shift SS              setup +856.0, hold +31.5 ps                 pass
flat timing, shift FF              setup +988.6, hold +7.0 ps                  pass
scan enable timing, flat           18,749 of 18,749 SE pins (18,648 flops,     pass
                                   101 clock gates) timed in shift at SS and
                                   FF, worst hold 34.9 ps at FF
================================  ==========================================  =========

The flat setup misses are the class of the earlier passes, at the tiles'
dispatch-ready inputs (``cl_disp_ready[4]`` into tile 1, -65.7 ps; -39.9
ps and 77 endpoints on the thirteenth pass). The top's registers arrive
at a mean of 476.7 ps at SS against 518.4 to 525.1 ps for the tiles'
flops (486.1 against 521.2 to 527.1 ps on the thirteenth pass), so the
ports' budgets, which the top's sign-off counts from its own registers,
leave the tiles less flat, and the flat skew rose from 71.1 to 95.6 ps
at SS, under the 100 ps limit. The misses, the IR sum and the chain rule
stand in ``signoff/pending`` with their figures and causes
(``flat_timing``, ``ir_sum``, ``floorplan_top``), beside the top's
``scheduler_top:ir``.

Unchecked
---------

* The hand-off documents and tables (integration notes, port budgets,
  clock arrival, port slack and views tables) were not written again;
  they give release 1.0's figures.
* The partitions were not built again; their twelfth-pass databases,
  views and the queue tile's sign-off run stand.
* Local CI ran on an export of ``a93cc89`` with an empty ``HOME``: 8 steps
  passed, none failed (model-check 782 s and mutants 633 s, the longest,
  since the steal run now holds the sweep). The release build from a
  clean checkout was not run.
