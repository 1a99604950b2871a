# Frascati-SCHED

Frascati-SCHED is the work scheduler and reorder unit of one quadrant of a
sparse inference accelerator, in ASAP7 at 900 MHz. It takes one 128-bit
tile descriptor per cycle, issues the heaviest descriptor of a small window
to the least-loaded of 16 MAC clusters, lets idle clusters steal from the
fullest queue, and returns the clusters' results to the writeback engine in
issue order. It is one top level (`scheduler_top`) and two hardened
partitions: `queue_tile`, placed four times (two mirrored), and
`retire_unit`, with 36 SRAMs in all.

![scheduler_top after the ECO stage, tenth pass](runs/pictures/scheduler_top_tenth_pass.png)

The design is **not signed off**. Both partitions read **SIGNOFF PASS**
on their ninth-pass databases, with the rebuilt clock trees and the retire
unit's 47 um core, in a full `signoff run` and in a release run
(`signoff run --release`), each with 28 checks passed, at `f5519fc`
([runs/2026-12-25-ninth-pass.rst](runs/2026-12-25-ninth-pass.rst)). The
top, rebuilt on them in the tenth pass, meets setup, hold and slew in
every mode and corner and passes DRC, LVS and every other check of its
full sign-off except the static IR drop, which is open with its cause in
[signoff/pending](signoff/pending)
([runs/2026-12-25-tenth-pass.rst](runs/2026-12-25-tenth-pass.rst)).
Release 1.0 has not been declared: the top is not signed off, and the
`make signoff` of a clean checkout of `d7bf4d4` stopped in the top's ECO
stage, on an error of the resizer in its second round
([runs/2026-12-26-release-build.rst](runs/2026-12-26-release-build.rst));
from the second round on the ECO stage now repairs setup without new
buffers. In that build both partitions, the tile with the SRAM clock
guides, read **SIGNOFF PASS** in `signoff run --release`.

The tenth pass rebuilt the top from synthesis at `8a8d337`. The bus plan
gives each completion wire that crosses an upper tile a free M7 track of
its own with route guides along it, and keeps only those chains from the
repairs; the lower clusters' chains, which cross no tile, take delay cells
and buffers like any other net. Routed and extracted, the top read setup
-8.2 ps and hold -12.0 ps before its ECO stage, which met both in one
incremental round (+8.1 ps and +10.0 ps, 217 cells changed, 330 nets
routed again, no router violation). Its full sign-off (`signoff run
--record` at `8aa045a`) met setup, hold and slew everywhere (worst +8.1
ps setup at SS, +7.1 ps hold at FF); it failed only on the two pending
rows that no longer had a miss under them, which are now removed, and on
the IR drop.

The top's static drop is far over its 2.0% (8.89% VDD, 4.70% VSS, ninth
and tenth pass). Sign-off's solver takes each partition's current in at
the middle of its M6 pins, and the stripe and via stack next to that
point alone take about 2.7% of the supply, so no choice of straps closes
it under that model; this is recorded as an open miss with its cause.

After the tenth pass the tile's SRAM clock nets got route guides of their
own (`45e31f5`): the router had taken them for signal nets and sent them
round the SRAM column on M2, so the latest SRAM clock pin of a tile
arrived 33 ps after its flops and set the flat skew at FF. The top is now
routed at twelve threads (`d7bf4d4`). Neither change is in the databases
whose figures are given here; a `make` of this commit builds a tile and a
top that differ from them.

RTL freeze is declared at commit `7cf1fd2`. Later RTL changes need a reason
from a report, a review or a failing test. Three have landed since: the
retire unit's bank select (`87d099a`), for a setup miss at the completion
ports that repair could not close (see the second-pass run record), the
checks that start only after a real reset (`a15bac2`), for the failing
gate-level simulation (see the fourth-pass run record), and the transfer
request held low while the management side is in reset (`c991ccc`), for
the failing four-state run of the top's netlist (see the sixth-pass run
record).

## Targets and results

Figures from the runs recorded in [runs/](runs/runs.rst), each row naming
its pass. The ninth pass
([runs/2026-12-25-ninth-pass.rst](runs/2026-12-25-ninth-pass.rst)) built
both partitions with their inputs at `f5519fc`, each with its full
`signoff run`; the tenth pass
([runs/2026-12-25-tenth-pass.rst](runs/2026-12-25-tenth-pass.rst)) built
the top on them at `8a8d337`, with its full `signoff run` at `8aa045a`
and the own checks across all three levels. Rows that name an earlier
pass have not been measured since.

| target | specification | measured | run |
|---|---|---|---|
| sustained rate | 1.0 descriptor per cycle | 1.0000, and 1.0000 over an all-zero stretch | bench `workload` |
| steal round trip | at most 12 cycles | 11 cycles by design; the 12-cycle bound is asserted | bench `steal` |
| setup at SS, routed | 0 ps | tile +10.7 ps, retire +4.7 ps (ninth pass); top +8.1 ps, met in every mode and corner (tenth pass) | sign-off |
| hold, routed | 0 ps | tile +10.0 ps, retire +9.1 ps at FF (ninth pass); top +7.1 ps at FF, met in every mode and corner (tenth pass) | sign-off |
| slew | Liberty's and the SDC's | tile and retire met (ninth pass); top met (tenth pass) | sign-off |
| routing | no overflow, no violation | tile, retire (ninth pass) and top (tenth pass): 0 overflow, 0 router violations | flow and sign-off |
| DRC | no class beyond a stock block's | tile, retire (ninth pass) and top (tenth pass) pass | sign-off |
| SLVT share | at most 28% of cells | 1.20% of the design's standard cells (tile 0.27%, retire 0.61%, top 3.82%) | own check, tenth pass |
| utilization | 54% starting, per partition | tile 57.3 x 140.1 um core, retire 164.1 x 47.3 um, both sized at 54% (own check passes, ninth pass) | floorplans |
| channels | at most 12 um | 10.58 um west and 10.21 um east of the retire unit, 8.91 to 11.07 um between the tile rows, 9.94 to 10.10 um beside the tiles | own check (`make check-utilization`), tenth pass |
| clock insertion, skew | 595 ps, 100 ps, flat | 562.0 ps and 92.1 ps at SS, 389.3 ps and 99.6 ps at FF (the latest sink a tile's SRAM clock pin), 452.4 ps and 96.3 ps at TT | own check (`make check-clock-arrival`), tenth pass; by pin in [doc/clock_arrival_table.rst](doc/clock_arrival_table.rst) |
| hold buffers | under 10% of cell area | 2.91% of the whole design's standard-cell area (tile 3.94%, retire 2.27%, top 1.11%) | own check, tenth pass |
| idle power ratio | at most 15% | 14.76% for the whole design (top 42.09%, tiles 5.07 to 5.10%, retire 1.59%) | own check on the tenth-pass final netlists |
| static IR drop | 3% per rail (2.0% top, 1.0% partition) | tile 0.42% / 0.51%, retire 0.62% / 0.57% (ninth-pass sign-off); top 8.89% / 4.70% with the partitions' own power (ninth and tenth pass); the per-rail sum is therefore over 3% | sign-off |
| mutants | 85% of 30, 70% of 20 in control | top 29/30 and 19/20 (tenth pass); tile 29/30 and 18/20 on its own main bench; retire 29/30 and 19/20 (ninth pass) | sign-off |
| coverage | 90% of lines and branches | lines 100% at every level; branches tile 100%, retire 93.3%, top 97.2% (ninth pass; the top's check passes again in the tenth) | sign-off |
| cells at first synthesis | 20,000 / 18,000 / 15,000 (the top's estimate corrected to 18,268) | 13,678 / 16,822 / 18,268 (top at `WINDOW_DEPTH` 4); all levels placed about 112,700 against 113,000 | first synthesis and placement |

## What is closed and what is open

Closed:

- RTL of all three levels, full size, frozen at `7cf1fd2`, with the three
  later changes named above.
- The self-checking testbench passes at every level (15, 15 and 16 runs),
  with the coverage and mutant bars met at every level. The tile has a
  main bench of its own, `tb/unit/queue_tile_tb.sv`, which drives its
  ports against a model in the bench (29 of 30 mutants, 18 of 20 in
  control).
- The Murphi models pass and catch their planted faults (`make model`,
  outside CI); the Python reference model agrees with the bench
  (`make model-check`).
- Constraints by mode, `signoff run --early` on every level, and the
  floorplan check, all in CI.
- The flow from RTL to GDS and views for every level, driven by make
  (`make LEVEL-views`), with clock trees, hold repair, routing, an ECO
  stage on the routed database (`flow/scripts/eco.tcl`, in rounds), fill,
  extraction and stream merge.
- `make signoff` ran end to end from a clean checkout of `398d93d` (about
  4.3 hours on this machine) and repeated the fourth pass's figures
  exactly; its verdicts and misses are in the fifth-pass record.
- `queue_tile`: **SIGNOFF PASS** (28 checks passed) in a full `signoff
  run` and in `signoff run --release` at `f5519fc`, on the ninth-pass
  database (clock trees of `3e43bd6`) with its own main bench.
- `retire_unit`: **SIGNOFF PASS** (28 checks passed) in a full `signoff
  run` and in `signoff run --release` at `f5519fc`, on the ninth-pass
  database with its 47 um core (0.62% VDD and 0.57% VSS against its 1.0%).
- `scheduler_top`: routed with no overflow and no router violation, and
  an ECO stage that met setup, hold and slew in one incremental round
  (tenth pass). Its full sign-off passes every check but the IR drop:
  setup, hold and slew in every mode and corner, DRC, LVS, routing, grid,
  gate-level simulation, bench, mutants and coverage.
- Channels within 12 um beside every partition (8.91 to 11.07 um), the
  idle-power ratio (14.76% on the tenth-pass final netlists of all three
  levels), SLVT share, hold-buffer area and the flat clock insertion and
  skew at SS and FF (99.6 ps at FF against 100 ps), each by its own check
  on the tenth-pass databases.
- Gate-level simulation passes at every level, the top included.
- The four-state reset simulation passes on the final netlists of all
  three levels, the top's with the gate on `xfer_req` (seventh pass,
  `make check-four-state-gates`).
- Own checks on the routed design: scan shift through every chain at
  every level, the four-state reset simulation on RTL at every level and on
  the partitions' final netlists, SLVT share, hold-buffer area and
  partition utilization (fourth pass and the clean-checkout run); the
  fifth pass's runs of them are in its record.

Open, each with its figure in [signoff/pending](signoff/pending) or in the
tenth-pass record:

- The top's static IR drop: 8.89% VDD and 4.70% VSS against 2%, with each
  partition counted with its own run's power (ninth and tenth pass). Under the
  solver's model, which takes a partition's current in at the middle of
  each M6 pin, the pin stripe and the via stack next to that point take
  about 2.7% before the mesh; regridded copies with wider or denser M8
  and M9 straps (eighth pass) did not come near 2%. The per-rail sum of
  `make check-ir-sum` is over 3% as well.
- Flat timing across the hierarchy (`make check-flat-timing`, tenth
  pass): setup -36.4 ps at SS in func (131 endpoints, the tiles'
  dispatch-ready inputs and the retire unit's completion inputs); func at
  FF and shift at SS and FF pass (ninth pass: -39.8 ps, and hold -15.3 ps
  in shift at FF). The flat run counts the port budgets from the mean of
  all registers (515.7 ps at SS), the top's sign-off from the top's own
  (487.7 ps), because the top's registers came out 23.8 ps earlier once
  routed than the clock balance had placed them; each level then pads hold
  at these inputs on its own. Balancing the top's registers on the
  extracted database, tried in a copy, moved the miss into the top's own
  run (-16.3 ps at `cl_cmpl_data[713]`, a kept upper completion chain), so
  the upper clusters' completion paths are short of their budget; the
  plan's relay stage for the far clusters (an RTL change) or faster
  over-tile segments remain.
- The flat FF skew passes by 0.4 ps; its latest sink is a tile's SRAM
  clock pin. The SRAM clock guides of `45e31f5` brought a tile's latest
  SRAM clock pin from 376.0 to 345.3 ps at FF in a copy of the tile, but
  no flat run has measured them yet.
- Found by the new bench steps of the Interface note, with the RTL left
  as it is: when a core reset cuts the transfer that carries a register
  write, `reg_ack` rises before the core holds the value, which lands with
  the next transfer about four `mgmt_clk` cycles later (the plan asks that
  `reg_ack` rise only once the core holds it), and `DRAINED` does not show
  completions that a cluster still owes. Two of the new steps
  (`clear_meets_drop`, `write_across_core_reset`) have not been seen to
  fail on a faulty design.
- The tile's main bench also checks what its outputs hold between
  transfers, which the port tables do not specify.
- Release 1.0: the `make signoff` of a clean checkout of `d7bf4d4` built
  both partitions and routed the top, then stopped in the top's ECO stage
  (`RSZ-0074` in the second round, after -6.1 ps setup was left by the
  first at `cl_cmpl_data[713]`). With the ECO change that follows, a copy
  of that routed top finished its ECO stage at -4.9 ps setup on that one
  kept completion input. No clean-checkout build of the change has run;
  no release is declared.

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
| `make check-scan`, `make check-four-state` | scan shift and four-state reset simulations |
| `make ci-flow` | `queue_tile` through global placement with its checks |
| `make early` | `signoff run --early` on every level |
| `make check-floorplan` | the floorplan and scan targets on the placed tile |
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
