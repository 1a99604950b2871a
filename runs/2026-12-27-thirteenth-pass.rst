Thirteenth pass: steal victims that their tile refuses
======================================================

The steal arbiter chose victims that the victim's tile then refused, and
every such grant cost issue cycles, so a few enabled clusters of one tile
fell below one descriptor per cycle. The repair changes the top's RTL, so
the top was laid out again from synthesis, with the retire unit's scan
ports moved to mend the two slew misses of the twelfth pass. The
partitions did not change: their twelfth-pass databases, views and
sign-off runs stand. No separate ECO script or metal patch exists, so
nothing of earlier passes is left outside the build.

Cause
-----

The victim test compared ``entries[c]`` with ``max(THRESHOLD, 2)``. That
counter still holds the head reads that the victim's tile makes up to its
decision, two edges after the grant flops: the read in the counters'
capture flop and up to three more. A cluster that takes in every cycle
holds 0 or 1 entries in its queue while ``entries`` reads 2 to 4, so at
``THRESHOLD`` 1 to 3 the arbiter granted steals that the tile refused. The
thief is usually also the S1 pick, and S2 drops the pick of a cluster with
a steal in flight, so with the clusters of one tile enabled the cycle
after each grant issued nothing, and the thief took no issue until the
refusal returned.

Repair
------

The victim rounds now leave out every queue that could fall below the
floor by the decision (``rtl/top/sched_steal_arbiter.sv``). One flag per
cluster is formed a cycle ahead and registered: ``entries`` less the read
in the capture flop and less a steal answered in that cycle, against the
floor plus one read per cycle up to the decision, as far as the buffer has
free slots. The buffer two cycles before the grant is ``pending`` less
``entries`` with the two captured reports, and a cluster that was ready in
the cycle before the flag is formed (``ready_last``, a new flop) is
counted as taking in every cycle up to the decision. A held cluster with a
full buffer still gives up every entry down to the floor.

Three forms were tried before that one, each stopped on the top's timing:

=========================================  ==================================  ==========
form                                        top stage and setup                 commit
=========================================  ==================================  ==========
flags in the grant's cycle, ready gating    placement, -289.3 ps at             not kept
the victim rounds                           ``thief_busy``
flags a cycle ahead, winner's ready of      clock tree, -102.3 ps from          ``26650b6``
the grant's cycle choosing between two      ``cl_disp_ready[9]`` to
flags inside the rounds                     ``thief_busy``
the same, that ready only stopping the      placement, -70.3 ps from            ``09fb31a``
grant at its end                            ``cl_disp_ready[1]`` to
                                            ``thief_busy``
one flag, the port's ready of the cycle     global route, -39.9 ps from         ``4ea766c``
before the grant as its input               ``cl_disp_ready[9]`` to the flag;
                                            -9.1 ps to ``ready_last[9]``
one flag, the ready from ``ready_last``     see below                           ``d6362ae``
only
=========================================  ==================================  ==========

The port paths ran out of time because the 600 ps port budget leaves
about 500 ps, and the ports' buffers and wire to the middle of the die
took 130 to 350 ps of it. On a probe copy of the bench with the second
form, the ready of the grant's cycle never withheld a grant in the
workload, steal, mask and three random runs.

What the repair leaves: a cluster that was not ready two cycles before the
grant and takes in one or both of the next two cycles, with its queue at
most one entry above the floor plus its free slots, can leave its tile
short, and the tile then refuses. A probe copy of the bench at
``d6362ae`` that printed every refusal at the top's steal answer counted
one, in ``+test=random +seed=4``, and none in eight other random seeds or
in the steal, mask and fill runs. No bench check catches such a refusal.

Tests
-----

The bench's ``mask`` run gained the rate cases: clusters 0 to 3 enabled,
each taking in every cycle and completing 2 to 20 cycles later, at
``THRESHOLD`` 1, 2 and 3 with zero and random counts, as a burst of 100
descriptors from idle and as a 1,000-cycle stream. The floor burst runs
with clusters 0 to 3 as its other clusters too. The ``steal`` run gained a
held victim on each of the ten clusters that no other steal case used,
after the top's mutant check kept ``ready_last[4]`` stuck at 1 alive; the
steal run fails on that mutant.

=========================================  ================================  ==========
case                                        arbiter before ``26650b6``        now
=========================================  ================================  ==========
floor burst, victim 12 masked and held,     last issue 125 cycles after the   by 107
clusters 0 to 3, ``THRESHOLD`` 1            first transfer (107 expected)     cycles
rate bursts, ``THRESHOLD`` 1 to 3, zero     122 to 131 cycles                 by 107
and random counts                                                             cycles
rate streams, the same                      815 to 842 in 1,000 cycles        1,000
refusal sweep (thief's take at 8 offsets)   refusals, required by the old     steals at
                                            check                             0 to 4,
                                                                              no grant
                                                                              from 6
=========================================  ================================  ==========

The rate figures before the repair come from a copy of the bench with the
floor bursts of the other sets left out, since the first failure stops a
run. The refusal sweep required at least one refused steal; the arbiter
no longer grants one that it can see the tile refusing, so the sweep now
fails on any refusal. A probe copy of the bench ran the rate cases with
masks 0007, 0078, 001F, 00F0, 0F00, 1111, 0003 and 8421 at the three
thresholds, seeds 3, 5 and 7, at ``d6362ae``: every 2,000-cycle stream
took 2,000 descriptors and no burst missed 107 cycles.

The reference model mirrors the flag, and its trace replay now passes the
``RDY`` records on. ``make model-check`` passes (steal 399 grants, fill
39, mask 51, none refused); the model before the repair fails on the new
traces (steal 90 mismatches and 36 refusals, random 1,879 and 456, mask
826 and 60). The top's ``signoff run --only design,bench,coverage,mutants``
on ``d6362ae`` with the final bench passed, mutants 29/30 and 19/20 with
the twelfth pass's two survivors. Local CI on an export of ``27135d1``
with an empty ``HOME``: 8 steps passed.

Layout
------

Only the top was built, from synthesis at ``d6362ae``, 12 threads, with
the partitions' twelfth-pass views. The retire unit's scan ports moved
to the east edge where the channel over the unit meets it
(``d51cc99``).

==================  ====================  ====================
figure               twelfth pass          thirteenth pass
==================  ====================  ====================
global route         0 overflow, +4.7 /    0 overflow, -5.9 /
                     +10.0 ps              +10.0 ps
detailed route       0 violations          0 violations
before ECO, setup    -19.6 ps (28)         -26.3 ps (6)
before ECO, hold     -18.6 ps (103)        -18.6 ps (115)
before ECO, slew     2 pins                1 pin
after ECO, setup     +2.3 ps               +12.6 ps (two rounds)
after ECO, hold      +9.4 ps               +1.5 ps
slew misses          2                     0
cells                32,382                34,761
==================  ====================  ====================

The slew miss before the ECO stage was ``u_queue_tile0/scan_in[4]``
(326.98 ps against 320 ps), which the ECO stage's first round repaired.
After that round two setup misses of -34.6 and -33.7 ps stood at the
tiles' ``disp_ready`` inputs from ``cl_disp_ready[4]`` and
``cl_disp_ready[12]``: the new ``ready_last`` flop loads each port's BUFx2
input buffer, whose slew rose to 152 ps, and the hold delay cell behind it
took 126 ps. After the second round the worst setup slack was +12.6 ps
and no input of a tile missed.

.. image:: pictures/scheduler_top_thirteenth_pass.png
   :width: 320

Sign-off
--------

The top's full ``signoff run`` in the build clone, 12 jobs, with
``--record`` (the pending row for the slew was taken out before it):

::

    PASS  electrical   13 of 13 items passed, 403 s
    PASS  slack        30 of 30 items passed, 404 s
    OPEN  ir           0 of 2 items passed, 846 s
            fail drop/VDD: 8.8869 % (at most 2), 62.2 mV at u_queue_tile2 (148.257, 291.957)
            fail drop/VSS: 4.6963 % (at most 2), 32.9 mV at u_queue_tile0 (40.743, 291.573)
    PASS  drc          3 of 3 items passed, 2006 s
    FAIL  levels       1 of 2 items passed, 0 s
            fail retire_unit: .../signoff/retire_unit/report.json says PASS, but changed since:
            rtl/top/sched_counters.sv, rtl/top/sched_steal_arbiter.sv, rtl/top/scheduler_top.sv
    SIGNOFF FAIL scheduler_top (not signed off): 26 passed; failed: levels; open: ir

Setup +12.6 ps at SS and hold +9.78 ps at FF, 24,798 timed endpoints,
275.5 mW for the whole design. The retire unit's bench reads the top's
RTL, so its twelfth-pass run no longer covered the tree. Its full run
again, 12 jobs, read SIGNOFF PASS with 27 checks passed (mutants 29/30
and 19/20, survivors ``u_east.claimed[7]`` stuck at 0 and a buffer's
``rst_n`` stuck at 1 in ``retire_bank``), and the top's full run after it,
11 jobs, without ``--record``::

    PASS  drc          3 of 3 items passed, 1898 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF OPEN scheduler_top (not signed off): 28 passed; open: ir

Own checks
----------

Run on the top's final netlist and database of this pass, with the
partitions' twelfth-pass ones where a check spans the design:

================================  ==========================================  =========
check                              thirteenth pass, top                        verdict
================================  ==========================================  =========
scan shift                         49 chains, 18,664 flops; 22 first stages    pass
                                   on chains, 22 in the netlist, none last
four-state reset                   RTL and final netlist                       pass
scan enable timing                 3,057 of 3,057 SE pins timed in shift,      pass
                                   worst hold 41.8 ps
SLVT share                         1.35% of standard cells (top 4.22%)         pass
hold-buffer area                   2.81% of standard-cell area (top 1.31%)     pass
utilization and channels           channels 8.91 to 11.07 um                   pass
idle-power ratio                   15.95% (top 43.26%, tiles 5.87%, retire     fail
                                   1.58%)
flat clock arrival, SS             546.2 ps insertion, 71.1 ps skew            pass
flat clock arrival, FF             359.3 ps insertion, 76.5 ps skew            pass
flat clock arrival, TT             425.6 ps insertion, 73.8 ps skew            measured
IR sum (check-ir-sum)              9.50% VDD, 5.27% VSS                        fail
floorplan chain rule, top          22 first stages not followed by the flop    fail
                                   that they feed; none ends a chain
flat timing, func SS               setup -39.9 ps (77 endpoints)               fail
flat timing, func FF               setup +184.7, hold +9.5 ps                  pass
flat timing, shift SS              setup +814.9, hold +31.5 ps                 pass
flat timing, shift FF              setup +971.0, hold +9.5 ps                  pass
================================  ==========================================  =========

The flat setup misses are the class of the earlier passes, at the tiles'
dispatch-ready inputs (``cl_disp_ready[15]`` into tile 3, -39.9 ps; -41.8
ps and 91 endpoints on the twelfth pass). The top's registers arrive at
a mean of 486.1 ps at SS against 521.2 to 527.1 ps for the tiles' flops.

The idle-power ratio was 14.90% on the twelfth pass. The idle power is
nearly unchanged (5.66 to 5.74 mW, the top's 4.60 to 4.68 mW), but each
tile's power over the workload window fell from about 4.36 to 3.84 mW,
and the design's from 37.99 to 35.97 mW. The cause was not found. It is
not steal traffic: the reference model, with the arbiter before the
repair, grants no steal on this pass's workload trace. The check is a
listed miss.

Unchecked
---------

* The flat scan enable timing was not run on this top.
* The hand-off documents and tables were not written again.
