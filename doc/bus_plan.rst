Bus plan
========

Every top-level bus of ``presence_engine`` runs in the top's own area: T under
the notch, Tf at the foot of the vertical arm, and the two channels, Ch
between P1 and P2 and Cv along the vertical arm's inner edge. The partitions'
link, result, configuration, reset and scan pins sit at the north end of their
east edges, which the mirroring turns to face T (P0 and P1), Tf (P2) or Cv
(P3). No bus crosses a partition, so the plan has no feedthroughs.

The figures below are measured on the top of run record 017, with T
794.40 um wide, routed and filled at commit ``acca5fa``, on the routed
partition of 2,287.20 x 892.08 um with timing views written from its
extracted wires. They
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
     - T's north edge (x 2697 to 2824 um), then up to 94 um south to the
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
     - reset pipeline, two stages in T

Each partition has one register station on its link, credit and result path,
so all four links have the same latency. The stations sit where the plan puts
them: P0's and P1's in T, P2's and P3's in Tf.

=================== ========= ==================================================
Unit                Registers Placed
=================== ========= ==================================================
cube input          65        T, x 2427 to 2830, y 798 to 881
link station, P0    84        T, x 2747 to 2907, y 563 to 752
link station, P1    84        T, x 2300 to 2396, y 541 to 767
link station, P2    84        83 in Tf and 1 in T, x 2357 to 2413, y 866 to 1217
link station, P3    84        Tf, x 2367 to 2412, y 945 to 1304
reset pipeline      8         T, x 2334 to 2709, y 771 to 866
bus slave           154       T, x 2297 to 2392, y 476 to 885
zone stream         72        T, x 2367 to 2525, y 393 to 722
=================== ========= ==================================================

The plan put the zone stream's output register in Tf. The placer put it in T,
up to 499 um south of Tf, and the path to the west pins runs on through the
port strip. That stretch is short next to the 2.3 mm through Ch, so we keep
it as placed.

The west pins are a partition's width from T, so each has a buffer at its
pin, in the strip of rows at the mouth of Ch that the Floorplan document
describes. These buffers are repeaters that the bus needs, because the SoC's
driver can't drive a net the length of Ch: without them, sign-off failed the
west inputs of run 005 on capacitance and slew (Floorplan, Port strip). The
139 nets through Ch therefore run from those buffers to T and Tf, and
``bus_wiring.py`` counts them as other top nets. The strip is fenced, so
nothing but buffers stands in Ch. Placement puts 138 port buffers there.
Timing repair then rebuilds some of the nets at their source end, so the
routed strip holds 144 buffers, 101 of the port buffers and 43 from the
repairs, all on the nets that cross Ch. ``axi_clk`` crosses Ch unbuffered, to
a delay cell in T's west part ahead of its tree.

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
cube                              0.45   1.18   0.31   0      0
link and credit, P0               0.59   7.82   0.79   7.63   0.00
link and credit, P1               0.90   3.87   0.84   1.44   0.00
link and credit, P2               0.80   5.86   2.46   1.32   0
link and credit, P3               28.08  2.55   26.55  4.98   0
result, P0                        0.04   2.81   0.19   1.90   0.02
result, P1                        0.14   0.32   0.32   0.03   0
result, P2                        0.05   1.24   2.11   0.69   0
result, P3                        0.39   0.47   14.58  1.27   0
AXI4-Lite, zone stream, zone_irq  0.45   2.50   0.65   4.89   0.10
reset, configuration and scan, P0 2.30   1.47   13.62  14.66  0.01
reset, configuration and scan, P1 3.29   1.78   11.68  6.50   0.00
reset, configuration and scan, P2 4.52   1.65   22.58  9.55   0.00
reset, configuration and scan, P3 5.59   1.79   25.85  9.03   0
================================= ====== ====== ====== ====== =========

The buses follow the layers that the plan gives them. The cube bus leaves its
Metal2 and Metal4 pins on Metal2 to Metal4, mostly on Metal3, which spreads it
along T's north edge to its register.
P0's, P1's and P2's links run east or west to their partitions mostly on
Metal3 and Metal5, the partitions' pin layers. P2's station stands in Tf's
strip of rows, east of the bus part, so its link also takes Metal4 along Tf
before it turns west. P3's buses climb Cv on Metal2 and Metal4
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
     - 45
     - 49%
   * -
     -
     - Metal4
     - 91
     - 63
     - 69%
   * -
     -
     - TopMetal1
     - 11 of 19
     - 1
     - 9%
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
     - 54
     - 18%
   * -
     -
     - Metal4
     - 301
     - 135
     - 45%
   * -
     -
     - TopMetal1
     - 52 of 63
     - 4
     - 8%
   * -
     -
     - all
     - 654
     - 191
     - 29%

Ch carries the 139 routed west signals at every cut, 64% of its 216 tracks,
against the 149 of 216 (69%) that we sized it for. The router put more of them
on Metal5 than on Metal3, which takes Metal5 alone to 82%. The channel as a
whole stays under the 70% at which the plan would move a bus, and the global
route has no overflow in it, so we leave the bus where it is. Should a later
netlist fill Ch further, the pins' order on the west edge can even out the
two layers before anything else moves.

Cv carries 109 of P3's signals (67 link, 17 result, 24 reset, configuration and
scan, and the clock) against the 126 of the netlist estimate, because the 16
open result bits and the two scan links between P3's own chains never leave
P3's pins. Of the 24, 18 also reach P2, 9 reach P1 and 10 reach P0 (the
configuration nets, ``scan_en`` and ``test_mode``, which the partitions
share). P2 and P3 also share one clock net. Cv is at 56% of its free tracks,
against the 70% it was sized for. Its two supply straps take 8 of the 19
TopMetal1 tracks.

Tf holds the P2 and P3 stations in a strip of rows, so most of the buses that
pass through it end there. Its busiest cut, at y = 1,102 um, 210 um north of
T, crosses 191 nets, of which 119 reach no partition or port. Nearly all of
those are the two stations' feeds and clocks. That is 29% of Tf's tracks.

Global route
------------

Both global routes, before and after the repairs, end with no overflow on
any layer, so the router writes no congestion report. The detailed route
finishes with no violation. The router names x 2304.0 to 2332.8 um and
y 820.8 to 849.6 um as its tightest area after the first global route, and
x 2289.6 to 2318.4 um at the same height after the second, each at 110% of
what detailed routing can fill, with no part of the die above 100%. That area
lies in T's north-west corner, beside P1's pins and just south of the strip
kept free of cells, where the west bus turns south into T past the bus
slave's registers. On the top of run record 013 the same corner stood at 116%
and 115%, and until then the tightest area was the west end of Ch, at 107%.
Run record 017 has the congestion map, estimated from the router's guides,
with no edge over its tracks.

Until commit ``d894d36`` both global routes left one Metal2 gcell edge one
track over at T's north-west corner (x 2325.6 to 2332.8 um, y 885.6 to
892.8 um, 17 wires on 16 tracks). The bus slave's address registers were
placed hard against P1's corner, whose gcells P1 half covers, and the west
bus turned south into T right there. The placement now keeps cells out of
a strip 20 um wide along P1's east edge, from 20 um below its corner up to
P2, and the turn spreads over the next gcells.

The corner had taken three earlier changes, all in the flow scripts. The
rails meet the TopMetal1 straps through four cuts a row instead of a stack
the strap's width, there are no TopMetal1 straps along P1's pins and over
Tf's bus part, and Metal2 keeps back a quarter of its tracks for pin access
instead of 30%. Before them the route ended 1 to 16 tracks over.

Feedthroughs
------------

No bus crosses a partition, and none has a feedthrough. On the routed DEF the
top has no signal wire more than 1 um inside any of the four partitions, and
the wires that end on a partition's pins stop at its edge.

Reproducing the figures
-----------------------

::

    python3 scripts/bus_wiring.py build/presence_engine/5_final.def \
        build/clutter_partition/clutter_partition.lef

The script takes any routed DEF of the top, the partition's LEF for its size,
and optionally the congestion report, which the router writes only when some
gcell overflows. It works out the regions from the die outline and the
partitions' places, and exits non-zero on a DEF that it can't read or that
has no routed nets. Given the report, it places each overflowing gcell edge
and sorts its nets by bus. The figures above needed none.

Open points
-----------

* ``result_data[15:0]`` of every partition is open at the top. If the SoC is
  ever to read the frame power, these 64 nets add 16 signals to Cv and bring it
  to about 65%.
* The zone stream's output register sits in T rather than in Tf.
* The nets from the port strip to T cross Ch with no repeater. Sign-off's
  slew and capacitance checks (``electrical``) pass on the top of run record
  013 with their drivers sized, and on the top of release 1.2 (record 019),
  whose Ch is 39.84 um shorter. A longer partition would need repeater rows
  along Ch.
