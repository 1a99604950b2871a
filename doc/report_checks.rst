Own checks on sign-off results
==============================

Frascati-SCHED is signed off level by level: ``queue_tile`` (placed four
times in the top, two of them mirrored), ``retire_unit`` and
``scheduler_top``. Five targets of the specification need the levels
together, or a workload window that signoff does not report, so we check
them with scripts of our own in ``tests/report_checks``:

.. list-table::
   :header-rows: 1

   * - check
     - make target
     - reads
     - bar (the specification's)
   * - SLVT share
     - ``check-slvt-share``
     - final database of every level
     - at most 28% of standard cells, per level and for the whole design
   * - hold buffer area
     - ``check-hold-buffer-area``
     - final database of every level
     - under 10% of standard-cell area, per level and for the whole design
   * - idle power ratio
     - ``check-idle-power-ratio``
     - final netlists, databases and parasitics, the workload run
     - idle standard-cell power at most 15% of full-load standard-cell power
   * - utilization and channels
     - ``check-utilization``
     - floorplan and final databases of the partitions, final database of the top
     - 54% starting utilization per partition, plain channels at most 12 um
   * - IR sum
     - ``check-ir-sum``
     - ``report.json`` of each level's sign-off run
     - top plus worst partition at most 3% per rail, from a top run whose
       check ``levels`` passed

``make check-reports`` runs all five and fails if any of them misses.
Every script prints its figures one per line and exits non-zero on a
miss, and also on a missing file, a missing figure or a line it cannot
read, so a check that could not run never passes. The checks
take ``REPORT_STAGE`` (default ``final``) to run on an earlier stage, for
example ``make check-slvt-share REPORT_STAGE=7_place``. An earlier stage
has no extracted parasitics, so the power script then needs
``--estimate`` and is run by hand.

Counting the whole design
-------------------------

The whole design is the top's own cells plus each partition once for
every placement in the top. The placements are counted from the top's
database (instances of the masters ``queue_tile`` and ``retire_unit``),
so the tile counts four times. Standard cells are the cells of LEF class
``CORE``, ``CORE TIEHIGH`` and ``CORE TIELOW``. Taps, fill and decap carry
no logic and are left out of the SLVT share and the hold buffer area, and
macros are left out of both.

SLVT share
----------

A cell is SLVT when its master name ends in ``_SL``. The share is
counted per level and for the whole design, and each figure must be at
most 28%.

Hold buffer area
----------------

``repair_timing -hold`` names the buffers it inserts ``hold<N>``, and the
flow frees the ``HB1xp67`` to ``HB4xp67`` delay cells for hold repair
alone (they are in the flow's don't-use list before it). A trial hold
repair on the placed tile confirmed the naming: 8 buffers, ``hold5494`` to
``hold5501``, all ``HB4xp67_ASAP7_75t_R``. A cell counts as a hold buffer
when its name starts with ``hold`` followed by digits, or its master is an
``HB`` delay cell. Their area must stay under 10% of the standard-cell
area of each level and of the whole design.

Idle power ratio
----------------

The workload run of the top-level testbench (``+test=workload +seed=1``)
prints the bounds of both windows: ``load_start_ns`` and ``load_end_ns``
for the full-load window, and ``idle_start_ns`` and ``idle_end_ns`` for
the idle window that follows the drain (clock running, no descriptors).
Signoff's power check keeps only the load window's activity as rates, with
no waveform, so the script simulates the final netlists itself:

1. Zero-delay models of the standard cells are written from the typical
   Liberty functions (``cell_models.py``). The kit's Verilog models take
   their data through specify-block delays, which Verilator drops.
2. Verilator builds the testbench around the three final netlists, with
   the macro models from ``rtl/models``. A netlist whose ports are single
   bits is wrapped in a module with the RTL's buses.
3. The workload runs once to check that it passes and to read the window
   bounds, then once for each window with a VCD of every net and cell pin
   of the netlists over that window.
4. OpenROAD reads each level's final database, the typical Liberty of all
   three threshold flavours, the flow's extracted parasitics
   (``final_tt.spef``, else ``final.spef``), the clocks and the ports'
   drivers and loads from the ``func`` constraints, and the VCD of each
   window, once for every placed copy of the level.

Standard-cell power is the sum of OpenSTA's sequential, combinational and
clock groups. SRAM macros and the partitions seen from the top fall in its
macro group and are left out. Two points of the power session are not
obvious:

* The VCD reader needs the clocks, so they are defined while it reads and
  removed before the power is reported. With a clock defined, the timer
  counts every net that the clock reaches through the macros' arcs (see
  the next point) as a clock net at the full rate. In a trial this put
  14 mW into the top's idle power.
* The timer takes no activity behind a macro's clocked output, so the SRAMs'
  Liberty and the partitions' timing views are read from copies whose
  clock-to-output arcs are made combinational.

At least 95% of the standard-cell input pins of every copy must take
their activity from the simulation (or a constant).
The figures of each copy are printed even when that fails, and the check
then fails. The ratio is taken over the whole design (top, four tiles and
the retire unit). ``--reports DIR`` judges power reports kept from an
earlier run without simulating.

Verilator 5.046 needs four settings here, in ``activity_trace.vlt`` and on
the command line:

* The bench is traced, because Verilator traces nothing of a module
  placed from an untraced file, and the top's netlist is placed from the
  bench. Its localize pass is turned off (``-fno-localize``), because
  with the bench traced it stopped with an internal error.
* The netlists are not inlined. An inlined netlist would be traced as
  bench code, that is not at all.
* ``--trace-underscore`` keeps the net and cell names that begin with an
  underscore, which are most of them.
* The model is compiled at ``-O1`` in 16 groups, because the default
  ``-Os`` spends tens of minutes on each group file.

Utilization and channels
------------------------

Utilization is the area of standard cells (logic and taps) and macros over
the core area, with fill and decap left out. At the floorplan the netlist
still holds the plain ``DFFHQN`` flops that the scan swap replaces, so,
as the floorplan sizes the core, each counts at the size of its ``SDFH``.
The specification asks for about 54%, and we hold the figure to within 2
points of it, as the floorplan check does. The plain count at the
floorplan and the figure on the final database are printed beside it and
not judged.

Channels are measured on the top's final database. Each side of each
partition is cut where the facing neighbour changes, and each piece faces
the nearest partition beyond it or the core edge. The strip between them
is judged as a channel, at most 12 um, unless:

* it is shorter than it is wide, which is a corner or the end of a channel
  that runs the other way, or
* it holds at least 10% of the top's own standard-cell area, which is the
  top's logic column between the tile columns.

On the placed top the two halves of the logic column held 48% and 37% of
the top's cell area and no channel more than 2.6%. Channels are measured
to the core edge, and the distance to the die edge (1.08 um more) is
printed beside it.

IR sum
------

The script reads each level's ``build/signoff/LEVEL/report.json``. The
per-rail drops are the items ``drop/VDD`` and ``drop/VSS`` of the check
``ir``, whose text begins with the drop in percent. The figure
``ir_drop_pct`` (the worse rail) must be there too and is printed. For
each rail the top's drop plus the worse of the two partitions' must be at
most 3%. A report of the wrong level, a missing figure or item, or an item
text that does not start with a number fails the check.

Bad inputs
----------

``make check-reports-cases`` runs every check on the hand-made inputs in
``tests/cases/report_checks`` and fails unless each bad case fails and
each good case passes. The databases are built from small DEF files on
the kit's cells and three blocks of the cases' own LEF.

.. list-table::
   :header-rows: 1

   * - case
     - input
     - expected
   * - ``slvt_share_over``
     - tile with 3 of 10 cells SLVT
     - fail
   * - ``slvt_missing_database``
     - top database absent
     - fail
   * - ``hold_area_over``
     - tile with 3 ``hold`` delay cells beside 10 inverters
     - fail
   * - ``hold_wrong_block``
     - the retire unit's database given as the tile's
     - fail
   * - ``utilization_sparse``
     - tile floorplan at 14%
     - fail
   * - ``utilization_wide_channel``
     - west tile column 20 um from the core edge
     - fail
   * - ``utilization_unplaced_top``
     - top whose own cells are not placed
     - fail
   * - ``ir_sum_over``
     - tile report with VSS raised to 1.45%
     - fail
   * - ``ir_figure_removed``
     - retire report without ``ir_drop_pct``
     - fail
   * - ``ir_unparsed_item``
     - top report whose ``drop/VDD`` holds no value
     - fail
   * - ``ir_no_check``
     - top report without the check ``ir``
     - fail
   * - ``ir_missing_report``
     - retire report absent
     - fail
   * - ``ir_levels_failed``
     - top report whose check ``levels`` failed, so that its drop leaves
       out the partitions' power
     - fail
   * - ``idle_ratio_over``
     - power reports with idle at 18% of load
     - fail
   * - ``idle_group_missing``
     - one power report without the clock group
     - fail
   * - ``idle_window_missing``
     - one tile copy without its idle report
     - fail
   * - ``idle_level_missing``
     - no reports of the top
     - fail
   * - ``idle_missing_database``
     - a stage with no databases
     - fail
   * - ``*_good``
     - the matching good set
     - pass

Trial runs
----------

The final databases of all three levels did not exist yet when the checks
were written, so no check has been run on the signed-off design. We ran
them on what there was:

* the placed partitions (``7_place``) in ``build``, with a top
  placed in a scratch copy of the committed flow around their views, and
  placement estimates in place of extracted parasitics for the power,
* the routed tile (``final``, with the flow's ``final.spef``) on its own,
  with the top and the retire unit simulated from RTL, which gives the
  tile's figures but no whole-design figure.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - placed trial
     - routed tile alone
   * - SLVT share
     - whole design
     - 0.00% (0 of 120,750 cells)
     - tile 0.18% (35 of 19,117)
   * - hold buffer area
     - whole design
     - 0.00% (no hold repair before the clock tree)
     - tile 5.50% (1,413 cells, 143.5 um2)
   * - utilization at the floorplan
     - tile, retire unit
     - 54.42%, 54.18% (plain flops 51.83%, 50.26%)
     - not run
   * - utilization at the end
     - tile, retire unit
     - 57.43%, 57.67% (placed)
     - not run
   * - widest channel
     - top
     - 11.07 um (retire unit to the west and east core edges)
     - not run
   * - idle power ratio
     - whole design
     - 7.12% (1.43 of 20.07 mW)
     - tile 5.65% (0.241 of 4.27 mW), whole design not measured
   * - IR sum
     - per rail
     - not run (no IR figures)
     - not run

In the placed trial the idle power ratio was 2.7% for each tile, 0.5%
for the retire unit and 18.6% for the top (1.12 of 6.02 mW). The whole
design is under the bar because the partitions draw most of the load
power. These placed databases have estimated wires and no clock tree, and
the power trial ran on copies of the partitions' placed databases that the
flow has since rebuilt, so the figure is not the sign-off figure. It needs
the final run.

The retire unit's side channels are 11.07 um to the core edge and
12.15 um to the die edge. We judge channels at the core edge, the edge of
the rows. Measured to the die edge they would miss the 12 um bar.

The hold buffers of the routed tile are the 1,397 cells named ``hold<N>``
(1,395 ``HB4xp67`` and 2 ``BUFx2``) and 16 further ``HB`` delay cells with
other names.

Signoff's power and IR checks of the routed tile could not run, because
its final netlist has the bus ports as escaped single bits. Signoff reports
that the netlist lacks the RTL's ports (``enq_queue``, ``enq_desc`` and
others). The IR sum fails on that report for the missing
``ir_drop_pct``, as it should. Our own power script wraps such a netlist
in a module with the RTL's buses, so it is not held up by this.
