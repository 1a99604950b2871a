Seventh pass: completion buses by plan, scan pins by partition, incremental ECO
==============================================================================

The locked limits changed before this pass: the static IR budget is now
2.0% for the top and 1.0% for each partition. The partitions kept their
sixth-pass databases, the tile got a main bench of its own, and the top
was rebuilt from its floorplan with three flow changes (commit
``dc16499``): the completion buses are planned by script, each
partition's scan pins sit on the die edge beside it, and the ECO stage
routes only the nets that it changes.

Partitions
----------

Both partitions were signed off again on their sixth-pass databases, in a
full ``signoff run`` and in a release run (``--release``, which counts no
extra bench and allows nothing open). The retire unit's drop now passes
its 1.0% (full run at ``5a1ad88``, release run at ``7605b74``, both
alike)::

    pass drop/VDD: 0.615 % (at most 1), 4.31 mV at g_bank[2].u_bank.u_sram.u_macro (97.492, 26.88)
    pass drop/VSS: 0.563 % (at most 1), 3.94 mV at g_bank[2].u_bank.u_sram.u_macro (97.492, 26.88)
    SIGNOFF PASS retire_unit: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The tile's main bench is now ``tb/unit/queue_tile_tb.sv`` (commit
``de2bac5``), which drives the tile's ports against a model of the tile in
the bench. A release counts no extra bench, and the top bench alone had
caught 23 of the tile's 30 mutants. The tile's own bench catches 29 of 30
and 18 of 20 in control, with 142 of 142 lines and 58 of 58 branches.
The full run with ``--record`` and the release run read::

    SIGNOFF PASS queue_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS queue_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The first wrote its figures to ``runs/signoff.csv`` (setup +8.592 ps,
hold +9.4 ps, power 57.81 mW), so it compared none.

The tile bench also checks what the outputs hold between transfers
(``disp_desc`` while ``disp_valid`` is low, the steal answer's fields
between answers). Those values are the RTL's, not rules of the port
tables, and they catch two clock-gate mutants.

Completion buses
----------------

In the fifth pass the router took the 1,152 completion wires through the
10 um edge channels and beside the centre column, among the port buffers
(``runs/pictures/scheduler_top_buses_sixth_pass.png``, drawn from the
sixth pass's scratch route). The last repeater stood far from the retire
unit's pins, which read 484 ps of slew, and the incremental ECO route did
not converge in the full channels.

The top's configuration now places the buses before global placement
(``plan_completion_buses``). Every completion input, ``cl_cmpl_valid``
and ``cl_cmpl_ready`` bit gets its own port buffer in the edge channel
beside its pin. The upper tiles' clusters (0 to 3 and 8 to 11) reach the
retire unit's north edge, and their pins lie under the tile columns. Their
repeaters stand straight above those pins in each channel that the wire
crosses: the north channel for clusters 0, 1, 8 and 9, then the channel
between the tile rows and the channel above the retire unit. The wires
between them run south on M7, the only layer that the tiles leave free.
The lower tiles' clusters run down the edge channel to one repeater beside
the unit's side pins. That makes 3,256 BUFx4f cells, fixed for global
placement and legalized with the rest. Their nets are kept from the
repairs on placement estimates, which take every wire at 32.3 ohm/um
against M7's 12.5, and are freed at global routing.

At placement, with the same estimates, the completion paths of cluster 0
read +30.8 ps (data) and +13.1 ps (``cl_cmpl_ready``) at SS, and the
first global route put 33.7% of M7's capacity to use with no overflow::

    M7              659563        222506           33.74%             0 /  0 /  0
    Total          5314217       1042355           19.61%             0 /  0 /  0

After the global-route stage's repairs the top read setup -35.4 ps at SS
(25 endpoints, all at the retire unit's ``cmpl_data`` pins) and hold
+10.0 ps at FF. The worst path shows the weakness of freeing the chains
at global routing::

    cl_cmpl_data[214] (in)                          7.6  1171.1
    bus_repeater_data_214_0/Y (BUFx4f)             42.7  1213.8
    bus_repeater_data_214_1/Y (BUFx4f)            111.4  1325.2
    wire18563/Y (BUFx16f)                          72.2  1397.4
    bus_repeater_data_214_2/Y (BUFx4f)             99.4  1496.8
    u_retire/cmpl_data[214]                                       slack -35.4

``repair_design`` split 92 of the chains' M7 segments with a buffer of
its own, and the placer could only put it beside the tile column
(``wire18563`` at x = 72.6 um, between the repeaters at x = 54.7 um), so
the wire leaves M7 for the centre column and back. The repairs also took
1,039 of the repeaters to SLVT. Keeping the chains' nets from
``repair_design`` through the global-route stage would leave them as
planned; the repeaters would still be sized. That change was not made in
this pass, because the run that it would have meant to repeat was
already routing.

Scan ports
----------

Each partition's scan pins are now on the die edge beside it: the upper
tiles' on the north edge beside their inner corners, the lower tiles' on
the side edges where the channel between the tile rows meets them, and
the retire unit's on the south edge east of writeback. In the fifth pass
``scan_out[40]`` missed its 450 ps func budget by 66.2 ps on its way from
``u_queue_tile3`` to the north edge. At placement the same output read
+206.2 ps. The func budgets of the scan ports stay as they were.

ECO stage
---------

The rounds no longer route the whole design. Each round repairs against
the routed database's own extraction to 25 ps beyond zero for setup
(``eco_setup_margin``) and routes only the nets that it changed. A
detailed route that stops on a pin without an access point (DRT-1231) now
lists the nets and ends the stage with code 3; make then starts the stage
again from the routed database, with those nets' wires destroyed as well,
up to four times. The sixth pass's retry had started from the half-routed
state of the failed attempt.

Routed and extracted
--------------------

The detailed route ended with no violation. Extracted, the top read much
worse than its global route::

    ECO figures before:
    setup_wns_ss_ps      -127.7
    setup_tns_ss_ps      -9886.1
    setup_endpoints_miss 288
    hold_wns_ff_ps       -12.2
    slew_violations      218

The misses are the completion paths (264 at the retire unit's
``cmpl_data`` pins, 8 at ``cl_cmpl_ready``, 3 at ``cmpl_valid``) and the
slew pins are the repeaters' inputs at the far end of the M7 segments
over the tiles (up to 443.8 ps at ``bus_repeater_data_833_2/A``). A
segment of 152 um carries 56.6 fF once extracted
(``bus_data_127_2``: 32 coupling and 10 grounded capacitances), 0.37 fF/um
against the 0.147 fF/um of M7 alone that the estimates take. The router
packed the wires at minimum spacing over the 50 um under the retire
unit's pins, so each one sees its neighbours on both sides. The planned
BUFx4f then drives each segment in 90 to 185 ps, with 190 ps of slew.

The next plan for the buses follows from this: a routing rule with double
spacing on M7 for the bus nets (or the wires spread over the whole tile
width), repeaters of the size that the port budgets assumed (BUFx12f),
and the chains kept from ``repair_design`` through the global-route
stage.

ECO stage on the routed top
---------------------------

Round 1 repaired 576 slew nets with 393 buffers, resized 835 cells and
inserted 186 hold buffers, and changed 887 cells and 1,831 nets. Its
incremental detailed route stopped twice on a pin without an access point,
each time on a net that the ECO had not touched::

    [ERROR DRT-1231] Pin u_window.store\[3\]\[104\]$_DFF_P_/SE does not have access point
    route: DRT-1231 on net1848; the stage starts again from the routed database
    [ERROR DRT-1231] Pin u_window.store\[0\]\[98\]$_DFF_P_/D does not have access point
    route: DRT-1231 on stage_desc\[98\]; the stage starts again from the routed database

Each new attempt started from ``10_route.odb``, repeated the same repairs
exactly (887 cells changed in all three) and destroyed the listed nets'
wires as well. The third attempt's route started at 12,810 violations and
ended at none. Extracted, the round had cleared hold and most slew pins
but lost setup::

    ECO figures round1:
    setup_wns_ss_ps      -159.7
    setup_tns_ss_ps      -7873.7
    setup_endpoints_miss 200
    hold_wns_ff_ps       9.7
    slew_violations      32

The slew buffers split the M7 segments, and since no row lies over a
tile, they were legalized beside the columns. After round 1, 477 buffers
are driven by a planned repeater, and 327 of them stand more than 10 um
to the side of it (``wire18330`` at x = 116.9 um, after
``bus_repeater_data_791_1`` at x = 141.1 um, beside the east column's
inner edge), so those wires leave M7 over the tile for a detour. The repairs work against the
plan here: the segments need stronger drivers and less coupling, not more
cells.

Round 2 changed 313 cells and 588 nets, routed them from 9,006
violations to none, and ended the stage::

    ECO figures after:
    setup_wns_ss_ps      -168.0
    setup_tns_ss_ps      -6158.1
    setup_endpoints_miss 172
    hold_wns_ff_ps       9.9
    slew_violations      55

The three attempts took 140 minutes on 8 threads.

The picture of the buses alone (``runs/pictures/scheduler_top_buses_seventh_pass.png``,
``make scheduler_top-buses``) shows where the plan was lost. Over the tiles
no bus wire is left. The M7 bundles run in the west and east edge
channels and along the tiles' inner edges, because the repairs' buffers
stand there. For example ``bus_data_36_2`` leaves
``bus_repeater_data_36_1`` in the north channel (x = 26.7 um) for
``wire18896``, a BUFx16f that the global-route stage's ``repair_design``
put into the west edge channel (x = 7.7 um, y = 340.2 um), and only then
goes on to the channel between the tile rows. The chains were freed from
``dont_touch`` at the start of that stage, and ``repair_design`` splits
every wire longer than its limit, which the 152 um segments exceed at the
estimated resistance.

What the next pass must change, in order:

* Keep the chains' nets from every repair, at global routing and in the
  ECO stage, so that only the planned repeaters drive them, and let the
  repairs resize those.
* Plan the repeaters at the size that the port budgets assumed (BUFx12f).
* Give the bus nets a routing rule with twice the minimum spacing on M7.

A scratch copy of the flow with all three changes got as far as its
clock stage and was then stopped, to leave the cores to this run, so
none of them is measured.

Final netlist checks
--------------------

Flat timing across the levels (``make check-flat-timing``, on the
sign-off run's netlists and parasitics)::

    run          setup_wns   setup_tns   fail  hold_wns   hold_tns   fail  unann  uncon
    func.SS         -216.6    -37108.1    697      25.2        0.0      0      0      0
    func.FF          -58.3      -495.4     13       6.3        0.0      0      0      0
    shift.SS         858.2         0.0      0      17.7        0.0      0      0      0
    shift.FF         992.4         0.0      0       1.7        0.0      0      0      0

Flat hold now passes everywhere (it missed by 21.3 and 28.8 ps in the
fifth pass); flat setup misses on the completion paths, as the top does.

Flat clock arrival (``make check-clock-arrival``)::

          run  core_max core_skew  mgmt_max mgmt_skew
           SS     642.0     106.3     212.9      24.4
           FF     415.8      92.0     111.3      13.0
           TT     497.1      93.0     146.4      16.7

The tiles' SRAM pins still arrive about 20 to 40 ps after their flops (tile 3 at
TT: flops 437.4 to 478.3 ps, SRAMs 477.2 to 497.1 ps). The trees were not
rebuilt in this pass.

The idle-power check (``make check-idle-power-ratio``) did not run: on
the final netlists of all three levels Verilator stopped with an internal
fault while building the traced bench (exit 2).

The four-state run passed on the final netlists of all three levels
(``make check-four-state-gates``), the top with the gate on
``xfer_req``::

    FOUR-STATE PASS queue_tile: control outputs known in 200 cycles after reset, with a wake at cycle 100
    FOUR-STATE PASS retire_unit: control outputs known in 200 cycles after reset
    FOUR-STATE PASS scheduler_top: control outputs known in 388 cycles after reset and four register reads

Sign-off of the top
-------------------

The full ``signoff run`` of the seventh-pass top (configuration at
``dc16499`` with the partitions' netlists named) left these open::

    FAIL  crossings    4 of 7 items passed
    OPEN  electrical   7 of 13 items passed   (55 pins over at SS, worst bus_repeater_data_642_2/A 0.4392 ns)
    OPEN  slack        26 of 30 items passed  (setup -175.5 ps at SS, cl_cmpl_valid[9] to u_retire, 195 endpoints;
                                                output -38.6 ps at cl_cmpl_ready[8])

and ended::

    PASS  drc          3 of 3 items passed, 4130 s
    PASS  goals        2 of 2 items passed, 0 s
    FAIL  record       18 of 23 items passed, 0 s
    SIGNOFF FAIL scheduler_top (not signed off): 25 passed; failed: crossings, record; open: slack, electrical

Record compared the new figures with the fifth pass's in
``runs/signoff.csv`` (setup -0.17552 against -0.066173 ns, and so on); no
run with ``--record`` has renewed them. Every hold item passed, in both
modes and at every corner, and so did the
scan ports in func (``scan_out[40]`` had missed by 66.2 ps in the fifth
pass). LVS, routing, grid, gatesim, bench, mutants and coverage passed.

Crossings failed on the configuration. The AND in front of the transfer
request's synchronizer gave its input net a new name, so the entry that
named the synchronizer's input matched nothing, and the qualified entry
behind it lost its synchronizer. With the request named by its flop
(``u_mgmt_regs.xfer_req``, gated by ``mgmt_rst_sync_n``) and the
management side's synchronized reset listed as a reset into that
synchronizer, ``signoff run --only crossings`` passes 8 of 8 on the same
netlist.

Partition power in the top's drop
---------------------------------

The top's IR analysis had given every partition instance 0 W::

    "u_queue_tile0" "0.0" ... "u_retire" "0.0"      (ir/VDD.tcl)
    Percentage drop  : 0.87 %                        (ir/VDD.log)

because the partitions' entries named a netlist, which makes sign-off take
them as black boxes with Liberty power only. Without the netlist they are
hardened blocks, and each copy counts with its own run's power
(``signoff run --only levels,power,ir``)::

    note: each queue_tile counts with the 57.81 mW of its own run
    note: each retire_unit counts with the 33.83 mW of its own run
    fail drop/VDD: 9.2544 % (at most 2), 64.8 mV at u_queue_tile3 (149.985, 142.917)
    fail drop/VSS: 5.3766 % (at most 2), 37.6 mV at u_queue_tile0 (40.743, 295.893)
    PASS  levels       2 of 2 items passed
    figures: power_mw=276.23

So every earlier figure of the top's drop, and the per-rail sums of
``make check-ir-sum`` built on them (1.32% VDD and 1.13% VSS in the fifth
pass), left out the partitions' 265 mW. The worst points lie inside the tiles. The top's grid reaches each
partition's M6 pins only through the via stacks under its M9 straps, four
cuts wide, which is the first thing to examine; the voltage map has not
been read yet. The configuration now names
no partition netlist, and the top's drop is open in ``signoff/pending``.
