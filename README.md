# Frascati-SCHED

Frascati-SCHED is the work scheduler and reorder unit of one quadrant of a
sparse inference accelerator, in ASAP7 at 900 MHz. It takes one 128-bit
tile descriptor per cycle, issues the heaviest descriptor of a small window
to the least-loaded of 16 MAC clusters, lets idle clusters steal from the
fullest queue, and returns the clusters' results to the writeback engine in
issue order. It is one top level (`scheduler_top`) and two hardened
partitions: `queue_tile`, placed four times (two mirrored), and
`retire_unit`, with 36 SRAMs in all.

![scheduler_top after detailed placement](runs/pictures/scheduler_top.png)

The design is **not signed off**. This is the trial netlist: full RTL and
testbench, constraints by mode, and every level placed on its floorplan.
Clock trees, routing, GDS and the full sign-off run are the next work.

## Targets and results

Figures from commit `a4e66f2` (RTL of `a34f78e`), from the runs recorded in
[runs/](runs/runs.rst): the bench runs of `make test`, and the placement
runs of [runs/2026-12-23-placement.rst](runs/2026-12-23-placement.rst).

| target | specification | measured | run |
|---|---|---|---|
| sustained rate | 1.0 descriptor per cycle | 1.0000, and 1.0000 over an all-zero stretch | bench `workload` |
| steal round trip | at most 12 cycles | 11 cycles by design; the 12-cycle bound is asserted | bench `steal` |
| placed setup WNS at SS | within 5% of the period (-56 ps) | tile +2.3, retire -0.5, top -2.8 ps | placement, ideal clocks |
| SLVT share | at most 28% of cells | 0% at every level (LVT 0.7%, 1.6%, 12.4%) | placement |
| utilization | 54% starting, per partition | 53.9% tile, 53.7% retire at the floorplan | floorplan check |
| channels | at most 12 um | 10 um to the edge, 8 um between partitions | top floorplan |
| clock insertion, skew | 595 ps, 100 ps | not built yet | - |
| hold buffers | under 10% of cell area | not built yet | - |
| idle power ratio | at most 15% | not measured yet | - |
| static IR drop | 3% per rail (2.5% top, 0.5% partition) | not measured yet | - |
| mutants | 85% of 30, 70% of 20 in control | top 28/30 and 18/20; tile 23/30 and 17/20; retire 23/30 and 18/20 | CI run of `a4e66f2` |
| cells at first synthesis | 20,000 / 18,000 / 15,000 | 13,678 / 16,822 / 18,268 (top at `WINDOW_DEPTH` 4) | first synthesis |

## What is closed and what is open

Closed, at commit `a4e66f2`:

- RTL of all three levels, full size, with the SRAM, clock gate and
  synchronizer wrappers.
- The self-checking testbench (12 runs) passes at every level:
  `signoff run --only lock,design,bench`.
- The Murphi models of the steal protocol and the tile's queue pipeline
  pass, and each catches its planted faults (`make model`, outside CI).
- Constraints by mode (`func`, `shift`, and the flow's) for every level, and
  `signoff run --early` passes at every level.
- The flow through detailed placement for every level, with scan chains,
  within -56 ps of setup slack at SS at every level.
- The Python reference model agrees with the bench's traces in six runs
  (`make model-check`): sequences, cluster choices, steals, dispatch and
  writeback timing.
- The design review table (`doc/design_review.rst`) names a test or a
  later run for each finding.

Open:

- Items listed in [signoff/pending](signoff/pending), each with its
  figure and cause: the mutant scores of both partitions are under the
  85% bar.
- The top's own logic is 18,268 cells against a plan of 15,000 at the
  smallest allowed window depth.
- Hold at FF is a few ps negative in both partitions before hold repair,
  and the partitions' timing views come from placed databases.
- Clock trees, routing, GDS, abstracts from routed databases, power, IR
  drop, DRC and LVS, and a full `signoff run` at any level.
- The project's own scripts for flat timing, flat clock arrival, scan
  shift, four-state simulation, SLVT share, hold buffers, idle power ratio,
  utilization and IR sum.

## Using it

Tools needed, all on the machine image: `signoff` (the project's sign-off
command; only its SIGNOFF PASS counts as signed off), Yosys with
`read_slang`, OpenROAD, Verilator, KLayout, Python 3 and make. `make model`
also needs Debian's `rumur`.

The test command, which CI runs through `.ci/run`:

    make test

Other targets:

| target | what it does |
|---|---|
| `make test` | `signoff run --only lock,design,bench` for each level |
| `make test-mutants` | the mutant check for each level |
| `make model-check` | the bench with `+trace` against the Python reference model |
| `make model` | the Murphi models (outside CI) |
| `make NAME-place` | the flow of level NAME through detailed placement |
| `make ci-flow` | `queue_tile` through global placement with its checks |
| `make early` | `signoff run --early` on every level |
| `make check-floorplan` | the floorplan and scan targets on the placed tile |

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
