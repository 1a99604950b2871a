# Frascati-SCHED

Frascati-SCHED is the work scheduler and reorder unit of one quadrant of a
sparse inference accelerator, in ASAP7 at 900 MHz. It takes one 128-bit
tile descriptor per cycle, issues the heaviest descriptor of a small window
to the least-loaded of 16 MAC clusters, lets idle clusters steal from the
fullest queue, and returns the clusters' results to the writeback engine in
issue order. It is one top level (`scheduler_top`) and two hardened
partitions: `queue_tile`, placed four times (two mirrored), and
`retire_unit`, with 36 SRAMs in all.

![queue_tile after detailed routing](runs/pictures/queue_tile_routed.png)

The design is **not signed off**. This is the first full pass: the queue
tile is routed to GDS with its hand-off views and has had a full
`signoff run`; the retire unit is globally routed and its detailed routing
has not converged yet; the top has not been run on the flow since its
floorplan reads the partitions' routed views.

RTL freeze is declared at commit `7cf1fd2`. Later RTL changes need a reason
from a report, a review or a failing test.

## Targets and results

Figures from the runs recorded in [runs/](runs/runs.rst): the bench runs of
`make test` at commit `bd736ac`, the routed tile and the globally routed
retire unit of [runs/2026-12-23-first-routing.rst](runs/2026-12-23-first-routing.rst)
(flow at `ecafb3c` and `73a2fd2`), and the tile's full `signoff run` at
`e5a437b`.

| target | specification | measured | run |
|---|---|---|---|
| sustained rate | 1.0 descriptor per cycle | 1.0000, and 1.0000 over an all-zero stretch | bench `workload` |
| steal round trip | at most 12 cycles | 11 cycles by design; the 12-cycle bound is asserted | bench `steal` |
| setup at SS, routed | 0 ps | tile -8.2 ps (3 endpoints, sign-off); retire -29.4 ps at global route | first routed pass |
| hold at FF, routed | 0 ps | tile -17.1 ps (1 endpoint, sign-off); retire -8.2 ps at global route | first routed pass |
| slew | Liberty's and the SDC's | tile: 10 port-buffer pins at 0.335 ns against 0.32 ns | tile sign-off |
| routing | no overflow, no violation | tile 0 and 0; retire 0 overflow, detailed route not converged | first routed pass |
| SLVT share | at most 28% of cells | tile 0.2% routed, retire 1.9% at global route | flow reports |
| utilization | 54% starting, per partition | tile 57.3 x 140.1 um core, retire 155.5 x 50.2 um, both sized at 54% | floorplans |
| channels | at most 12 um | 10 um to the edge and between partitions | top floorplan (trial) |
| clock insertion, skew | 595 ps, 100 ps, flat | not measured flat yet; the tile's own tree is about 340 ps at SS | tile timing view |
| hold buffers | under 10% of cell area | tile 5.5% (1,413 cells, 143.5 um2); whole design not measured | own check on the routed tile |
| idle power ratio | at most 15% | tile 5.65% (0.241 of 4.27 mW); whole design not measured | own check on the routed tile |
| static IR drop | 3% per rail (2.5% top, 0.5% partition) | not run: the power runs could not bind the netlists' split bus ports | tile sign-off |
| mutants | 85% of 30, 70% of 20 in control | top 28/30 and 18/20; tile 28/30 with its port bench (24/30 on the top bench alone); retire 29/30 and 19/20 | mutant runs of `bd736ac` |
| coverage | 90% of lines and branches | 100% and 100% at every level | coverage runs of `bd736ac` |
| cells at first synthesis | 20,000 / 18,000 / 15,000 | 13,678 / 16,822 / 18,268 (top at `WINDOW_DEPTH` 4) | first synthesis |

## What is closed and what is open

Closed:

- RTL of all three levels, full size, frozen at `7cf1fd2`.
- The self-checking testbench (12 runs) passes at every level, with
  coverage of 100% and the mutant bars met at every level (the tile with
  its port bench `tb/unit/queue_tile_ports_tb.sv`).
- The Murphi models pass and catch their planted faults (`make model`,
  outside CI); the Python reference model agrees with the bench
  (`make model-check`).
- Constraints by mode, `signoff run --early` on every level, and the
  floorplan check, all in CI.
- The flow from RTL to GDS and views for every level, driven by make
  (`make LEVEL-views`), with clock trees, hold repair, routing, fill,
  extraction and stream merge. The tile has come through it.
- Own checks written and seen to fail on bad inputs: scan shift through
  every chain and four-state reset simulation (`doc/own_checks.rst`), and
  the checks on sign-off results (`doc/report_checks.rst`). The flat timing
  and flat clock arrival checks (`doc/flat_checks.rst`) are written and
  tried on trial inputs only. None has run on the whole routed design.

Open, each with its figure in [signoff/pending](signoff/pending) or above:

- The tile's last violations (setup, hold, slew), for an ECO on the routed
  database.
- Gate-level simulation, power and IR drop did not run at the tile: the
  netlists carry each bus bit as a port of its own (synthesis runs
  `splitnets -ports`), which the bench cannot bind. Keeping bus ports
  rebuilds every level.
- The retire unit's detailed routing, and its setup at the completion
  ports.
- The top on the flow: clock tree against the partitions' insertion,
  routing (review finding R10), GDS and a full `signoff run`; then flat
  timing, flat clock arrival, IR sum and idle power.
- `make signoff` has not yet run end to end from a clean checkout.
- On release, signoff counts the top-level bench alone for the tile's
  mutants (24 of 30, under the 85% bar); the six survivors cannot reach the
  tile's ports inside the top.
- The top's own logic is 18,268 cells against a plan of 15,000 at the
  smallest allowed window depth.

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
| `make NAME-views` | the flow of level NAME to GDS and its hand-off views (LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | every level to GDS, the full `signoff run` of each and the project's own checks (outside CI) |
| `make coverage` | the coverage check of each level |
| `make check-scan`, `make check-four-state` | scan shift and four-state reset simulations |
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
