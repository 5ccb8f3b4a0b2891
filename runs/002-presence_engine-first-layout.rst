First layout of the top
=======================

This is the first run of the top from synthesis to a routed and filled
layout, on the top RTL as of commit 46919d4. No partition had been laid out yet, so
the run used stand-in partition views in a scratch build folder: a LEF of the
first-cut size (1,280.16 x 1,099.98 um) with the 129 signal pins at the north
end of the east edge, reaching 332.74 um down, and TopMetal1 supply straps,
plus Liberty with a flat 0.35 ns setup and 1.3 ns clock-to-output on every
pin. Every figure below rests on those views and is an estimate for the paths
that touch a partition.

::

    make -f tools/flow.mk finish-presence_engine FLOW_BUILD=build/top-scratch/run THREADS=4

.. image:: 002-presence_engine-first-layout.png
   :width: 400

Results
-------

============================== =====================================
Item                           Figure
============================== =====================================
Synthesis                      6,449 cells, 2,304 flip-flops
Cell area after the scan swap  185,894 um2
Utilization at global place    28.3% of 1,085,086 um2 own area
Global placement overflow      0.099, routing estimate top 1% at 1.012
Setup at the slow corner       WNS +0.565 ns, TNS 0
Hold at the fast corner        -0.393 ns (ideal clocks, before repair)
Repair                         79 buffers, 20 cells resized
Scan                           8 chains of 288 top flip-flops, 4 lockup latches
Floorplan check                1 miss (utilization)
After the tree and repair      WNS +0.540 ns, hold +0.102 ns
Global route overflow          15 tracks on 13 gcell edges, none short of tracks
Detailed route                 0 violations, 1,053,787 um of wire
Final, extracted               WNS +0.517 ns, TNS 0, hold +0.089 ns
============================== =====================================

The placement figures are from the run before the last change to the north
pins, and the rest from the run after it, on the same netlist.

The worst setup paths run from the zone accumulator's bank select into its
split adder (+0.565 ns) and from the presence map's read data into its read
register (+0.603 ns). Hold misses sit on the SRAM data and mask inputs and
wait for the clock tree and hold repair.

::

    0.565 Startpoint: u_zone_accumulator.read_bank$_DFF_P_ | Endpoint: u_zone_accumulator.add_high_plus_one[9]$_DFFE_PP_
    0.603 Startpoint: u_presence_map_writer.u_presence_map.u_macro | Endpoint: u_presence_map_writer.u_presence_map.read_data[59]$_DFF_P_

What the run found
------------------

The first placement had the 87 north-edge pins on the south edge. The pins
were placed with the option that snaps them to the die boundary, and for a
polygon die that boundary is the bounding box, so every pin went to y = 0.36.
The floorplan check flagged all 87. We now place them exactly on T's north
edge, which is an inner edge of the L.

The IR run then found eight cells in T's top row cut off from VDD. The rows
ran right up to the die's edges, so the rail on the top edge of the last row
hung half over the outline and the grid dropped it. Rows now stop one row
short of every die edge. The same run showed that the lockup latches and their
tie cells, which the scan stitching adds, drew no current because they had no
supply pins connected, so placement now runs ``global_connect`` after the
stitching.

Routing then found 87 spacing faults, one at each north pin. The router takes
the notch for an obstruction, so a pin that reaches T's north edge touches it.
The pins now stop 0.24 um short of that edge. With the partition's global-route
adjustments (0.65 on Metal2 and 0.5 on Metal3) the west bus overflowed at the
mouth of Ch by 1,097 tracks, mostly on Metal3. The top's rows are sparse, so it
now holds back 0.3 on Metal2, 0.2 on Metal3 and 0.1 above.

============================================= ======================= =====================
Check                                         Before                  After
============================================= ======================= =====================
Pins on T's north edge                        0 of 87                 87 of 87
Cells cut off from VDD (IR connectivity)      8, in 5 parts           0
Cells with no current (scan latches, ties)    8                       0
Tf width                                      149.76 um (250 signals) 144.00 um (233 signals)
Router faults at the north pins               87                      0
Global route overflow                         1,097 tracks            15 tracks
============================================= ======================= =====================

Tf was first sized for P2's and P3's buses counted apart. In the netlist they
share 20 nets, so Tf is 5.76 um narrower.

Utilization
-----------

The top reaches 28.3% against the 62% target, and the outline can't close
that gap. T can't be narrower than the presence map with its halo, and it is
as tall as a partition. The same script on a 1,660.32 x 850.50 um stand-in
gives 34.9%, and no partition shape of the first-cut area gives more than
about 59%. The cause is the top's size. It synthesized to about a third of the
20,000 cells planned.

Not run or not checked
----------------------

The sign-off commands were not run on this layout. An early sign-off run could not read the DEF as configured, because the grid's
vias use the kit's ``viaTop1Array`` and ``viaTop2Array`` rules, which the
platform's technology LEF names differently. With the kit's LEFs named for it
in a scratch copy of the configuration, ``constrained`` and ``exceptions``
passed in both modes, and ``sdc`` failed only where the configuration has no
``[[timing.port]]`` entry (the scan, test, clock and reset ports, and every
port in shift) and on the stand-in views' derates. The 0.33% IR figure assumes
100 mW for each partition. The layout picture shows outlines only, and no
congestion map was drawn. The tree did not see any clock latency inside the
partitions, since the stand-in views carry none.
