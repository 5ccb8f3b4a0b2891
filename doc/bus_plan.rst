Bus plan
========

Every top-level bus of ``presence_engine`` runs in the top's own area: T under
the notch, Tf at the foot of the vertical arm, and the two plain channels, Ch
between P1 and P2 and Cv along the vertical arm's inner edge. The partitions'
link, result, configuration, reset and scan pins sit at the north end of their
east edges, which the mirroring turns to face T (P0 and P1), Tf (P2) or Cv
(P3). No bus crosses a partition, so the plan has no feedthroughs.

The figures below are measured on run 002, run B (the top RTL at commit
792bd67, routed and filled on the abstract of the partition's trial layout,
with stand-in partition timing). They come from its routed DEF and its global
route congestion report, counted by ``scripts/bus_wiring.py`` as shown at the
end. The first estimates, from the netlist, are in the Floorplan document.

Buses
-----

A signal counts once for each net that reaches the bus's pins. The result
links have 33 pins, but the top reads only ``result_valid`` and the 8-frame
mean in ``result_data[31:16]``, so synthesis leaves bits 15:0 open and 17 wires
are routed. On the west edge, ``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``
and both ``prot`` buses are unused inputs, which leaves 139 routed signals of
149 pins.

.. list-table::
   :header-rows: 1
   :widths: 22 10 50 18

   * - Bus
     - Signals
     - Path
     - Stations
   * - cube
     - 67
     - T's north edge (x 1695 to 1822 um), then up to 115 um south to the
       cube input register in T's north half
     - none, the cube input register sits at the pins
   * - link and credit, P0
     - 67
     - station in T's north half, east to P0's pins on T's east edge
     - one, in T
   * - link and credit, P1
     - 67
     - station along T's west side, west to P1's pins on T's west edge
     - one, in T
   * - link and credit, P2
     - 67
     - T's north-west corner north into Tf, station in Tf, west to P2's pins
       on Tf's west edge
     - one, in Tf
   * - link and credit, P3
     - 67
     - T's north-west corner into Tf, station in Tf, then north in Cv to P3's
       pins (y 2245 to 2565 um)
     - one, in Tf
   * - result, P0 to P3
     - 33 (17 routed)
     - reverse of the partition's link, through the same station
     - the link's station
   * - AXI4-Lite, zone stream, ``zone_irq``
     - 149 (139 routed)
     - west edge at the mouth of Ch, east through Ch into Tf, then south into
       T's north-west corner to the bus slave and the zone stream
     - zone stream output register, in T
   * - reset, configuration and scan
     - 26 each
     - with the partition's link, from the reset pipeline, the control
       registers and the top's scan segments
     - reset pipeline, two stages in T and Tf

Each partition has one register station on its link, credit and result path,
so all four links have the same latency. The stations sit where the plan puts
them: P0's and P1's in T, P2's and P3's in Tf.

=================== ========= ========================================
Unit                Registers Placed
=================== ========= ========================================
cube input          65        T, x 1447 to 1817, y 983 to 1092
link station, P0    84        T, x 1363 to 1904, y 722 to 956
link station, P1    84        T, x 1290 to 1351, y 733 to 930
link station, P2    84        Tf, x 1290 to 1361, y 1123 to 1459
link station, P3    84        Tf, x 1290 to 1363, y 1119 to 1512
reset pipeline      8         4 in T and 4 in Tf, y 919 to 1179
bus slave           153       138 in T and 15 in Tf, y 677 to 1130
zone stream         72        T, x 1309 to 1512, y 541 to 975
=================== ========= ========================================

The plan put the zone stream's output register in Tf. The placer put it in T,
at y 877 to 956, 144 to 223 um below Tf, and repair buffers carry
``zone_data`` to the west pins. The path is short next to the 1.28 mm run through Ch, so we
keep it as placed.

The configuration pins (17 of them) and ``test_mode`` hang on nets that two or
three partitions share, one buffered net for each group of partitions. Such a
net runs from the control registers in T through Tf and up Cv, so it shows in
Cv and in the routed length of every partition that it reaches. The settings
change only while the engine is stopped, and ``test_mode`` is static.

Layers
------

The routed length of each bus, in mm, is the sum of its wires on each layer.
A partition's bus counts only the nets that reach its pins, from the station
or the last buffer onwards, and the shared configuration nets count once in
each partition's row.

================================= ====== ====== ====== ====== =========
Bus                               Metal2 Metal3 Metal4 Metal5 TopMetal1
================================= ====== ====== ====== ====== =========
cube                              0.64   0.60   2.39   0.56   0
link and credit, P0               0.07   0.94   0.23   0.59   0
link and credit, P1               0.42   1.82   0.67   0.26   0
link and credit, P2               0.47   1.60   0.79   0.38   0
link and credit, P3               38.05  1.93   31.78  1.77   1.03
result, P0                        0.05   1.00   0.96   10.79  0.04
result, P1                        0.01   0.09   0.76   0.47   0
result, P2                        0.20   0.19   2.13   0.43   0
result, P3                        7.81   0.18   10.89  0.77   0
AXI4-Lite, zone stream, zone_irq  7.59   79.07  20.12  103.68 1.16
reset, configuration and scan, P0 0.50   4.03   2.47   11.11  0
reset, configuration and scan, P1 6.71   1.41   15.35  5.81   0
reset, configuration and scan, P2 8.83   1.09   20.25  2.98   1.47
reset, configuration and scan, P3 9.88   0.74   24.30  2.03   1.47
================================= ====== ====== ====== ====== =========

The buses follow the layers that the plan gives them. The cube bus leaves its
Metal2 and Metal4 pins mostly on Metal4, south to its register. P0's, P1's and
P2's links run east or west to their partitions mostly on Metal3, with Metal5
the other pin layer of the partitions. P3's buses climb Cv on Metal2 and
Metal4, with a few nets on TopMetal1, and turn onto Metal3 and Metal5 only
near the pins, for about 55 um a net. The west bus runs along Ch on Metal3 and Metal5. The
router keeps TopMetal1 off the partitions, whose grid uses it.

Channels
--------

We count the nets that cross cut lines laid across each channel's buses, nine
of them evenly spaced along the channel, and give the worst. The tracks are
the preferred-direction tracks of each layer across the channel, and a track
under a supply strap at the cut is not free. Ch carries its bus west on the
horizontal layers, and Cv and Tf carry theirs north on the vertical ones.

.. list-table::
   :header-rows: 1
   :widths: 10 36 16 14 14 10

   * - Channel
     - Buses
     - Layer
     - Free tracks
     - Nets at the worst cut
     - Use
   * - Ch
     - AXI4-Lite, zone stream, ``zone_irq``
     - Metal3
     - 109
     - 57
     - 52%
   * -
     -
     - Metal5
     - 109
     - 81
     - 74%
   * -
     -
     - both
     - 218
     - 139
     - 64%
   * - Cv
     - P3's link, result, reset, configuration and scan, and its clock
     - Metal2
     - 91
     - 51
     - 56%
   * -
     -
     - Metal4
     - 91
     - 56
     - 62%
   * -
     -
     - TopMetal1
     - 11 of 19
     - 2
     - 18%
   * -
     -
     - all
     - 193
     - 109
     - 56%
   * - Tf
     - P2's and P3's buses north, the west bus, the stations' feeds
     - Metal2
     - 301
     - 63
     - 21%
   * -
     -
     - Metal4
     - 301
     - 105
     - 35%
   * -
     -
     - TopMetal1
     - 37 of 63
     - 5
     - 14%
   * -
     -
     - all
     - 639
     - 173
     - 27%

Ch carries the 139 routed west signals at every cut, 64% of its 218 tracks,
against the 149 of 216 (69%) that we sized it for. The router put more of them
on Metal5 than on Metal3, which takes Metal5 alone to 74%. The channel as a
whole stays under the 70% at which the plan would move a bus, and the global
route shows no overflow in Ch, so we leave the bus where it is. Should a later
netlist fill Ch further, the pins' order on the west edge can even out the
two layers before anything else moves.

Cv carries 109 of P3's signals (67 link, 17 result, 24 reset, configuration and
scan, and the clock) against the 126 of the netlist estimate, because the 16
open result bits and the two scan links between P3's own chains never leave
P3's pins. The 24 include the 18 configuration and ``test_mode`` nets that P3
shares with P2, and most of them with P1 as well. Cv is at 56% of its free tracks, or 59% on Metal2
and Metal4 alone, against the 70% it was sized for. Its two supply straps
take 8 of the 19 TopMetal1 tracks.

Tf holds the P2 and P3 stations in a strip of rows, so most of the buses that
pass through it end there. Its busiest cut, at y = 1399 um, crosses 173 nets,
of which 114 reach no partition or port, such as the stations' feeds through
repair buffers and the clock tree. That is 27% of Tf's tracks, well under the 233 signals that the
netlist count gave, because those were counted for the whole of both vertical
buses.

Global route
------------

The global route of the same run ends with 10 gcell edges over their adjusted
capacity, by one track each, and every one of them has free tracks left. The
detailed route finishes with no violation. The report lists 7 gcells, all
vertical congestion in T.

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 44

   * - Place
     - Gcells
     - Tracks over
     - Nets through them
   * - T, north-west corner, x 1281.6 to 1332.0, y 1080.0 to 1101.6
     - 6
     - 9
     - west bus 47, configuration nets of P1 to P3 12, other top nets 11
   * - T, west side, x 1296.0 to 1303.2, y 842.4 to 849.6
     - 1
     - 1
     - west bus 10, configuration nets of all four partitions, P1's link 1,
       other top nets 12

The corner is where the west bus turns south out of Tf towards the bus slave
and the zone stream, and where the shared configuration nets turn north
towards Tf. Nothing overflows in Ch, Cv or Tf. The router names the mouth of
Ch, x 0 to 28.8 and y 1108.8 to 1137.6, as its tightest area, at 100% of what
detailed routing can fill, since the 149 west pins sit one track apart there.

Feedthroughs
------------

No bus crosses a partition, and none has a feedthrough. On the routed DEF the
top has no signal wire more than 1 um inside any of the four partitions, and
the wires that end on a partition's pins stop at its edge.

Reproducing the figures
-----------------------

::

    python3 scripts/bus_wiring.py build/presence_engine/5_final.def \
        build/clutter_partition/clutter_partition.lef \
        build/presence_engine/reports/4_route_congestion.rpt

The script takes any routed DEF of the top, the partition's LEF for its size,
and optionally the congestion report. It works out the regions from the die
outline and the partitions' places, and exits non-zero on a DEF that it can't
read or that has no routed nets. It was run on run 002's DEF and report, since
the flow's own ``build/presence_engine`` had not been routed when this was
written.

Open points
-----------

* Every figure comes from one run on the partition's trial abstract with
  stand-in timing views, before the real partition was laid out. The counts of
  nets and tracks do not depend on the partition's timing, but the stations'
  places and the repair buffers do, so the tables must be measured again on the
  first top built on the partition's own views.
* ``result_data[15:0]`` of every partition is open at the top. If the SoC is
  ever to read the frame power, these 64 nets add 16 signals to Cv and bring it
  to about 65%.
* The zone stream's output register sits in T rather than in Tf.
