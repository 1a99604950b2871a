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
top's full sign-off of the same pass reads **SIGNOFF OPEN**: hold, slew
and IR drop are open, each listed in [signoff/pending](signoff/pending).
Release 1.0 has not been declared, since the top is not signed off and
`make signoff` has not been run from a clean checkout of this state.

The ninth pass rebuilt the top from synthesis at `f5519fc` on those
partitions, with the ECO fixes of `ab2c40d` and `23f102e`. The global
router treats a partition's whole area as blocked on every layer, so in
the eighth pass it sent the completion wires round the tiles. The bus plan
now gives each upper-tile wire a free M7 track of its own and route guides
along it. Routed and extracted, the top read setup -24.6 ps at 4
endpoints before its ECO stage (eighth pass: -121.4 ps at 246) and +8.4
ps after it. Its full sign-off (`signoff run --record` at `79d73a4`)
meets setup in every mode and corner and passes DRC, LVS, routing, the
grid, the bench, gate-level simulation, coverage and mutants (26 checks
passed). Open are hold at FF (-9.1 ps at 39 completion inputs of the
clusters beside the lower tiles), two slew pins on the same chains
(338.6 ps against 320 ps), and the static IR drop. The lower tiles'
chains were kept from the repairs like the others, although they never
cross a tile. The bus plan now leaves them free (after the ninth pass);
the top has not been rebuilt with that change, so a `make` of this
commit builds a top that differs from the one whose figures are given
here.

The top's static drop is far over its 2.0% (8.89% VDD, 4.70% VSS in the
ninth pass). Sign-off's solver takes each partition's current in at the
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
its pass. The ninth pass
([runs/2026-12-25-ninth-pass.rst](runs/2026-12-25-ninth-pass.rst)) built
every level: the partitions with their inputs at `f5519fc`, the top with
its flow at `23f102e`, each with its full `signoff run` (the top's at
`79d73a4`). Rows that name an earlier pass have not been measured since.

| target | specification | measured | run |
|---|---|---|---|
| sustained rate | 1.0 descriptor per cycle | 1.0000, and 1.0000 over an all-zero stretch | bench `workload` |
| steal round trip | at most 12 cycles | 11 cycles by design; the 12-cycle bound is asserted | bench `steal` |
| setup at SS, routed | 0 ps | tile +10.7 ps, retire +4.7 ps, top met in every mode and corner (sign-off) | ninth pass |
| hold, routed | 0 ps | tile +10.0 ps, retire +9.1 ps (FF); top -9.1 ps at FF at 39 completion inputs of the lower clusters (sign-off) | ninth pass |
| slew | Liberty's and the SDC's | tile and retire met; top 2 pins over, up to 338.6 ps (sign-off) | ninth pass |
| routing | no overflow, no violation | tile, retire and top: 0 overflow, 0 router violations | ninth pass |
| DRC | no class beyond a stock block's | tile, retire and top pass (sign-off) | ninth pass |
| SLVT share | at most 28% of cells | 1.32% of the design's standard cells (tile 0.27%, retire 0.61%, top 4.37%) | own check, ninth pass |
| utilization | 54% starting, per partition | tile 57.3 x 140.1 um core, retire 164.1 x 47.3 um, both sized at 54% (own check passes, ninth pass) | floorplans |
| channels | at most 12 um | 10.58 um west and 10.21 um east of the retire unit, 11.07 um between the tile rows, 10.10 um beside the tiles | own check (`make check-utilization`), ninth pass |
| clock insertion, skew | 595 ps, 100 ps, flat | 561.5 ps and 89.4 ps at SS, 388.8 ps and 100.0 ps at FF (over by its last digit: the tiles' SRAM clock pins), 451.7 ps and 93.7 ps at TT | own check (`make check-clock-arrival`), ninth pass |
| hold buffers | under 10% of cell area | 2.82% of the whole design's standard-cell area (retire 2.27%, top 0.76%) | own check, ninth pass |
| idle power ratio | at most 15% | 14.77% for the whole design (top 42.07%, tiles 5.07 to 5.10%, retire 1.59%) | own check on the ninth-pass final netlists |
| static IR drop | 3% per rail (2.0% top, 1.0% partition) | tile 0.42% / 0.51%, retire 0.62% / 0.57% (ninth-pass sign-off); top 8.89% / 4.70% with the partitions' own power (`signoff run --only levels,power,ir`, ninth pass); the per-rail sum is therefore over 3% | sign-off |
| mutants | 85% of 30, 70% of 20 in control | top 29/30 and 19/20; tile 29/30 and 18/20 on its own main bench; retire 29/30 and 19/20 | ninth-pass sign-off |
| coverage | 90% of lines and branches | lines 100% at every level; branches tile 100%, retire 93.3%, top 97.2% | ninth-pass sign-off |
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
- `scheduler_top`: routed with no overflow and no router violation; in
  its ninth-pass sign-off (SIGNOFF OPEN) setup in every mode and corner, DRC, LVS,
  routing, grid, gate-level simulation, bench, mutants and coverage pass;
  hold at the lower clusters' completion inputs, two slew pins and IR drop
  are open.
- Channels within 12 um beside every partition (10.21 to 11.07 um), the
  idle-power ratio (14.77% on the ninth-pass final netlists of all three
  levels), SLVT share and hold-buffer area, each by its own check on the
  ninth-pass databases.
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
ninth-pass record:

- The top's hold at FF: -9.1 ps in func and shift at 39 completion inputs
  of the retire unit from the clusters beside the lower tiles
  (`cl_cmpl_data[505]`), and two slew pins on the same chains
  (`bus_repeater_data_308_1/A` 338.6 ps, `bus_repeater_data_316_1/A` 331.7
  ps, against 320 ps), ninth-pass sign-off. Those chains are a port buffer
  and one repeater down the edge channel, and the bus plan keeps them from
  the repairs, so no delay cell or buffer may go on them. They never cross
  a tile, so the next build frees them. Setup is met in every mode and
  corner.
- The top's static IR drop: 8.89% VDD and 4.70% VSS against 2%, with each
  partition counted with its own run's power (ninth pass). Under the
  solver's model, which takes a partition's current in at the middle of
  each M6 pin, the pin stripe and the via stack next to that point take
  about 2.7% before the mesh; regridded copies with wider or denser M8
  and M9 straps (eighth pass) did not come near 2%. The per-rail sum of
  `make check-ir-sum` is over 3% as well.
- Flat clock arrival (`make check-clock-arrival`, ninth pass): insertion
  561.5 ps and skew 89.4 ps at SS meet 595 ps and 100 ps, but the skew at
  FF is 100.0 ps, from the top's earliest flop (288.7 ps) to the latest
  SRAM clock pin of tile 1 (388.8 ps). A tile's SRAM clock pins spread 55
  ps against 24 ps for its flops (seventh pass: 642.0 ps and 106.3 ps at
  SS).
- Flat timing across the hierarchy (`make check-flat-timing`, ninth
  pass): setup -39.8 ps at SS in func (86 endpoints, completion inputs of
  the retire unit and the tiles' dispatch-ready inputs) and hold -15.3 ps
  at FF in shift (175 endpoints, the lower clusters' completion inputs);
  func at FF and shift at SS pass (seventh pass: setup -216.6 ps).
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
