Bus plan
========

Every top-level bus of ``presence_engine`` runs in the top's own area: T under
the notch, Tf at the foot of the vertical arm, and the two channels, Ch
between P1 and P2 and Cv along the vertical arm's inner edge. The partitions'
link, result, configuration, reset and scan pins sit at the north end of their
east edges, which the mirroring turns to face T (P0 and P1), Tf (P2) or Cv
(P3). No bus crosses a partition, so the plan has no feedthroughs.

The figures below are measured on run 005, the top routed and filled in
``build/presence_engine`` on the routed partition of 2,327.04 x 892.08 um and
its own timing views. They come from its routed DEF, counted by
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
     - T's north edge (x 2742 to 2869 um), then up to 147 um south to the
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
       pins (y 1830 to 2142 um)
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
them: P0's and P1's in T, P2's and P3's in Tf (one of P2's 84 registers lies
just south of Tf's edge, in T).

=================== ========= ========================================
Unit                Registers Placed
=================== ========= ========================================
cube input          65        T, x 2472 to 2869, y 745 to 881
link station, P0    84        T, x 2791 to 2909, y 548 to 748
link station, P1    84        T, x 2337 to 2392, y 552 to 726
link station, P2    84        Tf and T, x 2337 to 2420, y 824 to 1217
link station, P3    84        Tf, x 2337 to 2415, y 1092 to 1304
reset pipeline      8         4 in T and 4 in Tf, y 820 to 1096
bus slave           154       120 in T and 34 in Tf, y 696 to 964
zone stream         72        T, x 2399 to 2621, y 438 to 748
=================== ========= ========================================

The plan put the zone stream's output register in Tf. The placer put it in T,
up to 454 um south of Tf, and the path to the west pins runs on through the
port strip. That stretch is short next to the 2.3 mm through Ch, so we keep
it as placed.

The west pins are a partition's width from T, so each has a buffer at its
pin, in the strip of rows at the mouth of Ch that the Floorplan document
describes. The 139 nets through Ch therefore run from those buffers to T and
Tf, and ``bus_wiring.py`` counts them as other top nets. The strip is fenced,
so nothing but the 138 port buffers stands in Ch (``axi_clk`` goes to its
tree unbuffered).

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
each partition's row. The west bus counts the nets between the pins and the
port buffers.

================================= ====== ====== ====== ====== =========
Bus                               Metal2 Metal3 Metal4 Metal5 TopMetal1
================================= ====== ====== ====== ====== =========
cube                              0.79   0.58   0.62   0.17   0
link and credit, P0               0.57   7.68   1.07   9.58   0
link and credit, P1               1.11   2.99   0.89   0.20   0
link and credit, P2               0.95   3.04   2.12   0.47   0
link and credit, P3               26.19  1.88   29.03  1.78   0
result, P0                        0.06   3.36   0.09   0.99   0.01
result, P1                        0.12   0.32   0.21   0.03   0
result, P2                        0.06   0.82   1.21   0.60   0
result, P3                        1.85   0.54   13.47  1.04   0
AXI4-Lite, zone stream, zone_irq  0.53   3.34   0.78   6.53   0.07
reset, configuration and scan, P0 0.35   0.92   3.50   14.52  0
reset, configuration and scan, P1 1.02   1.21   7.17   7.60   0
reset, configuration and scan, P2 3.47   1.31   11.93  4.23   0
reset, configuration and scan, P3 8.84   0.59   11.83  1.11   1.30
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
     - 56
     - 52%
   * -
     -
     - Metal5
     - 108
     - 83
     - 77%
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
     - 45
     - 49%
   * -
     -
     - Metal4
     - 91
     - 62
     - 68%
   * -
     -
     - TopMetal1
     - 12 of 19
     - 2
     - 17%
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
     - 52
     - 17%
   * -
     -
     - Metal4
     - 301
     - 119
     - 40%
   * -
     -
     - TopMetal1
     - 53 of 64
     - 7
     - 13%
   * -
     -
     - all
     - 655
     - 178
     - 27%

Ch carries the 139 routed west signals at every cut, 64% of its 216 tracks,
against the 149 of 216 (69%) that we sized it for. The router put more of them
on Metal5 than on Metal3, which takes Metal5 alone to 77%. The channel as a
whole stays under the 70% at which the plan would move a bus, and the global
route shows no overflow in Ch, so we leave the bus where it is. Should a later
netlist fill Ch further, the pins' order on the west edge can even out the
two layers before anything else moves.

Cv carries 109 of P3's signals (67 link, 17 result, 24 reset, configuration and
scan, and the clock) against the 126 of the netlist estimate, because the 16
open result bits and the two scan links between P3's own chains never leave
P3's pins. The 24 include the configuration and ``test_mode`` nets that P3
shares with P1 and P2.
Cv is at 56% of its free tracks, against the 70% it was sized for. Its two
supply straps take 7 of the 19 TopMetal1 tracks.

Tf holds the P2 and P3 stations in a strip of rows, so most of the buses that
pass through it end there. Its busiest cut, at y = 1186 um, crosses 178 nets,
of which 125 reach no partition or port, such as the stations' feeds and the
nets from the port strip. That is 27% of Tf's tracks.

Global route
------------

Both global routes of run 005, before and after the repairs on the global
routes, end with no gcell edge over its adjusted capacity, and the detailed
route finishes with no violation. The router names T's north-west corner,
x 2347 to 2376 and y 864 to 893 um, as its tightest area, at 113% of what
detailed routing can fill. That is where the west bus turns south past P1's
pins.

The corner took three changes to clear, all in the flow scripts. The rails
meet the TopMetal1 straps through four cuts a row instead of a stack the
strap's width, there are no TopMetal1 straps along P1's pins and over Tf's
bus part, and Metal2 keeps back a quarter of its tracks for pin access
instead of 30%. Before them the same route ended 1 to 16 tracks over.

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
has no routed nets. For run 005 it ran without the report, since there was
none.

Open points
-----------

* ``result_data[15:0]`` of every partition is open at the top. If the SoC is
  ever to read the frame power, these 64 nets add 16 signals to Cv and bring it
  to about 65%.
* The zone stream's output register sits in T rather than in Tf.
* The nets from the port strip to T cross Ch with no repeater. Sign-off's
  slew and capacitance checks pass on run 005 with their drivers sized, but a
  longer partition would need repeater rows along Ch.
