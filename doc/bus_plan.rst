Bus plan
========

Every top-level bus of ``presence_engine`` runs in the top's own area: T under
the notch, Tf at the foot of the vertical arm, and the two channels, Ch
between P1 and P2 and Cv along the vertical arm's inner edge. The partitions'
link, result, configuration, reset and scan pins sit at the north end of their
east edges, which the mirroring turns to face T (P0 and P1), Tf (P2) or Cv
(P3). No bus crosses a partition, so the plan has no feedthroughs.

The figures below are measured on the top routed and filled in
``build/presence_engine`` at commit ``a0240c1``, on the routed partition of
2,327.04 x 892.08 um with timing views written from its extracted wires. They
come from its routed DEF, counted by
``scripts/bus_wiring.py`` as shown at the end. The first estimates, from the
netlist, are in the Floorplan document.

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
     - T's north edge (x 2742 to 2869 um), then up to 91 um south to the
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
       pins (y 1842 to 2142 um)
     - one, in Tf
   * - result, P0 to P3
     - 33 (17 routed)
     - reverse of the partition's link, through the same station
     - the link's station
   * - AXI4-Lite, zone stream, ``zone_irq``
     - 149 (139 routed)
     - west edge at the mouth of Ch, a buffer for each pin in the port strip,
       then east through the 2.3 mm of Ch into T's north-west corner and Tf
       to the bus slave and the zone stream
     - port buffers in the strip, zone stream output register in T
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
cube input          65        T, x 2494 to 2868, y 801 to 881
link station, P0    84        T, x 2611 to 2939, y 529 to 752
link station, P1    84        T, x 2337 to 2389, y 533 to 741
link station, P2    84        Tf, x 2337 to 2415, y 930 to 1213
link station, P3    84        Tf, x 2338 to 2421, y 1108 to 1304
reset pipeline      8         2 in T and 6 in Tf, y 843 to 1115
bus slave           154       114 in T and 40 in Tf, y 726 to 975
zone stream         72        T, x 2382 to 2619, y 431 to 764
=================== ========= ========================================

The plan put the zone stream's output register in Tf. The placer put it in T,
up to 461 um south of Tf, and the path to the west pins runs on through the
port strip. That stretch is short next to the 2.3 mm through Ch, so we keep
it as placed.

The west pins are a partition's width from T, so each has a buffer at its
pin, in the strip of rows at the mouth of Ch that the Floorplan document
describes. The 139 nets through Ch therefore run from those buffers to T and
Tf, and ``bus_wiring.py`` counts them as other top nets. The strip is fenced,
so nothing but buffers stands in Ch. These are the 138 port buffers and three
more that timing repair put in the strip behind the buffers of ``axi_rst_n``
(two) and ``s_axi_wvalid`` (one). ``axi_clk`` crosses Ch unbuffered, to a
delay cell at T's north-west corner ahead of its tree.

The configuration pins (17 of them) and ``test_mode`` hang on nets that two,
three or all four partitions share, one buffered net for each group of
partitions. Such a net runs from the control registers in T through Tf and up
Cv, so it shows in Cv and in the routed length of every partition that it
reaches. The settings
change only while the engine is stopped, and ``test_mode`` is static.

Layers
------

The routed length of each bus, in mm, is the sum of its wires on each layer.
A partition's bus counts only the nets that reach its pins, from the station
or the last buffer onwards, and the shared configuration nets count once in
each partition's row. The west bus counts the nets between the pins and the
port buffers.

================================= ====== ====== ====== ====== =========
Bus                               Metal2 Metal3 Metal4 Metal5 TopMetal1
================================= ====== ====== ====== ====== =========
cube                              0.57   0.52   0.36   0.15   0
link and credit, P0               0.64   7.95   0.93   7.49   0
link and credit, P1               1.18   2.59   0.95   0.28   0
link and credit, P2               1.06   2.98   0.83   0.24   0
link and credit, P3               30.97  2.05   24.18  1.68   0
result, P0                        0.15   2.71   0.49   3.09   0.02
result, P1                        0.12   0.35   0.44   0.03   0
result, P2                        0.01   1.06   1.36   0.24   0
result, P3                        1.40   0.38   13.96  1.11   0
AXI4-Lite, zone stream, zone_irq  0.52   3.09   0.53   5.35   0
reset, configuration and scan, P0 0.39   1.72   4.19   14.02  0.69
reset, configuration and scan, P1 1.44   1.40   8.38   5.07   0.70
reset, configuration and scan, P2 2.81   0.71   13.34  4.76   0
reset, configuration and scan, P3 4.54   0.39   16.56  1.78   0
================================= ====== ====== ====== ====== =========

The buses follow the layers that the plan gives them. The cube bus leaves its
Metal2 and Metal4 pins on all four layers, south to its register. P0's, P1's
and P2's links run east or west to their partitions mostly on Metal3 and
Metal5, the partitions' pin layers. P3's buses climb Cv on Metal2 and Metal4
and turn onto Metal3 and Metal5 only near the pins. The nets through Ch run
on Metal3 and Metal5. The router keeps TopMetal1 off the partitions, whose
grid uses it.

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
     - 108
     - 50
     - 46%
   * -
     -
     - Metal5
     - 108
     - 89
     - 82%
   * -
     -
     - both
     - 216
     - 139
     - 64%
   * - Cv
     - P3's link, result, reset, configuration and scan, and its clock
     - Metal2
     - 91
     - 48
     - 53%
   * -
     -
     - Metal4
     - 91
     - 60
     - 66%
   * -
     -
     - TopMetal1
     - 12 of 19
     - 1
     - 8%
   * -
     -
     - all
     - 194
     - 109
     - 56%
   * - Tf
     - P2's and P3's buses north, the west bus, the stations' feeds
     - Metal2
     - 301
     - 39
     - 13%
   * -
     -
     - Metal4
     - 301
     - 150
     - 50%
   * -
     -
     - TopMetal1
     - 53 of 64
     - 14
     - 26%
   * -
     -
     - all
     - 655
     - 204
     - 31%

Ch carries the 139 routed west signals at every cut, 64% of its 216 tracks,
against the 149 of 216 (69%) that we sized it for. The router put more of them
on Metal5 than on Metal3, which takes Metal5 alone to 82%. The channel as a
whole stays under the 70% at which the plan would move a bus, and the global
route's one overflowing gcell edge lies in T's north-west corner, where the
bus leaves Ch (see below), so we leave the bus where it is. Should a later
netlist fill Ch further, the pins' order on the west edge can even out the
two layers before anything else moves.

Cv carries 109 of P3's signals (67 link, 17 result, 24 reset, configuration and
scan, and the clock) against the 126 of the netlist estimate, because the 16
open result bits and the two scan links between P3's own chains never leave
P3's pins. The 24 include 13 configuration and ``test_mode`` nets that P3
shares with P2. Three of them also reach P1, and one of these
(``cfg_chirps[7]``) reaches P0 as well.
Cv is at 56% of its free tracks, against the 70% it was sized for. Its two
supply straps take 7 of the 19 TopMetal1 tracks.

Tf holds the P2 and P3 stations in a strip of rows, so most of the buses that
pass through it end there. Its busiest cut, at y = 934 um just north of T,
crosses 204 nets, of which 183 reach no partition or port, such as the
stations' feeds, the bus slave's own nets and the nets from the port strip.
That is 31% of Tf's tracks.

Global route
------------

Both global routes, before and after the repairs on the global routes, end
with one gcell edge one track over its adjusted capacity on Metal2, and the
router notes that the edge still has free tracks, since Metal2 keeps back a
quarter of its tracks for pin access. The congestion report keeps the second
route's edge. It lies at T's north-west corner on the edge with Tf and Ch, at
x 2325.6 to 2332.8 um and y 885.6 to 892.8 um, with 17 wires on 16 tracks.
Seven of its nets cross Ch from the port strip and five carry the bus slave's
address registers. The others are ``axi_clk`` and the shared ``test_mode`` and
``cfg_chirps[7]`` nets. The detailed route
finishes with no violation.

The router names x 2376 to 2405 and y 878 to 907 um as its tightest area, at
116% of what detailed routing can fill after the first global route and 114%
after the second. The area spans T's north edge into Tf among the bus slave's
registers, where most of the nets from the port strip end.

The corner took three changes to clear on the earlier layout, all in the flow
scripts. The rails meet the TopMetal1 straps through four cuts a row instead
of a stack the strap's width, there are no TopMetal1 straps along P1's pins
and over Tf's bus part, and Metal2 keeps back a quarter of its tracks for pin
access instead of 30%. Before them the route ended 1 to 16 tracks over, and
after them with none. On this layout one track remains.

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
and optionally the congestion report, which the router writes only when some
gcell overflows. It works out the regions from the die outline and the
partitions' places, and exits non-zero on a DEF that it can't read or that
has no routed nets. For the figures above it ran with the report, which
places the overflowing gcell edge and sorts its nets by bus.

Open points
-----------

* ``result_data[15:0]`` of every partition is open at the top. If the SoC is
  ever to read the frame power, these 64 nets add 16 signals to Cv and bring it
  to about 65%.
* The zone stream's output register sits in T rather than in Tf.
* The nets from the port strip to T cross Ch with no repeater. Sign-off's
  slew and capacitance checks passed on run 005 with their drivers sized, and
  their result on this layout is still to be read. A longer partition would
  need repeater rows along Ch.
