Release build at d7bf4d4: stopped in the top's ECO stage
=========================================================

``make -j2 signoff JOBS=4`` ran from 23:11 in a fresh clone of commit
``d7bf4d4`` with an empty ``build/`` (the tile's SRAM clock guides, the
top at twelve threads). It built both partitions and the top through
detailed routing, and stopped in the top's ECO stage at 03:33, so it
ran no ``signoff run`` of its own and no own check. Release 1.0 is not
declared.

Partitions
----------

Both partitions were built side by side at 6 threads each (to final at
00:37 and 01:22). The tile's final figures are identical, line for
line, to those of the copy in the tenth-pass record (setup +9.0 ps, hold
+10.0 ps), and the retire unit's to its ninth-pass build (setup +4.7 ps,
hold +9.1 ps): the flow edits since the ninth pass do not touch the
retire unit's result.

``signoff run signoff/LEVEL.toml --release`` was run in the clone on
both databases, outside ``make signoff`` and while the top was built::

    SIGNOFF PASS queue_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS retire_unit: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

The tile's release run read setup +9.0 ps and hold +10.0 ps, IR within
its share, 57.7 mW, and with the main bench 29 of 30 mutants caught in
the full draw and 18 of 20 in control logic (the run's ``mutants.csv``;
this record first read the three survivors as 27 of 30). The lock
check is "not applicable" in a clone, since no locked limits lie beside
its folder (as in the fifth pass); in the repository it passes. The
retire unit's release run read setup +4.7 ps, hold +9.1 ps and 33.7 mW,
as in the ninth pass.

Top
---

At 12 threads the top took 14 minutes from floorplan to placement, 8 to
the clock trees, 17 for global routing and 33 for detailed routing,
which ended with 0 violations (01:24 to 02:35); the ECO stage's first
round took 22 minutes, and its second ran 37 minutes before it stopped. The bus plan made the same lanes as in
the ninth and tenth passes. Its ECO stage::

    ECO figures before:
    setup_wns_ss_ps      -33.5
    setup_endpoints_miss 43
    hold_wns_ff_ps       -15.4
    hold_endpoints_miss  21
    slew_violations      4
    eco: 187 cells changed, wires destroyed on 411 of 586 nets
    eco: 0 router violations, 0 unrouted nets
    ECO figures round1:
    setup_wns_ss_ps      -6.1
    setup_endpoints_miss 3
    hold_wns_ff_ps       10.1
    slew_violations      0

The second round's setup repair stopped the stage::

    [WARNING RSZ-0075] makeBufferedNet failed for driver place13407/Y
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place13646/Y' and net 'net13645' at grid (90915, 212895): found route to 1 pins, expected 4

The worst endpoint after the first round is again
``u_retire/cmpl_data[713]``, on a kept upper completion chain. The same
error ended the second round of the clock-balance trial on the tenth
pass's database (tenth-pass record). The rebuffering move builds its
trees from the global routes, which after a round's detailed route no
longer reach every pin of some nets. From the second round on, the ECO
stage now repairs setup without new buffers (``flow/scripts/eco.tcl``),
which leaves sizing, threshold swaps and pin swaps; the kept chains could
only be sized in any case.

Unchecked
---------

* The ECO change was run on a copy of this build's routed top at 12
  threads, through ``final.tcl``. Its first round repeated this build's
  figures exactly (-6.1 ps setup, +10.1 ps hold); its second round resized
  3 cells without rebuffering, routed with 0 violations, and the stage
  ended without error::

      ECO figures after:
      setup_wns_ss_ps      -4.9
      setup_endpoints_miss 1
      hold_wns_ff_ps       10.1
      slew_violations      0

  The one miss is ``cl_cmpl_data[713]`` into the retire unit, the kept
  upper completion chain that the repairs may only size; built at twelve
  threads, the top's routes leave that path at least 13 ps worse than the tenth
  pass's at eight. A clean-checkout build of the ECO change will
  therefore most likely read a setup miss of about 5 ps there in the
  top's sign-off. The cure is on the upper completion paths (see the
  tenth-pass record), not in the ECO stage. This copy was not signed off.
* Neither the top's sign-off nor the own checks ran on this build.
