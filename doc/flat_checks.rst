Flat timing and clock arrival
=============================

``scheduler_top`` holds four copies of ``queue_tile`` (``u_queue_tile0`` to
``u_queue_tile3``, tiles 2 and 3 mirrored) and one ``retire_unit``
(``u_retire``), each hardened with its own netlist and layout, and each
holding its SRAMs. Sign-off times the top on the partitions' Liberty views
and counts only the top's own registers in its clock figures, so it never
sees a path that crosses a partition pin as one path, nor the clock at a
partition's flops and SRAM pins. Two checks of our own cover that. Both
link the design flat from the netlists of all three levels, read every
level's parasitics, and read the top's constraints.

The specification's targets that they judge:

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - check
   * - setup and hold, flat, in ``func`` and ``shift``, at SS and FF
     - slack at least 0
     - ``make check-flat-timing``
   * - clock insertion to every flop and SRAM clock pin, flat
     - at most 595 ps
     - ``make check-clock-arrival``
   * - skew over all sinks of a clock, flat across the levels
     - at most 100 ps
     - ``make check-clock-arrival``

Inputs
------

The input folder is ``FLAT_INPUT`` (by default ``build/signoff``, which the
full sign-off run fills). Each level is looked up in either layout:

.. list-table::
   :header-rows: 1

   * - file
     - sign-off run
     - flow
   * - netlist
     - ``LEVEL/layout/final.v``
     - ``LEVEL/final.v``
   * - parasitics of a corner
     - ``LEVEL/parasitics/CORNER.spef`` (SS, FF, TT, either case)
     - ``LEVEL/final_corner.spef``, else ``LEVEL/final.spef``

A file that is missing stops the session with an error, and the check fails.

How the design is read
----------------------

One ``sta`` session is run for each mode and corner. It reads the kit's
standard cells of that corner in RVT, LVT and SLVT and the two SRAMs'
typical Liberty. The partitions' own Liberty views are never read, so every
partition must link from its netlist. A cell that no library holds fails
the check, except cells without pins (taps, fill), which are only counted.

The partitions' netlists, as OpenROAD writes them, declare each bus bit as
a scalar port with an escaped name (``\disp_desc[5]``), and their parasitics
name the ports so, while the top connects whole buses. A copy of the top's
netlist is made in the output folder with each bus connection of a
partition split into one connection per bit, most significant first. Every
partition pin must then have a net at the top.

The top's parasitics name a partition pin as a bit of the macro's bus
(``u_queue_tile0:disp_desc[5]``), which the flat design then doesn't have,
so a copy is read in which these pins are named as in the partitions'
netlists. Partition netlists with real bus ports would be read as they are.

Each partition's parasitics are read as they are, with ``read_spef -path
INSTANCE``. OpenSTA joins the top's part of a net to the parts inside the
partitions only when the top drives the net. For a net driven inside a
partition it uses the partition's part alone, so the driver would see
neither the top's wire nor its loads (a tile output buffer saw 3.6 fF
instead of 5.1 fF in a trial). ``boundary_spef.py`` therefore writes each
such net once more as one network (the partition's part, the top's part,
and the part inside any other partition it enters, joined at the pins, in
the top's units), and this file is read last. Parasitics with a name map,
in other units than the top's and with coupling capacitance, as the flow's
extraction writes them, are handled. After that every driver must be fully
annotated. Drivers whose net has no load, such as the clock tree's dummy
loads and unused input ports, are counted and not judged.

The constraints are ``flow/sdc/scheduler_top.MODE.sdc``, read with the tree
marked as built, so that the port delays count from the mean arrival over
all registers of the flat design. Note that in ``sta`` this mean also takes
in one clock pin of each SRAM, which sign-off leaves out as a macro pin.
Clocks are propagated. The SRAMs take 10% derates each way, as sign-off
gives cells with only a typical view.

In ``shift`` the scan enable is free, as in sign-off, so its tree is
timed into every scan flop and clock gate of the flat design.

Flat timing
-----------

Each of ``func`` and ``shift`` at SS and FF is judged for both setup and
hold. A session fails on:

* worst setup or hold slack under ``MIN_SLACK_PS`` (0 by default),
* an unconstrained endpoint, an unclocked register or a loop in
  ``check_setup``. An endpoint that ``check_setup`` lists but that has a
  constrained setup path is one whose hold the constraints drop on purpose
  (the first flop of each reset synchronizer) and is only counted,
* a driver without parasitics or partly annotated,
* any error, a line it can't parse, or a time-out (``FLAT_TIMEOUT``, 3600 s).

Besides the worst paths, each session reports the worst setup and hold path
through the pins of every partition instance (``crossings.rpt``). These are
the paths that neither a partition's own run nor the top's run on the views
times whole. ``build/flat_checks/flat_timing/summary.txt`` holds one line
per mode and corner (WNS, TNS and failing endpoints for setup and hold,
annotation and constraint counts) and the crossing paths.

Clock arrival
-------------

The sinks are the clock pins of all flops in all levels, as the timer finds
them, and both clock pins (``rclk``, ``wclk``) of every SRAM, which are
named in the script because the timer lists only one pin of each SRAM.
Clock gates are not sinks. A sink's arrival is the latency of its rising
edge from the clock's edge at its port. The late arrival, with the
constraints' 5% derate, is judged, so the figures are up to 5% above a
nominal tree's. Every sink must be reached by exactly one clock.

Skew is judged the strict way, as the difference between the latest and
the earliest sink of a clock over the whole design. The worst skew between
launch and capture of timed paths (``worst_clock_skew``) is reported beside
it for comparison. ``mgmt_clk`` reaches only the top's flops and is judged
on its own.

SS and FF are judged. TT is measured for the tables and fails only when it
can't run. Each corner writes ``arrival.txt``, a table of count, min, max,
mean and spread for every instance (the top, each tile, the retire unit),
for all its sinks, its flops and its SRAM pins apart, and ``sinks.csv``
with every sink. The session also fails when a tile doesn't have 16 SRAM
clock pins, the retire unit 8, or an instance no flop. It also writes
``partition_pins.csv``: the arrival where the clock enters each partition,
read at the leaf input pins that the partition's ``core_clk`` pin drives
(the first buffer of its tree), and fails when a partition has none. That
miss has no bad-input case of its own yet.

``make clock-arrival-table CLOCK_TABLE_RUN="..."`` writes
``doc/clock_arrival_table.rst`` from the last run's SS and FF folders:
insertion and skew against the limits, the partitions' clock pins and both
clock pins of all 36 SRAMs. It fails if a file, a partition or an SRAM pin
is missing; on a copy of the tenth pass's folder with one retire SRAM's
``rclk`` row taken out of the FF sinks it stopped with "FF: u_retire has
7 SRAM clock pins, not 8". The table as last written:

.. include:: clock_arrival_table.rst

Running
-------

::

    make check-flat-timing                       # after a full sign-off run
    make check-clock-arrival FLAT_INPUT=build    # on the flow's final files

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - use
   * - ``FLAT_INPUT``
     - ``build/signoff``
     - the folder of the levels' netlists and parasitics
   * - ``FLAT_OUT``
     - ``build/flat_checks``
     - reports, one folder per session
   * - ``FLAT_THREADS``
     - 4
     - threads of each session
   * - ``FLAT_TIMEOUT``
     - 3600
     - seconds for each session
   * - ``MIN_SLACK_PS``
     - 0
     - the slack bound of the flat timing check

Sessions run one after another. Every session runs even after a miss, and
the target fails if any missed. On a trial with a routed tile, a retire
unit after its clock tree and a top after global placement, a session took
7 to 10 minutes for flat timing and about 4 minutes for clock arrival with
4 threads.

Before routed data exist, ``make flat-placed-inputs FLAT_STAGE=8_cts
FLAT_PLACED=DIR`` writes each level's netlist and estimated parasitics from
its database into ``DIR`` in the sign-off layout, so that the checks can be
tried with ``FLAT_INPUT=DIR``. Those figures only show that the scripts run.

Bad inputs
----------

``make check-flat-cases`` makes two bad inputs from ``FLAT_INPUT`` with
``tests/cases/flat/make_cases.py`` and runs one session at SS in ``func``
on each. Every case must fail for its own reason:

.. list-table::
   :header-rows: 1

   * - case
     - input
     - expected miss
   * - ``timing_bound``
     - the good input, with ``MIN_SLACK_PS=1111``
     - setup slack under 1111 ps
   * - ``timing_missing_spef``, ``clock_missing_spef``
     - the retire unit's parasitics left out
     - no parasitics for ``retire_unit`` (the session stops)
   * - ``clock_late_tile``
     - three ``HB4xp67`` delay cells between the top's clock net and
       ``u_queue_tile2``'s clock pin, with parasitics for the new nets
     - ``core_clk`` skew over 100 ps

The late tile case keeps every net annotated, so that only the arrival
figures can catch it. On inputs whose skew already exceeds 100 ps, as
before the top's clock tree exists, that case proves nothing on its own;
compare the tile's row in its ``arrival.txt`` with the good run's.

Limits of these checks
----------------------

* The crossings report gives only the worst path through each instance's
  pins, not every path that crosses.
* Signal integrity is not judged. Coupling capacitance in the parasitics is
  taken as grounded, as OpenSTA does by default.
* The skew figure is the strict flat one. It does not credit sinks that
  never exchange data, such as the tiles with one another.
