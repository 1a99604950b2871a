# Frascati-SCHED

Frascati-SCHED is the work scheduler and reorder unit of one quadrant of a
sparse inference accelerator, in ASAP7 at 900 MHz. It takes one 128-bit
tile descriptor per cycle, issues the heaviest descriptor of a small window
to the least-loaded of 16 MAC clusters, lets idle clusters steal from the
fullest queue, and returns the clusters' results to the writeback engine in
issue order. It is one top level (`scheduler_top`) and two hardened
partitions: `queue_tile`, placed four times (two mirrored), and
`retire_unit`, with 36 SRAMs in all.

![scheduler_top after the ECO stage, ninth pass](runs/pictures/scheduler_top_ninth_pass.png)

The design is **not signed off**. Both partitions read **SIGNOFF PASS**
on their ninth-pass databases, with the rebuilt clock trees and the retire
unit's 47 um core, in a full `signoff run` and in a release run
(`signoff run --release`), each with 28 checks passed, at `f5519fc`
([runs/2026-12-25-ninth-pass.rst](runs/2026-12-25-ninth-pass.rst)). The
top's last full sign-off (seventh pass,
[runs/2026-12-25-seventh-pass.rst](runs/2026-12-25-seventh-pass.rst))
reads **SIGNOFF FAIL**: slack, electrical and IR drop are open.

The ninth pass rebuilt the top from synthesis at `f5519fc` on those
partitions. The global router treats a partition's whole area as blocked
on every layer, so in the eighth pass it sent the completion wires round
the tiles. The bus plan now gives each upper-tile wire a free M7 track of
its own and route guides along it. Routed and extracted, before its ECO
stage, the top reads setup -24.6 ps at 4 endpoints, hold -8.5 ps at 14
and 4 slew pins (eighth pass: -121.4 ps at 246 endpoints and 159 slew
pins). Its ECO stage ends at +8.4 ps setup, with -2.9 ps hold at six completion inputs and two slew pins on the lower tiles' chains, which the plan keeps from the repairs. Its full sign-off is running.

The top's static drop is far over its 2.0% (9.25% VDD, 5.38% VSS in the
seventh pass). Sign-off's solver takes each partition's current in at the
middle of its M6 pins, and the stripe and via stack next to that point
alone take about 2.7% of the supply, so no choice of straps closes it
under that model; this is recorded as an open miss with its cause.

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
its pass: the fourth pass
([runs/2026-12-24-fourth-pass.rst](runs/2026-12-24-fourth-pass.rst), RTL and
flow at `a15bac2`) for the tile's database, the fifth and sixth passes for
the retire unit's, and the seventh pass
([runs/2026-12-25-seventh-pass.rst](runs/2026-12-25-seventh-pass.rst), flow
at `dc16499`) for the top, each with its full `signoff run`. Rows that name
no later pass are still the fifth pass's. Eighth-pass figures come from the
runs in [runs/2026-12-25-eighth-pass.rst](runs/2026-12-25-eighth-pass.rst)
(partition trees at `3e43bd6`, top at `d68012c`).

| target | specification | measured | run |
|---|---|---|---|
| sustained rate | 1.0 descriptor per cycle | 1.0000, and 1.0000 over an all-zero stretch | bench `workload` |
| steal round trip | at most 12 cycles | 11 cycles by design; the 12-cycle bound is asserted | bench `steal` |
| setup at SS, routed | 0 ps | tile +8.6 ps (fourth pass); retire +0.2 ps (sixth pass); top -175.5 ps at the completion inputs, scan ports met (sign-off) | seventh pass |
| hold, routed | 0 ps | tile +9.4 ps (fourth pass); retire +2.2 ps (sign-off, every mode and corner); top met in every mode and corner (sign-off) | seventh pass |
| slew | Liberty's and the SDC's | tile and retire met; top 55 pins over, up to 439 ps (sign-off) | seventh pass |
| routing | no overflow, no violation | tile, retire and top: 0 overflow, 0 router violations | fifth pass |
| DRC | no class beyond a stock block's | tile, retire and top pass (sign-off) | fifth pass |
| SLVT share | at most 28% of cells | 1.32% of the design's standard cells (tile 0.27%, retire 0.61%, top 4.37%) | own check, ninth pass |
| utilization | 54% starting, per partition | tile 57.3 x 140.1 um core, retire 164.1 x 47.3 um, both sized at 54% (own check passes, ninth pass) | floorplans |
| channels | at most 12 um | 10.58 um west and 10.21 um east of the retire unit, 11.07 um between the tile rows, 10.10 um beside the tiles | own check (`make check-utilization`), ninth pass |
| clock insertion, skew | 595 ps, 100 ps, flat | 642.0 ps and 106.3 ps at SS (415.8 and 92.0 ps at FF), seventh pass; the partitions' trees rebuilt in the eighth pass read 376.0 ps (tile, was 465.7) and 336.6 ps (retire, was 411.1) at their latest pin, flat not yet measured on them | own check, seventh pass; eighth-pass copy |
| hold buffers | under 10% of cell area | 2.82% of the whole design's standard-cell area (retire 2.27%, top 0.76%) | own check, ninth pass |
| idle power ratio | at most 15% | retire 1.80%, tiles 5.60 to 5.64% (fourth-pass netlists); the whole design is not measured (the check now annotates the top's netlist, shown on its synthesized netlist only) | own check, fifth and sixth pass |
| static IR drop | 3% per rail (2.0% top, 1.0% partition) | tile 0.42% / 0.46% (fourth pass); retire 0.615% / 0.563% (sign-off at `5a1ad88`); top 9.25% / 5.38% with the partitions' own power (`signoff run --only levels,power,ir`, seventh pass), 8.62% / 5.10% with 2.0 um M8 and M9 straps on a regridded copy; the per-rail sum is therefore over 3% | sign-off |
| mutants | 85% of 30, 70% of 20 in control | top 29/30 and 18/20; tile 29/30 and 18/20 on its own main bench (`de2bac5`); retire 29/30 and 19/20 | mutant runs of `a15bac2`; tile's of `de2bac5` |
| coverage | 90% of lines and branches | every level passes (tile: lines 100%, branches 96.6% by the top bench alone) | coverage runs of `a15bac2` |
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
- `queue_tile`: **SIGNOFF PASS** in a full `signoff run --record` at
  `de2bac5` and in `signoff run --release` at `7605b74` (28 checks passed),
  on the fourth-pass database with its own main bench.
- `retire_unit`: **SIGNOFF PASS** (28 checks passed) in a full `signoff
  run` at `5a1ad88` and in `signoff run --release` at `7605b74`, on the
  sixth pass's database. The locked IR budget is now 2.0% for the top and
  1.0% for each partition, and the unit's 0.615% VDD and 0.563% VSS pass
  it.
- `scheduler_top`: routed with no overflow and no router violation; in
  its seventh-pass sign-off DRC, hold, scan ports, LVS, routing, grid,
  gate-level simulation, bench, mutants and coverage pass; slack,
  electrical and IR drop open.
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
fifth-pass record:

- The top's timing at its ports: setup -175.5 ps at SS from
  `cl_cmpl_valid[9]` to the retire unit (195 endpoints, all completion
  paths), -38.6 ps at `cl_cmpl_ready[8]`, and 55 pins over the 320 ps slew
  limit (up to 439 ps), seventh pass. The repairs had split the planned M7
  segments with buffers beside the tile columns
  (`runs/pictures/scheduler_top_buses_seventh_pass.png`), and the wires at
  minimum spacing carried 0.37 fF/um. The eighth pass keeps the chains as
  planned, with BUFx12f repeaters in a lane per wire; routed and
  extracted it reads -121.4 ps at 246 endpoints before the ECO stage,
  since the router put 416 of the 876 over-tile segments on M5, M3 and M2 in
  the edge channels. Holding these nets to M7 over the tiles is next.
- The top's static IR drop: 9.25% VDD and 5.38% VSS against 2%, with each
  partition counted with its own run's power (seventh pass). Under the
  solver's model, which takes a partition's current in at the middle of
  each M6 pin, the pin stripe and the via stack next to that point take
  about 2.7% before the mesh; 2.0 um M8 and M9 straps (the kit's limit)
  gave 8.62% and 5.10% on a regridded copy. The per-rail sum of
  `make check-ir-sum` is over 3% as well.
- Flat timing across the hierarchy (`make check-flat-timing`, seventh
  pass): setup -216.6 ps at SS and -58.3 ps at FF in func, on the same
  completion paths; flat hold now passes in both modes and at both
  corners.
- Flat clock arrival (`make check-clock-arrival`, seventh pass): 642.0 ps
  insertion at SS against 595 ps, and 106.3 ps skew against 100 ps (FF
  415.8 and 92.0 ps). The partitions' trees were rebuilt in the eighth pass
  (ICGx4 root gates, ICGx2 enable gates, SRAM buffers two levels above
  their leaf): 376.0 ps at the tile's latest pin (was 465.7) and 336.6 ps at
  the retire unit's (was 411.1), still over the plan's 300 ps for a
  partition; the flat check has not run on them, since the top has not been
  built on them.
- Channels beside the retire unit: 16.2 um (west) and 15.9 um (east)
  against 12 um (`make check-utilization`, seventh pass). The unit is
  reshaped to a 47 um core (eighth pass); at 48 um it signed off (SIGNOFF
  PASS in a copy, IR 0.561% and 0.538%) but would have left 12.3 um. The
  channels are estimates until the top is built on it.
- The idle-power ratio: the whole design is not measured. On the seventh
  pass's final netlists of all three levels the check stopped with a
  Verilator internal fault while building its traced bench (it had built
  on the synthesized top netlist in the sixth pass); the retire unit read
  1.80% and the tiles 5.60 to 5.64% on the fourth-pass netlists.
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
