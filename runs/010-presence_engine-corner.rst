Top with the corner of Ch kept clear
====================================

The top of record 009 routed, but both of its global routes left one Metal2
gcell edge one track over at T's north-west corner, where the west bus
leaves Ch and turns south into T beside P1's corner. This record clears it
and signs the new layout off again.

::

    make gds-presence_engine THREADS=4
    signoff run signoff/presence_engine.toml --only GROUP -j 3 --out build/signoff/top-GROUP
    signoff run signoff/presence_engine.toml -j 8 --record
    make flat-timing clock-report FLAT_TOP=build/signoff/top-timing
    make scan scan-bad check-tm2-spacing congestion-map outline-figures
    make check-ir-total IR_REPORTS="build/signoff/clutter_partition/report.json build/signoff/top-power/report.json"

.. image:: 010-presence_engine-layout.png
   :width: 480

Cause and fix
-------------

The congestion report of record 009 put 17 wires on 16 tracks at x 2325.6 to
2332.8 um and y 885.6 to 892.8 um. That gcell lies half over P1, and the
placer had packed the bus slave's address registers against P1's corner, so
the nets from the port strip and the registers' own nets all turned there.
The placement now keeps cells out of a strip 20 um wide along P1's east edge,
from 20 um below its corner up to P2 (``flow/presence_engine/place.tcl``).
We judged it on the global route of a scratch build before the change went
in: the route ended with no overflow after the first and the second global
route, and the detailed route with no violation.

::

    before  [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
            Metal2          161090         26997           16.76%             0 /  1 /  1
    after   Metal2          161090         27616           17.14%             0 /  0 /  0
            [INFO GRT-9011] Tightest area (0.0, 907.2) (28.8, 936.0) um: 107% of what detailed routing can fill; 0.0% of the die is above 100%.

The router's tightest area moved from T's north edge (114%) to the west end
of Ch, where the west pins meet their buffers. The congestion map below is
estimated from the guides of the second global route (``make
congestion-map``). No edge is over its adjusted tracks, the worst reach
100% on Metal2, Metal3 and Metal4, and 8.6% of the horizontal and 0.4% of
the vertical edges are over 80%.

.. image:: 010-presence_engine-congestion.png
   :width: 640

The change costs the ``scan_en`` tree some slack. Its path to
``u_partition_0``, at the far end of T, is now the worst setup path in
``func``:

::

    setup/func/slow_1p08V_125C | 0.049851 ns (at least 0), scan_en to u_partition_0/scan_en

Results
-------

Every check of the top ran in groups, each in a sign-off process of its own
with its own ``--out``, on the final layout of commit d894d36. The
partition is unchanged from record 009, whose whole run passed.

==================== ======================================== ===================
Group                Checks                                   Result
==================== ======================================== ===================
timing               parasitics, corners, slack, clocks,      all pass
                     electrical, sdc, constrained, exceptions
layout               lock, size, design, structure,           all pass
                     placement, grid, antenna, routing,
                     macros, levels
power                power, ir, levels                        all pass
logic                crossings, equiv, rtl                    all pass
sim                  bench, gatesim                           all pass
decks                drc, lvs                                 see below
==================== ======================================== ===================

=========================================== ================== ==================
Figure                                      Record 009         Record 010
=========================================== ================== ==================
Global route overflow, both routes          1 track on Metal2  none
Flow setup and hold slack                   +0.288, +0.089 ns  +0.021, +0.102 ns
Sign-off setup slack, every mode and corner +0.269 ns          +0.050 ns
Sign-off hold slack, every mode and corner  +0.072 ns          +0.091 ns
Flat setup slack, func slow                 +0.251 ns          +0.086 ns
Flat hold slack, func fast                  +0.040 ns          +0.040 ns
Top port registers against partitions, slow +0.08 ns           +0.13 ns
Clock slew at typical                       81 ps              69 ps
Power on the workload (partitions included) 156.4 mW           156.9 mW
Static drop, both levels added (VDD, VSS)   2.84, 1.43 mV      2.54, 1.56 mV
Routed cells, cell area                     8,919, 210,078 um2 9,116, 212,820 um2
Router violations, wiring faults            0, 0               0, 0
=========================================== ================== ==================

Flat timing passes in both modes at both corners (run E in the Own checks
document). The scan shift simulation passes on the routed netlists of both
levels and still catches a swapped chain. TopMetal2 spacing is clean, and
the bus plan's channel figures were measured again (Ch 64%, Cv 56%, Tf 33%
at the worst cuts). The kit's antenna deck, made stricter so that no diode
counts (the command in the sign-off help on closing), found no marker on the
top GDS of this record in 51 minutes on one core.

Clean checkout
--------------

``make signoff`` ran from a clean clone of commit d894d36. It rebuilt both
levels to GDS bit for bit as in the working build (the same MD5 sums of both
GDS files), and the partition's whole sign-off run passed again:

::

    PASS  drc          3 of 3 items passed, 3801 s
    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS clutter_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its whole run of the top then stalled as described below and was stopped.

Not run or not checked
----------------------

No whole sign-off run of the top finished, and DRC and LVS of the top gave
no result. The decks group started at 22:54 and was still in its first step
(holding the top GDS to the layout database, one core busy and no file
written since its first four seconds) three and a half hours later. The
whole run started at the same time and had passed 7 of its checks in that
time, the others waiting behind the same step. ``signoff/pending`` lists
both decks as items of the sign-off tool.

The kit's own decks, run directly on the same GDS, stand in (``make
decks-standin``, Own checks document). They ran by hand with the same
settings as the target, since the target's CDL step was added while sign-off
was reading the build. The kit's DRC runner, one process per table in deep
mode, spent about 30 minutes per table on the well derivations, and was
replaced by one KLayout process in tiles on eight threads. That run was
still reading its layers two hours later. A third run, the Metal1 to
TopMetal2, via, passivation and slit tables in one deep-mode process, passed
the well derivations in 24 minutes and every Metal1 to Metal5 rule in the
next 20, and was in the Metal1 fill rules when this record was written. Its
markers are written only at the end, so no DRC figure of the top exists yet.
The kit's LVS in deep mode was still extracting after two and a half hours.
