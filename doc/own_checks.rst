Checks beyond sign-off
======================

The sign-off command judges the partition and the top one at a time, with
the partition seen from the top through its LEF and Liberty, and reads the
layout without its metal fill. Six short scripts in ``scripts/`` measure what
that leaves out. ``scripts/checks.mk`` holds their make targets, and ``make
own-checks`` runs all six on the sign-off runs' and the flow's results. Each check fails when it can't read an input or finds
a report without the section it needs.

======================= =========================== ============================== ======================
Target                  Script                      Measures                       Limit
======================= =========================== ============================== ======================
``flat-timing``         ``flat_timing.tcl``         setup and hold of both levels  no negative slack
                                                    as one netlist
``clock-report``        ``clock_report.tcl``        clock insertion and skew at    none, a table for
                                                    the port registers and in      review
                                                    each partition
``check-tm2-spacing``   ``check_tm2_spacing.py``    TopMetal2 spacing beside       5 um where the run is
                                                    lines over 5 um wide           over 50 um (TM2.bR)
``check-ir-total``      ``check_ir_total.py``       static IR drop of both levels  36 mV (3% of 1.2 V)
                                                    added per rail
``congestion-map``      ``congestion_map.py``       use of each gcell edge of the  100% of the adjusted
                                                    top's global route, per layer  tracks
                                                    and direction, and a map
``filled-timing``       ``filled_timing.tcl``       setup at the slow corner and   no negative slack
                                                    hold at the fast one of each
                                                    level's filled layout
======================= =========================== ============================== ======================

Flat timing
-----------

Static timing analysis reads the final netlist of each level and links the
top with ``u_partition_0`` to ``u_partition_3`` as the partition's netlist, so
the paths inside the partitions and across their edges are timed together.
The cells and SRAMs are read by their Liberty. The top's SPEF is read as it
is, and the partition's SPEF once for each instance with ``read_spef -path``.
Both modes run (``func`` and ``shift``, with the top's two SDC files), each at
the slow and the fast corner, one session per mode and corner. Every run
reports setup and hold WNS and TNS, the number of failing endpoints, and how
many of them lie on paths to or from a top port. It fails on any negative
slack, and on any loaded net that no SPEF covers, since such a net would be
timed without its wire. Unused inputs and unloaded outputs are left out of
that count.

By default the runs read ``layout/final.v`` and the SPEF files in
``parasitics/`` of each level's sign-off run under ``build/signoff/``, which
are named after the kit's corners (``slow_1p08V_125C.spef`` and
``fast_1p32V_m40C.spef``). ``FLAT_TOP_SPEF`` and ``FLAT_PARTITION_SPEF`` can
name any other folder that holds them, or ``slow.spef`` and ``fast.spef``.

Note that the SDC places the port delays at the mean clock arrival of all
registers. In the flat netlist the partitions' registers count too, so the
port paths differ from the top's own sign-off whenever the two levels'
insertion delays differ.

``make flat-timing-dry`` runs the same checks before sign-off has run on
both levels. ``scripts/layout_views.tcl`` writes a netlist and a SPEF from the
flow's latest DEF of each level, extracted from a routed DEF and estimated
from a placed one, with one set of parasitics for both corners. Every line
of such a run says DRY RUN.

Clock report
------------

In the same flat session the report gives, at each corner in ``func``, the
late arrival of the rising edge of ``clk`` and ``axi_clk`` at the registers
behind the ``cube_``, ``zone_`` and ``s_axi_`` ports, and for each partition
the arrival at the cells on its ``clk`` port, the insertion inside it and the
arrival at its registers. Every row gives the count of pins, the least,
greatest and mean arrival and their spread, so the skew between the top's
registers and the partitions' registers can be read off directly.

TopMetal2 spacing
-----------------

The check reads the GDS of the assembled top and takes TopMetal2 from the
kit's KLayout layer map (134/0). It keeps the parts of every shape that are
wider than 5 um, and flags each place where another TopMetal2 edge faces
such a part closer than 5 um along a run of more than 50 um. Straps and rings
are ordinary shapes here, so they are checked too.

IR drop of both levels
----------------------

The partition's drop and the top grid's drop add up. The check reads the
``drop/RAIL`` items of the ``ir`` check in each level's ``report.json``,
takes the drop in mV (or the percentage, at 1.2 V), and adds them per rail.
It fails when a rail is over 36 mV, when a level has no figure for a rail,
or when a report has no measured ``ir`` check.

Congestion map
--------------

The router writes its congestion report only when an edge overflows, so the
map is drawn from the guides that the top's routed database keeps from its
last global route. For each gcell edge and layer the demand is the number of
nets whose guide crosses the edge along the layer's direction. The capacity
is the layer's tracks across the edge, inside the die and off the
partitions, less the layer's adjustment from the routing script. The check
fails on any edge over ``CONGESTION_FAIL_OVER`` percent (100 by default) and
writes a PNG with the worst direction of each gcell, and a text report with
the worst edge of each layer and of each region (T, Tf, Ch and Cv). It is an
estimate, not the router's own capacity model, since the top's SRAMs and
supply straps are not taken off the tracks. Near them the map can show less
congestion than the router sees.

Timing of the filled layouts
----------------------------

Sign-off extracts the final layout without its metal fill, and the flow reads
its final timing before the fill as well, so neither times the layout that
goes to the foundry. ``make filled-timing`` does, one level at a time
(``filled-timing-clutter_partition`` and ``filled-timing-presence_engine``).
The layout tool reads the level's ``5_final.odb`` with the functional SDC,
extracts it with the flow's own rules and corner scaling
(``flow/common/extraction.tcl``, 12% more wire capacitance at the slow corner
and 12% less at the fast one), and reports setup at the slow corner and hold
at the fast one: the worst slack over all path groups, the total negative
slack and the number of failing endpoints. Any negative slack fails the
check, and so does a layout with no fill shape, since it is not the layout
that the check is meant for. The shift mode is not timed here.

On release 1.2's layouts it failed the partition (run record 021)::

    clutter_partition: clutter_partition_5_final.odb, 413883 fill shapes, clutter_partition.sdc
          Corner   Check    Worst (ns)   TNS (ns)    Failing
    FAIL  slow     setup        -0.007     -0.007          1
    pass  fast     hold         +0.027      0.000          0

``make filled-timing-test`` runs the check on the flow's filled partition with
``tests/cases/filled_timing_tight.sdc``, the functional constraints with
0.3 ns more clock uncertainty for setup and for hold, and on the partition's
``4_eco.odb``, which has no fill. Both must fail, the first with negative
setup and hold, the second for the missing fill. The test needs the flow's
partition, so it is not part of ``make own-checks-test``.

GDS merge of the top
--------------------

``scripts/merge_gds.py`` adds the SRAMs and the partition to the top's GDS,
which the flow writes with its own and the standard cells alone. A cell that
is already there is taken when its content is equal and kept under a new
name when it is not, because the kit's two SRAMs share cell names with
different content and the partition carries its own copies of the standard
cells and of one SRAM. The script fails when a merged SRAM or block differs
from its source file after the merge, or when a placed cell has no layout.
On the top it renames 65 cells of the 256x16 SRAM and none of the
partition's (run 011).

Hand-off views read back
------------------------

``make views`` ends with ``view-check``, which loads each level's LEF,
Liberty and SDC views as the SoC would and holds them to the level's final
DEF and to its committed constraints. The top's LEF is written by
``flow/common/views.tcl``, and the partition's is the flow's own abstract.

For each level ``scripts/check_views.py`` writes a wrapper (``soc_wrapper``)
that wires every signal port of the DEF to the block by name. The layout tool
reads the technology LEF, the kit's cells, the block's LEF and its slow
Liberty, links the wrapper and reports the block's pins and obstructions as
its database holds them (``scripts/views_readback_layout.tcl``). It then
places the block in a die with a 60.48 um margin all round, puts each port of
the wrapper on the die edge straight out from its pin, on the pin's layer,
and routes every net, so the nets of the top's north pins cross the notch.
The timer reads the three Liberty files, one library for each corner, links
the same wrapper and reports the ports and arcs of each library
(``scripts/views_readback_timing.tcl``).

The check fails unless all of the following hold:

- SIZE is the die's bounding box, and the OVERLAP layer holds exactly the
  outline. A rectangular block, such as the partition, may leave OVERLAP out.
- Every routing layer that the DEF has wires on, and every layer that the
  LEF blocks at all, is blocked over the whole outline but for the corridors
  that lead each pin out to its edge, and nothing is blocked outside the
  outline. The partition leaves TopMetal2 open for the top's grid.
- The LEF has exactly the DEF's pins, each with its direction, use and
  shapes. The supply pins are held shape by shape to the DEF's supply pins,
  and every shape that the LEF adds or lacks is listed. Nothing blocks a
  signal pin's own layer between the pin and its edge. The pin itself may lie
  under an obstruction, as in the partition's abstract, because the routing
  trial shows that it is reached. A clock pin may be marked CLOCK in the LEF.
- Both tools link every port of the wrapper, and every net of the routing
  trial routes with no violation.
- Each corner's Liberty has exactly the DEF's signal ports, with their
  directions. ``clk`` and ``axi_clk`` have period and pulse width checks.
  Every other input has a setup and a hold check against its own clock, and
  every output an arc from its own clock. The AXI4-Lite ports and
  ``axi_rst_n`` belong to ``axi_clk``, the scan ports to either clock, since
  the chains change clock through lockup latches, and the rest to ``clk``.
  The resets need no hold check. Inputs that no register reads need no arc:
  ``test_mode``, which the top's functional SDC holds at 0, ``s_axi_awprot``,
  ``s_axi_arprot`` and bits 1 and 0 of the AXI4-Lite addresses at the top,
  and in the partition bits 15 to 12 of each 16-bit half of ``link_data``
  (the sign extension) and bits 0 and 7 of ``cfg_chirps``.

The routing trial shows that each pin can be reached from outside the block
on its own layer, and that the notch is free for wires. It says nothing of
placement. The layout tool's placer still takes the top's whole bounding box
as occupied, so a movable cell in the notch is moved out of it, while fixed
cells and blocks there stay in place.

Note that the partition's DEF holds more supply pin shapes than its
TopMetal1 straps. Its grid generator also makes a pin wherever a strap meets
the die edge, which gives Metal5 pieces 0.2 um deep on the west edge, and its
LEF carries them as the DEF does. The top's grid is built without such pins,
so its DEF and LEF hold only the feed points, one TopMetal2 shape each.
The floorplan check fails the top's placed DEF on any VDD or VSS pin shape
that is not a TopMetal2 square of the strap width (``top_strap_width``) on the
west edge or at the bottom arm's east end, and on a net without one.

Constraints read back
---------------------

The committed SDC files set their port delays through ``at_mean_arrival``, a
procedure of the sign-off set-up that the SoC does not have. It returns
``-clock CLOCK -reference_pin PIN`` for the register whose clock arrival is
nearest the mean at every corner. ``make views`` therefore writes each
level's ``func`` and ``shift`` constraints again, in one layout tool session
per level and mode (``flow/common/views.tcl`` with ``VIEWS_WRITE=sdc``). The
session reads the final layout, the kit's libraries at all three corners and
each corner's SPEF view, sets ``clock_tree_built``, reads the committed file,
propagates the clocks as the flow does after the tree, and writes the
constraints out with ``write_sdc``. Each port delay is then a plain
``set_input_delay`` or ``set_output_delay`` with its number and the clock pin
of that register, which the netlist view holds. The writer names the slow
library in every ``set_driving_cell``, so the session takes that option out
and a timer at any corner finds the cell by name, as in the committed file.
The committed files are copied beside them as ``LEVEL.committed.sdc`` and
``LEVEL_shift.committed.sdc``, because only they give the reasons for the
exceptions.

For each level and mode ``view-check`` reads the netlist view, the Liberty of
its cells, SRAMs and partitions at all three corners and the SPEF views in
the timer, once with the committed file and once with the written one
(``scripts/views_readback_sdc.tcl``). Each session writes the constraints out
again, and reports the clocks, the unconstrained endpoints, and at every
corner the arrival at each input, the required time at each output and the
slack at each port. ``check_views.py sdc`` fails unless all of the following
hold:

- The written file holds only SDC commands, and no ``source``,
  ``at_mean_arrival`` or ``mean_clock_arrival``.
- Each command comes as often in the written file as in both read-backs, and
  the two read-backs hold the same commands once their reference pins are set
  aside. This covers the clocks, case analysis, derates, port delays, loads,
  drivers and exceptions.
- Both read-backs give the same clocks and the same number of unconstrained
  endpoints on each side. Paths of the clock tree to the clock pins are left
  out of that count.
- Every port's arrival, required time and slack agree within 10 ps at every
  corner.

The layout tool and the timer each pick their own register nearest the mean,
because their delays differ in the last picoseconds, and at the top they pick
different ``clk`` registers. The port times differ by the gap between the
two registers' arrivals, which the tolerance allows. A delay that is lost or
changed shows up in the commands and in the port times alike.

Parasitics read back
--------------------

Each SPEF view holds the flow's nominal extraction of the final layout with
the C_UNIT of its corner (1.12 PF at slow, 1 PF at typical, 0.88 PF at fast),
written by ``write_corner_spef`` in ``flow/common/extraction.tcl``. For each
level and corner ``view-check`` reads the netlist view in the timer with two
corners, the view's own with its SPEF and a nominal one with the
``5_final.spef`` that the finishing step wrote, and reports the wire
capacitance of every net at both (``scripts/views_readback_spef.tcl``). The
timer applies each file's C_UNIT as it reads it. ``check_views.py spef``
fails unless all of the following hold:

- The view's C_UNIT is the nominal file's times the scale that
  ``extraction.tcl`` gives the corner, and its R_UNIT is the nominal file's,
  since neither the flow nor sign-off scales resistance.
- Every net reads back within 0.5% (or 0.01 fF) of its nominal wire
  capacitance times that scale.
- ``clk`` and the five nets with the most wire capacitance carry the
  nominal file's resistance within 0.5%. The check lists these nets.

Both files come from the same layout, tool and rules, so they agree to the
last digit that SPEF keeps. A view taken from the filled layout, from the
wrong corner or with a nominal C_UNIT fails.

The constraints and parasitics read-backs take the cells' Liberty from the
flow platform, as the layout and sign-off do. Under the kit's newer revision
the timer picks another register nearest the mean clock arrival than the
layout tool, and the partition's port times then differ by more than the
tolerance (run record 020).

Test cases
----------

``make own-checks-test`` runs every check on its own inputs in
``tests/cases/``, and passes only when each good case passes and each bad
case fails for the reason it was made for.

================== ============================================= ===============================================
Check              Passing case                                  Failing case
================== ============================================= ===============================================
flat timing        ``flat_timing_top.v`` and                     the same with ``flat_timing_tight.sdc``
                   ``flat_timing_partition.v``, two registers    (clk at 0.3 ns)
                   per partition, ``flat_timing_func.sdc``
clock report       the same                                      ``clock_report_top_open_clock.v``, whose
                                                                 ``u_partition_3`` has no clock
TopMetal2 spacing  ``check_tm2_spacing_good.gds``                ``check_tm2_spacing_bad.gds``, three close runs
IR drop            ``check_ir_total_partition.json`` with        ``..._top_over.json`` (36.6 mV on VDD) and
                   ``check_ir_total_top.json``                   ``..._top_unmeasured.json``
congestion map     ``congestion_map_good.guide``, 13 nets on     ``congestion_map_bad.guide``, one net more
                   one Metal3 row of Ch with 13 tracks           (108% on Metal3)
GDS merge          ``merge_gds_cases.py``: two macros whose      the same level with a fourth cell,
                   bit cells differ and a block with its own     ``macro_c``, that no file gives
                   copy of one macro, merged into a level
views read-back    ``views_check.def``, an L with 14 signal      ``views_check_bad.lef``, the same LEF without
                   pins, ``views_check_good.lef`` and            ``cube_ready``, and
                   ``views_check.lib``                           ``views_check_extra_supply.lef``, with the
                                                                 southern TopMetal2 strap as a second VSS shape
SDC read-back      ``views_sdc_case.v``, two registers behind a  ``views_sdc_bad.sdc``, the same without the
                   clock buffer, ``views_sdc_committed.sdc``     maximum output delay
                   against ``views_sdc_good.sdc``
SPEF read-back     ``views_sdc_case.v`` with                     ``views_spef_nominal.spef`` passed as the slow
                   ``views_spef_slow.spef`` (C_UNIT 1.12 PF)     view, which fails on its C_UNIT and on 6 of the
                   against ``views_spef_nominal.spef``           7 nets
================== ============================================= ===============================================

Both TopMetal2 spacing layouts are generated by
``tests/cases/check_tm2_spacing_cases.py``.
The netlists, SPEF files and SDC files of the flat cases are stand-ins
written by hand, as are the DEF, LEF and Liberty of the views case and the
netlist and SDC files of the constraints case and both SPEF files of the
parasitics case. The views case's north pins
stand 0.24 um inside the edge, as the top's do. The constraints case is timed
at the slow corner alone, without parasitics.

Clock-tree slew at each pin is not checked here, because neither level's SDC
sets ``set_max_transition -clock_path``.

ECO stage
---------

``make eco-test`` breaks the routed partition on purpose and has the flow's
eco stage repair it, in about a minute. ``tests/eco/break_timing.tcl`` takes
out the 20 delay cells with the least hold slack, drops every other gate and
buffer on the ten worst setup paths that have at least 0.3 ns in hand to its
smallest drive, routes the changed nets again and writes a routed database.
On the partition of release 1.2, whose own worst paths have +0.03 ns, a
break on those paths could not be won back by sizing alone: three rounds
ended at -0.055, -0.147 and -0.071 ns. With 0.3 ns in hand the break gave
-1.893 ns of setup and -0.299 ns of hold (-0.411 ns at the slow corner), and
the stage reached -0.047 ns after its first round and +0.101 ns and +0.031 ns
after its second, with 155 cells added, 78 resized and 447 nets rerouted
(run record 016). The eco stage then runs on
that database, and ``scripts/check_eco_report.py`` requires its report to
show violations before and none after, cells added or resized, no other
cell moved, nets rerouted and no router violation. The check fails on
``tests/cases/flow_results_bad/reports/4_eco.rpt``, an ECO that left setup at
-0.12 ns and three router violations, and the flow results check fails the
same report on those violations (``bad eco_drc 3``).

On the routed partition of release 1.1 the break took out 20 delay cells
and downsized 44 cells. We ran the same break on the top's routed database
by hand (``LEVEL=presence_engine``, with the partition's views of release
1.1), where it downsized 34 cells. The finish stage was then run on each
repaired database.

============================== ============ ============ ============ ============
Figure                         Partition    Partition    Top          Top
                               broken       after ECO    broken       after ECO
============================== ============ ============ ============ ============
Setup WNS, slow (ns)           -0.891       +0.096       -1.268       +0.091
Setup violators                324          0            278          0
Hold WNS, fast (ns)            -0.186       +0.069       -0.205       +0.092
Hold violators                 17           0            31           0
Slew violators                 1            0            0            0
Cells added / resized                       47 / 46                   141 / 38
Nets rerouted                               165                       239
Router violations                           0                         0
After finish: setup, hold (ns)              +0.061,                   +0.054,
                                            +0.078                    +0.103
============================== ============ ============ ============ ============

No other cell moved in either run, and the finished layouts have no wiring
faults. The partition's column is the last ``make eco-test``. Its counts
differ by one or two from run to run (323 setup violators and 48 resized
cells in an earlier one), because the broken database does not come out
exactly the same each time, while the slacks were the same.

Before the setup margin was raised from 0.02 to 0.1 ns, the partition's ECO
ended at +0.032 ns and its finished layout at -0.030 ns, so metal fill took
62 ps from the repaired path. With a single round of setup repair the top
kept three ``scan_en`` paths into the partitions at up to -0.579 ns, which
the repair had set apart as lying far behind the rest, so the stage repairs
setup twice.

Link restart ECO
----------------

The ECO is held to its RTL and to its test in four ways, all in ``make
signoff`` and the first three in CI:

* ``make restart-test`` runs the link restart test (``tests/restart``) on the
  patched RTL and must pass. ``make restart-test-bad`` runs it on release
  1.2's RTL and must fail with a wrong result of frame 5.
* ``make eco-layout`` fails unless the partition's LEF from the ECO's layout
  equals the base's byte for byte.
* The equivalence proof of the ECO's final layout against the patched RTL
  (``make equivalence-clutter_partition FLOW_BUILD=build/eco
  EQUIVALENCE_DESIGN_SUFFIX=_eco``) must end EQUIVALENT.
* ``make restart-test-netlist`` runs the restart test on the ECO's final
  netlist with the kit's cell models and random start values, and ``make
  restart-test-netlist-bad`` on release 1.2's synthesized netlist, where it
  must fail.

On the layout of run record 024 all four passed, the netlist run in 274 s.

Mutant survivors
----------------

Sign-off's mutant check runs only the locked testbenches, so a survivor that
they can't reach is answered by a test of our own that fails with the mutant,
or by a proof that no input reaches it. The numbers below are those of the
check's draw on the RTL of commit 1142a8a, at both levels. The lane, frames
and router tests keep each mutant's change as a patch of a copy of the RTL,
and their bad targets must fail with it. The latency simulation was seen to
fail with each of its three mutants written into a copy of the RTL by hand,
and its own bad target checks its bound only.

===== ====== ============================================ ======================== ==============================
Level Number Change                                       Test                     Make targets
===== ====== ============================================ ======================== ==============================
part. 18     bit 42 of the normalizer's ``norm_q``        proof, ``tests/formal``  ``formal``, ``formal-bad``
             inverted
part. 19     ``~recoded[19]`` stuck at 0 in digit 9 of    proof, ``tests/formal``  ``formal``, ``formal-bad``
             the projector's pair 2
part. 20     ``pending_index`` stuck at 0 as the select   proof, ``tests/formal``  ``formal``, ``formal-bad``
             of the lane's ``pending_update``
part. 92     ``issue_energy_q`` stuck at 1 in the         ``tests/lane``           ``lane-gating``,
             projector's ``product_issue``                                         ``lane-gating-bad``
part. 103    ``square_moved_q`` stuck at 1 in the         ``tests/lane``           ``lane-gating``,
             normalizer's ``product_issue``                                        ``lane-gating-bad``
part. 107    bit 1 of the credit counter's next value     proof, ``tests/formal``  ``formal``, ``formal-bad``
             inverted in the sequencer's ``CREDIT`` state
top   20     station 3's ``link_first_q`` stuck at 0      ``tests/latency``        ``latency``
top   26     ``~recoded[20]`` tied to 0 in digit 9 of     proof, ``tests/formal``  ``formal``, ``formal-bad``
             ``u_partition_1``'s first normalizer
             multiplier
top   32     ``~rounded[12]`` inverted in the saturation  ``tests/frames``         ``frames``, ``frames-bad``
             value of part 14 in ``u_partition_3``'s
             memory sequencer
top   97     ``init_active`` stuck at 1 in the zone       ``tests/latency``        ``latency``
             table's enable
top   98     ``stage_q == 5'd0`` stuck at 1 for           ``tests/latency``        ``latency``
             ``u_partition_3``'s credit count
top   107    ``head_first`` stuck at 0 as the condition   ``tests/router``         ``router-test``,
             of the slot restart in ``u_partition_2``'s                            ``router-test-bad``
             beat router
===== ====== ============================================ ======================== ==============================

The numbers move with every RTL change, and a mutant is traced from draw to
draw by its description in ``mutants.csv``. Partition 20 was 7 in
release 1.1's draw, and partition 107 was 106 there and 104 in the draw on
commit df2cda6. Top 97 and 98 were 99 and 100 in release 1.1's draw.

The link restart ECO has its own draw. CI runs sign-off's function checks
on the ECO's configuration (``--only lock,design,bench,mutants,coverage``,
with the RTL patched by ``make eco-rtl`` and the bench's ``test=restart`` run
added). There they caught 27 of 30 mutants in the whole draw and 20 of 20 in
control logic, and covered 98.7% of lines and 94.1% of branches (run record
028). The whole runs of release 1.3 drew 92 and 103 among the control
mutants, where CI's runs set them aside by the command's rule, and caught 18
of 20 (run record 027). The survivors are partition 18, 19, 20, 92 and 103,
with the same changes as in the table, so the same proofs and the lane gating
test answer them.
``make eco-tests`` runs those on the patched copy. Mutant 107 of that draw is
another change (``head_first`` stuck at 0 as the select of the router's
pair), and the ``test=restart`` run catches it, as it catches mutant 99
(``context_run_q`` stuck at 0 in the sequencer's basis write). On the ECO,
mutant 20 is answered for cut frames too: ``pending-update-restart`` proves
the lane's two pending flags equal with first beats anywhere (Formal checks
of the partition, Later-chirp flag).

The top's draw on the ECO's RTL (the whole and release runs of release 1.3,
run record 027) caught 26 of 30 mutants in the whole draw and 17 of 20 in
control logic, and kept seven survivors. Six are changes of the table under
other numbers: 20 (station 3's ``link_first_q``), 26 (the normalizer
multiplier's Booth digit), 33 (was 32), 97, 100 (was 98) and 107. The new
one, 13, never sets the router's ``reload_pending_q``, so a partition does not
load round 0's bases again after a first beat. With whole frames that
changes no output of the top's bench, and the top never cuts a frame (see
top mutant 107). ``make restart-test-mutant`` applies it to a copy of the
ECO's RTL as ``tests/restart/reload_never_set.patch``, and the restart test
fails at frame 5, the first cut in a group's last pair (``frame 5 result 0
is 0025003c, expected 0027004d``). The others were seen to fail their tests
on the ECO's RTL: ``make -C tests/router bad`` and ``make -C tests/frames
bad`` with the patched copy as ``RTL_DIR`` (107 and 33), and the latency
simulation with 20, 97 and 100 written into copies by hand (partition 3
beat 0 without ``link_first``; the zone table enabled with nothing to serve;
partition 3 with three first credits). Mutant 100 changes only the
credit counter's enable in partition 3, so its copy gives partition 3 a
sequencer module of its own. Written as the whole ``if`` stuck at 1 in every
partition, which is another change, it sends no first credit at all, and the
latency simulation ran on without end: it was stopped past 40,000 cycles,
twice its main loop's limit, in one of the bus accesses before that loop.
The simulation now fails any run that has not ended after 60,000 cycles, and
fails that copy so (Latency simulation).

Partition mutants 92 and 103 hold the clock gates of the projector's or the
normalizer's four multipliers open. The operands are masked to zero outside
the issue cycles, so the rows take a zero product in the first idle cycle,
and nothing reads them until the unit's next issue loads them again. No
output changes, and the lane datapath testbench passes with either change
(run by hand). The specification has the rows load
only in the cycles whose products the next cycle reads (Presence engine
specification, Test). ``product_gating_test`` in ``tests/lane`` drives
``lane_datapath`` with starts 16 or more cycles apart, idle stretches and
resets in flight, and checks every cycle that each gate's enable follows the
projector's issue cycles 1 to 14 or the normalizer's cycles 10 to 17 and 22
to 25, and that the rows never change after any other cycle. In ``make
lane-gating`` it checked 40,896 cycles with no error. ``make lane-gating-bad``
applies each change by a patch, and each fails in its own unit alone, the
projector with its enables off the schedule in 51,988 unit cycles and its
rows loaded outside it 8,000 times, the normalizer in 68,576 and 9,540.

Top mutant 32 changes the SRAM value of a basis part that rounds past 12 bits
from 2047 to 0. Only bits 17:5 at 4095, a lane part of at least 131,040 out
of ``2^17``, round past the range, so the basis must lie almost entirely in
that part. The sign-off bench never gets there, but a cell stream of eight
samples does in one 16-chirp frame at step 0 (``-1, -5, 0, 1, 10, 3, -60,
2047`` after zeros, which leaves part 14 at 131,065). The frames test sends
it to every cell, then a ramp, and compares the zone words with the engine
model. With the mutant, partition 3 reads part 14 back as 0 in the second
frame, its cells' power saturates at 65,535 instead of 20,200, and the zone
word of partition 3's cells differs from the model.

Top mutant 107 can't change any port of the top. With one lane the router's
slot wraps every four beats, and partition 2 gets ``128 C`` beats a frame, so
the slot is already 0 when a frame's first beat arrives. The top never cuts a
frame at a partition, because a ``cube_first`` inside an open frame is dealt
as an ordinary beat, a cleared ``ENABLE`` lets the frame run out, and a core
reset resets the partitions with the distributor. The frames test reads the
router's count at every first beat and finds it at zero. At the partition's
own port a frame can be cut anywhere, and the specification has the first
beat restart the count. The router test holds routers of one, two and three
lanes to that rule over hundreds of restarts inside a frame, and fails with
the mutant.

The Formal checks of the partition give the arguments for the proofs.
Partition mutant 18 changes no output at all. Inverting bit 42 of
the 43-bit norm adds ``2^42`` modulo ``2^43``, the norm is read three times
while it is summed and once by the inverse square root, and four such
additions cancel. ``norm-flip`` proves both the bit relation and the count
of reads on the RTL, with every product free. Partition mutant 20 changes an
update only when the lane's two pending flags differ at position 3 or 7.
``pending-update`` proves on the whole partition that they never do while
frames arrive whole, and the top delivers only whole frames. Partition
mutant 19 needs an operand from -524,288 to -393,217, ``residual-operand``
proves that only a residual part reaches it, and every residual part stays
within 166,478 of zero at the partition. Partition mutant 107 leaves the credit counter at 2
instead of 0 after the four credits, which nothing reads, and
``credit-count`` proves that both copies send the same credits. Top mutant 26
drops the recoding of operands from 196,608 to 262,143. ``square-operand``
proves that only a residual part or a moved basis part reaches that operand,
and ``moved_bound.py`` bounds both below 160,000 for every basis of norm
0.99 to 1.01 that a partition can hold. ``make formal`` passed on the RTL
with the partition's clock gates and the multipliers' product gates, each
new proof within 15 seconds, and ``make formal-bad`` ended in the expected
counterexamples (steps 11 to 39) and the bound's failure at a norm of 1.2.

The latency simulation reads inside the engine for the three top mutants
that no port shows. Top mutant 20 keeps ``link_first`` from partition 3,
whose router count already stands at zero at the first beat of every whole
frame. Mutant 97 lets the zone table read idle words that nothing takes, and
mutant 98 sends three first credits from partition 3 instead of four, which
only moves the cycles where ``cube_ready`` falls. The simulation's frame
start, zone table and first credit checks fail with mutants 20, 97 and 98 in
turn (Latency simulation, Mutants that no port shows).

The lane's residual clamp, ``sat_20`` of the specification's residual, is
out of reach of every 12-bit window and 18-bit basis, whose residual parts
stay within 491,523 of zero, so neither testbench drives it.
``residual_clamp_test`` in ``tests/lane`` drives the projector alone with
its basis switched after the projection, checks each residual and moved
basis part against the specification's rule, and counts the clamped parts.
In ``make lane-test`` it checked 12,928 parts, with 52 residual parts
clamped high and 84 low. ``make lane-test-bad`` removes the clamp from a
copy of the projector, and the test then fails on the first update, whose
residual parts of -557,052 come out as 491,524.

Last runs
---------

The flat runs below read the sign-off runs' own netlists and SPEF files of
both levels: the partition's from its passing whole run, and the top's from
its sign-off runs of record 009. Run C used the top as first routed on the
partition's views. Those views had been written without the extracted wires,
so their clock tree path was about 0.6 ns short of the partition's insertion,
and the top's tree clocked its own registers too early. Run D used the top
built again on views that carry the wires, with its scan chains stitched
after the partitions (record 009). Run E used the top placed with cells kept
out of T's north-west corner (record 010), read from the top's sign-off
timing run of that record. Run F used the top with T narrowed to 790.56 um
(record 013), read from the top's sign-off timing run on that layout, with
the same partition. Run G is release 1.2 (record 019), both levels read from
the release build's whole sign-off runs.

=== ===== ====== ============== ================= ============= =================
Run Mode  Corner Setup WNS (ns) Setup failing     Hold WNS (ns) Hold failing
                                (at ports)                      (at ports)
=== ===== ====== ============== ================= ============= =================
C   func  slow   -0.160         5 (5)             0.175         0
C   func  fast   1.879          0                 -0.019        7 (0)
C   shift slow   16.718         0                 0.175         0
C   shift fast   18.730         0                 -0.019        7 (0)
D   func  slow   0.251          0                 0.186         0
D   func  fast   1.975          0                 0.040         0
D   shift slow   17.609         0                 0.186         0
D   shift fast   18.971         0                 0.040         0
E   func  slow   0.086          0                 0.208         0
E   func  fast   2.005          0                 0.040         0
E   shift slow   17.639         0                 0.208         0
E   shift fast   18.977         0                 0.040         0
F   func  slow   0.279          0                 0.194         0
F   func  fast   1.902          0                 0.040         0
F   shift slow   17.636         0                 0.194         0
F   shift fast   18.989         0                 0.040         0
G   func  slow   0.108          0                 0.096         0
G   func  fast   2.036          0                 0.025         0
G   shift slow   17.362         0                 0.096         0
G   shift fast   18.927         0                 0.025         0
=== ===== ====== ============== ================= ============= =================

In run C the setup misses were ``scan_en`` paths into the partitions' clock
gates, timed against a mean arrival that the partitions' later registers
pulled 0.5 ns later, and the hold misses were link stations into
``u_partition_2``'s input registers, clocked 0.37 ns apart. The clock report
shows what the new views changed (late rising edge of ``clk``, mean arrival
in ns).

========================== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
Registers                  C slow  C fast  D slow  D fast  E slow  E fast  F slow  F fast  G slow  G fast
========================== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
Top port registers (clk)   1.677   0.695   2.559   1.018   2.547   1.021   2.637   1.025   2.615   1.083
Top registers (axi_clk)    1.915   0.731   2.393   0.955   2.623   1.046   2.754   1.095   2.877   1.153
Partition registers        2.201   0.978   2.478   1.056   2.415   1.040   2.447   1.046   2.111   0.932
========================== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======

Inside each partition the insertion is 1.76 ns at the slow corner and
0.78 ns at the fast one, with 0.17 ns and 0.14 ns of skew. The top's port
registers now sit 0.08 ns after the partitions' mean at the slow corner and
0.04 ns before it at the fast one, against 0.52 ns and 0.28 ns before them
in run C. Every net of both
levels was annotated in every run. In run E the worst setup path in ``func``
was ``scan_en`` into ``u_partition_0`` at the far end of T, which that
placement lengthened (0.086 ns against 0.251 ns in run D). Run F is the one
of record, and it passes in both modes at both corners. Its worst setup path
in ``func`` lies inside the partitions, from a basis SRAM to its read
register (0.279 ns), and ``scan_en`` follows at 0.327 ns into
``u_partition_3``. In run F the top's port registers sit 0.19 ns after the
partitions' mean at the slow corner and 0.02 ns before it at the fast one,
and the ``axi_clk`` registers 0.12 ns after the ``clk`` port registers
(0.08 ns in run E).

Run G is the one of record now, and it passes in both modes at both
corners. Its worst setup path in ``func`` lies inside ``u_partition_1``, from
a multiplier's carry register to the normalizer's pair register (0.108 ns),
and its worst hold path runs in ``u_partition_3`` from the sequencer into a
basis SRAM (0.025 ns at the fast corner). The top's port registers sit
0.50 ns after the partitions' mean at the slow corner and 0.15 ns after it at
the fast one, and the ``axi_clk`` registers 0.26 ns after the ``clk`` port
registers. Flat timing takes each clock's port reference
register from sign-off's resolved constraints of the top, so the ports are
timed as the SoC sees them.

``make check-tm2-spacing`` on the assembled top GDS of record 013 found 136
TopMetal2 shapes, all wider than 5 um, and no place under 5 um beside them.
``make check-ir-total`` on the partition's whole sign-off run and the top's
power and ir run on the layout of record 013 adds 0.17 and 1.97 mV on VDD
(2.14 mV) and 0.19 and 1.41 mV on VSS (1.60 mV), against 36 mV. On the top
of record 010, with the wider T and the grid generator's own pins, it added
2.54 and 1.56 mV. ``make congestion-map`` on the top of record 013 finds no
gcell edge over its tracks. The worst edges reach 100% on Metal2, Metal3 and
Metal4, and 7.1% of the horizontal and 0.3% of the vertical edges are over
80% (8.6% and 0.4% on the top of record 010).

In the release build of record 019 (release 1.2), ``make check-tm2-spacing``
found the same 136 shapes and no place under 5 um beside them, ``make
check-ir-total`` added 0.22 and 1.76 mV on VDD (1.98 mV) and 0.24 and
1.23 mV on VSS (1.47 mV), and ``make congestion-map`` found no edge over its
tracks, with the worst edges at 100% on every layer from Metal2 to TopMetal1
and 8.5% of the horizontal and 0.15% of the vertical edges over 80%.
