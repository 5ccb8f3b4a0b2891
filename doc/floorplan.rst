Floorplan
=========

Partition
---------

``clutter_partition`` is 2,287.20 um wide and 892.08 um tall. Its core lies
4.80 um inside the die's east and west edges and one row (3.78 um) inside the
north and south edges. Its five SRAMs lie against the west edge in three horizontal strips,
never rotated, each with its Metal2 pin edge facing logic:

================== =========================== ============ ================
SRAM               Lower left (um)             Orientation  Pin edge
================== =========================== ============ ================
``u_basis_sram_0`` 0, 773.30                   R0           south
``u_basis_sram_1`` 789.60, 773.30              R0           south
``u_basis_sram_2`` 0, 385.56                   MX           north
``u_power_sram_0`` 0, 0                        MX           north
``u_power_sram_1`` 789.60, 0                   MX           north
================== =========================== ============ ================

The floorplan script finds the SRAMs by their master and takes them in name
order, so the basis SRAMs sit in the north strip and the middle, and the power
SRAMs in the south strip. The SRAMs touch the die edges. A gap of a few microns
between an SRAM and the edge drew wires that can't route there on an earlier
trial, so there is none. The two SRAMs of a strip stand 5.12 um apart, because
the SRAM's well and Metal1 reach its edge, and abutted they break the kit's
NW.b1 and M1.b rules. All the logic lies in one region: the middle band between
the strips, which is 654.52 um tall, and the 708 um east of the strips over the
full height. The pins sit at the north end of the east edge, between 580 and
880 um, on Metal3 and Metal5, with the link and result buses in bit order.

Rows are cut 4.80 um back from every SRAM's end and 7.56 um (two rows) back
from its long edges. In front of each pin edge a 15.12 um band is a partial
placement blockage at 50%, so that cells can't crowd the Metal2 pins that the
router must reach.

Size
~~~~

The core holds the cells at global placement and the five SRAMs at 62%.
Placement keeps none of the timing-driven placer's own repairs, so the cells
at global placement are the synthesized cells with their scan flip-flops. On
the netlist of run record 017 these are 46,846 cells of 783,004 um2. With the
SRAMs' 465,903 um2 that is 1,248,907 um2, so 62% needs a core of
2,014,366 um2. The core is 884.52 um tall (see below), so it must be
2,277.33 um wide, which rounds up to 4,745 sites or 2,277.60 um. The core is
then 2,014,583 um2, and the place step logs 62.0% at global placement. With
4.80 um on each side the die is 2,287.20 um wide.

Release 1.1 kept the placer's repairs, which added about 4% of buffers and
sizing, and sized the core for 819,202 um2 of cells at global placement
(run 003). Its partition was 2,327.04 um wide, at 62.7%.

The height follows from the strips. Three strips of 118.78 um leave 654.52 um
for the middle band. The middle SRAM splits the band's west part into two
channels of about 267 um. Each channel faces two SRAM pin edges, about 300
signals going east. At a 0.42 um pitch on Metal3 and Metal5 and 70% of the
tracks, those need about 90 um, so each channel also holds rows of logic. The
width is then the core area over the core height.

Shape
~~~~~

The first cut was 1,280 x 1,100 um, with the five SRAMs stacked in one column
of 784.48 um against the west edge and logic east of it. At one lane that
shape has to grow to about 1,886 x 1,100 um. The second option is lower and
wider, with two SRAMs side by side in a strip, as above. We placed the same
netlist in both outlines, at the same core area, and routed both globally:

===================================== ===================== =====================
Figure                                1,886.40 x 1,099.98   2,327.04 x 892.08
===================================== ===================== =====================
Utilization at global placement       62.6%                 62.7%
Setup WNS after placement (slow)      +0.198 ns             +0.159 ns
Global route wire                     3.54 m                3.44 m
Gcell edges over capacity             87                    4
Setup WNS on global routes (slow)     -0.581 ns             +0.193 ns
===================================== ===================== =====================

Both are scratch runs on the RTL of the first synthesis. The lower shape
routes with less wire and almost no congested edges, because its logic forms
one block that faces all five pin edges, where the column left three long
channels that had to carry their buses east. It also helps the top, since T is
as tall as a partition: T shrinks from 0.89 mm2 to 0.72 mm2, and the vertical
arm from 2,200 um to 1,784 um of partitions. We chose the lower shape.

Power grid
~~~~~~~~~~

Metal1 rails run along the rows. TopMetal1 straps, 4 um wide with a strap of
each supply every 20 um, cross the whole partition and join the rails through
via stacks. They are the partition's supply pins, and the top's TopMetal2 grid
lands on them wherever it crosses. The LEF has no other supply pins. The grid
generator would also make pins of the SRAM grid's Metal5 straps where they end
on the west edge, which the top never joins, so the floorplan writes each
supply pin again with its TopMetal1 shapes alone. Over each SRAM, 2 um Metal5
straps at a 14 um pitch cross its upright Metal4 supply pins (``VDD!``,
``VDDARRAY!`` and ``VSS!``) and rise to the TopMetal1 straps.

The partition's share of the IR budget is 1.0% (12 mV). Nearly all of the
drop lies on the Metal1 rails between straps, in the dense datapath at the
east end, so it falls with the square of the strap pitch. With vectorless
power (0.1 activity at the inputs, 0.78 W, which is surely high) the router's
own analysis at the typical corner gave a worst drop of 46 mV (3.8%) at a
50 um pitch, 18 mV at 25 um and 12.6 mV (1.05%) at 20 um, with the
same routing and timing. These are estimates until sign-off runs the drop
with the workload's activity.

Signals route on Metal2 to Metal5, with Metal1 left to the rails and the cell
pins. Nothing of the partition's signals goes above Metal5.

Clock tree and hold
~~~~~~~~~~~~~~~~~~~

The clock tree is built after placement, with at most eight sinks on a leaf
and a skew bound of 0.15 ns. On the layout of run record 017 it reaches 6,093
sinks (6,088 flip-flops and the five SRAMs) through 1,203 buffers, 858 of them
on leaves. The SRAMs are clocked 0.45 ns ahead of the registers at the slow
corner, which the tree builder takes as skew. Their read data then has 0.45 ns
more to reach its registers, which the write side can give. At the fast
corner, where hold is repaired, the tree's delays are about half as long and
the advance is 0.2 to 0.3 ns, so the data and mask inputs need that much less
hold delay. Once the tree stands, the scan
chains are ordered again by clock leaf, so that more shift paths start and
end on one leaf (3,109 of 6,084 on record 017, against 1,603 in placement
order).

Only Metal5 crosses an SRAM, and it runs east-west, so a clock net between the
rows north and south of the middle SRAM is routed round the SRAM's east end,
which the tree builder does not see. Before the tree is built, each clock
net's pins west of that end and on the side away from its driver are moved
onto a buffer just past the end, the SRAM clock pins onto one of their own,
and the clock gates stay where placement put them until the tree stands. On
the layout of run record 023 this takes five buffers, and the registers'
clock arrival spreads over 0.27 ns at the slow corner, where release 1.2 had
0.51 ns with five nets routed round the SRAM.

Hold is repaired twice, each time to 0.03 ns and only at the ends that miss
it. The tree step works on estimated wires and took 140 hold buffers on record
017. After routing, the ECO stage times the extracted wires and repairs what
they still show, there 211 ends down to -0.263 ns with 99 delay cells.
Repairing on the global routes had taken 280 buffers for 49 such ends, and
padding every end by default 485 buffers for 11. Data nets are held to a slew
of 1.26 ns, the second-last point of the cells' delay tables, because a limit
of 0.75 ns bought only buffers.

The flow times the cells with the platform's Liberty, as sign-off does. It
keeps the technology LEF's via resistance of 20 ohms, where the platform's
estimate gives 2 ohms and had left the clock nets at a fifth of their
extracted resistance, and it reads the extracted wires with 12% more
capacitance at the slow corner and 12% less at the fast one, as sign-off
does. Final timing is read before metal fill, because the flow's extraction
of the filled layout came out 9% above sign-off's in wire capacitance. On
record 017 the flow's final setup and hold slacks are both +0.032 ns.

The fill itself cost the partition's worst path 0.039 ns, mostly through the
fill above and below its long Metal4 and Metal5 wires. Nets with under
0.15 ns of setup slack before fill therefore get no fill within 1.26 um
beside them or within 0.84 um of their footprint on the next layers, and the
filled layout of release 1.2 then reads +0.041 ns setup and +0.036 ns hold
(run record 021).

Top level
---------

The top wraps the radar front end as an L, with the notch to the north-east.
The bottom arm holds P1 in the elbow, the top's own region T, and P0 at the
east end. The vertical arm holds P2 and P3 above P1, with the plain channel Ch
between P1 and P2 and the plain channel Cv along the arm's inner edge. Tf is a
short stretch of top logic at the foot of the vertical arm, between T and Cv.
Coordinates are in microns from the outer corner at the south-west.

The outline is not typed in. ``flow/presence_engine/floorplan.tcl`` reads the
partition's size and pin reach from its LEF, the SRAM sizes from theirs and the
cell area from the synthesized netlist with its scan flops, and works out every
region from them. When the partition changes shape, the L follows on the next
run.

Regions
~~~~~~~

The table gives the regions for the routed partition of 2,287.20 x 892.08 um,
whose pins reach 312.16 um down its east edge, as built by the top's flow
(run record 017).

======= ========================================= ====================================================
Region  Box                                       Contents
======= ========================================= ====================================================
P1      0, 0 to 2287.20, 892.08                   ``u_partition_1``, R0
T       2287.20, 0 to 3081.60, 892.08             top logic, presence map, zone table
P0      3081.60, 0 to 5368.80, 892.08             ``u_partition_0``, MY
Ch      0, 892.08 to 2287.20, 937.44              AXI4-Lite, zone stream and ``zone_irq`` bus, port strip
Tf      2287.20, 892.08 to 2431.20, 1311.66       buses of P2 and P3, with rows only in the station strip from x 2367.36
P2      0, 937.44 to 2287.20, 1829.52             ``u_partition_2``, MX
P3      0, 1829.52 to 2287.20, 2721.60            ``u_partition_3``, MX
Cv      2287.20, 1311.66 to 2330.40, 2721.60      P3's buses, no rows
======= ========================================= ====================================================

The die is the polygon (0, 0) (5368.80, 0) (5368.80, 892.08) (2431.20,
892.08) (2431.20, 1311.66) (2330.40, 1311.66) (2330.40, 2721.60) (0,
2721.60). It covers 9.10 mm2 of a 14.61 mm2 bounding box, so the notch is
37.8% of the box. The low, wide partition makes the bottom arm long and the
vertical arm short, which is why the notch comes out a little under the 40%
of the first cut.

Sizes and margins
~~~~~~~~~~~~~~~~~

All sizes snap to the 0.48 um site in x and the 3.78 um row in y.

T is as tall as the partitions, since it fills the bottom arm between P1 and
P0. Its width is the presence map's 784.48 um plus a gap of at least 3.04 um on
each side, rounded up so that P0's west edge lies on the router's gcell grid of
7.2 um (15 Metal2 pitches). The presence map and its gaps need 790.56 um, which
would leave P0's west edge 3.36 um past a gcell line, so T is 794.40 um wide,
with the presence map 5.28 um from P1 and 4.64 um from P0 once it snaps to the
site. On release 1.1's partition, 2,327.04 um wide, the same rule gave 790.56
um. The gaps carry no pins, since the presence map's pins are all on its north
edge, and no straps, since the TopMetal1 strap beside P1 and the SRAM grid's
Metal5 straps lie over the SRAM. Rows stay 10.08 um from every SRAM and
partition, as before. T would grow wider only if the cells needed more room at
62% than the rest of the top's area leaves, and they do not (see below).

The limits give the die's bounding box a goal of at most 14,820,000 um2, worked
out for a top at 62% and a 40% notch. The box is two partitions and T wide and
three partitions and Ch high, 5,368.80 x 2,721.60 um or 14,611,726 um2, which
meets the goal by 208,274 um2 (run record 017). With release 1.1's wider
partition the box was 14,818,132 um2 and met the goal by 1,868 um2 (run 013).
Until run 012, T kept a 10.08 um halo on each side of the presence map (804.96
um, a box 0.25% over the goal). A first narrower T of 791.04 um met the goal
but routed worse, and run 013 traces why. P0's west edge then fell 0.48 um past
a gcell line, so the gcells in front of its pins were 93% covered by P0 and
offered 10 horizontal tracks where P0's link wires and the bottom partitions'
clock net needed 12. The router gave up that clock net's wide-wire rule to fit.
With the edge on the grid, the global route ends without overflow and every
clock net keeps its rule.

Tf's bus part, the 80.16 um next to P2, keeps no rows. With rows there, about
500 cells of the P2 and P3 stations and of the bus slave were placed in it and
took the vertical tracks that the buses need beside P1's corner and P2's pins.
Its rows now lie only in the station strip along Tf's east side.

The channels are sized from the signals that cross them, at no more than 70%
of the tracks on their two layers:

======= =========================== ================ ============= ============= ================================
Channel Signals (from the netlist)  Layers           Pitch         Tracks needed Width
======= =========================== ================ ============= ============= ================================
Ch      149 (west-edge pins)        Metal3, Metal5   0.42 um       107           45.36 um (12 rows)
Cv      126 (P3's pins less clk)    Metal2, Metal4   0.48 um       90            43.20 um
Tf      233 (P2 and P3 together)    Metal2, Metal4   0.48 um       167           80.16 um plus 63.84 um of rows
======= =========================== ================ ============= ============= ================================

At those widths Ch offers 216 horizontal tracks for 149 signals (69%) and Cv
180 vertical tracks for 126 (70%), or 67% with the eight TopMetal1 tracks that
Cv's two supply straps leave. P2 and P3 share 20 nets, so Tf carries 233
signals north. It is 144.00 um wide, of which 63.84 um is a strip of rows for
the two stations. Its height is Ch's 45.36 um plus the 312.16 um that P2's pins
reach above its south edge, plus a 60.48 um margin for the P2 station above the
pins, which comes to 419.58 um in whole rows.

Rows stop one row short of every die edge, so that no rail hangs over the
outline, and ``cut_rows`` keeps them 10.08 um off the partitions and both
SRAMs. Cv gets no rows at all, and Ch only a strip at its mouth. Placement keeps
cells out of the 20 um along P1's east edge, from 20 um below P1's corner up
to P2, where the west bus leaves Ch and turns south into T. With the bus
slave's registers against that corner, the global route ran one Metal2 track
over there.

Port strip
~~~~~~~~~~

The port strip is a region of top logic at the west edge, in the mouth of
Ch. It holds the repeaters of the west pins and nothing else:

============== ======================================= ==========================================
Region         Box                                     Contents
============== ======================================= ==========================================
port strip     0, 892.08 to 199.68, 937.44             a buffer for each switching west pin, and
                                                       the buffers that repair adds on the nets
                                                       between those buffers and T
============== ======================================= ==========================================

The box runs from the west edge to ``port_strip_length`` in the top's
settings and covers Ch's full height. Its rows start one row in from the west
edge, at x = 3.84 um, and the halo from P1 and P2 leaves six of them.

The strip is there because the bus plan needs a repeater at every west pin
(Bus plan, Buses). The pins sit 2,287 um of Ch away from T, since the low
partition is that wide, and the SoC's driver can't drive that far. On run 005,
which had no repeaters there, sign-off found the input nets at up to 715 fF
against the 600 fF that the SoC's ``sg13g2_buf_2`` may drive, eight pins over
the slew limit and 61 ports with no buffer. A channel holds cells only where
the bus plan shows that a repeater is needed, so we count the strip as top
logic with a box of its own, and the rest of Ch stays a plain channel with no
rows and no cells.

The strip is an exclusive placement region (the fence ``port_strip``), so only
the cells that placement assigns to it may stand there, and the placer can't
pull bus logic 2.3 mm away from the rest of the bus slave. On the layout of run
record 017, placement put the 138 west port buffers into it and its repair
added three, and the repairs on the global routes bring the routed strip to 144
buffers. The nets between the strip and T run the length of Ch with no
repeater, and their drivers are sized on the global routes. TopMetal1 straps
reach down into the strip, so that its rails are fed like T's.

Utilization
~~~~~~~~~~~

The top's own utilization counts its own cells (taps included, fill left out)
and its two SRAMs over its own area, which is the L less the four partitions,
with the channels and the port strip included. The whole L's utilization
counts every cell and SRAM of both levels, the four partitions' included, over
the area of the L. Both are taken at global placement. For the partition that
is the cell area that its place step logs after global placement, and for the
top the cell area as it goes into global placement, with the scan flip-flops.

The top's figure depends on where T sits, so we worked it out for every
arrangement that keeps the partitions as they are, mirrored and never
rotated, and the measured widths of Ch, Cv and Tf:

(a) T fills the bottom arm between P1 and P0, as built.

(b) T sits in the elbow, stacked on P1 at the foot of the vertical arm, and
    is as tall as a partition, as it is now. The bottom arm holds only P1 and
    P0.

(c) T is a strip across the vertical arm between P1 and P2, as low as the
    presence map allows with the SRAM halo above and below it and the band of
    rows in front of its pin edge (``sram_pin_channel``).

In (b) and (c) P0, mirrored, can face only P1 with its pins, so the links of
both run down a bus region between them, as wide as Tf's bus part. T spans
the vertical arm and reaches the west edge, so Ch is not needed, and the
stations of P2 and P3 move into T. East of P2 only Tf's bus part remains, as
high as Tf less Ch, with Cv above it. The last row of the table widens T in
(a) until the notch reaches 40%. Every row keeps the cells and SRAMs of the
built layout. A target counts as missed where the top is more than 4 points
under 62%, as in the floorplan check, where the notch is under 40%, or where
the bounding box is larger than the die-area goal in the top's limits.

.. Generated by scripts/top_arrangements.py from here to the end marker. Do not edit.

On the layout of run record 017, each partition holds 783,004 um2 of cells and
465,903 um2 of SRAM at global placement, and the top 186,045 um2 and 121,308
um2. The top's own area is T (708,668 um2), Tf (60,420 um2), Ch (103,747 um2)
and Cv (60,909 um2), 933,745 um2 in all, so the top is at 32.9%. The L covers
9,095,206 um2 and is at 58.3% as a whole.

.. list-table::
   :header-rows: 1
   :widths: 26 14 16 10 8 10 7 7 16

   * - Arrangement
     - T (um)
     - Bounding box (um2)
     - L (um2)
     - Notch
     - Top's own area (um2)
     - Top
     - Whole L
     - Targets missed
   * - (a) T in the bottom arm, as built
     - 794.40 x 892.08
     - 5,368.80 x 2,721.60, 14,611,726
     - 9,095,206
     - 37.8%
     - 933,745
     - 32.9%
     - 58.3%
     - 62% top, 40% notch
   * - (b) T stacked on P1, a partition high
     - 2,367.36 x 892.08
     - 4,654.56 x 3,568.32, 16,608,960
     - 10,435,752
     - 37.2%
     - 2,274,291
     - 13.5%
     - 50.8%
     - 62% top, 40% notch, die-area goal
   * - (c) T as a strip between P1 and P2
     - 2,367.36 x 181.44
     - 4,654.56 x 2,857.68, 13,301,243
     - 8,753,411
     - 34.2%
     - 591,950
     - 51.9%
     - 60.6%
     - 62% top, 40% notch
   * - (a) with T wide enough for a 40% notch
     - 1,237.35 x 892.08
     - 5,811.75 x 2,721.60, 15,817,250
     - 9,490,350
     - 40.0%
     - 1,328,889
     - 23.1%
     - 55.9%
     - 62% top, die-area goal

In arrangement (a) the targets bound T's width as follows, with the partitions,
Ch, Tf and Cv as measured:

=========================================== ============ ==============
T in arrangement (a)                        Width (um)   Area (um2)
=========================================== ============ ==============
as built                                          794.40        708,668
at most, for the goal of 14,820,000 um2           870.93        776,936
at most, for 62% at the top                       303.40        270,654
at least, for a 40% notch                       1,237.35      1,103,812
=========================================== ============ ==============

.. End of the part generated by scripts/top_arrangements.py.

No arrangement meets all three targets. The top's cells come to a third of the
20,000 that the plan estimated, and they can't fill a T that is no narrower
than the presence map and as tall as a partition, so (a) stays far under 62%.
In (a) the die-area goal bounds T's width from above and the notch bounds it
from below, and the second table shows that the two bounds don't meet, so no
T in the bottom arm satisfies both. (b) is the worst on area, since a
partition-high band across the vertical arm is mostly empty. (c) is the best
on area, with the smallest bounding box and the top and the whole L nearest
62%, but it takes T out of the arm that makes the notch and so moves the
notch further from 40% than (a) does.

We keep (a). Its notch is the nearest to the specification's 40%, and at the
built width of 794.40 um its bounding box meets the die-area goal, under the
bound in the second table. Every link starts in T's north half or in Tf behind one
station, the cube pins run along T's north edge facing the notch, and the bus
plan, the congestion map and sign-off were all measured on it. (c) would need a new bus region in the bottom arm for the links of P0 and
P1, would leave the cube pins only T's short east end facing the notch, and
would redo the outline that was frozen with the RTL, to gain top utilization
that still misses 62%. The miss of the top's own 62% stays listed in
``signoff/pending``.

The last row of the first table shows how much top region a 40% notch takes:
about 1.1 mm2 of T in the bottom arm, half a partition and a little more.
Without any channel it is exactly half a partition, because an L of four
equal partitions W wide with a region t wide in its bottom arm has a notch of
(2W + 2t) / (6W + 3t), which is 40% at t = W / 2, here 1.02 mm2. That is
about what the plan's 20,000-cell top would have filled at 62%. At today's
mean cell area with scan flip-flops (about 29 um2), 20,000 cells and the two
SRAMs need about 1.13 mm2 of own area, or 0.90 mm2 of T beside Ch, Tf and Cv.
With about 6,500 cells such a T stands mostly empty, as the top's utilization
in the last row shows.

The part between the markers is written by ``scripts/top_arrangements.py``
from the top's placed DEF, the partition's LEF, the SRAM LEFs, the place logs
of both levels, the top's settings and its limits. When the layout changes,
it is run again and the text above and below holds, since it names no figure
that T's width moves::

    python3 scripts/top_arrangements.py --run "the layout of run record 017"

Partitions and SRAMs
~~~~~~~~~~~~~~~~~~~~

The partitions are placed at fixed places, mirrored and never rotated. P1 (R0)
and P0 (MY) face T across its west and east edges with the pins at the north
end of their east edges, so both links start in T's north half. P2 and P3 are
flipped north to south (MX), which brings their pins to the south end of the
east edge. P2's pins face Tf, and P3's face Cv.

The presence map lies along T's south edge, one row up and centred, and the
zone table sits 41.58 um above it. Both are flipped (MX), so their Metal2 pin
edges face north into the rows, and each read register can sit right at its
SRAM's pin edge.

Pins
~~~~

=============================================== ========================== =========================================
Pins                                            Edge                       Layers and spacing
=============================================== ========================== =========================================
``cube_*``, ``clk``, ``rst_n``, ``test_mode``,  T's north edge, east of    Metal2 and Metal4 in turn, 1.92 um apart,
``scan_en``, ``scan_in``, ``scan_out`` (87)     Tf, facing the notch       0.72 um long
``s_axi_*``, ``zone_*``, ``axi_clk``,           west edge, in the mouth    Metal3 and Metal5 in turn, one 0.42 um
``axi_rst_n`` (149)                             of Ch                      track apart on each layer, 31.5 um in all
=============================================== ========================== =========================================

The north pins run, from west to east, ``test_mode``, ``scan_en``,
``scan_in[0]`` to ``scan_in[7]``, ``rst_n``, ``clk``, ``cube_valid``,
``cube_first``, ``cube_data[0]`` to ``cube_data[63]``, ``cube_ready`` and
``scan_out[0]`` to ``scan_out[7]``. T's north edge is an inner edge of the
polygon, so these pins are placed exactly rather than pushed to the die's
bounding box. The router treats the notch as an obstruction and holds metal
to its spacing from it, so the pins stop 0.24 um short of the edge.

Power grid
~~~~~~~~~~

The top grid is TopMetal2 over the whole L: 10 um straps at a 40 um pitch,
VDD and VSS 10 um apart. Lines that wide need 5 um where they run side by side
for over 50 um, and the straps keep twice that. They are clipped to the
outline and land on every partition's TopMetal1 supply straps through a macro
grid that only adds vias.

In T and Tf the rows reach TopMetal2 through 6 um TopMetal1 straps at a 40 um
pitch. Each rail meets a strap through a stack of four cuts in a row on every
layer. A stack the full width of the strap would close about twelve tracks of
Metal2 and Metal4 under every strap at every row, and with those stacks the
global route kept 1 to 16 tracks of overflow. Over each SRAM, 2 um Metal5
straps at a 14 um pitch cross its Metal4 supply pins and rise to TopMetal1.
TopMetal1 is blocked over the partitions, over Ch past the port strip and
over most of Cv while the grid is drawn, so none of the top's straps land
there.

TopMetal1 is also kept out of T's west side, from P1's lowest pin (579.92 um)
up, and of Tf's 80.16 um bus part up to two TopMetal2 pitches short of Tf's
top. That is where the west bus turns south along P1's pins and P2's and
P3's buses run north, and every vertical track counts there. The rows in
that stretch take their supply along the Metal1 rails from the straps
further east, at most about 80 um away.

The supply pins are the feed points, 10 um pieces at the west end of every
TopMetal2 strap and at the east end of every strap in the bottom arm, 90 for
VDD and 91 for VSS, and there are no others. The grid is built without the
generator's own pins, which it puts wherever a strap meets the die edge. Those
would make the whole southern VSS strap (0 to 10 um, the length of the bottom
arm) and the ends of T's TopMetal1 straps at the south edge into VSS pins,
although the SoC feeds the block at neither. The feed points at both ends of
the southern strap lie in corners of the die, and the top's LEF opens each of
them toward the west or east edge that it is fed from.

Cv is plain but for one VSS and one VDD TopMetal1 strap along its west side,
from 80 um below Tf's top to the top of the arm. The partition's supply
straps stop a few microns short of its edges, so without them the TopMetal2
straps over P3 would reach the rest of the grid only through their own feed
points, and the grid check fails P3's part as cut off. The two straps take
about five of Cv's 13 TopMetal1 tracks and none of the Metal2 and Metal4
tracks that P3's buses use.

Clock trees
~~~~~~~~~~~

``clk`` reaches the top's register, SRAM and partition clock pins through one
tree, 2,158 of them on the layout of run record 017. The partition adds its own
insertion behind its ``clk`` pin, which the tree builder reads from the
partition's timing views (``max_clock_tree_path``), so it drives the four
partition pins early and the top's registers late by that much. ``axi_clk``
drives the 158 registers of the bus side, and its tree comes out shallower than
``clk``'s. Right after the trees are built, ``flow/presence_engine/cts.tcl``
puts delay cells at the ``axi_clk`` root, largest first, until the mean arrival
at its registers is within 30 ps of ``clk``'s at the slow corner, because the
transfers between the two clocks are single-cycle paths from the shared edge.
On record 017 ``axi_clk`` arrived 1.347 ns ahead of ``clk`` before the delay
cells and 9 ps after it with them.

The balance is only as good as the insertion that the views give. In run 005
the partition's views left out the extracted wires and gave about 1.1 ns at the
slow corner, where the partition's own routed clock takes 1.62 ns. Since run
009 they are written from the extracted layout. Release 1.1's views read the
vias at the platform estimate's 2 ohms and gave about 1.6 ns. The views of
record 017 keep the technology LEF's 20 ohms, and their slow view gives the
rising edge 2.00 to 2.56 ns over its table of clock slews. On the layout of run
013 the flat clock report puts the mean arrival at the slow corner at 2.637 ns
at the top's ``clk`` port registers, 2.754 ns at the ``axi_clk`` registers and
2.447 ns at the partitions' registers, and at 1.025, 1.095 and 1.046 ns at the
fast corner. The flat clock report has not been run on the layout of record
017.

The ``clk`` tree's power moves with small changes in what the builder reads.
With the same sinks, latency and slew, release 1.1's tree took 2.31 mW of the
workload power and release 1.2's took 2.71 mW. Thirteen builds of the tree at
the tree step gave 2.25 to 2.71 mW (record 025). ``make clock-power`` splits a
build's trees by cell size and role, with their power from sign-off's
per-instance table, so a change in the top's power can be followed to the
tree.

Scan chains
~~~~~~~~~~~

The top has eight chains. Chain ``k`` starts at ``scan_in[k]``, enters
partition ``k/2`` at its chain ``2(k mod 2)``, leaves it through chain
``2(k mod 2)+1``, runs through a segment of top flip-flops and ends at
``scan_out[k]``. This is the connection that the RTL makes. The stitching
only adds the top segment between a partition's ``scan_out`` and the top's, so
the partitions' scan inputs keep the drivers that the RTL gives them.
``flow/presence_engine/scan_chains.tcl`` stitches the chains after global
placement. Each top flip-flop goes to the partition whose scan pins are
nearest, with every partition taking a quarter, and a partition's share splits
by height between its two chains. Within a segment the ``clk`` flip-flops come
first, then a lockup latch wherever ``axi_clk`` flip-flops follow, then those.
The latch is an ``sg13g2_dllrq_1`` on the last ``clk`` leaf of the segment,
with ``RESET_B`` tied high through its own net ``scan_lockup_reset_N``. It
holds the last ``clk`` bit through the high phase of ``clk``, so skew between
the two trees can't lose it. A segment never ends on a synchronizer's first
stage.

On the layout of run record 017 each segment holds 288 or 289 flip-flops, and
three of the eight (chains 2, 3 and 6) need a lockup latch, where the layout
of run 013 needed two (chains 3 and 6). Each latch sits in T beside the last
``clk`` flip-flop of its segment.

Until run 009 the top segment came first, as the specification then had it.
That order drives each partition's first scan inputs from top flip-flops,
which the RTL does not have, and sign-off's equivalence and RTL checks failed
on those eight inputs (run 009). It gains nothing that would justify an RTL
change, as the table shows. Its column comes from the stitching log of the
last top built that way, a working build made before run 009 changed the
order. That build gave each partition the same share of top flip-flops as runs
010 and 013, so the two columns differ only in the order.

================================ =============================== ===============================
Figure                           Partitions first (run 013)      Top segment first
================================ =============================== ===============================
Chain lengths                    3,332 or 3,333 flip-flops       3,332 or 3,333 flip-flops
Shift cycles for one load        3,333 (133.3 us at 25 MHz)      3,333 (133.3 us at 25 MHz)
Lockup latches                   2, chains 3 and 6, on ``clk``   2, chains 3 and 6, on
                                                                 ``axi_clk``
Clock trees that a chain crosses partition to top in every       top to partition in every
                                 chain, ``clk`` to ``axi_clk``   chain, ``axi_clk`` to ``clk``
                                 in chains 3 and 6               in chains 3 and 6
Long scan wires of a chain       ``scan_in[k]`` to the           ``scan_in[k]`` to the segment,
                                 partition, segment to           partition to ``scan_out[k]``
                                 ``scan_out[k]``
================================ =============================== ===============================

Test time is set by the longest chain. The 26,659 scan flip-flops (four
partitions of 6,088 and the top's 2,307) need at least 3,333 in one of eight
chains, and both orders reach that. The latch count follows from which
segments hold ``axi_clk`` flip-flops, not from the order. The first routed top
(run 002) stitched the segment first with a different share and needed five.

At 25 MHz only hold matters at a change of tree. At the fast corner the
partitions' registers are clocked 21 ps after the top's ``clk`` registers and
the ``axi_clk`` registers 71 ps after them (run 013). Partitions first hands
each bit from the later tree to the earlier one at the partition boundary, and
its latch sits on the one hop where the capturing tree is the later, ``clk``
to ``axi_clk``, where it adds half a shift period (20 ns). A flat timing
session in ``shift``, set up as the flat timing check sets it up on the
sign-off netlists and parasitics of the layout of run 013 and asked for the
paths through each junction, gives at least 0.151 ns of hold at the fast
corner at every junction between a partition, a top segment and a latch, the
worst being into chain 6's latch (0.166 ns into chain 3's on the layout of
run 010). The wiring is no different either. The
scan ports sit together on T's north edge and each partition's scan pins
together at its pin corner, so in either order every chain runs between the
two twice, once out and once back.

Checking
~~~~~~~~

``scripts/check_floorplan.py`` holds a placed DEF of either level and the
level's settings to these targets: utilization within 4 points of 62%, no
cell or row in Cv or in Ch outside the port strip, no cell within the SRAM
halo, the partition and top pins on their edges and layers, the planned
orientations, signal layers up to TopMetal1 at the top and Metal5 in the
partition, the 5 um spacing of wide TopMetal2 lines over runs longer than
50 um, the top's supply pins, each of which must be a TopMetal2 square of the
strap width on the west edge or at the bottom arm's east end, and the scan
chains. It exits non-zero on any miss and on any file it
can't read. On a placed DEF its utilization includes the buffers of placement
repair and the port buffers (34.6% against the 32.9% at global placement on
the layout of run record 017).

The check works out the port strip's box from ``port_strip_length`` and Ch's
height between P1 and P2, and holds the strip to it: the DEF's fence
``port_strip`` must be exactly that box, every cell of the fence must lie
inside it, and every cell inside it must be a buffer, inverter or delay cell
of the fence, or a spare cell of the fence's own island (see Spare cells). On
the placed layout of run record 017 the fence holds 141 cells, every one
inside, and the rest of Ch holds no cell and no row.

::

    python3 scripts/check_floorplan.py presence_engine build/presence_engine/2_place.def \
        $PDK/sg13g2_stdcell/lef/sg13g2_tech.lef $PDK/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
        $PDK/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
        $PDK/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef \
        build/clutter_partition/clutter_partition.lef

Here ``PDK`` stands for ``$PDK_ROOT/ihp-sg13g2/libs.ref``. The file
``tests/cases/floorplan_bad_top.def`` has a rotated P1, a cube pin and a zone
pin on the wrong edges, a flip-flop and a row in Ch outside the port strip, a
buffer of the strip's fence placed in T, a gate in the strip that is not of
the fence, two TopMetal2 straps 3 um apart, supply pins such as the grid
generator makes (a 2 um piece inside a VDD feed point, the southern VSS strap
and a TopMetal1 piece on T's south edge, with no VSS feed point), a spare
NAND2 in the strip beside a spare tie cell, and no scan chains. The check
fails it with eleven misses, and ``make ci-floorplan`` also requires the
three misses of Ch and the strip and the supply pin miss by name. The spare
tie cell passes the strip's rule and the NAND2 does not. Its utilization miss shows as open, because
``signoff/pending`` lists the same item for the real top.

Spare cells
-----------

Both levels carry spare cells, so that a logic fix after a release can be
made in the metal layers alone. The spares stand in islands, each with the
same mix of gates and flip-flops and the tie cells of their inputs, and the
islands lie on a grid over the rows that logic uses, so that every unit has
spares within reach. ``flow/common/spare_cells.tcl`` builds them at both
levels, with the mix in ``flow/common/cells.tcl`` and the island count
(``spare_islands``) in each level's ``config.tcl``.

Mix
~~~

The mix follows what a small fix of this block's logic needs. The first use
is the link restart fix in the partition (run record 024), which adds about 57
cells in the beat router, the lane control and the memory sequencer: 22 gates
in front of the D inputs of sequencer and lane registers that a reload
clears, and a few NAND2, NOR2, OR2 and AND gates, one 4-to-1 mux, buffers and
two flip-flops with their clock. Beyond that, a fix of this logic mostly
needs two-input gates of either polarity, an and-or term for a set or clear
beside a load, a compare, a select and now and then a register. A gate in
front of a register's D input should stand near that register, because its
wire runs there and back, so the ANDs come four to an island. One island
holds:

=================== ====== ==============================================================
Cell                Count  Use
=================== ====== ==============================================================
``sg13g2_nand2_1``  2      any logic, with the NOR2s
``sg13g2_nor2_1``   2
``sg13g2_and2_1``   4      gating a register's D input with an enable or a reload
``sg13g2_or2_1``    1      setting terms
``sg13g2_and3_1``   1      a three-input condition, or a D gate with one input high
``sg13g2_a21oi_1``  1      and-or and or-and terms
``sg13g2_o21ai_1``  1
``sg13g2_xor2_1``   1      a compare, toggle or parity bit
``sg13g2_mux2_1``   1      a select, a D input forced low, or the hold path of a spare
                           flip-flop
``sg13g2_mux4_1``   1      a four-way select, as the link restart fix needs
``sg13g2_inv_1``    1      polarity
``sg13g2_buf_2``    1      a repeater on a rerouted net
``sg13g2_buf_8``    1      a repeater on a long or heavily loaded net
``sg13g2_dfrbp_1``  1      a new register
``sg13g2_tielo``    6      the inputs, tied low
``sg13g2_tiehi``    1      the flip-flops' ``RESET_B``, tied high
=================== ====== ==============================================================

That is 19 gates and a flip-flop with 7 tie cells. The first plan had 40
islands of 27 gates and two flip-flops, with four AND2s each at a pitch of
195 um. On that layout the link restart fix took the gates of its 22
registers from islands up to 250 um away, and each cost about 1.4 ns of wire
there and back, which no register could give (run record 024). Twice the
islands with half the other kinds keep four AND2s, an AND3 and a mux2 within
about 90 um of any register. None of the cells is on the dont-use list of
``flow/common/cells.tcl``.

The flip-flop is ``sg13g2_dfrbp_1``, the plain reset flip-flop of the family
that synthesis maps the design's registers to (``sg13g2_dfrbpq_1``), but with
``Q_N`` as well, so that a fix gets either polarity without an inverter. It
is no scan flip-flop, so no spare is ever on a scan chain, and the chains keep
their lengths (1,522 flip-flops in each of the partition's four, and the
top's eight as before).

Every input is tied low except the flip-flops' ``RESET_B``. The registers
here reset synchronously through logic, and every flip-flop has ``RESET_B``
tied high (in the partition's synthesized netlist all 6,088 share one tie-high
net), so the spares have it tied high too. The library's fanout limit is 8,
so a tie cell drives at most eight inputs, and an island's low inputs take
six tie-low cells. One tie pair for each island would break the limit on
every island. Outputs are left open.

Islands
~~~~~~~

The islands lie on a square grid over the free rows. These are the rows that
the floorplan leaves, which are already cut back from the SRAMs and
partitions by their halos, less the placement blockages (the SRAM pin bands
in the partition, the mouth of Ch at the top), less every fence, and less
40 um around every SRAM, since its pin wiring needs the rows in front of it.
The pitch starts at 1.5 times the square root of the free area per island
and shrinks by 2% a step, until enough grid points find room for a whole
island within an eighth of the pitch. Points beyond the count are dropped,
those whose island lies farthest from them first. The islands are numbered
row by row from the south-west, and each cell is named
``spare_ISLAND_KIND_N`` after its master (``spare_12_and2_1_3`` is the fourth
AND2 of island 12), with the tie nets ``spare_ISLAND_low_N`` and
``spare_ISLAND_high_N``.

=================================== ============================ ============================
Figure                              ``clutter_partition``        ``presence_engine``
=================================== ============================ ============================
Islands                             80                           8 in T, 1 in the port strip
Grid pitch                          124.3 um                     253.6 um
Spare cells, tie cells among them   2,080, 560                   214, 57
Spare area                          25,402 um2                   2,600 um2
Share of the cell area              3.24% of 783,004 um2         1.40% of 186,112 um2
Utilization at global placement     62.0% without, 63.3% with    32.9% without, 33.2% with
=================================== ============================ ============================

The figures are those of the base layouts of run record 024 (the first plan's
40 islands are in run record 022). The islands cover the band between the SRAM
strips and the logic east of the strips, and the beat router, the lane
control and the memory sequencer each have several islands within 150 um.

At the top, the grid covers T's rows and Tf's station strip, and the eight
islands fall in T above the zone table, where the distributor, the stations
of P0 and P1, the zone accumulator and the bus slave are. The port strip is
the fence of the west pins' repeaters, so it gets an island of its own, made
only of what may stand there (two ``sg13g2_buf_2``, one ``sg13g2_buf_8`` and
two ``sg13g2_inv_1`` with one tie-low cell), and the island joins the fence.

The outline does not change. The partition's die stays 2,040,365 um2 against
the goal of at most 2,100,000 um2, and the L's bounding box 14,611,726 um2
against 14,820,000 um2.

Placement
~~~~~~~~~

The place step of each level sources the script before global placement. The
grid needs no placed logic, so the islands go in first as fixed cells
(placement status FIRM), and global placement spreads the logic around them.
Placed after global placement, as is common, they made legalization push the
logic aside, and one such partition ended 0.408 ns short of setup on the
normalizer's paths around the middle SRAM (run record 022).

The script checks that every input is tied and every output open, and marks
the cells and their tie nets dont_touch, because the repairs otherwise remove
or resize cells that drive nothing. The marks and the FIRM status are kept in
the database, so every later step sees them. The spare flip-flops are marked
as well: their clock pins are on tie nets, so the clock tree never reaches
them, and the tree builder does not stop on them. In run record 022 every
spare stands in the final layout with the master and place that placement
gave it, at both levels, after clock tree, repair, routing, the ECO stage,
fill cells and metal fill.

Using a spare
~~~~~~~~~~~~~

An ECO that uses spares lifts the dont_touch mark from the cells it takes,
disconnects their inputs from the tie nets and wires them into the logic, and
reroutes the nets whose pins changed. A tie cell left without a load may stay.

A spare flip-flop takes its clock from a leaf net of the free-running ``clk``
tree near it, that is a net driven by a tree buffer with no clock gate
between it and the clock port. The ECO moves ``CLK`` from the tie net onto
that leaf. The tree fills its leaves up to the library's fanout limit of 8,
so the leaf must have fewer than eight sinks. Most registers of the partition
sit behind its 61 clock gates, so the free-running part of the tree is small:
56 of 876 leaves in run record 022, 51 of them with room. A free-running leaf
with room lies within 119 um of the median island there, and within 382 um of
the farthest.
``check_floorplan.py --spares`` prints these distances for each clock of a
final layout. A register that must hold its value takes the island's mux2 in
front of D, since the plain flip-flop has no enable, and a register with a
reset takes an AND2 of its D input with the unit's reset, since
``RESET_B`` stays tied high.

A register made from a spare is on no scan chain, so the scan test does not
cover it, and the fix's record must say so.

Checking
~~~~~~~~

``scripts/check_floorplan.py`` holds each level's spares to this plan: every
island with the whole mix, every spare fixed and outside the placement
blockages, every input on a tie net of its own island within the fanout
limit, and every output open. ``make ci-floorplan`` runs it on both placed
layouts and, with ``--spares``, on both final layouts. The bad partition
case ``tests/cases/floorplan_bad_partition.def`` holds an island of two cells,
one of them placed but not fixed, standing in an SRAM pin band, with a
floating input and its output wired to a register, and the check fails all
five spare items on it.

``scripts/outline_figures.py`` and ``scripts/repair_report.py`` count the
spares with their tie cells as a group of their own, so that they show
neither as logic nor as repair buffers, and ``make spare-picture`` draws the
islands of each level's final layout.

Outlines at RTL freeze
----------------------

These are the outlines frozen with the RTL. ``scripts/outline_figures.py``
(``make outline-figures``) measured them on the routed layouts in
``build/clutter_partition`` and ``build/presence_engine``. The partition's
stamped inputs (RTL, constraints and flow scripts) are those of commit
387d760, and the top's those of commit d894d36, whose partition views carry
the extracted wires. The RTL itself last changed in commit e38828c.

Utilization is counted as the floorplan check counts it. Cells are every
standard cell but fill and decap, so taps and antenna diodes count, but the
kit has no tap cell. SRAMs count at their LEF outline. The placeable area is
the partition's core, or the top's L less its four partitions with the
channels included, and neither SRAMs nor their halos are taken off it. The
synthesized row swaps every flip-flop for its scan twin, as the floorplan
does before global placement, and the routed row adds the clock tree and all
repair. The plan counts cells at global placement, which lies between the
two. Areas are in um2.

================================ ======================= ===============================
Figure                           ``clutter_partition``   ``presence_engine``
================================ ======================= ===============================
Synthesized cells                47,491                  6,455
Synthesized cell area            701,239                 152,661
Same with scan flip-flops        789,854                 186,203
Routed cells, fill left out      54,530                  9,116
Routed cell area                 859,744                 212,820
SRAMs                            5, 465,903              2, 121,308
Placeable area                   2,049,822 (core)        944,972 (L less partitions)
Area at 62%, synthesized         2,025,413               495,985
Area at 62%, routed              2,138,140               538,916
Outline at 62%, synthesized      2,299.68 x 892.08 um    T 301.66 um wide
Outline at 62%, routed           2,427.36 x 892.08 um    T 349.78 um wide
Chosen outline                   2,327.04 x 892.08 um    L with T 804.96 um wide
Die area                         2,075,906               9,248,596
Bounding box                     2,075,906               14,857,323
Utilization, synthesized         61.3%                   32.5%
Utilization, routed              64.7%                   35.4%
================================ ======================= ===============================

The synthesized cell area is the synthesis report's. Summed over the same
netlist with LEF outlines it is 246 um2 larger in the partition, because the
Liberty area of ``sg13g2_a22oi_1`` is below its outline. The routed cells
split as follows (count, area):

================== ================= =================
Routed cells       Partition         Top
================== ================= =================
From synthesis     44,450, 765,584   6,084, 183,519
Clock tree         1,050, 19,652     588, 8,116
Repair buffers     7,255, 58,825     2,247, 19,699
Other added cells  1,775, 15,684     196, 1,481
Antenna diodes     0                 1, 5
Fill, not counted  65,365, 660,763   31,964, 400,512
================== ================= =================

Repair buffers include the hold buffers and the port buffers. Other added
cells are the tie cells that repair adds where one tie cell held too many
pins, the gates that timing repair remaps in the partition, and the top's two
lockup latches with their tie cells.

The partition's core lies between the area that 62% needs with the
synthesized cells and with the routed ones. At global placement the flow
reported 62.7%, and the routed layout reaches 64.7%, the same cell area that
the partition's sign-off run recorded.

The top stays far below 62%, at 32.5% as it enters global placement and
35.4% routed. Its logic synthesizes to 6,455 cells, a third of the 20,000
that the plan estimated, so its cells and SRAMs need only 0.50 to 0.54 mm2 at
62%. The outline can't shrink to that. T can be no narrower than the presence
map with its halo (804.96 um) and no lower than a partition, so T alone takes
718,089 um2, and Ch runs the partition's whole width to the west edge. At 62%
T would have to be 302 to 350 um wide, far narrower than the 784.48 um SRAM it
holds, so no L reaches 62%, and ``signoff/pending`` lists the miss. The L
covers 9.25 mm2 of a 14.86 mm2 bounding box.

The top's whole sign-off run had not finished when these figures were taken,
so they rest on the flow's own layout of the top, routed on the partition's
abstract.

The top's outline changed once after the freeze, when T narrowed to meet the
die-area goal (run 013, commit b434c65). The RTL and the partition stayed as
they were. The same script on that layout gives these figures for the top:

================================ ===============================
Figure                           ``presence_engine``, run 013
================================ ===============================
Routed cells, fill left out      9,167
Routed cell area                 211,586
Placeable area                   932,126 (L less partitions)
Area at 62%, routed              536,926
Outline at 62%, routed           T 347.55 um wide
Chosen outline                   L with T 790.56 um wide
Die area                         9,235,750
Bounding box                     14,818,132
Utilization, synthesized         33.0%
Utilization, routed              35.7%
================================ ===============================

Of the routed cells, 6,050 come from synthesis, 534 are the clock tree, 2,356
are repair buffers and 225 other added cells, with 2 antenna diodes.

Outlines of release 1.2
-----------------------

Release 1.2 narrows the partition, as given under Partition (Size), and the L
follows it. ``make outline-figures`` gives these figures on the routed layouts
of run record 017 (commit acca5fa), counted as above:

================================ ======================= ===============================
Figure                           ``clutter_partition``   ``presence_engine``
================================ ======================= ===============================
Synthesized cells                46,846                  6,432
Synthesized cell area            694,392                 152,502
Same with scan flip-flops        783,004                 186,045
Routed cells, fill left out      52,650                  9,183
Routed cell area                 842,353                 212,506
SRAMs                            5, 465,903              2, 121,308
Placeable area                   2,014,583 (core)        933,745 (L less partitions)
Area at 62%, synthesized         2,014,366               495,730
Area at 62%, routed              2,110,090               538,409
Outline at 62%, synthesized      2,287.20 x 892.08 um    T 303.40 um wide
Outline at 62%, routed           2,395.20 x 892.08 um    T 351.24 um wide
Chosen outline                   2,287.20 x 892.08 um    L with T 794.40 um wide
Die area                         2,040,365               9,095,206
Bounding box                     2,040,365               14,611,726
Utilization, synthesized         62.0%                   32.9%
Utilization, routed              64.9%                   35.8%
================================ ======================= ===============================

The partition's core is now exactly the area that 62% needs with the
synthesized cells, rounded up to whole sites. The routed cells split as
follows (count, area in um2):

================== ================= =================
Routed cells       Partition         Top
================== ================= =================
From synthesis     45,858, 777,908   6,066, 183,273
Clock tree         1,203, 18,208     578, 6,929
Repair buffers     3,911, 34,060     2,343, 20,820
Other added cells  1,678, 12,178     194, 1,473
Antenna diodes     0                 2, 11
Fill, not counted  62,067, 642,914   29,476, 364,201
================== ================= =================

These counts come from the routed DEFs, as at the freeze. The repair report
(``make repair-report-LEVEL``), which also splits the repair cells by the
stage that added them and gives the power of each group, needs sign-off's
output on the same layout and was not run on it. The partition holds 3,911
repair buffers and delay cells, where the layout of the freeze held 7,255,
because placement keeps none of the placer's repairs and hold is repaired
only at the ends that miss it. With its narrower core the partition reaches
64.9% routed, against 64.7% at the freeze.

In the release 1.2 build (run record 019), ``make outline-figures`` gives the
partition's figures above unchanged. The top's differ from those of record
017, whose layout came from an earlier commit: 6,455 synthesized cells of
152,733 um2 (186,275 um2 with scan flip-flops), 8,867 routed cells of
210,004 um2, of which 503 clock tree cells, 2,116 repair buffers and 206
other added cells, and 32.9% synthesized and 35.5% routed. The outline is
the same. The repair report on that build, which sign-off's output now
allows, counts the same partition and 2,115 repair buffers in the top
(run record 019). The two counts of the top differ by one cell, which was not
traced.
