Runs
====

One row for each run that decided something. Placement figures are at SS
for setup (WNS, TNS) and FF for hold, with ideal clocks, 5% derates and
30 ps setup uncertainty. From the clock tree on, clocks are propagated;
routed figures use extracted parasitics. Overflow and DRC counts come from
global and detailed routing. The last column counts standard cells without
macros, taps or fill.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - record
   * - 22 Dec, first synthesis
     - ``fd555bf``
     - all
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 13,678 / 16,822 / 20,749
     - ``2026-12-22-first-synthesis.rst``
   * - 22 Dec, first placement
     - ``fd555bf``
     - ``queue_tile``
     - detailed placement
     - +18.0
     - 0
     - -7.0
     - not routed
     - not routed
     - 16,217
     - ``2026-12-22-first-placement.rst``
   * - 22 Dec, first placement
     - ``fd555bf``
     - ``retire_unit``
     - detailed placement
     - -0.5
     - -0.5
     - -2.0
     - not routed
     - not routed
     - 20,374
     - ``2026-12-22-first-placement.rst``
   * - 22 Dec, first placement
     - ``fd555bf``
     - ``scheduler_top``
     - detailed placement
     - -446.1
     - -138,559
     - +5.6
     - not routed
     - not routed
     - 26,818
     - ``2026-12-22-first-placement.rst``
   * - 22 Dec, top timing fixes (bus pins of the views untimed)
     - ``a34f78e``
     - ``scheduler_top``
     - detailed placement
     - -1.6
     - -3.6
     - +6.5
     - not routed
     - not routed
     - 27,462
     - ``2026-12-22-first-placement.rst``
   * - 23 Dec, placement of every level
     - ``a4e66f2``
     - ``queue_tile``
     - detailed placement
     - +2.3
     - 0
     - -8.0
     - not routed
     - not routed
     - 16,961
     - ``2026-12-23-placement.rst``
   * - 23 Dec, placement of every level
     - ``a4e66f2``
     - ``retire_unit``
     - detailed placement
     - -0.5
     - -0.5
     - -2.0
     - not routed
     - not routed
     - 20,374
     - ``2026-12-23-placement.rst``
   * - 23 Dec, placement of every level
     - ``a4e66f2``
     - ``scheduler_top``
     - detailed placement
     - -2.8
     - -2.8
     - +7.5
     - not routed
     - not routed
     - 27,945
     - ``2026-12-23-placement.rst``
   * - 23 Dec, first routed pass
     - ``ecafb3c``
     - ``queue_tile``
     - GDS and views
     - -8.2
     - -16.6
     - -16.3
     - 0
     - 0
     - 19,117
     - ``2026-12-23-first-routing.rst``
   * - 23 Dec, first routed pass
     - ``73a2fd2``
     - ``retire_unit``
     - global route (detailed route not converged)
     - -29.4
     - -1,521
     - -8.2
     - 0
     - 3,903 after 10 passes, stopped
     - 28,509
     - ``2026-12-23-first-routing.rst``
   * - 23 Dec, second pass (bus ports kept)
     - ``98837f0``
     - ``queue_tile``
     - GDS, views and full sign-off
     - -0.022
     - -0.022
     - met
     - 0
     - 0
     - 19,148
     - ``2026-12-23-second-pass.rst``
   * - 23 Dec, second pass (bus ports kept)
     - ``98837f0``
     - ``retire_unit``
     - detailed route
     - +4.9 (global route)
     - 0
     - +10.0 (global route)
     - 0
     - 0
     - 26,737
     - ``2026-12-23-second-pass.rst``
   * - 23 Dec, third pass (ECO stage)
     - ``60d1dc2``
     - ``queue_tile``
     - GDS, views, full sign-off (gatesim open)
     - +9.1
     - 0
     - +9.8
     - 0
     - 0
     - 19,214
     - ``2026-12-23-third-pass.rst``
   * - 23 Dec, third pass (ECO stage)
     - ``60d1dc2``
     - ``retire_unit``
     - GDS, views, full sign-off (gatesim, IR open)
     - +9.7
     - 0
     - +8.9
     - 0
     - 0
     - 26,795
     - ``2026-12-23-third-pass.rst``
   * - 23 Dec, third pass (first top run)
     - ``60d1dc2``
     - ``scheduler_top``
     - global route failed (congestion)
     - -9.8 (clock stage)
     - -49.4
     - +4.9 (clock stage)
     - 3,943
     - not routed
     - 30,741
     - ``2026-12-23-third-pass.rst``
   * - 24 Dec, fourth pass
     - ``a15bac2``
     - ``queue_tile``
     - GDS, views, full sign-off: SIGNOFF PASS
     - +8.6
     - 0
     - +9.4
     - 0
     - 0
     - 19,202
     - ``2026-12-24-fourth-pass.rst``
   * - 24 Dec, fourth pass
     - ``a15bac2``
     - ``retire_unit``
     - GDS, views, full sign-off: SIGNOFF OPEN (IR)
     - +9.2
     - 0
     - +9.2
     - 0
     - 0
     - 26,865
     - ``2026-12-24-fourth-pass.rst``
   * - 24 Dec, fourth pass (top trial, views from global route)
     - ``a15bac2``
     - ``scheduler_top``
     - global route, without and with resistance-aware routing
     - -57.9 / +10.0 (global route)
     - 
     - -3.0 / +10.0 (global route)
     - 0
     - not routed
     - 31,492
     - ``2026-12-24-fourth-pass.rst``
   * - 24 Dec, fourth pass
     - ``d9144c5``
     - ``scheduler_top``
     - routed, GDS, full sign-off: SIGNOFF OPEN (drc, slack, electrical)
     - -308.6 (sign-off)
     - -31,178.7 (flow)
     - -5.2 (sign-off)
     - 0
     - 0
     - 31,604
     - ``2026-12-24-fourth-pass.rst``
   * - 24 Dec, fifth pass (clean checkout, ``make signoff``)
     - ``398d93d``
     - all
     - GDS, views, full sign-off of every level and the own checks
     - +8.6 / +9.2 / -308.6 (sign-off)
     - 
     - +9.4 / +9.2 / -5.2 (sign-off)
     - 0
     - 0 / 0 / 92 M7.W.2
     - as in the fourth pass
     - ``2026-12-24-fifth-pass.rst``
   * - 24 Dec, fifth pass (top trial, whole routes after repair)
     - ``398d93d``
     - ``scheduler_top``
     - global route
     - -127.5 (global route)
     - -3,502.4
     - +10.0 (global route)
     - 0
     - not routed
     - 
     - ``2026-12-24-fifth-pass.rst``
   * - 24 Dec, fifth pass
     - ``b9b7fab``
     - ``retire_unit``
     - GDS, views, full sign-off: SIGNOFF OPEN (IR)
     - +0.2 (sign-off)
     - 0
     - +2.2 (sign-off)
     - 0
     - 0
     - 26,927
     - ``2026-12-24-fifth-pass.rst``
   * - 24 Dec, fifth pass
     - ``b9b7fab``
     - ``scheduler_top``
     - routed, GDS, full sign-off: slack and electrical open
     - -66.2 (sign-off)
     - -472.1 (flow)
     - -29.9 (sign-off)
     - 0
     - 0
     - 31,061
     - ``2026-12-24-fifth-pass.rst``
   * - 24 Dec, sixth pass
     - ``c991ccc``
     - ``queue_tile``
     - GDS, views, full sign-off: SIGNOFF PASS
     - +8.6 (sign-off)
     - 0
     - +9.4 (sign-off)
     - 0
     - 0
     - as in the fourth pass
     - ``2026-12-24-sixth-pass.rst``
   * - 24 Dec, sixth pass (M5 pairs over the bank centres)
     - ``b1713f9``
     - ``retire_unit``
     - routed; ECO stage failed (336 router violations)
     - -41.1 (before the ECO)
     - -432.6
     - +7.9
     - 0
     - 0 / 336 (ECO)
     - 
     - ``2026-12-24-sixth-pass.rst``
   * - 24 Dec, sixth pass
     - ``6345428``
     - ``retire_unit``
     - GDS, views, full sign-off: SIGNOFF OPEN (IR)
     - +0.2 (flow)
     - 0
     - +9.0 (flow)
     - 0
     - 0
     - as in the fifth pass
     - ``2026-12-24-sixth-pass.rst``
   * - 24 Dec, sixth pass (top trial, whole-route ECO)
     - ``b1713f9``
     - ``scheduler_top``
     - routed; ECO round 1 (round 2 running at the stop)
     - -58.9 (ECO round 1; -65.9 before)
     - -315.4
     - -3.6 (ECO round 1; -24.7 before)
     - 0
     - 0 (route)
     - 31,237 (global route)
     - ``2026-12-24-sixth-pass.rst``
   * - 24 Dec, seventh pass
     - ``7605b74``
     - ``queue_tile``
     - full sign-off and release run on the fourth-pass database, own main bench: SIGNOFF PASS
     - +8.6 (sign-off)
     - 0
     - +9.4 (sign-off)
     - 0
     - 0
     - as in the fourth pass
     - ``2026-12-25-seventh-pass.rst``
   * - 24 Dec, seventh pass
     - ``7605b74``
     - ``retire_unit``
     - full sign-off and release run on the sixth-pass database: SIGNOFF PASS
     - +0.2 (flow)
     - 0
     - +9.0 (flow)
     - 0
     - 0
     - as in the fifth pass
     - ``2026-12-25-seventh-pass.rst``
   * - 25 Dec, seventh pass
     - ``dc16499``
     - ``scheduler_top``
     - global route with planned completion buses
     - -35.4
     - -258.3
     - +10.0
     - 0
     - 
     - 32,308
     - ``2026-12-25-seventh-pass.rst``
   * - 25 Dec, seventh pass
     - ``dc16499``
     - ``scheduler_top``
     - routed, extracted; ECO round 1
     - -159.7 (ECO round 1; -127.7 before)
     - -7,873.7
     - +9.7 (ECO round 1; -12.2 before)
     - 0
     - 0 (route and ECO route)
     - 
     - ``2026-12-25-seventh-pass.rst``
   * - 25 Dec, eighth pass, first try
     - ``41c3dae``
     - ``scheduler_top``
     - global route with twice the M7 spacing on the buses; did not converge, stopped
     - 
     - 
     - 
     - not converged
     - 
     - 
     - ``2026-12-25-eighth-pass.rst``
   * - 25 Dec, eighth pass
     - ``d68012c``
     - ``scheduler_top``
     - global route with a lane per completion wire
     - -55.7
     - -347.3
     - +10.0
     - 0
     - 
     - 32,237
     - ``2026-12-25-eighth-pass.rst``
   * - 25 Dec, eighth pass (copy)
     - ``3e43bd6``
     - ``queue_tile``
     - full sign-off with the rebuilt clock tree: SIGNOFF PASS
     - +10.7
     - 0
     - +10.0
     - 0
     - 0
     - 
     - ``2026-12-25-eighth-pass.rst``
   * - 25 Dec, eighth pass
     - ``d68012c``
     - ``scheduler_top``
     - routed, extracted before the ECO stage
     - -121.4
     - -9,982.1
     - -6.5
     - 0
     - 0 (route)
     - 
     - ``2026-12-25-eighth-pass.rst``
   * - 25 Dec, ninth pass
     - ``f5519fc``
     - ``queue_tile``
     - full and release sign-off: SIGNOFF PASS
     - +10.7
     - 0
     - +10.0
     - 0
     - 0
     - 
     - ``2026-12-25-ninth-pass.rst``
   * - 25 Dec, ninth pass
     - ``f5519fc``
     - ``retire_unit``
     - 47 um core, full and release sign-off: SIGNOFF PASS
     - +4.7
     - 0
     - +9.1
     - 0
     - 0
     - 
     - ``2026-12-25-ninth-pass.rst``
   * - 25 Dec, ninth pass
     - ``f5519fc``
     - ``scheduler_top``
     - routed with guided M7 lanes, extracted before the ECO stage
     - -24.6
     - -53.8
     - -8.5
     - 0
     - 0 (route)
     - 
     - ``2026-12-25-ninth-pass.rst``
   * - 25 Dec, ninth pass
     - ``23f102e``
     - ``scheduler_top``
     - after the ECO stage; full sign-off: hold, slew and IR open
     - +8.4
     - 0
     - -9.1
     - 0
     - 0
     - 32,277
     - ``2026-12-25-ninth-pass.rst``
   * - 25 Dec, tenth pass
     - ``8a8d337``
     - ``scheduler_top``
     - lower completion chains free, extracted before the ECO stage
     - -8.2
     - -51.2
     - -12.0
     - 0
     - 0 (route)
     - 
     - ``2026-12-25-tenth-pass.rst``
   * - 25 Dec, tenth pass
     - ``8a8d337``
     - ``scheduler_top``
     - after one ECO round; full sign-off: only IR open
     - +8.1
     - 0
     - +7.1
     - 0
     - 0
     - 32,512
     - ``2026-12-25-tenth-pass.rst``
   * - 25 Dec, tenth pass
     - ``45e31f5``
     - ``queue_tile``
     - SRAM clock guides, in a copy from the ninth pass's tree; not signed off
     - +9.0
     - 0
     - +10.0
     - 0
     - 0
     - 18,709
     - ``2026-12-25-tenth-pass.rst``
   * - 26 Dec, release build
     - ``d7bf4d4``
     - ``queue_tile``
     - clean-checkout build; release sign-off: SIGNOFF PASS
     - +9.0
     - 0
     - +10.0
     - 0
     - 0
     - 18,709
     - ``2026-12-26-release-build.rst``
   * - 26 Dec, release build
     - ``d7bf4d4``
     - ``scheduler_top``
     - after the ECO stage's first round; stopped in its second (RSZ-0074)
     - -6.1
     - -10.0
     - +10.1
     - 0
     - 0 (route)
     - 
     - ``2026-12-26-release-build.rst``
   * - 26 Dec, release build
     - ``d7bf4d4``
     - ``retire_unit``
     - clean-checkout build; release sign-off: SIGNOFF PASS
     - +4.7
     - 0
     - +9.1
     - 0
     - 0
     - 
     - ``2026-12-26-release-build.rst``
   * - 26 Dec, eleventh pass (release 1.0)
     - ``6755f3e``
     - ``queue_tile``
     - clean-checkout build; full and release sign-off: SIGNOFF PASS
     - +9.0
     - 0
     - +10.0
     - 0
     - 0
     - 18,709
     - ``2026-12-26-release-1.0.rst``
   * - 26 Dec, eleventh pass (release 1.0)
     - ``6755f3e``
     - ``retire_unit``
     - clean-checkout build; full and release sign-off: SIGNOFF PASS
     - +4.7
     - 0
     - +9.1
     - 0
     - 0
     - 
     - ``2026-12-26-release-1.0.rst``
   * - 26 Dec, eleventh pass (release 1.0)
     - ``6755f3e``
     - ``scheduler_top``
     - lane blockages; after one ECO round; sign-off: only IR open
     - +0.9
     - 0
     - +6.7
     - 0
     - 0
     - 32,534
     - ``2026-12-26-release-1.0.rst``
   * - 26 Dec, twelfth pass (steal floor, scan enable timing)
     - ``4bc381b``
     - ``queue_tile``
     - clean build; full sign-off: SIGNOFF PASS
     - +8.4
     - 0
     - +9.9
     - 0
     - 0
     - 18,656
     - ``2026-12-26-twelfth-pass.rst``
   * - 26 Dec, twelfth pass (steal floor, scan enable timing)
     - ``4bc381b``
     - ``retire_unit``
     - clean build; full sign-off: SIGNOFF PASS
     - +0.01
     - 0
     - +9.5
     - 0
     - 0
     - 26,798
     - ``2026-12-26-twelfth-pass.rst``
   * - 26 Dec, twelfth pass (steal floor, scan enable timing)
     - ``4bc381b``
     - ``scheduler_top``
     - after two ECO rounds; sign-off: SIGNOFF OPEN (IR, two slew pins)
     - +2.3
     - 0
     - +9.4
     - 0
     - 0
     - 32,382
     - ``2026-12-26-twelfth-pass.rst``
   * - 27 Dec, thirteenth pass, first trial (steal flags in the grant's cycle)
     - not kept
     - ``scheduler_top``
     - detailed placement; stopped
     - -289.3
     - -51,687.4
     - -13.7
     - not routed
     - not routed
     - 34,341
     - ``2026-12-27-thirteenth-pass.rst``
   * - 27 Dec, thirteenth pass, second trial (two flags, port ready in the rounds)
     - ``26650b6``
     - ``scheduler_top``
     - clock tree; stopped
     - -102.3 (clock stage)
     - -11,519.5
     - -8.0 (clock stage)
     - not routed
     - not routed
     - 
     - ``2026-12-27-thirteenth-pass.rst``
   * - 27 Dec, thirteenth pass, third trial (port ready at the grant's end)
     - ``09fb31a``
     - ``scheduler_top``
     - detailed placement; stopped
     - -70.3
     - -5,312.3
     - -13.3
     - not routed
     - not routed
     - 
     - ``2026-12-27-thirteenth-pass.rst``
   * - 27 Dec, thirteenth pass, fourth trial (port ready into the flag)
     - ``4ea766c``
     - ``scheduler_top``
     - global route; stopped
     - -39.9 (global route)
     - -56.3
     - +10.1 (global route)
     - 0
     - not routed
     - 36,182
     - ``2026-12-27-thirteenth-pass.rst``
   * - 27 Dec, thirteenth pass (steal victims at the tile's decision)
     - ``d6362ae``
     - ``scheduler_top``
     - after two ECO rounds; sign-off: SIGNOFF OPEN (IR)
     - +12.6
     - 0
     - +1.5
     - 0
     - 0
     - 34,761
     - ``2026-12-27-thirteenth-pass.rst``
   * - 27 Dec, fourteenth pass (every victim counted as taking; clock-gated steal answer flops)
     - ``be2f541``
     - ``scheduler_top``
     - after one ECO round; sign-off at ``14b127c``: SIGNOFF OPEN (IR)
     - +0.06
     - 0
     - +5.22
     - 0
     - 0
     - 34,094
     - ``2026-12-27-fourteenth-pass.rst``
   * - 28 Dec, rebuild of every level from committed files (tail completions in the bench)
     - ``76cc03e``
     - all
     - after one ECO round (top); sign-off: tile and retire SIGNOFF PASS, top SIGNOFF OPEN (IR)
     - +0.06
     - 0
     - +5.22
     - 0
     - 0
     - 34,094
     - ``2026-12-28-rebuild.rst``
   * - 29 Dec, fifteenth pass (the top's clock balanced against the partitions in the ECO stage)
     - ``f9f7e20``
     - all
     - after two ECO rounds (top); sign-off: tile and retire SIGNOFF PASS, top SIGNOFF OPEN (IR)
     - +17.0
     - 0
     - +4.96
     - 0
     - 0
     - 33,936
     - ``2026-12-29-fifteenth-pass.rst``
