# Frascati-SCHED

Frascati-SCHED is the work scheduler and reorder unit of one quadrant of a
sparse inference accelerator, in ASAP7 at 900 MHz. It takes one 128-bit
tile descriptor per cycle, issues the heaviest descriptor of a small window
to the least-loaded of 16 MAC clusters, lets idle clusters steal from the
fullest queue, and returns the clusters' results to the writeback engine in
issue order. It is one top level (`scheduler_top`) and two hardened
partitions: `queue_tile`, placed four times (two mirrored), and
`retire_unit`, with 36 SRAMs in all.

![scheduler_top after the ECO stage, fifteenth pass](runs/pictures/scheduler_top_fifteenth_pass.png)

The layout is the fifteenth pass
([runs/2026-12-29-fifteenth-pass.rst](runs/2026-12-29-fifteenth-pass.rst)):
every level built from the committed files at `f9f7e20` on an empty
build folder. The partitions and the top's stages up to detailed routing
are the fourteenth pass's (the top from synthesis at `be2f541`, with the
steal arbiter's count of every victim as taking and the clock-gated steal
answer flops; the partitions as in the twelfth pass), figure for figure.
The top's ECO stage now first balances the top's registers against the
partitions' flops and brings down the delay cells at its input ports
(`bbb8593`, `f9f7e20`). On the fourteenth pass the routed top's
registers ran 43 ps ahead of the partitions' flops at SS, and the flat setup at the tiles'
dispatch-ready inputs had fallen from the -42.1 ps listed at release 1.0
to -65.7 ps; on this pass it reads -13.9 ps at 11 endpoints, all at
tile 1's inputs, and tiles 0, 2 and 3 pass. Its sign-off state, each
level's full run on this build at `f9f7e20`, the partitions' first:

- `queue_tile`: **SIGNOFF PASS** (27 checks passed).
- `retire_unit`: **SIGNOFF PASS** (27 checks passed).
- `scheduler_top`: **not signed off**. Its full run reads **SIGNOFF
  OPEN** with 27 checks passed: setup (+17.0 ps at SS), hold (+4.96 ps
  at FF), slew, DRC, LVS, crossings, constraints, levels and every other
  check pass, and the IR drop stays open with its row in
  [signoff/pending](signoff/pending) (8.89% VDD, 4.70% VSS against 2%).
  That run renewed the top's figures in `runs/signoff.csv` (`--record`);
  a second full run without it, on the same build
  (`-j 8`), read the same figures: SIGNOFF OPEN with 28 checks passed,
  the record check among them, open on the IR drop alone.

Commit `a5f0229` added completions at the tail of the window to the
bench's `retire` run: the sequence issued next lies outside the window
and must be dropped, in an empty window and behind a held head, on every
bank of both halves, in a window that wraps and one that does not. A
window test that took the tail itself passed every run before it and
fails the `retire` run with it. The sign-off runs above ran that bench.

The flow reads nothing of the bench, but its synthesis stamp counts the
whole `designs/scheduler_top.json`, so a change of the bench's run list
there makes a build synthesize the top again. The partitions' figures
are those of the twelfth pass (flow `4bc381b`, shift constraints
`5603ed3`), which this build reproduced.

The fourteenth pass brought two repairs, which this layout keeps. The
steal arbiter counted a victim's takes up to its tile's decision only if the cluster was ready
two cycles before the grant, so a cluster whose ready rose in the next two
cycles could leave its tile short, and the tile refused; every cluster is
now counted as taking, whatever its ready (`05a749c`), so no steal is
granted that the tile can refuse, and a victim that takes nothing now
keeps at least `max(THRESHOLD, 2) + 2` entries. The idle-power ratio
had risen above 15% on the thirteenth pass because the full-load power
fell: before `26650b6` the arbiter's request fields changed in most
cycles of the workload and made every tile's steal answer stage switch
for nothing. The top's steal answer capture flops, which loaded in every
cycle, now load only with an answer and are clock-gated (`be2f541`):
the ratio is 13.39%.

The thirteenth pass repaired the steal arbiter, which chose victims that
their tile then refused, each grant costing issue cycles, so four
clusters of one tile took 0.82 to 0.85 descriptors per cycle. The
arbiter counts each queue as its tile will find it at the decision
(`26650b6` to `d6362ae`).

The twelfth pass carried three repairs. At `THRESHOLD` 1 the steal
arbiter chose a victim with one queued entry, which its tile always refuses, and granted
it again in every cycle, so an idle cluster beside it took no issue; the
arbiter now takes victims from `max(THRESHOLD, 2)`, as the tile does
(`71a4ada`). The shift mode held `scan_en` at 1, so no path from it was
timed in any mode; it is now free in shift and timed against the shift
clock with its port budget at every level and flat, and the flow times it
too. The pattern that names the synchronizers' first stages now matches
the flow's flop names on purpose (`4bc381b`), the stitch keeps them off
the end of every chain, and the scan check counts them. Each has a test
that fails without it; the twelfth-pass run record gives them.

Release 1.0, commit `6755f3e`, stands as recorded in
[runs/2026-12-26-release-1.0.rst](runs/2026-12-26-release-1.0.rst). No
separate ECO script or metal patch exists: every change of every pass,
the fifteenth's clock balance included, is in the flow's stages (the
balance that the tenth-pass and release 1.0 records describe was tried
on copies of routed databases and never committed), so the new layout
leaves nothing of that kind outside the build.

RTL freeze is declared at commit `7cf1fd2`. Later RTL changes need a reason
from a report, a review or a failing test. Seven have landed since: the
retire unit's bank select (`87d099a`), for a setup miss at the completion
ports that repair could not close (see the second-pass run record), the
checks that start only after a real reset (`a15bac2`), for the failing
gate-level simulation (see the fourth-pass run record), the transfer
request held low while the management side is in reset (`c991ccc`), for
the failing four-state run of the top's netlist (see the sixth-pass run
record), the steal arbiter's victim floor (`71a4ada`), for the bench's
floor case, which fails on the arbiter before it (see the twelfth-pass
run record), the steal arbiter's count of the victim's queue at its
tile's decision (`26650b6` to `d6362ae`), for the bench's rate cases of
four clusters of one tile, which fail on the arbiter before it (see the
thirteenth-pass run record), the same count taken whatever the victim's
ready (`05a749c`), for the steal run's ready-rise sweep, which fails on
the arbiter before it, and the clock-gated steal answer flops
(`be2f541`), for the idle-power ratio (see the fourteenth-pass run
record).

## Targets and results

Figures from the runs recorded in [runs/](runs/runs.rst), each row naming
its run. The twelfth pass
([runs/2026-12-26-twelfth-pass.rst](runs/2026-12-26-twelfth-pass.rst)) is
a clean build of `4bc381b` with each level's full `signoff run` and the
own checks across all three levels; the fifteenth pass
([runs/2026-12-29-fifteenth-pass.rst](runs/2026-12-29-fifteenth-pass.rst))
built every level at `f9f7e20`, with the top's layout changed in its ECO
stage, and ran every level's sign-off and the own checks that the new
top reaches. The partitions' figures there equal the twelfth pass's.
Rows that name an earlier pass have not been measured since.

| target | specification | measured | run |
|---|---|---|---|
| sustained rate | 1.0 descriptor per cycle | 1.0000, and 1.0000 over an all-zero stretch | bench `workload` |
| steal round trip | at most 12 cycles | 11 cycles by design; the 12-cycle bound is asserted | bench `steal` |
| setup at SS, routed | 0 ps | tile +8.4 ps, retire +0.01 ps, top +17.0 ps (fifteenth pass), met in every mode and corner at every level | sign-off |
| hold, routed | 0 ps | tile +9.9 ps, retire +9.5 ps, top +4.96 ps at FF (fifteenth pass), met in every mode and corner at every level | sign-off |
| slew | Liberty's and the SDC's | met at every level (fifteenth pass) | sign-off |
| routing | no overflow, no violation | 0 overflow and 0 router violations at every level (fifteenth pass) | flow and sign-off |
| DRC | no class beyond a stock block's | passes at every level (fifteenth pass) | sign-off |
| flat setup at SS, func | 0 ps (listed miss at -42.1 ps, release 1.0) | -13.9 ps, 11 endpoints, all at tile 1's dispatch-ready inputs; tiles 0, 2 and 3 +11.9, +14.3 and +1.4 ps; retire unit's completion inputs +27.2 ps (-65.7 ps on the fourteenth pass) | own check (`make check-flat-timing`), fifteenth pass |
| SLVT share | at most 28% of cells | 1.14% of the design's standard cells (tile 0.28%, retire 0.61%, top 3.46%) | own check, fifteenth pass |
| utilization | 54% starting, per partition | tile 57.3 x 140.1 um core at 54.42%, retire 164.1 x 47.3 um at 54.33% (own check, fifteenth pass) | floorplans |
| channels | at most 12 um | 10.58 um west and 10.21 um east of the retire unit, 8.91 to 11.07 um between the tile rows, 9.94 to 10.10 um beside the tiles | own check (`make check-utilization`), fifteenth pass |
| clock insertion, skew | 595 ps, 100 ps, flat | 544.2 ps and 61.6 ps at SS, 358.8 ps and 71.1 ps at FF, 425.1 ps and 66.9 ps at TT | own check (`make check-clock-arrival`), fifteenth pass; by pin for release 1.0 in [doc/clock_arrival_table.rst](doc/clock_arrival_table.rst) |
| hold buffers | under 10% of cell area | 2.86% of the whole design's standard-cell area (tile 3.72%, retire 2.25%, top 1.46%) | own check, fifteenth pass |
| idle power ratio | at most 15% | 13.43% for the whole design (top 37.22%, tiles 5.86 to 5.87%, retire 1.58%); 13.39% on the fourteenth pass, 15.95% on the thirteenth | own check on the fifteenth-pass final netlists |
| static IR drop | 3% per rail (2.0% top, 1.0% partition) | tile 0.42% / 0.57%, retire 0.62% / 0.57%, top 8.89% / 4.70% with the partitions' own power (fifteenth pass); the per-rail sum is 9.50% / 5.27% (`make check-ir-sum`, fifteenth pass) | sign-off |
| mutants | 85% of 30, 70% of 20 in control | top 29/30 and 19/20, retire 29/30 and 19/20, tile 29/30 and 18/20 on its own main bench (fifteenth pass) | sign-off |
| coverage | 90% of lines and branches | lines 100% at every level; branches tile 100%, retire 93.3%, top 97.2% (twelfth pass) | sign-off |
| cells at first synthesis | 20,000 / 18,000 / 15,000 (the top's estimate corrected to 18,268) | 13,678 / 16,822 / 18,268 (top at `WINDOW_DEPTH` 4); all levels placed about 112,700 against 113,000 | first synthesis and placement |

## What is closed and what is open

Closed:

- RTL of all three levels, full size, frozen at `7cf1fd2`, with the seven
  later changes named above.
- The self-checking testbench passes at every level (15, 15 and 16 runs),
  with the coverage and mutant bars met at every level. The top's `mask`
  run holds the steal floor cases, which fail on the arbiter before
  `71a4ada`, and the rate cases of four clusters of one tile taking in
  every cycle (bursts of 100 by 107 cycles, streams at one per cycle, at
  `THRESHOLD` 1, 2 and 3), which fail on the arbiter before `26650b6`.
  The steal run's refusal sweep fails on any refused steal, its steal
  cases hold a victim on every cluster, and it ends with the ready-rise
  sweep (420 cases of a held victim whose ready rises around a steal,
  beside a burst of 100), which fails on the arbiter before `05a749c`. The tile has a main bench of its own,
  `tb/unit/queue_tile_tb.sv`, which drives its ports against a model in
  the bench.
- The Murphi models pass and catch their planted faults (`make model`,
  outside CI); the Python reference model agrees with the bench (`make
  model-check`). Both take the victim floor of the RTL, and the reference
  model the arbiter's count of the victim's queue at its tile's decision,
  with every cluster counted as taking.
- Constraints by mode, `signoff run --early` on every level, the
  floorplan check and the scan enable timing of the stitched tile, all in
  CI.
- The flow from RTL to GDS and views for every level, driven by make
  (`make LEVEL-views`), with clock trees, hold repair, routing, an ECO
  stage on the routed database (`flow/scripts/eco.tcl`, in rounds), fill,
  extraction and stream merge.
- `queue_tile` and `retire_unit`: **SIGNOFF PASS** in their full runs of
  the fifteenth pass (27 checks passed each, figures as the twelfth
  pass's). IR drop 0.42% VDD and 0.57% VSS at the tile, 0.62% and 0.57%
  at the retire unit, against 1.0%.
- The scan enable is timed, setup and hold, in the shift mode at every
  level and flat, and in the flow (`make check-scan-enable`,
  `make check-scan-enable-flat`, twelfth pass: every one of the 18,721 SE
  pins, worst hold 12.1 ps at the retire unit's own level).
- Synchronizer first stages: 22 at the top, all on chains and none last
  (`make check-scan`, twelfth pass), with the two synchronizer cases of
  `make check-scan-cases` caught.
- Own checks on the fifteenth pass: scan shift through every chain at
  every level (the top's 49 chains, 18,648 flops), the four-state reset
  simulation on the final netlists of every level, the scan enable
  timing at each level's own level (the top's 3,045 SE pins, 16 of them
  clock gates, timed in shift, worst hold 34.5 ps) and flat (all 18,749
  SE pins, worst hold 34.9 ps), the SLVT share (1.14% of the
  design's standard cells, top 3.46%), the hold-buffer area (2.86%, top
  1.46%), utilization and channels (8.91 to 11.07 um) and the idle-power
  ratio (13.43%). The flat clock arrival passes (544.2 ps insertion and 61.6 ps skew at SS, 358.8 and 71.1 ps at FF, 425.1 and 66.9 ps at TT). The IR sum
  (9.50% VDD, 5.27% VSS) misses, with its row in
  [signoff/pending](signoff/pending). The four-state simulation of the
  RTL (unchanged) and the floorplan chain rule on the placed top (the
  same placed database as the fourteenth pass, 21 misses) were not run
  again.
- Own checks on the twelfth pass: scan shift through every chain at every
  level, the four-state reset simulation on RTL and on the final netlists,
  the flat clock insertion and skew (545.1 ps and 79.0 ps at SS, 356.8 ps
  and 73.3 ps at FF), SLVT share (1.09%), hold-buffer area (2.86%), the
  idle-power ratio (14.90%), utilization and channels (8.91 to 11.07 um).

Open, each with its figure in [signoff/pending](signoff/pending) or in the
run records:

- The top's static IR drop: 8.89% VDD and 4.70% VSS against 2%, with each
  partition counted with its own run's power (ninth to fifteenth pass
  and release 1.0). Under the solver's model, which takes
  a partition's current in at the middle of each M6 pin, the pin stripe
  and the via stack next to that point take about 2.7% before the mesh;
  regridded copies with wider or denser M8 and M9 straps (eighth pass) did
  not come near 2%. The per-rail sum of `make check-ir-sum` is over 3% as
  well (`ir_sum` in the pending list).
- Flat timing across the hierarchy (`make check-flat-timing`, fifteenth
  pass): setup -13.9 ps at SS in func, 11 endpoints, all at tile 1's
  dispatch-ready inputs (`cl_disp_ready[4]`); func at FF and shift at SS
  and FF pass. The top's clock is now balanced against the partitions'
  flops in the ECO stage, and every dispatch-ready input carries one HB1
  or HB2 at the top. What is left are the hold delay cells of both levels
  on one path: the worst crosses the top's HB2 (64.6 ps at SS) and then
  the tile's own HB4 (130.1 ps) inside the partition. The top's own
  sign-off reads +31.4 ps on that path.
- `make check-floorplan-top`, the floorplan check's chain rule on the
  placed top, misses 21 times on the fourteenth pass, whose placed
  database the fifteenth keeps (22 on the thirteenth), on its rule that a synchronizer first stage is followed on
  its chain by the flop that it feeds: the stitch orders each chain by
  placement and never aimed at that order. No chain ends on a first stage.
- Two mutants survive the top's mutant check, as in the twelfth to
  fourteenth passes:
  `u_wake`'s term for a tile's stolen descriptor stuck at 1, which only
  keeps that tile's clock running, and the tile's buffer space test for
  a head read beside a stolen arrival stuck at 0, which delays a head
  read by a cycle. Neither has a test that kills it.
- Found by the bench steps of the Interface note, with the RTL left as it
  is: when a core reset cuts the transfer that carries a register write,
  `reg_ack` rises before the core holds the value, which lands with the
  next transfer about four `mgmt_clk` cycles later (the plan asks that
  `reg_ack` rise only once the core holds it), and `DRAINED` does not show
  completions that a cluster still owes. Two of those steps
  (`clear_meets_drop`, `write_across_core_reset`) have not been seen to
  fail on a faulty design.
- The tile's main bench also checks what its outputs hold between
  transfers, which the port tables do not specify.
- The hand-off documents (integration notes, port budgets, the clock
  arrival, port slack and views tables) give release 1.0's figures; they
  were not written again from the twelfth to fifteenth passes.

## Using it

Tools needed, all on the machine image: `signoff` (the project's sign-off
command; only its SIGNOFF PASS counts as signed off), Yosys with
`read_slang`, OpenROAD, Verilator, KLayout, Python 3 and make. `make model`
also needs Debian's `rumur`.

The test command, which CI runs through `.ci/run` (there with `-j 3
--output-sync=target`, beside the flow and mutant steps):

    make test

Other targets:

| target | what it does |
|---|---|
| `make test` | `signoff run --only lock,design,bench` for each level |
| `make test-mutants` | the mutant check for each level |
| `make model-check` | the bench with `+trace` against the Python reference model |
| `make model` | the Murphi models (outside CI) |
| `make NAME-place` | the flow of level NAME through detailed placement |
| `make NAME-views` | the flow of level NAME to GDS and its hand-off views (LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | every level to GDS, the full `signoff run` of each and the project's own checks (outside CI) |
| `make signoff-LEVEL` | the full `signoff run` of one level, output in `build/signoff_LEVEL.out` |
| `make check-flat-timing`, `make check-clock-arrival`, `make check-reports` | the own checks across the hierarchy and on sign-off results |
| `make clock-arrival-table` | the flat clock arrival at every partition clock pin and SRAM clock pin, from the last `check-clock-arrival`, into `doc/clock_arrival_table.rst` |
| `make coverage` | the coverage check of each level |
| `make check-scan`, `make check-four-state` | scan shift and four-state reset simulations; `check-scan-cases` runs the scan check's bad inputs |
| `make ci-flow` | `queue_tile` through global placement with its checks |
| `make early` | `signoff run --early` on every level |
| `make check-floorplan` | the floorplan and scan targets on the placed tile |
| `make check-floorplan-top` | the floorplan check's chain rule on the placed top (full build only) |
| `make check-scan-enable`, `make check-scan-enable-flat` | every SE pin timed from `scan_en` in some mode, at every level and flat; `check-scan-enable-cases` and `check-scan-enable-ci` run its bad input |
| `make views` | the hand-off views of all three levels gathered in `build/views` (see [doc/integration.rst](doc/integration.rst)) |
| `make NAME-final-picture`, `make scheduler_top-buses` | a routed level's picture at 1,000 pixels; the top's completion buses alone |

`build/` holds every result; make it a link to a folder outside the
checkout (for example under /var/cache) before building.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `top/`, `queue_tile/`, `retire_unit/`, `lib/` wrappers, `models/` SRAM models |
| `tb/` | the top-level testbench and cluster model; `unit/` partition benches |
| `model/` | the Python reference model and the Murphi models |
| `doc/` | the plan, interface, microarchitecture, port budgets, models and design review |
| `flow/` | SDC by mode, per-level settings and the flow scripts |
| `signoff/`, `designs/` | sign-off configurations, locked limits and design descriptions |
| `runs/` | the run table, run records and layout pictures |
| `tests/` | test inputs written for this project and own checks |
