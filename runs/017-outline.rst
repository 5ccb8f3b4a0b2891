Outline of release 1.2
======================

The partition of release 1.2 is 2,287.20 x 892.08 um, 39.84 um narrower than
release 1.1's, and the top's L follows it. This record measures both outlines
on a flow build of commit acca5fa in a worktree of its own, through GDS at
both levels, with the partition's LEF and timing views written from its own
routed layout.

.. image:: 017-presence_engine-layout.png
   :width: 480

Cause
-----

Release 1.1 sized the partition's core for the cells at global placement as
the timing-driven placer left them, with its own repairs kept (819,202 um2 on
run 003). Placement no longer keeps those repairs (commit 84b0809), so the
cells at global placement are the synthesized cells with their scan
flip-flops, and the clock gates of commits df2cda6 and 1142a8a took another
4,498 um2 off them. The partition's place step now logs::

    utilization: 62.0% (46846 cells of 783004 um2, macros 465903 um2, core 2014583 um2)

That is 1,248,907 um2 of cells and SRAMs, which at 62% needs a core of
2,014,366 um2. With the height held by the SRAM strips, the core is 4,745
sites (2,277.60 um) wide, and the die 2,287.20 um (commit b7926cb).

The top reads the partition's size from its LEF, so nothing in the top's
settings changed. Its floorplan step reports::

    partition 2287.20 x 892.08, pins reach 312.16 from its north edge
    T 794.40 x 892.08, Tf 144.00 x 419.58, Ch 45.36, Cv 43.20
    top cells 186045 um2, SRAMs 121308 um2, own area 933745 um2, utilization 32.9%
    die 0 0 5368.800 0 5368.800 892.08 2431.200 892.08 2431.200 1311.660 2330.400 1311.660 2330.400 2721.600 0 2721.600

P0 and T move 39.84 um west with P1's east edge. T needs at least 790.56 um for
the presence map and its gaps, which would put P0's west edge at 3,077.76 um,
3.36 um past a gcell line, so T is rounded up to 794.40 um and P0 starts on the
next line, at 3,081.60 um. The presence map snaps to the site 5.28 um from P1
and 4.64 um from P0. The pins reach as far down the partition's east edge as
before, so Tf, Cv and Ch keep their widths, and Ch is 39.84 um shorter.

Results
-------

Release 1.1's figures are those of the Floorplan document for the layout of
run records 013 and 014. This run's come from the floorplan and place logs
above, ``make outline-figures`` and ``scripts/top_arrangements.py`` on the
same build.

============================================ ==================== ====================
Figure                                       Release 1.1          This run
============================================ ==================== ====================
Partition (um)                               2,327.04 x 892.08    2,287.20 x 892.08
Partition die area (um2)                     2,075,906            2,040,365
Partition core (um2)                         2,049,822            2,014,583
Partition at global placement                62.7%                62.0%
Partition, routed                            64.7% (record 008)   64.9%
T (um)                                       790.56               794.40
Top's bounding box (um)                      5,444.64 x 2,721.60  5,368.80 x 2,721.60
Top's bounding box (um2)                     14,818,132           14,611,726
Die-area goal, at most 14,820,000 um2        met by 1,868 um2     met by 208,274 um2
L (um2)                                      9,235,750            9,095,206
Notch, share of the box                      37.7%                37.8%
Top at global placement                      33.0%                32.9%
Top, floorplan check on the placed DEF       34.6%                34.6%
Whole L at global placement                  59.0%                58.3%
============================================ ==================== ====================

The box shrinks by 206,406 um2 (1.4%) and the L by 140,544 um2. The notch's
share grows a little, because the box narrows by 75.84 um over its whole
height, while the notch narrows by only 36.00 um over the vertical arm. The
top's own utilization barely moves, because T grows by 3.84 um while Ch
shrinks by 39.84 um of its length.

The flow's own results on this build:

=========================================== ================== ==================
Figure                                      Partition          Top
=========================================== ================== ==================
Global route over adjusted capacity         525 tracks         none
Detailed router violations                  0                  0
Setup slack before fill, slow corner (ns)   +0.032             +0.034
Hold slack before fill, fast corner (ns)    +0.032             +0.072
Routed cells, fill left out                 52,650             9,183
Repair buffers and delay cells              3,911              2,343
=========================================== ================== ==================

The partition's global route ends 525 tracks over the adjusted capacity on
486 gcell edges, every one of which still has free tracks within the share
that the layer adjustments hold back, and the detailed route ends without
violation. This record has no route log of release 1.1's partition to compare
with.

The partition's ECO stage found 211 hold violators down to -0.263 ns on the
extracted wires and fixed them with 128 added cells, 99 of them delay cells.
The top's ECO added 12 buffers and resized 9 cells for setup.

The congestion map of the top's global route (``make congestion-map``)
passes, with no edge over 100%:

.. image:: 017-presence_engine-congestion.png
   :width: 480

::

    Metal3        18209   43824   1571      0  100% (13 of 13) at x 36.0, y 928.8 to 936.0
    Metal4        18476   37092    208      0  100% (13 of 13) at x 2332.8 to 2340.0, y 828.0
    horizontal    18209   94487   1537      0  96% (27 of 28) at x 7.2, y 914.4 to 921.6
    Edges over 80%: horizontal 1537 of 18209 (8.44%), vertical 140 of 18476 (0.76%)
    PASS: no edge over 100% on any layer or direction

On this commit the target stops with ``congestion map:
flow/presence_engine/route.tcl: no set_routing_layers -signal``, because the
route script now takes its layer settings from ``routing_layers.tcl`` and the
map still reads ``route.tcl`` by default. The map above was made by the same
script on the target's guides with ``--settings
flow/presence_engine/routing_layers.tcl``.

The floorplan check passes both placed DEFs with no miss. The top's
stitching now puts ``axi_clk`` flip-flops into three segments, so chains 2, 3
and 6 each have a lockup latch, where record 013 had two (chains 3 and 6).
Every segment still holds 288 or 289 flip-flops.

Not checked here
----------------

Sign-off was not run on this build, so the slacks above are the flow's own,
taken before metal fill. The flat timing, the flat clock report, the scan
shift simulation, the IR drop of both levels and the repair report (which
needs sign-off's output) were not run on it either. The integration notes
keep run 013's figures for those until the release build.
