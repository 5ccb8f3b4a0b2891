Floorplan
=========

Partition
---------

``clutter_partition`` is 2,327.04 um wide and 892.08 um tall. Its core lies
4.80 um inside the die's east and west edges and one row (3.78 um) inside the
north and south edges. Its five SRAMs lie against the west edge in three horizontal strips,
never rotated, each with its Metal2 pin edge facing logic:

================== =========================== ============ ================
SRAM               Lower left (um)             Orientation  Pin edge
================== =========================== ============ ================
``u_basis_sram_0`` 0, 773.30                   R0           south
``u_basis_sram_1`` 784.48, 773.30              R0           south
``u_basis_sram_2`` 0, 385.56                   MX           north
``u_power_sram_0`` 0, 0                        MX           north
``u_power_sram_1`` 784.48, 0                   MX           north
================== =========================== ============ ================

The floorplan script finds the SRAMs by their master and takes them in name
order, so the basis SRAMs sit in the north strip and the middle, and the power
SRAMs in the south strip. The SRAMs touch the die edges. A gap of a few
microns between an SRAM and the edge drew wires that can't route there on an
earlier trial, so there is none. All the logic lies in one region: the middle
band between the strips, which is 654.52 um tall, and the 758 um east of the
strips over the full height. The pins sit at the north end of the east edge,
between 580 and 880 um, on Metal3 and Metal5, with the link and result buses
in bit order.

Rows are cut 4.80 um back from every SRAM's end and 7.56 um (two rows) back
from its long edges. In front of each pin edge a 15.12 um band is a partial
placement blockage at 50%, so that cells can't crowd the Metal2 pins that the
router must reach.

Size
~~~~

The outline comes from the first synthesis at one lane (run 001): 47,532 cells
and 701,312 um2 of cells, which the swap to scan flops takes to 789,833 um2.
Timing-driven global placement adds about 4% of buffers and sizing, and on
run 003 the cells at global placement came to 819,202 um2. With the SRAMs'
465,903 um2 that is 1,285,105 um2, so 62% needs a core of 2.07 mm2. The core
is 2,317.44 x 884.52 um, or 2,049,822 um2, and utilization at global placement
is 62.7%.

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
lands on them wherever it crosses. Over each SRAM, 2 um Metal5 straps at a
14 um pitch cross its upright Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and
``VSS!``) and rise to the TopMetal1 straps.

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

The table gives the regions for the first-cut partition of 1,280.16 x
1,099.98 um, whose pins reach 319.30 um down its east edge, as built by the
first layout run of the top.

======= ========================================= ====================================================
Region  Box                                       Contents
======= ========================================= ====================================================
P1      0, 0 to 1280.16, 1099.98                  ``u_partition_1``, R0
T       1280.16, 0 to 2085.12, 1099.98            top logic, presence map, zone table
P0      2085.12, 0 to 3365.28, 1099.98            ``u_partition_0``, MY
Ch      0, 1099.98 to 1280.16, 1145.34            AXI4-Lite, zone stream and ``zone_irq`` bus, no rows
Tf      1280.16, 1099.98 to 1424.16, 1527.12      P2 and P3 stations, zone stream output register
P2      0, 1145.34 to 1280.16, 2245.32            ``u_partition_2``, MX
P3      0, 2245.32 to 1280.16, 3345.30            ``u_partition_3``, MX
Cv      1280.16, 1527.12 to 1323.36, 3345.30      P3's buses, no rows
======= ========================================= ====================================================

The die is the polygon (0, 0) (3365.28, 0) (3365.28, 1099.98) (1424.16,
1099.98) (1424.16, 1527.12) (1323.36, 1527.12) (1323.36, 3345.30) (0,
3345.30). It covers 6.72 mm2 of an 11.26 mm2 bounding box, so the notch is 40%
of the box.

Sizes and margins
~~~~~~~~~~~~~~~~~

All sizes snap to the 0.48 um site in x and the 3.78 um row in y.

T is as tall as the partitions, since it fills the bottom arm between P1 and
P0. Its width is the presence map's 784.48 um plus a 10.08 um halo on each
side, which gives 804.96 um. T would grow wider only if the cells needed more
room at 62% than the rest of the top's area leaves, and they do not (see
below).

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
the two stations. Its height is Ch's 45.36 um plus the 319.30 um that P2's pins
reach above its south edge, plus a 60.48 um margin for the P2 station above the
pins, which comes to 427.14 um in whole rows. These are the track counts of the
netlist. The bus plan will replace them with the demand that global routing
measures.

Rows stop one row short of every die edge, so that no rail hangs over the
outline, and ``cut_rows`` keeps them 10.08 um off the partitions and both
SRAMs. Ch and Cv get no rows at all.

Utilization
~~~~~~~~~~~

The top's utilization counts its own cells (taps included, fill left out) and
its two SRAMs over its own area, which is the L less the four partitions, at
global placement. On the first synthesis of the top (6,465 cells, 2,304 of
them flip-flops) that is 185,992 um2 of cells with the scan flops and
121,308 um2 of SRAM over 1,083,561 um2, or 28.4%.

The 62% target is out of reach for this top. It would need 495,645 um2 of own
area, but T alone is at least 804.96 um times the partition height. With the
lower, wider partition of 1,660.32 x 850.50 um the same script gives an own
area of 879,953 um2 and 34.9%. Over all partition heights at the first-cut
partition area, the smallest own area is about 524,000 um2 (59%), reached with
a partition only 270 um tall and 5.2 mm wide, since Ch grows as the partition
widens. The top logic came out at about a third of the 20,000 cells planned,
and that, not the outline, sets the figure.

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
pitch, which also gives TopMetal1 the 25% density that the layer needs. Over
each SRAM, 2 um Metal5 straps at a 14 um pitch cross its Metal4 supply pins
and rise to TopMetal1. TopMetal1 is blocked over the partitions, Ch and most
of Cv while the grid is drawn, so none of the top's straps land there.

The supply pins are 10 um pieces at the west end of every TopMetal2 strap and
at the east end of every strap in the bottom arm, 111 for VDD and 113 for VSS.

Cv is plain but for one VSS and one VDD TopMetal1 strap along its west side,
from Tf to the top of the arm. The partition's supply straps stop a few
microns short of its edges, so without them the TopMetal2 straps over P3
would reach the rest of the grid only through their own feed points, and the
grid check fails P3's part as cut off. The two straps take about five of
Cv's 13 TopMetal1 tracks and none of the Metal2 and Metal4 tracks that P3's
buses use.

With those feeds and an assumed 100 mW for each partition (the stand-in views
carry no power), the drop on the top grid at the typical corner is 3.9 mV, or
0.33% of 1.2 V, against the 2.0% share of the top. The figure is an estimate
until the partition's own views and a workload give the real currents.

Scan chains
~~~~~~~~~~~

The top has eight chains. Chain ``k`` starts at ``scan_in[k]``, runs through a
segment of top flip-flops, enters partition ``k/2`` at its chain ``2(k mod 2)``,
leaves it into chain ``2(k mod 2)+1`` and ends at ``scan_out[k]``.
``flow/presence_engine/scan_chains.tcl`` stitches them after global
placement. Each top flip-flop goes to the partition whose scan pins are
nearest, with every partition taking a quarter, and a partition's share splits
by height between its two chains. Within a segment the ``axi_clk`` flip-flops
come first, then a lockup latch (``sg13g2_dllrq_1`` on that segment's
``axi_clk`` leaf, ``RESET_B`` tied high), then the ``clk`` flip-flops. A segment
never ends on a synchronizer's first stage.

On the first placement each segment holds 288 flip-flops, and five of the
eight needed a lockup latch.

Checking
~~~~~~~~

``scripts/check_floorplan.py`` holds a placed DEF of either level and the
level's settings to these targets: utilization within 4 points of 62%, no
cell or row in Ch or Cv and no cell within the SRAM halo, the partition and
top pins on their edges and layers, the planned orientations, signal layers
up to TopMetal1 at the top and Metal5 in the partition, the 5 um spacing of
wide TopMetal2 lines over runs longer than 50 um, and the scan chains.
It exits non-zero on any miss and on any file it can't read. On a placed DEF
its utilization includes the buffers of placement repair (29.6% against the
28.4% at global placement on the first run).

::

    python3 scripts/check_floorplan.py presence_engine build/presence_engine/2_place.def \
        $PDK/sg13g2_stdcell/lef/sg13g2_tech.lef $PDK/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
        $PDK/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
        $PDK/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef \
        build/clutter_partition/clutter_partition.lef

Here ``PDK`` stands for ``$PDK_ROOT/ihp-sg13g2/libs.ref``. The file
``tests/cases/floorplan_bad_top.def`` has a rotated P1, a cube pin and a zone
pin on the wrong edges, a cell in Ch, two TopMetal2 straps 3 um apart and no
scan chains, and the check fails it with seven misses.
