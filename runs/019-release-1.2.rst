Release 1.2
===========

Release 1.2 is commit 3d01b59, built once from a clean checkout. It carries
the repair and power recovery of records 015 and 016, the ECO stage, the
narrower partition and the L that follows it (record 017), and the layouts
that record 018 signed off in a worktree of their own. Both GDS files equal
that worktree's byte for byte (partition md5 db0edd2c, top md5 8b998c32), so
the figures that ``runs/signoff.csv`` holds from record 018 are those of the
release, and the record check passed at both levels.

::

    git clone . ../release && cd ../release
    make signoff
    make view-table
    signoff run signoff/clutter_partition.toml --release -j 4 --out build/signoff/release-clutter_partition
    signoff run signoff/presence_engine.toml --release -j 4 --out build/signoff/release-presence_engine

``make view-table`` is ``make views`` without its first step, the flow, which
``make signoff`` had just run. It and the partition's release run started
once the partition's whole run had ended, and the top's release run once the
top's whole run had ended. The flow built both levels in 6 minutes at four
threads on a quiet machine, the partition from 23:40 to 23:45 and the top to
23:46 (UTC, 25 December 2026; the runs ended on 26 December).

.. image:: 019-presence_engine-layout.png
   :width: 480

Verdicts
--------

``make signoff`` started at 23:40. The partition's whole run ended at 00:40
and the top's at 01:12:

::

    SIGNOFF PASS clutter_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS presence_engine: 31 passed; not applicable: frozen, rebuilt, faults

The partition's release run ended at 01:14, and leaves out the kit's extra
rules, as a release of over 10,000 cells does, where its whole run had run
them:

::

    SIGNOFF PASS clutter_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
            note: the kit's extra rules were not run: this is a release of over 10,000 cells

The top's release run, which allows nothing open, ended at 01:52:

::

    PASS  lvs          12 of 12 items passed, 1066 s
    PASS  drc          3 of 3 items passed, 1567 s
    PASS  mutants      2 of 2 items passed, 2429 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS presence_engine: 31 passed; not applicable: frozen, rebuilt, faults

So release 1.2 is signed off at both levels, in both the whole and the
release runs.

Some lines of the partition's whole run:

::

    PASS  slack        30 of 30 items passed, 205 s
    PASS  power        3 of 3 items passed, 613 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  mutants      2 of 2 items passed, 803 s
    PASS  ir           2 of 2 items passed, 931 s
    PASS  lvs          10 of 10 items passed, 1011 s
    PASS  drc          3 of 3 items passed, 3184 s
    PASS  record       14 of 14 items passed, 0 s
    figures: synth_cells=46846 die_area_um2=2.0404e+06 core_area_um2=2.0146e+06 cell_area_um2=8.4235e+05
      wire_length_um=2.8214e+06 power_mw=30.216 period_ns=6.667 setup_slack_ns=0.10892 hold_slack_ns=0.024747

And of the top's:

::

    PASS  slack        45 of 45 items passed, 165 s
            note: timed by the project's Liberty views as given, not flat: clutter_partition
    PASS  bench        7 of 7 items passed, 208 s
            note: the runs took 65 s in all; over 40 s makes gatesim and mutants slow
    PASS  power        4 of 4 items passed, 516 s
            note: each clutter_partition counts with the 30.22 mW of its own run
    PASS  ir           2 of 2 items passed, 601 s
    PASS  lvs          12 of 12 items passed, 1377 s
    PASS  mutants      2 of 2 items passed, 1924 s
    PASS  drc          3 of 3 items passed, 1926 s
            note: decks.extra_rules = false holds only over 10,000 cells, and this design has 8,873: the extra rules were run
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_update_cycles=16 synth_cells=6455 die_area_um2=1.4612e+07 core_area_um2=3.5947e+06
      cell_area_um2=2.1e+05 wire_length_um=1.1629e+06 power_mw=131.42 period_ns=6.6665
      setup_slack_ns=0.42169 hold_slack_ns=0.070351

The mutant survivors are those of record 018: partition 18, 19, 20, 92, 103
and 107, top 20, 26, 32, 97, 98 and 107, each answered by an own test or
proof (README, Known weaknesses). ``signoff/pending`` holds two rows, the
top's utilization and the partition's repair buffers, both the project's own
targets and no item of the sign-off command.

Before and after
----------------

Release 1.1's figures are those of its release build (record 014) and of
the repair report on its layouts (record 015). Release 1.2's are those of
this build: sign-off's whole runs, ``make repair-report-LEVEL`` on the same
build, the flat timing of ``make signoff`` and the outline figures.

=============================================  ======================  ======================
Figure                                         Release 1.1 (d68402b)   Release 1.2 (3d01b59)
=============================================  ======================  ======================
Partition outline (um)                         2,327.04 x 892.08       2,287.20 x 892.08
Partition die area (um2)                       2,075,906               2,040,365
Partition at global placement                  62.7%                   62.0%
Partition repair buffers                       7,144                   3,911
Partition hold buffers among them              896                     264
Partition clock tree buffers                   1,050                   1,203
Partition cell area, sign-off (um2)            859,744                 842,353
Partition power, workload, typical             36.50 mW                30.22 mW
Partition registers behind a clock gate        76.3%                   96.9%
Partition setup / hold, sign-off               +0.312 / +0.065 ns      +0.109 / +0.025 ns
Top repair buffers                             2,353                   2,115
Top clock tree buffers and delay cells         531 + 3                 500 + 3
Top cell area, sign-off (um2)                  211,586                 210,004
Top's own power, workload, typical             10.16 mW                10.56 mW
Top setup / hold, sign-off                     +0.258 / +0.101 ns      +0.422 / +0.070 ns
Flat setup / hold, both levels                 +0.279 / +0.040 ns      +0.108 / +0.025 ns
Repair buffers of the block (4 partitions      30,929                  17,759
and the top)
Power of the whole block, workload, typical    156.1 mW                131.4 mW
T's width (um)                                 790.56                  794.40
L (um2)                                        9,235,750               9,095,206
Bounding box (um2)                             14,818,132              14,611,726
Notch                                          37.7%                   37.8%
=============================================  ======================  ======================

The partition's power fell by 17.2%, past the goal of 10% (at most
32.8 mW). Its repair buffers fell by 45%, short of the goal of half
(at most 3,600), which ``signoff/pending`` lists with what binds it (record
016). The clock tree grew by 153 buffers, since the 61 clock gates each
drive a branch of their own. The top's own power rose by 0.40 mW, about
all of it in its clock tree (2.49 mW with 531 buffers in record 015, 2.90 mW
with 500 here); the cause was not traced here (record 025 traces it).

Views
-----

``make view-table`` wrote the 26 views into ``build/views`` and read them
back. The top's LEF holds the L on its OVERLAP layer (8 vertices,
9,095,206.2 um2 of a 5,368.8 x 2,721.6 um box), 238 pins (236 signal), and its
Liberty 456 arcs at each corner; the partition's LEF 131 pins and its
Liberty 222 arcs at each corner, each corner written in a session of its
own. The SDC files written on the final layouts time every port within 4.2
ps (top) and 6.5 ps (partition) of the committed ones. ``doc/views_table.rst``
is the generated table of this build.

Own checks
----------

``make signoff`` then ran the project's own checks in the same build and
ended at 01:22 with exit 0:

======================= ==================================================
Check                   Result in the release build
======================= ==================================================
flat timing             pass, func +0.108 / +0.025 ns, shift +17.362 / +0.025 ns
clock report            pass
TopMetal2 spacing       pass, 136 wide shapes, none closer than 5 um
IR drop of both levels  pass, VDD 1.98 mV, VSS 1.47 mV against 36 mV
congestion map          pass, no edge over 100%
outline figures         written, as in the floorplan document
scan shift              pass at both levels, chains of 3,332 and 3,333
four-state reset check  pass at both levels, RTL and netlist
equivalence             equivalent at both levels
======================= ==================================================

The congestion map of the top's global route in the release build (make
congestion-map): no gcell edge over its tracks, 8.5% of the horizontal and
0.15% of the vertical edges over 80%.

.. image:: 019-presence_engine-congestion.png
   :width: 480

A clean clone of the same commit passed CI's 29 steps in 36 minutes.

Not checked
-----------

The SoC-level checks that need the SoC (the feed at the supply ring, the
notch's front end, timing into the SoC's registers) are outside this
release, as are test patterns and fault coverage. The open points stand in
the README's known weaknesses.
