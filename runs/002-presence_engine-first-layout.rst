First layout of the top
=======================

These are the first runs of the top from synthesis to a routed and filled
layout, on the top RTL as of commit 792bd67. No partition had been laid out
in ``build/clutter_partition/`` yet, so both runs used views in a scratch
build folder. Run A used a stand-in LEF of the first-cut size (1,280.16 x
1,099.98 um) with the 129 signal pins at the north end of the east edge and
TopMetal1 supply straps. Run B used the abstract that the partition's own
trial layout wrote, of the same size. Both used stand-in Liberty with a flat
0.35 ns setup and 1.3 ns clock-to-output on every partition pin, no clock
latency and no power, so every figure that touches a partition is an
estimate.

::

    make -f tools/flow.mk finish-presence_engine FLOW_BUILD=build/top-scratch/run THREADS=4
    make -f tools/flow.mk finish-presence_engine FLOW_BUILD=build/top-scratch/real THREADS=4

.. image:: 002-presence_engine-first-layout.png
   :width: 400

Results
-------

============================== ========================== ==========================
Item                           Run A (stand-in LEF)       Run B (partition's LEF)
============================== ========================== ==========================
Synthesis                      6,465 cells, 2,304 flops   the same netlist
Utilization at global place    28.3% of 1,085,086 um2     28.4% of 1,083,561 um2
Placed setup, slow corner      WNS +0.600 ns, TNS 0       WNS +0.323 ns, TNS 0
Placed hold, fast corner       -0.471 ns (ideal clocks)   -0.480 ns (ideal clocks)
After the tree and repair      +0.540 ns, hold +0.102 ns  +0.374 ns, hold +0.100 ns
Global route overflow          15 tracks, 13 gcell edges  10 tracks, 10 gcell edges
Detailed route violations      0                          0
Final, extracted               +0.517 ns, hold +0.089 ns  +0.565 ns, hold +0.085 ns
Scan                           8 chains of 288 flops      8 chains of 288 flops, 5 lockup latches
Floorplan check                1 miss (utilization)       1 miss (utilization)
============================== ========================== ==========================

The overflow is against the adjusted capacity, and no gcell edge is short of
real tracks. It sits at the mouth of Ch, where the 149 west pins fill every
track of Metal3 and Metal5. The worst final paths run from the presence map's
read data into its read register.

::

    0.565 Startpoint: u_presence_map_writer.u_presence_map.u_macro | Endpoint: u_presence_map_writer.u_presence_map.read_data[33]$_DFF_P_
    0.567 Startpoint: u_presence_map_writer.u_presence_map.u_macro | Endpoint: u_presence_map_writer.u_presence_map.read_data[60]$_DFF_P_

What the runs found
-------------------

The first placement had the 87 north-edge pins on the south edge. The pins
were placed with the option that snaps them to the die boundary, and for a
polygon die that boundary is the bounding box, so every pin went to y = 0.36.
The floorplan check flagged all 87. We now place them exactly on T's north
edge, which is an inner edge of the L. Routing then found 87 spacing faults,
one at each of those pins, because the router takes the notch for an
obstruction. The pins now stop 0.24 um short of the edge.

The IR run found eight cells in T's top row cut off from VDD. The rows ran
right up to the die's edges, so the rail on the top edge of the last row hung
half over the outline and the grid dropped it. Rows now stop one row short of
every die edge. The same run showed that the lockup latches and their tie
cells, which the scan stitching adds, had no supply pins connected, so
placement now runs ``global_connect`` after the stitching.

With the partition's global-route adjustments (0.65 on Metal2 and 0.5 on
Metal3) the west bus overflowed at the mouth of Ch by 1,097 tracks, mostly on
Metal3. The top's rows are sparse, so it now holds back 0.3 on Metal2, 0.2 on
Metal3 and 0.1 above.

The partition's own abstract has supply straps that stop 3 to 4 um short of
its north and south edges, so P2's and P3's no longer touch as the stand-in's
did. The grid check then found the TopMetal2 straps over P3 cut off from the
rest of the grid, each joined only to its own feed point. We now keep one VSS
and one VDD TopMetal1 strap along Cv's west side, up the whole arm, and the
grid check passes on both nets.

============================================= ======================= =====================
Check                                         Before                  After
============================================= ======================= =====================
Pins on T's north edge                        0 of 87                 87 of 87
Router faults at the north pins               87                      0
Cells cut off from VDD (IR connectivity)      8, in 5 parts           0
Cells with no supply (scan latches, ties)     8                       0
Global route overflow                         1,097 tracks            15 tracks
Grid over P3 joined to the rest               no                      yes
Tf width                                      149.76 um (250 signals) 144.00 um (233 signals)
============================================= ======================= =====================

Tf was first sized for P2's and P3's buses counted apart. In the netlist they
share 20 nets, so Tf is 5.76 um narrower.

Utilization
-----------

The top reaches 28.4% against the 62% target, and the outline can't close
that gap. T can't be narrower than the presence map with its halo, and it is
as tall as a partition. On the partition's trial shapes at one lane the same
script gives 32.4% (2,327.04 x 892.08 um) and 27.6% (1,886.40 x 1,099.98 um),
and no partition shape of the first-cut area gives more than about 59%. The
cause is the top's size. It synthesized to about a third of the 20,000 cells
planned.

Not run or not checked
----------------------

The sign-off commands were not run on these layouts. An early sign-off run
could not read the DEF as configured, because the grid's vias use the kit's
``viaTop1Array`` and ``viaTop2Array`` rules, which the platform's technology
LEF names differently. With the kit's LEFs named for it in a scratch copy of
the configuration, ``constrained`` and ``exceptions`` passed in both modes, and
``sdc`` failed only where the configuration has no ``[[timing.port]]`` entry
(the scan, test, clock and reset ports, and every port in shift) and on the
stand-in views' derates. An IR run on run A, with an assumed 100 mW for each
partition, gave 3.9 mV (0.33%) at the typical corner, before the Cv straps were
added. The layout picture shows outlines only, and no congestion map was drawn.
