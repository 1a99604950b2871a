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

Figures from the runs in [runs/](runs/runs.rst); the run and commit are
named there.

| target | specification | measured | run |
|---|---|---|---|
| sustained rate | 1.0 descriptor per cycle | 1.0000 (bench `workload`) | bench, see runs |
| steal round trip | at most 12 cycles | asserted in bench `steal` | bench |
| placed setup WNS at SS (within 5% of the period) | -56 ps or better | see runs table | placement |
| SLVT share | at most 28% of cells | see runs table | placement |
| clock insertion, skew | 595 ps, 100 ps | not yet built | - |
| hold buffers | under 10% of cell area | not yet built | - |
| idle power ratio | at most 15% | not yet measured | - |
| static IR drop | 3% per rail (2.5% top, 0.5% partition) | not yet measured | - |
| utilization | 54% starting, per partition | 53.9% tile, 53.7% retire at floorplan | placement |
| channels | at most 12 um | 10 um edge, 8 um between partitions | placement |

## What is closed and what is open

Closed (at the commit of the runs table):

- RTL of all three levels, full size, with the SRAM, clock gate and
  synchronizer wrappers.
- The self-checking testbench (12 runs) passes at every level:
  `signoff run --only lock,design,bench`.
- The Murphi models of the steal protocol and the tile's queue pipeline
  pass, and each catches its planted faults (`make model`, outside CI).
- Constraints by mode (`func`, `shift`, and the flow's) for every level, and
  `signoff run --early` passes at every level.
- The flow through detailed placement for every level, with scan chains.

Open:

- Items listed in [signoff/pending](signoff/pending), each with its
  figure and cause.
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
