Narrow T with P0 on the gcell grid
==================================

The top's bounding box was 14,857,323 um2 against a die-area goal of at most
14,820,000 um2, 0.25% over (record 011). The box is two partitions and T
wide and three partitions and Ch high, and only T's width had room: the
presence map took 784.48 um of T's 804.96 um, with a 10.08 um halo on each
side. A first trial, T at 791.04 um with the presence map 3.28 um from each
partition, met the goal by 0.004% but was dropped, because its global route
gave up a clock net's wide-wire rule and the congestion map showed nine
Metal4 edges over their tracks in Tf (floorplan document, Sizes and
margins). This run finds why and builds a narrower T that routes as well as
record 010.

.. image:: 013-presence_engine-layout.png
   :width: 480

Cause
-----

In the trial the router ran its overflow down to two tracks on two gcell
edges, stayed there for 15 rounds and then took the non-default rule off the
net that clocks P1 and P0:

::

    [INFO GRT-9038] Overflow: 2 tracks on 2 gcell edges, 2 edges short of tracks.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_leaf_2_clk

A scratch global route of the same database, with a congestion report after
every round, put both edges in front of P0's pins:

::

    violation type: Horizontal congestion
        srcs: net:clknet_leaf_1_clk net:u_link_station_0.link_data_q\[18\] ... link_data_q\[26\]
        comment: capacity:10 usage:12 congestion:2
        bbox = (3110.4000, 633.6000) - (3117.6000, 640.8000) on Layer -

The router's gcells are 7.2 um, 15 Metal2 pitches, from the die's origin. At
T 804.96 um, P0's west edge lies at x 3132.00, exactly on a gcell line. At
791.04 um it lies at 3118.08, 0.48 um past the line at 3117.60, so the gcell
that holds P0's pins is 93% covered by P0, and the wires into those pins
have to find their tracks in the gcell before it. Near y 636 that is where
the clock net of P1 and P0 arrives at P0's clock pin, at double width and
spacing, beside ten of station 0's link wires. The nine Metal4 edges of the
trial's congestion map were a second effect: in Tf's bus part, which had rows
then, about 500 cells of stations 2 and 3 and of the bus slave stood between
P2's pins and the buses, and the wires between them and T took the vertical
tracks along P1's corner.

Fix
---

Commit b434c65 sizes T from the presence map plus a gap of at least 3.04 um
on each side and then rounds it up so that P0's west edge falls on a gcell
line. That gives T 790.56 um, with P0's edge at 3117.60. The presence map
snaps to the site 3.36 um from P1 and 2.72 um from P0. The gaps carry no pins
(the presence map's pins are on its north edge) and no straps (the TopMetal1
strap next to P1 and the SRAM grid's Metal5 straps lie over the SRAM), and
rows still keep 10.08 um from every SRAM and partition. Tf's rows now lie only
in the station strip, so its bus part keeps all its tracks for the buses of
P2 and P3 and for the bus slave's wires to them. The station and bus slave
cells moved into the strip (435 cells) and T's north-west corner (603).

The same build also carries the top grid without generated supply pins
(commit d602221), which changes no signal wire.

Results
-------

Judged first at global route on a scratch build, then rebuilt in
``build/presence_engine`` from the commit. The two databases were equal stage
by stage. Sign-off figures are from ``signoff run signoff/presence_engine.toml
--only slack,electrical,clocks,goals,placement,macros,grid,routing,antenna``
on that build:

::

    PASS  slack        45 of 45 items passed, 96 s
    PASS  electrical   19 of 19 items passed, 96 s
    PASS  routing      6 of 6 items passed, 118 s
    PASS  clocks       16 of 16 items passed, 155 s
    ERROR goals        1 of 2 items passed, 0 s
            error bench_update_cycles: this run measured no figure bench_update_cycles; ...
    figures: die_area_um2=1.4818e+07 ... setup_slack_ns=0.25751 hold_slack_ns=0.10134

The goals check passed the die area and could not judge the bench's update
rate, since the bench did not run in this group.

========================================== ============== ================ ==============
Figure                                     Record 010     Trial, T 791.04  This run
========================================== ============== ================ ==============
T width (um)                               804.96         791.04           790.56
Bounding box (um2)                         14,857,323     14,819,439       14,818,132
Die-area goal, at most 14,820,000 um2      0.25% over     met by 0.004%    met by 0.013%
L (um2)                                    9,248,596      9,236,178        9,235,750
Notch                                      37.8%          37.7%            37.7%
Top utilization at global placement        32.5%          33.0%            33.0%
Top utilization, floorplan check           34.1%          not measured     34.6%
Whole L                                    58.9%          not measured     59.0%
Global route overflow after the rounds     none           none, clock      none
                                                          rule dropped
Clock nets keeping their wide-wire rule    all            all but one      all
Congestion map edges over 100%             0              9 (Metal4)       0
Congestion map edges over 80%, H / V       1,582 / 74     1,581 / 102      1,294 / 53
Detailed router violations                 0              0                0
Setup slack, slow corner (ns)              +0.050         +0.285 (flow)    +0.258
Hold slack, fast corner (ns)               +0.091         +0.090 (flow)    +0.101
========================================== ============== ================ ==============

Record 010's slacks and this run's are sign-off's. The trial's are the flow's
own figures after finishing, since sign-off was never run on it. The
congestion map of this run is the project's check on the router's guides
(``make congestion-map``):

.. image:: 013-presence_engine-congestion.png
   :width: 480

::

    PASS: no edge over 100% on any layer or direction
    Metal4        18395   39569    183      0  100% (13 of 13) at x 2757.6 to 2764.8, y 633.6
    vertical      18395   68427     53      0  96% (25 of 26) at x 2332.8 to 2340.0, y 828.0

The die-area row leaves ``signoff/pending``. The top's utilization row stays,
now at 34.6% by the floorplan check.

Not checked here
----------------

This run judged timing, the layout checks and the goal. The top's DRC, LVS,
logic, power and function checks on this layout come with the whole
sign-off run of the release.
