# Frascati-SCHED

Frascati-SCHED is the work scheduler and reorder unit of one quadrant of a
sparse inference accelerator, in ASAP7 at 900 MHz. It takes one 128-bit
tile descriptor per cycle, issues the heaviest descriptor of a small window
to the least-loaded of 16 MAC clusters, lets idle clusters steal from the
fullest queue, and returns the clusters' results to the writeback engine in
issue order. It is one top level (`scheduler_top`) and two hardened
partitions: `queue_tile`, placed four times (two mirrored), and
`retire_unit`, with 36 SRAMs in all.

![scheduler_top after the ECO stage, release 1.0](runs/pictures/scheduler_top_eleventh_pass.png)

**Release 1.0 is commit `6755f3e`.** It went out from a `make signoff` of a
clean checkout of that commit, with an empty `build/`, and from `signoff
run --release` at every level on the databases that build made
([runs/2026-12-26-release-1.0.rst](runs/2026-12-26-release-1.0.rst)). Its
sign-off state:

- `queue_tile`: **SIGNOFF PASS**, in the full run and in the release run
  (27 checks passed in each).
- `retire_unit`: **SIGNOFF PASS**, in the full run and in the release run
  (27 checks passed in each).
- `scheduler_top`: **not signed off**. The release goes out from its best
  routed database, the one of this build, which meets setup, hold and slew
  in every mode and corner (+0.9 ps setup at SS, +6.7 ps hold at FF) and
  passes DRC, LVS and every other check of sign-off except the static IR
  drop: 8.89% VDD and 4.70% VSS against its 2.0%, open with its cause in
  [signoff/pending](signoff/pending). Its release run (`signoff run
  --release`, after the partitions' runs) reads SIGNOFF FAIL on `ir` alone,
  with 28 checks passed. The top's full run inside `make signoff` read
  SIGNOFF FAIL on `ir`, `levels` and `record`, because it ran beside its
  partitions' runs and counted none of their power; run after them, the
  same databases read the drop above (`signoff run --only
  levels,power,ir`). `make signoff` now runs the top after its partitions
  (`ed26285`).

The project's own checks ran in the same `make signoff`, on the release
databases. Scan shift through every chain, the four-state reset
simulation on RTL and on the final netlists, the SLVT share (1.08%), the
hold-buffer area (2.96%), the idle-power ratio (14.80%), utilization and
channels (8.91 to 11.07 um) and the flat clock insertion and skew (547.7
ps and 78.9 ps at SS, 357.2 ps and 72.8 ps at FF) pass. Flat timing fails
at SS in func (-42.1 ps, 66 endpoints, all at the tiles' dispatch-ready
inputs); its other three runs pass. `make check-ir-sum` passed on the
top's full-run report, which left out the partitions' power, so that pass
does not stand: with them the sum is 9.50% VDD and 5.27% VSS against 3%.
The check now refuses such a report (`ee12358`).

The commits after `6755f3e` change documents, the order of the sign-off
runs in `make signoff` (`ed26285`) and the IR-sum check (`ee12358`), not
the design or its flow.

This pass's change is in the bus plan. The completion wires that cross the
upper tiles each had a free M7 track of their own, but the detailed router
could put a wire anywhere in its lane's gcell column, and packed most of
them next to each other: each 153 um segment over a tile then coupled
about 18.5 fF to each neighbour. A one-track routing blockage on every
free M7 track over the tiles that is not a lane now keeps a free track
beside each wire (`6755f3e`). A lane net carries 17.9 fF at the median
instead of 27.7 fF, and the worst upper completion input reads +68.5 ps in
sign-off, where the release build at `d7bf4d4` had left it at -6.1 ps.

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
its run. Release 1.0
([runs/2026-12-26-release-1.0.rst](runs/2026-12-26-release-1.0.rst)) is
the clean-checkout `make signoff` of `6755f3e`: all three levels built
from their sources, each level's full `signoff run`, `signoff run
--release` at every level, and the own checks across all three levels.
Rows that name an earlier pass have not been measured since.

| target | specification | measured | run |
|---|---|---|---|
| sustained rate | 1.0 descriptor per cycle | 1.0000, and 1.0000 over an all-zero stretch | bench `workload` |
| steal round trip | at most 12 cycles | 11 cycles by design; the 12-cycle bound is asserted | bench `steal` |
| setup at SS, routed | 0 ps | tile +9.0 ps, retire +4.7 ps, top +0.9 ps, met in every mode and corner at every level (release 1.0) | sign-off |
| hold, routed | 0 ps | tile +10.0 ps, retire +9.1 ps, top +6.7 ps at FF, met in every mode and corner at every level (release 1.0) | sign-off |
| slew | Liberty's and the SDC's | met at every level (release 1.0) | sign-off |
| routing | no overflow, no violation | 0 overflow and 0 router violations at every level (release 1.0) | flow and sign-off |
| DRC | no class beyond a stock block's | passes at every level (release 1.0) | sign-off |
| SLVT share | at most 28% of cells | 1.08% of the design's standard cells (tile 0.27%, retire 0.61%, top 3.32%) | own check, release 1.0 |
| utilization | 54% starting, per partition | tile 57.3 x 140.1 um core at 54.42%, retire 164.1 x 47.3 um at 54.33% (own check, release 1.0) | floorplans |
| channels | at most 12 um | 10.58 um west and 10.21 um east of the retire unit, 8.91 to 11.07 um between the tile rows, 9.94 to 10.10 um beside the tiles | own check (`make check-utilization`), release 1.0 |
| clock insertion, skew | 595 ps, 100 ps, flat | 547.7 ps and 78.9 ps at SS, 357.2 ps and 72.8 ps at FF, 426.7 ps and 71.7 ps at TT | own check (`make check-clock-arrival`), release 1.0; by pin in [doc/clock_arrival_table.rst](doc/clock_arrival_table.rst) |
| hold buffers | under 10% of cell area | 2.96% of the whole design's standard-cell area (tile 3.94%, retire 2.27%, top 1.32%) | own check, release 1.0 |
| idle power ratio | at most 15% | 14.80% for the whole design (top 42.64%, tiles 5.07 to 5.10%, retire 1.59%) | own check on the release 1.0 final netlists |
| static IR drop | 3% per rail (2.0% top, 1.0% partition) | tile 0.42% / 0.51%, retire 0.62% / 0.57%, top 8.89% / 4.70% with the partitions' own power (release 1.0; the top's figure from `--only levels,power,ir` after the partitions' runs); the per-rail sum is therefore over 3% | sign-off |
| mutants | 85% of 30, 70% of 20 in control | top 29/30 and 19/20; tile 29/30 and 18/20 on its own main bench; retire 29/30 and 19/20 (release 1.0) | sign-off |
| coverage | 90% of lines and branches | lines 100% at every level; branches tile 100%, retire 93.3%, top 97.2% (ninth pass; the check passes again at every level in release 1.0) | sign-off |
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
- `queue_tile`: **SIGNOFF PASS** (27 checks passed) in the full `signoff
  run` of `make signoff` and in `signoff run --release`, on the release 1.0
  database (clean checkout of `6755f3e`) with its own main bench.
- `retire_unit`: **SIGNOFF PASS** (27 checks passed) in the full `signoff
  run` of `make signoff` and in `signoff run --release`, on the release 1.0
  database with its 47 um core (0.62% VDD and 0.57% VSS against its 1.0%).
- `scheduler_top`: routed with no overflow and no router violation, and
  an ECO stage that met setup, hold and slew in one incremental round
  (release 1.0). Its sign-off passes every check but the IR drop: setup,
  hold and slew in every mode and corner, DRC, LVS, routing, grid,
  gate-level simulation, bench, mutants and coverage.
- The upper clusters' completion paths: +68.5 ps at the worst input in
  the top's sign-off, and +14.1 ps at the retire unit's inputs in the
  flat run (release 1.0), with a free M7 track beside each lane wire.
- The flat clock insertion and skew at SS and FF (547.7 ps and 78.9 ps at
  SS, 357.2 ps and 72.8 ps at FF), by its own check on the release 1.0
  databases; the tile's SRAM clock guides brought the FF skew down from
  99.6 ps.
- SLVT share (1.08% of the design's standard cells, top 3.32%),
  hold-buffer area (2.96%, top 1.32%), the idle-power ratio (14.80%) and
  channels within 12 um beside every partition (8.91 to 11.07 um), by their
  own checks on the release 1.0 databases.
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
release 1.0 record:

- The top's static IR drop: 8.89% VDD and 4.70% VSS against 2%, with each
  partition counted with its own run's power (ninth and tenth pass, and
  release 1.0). Under the solver's model, which takes a partition's
  current in at the middle of each M6 pin, the pin stripe and the via
  stack next to that point take about 2.7% before the mesh; regridded
  copies with wider or denser M8 and M9 straps (eighth pass) did not come
  near 2%. The per-rail sum of `make check-ir-sum` is over 3% as well
  (9.50% VDD, 5.27% VSS).
- Flat timing across the hierarchy (`make check-flat-timing`, release
  1.0): setup -42.1 ps at SS in func, 66 endpoints, all at the tiles'
  dispatch-ready inputs (`cl_disp_ready[12]` into tile 3); func at FF and
  shift at SS and FF pass. The flat run counts the port budgets from the
  mean of all registers, the top's sign-off from the top's own, and the
  top's registers arrive earlier routed than the clock balance placed them
  (a mean of 481.7 ps at SS, against 521.9 to 527.9 ps for the tiles' flops), so
  each level pads hold at these inputs on its own. Balancing the top's
  registers in the ECO stage, tried on a copy with the lane blockages,
  brought the flat estimate to -16.0 ps (5 endpoints); the delay cells that
  the global routing stage put at the top's dispatch-ready ports stay.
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
- The top's full run inside the release's `make signoff` failed on `ir`,
  `levels` and `record`, because `make signoff` ran it beside its
  partitions' runs and it therefore counted none of their power (10.7 mW
  in all): its IR row had no miss under it. `ed26285` runs the top after
  its partitions; no `make signoff` of that order has run yet.
- `signoff run --release` of the top, run after its partitions' runs:
  SIGNOFF FAIL on `ir` alone (28 checks passed), since a release run does
  not take the pending IR row as open.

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
