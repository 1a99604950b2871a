Rebuild at 76cc03e: every level from committed files, signed off with the tail completions
==========================================================================================

Commit ``a5f0229`` added completions at the tail of the window to the
bench's ``retire`` run. The retire unit's and the top's sign-off runs
execute that bench (bench, gate-level simulation, coverage and mutants),
so both were run again. The build folder was empty (a new machine), so
every level was built again from the committed files, in a fresh clone
at ``b39fffa`` with ``make -j2 all`` (partitions at 6 threads each side
by side, the top at 12), and the clone was then moved to ``76cc03e``,
which changes the bench and documents only; the flow reads neither.

The bench change
----------------

The out-of-window injections of the ``retire`` run sat 40 or more
sequences beyond the tail, so a window test that also took the tail
itself (``below_tail = seq <= last`` in ``retire_bank``) passed every
run. The new case ``tail_completions`` injects completions of the
sequence issued next: two in an empty window (the retire unit takes no
completion while it is empty, so the last result is held at ``wb_*``
with ``wb_ready`` low to keep it awake) and 32 behind a head held at F7
while the tail moves from F8 across the wrap to 07, from both halves,
on every bank. Each must set ``STATUS.DROP_ERROR`` and move no
writeback. The RTL passes (Verilator, the reference model's build,
``+test=retire +seed=5``); with that one-line change, and the RTL's
assertions removed as the mutant check runs it, the run fails at the
first completion at the tail (``STATUS`` reads 0), and also with the
empty-window cases skipped (F8, window not wrapped) and with the
not-wrapped cases skipped too (00, window wrapped). ``make model-check``
gives 0 mismatches, the ``retire`` trace now 1,856 descriptors.

Layout
------

The partitions' sign-off figures are the twelfth pass's (tile setup
+8.4 ps, hold +9.9 ps; retire unit setup +0.01 ps, hold +9.5 ps). The
top's stage figures are the fourteenth pass's, line for line:

==================  ====================
figure               this build
==================  ====================
placement, setup     -8.9 ps
clock tree, setup    -40.3 ps
global route         0 overflow, +0.8 /
                     +10.1 ps
detailed route       0 violations
before ECO           -15.9 ps (18) setup,
                     -21.8 ps hold
after ECO            +0.1 ps setup,
                     +7.0 ps hold, 0 slew
cells                34,094
==================  ====================

The top's layout picture made from this build is byte for byte the
fourteenth pass's (``pictures/scheduler_top_fourteenth_pass.png``).

Sign-off
--------

Each level's full ``signoff run`` in the clone, after the build: the
tile and the retire unit side by side (2 and 3 jobs) while the top was
built, then the top (14 jobs). None with ``--record``: the record
check compared each run's figures with ``runs/signoff.csv``::

    SIGNOFF PASS queue_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS retire_unit: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    OPEN  ir           0 of 2 items passed, 1265 s
            fail drop/VDD: 8.8867 % (at most 2), 62.2 mV at u_queue_tile2 (148.257, 291.957)
            fail drop/VSS: 4.6969 % (at most 2), 32.9 mV at u_queue_tile0 (40.743, 291.573)
    PASS  mutants      2 of 2 items passed, 1069 s
    PASS  drc          3 of 3 items passed, 2966 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF OPEN scheduler_top (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults

The top: setup +0.064 ps at SS, 274.42 mW, the IR drop open with its
row in ``signoff/pending`` as on the fourteenth pass, its mutants with
the same two survivors (``u_wake``'s term for a tile's stolen
descriptor stuck at 1, the tile's buffer space test beside a stolen
arrival stuck at 0).

The lock check is not applicable in a clone with no locked limits beside
its folder. The tile's mutants: 29 of 30 and 18 of 20 caught, with its
own bench, which the bench change does not touch. The retire unit's:
29 of 30 (3 more proved equivalent) and 19 of 20, with the same two
survivors as before (``u_east.claimed[7]`` stuck at 0 in
``retire_half``, a completion buffer's ``rst_n`` stuck at 1 in
``retire_bank``); setup +0.01 ps, hold +9.457 ps, 33.743 mW.

Unchecked
---------

* The project's own checks (flat timing, clock arrival, IR sum,
  idle-power ratio, scan, four-state, floorplan) were not run on this
  build; their figures are the fourteenth pass's, on a layout that this
  build reproduces.
* The hand-off documents still give release 1.0's figures.
